Interface
=========

The block has two clocks, two resets and four interfaces: time tags in, frames out, AXI4-Lite control and scan.
Everything on this page can be seen at the ports, and the testbench is written from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk_core``
     - 115 MHz (8.695 ns). Clocks everything except the AXI4-Lite interface.
   * - ``clk_ctrl``
     - 57.5 MHz (17.39 ns), divided from ``clk_core`` outside the block. Its rising edges coincide with every
       second rising edge of ``clk_core`` at the ports. Clocks only the AXI4-Lite interface.
   * - ``rst_core_n``
     - Active-low reset of the ``clk_core`` domain. Minimum length 4 ``clk_core`` cycles.
   * - ``rst_ctrl_n``
     - Active-low reset of the ``clk_ctrl`` domain. Minimum length 4 ``clk_ctrl`` cycles.

Both clocks must run while either reset is asserted.
Each reset is sampled by two registers of its own clock, so it changes only on an edge of that clock.
The control domain's internal reset asserts and releases two ``clk_ctrl`` cycles after its port changes.
The core's reset request follows its port two ``clk_core`` cycles later, and the core's internal reset two cycles
after the request, so that the register port has stopped taking transfers before the core resets.
With ``scan_mode`` high the port resets act directly.

Reset of the core domain alone
  Every ``clk_core`` register returns to its reset value: the slot tracker starts searching, the
  deinterleaver, codeword buffer, decoder and frame reassembler are emptied, and the settings registers
  (SLOT_WIDTH, LOOP, MARKER, ITERATIONS, SLOT_WEIGHT) and all status counters return to their reset values.
  A frame in progress is abandoned: ``frm_tvalid`` falls in the cycle the internal reset asserts, and the next
  frame starts with sequence number 0.
  Tags are ignored while the core is in reset.
  The AXI4-Lite interface keeps working, but takes no transfer while the core's reset is requested: reads and
  writes are held, with ``axil_arready``, ``axil_awready`` and ``axil_wready`` low from the first ``clk_ctrl``
  edge after the request asserts.
  They can rise again at the first ``clk_ctrl`` edge after the request ends, which may be one ``clk_core`` cycle
  before the internal reset releases, so a transfer is taken at the next ``clk_ctrl`` edge, once the core has left
  reset, and a read then returns the value of the running core.
  A transfer accepted in the last ``clk_ctrl`` cycle before the request completes on the bus.
  Such a read returns the register's value from before the reset, and such a write is cleared by the reset.

Reset of the control domain alone
  The AXI4-Lite interface returns to idle: ``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid``
  and ``axil_rvalid`` are low while it is in reset, and a transfer that was in progress is lost.
  A write whose handshake falls on the edge at which the internal control reset asserts is lost.
  The core domain, including every setting and counter, is not affected, and the frame stream continues.

Tags, ``tag_``
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``tag_time``
     - 64
     - Two time tags: tag 0 in bits 31:0, tag 1 in bits 63:32.
   * - ``tag_valid``
     - 2
     - Bit n qualifies tag n.

A tag is the detection time of one photon in units of 1/8192 of the ``clk_core`` period.
The block decodes every codeword at six iterations up to its rated rate of one channel codeword per
60,000 x 2 / ENGINES cycles, which is 120,000 cycles with the one engine it is built with.
Faster input is decoded with fewer iterations, each such codeword counted in TRUNCATED.
Bits 31:13 count ``clk_core`` cycles of the time tagger, so the time wraps every 524,288 cycles.
There is no back-pressure: a valid tag is taken in every cycle.
Within a cycle tag 0 is not later than tag 1, and tags of later cycles are not earlier than those of
earlier cycles.
A tag reaches the port no earlier than the cycle named by its bits 31:13 and at most 32 cycles after it
(TAG_LATENCY_MAX).
The block keeps its own time on ``clk_core``, so slots and codeword periods advance while no tag arrives, for
example while the detector is blanked.
Two tags in one slot set that slot's detection flag once.
The input delay is 3.9 ns after ``clk_core``.

Frames, ``frm_``
----------------

The frame output is an AXI4-Stream master on ``clk_core``, with ``frm_tdata`` (32 bits), ``frm_tuser``
(16 bits), ``frm_tlast``, ``frm_tvalid`` and ``frm_tready``.
Outputs are valid 3.5 ns after the clock edge, and ``frm_tready`` is needed 3.5 ns before it.
A beat is transferred in a cycle with both ``frm_tvalid`` and ``frm_tready`` high.
Once ``frm_tvalid`` is high, it and the beat stay unchanged until the beat is transferred.

Every frame has 236 beats, with ``frm_tlast`` on the last.
A frame carries the 7,526 user bits of one codeword: user bit 0 is in bit 31 of beat 0, user bit 32k+i is in bit
31-i of beat k, and bits 25:0 of beat 235 are zero.
``frm_tuser`` is the same on every beat of a frame:

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Description
   * - 15
     - erasure
     - 1 when the frame is a placeholder or failed its CRC
   * - 14
     - crc_error
     - 1 when the decoded frame failed its CRC
   * - 13
     - placeholder
     - 1 when the codeword was not decoded; the data beats are then zero
   * - 12
     - truncated
     - 1 when the frame's codeword was decoded with fewer iterations than it was due (metal-only ECO only, see
       Truncated flag); always 0 in every other design
   * - 11:0
     - sequence
     - frame number, 0 for the first frame after a core reset, incrementing by one each frame and wrapping

Each codeword period that the slot tracker counts gives exactly one frame, in order, whether the tracker was
locked, flywheeling or searching during it.
A codeword is sent as a placeholder when any of its symbols was received in a period spent searching,
because its symbols are then incomplete, and when its decoded bits had nowhere to go because the previous frame
was still stalled (see Back-pressure).
The first frame after a core reset carries the codeword of the first period counted after the reset and is sent
during the fourth, because the channel interleaver spreads every codeword over four periods.

Back-pressure
  ``frm_tready`` may stay low for any time.
  The decoded bits of one codeword are held while its frame is sent.
  A codeword whose final outer pass starts while the held frame has not been sent completely becomes a
  placeholder, counted in DROPPED, and keeps its place in the sequence.
  A decoded frame's first beat is offered at most about 2,500 cycles after its last decision is written (the
  CRC pass reads the decisions once before the frame is sent).
  At the rated rate a stall of up to about 100,000 cycles with one engine, or 45,000 with two, costs no codeword
  (the next decode's final pass starts about 112,000 or 56,000 cycles after the last one ended).
  A placeholder frame is sent and stalled like any other frame, and codewords that complete while it waits queue
  behind it in the same way.
  Placeholders waiting behind a stalled frame are counted, so a stall of up to 65,535 codeword periods (about
  34 s) keeps every frame, in order.

AXI4-Lite, ``axil_``
--------------------

The register interface is an AXI4-Lite slave on ``clk_ctrl`` with 8-bit byte addresses and 32-bit data.
Inputs are needed 8.7 ns before the ``clk_ctrl`` edge, and outputs are valid 8.7 ns after it.
Address bits 1:0 are ignored.
The responses are always OKAY (``axil_bresp`` and ``axil_rresp`` are 0).
The slave takes one write and one read at a time.
A write is accepted, with ``axil_awready`` and ``axil_wready`` high together for one cycle, once both
``axil_awvalid`` and ``axil_wvalid`` are high, and its response must be taken before the next write is
accepted.
A read is accepted with ``axil_arready`` for one cycle, and its data must be taken before the next read is
accepted.
``axil_wstrb`` selects the bytes written.
Writes to read-only or unused addresses are ignored, reads of unused addresses return 0, and bits outside the
fields below read 0.

Requests that meet
  A write and a read of the same register accepted in the same ``clk_ctrl`` cycle: the read returns the
  value before the write.
  A read accepted in any later cycle returns the written value.
  Two writes are applied in the order accepted, so the second one wins.
  A write reaches the core domain one ``clk_core`` cycle after it is accepted.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - CONFIG
     - RO
     - 0x5C50_0001
     - bits 31:16 block identifier 0x5C50; bits 7:4 REVISION, 1 in the metal-only ECO
       (``scppm_channel_e2_dense_eco3``) and 0 in every other design; bits 3:0 ENGINES, the number of decoder
       engines. The two-engine derivative and its ECOs read 0x5C50_0002, and the metal-only ECO 0x5C50_0012.
   * - 0x04
     - CONTROL
     - WO
     - 0
     - bit 0 RESTART: writing 1 sends the slot tracker back to search. bit 1 CLEAR (counter-clear ECO only):
       writing 1 clears the status counters, as described below; the released designs ignore this bit. Reads 0.
   * - 0x08
     - SLOT_WIDTH
     - RW
     - 0x0032_7923
     - bits 27:0 nominal slot width in tag units, with 8 fractional bits. The reset value is the rated rate,
       12,921.14 tag units (one codeword per 120,000 cycles with one engine). The two-engine derivative resets to
       0x0019_3C91, 6,460.57 tag units (one codeword per 60,000 cycles). The tracker loads it as its rate each time
       it starts to search.
   * - 0x0C
     - LOOP
     - RW
     - 0x0000_1004
     - bits 4:0 phase gain shift, bits 12:8 rate gain shift of the slot loop; see the slot tracker. Rate gain
       shift 10 to 31; smaller shifts are not supported. Taken at the first slot of each period's marker and when
       a search starts.
   * - 0x10
     - MARKER
     - RW
     - 0x0000_0412
     - bits 4:0 marker threshold, the least number of the 24 marker pulses that must be detected (default 18);
       bits 11:8 flywheel limit L: the L-th marker missed in a row returns the tracker to search (default 4; 0
       acts as 1). Taken at the first slot of each period's marker and when a search starts.
   * - 0x14
     - ITERATIONS
     - RW
     - 0x0000_0006
     - bits 3:0 decoder iterations, 1 to 15; 0 acts as 1. Taken when the decoder starts a codeword.
   * - 0x18
     - SLOT_WEIGHT
     - RW
     - 0x0000_0018
     - bits 7:0 channel metric of a slot with a detection. Taken when the decoder starts a codeword.
   * - 0x20
     - STATUS
     - RO
     - 0
     - bits 1:0 tracker state (0 searching, 1 locked, 2 flywheel); bit 4 decoder busy; bit 5 frame output
       stalled (``frm_tvalid`` high and ``frm_tready`` low)
   * - 0x24
     - RATE
     - RO
     - 0x0032_7923
     - bits 27:0 the tracker's present slot width, in the units of SLOT_WIDTH (0x0019_3C91 in the two-engine
       derivative)
   * - 0x28
     - TAGS
     - RO
     - 0
     - valid tags received
   * - 0x2C
     - MARKERS_FOUND
     - RO
     - 0
     - markers detected at or above the threshold
   * - 0x30
     - MARKERS_MISSED
     - RO
     - 0
     - markers missed while locked or flywheeling
   * - 0x34
     - LOCK_LOSSES
     - RO
     - 0
     - returns from flywheel to search
   * - 0x38
     - PERIODS
     - RO
     - 0
     - codeword periods counted by the tracker
   * - 0x3C
     - OVERRUNS
     - RO
     - 0
     - codewords written into a codeword buffer half that the decoder still held
   * - 0x40
     - DECODED
     - RO
     - 0
     - codewords decoded. DECODED and DROPPED count in the codeword's last busy cycle, one outer pass after
       TRUNCATED.
   * - 0x44
     - TRUNCATED
     - RO
     - 0
     - codewords decoded with fewer iterations than ITERATIONS, because the next codeword was due. Counted when
       the codeword's final outer pass starts, so a read during that pass sees TRUNCATED ahead of DECODED.
   * - 0x48
     - DROPPED
     - RO
     - 0
     - codewords sent as placeholders because the previous frame was still held, or because two codewords were
       already waiting for the decoder; these are also counted in DECODED
   * - 0x4C
     - DECODE_LAST
     - RO
     - 0
     - decoder busy cycles of the last codeword, from its start to its last decision written
   * - 0x50
     - DECODE_MAX
     - RO
     - 0
     - largest DECODE_LAST since the core reset, or since the last CLEAR in the counter-clear ECO
   * - 0x54
     - FRAMES
     - RO
     - 0
     - frames sent (last beat transferred)
   * - 0x58
     - CRC_ERRORS
     - RO
     - 0
     - frames sent with the crc_error bit
   * - 0x5C
     - PLACEHOLDERS
     - RO
     - 0
     - frames sent with the placeholder bit

Counters are 32 bits, count in the ``clk_core`` domain and wrap.
A register write made while a codeword is being decoded changes nothing in that codeword: ITERATIONS and
SLOT_WEIGHT act from the next codeword that the decoder starts, and the tracker settings from the next codeword
period or the next search.

Counter clear
  This applies to the counter-clear ECO of the compact derivative (``scppm_channel_e2_dense_eco1``, release 1.3)
  and to no other design.
  A write of 1 to CONTROL bit 1 (byte strobe 0 set) clears the fourteen registers at 0x28 to 0x5C (TAGS to
  PLACEHOLDERS, 448 bits) together, in one ``clk_core`` cycle, the clearing cycle.
  The clearing cycle is the first ``clk_core`` cycle after the write is accepted, at whose end the write reaches
  the core domain: from that edge on, the counters hold the cleared value plus the events of the clearing cycle.
  RESTART, whose pulse is registered at that edge, acts one cycle later.
  No event is lost.
  An event in the clearing cycle is counted after the clear, so a counter that increments in that cycle reads its
  increment afterwards, and the sums over the intervals between clears equal the counts without clears.
  TAGS, DECODED and DROPPED can count two events in one cycle, and read 2 after a clearing cycle with two events.
  DROPPED remains a part of DECODED.
  A codeword that finishes in the clearing cycle sets DECODE_LAST and DECODE_MAX to its busy cycles.
  Otherwise both read 0 after the clear until the next codeword finishes.
  A codeword in decode at the clear keeps its start, so its DECODE_LAST counts all its busy cycles, including
  those before the clear.
  RESTART and CLEAR written together both act.
  The clear changes no setting, no tracker or decoder state, no frame and no frame number.
  The rules for requests that meet are unchanged.
  A read accepted in the same ``clk_ctrl`` cycle as the write takes its data at the end of the clearing cycle,
  before the clear takes effect, so it returns the counts of every cycle before the clearing cycle; a read accepted
  in any later cycle returns the cleared value plus what has been counted since.
  No event falls between the two, so reading a counter with each clear gives intervals that sum to its count
  without clears.
  ITERATIONS is taken when a codeword starts, so a codeword that started before an ITERATIONS write finishes with
  the old count.
  DECODE_MAX therefore reflects a new ITERATIONS only when the clear is written after DECODE_LAST has changed at
  least once since the ITERATIONS write.
  For example, at two engines with ITERATIONS changed from 15 to 6 and CLEAR written at once, the codeword in
  decode finishes after the clear at 61,496 cycles, which DECODE_MAX keeps, while the following codewords take
  about 46,100.

Truncated flag
  This applies to the metal-only ECO of the compact derivative (``scppm_channel_e2_dense_eco3``, release 1.4)
  and to no other design, whose ``frm_tuser`` bit 12 stays 0.
  Bit 12 is 1 on every beat of a frame whose codeword the decoder cut short at the deadline, with fewer iterations
  than the ITERATIONS value taken when the codeword started.
  That is the event that TRUNCATED counts.
  The bit is 0 on every frame decoded with all its iterations and on every placeholder.
  A cut codeword whose frame is dropped because the previous frame is still held leaves as a placeholder with bit 12
  at 0, so the frames sent with bit 12 can count fewer than TRUNCATED.
  Counted from a core reset or a clear, once every frame of the codewords counted has been sent, the frames of
  those codewords sent with bit 12 plus the cut codewords dropped equal TRUNCATED.
  An ITERATIONS write during a decode changes nothing for that codeword: a codeword that started at 15 iterations
  and is cut after 8 is flagged, even when ITERATIONS has since been written to 2, and a codeword that completes
  the iterations taken at its start is not.
  A codeword lost to sync is a placeholder and is not flagged.
  Frame order, sequence numbers, the other status bits, the counters, the clear and the timing at the ports are
  those of the counter-clear ECO.

Scan, ``scan_``
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``scan_en``
     - 1 shifts the scan chains; 0 in functional operation. Also the test enable of every clock gate.
   * - ``scan_mode``
     - 1 in test: the port resets act directly. 0 in functional operation.
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - four chains of equal length, stitched in the layout. ``scan_out`` is low in the RTL. The counter-clear ECO
       adds no register, so its chains are release 1.2's, and the spare-cell design's unused spare flops are on no
       chain, so its chains are release 1.3's. The metal-only ECO stitches the one spare flop that it uses into
       chain 0, the chain nearest to it, so its chains are 3,519, 3,518, 3,518 and 3,518 flops.

In shift mode both clocks run at 25 MHz.
