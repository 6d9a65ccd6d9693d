Wire RC and stage margins
=========================

Before routing, the flow times the block with wire resistance and capacitance estimated from placement and from
global routes. Those estimates use the per-layer figures in the platform's ``setRC.tcl``, which
``platform/make_platform.tcl`` writes from ``platform/rc_fit.tcl``, a fit to OpenRCX extraction of this block.
Where the fit has no figure for a layer or via, the kit's own figures stand, and the first line of ``setRC.tcl``
names the source of each. Every stage from synthesis through detailed route is then held to a setup margin of its
own, so that losses further down the flow are covered early.

Wire RC fit
-----------

``make rc-fit`` extracts the routed block with OpenRCX in a fresh OpenROAD session, with the platform's
``rcx_patterns.rules`` at nominal, as at sign-off but with one segment a wire shape
(``extract_parasitics -max_res 0``). For each routed signal and clock net it records the centre-line length and the
via count on each layer, and the extracted capacitance (ground and coupling) of each segment by the segment's
layer. ``scripts/fit_rc.py`` then fits:

* capacitance per um for each layer, as the least-squares slope of each net's capacitance on that layer against its
  length there, weighted by the inverse of that length, which is the ratio of the layer's sums;
* resistance per um for each layer and per cut for each via, by least squares of each net's total extracted
  resistance against its lengths and via counts.

A least-squares fit of the nets' total capacitance alone put Metal3 8% high and Metal4 5% low, because most nets
use both, so capacitance is fitted layer by layer.
The committed fit comes from the routed block of commit ``3176b88`` after its ECO round (``layout/final.def``,
48,920 routed nets). The flow files of that run are unchanged up to ``07dbdfb``.

.. list-table:: Fitted figures against the kit's
   :header-rows: 1

   * - Layer
     - Routed length (um)
     - Resistance, fit (ohm/um)
     - Resistance, kit (ohm/um)
     - Capacitance, fit (fF/um)
     - Capacitance, kit (fF/um)
   * - Metal2
     - 684,778
     - 0.439
     - 2.535
     - 0.134
     - 0.169
   * - Metal3
     - 928,567
     - 0.443
     - 1.543
     - 0.155
     - 0.183
   * - Metal4
     - 502,867
     - 0.432
     - 0.631
     - 0.134
     - 0.166
   * - Metal5
     - 619,776
     - 0.441
     - 0.684
     - 0.147
     - 0.086

Via1 to Via4 fit at 20.0 to 20.1 ohm a cut, against the kit's 2 ohm, and match the technology LEF's 20 ohm.
No signal wire runs on Metal1 and no signal via reaches TopVia1, so those keep the kit's figures.
On a single net over 50 um the fitted capacitance is off by 20% rms, because coupling varies with the neighbours,
and the resistance by 2.4 ohm rms.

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
  ``estimate_parasitics -global_routing`` on the global routes stored there and on ``setRC.tcl``. Each path's slack
  must be within 0.261 ns (3% of the 8.695 ns period).

The global-route estimate is the one compared because it is the last estimate that the flow relies on before
detailed routing. The global-route stage repairs timing on it, and its stage margin is measured on it. The check
also requires the worst slack of that estimate to equal the flow's own record for ``5_1_grt`` in
``stage_slack.txt``, so that a change of database, wire RC or estimator is seen. Extraction runs in OpenROAD with
OpenRCX on the DEF, and the estimate runs in the layout engine (``tools/rc.mk``, ``tools/rc_estimate.tcl``), because
OpenROAD cannot read that database. The SDC is read after the parasitics on both sides, as at sign-off, because
the port budgets take their reference pins from the clock arrivals. The flow's own ``5_1_grt.sdc`` gives the same
figures.

An earlier form of the check routed the block globally again in OpenROAD and estimated from those routes.
It read 0.16 ns pessimistic on average, and 60 of the 200 paths missed, while the flow's own estimate read
+0.592 ns against +0.526 ns after detailed routing.

.. list-table:: Correlation on run 7 (commit ``bb93537``), fitted figures
   :header-rows: 1

   * - Item
     - Result
   * - Metal2 capacitance, estimated over extracted
     - 0.995
   * - Metal3
     - 1.049
   * - Metal4
     - 0.984
   * - Metal5
     - 1.032
   * - Estimate WNS (flow's record at global route)
     - +0.592 ns (+0.592 ns)
   * - Extracted WNS of the 200 paths
     - +0.623 ns
   * - Slack, estimated minus extracted, mean
     - -0.004 ns
   * - Slack difference, range
     - -0.272 to +0.252 ns
   * - Paths outside 0.261 ns
     - 2 of 200

The capacitance check passes and the slack check fails on two paths, both from
``u_decoder.g_engine[0].u_outer.parity_q`` (to ``total[97]``, -0.272 ns, and ``total[54]``, -0.266 ns).
The next two paths are 5 and 6 ps inside the limit. The cells of both routes to ``total[97]`` have the same masters in both
databases, and no ECO cell lies on them. The estimate takes a different worst route between the same points
than extraction does, through ``remap9554`` (a ``sg13g2_nand4_1``). On that route the extracted slack is +1.172 ns
against +0.806 ns estimated. Its 29 nets have 3,211 um of global route against 2,699 um of detailed wire (19% more),
almost all on Metal2 and Metal3. The short nets are counted at one or two 14.4 um gcells where the detailed wire is
5 to 15 um, and the longer ones take detours (``net4411`` 310 um against 250 um, ``net8389`` 187 um against
145 um, ``net8498`` 130 um against 90 um). The clock tree adds 0.10 ns of estimated launch latency, of which the
capture side takes back 0.08 ns.

The check was seen to fail on a bad input, a ``setRC.tcl`` with every layer's capacitance doubled (ratios 1.97 to
2.10, estimate WNS -2.901 ns against the recorded +0.592 ns, 189 paths outside), and the estimate step was seen
to exit 1 on a missing database. The run takes one minute on four threads.

Note that the capacitance check on the layout that the fit came from shows only that the fit is applied as
intended. On later layouts it is a real check.

Stage margins
-------------

``flow/stage_margins.txt`` gives each stage the setup WNS it must reach, at the slow corner, for detailed route to
land at or above 0 ns. Each margin is the largest loss of WNS from that stage to detailed route over the two
routed runs, rounded up to 10 ps, and ``scripts/check_stage_margins.py --derive`` writes the file from the runs'
stage records. The stage figures are those of ``build/layout/stage_slack.txt`` (placement estimates through
the clock tree, global-route estimates at global route, the flow's extraction at detailed route) and the
synthesis estimate in ``build/synth/wns.rpt``.
Floorplan and global placement have no margin. Their WNS (-359 and -633 ns) is set by the reset, clock-gate
enable and ``scan_en`` nets, which have no buffer tree until design repair, so the first stage held to a margin
after synthesis is design repair.

.. list-table:: Setup WNS by stage and the derived margins (ns)
   :header-rows: 1

   * - Stage
     - ``d01c216``
     - ``3176b88``
     - Worst loss to detailed route
     - Margin
   * - synthesis
     - -1.883
     - -1.883
     - -2.132
     - -2.13
   * - design repair (``3_4_place_resized``)
     - -2.152
     - -2.152
     - -2.401
     - -2.40
   * - detailed placement (``3_5_place_dp``)
     - -2.229
     - -2.243
     - -2.492
     - -2.49
   * - placement repair (``3_6_place_repair_timing``)
     - +0.148
     - +0.104
     - -0.145
     - -0.14
   * - clock tree (``4_1_cts``)
     - +0.122
     - +0.388
     - +0.139
     - +0.14
   * - global route (``5_1_grt``)
     - +0.747
     - +0.484
     - +0.306
     - +0.31
   * - detailed route (``5_2_route``)
     - +0.441
     - +0.249
     - 0
     - 0.00

A negative margin allows the stage to be that far short, because the later repairs gained that much in both runs.
The detailed-route margin is 0 ns at the flow's nominal extraction. The further loss to sign-off, which takes
the slow corner at maximum RC, is covered by the ECO round's own margin (``ECO_SETUP_MARGIN``), not by this one.
``make stage-margins`` passes on ``3176b88`` with at least 0.17 ns to spare at every stage. Run ``d01c216`` misses
the clock-tree margin by 18 ps, which shows that the margins take the worse of the two runs at every stage.
The check was also seen to fail on a stage record with an unreadable line and on a missing synthesis report.

The margins above were measured with the kit's wire figures, and the estimator changed when ``setRC.tcl`` took the
fit, so ``flow/stage_margins.txt`` now holds margins derived again from the first run with the fitted figures
(run 6 in ``runs/``, commit ``f8bc640``)::

    python3 scripts/check_stage_margins.py --derive f8bc640:build/layout/stage_slack.txt:build/synth/wns.rpt

.. list-table:: Setup WNS of run 6 and the margins now in force (ns)
   :header-rows: 1

   * - Stage
     - Run 6
     - Margin
   * - synthesis
     - -1.821
     - -2.16
   * - design repair
     - -2.169
     - -2.51
   * - detailed placement
     - -1.982
     - -2.32
   * - placement repair
     - +0.420
     - +0.08
   * - clock tree
     - +0.390
     - +0.05
   * - global route
     - +0.142
     - -0.20
   * - detailed route
     - +0.346
     - 0.00

With the fitted figures the global-route estimate reads pessimistic (the global routes are longer than the detailed
wire), so detailed route gained 0.20 ns over it and the global-route margin is negative.
These margins rest on one run; each later run with the same figures should be added to the derivation.

A third attempt lowered the global-route capacity cut on Metal2 and Metal3 from 0.35 to 0.25, since the missing
paths' global routes had detoured on those layers (run 9 in ``runs/``, commit ``9d881e0``).
The outer engine's paths then agree, and 1 of the 200 paths stays outside the bound, a codeword buffer read whose
estimate reads 0.262 ns optimistic against the 0.261 ns allowed; capacitance stays within 5% on every layer
(Metal2 0.990, Metal3 1.044, Metal4 0.987, Metal5 1.025).

