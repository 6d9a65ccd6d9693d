Run 6: the flow with wire RC fitted to extraction
=================================================

Per-layer wire resistance and capacitance were fitted to OpenRCX extraction of run 4's routed block
(``make rc-fit``, 48,920 nets), and the platform script now writes them into ``setRC.tcl``.
The flow then ran from commit ``f8bc640`` (``make final``).

.. list-table:: Fitted against the kit's figures, signal layers (ohm and fF per um)
   :header-rows: 1

   * - Layer
     - R fitted
     - R kit
     - C fitted
     - C kit
   * - Metal2
     - 0.439
     - 2.535
     - 0.134
     - 0.169
   * - Metal3
     - 0.443
     - 1.543
     - 0.155
     - 0.183
   * - Metal4
     - 0.432
     - 0.631
     - 0.134
     - 0.166
   * - Metal5
     - 0.441
     - 0.684
     - 0.147
     - 0.086

.. list-table:: Setup and hold by stage, before and after the fit (ns)
   :header-rows: 1

   * - Stage
     - Run 5 setup (kit RC)
     - Run 6 setup (fitted RC)
     - Run 6 hold slow / fast
   * - placement repair
     - +0.167
     - +0.420
     -
   * - clock tree
     - +0.221
     - +0.390
     - +0.151 / +0.100
   * - global route
     - +0.837
     - +0.142
     - +0.217 / +0.100
   * - detailed route
     - +0.371
     - +0.346
     - +0.164 / +0.078
   * - ECO round
     - +0.476
     - +0.450
     - +0.332 / +0.125

The placement estimate now reads closer to the routed result, and the global-route estimate reads pessimistic.
The stage margins were derived again from this run (the rc and margins chapter), since the estimator changed.

RC correlation on this layout (``make rc-correlation``), which the fit did not come from:

.. code-block:: text

   layer      length um   estimated   extracted   ratio
   Metal2        387207     52071.7     53036.6   0.982
   Metal3        721481    111490.5    106511.0   1.047
   Metal4        455785     60888.3     61161.6   0.996
   Metal5        567611     83637.4     81593.2   1.025
   estimated minus extracted: mean -0.230, least -0.975, most +0.294
   RC correlation FAIL: 71 paths differ by more than 0.261 ns

Capacitance holds within 5% on every layer.
The slack correlation misses: the estimate with global routes is pessimistic by up to 0.98 ns on the inner
engine's extrinsic start registers, because the global routes of those nets are far longer than the detailed wires
(over all nets 3.67 m of global route against 2.74 m routed, on run 4).
The next step is to fit against global-route length, or to estimate from placement for the slack comparison.
