Runs 21 to 23: the derivative's own margins and checks
======================================================

Run 21 rebuilt both designs on a new machine from the files of commit ``d48ac1d`` (the lock copy with the
derivative's die area as a goal) and the new ``make signoff`` targets.
The released block's ``make signoff-scppm_channel`` gave its final DEF ``0e5fa448174b163d...`` again, equal to runs
14 to 18, with SIGNOFF PASS and all eight project checks, in 16 minutes.
The derivative's ``make signoff-scppm_channel_e2`` gave run 20g's final DEF (``1fe6e28bf32281c8...``) and SIGNOFF
PASS, and its project checks passed but for the stage margins, which could not run because the derivative had no
margin file yet.
Runs 21a and 21b took two of run 20's floorplans through routing and the sign-off command's slack check, to
measure the derivative's losses from stage to stage on more than one layout.
The derivative's stage and hold margins were derived from runs 21, 21a and 21b ("Wire RC and stage margins",
Two-engine derivative) and given to its flow.
Run 22 tried hold margins without the ECO round's own margin and was stopped at sign-off.
Run 23 is the derivative's ``make signoff-scppm_channel_e2`` with its own margins, and its hand-off under its own
name.

.. image:: 023_routed.png
   :width: 640

Released block, run 21
----------------------

.. code-block:: text

   SIGNOFF PASS scppm_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.46944 hold_slack_ns=0.065458 ... decode_cycles_two_engines=45729
   PASS unit (59 s)
   PASS scan-shift-final (6 s)
   PASS reset-xcheck (0 s)
   PASS clock-report (2 s)
   PASS check-floorplan (1 s)
   PASS equivalence-final (11 s)
   PASS stage-margins (0 s)
   PASS rc-correlation (61 s)
   checks: 8 passed, 0 failed

The derivative's runs
---------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup after the ECO, sign-off (ns)
     - Hold after the ECO, sign-off (ns)
     - Hold cells
     - Cell area (um2)
   * - 21
     - the files of commit ``d48ac1d``, released margins
     - +0.707, +0.708
     - +0.054, +0.053
     - 1,016
     - 1,460,672
   * - 21a
     - channel shares 1 : 2 : 1, SRAM read registers left to the placer
     - +0.881, +0.883
     - +0.053, +0.051
     - 1,274
     - 1,467,499
   * - 21b
     - read registers left to the placer
     - +0.395, +0.395
     - +0.048, +0.048
     - 1,082
     - 1,461,410
   * - 22
     - hold margins 0.04 ns and 0.03 ns more at the SRAM inputs
     - +0.732, not run
     - +0.053, not run
     - 1,332
     - 1,462,071
   * - 23
     - hold margins 0.06 ns and 0.03 ns more at the SRAM inputs, stage margins of ``flow/e2_stage_margins.txt``
     - +0.741, +0.742
     - +0.062, +0.061
     - 1,193
     - 1,461,835

The flow's seed (``OR_SEED``) gave run 21's layout again but for the ECO round, so floorplans were varied instead.
Run 22 was stopped, because its ECO round added 462 hold buffers to pad endpoints that met hold by a narrow
margin, more than run 21's 176. Every ECO round of runs 21 to 23 found no hold miss.

Run 23, the derivative's make signoff
-------------------------------------

.. code-block:: text

   5_1_grt              0.786       0.000   73283   1459626.7     0.133     0.045    433    893
   5_2_route            0.741       0.000   73283   1459626.7     0.140     0.030    433    893
   6_eco                0.741       0.000   73587   1461834.9     0.215     0.062    433   1193

   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS scppm_channel_e2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS unit-e2 (15 s)
   PASS e2-deadline-bench (38 s)
   PASS scan-shift-final (10 s)
   PASS reset-xcheck (0 s)
   PASS clock-report (4 s)
   PASS check-floorplan (2 s)
   PASS check-placement (56 s)
   PASS path-classes (2 s)
   PASS region-area (2 s)
   PASS equivalence-final (18 s)
   PASS stage-margins (0 s)
   PASS rc-correlation (93 s)
   checks: 12 passed, 0 failed

   scan shift: chains [3518, 3518, 3518, 3518], 14072 registers listed, 14072 in the netlist
   RC correlation PASS: every layer within 5%, every path within 0.261 ns
   stage margins PASS: every stage from synthesis through the ECO round meets its margin

Sign-off reads setup +0.742 ns at the slow corner (+2.465 typical, +3.275 fast), hold +0.061 ns at the fast
corner, 67.8 mW and 1.04 mV of IR drop.
The sign-off run of run 23 already held the extra bench of the derivative's configuration, so its mutant figures
(27 of 30, 17 of 20 in control logic) are those with the extra bench; the locked bench alone is given in chapter
"Verification".

The derivative's hand-off, run 23
---------------------------------

.. code-block:: text

   gds: ... scppm_channel_e2.gds equals ... final.gds record by record but the top cell's name, scppm_channel_e2 for scppm_channel
   equivalence: EQUIVALENT (mode strict)
   names: top cell scppm_channel_e2.gds            scppm_channel_e2
   names: *DESIGN scppm_channel_e2_slow.spef       scppm_channel_e2
   names: library scppm_channel_e2_slow.lib        scppm_channel_e2_slow
   handoff: every view checked under the name scppm_channel_e2

   platform: fill.json as delivered, equal to the generator's
   placed DEF from the delivered platform: equal to the derivative's, 0024657effca5d9d

   corner fast
   between clk_core clk_ctrl: setup 4.0554 hold 0.1214
   between clk_ctrl clk_core: setup 6.9110 hold 0.1292

Failures seen
-------------

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - run 21's derivative, before ``flow/e2_stage_margins.txt`` existed
     - ``stage margins FAIL: cannot run: [Errno 2] No such file or directory: 'flow/e2_stage_margins.txt'``
   * - a delivered platform with one digit of ``fill.json`` changed
     - ``fill.json ... differ: byte 35, line 3``, the platform step stops
   * - ``make e2-handoff-faults``, one planted fault for each hand-off check
     - all nine targets fail, for example ``FAIL the renamed netlist is not proved equal to the signed-off one:
       NOT-EQUIVALENT`` and ``FAIL scppm_channel_e2_slow.lib: cell named ['scppm_channel'], not scppm_channel_e2``
   * - ``make equivalence-points-bad``, one XOR of the correlator's cut made an XNOR
     - ``Verdict: NOT-EQUIVALENT``, the target fails on both designs

Not checked
-----------

Runs 21a and 21b ran only the sign-off command's slack check, and their hold losses are the flow's own extraction
before the ECO round, not sign-off's.
The derivative's hand-off views have not been read by a chip-level flow, and the kit's extra DRC rules and the
density rules did not run on the derivative.
