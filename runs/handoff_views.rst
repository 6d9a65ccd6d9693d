Hand-off views of run 9
=======================

``make handoff BUILD=...`` was run on the layout of run 9 (commit 9d881e0), the ECO round's final database, with
the checkout of commit 8efea89 and the hand-off scripts of this record.
It wrote the views into the build's ``handoff/`` folder and checked them against the block, sign-off's own
parasitics, the equivalence check and the platform that the run read.

Parasitics
----------

The earlier hand-off scaled the layout engine's own extraction (``final.spef``) through its ``C_UNIT`` line.
That extraction is not the one sign-off timed: against sign-off's typical SPEF it carries 8 more nets and a
median net capacitance 7.6% higher, 48% higher at the 99th percentile and 2.5 times at the worst net.
Setting the kit's cut resistances on it did not change that.
The hand-off now extracts the final DEF with the open extractor that sign-off runs, on the platform's LEF views and
rules, and scales the capacitance by 1.12 and 0.88.
The result equals sign-off's files in every value, and only the date line differs::

    spef: C_UNIT 1.12 PF and 1.12 PF, 48509 and 48509 nets, 1450076 values compared; largest relative difference: total C 0.00e+00, C 0.00e+00, R 0.00e+00
    spef: C_UNIT 0.88 PF and 0.88 PF, 48509 and 48509 nets, 1450076 values compared; largest relative difference: total C 0.00e+00, C 0.00e+00, R 0.00e+00

The comparison reads both files net by net through their name maps and requires the same nets, the same node pairs
and every total, ground, coupling and resistance value within half a unit in the sixth digit.
The per-corner SPEF that the flow is to write (``6_final_slow.spef``) scales the layout engine's extraction, so it
would fail this comparison in the same way.

Timing models
-------------

Each model is written in a session with one corner's Liberty and SPEF.
Without the ``set_driving_cell`` lines the slow model was byte for byte the one written with them on data ports only
and with them on every port, because the model sweeps the slew at each pin over its tables.
At the fast corner the lines stop the session, since they name the slow library.
So every ``set_driving_cell`` line is left out, data ports included.

The comparison times the block on its final database with the hand-off SPEF and the mode's own constraints, as
after the tree, and records the worst setup and hold slack at every port.
It then times a netlist of one model instance with the same constraints, each budget moved by the arrival at its
reference register, and compares port by port.
Reconvergence pessimism is left in both, because sign-off's output budgets earn a credit from the clock path that
the launching register shares with the reference register, and the model cannot carry it.
With the credit the block's output slacks were higher by 0.164 ns on AXI4-Lite outputs and 0.043 ns on frame
outputs, at both setup and hold.

The tolerance of each port is 5 ps plus the interpolation bound of that pin's tables.
The model lumps each port's routed net into a pin capacitance, and under the driver of the constraints
(sg13g2_buf_2) the lumped 24.7 fF of ``clk_core`` delays the clock edge by 1.1 ps more than the routed net does and
slows its slew by 1.6 ps, together 2.1 ps at the registers at the slow corner.
A path sees this once at each end, which gives 5 ps with rounding.
The interpolation bound is the largest error of a straight line between index points, h^2/8 times the second
difference of the table, over the range that the driver and the 20 fF load reach (slews up to 0.097 ns, loads up to
39 fF).
It is under 1 ps for the input checks and up to 27 ps for the frame outputs at the slow corner, where the load axis
jumps from 1.6 to 39 fF.

.. list-table:: Largest difference, model less block, ns (run 9)
   :header-rows: 1

   * - Group
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - tag inputs
     - +0.0028
     - -0.0031
     - +0.0021
     - -0.0023
   * - frame inputs
     - +0.0016
     - -0.0020
     - +0.0015
     - -0.0018
   * - frame outputs
     - -0.0038
     - +0.0030
     - -0.0028
     - +0.0020
   * - AXI4-Lite inputs
     - -0.0010
     - -0.0008
     - -0.0008
     - -0.0004
   * - AXI4-Lite outputs
     - -0.0015
     - +0.0009
     - -0.0008
     - +0.0004
   * - scan inputs, shift
     - +0.0026
     - -0.0030
     - +0.0020
     - -0.0023
   * - scan outputs, shift
     - -0.0041
     - +0.0026
     - -0.0026
     - +0.0015

The scan ports are compared in shift mode with the functional models, with the shift constraints in both sessions.
The models' scan arcs held there at both corners, so no shift-mode model is written.
The resets are not compared, because their bound ignores clock latency, which an arc at the clock pin cannot hold.

Other checks
------------

The abstract's 231 pins equal the DEF's in name, layer and shape, tags lie west, frames east and the other 112
signal pins north within x < 600 um, the outline is the frozen 2,372.64 by 1,787.94 um, Metal1 to TopMetal1 are
obstructed over the die and TopMetal2 is free.
The handed-off netlist equals the equivalence check's netlist and sign-off's export instance by instance (47,753
connected instances), sign-off's verdict is PASS on the same DEF and GDS by their SHA-256, and the equivalence
verdict is EQUIVALENT.
The delivered platform holds the 15 files that the logs and the flow's settings show the run read, the clock and
delay cell lists, ``rc_fit.tcl`` and ``stage_margins.txt``, each equal by hash to its source.
The other 141 files of the generated platform (other SRAMs and pads, CDL, LVS and DRC decks, the stock grid, tap and
router scripts, and the synthesis maps) are left out.

Failures seen
-------------

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - slow model timed at the fast corner
     - 14 misses, tag hold -0.325 ns in the model against +0.203 ns in the block
   * - copy of the LEF with a tag pin moved, a frame pin on Metal2, no Metal4 obstruction and TopMetal2 blocked
     - 4 failures, one for each
   * - copy of the LEF with ``tag_time[1]`` on the east edge
     - 2 failures, the place and the edge
   * - the layout engine's extraction scaled to the slow corner
     - fails, 8 extra nets and other values on every net
   * - netlist with the inputs of one sg13g2_nor2b_1 swapped
     - fails against both other netlists
   * - placed DEF in place of the final one
     - fails, not the DEF that sign-off read
   * - platform folder with the stock ``pdn.tcl`` added
     - fails, delivered but not read

The full run failed on one check: the checkout's ``platform/rc_fit.tcl`` is a newer fit, made from run 9 itself,
whose values differ from the ``setRC.tcl`` that run 9 read (Metal2 capacitance 1.3642e-04 against 1.3448e-04 pF/um,
for example).
The committed fit, from commit 3176b88, is the one that run 9 read.
The hand-off of a run must therefore be made from the checkout that built it.

Not checked
-----------

The GDS is checked only by its hash against sign-off's record.
The abstract's antenna figures were not compared with the layout.
No shift-mode model is written, and the resets' bound is not compared.

Since this run the hand-off also writes the SDC of each mode and the platform's fill, tie and antenna cell lists,
and compares the fitted clock wire figures with the platform's. The release run's record gives their results.
