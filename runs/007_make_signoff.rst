Run 7: make signoff from a clean checkout
=========================================

``make signoff`` in a fresh clone of commit ``bb93537`` with an empty build folder: synthesis, the whole layout flow
with the fitted wire RC, the sign-off command in full, then the project's own checks of the final layout.
The sign-off command gave **SIGNOFF PASS** with 29 checks passed.
The lock check was not applicable there, because the clone had no locked limits beside it; in the working checkout
the lock check passes (every run of ``make test``).
Of the project's own checks, eight passed and the RC slack correlation failed, so the block is not yet signed off.

.. image:: 007_routed.png
   :width: 640

.. code-block:: text

   PASS  gatesim      18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS scppm_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   checks: 8 passed, 1 failed (rc-correlation)

The scan inputs now have their own buffers: on the layout of the day before (commit ``d71f876``), hold repair had
buffered two of the four scan inputs and the electrical check failed on the other two
(``port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[2], scan_in[3]``).
The mutant check passes with the two new bench runs (27 of 30 over all modules, 16 of 20 in control logic).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow / typical / fast (ns)
     - +0.473 / +2.401 / +3.248
   * - hold slack, func, slow / fast (ns)
     - +0.299 / +0.090
   * - shift mode, setup slow / hold fast (ns)
     - +18.437 / +0.090
   * - clock latency / skew / port skew (ns), clock slew at typical
     - 1.889 / 0.316 / 0.078, 64 ps
   * - power at the workload (mW)
     - 44.5 (clock 9.7, SRAMs 10.1, leakage 0.015)
   * - static IR drop
     - 0.39 mV (0.03%), fed at the TopMetal1 pin shapes
   * - die
     - 2,372.64 x 1,787.94 um
   * - cells placed / cell area (um2) / utilisation at the end
     - 47,748 / 920,737 / 58.3%
   * - synthesised cells / registers
     - 37,086 / 8,738
   * - coverage, lines / branches
     - 98.5% / 96.7%
   * - mutants caught, all / control
     - 90% / 80%

.. list-table:: The project's own checks
   :header-rows: 1

   * - Check
     - Result
   * - unit benches (decoder, slot tracker with the six-cycle loop assertion, datapath)
     - 14 passed
   * - scan shift of the routed netlist
     - four chains of 2,181 to 2,182 flops, pattern back after exactly each length
   * - four-state reset check of the routed netlist
     - no control or data output unknown after reset
   * - equivalence of the routed netlist with the RTL
     - proved (functional mode)
   * - clock report
     - clk_core registers 1.665 to 1.966 ns at the slow corner; SRAM clock pins 0.46 to 0.55 ns ahead of their
       registers; clk_ctrl 1.887 ns
   * - floorplan check
     - passed
   * - stage margins
     - passed, 0.200 ns or more to spare at every stage
   * - RC correlation
     - capacitance within 5% on every layer (Metal3 +4.9%); slack FAIL, 60 of 200 paths outside 0.261 ns, estimate
       minus extraction from -0.902 to +0.277 ns, with the estimate from a global route of the script's own

.. list-table:: Run 7 by stage, flow analysis
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS slow / fast (ns)
     - Cells
     - Delay cells / hold cells
   * - placement repair
     - +0.280
     -
     - 44,964
     -
   * - clock tree
     - +0.573
     - +0.164 / +0.100
     - 46,206
     - 572 / 897
   * - global route
     - +0.592
     - +0.202 / +0.100
     - 46,450
     - 572 / 1,005
   * - detailed route
     - +0.526
     - +0.167 / +0.081
     - 46,450
     - 572 / 1,005
   * - ECO round
     - +0.527
     - +0.267 / +0.118
     - 47,748
     - 574 / 2,303

The three mutants of the full draw that no run catches were read and found unable to show at any port (a register
loaded in the cycle that enables its reader, a bit that only the sign of a difference uses, and a flag reloaded on
every edge); the verification chapter gives the reasoning, which no proof has backed.
The kit's extra DRC rules and the density rules were not run.

The slack correlation was then changed to take the flow's own global-route database and estimate, the one that the
global-route stage repairs on and whose WNS (+0.592 ns) the stage record holds, in place of a global route that the
script ran again (commit ``18ec969``).
On run 7's layout it gives an estimate minus extraction of -0.272 to +0.252 ns (mean -0.004 ns), and 2 of the 200
paths miss the 0.261 ns bound, both from ``u_decoder.g_engine[0].u_outer.parity_q`` to the outer engine's
``total`` registers, where the global routes of Metal2 and Metal3 are 19% longer than the detailed wires.

A placement check added to the landing checks afterwards (``make check-placement``) found that the cells that the
scan stitch adds (scan input and output buffers, the lockup latch and its tie) were off the supply nets until a
later stage connected them; run 7's placed DEF fails it on those 20 pins, and the stitch now connects them.
