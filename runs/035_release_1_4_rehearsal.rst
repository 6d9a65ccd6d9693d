Run 35: release 1.4's two designs from a clean clone
=====================================================

Run 35 rebuilt and signed off the spare-cell design and the metal-only ECO from a fresh clone of commit
``315a608``, in an empty build folder into which only the compact derivative's and the counter-clear ECO's build
folders of run 32 were linked, as their start databases (release 1.2's and release 1.3's final DEFs,
``ad8b7025f5dd1549`` and ``b9f7a8d64b9363a4``).
It ran ``make signoff-scppm_channel_e2_dense_eco2`` and then ``make signoff-scppm_channel_e2_dense_eco3``, one
sign-off at a time.
It is not release 1.4: make signoff of all six designs from one clean checkout, the six hand-offs and the release
runs are still to be run.

.. list-table::
   :header-rows: 1

   * - Design
     - Time
     - Final DEF
     - Sign-off
     - Project checks
   * - ``scppm_channel_e2_dense_eco2``
     - 2,282 s
     - ``0aeb9d1ab4e8abae``, equal to run 33's
     - SIGNOFF PASS, 31 groups (record included)
     - 21 of 21
   * - ``scppm_channel_e2_dense_eco3``
     - 2,262 s
     - ``21ed4a43a64bc78b``, equal to run 34's
     - SIGNOFF PASS, 31 groups (record included)
     - 20 of 20

Both stages therefore repeat by hash from committed files, each with its thread count pinned at six, and the
resynthesised netlists equal those of runs 33 and 34.
In the working build of runs 33 and 34, each design was also rebuilt from the platform that its hand-off delivers
to the same final DEF (``make eco2-final-delivered``, ``make eco3-final-delivered``).

The kit's extra DRC rules (a copy of each configuration with ``extra_rules = true``, ``--only drc``) ran on both
final layouts of runs 33 and 34 beside this run:

.. code-block:: text

   eco3: PASS  drc  3 of 3 items passed, 2343 s   (ran 862 KLayout rules)
   eco2: PASS  drc  3 of 3 items passed, 2306 s   (ran 862 KLayout rules)

The stricter antenna deck of run 32 (a copy of the kit's deck that counts a diode only where the layer being judged
joins it, run in KLayout as a probe and not committed) reports no marker in any of its 31 rule categories on either
final GDS: the spare-cell design's (``acf3c2f767e3c448``) and the metal-only ECO's (``d186fa94e5857d16``), in 16
minutes and 3.7 GB each.
