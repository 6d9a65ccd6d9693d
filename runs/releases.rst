Releases
========

Every release of the channel is one commit, built from a clean clone of it beside the locked limits and recorded
in a run.
A design is signed off when its ``make signoff`` gives SIGNOFF PASS and the project's own checks of its final layout
pass, and a release hands off every design signed off so far.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run
     - Designs handed off
   * - 1.0
     - ``0ffedd2``
     - 18
     - ``scppm_channel``
   * - 1.1
     - ``014b72c``
     - 24
     - ``scppm_channel`` and ``scppm_channel_e2``
   * - 1.2
     - ``3224c4a``
     - 28
     - the two above and ``scppm_channel_e2_dense``
   * - 1.3
     - ``377b9f6``
     - 32
     - the three above and ``scppm_channel_e2_dense_eco1``, under the macro name ``scppm_channel_e2_dense``
   * - 1.4
     - ``107968b``
     - 36
     - the four above and ``scppm_channel_e2_dense_eco2`` and ``scppm_channel_e2_dense_eco3``, both under the
       macro name ``scppm_channel_e2_dense``

Each release is named by its commit.
The repository holds no tags; a clone can mark the releases with annotated tags of its own:

.. code-block:: sh

   git tag -a v1.0 0ffedd2 -m "Release 1.0: scppm_channel signed off"
   git tag -a v1.1 014b72c -m "Release 1.1: scppm_channel and scppm_channel_e2 signed off"
   git tag -a v1.2 3224c4a -m "Release 1.2: scppm_channel, scppm_channel_e2 and scppm_channel_e2_dense signed off"
   git tag -a v1.3 377b9f6 -m "Release 1.3: the three designs of release 1.2 and scppm_channel_e2_dense_eco1 signed off"
   git tag -a v1.4 107968b -m "Release 1.4: the four designs of release 1.3, scppm_channel_e2_dense_eco2 and scppm_channel_e2_dense_eco3 signed off"

Results by design
-----------------

The released block's figures come from run 18 (commit ``0ffedd2``, release 1.0); runs 14 to 17, 21 and 24 gave the
same final DEF and the same sign-off figures.
The two-engine derivative's figures come from run 23 (files of commit ``ce20c58``), its make signoff and hand-off;
run 24, release 1.1, gave the same final DEF and passed again.
The compact derivative's come from run 27 (files of commit ``1c0fcd7``), its make signoff in steps and its
hand-off; run 28, release 1.2, gave the same final DEF and passed again, as did the other two designs.
The counter-clear ECO's come from run 30 (files of commit ``56bb0e6``): the ECO stage on release 1.2's final
database, its sign-off with ``--record`` and its project checks (record "Run 30: the counter-clear ECO with no clear
register"); run 32, release 1.3, gave the same final DEF and passed again, as did the other three designs.
Release 1.4's two designs are in the second table below: the spare-cell design's figures come from run 33 (files
of commit ``0a778cf``) and the metal-only ECO's from run 34 (files of commit ``839908f``); run 36, release 1.4, gave
the same final DEFs and the same sign-off figures at the release bars, as did the other four designs.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - ``scppm_channel``, release 1.0
     - ``scppm_channel_e2``, run 23
     - ``scppm_channel_e2_dense``, run 27
     - ``scppm_channel_e2_dense_eco1``, run 30
   * - core clock
     - 8.695 ns at the slow corner, 1.08 V, 125 C, 5% OCV, 260 ps setup uncertainty
     - setup slack +0.469 ns (sign-off, extracted at maximum RC); +2.281 ns typical, +3.184 ns fast
     - +0.742 ns; +2.465 ns typical, +3.275 ns fast
     - +0.743 ns; +2.344 ns typical, +3.200 ns fast
     - +0.631 ns; +2.350 ns typical, +3.205 ns fast
   * - hold
     - met at the slow and fast corners, 50 ps uncertainty
     - +0.065 ns at the fast corner, +0.196 ns at the slow
     - +0.061 ns at the fast corner, +0.215 ns at the slow
     - +0.054 ns at the fast corner, +0.173 ns at the slow
     - +0.054 ns at the fast corner, +0.173 ns at the slow, release 1.2's
   * - control clock and shift mode
     - 17.39 ns synchronous; scan shift at 25 MHz on four chains
     - met in both modes; shift setup +18.727 ns, hold +0.065 ns; four chains of 2,181 or 2,182 flops
     - met in both modes; shift setup +18.746 ns, hold +0.061 ns; four chains of 3,518 flops
     - met in both modes; shift setup +18.388 ns, hold +0.054 ns; four chains of 3,518 flops
     - met in both modes; shift setup +18.391 ns, hold +0.054 ns; four chains of 3,518 flops, release 1.2's (the ECO
       adds no register)
   * - ports
     - tags west, frames east, AXI4-Lite and scan north
     - held by the floorplan check and by the hand-off check of the abstract
     - the same, and the same pin order (chapter "Integration")
     - the same sides and order on the shorter edges (chapter "Integration")
     - release 1.2's: the frozen ports, pins and pin order items pass with 0 changes
   * - throughput
     - one codeword per 60,000 cycles with two engines, scaling with the engine count
     - one engine, rated at one codeword per 120,000 cycles; six iterations take 91,458 cycles, and the
       specification's goal on ``decode_cycles * engines / 2`` gives 45,729 against 60,000
     - two engines, one codeword per 60,000 cycles; six iterations take 46,122 cycles against the locked goal of
       60,000, and fifteen iterations keep up at the full rate over 24 codewords (deadline bench)
     - the same netlist as ``scppm_channel_e2``: 46,122 cycles, and the deadline bench passes
     - the same decoder: 46,122 cycles, and the deadline bench passes on the patched RTL
   * - size
     - about 32,000 instances (one engine)
     - 37,143 cells at synthesis (8,738 registers), 47,569 placed after trees and repair
     - 58,039 cells at synthesis (14,084 registers), 73,587 placed
     - 58,039 cells at synthesis, 73,039 placed
     - 58,314 cells at synthesis (14,084 registers), 73,655 in the layout: release 1.2's 73,039 and 616 added
   * - outline
     - rectangle of about 4:3 at 56% utilisation, fixed at RTL freeze; a derivative's die area a locked goal
     - 2,372.64 x 1,787.94 um (4,242,138 um2), 58.5% utilisation at the end
     - 2,608.32 x 1,965.60 um (5,126,914 um2, within the goal of 5,125,900 to 5,127,900), 58.9% at the end
     - at 65%: 2,422.56 x 1,825.74 um (4,422,965 um2, within the goal of at most 4,423,000), 64.9% at the
       floorplan and 68.2% at the end
     - release 1.2's, by the frozen outline item
   * - power and static IR drop
     - 3% per rail; the compact derivative's share 1% per rail, since the chip's TopMetal2 drop adds to it
     - 45.3 mW at the workload (clock 10.5 mW, SRAMs 10.1 mW); 0.93 mV (0.08%)
     - 67.8 mW (clock 15.6 mW, SRAMs 11.7 mW); 1.04 mV (0.09%)
     - 67.4 mW (clock 15.2 mW, SRAMs 11.7 mW); 0.75 mV (0.06%) against the 1% share
     - 67.4 mW (clock 15.2 mW, SRAMs 11.7 mW); 0.745 mV (0.06%) against the 1% share
   * - RC correlation
     - capacitance within 5% on nets over 50 um; slack within 3% of the period on the 200 worst paths
     - capacitance ratios 0.994 to 1.048 by layer; 0 of 200 paths outside 0.261 ns (-0.181 to +0.159 ns)
     - release 1.0's fit unchanged: ratios 0.982 to 1.034; 0 of 200 paths outside (-0.235 to +0.116 ns)
     - release 1.0's fit with Metal5 refitted, since it failed at 0.944 in run 26: ratios 0.975 to 1.012; 0 of
       200 paths outside (-0.222 to +0.106 ns)
     - on the ECO's own global route (6_eco1_grt): ratios 0.974 to 1.009; 0 of 200 paths outside (-0.221 to
       +0.106 ns)
   * - stage margins
     - each stage meets its own setup margin, as its loss to the slack that sign-off reads
     - met at every stage (margins from runs 6 to 14)
     - met at every stage, with its own margins from runs 21, 21a and 21b
     - met at every stage, with its own margins from runs 25a, 25b and 25c
     - met at every stage, release 1.2's margins and the ECO stage's
   * - clock tree
     - balanced trees, port skew within the budgets
     - insertion 1.78 ns at the slow corner, register skew 0.296 ns, port skew 0.143 ns, clock slew 56 ps
     - insertion 1.82 ns, register skew 0.303 ns, port skew 0.130 ns, clock slew 66 ps
     - insertion 1.77 ns, register skew 0.285 ns, port skew 0.119 ns, clock slew 57 ps
     - insertion 1.77 ns, register skew 0.285 ns, port skew 0.118 ns, clock slew 57 ps; cells, places and sinks
       equal to release 1.2's (frozen item)
   * - hold repair
     - about 1,400 hold cells planned (one engine)
     - 1,079 hold cells, 383 of them delay cells
     - 1,193 hold cells, 433 of them delay cells, with its own hold margins
     - 1,127 hold cells, 102 of them delay cells, with its own hold margins
     - 1,127 hold cells, release 1.2's; the ECO ran no hold round
   * - region budget
     - the compact outline's final cells by region, within 25% of the budget
     -
     - placed cells within 25% of the derivative's budget
     - final cells at 0.95, 1.09, 1.07 and 1.07 of the budget in the west column and channels J, K and L
     - final cells at 0.95, 1.09, 1.07 and 1.07 of the budget, as release 1.2's to two places
   * - tracking loop, state-metric recursions
     - six cycles from tag to slot phase; one cycle each recursion
     - held by assertions (slot tracker and decoder unit benches)
     - the same RTL, the decoder unit bench at two engines
     - the same RTL and bench as ``scppm_channel_e2``
     - the same RTL apart from the counters, and the decoder unit bench at two engines on the patched RTL
   * - coverage
     - 90% of lines and branches
     - lines 98.5%, branches 96.7%
     - lines 98.3%, branches 96.4%
     - lines 98.3%, branches 96.4%
     - lines 98.6%, branches 96.5%
   * - mutants
     - 26 of 30 over all modules, 14 of 20 in control logic, by the locked bench
     - 27 of 30, 18 of 20
     - 27 of 30, 14 of 20 by the locked bench, the release's figures; 27 of 30, 17 of 20 with the derivative's
       extra bench
     - the same as ``scppm_channel_e2``: 27 of 30 and 17 of 20 with the extra bench, 14 of 20 by the locked
       bench alone
     - 27 of 30 and 17 of 20 with the extra benches, 27 of 30 and 14 of 20 by the design's own bench; survivors as
       the two-engine derivative's

.. list-table:: Release 1.4's designs (figures of run 36, equal to runs 33 and 34)
   :header-rows: 1

   * - Target
     - Specification
     - ``scppm_channel_e2_dense_eco2``, run 33
     - ``scppm_channel_e2_dense_eco3``, run 34
   * - core clock
     - 8.695 ns at the slow corner
     - setup slack +0.619 ns; +2.347 ns typical, +3.203 ns fast
     - +0.609 ns; +2.349 ns typical, +3.204 ns fast
   * - hold
     - met at the slow and fast corners
     - +0.056 ns at the fast corner, +0.174 ns at the slow
     - +0.049 ns at the fast corner, +0.174 ns at the slow
   * - power and static IR drop
     - the compact derivative's share 1% per rail
     - 67.39 mW (clock 15.24 mW); 0.764 mV (0.064%)
     - 67.40 mW (clock 15.25 mW); 0.764 mV (0.064%)
   * - cells
     - spares of the plan's mix within 150 um of every register; a metal change adds, removes, moves and resizes
       no cell
     - 2,226 spare cells in 159 clusters added, 0 moved, removed or resized; 75,881 cells, 1,491,139 um2
     - 0 added, removed, moved or resized; 9 spares used, 28 nets routed, 5 masks changed
   * - frozen items
     - the tables of the plan
     - 9 of 9 against release 1.3's final database, the 159 spare flops excepted from the clock tree
     - 13 of 13 against the spare design's, the used spare flop's clock excepted
   * - coverage
     - 90% of lines and branches
     - lines 98.6%, branches 96.5%
     - lines 98.6%, branches 96.5%
   * - mutants
     - 26 of 30 over all modules, 14 of 20 in control logic, by the locked bench
     - 27 of 30, 14 of 20 at the release bars (locked bench alone)
     - 27 of 30, 14 of 20 at the release bars (locked bench alone); the seven caught hand-made flag mutants fail
       their cases, and the eighth is proved to change no output

RTL freeze is declared at commit ``f191d66``; the outlines are in ``flow/outline.mk``, ``flow/outline_e2.mk`` and
``flow/outline_e2_dense.mk``, all three written by ``flow/outline.tcl`` (``make outline-check``).
Every design is flat, so the flat timing across a hierarchy that the requirements ask of hierarchical designs does
not apply.
Figures that rest on the SRAM's Liberty views are as good as those views, and the SRAMs are black boxes to DRC
and LVS.

Release 1.0
-----------

Release 1.0 is commit ``0ffedd2``.
Run 18 is ``make signoff``, ``make handoff`` and then ``signoff run --release`` from a clean checkout of it
(record "Runs 16 to 18: release 1.0"), and run 21 repeated its ``make signoff`` on a new machine with the same
final DEF.

.. list-table:: Results of run 18
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff``
     - SIGNOFF PASS, 30 checks; the project's 8 checks of the final layout pass; final DEF and every sign-off
       figure equal to run 17's
   * - ``make handoff``
     - every view written and checked against the block (``handoff: every view checked``)
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 checks, release bars met

Release 1.1
-----------

Release 1.1 is commit ``014b72c``. It hands off both designs: the released block unchanged, and
the two-engine derivative under its own name, ``scppm_channel_e2``.
Run 24 made it from a clean clone of that commit beside the locked limits (record "Run 24: release 1.1").

.. list-table:: Results of run 24
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff``
     - SIGNOFF PASS for both designs, 30 checks each; the released block's 8 project checks and the derivative's
       12 pass, RC correlation and stage margins included; final DEFs equal to run 18's (``0e5fa448174b163d``) and
       run 23's (``dc6ddfc014bc89af``), so every figure above stands
   * - ``make handoff``, ``make e2-handoff``
     - every view written and checked, the derivative's under the name ``scppm_channel_e2``; nine of nine
       planted faults found (``make e2-handoff-faults``)
   * - ``make e2-place-delivered``
     - the derivative placed from its delivered platform to the same placed DEF (``0024657effca5d9d``)
   * - ``signoff run --release``, both configurations
     - SIGNOFF PASS, 30 checks each, release bars met; the derivative's mutants counted on the locked bench alone

Release 1.2
-----------

Release 1.2 is commit ``3224c4a``. It hands off all three designs: the released block and the two-engine
derivative unchanged, and the compact derivative under its own name, ``scppm_channel_e2_dense``.
Run 28 made it from a clean clone of that commit beside the locked limits, with an empty build folder (record "Run
28: release 1.2").

.. list-table:: Results of run 28
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff``
     - SIGNOFF PASS for all three designs, 30 checks each; the released block's 8 project checks and each
       derivative's 12 pass, RC correlation, stage margins and the compact derivative's region check included;
       final DEFs equal to run 18's (``0e5fa448174b163d``), run 23's (``dc6ddfc014bc89af``) and run 27's
       (``ad8b7025f5dd1549``), so every figure above stands
   * - ``make handoff``, ``make e2-handoff``, ``make dense-handoff``
     - every view written and checked, the derivatives' under the names ``scppm_channel_e2`` and
       ``scppm_channel_e2_dense``; nine of nine planted faults found for each derivative
       (``make e2-handoff-faults``, ``make dense-handoff-faults``)
   * - ``make e2-place-delivered``, ``make dense-place-delivered``
     - each derivative placed from its delivered platform to the same placed DEF (``0024657effca5d9d`` and
       ``22695cf0946994db``)
   * - ``signoff run --release``, all three configurations
     - SIGNOFF PASS, 30 checks each, release bars met; the derivatives' mutants counted on the locked bench alone

Release 1.3
-----------

Release 1.3 is commit ``377b9f6``. It hands off all four designs: the released block and both derivatives
unchanged, and the counter-clear ECO of the compact derivative under the compact derivative's macro name,
``scppm_channel_e2_dense``, with the compare of its views against release 1.2's.
Run 32 made it from a clean clone of that commit beside the locked limits, with an empty build folder (record "Run
32: release 1.3").
Run 31, from commit ``1a78992``, had failed one hand-off check and is not a release (record "Run 31: release 1.3
attempted, one hand-off failed").

.. list-table:: Results of run 32
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff``
     - SIGNOFF PASS for all four designs, 30 checks each for the first three and 31 for the ECO (its frozen check
       included); the project checks pass, 8 for the released block, 12 for each derivative and 17 for the ECO;
       final DEFs equal to run 18's (``0e5fa448174b163d``), run 23's (``dc6ddfc014bc89af``), run 27's
       (``ad8b7025f5dd1549``) and run 30's (``b9f7a8d64b9363a4``), so every figure above stands; 7,405 s
   * - ``make handoff``, ``make e2-handoff``, ``make dense-handoff``, ``make eco1-handoff``
     - every view written and checked, each GDS the file that its sign-off read; nine of nine planted faults found
       for each derivative and for the ECO (``make e2-handoff-faults``, ``make dense-handoff-faults``,
       ``make eco1-handoff-faults``)
   * - ``make e2-place-delivered``, ``make dense-place-delivered``, ``make eco1-final-delivered``
     - each derivative placed from its delivered platform to the same placed DEF (``0024657effca5d9d`` and
       ``22695cf0946994db``), and the ECO rebuilt from its delivered platform to the same final DEF
       (``b9f7a8d64b9363a4``)
   * - ``make eco1-view-compare``, ``make eco1-view-compare-bad``
     - 25 of 35 files equal to release 1.2's, and equal as required: the abstract's size and pins, the models' pins
       and the netlist's ports; the planted change of the abstract's size is found
   * - ``signoff run --release``, all four configurations
     - SIGNOFF PASS, 30 checks each and 31 for the ECO, release bars met; the derivatives' and the ECO's mutants
       counted on the locked bench alone

Release 1.4
-----------

Release 1.4 is commit ``107968b``. It hands off all six designs: the four of release 1.3 unchanged, and the
spare-cell design and the metal-only ECO under the compact derivative's macro name, each with the compare of its
views against those of the design that it starts from.
Run 36 made it from a clean clone beside the locked limits, with an empty build folder, and signed each design off
once, at the release bars (``SIGNOFF_RUN_ARGS=--release``), where earlier releases ran make signoff and then the
release runs (record "Run 36: release 1.4").
Every release up to 1.4 carries two RTL faults that were mended after it: AXI4-Lite reads accepted during a core
reset return 0, and after RESTART a period start can be due while a symbol leaves (record "Run 37").
The clone was made at commit ``55196f5`` and fast-forwarded to ``107968b`` 20 s after the spare-cell design's make
had begun, once the counter-clear ECO was signed off.
The commits between them change the metal-only ECO's tests, check list and sign-off bench, the CI groups and the
verification chapter, and none of these changes alters a step of the first five designs (``scripts/run_checks.sh``
changed only in CI's default groups, ``tests/e2/truncated_flag.mk`` only in the metal-only ECO's targets), so those
were built and signed off on the inputs of ``107968b`` as well.

.. list-table:: Results of run 36
   :header-rows: 1

   * - Step
     - Result
   * - each design's make signoff at the release bars
     - SIGNOFF PASS for all six, 30 checks each for the first three and 31 for each ECO, with no item open; the
       project checks pass, 8 for the released block, 12 for each derivative, 17 for the counter-clear ECO, 21 for
       the spare-cell design and 23 for the metal-only ECO; final DEFs equal to runs 18, 23, 27, 30, 33 and 34
       (``0e5fa448174b163d``, ``dc6ddfc014bc89af``, ``ad8b7025f5dd1549``, ``b9f7a8d64b9363a4``,
       ``0aeb9d1ab4e8abae``, ``21ed4a43a64bc78b``), so every figure above stands
   * - the six hand-offs
     - every view written and checked, each GDS the file that its sign-off read; nine of nine planted faults found
       for each derivative and each ECO
   * - rebuilds from the delivered platforms
     - each derivative placed again to the same placed DEF (``0024657effca5d9d``, ``22695cf0946994db``), and each
       ECO rebuilt to its final DEF
   * - view compares
     - each ECO's views against its start design's, equal as required, and the planted change of the abstract's
       size found each time

Sign-off and continuous integration
-----------------------------------

The released block builds in ``build/``, the two-engine derivative in ``build/e2/``, the compact derivative in
``build/e2_dense/`` and the counter-clear ECO in ``build/e2_dense_eco1/``, which reads the compact derivative's
final database.

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``make test``
     - the checks of every landing (below)
   * - ``make signoff``
     - rebuilds every design from the RTL and signs each off, one design target after another; at release 1.3
       these were ``make signoff-scppm_channel``, ``make signoff-scppm_channel_e2``,
       ``make signoff-scppm_channel_e2_dense`` and ``make signoff-scppm_channel_e2_dense_eco1``, each the flow
       (for the ECO, its stage on the compact derivative's final database) to the final views, the sign-off
       command in full and the project's own checks of the final layout; make signoff took 125 minutes in run 31
       and 123 in run 32
   * - ``make signoff-scppm_channel``
     - the released block alone: sign-off, then 8 project checks (unit benches, scan shift, reset X check, clock
       report, floorplan, equivalence of the final netlist, stage margins, RC correlation)
   * - ``make signoff-scppm_channel_e2``, ``make signoff-scppm_channel_e2_dense``
     - one derivative alone: sign-off, then 12 project checks (the decoder unit bench at two engines, the deadline
       bench, scan shift through four chains, reset X check, clock report, floorplan, placement, SRAM read-data
       placement, regions against their budget, equivalence of the final netlist at two engines, its own stage
       margins, RC correlation); the compact derivative's region check reads its final layout
   * - ``make handoff``, ``make e2-handoff``, ``make dense-handoff``
     - after ``make signoff``, each design's hand-off views in ``build/handoff/``, ``build/e2/handoff/`` and
       ``build/e2_dense/handoff/``, each checked against the signed-off layout; the derivatives' views are named
       ``scppm_channel_e2`` and ``scppm_channel_e2_dense``
   * - ``make e2-handoff-faults``, ``make dense-handoff-faults``
     - after the derivative's hand-off, each hand-off check on a planted fault, which must fail
   * - ``make e2-place-delivered``, ``make dense-place-delivered``
     - after the derivative's hand-off, the derivative placed again from the platform that its hand-off delivers,
       which must give the same placed DEF
   * - ``make integration-timing``, ``make e2-integration-timing``, ``make dense-integration-timing``
     - after the hand-off, setup and hold between the two clocks at each corner, for the integration notes
   * - ``make place``, ``make final``; ``make e2-place``, ``make DERIVATIVE=e2 BUILD=build/e2 final``
     - the flow to placement, or through routing and the ECO round to the final views
   * - ``make dense-TARGET``
     - any flow or project target in the compact derivative's build, such as ``dense-place``, ``dense-final``,
       ``dense-region-area``, ``dense-gap-nets``, ``dense-layout-map``, ``dense-region-budget`` and
       ``dense-rc-refit``
   * - ``make signoff-scppm_channel_e2_dense_eco1``
     - the counter-clear ECO alone: the compact derivative's final layout (``make dense-final``), the sources copied
       to ``build/e2_dense_eco1/source`` and patched from ``eco/``, the patched RTL synthesised, the ECO stage
       (``flow/counter_clear_eco.tcl``) on release 1.2's final database once its DEF hash is checked, sign-off, and
       17 project checks on the ECO's own files (unit benches at one and two engines, the deadline bench, the
       counter-clear bench, the same 33 cases on release 1.2's RTL where each must fail, the two-engine
       derivative's caught mutants on copies of the patched RTL, the proof of the gate-enable survivor, the
       correlator's compare points of the resynthesised netlist, scan shift on the ECO's chain order, reset X
       check, clock report, floorplan, placement, read-data placement, regions, equivalence of the final netlist
       with the patched RTL, stage margins with the ECO stage, RC correlation on the ECO's global route);
       ``make signoff`` runs it fourth
   * - ``make eco1-TARGET``
     - any flow or project target in the ECO's build, such as ``eco1-eco-source``, ``eco1-synth``,
       ``eco1-functional-eco``, ``eco1-handoff``, ``eco1-handoff-faults``, ``eco1-counter-clear-bench``,
       ``eco1-counter-clear-bench-released`` (every case must fail), ``eco1-clear-mutant-catch``,
       ``eco1-clear-mutant-proofs``, ``eco1-eco-paths`` (the worst paths through the ECO's cells),
       ``eco1-final-delivered``, ``eco1-view-compare`` and ``eco1-view-compare-bad`` (passes only when the
       compare fails on a planted change of the abstract's size)
   * - ``make outline-check``
     - writes the three outlines again with ``flow/outline.tcl`` and compares their sizes with the committed files
   * - ``make equivalence-points``, ``make e2-equivalence-points``
     - the marker correlator's compare points, proved with its registers paired on each synthesised netlist
   * - ``make mutant-proofs-open``
     - the equivalence attempts for the released block's three surviving mutants, which end undecided and so fail
   * - ``make cases``
     - regenerates the test cases from the reference model

``.ci/run`` installs what the checks use and runs ``make test``: the model and case files, the unit benches at one
and two engines, the sign-off command's source checks with coverage and mutants, the released block's placement,
floorplan, equivalence, mutant proofs, early sign-off, scan shift and reset checks, the two-engine derivative's
lock, design and bench checks, deadline bench, mutant tests, catches and proof, placement, floorplan, read-data,
region and early sign-off checks, the correlator's compare points of both netlists, the outline check, the compact
derivative's placement, placement check, floorplan check and early sign-off, and the checks that must fail on bad
inputs.
Because CI does not route, these run only in ``make signoff`` and the hand-off targets: each derivative's
sign-off in full, scan shift, reset X check, clock report, equivalence of the final netlist, stage margins and RC
correlation, the compact derivative's unit and deadline benches at its sign-off, its read-data placement and its
region check (which reads the final layout), and the hand-offs.
The compact derivative's netlist, benches and mutants are those of the two-engine derivative, which CI runs.
For the counter-clear ECO, CI applies the patches in ``eco/`` to a copy and runs the sign-off command's lock, design
and bench checks on it (``make eco1-signoff-bench``: the design's bench with its counter_clear run, and the extra
benches' interval and exact-frame runs); these run only in ``make signoff-scppm_channel_e2_dense_eco1``: the 33
counter-clear cases and the same cases on release 1.2's RTL, the unit and deadline benches on the patched RTL, the
mutant catches and proof, the ECO stage and every check of its layout listed above, sign-off's coverage, mutants
and layout checks, and the ECO's hand-off, its planted faults, the rebuild from its delivered platform and the view
compare.
``make test`` runs each design's checks as one group, in order, and the three groups side by side (the released
block, the two-engine derivative, the compact derivative with the ECO), then the checks that must fail.
``.ci/run`` from a fresh clone of commit ``1f6be77`` with an empty home folder, alone on the 15 cores, passed all 44
checks in 1,222 s (20.4 minutes) with the checks in sequence, over the 20-minute aim; with the grouped run of commit
``deb6462`` (that clone with its ``scripts/run_checks.sh``) the same 44 passed in 628 s (10.5 minutes), also alone.
For the metal-only ECO, CI applies both patch sets, the counter-clear patches first, and runs the sign-off
command's lock, design and bench checks on the copy (``make eco3-signoff-bench``: the design's bench with the new
bit 12 and CONFIG checks, and the extra benches with five truncated-flag cases), then the property proof that the
flag register without its reset changes no output and its bad input, and the flag mutants' catch on a table whose
patch changes a comment only, which must fail.
These run only in ``make signoff-scppm_channel_e2_dense_eco2`` and ``make signoff-scppm_channel_e2_dense_eco3``: the
spare and metal-only stages and every check of their layouts, the nine truncated-flag cases and the same cases on
release 1.3's RTL, the seven hand-made flag mutants' catch, the patched unit and deadline benches, the spare check
and its bad input, the scan shift with an
untied spare flop and with the spare design's order, the placement check with the spare flops kept, the mask
compare and its bad input, sign-off's coverage, mutants and layout checks, and the hand-offs with their planted
faults, rebuilds from the delivered platforms and view compares.
``.ci/run`` from a fresh clone of commit ``d963362`` with an empty home folder passed 45 checks in 556 s (9.3
minutes), beside a hand-off run on the same machine, and from a fresh clone of commit ``a5b4147`` (release 1.4's
files with the tools' README) it passed 48 checks in 875 s (14.6 minutes), beside run 36's last hand-offs.
The landing CI's own times are not recorded here.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Reason
   * - the clear has no register
     - ``scppm_channel_e2_dense_eco1``
     - the plan registered the clear pulse as RESTART's, and run 29 built it so; the counter-clear bench showed that
       the events of one cycle were then lost between a read with the clear and the clear (design review,
       "Counter-clear ECO", E6), so since run 30 the clear is decoded from the write's first core cycle with no
       register; the ECO therefore changes no clock leaf, reset, scan-enable net or chain, and the scan shift with
       release 1.2's chain order, which failed on run 29's netlist as it had to, is no longer a negative check
   * - density (``signoff/pending``)
     - all six
     - the kit's density rules fail on the bare block (Activ, Metal1 to Metal5, TopMetal1 and TopMetal2), since
       the block carries no fill and leaves TopMetal2 to the chip; fill is left to the chip
   * - three surviving mutants
     - ``scppm_channel``
     - ``read_symbol`` never reset (decoder), ``write_seen`` never reset (core registers) and one bit of an
       outer-engine metric comparison; each proof of equivalence ends undecided, so they stay weaknesses of the
       locked bench (chapter "Verification", Mutant check); the derivative's tests in ``tests/e2`` catch the first
       two at two engines, and were not run against the released block's sign-off, whose configuration is unchanged
   * - two mutants proved equivalent
     - ``scppm_channel``
     - proved at their module's ports by the equivalence checker, but still counted as survivors by the sign-off
       command, which does not read the proofs
   * - surviving mutants at two engines
     - ``scppm_channel_e2``, ``scppm_channel_e2_dense``, ``scppm_channel_e2_dense_eco1``
     - the locked bench leaves nine survivors and 14 of 20 in control logic, exactly the bar; tests outside it
       catch five (the extra bench ``exact_frames_tb`` three, the unit benches ``engines_tb`` and
       ``strobe_reset_tb`` the never-reset ``read_symbol`` and ``write_seen``, which no port shows), two are proved
       to change no output, and two stay open with their proofs undecided: engine 1's outer beta rows never reset
       (loaded with zeros on every edge in reset) and ``pass_done`` stuck for ``first_outer`` (high only in cycles
       that read nothing); chapter "Verification", Mutant check at two engines. The ECO's draw has the same
       survivors; on the patched RTL the caught mutants fail again (``make eco1-clear-mutant-catch``) and the tag
       counter's gate enable, on the line the patch extended, is proved again (``make eco1-clear-mutant-proofs``)
   * - the kit's extra DRC rules
     - all six
     - off in the routine configuration because of their run time; run once on each layout with a copy of the
       configuration: the released block's layout of commit ``d6b511a`` (same DEF as the release), release 1.1's
       derivative (862 rules, no marker, 41 minutes), the compact derivative's run 27 (862 rules, no marker,
       37 minutes; record "Runs 25 to 27: the compact derivative", section Extra DRC rules) and the ECO's run 30
       layout (862 rules, no marker, 49 minutes; record "Run 32: release 1.3", section Extra DRC rules on the ECO),
       and release 1.4's two layouts of runs 33 and 34 (862 rules each, no marker; record "Run 35: release 1.4's two
       designs from a clean clone")
   * - a rail without via stacks over the SRAM span
     - ``scppm_channel_e2``
     - the first rail above R2's halo lies 0.14 um clear of it, and the grid generator left out its via stacks
       east of the west column (12 stacks against 35); it reads 0.35 mV there and the block 1.04 mV in all, so it
       is left as released, since the final DEF must stay release 1.1's; the compact derivative's grid keeps
       39.5 um from the SRAMs' north and south edges, which mends it there; the released block was not examined
       for it
   * - SRAM views
     - all six
     - timing, power and hold at the SRAM pins rest on the SRAM's Liberty views, and the SRAMs are black boxes
       to DRC and LVS
   * - hand-off views at a chip top
     - all six
     - checked against each design here, never read by a chip-level flow
   * - parts of the hand-off views not compared
     - all six
     - the reset inputs' bound in the timing models, the abstract's antenna figures and the per-mode SDC against
       sign-off's own effective SDC; no shift-mode model is written, since the functional models' scan arcs agree
       with the block in shift; each derivative's LEF and SDC are compared with copies written in the same run,
       which shows that the rename changed nothing else, while the abstract itself is checked against the DEF
   * - port timing of the models
     - all six
     - the models carry no reconvergence credit, and the block's timing they were compared with had the credit
       switched off; the two-engine derivative's scan-output hold in the model is 5.9 ps from the block's, within
       the 6.6 ps tolerance, the compact derivative's largest difference is 4.3 ps (scan-output setup) against
       6.7 ps, and the ECO's 4.5 ps (frame-output setup at the slow corner) against 25.2 ps (run 32)
   * - throughput of the released block
     - ``scppm_channel``
     - one engine, rated at one codeword per 120,000 cycles; seven iterations in 120,000 cycles are an estimate that
       no run has checked; the full rate is the derivative's
   * - compare points of the final netlist
     - all six
     - the sign-off command's comparison of the final netlist with the RTL proves every compare point but four,
       ``u_slot_tracker.u_correlator.even_match[0]``, ``even_match[1]``, ``odd_match[0]`` and ``odd_match[1]``,
       whose count of 24 marker taps against the threshold exceeds its SAT conflict limit, so it notes "not a full
       proof: 4 of N compare points rest on 20000 random cycles". ``make equivalence-points`` proves them with the
       equivalence checker at the correlator's own level: the correlator's cone is cut out of the synthesised
       netlist at the registers and ports that drive it and the root of the core reset buffers, and compared with
       ``marker_correlator`` with every register paired (491 registers and the clock gate, 1,481 compare points,
       about 5 s for each netlist; the compact derivative's is the two-engine one). The sign-off command proves
       the final netlist equal to the synthesised one in full, so the four points hold on the final netlist as
       well; the cut itself reads only the synthesised netlist
   * - release 1.0's hand-off platform
     - ``scppm_channel``
     - release 1.0's platform lacks the typical Liberty of the cells and the SRAM and the metal fill settings
       (``fill.json``), which the flow's make rules name although no step reads them; the released block's
       hand-off keeps release 1.0's list, and the derivative's hand-off delivers the three files, checked against
       the generator, from which the derivative places to the same DEF (``make e2-place-delivered``)
   * - the derivatives' locked bench
     - ``scppm_channel_e2``, ``scppm_channel_e2_dense``
     - the locked bench leaves unchecked at two engines a long run at fifteen iterations, which the deadline bench
       covers on a clean channel only, without back-pressure, resets or lock loss; its runs take about 40 s, and
       the derivative's netlist simulation and mutants take about twice as long as the released block's
   * - the compact derivative's design description
     - ``scppm_channel_e2_dense``
     - its sign-off configuration reads the two-engine derivative's design description, since RTL, defines and
       bench are the same, so a change to that file changes both derivatives
   * - the compact derivative's region budget
     - ``scppm_channel_e2_dense``
     - first written by hand before the first placement with one share of trees and hold cells for every region,
       which gave channel L 6,000 um2 where run 23 shows 30% of channel L in such cells; the generated budget of
       commit ``08afd9c`` takes each region's own share, and run 27's final cells lie within 9% of it
   * - spare flops excepted from the clock tree
     - ``scppm_channel_e2_dense_eco2``
     - sign-off's frozen clock-tree item counts every added flop as a change, also a spare flop whose clock is on a
       tie cell, so the design's table excepts the 159 spare flops by name where the plan asked for no exception
   * - tie nets on Metal4
     - ``scppm_channel_e2_dense_eco2``
     - the router took the tie nets of 30 of the 159 clusters partly onto Metal4 (one onto Metal5), so a metal
       change that must keep the upper masks can use only the other 129 (design review, S6)
   * - number of clusters
     - ``scppm_channel_e2_dense_eco2``
     - 159 clusters where the plan estimated about 100, because every cell of a cluster must be within 150 um and
       the dense areas push a flop's free sites up to 77 um from its lattice point
   * - registers far from a whole cluster after the change
     - ``scppm_channel_e2_dense_eco3``
     - the change takes nine spares from six clusters, so 339 registers no longer have a whole cluster within
       150 um, the farthest 240 um away (integration notes, section Metal-only ECO)
   * - cut codewords on each engine
     - ``scppm_channel_e2_dense_eco3``
     - the flag's cases cover cut codewords in both halves of the codeword buffer, not on each engine: the two
       engines decode windows of one codeword together, so a codeword belongs to no single engine
