Run 34: the metal-only ECO
==========================

Run 34 made the metal-only ECO (``scppm_channel_e2_dense_eco3``: ``frm_tuser`` bit 12 truncated and CONFIG
REVISION 1) with the metal-only stage (``flow/metal_eco.tcl`` and ``flow/truncated_flag_patch.tcl``) on the spare
design's final database of run 33, whose DEF hash ``0aeb9d1ab4e8abae`` the stage checks before it starts.
The files are those of commit ``839908f``; the stage ran with six threads in 110 s, and its final DEF is
``21ed4a43a64bc78b``.

.. image:: 034_metal_patch.png
   :width: 640

The picture (``scripts/eco_picture.py --routes`` on both final DEFs) shows the start cells in grey and, in blue,
the nine spares that the patch uses and the wiring that it routed: the flag register and its multiplexer and
buffers beside decoder control in the north of the west column, the flag's wire down to the reassembler's check at
the west end of channel K, and the set signal through two spare buffers along channel K to ``frm_tuser[12]`` at its
east end; CONFIG's multiplexer sits by the core registers in the north-west.

The patch
---------

Resynthesis of the patched RTL with release 1.2's settings adds one register (``decisions_truncated``) and changes
the next state of ``frm_tuser[12]`` and of CONFIG's read bit 4 only; it gives 58,052 cells against release 1.3's
58,314, the rest of the difference being the new synthesis of unchanged logic, which the layout does not take.
The layout patch builds the same next states from spares and existing nets, and equivalence proves the final
netlist against the resynthesised one:

.. list-table::
   :header-rows: 1

   * - Function
     - Spares
     - Existing nets
   * - flag register, ``flag = commit ? truncate : flag``
     - ``spare_68_sdfrbpq_1``, ``spare_68_mux2_1``
     - commit (``_034254_``) through ``spare_63_buf_4``, truncate (``_036630_``)
   * - flag driven east and into the chain
     - ``spare_68_buf_4``
     -
   * - set at the check's end, ``nand(check_end, flag)``
     - ``spare_122_nand2_1_0``, then ``spare_122_buf_4`` and ``spare_117_buf_4`` along the 1.6 mm to the register
     - check_end (``_028641_``)
   * - ``frm_tuser[12]``'s next state, 1 when set, else the old hold term
     - ``spare_112_mux2_1``, its A0 on its own tie-high
     - the old next state (``_038898_``)
   * - CONFIG bit 4, forced to 1 at address 0
     - ``spare_67_mux2_1``, its A1 on its own tie-high
     - the address-0 decode (``_020171_``), the old read bit (``_041453_``)

The flag flop is the usable spare flop with the least distance to decoder control plus the distance to its nearest
ungated ``clk_core`` leaf with room for a load, 271 um and 155 um.
Its clock is on ``clknet_leaf_21_clk_core`` (7 loads before, 8 after), its reset on ``net10673`` (5 loads) of the
core reset's tree, and its scan enable on ``net21495`` (1 load) of ``scan_en``'s, each the nearest driver with fewer
than 8 loads.
It joins chain 0 before ``decode_cycles_last[30]``, through its buffer, so the chains are 3,519, 3,518, 3,518 and
3,518 flops, and the stage writes its own chain order.

Routing held to the lower masks
-------------------------------

The stage writes the patched DEF, and only the 28 changed nets are routed, in a scratch session from that DEF with
every other net held as special wiring, on Metal2 and Metal3 with Via1 and Via2.
Five nets that only gained a pin and have wiring above Via2 (the clock leaf, the reset and ``scan_en`` drivers,
check_end and the address decode) keep their wiring, and a branch runs from the new pin to their nearest via on
Metal2 or Metal3; the others are routed whole.
The spliced DEF is read into the final database, fill unchanged.
The forms that failed on the way, each at sign-off or in the stage:

.. list-table::
   :header-rows: 1

   * - Form
     - Failure
   * - global route started before the edits
     - the incremental global router dropped the wires of every net whose pins changed, M4 and M5 included
   * - nearest spares and the flag's Q driving 740 um unbuffered
     - slew up to 0.84 ns against 0.5 ns on the flag and the commit branch, antenna ratio 206 on the clock branch,
       hold 5 ps short on the chain link
   * - branch to the nearest old pin, Metal1 open
     - Metal1 wire with no estimate in the RC correlation; a tie net's branch left partial parasitics
   * - branch to the nearest old pin, Metal2 and Metal3 only
     - no access to the clock gate pin that the branch chose; with that pin's wiring cleared, two vias on one pin
       broke Via1 and Metal2 spacing
   * - branch to the nearest via, its wires cleared through the landing
     - one Metal2 notch beside check_end's own wire
   * - branch to the nearest via, only the landing cleared
     - passes

Spare design against the metal-only design
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Spare design (run 33, sign-off)
     - Metal-only design (run 34, sign-off)
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0 (sign-off's frozen goals and base layers)
   * - spares used
     -
     - 9 (1 flop, 3 multiplexers, 1 NAND, 4 buffers)
   * - nets rerouted
     -
     - 28, 9 of them new
   * - masks changed (``make eco3-mask-compare`` on the two GDS files)
     -
     - 5: Metal1, Via1, Metal2, Via2, Metal3 (57 Via1 and 170 Via2 cells placed or removed, 101 Metal2 and 58
       Metal3 shapes added, 63 and 16 removed, Metal1 only in the via cells)
   * - wire length
     - 3,967,674 um
     - 3,971,686 um
   * - setup slack, slow corner
     - +0.619 ns
     - +0.609 ns
   * - hold slack, fast and slow corners
     - +0.056 ns, +0.174 ns
     - +0.049 ns, +0.174 ns
   * - hold cells
     - 1,127
     - 1,127 (no hold round)
   * - power at the workload, leakage
     - 67.39 mW, 0.0224 mW
     - 67.40 mW, 0.0224 mW
   * - static IR drop, VDD
     - 0.764 mV (0.064%)
     - 0.764 mV (0.064%), against the 1% share
   * - DRC, LVS, antennas
     - pass
     - pass (590 rules, no marker), pass, 0 nets
   * - the stage's run time
     -
     - 110 s from the start database to the final views (detailed routing 4.4 s), six threads

Worst paths through the patch
-----------------------------

``make eco3-eco-paths`` on the final database with its own extraction, through the outputs of the nine used
spares:

.. code-block:: text

   setup slow    3.680 u_deinterleaver.cw_symbols_due[8]$_DFF_PP0_/Q -> spare_68_sdfrbpq_1/D
   setup slow    3.745 u_axil_regs.reg_rd_addr[5]$_DFFE_PP0P_/Q -> u_core_regs.reg_rd_data[4]$_DFF_PP0_/D
   setup slow    4.492 u_frame_reassembler.ahead[0]$_DFF_PP0_/Q -> u_frame_reassembler.frm_tuser[12]$_DFFE_PP0P_/D
   hold fast    0.049 spare_68_sdfrbpq_1/Q -> u_decoder.u_ctrl.decode_cycles_last[30]$_DFFE_PP0P_/SCD
   hold fast    0.255 spare_68_sdfrbpq_1/Q -> spare_68_sdfrbpq_1/D
   hold fast    0.365 u_frame_reassembler.frm_tuser[12]$_DFFE_PP0P_/Q -> u_frame_reassembler.frm_tuser[12]$_DFFE_PP0P_/D

The flag register's next state keeps 3.68 ns of setup, and the 1.6 mm to ``frm_tuser[12]`` through its two spare
buffers 4.49 ns.
The worst hold through the patch is the chain link from the spare flop through its buffer, 49 ps at the fast corner
without the shift mode's case analysis, which is the block's worst hold at sign-off; without the buffer it was
5 ps short.

Sign-off
--------

``signoff run signoff/scppm_channel_e2_dense_eco3.toml --record`` on this build (16 minutes), which wrote the
design's rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 50 s
   PASS  slack        36 of 36 items passed, 145 s
   PASS  equiv        6 of 6 items passed, 352 s
   PASS  frozen       13 of 13 items passed, 396 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  routing      6 of 6 items passed, 639 s
   PASS  ir           2 of 2 items passed, 687 s
   PASS  lvs          10 of 10 items passed, 831 s
   PASS  drc          3 of 3 items passed, 858 s
   PASS  mutants      2 of 2 items passed, 924 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: ... synth_cells=58052 cell_area_um2=1.4911e+06 wire_length_um=3.9717e+06 power_mw=67.403
   setup_slack_ns=0.60948 hold_slack_ns=0.048921 timed_endpoints=73612 ... metal_nets_rerouted=28
   SIGNOFF PASS scppm_channel_e2_dense_eco3: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen table, named before the first run, holds the base layers (the same cells in the same places, fill
included), ports, pins, pin order, outline, the clock tree with the used spare flop excepted, and the layers Via3,
Metal4, Via4, Metal5, TopVia1 and TopMetal1 against the spare design's final DEF; every item has 0 changes, and the
goals hold cells added, removed, moved and resized at 0.
Coverage is release 1.3's (lines 98.6%, branches 96.5%).
Mutants: 27 of 30 over all modules and 17 of 20 in control logic; the six survivors are release 1.3's, and no drawn
mutant lies on a line that the metal-only patch changed.

Project checks
--------------

The design's own checks (``scripts/run_checks.sh`` with the list of ``flow/e2_dense_eco3.mk``), on the final
layout of this run:

.. code-block:: text

   PASS truncated-flag-unit (80 s)
   PASS truncated-flag-deadline-bench (34 s)
   PASS counter-clear-bench (421 s)
   PASS counter-clear-bench-released (406 s)
   PASS truncated-flag-bench (122 s)
   PASS truncated-flag-bench-released
   PASS scan-shift-final
   PASS scan-shift-start-order
   PASS mask-compare (21 s)
   PASS mask-compare-bad (20 s)
   PASS equivalence-final (22 s)
   PASS rc-correlation (98 s)
   checks: 20 passed, 0 failed

All eight truncated-flag cases pass on the patched RTL and fail on release 1.3's (``on release 1.3's RTL: 8 of 8
cases fail, 0 pass``); the 33 counter-clear cases pass and fail on release 1.2's RTL, as for release 1.3.
The scan shift leaves out 158 unused spare flops and shifts chains of 3,519, 3,518, 3,518 and 3,518 flops on the
ECO's order; with the spare design's order it fails, since the used flop is on no chain there.
Equivalence of the final netlist with the patched RTL (``equivalence-final``): proved, with registers free rather
than paired one to one, so that the spare flop stands for the RTL's flag register.
The spare check is not among this design's checks, since a change uses up clusters: on the final layout it finds
153 of the 159 clusters whole and 339 registers without a whole cluster within 150 um, the farthest 240 um away.
The RC correlation on the patched netlist's global route: capacitance ratios 1.006, 1.006, 0.973 and 1.002 on Metal2
to Metal5, estimate WNS +0.719 ns as recorded at ``6_eco3_grt``, estimated minus extracted slack from -0.219 to
+0.105 ns.
