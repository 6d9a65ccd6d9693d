Runs 3 and 4: the first sign-off runs
=====================================

The sign-off command ran in full on run 3's layout (commit ``5a16499``), about eleven minutes, and gave
SIGNOFF FAIL with 17 checks passed.
DRC, LVS, routing, antenna, placement, macros, grid, slack (36 items), clocks, sdc, constrained, exceptions,
corners, size and goals passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   FAIL  electrical   13 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 15 pins over; worst u_cw_buffer.u_cb3.u_macro/A_DOUT[47]
           95.59 fF (at most 64)
   ERROR equiv        error run: ... Cannot add cell `\sram_clock_tap_0' because a signal with the same name
           was already created

Two faults were in the flow.
The SRAM clock tap buffers and their nets had the same names, which the netlist reader of the sign-off command
refuses, so every check that reads the final netlist stopped (rtl, equiv, structure, crossings, power, ir,
gatesim); the nets were renamed.
The SRAM read-data pins were loaded past their 64 fF limit at maximum RC, because repair held loads to the limit
at nominal RC; repair now keeps loads 25% and slews 20% inside their limits, and the ECO round repairs them first.
The bench failed two runs (a write accepted while the core was in reset, and assertions that fired before the
power-on reset had acted); both were fixed in commit ``f191d66``.

Run 4 repeated the flow from commit ``3176b88`` with both fixes, and the layout and logic groups of the sign-off
command ran on it (``--only structure,crossings,equiv,rtl,power,ir,parasitics,electrical,slack,clocks``).

.. image:: 004_routed.png
   :width: 640

.. list-table::
   :header-rows: 1

   * - Check
     - Run 3
     - Run 4
   * - electrical
     - 13 of 19
     - 19 of 19
   * - parasitics
     - 0 of 3 (tap nets)
     - 3 of 3
   * - rtl, equiv, crossings
     - error (netlist)
     - pass
   * - power
     - error
     - 45.1 mW at the workload
   * - ir
     - error
     - 0.47 mV (0.04%), fed at the 31 TopMetal1 pin shapes of each rail
   * - structure
     - error
     - 6 of 7: eight unread address and data bits, since listed with their reason
   * - setup / hold slack (sign-off)
     - +0.338 / +0.098 ns
     - +0.418 / +0.099 ns

.. list-table:: Run 4 by stage, flow analysis
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS slow / fast (ns)
     - Cells
     - Cell area (um2)
   * - placement repair
     - +0.104
     -
     - 45,009
     - 888,584
   * - clock tree
     - +0.388
     - +0.161 / +0.100
     - 46,235
     - 913,699
   * - global route
     - +0.484
     - +0.181 / +0.100
     - 46,758
     - 916,907
   * - detailed route
     - +0.249
     - +0.104 / +0.036
     - 46,758
     - 916,907
   * - ECO round
     - +0.469
     - +0.313 / +0.116
     - 48,154
     - 928,198

Not run on run 4: bench, gatesim, coverage, mutants, DRC and LVS decks (they passed on run 3's layout of the same
floorplan), record.
