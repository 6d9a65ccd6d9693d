Specification
=============

Orangequit-SCPPM is one receive channel of a deep-space optical ground receiver.
It takes photon time tags from the time tagger, recovers the slot clock and the codeword boundaries, undoes the
channel interleaver, decodes each SCPPM codeword iteratively and sends checked frames to the network interface.
The receiver chip places two copies.
The block is one flat level, ``scppm_channel``, on IHP SG13G2 with ten 512x64 single-port SRAMs, clocked at
115 MHz.
The ports and registers are specified in the interface chapter.
The coding follows CCSDS 142.0-B-1 (Optical Communications Coding and Synchronization); this chapter restates
every rule that the block and its tests rely on.

Signal format
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - PPM symbol
     - 20 slots: 16 data slots (values 0 to 15) then 4 guard slots; one pulse, centred in the data slot given by
       the value and narrower than a slot, since the slot loop tracks the detections' mean offset from the slot
       centre; at the reset loop gains, lock holds with pulses up to about 0.85 of a slot on a channel with little
       background
   * - information block
     - 7,526 user bits, then 32 CRC bits, then 2 zero termination bits: 7,560 bits, u(0) to u(7559)
   * - CRC
     - x^32+x^29+x^18+x^14+x^3+1 over the 7,526 user bits, first bit first, register preset to all ones, no
       final inversion; the register is sent most significant bit first as u(7526) to u(7557)
   * - outer code
     - 4 states, from state 0; c(2t) = u(t) ^ u(t-2) (generator 5), c(2t+1) = u(t) ^ u(t-1) ^ u(t-2)
       (generator 7); 15,120 coded bits; the termination bits end it in state 0
   * - bit interleaver
     - inner bit j carries coded bit c(pi(j)), pi(j) = (11 j + 210 j^2) mod 15120
   * - inner code
     - a(j) = a(j-1) ^ c(pi(j)), a(-1) = 0, not terminated; symbol s has value
       8 a(4s) + 4 a(4s+1) + 2 a(4s+2) + a(4s+3): 3,780 symbols
   * - channel interleaver
     - convolutional over the codeword symbols only, counted as one stream across codewords; the stream symbol
       at position p goes to branch p mod 8 and is sent at position p + 1152 (p mod 8); before the first
       codeword the branches hold symbols of value 0
   * - deinterleaver
     - branch b holds (7 - b) x 144 symbols, 4,032 in all; every symbol is delayed by 8,064 positions in total
   * - marker
     - 24 symbols ahead of each codeword's 3,780 channel symbols, after interleaving. Codeword k of even k
       carries 11 12 12 6 9 15 9 13 13 14 4 7 2 6 0 14 3 14 6 3 5 5 8 6; odd k carries each value plus 8,
       mod 16
   * - channel codeword
     - 24 + 3,780 = 3,804 symbols, 76,080 slots
   * - full rate
     - one channel codeword per 60,000 ``clk_core`` cycles: a slot is 6,460.57 tag units, 1.268 slots a cycle,
       7,526 bits per 60,000 cycles (14.4 Mb/s)
   * - rated rate
     - full rate times ENGINES / 2. The block is built with one engine, which came nearest the planned cell
       count, so it is rated at one channel codeword per 120,000 cycles (a slot of 12,921.14 tag units,
       7.2 Mb/s) at six iterations

The even marker's off-peak correlation, with itself and with the odd marker at every slot offset, is at most
3 pulses, except for the odd marker moved by 8 slots, which meets 12 of the 24 pulses.
The default threshold of 18 lies well clear of both.

Because the stream position of codeword k's first symbol is 3,780 k and 3,780 mod 8 = 4, that symbol is on
branch 0 for even k and on branch 4 for odd k.
The marker's form gives the deinterleaver this phase.

Units and their interfaces
--------------------------

All units run on ``clk_core`` except ``axil_regs``.
Pulses are one ``clk_core`` cycle long.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - SRAMs
   * - slot tracker
     - ``slot_tracker``
     -
   * - channel deinterleaver
     - ``chan_deinterleaver``
     - DI0, DI1 (``u_deinterleaver.u_di0``, ``u_di1``)
   * - codeword buffer
     - ``cw_buffer``
     - CB0 to CB3 (``u_cw_buffer.u_cb0`` to ``u_cb3``)
   * - iterative decoder
     - ``decoder`` with ``decoder_ctrl``, ``qpp_address``, ``ext_store``, ``siso_inner``, ``siso_outer``
     - EX0 to EX3 (``u_decoder.u_ext_store.u_ex0`` to ``u_ex3``)
   * - frame reassembler
     - ``frame_reassembler``
     -
   * - registers
     - ``axil_regs`` (``clk_ctrl``) and ``core_regs`` (``clk_core``)
     -
   * - wrappers
     - ``sram_512x64``, ``clock_gate``, ``reset_sync``
     -

Slot tracker to deinterleaver
  ``per_start`` is a pulse at the start of each codeword period that the tracker counts, with ``per_odd`` (the
  codeword's parity, from the marker's form) and ``per_search`` (the period is spent searching and carries no
  symbols).
  In a period that is not searching, ``sym_valid`` pulses once for each of the 3,780 codeword symbols, in channel
  order, with ``sym_flags`` (bit v set when data slot v had a detection).
  Symbols come at most once every 4 cycles, and ``per_start`` pulses are at least 4 cycles apart and at least 4
  cycles from any ``sym_valid``.
  Parity alternates from one period to the next, whatever the tracker's state, so the deinterleaver's branch
  phase never jumps.

Deinterleaver to codeword buffer
  ``cbw_valid`` writes ``cbw_flags`` as symbol ``cbw_index`` (0 to 3,779) of the codeword in half ``cbw_half``,
  at most once every 4 cycles.
  Symbol s lies in CB(2h) for s < 1,890 and in CB(2h+1) otherwise, at word (s mod 1,890) div 4 and lane
  s mod 4 (bits 16 l + 15 to 16 l).

Deinterleaver to decoder
  ``cw_done`` pulses when a deinterleaved codeword is complete in half ``cw_done_half``, with
  ``cw_done_placeholder`` set when any of its symbols was received in a searching period.
  Halves alternate from one codeword to the next, placeholders included.
  ``cw_release`` pulses when the decoder no longer needs half ``cw_release_half``.
  A placeholder codeword does not hold its half.
  ``cw_symbols_due`` is the number of channel symbols, markers included, still to be received before the next
  ``cw_done``; it reads 528 (24 + 504) while the tracker searches.
  The count falls only as codeword symbols arrive, so it is optimistic by up to the 24 marker symbols, and the
  decoder allows for that.

Decoder to codeword buffer
  ``cbr_valid`` requests symbol ``cbr_index`` of every engine's window in half ``cbr_half``, at most every other
  cycle; the flags arrive on ``cbr_flags`` (16 bits an engine, engine 0 in the low bits) exactly three cycles
  later. With two engines,
  engine w reads symbol 1,890 w + ``cbr_index``; with one, ``cbr_index`` runs from 0 to 3,779.

Decoder to frame reassembler
  ``tok_valid`` pulses once for every codeword, in order: with ``tok_placeholder`` low the codeword's 7,560
  decisions are stored and held until ``dec_release``; with it high the codeword is sent as a placeholder.
  The reassembler reads the decisions as 32-bit words: ``dec_rd_req`` with ``dec_rd_addr`` (0 to 236) is held
  until ``dec_rd_gnt``; the data returns, in request order, on ``dec_rd_data`` with ``dec_rd_data_valid``.
  Word k holds u(32k) in bit 31 to u(32k+31) in bit 0; word 236 holds u(7552) to u(7559) in bits 31:24.
  ``dec_release`` pulses when the frame's last beat has been transferred.

Registers between the clocks
  ``axil_regs`` raises ``reg_wr_valid`` for exactly one ``clk_ctrl`` cycle per accepted write, never in two
  cycles in a row, with ``reg_wr_addr`` (word address), ``reg_wr_data`` and ``reg_wr_strb``; ``core_regs`` acts
  on its rising edge, so the write takes effect once.
  ``reg_rd_addr`` (word address) is a ``clk_ctrl`` register, loaded when ``axil_arready`` rises, and
  ``reg_rd_data`` a ``clk_core`` register that follows it one ``clk_core`` cycle later while the core is out of
  reset and holds its value in reset.
  ``core_ready`` is the core's synchronised reset request, a ``clk_core`` register that falls two cycles before
  the core's internal reset asserts and rises two cycles before it releases.
  ``axil_regs`` holds reads and writes while it is low.
  Paths between the clocks are timed as synchronous and need no synchroniser.
