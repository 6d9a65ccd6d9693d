Run 5: full sign-off of the frozen RTL
======================================

The flow from commit ``f191d66`` (``make final``, about nine minutes), then the sign-off command in full with
``--record`` (about eighteen minutes), in both modes at the slow, typical and fast corners.
Its verdict was SIGNOFF FAIL with 28 checks passed; the one failure is the mutant check.

.. image:: 005_routed.png
   :width: 640

.. code-block:: text

   PASS  bench        11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      14 of 14 items passed
   PASS  rtl          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow / typical / fast (ns)
     - +0.460 / +2.190 / +3.138
   * - hold slack, func, slow / typical / fast (ns)
     - +0.351 / +0.205 / +0.108
   * - setup and hold slack, shift, slow (ns)
     - +18.280 / +0.351
   * - clock latency / skew / port skew (ns)
     - 2.185 / 0.297 / 0.065
   * - clock slew at typical (ps)
     - 57.3
   * - power at the workload (mW)
     - 45.1 (clock 10.2, SRAMs 10.1, leakage 0.015)
   * - static IR drop
     - 0.46 mV (0.04%), fed at the TopMetal1 pin shapes
   * - cells placed / cell area (um2)
     - 48,315 / 928,184
   * - synthesised cells / registers
     - 37,086 / 8,738
   * - utilisation at the end (cells and SRAMs over the core)
     - 58.5%
   * - wire length (um), by layer Metal2 / 3 / 4 / 5
     - 2,756,163: 687,920 / 940,136 / 512,660 / 615,447
   * - coverage, lines / branches
     - 98.5% / 96.7%
   * - mutants caught, all / control
     - 73.3% / 80.0%
   * - decode_cycles (workload), engines
     - 91,458, 1

.. list-table:: Run 5 by stage, flow analysis
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS slow / fast (ns)
     - Cells
     - Delay cells / hold cells
   * - placement repair
     - +0.167
     -
     - 45,159
     -
   * - clock tree
     - +0.221
     - +0.135 / +0.100
     - 46,451
     - 532 / 828
   * - global route
     - +0.837
     - +0.229 / +0.100
     - 46,931
     - 532 / 1,015
   * - detailed route
     - +0.371
     - +0.098 / +0.040
     - 46,931
     - 532 / 1,015
   * - ECO round
     - +0.476
     - +0.336 / +0.119
     - 48,315
     - 567 / 2,307

.. list-table:: Placed cells by kind (review R9), from the final DEF, fill aside
   :header-rows: 1

   * - Kind
     - Cells
   * - logic from synthesis
     - 26,913
   * - registers (scan flops)
     - 8,726
   * - repair buffers (reset, clock-gate enable and scan_en trees, loads, slews, setup)
     - 7,280
   * - hold cells (567 of them delay cells)
     - 2,307
   * - clock tree buffers and the ten SRAM clock taps
     - 1,638
   * - tie cells (registers without a reset, SRAM inputs tied off)
     - 1,451
   * - SRAMs
     - 10

The eight surviving mutants of the full draw, all of which wait for better tests, are listed in
``signoff/pending``.
The kit's extra DRC rules were not run (``[decks] extra_rules = false``, as at a release of a block over 10,000
cells), and density was not checked.
The own checks of this layout passed: the scan shift simulation of the routed netlist (four chains of 2,181 to
2,182 flops), the four-state reset check of that netlist, its equivalence with the RTL, and the clock report
(SRAM clock pins 0.49 to 0.54 ns ahead of their registers at the slow corner).
RTL freeze was declared on this RTL.
