Clocking, resets and timing
===========================

The block has two clocks from the chip and no asynchronous clock.
``clk_core`` runs at 115 MHz (8.695 ns), the time tagger's word rate, and clocks every unit except ``axil_regs``.
``clk_ctrl`` runs at 57.5 MHz (17.39 ns).
It is ``clk_core`` divided by two in the chip, with its rising edges aligned with every second rising edge of
``clk_core`` at the ports, and it clocks only ``axil_regs``.

Paths between the two clocks are timed as synchronous and have no synchronizer.
A path from ``clk_ctrl`` is captured at the next ``clk_core`` edge, and a path from ``clk_core`` is captured at the
next ``clk_ctrl`` edge, which can be one core period away.
Every path between the clocks therefore has one core period (8.695 ns) for setup and a zero-cycle hold check.
``clk_ctrl`` has a short tree of its own, delayed at its root by clock buffers until its mean arrival is no
longer earlier than that of the ``clk_core`` registers on paths between the clocks, because any skew between the
two trees counts in full in these hold checks.

Clock gates are sg13g2_slgcp_1 cells behind ``clock_gate``, with ``scan_en`` on the test enable.
A gate sits higher in the tree than the registers it feeds, so its enable gets the period less the insertion delay
from the gate to those registers.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Settings
     - Use
   * - ``func``
     - ``clk_core`` 8.695 ns, ``clk_ctrl`` 17.39 ns
     - ``scan_en`` = 0, ``scan_mode`` = 0
     - operation
   * - ``shift``
     - both clock ports 40 ns (25 MHz), rising edges aligned
     - ``scan_en`` = 1, ``scan_mode`` = 1, both resets released
     - scan shift on four chains of equal length

In ``shift`` the ``clk_ctrl`` registers share one chain with core registers, behind a lockup latch, so that skew
between the two trees cannot cause a hold failure at the crossing.
``scan_mode`` selects each port reset directly instead of its synchronizer.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Minimum length
     - Internal reset
   * - ``rst_core_n``
     - ``clk_core``
     - 4 ``clk_core`` cycles
     - at least 3 cycles, asserted and released on ``clk_core`` edges
   * - ``rst_ctrl_n``
     - ``clk_ctrl``
     - 4 ``clk_ctrl`` cycles
     - at least 3 cycles, asserted and released on ``clk_ctrl`` edges

Each port is active low, may change at any time relative to its clock, and passes through a two-register
``reset_sync`` of its own clock.
Both the assertion and the release follow the clock, so a register of one domain sees the other domain's reset
change only on a clock edge, and both clocks must run while either reset is asserted.
The control domain's internal reset repeats the port's value two cycles later.
In the core the two synchronizer registers give the reset request, and two more registers delay the internal
reset behind it, so the core's internal reset follows the port four cycles later.
Because the port is asynchronous, the first edge that samples it low may be lost to the synchronizer's setup window,
so a port pulse of 4 cycles gives at least 3 cycles of internal reset.

Three cycles are what the core needs.
The deepest pipeline that is cleared by shifting rather than by a reset on every stage is the codeword buffer read
(CB_READ_LATENCY, 3 cycles), and every unit must be idle after 3 cycles of internal reset.
The core's reset request is ``core_ready``, which ``axil_regs`` samples on ``clk_ctrl`` edges, every second core
edge.
A transfer is offered on one ``clk_ctrl`` edge and accepted on the next, two core cycles later, so the request must
lead the internal reset by two core cycles for no transfer to be accepted once the core is in reset.
The two delay registers give that lead, and a write accepted just before the request is cleared by the reset that
follows.
A read whose ``axil_arready`` rises at the edge of the request is sampled at the core edge that follows, the last
before the reset, and ``reg_rd_data`` keeps that value through the reset, so the read returns it.
The control domain clears all its handshake state in one cycle, and the same 4-cycle rule is kept for its port so
that both resets have one rule.

.. list-table::
   :header-rows: 1

   * - Reset
     - Returns to reset values
     - Continues
   * - core alone
     - every ``clk_core`` register: slot tracker (to search), deinterleaver, codeword buffer control, decoder,
       frame reassembler, the settings in ``core_regs`` and every counter
     - AXI4-Lite, with reads and writes held (``axil_arready``, ``axil_awready`` and ``axil_wready`` low) until
       ``core_ready`` rises
   * - control alone
     - ``axil_regs`` and the AXI4-Lite handshakes
     - the whole core, its settings and counters, and the frame stream
   * - both
     - everything above
     -

The settings live in ``core_regs`` on ``clk_core``.
Only the core reset clears them and only an AXI4-Lite write changes them, so a control reset alone cannot load
defaults into the core.
Every event and busy counter counts on ``clk_core`` inside its unit, and ``axil_regs`` reads it, so no core event
can fall between two ``clk_ctrl`` edges unseen.
The resulting behaviour at the ports is specified in the interface chapter.

SRAM clock and timing
---------------------

The figures below are read from the kit's Liberty for RM_IHPSG13_1P_512x64_c2_bm_bist at the slow (1.08 V,
125 C), typical (1.20 V, 25 C) and fast (1.32 V, -55 C) corners, at a clock slew of 0.107 ns, the worse of rise
and fall, a data slew of 0.107 ns for setup and 0.029 ns for hold, and a 10 fF load on A_DOUT.
The kit has no SRAM model at -40 C, so the fast corner pairs the cells' -40 C library with the SRAM's -55 C model.

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup, slow
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - A_DIN, A_BM
     - -0.77
     - 1.06
     - 0.64
     - 0.41
   * - A_ADDR
     - -0.60
     - 0.92
     - 0.57
     - 0.38
   * - A_MEN, A_WEN
     - 0.45
     - 0.45
     - 0.30
     - 0.22
   * - A_REN
     - 0.12
     - 0.48
     - 0.32
     - 0.23

All values are in ns.
Clock to A_DOUT is 6.48 ns slow, 3.87 ns typical and 2.37 ns fast.
Clock to A_DOUT rises by 0.13 ns and A_DIN hold by 0.14 ns as the clock slew grows from 0.1 to 0.6 ns, so the
slew at A_CLK is kept at 0.2 ns or less.

The SRAM clock pins are driven from the ungated ``clk_core`` tree (A_MEN is the enable) and are tapped so that
their edge arrives 0.75 ns at the slow corner ahead of the registers that face them.
At the fast corner that lead shrinks with the buffer delay, to 0.22 to 0.35 ns in run 14.
The lead helps both checks that limit the macro.
An extrinsic bank's or the deinterleaver's A_DOUT goes straight into a register placed at the macro.
A codeword buffer's A_DOUT goes through the lane select into its symbol register: each symbol bit takes one of
four A_DOUT bits 180 um apart along the 784 um pin edge, through two gate levels and the repeaters that repair
puts on their wires, with the gates and the register held near those pins during placement (chapter "Floorplan",
Placement holds).

.. list-table::
   :header-rows: 1

   * - A_DOUT setup at the slow corner
     - Direct capture (ns)
     - Lane select (ns)
   * - period
     - 8.695
     - 8.695
   * - clock to A_DOUT
     - 6.48
     - 6.48
   * - late derate, 5%
     - 0.32
     - 0.32
   * - wires and gates to the capture register (the lane select: run 38's worst, extracted)
     - 0.03
     - 0.89
   * - setup of sg13g2_sdfrbpq_1
     - 0.34
     - 0.34
   * - setup uncertainty
     - 0.26
     - 0.26
   * - margin with the SRAM clock on time
     - 1.26
     - 0.40
   * - margin with the SRAM clock 0.75 ns early, less derate
     - 1.97
     - 1.11

In run 38's released block the worst lane-select path runs from ``u_cw_buffer.u_cb1.u_macro/A_DOUT[23]`` through two
repeaters, an ``a22oi_1``, a repeater and a ``nand2_1`` (0.89 ns from A_DOUT to D) and keeps 1.16 ns at the slow
corner on the flow's final extraction, against 1.73 ns for the banks and 1.54 ns for the deinterleaver.

Every SRAM input comes from a register near the macro.
The input setup is small or negative, but the hold is large, so A_DIN, A_BM and A_ADDR are hold-critical.

.. list-table::
   :header-rows: 1

   * - A_DIN hold
     - Slow
     - Fast
   * - SRAM hold
     - 1.06
     - 0.41
   * - hold uncertainty
     - 0.05
     - 0.05
   * - SRAM clock lead (slow: the taps' target; fast: the smallest in run 14)
     - -0.75
     - -0.22
   * - launch clock to Q, minimum, early derate 0.95
     - -0.18
     - -0.10
   * - wire (estimate)
     - -0.02
     - -0.01
   * - delay to add
     - 0.16
     - 0.13

By the same sums A_ADDR needs 0.02 ns slow and 0.10 ns fast, and the control pins need none.
One sg13g2_dlygate4sd3_1 (0.58 to 0.61 ns slow, 0.27 to 0.28 ns fast) covers both corners on any of these bits.
Without the clock lead each A_DIN and A_BM bit would need two delay cells.
The released block's hold repair placed 1,079 hold cells, 383 of them delay cells (run 18).
The added delay leaves more than 6 ns of setup slack on these paths.

Port budgets
------------

The port delays of the requirements are counted from the mean clock arrival at the block's registers, so the
tree's insertion delay is not charged to the ports.
Each port register must sit close to that mean, since its own offset from it adds to the port path.
The budgets below are at the slow corner, for a sg13g2_sdfrbpq_1 port register (setup 0.34 ns, clock to Q
0.39 ns), and include the 0.26 ns setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Left inside the block
   * - ``tag_time``, ``tag_valid`` in
     - ``clk_core``
     - 3.9 ns
     - 4.20 ns, port to register
   * - ``frm_tready`` in
     - ``clk_core``
     - 3.5 ns
     - 4.60 ns, port to register
   * - ``frm_tdata``, ``frm_tuser``, ``frm_tlast``, ``frm_tvalid`` out
     - ``clk_core``
     - 3.5 ns
     - 4.55 ns, register to port
   * - ``axil_`` in
     - ``clk_ctrl``
     - 8.7 ns
     - 8.09 ns, port to register
   * - ``axil_`` out
     - ``clk_ctrl``
     - 8.7 ns
     - 8.04 ns, register to port

Every minimum external delay is 0, so an input register whose clock arrives later than the mean by more than its
port path needs a hold delay cell.
The AXI4-Lite ports are timed against ``clk_ctrl``, the clock that they belong to at the block's boundary.

Loop timing
-----------

Two feedback loops set hard limits that pipelining cannot relax.

The slot tracker's loop must take at most six ``clk_core`` cycles from the cycle in which a tag is in the input
register to the cycle in which the slot phase that the tag corrected bins later tags.

The state-metric recursions of the inner and the outer decoder must each complete in one ``clk_core`` cycle.
They are register-to-register loops with no multicycle path and no retiming across them.
At the slow corner a loop has 8.695 - 0.26 - 0.39 - 0.34 = 7.70 ns of logic and wire, or about 7.3 ns after the
5% derate.
The first synthesis and placement run reports the worst path of each loop.
