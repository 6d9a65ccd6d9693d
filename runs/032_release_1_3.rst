Run 32: release 1.3
===================

Run 32 is release 1.3: commit ``377b9f6``, from a clean clone beside the locked limits, with an empty build folder.
It ran ``make signoff`` (all four designs, each with its project checks), then two sequences side by side: the
hand-offs with their planted faults, rebuilds from the delivered platforms, inter-clock slack and the ECO's view
compare; and the sign-off command with ``--release`` on the four configurations.
Every step passed.
The clone's commit contains commit ``f9ecf61``, which mended the hand-off failure of run 31: the compact
derivative's hand-off now finds its GDS to be the file that its sign-off read.

All four final DEFs equal the earlier runs' by SHA-256: ``0e5fa448174b163d`` (release 1.0, run 18),
``dc6ddfc014bc89af`` (release 1.1, run 23), ``ad8b7025f5dd1549`` (release 1.2, run 27) and the ECO's
``b9f7a8d64b9363a4`` (run 30); so every figure of the four designs equals those runs', and the ECO's sign-off figures
read from this run's report equal run 30's (setup +0.631 ns, hold +0.054 ns at the fast corner, 616 cells added, 0
moved, removed or resized, 1,347 nets rerouted).
The ECO's picture is that of run 30, whose final DEF is the same file by hash; the patch cells are marked.

.. image:: 030_eco_cells.png
   :width: 640

.. code-block:: text

   clone at 377b9f6, 20:42
   signoff exit 0 (7405 s) 22:46
   handoff exit 0 (87 s) 22:47
   e2-handoff exit 0 (250 s) 22:51
   e2-handoff-faults exit 0 (105 s) 22:53
   e2-place-delivered exit 0 (70 s) 22:54
   dense-handoff exit 0 (224 s) 22:58
   dense-handoff-faults exit 0 (85 s) 23:00
   dense-place-delivered exit 0 (47 s) 23:00
   dense-integration-timing exit 0 (72 s) 23:02
   release-eco1 exit 0 (1040 s) 23:03
   eco1-handoff exit 0 (225 s) 23:05
   eco1-handoff-faults exit 0 (108 s) 23:07
   eco1-integration-timing exit 0 (95 s) 23:09
   eco1-view-compare exit 0 (5 s) 23:09
   eco1-view-compare-bad exit 0 (2 s) 23:09
   eco1-final-delivered exit 0 (140 s) 23:11
   release-dense exit 0 (1001 s) 23:20
   release-e2 exit 0 (1055 s) 23:37
   release-channel exit 0 (738 s) 23:50

make signoff
------------

``make signoff`` took 7,405 s (123 minutes).

.. code-block:: text

   SIGNOFF PASS scppm_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   checks: 8 passed, 0 failed
   SIGNOFF PASS scppm_channel_e2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   checks: 12 passed, 0 failed
   SIGNOFF PASS scppm_channel_e2_dense: 30 passed; not applicable: frozen, rebuilt, levels, faults
   checks: 12 passed, 0 failed
   PASS  frozen       7 of 7 items passed, 501 s
   PASS  ir           2 of 2 items passed, 914 s
   PASS  mutants      2 of 2 items passed, 1026 s
   PASS  lvs          10 of 10 items passed, 1044 s
   PASS  drc          3 of 3 items passed, 1086 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS scppm_channel_e2_dense_eco1: 31 passed; not applicable: rebuilt, levels, faults
   PASS unit-eco1 (92 s)
   PASS eco1-deadline-bench (47 s)
   PASS counter-clear-bench (469 s)
   PASS counter-clear-bench-released (450 s)
   PASS clear-mutant-catch (141 s)
   PASS clear-mutant-proofs (3 s)
   PASS equivalence-points (5 s)
   PASS scan-shift-final (18 s)
   PASS reset-xcheck (2 s)
   PASS clock-report (4 s)
   PASS check-floorplan (5 s)
   PASS check-placement (86 s)
   PASS path-classes (3 s)
   PASS region-area (15 s)
   PASS equivalence-final (24 s)
   PASS stage-margins (0 s)
   PASS rc-correlation (116 s)
   checks: 17 passed, 0 failed

Hand-offs
---------

Each design's views were written and checked against its signed-off layout; the provenance check reads each GDS as
the file that sign-off read:

.. code-block:: text

   provenance: /work/release13/build/handoff/scppm_channel.gds 3c8e1f2ecca817c7, sign-off read build/layout/final.gds as 3c8e1f2ecca817c7
   handoff: every view checked
   provenance: /work/release13/build/e2/layout/final.gds e138390f57368248, sign-off read build/e2/layout/final.gds as e138390f57368248
   handoff: every view checked under the name scppm_channel_e2
   provenance: /work/release13/build/e2_dense/layout/final.gds 4b67bac49b0cd5b0, sign-off read build/e2_dense/layout/final.gds as 4b67bac49b0cd5b0
   handoff: every view checked under the name scppm_channel_e2_dense
   provenance: /work/release13/build/e2_dense_eco1/layout/final.gds 85348441a0a66640, sign-off read build/e2_dense_eco1/layout/final.gds as 85348441a0a66640
   handoff: every view checked under the name scppm_channel_e2_dense

Nine of nine planted faults were found on each hand-off of the two-engine derivative, the compact derivative and the
ECO, each with a FAIL line that names the fault.
Rebuilds from the delivered platforms gave the same files:

.. code-block:: text

   placed DEF from the delivered platform: equal to the derivative's, 0024657effca5d9d
   placed DEF from the delivered platform: equal to the derivative's, 22695cf0946994db
   final DEF from the delivered platform: equal to the ECO's, b9f7a8d64b9363a4

The ECO's views against release 1.2's of the same build, and the planted change of the abstract's size:

.. code-block:: text

   view compare PASS: 25 of 35 files equal, and equal as required: lef-size, lef-pins, lib-pins, netlist-ports
   FAIL lef-size: changed
   view compare FAIL: 34 of 35 files equal

Inter-clock slack from the hand-off SPEF of each corner (ns), the compact derivative and then the ECO:

.. code-block:: text

   corner slow
   between clk_core clk_ctrl: setup 3.6206 hold 0.2664
   between clk_ctrl clk_core: setup 3.8887 hold 0.5396
   corner fast
   between clk_core clk_ctrl: setup 4.0634 hold 0.1135
   between clk_ctrl clk_core: setup 6.7378 hold 0.1493

   corner slow
   between clk_core clk_ctrl: setup 3.6191 hold 0.2677
   between clk_ctrl clk_core: setup 3.8806 hold 0.5684
   corner fast
   between clk_core clk_ctrl: setup 4.0626 hold 0.1142
   between clk_ctrl clk_core: setup 6.7379 hold 0.1605

Release runs
------------

.. code-block:: text

   SIGNOFF PASS scppm_channel_e2_dense_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS scppm_channel_e2_dense: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS scppm_channel_e2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS scppm_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each notes that the kit's extra DRC rules were not run, since each design has over 10,000 cells; they ran once on
each layout outside the release (README, Open items; for the ECO, the next section).

Extra DRC rules on the ECO
--------------------------

The kit's extra DRC rules, off in the routine configuration because of their run time, ran once on the ECO's layout
of run 30 (final DEF ``b9f7a8d64b9363a4``, the file that this run rebuilt), with a copy of the ECO's sign-off
configuration that sets ``extra_rules = true`` and ``signoff run COPY --only drc`` with an ``--out`` of its own,
beside this run's make signoff:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2919 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

Its deck item reads "ran 862 KLayout rules", with no marker.
Density stays open as for the other designs (README, Open items).

Stricter antenna probe
----------------------

The kit's antenna deck counts a gate's net as protected by any driver that the net reaches, even one that only a
higher metal joins.
A copy of that deck that counts a diode on a net only where the layer being judged joins it (the change that the
sign-off command's help gives for this kit) ran in KLayout as a probe, not as a project check, and is not
committed.
On a small layout written for it (one inverter whose input pin is joined on Metal1 to about 10,000 um2 of Metal1) it
reports the planted antenna on Metal1 and, cumulatively, on every layer above.
On the four final GDS files it reports no marker in any of its 31 rule categories:

.. list-table::
   :header-rows: 1

   * - Layout
     - GDS (SHA-256)
     - Markers
     - Run time, peak memory
   * - ``scppm_channel``, this run
     - ``3c8e1f2ecca817c7``
     - 0
     - 11 minutes, 2.8 GB
   * - ``scppm_channel_e2``, this run
     - ``e138390f57368248``
     - 0
     - 17 minutes, 3.8 GB
   * - ``scppm_channel_e2_dense``, this run
     - ``4b67bac49b0cd5b0``
     - 0
     - 16 minutes, 3.6 GB
   * - ``scppm_channel_e2_dense_eco1``, run 30's build (same final DEF as this run)
     - ``a337a6e4a1d6acb3``
     - 0
     - 21 minutes, 3.7 GB

The four runs on the designs ran beside other work, so their times are not comparable.
A GDS written again from the same database has another hash (the merge stamps it), so the ECO's differs from this
run's ``85348441a0a66640``.
