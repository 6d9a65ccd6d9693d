Scan
====

Every register of the block is a scan flop on one of four chains of equal length. The chains are stitched in the
layout, so the RTL only declares the ports (``scan_en``, ``scan_mode``, ``scan_in[3:0]`` and ``scan_out[3:0]``,
which it ties low). The SRAMs are not on the chains.

Chains
------

After the floorplan, ``flow/scan_swap.tcl`` replaces each flip-flop with its scan twin under the same name and
puts its scan enable (SCE) on ``scan_en``. After the first global placement, ``flow/scan_stitch.tcl`` (sourced by
``flow/post_global_place.tcl``) stitches the chains, and the design repair that follows buffers the new nets.

The stitching script finds the scan flops and their clocks by query. A register's clock is traced back through
buffers and clock gates to its port, so registers behind a gate of ``clk_core`` count as ``clk_core`` registers.
The registers are ordered along a Hilbert curve laid over the core, which starts at the north-west corner, near the
scan pins, and ends at the north-east corner. The ``clk_core`` order is cut into four parts of equal length, and
each part is one chain, so each chain covers a compact region and each step goes to a near neighbour. The
``clk_ctrl`` registers, ordered along the same curve, head the chain whose ``clk_core`` part starts nearest to them,
and a lockup latch joins the two parts. That chain takes as many fewer ``clk_core`` registers as it has
``clk_ctrl`` registers, so the four chains differ in length by one register at most. A windowed 2-opt pass
then reverses every stretch of up to 20 registers whose reversal shortens the chain, which takes about 12% off the
wire of the curve order. It keeps the ends of each chain in place.

.. list-table:: Chains on the present RTL, after global placement
   :header-rows: 1

   * - Chain
     - Registers
     - ``clk_ctrl`` registers
     - Lockup latch
     - Estimated scan wire (mm)
   * - 0
     - 4,256
     - 85 (the head of the chain)
     - ``scan_lockup_0``
     - 68.9
   * - 1
     - 4,256
     - 0
     -
     - 68.9
   * - 2
     - 4,256
     - 0
     -
     - 70.3
   * - 3
     - 4,255
     - 0
     -
     - 73.3

The wire is the sum of the Manhattan distances between consecutive registers, about 16.5 um a step. The wires
between the scan pins and the chain ends come on top, 14.5 mm in all. Chain 0 starts beside the pins, and the
longest are the 3.2 mm to the ends of chains 2 and 3, which cover the south and east of the core. The design
repair buffers them. At the end of placement the chains have added 188 cells and 1,255 um2, and setup at the slow
corner still meets (+0.071 ns, against +0.027 ns without them).

Each chain starts at ``scan_in[k]``, the scan input (SCD) of its first register. Each register's output feeds the
next register's SCD, and the last register drives ``scan_out[k]`` through ``scan_out_buffer_k``, in place of the
tie cell that held the port low. Because ``scan_out`` is also seen in functional operation, each chain ends on a
register with a reset: where the register at the end of the curve has none, the nearest one with a reset is moved
to the end. ``scan_out`` is then known after reset, as the reset check below confirms.

The stitching script writes one line a chain to ``scan_chains.txt`` in the reports folder, and the order of every
chain, one register a line with the lockup latch marked, to ``scan_order.txt`` in the results folder. The shift
simulation reads the second file.

Lockup latch
------------

The lockup latch is an sg13g2_dllrq_1 whose RESET_B is tied high by its own sg13g2_tiehi
(``scan_lockup_0_tie``). Its GATE_N takes the clock of the last ``clk_ctrl`` register, its D that register's
output, and its Q feeds the first ``clk_core`` register of the chain. The latch is transparent while ``clk_ctrl`` is
low. The bit launched at a rising edge of ``clk_ctrl`` therefore passes the latch half a period later and is held
there over the next rising edge, so a ``clk_core`` register that is clocked later than ``clk_ctrl`` still takes
the bit of the previous shift. The latch adds no shift cycle, so the chain length counts registers only.

The latch is the block's only latch, and the sign-off configuration must allow it by name.

Reset synchronisers
-------------------

The two stages of each ``reset_sync`` stay on the chains. A first stage is found as the register behind a reset
port (``rst_core_n``, ``rst_ctrl_n``) and the second stage as the register behind the first. The second stage is
stitched directly after its first, so the first stage feeds only its second stage (D and SCD). A pair is never at the
head of a chain, where the first stage would take ``scan_in``, and never at its end, so no chain ends on a first
stage. Where a cut between two chains would split a pair, the pair moves up one place.

Scan enable
-----------

``scan_en`` drives the SCE pin of every scan flop and the test enable of every clock gate (17,062 pins). The
design repair after global placement builds its tree under the fanout limit of 8, in 2,954 buffers and 19 levels
on the present RTL. The shift check below traces the tree in the netlist.

Shift mode
----------

.. list-table::
   :header-rows: 1

   * - Signal
     - Shift
   * - ``clk_core``, ``clk_ctrl``
     - 40 ns (25 MHz), rising edges aligned
   * - ``scan_en``
     - 1 (every register takes SCD, and every clock gate passes its clock)
   * - ``scan_mode``
     - 1 (the port resets act directly, bypassing the synchronisers)
   * - ``rst_core_n``, ``rst_ctrl_n``
     - held at 1, so that no register is reset while the chains shift
   * - ``scan_in``
     - changes on the falling edge of the clocks
   * - ``scan_out``
     - valid from the rising edge until the next one, sampled 5 ns ahead of it
   * - other inputs
     - ignored

A pattern of ``L`` bits on ``scan_in[k]`` appears on ``scan_out[k]`` exactly ``L`` rising edges later, where
``L`` is the number of registers on chain ``k``. The shift-mode timing, with these settings as case analysis, is in
``constraints/scppm_channel_shift.sdc``.

A trial clock tree on the placed database, without hold repair, left three shift-mode hold misses at the fast
corner, all at chain heads fed from ``scan_in`` (the worst -0.80 ns), and 19 ns of hold slack across the lockup
latch. Every step between two registers met hold. The chain heads need the flow's hold repair with ``scan_en``
free, after the clock tree.

Checks
------

.. list-table::
   :header-rows: 1

   * - Target
     - Check
   * - ``make scan-shift``
     - writes the netlist of the placed database (``build/scan/scppm_channel_scan.v``), checks it against the
       chain order and traces the ``scan_en`` tree, simulates the shift, and then runs the reset check on the same
       netlist
   * - ``make scan-shift-cut``
     - the same simulation on a copy of the netlist in which chain 1 is cut at its middle register; it passes
       only if the simulation fails
   * - ``make reset-xcheck``
     - the reset check on the RTL and on the synthesised netlist
   * - ``make reset-xcheck-no-reset``
     - the reset check on a copy of the synthesised netlist in which the register behind ``frm_tvalid`` has no
       reset; it passes only if the check fails

``SCAN_NETLIST=FILE`` runs the shift check on another netlist of the same layout, such as the routed one. The
simulator and the layout tool are named in ``tools/scan.mk``, and the tools' README (Tools) lists them.

Shift simulation
~~~~~~~~~~~~~~~~

``scripts/scan_shift_check.py`` reads the chain order and the netlist. It fails when the netlist holds a scan flop
that no chain lists, when two chains differ by more than one register, when a net of the ``scan_en`` tree has a
fanout above 8, or when a scan enable is not reached by the tree. It then simulates the bench
``tests/scan/scan_shift_tb.sv`` in four states with the kit's cell models (without their timing), the SRAM's
functional model and the clock-gate model in ``tb/models``, in the shift settings above. All registers start
unknown.

Each chain gets its own pattern of twice its length and 64 bits more: a single one followed by zeros for the length
of the chain, alternating bits for the length of the chain (inverted on odd chains), and 64 bits from a
linear-feedback shift register seeded by the chain number. The bench checks every bit on ``scan_out`` from the
cycle in which the first bit is due until the last, with unknown counted as wrong, and checks that the single one
comes out after exactly the chain length. A shorter or longer chain, a cut, or two chains crossed all fail.

Reset check
~~~~~~~~~~~

``scripts/reset_xcheck.py`` simulates the bench ``tests/xcheck/reset_xcheck_tb.sv`` in four states from unknown
registers and SRAM contents. Both clocks run at their functional periods, ``scan_en`` and ``scan_mode`` are 0,
every valid and ready input is low, and both resets are asserted for six ``clk_ctrl`` cycles, their minimum
length and two cycles more. The outputs are sampled at the end of the reset and ahead of each of the following
200 ``clk_core`` edges, and the check fails if any bit of any output is unknown. The control outputs are listed
apart from the data outputs in the log.

.. list-table::
   :header-rows: 1

   * - Kind
     - Outputs
   * - control
     - ``frm_tvalid``, ``frm_tlast``, ``frm_tuser``, ``axil_awready``, ``axil_wready``, ``axil_arready``,
       ``axil_bvalid``, ``axil_rvalid``, ``axil_bresp``, ``axil_rresp``, ``scan_out``
   * - data
     - ``frm_tdata``, ``axil_rdata``

An assertion of the RTL that fails while the registers are still unknown, before the synchronised resets have
acted, is listed in the output and not counted. Any later assertion failure fails the check.

Results
~~~~~~~

.. list-table:: Present RTL, placed database
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - shift, 12,832 cycles
     - pass, each chain's single one after exactly its length, 34,302 bits checked
     - 5 to 7 s
   * - shift, chain 1 cut
     - fails as it must, chain 1 shows no single one and 2,159 wrong bits
     - 7 s
   * - shift, the same database after a trial clock tree
     - pass
     - 9 s
   * - reset check, RTL
     - pass, 201 samples with no unknown output
     - under 1 s
   * - reset check, synthesised netlist
     - pass
     - 1 s
   * - reset check, placed netlist with the chains
     - pass, ``scan_out`` known in functional operation
     - 1 s
   * - reset check, ``frm_tvalid`` register without reset
     - fails as it must, ``frm_tvalid`` unknown in all 201 samples
     - 1 s

The routed netlist has not been checked, because the flow does not reach routing yet. The RTL run lists one
assertion in ``rtl/period_output.sv`` that fails at the first ``clk_core`` edge, while its internal reset is still
unknown. Its ``disable iff`` takes an unknown reset as released.

Neither simulation has delays. They show the order, length and connection of every chain and the reset values of
the outputs, but not the hold margin of a step along a chain, which the shift-mode timing checks after the clock
tree. The check does not cover capture cycles.
