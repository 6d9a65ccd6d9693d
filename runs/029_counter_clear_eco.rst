Run 29: the counter-clear ECO
=============================

Run 29 made the counter-clear ECO (``scppm_channel_e2_dense_eco1``) on release 1.2's final database, as
``make dense-final`` rebuilt it from the files of commit ``d70a014`` (final DEF ``ad8b7025f5dd1549``, equal to the
release's).
The patched RTL was synthesised with release 1.2's settings, the patch written from it and the ECO stage run with
six threads in four attempts, 29a to 29d, judged on the flow's own extraction; 29d, with the files of commit
``b73ac7d``, is the run that signs off, and a second run of its stage gave the same final DEF,
``77d1f30a87df3eda``.

.. image:: 029_eco_cells.png
   :width: 640

The picture (``scripts/eco_picture.py`` on both final DEFs) shows the start cells in grey and the 623 added cells in
red.
The counters of all four units sit in the north of the west column beside the register block, so the patch lies
there; the few cells elsewhere are the clear's buffers towards the gate enables and their new loads.

Synthesis and patch
-------------------

The patched RTL synthesises to 58,061 cells (55,815 logic cells and 2,246 buffers) against release 1.2's 58,039,
and 14,085 registers against 14,084: the clear folds into the counters' adders, so the resynthesised netlist grows by
22 cells only.
The patch on the released netlist cannot fold so, since every counter keeps its released next-state logic and the
clear is put in front of its D pin (``scripts/eco_counter_clear.py``).
Its size by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers patched
     - Cells
   * - slot tracker (five gated counters)
     - 160
     - 173
   * - deinterleaver (one gated counter)
     - 32
     - 33
   * - decoder control (DECODED, TRUNCATED, DROPPED, DECODE_LAST, DECODE_MAX)
     - 160
     - 202
   * - frame reassembler (three gated counters)
     - 96
     - 99
   * - core registers (the clear's next state, copied from the resynthesised netlist)
     - 1 new
     - 10
   * - in all
     - 448 and 1 new
     - 517 and the register

Most bits take one cell.
Bit 0 of each counter that adds its increment takes D0 ^ Q0 under the clear, and bit 1 of the two-event counters
the second bit of D - Q.
The gated counters that add 1 take their event from the gate's enable, and each of the nine gates' enables is ORed
with the clear.
DECODE_LAST's select was found by simulating its D cone over each candidate net with the cell functions of the
Liberty, and DECODE_LAST and DECODE_MAX both take ``select ? cycles : 0`` under the clear.
The design repair then added 105 buffers: the clear's tree to 466 loads, and buffers where new loads broke a limit.

Attempts
--------

29a stopped at the placement check: design repair had resized 10 start buffers whose loads grew, and one, larger in
a locked row, overlapped its neighbour.
The start cells are now kept from resizing during the repair, so that only buffers are added.

29b met timing by 16 ps at the ECO stage.
The worst path ended at DECODED's bit 1, through the decoder's ``finish`` signal, whose release 1.2 buffer chain
already takes 4.5 ns, then the late D0, a buffer that the repair put on it, and four patch cells.
29c put bit 1's patch in three levels behind D0, and missed by 13 ps, because the 64 zero gates of DECODE_LAST and
DECODE_MAX loaded the nets of the ``finish`` chain and the repair put five more buffers into it.
29d takes the select once from the root of that buffer tree through one new buffer, and places each new cell at the
mean of its register and its inputs' drivers: setup +0.610 ns at the ECO stage.
29d then recorded the incremental global route as its own stage for the RC correlation, which left +0.606 ns.

.. list-table:: Release 1.2 against the ECO
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 27)
     - ECO (run 29d)
   * - cells added, removed, resized, moved
     - 
     - 623, 0, 0, 0 (sign-off's frozen figures)
   * - nets rerouted
     - 
     - 1,157
   * - cells in the layout, cell area
     - 73,039, 1,455,307 um2
     - 73,662, 1,461,516 um2
   * - setup WNS, slow corner (flow's extraction)
     - +0.743 ns
     - +0.606 ns
   * - hold WNS, fast and slow (flow's extraction)
     - +0.055 ns, +0.174 ns
     - +0.052 ns, +0.174 ns
   * - hold cells
     - 1,127
     - 1,127 (no hold round)
   * - the ECO stage's run time
     - 
     - under 2.5 minutes with its report and GDS merge, six threads; detailed routing 1.4 s

The worst setup paths through new cells end at DECODED bit 31 (+0.61 ns) and TAGS bits 30 and 31 (+0.67 and
+0.71 ns); the clear's own paths have 5.0 ns of slack and the worst hold through new cells is +0.33 ns at the slow
corner (the flow's extraction of 29d).

The clear register hangs on ``clknet_leaf_7_clk_core`` (2 sinks before), its reset on ``net10228`` (6 loads) and
its scan enable on ``net21445`` (6 loads).
It joins chain 0 behind ``cfg_restart``, so chain 0 holds 3,519 flops.

Checks
------

The project's checks of the ECO's layout each read the ECO's own files: the scan shift on the ECO's chain order
passes (14,073 flops), and with release 1.2's order it fails as it must (``make eco1-scan-shift-start-order``: the
netlist and the chain order disagree); the reset X check of the final netlist, equivalence of the final netlist
with the patched RTL, the floorplan, placement, read-data placement and region checks, the clock report, the stage
margins with the ECO stage (+0.606 ns against 0.00) and the RC correlation on ``6_eco1_grt.odb`` (layers 0.975 to
1.009) pass.

Sign-off
--------

The first full sign-off of run 29d (files of commit ``cd01d12``) passed 28 checks, the frozen items among them (no
start cell moved or removed; 623 cells added, none resized), equivalence with the resynthesised netlist, both
modes' slack at every corner, routing, antennas, IR drop, DRC and LVS, and the bench with the counter_clear run.
Three failed: coverage and mutants, whose builds could not compile the counter-clear bench's recursive event lookup
(fixed in commit ``2d7a021`` by a loop), and the run record, which had no row yet.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.2 (run 27)
     - ECO (run 29d)
   * - setup slack, slow corner
     - +0.743 ns
     - +0.607 ns
   * - hold slack, fast corner
     - +0.054 ns
     - +0.052 ns
   * - power at the workload
     - 67.4 mW
     - 67.4 mW
   * - wire length
     - 3,928,010 um
     - about 3,948,400 um
   * - cell area
     - 1,455,307 um2
     - about 1,461,500 um2
   * - DRC, LVS
     - pass
     - pass

With the bench fixed, coverage and mutants build, but the extra bench's run ``+test=intervals +counter=tags`` fails
in both: its interval sums of TAGS come out 2 short of the run without clears (17,938 against 17,940).
The bench takes the read accepted in the clear's ``clk_ctrl`` cycle as the last value before the clear.
Read from the RTL, that read's data is sampled at the ``clk_core`` edge at which the clear pulse is registered, one
cycle before the counters clear, so the events of that one cycle (up to two tags) fall in neither interval.
The counter itself loses no event, but the interface chapter's rule that no event is lost, with the sums over the
intervals equal to the counts without clears, does not hold.
The bench's meet cases show the same cycle: ``+test=meet +counter=tags`` on this RTL reads an event one cycle before
the clearing cycle neither with the clear nor after it ("an event at offset 1 from the clear was lost"), and the
other meet cases, ``finish`` and ``read_order`` fail in the same way.
So the registered pulse, which the plan and its review took as sound, cannot meet the specification; run 30
decodes the clear with no register (design review, "Counter-clear ECO", E6).
Run 29's layout is not signed off and not handed off.
