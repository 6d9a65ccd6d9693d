Run 38: placement holds and the global route's last repair, all six designs signed off
=====================================================================================

Run 37 left the released block short of its stage margins at placement and of its RC correlation, and the
counter-clear ECO short of its RC correlation by 0.15 ps.
Run 38 lays out all six designs again from an empty build folder, with the causes mended in the flow, and signs
each off once with ``--record``.
It ran on the working tree that became commits ``b4d9658`` to ``f82ac88``; every input of its steps is as committed
in ``f82ac88``, but for the metal-only ECO's second layout, whose patch is commit ``359b68c`` (section The
metal-only patch).
The layouts ran at six threads each, three side by side, then the three ECOs in turn; the sign-offs ran one at a
time, each design's project checks beside the next sign-off, and each hand-off once its design's checks had ended.

All six pass the sign-off command and every project check, so all six are signed off.
The final DEFs of the first five equal those of a scratch run made beforehand (38m).

.. image:: 038_margins.png
   :width: 640

The picture is the released block's final layout from this run (``flow/picture.tcl``, as ``make picture`` runs it,
scaled to 900 pixels with ImageMagick).

Placement margins
-----------------

In run 37 the released block's worst path at ``3_4_place_resized`` ran from ``cb1``'s A_DOUT[52] to a lane-symbol
register 912 um away, and holding the registers alone left the lane multiplexer's gates on long unbuffered wires.
The codeword buffer's lane symbol takes one of four A_DOUT bits 180 um apart along the 784 um macro, and the
multiplexer's gates also load the select nets, which reach all four macros, so the placer drew the gates between the
macros.
Global placement now holds each gate between the macro and the register at the middle of the pins that reach it, as
well as the registers, in every design.

With the read paths short, the next worst placement path of every design was one that run 37 had too (released
block -0.619 ns at ``3_4_place_resized``, behind the SRAM reads): ``frm_tready`` to the frame reassembler's
placeholder counter ``ahead[15]``, whose input delay of 3.5 ns leaves 5.2 ns for a 16-bit carry chain.
Run 37 placed the counters 413 um from the port on the east edge in the released block and 2.2 to 2.3 mm away in
the two-engine designs, and scratch run 38a 2.0 mm away, in the west column with the decoder control that feeds
them.
The registers that ``frm_tready`` reaches (67) are now held beside the port during global placement, and on release
each moves to the middle of its D and Q nets.

.. list-table:: The released block's placement stages (WNS, ns; margins -0.51 and -0.34)
   :header-rows: 1

   * - Flow
     - 3_4_place_resized
     - 3_5_place_dp
     - Worst path at 3_4
   * - run 37
     - -1.569
     - -0.560
     - ``cb1`` A_DOUT[52] to a lane symbol, 912 um
   * - read paths held (scratch 38a)
     - -0.714
     - -0.655
     - ``frm_tready`` to ``ahead[15]``, 2,013 um
   * - and the port registers held (run 38)
     - -0.088
     - -0.087
     - ``frm_tready`` to ``ahead[15]``, 58 um

Four ways of holding the port registers were tried in scratch runs before the one kept, judged at placement on
the released block and the compact derivative (margins -1.11 and -1.00 there):

.. list-table:: Port register holds in scratch runs (WNS at 3_4 and 3_5, ns)
   :header-rows: 1

   * - Hold
     - Released block
     - Compact derivative
   * - on one point 10 um inside the core (38b)
     - -0.278, -0.241
     - -0.221, -1.012: the placer pushed the chain's gates past the core's edge and legalisation spread them
   * - in a block of eight columns (38c)
     - -0.679, -0.494
     - -0.838, -0.482
   * - in that block with the chain's gates held at their registers' middle (38d)
     - -0.722, -0.347
     - -0.908, -0.621
   * - on one point 80 um inside (38e)
     - -0.264, -0.529
     - -0.139, -0.709
   * - on one point 45 um inside, then each register to its nets' middle (run 38)
     - -0.088, -0.087
     - -0.299, -0.510

RC correlation
--------------

The seven paths that run 37's released block missed all ran through net ``_01772_`` of engine 0's inner extrinsic
unit.
Its global route ran 143 um up to Metal5, but its wire in the final layout was not the routed net of that database:
the ECO round had split the net with a buffer (``load_slew15007``), because the stage's timing repair at global
route resized and moved cells after its design repair and left the ``xor2_1`` driving it at 0.44 ns of slew, over the
0.4 ns that the margin allows.
Design repair now runs once more at the end of the global-route stage, with the same margins, so that the database
that the correlation estimates from holds those repairs.

The counter-clear ECO's miss was one path at the pessimistic end (``beta_g[26]``, -0.2610 ns against -0.26085),
which the compact derivative already had at -0.260 ns in run 37; with the compact derivative laid out again, its
paths lie elsewhere (table below).

Two further changes came from the scratch runs:

* With the ``frm_tready`` path now the worst at global route, the correlation's estimate read 3.6 ps more than the
  flow's record at ``5_1_grt`` on the released block, over the check's 1.5 ps: the port budgets take their reference
  register's clock latency from the session, and the estimate loaded the slow corner alone. The estimate now loads
  both corners, as the flow's session does.
* The flow's setup repair after the tree and at global route now aims at that stage's margin, not at 0.

Detailed routing without timing was also tried (scratch runs 38f to 38l), because the timed router lifts and spaces
critical nets, which the estimate does not model.
The paths then ran optimistic by 0.09 to 0.16 ns on average (range -0.09 to +0.38 ns), Metal5 (0.921 to 0.947)
and on the compact derivative Metal4 (0.948) fell outside 5%, and on the released block the ECO round found 24
slews and 20 nets over blocks to mend (39 buffers) against 9 and 4 (11 buffers) with the timed router in run 38,
one of them a buffer on a codeword-buffer read that put a path 0.349 ns out.
Each design's wire RC was fitted again on those layouts, and the compact derivative then missed its clock-tree margin
(+0.361 against +0.38 ns) with the routed slack down to +0.161 ns.
The timed router was kept, with the fits of run 9 and run 26.

The sign-offs
-------------

.. code-block:: text

   end e2 04:04:48 SIGNOFF PASS scppm_channel_e2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   end dense 04:24:17 SIGNOFF PASS scppm_channel_e2_dense: 29 passed; not applicable: frozen, rebuilt, levels, ...
   end channel 04:38:13 SIGNOFF PASS scppm_channel: 29 passed; not applicable: frozen, rebuilt, levels, ...
   end eco1 04:58:05 SIGNOFF PASS scppm_channel_e2_dense_eco1: 30 passed; not applicable: rebuilt, levels, ...
   end eco2 05:19:33 SIGNOFF PASS scppm_channel_e2_dense_eco2: 30 passed; not applicable: rebuilt, levels, ...
   end eco3 05:42:49 SIGNOFF FAIL scppm_channel_e2_dense_eco3 (not signed off): 29 passed; failed: electrical
   end eco3 06:26:59 SIGNOFF PASS scppm_channel_e2_dense_eco3: 30 passed; not applicable: rebuilt, levels, ...

.. list-table:: Sign-off figures (slow corner setup, fast corner hold, ns; power at the workload)
   :header-rows: 1

   * - Design
     - Final DEF
     - Setup
     - Hold
     - Cells placed
     - Power, IR drop
     - Project checks
   * - ``scppm_channel``
     - ``15111f5181ce51ef``
     - +0.763
     - +0.055
     - 49,143
     - 45.37 mW, 0.99 mV
     - 8 of 8
   * - ``scppm_channel_e2``
     - ``b83fab2945ab8914``
     - +0.930
     - +0.062
     - 73,766
     - 67.55 mW, 0.57 mV
     - 12 of 12
   * - ``scppm_channel_e2_dense``
     - ``c651eb237462ed2b``
     - +0.599
     - +0.052
     - 73,294
     - 67.16 mW, 0.58 mV
     - 12 of 12
   * - ``scppm_channel_e2_dense_eco1``
     - ``9f58ed29ef14c69b``
     - +0.599
     - +0.052
     - 73,894
     - 67.17 mW, 0.58 mV
     - 17 of 17
   * - ``scppm_channel_e2_dense_eco2``
     - ``cea04d39715135ea``
     - +0.604
     - +0.052
     - 76,176
     - 67.18 mW, 0.59 mV
     - 21 of 21
   * - ``scppm_channel_e2_dense_eco3``
     - ``012289f9b84ed629``
     - +0.604
     - +0.052
     - 76,176
     - 67.19 mW, 0.59 mV
     - 23 of 23

Mutants: 27 of 30 over all modules for every design, and 18 of 20 in control logic for the released block and 17
of 20 for the others; coverage 98.5% of lines and 96.6% of branches on the released block.
The compact derivative's setup slack fell from +0.918 to +0.599 ns; its worst path at sign-off runs in the slot
tracker, from ``u_nco.width_triple[1]`` to ``u_binner0.remainder[18]``, and was not examined further.

.. list-table:: Project checks of run 37 and run 38 (stage margin headroom at the tightest stage, ns; RC
   correlation's slack difference, ns, limit 0.261)
   :header-rows: 1

   * - Design
     - Stage margins, run 37
     - Stage margins, run 38
     - RC range, run 37
     - RC range, run 38
   * - ``scppm_channel``
     - -1.059 at 3_4 (miss)
     - +0.253 at 3_5
     - -0.302 to +0.062 (7 out)
     - -0.207 to +0.113
   * - ``scppm_channel_e2``
     - met
     - +0.562 at 4_1
     - -0.169 to +0.101
     - -0.246 to +0.057
   * - ``scppm_channel_e2_dense``
     - met
     - +0.414 at 4_1
     - -0.260 to +0.044
     - -0.192 to +0.204
   * - ``scppm_channel_e2_dense_eco1``
     - met
     - as the compact derivative
     - -0.261 to +0.092 (1 out)
     - -0.192 to +0.083
   * - ``scppm_channel_e2_dense_eco2``
     - met
     - as the compact derivative
     - -0.253 to +0.093
     - -0.193 to +0.083
   * - ``scppm_channel_e2_dense_eco3``
     - met
     - as the compact derivative
     - -0.253 to +0.093
     - -0.193 to +0.085

Every layer's capacitance lies within 5% in every design (0.962 to 1.042).
The estimate's worst slack equals the flow's record at global route in every design.

The metal-only patch
--------------------

The compact derivative's new layout changes the names that repair gives, so the metal-only patch names the new
spare layout's nets, each checked against run 37's by its driver and loads: the address-0 decode is ``net14584``
after the repeater ``rebuffer14584``, and CONFIG bit 4's repeater is ``load_slew5426``.
Repair had folded the commit (the commit state with ``decisions_held`` low) into the gate ahead of
``pass_decisions``, so a spare forms it again from ``_028987_`` and ``_011658_``.
The first layout stopped in the patch's route: the spare flop nearest to its point had its Q under another net's
Metal2 wire, which the held wiring left the router no way past; the spare search now leaves out the 535 spares with
a pin under another net's Metal1 or Metal2 wiring.
Its next layout proved equal to the patched RTL in a scratch run, but sign-off failed it on transition:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 11 pins over; worst spare_111_mux2_1/S 0.9975 ns (at most 0.5),
        spare_62_mux2_1/A0 0.6649 ns (at most 0.5)

The flag ran from one spare buffer to the set gate, the REVISION multiplexer's input came from the read bit's
``nand4_1`` over 180 um, and the commit state's ``a21oi_1`` reached 0.516 ns under a spare multiplexer's select.
The patch now forms the commit inverted in a spare ``nand2_1`` taken nearest to the commit state's wiring, puts a
spare buffer halfway on the flag's way east, and carries the read bit to the multiplexer and back through two spare
buffers: thirteen spares from nine clusters, 37 nets routed (13 new), and the worst of those pins at 0.429 ns on
the flow's extraction.
That layout signs off. Its stage chose these spares:

.. code-block:: text

   metal eco: spare_86_sdfrbpq_1, 238.0 um from its point
   metal eco: spare_86_buf_4, 29.1 um from its point
   metal eco: leaf clknet_leaf_350_clk_core of clk_core, 7 loads, 24.0 um away
   metal eco: leaf net17608 of net17608, 6 loads, 251.5 um away
   metal eco: leaf net6930 of scan_en, 6 loads, 66.6 um away
   metal eco: spare_86_sdfrbpq_1 joins chain 0 before u_deinterleaver.cbw_half$_DFF_PP0_, link u_deinterleaver.symbol_half
   metal eco: spare_64_nand2_1_0, 59.2 um from its point
   metal eco: spare_64_buf_4, 4.7 um from its point
   metal eco: spare_86_mux2_1, 15.4 um from its point
   metal eco: spare_111_mux2_1, 72.5 um from its point
   metal eco: spare_143_buf_4, 291.1 um from its point
   metal eco: spare_111_buf_4, 3.8 um from its point
   metal eco: spare_120_mux2_1, 30.6 um from its point
   metal eco: spare_112_buf_4, 129.0 um from its point
   metal eco: spare_67_buf_4, 70.6 um from its point
   metal eco: spare_62_mux2_1, 182.2 um from its point
   metal eco: spare_58_buf_4, 220.6 um from its point

The flag's repeater and the REVISION multiplexer's return buffer stand 291 and 221 um from their points, since no
usable spare stood nearer.

154 clusters remain whole, 129 of them with their tie nets on Metal1 to Metal3, and 502 registers no longer have a
whole cluster within 150 um, the farthest 255 um away.

Hand-offs
---------

Each hand-off ran after its design's sign-off and checks, one at a time, the released block's last; the metal-only
ECO's ran beside the last of its checks, once its equivalence report was written (``make eco3-equivalence-final``):

.. code-block:: text

   e2-handoff exit 0 (270 s) 04:15          dense-handoff exit 0 (269 s) 04:35
   e2-handoff-faults exit 0 (128 s)         dense-handoff-faults exit 0 (102 s)
   e2-place-delivered exit 0 (88 s)         dense-place-delivered exit 0 (56 s)
   e2-integration-timing exit 0 (101 s)     dense-integration-timing exit 0 (88 s)
   eco1-handoff exit 0 (294 s) 05:34        eco2-handoff exit 0 (242 s) 06:03        eco3-handoff exit 0 (274 s) 06:38
   eco1-handoff-faults exit 0 (104 s)       eco2-handoff-faults exit 0 (100 s)       eco3-handoff-faults exit 0 (105 s)
   eco1-integration-timing exit 0 (99 s)    eco2-integration-timing exit 0 (92 s)    eco3-integration-timing exit 0 (96 s)
   eco1-view-compare exit 0 (5 s)           eco2-view-compare exit 0 (4 s)           eco3-view-compare exit 0 (6 s)
   eco1-view-compare-bad exit 0 (2 s)       eco2-view-compare-bad exit 0 (2 s)       eco3-view-compare-bad exit 0 (1 s)
   eco1-final-delivered exit 0 (147 s)      eco2-final-delivered exit 0 (147 s)      eco3-final-delivered exit 0 (148 s)
   handoff exit 0 (90 s) 06:46              integration-timing exit 0 (49 s)

Nine of nine planted faults are found on each derivative's and ECO's views, and the rebuilds from the delivered
platforms give the same files:

.. code-block:: text

   placed DEF from the delivered platform: equal to the derivative's, 39bb86bb0dcb5068
   placed DEF from the delivered platform: equal to the derivative's, 516de2040d46a407
   final DEF from the delivered platform: equal to the ECO's, 9f58ed29ef14c69b
   final DEF from the delivered platform: equal to the ECO's, cea04d39715135ea
   final DEF from the delivered platform: equal to the ECO's, 012289f9b84ed629
   view compare PASS: 25 of 35 files equal, and equal as required: lef-size, lef-pins, lib-pins, netlist-ports
   view compare PASS: 24 of 35 files equal, and equal as required: lef-size, lef-pins, lib-pins, netlist-ports
   view compare PASS: 24 of 35 files equal, and equal as required: lef-size, lef-pins, lib-pins, netlist-ports

Inter-clock hold slack from the hand-off SPEF is at least 0.10 ns at the fast corner in every design (0.13 ns on the
released block) and setup at least 2.71 ns (the metal-only ECO, ``clk_ctrl`` to ``clk_core`` at the slow corner).

CI (``.ci/run``) from a fresh clone of ``a908d03`` with an empty HOME passed its 48 checks in 1,623 s, beside the
metal-only ECO's sign-off.

What was not done
-----------------

None of the six was run at the release bars, and nothing is released.
The kit's extra DRC rules were not run on these layouts.
