Verification
============

The block is verified at its ports by the self-checking testbench ``scppm_tb`` (``tb/scppm_tb.sv``).
It places ``scppm_channel`` once, as ``dut``, turns the channel model's symbol streams into time tags, checks every
frame against the expected user bits and drives the AXI4-Lite interface as a master.
It reads nothing inside the block and is written from the interface and specification chapters only.
Every run ends with ``BENCH PASS`` or with ``BENCH FAIL`` and its reason, and a watchdog ends a run that stops making
progress.

Stimulus
--------

The channel model writes two pairs of files into ``tests/cases/channel``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``good_stream.hex``
     - 12 channel codewords as sent, 3,804 symbol values each (marker, then 3,780 interleaved symbols), with the
       interleaver starting from zeros
   * - ``good_frames.hex``
     - the 236 expected frame beats of each of the 12 codewords
   * - ``crc_stream.hex``, ``crc_frames.hex``
     - the same, with codewords 4 and 5 encoded with a wrong CRC field

The bench plays the 12 channel codewords in a loop and numbers them from the start of the first pass, so channel
codeword 12 is the first codeword of the second pass.
A run starts 640 symbols before channel codeword 12 (about 10,000 cycles), which gives the tracker a stretch of
signal before the first marker.
Because the interleaver of the stream restarts from zeros at every pass, codewords 9, 10 and 11 of a pass are
incomplete.
Their frames may carry crc_error, but a frame that passes its CRC must still equal the expected user bits.

Tags are made from the symbols as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - slot width
     - in ``workload`` and ``crc_errors`` the reset value of SLOT_WIDTH, which is the rated rate (12,921.14 tag
       units with one engine, one channel codeword per 120,000 cycles); in the other runs full rate (6,460.57 tag
       units, one channel codeword per 60,000 cycles), written to SLOT_WIDTH before a RESTART, 100 ppm
       shorter in ``stall``, and 6,472.30 tag units (SLOT_WIDTH 0x0019_484C, 32 cycles over 40.5 slots) in
       ``late_seat``
   * - detections
     - at most one per slot, with probability p_signal in the pulse slot and p_background in every other slot,
       guard slots included
   * - probabilities
     - p_signal 0.9 and p_background 0.0005, with p_signal raised to 0.95 in ``crc_errors``, ``lock_loss`` and
       ``marker_pairs``, which count markers exactly, p_background raised to 0.002 in ``weak_channel`` and set to 0 in
       ``late_seat``
   * - detection time
     - signal at the slot centre with a normal spread of 0.05 slot, background uniform inside the slot, both
       rounded down to a tag unit and kept inside the slot
   * - port cycle
     - the cycle named by bits 31:13 plus a uniform delay of 0 to 32 cycles, raised where needed so that tags stay in
       time order and at most two share a cycle, tag 0 the earlier
   * - lone tags
     - a tag alone in its cycle is driven as tag 0, or in ``weak_channel`` and ``late_seat`` as tag 1 in half of
       the cycles at random
   * - lane mark
     - in ``weak_channel``, a detection added in slot 11 of every symbol that the codeword buffer keeps in lane 3
       of a word of its upper macro (codeword symbol s >= 1,890 with (s - 1,890) mod 4 = 3, found through the
       channel interleaver)
   * - late seat
     - in ``late_seat``, the first detection is placed at its slot centre and reaches the port 32 cycles late,
       no detection is sent before it is due, and every later tag has no delay
   * - fade
     - signal detections removed for a time window, background kept

A period below means one channel codeword at that rate.
Signal detections spread evenly over their slot would carry no timing at all for the slot loop, which measures
each detection against the slot centre, so the bench follows the pulse shape of the reference model.
``+seed=N`` seeds ``$urandom``.
The bench drives every input 1 ns after the rising edge of ``clk_core`` and samples every output at the falling edge,
so no check depends on the order in which a simulator runs processes at an edge.
``clk_ctrl`` rises with every second rising edge of ``clk_core``, and ``+period_ns`` sets the ``clk_core`` period
(8.695 ns by default).

Power-on
  Both reset ports are held high for 4 cycles, then low for 8 ``clk_core`` cycles (4 ``clk_ctrl`` cycles), then
  released.
  The first high interval gives the internal resets a falling edge in a two-state simulator that starts every
  register at zero, where a reset held from time zero would never reach registers on gated clocks.

Checks in every run
-------------------

Frames
  Every beat stays unchanged until it is transferred.
  ``frm_tuser`` is the same on all 236 beats, ``frm_tlast`` is set on beat 235 only, bits 25:0 of beat 235 and
  bit 12 of ``frm_tuser`` are zero.
  The erasure bit equals crc_error or placeholder, a placeholder carries no crc_error and only zero data.
  Sequence numbers start at 0 after each core reset and rise by one a frame.

Frames against codewords
  After each core reset the first decoded frame is matched by its content to one of the eight codewords sent last.
  The frame after the one for codeword k must then be for codeword k + 1.
  A decoded frame without crc_error must equal the expected user bits exactly.
  After the match a placeholder or a crc_error is a failure unless the run expects it for that codeword.
  A run fails when eight frames after a reset bring no decoded frame that matches.

AXI4-Lite
  Responses are OKAY, ``axil_awready`` and ``axil_wready`` are high together, no handshake output is unknown after
  power-on, and every ready and valid is low while the control domain is in reset.
  No write is accepted while the core domain is in reset.

Resets
  The bench models each internal reset as two registers of its own clock, as the interface specifies.
  ``frm_tvalid`` must be low in every cycle in which the core domain is in reset, which includes the cycle in which
  the internal reset asserts.

Registers
  The bench keeps a model of the five read-write registers with their fields and write strobes and compares every
  read against it.
  Bits outside the fields that the interface gives must read 0.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 26 44 16

   * - Run
     - Plusargs
     - What it checks
     - Covers
   * - workload
     - ``+test=workload +seed=1``
     - Four codewords at the rated rate, each frame exact. Prints ``FIGURE decode_cycles`` (DECODE_MAX) and
       ``FIGURE engines`` (CONFIG bits 3:0). Fails on TRUNCATED above 0, on OVERRUNS or DROPPED above 0, and on
       ``decode_cycles`` of 50,000 or more with two engines.
     - throughput, R2, R5
   * - registers
     - ``+test=registers +seed=2``
     - Reset value of every register, read and write of every RW register with four patterns, each write strobe,
       address bits 1:0, writes to read-only and unused addresses, reads of unused addresses, RESTART loading
       SLOT_WIDTH into RATE, a write and a read of one register accepted with the read 2 cycles before to 2 cycles
       after the write, and two writes in a row.
     - interface, registers
   * - resets
     - ``+test=resets +seed=3 +verilator+rand+reset+2``
     - The run starts from a random state. Core, control and both resets at their minimum length are started at
       each of 12 ``clk_core`` offsets against a write and against a read (4 cycles before the request to 7 after),
       and an access follows in the first ``clk_ctrl`` cycle after each reset, at both phases of ``clk_ctrl``. In
       traffic, a control reset with a frame and a read in progress leaves that frame whole and the settings
       written before it in place. A core reset at beat 100 of a later decoded frame then returns settings and
       counters to their reset values, the first write after it holds, and the next frame has sequence number 0.
     - R3, interface resets
   * - lock_loss
     - ``+test=lock_loss +seed=4``
     - A 50 us fade (5,750 cycles) is centred on the marker of codeword 13 at the default flywheel limit. A
       flywheel limit of 1 is written at the centre of the fade, after that period has begun, so the miss still
       counts against the default. The tracker reports flywheel with MARKERS_MISSED 1 and relocks at the next
       marker, and codeword 12 decodes exactly. At the limit of 1 the signal is then lost over the marker of
       codeword 16. The tracker searches
       (LOCK_LOSSES 1, MARKERS_MISSED 2) and relocks at the next marker, at least one placeholder is sent, sequence
       numbers and codeword order hold throughout, and codeword 17 decodes exactly.
     - R7, lock loss
   * - crc_errors
     - ``+test=crc_errors +seed=5``
     - ``crc_stream`` is played at the rated rate from codeword 16, so codewords 16 and 17 (positions 4 and 5)
       arrive back to back with crc_error and their given data. DECODE_LAST of each decoded frame is checked against the
       latency at the ports. The tags then stop after the next marker, and TAGS, MARKERS_FOUND, MARKERS_MISSED,
       LOCK_LOSSES, PERIODS, OVERRUNS, DECODED, TRUNCATED, DROPPED, DECODE_MAX, FRAMES, CRC_ERRORS and PLACEHOLDERS
       are checked exactly.
     - R4, CRC failure
   * - stall
     - ``+test=stall +seed=6``
     - With slots 100 ppm faster than SLOT_WIDTH, ``frm_tready`` held low for 2.25 periods from beat 100 of the
       second decoded frame. STATUS shows the output stalled, and the mean of 40 RATE reads lies within 30 ppm of the sent
       slot width.
       The held frame completes exactly, the codewords whose decodes end during the stall are placeholders counted
       in DROPPED, the next codeword decodes, and order and sequence numbers hold.
     - R1, back-pressure, slot-rate offset
   * - iterations15
     - ``+test=iterations15 +seed=7``
     - At ITERATIONS 15 and full rate the frames come in order and exact, and every decode is counted in
       TRUNCATED. ITERATIONS 2 and SLOT_WEIGHT 0 are written once STATUS shows the second decode running. That
       codeword still decodes with the old settings and is counted in TRUNCATED. The next is not counted, fails
       its CRC and has a smaller DECODE_LAST than the codewords before and after it. With 6 and 24 restored, the
       codeword after decodes exactly and is counted in TRUNCATED exactly when full rate is above the rated rate.
     - R2, R6
   * - weak_channel
     - ``+test=weak_channel +seed=8``
     - Full rate at ITERATIONS 2, SLOT_WEIGHT 1 and a marker threshold of 10, p_signal 0.9 with lone tags on
       either lane and the lane mark. Codewords 12 to 15 must all decode exactly, codeword 12 first.
     - decoder metrics, binner of tag 1, codeword buffer lanes
   * - late_seat
     - ``+test=late_seat +seed=9``
     - Right after power-on, with LOOP 0x0000_1F1F (both shifts 31) and the slot width of the run written before a
       RESTART, the time base is seated by a tag 32 cycles late and the next tag is on time. The first marker,
       200 symbols later, must be found (STATUS locked, MARKERS_FOUND 1, MARKERS_MISSED 0).
     - time base jump, binner of tag 1
   * - marker_pairs
     - ``+test=marker_pairs +seed=10``
     - Full rate, with the stream placed so that the last slot of every marker ends 7,326 tag units into its
       ``clk_core`` cycle, in the same cycle as the slot before it. The tags stop 1,000 cycles after the marker of
       codeword 14, and the tracker must be locked with MARKERS_FOUND equal to the three markers sent and
       MARKERS_MISSED 0.
     - marker found in the second slot of a cycle

The sign-off command adds ``+period_ns=8.695`` to each run.
Frames are sunk with ``frm_tready`` always high except in ``resets``, where it is high in 80% of cycles at random,
and in the stall of ``stall``.

Derived limits
--------------

Latency at the ports
  The reference point of a codeword is the end of data slot 15 of the last channel symbol that carries one of its
  symbols.
  No frame can start before that symbol is known and the decode has run, so the latency from there to the first
  beat is at least DECODE_LAST.
  The specification does not state how long the reassembler takes to read and check the 237 decision words before
  the first beat.
  It does state that at full rate (60,000 cycles a codeword) a stall of about 42,000 cycles costs no codeword.
  Since the decisions are held from the end of a decode until the frame's last beat, and the next decode ends a
  period later, the first beat must follow the end of the decode within 60,000 - 42,000 - 236 cycles.
  Less 32 cycles of tag latency, the bench allows DECODE_LAST plus 17,732 cycles.
  This bound alone is loose, so ``crc_errors`` also times every decode through STATUS bit 4.
  It reads STATUS back to back, which takes one read every 6 ``clk_core`` cycles, and requires the busy interval it
  sees to match DECODE_LAST within 32 cycles.
  A busy count at half rate, the case that R4 describes, fails both checks.

PERIODS
  The first frame after a core reset is for the fourth period that the tracker counts, and every period gives one
  frame.
  So after the frame of codeword k has been sent and while channel codeword c is being received, PERIODS equals
  FRAMES + c - k.
  ``crc_errors`` reads it 1,000 cycles after the marker of channel codeword c has ended, before codeword c - 3
  completes.

Dropped codewords
  A codeword becomes a placeholder exactly when its final outer pass starts while the held frame is unfinished.
  The bench estimates each decode's end as the codeword's reference point plus the DECODE_LAST of the first frame,
  and requires placeholders for the codewords whose estimate falls inside the stall.
  An estimate within 3,000 cycles of either end of the stall fails the run as undecidable.

Decode cycles and settings
  Input faster than the rated rate is decoded with fewer iterations, and each such codeword is counted in
  TRUNCATED.
  At full rate 15 iterations never fit, 2 always do, and 6 fit only with two engines.
  The deadline may end a decode before the next codeword is due, so the settings are written only once STATUS
  shows the next decode running.
  With SLOT_WEIGHT 0 every channel metric is zero, so the decoded bits fail the CRC.

Transfers that meet a reset edge
  A write accepted on the ``clk_core`` edge at which the core reset asserts is cleared by that reset.
  A write accepted on the ``clk_ctrl`` edge at which the control reset asserts may be applied or lost, since the
  interface does not order the two, and the bench takes either value.
  A read that meets a core reset may return 0, the value before or the reset value.
  An access that starts after a reset has ended must complete normally.

RATE
  RATE moves with every detection.
  With the default gains (phase shift 4, rate shift 16), a model of the slot loop gives RATE a spread of about
  13 ppm, and the mean of 40 reads taken 2,500 cycles apart a spread of about 2 ppm, even with detections spread
  evenly over their slots.
  ``stall`` requires that mean within 30 ppm of the sent slot width, which lies 100 ppm from SLOT_WIDTH, so the
  check shows that the rate loop has followed the offset.
  The bound must be derived again if the default gains change.

Rates
  ``workload`` runs at the rated rate, at which every codeword must decode at six iterations, and ``crc_errors``
  too, because only there does every decode end before the next one starts, which the busy timing needs.
  The other runs play at full rate to keep the runs short. Where full rate is above the rated rate, their decodes
  are cut short and counted in TRUNCATED, and every frame must still be exact.
  After a core reset SLOT_WIDTH returns to the rated rate, so ``resets`` writes the full-rate value again.

Flywheel limit
  The bench reads the flywheel limit as the number of missed markers in a row that returns the tracker to search,
  so a limit of 1 gives up at the first miss, and it uses no limit below 1.

Register reset values
  PERIODS may read 1 right after reset, since the tracker may count its first search period at once.

Weak channel
  With SLOT_WEIGHT 1 a detection is worth one unit of metric, so an error of one unit in any state or branch
  metric is as large as a detection, and two iterations leave the decoder little to spare.
  At p_signal 0.9 these settings still decode every codeword of the run, while p_signal 0.85 already costs
  codewords at the run's seed.
  The lane mark gives the real design one doubtful symbol in eight of each upper macro, and a write mask that
  lets a lane 3 write reach lane 2 doubles that.
  The marker threshold is lowered so that the run judges the decoder and not the tracker.

Marker pairs
  At full rate a codeword period is exactly 60,000 cycles, so every marker ends at the same place in its cycle.
  A full-rate slot is 6,460.57 tag units, so a slot that ends 6,460.57 to 8,191 units into a cycle shares that
  cycle with the slot before it, and the tracker takes both in one cycle.
  The run places the marker end at 7,326 units, in the middle of that range.

Late seat
  A tag 32 cycles late seats ``now`` 32 cycles behind the tagger, and the next tag, on time, pulls it forward by
  exactly 32 cycles, which the NCO must add to its slack.
  At 6,472.30 tag units a slot, 32 cycles are 40.50 slots.
  At shifts of 31 the loop corrections round to zero for any error below 2^22 tag units, so the slot grid stays
  where the seat put it, centred on the detections.
  If the jump were lost, every detection would lie within 0.15 slot of a slot boundary and the marker would
  stay far below its threshold of 18.

Running
-------

``tb/bench.f`` lists the package, the RTL, the SRAM models, the clock-gate model and the bench, with
``+define+FUNCTIONAL``.
With Verilator::

    verilator --binary --timing -j 2 -f tb/bench.f --top-module scppm_tb -Wno-fatal --Mdir BUILD -o bench
    BUILD/bench +test=workload +seed=1 +period_ns=8.695

With the four-state simulator of ``tools/``, the same file list and plusargs apply.
Both are run from the project's root, where the bench finds ``tests/cases/channel``.
A few plusargs help in diagnosis and are used by no run.
``+cases=DIR`` reads the channel files from another folder, ``+lead=N`` sets the lead-in in symbols,
``+tag_delay=N`` sets the largest tag delay, and ``+p_signal=P`` and ``+p_background=P`` override the probabilities.

Qualification of the bench
--------------------------

Every run passes, in both simulators and from random start states, on a behavioural model of the block that follows
this manual and is kept outside the repository.
With one fault put into that model at a time, the runs below fail as shown.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Message
   * - one data bit of codeword 14 inverted
     - workload
     - ``frame 3 (codeword 14), beat 17: 0xc5b49897, expected 0xc5b498b7``
   * - sequence number 3 skipped
     - workload
     - ``frame sequence number 4, expected 3``
   * - DECODE_LAST at half its value
     - crc_errors
     - ``decoder busy for about 94000 cycles in STATUS, DECODE_LAST 47000``
   * - decisions of a stalled frame overwritten
     - stall
     - ``frame 3 (codeword 14) should be a placeholder``
   * - stream file cut short
     - workload
     - ``good_stream.hex has no symbol 45149``

Mutant check
~~~~~~~~~~~~

The mutant check of the sign-off command left the survivors below with the seven earlier runs.
Each of the two later runs was first made on the mutant alone, both in the sign-off command's mutated netlist and
with the change written by hand into a copy of the RTL outside the repository, and failed there.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - ``u_inner.u_beta_metric.gamma[157]`` bit 3 inverted (``inner_branch_metric.sv``)
     - weak_channel (watchdog, no frame matches)
   * - ``u_outer.u_beta_state.value[42]`` inverted (``gated_register.sv``)
     - weak_channel (watchdog; by hand, an assertion in ``siso_outer``)
   * - ``u_cb1`` write mask bit of lane 2 stuck at 1 (``sram_512x64.sv``)
     - weak_channel (``first decoded codeword 13, expected 12``)
   * - ``u_binner1.base1[4]`` stuck at 0 (``tag_binner.sv``)
     - weak_channel and late_seat (``tracker state 0 after the first marker, expected locked``)
   * - bit 5 of ``jump`` stuck at 0 (``tag_input.sv``)
     - late_seat (``tracker state 0 after the first marker, expected locked``)

The last full sign-off run, with nine runs, left seven survivors: three of the 30 mutants drawn over all modules
and four of the 20 drawn in control logic.
Two of them are now caught by the bench and two are proved to change no output.
The other three remain survivors.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - ``settings_load`` inverted as the condition of the ``flywheel_limit`` register (``slot_tracker.sv``)
     - caught by lock_loss (``tracker state 0 after a faded marker, expected flywheel``), because the limit of 1
       written during the faded marker acts at once
   * - bit 5 of the slot place inverted in the marker end condition of ``found_event`` (``slot_framer.sv``)
     - caught by marker_pairs (``MARKERS_FOUND: register 0x2c reads 0x00000001, expected 0x00000003``), because
       a marker that ends in the second slot of a cycle is not counted
   * - ``u_count_tags.u_gate.enable`` stuck at 1 (``tracker_counter.sv``)
     - proved equivalent at the ports of ``tracker_counter``
   * - ``g_half[1].port_write`` never reset (``cw_buffer.sv``)
     - proved equivalent at the ports of ``cw_buffer``
   * - ``read_symbol`` never reset (``decoder.sv``)
     - survivor, the proof is inconclusive
   * - ``write_seen`` never reset (``core_regs.sv``)
     - survivor, the proof is inconclusive
   * - bit 0 of the first operand stuck at 0 in ``x - y`` of ``metric_max`` (``siso_outer.sv``)
     - survivor, the proof is inconclusive

Both catches were made on the sign-off command's mutated netlist, and the lock_loss catch also with the change
written by hand into a copy of the RTL outside the repository.
Both runs pass on the RTL and on the mutated netlist with no mutant on.

Proofs
^^^^^^

``make mutant-proofs`` runs the proofs listed in ``tests/equivalence/mutants/proofs.json`` and fails unless
every one is proved.
For each proof, ``tests/equivalence/mutants/mutate.py`` copies the RTL file into the build folder and makes the
listed change there, and every change must match the text exactly once.
Synthesis builds the original module with its registers kept by name.
The equivalence checker then makes two comparisons, each from a reset followed by free inputs:

* the mutated RTL against that netlist, for any power-up of either, and
* the original RTL against the same netlist.

A proof passes only when both comparisons are proved, and an inconclusive or timed-out comparison fails it.

.. list-table::
   :header-rows: 1

   * - Proof
     - Module compared
     - Reset
     - Result
   * - count_tags_gate
     - ``tracker_counter``
     - ``rst_n`` low for one cycle
     - proved, under a second
   * - port_write_reset
     - ``cw_buffer``, with its macros replaced as in ``sram_idle.sv``
     - ``rst_n`` low for one cycle
     - proved, about a second

``sram_idle.sv`` stands in for the SRAM macro.
It passes the write, address, data and mask pins to a black box only while A_MEN is high, and 0 otherwise,
because the kit's behavioural model neither reads nor writes while A_MEN is low and holds A_DOUT.
The box pins are compared, and A_DOUT is an input common to both designs.

``make mutant-proofs-bad`` runs two wrong changes of ``tracker_counter`` from ``bad_proofs.json`` (the upper
bit of the increment lost, and ``count`` never reset), so it must fail.
It failed, with both mutated modules found not equivalent.

Survivors
^^^^^^^^^

``make mutant-proofs-open`` runs the attempts in ``open_proofs.json``.
None of them is proved, so the target fails.
The arguments below are reasoning, not proof, and the three mutants stay survivors.

``read_symbol`` never reset (``decoder.sv``)
  The register is loaded with 8 in cycle 1 of every inner pass, in the same cycle that sets ``read_active``, and
  is used only while ``read_active`` is set, so its value before the first pass is never read.
  The attempt compares ``decoder_buffer.sv``, the decoder with the codeword buffer that ``cbr_index`` drives,
  wired as in the top, with the SRAMs as in ``sram_idle.sv`` and ``test_en`` held at 0.
  The original RTL is proved against its netlist.
  For the mutant the checker finds no relation between the registers, because the two ``read_symbol`` registers
  agree only while ``read_active`` is set, and it ends inconclusive when its search has used its share of the
  900 s budget (after 638 s).

``write_seen`` never reset (``core_regs.sv``)
  The flag is loaded from ``reg_wr_valid`` on every ``clk_core`` edge, so the mutant can differ only on the first
  edge after the core's reset, and only if ``reg_wr_valid`` is high there.
  ``axil_awready`` follows the core's reset request, which releases two cycles before the core's reset, so the
  first write after a core reset is accepted no earlier than three cycles after the request and reaches
  ``reg_wr_valid`` one cycle after the reset has ended.
  A write accepted before the request is over before the core leaves a reset of the minimum length.
  With ``scan_mode`` high the two would have to meet within a reset shorter than the minimum.
  The attempt compares ``register_port.sv``, which holds the reset synchronizers, ``axil_regs`` and
  ``core_regs`` wired as in the top, with ``clk_ctrl`` made from every second ``clk_core`` edge by a clock gate
  and a phase register that has no reset, and with ``scan_en`` and ``scan_mode`` held at 0.
  When a clock edge may act as the clear that it releases ends, the checker reports a difference, which a
  four-state simulation of its inputs does not show.
  A case that gives such a difference is a core reset one cycle long, with ``axil_awready`` raised on the
  ``clk_ctrl`` edge before the request and the write accepted on the next one, so that ``reg_wr_valid`` rises
  one edge before ``core_rst_n`` is released.
  If that edge acts, the design drops the write and the mutant applies it.
  The case needs a reset shorter than the minimum and an edge that acts as the reset is released, which the
  removal check of timing rules out.
  With the releasing edge taken as still in reset (``reset_release`` in ``open_proofs.json``), the checker finds no
  difference but no relation between the registers either, and ends inconclusive after 748 s of search.

Bit 0 of the first operand stuck at 0 in ``x - y`` of ``metric_max`` (``siso_outer.sv``)
  The sign-off command names the mutated cell only as one subtraction in the logic of ``u_beta_start.data``, and
  the attempt mutates the comparison for state 3 of the beta recursion as one such case.
  Only the sign of the 14-bit difference is used.
  Clearing bit 0 of an odd x changes that sign only when x - y is 0, where both choices give the same value, or
  8,192, where the modulo comparison that the design relies on would already be wrong.
  The beta metrics start from 0, from the acquisition or from the terminating values, and their spread stays far
  below 8,192, but a proof needs that bound on the spread as an invariant, which the checker does not find.
  The attempt compares ``decoder_buffer.sv`` as for ``read_symbol``.
  The original RTL is proved against its netlist, and the mutant ends inconclusive after 752 s of search, with no
  relation between the registers found.

With the ten runs the check catches 27 of the 30 mutants drawn over all modules and 18 of the 20 drawn in control
logic (``signoff run signoff/scppm_channel.toml --only bench,mutants``).
The sign-off command does not read the proofs above, so it still lists the two proved mutants as survivors.

Status
------

The runs were last made on the RTL with one decoder engine, in Verilator in the sign-off command.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Verilator CPU time in the sign-off command
   * - workload
     - pass, ``decode_cycles`` 91,458, ``engines`` 1
     - 5.5 s
   * - registers
     - pass
     - 0.0 s
   * - resets
     - pass
     - 3.2 s
   * - lock_loss
     - pass
     - 3.7 s
   * - crc_errors
     - pass, busy in STATUS 91,464 cycles against DECODE_LAST 91,458
     - 4.8 s
   * - stall
     - pass, mean RATE 0.1 ppm from the sent slot width
     - 3.4 s
   * - iterations15
     - pass, DECODE_LAST 60,972 at 15 and at 6 iterations, 30,486 at 2
     - 3.0 s
   * - weak_channel
     - pass
     - 2.8 s
   * - late_seat
     - pass
     - 0.0 s
   * - marker_pairs
     - pass, weakest marker 20 of 24 pulses
     - 0.9 s

Together the ten runs take 27.4 s of CPU time, of the 40 s allowed.

Two-engine derivative
---------------------

The locked bench reads ENGINES from the package, so the derivative's configuration runs the same ten runs on the
two-engine build, where they pass in 82 s in all (run 19).
The channel cases carry transmitted user data and serve both engine counts.
The decoder unit bench reads ``expect_e1_*`` or ``expect_e2_*`` by the engine count, and ``make unit-e2`` runs it
at two engines.

The deadline bench ``deadline_tb`` (``tests/e2/deadline_tb.sv``, ``make e2-deadline-bench``) is written from the
interface chapter and drives the ports only.
It plays ``tests/cases/long_channel``, 28 codewords in one unbroken interleaver stream from
``tests/e2/gen_long_channel.py``, at the full rate with ITERATIONS = 15, and checks codewords 1 to 24.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
   * - every frame in order, with its user bits and no CRC error
     - exact
   * - FRAMES, DECODED, TRUNCATED and PLACEHOLDERS at each frame's first beat; OVERRUNS, DROPPED and CRC_ERRORS
     - exact, the last three 0
   * - busy intervals in STATUS against DECODE_LAST
     - within the polling tolerance
   * - start delay after the codeword is complete
     - 3,917 cycles (one outer pass and 64 cycles), and no growth from the first half of the run to the second
   * - first beat after the last decision write
     - 2,600 cycles

A decode goes on only while at least 489 codeword symbols (7,713 cycles) are still due, which is more than the next
outer and inner pass take, so the final outer pass starts before the next codeword is complete and a decode never
starts more than one outer pass late.
The bench leaves a noisy channel, back-pressure, resets, lock loss, register writes during a decode and netlist
simulation to the locked bench.

Writing the deadline bench from this manual showed three points that it leaves open, and the bench assumes the
block's behaviour for each.
The latency of the interface chapter is counted from the last symbol sent, which for an even codeword is four
symbols (63 cycles) before the codeword is complete, because the interleaver delays its last symbols.
The manual does not state when DECODED counts (the block counts a finished decode), nor the gap between two
decodes back to back (the block takes 2 cycles, and the bench allows 8).

Mutant check at two engines
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The locked bench draws the same mutants at two engines and catches 27 of the 30 drawn over all modules and 14 of
the 20 drawn in control logic, exactly the bar (``--out`` of its own, 757 s).
The derivative's configuration adds one extra bench, ``exact_frames_tb`` (``tests/e2/exact_frames_tb.sv``), with
which the check catches 27 of 30 and 17 of 20. Extra benches do not count at a release, so the release figures
are the locked bench's.

``exact_frames_tb`` plays six codewords of an erasure channel at the full rate with ITERATIONS at 1.
In that channel 30% of the pulses are removed, the markers stay whole, and each remaining pulse gives one tag at
its slot centre (``tests/cases/exact_frames``, from ``tests/e2/gen_exact_frames.py``).
The decoded frames of codewords 1 and 2 must equal the model's decisions bit for bit, the CRC error bit included.
One iteration leaves about a hundred decision errors in a codeword, so any change in either engine's window store
or boundary metrics moves some of them, where the locked bench's corrected frames cannot show it.

The unit bench ``engines_tb`` (``make e2-engines``) compares, after every pass of three codewords back to back,
each engine's extrinsic rows (signatures of 120 rows) and the metrics it hands on with the model's
(``tests/cases/engines``, from ``tests/e2/gen_engine_cases.py``, which takes them from the model's ``boundaries``).
Its second run resets the decoder during a pass, then checks the outputs and a fresh decode.
The unit bench ``strobe_reset_tb`` (``make e2-strobe-reset``) checks the register strobes of ``core_regs`` around a
core reset.

.. list-table:: The nine survivors of the locked bench at two engines
   :header-rows: 1

   * - Mutant
     - Caught or proved by
   * - row 1's write enable of engine 1's outer beta window stuck at 0
     - ``exact_frames_tb`` (frame 1, beat 126 reads 0x43a72d90 for 0x4ba72d90) and ``engines_tb``
   * - row 4's clock-gate enable of engine 1's inner alpha window stuck at 0
     - ``exact_frames_tb`` (frame 1, beat 0) and ``engines_tb``
   * - ``pass_inner`` inverted in the update of ``first_outer``
     - ``exact_frames_tb`` (frame 2, beat 117) and ``engines_tb``
   * - ``read_symbol`` never reset (decoder)
     - ``engines_tb +test=reset``: ``cbr_index`` reads 498 after the reset; the codeword buffer reads the index only
       with ``cbr_valid``, so no port shows it
   * - ``write_seen`` never reset (core registers)
     - ``strobe_reset_tb``: a strobe that rises in the first cycle after a core reset is taken; no legal reset at
       the ports lets it rise then
   * - the tag counter's clock-gate enable stuck at 1
     - proved to change no output (``count_tags_gate``, which holds for any engine count)
   * - ``port_write`` of the codeword buffer's half B never reset
     - proved to change no output at two engines (``port_write_reset_e2``, ``make e2-mutant-proofs``)
   * - ``rows`` of engine 1's outer beta window never reset
     - open: every clock edge in reset loads zeros into the rows, so no output changes after a legal reset, and the
       proof ends undecided after 675 s
   * - ``pass_done`` stuck at 0 as the condition of ``first_outer``
     - open: ``first_outer`` stays high one cycle longer between passes or while idle, when nothing reads it, and
       the proof ends undecided after 753 s

``make e2-mutant-catch`` applies each caught mutant as a patch (``tests/cases/mutants_e2``) to a copy of the RTL,
runs its test on the clean RTL, which must pass, and on the copy, which must fail; it reports 8 of 8 runs caught.
``make e2-mutant-catch-bad`` gives it a patch that changes only a comment, and fails as it must.
``make e2-mutant-proofs-open`` holds the three undecided proofs (the two open mutants and ``read_symbol`` at two
engines); it takes about 45 minutes and fails, so it runs in no check list.
The catch by ``exact_frames_tb`` of ``pass_inner`` rests on one seed of the generated channel, on which stale
boundary metrics move six decisions of codeword 2; other seeds moved none to ten.

Counter-clear ECO
-----------------

The counter-clear ECO of the compact derivative (chapter "Interface", section Counter clear) brings its tests as a
patch in ``eco/``, which make applies to a copy of ``tb/`` and ``tests/`` in the ECO's build folder, beside the
patched RTL: a ``counter_clear`` run in the design's own bench, which clears at two quiet points of traffic in which
every counter counts and holds each counter read just before and after to what the ports show, and the bench
``counter_clear_tb``, written from the interface chapter, with one case a run:

* ``traffic``: clears at quiet points of traffic for every counter;
* ``meet``, for each of the twelve event counters: a clear moved cycle by cycle across one of the counter's events
  (two-event counters with two events), each trial read before the clear, with it and after it, so that every
  event is counted once, before the clearing cycle or after it;
* ``finish``: a codeword finishing in the clearing cycle, which DECODE_LAST and DECODE_MAX take;
* ``in_decode``: a codeword in decode at the clear, whose DECODE_LAST counts its busy cycles from its start;
* ``restart``: RESTART and CLEAR in one write;
* ``read_order``: reads accepted in the write's ``clk_ctrl`` cycle and in the next;
* ``after_reset``: a clear written in the first cycle after a core reset and after a control reset;
* ``iterations``: the sequence of the design review's case E4, ITERATIONS changed from 15 to 6 with CLEAR written
  at once;
* ``intervals``, for each of the fourteen registers: the same traffic run twice, with random clears and with
  writes of 0 at the same cycles, each with a read of the counter accepted together with the write; the sums over
  the intervals must equal the counts without clears (for DECODE_LAST and DECODE_MAX, each interval's reading
  against the decodes that ended in it).

``make eco1-counter-clear-bench`` runs the 33 cases on the patched RTL, and ``make
eco1-counter-clear-bench-released`` runs them on release 1.2's RTL, which ignores CLEAR, and passes only when all
33 are built and fail.
In run 29, whose RTL registered the clear pulse, 15 cases failed: every meet case, ``finish``, ``read_order`` and
the TAGS interval sum, each for an event in the cycle before the clearing cycle (design review, "Counter-clear ECO",
E6); since run 30 all 33 pass.
The ECO's sign-off configuration runs three interval cases and the exact-frames bench as extra benches.

The ECO's mutant draw gives the same survivors as the two-engine derivative's, two of them on lines that the patch
moved or changed.
``make eco1-clear-mutant-catch`` applies the two-engine derivative's eight caught mutants to copies of the patched
RTL (8 of 8 runs fail), and ``make eco1-clear-mutant-proofs`` proves again, on the patched ``tracker_counter``, that
the tag counter's gate enable stuck open changes no output (``count_tags_gate_eco1``).
Both run among the ECO's own checks in its make signoff.

Metal-only ECO
--------------

The metal-only ECO (chapter "Interface", section Truncated flag) brings its tests as a second patch set in
``eco/metal_only/``, applied after the counter-clear patches to the copy in its build folder.
The copies of the design's bench and of the benches that check ``frm_tuser`` or CONFIG expect the new values:

* ``tb/scppm_tb.sv``: CONFIG resets to 0x5C50_0012, a placeholder with bit 12 fails, no frame of the workload and
  CRC-error runs may carry bit 12, and in the ``iterations15`` and ``counter_clear`` runs every frame's bit 12 is
  judged against its own codeword (the design review's case S5, a codeword cut after 8 of the 15 iterations taken
  at its start while ITERATIONS reads 2, is flagged); the other runs do not judge it;
* ``tests/e2/deadline_tb.sv``: every decoded frame carries bit 12, since every decode of that bench is cut, and no
  placeholder does;
* ``tests/e2/counter_clear_tb.sv``: bit 12 is allowed on decoded frames;
* ``tests/unit/datapath_regs_tb.sv``: CONFIG reads 0x5C50_0010 with ENGINES in bits 3:0.

The reference model gives frame data only, never ``frm_tuser`` or CONFIG, so the change needs none of its cases.
The bench ``truncated_flag_tb``, written from the interface chapter, judges every decoded frame: DECODE_LAST read
at its first beat gives the iterations that its decode ran (7,687 cycles an iteration at two engines), its start
gives the ITERATIONS value taken then, and bit 12 must be set exactly when fewer ran.
A frame that waits behind a stalled placeholder is offered only after the next decode has ended, so its case reads
DECODE_LAST when the decode ends and hands that value to the check of the next decoded frame.
A write of ITERATIONS within 3,000 cycles of a decode's start makes the case fail rather than guess.
Every case also checks that ``frm_tuser`` is the same on every beat and while a beat is stalled, that placeholders
have bit 12 at 0, and at the end that TRUNCATED equals the frames sent with bit 12 plus the cut codewords dropped.
One case a run:

* ``cut_sent``: ITERATIONS 15 at a period that cuts every decode after 7, with cut codewords from both halves of the
  codeword buffer in turn (the two engines decode windows of one codeword together, so a codeword belongs to no
  single engine);
* ``cut_dropped``: a frame held at ``frm_tready`` while the next cut codeword ends, which leaves as a placeholder
  with bit 12 at 0;
* ``full_decode``: ITERATIONS 6 and 7 decoded in full (bit 12 at 0) and 8 cut after 7 (bit 12 at 1);
* ``iterations_write``: 15 written to 2 during a decode cut after 8 (flagged), and 2 written to 15 during a decode
  of 2 (not flagged);
* ``sync_loss``: codewords lost to sync, whose placeholders have bit 12 at 0, between flagged frames;
* ``held_behind_placeholder``: at ITERATIONS 2, a placeholder frame after a sync loss is stalled at
  ``frm_tready`` while the next codeword is decoded in full and its frame waits with its decisions held; ITERATIONS
  then goes to 15, and the codeword after it is cut and dropped during the stall; the waiting frame must leave with
  bit 12 at 0, the frame after the drop with bit 12 at 1, and TRUNCATED must read 2;
* ``config``: CONFIG after power-on, after writes of all ones and of 0 to it, and after each reset;
* ``resets``: a control reset and then a core reset, each during a flagged frame;
* ``long``: a run with CRC errors and ITERATIONS changed four times, a drop and a lost sync (35 frames, 11 cut, 11
  decoded in full, 3 cut with a CRC error, and TRUNCATED 12 equal to 11 flagged frames and 1 dropped cut
  codeword).

``make eco3-truncated-flag-bench`` runs the nine cases on the patched RTL, and ``make
eco3-truncated-flag-bench-released`` runs them on release 1.3's RTL and passes only when all nine are built and
fail; both run among the ECO's own checks in its make signoff, as do ``make eco3-truncated-flag-unit`` and
``make eco3-truncated-flag-deadline-bench``, the unit and deadline benches from the patched copies.
The ECO's sign-off configuration runs five of the cases as an extra bench.

The mutant draw on the patched RTL catches 27 of 30 over all modules and 17 of 20 in control logic, and no drawn
mutant lands on a line that the metal-only patch changed; the survivors are release 1.3's.
Eight mutants of the new logic were made by hand.
``make eco3-truncated-flag-mutant-catch`` applies seven of them (``tests/cases/mutants_flag/``) to copies of the
patched RTL, and each must fail the case that its table names; a table whose patch changes a comment only must make
the target fail (``make eco3-truncated-flag-mutant-catch-bad``).
The flag loaded while earlier decisions are held survived the first eight cases: a decoded frame's status is
normally formed within about 2,500 cycles of its decode's end, but a frame that waits behind a stalled placeholder
keeps its decisions held until the next codeword's final pass has begun, and ``held_behind_placeholder`` catches it
there.

The eighth, the flag register without its reset, changes no output, and no case can catch it.
The flag has one reader, the status latch of a decoded frame, whose bit 12 no register reads, and a register without
reset agrees with the original from its first load after a reset on.
``make eco3-truncated-flag-reset-proof`` proves with SymbiYosys, by k-induction on the controller and the frame
reassembler joined as in the channel with every other input free (``tests/equivalence/mutants/flag_reset_formal.sv``),
that every status latch comes after a load since the last reset; five lemmas, that no decoded frame exists anywhere
on the path before the first load, make it inductive, and a cover shows a decoded frame reaching its check.
The equivalence checker's own proof of the pair ended undecided, so the property proof stands in for it.
On a copy that sends a codeword lost to sync as a decoded token, the same proof must end with a trace
(``make eco3-truncated-flag-reset-proof-bad``, 17 steps).
