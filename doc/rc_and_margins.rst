Wire RC and stage margins
=========================

Before routing, the flow times the block with wire resistance and capacitance estimated from placement and from
global routes. Those estimates use the per-layer figures in the platform's ``setRC.tcl``, which
``platform/make_platform.tcl`` writes from ``platform/rc_fit.tcl``, a fit to OpenRCX extraction of this block.
Where the fit has no figure for a layer or via, the kit's own figures stand, and the first line of ``setRC.tcl``
names the source of each. Every stage from synthesis through detailed route is then held to a setup margin of its
own, so that losses further down the flow are covered early. From detailed routing on, the flow times on the
parasitics that sign-off reads ("Implementation flow", Final views and ECO).

Wire RC fit
-----------

``make rc-fit`` extracts the routed block with OpenRCX in a fresh OpenROAD session, with the platform's
``rcx_patterns.rules`` at nominal, as at sign-off but with one segment a wire shape
(``extract_parasitics -max_res 0``). For each routed signal and clock net it records the centre-line length and the
via count on each layer, and the extracted capacitance (ground and coupling) of each segment by the segment's
layer. ``scripts/fit_rc.py`` then fits:

* capacitance per um for each layer, as the least-squares slope of each net's capacitance on that layer against its
  length there, weighted by the inverse of that length, which is the ratio of the layer's sums, over signal and
  clock nets, because the estimate on global routes takes the layer figures for every net;
* resistance per um for each layer and per cut for each via, by least squares of each net's total extracted
  resistance against its lengths and via counts;
* one resistance and capacitance per um for clock nets, over all their layers, for the estimate from placement
  that the tree builder uses (``set_wire_rc -clock``). Clock nets are routed with wider spacing and read 15 to 30%
  less capacitance per um than signal nets on every layer.

A least-squares fit of the nets' total capacitance alone put Metal3 8% high and Metal4 5% low, because most nets
use both, so capacitance is fitted layer by layer.
The committed fit comes from the routed block of run 9 (commit ``9d881e0``, ``layout/final.def``, 48,509 routed
nets, taken with ``--table`` from the correlation's net table of that run).

.. list-table:: Fitted figures against the kit's
   :header-rows: 1

   * - Layer
     - Routed length (um)
     - Resistance, fit (ohm/um)
     - Resistance, kit (ohm/um)
     - Capacitance, fit (fF/um)
     - Capacitance, kit (fF/um)
   * - Metal2
     - 709,726
     - 0.439
     - 2.535
     - 0.135
     - 0.169
   * - Metal3
     - 966,459
     - 0.441
     - 1.543
     - 0.151
     - 0.183
   * - Metal4
     - 479,159
     - 0.434
     - 0.631
     - 0.135
     - 0.166
   * - Metal5
     - 567,864
     - 0.441
     - 0.684
     - 0.144
     - 0.086
   * - clock nets, all layers
     - 228,802
     - 0.438
     - the layers' own
     - 0.118
     - the layers' own

Via1 to Via4 fit at 20.1 ohm a cut, against the kit's 2 ohm, and match the technology LEF's 20 ohm.
No signal wire runs on Metal1 and no signal via reaches TopVia1, so those keep the kit's figures.
On a single net over 50 um the fitted capacitance is off by 19% rms, because coupling varies with the neighbours,
and the resistance by 2.3 ohm rms.

RC correlation
--------------

``make rc-correlation`` compares the flow's estimate with extraction of the final routed block (``layout/final.def``,
after the ECO round) at the slow corner (1.08 V, 125 C, nominal RC), and fails on any miss or on anything that
cannot run:

* capacitance, on nets with over 50 um of routed wire: for each layer, the fitted capacitance per um times the
  routed length on that layer, summed over the nets, must be within 5% of the extracted capacitance of the same
  segments;
* slack, on the 200 worst setup and recovery paths with extracted parasitics: the same start and end points are
  timed in the flow's own global-route database (``5_1_grt.odb``), by the layout engine that wrote it, with
  ``estimate_parasitics -global_routing`` on the global routes stored there and on ``setRC.tcl``, at the slow
  corner of a session that loads both corners as the flow's own does, because the port budgets take their
  reference register's clock latency from the session. Each path's slack must be within 0.261 ns (3% of the
  8.695 ns period).

The global-route estimate is the one compared because it is the last estimate that the flow relies on before
detailed routing. The check also requires the worst slack of that estimate to equal the flow's own record for
``5_1_grt`` within 1.5 ps, so that a change of database, wire RC or estimator is seen. The flow takes that record
from the written database at the start of detailed routing, because repair at global route leaves the routes in
memory a little apart from the stored ones (3 ps of WNS on run 11). Extraction runs in OpenROAD with OpenRCX on the
DEF, and the estimate in the layout engine (``tools/rc.mk``, ``tools/rc_estimate.tcl``), because OpenROAD cannot
read that database. The SDC is read after the parasitics on both sides, as at sign-off.

``make rc-path-breakdown`` then times the ten paths at each end of the comparison stage by stage in both databases
(``scripts/rc_path_breakdown.py``, ``scripts/rc_paths_extracted.tcl``, ``tools/rc_paths_estimated.tcl``). For each
path it gives the difference of the launch and capture clocks, of the SRAM's clock-to-output delay and of the data
cells, and for the three stages that differ most the edge, load, slew and delay on both sides, with the net's
global-route and detailed length by layer.

Cause of the earlier misses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 9 left one path outside the bound, the codeword buffer read from ``u_cw_buffer.u_cb0.u_macro/A_DOUT[10]`` into
``u_cw_buffer.g_half[0].lower_symbol[10]`` (0.923 ns estimated, 0.661 ns extracted). Its breakdown:

.. list-table:: Run 9's failing path, estimated against extracted (slow corner)
   :header-rows: 1

   * - Part
     - Estimated
     - Extracted
     - Slack effect (ns)
   * - launch clock to ``A_CLK``, capture clock
     - later on both
     - 0.099 and 0.127 ns earlier
     - -0.028
   * - ``A_DOUT[10]`` clock-to-output, 6.7 and 6.8 fF (the pin drives a ``sg13g2_buf_1`` 42 um away)
     - 6.769 ns, rising
     - 6.649 ns, falling
     - +0.120
   * - ``_46491_`` (``sg13g2_a22oi_1``) on net ``_18291_``, 43 um Metal3 and 202 um Metal5 of global route, 62 um
       Metal3 and 161 um Metal5 of wire
     - 44.2 fF, slew 0.451 ns, 0.508 ns, falling
     - 58.8 fF, slew 0.793 ns, 0.743 ns, rising
     - -0.235
   * - ``_46494_`` (``sg13g2_nand2_1``), driven by that slew
     - 0.167 ns
     - 0.231 ns
     - -0.064
   * - other stages and the setup time
     -
     -
     - -0.055

The SRAM's output was not the cause: each ``A_DOUT`` pin drove 5 to 9 fF on both sides. The 262 ps came from weak
cells on long read-data nets. The 161 um of Metal5 on ``_18291_`` extracted at 0.264 fF/um against the fitted
0.144 fF/um, because the read-data bits of the codeword buffer run there as a bundle at minimum spacing, and an
``a22oi_1`` rising through 59 fF moves by about 16 ps for each fF. Of the ten paths at each end, eighteen were SRAM
reads of this kind, with a ``sg13g2_buf_1`` or ``a22oi_1`` driving 30 to 150 fF, in both directions, and the clock
parts took back or added no more than 0.03 ns on any of them. The global-route estimate also counted clock nets at
the signal figures, which the capture and launch clocks cancel on these paths.

The fix is in the layout: the SDC's transition limit of 0.5 ns, which design repair meets with 20% margin, so that
no weak cell drives such a net ("Implementation flow", Constraints). The fit was taken again on run 9 with the clock nets'
own figures for the tree builder's estimate.

.. list-table:: Correlation before and after
   :header-rows: 1

   * - Item
     - Run 9 (``9d881e0``)
     - Run 14 (``d6b511a`` layout)
   * - Metal2, Metal3, Metal4, Metal5 capacitance, estimated over extracted
     - 0.990, 1.044, 0.987, 1.025
     - 1.002, 1.048, 0.994, 1.003
   * - estimate WNS (flow's record at global route)
     - +0.609 ns (+0.609 ns)
     - +0.519 ns (+0.519 ns)
   * - extracted WNS of the 200 paths, path 200
     - +0.456 ns, n/a
     - +0.595 ns, +1.363 ns
   * - slack, estimated minus extracted, mean
     - -0.002 ns
     - -0.033 ns
   * - slack difference, range
     - -0.236 to +0.262 ns
     - -0.181 to +0.159 ns
   * - paths outside 0.261 ns
     - 1 of 200
     - 0 of 200

On run 14 the ten paths at the pessimistic end are mostly codeword buffer reads and the inner engine's
``start_best`` registers, each with several stages 10 to 80 ps slower in the estimate, where the global routes
are longer than the wires. The ten at the optimistic end are reads of the deinterleaver and codeword SRAMs.
No path is nearer than 80 ps to the bound, so the result does not hang on a single path.

The check was seen to fail on a bad input, a ``setRC.tcl`` with every layer's capacitance doubled (ratios 1.97 to
2.10, 189 paths outside), and on run 10, whose layer fit had left the clock nets out (Metal3 1.059), and the
estimate step was seen to exit 1 on a missing database. The run takes one minute on four threads.

Stage margins
-------------

``flow/stage_margins.txt`` gives each stage the setup WNS it must reach, at the slow corner, for sign-off to land
at or above 0 ns. Each margin is the largest loss of WNS from that stage to sign-off's setup WNS over the routed
runs with the fitted RC, rounded up to 10 ps, and ``scripts/check_stage_margins.py --derive`` writes the file from
the runs' stage records and sign-off reports. The stage figures are those of ``build/layout/stage_slack.txt``
(placement estimates through the clock tree, global-route estimates at global route, sign-off's parasitics from
detailed route on) and the synthesis estimate in ``build/synth/wns.rpt``. Floorplan and global placement have no
margin. Their WNS (-359 and -530 ns) is set by the reset, clock-gate enable and ``scan_en`` nets, which have no
buffer tree until design repair.

Runs 6 to 9 were made before the routed stages moved to sign-off's parasitics, so they count for the stages up to
global route only::

    python3 scripts/check_stage_margins.py --derive RUN:STAGE_SLACK:SYNTH_WNS:SIGNOFF_REPORT[:LAST_STAGE] ...

.. list-table:: Loss to sign-off's setup WNS by run, and the margins (ns)
   :header-rows: 1

   * - Stage
     - 6
     - 7, 8
     - 9
     - 10
     - 10b
     - 11
     - 12
     - 13
     - 14
     - Margin
   * - synthesis
     - -2.175
     - -2.294
     - -2.277
     - -2.084
     - -2.296
     - -2.317
     - -2.256
     - -2.275
     - -2.258
     - -2.08
   * - design repair
     - -2.523
     - -2.642
     - -2.625
     - -0.517
     - -0.730
     - -0.718
     - -0.658
     - -0.677
     - -0.659
     - -0.51
   * - detailed placement
     - -2.336
     - -2.453
     - -2.436
     - -0.347
     - -0.560
     - -0.620
     - -0.560
     - -0.579
     - -0.561
     - -0.34
   * - placement repair
     - +0.066
     - -0.193
     - -0.176
     - +0.132
     - -0.081
     - -0.083
     - -0.023
     - -0.042
     - -0.024
     - +0.14
   * - clock tree
     - +0.036
     - +0.100
     - +0.117
     - +0.085
     - -0.046
     - +0.177
     - +0.218
     - +0.199
     - +0.217
     - +0.22
   * - global route
     - -0.212
     - +0.119
     - +0.153
     - +0.064
     - +0.144
     - +0.153
     - +0.055
     - +0.032
     - +0.050
     - +0.16
   * - detailed route
     -
     -
     -
     - -0.012
     - +0.054
     - -0.001
     - -0.001
     - -0.000
     - -0.001
     - +0.06
   * - ECO round
     -
     -
     -
     - -0.012
     - +0.054
     - -0.001
     - -0.001
     - -0.000
     - -0.001
     - +0.06

A negative margin allows the stage to be that far short, because the later repairs gained at least that much in
every run. Since the transition limit, design repair gives up 1.8 ns less than before (-0.19 against -2.17 ns WNS),
so its margin rose from -2.51 to -0.51 ns. Detailed route and the ECO lose nothing to sign-off now except on run
10b, whose port budgets kept the reference registers chosen at the tree (+0.054 ns), before each routed stage read
the SDC again. Sign-off figures of runs 10 to 14 come from runs of the sign-off command on each layout's own
folders, limited to its layout and timing checks.

``make stage-margins`` passes on run 14 with at least 0.25 ns to spare at every stage. The check was seen to fail
on a margin file that asks more of the clock tree than run 14 reached, on a stage record with an unreadable line,
on a missing synthesis report and, in ``--derive``, on a sign-off report without a setup figure.

Two-engine derivative
---------------------

The derivative reads release 1.0's platform unchanged, fitted RC included, since that is what a next block reads.
Its correlation was measured first with that fit, and both targets were met, so no layer was fitted again.
Its stage margins and hold margins are its own, measured on three of its runs with the released block's margins
in the flow, and then given to its flow: ``flow/e2_stage_margins.txt`` (``STAGE_MARGINS`` in ``flow/e2.mk``) and
``HOLD_SLACK_MARGIN`` and ``SRAM_HOLD_MARGIN`` in ``flow/e2_layout.mk``. The released block's files are unchanged.

.. list-table:: The derivative's measured runs (all from commit ``d48ac1d``'s files)
   :header-rows: 1

   * - Run
     - Floorplan
     - Sign-off setup / hold (ns)
   * - 21
     - the chosen floorplan (channel shares 1.25 : 5 : 1, SRAM read registers held), equal to run 20g
     - +0.708 / +0.053
   * - 21a
     - channel shares 1 : 2 : 1 and read registers left to the placer (run 20a's floorplan)
     - +0.883 / +0.051
   * - 21b
     - channel shares 1.25 : 5 : 1 and read registers left to the placer (run 20b's floorplan)
     - +0.395 / +0.048

Runs 21a and 21b are the same make targets with ``CHANNEL_SHARES`` and ``PRE_GLOBAL_PLACE_TCL`` set on the command
line. The flow's seed gave the same layout, so floorplans were varied instead. Sign-off figures of 21a and 21b come
from the sign-off command's slack check on each layout.

RC correlation
~~~~~~~~~~~~~~

On run 21 (``make DERIVATIVE=e2 BUILD=build/e2 rc-correlation``) every layer's capacitance was within 3.0% and
every path within 0.19 ns, on release 1.0's fit. Run 23, which signs off, was measured again in its make signoff.

.. list-table:: Correlation of release 1.0's fit on the derivative
   :header-rows: 1

   * - Item
     - Released block, run 14
     - Derivative, run 21
     - Derivative, run 23
   * - Metal2, Metal3, Metal4, Metal5 capacitance, estimated over extracted
     - 1.002, 1.048, 0.994, 1.003
     - 1.019, 1.030, 0.981, 0.988
     - 1.019, 1.034, 0.982, 0.991
   * - estimate WNS (flow's record at global route)
     - +0.519 ns
     - +0.749 ns
     - +0.786 ns
   * - extracted WNS of the 200 paths, path 200
     - +0.595 ns, +1.363 ns
     - +0.914 ns, +1.365 ns
     - +0.922 ns, +1.375 ns
   * - slack, estimated minus extracted, mean and range
     - -0.033 ns, -0.181 to +0.159 ns
     - -0.045 ns, -0.188 to +0.106 ns
     - -0.052 ns, -0.235 to +0.116 ns
   * - paths outside 0.261 ns
     - 0 of 200
     - 0 of 200
     - 0 of 200

The most pessimistic estimates are the outer engines' state registers (engine 1's ``alpha_g`` in run 23, 0.235 ns
below extraction, and engine 0's beta state), whose global routes are longer than their wires. Being pessimistic,
they cost no sign-off slack, but they lie 26 ps inside the bound. The fit is therefore recorded as the platform's result on a second design.

Stage margins
~~~~~~~~~~~~~

``scripts/check_stage_margins.py --derive`` over runs 21, 21a and 21b wrote ``flow/e2_stage_margins.txt``:

.. list-table:: The derivative's loss to sign-off's setup WNS by run, and its margins (ns)
   :header-rows: 1

   * - Stage
     - 21
     - 21a
     - 21b
     - Margin
     - Released margin
   * - synthesis
     - -2.990
     - -3.166
     - -2.678
     - -2.67
     - -2.08
   * - design repair
     - -1.931
     - -1.304
     - -2.390
     - -1.30
     - -0.51
   * - detailed placement
     - -1.150
     - -1.241
     - -1.665
     - -1.14
     - -0.34
   * - placement repair
     - -0.105
     - -0.490
     - -0.561
     - -0.10
     - +0.14
   * - clock tree
     - +0.365
     - -0.005
     - +0.322
     - +0.37
     - +0.22
   * - global route
     - +0.041
     - -0.026
     - +0.168
     - +0.17
     - +0.16
   * - detailed route
     - +0.000
     - -0.001
     - -0.000
     - +0.01
     - +0.06
   * - ECO round
     - -0.001
     - -0.002
     - -0.000
     - +0.00
     - +0.06

The derivative's placement ends further below its final slack than the released block's, because its placement
repair works on the ideal clock, and the tree then gains 0.3 to 0.5 ns on the bank and engine paths that the SRAM
taps bring forward. Detailed route and the ECO round time on sign-off's parasitics and lose nothing.

Hold margins
~~~~~~~~~~~~

``make endpoint-slack`` writes every endpoint's hold slack after the tree on placement estimates
(``scripts/endpoint_slack_stage.tcl``), and ``scripts/hold_loss.py`` compares it with the routed block's
extraction before the ECO round, for the endpoints within 0.3 ns of zero after the tree.

.. list-table:: Hold WNS at the fast corner after the tree and after routing, released margins in the flow (ns)
   :header-rows: 1

   * - Run
     - SRAM inputs, tree / routed
     - Other endpoints, tree / routed
     - Most lost by one endpoint, SRAM / other
   * - 21
     - 0.110 / 0.057
     - 0.050 / 0.034
     - 0.083 / 0.067
   * - 21a
     - 0.110 / 0.059
     - 0.050 / 0.012
     - 0.120 / 0.115
   * - 21b
     - 0.110 / 0.043
     - 0.051 / 0.035
     - 0.088 / 0.073

The endpoints that lose the most started well above the margin, so the margin is set from the fall of each
class's WNS instead: 0.038 ns for the registers and 0.067 ns for the SRAM inputs. The tree's margin must cover that
fall and the ECO round's own 0.02 ns, which gives a ``HOLD_SLACK_MARGIN`` of 0.06 ns and a ``SRAM_HOLD_MARGIN``
of 0.03 ns more, against the released block's 0.05 and 0.06 ns.

A first choice that left out the ECO round's margin (0.04 and 0.03 ns, run 22) was stopped at sign-off. The routed
block kept positive hold (+0.021 ns), but more endpoints ended just above zero, and the ECO round's repair pads
every endpoint that meets hold too narrowly for coupling and variation, whether or not it misses.

.. list-table:: The ECO round's hold repair by run
   :header-rows: 1

   * - Run
     - Tree margins, registers / SRAM inputs (ns)
     - Routed hold WNS, fast (ns)
     - Hold misses
     - Endpoints padded
     - Hold buffers added
     - Hold cells in all
   * - 21
     - 0.05 / 0.11
     - +0.034
     - 0
     - 214
     - 176
     - 1,016
   * - 22
     - 0.04 / 0.07
     - +0.021
     - 0
     - 464
     - 462
     - 1,332
   * - 23
     - 0.06 / 0.09
     - +0.030
     - 0
     - 319
     - 300
     - 1,193

Run 23 signs off with the derivative's own margins. It has 177 hold cells more than run 21 (about 1,200 um2), all
of them padding of endpoints that met hold, and 9 ps more hold slack at sign-off.

Compact derivative
------------------

The compact derivative reads release 1.0's platform as release 1.1's derivative does, with one layer refitted and
its own stage and hold margins: ``flow/e2_dense_rc_fit.tcl`` (``RC_FIT`` in ``flow/e2_dense.mk``),
``flow/e2_dense_stage_margins.txt``, and ``HOLD_SLACK_MARGIN`` and ``SRAM_HOLD_MARGIN`` in
``flow/e2_dense_layout.mk``.

RC correlation
~~~~~~~~~~~~~~

Release 1.0's fit was checked first on run 26, the compact derivative's first signing layout.
Metal5 failed: its estimate was 5.6% below extraction.
Run 26 routes as much Metal5 on nets over 50 um as run 23 (782,649 um against 774,502 um) on a die 13.7% smaller,
so the wires lie closer together and couple more.
Extraction reads 0.152 fF/um on Metal5 there, against 0.145 fF/um in run 23, and Metal4 moves the same way
(0.141 against 0.138 fF/um) but stays within 5%.
Only Metal5's capacitance was refitted (``make dense-rc-refit``, ``scripts/fit_rc.py --refit Metal5``), from
1.4378e-04 to 1.5226e-04 pF/um, and every other figure of the fit is release 1.0's.
The derivative's platform carries that fit and the ``setRC.tcl`` written from it in place of release 1.0's two
files, and every other file is release 1.0's.

.. list-table:: Correlation on the compact derivative
   :header-rows: 1

   * - Item
     - Run 26, release 1.0's fit
     - Run 27, Metal5 refitted
   * - Metal2, Metal3, Metal4, Metal5 capacitance, estimated over extracted
     - 1.008, 1.006, 0.971, 0.944 (fails)
     - 1.010, 1.012, 0.975, 1.001
   * - estimate WNS (flow's record at global route)
     - +0.726 ns
     - +0.823 ns
   * - extracted WNS of the 200 paths, path 200
     - +0.774 ns, +1.467 ns
     - +0.872 ns, +1.335 ns
   * - slack, estimated minus extracted, mean and range
     - -0.001 ns, -0.152 to +0.116 ns
     - -0.025 ns, -0.222 to +0.106 ns
   * - paths outside 0.261 ns
     - 0 of 200
     - 0 of 200

Stage margins
~~~~~~~~~~~~~

``scripts/check_stage_margins.py --derive`` over runs 25a, 25b and 25c, the three floorplans of the floorplan
chapter, each with release 1.1's derivative's margins and release 1.0's fit, wrote
``flow/e2_dense_stage_margins.txt``.

.. list-table:: The compact derivative's loss to sign-off's setup WNS by run, and its margins (ns)
   :header-rows: 1

   * - Stage
     - 25a
     - 25b
     - 25c
     - Margin
     - Release 1.1's derivative
   * - synthesis
     - -2.906
     - -2.878
     - -2.973
     - -2.87
     - -2.67
   * - design repair
     - -1.691
     - -1.111
     - -1.205
     - -1.11
     - -1.30
   * - detailed placement
     - -1.015
     - -1.006
     - -1.130
     - -1.00
     - -1.14
   * - placement repair
     - +0.026
     - +0.072
     - -0.023
     - +0.08
     - -0.10
   * - clock tree
     - +0.378
     - +0.037
     - +0.122
     - +0.38
     - +0.37
   * - global route
     - +0.177
     - -0.008
     - +0.049
     - +0.18
     - +0.17
   * - detailed route
     - -0.001
     - +0.001
     - -0.000
     - +0.01
     - +0.01
   * - ECO round
     - -0.001
     - -0.000
     - -0.000
     - +0.00
     - +0.00

Hold margins
~~~~~~~~~~~~

.. list-table:: Hold WNS at the fast corner after the tree and after routing, release 1.1's derivative's margins in the flow (ns)
   :header-rows: 1

   * - Run
     - SRAM inputs, tree / routed
     - Other endpoints, tree / routed
     - Most lost by one endpoint, SRAM / other
   * - 25a
     - 0.090 / 0.039
     - 0.060 / 0.037
     - 0.087 / 0.078
   * - 25b
     - 0.090 / 0.035
     - 0.062 / 0.035
     - 0.079 / 0.077
   * - 25c
     - 0.090 / 0.039
     - 0.060 / 0.046
     - 0.100 / 0.066

By the rule of release 1.1's derivative, the fall of each class's WNS (0.027 ns for the registers, 0.055 ns at the
SRAM inputs) plus the ECO round's own 0.02 ns gives a ``HOLD_SLACK_MARGIN`` of 0.05 ns and a ``SRAM_HOLD_MARGIN``
of 0.03 ns more.

.. list-table:: Hold cells by run (the tree's repair, then the ECO round)
   :header-rows: 1

   * - Run
     - Tree margins, registers / SRAM inputs (ns)
     - Routed hold WNS, fast, flow (ns)
     - Hold cells after routing
     - Hold cells in all
   * - 25c
     - 0.06 / 0.09
     - +0.039
     - 635
     - 848
   * - 26
     - 0.05 / 0.08
     - +0.030
     - 628
     - 948
   * - 27
     - 0.05 / 0.08
     - +0.022
     - 688
     - 1,127

Runs 25c and 26 share the floorplan. The smaller margin of run 26 leaves more endpoints just above zero after
routing, which the ECO round pads, so run 26 ends with 100 hold cells more. Run 27 differs from run 26 by the
Metal5 fit and the grid's keep-out, and its ECO round pads 179 endpoints more; its 1,127 hold cells compare with
1,193 in release 1.1's derivative.
