Equivalence
===========

The netlist of the layout flow is proved equal to the RTL after placement, with the scan chains stitched. The
proof is sequential and covers both clocks (``clk_core`` and ``clk_ctrl``). Every output port and every pin of
the ten SRAMs is compared on every clock edge, and the SRAMs themselves are taken as black boxes. ``make
equivalence`` writes the netlist of ``3_6_place_repair_timing.odb``, builds a word-level reference of the RTL
and runs the equivalence checker. Any answer other than a proof (a difference, no answer within the time
budget, or an input that the checker refuses) fails the target. The run script, the job and the checker's own
settings are in ``tools/`` (``equiv.mk``, ``equiv.sh`` and ``equiv_job.yaml``).

Claim
-----

Each power-up state of the netlist behaves as some state of the RTL, so that from then on the two agree at
every compared point for any input sequence. Registers are matched by behaviour and not paired by name. An
unknown value in the RTL (the default arm of a ``unique case``, for example) is not taken as a don't-care, so
the netlist must agree whatever value it holds.

The following conditions apply to the proof.

.. list-table::
   :header-rows: 1

   * - Condition
     - Reason
   * - ``scan_en`` and ``scan_mode`` held low
     - The proof covers functional mode. Shift mode and the reset bypass are covered by the scan shift
       simulation.
   * - ``scan_out[3:0]`` left out of both designs
     - The RTL ties it low and the layout drives it from the chain ends. A copy of the netlist loses the port
       and keeps its drivers.
   * - Registers matched by behaviour
     - Neither netlist holds exactly the RTL's registers (see below), and the lockup latch of chain 0 has no
       counterpart in the RTL.
   * - No check for glitches on clocks and resets
     - That check holds for one clock only. Glitches, and the transfers between ``clk_core`` and ``clk_ctrl``,
       are left to static timing and to the crossing check of the sign-off.

The three designs hold slightly different sets of registers. All the registers in the table below are unread,
and the reference, synthesis and the floorplan step of the layout flow each remove a different share of them.

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - Reference
     - Synthesized
     - Placed
   * - ``u_axil_regs.reg_wr_data[31:28]``
     - 4
     - yes
     - no
     - no
   * - ``u_slot_tracker.u_loop_filter.phase_correction[31:30]``, ``rate_correction[31:28]``
     - 6
     - yes
     - no
     - no
   * - ``u_decoder.g_engine[0].u_inner.control[5][4]``, ``control[5][7]``
     - 2
     - yes
     - no
     - no
   * - ``u_decoder.g_engine[0].u_outer.u_chunk.value[15]``
     - 1
     - yes
     - no
     - no
   * - ``u_decoder.g_engine[0].u_inner.control[1]`` to ``control[5]``, bits 1 and 2
     - 10
     - yes
     - yes
     - no
   * - ``u_decoder.g_engine[0].u_outer.alpha_capture_q``, ``beta_capture_q``
     - 2
     - no
     - yes
     - no

Inputs
------

.. list-table::
   :header-rows: 1

   * - Input
     - Source
   * - RTL
     - ``rtl/*.sv``, with ``rtl/scppm_pkg.sv`` first and ``scppm_channel`` as top
   * - Netlist
     - ``3_6_place_repair_timing.odb`` of the layout flow, or the database named by ``EQUIV_DATABASE``
   * - Libraries
     - slow-corner Liberty of the standard cells and of ``RM_IHPSG13_1P_512x64_c2_bm_bist``
   * - Search hints
     - the stage files of synthesis (``build/synth/stages``), which guide the search and are not trusted

The run goes in ``build/equiv/``. The checker refuses a path through a symbolic link, so the script resolves
the build folder first. ``make equivalence-synth`` runs the same check on the synthesized netlist, and ``make
equivalence-swap`` runs it on a copy of the placed netlist in which the two inputs of the first ``nor2b`` gate are
swapped. That target must fail.

Results
-------

The runs used three threads, with a time budget of 600 s.

.. list-table::
   :header-rows: 1

   * - Netlist
     - State elements (RTL, netlist)
     - Result
     - Run time (s)
   * - After placement (``3_6_place_repair_timing``)
     - 8,882, 8,860
     - equal
     - 12
   * - After global placement (``3_3_place_gp``)
     - 8,882, 8,860
     - equal
     - 13
   * - Synthesized
     - 8,882, 8,876
     - equal
     - 13
   * - After placement, one gate's inputs swapped
     - 8,882, 8,860
     - different at ``axil_rdata[0]``, with the swapped gate named as the cause
     - 55 to 70

The state elements include the latches of the clock gates (135, and 140 in the synthesized netlist), and the
placed netlist includes the lockup latch. Each run compared 91 output bits and 2,840 SRAM pins. The time covers
the netlist copy, the reference and the proof, but not the netlist writer.

Not covered: scan shift and capture, the reset bypass in scan mode, glitches on clocks and resets, the
transfers between the two clocks, and the inside of the SRAMs.
