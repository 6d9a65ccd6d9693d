Run 30: the counter-clear ECO with no clear register
====================================================

Run 30 made the counter-clear ECO (``scppm_channel_e2_dense_eco1``) again, with the clear decoded from the write's
first core cycle and no register (design review, "Counter-clear ECO", E6), on release 1.2's final database as
``make dense-final`` rebuilt it on a new machine from the files of commit ``2d7a021`` (final DEF
``ad8b7025f5dd1549``, equal to the release's).
The files are those of commit ``56bb0e6``; the ECO stage ran with six threads, and a second run of it in a build
folder of its own gave the same final DEF, ``b9f7a8d64b9363a4``.

.. image:: 030_eco_cells.png
   :width: 640

The picture (``scripts/eco_picture.py`` on both final DEFs) shows the start cells in grey and the 616 added cells in
red: the patch at the counters in the north of the west column beside the register block, and the clear's buffers
towards the gate enables and their new loads elsewhere.

Why run 29's form was dropped
-----------------------------

Run 29 registered the clear pulse as RESTART's is registered, as the plan said.
A read accepted in the write's ``clk_ctrl`` cycle takes its data at the ``clk_core`` edge at which that register
is loaded, so the events of the one cycle before the clearing cycle were counted, read by no one and cleared.
The counter-clear bench showed it: on run 29's RTL, the meet case of every event counter found an event one cycle
before the clear counted neither with the clear nor after it, and TAGS' interval sums came out 2 short of the run
without clears.
With the clear taken straight from the write's decode, the clearing cycle is the write's first core cycle, at whose
end the same-cycle read takes its data, so no event falls between the two.
The interface chapter, section "Counter clear", says so, and the ECO adds no register: no clock leaf, reset,
scan-enable or scan chain changes, and the frozen clock tree is compared with no exception.

Synthesis and patch
-------------------

The patched RTL synthesises to 58,314 cells (56,174 logic cells and 2,140 buffers) against release 1.2's 58,039,
with 14,084 registers, as released.
The clear's net is kept by name through synthesis, so that the ECO finds it; without that attribute the same RTL gave
58,014 cells (a trial synthesis of this run, not kept), so the kept net costs about 300 cells in the resynthesised
netlist, which only equivalence and the patch's cone copy read.
The patch on the released netlist (``scripts/eco_counter_clear.py``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers patched
     - Cells
   * - slot tracker (five gated counters)
     - 160
     - 173
   * - deinterleaver (one gated counter)
     - 32
     - 33
   * - decoder control (DECODED, TRUNCATED, DROPPED, DECODE_LAST, DECODE_MAX)
     - 160
     - 202
   * - frame reassembler (three gated counters)
     - 96
     - 99
   * - core registers (the clear's decode, copied from the resynthesised netlist)
     - none
     - 6
   * - in all
     - 448
     - 513

The design repair added 103 buffers: the clear's tree to its loads in the patch (at every counter bit, and the ORs
of the nine gate enables), and buffers where new loads broke a limit.

Release 1.2 against the ECO
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 28, sign-off)
     - ECO (run 30, sign-off)
   * - cells added, removed, resized, moved
     -
     - 616, 0, 0, 0 (sign-off's frozen figures)
   * - nets rerouted
     -
     - 1,347 by sign-off's compare of the two DEFs; 1,146 nets whose pins changed, by the ECO stage
   * - cell area
     - 1,455,307 um2
     - 1,461,420 um2
   * - wire length
     - 3,928,010 um
     - 3,948,909 um
   * - setup slack, slow corner
     - +0.743 ns
     - +0.631 ns
   * - hold slack, fast and slow corners
     - +0.054 ns, +0.173 ns
     - +0.054 ns, +0.173 ns
   * - hold cells
     - 1,127
     - 1,127 (no hold round)
   * - power at the workload
     - 67.37 mW
     - 67.38 mW
   * - static IR drop, VDD
     - 0.75 mV (0.06%)
     - 0.745 mV (0.062%), against the 1% share
   * - DRC, LVS
     - pass
     - pass, 0 DRC violations
   * - the ECO stage's run time
     -
     - 22 s from the start database to the filled one (detailed routing 2.0 s), about 2 minutes with its report
       and GDS merge, six threads

Worst paths through the new cells (``make eco1-eco-paths``, the final database with its own extraction):

.. code-block:: text

   setup slow    0.631 u_decoder.pass_cycle[6]$_DFF_PP0_/Q -> u_decoder.u_ctrl.cnt_decoded[31]$_DFF_PP0_/D
   setup slow    0.662 u_slot_tracker.u_tag_input.valid[1]$_DFF_PP0_/Q -> u_slot_tracker.u_count_tags.count[31]$_DFF_PP0_/D
   setup slow    0.704 u_slot_tracker.u_tag_input.valid[1]$_DFF_PP0_/Q -> u_slot_tracker.u_count_tags.count[30]$_DFF_PP0_/D
   hold fast     0.275 u_slot_tracker.u_framer.marker_missed$_DFF_PP0_/Q -> u_slot_tracker.u_count_missed.count[0]$_DFF_PP0_/D
   clear setup slow    4.499 u_axil_regs.reg_wr_data[1]$_DFFE_PP0P_/Q -> u_slot_tracker.u_count_tags.count[1]$_DFF_PP0_/D
   clear hold fast    0.483 u_axil_regs.reg_wr_data[1]$_DFFE_PP0P_/Q -> u_deinterleaver.cnt_overruns[23]$_DFF_PP0_/D

The clear's own path, from the ``clk_ctrl`` register of the written bit through its decode and tree to the counters
in one core period, keeps 4.5 ns.
The worst setup paths through new cells are the counters' carry chains, as in run 29.

Sign-off
--------

``signoff run signoff/scppm_channel_e2_dense_eco1.toml --record`` on this build, which wrote the design's rows of
``runs/signoff.csv``:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 112 s
   PASS  slack        36 of 36 items passed, 234 s
   PASS  coverage     3 of 3 items passed, 398 s
   PASS  equiv        6 of 6 items passed, 495 s
   PASS  frozen       7 of 7 items passed, 520 s
   PASS  gatesim      22 of 22 items passed, 724 s
   PASS  ir           2 of 2 items passed, 953 s
   PASS  lvs          10 of 10 items passed, 1174 s
   PASS  mutants      2 of 2 items passed, 1196 s
   PASS  drc          3 of 3 items passed, 1266 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: bench_decode_cycles=46122 bench_engines=2 synth_cells=58314 die_area_um2=4.423e+06
   core_area_um2=4.3317e+06 cell_area_um2=1.4614e+06 wire_length_um=3.9489e+06 power_mw=67.379 period_ns=8.695
   setup_slack_ns=0.63143 hold_slack_ns=0.05447 ... eco_cells_added=616 eco_cells_resized=0 eco_nets_rerouted=1347
   SIGNOFF PASS scppm_channel_e2_dense_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Coverage: lines 98.6%, branches 96.5%.
Mutants: 27 of 30 over all modules and 17 of 20 in control logic with the extra benches; by the design's own bench
alone, which binds at a release, 27 of 30 and 14 of 20, the bar.
The survivors are those of the two-engine derivative's draw (chapter "Verification"), two of them now on lines that
the patch moved or changed: ``write_seen`` never reset, which ``strobe_reset_tb`` catches on the patched RTL, and the
tag counter's gate enable with ``increment != 2'd0`` stuck at 1, on the line that the patch extended with the clear,
which ``make eco1-clear-mutant-proofs`` proves to change no output on the patched counter
(``count_tags_gate_eco1``).
``make eco1-clear-mutant-catch`` applies the two-engine derivative's eight caught mutants to copies of the patched
RTL, and each run fails as it must.
The survivors ``rows`` never reset and ``pass_done`` stuck at 0 stay open, as for the two-engine derivative.

Project checks
--------------

The ECO's own checks, each on the ECO's files (``scripts/run_checks.sh`` with the list of
``flow/e2_dense_eco1.mk`` as it stood at commit ``56bb0e6``):

.. code-block:: text

   PASS unit-eco1 (107 s)
   PASS eco1-deadline-bench (51 s)
   PASS counter-clear-bench (546 s)
   PASS counter-clear-bench-released (471 s)
   PASS scan-shift-final (13 s)
   PASS reset-xcheck (1 s)
   PASS clock-report (6 s)
   PASS check-floorplan (3 s)
   PASS check-placement (81 s)
   PASS path-classes (3 s)
   PASS region-area (17 s)
   PASS equivalence-final (28 s)
   PASS stage-margins (0 s)
   PASS rc-correlation (118 s)
   checks: 14 passed, 0 failed

All 33 counter-clear cases pass on the patched RTL, and all 33 fail on release 1.2's RTL
(``on release 1.2's RTL: 33 of 33 cases fail, 0 pass``).
The scan shift walks one through each of the four chains of 3,518 flops on the ECO's final netlist.
The RC correlation on the ECO's own global route: capacitance ratios 1.008, 1.009, 0.974 and 1.002 on Metal2 to
Metal5, estimate WNS +0.723 ns as the flow recorded at ``6_eco1_grt``, and estimated minus extracted slack on the 200
worst paths from -0.221 to +0.106 ns against the 0.261 ns limit.
The region check: 0.95, 1.09, 1.07 and 1.07 of the budget in the west column and channels J, K and L.
The three checks added to the list after this run, ``clear-mutant-catch`` (8 of 8 runs caught),
``clear-mutant-proofs`` (``count_tags_gate_eco1`` proved) and ``equivalence-points`` (the correlator's 1,481
compare points proved on the resynthesised netlist), were run on the same build by their make targets and passed.
