Run 19: two-engine synthesis, outline and bench
===============================================

Run 19 synthesised the RTL at both engine counts from commit ``355b6cb``, with the package's engine count chosen at
build time (``make synth`` and ``make e2-synth``).
At one engine the netlist is equal by SHA-256 to release 1.0's (``0e96aebd3dc27343...``, run 18), so the define
that selects two engines leaves the released block as it was.
At two engines synthesis reads the define SCPPM_ENGINES=2, and the netlist's SHA-256 is ``7b8cb0f8600a0b6a...``.

.. list-table::
   :header-rows: 1

   * - ENGINES
     - Cells
     - Registers
     - Buffers
     - Cell area (um2)
     - Synthesis WNS (ns)
   * - 1 (released block)
     - 37,143
     - 8,738
     - 1,440
     - 697,692
     - -1.788
   * - 2 (derivative)
     - 58,039
     - 14,084
     - 2,241
     - 1,107,027
     - -2.282

Cells include registers and buffers, and the areas count no SRAM.
The synthesis WNS is the synthesis tool's own estimate with ideal clocks and no placement; the released block has
the same figure, and placement repair closes both.
The count at two engines is 5% over the plan's 55,000, and within 2% of it with buffers counted apart (55,798, against
55,195 in run 1), so the plan's figure stands.
The cells of each unit are in the architecture chapter, section Two-engine derivative.

Outline
-------

``flow/outline.tcl`` on the two-engine summary gives:

.. code-block:: text

   # cells 1311481 um2, SRAMs 1501024 um2, core 5028588 um2, utilisation 55.9%
   export DIE_AREA = 0 0 2608.32 1965.60
   export CORE_AREA = 10.08 11.34 2598.24 1954.26

The die is 2,608.32 x 1,965.60 um, 5,126,914 um2, and is committed as ``flow/outline_e2.mk``.
Its arithmetic is in the floorplan chapter, section Two-engine derivative.
It is fixed from the first placement (run 20) on; as a goal for the locked limits it would read
``die_area_um2`` between 5,126,000 and 5,128,000, as the released block's reads around its own die.

Platform
--------

The derivative reads the platform that release 1.0 handed off.
``platform/release_1.0.sha256`` lists the 22 files of run 18's hand-off platform with their SHA-256, and the
derivative's platform must match every line.
Without a hand-off in the build folder (as in CI), the listed files come from the platform generator and still
match.
Release 1.0's list leaves out the typical Liberty of the cells and the SRAM, and the metal fill settings
(``fill.json``).
No step of its run read them, but the flow's make rules name them as prerequisites, and its floorplan and fill
stages stop without them, so these three files come from the generator too; ``fill.json`` was found missing only
when run 20g reached the fill stage.
The content check failed as it must when one byte was added to a copy of ``setRC.tcl``
(``setRC.tcl: FAILED``, exit status 1).

Bench
-----

``make e2-signoff-lock`` runs the sign-off command on ``signoff/scppm_channel_e2.toml`` with lock, design and bench:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        14 of 14 items passed, 53 s
           note: the runs took 82 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_decode_cycles=46122 bench_engines=2

The workload prints ``FIGURE engines 2`` and 46,122 decode cycles, against the plan's 46,100, the bench's bound of
50,000 and the locked goal of 60,000.
The locked bench's ten runs take 82 s at two engines, over the 40 s that the sign-off command advises, so netlist
simulation and mutants will take about twice as long as for the released block.

The channel cases hold transmitted user data and do not depend on the engine count, so both builds run the same
cases.
The decoder's unit cases do depend on it, and ``tests/cases/decoder`` holds ``expect_e1_*`` and ``expect_e2_*``
from the reference model.
``make unit-e2`` runs the decoder unit bench at two engines; both of its runs pass.

The two-engine deadline bench (``make e2-deadline-bench``, 1,639,190 cycles in about 26 s) runs the full rate at
fifteen iterations over 24 codewords of ``tests/cases/long_channel``.

.. list-table::
   :header-rows: 1

   * - Codeword
     - DECODE_LAST (iterations)
     - Start delay (cycles)
     - TRUNCATED
   * - 1
     - 61,496 (8)
     - 0
     - 1
   * - 2
     - 61,496 (8)
     - 1,498
     - 2
   * - 3
     - 53,809 (7)
     - 2,996
     - 3
   * - 4 to 24
     - the same three in turn
     - 0, 1,498, 2,996
     - 4 to 24

Every frame came out in order, correct and without a CRC error, and OVERRUNS, DROPPED and PLACEHOLDERS stayed at 0
after the first decoded frame.
The bench fails a start delay over 3,917 cycles (one outer pass and 64 cycles) and any growth between the two halves
of the run.
It failed as it must on one flipped bit in the expected frames (``BENCH FAIL: frame 5 (codeword 5), beat 17``), on a
latency bound set below the measured one, and on a copy of the RTL whose deadline counted one pass too few
(``OVERRUNS at the first beat of frame 3``).

Not checked by the deadline bench: a noisy channel, back-pressure, resets, lock loss, register writes during a
decode, and netlist simulation.
The locked bench checks these at two engines only as far as its own runs reach, and it cannot change.
