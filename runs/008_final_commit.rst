Run 8: make signoff of the final commit
=======================================

``make signoff`` in a fresh clone of commit ``9371c02``, with an empty build folder, after the scan stitch began
connecting the supplies of the cells it adds and the RC slack correlation moved to the flow's own global-route
estimate.

.. image:: 008_routed.png
   :width: 640

The layout came out the same as run 7's: every stage's slack and cell count is equal, because connecting the supply
pins at the stitch moves nothing.
The sign-off command again gave SIGNOFF PASS with 29 checks (lock not applicable in the clone), with setup
+0.473 ns, hold +0.090 ns, 44.5 mW, 0.03% IR drop, 47,748 cells and mutants caught at 90% and 80%.

.. code-block:: text

   SIGNOFF PASS scppm_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS unit, scan-shift-final, reset-xcheck, clock-report, check-floorplan, equivalence-final, stage-margins
     estimated minus extracted: mean -0.004, least -0.272, most +0.252
   RC correlation FAIL: 2 paths differ by more than 0.261 ns
   checks: 8 passed, 1 failed (rc-correlation)

The RC slack correlation is the one item open, listed in ``signoff/pending``.
Two attempts were made at it (a global route run again by the script, then the flow's own global route); a third,
on the global-route settings that lengthen the Metal2 and Metal3 routes of the outer engine's adder nets, was not
tried.
