Integration
===========

The receiver chip places two copies of ``scppm_channel``, one for each telescope of the arrayed station.
The copies are the same hard block with the same views.
They share no signal, and each has its own clocks, resets, tags, frame stream and AXI4-Lite port.
The chip may feed both copies from one ``clk_core``.

Placement
---------

A copy is placed unrotated (R0) or mirrored about the x axis (MX).
Both keep the block's TopMetal1 supply straps north-south, so the chip's TopMetal2 straps cross them.
A rotation by 90 degrees is not allowed, because the block's straps would then run parallel to the chip's.
MX swaps the north and south edges, so the AXI4-Lite and scan pins then face south.

.. list-table::
   :header-rows: 1

   * - Edge in R0
     - Ports
     - Faces
   * - west
     - ``tag_time``, ``tag_valid``, beside the upper SRAM channel
     - the time tagger
   * - east
     - ``frm_``, at mid height
     - the network interface
   * - north, west part
     - ``clk_core``, ``clk_ctrl``, ``rst_core_n``, ``rst_ctrl_n``, ``axil_``, ``scan_en``, ``scan_mode``,
       ``scan_in``, ``scan_out``
     - the chip's control bus and test access

The block routes signals on Metal1 to Metal5 and its grid on Metal5 and TopMetal1, so only TopMetal2 is free over
it.

Clocks
------

``clk_ctrl`` must be ``clk_core`` divided by two, with its rising edges aligned with every second rising edge of
``clk_core`` at the block's ports.
The block times all paths between the two clocks as synchronous, assuming the edges meet at the ports, so any skew
that the chip leaves between the two ports is taken from the block's inter-clock hold and setup slack.
The chip must keep that skew below the smallest inter-clock hold slack in the block's timing report.
The block's port budgets are counted from the mean clock arrival at its own registers, and the Liberty views carry
that insertion delay, so the chip's timing of the port paths must use them.

In scan shift both clock ports run at 25 MHz with their rising edges aligned, and ``scan_en`` and ``scan_mode`` are
held high.

Resets
------

``rst_core_n`` and ``rst_ctrl_n`` are active low and may be driven asynchronously.
Each must stay asserted for at least 4 cycles of its own clock, and both clocks must run while either is asserted.
Each reset acts on its own domain alone, as the interface chapter specifies.
During scan shift both resets must be held released.

Power
-----

The block's supply pins are its TopMetal1 straps (VDD and VSS, 6 um wide, 200 um apart for each net, running the
full height).
The block is fed where the chip's TopMetal2 straps cross these pins, and its grid is designed for crossings at most
200 um apart along each strap, with vias at every crossing.
The block's own static IR drop is at most 3% per rail, measured from those crossings.
The chip's drop up to the crossings adds to it, so the chip must hold its own share within whatever remains of the
chip's total limit.
The block's estimate is well under 1 mV, and 12 mV if it were fed at its north and south edges only (floorplan
chapter).
The measured figure will come from the block's sign-off IR analysis, which has not yet been run.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the block layout, merged with the kit's cells and SRAMs
   * - LEF
     - the abstract: outline, pins on Metal3, Metal4 and TopMetal1, obstructions on Metal1 to TopMetal1
   * - Liberty
     - timing models at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners
   * - netlist
     - the routed block in Verilog
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - the block's clocks, port delays and modes

The generated platform (cell lists, fitted RC and stage margins) goes with the views, for use by the next block.
