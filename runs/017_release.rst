Runs 16 to 18: release 1.0
==========================

Run 16 repeated ``make signoff`` from a clean checkout of commit ``d6b511a``, on a new machine, to give the
hand-off scripts a signed-off build to work on.
It gave the same final DEF as runs 14 and 15 (SHA-256 ``0e5fa448174b163d...``), SIGNOFF PASS with 29 checks and
all eight project checks.

Run 17 is ``make signoff`` and then ``make handoff`` from a clean checkout of commit ``9200c48``, which adds the
bench run ``marker_pairs``, the mutant proofs, the hand-off views of each mode and the platform's cell lists.
The checkout sat beside the locked limits, so the lock check ran too.
The RTL, constraints and flow are those of run 15, and the final DEF is again ``0e5fa448174b163d...``.

Run 18 is ``make signoff``, ``make handoff`` and the sign-off command with ``--release`` from a clean checkout of
the release commit ``0ffedd2``, tagged ``v1.0``; its results follow below.

.. image:: 017_routed.png
   :width: 640

Run 17
------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        14 of 14 items passed, 62 s
   PASS  mutants      2 of 2 items passed, 858 s
   PASS  lvs          10 of 10 items passed, 1040 s
   PASS  drc          3 of 3 items passed, 1110 s
   SIGNOFF PASS scppm_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

   Estimate WNS +0.519 ns, as the flow recorded at 5_1_grt
     estimated minus extracted: mean -0.033, least -0.181, most +0.159
   RC correlation PASS: every layer within 5%, every path within 0.261 ns
   stage                      WNS ns  margin ns  headroom
   synthesis                  -1.788      -2.08    +0.292
   5_1_grt                    +0.519      +0.16    +0.359
   6_eco                      +0.468      +0.06    +0.408
   stage margins PASS: every stage from synthesis through the ECO round meets its margin
   checks: 8 passed, 0 failed

The layout figures are those of run 15.
The bench now has ten runs, and the mutant check catches 27 of 30 mutants over all modules and 18 of 20 in control
logic (90% and 90%, against 90% and 80% in run 15).

.. list-table:: Sign-off figures of run 17
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow / typical / fast (ns)
     - +0.469 / +2.281 / +3.184
   * - hold slack, func, slow / fast (ns); shift setup / hold (ns)
     - +0.196 / +0.065; +18.727 / +0.065
   * - power at the workload (mW), IR drop
     - 45.3 (clock 10.5, SRAMs 10.1); 0.93 mV (0.08%)
   * - cells at synthesis / placed, registers, cell area (um2), utilisation
     - 37,143 / 47,569, 8,738, 928,793, 58.5%
   * - coverage lines / branches; mutants all / control
     - 98.5% / 96.7%; 90% / 90%
   * - decode cycles of the workload, one engine
     - 91,458

Hand-off views of run 17
------------------------

``make handoff`` wrote the views and passed every check (``handoff: every view checked``).

.. code-block:: text

   outline: frozen 2372.64 by 1787.94 um, layout 2372.64 by 1787.94 um
   lef: 231 pins against the layout's 231, 0 with other shapes or layers
   lef: signal pins by edge: north 112 east 51 west 66
   lef: obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
   spef: C_UNIT 1.12 PF and 1.12 PF, 48335 and 48335 nets, 1450960 values compared; largest relative difference: total C 0.00e+00, C 0.00e+00, R 0.00e+00
   spef: C_UNIT 0.88 PF and 0.88 PF, 48335 and 48335 nets, 1450960 values compared; largest relative difference: total C 0.00e+00, C 0.00e+00, R 0.00e+00
   provenance: sign-off verdict PASS in .../signoff/scppm_channel/report.json
   provenance: .../layout/final.def 0e5fa448174b163d, sign-off read build/layout/final.def as 0e5fa448174b163d
   provenance: equivalence verdict EQUIVALENT, exit 0 in .../equiv/placed/out/report.json
   netlist: .../equiv/6_final.v: 47579 connected instances, equal
   netlist: .../signoff/scppm_channel/layout/final.v: 47579 connected instances, equal
   platform: cells/fill.txt holds the FILL_CELLS of config.mk, which the run read
   platform: cells/tie.txt holds the TIEHI_CELL_AND_PORT and TIELO_CELL_AND_PORT of config.mk, which the run read
   platform: cells/antenna.txt: sg13g2_antennanp is of class CORE ANTENNACELL in the cell LEF that the run read
   platform: 9 fitted layers, vias and clock figures of rc_fit.tcl compared with the setRC.tcl that the run read
   platform: 15 files read by the run, 5 cell lists kept beside them, 141 files of the generated platform left out

The timing models were written one corner a session from the flow's final SDC with every ``set_driving_cell``
line removed, so no clock port has a driving cell.
The tolerance is 5 ps plus the interpolation bound of each pin's tables, derived in the record of run 9's hand-off
views.

.. list-table:: Largest difference, model less block, ns (run 17)
   :header-rows: 1

   * - Group
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - tag inputs
     - +0.0024
     - -0.0027
     - +0.0014
     - -0.0016
   * - frame inputs
     - +0.0009
     - -0.0013
     - +0.0003
     - -0.0007
   * - frame outputs
     - -0.0045
     - +0.0027
     - -0.0026
     - +0.0015
   * - AXI4-Lite inputs
     - -0.0012
     - +0.0009
     - -0.0005
     - +0.0004
   * - AXI4-Lite outputs
     - -0.0011
     - +0.0008
     - -0.0007
     - +0.0004
   * - scan inputs, shift
     - +0.0020
     - -0.0025
     - +0.0013
     - -0.0015
   * - scan outputs, shift
     - -0.0045
     - +0.0024
     - -0.0024
     - +0.0008

The SDC of each mode is written from the constraints that sign-off reads, on the routed block with the slow SPEF,
so that every budget names its reference register (446 budgets in each mode).
It is not compared with sign-off's own effective SDC.

Run 18, release 1.0
-------------------

``make signoff``, ``make handoff`` and ``signoff run signoff/scppm_channel.toml --release --out
build/signoff/release``, in that order, from a clean checkout of ``0ffedd2`` beside the locked limits.
The final DEF is ``0e5fa448174b163d...`` again, and every figure of the sign-off report equals run 17's.

.. code-block:: text

   make signoff:
   SIGNOFF PASS scppm_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   RC correlation PASS: every layer within 5%, every path within 0.261 ns
   stage margins PASS: every stage from synthesis through the ECO round meets its margin
   checks: 8 passed, 0 failed
   make signoff exit 0 (30 min 10 s)

   make handoff:
   timing models: every group within tolerance
   handoff: every view checked
   make handoff exit 0 (2 min 25 s)

   signoff run --release:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1294 s
   SIGNOFF PASS scppm_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   (report.json: verdict PASS, release true)

The project's own row of ``signoff/pending`` (density) is not a key of the sign-off command, so the release bars
pass with it; it stays open as a chip-level item.

Failures seen
-------------

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - run 16's platform, generated before ``FILL_CELLS`` moved into it, with the new cell lists added by hand
     - ``FAIL cells/fill.txt: config.mk sets none of FILL_CELLS``
   * - a copy of ``rc_fit.tcl`` with the clock wire resistance changed in its last digit
     - ``rc_fit.tcl gives clock (0.00043788, 0.00011754), the run read (0.00043789, 0.00011754) from setRC.tcl``
   * - ``make mutant-proofs-bad``, two wrong changes of ``tracker_counter``
     - both mutated modules found not equivalent, the target fails

Not checked
-----------

The hand-off views have not been read by a chip-level flow.
The abstract's antenna figures are not compared with the layout, the resets' bound is not compared with the
models, and the GDS is checked only by its hash against sign-off's record.
The kit's extra DRC rules and the density rules did not run in runs 16 to 18; they last ran on run 14's layout, whose DEF these runs
repeat, with no marker.
