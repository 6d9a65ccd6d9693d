Run 28: release 1.2
===================

Run 28 is release 1.2, made from a clean clone of the release commit ``3224c4a`` beside the locked limits, with an
empty build folder: ``make signoff`` (all three designs), ``make handoff``, ``make e2-handoff``,
``make e2-handoff-faults``, ``make e2-place-delivered``, ``make dense-handoff``, ``make dense-handoff-faults``,
``make dense-place-delivered`` and ``make dense-integration-timing``, and then the sign-off command with
``--release`` on the compact derivative's configuration, the two-engine derivative's and the released block's, in
that order.

A first attempt, started at 03:11, stopped during the compact derivative's sign-off when the disk filled with
earlier runs' scratch folders (``No space left on device``), after the released block and the two-engine
derivative had passed.
The scratch folders were deleted, and run 28 started again from an empty build folder.

All three final DEFs equal the earlier runs' by SHA-256: the released block's ``0e5fa448174b163d`` (runs 14 to 18,
21 and 24), the two-engine derivative's ``dc6ddfc014bc89af`` (runs 23 and 24) and the compact derivative's
``ad8b7025f5dd1549`` (run 27), so every figure of the three designs equals those runs'.
The compact derivative's routed layout is the picture of run 27.

.. image:: 027_routed.png
   :width: 640

.. code-block:: text

   signoff exit 0 (4116 s)
   handoff exit 0 (85 s)
   e2-handoff exit 0 (204 s)
   e2-handoff-faults exit 0 (88 s)
   e2-place-delivered exit 0 (49 s)
   dense-handoff exit 0 (227 s)
   dense-handoff-faults exit 0 (82 s)
   dense-place-delivered exit 0 (47 s)
   dense-integration-timing exit 0 (61 s)
   release-dense exit 0 (884 s)
   release-e2 exit 0 (959 s)
   release-channel exit 0 (593 s)

make signoff
------------

.. code-block:: text

   SIGNOFF PASS scppm_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   checks: 8 passed, 0 failed
   scppm_channel: own checks and sign-off exit 0

   SIGNOFF PASS scppm_channel_e2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   checks: 12 passed, 0 failed
   scppm_channel_e2: own checks and sign-off exit 0

   PASS  ir           2 of 2 items passed, 757 s
   PASS  mutants      2 of 2 items passed, 873 s
   PASS  drc          3 of 3 items passed, 964 s
   PASS  lvs          10 of 10 items passed, 969 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_decode_cycles=46122 bench_engines=2 synth_cells=58039 die_area_um2=4.423e+06
   core_area_um2=4.3317e+06 cell_area_um2=1.4553e+06 wire_length_um=3.928e+06 power_mw=67.367 period_ns=8.695
   setup_slack_ns=0.74274 hold_slack_ns=0.05447 ...
   SIGNOFF PASS scppm_channel_e2_dense: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS unit-e2 (18 s)
   PASS e2-deadline-bench (45 s)
   PASS scan-shift-final (11 s)
   PASS reset-xcheck (1 s)
   PASS clock-report (3 s)
   PASS check-floorplan (3 s)
   PASS check-placement (54 s)
   PASS path-classes (2 s)
   PASS region-area (15 s)
   PASS equivalence-final (19 s)
   PASS stage-margins (0 s)
   PASS rc-correlation (103 s)
   checks: 12 passed, 0 failed
   scppm_channel_e2_dense: own checks and sign-off exit 0

Hand-off
--------

.. code-block:: text

   handoff: every view checked
   handoff: every view checked under the name scppm_channel_e2
   handoff: every view checked under the name scppm_channel_e2_dense
   names: every view in .../build/e2_dense/handoff is named scppm_channel_e2_dense, in its file name and inside it
   (nine of nine planted faults found for each derivative)
   placed DEF from the delivered platform: equal to the derivative's, 0024657effca5d9d
   placed DEF from the delivered platform: equal to the derivative's, 22695cf0946994db

   compact derivative, corner fast
   between clk_core clk_ctrl: setup 4.0634 hold 0.1135
   between clk_ctrl clk_core: setup 6.7378 hold 0.1493

Release runs
------------

.. code-block:: text

   signoff run signoff/scppm_channel_e2_dense.toml --release:
   PASS  mutants      2 of 2 items passed, 776 s
   PASS  drc          3 of 3 items passed, 877 s
   SIGNOFF PASS scppm_channel_e2_dense: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/scppm_channel_e2.toml --release:
   PASS  mutants      2 of 2 items passed, 774 s
   PASS  drc          3 of 3 items passed, 953 s
   SIGNOFF PASS scppm_channel_e2: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/scppm_channel.toml --release:
   PASS  mutants      2 of 2 items passed, 520 s
   PASS  drc          3 of 3 items passed, 586 s
   SIGNOFF PASS scppm_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each report gives verdict PASS and release true.
At a release the derivatives' mutants count on the locked bench alone (27 of 30 and 14 of 20 in control logic,
exactly the bar), as in release 1.1.
Every step exited 0, and the clone had no changed or new file afterwards.

Not run here: the kit's density rules, which stay open as for the earlier releases, and the extra DRC rules, which
a release run of over 10,000 cells leaves out; they ran once on each derivative's layout in runs 25 to 27.
