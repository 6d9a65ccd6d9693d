Implementation flow
===================

The block is implemented flat, from one synthesised netlist, by the OpenROAD-flow-scripts Makefile with the
block's own hooks in ``flow/``. The platform is generated from the installed kit at build time, and the
constraints in ``constraints/`` serve synthesis, layout and sign-off alike. The tools that run each step are
listed in the tools' README (Tools).

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make platform``
     - ``build/platform``: the ORFS ihp-sg13g2 platform, narrowed
   * - ``make synth``
     - ``build/synth/scppm_channel.v`` and its cell summary
   * - ``make floorplan``
     - outline, pins, SRAM rows, scan flops and power grid (``2_floorplan.odb``)
   * - ``make place``
     - global placement, design repair, detailed placement and setup repair (``3_6_place_repair_timing.odb``),
       the stage slack record ``build/layout/stage_slack.txt`` and ``build/layout/placed.def``
   * - ``make check-floorplan``
     - ``scripts/check_floorplan.py`` on the placed design
   * - ``make early``
     - the sign-off command's early checks on ``build/layout/placed.def``
   * - ``make cts``
     - clock trees, SRAM clock taps, clock balance, port budgets from the tree, setup and hold repair
       (``4_cts.odb``)
   * - ``make route``
     - global routing with repair, detailed routing, antenna repair and fill cells (``5_route.odb``)
   * - ``make finish``
     - extraction, final report, the GDS with the SRAM layout merged, and the final views in ``build/layout``
       (``final.def``, ``final.gds``, ``final.v``, ``final.sdc``, ``final.spef``)
   * - ``make eco``
     - one ECO round on the routed database, which writes the final views again
   * - ``make final``
     - the whole flow through the ECO round, for sign-off
   * - ``make stages``
     - the stage slack record ``build/layout/stage_slack.txt``, from floorplan to ECO
   * - ``make clock-report``
     - insertion delay and skew of ``6_final.odb`` in ``build/layout/clock_report.txt``
   * - ``make picture``
     - ``build/layout/placed.png``, or the picture of any DEF given as ``PICTURE_DEF``

``flow.mk`` takes ``BUILD=DIR`` to keep a run out of ``build/``. Synthesis and layout use six threads and the
placer's seed is fixed, so a run repeats exactly.

``DERIVATIVE=e2`` builds the two-engine derivative with the settings of ``flow/e2.mk`` and
``flow/e2_layout.mk``, and ``DERIVATIVE=e2_dense`` the compact derivative with those of ``flow/e2_dense.mk`` and
``flow/e2_dense_layout.mk`` on top of them.
The compact derivative's own settings are its outline at 65%, its channel heights, a soft blockage in channel L
below the half B ports (``CHANNEL_L_PORT_BAND``), the grid's keep-out from the SRAMs' north and south edges
(``SRAM_PDN_HALO``), a placement density of 0.66, its hold margins, and its own fit (``RC_FIT``), which the
platform takes in place of ``platform/rc_fit.tcl`` with the ``setRC.tcl`` written from it.

Platform
--------

``platform/make_platform.tcl`` copies ``$FLOW_HOME/platforms/ihp-sg13g2`` to ``build/platform`` and changes only
what follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Setting
   * - views
     - the platform's own LEF, Liberty and GDS of the cells and of RM_IHPSG13_1P_512x64_c2_bm_bist, which
       sign-off reads too
   * - signal layers
     - Metal1 to Metal5 (global routing on Metal2 to Metal5, Metal1 for pin access)
   * - grid layers
     - Metal5 and TopMetal1; TopMetal2 is left to the chip, and the pad-ring views are dropped
   * - tracks
     - 0.48 um in x and 0.42 um in y on Metal1 to Metal5, on the cells' grid; none on TopMetal2
   * - delay cells
     - sg13g2_dlygate4sd1_1, sd2_1 and sd3_1 (``cells/delay.txt``), barred in synthesis and setup repair and
       freed only for hold repair
   * - clock cells
     - sg13g2_buf_2 to buf_16, sg13g2_inv_2 to inv_16 and sg13g2_slgcp_1 (``cells/clock.txt``); the tree is
       built of buf_4, buf_8 and buf_16
   * - barred cells
     - the delay cells, sg13g2_lgcp_1, sg13g2_sighold, sg13g2_dfrbp_2 and sg13g2_antennanp
       (``cells/dont_use.txt``); sg13g2_slgcp_1 is used only where the RTL instantiates it
   * - fill, tie and antenna cells
     - sg13g2_fill_8, fill_4, fill_2 and fill_1 as FILL_CELLS (``cells/fill.txt``), with no decap cell because
       their Metal1 breaks rule M1.b; sg13g2_tiehi and sg13g2_tielo (``cells/tie.txt``); sg13g2_antennanp, the
       diode of antenna repair (``cells/antenna.txt``)
   * - wire RC
     - per-layer R and C of Metal2 to Metal5, the via resistances and a clock wire figure from the fit in
       ``platform/rc_fit.tcl`` (chapter "Wire RC and stage margins"), the kit's figures for Metal1 and TopVia1;
       signal wires are estimated on Metal2 and Metal3

Constraints
-----------

There is one SDC for each mode, ``scppm_channel_func.sdc`` and ``scppm_channel_shift.sdc``. Each defines its
clocks and case analysis and then reads ``scppm_channel_common.sdc``, which holds the margins, derates, design
rules, drive, load and port budgets.

.. list-table::
   :header-rows: 1

   * - Item
     - func
     - shift
   * - ``clk_core``
     - 8.695 ns
     - 40 ns
   * - ``clk_ctrl``
     - 17.39 ns, rising edges at 0 with ``clk_core``
     - 40 ns
   * - ``scan_en``, ``scan_mode``
     - 0
     - 1
   * - ``rst_core_n``, ``rst_ctrl_n``
     - asynchronous, bounded to one period of their clock
     - 1
   * - uncertainty
     - 0.26 ns setup, 0.05 ns hold
     - the same
   * - derates
     - 0.95 early and 1.05 late, on cells and nets
     - the same
   * - fanout
     - 8
     - 8
   * - transition
     - 0.5 ns
     - 0.5 ns
   * - drive and load
     - sg13g2_buf_2 at every input, 20 fF at every output
     - the same

Port budgets count from the mean clock arrival at the registers (``at_mean_arrival``), and every budget has a
minimum of 0. They are the same in both modes, so that every port is constrained in shift too.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
   * - ``tag_time``, ``tag_valid``
     - ``clk_core``
     - 3.9 ns
     -
   * - ``frm_tready``; ``frm_tdata``, ``frm_tuser``, ``frm_tlast``, ``frm_tvalid``
     - ``clk_core``
     - 3.5 ns
     - 3.5 ns
   * - ``axil_*``
     - ``clk_ctrl``
     - 8.7 ns
     - 8.7 ns
   * - ``scan_in``, ``scan_out``
     - ``clk_core``
     - 4.0 ns
     - 4.0 ns

``clk_ctrl`` is defined on its own port with the same time origin as ``clk_core``, because the chip divides it
from ``clk_core`` with rising edges aligned at the ports. No clock group is declared, so every path between the
two clocks is timed as synchronous: a ``clk_ctrl`` launch is captured at the next ``clk_core`` edge 8.695 ns
later, and a ``clk_core`` launch at the next ``clk_ctrl`` edge.

The exceptions, and the reason for each:

* ``set_max_delay`` of one period of its own clock, with ``-ignore_clock_latency``, from ``rst_core_n`` and
  from ``rst_ctrl_n`` (func). Each port reset is asynchronous to its clock and, with ``scan_mode`` low, reaches
  only the first stage of its two-register synchroniser in ``rtl/reset_sync.sv``. The bound keeps the wire
  to that stage short. The synchronised reset that leaves the second stage is timed as an ordinary recovery
  and removal path.
* ``set_false_path -hold`` from the same two ports (func). The synchroniser resolves an arrival at any time,
  so the port has no hold requirement.
* Case analysis of ``scan_en`` and ``scan_mode`` (0 in func, 1 in shift) selects the mode.
* Case analysis of 1 on both resets (shift). The tester holds the resets released while the chains shift, so
  the direct reset path that ``scan_mode`` selects is idle.

The flow reads the func SDC. Shift-mode hold, which needs ``scan_en`` free in the flow, is repaired after the
clock tree. Design repair after placement and at global route runs with the case analysis on ``scan_en`` lifted
(``flow/test_inputs.tcl``), because a constant net carries no transition and its buffer tree would otherwise be
left out of the transition limit.

The transition limit of 0.5 ns keeps weak cells off long wires. On the SRAM read paths of run 9, ``sg13g2_buf_1``
and ``sg13g2_a22oi_1`` cells drove up to 150 fF of read-data wire bundled on Metal5, where coupling raised the
capacitance per um to 1.8 times the layer's mean. The slack of such a path follows a coupling that no estimate
before routing knows ("Wire RC and stage margins").

Synthesis
---------

Synthesis maps the RTL to the slow-corner Liberty with the technology LEF for the wire estimate. It keeps every
register by name and polarity and keeps the instantiated clock gates. The cell summary counts logic cells
(registers included), registers, buffers and SRAMs apart, each with its area. Buffers from synthesis are removed
at the floorplan and rebuilt by repair.

.. list-table:: Measured on the present RTL
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - logic cells, registers included
     - 89,105
     - 1,511,496
   * - registers
     - 17,023
     - 834,009
   * - buffers
     - 6,733
     - 64,747
   * - SRAMs
     - 10
     - 1,501,024

Floorplan
---------

The die is a rectangle of 4:3. Its core holds the cells and SRAMs at 56% utilisation, where the cell area is
that of synthesis with every register grown to its scan flop (sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1, 12.96 um to
16.80 um wide). ``flow/outline.tcl`` computes it from the synthesis summary.

.. math::

   A_{core} = \frac{A_{cells} + 10 \cdot 784.48 \cdot 191.34}{0.56}, \qquad
   W = \sqrt{\tfrac{4}{3} A_{core}}, \qquad H = \tfrac{3}{4} W

The width is rounded up to the 0.48 um site and the height to the 3.78 um row. The core sits 10.08 um inside
the die at the sides and 11.34 um at top and bottom. The width must hold the west column of at least 600 um,
two SRAM columns and the 40 um gap between them, and the height five rows and three channels of at least
100 um; a smaller outline is widened to that.

.. list-table:: Outline from the present RTL
   :header-rows: 1

   * - Item
     - Value
   * - cell area with scan flops
     - 1,823,356 um2
   * - core
     - 2,813.76 x 2,113.02 um
   * - die
     - 2,833.92 x 2,135.70 um
   * - utilisation at the floorplan
     - 55.8% (measured on the floorplan database)

The SRAMs stand in two columns flush with the east edge of the core, 40 um apart, and the west column takes
the rest of the width. The west column holds the slot tracker, the registers and the decoder control, and the
engines spill into it from channel K. From the top, the rows and channels are:

.. list-table::
   :header-rows: 1

   * - Row or channel
     - West SRAM
     - East SRAM
     - Orientation
     - Pins
   * - R1
     - DI0
     - DI1
     - R0
     - south, into J
   * - channel J: deinterleaver
     -
     -
     -
     -
   * - R2
     - CB0
     - CB1
     - MX
     - north, into J
   * - R3
     - EX0
     - EX1
     - R0
     - south, into K
   * - channel K: engines, extrinsic store, frame reassembler at the east end
     -
     -
     -
     -
   * - R4
     - EX2
     - EX3
     - MX
     - north, into K
   * - R5
     - CB2
     - CB3
     - R0
     - south, into L
   * - channel L: codeword buffer half B
     -
     -
     -
     -

R1 touches the top of the core. Back-to-back rows (R2 and R3, R4 and R5) stand 7.56 um apart. The height left
by five rows and those two gaps is divided among J, K and L in the ratio 1 : 2 : 1, rounded to rows, because K
carries both engines and the four extrinsic banks. Every SRAM has a 40 um halo and a placement blockage of the
same size, and rows are cut inside it. ``flow/rows.tcl`` computes the rows from the core outline, and
``flow/macros.tcl`` finds each SRAM by the name of its wrapper (``*u_di0?u_macro`` and so on) and places it.

With the present outline the west column is 1,204.80 um wide and the channels are J 283.50 um, K 570.78 um and
L 286.92 um high.

Pins
----

``flow/pins.tcl`` places the pins by the prefix of their port names.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Edge and layer
     - Pitch
     - Span
   * - ``tag_valid``, ``tag_time``
     - 66
     - west, Metal3, centred on channel J
     - 2.52 um
     - 164 um
   * - ``frm_*``
     - 51
     - east, Metal3, centred on channel K
     - 2.52 um
     - 126 um
   * - ``clk_*``, ``rst_*``, ``axil_*``, ``scan_*``
     - 112
     - north, Metal2, from x = 24 um
     - 4.80 um
     - 533 um, ending at x = 557 um

The tag pins fit channel J and the frame pins channel K with room to spare, and the north pins stay west of
x = 600 um. The scan ports exist in the RTL, so the pins do not change when the chains are stitched.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of a VDD and VSS pair
     - Role
   * - Metal1
     - east-west
     - 0.44 um
     - every row
     - cell rails
   * - Metal5
     - east-west
     - 2.0 um
     - 30.24 um (eight rows)
     - straps across the core and the SRAMs
   * - TopMetal1
     - north-south
     - 4.0 um
     - 75.6 um
     - straps and block pins

The Metal5 straps lie midway between two rails, so the via stacks from Metal1 to TopMetal1 never cross a strap
of the other net. Their pitch is below the 38.8 um height of an SRAM's VDD! pins, so each SRAM gets a VDD strap
across those pins in either orientation. A macro grid joins the SRAMs' Metal4 pins (VDD!, VDDARRAY! and VSS!) to
the Metal5 straps, and VDD! and VDDARRAY! join VDD. The block is fed at its TopMetal1 pins, where the chip's
TopMetal2 straps are assumed to cross them. The static IR drop limit is 3% per rail; it has not been analysed
yet.

Scan
----

After the floorplan, ``flow/scan_swap.tcl`` replaces every flip-flop with its scan twin (sg13g2_dfrbp_1 by
sg13g2_sdfrbp_1, sg13g2_dfrbpq_1 by sg13g2_sdfrbpq_1 and so on) under the same instance name, with the scan
enable on ``scan_en``. Until the chains are stitched, each flop's scan input takes its own output, which adds no
cells. Four chains of equal length are to be stitched by location after the first global placement, with the
``clk_ctrl`` registers on one chain behind a lockup latch.

Placement and the stage slack record
------------------------------------

Global placement runs at a target density of 0.60, routability-driven and not timing-driven, with the SRAM read
paths and the frame reassembler's frm_tready registers held (chapter "Floorplan", Placement holds). Design repair
(slew, capacitance and fanout), detailed placement and setup repair follow. After each stage a hook writes the
setup WNS and TNS at the slow corner, the cell count and the cell area to ``stage_slack_STAGE.txt`` and saves a
DEF beside the stage's database. ``make place`` collects them in ``build/layout/stage_slack.txt``, from which
the stage margins are set.

.. list-table:: Setup at the slow corner, present RTL
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Cells
     - Cell area (um2)
   * - synthesis (estimate)
     - -2.193
     - -541.4
     - 95,838
     - 1,576,243
   * - floorplan
     - -215.021
     - -2,018,754
     - 97,011
     - 1,816,614
   * - global placement
     - -512.189
     - -3,602,364
     - 97,216
     - 1,818,101
   * - design repair
     - -2.282
     - -126.9
     - 107,790
     - 1,923,475
   * - detailed placement
     - -2.097
     - -86.7
     - 107,790
     - 1,923,475
   * - setup repair
     - +0.027
     - 0
     - 108,550
     - 1,906,940

The floorplan and global placement figures carry the unbuffered reset and scan-enable nets (one driver for
some 17,000 pins), which design repair buffers. Margins are therefore set from design repair onwards. The
placement figures use wires estimated from the placement with the kit's RC, and no clock tree.

Clock tree
----------

Each clock gets its own tree, built by the tree builder from ``sg13g2_buf_4``, ``buf_8`` and ``buf_16`` with at
most eight sinks on a net (``CLOCK_FANOUT``), which is the fanout limit of the Liberty files. The builder keeps the
slew at the registers itself, so ``CTS_BUF_DISTANCE`` is set to 1,000 um, where it no longer binds. A shorter
distance only made the tree deeper.

.. list-table:: ``clk_core`` tree against the distance between its cells, slow corner, estimated wires
   :header-rows: 1

   * - ``CTS_BUF_DISTANCE``
     - Levels
     - Insertion delay (ns)
   * - 151 um
     - 22
     - 2.79 to 2.92
   * - 300 um
     - 27
     - 3.24 to 3.34
   * - 600 um
     - 16
     - 2.22 to 2.34
   * - 1,000 um or none
     - 13
     - 2.07 to 2.19

``flow/pre_cts.tcl`` runs ahead of the builder. It removes the delay cells that setup repair after placement
added against ideal clocks, so that hold is repaired once, on the real tree. It then takes the SRAM clock pins off
``clk_core``, found by their Liberty clock attribute, so that the register tree is built without them.

``flow/post_cts.tcl`` follows the builder with these steps:

#. **SRAM taps.** Each SRAM clock pin gets a ``sg13g2_buf_8`` of its own, placed just beyond the halo in front of
   the pin. Its input is tied to the tree net whose arrival brings the pin ``SRAM_CLOCK_LEAD`` (0.75 ns) ahead of
   the mean arrival at the registers on the SRAM's ports, at the slow corner. The five best candidates with room
   for one more load are tried and the closest is kept. The tap buffers are ``dont_touch``.
#. **Clock balance.** ``clk_ctrl`` has only 85 registers and a tree of three levels, about 1.6 ns shorter than
   ``clk_core``. Clock buffers are added in front of its tree, one at a time, until the mean arrival at the
   ``clk_ctrl`` registers is closest to that at the ``clk_core`` registers that exchange data with them, taken as
   the larger of the two corners' differences.
#. **Port budgets.** ``::clock_tree_built`` is set and the functional SDC (``BLOCK_SDC``) is read again, so that
   every port delay counts from the tree's mean arrival through a ``-reference_pin``.
#. **Repair.** Setup is repaired with the delay cells barred, then hold at both corners with them free, a hold
   margin of 0.05 ns (``HOLD_SLACK_MARGIN``) and 0.06 ns more at the SRAM inputs (``SRAM_HOLD_MARGIN``, a hold
   uncertainty on the SRAM clock pins that is taken off again after the repair). Detailed placement legalises
   the new cells.
#. **Check.** ``flow/clock_check.tcl`` walks every clock net from its port and stops the flow if a net is driven
   by a cell outside the platform's clock list, reaches anything but clock cells and clock pins, or has more than
   ``CLOCK_FANOUT`` loads. The same check runs at the final report.

Routing
-------

Signals are routed on Metal2 to Metal5, with Metal1 for pin access. Global routing runs with the capacity cuts of
``flow/pre_global_route.tcl``, then repairs design rules and timing on the global routes and repairs antennas.
Timing repair resizes and moves cells after design repair, so ``flow/post_global_route.tcl`` repairs design rules
once more on the last global routes, with the same margins, before the database is written: otherwise the ECO
round on the routed block mends those slews, after the estimate that the RC correlation reads.
Setup repair after the tree and at global route aims at that stage's margin from the design's margin file, never
below 0 (``stage_setup_target`` in ``flow/stage_timing.tcl``), so that each stage keeps what the flow further down
has been seen to lose.
The stock cuts (0.65 on Metal2, 0.5 on Metal3, 0.15 above) left 3,262 tracks of overflow, nearly all of it
upright, in the 40 um gap between the two SRAM columns and along the east edge between channels K and L, where
nets of both engines cross the SRAM rows.

.. list-table:: First global route against the capacity cuts
   :header-rows: 1

   * - Metal2
     - Metal3
     - Metal4, Metal5
     - Overflow (tracks)
   * - 0.65
     - 0.5
     - 0.15
     - 3,262
   * - 0.5
     - 0.5
     - 0.15
     - 2,355
   * - 0.4
     - 0.4
     - 0.15
     - 268
   * - 0.4
     - 0.4
     - 0.1
     - 4
   * - 0.35
     - 0.35
     - 0.1
     - 1

The flow first used the last row. On the final design the global routes of the outer engine's adder nets then
detoured on Metal2 and Metal3, so the estimate before routing read short of extraction on two paths, and the cut on
those two layers is now 0.25, which still routes with no violation (runs 8 and 9 in ``runs/``).
The same hook holds the nets of the SRAM outputs as placed: the SRAM Liberty limits ``A_DOUT`` to 64 fF, and
repair at global route buffered most of these nets against the estimate, while placement repair already keeps them
inside the limit with margin.

Detailed routing is followed by antenna repair, with a further detailed route after each repair, up to five
times. Fill cells are ``sg13g2_fill_1`` to ``fill_8`` only, because the decap cells break rule M1.b.

Final views and ECO
-------------------

Every routed stage times on the parasitics that sign-off reads. ``flow/corner_parasitics.tcl`` writes the DEF,
extracts it in OpenROAD with the kit's rules as sign-off does (``flow/extract.tcl``), and reads the SPEF at the
slow corner with its capacitance scaled by 1.12 and at the fast corner by 0.88 (``CAP_SCALE_SLOW``,
``CAP_SCALE_FAST``), with the resistance at nominal. The layout engine's own extraction of run 9's DEF read 4%
more capacitance than sign-off's on average and up to 30% more on single nets, so the flow's final setup sat up to
0.14 ns below sign-off's on the same layout. Each routed stage then reads the SDC again, so that the port budgets
take their reference register from that stage's own clock arrivals, as sign-off does.

``make finish`` records the routed stage in this way, writes the clock report (``clock_6_final.txt``) and the worst
setup and hold slack of every endpoint (``endpoint_slack_6_report.tsv``). KLayout streams the GDS from the final DEF
with the SRAM's own GDS. The final views, ``final.spef`` with its corner copies ``final_slow.spef`` and
``final_fast.spef`` among them, are copied to ``build/layout``.

``make eco`` runs ``flow/eco.tcl`` on ``6_final.odb`` in the flow variant ``eco``. It reads the routed database
with the same corner parasitics, removes the fill cells, and repairs design rules, setup (margin
``ECO_SETUP_MARGIN``) and hold (margin ``ECO_HOLD_MARGIN``, delay cells free) inside an incremental global route.
Only new and resized cells move in detailed placement. Every net whose pins, cells or places changed loses its
wires, and the incremental global route and detailed routing route them again, followed by antenna repair and
fill. The database is then written as ``6_1_fill.odb`` of the variant, and the stock final report and GDS steps
write the final views again. ``ECO_PARASITICS`` takes sign-off's SPEF files in place of the flow's extraction, and
``ECO_SOURCE_DIR`` starts a further round from the last one.

The ECO margins cover only what the round's own rerouting changes, since the flow's slack before it is already
sign-off's. On the same layouts the flow's final setup WNS and sign-off's differed by at most 1 ps (runs 11, 13
and 14), and the hold WNS by at most 0.6 ps. Setup is repaired to 0.05 ns and hold to 0.02 ns. Before these
changes the ECO kept 0.45 ns of setup and 0.1 ns of hold in hand on every endpoint, for an extraction that read
nominal wires at both corners.

Hold is repaired in two places. After the tree, on estimated wires, every endpoint gets 0.05 ns and the SRAM inputs
0.11 ns, from what each class lost between the tree's estimate and sign-off in run 9 (up to 0.08 ns elsewhere and
0.14 ns at the SRAM inputs, whose library hold time is 0.35 ns at the fast corner). Global route repairs only real
misses, with a margin just below zero, because delay cells are barred there and each fix would be a chain of
buffers. The ECO round repairs the rest on sign-off's parasitics. The SRAM clock lead of 0.75 ns gives the SRAM
inputs 0.22 to 0.35 ns of lead at the fast corner, against 0.15 to 0.25 ns with the earlier 0.5 ns.

The stage record continues through these stages. Each line after placement adds the hold WNS at the slow and fast
corners, the delay cells and all hold cells (delay cells and the buffers that hold repair adds). Setup figures are
those of the stage's own parasitics: estimated wires up to the tree, global routes at global routing (from the
written database, in ``flow/pre_detail_route.tcl``), and sign-off's extraction after detailed routing.

.. list-table:: Back end of run 14 (ns, slow corner for setup)
   :header-rows: 1

   * - Stage
     - WNS
     - Hold WNS slow
     - Hold WNS fast
     - Cells
     - Hold cells (delay cells)
   * - clock tree
     - +0.686
     - +0.148
     - +0.050
     - 46,927
     - 820 (383)
   * - global route
     - +0.519
     - +0.125
     - +0.003
     - 47,285
     - 820 (383)
   * - detailed route
     - +0.468
     - +0.112
     - +0.017
     - 47,285
     - 820 (383)
   * - ECO round
     - +0.468
     - +0.196
     - +0.066
     - 47,569
     - 1,079 (383)

Sign-off read +0.469 ns of setup and +0.065 ns of hold on the same layout.

.. list-table:: Hold cells by the endpoints they serve, with area and power at the workload
   :header-rows: 1

   * - Class
     - Run 9 cells (delay)
     - Run 9 area (um2), power (uW)
     - Run 14 cells (delay)
     - Run 14 area (um2), power (uW)
   * - scan shift paths
     - 818 (14)
     - 6,047, 19.9
     - 219 (1)
     - 1,597, 2.4
   * - SRAM inputs
     - 970 (461)
     - 11,122, 169.2
     - 695 (381)
     - 8,009, 107.6
   * - ports
     - 41 (13)
     - 392, 0.1
     - 0 (0)
     - 0, 0.0
   * - other
     - 457 (87)
     - 4,039, 4.8
     - 165 (1)
     - 1,205, 1.3
   * - total
     - 2,286 (575)
     - 21,600, 194.0
     - 1,079 (383)
     - 10,810, 111.3

``scripts/hold_cells.py`` classes a hold cell by the ends of its chain: a scan-in pin or a scan port, an SRAM pin,
a port, or anything else. Power is sign-off's per-instance figure at the workload.

.. list-table:: Clock tree after the ECO of run 14, sign-off's parasitics (ns, midway between early and late arrival)
   :header-rows: 1

   * - Clock
     - Corner
     - Pins
     - Mean insertion
     - Skew
   * - ``clk_core``
     - slow
     - 8,641 registers
     - 1.783
     - 0.295
   * - ``clk_core``
     - slow
     - 10 SRAMs
     - 1.131
     - 0.279
   * - ``clk_core``
     - fast
     - 8,641 registers
     - 0.764
     - 0.190
   * - ``clk_core``
     - fast
     - 10 SRAMs
     - 0.500
     - 0.130
   * - ``clk_ctrl``
     - slow
     - 85 registers
     - 1.784
     - 0.007
   * - ``clk_ctrl``
     - fast
     - 85 registers
     - 0.759
     - 0.008

The SRAMs lead the registers on their ports by 0.56 to 0.84 ns at the slow corner and 0.22 to 0.35 ns at the fast
one. A lead of 1.0 ns (run 10b) halved the SRAM hold cells, but the taps then hung on nets near the root of the
tree, which doubled the register skew at the fast corner (0.112 to 0.225 ns) and cost 760 hold cells on scan shift
paths, so the lead stays at 0.75 ns.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads the placed DEF, the floorplan DEF, the generated platform and
``flow/config.mk``, prints one line per check and exits with 1 on any miss. It holds the design to these rules:

* utilisation at the floorplan between 54% and 58%;
* ten SRAMs, each R0 or MX, each with a 40 um halo and a placement blockage over it, and each with its pin
  edge facing at least 80 um free of other SRAMs;
* every signal pin on the edge of its prefix (``tag_`` west, ``frm_`` east, ``clk_``, ``rst_``, ``axil_`` and
  ``scan_`` north west of x = 600 um), on Metal1 to Metal5;
* signal routing at most up to Metal5, in the platform and in the router's settings;
* grid straps on Metal5 and TopMetal1 only, and the supply pins on TopMetal1;
* every flip-flop a scan flop.

The chains are not checked until they are stitched.
