Floorplan
=========

The block is a rectangle of 4:3 with ten SRAMs in five rows of two on the east side and a column of standard cells
on the west.
Every pair of SRAM rows faces one channel with its pins, and the units sit in the channel of the SRAMs they use.
Tags enter on the west edge, frames leave on the east edge, and the clocks, resets, AXI4-Lite and scan ports are on
the north edge above the west column.

The sizes below were derived from the plan's area estimate.
The outline frozen with the RTL comes from the measured synthesised area of one engine (823,271 um2 with scan
flops) and is 2,372.64 x 1,787.94 um, 56.0% at the floorplan (``flow/outline.mk``); the floorplan script places the
rows and channels in it by the same rules.

::

                 north: clocks, resets, AXI4-Lite, scan
       +------------+-------------------------------------------+
       |            | R1  DI0 (R0)            DI1 (R0)          |
       |            |--------- channel J: deinterleaver --------|
       |            | R2  CB0 (MX)            CB1 (MX)          |
       |  west      | R3  EX0 (R0)            EX1 (R0)          |
  tags |  column:   |--------- channel K: engines, ext_store ---| frames
       |  tracker,  |          frame reassembler at east end    |
       |  registers | R4  EX2 (MX)            EX3 (MX)          |
       |            | R5  CB2 (R0)            CB3 (R0)          |
       |            |--------- channel L: half B ports ---------|
       +------------+-------------------------------------------+

Outline
-------

The outline is sized at 56% utilization, counting standard cells and SRAMs over the core area.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - registers
     - 5,400 x 63.50 um2 (sg13g2_sdfrbpq_1)
     - 0.343 mm2 (estimate)
   * - other cells
     - 27,600 x 11 um2 average
     - 0.304 mm2 (estimate)
   * - SRAMs
     - 10 x 784.48 x 191.34 um (kit LEF)
     - 1.501 mm2
   * - core area
     - (0.647 + 1.501) / 0.56
     - 3.836 mm2
   * - core height
     - sqrt(3.836 mm2 x 3 / 4), rounded up to 449 rows of 3.78 um
     - 1,697.22 um
   * - core width
     - 4 / 3 x height, rounded up to 4,715 sites of 0.48 um (CoreSite)
     - 2,263.20 um
   * - die
     - core with a 5 um margin on every side for the pins
     - 2,273.20 x 1,707.22 um
   * - utilization
     - 2.148 mm2 over 3.841 mm2
     - 55.9%

Implementation cells (trees, hold delay cells and ties, about 0.05 mm2) raise the placed utilization to about 57%
(estimate).
The outline is fixed at RTL freeze from the cell area of the first synthesis and placement run.

The SRAMs stay unrotated (R0 or MX), so that their Metal4 supply pins run north to south and Metal5 straps can cross
them.
All 348 signal pins of the macro lie on one long edge, the south edge in R0, so R0 rows have their pins to the south
and MX rows to the north.
Every SRAM origin is snapped to the site and row grid.

Columns and rows
----------------

Across the block, from the west, there are the west column, a 5 um halo, the first SRAM column (784.48 um), a
40 um gap, the second SRAM column (784.48 um) and a 5 um halo.
That leaves 2,263.20 - 1,618.96 = 644.24 um for the west column.

.. list-table::
   :header-rows: 1

   * - From the north
     - Height (um)
     - Contents
   * - halo
     - 5
     -
   * - R1
     - 191.34
     - DI0, DI1, R0, pins south
   * - channel J
     - 10 + 90 + 10
     - deinterleaver, half A write ports
   * - R2
     - 191.34
     - CB0, CB1, MX, pins north
   * - halo between rows
     - 10
     - back-to-back rows, no pins
   * - R3
     - 191.34
     - EX0, EX1, R0, pins south
   * - channel K
     - 10 + 515.52 + 10
     - engines, ``ext_store``, ``qpp_address``, ``decoder_ctrl``, frame reassembler
   * - R4
     - 191.34
     - EX2, EX3, MX, pins north
   * - halo between rows
     - 10
     - back-to-back rows, no pins
   * - R5
     - 191.34
     - CB2, CB3, R0, pins south
   * - channel L
     - 10 + 60
     - half B ports
   * - total
     - 1,697.22
     -

The five rows take 956.70 um and the halos 75 um, which leaves 665.52 um for the three channels.
Channels J and L hold only the port logic of their SRAMs and get 90 um and 60 um.
Channel K gets the remaining 515.52 um because it holds the two engines and the extrinsic store.

.. list-table::
   :header-rows: 1

   * - Region
     - Cells (estimate)
     - Area (mm2)
     - Cell density (estimate)
   * - west column
     - 7,300
     - 1.093
     - 13%
   * - channel J
     - 2,800
     - 0.146
     - 37%
   * - channel K
     - 25,900
     - 0.835
     - 60%
   * - channel L
     - 800
     - 0.097
     - 16%

The cell counts include the implementation cells and assume an average of 19.4 um2 a cell.
Because the SRAMs count fully in the 56%, the cells fill about a third of the area that the SRAMs leave free, and
channel K is the only dense region.
When channel K fills, the engines spread west into the column beside it.

The SRAMs block Metal1 to Metal4 and Metal5 runs east-west, so no route crosses an SRAM from north to south.
The 40 um gap between the SRAM columns has no cell rows and carries the north-south routes on Metal2 and Metal4,
62 tracks each in the 30 um between halos.
It carries the half B read data (16 bits an engine), the half B read address and the deinterleaver's writes to
half B, about 80 wires (estimate) on 124 tracks.
Routes that do not fit go round the west end of the rows.

Halos
-----

Each SRAM has a 10 um halo on its pin side and 5 um elsewhere.
The pin side carries 348 Metal2 pins at an average of 2.25 um, and 10 um gives the router room to bring them onto
Metal3 before the first cell row.
The 5 um on the other sides keeps cells, and the via stacks of their rails, clear of the macro's edge.
The registers that capture A_DOUT and drive the SRAM inputs are placed at the edge of the pin-side halo.

Placement holds
---------------

Two groups of cells are held during global placement and are free again for legalization and repair
(``flow/pre_global_place.tcl``, ``flow/post_global_place.tcl``), in every design.

The SRAM read registers (the extrinsic banks' read data, the codeword buffer's lane symbols and the deinterleaver's
read words, 448 in all, ``SRAM_READ_REGISTERS`` in ``flow/config.mk``) stand 4 um beyond the pin-side halo, at the
middle of the A_DOUT pins that feed them, and every gate between those pins and a register stands at the middle of
the pins that reach it (``flow/sram_read_registers.tcl``).
A bank's or the deinterleaver's register captures one A_DOUT bit.
The codeword buffer's lane symbol takes one of four bits 180 um apart, so the first gates of its lane select stand
between their two pins and the last gate and the register at the middle of all four (706 gates in the released
block's netlist, 368 in the two-engine designs').
Left to the placer, the registers followed their loads toward the engines (up to 969 um) and the select's gates
followed their select nets, which reach all four codeword-buffer macros, so the long wires lay inside the SRAM's
read path.

The frame reassembler's registers that frm_tready reaches through logic (67: the placeholder counters, the state
and the frame sequence) stand on one point beside the port, 45 um inside the core, which is about the radius of
the cluster that they and their gates make; next to the core's edge the placer pushed those gates past it
(``flow/port_registers.tcl``, ``PORT_REGISTER_INPUTS`` and ``PORT_REGISTER_SCOPE``).
On release each register moves to the middle of the cells on its D and Q nets, so that legalization takes it from
beside its own bit of the carry chain.
frm_tready's input delay leaves 5.2 ns of the period, and the 16-bit counters' carry chains take most of it.
Left to the placer, the counters followed their other nets into the west column, up to 2.3 mm from the port.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer, spacing
     - Span
     - Placed over
   * - north
     - ``clk_core``, ``clk_ctrl``, ``rst_core_n``, ``rst_ctrl_n``, ``axil_``, ``scan_``, ``scan_mode``
     - 4 + 98 + 10 = 112
     - Metal4, 1.92 um
     - 215 um
     - the west column, 644 um
   * - west
     - ``tag_time``, ``tag_valid``
     - 66
     - Metal3, 1.68 um
     - 111 um
     - the west edge beside channel J
   * - east
     - ``frm_``
     - 51
     - Metal3, 1.68 um
     - 86 um
     - channel K, 536 um

The counts are those of ``scppm_channel``.
Pins sit on every fourth track (0.48 um on Metal4, 0.42 um on Metal3), so that the chip's router reaches each pin
with free tracks on both sides.
On the north edge they run from the west in the order clocks and resets, AXI4-Lite, scan.
No pin is placed over an SRAM row, because a route from there would have to run along a halo to reach its logic.

Power grid
----------

The block has one supply, VDD and VSS, and the SRAMs' VDDARRAY joins VDD.
TopMetal2 is left to the chip.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch per net
     - Where
   * - Metal1
     - east-west
     - 0.44 um (cell rails)
     - one row, 3.78 um
     - cell rows
   * - Metal5
     - east-west
     - 2.0 um
     - 20 um, VDD and VSS 10 um apart
     - over each SRAM only
   * - TopMetal1
     - north-south
     - 6.0 um
     - 200 um, VDD and VSS 100 um apart
     - full height; the block's supply pins

The cell rails join TopMetal1 through via stacks at each crossing.
Over an SRAM, Metal5 joins the macro's Metal4 pins below and TopMetal1 above.
The macro's 64 short VDD pins lie within 38.8 um of its pin edge and its VDDARRAY pins above 45.5 um, so at least
one Metal5 VDD strap must fall in each band.
Because Metal1 and Metal5 both run east-west, the channels need no Metal5 straps, and Metal5 there is left to the
bank buses.

The static IR budget is 3% per rail of the block's own drop, 36 mV at 1.20 V, counted from the TopMetal1 pins
where the chip's TopMetal2 straps cross them.
The chip's straps are assumed to cross every TopMetal1 strap at most 200 um apart.
The estimate below takes the densest load, an extrinsic bank accessed every cycle (74.5 pJ an access at the
typical corner, 8.6 mW over the macro, 4.8e-8 A/um2), and a uniformly loaded strap fed at both ends (drop I R / 8).

.. list-table::
   :header-rows: 1

   * - Segment
     - Current
     - Resistance
     - Drop (estimate)
   * - TopMetal1, 200 um between feeds, 200 um wide strip
     - 1.9 mA
     - 0.70 ohm
     - 0.17 mV
   * - TopMetal1 fed at the north and south edges only
     - 16.2 mA
     - 5.94 ohm
     - 12.0 mV (1.0%)
   * - Metal5 over an SRAM, 200 um between TopMetal1 straps
     - 0.19 mA
     - 10.3 ohm
     - 0.24 mV
   * - Metal1 rail in channel K, 200 um between via stacks
     - 8 uA
     - 61 ohm
     - 0.06 mV

The block's own drop is well under 1 mV with the assumed feed and stays within 3% even if the chip feeds only the
two edges.
The grid is therefore sized by the SRAM bands and by the routing it leaves free, not by static IR.
The estimated block power is about 59 mW at the typical corner: 34 mW in the extrinsic banks, 8 mW in the codeword
buffer, 2 mW in the other SRAM accesses and about 15 mW in the cells.
The measured drop will come from the sign-off IR analysis with the workload run's activity.

Two-engine derivative
---------------------

The derivative keeps the released block's rows, orientations, halos, pin edges and power grid, on an outline of its
own from the same rule (``flow/outline.tcl``).
Its layout settings are those of the released block with the changes in ``flow/e2_layout.mk``.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - cells
     - 1,086,098 um2 of cells, 20,929 um2 of buffers, and 690,031 um2 of registers grown by 16.80 / 12.96 - 1 for
       their scan flops (synthesis summary of run 19)
     - 1,311,481 um2
   * - SRAMs
     - 10 x 784.48 x 191.34 um
     - 1,501,024 um2
   * - core area
     - (1,311,481 + 1,501,024) / 0.56
     - 5,022,330 um2
   * - core width
     - sqrt(5,022,330 x 4 / 3) = 2,587.7 um, rounded up to 5,392 sites of 0.48 um
     - 2,588.16 um
   * - core height
     - 2,588.16 x 3 / 4 = 1,941.1 um, rounded up to 514 rows of 3.78 um
     - 1,942.92 um
   * - die
     - core with 10.08 um on each side and 11.34 um at top and bottom
     - 2,608.32 x 1,965.60 um (5.127 mm2)
   * - utilization at the floorplan
     - 2,812,505 um2 over 5,028,588 um2
     - 55.9%

The outline is fixed by ``flow/outline_e2.mk`` from run 19's synthesis summary and stays fixed from the first
placement on. Its die area is a goal of the derivative's locked limits, between 5,125,900 and 5,127,900 um2, which
the sign-off command's goals check holds.

Regions
~~~~~~~

The core is 2,588.16 um wide.
The two SRAM columns and the gap between them take 1,608.96 um at the east edge, which leaves 979.20 um for the
west column.
The five rows and the two back-to-back gaps take 971.82 um of the core's height, which leaves 971.10 um for the
three channels.

Channels J and K lose 80 um of their height to the SRAM halos and channel L 40 um, and their cell rows are
1,608.96 um long.
Channel J must hold the deinterleaver and the codeword buffer's half A ports, about 0.049 mm2, and channel L the
half B ports, about 0.008 mm2.
At the placement density of 0.60, channel J therefore needs at least 51 um of rows.
It is given 86 um, so that the ports of four macro faces do not crowd it, and channel L gets 96 um, which carries
the routes to the 696 pins of CB2 and CB3.
Channel K gets the remaining 669.06 um, because it is the only channel that faces the extrinsic banks.
The channel shares are therefore 1.25 : 5 : 1.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Free area (mm2)
     - Contents
     - Planned cell area (mm2)
   * - west column
     - 979.20 x 1,942.92
     - 1.850
     - ``slot_tracker``, registers and resets, ``decoder_ctrl``, the west end of the frame reassembler, three
       fifths of each engine
     - 0.788
   * - channel J
     - 166.32 high
     - 0.136
     - ``chan_deinterleaver``, the codeword buffer's half A ports and read registers
     - 0.049
   * - channel K
     - 669.06 high
     - 0.945
     - ``ext_store``, ``qpp_address``, the bank multiplexers, the frame reassembler at the east end, two fifths of
       each engine
     - 0.569
   * - channel L
     - 135.72 high
     - 0.152
     - the codeword buffer's half B ports and read registers
     - 0.008

The unit areas are those of the first placement (run 20a), with scan flops and placement repair, and
``flow/e2_region_budget.tsv`` lists the budget of each unit in each region.
At the placement density of 0.60, channel K holds 0.567 mm2, and the bank logic and the reassembler's east end take
0.139 mm2 of it.
The other 0.43 mm2 go to the engines, which each touch all four extrinsic banks, so they share it equally.
Their remaining 0.57 mm2 lie in the west column beside channel K, at a density of 0.43 there.

Channel K cannot hold the two engines, nor one whole engine, with the bank logic beside it.
Both engine bodies in the west column would take 1.2 mm2 of its 1.85 mm2 (0.65, over the placement density) and
leave channel K four fifths empty, with the engines' bank paths at up to 1.6 mm.
The split puts about 40% of each engine next to the banks, and the worst bank read path of the first placement
spans 496 um with 6.8 ns of slack.
The west column is wider than its 0.79 mm2 need (about 680 um at the placement density), because the outline rule
sets it.

The SRAM read registers and the frame reassembler's port registers are held during global placement as in the
released block (section Placement holds).

Compact derivative
------------------

The compact derivative ``scppm_channel_e2_dense`` is release 1.1's two-engine channel on an outline at 65%
utilization, because the receiver chip carries two channels and its die cost sets the density.
Function, netlist, rows, orientations, the 40 um column gap, the pin-side halos, pin sides and order and the power
grid's layers, widths and pitches are those of release 1.1's derivative.
Its layout settings are those of ``flow/e2_layout.mk`` with the changes in ``flow/e2_dense_layout.mk``.

Outline
~~~~~~~

``flow/outline.tcl`` takes the utilization as an argument and writes ``flow/outline_e2_dense.mk`` from the
two-engine cell area of ``flow/outline_e2.mk``.
``make outline-check`` writes all three outlines again and compares their sizes with the committed files.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - cells and SRAMs
     - 1,311,481 um2 of cells with scan growth (run 19's synthesis) and 1,501,024 um2 of SRAMs
     - 2,812,505 um2
   * - core area
     - 2,812,505 / 0.65
     - 4,326,930 um2
   * - core width
     - sqrt(4,326,930 x 4 / 3) = 2,401.9 um, rounded up to 5,005 sites of 0.48 um
     - 2,402.40 um
   * - core height
     - 2,402.40 x 3 / 4 = 1,801.8 um, rounded up to 477 rows of 3.78 um
     - 1,803.06 um
   * - die
     - core with 10.08 um on each side and 11.34 um at top and bottom
     - 2,422.56 x 1,825.74 um (4,422,965 um2)
   * - utilization at the floorplan
     - 2,812,505 um2 over 4,331,671 um2
     - 64.9%

The die is 13.7% smaller than release 1.1's derivative, and its area is a goal of the locked limits (at most
4,423,000 um2).

Regions
~~~~~~~

The SRAM columns and the gap take 1,608.96 um of the core's 2,402.40 um width, which leaves 793.44 um for the west
column.
The five rows and two back-to-back gaps take 971.82 um of the height, which leaves 831.24 um for the three channels.
Channel J keeps release 1.1's 166.32 um (86.32 um of rows).
Channel L gets 97.92 um, of which the SRAM halo takes 40 um, and channel K the remaining 567.00 um (487 um of rows).
The channel shares in ``flow/e2_dense_layout.mk`` are these heights.

Channel L holds only the half B ports and read registers, about 0.007 mm2.
A band of 20 um of rows under the SRAM pins takes them, and a soft placement blockage covers the rest of the channel
east of the west column (``CHANNEL_L_PORT_BAND``, in ``flow/macros.tcl``), so that global placement keeps other
logic out and the channel stays free for the routes to the 696 pins of CB2 and CB3.
Without it the placer filled channel L with 30,000 um2 of engine 0 (run 25a), and the nets through the column gap
beside CB3 rose to 100.

The region budget (``flow/e2_dense_region_budget.tsv``, written by ``make dense-region-budget`` with
``scripts/region_budget.py``) covers the final cell area.
It starts from run 23's final layout, unit by unit and region by region (``flow/e2_final_units.tsv``), with each
region's trees, hold and repair cells added in that region's proportion.
Every unit but the engines keeps its regions, so channel K's bank logic (``ext_store``, ``qpp_address``, the bank
multiplexers and the reassembler's east end, 0.130 mm2) is reserved first.
The engines are then split so that the west column and channel K hold their cells at the same density.

.. list-table::
   :header-rows: 1

   * - Region
     - Free area (mm2)
     - Planned final cells (mm2)
     - Density
     - Contents
   * - west column
     - 1.378
     - 0.891
     - 0.65
     - ``slot_tracker``, registers and resets, ``decoder_ctrl``, the reassembler's west end, 64% of the engines
   * - channel J
     - 0.136
     - 0.048
     - 0.35
     - ``chan_deinterleaver``, the codeword buffer's half A ports and read registers
   * - channel K
     - 0.780
     - 0.506
     - 0.65
     - the bank logic, the reassembler's east end, 36% of the engines
   * - channel L
     - 0.092
     - 0.007
     - 0.08
     - the codeword buffer's half B ports and read registers

Global placement's target density is 0.66, just above the planned density of the two full regions.
The region check (``make dense-region-area``) holds the final layout's cell area in each region within 25% of its
budget.
The SRAM read-data registers stay held at their macros during global placement, as in release 1.1's derivative.

The pins keep their edges and order: tags on the west edge centred on channel J, frames on the east edge centred on
channel K, and the clocks, resets, AXI4-Lite and scan ports on the north edge west of x = 600 um.

The 40 um gap between the SRAM columns carries 124 tracks on Metal2 and Metal4.
On the global route of run 27, which signs off, 59 nets cross it beside R2 and R3 and 57 beside R4 and R5
(``make dense-gap-nets``), and 66 nets of the placed netlist join channel L and its SRAMs to cells north of R4.

Power grid
~~~~~~~~~~

The grid keeps its TopMetal1 straps at 75.6 um, which are the block's supply pins, and its Metal5 straps over the
SRAMs.
Its keep-out around the SRAMs is 39.5 um at their north and south edges (``SRAM_PDN_HALO``), half a micron inside
the placement halo.
The first rail above R2's halo lies 0.14 um clear of the halo, and with a keep-out of 40 um the grid generator left
out its via stacks along the whole SRAM span, which raised its drop to 6.61 mV in run 26.
With 39.5 um the rail gets its stacks, and the block's drop is 0.75 mV (run 27), 0.06% against its share of 1%.

Floorplans at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~

Three floorplans were taken through global route and on to sign-off's setup and hold with release 1.1's derivative's
margins in the flow (runs 25a to 25c, in the run record "Runs 25 to 27: the compact derivative").

.. list-table::
   :header-rows: 1

   * - Floorplan
     - 25a
     - 25b
     - 25c (chosen)
   * - channel J, K, L heights (um)
     - 166.32, 529.20, 135.72
     - 166.32, 529.20, 135.72
     - 166.32, 567.00, 97.92
   * - soft blockage in channel L
     - none
     - below a 20 um band
     - below a 20 um band
   * - placed setup WNS (ns), after the tree
     - +0.650, +1.002
     - +0.667, +0.632
     - +0.667, +0.812
   * - global-route overflow, tightest area
     - none, 102%
     - none, 100%
     - none, 95%
   * - final density west, J, K, L
     - 0.63, 0.39, 0.68, 0.29
     - 0.65, 0.39, 0.69, 0.06
     - 0.61, 0.38, 0.70, 0.08
   * - channel L against its budget
     - 6.3 times
     - 1.30 times
     - 1.05 times
   * - nets through the gap beside R4 and R5
     - 100
     - 58
     - 57
   * - sign-off setup / hold (ns)
     - +0.624 / +0.058
     - +0.595 / +0.065
     - +0.690 / +0.064

The tightest area is the global router's fullest gcell group, which is in channel K in every run.
Floorplan 25c is chosen: the shorter channel L gives channel K 38 um more rows, which takes the fullest area from
102% to 95% and gains 0.07 ns of setup at sign-off.

Against release 1.1's derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact derivative gives up 13.7% of the die for the same timing, power and drop.
Its cells fill the west column and channel K to 0.61 and 0.70 at the end, against 0.46 and 0.58, and global routing
uses about a fifth more of each layer, with no overflow.
The figures are sign-off's and the flow's, from run 23 (in run 24's sign-off report, the same final DEF) and from
run 27.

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

Spare cells
-----------

The spare-cell design ``scppm_channel_e2_dense_eco2`` is release 1.3's counter-clear layout with clusters of spare
cells, so that a later change can be made in the metal layers alone.
Its function, netlist apart from the spares, start cells, clock tree, pins and power grid are release 1.3's.

Clusters
~~~~~~~~

Every cluster holds the same generic mix, with two tie cells of its own.

.. list-table::
   :header-rows: 1

   * - Cell
     - Number
     - Inputs tied to
   * - ``sg13g2_inv_2``
     - 2
     - tie-low
   * - ``sg13g2_buf_4``
     - 1
     - tie-low
   * - ``sg13g2_nand2_1``
     - 2
     - tie-high
   * - ``sg13g2_nor2_1``
     - 2
     - tie-high
   * - ``sg13g2_a21oi_1``
     - 1
     - tie-high
   * - ``sg13g2_o21ai_1``
     - 1
     - tie-high
   * - ``sg13g2_mux2_1``
     - 1
     - tie-low
   * - ``sg13g2_xor2_1``
     - 1
     - tie-low
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - tie-low (D, SCD, SCE, CLK and RESET_B)
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 1 each
     -

The spare flop is the design's own scan flop, so a used one can join a chain.
Its reset is tied active, so its output is 0 in every mode, and its clock, scan enable and scan input are tied low,
so it is on no clock tree and no chain.
Spare outputs are left open.
A cluster takes 45.60 um of sites for its spares and 3.84 um for its ties (186.9 um2).
Its 27 inputs share the two ties, 13 on tie-low and 14 on tie-high, because a tie net carries a constant and has
no slew or delay to hold.
Every cell is named ``spare_<cluster>_<cell>``, for example ``spare_17_nand2_1_0`` (the first of two),
``spare_17_xor2_1`` and ``spare_17_tielo``, with the clusters numbered from 0, so that a query or sign-off's
exceptions find them by name.

Grid
~~~~

Every register of the block must have a whole cluster, every cell of it by its centre, within 150 um (Manhattan)
of its own centre.
Each standard-cell region gets its own lattice:

.. list-table::
   :header-rows: 1

   * - Region
     - Rows (um)
     - Lattice
   * - west column
     - x 10.08 to 763.20, y 11.34 to 1,814.40
     - diamond lattice of radius 120 um
   * - channel J
     - x 763.20 to 2,412.48, y 1,496.88 to 1,580.04
     - one line along the middle of the channel
   * - channel K
     - x 763.20 to 2,412.48, y 540.54 to 1,024.38
     - diamond lattice of radius 120 um
   * - channel L
     - x 763.20 to 2,412.48, y 11.34 to 68.04
     - one line along the middle of the channel

A diamond lattice of radius r has rows r apart, with points 2r apart in a row and every other row shifted by r,
starting at the region's south-west corner, so that every point of the plane lies within r (Manhattan) of a point.
Points that fall outside the region are moved onto its nearest edge, which brings them no further from any point
inside.
A channel lower than the radius gets a single line of n points at the centres of n equal lengths, where n is the
smallest count with W / 2n + H / 2 at most r for a channel of width W and height H.
``scripts/spare_plan.py`` reads the counter-clear ECO's final DEF, with its fill taken as free sites, and puts every cell of a
cluster, the flop first, in the free sites whose centre is nearest to the cluster's point.
The 30 um between the radius of 120 um and the rule's 150 um is left for the cluster's own extent and for the
free sites that it takes.
Where the placed cells are dense, a cluster's free sites can lie up to 79 um from its point (run 38), so the plan
measures the rule on its own result, and a register left without a whole cluster in reach gets one more cluster,
placed the same way around the register itself.
On the counter-clear ECO's layout of run 38 the lattice gives 156 clusters (85 in the west column, 11 in channel J,
51 in channel K and 9 in channel L) and 7 more are added, 163 in all, 2,282 cells and 30,462 um2 (2.0% of the cell
area).
That is more than a 150 um grid without displacement would need, because every cell of a cluster must be in reach,
not its centre.
The places are legal, so legalization with every start cell locked moves none of them, and the stage checks this.
The tie nets are then routed incrementally.
``scripts/check_spares.py`` measures the rule again on the final layout, from the DEF, and fails on any register
that has no whole cluster within 150 um, on a cluster whose mix or ties are wrong, and on a tie net that reaches
another cluster.
On the spare-cell design's layout of run 38 the farthest register has a whole cluster within 149.5 um.

In run 38, 25 clusters have a tie net that the router took partly onto Metal4, none onto Metal5.
A metal change that unties one of their spares routes that tie net again and would recut Metal4, so the metal-only
change takes spares only from the other 138 clusters.

Using the spares
~~~~~~~~~~~~~~~~

A metal change takes a spare's inputs off its tie nets and connects them, and connects its output.
It adds, removes, moves and resizes no cell and leaves the fill as it is, so the base layers stay.
A used spare flop's clock, reset and scan enable each go to the nearest driver on the same net as the RTL
register's that drives fewer than 8 loads, the Liberty fanout limit to which these trees were built: an ungated
``clk_core`` leaf, or the leaf of the RTL register's own clock gate where it sits behind one; the core reset; and
``scan_en``.
Where no reset or ``scan_en`` driver is in reach, a spare ``sg13g2_buf_4`` on that net serves as a new leaf; a
clock leaf is never extended that way, because it would add an unbalanced stage to the tree.
The flop's scan input and output join the nearest chain, and the change writes its own chain order.
The change is routed on Metal1 to Metal3 with Via1 and Via2 only, with every other net held as it is, so that only
those five masks are cut again: its wires run on Metal2 and Metal3, as the flow's own routes do, and reach the
cells' Metal1 pins through Via1.
A net that only gains a pin and has wiring above Via2 keeps that wiring and gets a branch from the new pin to the
nearest via of its old wiring on Metal2 or Metal3.
Every other changed net, such as a tie net or the scan link that a used flop is stitched into, is routed again
whole, so the change picks only such nets whose wiring lies on Metal1 to Metal3.
For the same reason the change uses no spare with a pin under another net's Metal1 or Metal2 wiring: the held wire
leaves the router no way into that pin.
