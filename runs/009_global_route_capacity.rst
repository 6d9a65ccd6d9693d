Run 9: global-route capacity and the RC slack correlation
=========================================================

Run 8 left one item open: 2 of the 200 worst setup paths read more than 3% of the period (0.261 ns) apart between
the flow's estimate at global route and extraction, both from ``u_decoder.g_engine[0].u_outer.parity_q`` to the
outer engine's ``total`` registers (estimate minus extraction -0.272 and -0.266 ns).
Their global routes were 19% longer than the detailed wires, almost all on Metal2 and Metal3, partly from detours
around the capacity that the flow cut from those layers (0.35).
The cut on Metal2 and Metal3 went to 0.25 (commit ``9d881e0``), which still routes with no violation, and
``make signoff`` ran again in a fresh clone.

.. image:: 009_routed.png
   :width: 640

.. code-block:: text

   SIGNOFF PASS scppm_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
     estimated minus extracted: mean -0.002, least -0.236, most +0.262
    extracted  estimated  difference  endpoint
        0.661      0.923      +0.262  u_cw_buffer.g_half[0].lower_symbol[10]$_DFF_PP0_/D
   RC correlation FAIL: 1 paths differ by more than 0.261 ns
   checks: 7 passed, 1 failed (rc-correlation)

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 8 (0.35)
     - Run 9 (0.25)
   * - paths outside 0.261 ns
     - 2 of 200
     - 1 of 200
   * - estimate minus extraction, range (ns)
     - -0.272 to +0.252
     - -0.236 to +0.262
   * - setup WNS at global route / detailed route / ECO, flow (ns)
     - +0.592 / +0.526 / +0.527
     - +0.609 / +0.560 / +0.560
   * - sign-off setup / hold (ns)
     - +0.473 / +0.090
     - +0.456 / +0.095
   * - router violations after detailed route
     - 0
     - 0

The outer engine's paths now agree, and the one path left is a codeword buffer read, where the estimate reads
0.262 ns optimistic, 1 ps past the bound.
This was the third attempt at the item, after a global route run again by the check and the flow's own global
route; it stays listed with this figure.

.. list-table:: Sign-off figures of run 9
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow / typical / fast (ns)
     - +0.456 / +2.228 / +3.132
   * - hold slack, func, slow / fast (ns); shift setup / hold (ns)
     - +0.316 / +0.095; +18.432 / +0.095
   * - clock latency / skew / port skew (ns), clock slew at typical
     - 1.889 / 0.291 / 0.072, 65 ps
   * - power at the workload (mW), IR drop
     - 44.5 (clock 9.7, SRAMs 10.1); 0.38 mV (0.03%)
   * - cells placed / cell area (um2) / utilisation at the end
     - 47,743 / 920,686 / 58.3%
   * - coverage lines / branches; mutants all / control
     - 98.5% / 96.7%; 90% / 80%
