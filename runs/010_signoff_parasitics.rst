Runs 10 to 15: sign-off's parasitics in the flow, closure of the RC slack correlation
======================================================================================

Run 9 signed off, but the RC slack correlation missed on 1 of its 200 worst setup paths (0.262 ns against the
0.261 ns bound), the flow's extraction read nominal wires at both corners, the ECO round kept 0.45 ns of setup and
0.1 ns of hold in hand on every endpoint, and the layout carried 2,286 hold cells. Runs 10 to 14 worked these by
cause, and run 15 is ``make signoff`` from a clean checkout of commit ``d6b511a``, which signs off.

.. image:: 015_routed.png
   :width: 640

.. code-block:: text

   SIGNOFF PASS scppm_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   Estimate WNS +0.519 ns, as the flow recorded at 5_1_grt
     estimated minus extracted: mean -0.033, least -0.181, most +0.159
   RC correlation PASS: every layer within 5%, every path within 0.261 ns
   stage margins PASS: every stage from synthesis through the ECO round meets its margin
   checks: 8 passed, 0 failed

The lock check is not applicable in a clean clone, which has no locked folder beside it. It passes in the working
checkout and in CI.

Causes and fixes
----------------

**The correlation's failing path.** Timed stage by stage in both databases (``make rc-path-breakdown``), run 9's
path from ``u_cw_buffer.u_cb0.u_macro/A_DOUT[10]`` lost 0.235 ns at one ``sg13g2_a22oi_1`` that drove 161 um of
Metal5 in a bundle of read-data bits: 44.2 fF estimated, 58.8 fF extracted, slew 0.45 against 0.79 ns. The SRAM pin
itself drove under 9 fF on both sides and its clock-to-output differed by edge only. Eighteen of the twenty paths at
both ends were SRAM reads with a ``buf_1`` or ``a22oi_1`` on 30 to 150 fF. The SDC now limits transitions to
0.5 ns ("Wire RC and stage margins", Cause of the earlier misses).

**Extraction.** The layout engine's extraction of run 9's DEF read 4.1% more capacitance than sign-off's on average,
0.93 to 1.30 times on single nets over 5 fF (17,864 nets), while OpenROAD's extraction of the same DEF with the same
rules equalled sign-off's file exactly. The flow's setup then read up to 0.14 ns below sign-off's on near-critical
endpoints. The routed stages now extract in OpenROAD and read the corners with sign-off's capacitance scaling.

**Hold.** Run 9's hold cells by class: 970 at SRAM inputs, 818 on scan shift paths, 457 other, 41 at ports. From
the tree's estimate to sign-off, SRAM inputs lost up to 0.14 ns of hold and the rest up to 0.08 ns. The hold margin
after the tree is now 0.05 ns, with 0.06 ns more at the SRAM inputs, global route mends only misses, and the ECO
repairs the rest on sign-off's parasitics with a margin of 0.02 ns.

.. list-table:: The runs
   :header-rows: 1

   * - Run
     - Change
     - Sign-off setup / hold (ns)
     - Hold cells
     - What it decided
   * - 10
     - sign-off's parasitics in the routed stages, ECO margins 0.05 / 0.02 ns, hold margins 0.05 / 0.11 ns,
       transition limit 0.5 ns, fit on signal nets only with a clock figure
     - +0.295 / +0.053
     - 1,141
     - electrical failed on 117 pins of the ``scan_en`` tree (up to 1.44 ns), which case analysis had hidden from
       repair; Metal3 capacitance ratio 1.059 with clock nets left out of the layer fit
   * - 10b
     - run 10 from its placement, SRAM clock lead 1.0 ns
     - +0.508 / +0.054
     - 1,617
     - SRAM hold cells halved, but fast-corner register skew doubled (0.112 to 0.225 ns) and scan paths took
       760 more
   * - 11
     - ``scan_en`` free during design repair, layer fit over all nets, SDC read again in each routed stage
     - +0.528 / +0.067
     - 1,590
     - every layout and timing check passes; flow within 1 ps of sign-off; the correlation's identity check
       3 ps off because the global-route record came from memory
   * - 12
     - run 11 from its placement, SRAM clock lead 0.75 ns
     - +0.468 / +0.067
     - 1,596
     - SRAM hold cells at the tree 996 to 694; global route then added 718 buffers
   * - 13
     - run 12's flow from run 11's placement, global-route hold margin 0, record from the written database
     - +0.487 / +0.066
     - 1,317
     - at a margin of 0 the repair still padded 434 narrow endpoints, and detailed route read the same hold
       (+0.018 against +0.017 ns without them)
   * - 14
     - global-route hold margin just below 0
     - +0.469 / +0.065
     - 1,079
     - correlation passes; margins derived; extra DRC rules clean
   * - 15
     - ``make signoff`` from a clean checkout of ``d6b511a``
     - +0.469 / +0.065
     - 1,079
     - SIGNOFF PASS and every project check; same DEF as run 14, same GDS geometry

Sign-off figures of runs 10 to 14 come from runs of the sign-off command on each layout, limited to its layout and
timing checks (and to parasitics and slack for runs 10b and 13).

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 15
   * - sign-off setup / hold (ns)
     - +0.456 / +0.095
     - +0.469 / +0.065
   * - flow's final setup / hold against sign-off's (ns)
     - +0.560 / +0.118 against +0.456 / +0.095
     - +0.468 / +0.066 against +0.469 / +0.065
   * - correlation, paths outside 0.261 ns; range (ns)
     - 1 of 200; -0.236 to +0.262
     - 0 of 200; -0.181 to +0.159
   * - hold cells (delay cells), area (um2), power at the workload (uW)
     - 2,286 (575), 21,600, 194.0
     - 1,079 (383), 10,810, 111.3
   * - cells placed, cell area (um2)
     - 47,743, 920,686
     - 47,569, 928,793
   * - power at the workload (mW), IR drop
     - 44.5, 0.03%
     - 45.3, 0.08%
   * - design repair WNS (ns)
     - -2.169
     - -0.190

.. list-table:: Sign-off figures of run 15
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow / typical / fast (ns)
     - +0.469 / +2.281 / +3.184
   * - hold slack, func, slow / typical / fast (ns); shift setup / hold (ns)
     - +0.196 / +0.120 / +0.065; +18.727 / +0.065
   * - clock latency / skew / port skew (ns), clock slew at typical
     - 1.782 / 0.296 / 0.143, 56 ps
   * - power at the workload (mW), IR drop
     - 45.3 (clock 10.5, SRAMs 10.1); 0.93 mV (0.08%)
   * - cells placed / cell area (um2) / utilisation at the end
     - 47,569 / 928,793 / 58.5%
   * - coverage lines / branches; mutants all / control
     - 98.5% / 96.7%; 90% / 80%
   * - die area (um2), decode cycles with two engines
     - 4,242,138, 45,729

Worst paths of run 15
---------------------

From ``scripts/worst_paths.py`` on sign-off's timing folder. Each setup path of the slot tracker is the carry
chain of the tag binner's remainders or of the timing NCO's slack sum, 45 to 60 cells deep.

.. code-block:: text

   func, slow_1p08V_125C, worst setup endpoints
    slack ns  limited by        startpoint -> endpoint
      +0.469  logic depth       u_slot_tracker.u_nco.slack[1]$_DFF_PP0_/Q -> u_slot_tracker.u_nco.slack[29]$_DFF_PP0_/D
      +0.478  logic depth       u_slot_tracker.u_binner1.remainder2[3]$_DFF_PP0_/Q -> ...u_binner1.remainder3[18]$_DFF_PP0_/D
      +0.488  logic depth       u_slot_tracker.u_binner0.remainder2[3]$_DFF_PP0_/Q -> ...u_binner0.remainder3[18]$_DFF_PP0_/D
      +0.509  logic depth       u_slot_tracker.u_nco.width_triple[1]$_DFF_PP1_/Q -> ...u_binner1.remainder2[18]$_DFF_PP0_/D
      +0.518  logic depth       u_slot_tracker.u_binner0.remainder2[3]$_DFF_PP0_/Q -> ...u_binner0.remainder3[17]$_DFF_PP0_/D
      +0.556  logic depth       u_slot_tracker.u_nco.slack[1]$_DFF_PP0_/Q -> u_slot_tracker.u_nco.slack[19]$_DFF_PP0_/D
      +0.591  logic depth       u_slot_tracker.u_nco.width_triple[1]$_DFF_PP1_/Q -> ...u_binner1.remainder2[17]$_DFF_PP0_/D
      +0.593  logic depth       u_slot_tracker.u_nco.slack[1]$_DFF_PP0_/Q -> u_slot_tracker.u_nco.slack[28]$_DFF_PP0_/D
      +0.597  logic depth       u_slot_tracker.u_nco.slack[1]$_DFF_PP0_/Q -> u_slot_tracker.u_nco.slack[25]$_DFF_PP0_/D
      +0.609  logic depth       u_slot_tracker.u_binner1.remainder2[3]$_DFF_PP0_/Q -> ...u_binner1.remainder3[17]$_DFF_PP0_/D

   func, fast_1p32V_m40C, worst hold endpoints
      +0.065  SRAM library hold u_cw_buffer.g_half[0].port_address[1]$_DFF_PP0_/Q -> u_cw_buffer.u_cb0.u_macro/A_ADDR[1]
      +0.067  port budget       axil_arvalid -> u_axil_regs.axil_arready$_DFF_PP0_/D
      +0.067  SRAM library hold u_deinterleaver.symbol_flags[5]$_DFF_PP0_/Q -> u_deinterleaver.u_di0.u_macro/A_DIN[5]
      +0.070  port budget       axil_wdata[27] -> u_axil_regs.reg_wr_data[27]$_DFFE_PP0P_/D
      +0.071  port budget       axil_wvalid -> u_axil_regs.axil_wready$_DFF_PP0_/D
      +0.071  port budget       axil_wvalid -> u_axil_regs.axil_awready$_DFF_PP0_/D
      +0.071  port budget       axil_wdata[21] -> u_axil_regs.reg_wr_data[21]$_DFFE_PP0P_/D
      +0.071  SRAM library hold u_cw_buffer.g_half[0].port_data[7]$_DFF_PP0_/Q -> u_cw_buffer.u_cb0.u_macro/A_DIN[55]
      +0.073  SRAM library hold u_decoder.u_ext_store.bank_data[121]$_DFF_PP0_/Q -> ...u_ex1.u_macro/A_DIN[57]
      +0.073  SRAM library hold u_decoder.u_ext_store.bank_data[255]$_DFF_PP0_/Q -> ...u_ex3.u_macro/A_DIN[63]

   shift, slow: +18.727  scan_lockup_0/Q -> u_slot_tracker.u_binner0.remainder2[18]$_DFF_PP0_/SCD (lockup to chain)
   shift, fast: +0.065   the same SRAM address hold as in func

The hold paths end at the ECO's margin of 0.02 ns plus the delay cells' step: SRAM inputs against their 0.35 ns
library hold, and AXI4-Lite inputs, whose minimum input delay of 0 ns meets registers just past the port buffer.
The decoder engine's worst path stands at +0.74 ns (``u_inner.u_extrinsic.start_best``), its state-metric
recursions at +1.11 ns, and the worst SRAM read at +0.92 ns.

What would be tried next on the worst setup class: the binner's remainder and the NCO's slack sum are ripple
chains that synthesis left as such, because the stage before placement met timing. A carry-lookahead mapping of
those adders, or a register in the middle of the remainder chain with the tracker's latency adjusted, would take
several tenths of a ns off them. On the worst hold class, building the SRAM clock taps into the tree before it is
balanced would let the lead rise beyond 0.75 ns without the skew of run 10b, and would remove most of the 381
delay cells at SRAM inputs.

Extra DRC rules and density
---------------------------

The kit's extra rules ran on run 14's layout, whose DEF is run 15's and whose GDS has the same geometry (KLayout's
layout comparison), with ``extra_rules = true`` in a copy of the configuration and an output folder of its own:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1616 s
           note: density was not checked

They had also run on run 9's layout together with the density rules: every one of the 862 rules passed except the
density rules, which fail on the bare block (global minimum density of Activ, Metal1 to Metal5, TopMetal1 and
TopMetal2, and the 800 um window coverage on Metal1 to Metal5). The block carries no metal or active fill, and
TopMetal2 is left to the chip, so density is a chip-level item and stays open. The routine configuration keeps
both off; the extra rules last ran on the layout of commit ``d6b511a``, with no marker.

Not checked in these runs
-------------------------

Run 10b and run 13 had only parasitics and slack run by the sign-off command, and runs 10 to 14 no function checks.
The margins of the routed stages rest on runs 10 to 15, all from the same RTL and floorplan.
