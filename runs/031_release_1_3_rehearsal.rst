Run 31: release 1.3 attempted, one hand-off failed
==================================================

Run 31 was made as release 1.3, from a clean clone of commit ``1a78992`` beside the locked limits, with an empty
build folder: ``make signoff`` (all four designs), then the hand-offs and their checks in one sequence and the sign-off
command with ``--release`` on the four configurations in another, side by side.
Every step passed but one: the compact derivative's hand-off (``make dense-handoff``) failed its provenance check,
so commit ``1a78992`` is **not** release 1.3.

The cause: ``make signoff-scppm_channel_e2_dense_eco1`` began with ``make dense-final``, which runs the compact
derivative's final round again even when it is built.
The round gave the same final DEF (``ad8b7025f5dd1549``) but its GDS merge wrote a GDS with another hash, after the
compact derivative's sign-off had read the first one, so the hand-off found ``final.gds`` not to be the file that
sign-off read.
Commit ``f9ecf61`` builds release 1.2's final database for the ECO only where none is built yet; the ECO stage still
checks its DEF hash.
The compact derivative's sign-off was then run again in the same build, on the GDS now there, and its hand-off
after it (section "After the fix", below).

All four final DEFs equal the earlier runs' by SHA-256: ``0e5fa448174b163d`` (release 1.0), ``dc6ddfc014bc89af``
(release 1.1), ``ad8b7025f5dd1549`` (release 1.2) and the ECO's ``b9f7a8d64b9363a4`` (run 30), so every figure of the
four designs equals those runs'.
The ECO's picture is that of run 30.

.. image:: 030_eco_cells.png
   :width: 640

.. code-block:: text

   signoff exit 0 (7506 s) 18:39
   handoff exit 0 (102 s) 18:40
   e2-handoff exit 0 (256 s) 18:45
   e2-handoff-faults exit 0 (107 s) 18:46
   e2-place-delivered exit 0 (82 s) 18:48
   dense-handoff exit 2 (259 s) 18:52
   dense-handoff-faults exit 0 (102 s) 18:54
   dense-place-delivered exit 0 (57 s) 18:55
   dense-integration-timing exit 0 (85 s) 18:56
   release-eco1 exit 0 (1088 s) 18:57
   eco1-handoff exit 0 (272 s) 19:01
   eco1-handoff-faults exit 0 (122 s) 19:03
   eco1-integration-timing exit 0 (90 s) 19:04
   eco1-view-compare exit 0 (5 s) 19:04
   eco1-view-compare-bad exit 0 (2 s) 19:04
   eco1-final-delivered exit 0 (155 s) 19:07
   release-dense exit 0 (1077 s) 19:15
   release-e2 exit 0 (1033 s) 19:32
   release-channel exit 0 (729 s) 19:44

make signoff
------------

.. code-block:: text

   SIGNOFF PASS scppm_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   checks: 8 passed, 0 failed
   SIGNOFF PASS scppm_channel_e2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   checks: 12 passed, 0 failed
   SIGNOFF PASS scppm_channel_e2_dense: 30 passed; not applicable: frozen, rebuilt, levels, faults
   checks: 12 passed, 0 failed
   PASS  frozen       7 of 7 items passed, 492 s
   PASS  ir           2 of 2 items passed, 806 s
   PASS  lvs          10 of 10 items passed, 1055 s
   PASS  mutants      2 of 2 items passed, 1060 s
   PASS  drc          3 of 3 items passed, 1094 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS scppm_channel_e2_dense_eco1: 31 passed; not applicable: rebuilt, levels, faults
   PASS unit-eco1 (97 s)
   PASS eco1-deadline-bench (49 s)
   PASS counter-clear-bench (494 s)
   PASS counter-clear-bench-released (412 s)
   PASS clear-mutant-catch (140 s)
   PASS clear-mutant-proofs (3 s)
   PASS equivalence-points (4 s)
   PASS scan-shift-final (11 s)
   PASS reset-xcheck (1 s)
   PASS clock-report (4 s)
   PASS check-floorplan (5 s)
   PASS check-placement (86 s)
   PASS path-classes (3 s)
   PASS region-area (17 s)
   PASS equivalence-final (28 s)
   PASS stage-margins (0 s)
   PASS rc-correlation (113 s)
   checks: 17 passed, 0 failed
   scppm_channel_e2_dense_eco1: own checks and sign-off exit 0

Hand-offs
---------

The released block's and the two-engine derivative's hand-offs pass, nine of nine planted faults are found for the
two-engine derivative, and it places from its delivered platform to the same placed DEF (``0024657effca5d9d``).
The compact derivative's hand-off wrote every view, and every check passed but the provenance check:

.. code-block:: text

   provenance: /work/release13/build/e2_dense/layout/final.gds 2a2ddf36128b5a7b, sign-off read build/e2_dense/layout/final.gds as 07997b12f4e1e536
   FAIL /work/release13/build/e2_dense/layout/final.gds is not the build/e2_dense/layout/final.gds that sign-off read

Its planted faults (nine of nine), its placement from the delivered platform (``22695cf0946994db``) and its
inter-clock slack ran on the views that it wrote.
The ECO's hand-off under the name ``scppm_channel_e2_dense`` passes, with nine of nine planted faults found; the ECO
rebuilt from its delivered platform gives the same final DEF, ``b9f7a8d64b9363a4``; its views against release 1.2's
of the same build: ``view compare PASS: 25 of 35 files equal, and equal as required: lef-size, lef-pins, lib-pins,
netlist-ports``, and the planted change of the abstract's size is found (``FAIL lef-size: changed``).
The ECO's inter-clock slack: hold 0.114 ns at the fast corner and 0.268 ns at the slow one, setup at least 3.62 ns.

Release runs
------------

.. code-block:: text

   SIGNOFF PASS scppm_channel_e2_dense_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS scppm_channel_e2_dense: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS scppm_channel_e2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS scppm_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each notes that the kit's extra DRC rules were not run, since each design has over 10,000 cells.

After the fix
-------------

In the same build, with the files of commit ``1a78992``, the compact derivative's sign-off was run again on the GDS
now there, and its hand-off after it; both pass, and the provenance check reads the GDS that sign-off read:

.. code-block:: text

   SIGNOFF PASS scppm_channel_e2_dense: 30 passed; not applicable: frozen, rebuilt, levels, faults
   provenance: /work/release13/build/e2_dense/layout/final.gds 2a2ddf36128b5a7b, sign-off read build/e2_dense/layout/final.gds as 2a2ddf36128b5a7b
   handoff: every view checked under the name scppm_channel_e2_dense

This shows the cause, not a release: the fix of commit ``f9ecf61`` has not yet been run from a clean clone, and
release 1.3 is made only by that run.
