Runs 25 to 27: the compact derivative
=====================================

Runs 25 to 27 took the two-engine channel of release 1.1 onto the outline at 65% (2,422.56 x 1,825.74 um), from
three floorplans judged at global route to a layout that signs off.
Every run used the same netlist, equal to release 1.1's derivative's (``make dense-synth``), and six threads.
Runs 25a to 25c ran the files of commit ``08afd9c`` with the settings in the table on the command line, run 26 those
of commit ``68b9b0f`` and run 27 those of commit ``1c0fcd7``.

.. image:: 027_routed.png
   :width: 640

Floorplans at global route (runs 25a to 25c)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - 25a
     - 25b
     - 25c
   * - channel J, K, L heights (um)
     - 166.32, 529.20, 135.72
     - 166.32, 529.20, 135.72
     - 166.32, 567.00, 97.92
   * - soft blockage in channel L
     - none
     - below a 20 um band
     - below a 20 um band
   * - placed setup WNS, after the tree (ns)
     - +0.650, +1.002
     - +0.667, +0.632
     - +0.667, +0.812
   * - global-route overflow
     - none
     - none
     - none
   * - tightest area, in channel K
     - 102%
     - 100%
     - 95%
   * - Metal2, Metal3, Metal4, Metal5 usage
     - 19.9%, 29.1%, 19.8%, 11.3%
     - 19.8%, 29.0%, 19.9%, 11.1%
     - 19.6%, 28.5%, 19.5%, 10.8%
   * - nets through the gap, R2 and R3 / R4 and R5
     - 58 / 100
     - 63 / 58
     - 62 / 57
   * - final cell density west, J, K, L
     - 0.63, 0.39, 0.68, 0.29
     - 0.65, 0.39, 0.69, 0.06
     - 0.61, 0.38, 0.70, 0.08
   * - channel L against its budget
     - 6.3 times
     - 1.30 times
     - 1.05 times
   * - sign-off setup / hold (ns), ``--only slack``
     - +0.624 / +0.058
     - +0.595 / +0.065
     - +0.690 / +0.064

All three ran with release 1.1's derivative's margins (hold 0.06 ns, 0.03 ns more at the SRAM inputs) and release
1.0's fit, and all three routed with no violation.
WNS at placement is the flow's estimate at the slow corner with ideal clocks.
The tightest area is the global router's fullest gcell group (``GRT-9011``).

Worst paths by class at placement (``make dense-path-classes``, ns):

.. code-block:: text

   class                      25a      25b      25c
   SRAM read                  0.650    0.667    0.667
   slot tracker               0.684    0.719    0.694
   port                       0.724    0.874    0.718
   engine recursion           0.728    1.151    0.907
   other                      1.029    1.145    1.021
   bank multiplexing          2.110    2.170    2.138
   bank read data to engine   6.935    7.023    6.686

Every SRAM read-data net stays within 56 um and every bank read register within 70 um of its pin in all three.

Causes and fixes
~~~~~~~~~~~~~~~~

In 25a the placer filled channel L with 30,000 um2 of engine 0, next to the west column's south end, which it had
packed to the target density, and 100 nets crossed the column gap beside R4 and R5, against 54 in release 1.1's
derivative.
A soft blockage over channel L below a 20 um band under the SRAM pins (25b) kept the engines out: channel L held
9,100 um2 and the gap 58 nets.
Channel L then needed only its band and its routes, so 25c gave 38 um of its rows to channel K, which took the
fullest area of the global route from 100% to 95% and gained 0.10 ns of setup at sign-off over 25b.
25c was chosen.

The region budget was first written by hand before 25a, with the trees and hold cells spread over all regions in
one proportion (1.087), which gave channel L 6,000 um2.
In run 23 they are 30% of channel L's cells, so the budget is now written by ``scripts/region_budget.py`` with each
region's own proportion, and channel L gets 7,000 um2.
The table above holds each floorplan to the budget of its own geometry.

First placement of the chosen floorplan against its budget (run 27's placement, ``scripts/region_area.py``):

.. code-block:: text

   region        size (um)            free (um2)  planned   placed    final
   west column   793.44 x 1,803.06    1,377,952   891,000   814,335   842,544
   channel J     166.32 high          135,685     48,000    51,923    52,345
   channel K     567.00 high          780,364     506,000   530,104   542,397
   channel L     97.92 high           91,591      7,000     7,818     7,468

Engine 0 lies 59% and engine 1 60% in the west column at the end, against the budget's 64%.

Run 26: the first signing run
-----------------------------

Run 26 is floorplan 25c with the derivative's own stage and hold margins (``make signoff-scppm_channel_e2_dense``
in steps, with ``--record``):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 519 s
   figures: ... power_mw=67.518 setup_slack_ns=0.69327 hold_slack_ns=0.056772 ...
   SIGNOFF PASS scppm_channel_e2_dense: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Eleven of the twelve project checks passed. RC correlation failed:

.. code-block:: text

   Metal4        727457     98381.3    101269.0   0.971
   Metal5        782649    112529.3    119172.8   0.944  MISS
   RC correlation FAIL: Metal5 capacitance ratio 0.944

Metal5 carries as much wire as in run 23 on a smaller die, so it couples more, and release 1.0's figure reads 5.6%
low. Only Metal5's capacitance was refitted (chapter "Wire RC and stage margins", section Compact derivative).

The static drop passed at 6.61 mV (0.55%), but six times release 1.1's, and all of it on one row: the first rail
above CB1's halo in channel J, at y = 1,496.88 um, read 6.6 mV from x = 1,300 um to the east edge while its
neighbours read under 0.2 mV.
That rail lies 0.14 um clear of the 40 um halo, so its 0.44 um width reaches into it, and the grid generator left out
every via stack to it inside the halo's span: 10 stacks in the west column, against 32 on the next rail.
The grid's keep-out around the SRAMs is now 39.5 um on their north and south edges (``SRAM_PDN_HALO``), which gives
that rail its 32 stacks; the placement halo stays 40 um.
Release 1.1's derivative has the same rail above its R2 halo with 12 stacks, at 0.35 mV there; it is left as
released.

Run 27: the signing layout
--------------------------

Run 27 is run 26 with the refitted Metal5 and the grid's keep-out (``make signoff-scppm_channel_e2_dense`` in
steps, with ``--record``), final DEF ``ad8b7025f5dd1549``:

.. code-block:: text

   2_floorplan     -586.795 -7361863.385   57315   1301037.3
   3_6_place_repair_timing     0.694       0.000   70237   1414733.0
   4_1_cts              0.798       0.000   72119   1448052.7     0.113     0.054    102    688
   5_1_grt              0.823       0.000   72596   1452062.5     0.112     0.005    102    688
   5_2_route            0.743       0.000   72596   1452062.5     0.091     0.022    102    688
   6_eco                0.743       0.000   73039   1455306.7     0.174     0.055    102   1127

   PASS  ir           2 of 2 items passed, 680 s
   PASS  drc          3 of 3 items passed, 806 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_decode_cycles=46122 bench_engines=2 synth_cells=58039 die_area_um2=4.423e+06
   core_area_um2=4.3317e+06 cell_area_um2=1.4553e+06 wire_length_um=3.928e+06 power_mw=67.367 period_ns=8.695
   setup_slack_ns=0.74274 hold_slack_ns=0.05447 ...
   SIGNOFF PASS scppm_channel_e2_dense: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS rc-correlation (94 s)
   checks: 12 passed, 0 failed

The static drop is 0.745 mV on VDD (0.06%) and 0.464 mV on VSS, against the block's 1% share.
RC correlation: Metal2 to Metal5 at 1.010, 1.012, 0.975 and 1.001, and 0 of 200 paths outside 0.261 ns
(-0.222 to +0.106 ns).
Global route: no overflow, tightest area 95%, 59 and 57 nets through the gap, and detailed routing with no
violation.

.. image:: 027_map.png
   :width: 640

The left half of the map is the cell density over 21.6 um squares, the right half the global route's wires in each
gcell on its fullest layer over that layer's tracks after the router's adjustment, from blue at 0 to red at 1 and
white above (``make dense-layout-map``).
The right half is drawn from the router's guides, which count a wire in each gcell that its guide crosses, so it
reads above 1 where the router itself reported no overflow: it shows where routing is tight, not by how much.
Channel K's west half is the fullest area, and channel L carries only its band and routes.

Extra DRC rules
---------------

The kit's extra DRC rules ran once on each derivative's layout, each with a copy of its sign-off configuration
that sets ``extra_rules = true``, and ``signoff run COPY --only drc`` with an ``--out`` of its own, one after the
other beside the runs above.

.. list-table::
   :header-rows: 1

   * - Layout
     - Rules
     - Result
     - Run time, peak memory
   * - release 1.1's derivative, final DEF ``dc6ddfc014bc89af``
     - 862 (590 in the routine run)
     - PASS, no marker
     - 2,447 s, 5.2 GB
   * - the compact derivative, run 27, final DEF ``ad8b7025f5dd1549``
     - 862
     - PASS, no marker
     - 2,242 s, 4.8 GB

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2242 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

The routine configuration keeps the extra rules off because of their run time; a release run of over 10,000 cells
leaves them out as well.

Release 1.1's derivative and the compact derivative
---------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``scppm_channel_e2``, run 23 (run 24's report)
     - ``scppm_channel_e2_dense``, run 27
   * - die area
     - 5,126,914 um2
     - 4,422,965 um2 (-13.7%)
   * - utilization at the floorplan, at the end
     - 55.9%, 58.9%
     - 64.9%, 68.2%
   * - final cell density west, J, K, L
     - 0.46, 0.35, 0.58, 0.04
     - 0.61, 0.39, 0.70, 0.08
   * - total wire length (sign-off)
     - 4,018,923 um
     - 3,928,012 um
   * - global-route usage, Metal2, Metal3, Metal4, Metal5
     - 16.4%, 24.0%, 16.1%, 9.1%
     - 19.6%, 28.6%, 19.5%, 10.8%
   * - setup, slow / hold, fast
     - +0.742 / +0.061 ns
     - +0.743 / +0.054 ns
   * - hold cells
     - 1,193
     - 1,127
   * - power at the workload, clock
     - 67.8 mW, 15.6 mW
     - 67.4 mW, 15.2 mW
   * - static IR drop, VDD
     - 1.04 mV (0.09%)
     - 0.75 mV (0.06%)
   * - ``clk_core`` insertion, slow / fast
     - 1.82 / 0.80 ns
     - 1.77 / 0.79 ns
   * - register skew, port skew
     - 0.303, 0.130 ns
     - 0.285, 0.119 ns
   * - placed cells
     - 73,587
     - 73,039

Not run here: the kit's density rules, which the block leaves to the chip as release 1.0 does.
