Run 37: the six designs after the register-read and period-output repair
=========================================================================

Run 37 laid out and signed off all six designs again after two RTL faults of release 1.4 were mended.
It started from an empty build folder and ran on the working tree that became commits ``96a5dda`` to ``b94d2bd``;
every input of its steps is as committed in ``b94d2bd``.
The layouts ran at six threads each, two or three side by side, the sign-offs one at a time with ``--record``,
each design's project checks beside the next sign-off, and each hand-off once its design's checks had ended.
Five designs pass the sign-off command and all their project checks.
The released block passes the sign-off command but misses two of its project checks, and the counter-clear ECO
misses one (sections The released block and The ECO chain), so those two are not signed off.

.. image:: 037_repair.png
   :width: 640

The picture is the metal-only ECO's final layout from this run (``flow/picture.tcl``, as ``make picture`` runs it,
scaled to 900 pixels with ImageMagick).

The repair
----------

Register reads were accepted while the core was in reset, and returned 0 with OKAY: ``axil_arready`` had no
``core_ready`` term, and ``reg_rd_data`` was cleared by the core's reset.
Holding ``axil_arready`` alone was not enough, since a read accepted at the last ``clk_ctrl`` edge before the hold
still had its data cleared before the next ``clk_ctrl`` edge copied it.
A first mend lengthened the core's reset to four cycles after its request; the locked top-level bench, whose
reset model follows the specification's two cycles, then failed (``frm_tvalid is not low while the core domain
is in reset``), and that mend was dropped before any layout was kept.
The kept mend holds reads with ``core_ready`` like writes, takes the read address when ``axil_arready`` rises, so
that the core samples the register one core cycle before the handshake, and gives ``reg_rd_data`` no reset and a
load only while the core runs, so it keeps that sample through the reset.

After RESTART the period output let the new period's symbols block its period starts: the framer accepts a marker
in the first slots after a period that RESTART lets finish, and the starts then waited behind that period's last
symbol and could meet the new period's first one.
The output's assertion fired at the full rate, and at slot rates near two slots a cycle a burst of three starts
lost its order to the first symbol even without RESTART.
A symbol that comes while starts are due now waits at the end of its delay until they have all gone.

.. list-table:: New tests, before and after the mend
   :header-rows: 1

   * - Test
     - RTL of release 1.4
     - Mended RTL
   * - ``register_reset_tb``
     - BENCH FAIL, 17,232 errors, the first a read of CONFIG accepted at edge 192 (``rst_core_n`` fell at 185)
       that returned 0x0000_0000
     - BENCH PASS, 360 trials, 6,660 reads, 1,692 writes
   * - ``slot_tracker_tb +test=restart_marker``
     - period output assertion (``sym_valid`` with a start due) in the first case
     - BENCH PASS, 48 cases, 3.7 s
   * - ``slot_tracker_tb +test=restart_marker_fast``
     - the same assertion in the first case
     - BENCH PASS, 2.5 s
   * - ``slot_tracker_tb +test=burst_fast``
     - bench checks: a symbol in the search period, the first symbol ahead of its locked period start
     - BENCH PASS, 0.7 s

Two copies of the RTL that hold ``axil_arready`` but lose the read value at the reset fail ``register_reset_tb``
with 66 errors each.
At the full rate ``restart_marker`` fails before the mend only on the RTL's assertion; the bench's own checks fail
only at 4,200 tag units, with the marker in the other form 1 to 4 slots after the period.
``datapath_regs_tb`` now expects the held read to return CONFIG, and passes in the four-state simulator from reset
with seeds 1 to 3.
In the four-state simulator ``register_reset_tb`` passes its checks but fires period output's pending-count
assertion seven or eight times in a run, with the RTL before and after the mend alike; it was not traced further.

The layouts and sign-off
------------------------

.. code-block:: text

   flows: released block, compact derivative, two-engine derivative, then eco1, eco2 and the metal-only stage
   end e2 22:45:44 SIGNOFF PASS scppm_channel_e2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   end dense 23:00:19 SIGNOFF PASS scppm_channel_e2_dense: 29 passed; not applicable: frozen, rebuilt, levels, ...
   end channel 23:10:27 SIGNOFF PASS scppm_channel: 29 passed; not applicable: frozen, rebuilt, levels, ...
   end eco1 23:25:59 SIGNOFF PASS scppm_channel_e2_dense_eco1: 30 passed; not applicable: rebuilt, levels, ...
   end eco2 23:40:52 SIGNOFF PASS scppm_channel_e2_dense_eco2: 30 passed; not applicable: rebuilt, levels, ...
   end eco3 23:58:57 SIGNOFF PASS scppm_channel_e2_dense_eco3: 30 passed; not applicable: rebuilt, levels, ...

Every sign-off ran with ``--record``, so ``record`` is not applicable and ``runs/signoff.csv`` holds this run's
figures; none ran at the release bars.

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
     - ``e765cbdf16e604b0``
     - +0.717
     - +0.054
     - 48,480
     - 44.69 mW, 0.50 mV
     - 6 of 8 (stage margins, RC correlation fail)
   * - ``scppm_channel_e2``
     - ``fd0489422ab1fddb``
     - +0.747
     - +0.061
     - 73,392
     - 67.41 mW, 0.73 mV
     - 12 of 12
   * - ``scppm_channel_e2_dense``
     - ``d9f7b148ebef6edf``
     - +0.918
     - +0.052
     - 73,303
     - 67.52 mW, 0.60 mV
     - 12 of 12
   * - ``scppm_channel_e2_dense_eco1``
     - ``c15b0629d546f6a2``
     - +0.920
     - +0.052
     - 73,909
     - 67.53 mW, 0.60 mV
     - 16 of 17 (RC correlation fails)
   * - ``scppm_channel_e2_dense_eco2``
     - ``3ee42438dc587e20``
     - +0.917
     - +0.052
     - 76,177
     - 67.54 mW, 0.60 mV
     - 21 of 21
   * - ``scppm_channel_e2_dense_eco3``
     - ``5500d13c27468589``
     - +0.917
     - +0.052
     - 76,177
     - 67.55 mW, 0.60 mV
     - 23 of 23

Mutants: 27 of 30 over all modules for every design, and 18 of 20 in control logic for the released block and 17
of 20 for the others; coverage 98.5% of lines and 96.6% of branches on the released block.

The released block
------------------

The released block's layout passes sign-off with more setup slack than release 1.0's (+0.717 against +0.469 ns),
but two of its project checks fail:

.. code-block:: text

   stage                      WNS ns  margin ns  headroom
   3_4_place_resized          -1.569      -0.51    -1.059  MISS
   3_5_place_dp               -0.560      -0.34    -0.220  MISS
   3_6_place_repair_timing    +0.394      +0.14    +0.254
   6_eco                      +0.716      +0.06    +0.656
   RC correlation FAIL: 7 paths differ by more than 0.261 ns

At ``3_4_place_resized`` the worst class is the SRAM reads (``make path-classes`` on that stage's database): the
codeword buffer's read registers lie up to 978 um from their macros, the worst at 912 um (``cb1`` A_DOUT[52] to
``g_half[0].upper_symbol[4]``).
Holding those registers at their SRAM during global placement, as the two-engine flow does, was tried in one run:

.. list-table::
   :header-rows: 1

   * - Stage (WNS, ns)
     - As built
     - Read registers held
   * - 3_4_place_resized
     - -1.569
     - -1.509
   * - 3_5_place_dp
     - -0.560
     - -3.151
   * - 3_6_place_repair_timing
     - +0.394
     - -0.170
   * - 6_eco
     - +0.716
     - +0.605

Held, the registers sat 210 um from their macro and the SRAM read class still failed.
Its worst path at ``3_5_place_dp`` (rebuilt for this record in a scratch folder, and timed on placement estimates)
runs from ``cb1``'s A_DOUT[44] through the lane multiplexer, whose inputs are the word's bits 12, 28, 44 and 60:

.. code-block:: text

   cap pF  slew   delay  arrival
   0.129  0.295   6.819   6.819 v u_cw_buffer.u_cb1.u_macro/A_DOUT[44]
   0.155  2.000   1.534   8.549 ^ _47792_/Y (sg13g2_a22oi_1)
   0.169  1.193   1.591  10.140 v _47798_/Y (sg13g2_nand2_2)
                         11.146 v u_cw_buffer.g_half[0].upper_symbol[12]$_DFF_PP0_/D     slack -3.151

The multiplexer's gates, not the register, carry the long unbuffered wires before repair, so holding the register
does not shorten the path, and the change was dropped; the block was built again as before, to the same final DEF.
Why the placer put the multiplexer's gates there was not examined further.
The seven RC paths all pass through one net of engine 0's inner extrinsic unit (``make rc-path-breakdown``): its
global route runs 143 um, 65 um of it on Metal5, where the router laid 44 um on Metal2 and Metal3, so the estimate
is up to 0.302 ns lower than the extraction.
Every layer's capacitance is within 5% (1.010 to 1.047).
Both misses stand in ``signoff/pending``.

The ECO chain
-------------

Each ECO now starts from the final database that make builds from the repaired RTL, checked by its new hash.
On the new compact derivative the counter-clear patch stopped: repair had built DECODE_LAST's hold select of some
bits as a net and a separately built complement, so no single net cut the register's D cone.
``scripts/eco_counter_clear.py`` now also accepts a select that gives D's value for every value of the nets where
D's cone meets the select's own cone; on release 1.3's start netlist it writes the same patch byte for byte.
The ECO added 606 cells (516 logic cells and their buffers) and rerouted 1,129 nets.
Its RC correlation misses by one path, engine 0's ``beta_g[26]``, whose estimate on the ECO's own incremental
global route is 0.2610 ns below the extraction against a limit of 0.26085 ns.

The spare stage placed 162 clusters (156 on the lattice, 6 added; release 1.4 had 159), 2,268 cells and
30,275 um2, with the farthest register 149.2 um from a whole cluster; 26 clusters have tie nets partly on Metal4,
none on Metal5, which leaves 136 for a change that keeps the upper masks.
The metal-only patch was named anew for this layout, each net proved equal by its logic cone to release 1.4's.
The reassembler's check end now exists only inverted, so the set gate is a spare multiplexer in place of the NAND,
and the address-0 decode is taken after its repeater, because the gate's own output gave 0.54 ns of slew at the
slow corner.
It uses nine spares from six clusters (one flop, four multiplexers, four buffers), routes 28 nets, 9 of them new,
and changes Metal1, Via1, Metal2, Via2 and Metal3 only; the frozen table finds no change.
The patch's scratch route left 17 markers on the two branch nets at their old pins, which no flow target reads;
the final layout's routing check and the sign-off DRC find none.
156 clusters remain whole, 130 of them with tie nets on Metal1 to Metal3, and 361 registers no longer have a whole
cluster within 150 um, the farthest 250.1 um away.

Hand-offs
---------

Each hand-off ran once its design's project checks had ended, one at a time, the released block's last:

.. code-block:: text

   e2-handoff exit 0 (178 s) 22:54        dense-handoff exit 0 (178 s) 23:08
   e2-handoff-faults exit 0 (68 s)        dense-handoff-faults exit 0 (73 s)
   e2-place-delivered exit 0 (54 s)       dense-place-delivered exit 0 (46 s)
   e2-integration-timing exit 0 (69 s)    dense-integration-timing exit 0 (72 s)
   eco1-handoff exit 0 (204 s) 23:52      eco2-handoff exit 0 (163 s) 00:08      eco3-handoff exit 0 (259 s) 00:33
   eco1-handoff-faults exit 0 (81 s)      eco2-handoff-faults exit 0 (71 s)      eco3-handoff-faults exit 0 (111 s)
   eco1-integration-timing exit 0 (79 s)  eco2-integration-timing exit 0 (55 s)  eco3-integration-timing exit 0 (97 s)
   eco1-view-compare exit 0 (4 s)         eco2-view-compare exit 0 (4 s)         eco3-view-compare exit 0 (5 s)
   eco1-view-compare-bad exit 0 (1 s)     eco2-view-compare-bad exit 0 (1 s)     eco3-view-compare-bad exit 0 (2 s)
   eco1-final-delivered exit 0 (121 s)    eco2-final-delivered exit 0 (102 s)    eco3-final-delivered exit 0 (151 s)
   handoff exit 0 (110 s) 00:41

The first e2 hand-off started beside the design's project checks and stopped, because it reads the equivalence
report that ``equivalence-final`` writes; it ran again after them and passed.
Each GDS is the file that its sign-off read, nine of nine planted faults are found on each derivative's and ECO's
views, and the rebuilds from the delivered platforms give the same files:

.. code-block:: text

   placed DEF from the delivered platform: equal to the derivative's, bea68b4d3e70607d
   placed DEF from the delivered platform: equal to the derivative's, 25e788f4493dbad2
   final DEF from the delivered platform: equal to the ECO's, c15b0629d546f6a2
   final DEF from the delivered platform: equal to the ECO's, 3ee42438dc587e20
   final DEF from the delivered platform: equal to the ECO's, 5500d13c27468589
   view compare PASS: 25 of 35 files equal, and equal as required: lef-size, lef-pins, lib-pins, netlist-ports
   view compare PASS: 24 of 35 files equal, and equal as required: lef-size, lef-pins, lib-pins, netlist-ports
   view compare PASS: 24 of 35 files equal, and equal as required: lef-size, lef-pins, lib-pins, netlist-ports

Inter-clock slack from the spare design's and the metal-only ECO's hand-off SPEF is the same to 0.1 ps: setup at
least 2.895 ns (``clk_ctrl`` to ``clk_core`` at the slow corner, against 3.746 ns in release 1.4; the path that sets it was
not read) and hold at least 0.105 ns at the fast corner.

CI (``.ci/run``) from a fresh clone of ``80adaa0`` with an empty HOME passed its 48 checks in 1,354 s, beside a
scratch placement for this record.

What was not done
-----------------

None of the six was run at the release bars, and nothing is released.
The kit's extra DRC rules were not run on these layouts.
The new slot tracker runs were not run in the four-state simulator.
