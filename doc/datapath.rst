Datapath units
==============

The channel deinterleaver, the codeword buffer and the frame reassembler carry every codeword from the slot
tracker's symbols to the frame output, and ``core_regs`` with ``axil_regs`` hold the register file.
All of them except ``axil_regs`` run on ``clk_core``.
Cycle counts in this chapter are ``clk_core`` cycles unless they are marked as ``clk_ctrl`` cycles, and a
latency of n cycles means that a signal high in cycle c causes its result in cycle c + n.

Channel deinterleaver
---------------------

The deinterleaver (``chan_deinterleaver``) keeps the eight branch FIFOs as circular buffers in DI0 and DI1
(``u_di0``, ``u_di1``), with the 16 detection flags of four symbols in each 64-bit word.
Every symbol from the slot tracker belongs to the branch given by its stream position modulo 8.
``per_start`` sets the symbol index i to 0 and the branch to 0 (``per_odd`` low) or 4 (``per_odd`` high), and
each accepted symbol advances both by one.
A symbol costs one read of its branch's oldest entry and one write, with a 16-bit write mask, of the new
symbol into the same lane, so the FIFO of branch b delays it by exactly (7 - b) x 144 of its own symbols.
Branch 7 has no delay, so its symbols pass through without a memory access.

Memory map
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Branch
     - Depth (symbols)
     - Macro
     - Words
     - Base word
   * - 0
     - 1,008
     - DI0
     - 252
     - 0
   * - 1
     - 864
     - DI0
     - 216
     - 252
   * - 6
     - 144
     - DI0
     - 36
     - 468
   * - 2
     - 720
     - DI1
     - 180
     - 0
   * - 3
     - 576
     - DI1
     - 144
     - 180
   * - 4
     - 432
     - DI1
     - 108
     - 324
   * - 5
     - 288
     - DI1
     - 72
     - 432
   * - 7
     - 0
     - none
     -
     -

Each macro uses words 0 to 503; words 504 to 511 are never accessed.
Branch b keeps a pointer p (0 to depth - 1) to its oldest entry, which lies at word base + p div 4 and in lane
p mod 4 (bits 16 l + 15 to 16 l).
After each access the pointer steps by one and wraps to 0 after depth - 1.
The pointers are reset to 0 and the memory is not initialised, so the codewords that read entries written
before the reset are among the ones described below as not sent.

Output codewords
~~~~~~~~~~~~~~~~

The end-to-end delay of 8,064 symbols is two codewords and 504 symbols.
The symbol read out for input index i is therefore symbol (i - 504) mod 3,780 of an output codeword, the
codeword of three periods before for i < 504 and of two periods before from i = 504 on.
Output codeword j draws on the symbols received in periods j to j + 3 and is complete once input index 503
of period j + 3 has been processed.
Each symbol is written to the codeword buffer as ``cbw_index`` = (i - 504) mod 3,780, in the half of its
output codeword, and ``cw_done`` follows with the codeword's last write.
Halves alternate with every output codeword, placeholders included, starting with half A.

Period j after a core reset is the (j + 1)-th ``per_start``.
The output codewords that would complete in the first three periods belong to no period after the reset, so
they give no ``cw_done`` and no codeword buffer writes, although their symbols pass through the FIFOs.
The first ``cw_done`` is therefore for the codeword of the first period, in the fourth.

A period with ``per_search`` high carries no symbols and makes no memory access.
The output codeword that would complete in it completes at its ``per_start``, as a placeholder.
A period without ``per_search`` that receives fewer than 3,780 symbols before the next ``per_start`` is an
incomplete period.
If it ended before index 504, its codeword completes at that next ``per_start``, as a placeholder.
Symbols beyond 3,780 in one period, and symbols before the first ``per_start``, are ignored.

``cw_done_placeholder`` is set when any of periods j to j + 3 was searching or incomplete.
The deinterleaver keeps this flag for the three previous periods (set after a reset).
When a period both ends incomplete before index 504 and is followed by a searching period, two
``cw_done`` pulses result, in consecutive cycles.
Consecutive ``per_start`` pulses must be at least two cycles apart.

Overruns
~~~~~~~~

A half is held by the decoder from a ``cw_done`` without ``cw_done_placeholder`` until a ``cw_release``
for that half.
A placeholder does not hold its half, and a ``cw_release`` for a half that is not held is ignored.
A write into a held half is made anyway and counts one overrun in ``cnt_overruns``, once for each codeword.
A write in the same cycle as the ``cw_release`` of its half is not an overrun.

Symbols due
~~~~~~~~~~~

``cw_symbols_due`` counts the channel symbols, including the 24 marker symbols between periods, that are
still to be received before the next ``cw_done``:

.. list-table::
   :header-rows: 1

   * - State
     - ``cw_symbols_due``
   * - before index 504 of a period
     - 504 - i
   * - from index 504 on
     - 3,780 - i + 24 + 504
   * - searching, or before the first ``per_start``
     - 528 (24 + 504), the least number if the next period carries symbols

Here i is the number of symbols received so far in the period.
The value counts the output codewords that are not sent after a reset as well.

Latencies
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - ``sym_valid``
     - ``cbw_valid`` for that symbol
     - 5
   * - ``sym_valid`` of index 503
     - ``cw_done``, with the codeword's last ``cbw_valid``
     - 5
   * - ``per_start``
     - ``cw_done`` of a searching or incomplete period
     - 5 (and 6 for the second of two)
   * - ``sym_valid`` or ``per_start``
     - ``cw_symbols_due`` updated
     - 2
   * - ``cbw_valid`` into a held half
     - ``cnt_overruns`` incremented
     - 1

The read of a symbol's branch is made 2 cycles after ``sym_valid`` and the write 3 cycles after it, so
symbols at the specification's rate of one every 4 cycles never meet on a macro.

Codeword buffer
---------------

The codeword buffer (``cw_buffer``) holds two codewords in halves A (CB0, CB1) and B (CB2, CB3).
Symbol s of the codeword in half h lies in CB(2h) for s < 1,890 and in CB(2h+1) otherwise, at word
(s mod 1,890) div 4 and lane (s mod 1,890) mod 4.
Words 0 to 472 are used and 473 to 511 are free.
A write (``cbw_valid``) sets one lane with a 16-bit write mask.

With two engines a read (``cbr_valid``) takes word ``cbr_index`` div 4 of both macros of the half and returns
engine 0's symbol (``cbr_index``) in bits 15:0 and engine 1's (1,890 + ``cbr_index``) in bits 31:16.
With one engine ``cbr_index`` runs from 0 to 3,779 and selects the macro as a write does.
The number of engines is the module's ``ENGINE_COUNT`` parameter, which defaults to ``ENGINES``.

Each half has one port register set beside its macros (enables, write, address, data and lane mask), loaded
from the request, and each macro has a 16-bit output register that takes the requested lane straight from
the macro.
The lane multiplexer is the only logic between the macro and its register.
A write has the port of its half.
A read of the half that is being written in the same cycle returns undefined data and does not disturb the
write.
The deinterleaver writes and the decoder reads different halves in normal operation, so this happens only in
an overrun.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - ``cbr_valid``
     - ``cbr_flags``
     - 3 (CB_READ_LATENCY), held until the next read of that half
   * - ``cbw_valid``
     - first ``cbr_valid`` that returns the symbol
     - 1

Frame reassembler
-----------------

The reassembler (``frame_reassembler``) turns each decoder token into one frame, in token order.

Order of frames
~~~~~~~~~~~~~~~

The reassembler stores at most one decoded frame at a time, from its token until ``dec_release``.
Placeholder tokens are counted in two counts, those ahead of the stored frame and those behind it.
A placeholder token is counted behind when a decoded frame is stored and not yet released, and ahead
otherwise.
When the stored frame is released, the count behind becomes the count ahead.
The frames ahead are always sent first, then the stored frame.
For example, with frame 10 stalled on the output while codeword 11 becomes a placeholder, frame 10 released,
frame 12 stored and codeword 13 a placeholder, the frames go out as 10, 11 (placeholder), 12 and 13
(placeholder).
A decoded token that arrives while a frame is stored is sent as a placeholder, because its decisions cannot
be held.
Both counts are 16 bits wide, which covers a stall of 65,535 codeword periods (about 34 s at full rate).

CRC check and output
~~~~~~~~~~~~~~~~~~~~

A stored frame is read twice over the decision port.
The first pass reads words 0 to 236 and runs the CRC of the signal format over the 7,526 user bits, a byte a
cycle for words 0 to 234 and a bit a cycle for the 6 user bits in bits 31:26 of word 235.
The register must then equal u(7526) to u(7557), which are bits 25:0 of word 235 and bits 31:26 of word 236,
and any difference sets ``crc_error``.
The second pass reads words 0 to 235 and sends them as the 236 beats, with bits 25:0 of beat 235 cleared.
``frm_tuser`` is the same on every beat: erasure and crc_error for a failed CRC, and the sequence number.

A placeholder frame is 236 beats of zero data with ``frm_tuser`` bits 15 and 13 set.
The 12-bit sequence number counts frames sent, from 0 after a core reset, and wraps.
``cnt_frames``, ``cnt_crc_errors`` and ``cnt_placeholders`` count when the last beat is transferred.
``stalled`` is ``frm_tvalid`` high with ``frm_tready`` low.

Only one read request is outstanding at a time.
``dec_rd_req`` rises with its address, falls in the cycle after ``dec_rd_gnt``, and the next request waits
for the data.

Latencies
~~~~~~~~~

The figures below take g as the cycles from a request to its grant (0 when the grant comes in the first
cycle) and L as the cycles from the grant to ``dec_rd_data_valid``.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - decoded ``tok_valid``, nothing else waiting
     - ``dec_rd_req`` for word 0
     - 2
   * - ``dec_rd_req`` of a word, first pass, words 0 to 234
     - ``dec_rd_req`` of the next word
     - g + L + 6
   * - ``dec_rd_req`` of word 235, first pass
     - ``dec_rd_req`` of word 236
     - g + L + 8
   * - ``dec_rd_req`` of word 236, first pass
     - ``dec_rd_req`` of word 0, second pass
     - g + L + 1
   * - ``dec_rd_req``, second pass
     - ``frm_tvalid`` of that beat
     - g + L + 1
   * - beat transferred, second pass
     - ``dec_rd_req`` of the next word
     - 1
   * - decoded ``tok_valid``, constant g and L
     - ``frm_tvalid`` of beat 0
     - 1,422 + 238 (g + L)
   * - last beat transferred
     - ``dec_release``, counters and sequence number updated
     - 1
   * - placeholder ``tok_valid``, nothing else waiting
     - ``frm_tvalid`` of beat 0
     - 2
   * - last beat of any frame transferred
     - ``frm_tvalid`` of the next frame
     - 2

A placeholder frame sends one beat a cycle while ``frm_tready`` is high.
A decoded frame sends one beat every g + L + 2 cycles.

Registers
---------

``axil_regs`` is the AXI4-Lite slave on ``clk_ctrl`` and ``core_regs`` holds the settings and the read
multiplexer on ``clk_core``.
The settings registers live in ``core_regs``, so they are reset only by the core reset and changed only by
register writes, and a reset of the control domain alone leaves them as they are.

Write path
~~~~~~~~~~

``axil_awready`` and ``axil_wready`` rise together for one ``clk_ctrl`` cycle, one cycle after both
``axil_awvalid`` and ``axil_wvalid`` are seen high, provided that no write response is waiting and
``core_ready`` is high.
The write is accepted at the end of that cycle, and the same edge loads ``reg_wr_valid``, ``reg_wr_addr``,
``reg_wr_data`` and ``reg_wr_strb`` and raises ``axil_bvalid``.
``reg_wr_valid`` is high for exactly one ``clk_ctrl`` cycle, and the next write cannot be accepted before the
response has been taken, so it is never high in two cycles in a row.

``core_regs`` acts on the first ``clk_core`` edge at which ``reg_wr_valid`` is high after being low, which is
the core edge halfway through the ``clk_ctrl`` cycle, one core cycle after the acceptance.
The detector register is reset to 1, so a write strobe that is still high when the core leaves its reset is
not taken as a new write.
A control reset can only lower ``reg_wr_valid``, so it never makes a write in the core.
Writing 1 to CONTROL bit 0 (with ``axil_wstrb[0]``) raises ``cfg_restart`` for one core cycle, one core cycle
after the write reaches the core.

Read path
~~~~~~~~~

``axil_arready`` rises for one cycle, one ``clk_ctrl`` cycle after ``axil_arvalid``, when no read data is
waiting and ``core_ready`` is high.
The edge at which it rises loads ``reg_rd_addr``, since AXI holds ``axil_araddr`` until the handshake.
``reg_rd_data`` is loaded at every core edge while the core is out of reset, from the register that
``reg_rd_addr`` selects, and the ``clk_ctrl`` edge after the handshake copies it to ``axil_rdata`` and raises
``axil_rvalid``.
A read therefore returns the value in the core one core cycle after its acceptance.
A write accepted in the same ``clk_ctrl`` cycle reaches the core at that same core edge, so the read returns
the value before the write, and a read accepted in any later cycle returns the written value.
CONFIG (0x5C50_0000 plus ``ENGINES``) is a constant in the read multiplexer.

Resets
~~~~~~

``core_ready`` is the core's synchronised reset request, a core register that falls two cycles before the
core's internal reset asserts and rises two cycles before it releases.
While it is low ``axil_awready``, ``axil_wready`` and ``axil_arready`` stay low, so writes and reads wait for the
core, and the first transfer after a core reset is accepted once the core has left it.
A transfer whose ready rose at the ``clk_ctrl`` edge at which the request asserts is accepted at the edge at which
the internal reset asserts.
Such a write completes on the bus but is lost, and so is a write accepted at the edge at which the control reset
asserts.
Such a read sampled its register at the core edge between, the last before the reset, and ``reg_rd_data``, which
has no reset and loads only while ``core_regs`` sees the core out of reset, keeps that value, so the read returns
it.

Clock gates
-----------

Register groups that load rarely (symbol and port registers, read data registers, pointers, counters and
settings) are clocked through ``clock_gate`` with ``test_en`` from ``scan_en``.
Every gate also opens while its unit is in reset, and the settings gate until ``core_ready``, because a
simulation that starts with the reset already asserted sees no reset edge and would otherwise leave the
gated registers at their initial values.
In hardware the reset acts on its level and the open gates change nothing.

Verification
------------

Each unit has a self-checking testbench in tests/unit, which ends with BENCH PASS.
The first four pass in the two-state simulator (Verilator 5, ``--binary --timing``) and in the four-state
simulator with seeds 1 to 3, both from reset and from a random start state of the unit.
``datapath_regs_tb`` as it now stands was run in the four-state simulator from reset only.
``register_reset_tb`` passes in Verilator; in the four-state simulator (seed 1) its checks pass, but the period
output's pending-count assertion fires a few times, as it does with the RTL before the read hold.
They use the kit's SRAM model with FUNCTIONAL defined and the clock gate model in tb/models.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Files besides the package, ``clock_gate`` and the models
     - Checks
   * - ``datapath_deinterleaver_tb``
     - ``sram_512x64``, ``chan_deinterleaver``
     - 20 periods of an odd-phase stream through a model of the channel interleaver, with searching periods,
       a period ending at symbol 300 and one at symbol 2,000: every symbol of each complete codeword, halves,
       placeholder flags, the period of each ``cw_done``, ``cw_symbols_due`` before every symbol, no memory
       access in a searching period, and one overrun from a half released late
   * - ``datapath_cw_buffer_tb``
     - ``sram_512x64``, ``cw_buffer``
     - two instances (two engines and one): both halves filled, reads in order and at random, a half rewritten
       while the other is read, and writes meeting reads; every read checked in exactly its third cycle
   * - ``datapath_reassembler_tb``
     - ``crc32_update``, ``frame_reassembler``
     - 16 tokens with CRC failures, placeholders and the order case above; random grants, read latencies and
       back-pressure; every beat's data, ``frm_tuser`` and ``frm_tlast``, beats held while stalled,
       ``dec_release`` in the cycle after the last beat, and the counters; one frame comes from
       tests/cases/datapath/crc_frame.hex, whose generator computes the CRC by polynomial division
   * - ``datapath_regs_tb``
     - ``reset_sync``, ``core_regs``, ``axil_regs``
     - reset values of all 64 addresses, byte strobes, read-only and unused addresses, RESTART pulses, a write
       and a read accepted together, the write reaching the core one core cycle after acceptance, core reset
       alone with a write and a read held and the read returning CONFIG, control reset at each of 12 core cycles
       of a write, first accesses after each reset, and both resets together
   * - ``register_reset_tb``
     - the whole block (``scppm_channel``), one engine
     - back-to-back reads of CONFIG, SLOT_WEIGHT and STATUS, with and without writes beside them, while
       ``rst_core_n`` is pulsed low for 4, 5, 100 and 1,000 core cycles from each of 24 core cycles against the
       read stream (360 cases): every read returns the constant, the written or reset value or the status, no
       handshake in the hold, reads resume after every reset

The benches read test files relative to the repository root and run from there, for example::

  verilator --binary --timing --top-module datapath_regs_tb tb/models/sg13g2_slgcp_1.v \
    rtl/scppm_pkg.sv rtl/clock_gate.sv rtl/reset_sync.sv rtl/core_regs.sv rtl/axil_regs.sv \
    tests/unit/datapath_regs_tb.sv

Each bench drives its inputs away from the rising clock edge, and the register bench makes both clocks with
blocking assignments.
Inputs changed by a non-blocking assignment from a timing control at the edge itself, or a ``clk_ctrl`` made
by a non-blocking assignment from ``clk_core``, let Verilator's registers see same-edge values.

Each check was seen to fail on a design with one fault put in on purpose:

.. list-table::
   :header-rows: 1

   * - Fault
     - Testbench
     - First failure
   * - placeholders counted in one count
     - reassembler
     - wrong ``frm_tuser`` on frame 1
   * - CRC polynomial bit 3 cleared
     - reassembler
     - crc_error on a good frame
   * - placeholder window of three periods
     - deinterleaver
     - codeword 1 placeholder flag
   * - branch 6 base word one lower
     - deinterleaver
     - symbol value in codeword 3
   * - release not clearing a held half
     - deinterleaver
     - 14 overruns, 1 expected
   * - 504 symbols of lead taken as 505
     - deinterleaver
     - ``cw_symbols_due`` before the first symbol
   * - lane chosen from the wrong stage
     - codeword buffer
     - read data
   * - read given the port over a write
     - codeword buffer
     - read data after the meeting writes
   * - write accepted while the core is in reset
     - registers
     - awready during core reset
   * - read accepted while the core's reset is requested, with read data reset to 0 (release 1.4)
     - ``register_reset_tb``
     - a read of CONFIG that returned 0
   * - ``axil_arready`` held, but read data reset to 0
     - ``register_reset_tb``
     - a read accepted at the edge at which the core reset asserts that returned 0
   * - write strobe taken on both core edges
     - registers
     - restart pulse of two cycles
   * - RESTART without byte strobe 0
     - registers
     - three restarts, two expected
   * - settings gate closed in reset
     - registers
     - reset values read as 0

Not run: gate-level simulation, equivalence checking and timing of these units, and any test with the slot
tracker or the decoder connected.
The cell counts at synthesis were 935 (deinterleaver), 546 (codeword buffer), 1,171 (reassembler), 774
(``core_regs``) and 274 (``axil_regs``), macros and clock gates included.
