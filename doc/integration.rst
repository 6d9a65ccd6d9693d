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

Hand-off views
--------------

The views are built by ``make handoff`` from the final layout of the ECO round, once ``make final`` has run.
They are written to ``build/handoff/``, together with ``manifest.txt``, which names the source of every file.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents and origin
   * - GDS
     - ``scppm_channel.gds``
     - the block layout, merged with the kit's cells and SRAMs (the flow's final GDS)
   * - LEF
     - ``scppm_channel.lef``
     - abstract of the routed database (``write_abstract_lef -bloat_occupied_layers``): outline, signal pins on
       Metal2 and Metal3 with antenna areas, supply pins on TopMetal1, and every layer from Metal1 to TopMetal1
       obstructed over the die
   * - netlist
     - ``scppm_channel.v``
     - the routed block in Verilog, as the flow writes it
   * - SDC
     - ``scppm_channel.sdc``
     - the block's clocks, port delays and modes, as written by the flow after fill
   * - SPEF
     - ``scppm_channel_slow.spef``, ``scppm_channel_fast.spef``
     - the flow's extraction with the capacitance scaled for each corner
   * - Liberty
     - ``scppm_channel_slow.lib``, ``scppm_channel_fast.lib``
     - timing models at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners (``write_timing_model``)

The flow extracts with the kit's rules, which hold a single nominal model.
Sign-off reads the slow corner at 1.12 times the nominal capacitance and the fast corner at 0.88 times, so the two
SPEF files carry those factors in their ``C_UNIT`` line.
Resistance is nominal in both.

Each timing model is written in a session of its own, with only that corner's cell and SRAM Liberty loaded and its
own SPEF read.
With both corners loaded, the fast model would get the slow corner's clock-to-output delays.
The SDC written by the flow names the slow library in its ``set_driving_cell`` lines, and the model would count
that driver into every arc, so the models are written from a copy of the SDC without those lines
(``build/handoff/work/timing_model.sdc``).
The delivered SDC keeps them.
The models contain the clock insertion delay of the block, and its constant outputs (``axil_bresp``, ``axil_rresp``)
have no timing arcs.

The generated platform is copied to ``build/handoff/platform/`` with its cell lists (``cells/``), the fitted wire
RC (``setRC.tcl``, made from ``rc_fit.tcl``, which is copied beside it) and its ``config.mk``.
The stage margins of the flow are copied as ``stage_margins.txt``.

Checks
~~~~~~

The target ends with ``tools/handoff_check.tcl`` and exits non-zero if any check fails.

* Every file of the manifest must exist and must not be empty.
* The LEF ``SIZE`` must equal the die area of the final DEF, to 0.5 nm.
* The LEF's signal pins must be exactly the ports of the netlist, bit by bit.
* On every clock-to-output arc (late arc, first table point) the fast model must be faster than the slow one.

On the final layout of the ECO round the checks gave the following figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - LEF outline
     - 2372.64 by 1787.94 um, equal to the die
   * - LEF pins
     - 229 signal pins for 229 ports, none missing or extra, supply pins VDD and VSS
   * - slow model
     - clock-to-output 2.293 to 3.446 ns over 91 arcs, worst ``scan_out[3]`` from ``clk_core``
   * - fast model
     - clock-to-output 0.974 to 1.365 ns over 91 arcs, worst ``scan_out[3]`` from ``clk_core``
   * - corners
     - fast below slow on 91 of 91 arcs

Not checked by the target: the GDS against the LEF or the netlist (sign-off's DRC and LVS judge the GDS), the
content of the SPEF files, the models against flat timing of a top that places the block, and whether the SDC
reads cleanly at the top.
