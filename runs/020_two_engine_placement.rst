Run 20: first placement of the two-engine derivative
====================================================

Run 20 took the derivative from run 19's netlist through placement, the clock tree and global route, first with
the released block's floorplan rules (run 20a) and then with the floorplan that those results called for.
Each variant ran the same netlist, platform and settings but for the lines in the table, with six threads.
The chosen floorplan is commit ``bf8c231`` (run 20f); the other variants were run from uncommitted settings files
and are kept here only as their figures.

.. image:: 020_placed.png
   :width: 640

.. list-table::
   :header-rows: 1

   * - Run
     - Channel shares J : K : L
     - SRAM read registers
     - Placed WNS (ns)
     - After the tree (ns)
     - Global-route overflow
     - Channel K density
   * - 20a
     - 1 : 2 : 1 (released)
     - left to the placer
     - +0.393
     - +0.878
     - 22 edges (Metal2, east edge beside CB3)
     - 0.63
   * - 20b
     - 1.25 : 5 : 1
     - left to the placer
     - -0.166
     - +0.717
     - none
     - 0.56
   * - 20c
     - 1 : 2 : 1
     - codeword buffer's, moved onto their multiplexer after global placement
     - +0.571
     - +0.807
     - 9 edges
     - not recorded
   * - 20d
     - 1.25 : 5 : 1
     - as 20c
     - +0.469
     - +0.783
     - none
     - 0.55
   * - 20e
     - 1.25 : 5 : 1
     - all 448 held during global placement, at the first source pin
     - +0.420
     - +0.754
     - none
     - not recorded
   * - 20f
     - 1.25 : 5 : 1
     - all 448 held during global placement, midway between their source pins
     - +0.603
     - +1.073
     - none
     - 0.57

WNS is the setup slack at the slow corner on the flow's estimate, with scan flops, clock gates, the 0.26 ns
uncertainty and 5% OCV derates in; before the tree the clocks are ideal.

Causes and fixes
----------------

With the released rules (20a), the placer put 82% of engine 0 in the west column and split engine 1 between
channel K (48%), the west column and channel L, which filled channel L to 0.44 and left 22 gcell edges of Metal2
overflow in the 30 um between CB3 and the east edge.
The worst path at every variant was an SRAM read: the codeword buffer's lane symbol register follows its loads into
the engines, up to 894 um from CB0's pins in 20a, so that wire lies inside the macro's read path.
The region budget (the floorplan chapter, section Two-engine derivative) gives channel K the room that J and L do
not need, and 20b routed without overflow but lost 0.56 ns on the same kind of read.
Holding the read registers at their macros recovered it.
Moving them after global placement (20c, 20d) left the multiplexers where the placer had put them, while holding them
during global placement (20e, 20f) draws the multiplexers to the macro too.
At the middle of a lane symbol's four source pins (20f) the register is within 482 um of the farthest, against 656
um at the first pin (20e).

Run 20f
-------

.. code-block:: text

   2_floorplan       -586.795 -7361863.385   57315   1301037.3
   3_3_place_gp     -1028.348 -13097610.115   57526   1302604.9
   3_4_place_resized    -1.223      -3.543   67871   1395221.0
   3_5_place_dp        -0.442      -1.452   67871   1395221.0
   3_6_place_repair_timing     0.603       0.000   70530   1419225.5
   4_1_cts              1.073       0.000   72857   1456749.1     0.167     0.050    478    840

   [INFO GRT-9011] Tightest area (1310.4, 950.4) (1339.2, 979.2) um: 92% of what detailed routing can fill;
   0.0% of the die is above 100%.
   Total          3485893        548000           15.72%             0 /  0 /  0
   worst slack max 0.76

The placement has 70,530 cells and 1,419,226 um2 of cell area, 58% of the core with the SRAMs, and 72,857 cells
after the tree.
Global route reads 5,396,697 um of wire, against 3,652,706 um for the released block.

Worst paths by class at the slow corner, from ``make e2-path-classes``:

.. code-block:: text

   class                      endpoints  worst_ns  distance_um
   SRAM read                  448        0.603     368    CB0 A_DOUT[8] to lower_symbol[8]
   slot tracker               2446       0.729     261
   other                      21169      0.973     1874   outer_run to u_ctrl.cnt_decoded[31]
   port                       286        1.006     2284   frm_tready to the reassembler
   engine recursion           16163      1.265     216
   bank multiplexing          1364       1.859     627
   codeword buffer to engine  34         5.557     951
   SRAM input                 1400       6.187     1233
   bank read data to engine   343        6.799     496
   between engines            99         7.261     11
   engine to bank             87         7.449     574

No class that the second engine adds comes near the clock: the paths between the engines and from the banks to an
engine have more than 6.7 ns of slack, so no RTL change was called for.
The worst "other" path is the decoded-codeword counter of ``decoder_ctrl``, 1,874 um from the decoder's pass
state, with 0.97 ns of slack.

Read data at their macros:

.. code-block:: text

   macro                                 outputs  longest_net_um  farthest_register_um
   u_cw_buffer.u_cb0.u_macro             64       49              358
   u_cw_buffer.u_cb1.u_macro             64       50              482
   u_decoder.u_ext_store.u_ex0.u_macro   64       53              68
   u_decoder.u_ext_store.u_ex3.u_macro   64       50              63
   u_deinterleaver.u_di1.u_macro         64       56              110
   read data: 0 misses against 150 um

The same check on the released block's placement (run 18) finds 193 misses: A_DOUT nets up to 304 um long and bank
read registers up to 723 um from their pins.
Its routed layout passed sign-off's electrical check all the same (run 18).

Placed area by region against the budget, from ``make e2-region-area``:

.. code-block:: text

   region        planned  placed  placed/planned
   west column   788000   818258  1.04  PASS
   channel J     49000    46236   0.94  PASS
   channel K     569000   537257  0.94  PASS
   channel L     8000     6915    0.86  PASS

Each engine lies 59% in the west column and 41% in channel K, within 4% of its budget in each.
The check failed as it must on run 20a's placement, with channel K at 0.72 and channel L at 18.3 times their
budgets.

The early sign-off on the placed DEF (``make e2-early``) passes lock, exceptions, constrained and sdc; placement is
not applicable, as the kit needs no taps.
The placement check (``make e2-check-placement``) and the floorplan check (``make e2-check-floorplan``) pass, and the
released block's placement, made again from this commit, is equal by SHA-256 to run 18's.

Run 20g: a first route
----------------------

Since global route had no overflow and the timing was met, the chosen floorplan was taken on through detailed
routing, fill and the ECO round with the files of commit ``851c08b`` (``make DERIVATIVE=e2 BUILD=build/e2 final``), with every
setting of the released block unchanged, margins included.
It is a first look at closure, not its result: the derivative's own fitted RC and stage and hold margins have not
been measured.

.. image:: 020_routed.png
   :width: 640

.. code-block:: text

   5_1_grt              0.749       0.000   73219   1459300.1     0.133     0.039    478    840
   5_2_route            0.708       0.000   73219   1459300.1     0.128     0.034    478    840
   6_report             0.708       0.000   73219   1459300.1     0.128     0.034    478    840
   6_eco                0.707       0.000   73405   1460671.8     0.214     0.054    478   1016

Detailed routing ended with no violation.
The sign-off command's slack, electrical and clock checks on its final DEF (``--only slack,electrical,clocks``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 223 s
   PASS  slack        36 of 36 items passed, 225 s
   PASS  clocks       16 of 16 items passed, 494 s
   figures: period_ns=8.695 setup_slack_ns=0.70755 hold_slack_ns=0.053283

Setup slack is +0.708 ns at the slow corner (+2.470 typical, +3.280 fast), hold +0.053 ns at the fast corner, the
clock insertion 1.81 ns with 0.281 ns of register skew and 0.119 ns of port skew.
The largest load on any SRAM's A_DOUT is 9.9 fF at the slow corner (a deinterleaver macro's), against the 64 fF that
the pin may drive, which closes case D5's electrical check on this layout.

Run 20h: the whole sign-off on run 20g's layout
-----------------------------------------------

The sign-off command then ran in full on the same layout (``signoff run signoff/scppm_channel_e2.toml``), as a
look at what closure must still do:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 58 s
           note: the runs took 76 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      20 of 20 items passed, 837 s
   PASS  power        4 of 4 items passed, 986 s
   PASS  ir           2 of 2 items passed, 1144 s
   PASS  mutants      2 of 2 items passed, 1149 s
   PASS  rtl          7 of 7 items passed, 1152 s
           note: not a full proof: 4 of 45321 compare points rest on 20000 random cycles
   PASS  lvs          10 of 10 items passed, 1541 s
   PASS  drc          3 of 3 items passed, 1694 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for scppm_channel_e2: run once with --record, and commit it
   SIGNOFF FAIL scppm_channel_e2 (not signed off): 29 passed; failed: record

Every check but the record passed.
A second whole run with ``--record`` (same layout) wrote the derivative's 15 main figures to ``runs/signoff.csv``
and ended ``SIGNOFF PASS scppm_channel_e2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``.
That is a pass of the sign-off command on the first route against the derivative's limits as locked now, which do
not yet hold its die area; the derivative is not released.
The figures: power 67.8 mW at the workload (clock 15.6 mW, SRAMs 11.7 mW), static IR drop 1.04 mV (0.09%), 73,405
cells placed with 1,460,672 um2 of cell area, coverage of 98.3% of lines and 96.4% of branches.
Mutants: 27 of 30 caught over all modules and 14 of 20 in control logic, which is exactly the bar of 70%.
The survivors at two engines, each a weakness of the benches:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Where
   * - ``read_symbol`` never reset
     - ``decoder``, as at one engine
   * - ``write_seen`` never reset
     - ``core_regs``, as at one engine
   * - ``rows`` of engine 1's outer beta window never reset
     - ``gated_row_file``
   * - row 1's write enable of engine 1's outer beta window stuck at 0
     - ``gated_row_file``
   * - row 4's write enable of engine 1's inner alpha window stuck at 0
     - ``gated_row_file``
   * - ``pass_done`` stuck at 0 as the condition of ``first_outer``
     - ``decoder``
   * - ``pass_inner`` inverted in the update of ``first_outer``
     - ``decoder``
   * - the tag counter's clock-gate enable stuck at 1
     - ``tracker_counter``, proved equivalent at one engine
   * - ``port_write`` of the codeword buffer's half B never reset
     - ``cw_buffer``

Not run here: the project's own checks of the final layout (scan shift, reset X check, clock report, floorplan,
equivalence, stage margins and RC correlation) at two engines, and the derivative's own fitted RC and margins.
The unit split of the region table rests on assigning unnamed cells to the unit of most of their neighbours, since
synthesis is flat.
