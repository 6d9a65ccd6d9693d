Architecture
============

The block is a single pipeline on ``clk_core``.
The slot tracker turns photon time tags into per-slot detection flags, finds each codeword's marker and counts
codeword periods.
The channel deinterleaver delays the flags of every symbol by its branch and writes each complete codeword into one
half of the codeword buffer.
The iterative decoder decodes the codeword from that half while the deinterleaver fills the other, and stores the
hard decisions in spare words of its extrinsic banks.
The frame reassembler reads them, checks the CRC and sends the frame.
``axil_regs`` on ``clk_ctrl`` gives access to the settings and counters, which live in ``core_regs`` on
``clk_core``.

::

   tags -> slot_tracker -> chan_deinterleaver -> cw_buffer -> decoder -> frame_reassembler -> frames
           (flags,         DI0, DI1               CB0 to CB3   EX0 to EX3
            periods)

   AXI4-Lite -> axil_regs (clk_ctrl) <-> core_regs (clk_core) -> settings to every unit, counters back

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
     - SRAMs
     - Cells (estimate)
   * - ``slot_tracker``
     - input registers, slot NCO and second-order loop on detection phase, per-slot flags, 20-slot symbol
       assembly, correlator for both marker forms at every slot offset, lock, flywheel and search, period count
     - none
     - 5,000
   * - ``chan_deinterleaver``
     - eight branch FIFOs as circular buffers, 16 flags a symbol and 4 symbols a word, codeword numbering
     - DI0, DI1
     - 1,500
   * - ``cw_buffer``
     - ping-pong halves A (CB0, CB1) and B (CB2, CB3), engine w reads window w from CB(2h + w)
     - CB0 to CB3
     - 800
   * - ``decoder``
     - ``decoder_ctrl``, ``qpp_address``, ``ext_store`` and ENGINES pairs of ``siso_inner`` and ``siso_outer``
     - EX0 to EX3
     - 2,000 + 10,500 an engine
   * - ``frame_reassembler``
     - termination strip, CRC-32, frame and placeholder output, AXI4-Stream master
     - none
     - 1,500
   * - ``axil_regs``, ``core_regs``
     - AXI4-Lite slave, settings and status
     - none
     - 1,500

ENGINES is the one sizing parameter.
The plan estimated about 33,000 cells at two engines, of which about 5,400 registers.
The first synthesis gave 55,195 cells at two engines and 35,532 at one, because each engine came out near
19,600 cells, so ENGINES is 1, the count nearest the planned size, and the block is rated at half the full rate
(run 1 in ``runs/``).
At the frozen RTL synthesis gives 37,086 cells with 8,738 registers.
Implementation adds cells that synthesis does not count: clock, reset and ``scan_en`` trees under the fanout limit
of 8 (about 2,300), hold delay cells on SRAM inputs (about 1,370 in the plan, for a 0.5 ns SRAM clock lead) and tie cells for
the SRAMs' unused inputs (about 180).
These were estimates; the placed counts of run 5 are 7,280 repair buffers (the reset, enable and ``scan_en``
trees among them), 1,628 clock-tree buffers, 2,307 hold cells and 1,451 tie cells.

Memories
--------

.. list-table::
   :header-rows: 1

   * - SRAMs
     - Contents
     - Words used of 512
   * - DI0, DI1
     - deinterleaver branches, 4,032 symbols of 16 flags
     - 1,008 of the pair's 1,024
   * - CB0, CB1 (half A), CB2, CB3 (half B)
     - one window of 1,890 symbols each, 4 symbols a word
     - 473
   * - EX0 to EX3
     - extrinsic rows, bank = row mod 4, and the hard decisions in 30 of the 39 spare words
     - 473 + 30

The extrinsic store holds one 8-bit value per coded bit in outer order.
Each engine owns a window of L = 15,120 / ENGINES coded bits, and row r (0 <= r < L) holds the values of coded
bits r + w L for every window w, so a row is 16 bits wide at two engines and a word holds four rows.
Because the interleaver is quadratic, the inner reads of all engines in one step fall in one row, and the four bits
of a symbol fall in four different banks.
The outer engines read rows 2t and 2t + 1, which lie in two banks.
Every access is then one word of one bank, without conflicts.
At three engines a bank would need 630 words, so three engines are not supported.

Throughput
----------

At full rate one channel codeword arrives every 60,000 core cycles, and every unit must keep up with that rate.
The tracker takes two tags a cycle with no back-pressure and produces a symbol every 15.8 cycles on average.
The deinterleaver does one read and one write of its SRAMs per symbol.
The frame reassembler sends 236 beats per 60,000 cycles, so the frame port is idle for more than 99% of the time at
full rate.
The decoder sets the rate.

Decode-cycle budget
-------------------

Single-port banks allow one access a cycle.
An inner step handles one symbol per engine, reads four rows and later writes four rows, so it takes two cycles.
An outer step handles one trellis step per engine in one cycle.

.. list-table::
   :header-rows: 1

   * - Pass at two engines
     - Steps an engine
     - Cycles (fill is an estimate)
   * - inner
     - 1,890 symbols
     - 3,780 + 120 = 3,900
   * - outer
     - 3,780 trellis steps
     - 3,780 + 70 = 3,850
   * - one iteration
     -
     - 7,750
   * - six iterations, with start-up and the decision write
     -
     - about 47,000 of 60,000

Seven iterations fit a period at two engines and three at one.
With the one engine built, a pass takes twice the cycles, six iterations take 91,458 cycles (decoder unit bench and
workload run), and the rated period is 120,000 cycles, in which six iterations fit.
The decoder's busy count of each codeword is kept in DECODE_LAST and DECODE_MAX, and the workload run reports the
largest as ``decode_cycles``.
The specification's limit is 60,000 cycles at two engines, scaled by ENGINES / 2, and the design aims at 50,000 at
six iterations.

A decode must stop reading its codeword buffer half before the deinterleaver refills it, which begins as soon as
the next codeword is complete in the other half.
No pass is ever abandoned.
Before each outer pass ``decoder_ctrl`` works out, from the symbols still due before the next codeword completes,
whether this outer pass and one more inner pass fit in the time left.
If they do not, this outer pass is the final one, and the codeword is counted in TRUNCATED when it has had fewer
iterations than ITERATIONS.
The final outer pass reads no channel flags, so it may run on after the half has been handed back.
ITERATIONS and SLOT_WEIGHT are taken when the decoder starts a codeword, so a register write never changes a
codeword part way through.

Periods and placeholders
------------------------

Every codeword period that the tracker counts gives exactly one frame, in order.
The tracker keeps its own time on ``clk_core``.
It closes each slot 32 cycles (TAG_LATENCY_MAX) after the cycle that the slot's time names, because a tag can reach
the port that late, so periods keep counting through detector blanking and through the wrap of the tag time.
During a search it keeps counting periods at the nominal rate.
When lock returns, the slots elapsed since the last accepted marker are rounded to the nearest whole number of
periods that agrees with the new marker's even or odd form, and exactly that many periods are counted for the
interval, so the frame count cannot slip.

Codewords are numbered at the deinterleaver output.
A codeword is a placeholder when any of the four periods that its symbols come from was spent searching.
A flywheel period, in which a marker was missed while the loop held, is decoded and its CRC sets the erasure flag.

The decoded bits of one codeword are held while its frame is sent.
Placeholders waiting to be sent are kept as two counts, those due ahead of the stored frame and those due behind
it.
When the stored frame is released, the count behind it moves into the count ahead, so the order holds around the
stored frame through a stall of any length.
A codeword whose final outer pass starts while the previous frame is still held becomes a placeholder and is
counted in DROPPED.

Two-engine derivative
---------------------

The derivative ``scppm_channel_e2`` is the same RTL with ENGINES = 2, which decodes at the full rate of one
codeword per 60,000 cycles.
ENGINES is chosen when the RTL is read: the define SCPPM_ENGINES = 2 selects two engines, and without it the package
gives one, so the released block's netlist does not change.
The RTL top stays ``scppm_channel`` in both, and only the sign-off configuration, the build folder and the hand-off
views carry the derivative's name.
The engine count can be read in CONFIG, whose low half reads 2, and the reset value of SLOT_WIDTH is the full-rate
slot of 1,653,905 (0x0019_3C91) in place of 3,307,811.

The first synthesis at two engines (run 19) gives 58,039 cells, of which 14,084 registers and 2,241 buffers, and
1,107,027 um2 of cell area, against 37,143 cells at one engine.
The plan's estimate of about 55,000 cells counted buffers apart and agrees within 2% on that basis (55,798).
The second engine adds 19,602 cells, 5,207 registers and 0.393 mm2, and the rest of the block grows by 1,294 cells,
mostly in the codeword buffer's wider read path.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, one engine
     - Cells, two engines
     - Registers, two engines
     - Cell area by LEF, two engines (um2)
   * - engine 0
     - 19,870
     - 20,290
     - 5,269
     - 401,398
   * - engine 1
     -
     - 19,602
     - 5,207
     - 393,093
   * - ``ext_store``
     - 1,846
     - 2,058
     - 857
     - 54,214
   * - ``qpp_address``
     - 1,257
     - 1,290
     - 134
     - 17,750
   * - ``decoder_ctrl``
     - 1,146
     - 1,182
     - 235
     - 20,327
   * - bank multiplexing (``decoder``)
     - 690
     - 698
     - 114
     - 10,825
   * - ``chan_deinterleaver``
     - 1,058
     - 1,035
     - 367
     - 24,554
   * - ``cw_buffer``
     - 518
     - 992
     - 137
     - 12,877
   * - ``frame_reassembler``
     - 1,190
     - 1,226
     - 281
     - 23,275
   * - ``slot_tracker``
     - 8,830
     - 8,922
     - 1,300
     - 135,186
   * - registers and resets
     - 729
     - 735
     - 183
     - 13,769
   * - total, with 9 cells not assigned
     - 37,143
     - 58,039
     - 14,084
     - 1,107,334

Synthesis is flat, so only registers and kept cells carry their unit's name.
``scripts/region_area.py`` assigns every other cell to the unit of most of its neighbours, ring by ring, which makes
the split between units an estimate, and the totals exact.

Six iterations take 46,122 cycles in the workload run at two engines.
With ITERATIONS = 15 at the full rate, the deadline lets decodes run eight, eight and seven iterations in turn
(61,496, 61,496 and 53,809 cycles), so a decode starts 0, 1,498 or 2,996 cycles after its codeword is complete and
the delay does not grow (the two-engine deadline bench, over 24 codewords).
