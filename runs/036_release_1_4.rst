Run 36: release 1.4
===================

Run 36 is release 1.4: commit ``107968b``, from a clean clone beside the locked limits, with an empty build folder.
It ran three sequences side by side: the layouts of the released block, the compact derivative and the two-engine
derivative, pinned at six threads; each design's ``make signoff-NAME SIGNOFF_RUN_ARGS=--release``, one sign-off at a
time, in make signoff's order; and each design's hand-off, planted faults, rebuild from its delivered platform,
inter-clock slack and view compare once its sign-off had ended, with the released block's hand-off last.
Every step passed, in 3 hours 26 minutes.

The clone was made at commit ``55196f5``, whose make signoff first took ``SIGNOFF_RUN_ARGS``, so that each design
is signed off once, at the release bars, in place of make signoff followed by four release runs as in run 32.
It was fast-forwarded to ``107968b`` 20 s after the spare-cell design's make had begun, to take the metal-only
ECO's new flag case, mutant catch and flag proof (chapter "Verification", Metal-only ECO) into its sign-off; the
commits between change no step of the first five designs ("Releases", section Release 1.4).

All six final DEFs equal the earlier runs' by SHA-256: ``0e5fa448174b163d`` (run 18), ``dc6ddfc014bc89af`` (run 23),
``ad8b7025f5dd1549`` (run 27), ``b9f7a8d64b9363a4`` (run 30), ``0aeb9d1ab4e8abae`` (run 33) and
``21ed4a43a64bc78b`` (run 34); so every figure of the six designs equals those runs', and the sign-off figures read
from this run's reports equal them (the spare-cell design setup +0.619 ns and hold +0.056 ns, the metal-only ECO
+0.609 ns and +0.049 ns).

.. image:: 036_release_1_4.png
   :width: 640

The picture is the metal-only ECO's final layout from this run's build (``flow/picture.tcl`` on its final DEF, as
``make picture`` runs it, scaled to 900 pixels with ImageMagick): the logic column on the west, the ten SRAMs in two
columns, the Metal5 straps and the channels between the SRAM rows.

.. code-block:: text

   clone at 55196f5, 08:26
   final-channel exit 0 (165 s) 08:29
   final-dense exit 0 (249 s) 08:30
   final-e2 exit 0 (353 s) 08:36
   signoff-channel exit 0 (799 s) 08:42
   signoff-e2 exit 0 (1224 s) 09:02
   e2-handoff exit 0 (199 s) 09:06
   e2-handoff-faults exit 0 (98 s) 09:08
   e2-place-delivered exit 0 (70 s) 09:09
   signoff-dense exit 0 (1163 s) 09:22
   dense-handoff exit 0 (183 s) 09:25
   dense-handoff-faults exit 0 (111 s) 09:27
   dense-place-delivered exit 0 (90 s) 09:28
   dense-integration-timing exit 0 (73 s) 09:29
   signoff-eco1 exit 0 (2322 s) 10:01
   eco1-handoff exit 0 (203 s) 10:04
   eco1-handoff-faults exit 0 (103 s) 10:06
   eco1-integration-timing exit 0 (93 s) 10:07
   eco1-view-compare exit 0 (5 s) 10:08
   eco1-view-compare-bad exit 0 (1 s) 10:08
   eco1-final-delivered exit 0 (155 s) 10:10
   signoff-eco2 exit 0 (2632 s) 10:44
   eco2-handoff exit 0 (228 s) 10:48
   eco2-handoff-faults exit 0 (96 s) 10:50
   eco2-integration-timing exit 0 (94 s) 10:51
   eco2-view-compare exit 0 (5 s) 10:52
   eco2-view-compare-bad exit 0 (2 s) 10:52
   eco2-final-delivered exit 0 (142 s) 10:54
   signoff-eco3 exit 0 (3254 s) 11:39
   eco3-handoff exit 0 (275 s) 11:44
   eco3-handoff-faults exit 0 (150 s) 11:46
   eco3-integration-timing exit 0 (98 s) 11:48
   eco3-view-compare exit 0 (5 s) 11:48
   eco3-view-compare-bad exit 0 (2 s) 11:48
   eco3-final-delivered exit 0 (146 s) 11:50
   handoff exit 0 (92 s) 11:52

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS scppm_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   checks: 8 passed, 0 failed
   SIGNOFF PASS scppm_channel_e2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   checks: 12 passed, 0 failed
   SIGNOFF PASS scppm_channel_e2_dense: 30 passed; not applicable: frozen, rebuilt, levels, faults
   checks: 12 passed, 0 failed
   SIGNOFF PASS scppm_channel_e2_dense_eco1: 31 passed; not applicable: rebuilt, levels, faults
   checks: 17 passed, 0 failed
   PASS  frozen       9 of 9 items passed, 468 s
           note: clock_tree: frozen.except allows 159 changes
   SIGNOFF PASS scppm_channel_e2_dense_eco2: 31 passed; not applicable: rebuilt, levels, faults
   checks: 21 passed, 0 failed
   PASS  frozen       13 of 13 items passed, 468 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  mutants      2 of 2 items passed, 865 s
   SIGNOFF PASS scppm_channel_e2_dense_eco3: 31 passed; not applicable: rebuilt, levels, faults
   PASS truncated-flag-bench (151 s)
   PASS truncated-flag-bench-released (92 s)
   PASS truncated-flag-mutant-catch (451 s)
   PASS truncated-flag-reset-proof (2 s)
   PASS truncated-flag-reset-proof-bad (2 s)
   PASS scan-shift-start-order (2 s)
   PASS mask-compare (26 s)
   PASS mask-compare-bad (33 s)
   checks: 23 passed, 0 failed

Each report has ``release`` true and nothing left unrun.
Each design notes that the kit's extra DRC rules were not run, since it has over 10,000 cells; they ran once on
each layout outside the releases ("Releases", Open items).
At the release bars the mutants are counted on the locked bench alone: 27 of 30 and 14 of 20 for each design at two
engines, the same six survivors as release 1.3's.
The metal-only ECO's sign-off bench now runs five of the flag's cases, and its bench runs took 58 s in all, over the
40 s at which the sign-off command notes that gate-level simulation and mutants get slow; its mutant group took
865 s, against 924 s in run 34.

Hand-offs
---------

Every hand-off wrote and checked its views, and each GDS is the file that its sign-off read:

.. code-block:: text

   provenance: /work/release14/build/handoff/scppm_channel.gds 136fd1f7b7f5fa51, sign-off read build/layout/final.gds as 136fd1f7b7f5fa51
   provenance: /work/release14/build/e2/layout/final.gds 25ae6694951dd342, sign-off read build/e2/layout/final.gds as 25ae6694951dd342
   provenance: /work/release14/build/e2_dense/layout/final.gds cfe713be722fb788, sign-off read build/e2_dense/layout/final.gds as cfe713be722fb788
   provenance: /work/release14/build/e2_dense_eco1/layout/final.gds a4959f9591200eb1, sign-off read build/e2_dense_eco1/layout/final.gds as a4959f9591200eb1
   provenance: /work/release14/build/e2_dense_eco2/layout/final.gds fc3a8a1c2451a5fa, sign-off read build/e2_dense_eco2/layout/final.gds as fc3a8a1c2451a5fa
   provenance: /work/release14/build/e2_dense_eco3/layout/final.gds 55670f926e7012be, sign-off read build/e2_dense_eco3/layout/final.gds as 55670f926e7012be

The two new designs' GDS files differ by hash from those that run 35's antenna probe read (``acf3c2f767e3c448``,
``d186fa94e5857d16``) only in the dates of the library and cell headers: with those fields zeroed, each pair is
equal (``6a4ac6697accf65c``, ``792fe7632b3c5a50``).
Nine of nine planted faults were found on the hand-off of each derivative and each ECO.
Rebuilds from the delivered platforms gave the same files:

.. code-block:: text

   placed DEF from the delivered platform: equal to the derivative's, 0024657effca5d9d
   placed DEF from the delivered platform: equal to the derivative's, 22695cf0946994db
   final DEF from the delivered platform: equal to the ECO's, b9f7a8d64b9363a4
   final DEF from the delivered platform: equal to the ECO's, 0aeb9d1ab4e8abae
   final DEF from the delivered platform: equal to the ECO's, 21ed4a43a64bc78b

The spare-cell design's views against release 1.3's, then the metal-only ECO's against the spare-cell design's, each
followed by the planted change of the abstract's size:

.. code-block:: text

   view compare PASS: 24 of 35 files equal, and equal as required: lef-size, lef-pins, lib-pins, netlist-ports
   FAIL lef-size: changed
   view compare FAIL: 34 of 35 files equal
   view compare PASS: 24 of 35 files equal, and equal as required: lef-size, lef-pins, lib-pins, netlist-ports
   FAIL lef-size: changed
   view compare FAIL: 34 of 35 files equal

Inter-clock slack from the hand-off SPEF of each corner (ns), the spare-cell design and then the metal-only ECO:

.. code-block:: text

   corner slow
   between clk_core clk_ctrl: setup 3.6004 hold 0.2846
   between clk_ctrl clk_core: setup 3.8968 hold 0.5503
   corner fast
   between clk_core clk_ctrl: setup 4.0461 hold 0.1291
   between clk_ctrl clk_core: setup 6.7521 hold 0.1442

   corner slow
   between clk_core clk_ctrl: setup 3.5999 hold 0.2851
   between clk_ctrl clk_core: setup 3.7457 hold 0.5502
   corner fast
   between clk_core clk_ctrl: setup 4.0460 hold 0.1292
   between clk_ctrl clk_core: setup 6.6940 hold 0.1442

Each timing view was written in a session of its own corner, so the fast view carries the fast corner's delays.
