Design review
=============

The plan was reviewed before design work.
Each row gives a failing case found in the plan, its severity, the fix now in the design or the reason for none,
and the testbench run or layout run that covers it.
The last column names the testbench run, unit bench or layout run that covers each case; their results are in
the verification chapter and in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``frm_tready`` stays low for 60,000 cycles from beat 100 of a frame. The next codeword's final pass rewrites
       the stored decisions, so the rest of the frame carries the next codeword's bits with no CRC error flagged.
     - serious
     - Decisions are held until the frame's last beat is sent. A final pass that finds them held writes nothing,
       and its codeword becomes a placeholder counted in DROPPED.
     - stall
   * - R2
     - ITERATIONS = 8 at two engines needs about 62,500 cycles a codeword, so by the fourth codeword an inner pass
       reads symbols that have been overwritten. One engine needs about 92,400 cycles at six iterations.
     - serious
     - A decode deadline in ``decoder_ctrl``, in the form given in C6, with every shortened decode counted in
       TRUNCATED.
     - iterations15, and workload fails on any truncation at six iterations
   * - R3
     - ``rst_ctrl_n`` asserted just before a core edge changes a setting inside the setup window of the slot NCO,
       and a core reset clears an event while the other domain counts it.
     - serious
     - Each reset is asserted and released through ``reset_sync`` in its own domain, and the settings are held in
       core registers (C3).
     - resets
   * - R4
     - A one-cycle core event that falls between two ``clk_ctrl`` edges is never counted, and a busy counter on
       ``clk_ctrl`` reads half the decode cycles, so ``decode_cycles`` would pass at half its value.
     - serious
     - Every counter counts on ``clk_core`` inside its unit, and a strobe from ``clk_ctrl`` acts once in the core.
     - crc_errors, with events on both ``clk_ctrl`` phases and ``decode_cycles`` compared with the latency at the
       ports
   * - R5
     - Reading the flags of three different symbols per inner step needs 48 bits per two cycles from a 16-bit bus,
       so the step grows to three cycles and six iterations take 58,340 cycles.
     - serious
     - The inner engine reads the flags once with the a-priori values and keeps them in its window registers.
     - workload, ``decode_cycles`` against the specification's goal on ``decode_cycles * engines / 2``
   * - R6
     - A register write during a decode acts part way through a codeword.
     - minor
     - ITERATIONS and SLOT_WEIGHT are taken at the start of a codeword, and the tracker settings at the start of a
       period or a search.
     - iterations15, with both written during a decode
   * - R7
     - A short fade over one marker turns a decodable codeword into a placeholder.
     - minor
     - Only periods spent searching give placeholders. A flywheel period is decoded, and its CRC sets the erasure
       flag.
     - lock_loss, with a fade over one marker
   * - R8
     - A_DIN and A_BM need about 1.06 ns of hold at the slow corner and 0.41 ns at the fast, while a register beside
       the macro gives about 0.2 ns, on about 1,370 pins.
     - minor
     - The SRAM clock pins are tapped about 0.5 ns ahead of their registers, and delay cells repair the rest.
     - layout run 3 and later, with hold at both corners, the SRAM clock lead and the delay-cell count
   * - R9
     - The cell estimate left out the trees, hold delay cells and ties, so the outline would be sized too small.
     - minor
     - These cells are counted apart, and utilization at RTL freeze is taken from the placed area.
     - layout runs 1 and 2, with the synthesis, placement and implementation cell counts
   * - R10
     - The block's IR drop and the chip's add, and the plan did not say how the limit is split between them.
     - minor
     - None. The 3% per rail is the block's own target and the block has no inner levels. The integration chapter
       gives the feed assumption, and the chip adds its own drop.
     - sign-off static IR analysis
   * - C1
     - Lock is lost and the search counts periods at a slightly wrong rate. When lock returns, one period too many
       or too few has been counted, and every later sequence number is shifted.
     - serious
     - On return of lock the slots since the last accepted marker are rounded to the nearest whole number of
       periods that agrees with the new marker's odd or even form, and exactly that many frames are sent for the
       interval.
     - lock_loss; slot tracker unit runs early and late, with lock returning 0.7 of a period early and late
   * - C2
     - Placeholders were marked per tracker period while the deinterleaver still held symbols from both sides of a
       search, so a codeword with missing symbols could be decoded or a complete one replaced.
     - serious
     - The tracker counts periods at the nominal rate during a search. Codewords are numbered at the deinterleaver
       output, and a codeword is a placeholder when any of the four periods that its symbols come from was spent
       searching.
     - lock_loss
   * - C3
     - A reset of the control domain alone would reload default settings into the core.
     - serious
     - The settings are ``clk_core`` registers that only the core reset clears and only AXI4-Lite writes change.
       Writes are held while the core is in reset.
     - resets, with non-default settings written before a control reset
   * - C4
     - While the sink stalls, placeholders come due both before and after the stored frame, and one count cannot
       tell which go first.
     - serious
     - Two counts, ahead of and behind the stored frame. The second moves into the first when the stored frame is
       released.
     - stall; the frame reassembler unit bench, with frames 10 to 13 in the order case
   * - C5
     - With no tags (detector blanked, or across the wrap of the tag time) and no stated tag delay, the tracker
       cannot tell when a slot is complete, so periods stop counting.
     - serious
     - A tag reaches the port at most 32 cycles after the cycle that its bits 31:13 name. The block keeps its own
       time on ``clk_core`` and closes each slot after that delay.
     - lock_loss, with blanking; slot tracker unit run search, blanked for about nine periods across tag-time
       wraps
   * - C6
     - The deadline abandoned an inner pass and ran the final outer pass on extrinsic values that were only partly
       updated.
     - serious
     - No pass is abandoned. Before each outer pass the controller checks, from the symbols still due, whether this
       outer pass and one more inner pass fit before the next codeword completes, and otherwise makes this outer
       pass the final one.
     - iterations15; decoder unit run deadline

Two-engine derivative
---------------------

The plan for the two-engine derivative was reviewed after release 1.0 against the released block's files.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - One engine is about 0.47 mm2 of cells, and channel K at the derivative's outline holds about 0.39 mm2 at the
       placement density, so the engines planned in channel K do not fit.
     - serious
     - Channel shares and region budgets from each region's cell area (the floorplan chapter, section Two-engine
       derivative). Channel K holds the bank logic and two fifths of each engine, the rest of both engines lies in
       the west column beside it.
     - run 20: placed area within 14% of the budget in every region (``make e2-region-area``), and the worst path of
       each class (``make e2-path-classes``), all met at the slow corner
   * - D2
     - A top named ``scppm_channel_e2`` fails the locked bench, which instantiates ``scppm_channel``, and a top left
       as ``scppm_channel`` writes every view under the released block's name.
     - serious
     - The RTL top stays ``scppm_channel``; the configuration, the design description (with the define
       SCPPM_ENGINES=2) and the build folder carry the derivative's name, and the views are renamed at
       hand-off.
     - run 19: ``signoff run`` of ``signoff/scppm_channel_e2.toml`` with lock, design and bench passes; run 23:
       ``make e2-handoff`` writes every view as ``scppm_channel_e2`` and checks each through the rename (the GDS
       equal record by record but for its top cell's name, the LEF and SDC equal but for the lines that name the
       design, the SPEF equal to sign-off's but for ``*DESIGN``, the netlist proved equal to the signed-off one
       register by register, the timing models compared port by port with the block), and each check fails on a
       planted fault (``make e2-handoff-faults``)
   * - D3
     - The outline estimate scaled the cell area by cell count and was about 5% short, and the plan kept 5,400
       registers at two engines.
     - minor
     - The outline comes from the rule at the derivative's first synthesis.
     - run 19: 2,608.32 x 1,965.60 um from 58,039 cells and 14,084 registers, with the arithmetic in the floorplan
       chapter
   * - D4
     - With ITERATIONS = 15 at full rate the deadline allows eight iterations, 61,496 cycles, longer than the
       period, so the next decode starts late.
     - minor
     - None in the design. The deadline is decided at the end of each inner pass and never abandons one.
     - two-engine deadline bench, 24 codewords: every frame in order and correct, no codeword lost, decodes of 8, 8
       and 7 iterations, start delays of 0, 1,498 and 2,996 cycles that do not grow. The plan's 1,500 cycles is
       the second of these.
   * - D5
     - About 242 um of read-data wire from a bank's pins to the middle of channel K is about 72 fF at the slow
       corner, over the 64 fF that A_DOUT may drive.
     - minor
     - The bank read-data registers are held in front of their macros during global placement; only the
       multiplexing between engines sits further into channel K. The released block's placement had left them up
       to 723 um away.
     - run 20: every A_DOUT net within 56 um with one load, and every bank read register within 68 um of its pin
       (``make e2-path-classes``); run 20g, a first route: sign-off's electrical check passes, with at most 9.9 fF
       on any A_DOUT at the slow corner

Compact derivative
------------------

The plan for the compact derivative was reviewed after release 1.1 against release 1.1's floorplan as built, by
reading only, at the 70% that the plan then proposed.
Its cases are numbered C1 to C6 within this section.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Channel heights taken from release 1.0's 10 um halos. With release 1.1's 40 um pin-side halos and 7.56 um
       back-to-back gaps, the channels keep 567 um of rows at 70%, not 707, and run 23's final cells would fill
       the free area to about 69%.
     - serious
     - The outline's arithmetic counts the halos and gaps as built, and the halos stay at 40 um.
     - runs 25 to 27: each region's size, planned and placed cell area, in the floorplan chapter and the run record
   * - C2
     - At 70% the west column and channel K would hold about 1.40 mm2 in 1.83 mm2, and release 1.1's engine split
       would put channel K at 92%.
     - serious
     - Target lowered to 65%. The region budget covers the final cell area, reserves channel K's bank logic first
       and splits the engines so that the west column and channel K reach the same density (0.65).
     - runs 25a to 25c at global route, each with its congestion map, density by region and worst paths; the
       region check of the final layout (``make dense-region-area``) in the derivative's make signoff
   * - C3
     - A fallback to a less dense outline fails the locked die-area goal, so it can never sign off.
     - serious
     - A missed 65% would follow the rule for a missed target: die area in ``signoff/pending`` with its best
       figure and cause, release from the best routed database, and the README saying that the derivative is not
       signed off.
     - not needed: 65% closed, and the goals check passes in run 27
   * - C4
     - The congestion remedy named Metal5 straps in the channels, which do not exist, and a re-pitch of the
       TopMetal1 straps, which are the supply pins promised to the chip, would take all of the 3% that block and
       chip share.
     - serious
     - The grid keeps its pitch and layers. Congestion is handled by the channel heights and the soft blockage in
       channel L. The block keeps 1% (12 mV) of static drop, a limit of its locked file.
     - sign-off's IR check of run 27 against 1% (0.75 mV, 0.06%), in the integration notes
   * - C5
     - The column-gap count was release 1.0's. At two engines each codeword-buffer macro serves its own engine.
     - minor
     - The nets through the gap are counted on the global route of each floorplan.
     - ``make dense-gap-nets`` on runs 25a to 25c and 27: 59 and 57 nets of 124 tracks on run 27
   * - C6
     - The outline arithmetic was a site off, and ``flow/outline.tcl`` fixed the utilization at 0.56.
     - minor
     - The figures are the script's. The utilization is its argument, and the released outlines are written
       again unchanged.
     - ``make outline-check`` in every landing's checks, and ``make outline-check-bad``, which must fail

Arithmetic of the plan
----------------------

``model/check_plan.py`` recomputes the plan's arithmetic and exits non-zero when a claim fails.
It checks that the bit interleaver is a permutation, that pi(x + L) = pi(x) mod L for L = 15,120, 7,560 and 5,040,
and that pi(4n + k) = k mod 4.
For one, two and three engines it checks at every inner step that the engines' reads fall in one row and a
symbol's four bits in four banks, and at every outer step that rows 2t and 2t + 1 lie in two banks.
It also checks the bank word counts (473 words at one and two engines, 630 at three), the spare words for the
decisions, the signal-format sums, the four periods that a codeword spans, the SRAM word counts, the outline, and the
pin counts of ``scppm_channel`` against the edges.
It reads the SRAM and site sizes from the kit's LEF and fails when the kit is missing.

Counter-clear ECO
-----------------

The plan for the counter-clear ECO of the compact derivative was reviewed after release 1.2 against the released
RTL, interface chapter, scan chapter and run records, by reading only.
Its cases are numbered E1 to E5 within this section.
E6 was not found by the review: the counter-clear bench found it in run 29, whose RTL followed the reviewed plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The scan shift takes its chain order from the file that global placement writes, which the ECO does not
       run, so it would list 14,072 flops against 14,073 in the netlist and shift nothing, while the interface
       chapter promised chains of equal length.
     - serious
     - In run 29 the ECO stage wrote its own chain order, with one chain of 3,519 flops, and the shift with
       release 1.2's order failed on its netlist as it must. Since run 30 the ECO adds no register (E6), so its
       chains are release 1.2's; the ECO stage still writes the chain order that the shift reads, and the shift
       still runs on the ECO's final netlist.
     - ``make eco1-scan-shift-final`` in the ECO's make signoff (runs 29 and 30)
   * - E2
     - The RC correlation reads the flow's own global-route database, which an incremental global route does not
       write, so the check would compare release 1.2's estimate with the ECO's extraction or be left out.
     - serious
     - Every final-layout check runs on the ECO's files or fails. The ECO stage writes its incremental global route
       as ``6_eco1_grt.odb`` and records its WNS, which the correlation repeats, and the stage margins include the
       ECO stage.
     - the ECO's own checks in its make signoff (runs 29 and 30)
   * - E3
     - The clock leaves were built to 8 sinks, the Liberty fanout limit, so a ninth sink fails the electrical
       checks and a new clock buffer fails the frozen clock tree.
     - minor
     - In run 29 the clear register hung on the nearest clock leaf with fewer than 8 sinks, and its scan enable
       and reset likewise. Since run 30 the ECO adds no register (E6), so no clock, reset or scan-enable net
       changes, and the frozen clock tree is compared with no exception.
     - sign-off's electrical and frozen items on the ECO layout (runs 29 and 30)
   * - E4
     - At two engines, ITERATIONS changed from 15 to 6 with CLEAR written at once: the codeword in decode keeps 15
       iterations and finishes after the clear at 61,496 cycles, so DECODE_MAX holds it while later codewords take
       about 46,100.
     - minor
     - The interface chapter says that DECODE_MAX reflects a new ITERATIONS only for a clear written after
       DECODE_LAST has changed once since the ITERATIONS write.
     - the counter-clear bench's ITERATIONS case
   * - E5
     - The plan counted 14 clock gates on counters where there are 9, and claimed the clock tree and grid as
       released, which the frozen clock-tree item (cells, places and sinks) cannot show, since the router may
       move clock trunks and Metal5 wires.
     - minor
     - Nine gates in four units. The integration notes claim unchanged only what the frozen table or the compare
       of the views shows, and list the netlist, Liberty, SPEF and GDS as changed.
     - the frozen items in sign-off and ``make eco1-view-compare`` after the ECO's hand-off
   * - E6
     - With the clear pulse registered as RESTART's, a read accepted with the clear takes its data one
       ``clk_core`` cycle before the clearing cycle, so the events of the cycle between (up to two tags) are
       counted before the clear, read by no one and cleared: the interval sums come out short, against the
       specification's rule that no event is lost. The plan and the review took the registered pulse as sound.
     - serious
     - The clear is decoded from the write's first core cycle with no register, so the clearing cycle is the
       cycle at whose end the same-cycle read takes its data (interface chapter, "Counter clear"). The patch
       adds no register.
     - the counter-clear bench's meet and interval cases (``make eco1-counter-clear-bench``, 33 runs), which fail
       on run 29's RTL and pass on run 30's; ``make eco1-counter-clear-bench-released``, in which all 33 fail on
       release 1.2's RTL

Spare cells and metal-only ECO
------------------------------

The plan for the spare cells and the metal-only ECO was reviewed after release 1.3 against the requirements, the
whole plan and the released repository, by working cases through it.
Its cases are numbered S1 to S5 within this section.
S6 was not found by the review: the metal-only stage found it in run 34.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The counter-clear design's make applies every ``eco/*.patch``, so a metal-only patch beside them would
       reach release 1.3's RTL, netlist and benches, and its resynthesis could change the final DEF that the spare
       design checks first.
     - serious
     - The metal-only patches stand in ``eco/metal_only/``, which ``eco/*.patch`` does not reach. Only
       ``flow/e2_dense_eco3.mk`` names both sets, the counter-clear patches first. The spare design takes the
       counter-clear patches alone, and its resynthesis equals release 1.3's netlist byte for byte.
     - make signoff with release 1.3's final DEF equal by hash (``b9f7a8d64b9363a4``), which the spare stage
       checks before it starts (runs 33 and 34)
   * - S2
     - The spare flops, with their scan pins tied, are on no chain, so the scan shift check (every scan flop on a
       chain and reached by ``scan_en``) fails on both new designs.
     - serious
     - The check leaves out the flops named ``spare_*`` whose clock is on a tie cell and reports how many. Every
       other scan flop must still be on a chain, and a used spare flop is counted on its chain. The placement
       check's unclocked pins leave them out the same way.
     - ``scan-shift-final`` on both layouts; ``scan-shift-untied-spare`` (a spare flop clocked in a copy) and
       ``check-placement-spares-kept`` fail as they must (run 33)
   * - S3
     - The reset and ``scan_en`` trees were built to the fanout of 8, and the nearest clock leaf may be gated or
       of ``clk_ctrl``, so a spare flop hooked up by distance alone can break the fanout limit or equivalence.
     - serious
     - Each of the flop's clock, reset and scan enable goes to the nearest driver of the RTL register's own net
       (an ungated ``clk_core`` leaf for the flag) with fewer than 8 loads, found by tracing the tree from a
       register of the same domain. A clock leaf is never extended with a spare buffer.
     - sign-off's fanout, equivalence and frozen clock-tree items on the metal-only layout, and its scan shift on
       its own chain order (run 34)
   * - S4
     - An incremental route of the whole database rewires neighbours and clock trunks, so a few patch nets would
       recut Metal4 and Metal5, and a layer list settled after the run cannot fail.
     - serious
     - Only the patch's nets are routed, on Metal2 and Metal3 with Via1 and Via2, in a scratch session with every
       other net held as special wiring, and spliced into the patched DEF. A net that only gains a pin and has
       wiring above Via2 keeps it and gets a branch. The upper layers stand in the frozen table from the start.
     - the frozen layer items on the metal-only layout and ``make eco3-mask-compare``, which counts five masks
       changed, Metal1 to Metal3 with Via1 and Via2 (run 34)
   * - S5
     - With ``frm_tready`` low at 15 iterations, a cut codeword whose frame cannot be held leaves as a
       placeholder, and an ITERATIONS write during a decode leaves a codeword counted in TRUNCATED with fewer
       iterations than the new value; the design's bench fails any frame with bit 12 set and expects CONFIG's
       old value.
     - minor
     - The flag is defined against the ITERATIONS value taken at the codeword's start and is 0 on every
       placeholder. The metal-only bench copy expects the new bit 12 and CONFIG, and the flag's cases are added.
     - the truncated-flag cases, each seen to fail on release 1.3's RTL (``make eco3-truncated-flag-bench`` and
       ``make eco3-truncated-flag-bench-released``)
   * - S6
     - The spare stage routes the tie nets with the rest of the database, and the router took the tie nets of 30
       of the 159 clusters partly onto Metal4 (one also onto Metal5). A metal change that unties one of their spares
       routes its tie net again and would recut Metal4.
     - minor
     - The metal-only stage takes spares only from the 129 clusters whose tie nets lie on Metal1 to Metal3. The
       spare design keeps the 30 clusters, which a change that may recut Metal4 can still use. Routing the tie
       nets on the lower layers alone in the spare stage left 1,342 router violations (run 33) and was dropped.
     - the metal-only stage's choice of spares (run 34); listed as a weakness in the integration notes
