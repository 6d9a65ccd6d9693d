Run 24: release 1.1
===================

Run 24 is release 1.1, made from a clean clone of the release commit ``014b72c``, tagged ``v1.1``, beside the
locked limits: ``make signoff`` (both designs), ``make handoff``, ``make e2-handoff``, ``make e2-handoff-faults``,
``make e2-place-delivered``, ``make integration-timing`` and ``make e2-integration-timing``, and then the sign-off
command with ``--release`` on the derivative's configuration and on the released block's, in that order.
Every step exited 0, and the clone had no changed or new file afterwards.

Both final DEFs equal the earlier runs' by SHA-256: the released block's ``0e5fa448174b163d...`` (runs 14 to 18
and 21) and the derivative's ``dc6ddfc014bc89af...`` (run 23), so every figure of both designs equals those runs'.
The derivative's routed layout is the picture of run 23.

.. image:: 023_routed.png
   :width: 640

.. code-block:: text

   signoff exit 0 (2205 s)
   handoff exit 0 (56 s)
   e2-handoff exit 0 (154 s)
   e2-handoff-faults exit 0 (67 s)
   e2-place-delivered exit 0 (42 s)
   integration-timing exit 0 (35 s)
   e2-integration-timing exit 0 (61 s)
   release-e2 exit 0 (745 s)
   release exit 0 (531 s)

make signoff
------------

.. code-block:: text

   SIGNOFF PASS scppm_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   checks: 8 passed, 0 failed
   scppm_channel: own checks and sign-off exit 0

   SIGNOFF PASS scppm_channel_e2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS unit-e2 (12 s)
   PASS e2-deadline-bench (33 s)
   PASS scan-shift-final (9 s)
   PASS reset-xcheck (0 s)
   PASS clock-report (3 s)
   PASS check-floorplan (2 s)
   PASS check-placement (50 s)
   PASS path-classes (2 s)
   PASS region-area (2 s)
   PASS equivalence-final (15 s)
   PASS stage-margins (0 s)
   PASS rc-correlation (85 s)
   checks: 12 passed, 0 failed

Hand-off
--------

.. code-block:: text

   handoff: every view checked
   names: every view in .../build/e2/handoff is named scppm_channel_e2, in its file name and inside it
   handoff: every view checked under the name scppm_channel_e2
   PASS handoff-bad-gds failed, as it must: FAIL record 4029877, XY in cell scppm_channel ...
   PASS handoff-bad-netlist failed, as it must: FAIL the renamed netlist is not proved equal to the signed-off one ...
   (nine of nine planted faults found)
   placed DEF from the delivered platform: equal to the derivative's, 0024657effca5d9d

   derivative, corner fast
   between clk_core clk_ctrl: setup 4.0554 hold 0.1214
   between clk_ctrl clk_core: setup 6.9110 hold 0.1292

The released block's inter-clock figures equal release 1.0's (hold 0.1304 ns at the fast corner).

Release runs
------------

.. code-block:: text

   signoff run signoff/scppm_channel_e2.toml --release:
   PASS  bench        14 of 14 items passed, 31 s
   PASS  mutants      2 of 2 items passed, 616 s
   PASS  drc          3 of 3 items passed, 738 s
   SIGNOFF PASS scppm_channel_e2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   (report.json: verdict PASS, release true; mutants 90% of 30, 70% of 20 in control logic)

   signoff run signoff/scppm_channel.toml --release:
   SIGNOFF PASS scppm_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   (report.json: verdict PASS, release true)

At a release the sign-off command counts the locked bench alone, so the derivative's mutant figures are 27 of 30
and 14 of 20, the bar; its extra bench gives 17 of 20 outside a release (run 23).
The release notes of both configurations name the four correlator compare points that rest on random cycles,
which ``make equivalence-points`` proves at the correlator's level (``make test``).

Not checked
-----------

The kit's extra DRC rules and the density rules did not run; the sign-off command leaves the extra rules out of a
release of over 10,000 cells.
No chip-level flow has read the views of either design.
