Integration
===========

The receiver chip carries two copies of ``scppm_channel``, one for each telescope of the arrayed station.
Both copies are the same hard block with the same views, and they share no signal.
Each has its own clocks, resets, tags, frame stream and AXI4-Lite port, and the chip may feed both from one
``clk_core``.

Measured figures below are marked with the run that gave them.
Those of every design come from run 38, with its layouts, sign-offs and hand-off views.
The hand-off checks print the layout figures again when ``make handoff`` runs.

Outline and placement
---------------------

The block is a rectangle of 2,372.64 by 1,787.94 um, frozen at RTL freeze.
A copy is placed unrotated (R0) or mirrored about the x axis (MX).
Both orientations keep tags on the west edge and frames on the east edge, and both keep the TopMetal1 supply
straps north-south, so the chip's TopMetal2 straps cross them.
MX moves the clock, reset, AXI4-Lite and scan pins from the north edge to the south edge and mirrors their
y coordinate.
A mirror about the y axis (MY) or a rotation by 180 degrees would put tags east and frames west, and a rotation by
90 degrees would lay the block's straps parallel to the chip's, so neither is allowed.

The block routes signals on Metal1 to Metal5 and its grid on Metal5 and TopMetal1.
The abstract obstructs Metal1 to TopMetal1 over the whole die, so only TopMetal2 is free over a copy.

Pins
----

Signal pins are 0.2 by 0.72 um rectangles at the die edge.
The pins of one group are placed in the order of the table, bit 0 first, at the pitch given.

.. list-table:: Pins in R0 (run 38 layout, from the DEF)
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Pitch
     - Span
   * - ``tag_valid[1:0]``, ``tag_time[63:0]``
     - west
     - Metal3
     - 2.52 um
     - y = 1,404.90 to 1,568.70 um (centres)
   * - ``frm_tready``, ``frm_tvalid``, ``frm_tlast``, ``frm_tuser[15:0]``, ``frm_tdata[31:0]``
     - east
     - Metal3
     - 2.52 um
     - y = 737.10 to 863.10 um (centres)
   * - ``clk_core``, ``clk_ctrl``, ``rst_core_n``, ``rst_ctrl_n``, ``axil_``, ``scan_en``, ``scan_mode``,
       ``scan_in[3:0]``, ``scan_out[3:0]``
     - north
     - Metal2
     - 4.80 um
     - x = 24.00 to 556.80 um (centres)
   * - ``VDD``, ``VSS``
     - supply straps
     - TopMetal1
     - 75.6 um per net
     - full height, see Power grid

The full list of pins with their layers and places is generated from the final DEF by
``scripts/integration_pins.py``, which prints it as a table in this format.

Power grid
----------

The block's grid ends in 31 VDD and 31 VSS straps on TopMetal1, each 4.0 um wide and running from
y = 11.1 um to 1,776.8 um.
VDD straps stand at x = 59.48 + 75.6 k um and VSS straps at x = 21.68 + 75.6 k um (k = 0 to 30).
These straps are the block's supply pins.
The chip connects its TopMetal2 straps to them with TopVia2 where they cross, and the block's drop is measured
from those crossings.

.. list-table:: Supply (run 38 sign-off, workload run, typical corner)
   :header-rows: 1

   * - Figure
     - Value
   * - power of one channel at the workload
     - 45.4 mW (clock 10.4 mW, SRAMs 10.1 mW)
   * - current of one channel at 1.20 V
     - 37.8 mA
   * - the block's own static IR drop
     - 0.99 mV (0.08% of 1.20 V)
   * - limit on the block's own drop
     - 3% per rail

The chip's own drop up to the crossings adds to the block's, so the chip must keep its share within what remains
of the total limit.
Two channels draw 75.6 mA.

Clocks
------

``clk_core`` runs at 115 MHz (8.695 ns).
``clk_ctrl`` is ``clk_core`` divided by two by the chip (17.39 ns), with its rising edges aligned with every second
rising edge of ``clk_core`` at the block's ports.
The block's timing assumes the two edges meet at its ports with no skew, and times every path between the clocks
as synchronous.
Any skew that the chip leaves between the two ports comes out of the inter-clock hold slack, which is 0.13 ns at
the fast corner and 0.33 ns at the slow one, with setup slack at least 3.40 ns (run 38, ``make integration-timing``
on the final DEF with the hand-off SPEF of each corner), so the chip must hold the skew between ``clk_core`` and
``clk_ctrl`` at the block's ports within 0.10 ns.

The chip's trees must account for the block's insertion delay.
The Liberty models carry it in every arc, and the table gives it for balancing the chip's trees.

.. list-table:: Insertion delay from the clock port (run 38, ``make clock-report`` on the final layout)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival at the registers
     - Registers, min to max
     - SRAM clock pins, min to max
   * - ``clk_core``
     - slow
     - 1.87 ns
     - 1.77 to 1.99 ns
     - 1.16 to 1.29 ns
   * - ``clk_core``
     - fast
     - 0.87 ns
     - 0.82 to 0.94 ns
     - 0.56 to 0.62 ns
   * - ``clk_ctrl``
     - slow
     - 2.03 ns
     - 2.03 to 2.03 ns
     -
   * - ``clk_ctrl``
     - fast
     - 0.87 ns
     - 0.87 to 0.88 ns
     -

The SRAM clock pins are tapped about 0.75 ns at the slow corner ahead of the registers around them.
Sign-off reads a register skew of 0.262 ns and a port skew of 0.096 ns, with a clock slew of 63 ps.

In scan shift both clock ports run at 25 MHz (40 ns) with their rising edges aligned.

Resets
------

``rst_core_n`` and ``rst_ctrl_n`` are active low and may be asserted and released at any time, because each passes
a two-register synchronizer in its own domain.
Both clocks must run while either reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect alone
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles
     - Every ``clk_core`` register returns to its reset value, including every setting and status counter.
       A frame in progress is abandoned and the next frame starts with sequence number 0. The AXI4-Lite port keeps
       working, and holds reads and writes from the first ``clk_ctrl`` edge after the reset request, two
       ``clk_core`` cycles after the port falls, until the request ends. The next transfer is accepted once the
       core has left reset.
   * - ``rst_ctrl_n``
     - 4 ``clk_ctrl`` cycles
     - The AXI4-Lite interface returns to idle and a transfer in progress is lost. The core and the frame stream
       continue on the settings in use.

At power-up both clocks must run first, then both resets are asserted together for at least 4 ``clk_ctrl`` cycles
(8 ``clk_core`` cycles) and released in either order.
Registers are written once both resets are released, and tags are ignored until the core leaves reset.
During scan shift both resets are held released.
The interface chapter specifies the behaviour in full.

Port budgets
------------

The block's budgets are counted from the mean clock arrival at its own registers (table above).
The chip must therefore deliver an input, or take an output, within the budget plus that arrival after the clock
edge at the block's clock pin.
The Liberty models express this directly, so a chip's timing with the models checks the budgets without further
constraints.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - tags in
     - ``clk_core``
     - arrive at most 3.9 ns after the mean clock arrival, hold 0 ns
   * - frames, in and out
     - ``clk_core``
     - 3.5 ns both ways, hold 0 ns
   * - AXI4-Lite, in and out
     - ``clk_ctrl``
     - 8.7 ns both ways, hold 0 ns
   * - scan in and out
     - both, in shift
     - 4.0 ns both ways, hold 0 ns
   * - drive and load
     - all ports
     - inputs driven by sg13g2_buf_2 or stronger, outputs loaded with 20 fF at most

The models carry no reconvergence credit for the clock path that a launching register shares with the reference
register of a budget, and the block's own timing that they were compared with had that credit switched off.
A chip's timing with the models can therefore read an output slack lower than the block's sign-off, never higher.

Scan
----

Every register is on one of four chains, ``scan_in[k]`` to ``scan_out[k]``, shifted at 25 MHz with ``scan_en`` and
``scan_mode`` high.
In run 38 the chains hold 2,183, 2,183, 2,182 and 2,182 flops, checked by a shift simulation of the routed
netlist.
The ``clk_ctrl`` registers sit on chain 0 behind a lockup latch, which adds no shift cycle.
The functional models time the scan ports in shift too (checked at both corners by the hand-off check).

Throughput
----------

One decoder engine takes one codeword every 120,000 ``clk_core`` cycles, which is 1.043 ms at 115 MHz.
A codeword carries 7,526 user bits (code rate about 1/2 with 15,120 coded bits, 16-ary PPM with 4 bits a symbol
over 3,780 symbols), so one channel delivers 7,526 bits per 1.043 ms, 7.21 Mb/s.
A channel codeword is 3,804 symbols of 20 slots, 76,080 slots, so the link must run at a slot width of at least
1.043 ms / 76,080 = 13.72 ns (12,921 tag LSB, SLOT_WIDTH).
At that rate the workload run decoded six iterations in 91,458 cycles (run 38), and the iteration count is set to 6.
Seven iterations would fit in 120,000 cycles by estimate, which no run has checked.

Hand-off views
--------------

``make handoff`` writes the views of the final layout into ``build/handoff/`` with ``manifest.txt``, which names the
source of every file, and checks them against the block.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Origin
   * - GDS
     - ``scppm_channel.gds``
     - the layout that sign-off passed
   * - LEF
     - ``scppm_channel.lef``
     - abstract of the routed database
   * - netlist
     - ``scppm_channel.v``
     - the routed netlist that sign-off passed and the equivalence check proved
   * - SDC
     - ``scppm_channel_func.sdc``, ``scppm_channel_shift.sdc``
     - each mode's constraints as the routed block reads them, with the reference register of every budget named
   * - SPEF
     - ``scppm_channel_slow.spef``, ``scppm_channel_fast.spef``
     - nominal extraction with the capacitance scaled by 1.12 and 0.88, equal to sign-off's
   * - Liberty
     - ``scppm_channel_slow.lib``, ``scppm_channel_fast.lib``
     - timing models, one session a corner
   * - platform
     - ``platform/``
     - the generated platform as the layout run read it, with cell lists, fitted RC and stage margins

The abstract carries antenna figures on its signal pins, as the layout tool wrote them from the routed database: gate
area and the cumulative ratio limits on the 126 inputs that drive a gate, diffusion area on the 95 outputs, and the
partial metal and cut areas of the wire inside the block; the eight inputs that no register reads carry no gate
area.
The counts are the same in the six designs' abstracts of run 38, read from the LEF files; the figures themselves
were not compared with the layout, so a chip's antenna check at its top rests on them as written.

A next block points its flow to the delivered platform with ``PLATFORM_DIR=.../handoff/platform``.
Its ``config.mk`` sets the routing layers (Metal2 to Metal5), the grid layers, the clock, delay, fill and barred
cell lists, and ``setRC.tcl`` holds the fitted wire RC.
The cell lists also stand as plain files in ``cells/``: ``clock.txt`` (tree buffers, inverters and the clock
gate), ``delay.txt`` (delay cells, for hold repair only), ``fill.txt``, ``tie.txt``, ``antenna.txt`` and
``dont_use.txt`` (the cells kept out of synthesis and repair).
The hand-off check compares every delivered platform file by content with the file that the run read, and each
cell list with the variable of ``config.mk`` that the run read.
The fitted RC (``rc_fit.tcl``) and the stage margins (``stage_margins.txt``) are this block's own measurements.
A different block must fit its RC again on its own routed layout and derive its stage margins from its own runs,
and every figure of this chapter marked with a run must likewise be measured again.

Two-engine derivative
---------------------

``scppm_channel_e2`` decodes at the full rate of one codeword per 60,000 ``clk_core`` cycles, twice the released
block's, for 14.4 Mb/s of user data a channel at a slot width of 6.86 ns.
Its ports, registers, resets, budgets and clocking are those of ``scppm_channel``, and everything above applies to
it but for the figures below, which come from run 38 (its layout, sign-off, own checks and hand-off) unless another
run is named.

.. list-table:: Which views a channel of the receiver chip takes
   :header-rows: 1

   * - Channel's rate
     - Block
     - Views
   * - full rate, one codeword per 60,000 cycles
     - ``scppm_channel_e2``
     - ``scppm_channel_e2.gds``, ``.lef``, ``.v``, ``_slow.lib``, ``_fast.lib``, ``_slow.spef``, ``_fast.spef``,
       ``_func.sdc``, ``_shift.sdc``, from ``make e2-handoff``
   * - half rate or less
     - ``scppm_channel``
     - the views of release 1.0 above

The two blocks have different names in every view, so one chip library can hold both, and each channel takes the
views of one block only. At a chip top, the GDS goes to the merge, the LEF to placement and routing, the Liberty
models to timing at each corner, the SPEF and netlist to flat timing and gate-level simulation, and each mode's SDC
to the chip's own constraints for that mode.

.. list-table:: Outline, pins and supply of the derivative
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 2,608.32 by 1,965.60 um (5,126,914 um2), R0 or MX as for the released block
   * - tag pins, west edge, Metal3, 2.52 um pitch
     - y = 1,597.68 to 1,761.48 um (centres)
   * - frame pins, east edge, Metal3, 2.52 um pitch
     - y = 808.92 to 934.92 um (centres)
   * - clock, reset, AXI4-Lite and scan pins, north edge, Metal2, 4.80 um pitch
     - x = 24.00 to 556.80 um (centres), in the released block's order
   * - supply straps, TopMetal1, 4.0 um wide, y = 11.1 to 1,954.5 um
     - 34 VDD straps with centres at x = 61.48 + 75.6 k um (k = 0 to 33), 35 VSS straps at x = 23.68 + 75.6 k um
       (k = 0 to 34)
   * - power at the workload, typical corner
     - 67.6 mW (clock 15.4 mW, SRAMs 11.7 mW)
   * - current at 1.20 V
     - 56.3 mA a channel, 112.6 mA for two
   * - the block's own static IR drop
     - 0.57 mV (0.05% of 1.20 V), fed at the TopMetal1 straps

.. list-table:: Insertion delay of the derivative (run 38, ``make clock-report`` on the final layout)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival at the registers
     - Registers, min to max
     - SRAM clock pins, min to max
   * - ``clk_core``
     - slow
     - 1.83 ns
     - 1.74 to 1.93 ns
     - 1.05 to 1.25 ns
   * - ``clk_core``
     - fast
     - 0.88 ns
     - 0.83 to 0.95 ns
     - 0.52 to 0.64 ns
   * - ``clk_ctrl``
     - slow
     - 1.90 ns
     - 1.90 to 1.90 ns
     -
   * - ``clk_ctrl``
     - fast
     - 0.82 ns
     - 0.81 to 0.82 ns
     -

Sign-off reads a register skew of 0.240 ns and a port skew of 0.085 ns, with a clock slew of 66 ps at the typical
corner.
The inter-clock hold slack is 0.12 ns at the fast corner and 0.25 ns at the slow one, and setup slack at least
3.61 ns (``make e2-integration-timing`` on the final DEF with the hand-off SPEF of each corner), so the chip must
hold the skew between ``clk_core`` and ``clk_ctrl`` at the derivative's ports within 0.10 ns, as for the released
block.

The four scan chains hold 3,519 flops each (14,076 in all, the shift simulation of the routed netlist), with the
lockup latch on chain 0 as in the released block.
The derivative's platform is release 1.0's, delivered again with the typical Liberty and ``fill.json``, and its
stage margins are its own (``stage_margins.txt`` in the derivative's hand-off).

Compact derivative
------------------

``scppm_channel_e2_dense`` is the two-engine channel on a smaller outline, for a chip that carries two full-rate
channels.
Its function, ports, registers, resets, budgets, clocking and pin order are those of ``scppm_channel_e2``, so the
text above applies to it but for the figures below, which come from run 38 (its layout, sign-off and own checks)
and the hand-off made from it.

.. list-table:: Which views a chip with two compact channels reads
   :header-rows: 1

   * - Step at the chip top
     - View of ``scppm_channel_e2_dense``, from ``make dense-handoff``
   * - placement and routing
     - ``scppm_channel_e2_dense.lef``, the macro placed twice
   * - GDS merge
     - ``scppm_channel_e2_dense.gds``, whose top cell is ``scppm_channel_e2_dense``
   * - timing at each corner
     - ``scppm_channel_e2_dense_slow.lib`` and ``_fast.lib``, one cell for both instances
   * - flat timing and gate-level simulation
     - ``scppm_channel_e2_dense.v`` with ``_slow.spef`` and ``_fast.spef``, read once for each instance's path
   * - the chip's own constraints
     - ``scppm_channel_e2_dense_func.sdc`` and ``_shift.sdc``

Both channels take the same views, and the name differs from the other two blocks' in every view, so one chip
library can hold all three.

.. list-table:: Outline, pins and supply of the compact derivative
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 2,422.56 by 1,825.74 um (4,422,965 um2), R0 or MX
   * - tag pins, west edge, Metal3, 2.52 um pitch
     - y = 1,457.82 to 1,621.62 um (centres)
   * - frame pins, east edge, Metal3, 2.52 um pitch
     - y = 719.88 to 845.88 um (centres)
   * - clock, reset, AXI4-Lite and scan pins, north edge, Metal2, 4.80 um pitch
     - x = 24.00 to 556.80 um (centres), in the released block's order
   * - supply straps, TopMetal1, 4.0 um wide, y = 11.1 to 1,815.0 um
     - 32 VDD straps with centres at x = 61.48 + 75.6 k um (k = 0 to 31), 32 VSS straps at x = 23.68 + 75.6 k um
       (k = 0 to 31)
   * - power at the workload, typical corner
     - 67.2 mW (clock 15.1 mW, SRAMs 11.7 mW)
   * - current at 1.20 V
     - 56.0 mA a channel, 111.9 mA for two
   * - the block's own static IR drop
     - 0.58 mV (0.05% of 1.20 V), fed at the TopMetal1 straps, against the block's share of 1% (12 mV); the
       chip's TopMetal2 drop adds to it within the specification's 3%

.. list-table:: Insertion delay of the compact derivative (run 38, ``make clock-report`` on the final layout)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival at the registers
     - Registers, min to max
     - SRAM clock pins, min to max
   * - ``clk_core``
     - slow
     - 1.75 ns
     - 1.65 to 1.87 ns
     - 0.95 to 1.24 ns
   * - ``clk_core``
     - fast
     - 0.81 ns
     - 0.73 to 0.92 ns
     - 0.46 to 0.67 ns
   * - ``clk_ctrl``
     - slow
     - 1.89 ns
     - 1.89 to 1.89 ns
     -
   * - ``clk_ctrl``
     - fast
     - 0.81 ns
     - 0.81 to 0.81 ns
     -

Sign-off reads a register skew of 0.243 ns and a port skew of 0.104 ns, with a clock slew of 66 ps.
The inter-clock hold slack is 0.10 ns at the fast corner and 0.29 ns at the slow one (``make
dense-integration-timing`` on the final DEF with the hand-off SPEF of each corner), so the chip must hold the
skew between ``clk_core`` and ``clk_ctrl`` at each channel's ports within 0.10 ns, as for the other two blocks.
Inter-clock setup slack is at least 3.55 ns.

The four scan chains hold 3,519 flops each (14,076 in all, the shift simulation of the routed netlist), with the
lockup latch on chain 0.
The derivative's platform is release 1.0's with the typical Liberty and ``fill.json``, its own stage margins and its
own fit with Metal5 refitted (``rc_fit.tcl`` and the ``setRC.tcl`` written from it), and the derivative placed from
the delivered platform gives the same placed DEF (``make dense-place-delivered``, ``516de2040d46a407``).

Counter-clear ECO
-----------------

``scppm_channel_e2_dense_eco1`` is the compact derivative with CONTROL bit 1 CLEAR (chapter "Interface", section
Counter clear), made as a functional ECO on the compact derivative's final layout.
It is handed off under the compact derivative's macro name, ``scppm_channel_e2_dense``, so that the chip swaps it in
for the compact derivative's views.
Figures below come from run 38 (the ECO stage on the compact derivative's final database as make rebuilt it, final
DEF ``9f58ed29ef14c69b``); the views are compared by ``make eco1-view-compare`` on that build's hand-off against
the compact derivative's, built in the same build folder (25 of 35 files equal).
Run 29 made an earlier form with a clear register, which lost the events of one cycle between a read and the clear
(design review, "Counter-clear ECO", E6); it is not handed off.

What the ECO holds unchanged is what sign-off's frozen table compares with the compact derivative's final DEF: the
ports, the
placement of every start cell (none moved, none removed), the pin shapes, the pin order, the outline, the clock
tree's cells, places and sinks (with no exception, since the ECO adds no register) and the TopMetal1 layer.
Nothing else is claimed unchanged.
The router rebuilt the wires of 1,112 nets, so Metal1 to Metal5 wiring, clock trunks included, may differ from
the compact derivative's anywhere those nets run.

.. list-table:: Views of the ECO against the compact derivative's
   :header-rows: 1

   * - View
     - Against the compact derivative
     - What the chip must run again
   * - ``scppm_channel_e2_dense.v``
     - changed: 600 cells added (514 logic cells of the patch and 86 buffers of the clear's tree and the new
       loads), none removed or resized; ports equal
     - the chip's netlist read, flat timing, gate-level simulation, equivalence of the chip netlist
   * - ``scppm_channel_e2_dense_slow.lib``, ``_fast.lib``
     - changed: written again from the ECO's layout, 879 and 877 of 1,228 tables; pins equal by the view compare
     - timing at every corner, with the inter-clock skew rule below checked again
   * - ``scppm_channel_e2_dense_slow.spef``, ``_fast.spef``
     - changed: extracted from the ECO's layout
     - flat timing with parasitics
   * - ``scppm_channel_e2_dense.gds``
     - changed: the new cells and the rerouted wires
     - the GDS merge, DRC and LVS of the chip
   * - ``scppm_channel_e2_dense.lef``
     - equal byte for byte (view compare)
     - nothing
   * - ``scppm_channel_e2_dense_func.sdc``, ``_shift.sdc``
     - changed in 446 of 711 and 706 lines: the port budgets' ``-reference_pin`` names another register of the
       same clock, since the reference follows the clock arrivals, which the rerouted trunks moved
     - the chip reads the block's constraints again
   * - ``platform/``
     - equal file for file, except ``stage_margins.txt``, which adds the ECO stage's margin
     - nothing, unless the chip rebuilds the block

The inter-clock hold slack is 0.10 ns at the fast corner and 0.29 ns at the slow one, and setup slack at least
3.32 ns (``make eco1-integration-timing`` on the final DEF with the ECO's hand-off SPEF of each corner), so the
skew rule between ``clk_core`` and ``clk_ctrl`` at the ports stays 0.10 ns.
The ECO rebuilt from the platform that its hand-off delivers, on the compact derivative's final database, gives the
same final DEF (``make eco1-final-delivered``).

The ECO adds no register: the scan chains are the compact derivative's, four of 3,519 flops (14,076 in all, the
shift simulation of the routed netlist on the chain order that the ECO writes, a copy of the compact
derivative's), and the test program's patterns keep their lengths.
The clear is decoded in the core register block from the write's ``clk_ctrl`` registers and reaches the counters
in the same ``clk_core`` cycle, a path from ``clk_ctrl`` to ``clk_core`` within one core period that the block's
constraints time like the other register writes.
The block's outline, pins, supply straps and reset, clock and scan-enable connections are the compact
derivative's, and its power, drop and insertion delays are given in the record of run 38.

Spare-cell design
-----------------

``scppm_channel_e2_dense_eco2`` is the counter-clear block with 163 clusters of spare cells (chapter
"Floorplan", section Spare cells), so that a later change to the block that the chip carries twice can be made in
the metal layers alone.
Its function, RTL, netlist apart from the spares, benches and scan chains are the counter-clear ECO's, and it is
handed off under the compact derivative's macro name, ``scppm_channel_e2_dense``, in place of the counter-clear
ECO's views.
Figures below come from run 38 (the spare stage on the counter-clear ECO's final database as make rebuilt it,
final DEF ``cea04d39715135ea``); the views are compared by ``make eco2-view-compare`` against the counter-clear
ECO's in the same build (24 of 35 files equal).

Every cluster lies on a lattice over the west column and channels J, K and L, so that every register has a whole
cluster within 150 um.
Each holds two ``sg13g2_inv_2``, one ``sg13g2_buf_4``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one
``sg13g2_a21oi_1``, one ``sg13g2_o21ai_1``, one ``sg13g2_mux2_1``, one ``sg13g2_xor2_1`` and one
``sg13g2_sdfrbpq_1``, with a ``sg13g2_tielo`` and a ``sg13g2_tiehi`` of its own, all named
``spare_<cluster>_<cell>`` (2,282 cells, 30,462 um2).
Every spare input is on its cluster's tie net, the flop's reset is held active and its clock, scan enable and scan
input low, and every output is open, so the spares only add leakage (0.4 uW at the typical corner).
The spare flops are on no clock tree and no chain: the chip's scan flow must leave the cells named ``spare_*``
whose clock is on a tie cell out of its chain count, as the block's own shift check does.
A metal change uses them as chapter "Floorplan", section Using the spares, describes.
The tie nets of 25 clusters run partly on Metal4, so a change that must recut only Metal1 to Metal3 takes its
spares from the other 138.

What the design holds unchanged is what sign-off's frozen table compares with the counter-clear ECO's final DEF:
the ports, the placement of every start cell (none moved, removed or resized), the pin shapes, the pin order, the
outline, the clock tree (its 163 changes are the spare flops, which the table excepts by name), the netlist apart
from the spares, and the TopMetal1 layer.
Nothing else is claimed unchanged.
The stage routes the 326 new tie nets and the wires that they displace, so the GDS changes on the base layers (the
new cells) and on the metal and via layers below TopMetal1.

.. list-table:: Views of the spare-cell design against the counter-clear ECO's
   :header-rows: 1

   * - View
     - Against the counter-clear ECO
     - What the chip must run again
   * - ``scppm_channel_e2_dense.v``
     - changed: 2,282 spare cells added, none removed or resized; ports equal
     - the chip's netlist read, gate-level simulation, equivalence of the chip netlist (the spares change no
       output)
   * - ``scppm_channel_e2_dense_slow.lib``, ``_fast.lib``
     - changed: written again from the new layout, 1,003 and 986 of 1,228 tables; pins equal
     - timing at every corner, with the inter-clock skew rule below checked again
   * - ``scppm_channel_e2_dense_slow.spef``, ``_fast.spef``
     - changed: extracted from the new layout
     - flat timing with parasitics
   * - ``scppm_channel_e2_dense.gds``
     - changed: the new cells, their tie nets and the rerouted wires
     - the GDS merge, DRC and LVS of the chip
   * - ``scppm_channel_e2_dense.lef``
     - size, pin shapes and obstructions equal; the antenna figures of 4 of 231 pins changed, because the router
       rerouted wires on their nets
     - the chip's antenna check at those pins
   * - ``scppm_channel_e2_dense_func.sdc``, ``_shift.sdc``
     - changed in 250 of 711 and 706 lines: the port budgets' ``-reference_pin`` names another register of the
       same clock, since the reference follows the clock arrivals
     - the chip reads the block's constraints again
   * - ``platform/``
     - equal file for file, except ``stage_margins.txt``, which adds the spare stage's margin
     - nothing, unless the chip rebuilds the block

The inter-clock hold slack is 0.10 ns at the fast corner and 0.29 ns at the slow one, and setup slack at least
3.32 ns (``make eco2-integration-timing`` with the design's hand-off SPEF of each corner), so the skew rule between
``clk_core`` and ``clk_ctrl`` at the ports stays 0.10 ns.
The scan chains are the counter-clear ECO's, four of 3,519 flops.

Metal-only ECO
--------------

``scppm_channel_e2_dense_eco3`` is the spare-cell design with ``frm_tuser`` bit 12 truncated and CONFIG bits 7:4
REVISION 1 (chapter "Interface", section Truncated flag), made in the metal layers alone from thirteen of its
spares.
It is handed off under the compact derivative's macro name, ``scppm_channel_e2_dense``, in place of the spare-cell
design's views, and the chip needs new masks for Metal1, Via1, Metal2, Via2 and Metal3 only.
Figures below come from run 38 (the metal-only stage on the spare-cell design's final database, final DEF
``012289f9b84ed629``); the views are compared by ``make eco3-view-compare`` against the spare-cell design's in the
same build (24 of 35 files equal).

The flag register is ``spare_86_sdfrbpq_1``, and the patch uses one spare NAND, four spare multiplexers and seven
spare buffers (``flow/truncated_flag_patch.tcl``, the record of run 38 lists them).
The flag register's clock is on ``clknet_leaf_350_clk_core``, an ungated ``clk_core`` leaf that now drives 8 sinks,
its reset on a driver of the core reset's tree and its scan enable on one of ``scan_en``'s.
It joins scan chain 0, so the chains are 3,520, 3,519, 3,519 and 3,519 flops, and the test program's patterns for
chain 0 are one bit longer; the other 162 spare flops stay on no chain.
154 of the 163 clusters remain whole for the next change (clusters 58, 62, 64, 67, 86, 111, 112, 120 and 143 gave
spares), 129 of them with their tie nets on Metal1 to Metal3.
With nine clusters used, 502 registers no longer have a whole cluster within 150 um, the farthest 255 um away
(``scripts/check_spares.py`` on the final layout), which the next change must allow for.

What the ECO holds unchanged is what sign-off's frozen table compares with the spare-cell design's final DEF: the
base layers (the same cells in the same places, fill included, so no cell was added, removed, moved or resized),
the ports, the pin shapes, the pin order, the outline, the clock tree (with the flag register's clock connection
excepted, since it is a new sink of a leaf), and the layers Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1.
The compare of the two GDS files agrees: only Via1 and Via2 cells (71 and 242 placed or removed, Metal1 only in
those cells) and Metal2 and Metal3 shapes of 37 nets changed.

.. list-table:: Views of the metal-only ECO against the spare-cell design's
   :header-rows: 1

   * - View
     - Against the spare-cell design
     - What the chip must run again
   * - ``scppm_channel_e2_dense.v``
     - changed: thirteen spares connected and 37 nets changed, no instance added or removed; ports equal
     - the chip's netlist read, gate-level simulation, equivalence of the chip netlist with the new RTL
   * - ``scppm_channel_e2_dense_slow.lib``, ``_fast.lib``
     - changed: written again from the new layout, 647 and 641 of 1,228 tables; pins equal
     - timing at every corner, with the inter-clock skew rule below checked again
   * - ``scppm_channel_e2_dense_slow.spef``, ``_fast.spef``
     - changed: extracted from the new layout
     - flat timing with parasitics
   * - ``scppm_channel_e2_dense.gds``
     - changed on Metal1 to Metal3, Via1 and Via2 only
     - the GDS merge, DRC and LVS of the chip; new masks for those five layers
   * - ``scppm_channel_e2_dense.lef``
     - size, pin shapes, antenna figures and obstructions equal; the file's text differs
     - nothing
   * - ``scppm_channel_e2_dense_func.sdc``, ``_shift.sdc``
     - changed in 250 of 711 lines: the port budgets' ``-reference_pin`` names another register of the same clock
     - the chip reads the block's constraints again
   * - ``platform/``
     - equal file for file, except ``stage_margins.txt``, which adds the metal-only stage's margin
     - nothing, unless the chip rebuilds the block

The inter-clock hold slack is 0.10 ns at the fast corner and 0.29 ns at the slow one, and setup slack at least
2.71 ns (``make eco3-integration-timing``), so the skew rule between ``clk_core`` and ``clk_ctrl`` at the ports
stays 0.10 ns.
The ECO rebuilt from the platform that its hand-off delivers, on the spare-cell design's final database, gives the
same final DEF (``make eco3-final-delivered``), and nine of nine planted faults are caught in its hand-off.
