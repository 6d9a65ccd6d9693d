Iterative decoder
=================

The decoder (``decoder``) turns the 3,780 detection-flag words of a codeword into its 7,560 information bits.
It alternates an inner pass over the accumulate-PPM code with an outer pass over the four-state convolutional
code, exchanging 8-bit extrinsic values through the bit interleaver pi.
ENGINES identical engines (``siso_inner`` and ``siso_outer`` each) run in lockstep on equal windows of the
codeword, so a pass takes 1/ENGINES of the one-engine time.
ENGINES is 1 or 2; 3 does not fit the extrinsic banks (see Memory map).
The model in ``model/decoder.py`` computes the same values bit for bit, and the unit testbench
(``tests/unit/decoder_tb.sv``) compares the two after every pass.

Algorithm
---------

Both soft-in soft-out engines are max-log MAP decoders.
A metric is a log-likelihood ratio "for 1": a bit with a-priori value L adds L to every branch on which it is 1.

Inner code
  The trellis has two states, the accumulator bit a(4s-1) before symbol s, and 16 branches from each state, one
  for each symbol value v.
  A branch from state p with value v has the end state v mod 2 and the accumulator input bits
  x0 = a0 ^ p, x1 = a0 ^ a1, x2 = a1 ^ a2, x3 = a2 ^ a3, where v = 8 a0 + 4 a1 + 2 a2 + a3.
  Its metric is the channel metric of v (SLOT_WEIGHT when data slot v has a detection flag, else 0) plus the
  a-priori values of the bits x that are 1.
  The best of the 8 branches between each pair of states, B(p, q), is found before the recursion, so the
  forward and backward updates are each a two-way add-compare-select per state.
  The extrinsic value of bit x0 is max(alpha0 + G1, alpha1 + G0) - max(alpha0 + G0, alpha1 + G1), where G_b is
  the best branch metric plus end-state beta over the values with a0 = b; that of x1 to x3 is the best total over
  the branches with the bit at 1, less the best with it at 0, less its own a-priori value.

Outer code
  Four states (u(t-1), u(t-2)) and two branches into each, so each update is a radix-2 add-compare-select.
  The branch metric is the sum of the a-priori values of the coded bits that are 1.
  The extrinsic value of each coded bit is its a-posteriori difference less its a-priori value.
  The hard decision u(t) is 1 when its a-posteriori difference is greater than 0.

Boundaries
  The inner code starts in state 0 (metrics 0 and -1024) at the first bit and is not terminated (uniform end
  metrics).
  The outer code starts and ends in state 0 (0 for state 0, -1024 for the others).
  Between engine windows each engine starts from the neighbouring engine's metrics of the previous pass of
  the same kind: the forward metrics at the end of the window before, the backward metrics at the start of the
  window after.
  The first pass of each kind in a codeword uses uniform metrics there.
  The first inner pass uses a-priori values of 0 and does not read the extrinsic banks.

Fixed-point formats
  ========================  ==========================  ===================================
  Quantity                  Format                      Range
  ========================  ==========================  ===================================
  extrinsic, a-priori       8-bit two's complement      -127 to 127, saturated
  channel metric            SLOT_WEIGHT, 8-bit unsigned 0 to 255
  inner symbol metric       11-bit two's complement     -381 to 636
  inner branch B(p, q)      12-bit two's complement     -508 to 763
  state metrics, totals     14 bits, modulo 2^14        differences within +/-8,191
  ========================  ==========================  ===================================

  State metrics are never renormalised.
  They wrap modulo 2^14, and every comparison takes the sign bit of the 14-bit difference.
  This is exact because no two compared quantities differ by more than about 4,700 (the inner extrinsic
  totals, the widest case), so the model computes with unbounded integers and gives the same values.

  The extrinsic values depend on the state metrics only through their differences, so the stored forward
  metrics and the extrinsic totals leave out the metric of state 0.
  After one step from any start the two inner metrics differ by at most the span of B(p, q), 1,271, and the
  initial 1,024 is smaller.
  The outer metrics reach every state from every state in two steps, so they differ by at most 2 x 508 after
  two steps and by at most 1,024 + 508 = 1,532 after one.
  Both bounds fit 12 bits, so the forward stacks keep alpha1 - alpha0 (inner) and alpha_s - alpha_0 for
  s = 1 to 3 (outer) in 12 bits each, and an assertion beside each stack checks that no stored difference is
  cut.
  The results are unchanged, because every total of one symbol or step lacks the same amount.

Windows
-------

Each engine decodes its window with a sliding-window schedule in slots of one window length.
In slot k the acquisition recursion runs backward over window k as it arrives, from uniform metrics, the
forward recursion runs over window k - 1 and stores its metrics, and the backward recursion runs over window
k - 2 from the acquired metrics and produces the extrinsic values.
Windows are read last symbol first, so the acquisition takes its inputs as they arrive.
Two stacks then hand each window on: in every step the arriving input is written into the first stack in place
of the entry that the forward recursion reads, and that entry is written into the second stack in place of the
entry that the backward recursion reads.
Each stack alternates its direction from window to window, so an entry is read in the cycle it is rewritten,
the forward recursion sees its window first symbol first and the backward recursion last symbol first.
The forward metrics go to a third stack with the same alternation, which the backward recursion reads.
The acquisition over the last window of an engine starts from the boundary metrics instead of uniform ones,
and the backward recursion over that window starts from them too.

The stacks are register files (``gated_row_file``) with one clock gate a row and one read multiplexer, so no
register has a multiplexer in front of it.
Registers that load only in some cycles (state metrics, step inputs, boundary metrics, bank write data) are
clock-gated in the same way (``gated_register``).
Every gate (``clock_gate``) takes ``test_en`` and also opens while ``rst_n`` is low, so that a simulation that
starts with the reset already asserted, and so sees no reset edge, still resets the registers behind it.

The outer engine receives a group of 8 steps from the banks into a group register, which the acquisition reads
last step first.
Its extrinsic pairs leave through a shift register of 9 pairs, from which a group of 8 is written to the
banks.

.. list-table::
   :header-rows: 1

   * - Pass
     - Window
     - Windows an engine (ENGINES = 2 / 1)
     - Step
     - Kept in the engine
   * - inner
     - 9 symbols
     - 210 / 420
     - 2 cycles
     - 2 stacks of 9 symbols of 16 flags and 4 a-priori values, 9 forward metric differences
   * - outer
     - 16 trellis steps
     - 237 / 473, the last of 4 / 8 steps
     - 1 cycle
     - a group of 8 a-priori pairs, 2 stacks of 16 pairs, 16 forward metric differences, 9 extrinsic
       pairs

Nine symbols divide both engine windows, and with a window of nine pi(4s) advances by a constant that depends
only on s mod 9.
``qpp_address`` therefore steps pi with a table of nine differences and one jump per window, and adds a table
offset for each of the four bits, with no multiplier.

Schedule and cycle count
------------------------

An inner step reads the symbol's four rows (one row in each bank) and its flags in one cycle and writes four
earlier rows in the other.
The decoder asserts ``cbr_valid`` in at most every other cycle, once for each inner step, and the flags come
over ``cbr_flags`` three cycles after the request, so the codeword buffer bus is used in one cycle of two.
The inner extrinsic unit takes the 8 symbol values with a0 = 0 in the cycle before the backward step and the
8 with a0 = 1 in the step, and joins the two halves three stages later, so it has the adders of half a symbol.
An outer step takes one cycle.
The outer pass reads and writes whole groups of 8 steps, one word in each bank, so each bank is busy in 2 cycles
of 8 (group read requested at position 4 and group write at position 5 of the 8), and decision writes and
decision reads use the rest.

A pass covers its windows plus two slots of pipeline, and the passes do not overlap, so:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Cycles
     - ENGINES = 2
     - ENGINES = 1
   * - inner pass
     - 18 (M + 2) + 18, M inner windows
     - 3,834
     - 7,614
   * - outer pass
     - 16 (M + 3) + 13, M outer windows
     - 3,853
     - 7,629
   * - iteration
     - inner + outer
     - 7,687
     - 15,243
   * - decode, six iterations (DECODE_LAST)
     - 6 x iteration
     - 46,122
     - 91,458

The decode time is exactly ITERATIONS x iteration when the deadline does not cut it.
At ENGINES = 1 six iterations do not fit a codeword period, and the deadline limits the count.

Memory map
----------

The extrinsic store holds one 8-bit value for each coded bit, in outer order.
Row r (0 to 15,120/ENGINES - 1) holds the values of coded bits r + 7,560 c for every engine column c, and lies in
bank EXb with b = r mod 4, at index i = r div 4.
Because pi(4n + k) = k mod 4 and pi(x + 7,560) = pi(x) + 7,560 mod 15,120, the four bits of an inner symbol lie in
four banks, and both engines' bits of one step lie in one row.

.. list-table::
   :header-rows: 1

   * - Words of each bank
     - ENGINES = 2
     - ENGINES = 1
   * - 0 to 472
     - rows, 4 a word: index i in word i div 4, bits 16 (i mod 4) + 15 to 16 (i mod 4); column c in the upper
       (c = 1) or lower byte
     - rows, 8 a word: index i in word i div 8, bits 8 (i mod 8) + 7 to 8 (i mod 8)
   * - 473 to 502
     - hard decisions
     - hard decisions
   * - 503 to 511
     - unused
     - unused

The hard decisions form 119 words of 64 bits: decision word q is at bank q mod 4, address 473 + q div 4, and
holds u(64 q + i) in bit 63 - i.
Decision read word k (``dec_rd_addr``) is the upper half of word k div 2 for even k and the lower half for odd k,
so it holds u(32 k) in bit 31.
Bits beyond u(7559) in the last word are not defined.
At ENGINES = 3 a row would take 24 bits, 2 rows a word and 630 words a bank, which does not fit.

Control
-------

``decoder_ctrl`` takes ``cw_done`` events in order into a queue of two: the codeword being decoded and one
waiting.
A further event while both are held finds no room and is not decoded.
It is sent as ``tok_valid`` with ``tok_placeholder`` high in its own place in the order, after the two held
codewords, and it counts in DECODED and in DROPPED unless it is itself a placeholder.
Up to three such codewords can wait for their tokens, which is far more than the deinterleaver can deliver
during one decode.
A placeholder (``cw_done_placeholder``) is not decoded: the controller releases its half (``cw_release``) and
sends ``tok_valid`` with ``tok_placeholder`` high in its place.
For a codeword to decode, ITERATIONS (0 acts as 1) and SLOT_WEIGHT are taken when it starts, and the passes run
inner, outer, inner and so on.
The final outer pass writes the hard decisions, and ``tok_valid`` with ``tok_placeholder`` low follows the cycle
of the last decision write.
``busy`` is high from the start to that last write, DECODE_LAST and DECODE_MAX count its cycles, and DECODED counts
every codeword that ran, including those dropped by the hold rule below.
DROPPED codewords are therefore always a subset of DECODED ones.

Deadline
  A pass is never abandoned.
  Before each outer pass the controller decides whether it is the final one.
  It is final when ITERATIONS passes of each kind have run, or when another codeword is already complete, or
  when 15 x ``cw_symbols_due`` is less than one inner and one outer pass plus four cycles (7,691 cycles at
  ENGINES = 2, 15,247 at ENGINES = 1).
  Counting 15 cycles a symbol, a little under the full rate's 15.77, keeps the estimate early at full rate.
  The half is released (``cw_release``) when the final outer pass starts, which is the cycle after the last inner
  pass ends, and a final pass reached before ITERATIONS counts in TRUNCATED.
  At one symbol every 16 cycles and ITERATIONS = 15 the unit testbench sees 8 iterations a codeword at
  ENGINES = 2 and 4 at ENGINES = 1, every half released before the next codeword completes.

Held decisions
  The decisions of a codeword stay in the banks until ``dec_release``.
  A final outer pass that starts while the previous decisions are still held writes no decision, and the
  codeword goes out as ``tok_placeholder`` and counts in DROPPED.
  No decision is overwritten while the frame reassembler may still read it.

Decision reads
  ``dec_rd_gnt`` is given in the cycle of the request when the word's bank has no pass access in the next
  cycle, and the data follow with ``dec_rd_data_valid`` four cycles after the grant, in order.
  Inner passes use every bank in every cycle, except that the first inner pass of a codeword leaves the read
  cycles free; outer passes leave at least 4 cycles of 8 in each bank, and the idle decoder grants at once.

Latencies
  ======================================================  ==========================================
  From                                                    To
  ======================================================  ==========================================
  ``cw_done`` in cycle c, decoder idle, queue empty       ``busy`` high from cycle c + 2
  last cycle of ``busy`` (last decision write), cycle e   ``tok_valid`` in cycle e + 1
  ``cw_done`` in cycle c                                  ``tok_valid`` in cycle c + 2 + DECODE_LAST
  ``dec_rd_gnt`` in cycle g                               ``dec_rd_data_valid`` in cycle g + 4
  ======================================================  ==========================================

  The first decision read can therefore be granted in the cycle of ``tok_valid``.

One-cycle recursions
--------------------

Each of the six recursions of an engine (acquisition, forward and backward, inner and outer) closes its loop
through one register: the add-compare-select reads the state-metric register and writes its result back into it,
with only the window-start selection in between.
The branch metrics, the extrinsic totals and the maxima are pipelined around that loop, so the add, the 14-bit
comparison and the selection are the whole path between two registers.
An assertion beside each recursion holds this structure: every step after the first of a window must start
from the result of the same recursion's previous step, one cycle earlier in the outer engine and two in the
inner one.
A test copy of ``siso_outer`` with one extra register in the backward loop fails that assertion in the unit
testbench.

Verification
------------

The unit testbench drives ``decoder`` with a behavioural codeword buffer of three-cycle latency and a decision
reader.
It keeps a copy of the extrinsic banks from their write ports and compares a signature of all 15,120 values after
every pass, and a signature of the 237 decision words, with ``model/decoder_cases.py``, which writes the flags and
the expected signatures for both ENGINES values in ``tests/cases/decoder/``.

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
   * - ``+test=decode``
     - three channels, six and fewer iterations, a placeholder, a codeword dropped because the previous
       decisions are held, and three ``cw_done`` events in a row, of which the third must come out as a
       placeholder after the other two; checks DECODE_LAST under 50,000 at ENGINES = 2
   * - ``+test=deadline``
     - four codewords at one symbol every 16 cycles with ITERATIONS = 15: truncations counted, each codeword
       decoded as the model with the iterations run, and no half used after the next codeword completes

Synthesis results
-----------------

The figures below are the synthesis tool's own estimate at the slow corner (1.08 V, 125 C), before placement,
at ENGINES = 2.
Each module was synthesized alone, with registers kept by name, a clock of 8.695 ns with 0.26 ns of setup
uncertainty and 5% derate, and 2.0 ns at its ports.
Cells include registers and clock gates and leave out buffers.
The rest of ``decoder`` is the whole decoder less its parts, so it also takes up what synthesis removes across
module boundaries, which makes the earlier figure negative.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells, first version
     - Registers, first version
     - Cells
     - Registers
     - Clock gates
   * - ``siso_inner`` (each engine)
     - 20,659
     - 4,128
     - 11,763
     - 3,068
     - 38
   * - ``siso_outer`` (each engine)
     - 14,480
     - 2,582
     - 7,240
     - 2,201
     - 57
   * - ``ext_store``
     - 2,257
     - 857
     - 1,171
     - 857
     - 4
   * - ``decoder_ctrl``
     - 825
     - 228
     - 920
     - 235
     - 0
   * - ``qpp_address`` (two)
     - 571
     - 71
     - 571
     - 71
     - 0
   * - rest of ``decoder``
     - -904
     -
     - 2,750
     -
     -
   * - ``decoder``
     - 73,598
     - 14,766
     - 43,989
     - 11,817
     - 198

The decoder meets 8.695 ns in the estimate with 0.02 ns to spare, on a path inside the inner extrinsic unit.
Most of the reduction comes from the window storage, whose registers had an enable multiplexer each and were
read through 27-way and 48-way multiplexers, and from the inner extrinsic unit, which now works on half a
symbol a cycle.
The estimate of the architecture chapter, 2,000 cells and 10,500 an engine (about 23,000), is not reached.
The largest remaining parts of an engine are the two inner branch-metric units (about 2,000 cells each), the
inner extrinsic unit (about 3,500) and the three outer recursions.
