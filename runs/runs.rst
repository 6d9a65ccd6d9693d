Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 1 (engine count)
     - e3a5569
     - synthesis, ENGINES 2 and 1
     - -1.780 / -1.645
     - -286.8 / -253.3
     - not run
     - not run
     - not run
     - 1,081,798 / 682,970
   * - 2 (first placement)
     - 53a16cf
     - placement with repair
     - +0.148
     - 0
     - not run
     - not run
     - not run
     - 887,207
   * - 3 (first route)
     - d01c216
     - routed, filled, ECO round
     - +0.438
     - 0
     - +0.116 (fast)
     - none at global route
     - 0
     - 924,235
   * - 4 (margins on loads)
     - 3176b88
     - routed, filled, ECO round; sign-off layout groups
     - +0.469 (sign-off +0.418)
     - 0
     - +0.116 (sign-off +0.099)
     - none at global route
     - 0 (run 3's DRC deck: 0)
     - 928,198
   * - 5 (full sign-off, RTL freeze)
     - f191d66
     - final views; full sign-off, 28 checks passed
     - +0.476 (sign-off +0.460)
     - 0
     - +0.119 (sign-off +0.108)
     - none at global route
     - 0
     - 928,184
   * - 6 (fitted wire RC)
     - f8bc640
     - final views
     - +0.450
     - 0
     - +0.125 (fast)
     - none at global route
     - not run
     - 927,960
   * - 7 (make signoff)
     - bb93537
     - GDS; SIGNOFF PASS, RC slack correlation open
     - +0.527 (sign-off +0.473)
     - 0
     - +0.118 (sign-off +0.090)
     - none at global route
     - 0
     - 920,737
   * - 8 (make signoff, final commit)
     - 9371c02
     - GDS; SIGNOFF PASS, RC slack correlation 2 of 200 open
     - +0.527 (sign-off +0.473)
     - 0
     - +0.118 (sign-off +0.090)
     - none at global route
     - 0
     - 920,737
   * - 9 (global-route capacity)
     - 9d881e0
     - GDS; SIGNOFF PASS, RC slack correlation 1 of 200 open
     - +0.560 (sign-off +0.456)
     - 0
     - +0.118 (sign-off +0.095)
     - none at global route
     - 0
     - 920,686
   * - 10 (sign-off parasitics)
     - working tree after ae759cc
     - GDS; electrical fails on the scan_en tree
     - sign-off +0.295
     - 0
     - sign-off +0.053
     - not recorded
     - not recorded
     - not recorded
   * - 10b (SRAM clock lead 1.0 ns)
     - working tree after ae759cc
     - GDS, from run 10's placement
     - sign-off +0.508
     - 0
     - sign-off +0.054
     - not recorded
     - not recorded
     - not recorded
   * - 11 (scan_en repaired)
     - working tree after 7521525
     - GDS; layout and timing checks pass
     - sign-off +0.528
     - 0
     - sign-off +0.067
     - not recorded
     - 0
     - not recorded
   * - 12 (SRAM clock lead 0.75 ns)
     - working tree after 7521525
     - GDS, from run 11's placement
     - sign-off +0.468
     - 0
     - sign-off +0.067
     - not recorded
     - 0
     - not recorded
   * - 13 (global-route hold margin 0)
     - working tree after c848220
     - GDS, from run 11's placement
     - sign-off +0.487
     - 0
     - sign-off +0.066
     - not recorded
     - not recorded
     - not recorded
   * - 14 (global-route hold margin below 0)
     - ef8c69b
     - GDS; layout and timing checks pass, extra DRC rules clean
     - +0.468 (sign-off +0.469)
     - 0
     - +0.066 (sign-off +0.065)
     - none at global route
     - 0
     - 928,793
   * - 15 (make signoff, clean checkout)
     - d6b511a
     - GDS; SIGNOFF PASS and every project check
     - +0.468 (sign-off +0.469)
     - 0
     - +0.066 (sign-off +0.065)
     - none at global route
     - 0
     - 928,793
   * - 16 (make signoff, new machine)
     - d6b511a
     - GDS; SIGNOFF PASS and every project check, same DEF as run 15
     - +0.468 (sign-off +0.469)
     - 0
     - +0.066 (sign-off +0.065)
     - none at global route
     - 0
     - 928,793
   * - 17 (make signoff and make handoff)
     - 9200c48
     - GDS and hand-off views; SIGNOFF PASS with the lock check, every project check and every hand-off check
     - +0.468 (sign-off +0.469)
     - 0
     - +0.066 (sign-off +0.065)
     - none at global route
     - 0
     - 928,793
   * - 18 (release 1.0)
     - 0ffedd2
     - GDS and hand-off views; SIGNOFF PASS with the release bars, every project check and every hand-off check
     - +0.468 (sign-off +0.469)
     - 0
     - +0.066 (sign-off +0.065)
     - none at global route
     - 0
     - 928,793
   * - 19 (two engines: synthesis, outline, bench)
     - 355b6cb
     - synthesis at one and two engines; lock, design and bench of the derivative
     - -1.788 / -2.282 (synthesis)
     - -251.3 / -357.6
     - not run
     - not run
     - not run
     - 697,692 / 1,107,027
   * - 20 (two engines: first placement)
     - bf8c231
     - placement, clock tree and global route of the derivative; early sign-off
     - +0.603 placed, +0.76 at global route
     - 0
     - not run
     - none at global route
     - not run
     - 1,419,226 placed
   * - 20g, 20h (two engines: a first route)
     - 851c08b
     - routing, ECO round and the sign-off command in full; SIGNOFF PASS with ``--record``
     - +0.707 (sign-off +0.708)
     - 0
     - +0.054 (sign-off +0.053)
     - none at global route
     - 0
     - 1,460,672
   * - 21 (both designs rebuilt; two engines: runs 21a, 21b)
     - d48ac1d
     - released block: make signoff, final DEF equal to run 18's; derivative: make signoff, and two floorplan
       variants to sign-off's slack check
     - +0.469 released; +0.707, +0.881, +0.395 two engines
     - 0
     - +0.065 released; +0.054, +0.053, +0.048
     - none at global route
     - 0
     - 928,793 released; 1,460,672 two engines
   * - 22 (two engines: hold margins 0.04 / 0.03 ns)
     - d48ac1d with other hold margins
     - routing and the ECO round; stopped at sign-off
     - +0.732
     - 0
     - +0.053
     - none at global route
     - 0
     - 1,462,071
   * - 23 (two engines: own margins)
     - ce20c58
     - make signoff-scppm_channel_e2 and make e2-handoff; SIGNOFF PASS, 12 project checks
     - +0.741 (sign-off +0.742)
     - 0
     - +0.062 (sign-off +0.061)
     - none at global route
     - 0
     - 1,461,835
   * - 24 (release 1.1)
     - 014b72c
     - make signoff of both designs, both hand-offs and both release runs from a clean clone; SIGNOFF PASS
     - +0.469 released; +0.741 two engines (sign-off +0.742)
     - 0
     - +0.065 released; +0.061 two engines
     - none at global route
     - 0
     - 928,793 released; 1,461,835 two engines
   * - 25a (compact: floorplan A)
     - 08afd9c
     - ECO round and sign-off's slack check; channels 166.32, 529.20, 135.72 um
     - +0.623 (sign-off +0.624)
     - 0
     - +0.059 (sign-off +0.058)
     - none at global route
     - 0
     - 1,463,617
   * - 25b (compact: soft blockage in channel L)
     - 08afd9c
     - ECO round and sign-off's slack check
     - +0.595 (sign-off +0.595)
     - 0
     - +0.065 (sign-off +0.065)
     - none at global route
     - 0
     - 1,459,549
   * - 25c (compact: channel L at 97.92 um)
     - 08afd9c
     - ECO round and sign-off's slack check
     - +0.690 (sign-off +0.690)
     - 0
     - +0.064 (sign-off +0.064)
     - none at global route
     - 0
     - 1,454,574
   * - 26 (compact: own margins)
     - 68b9b0f
     - sign-off in full, SIGNOFF PASS; 11 of 12 project checks (RC correlation fails on Metal5)
     - +0.700 (sign-off +0.693)
     - 0
     - +0.058 (sign-off +0.057)
     - none at global route
     - 0
     - 1,455,038
   * - 27 (compact: Metal5 refitted, grid keep-out)
     - 1c0fcd7
     - sign-off in full, SIGNOFF PASS; 12 project checks; hand-off
     - +0.743 (sign-off +0.743)
     - 0
     - +0.055 (sign-off +0.054)
     - none at global route
     - 0
     - 1,455,307
   * - 28 (release 1.2)
     - 3224c4a
     - make signoff of all three designs, the three hand-offs and the three release runs from a clean clone; SIGNOFF
       PASS
     - +0.469 released; +0.742 two engines; +0.743 compact
     - 0
     - +0.065 released; +0.061 two engines; +0.054 compact
     - none at global route
     - 0
     - 928,793 released; 1,461,835 two engines; 1,455,307 compact
   * - 29 (counter-clear ECO, clear register)
     - b73ac7d
     - ECO stage on release 1.2's final database; sign-off: layout, timing and frozen checks pass, coverage and
       mutants fail on the counter-clear bench; not signed off
     - +0.606 (flow's extraction)
     - 0
     - +0.052 (flow's extraction)
     - not reported by the incremental global route
     - 0
     - 1,461,516
   * - 30 (counter-clear ECO, no clear register)
     - 56bb0e6
     - ECO stage on release 1.2's final database; sign-off in full, SIGNOFF PASS; 14 project checks, three more by
       their targets
     - +0.631 (sign-off +0.631)
     - 0
     - +0.055 (sign-off +0.054)
     - not reported by the incremental global route
     - 0
     - 1,461,420
   * - 31 (release 1.3 attempted)
     - 1a78992
     - make signoff of all four designs, the hand-offs and the four release runs from a clean clone; all SIGNOFF
       PASS, but the compact derivative's hand-off failed its provenance check, so not a release
     - +0.469 released; +0.742 two engines; +0.743 compact; +0.631 ECO
     - 0
     - +0.065 released; +0.061 two engines; +0.054 compact; +0.054 ECO
     - as runs 18, 23, 27 and 30
     - 0
     - 928,793 released; 1,461,835 two engines; 1,455,307 compact; 1,461,420 ECO
   * - 33 (spare-cell design)
     - 0a778cf
     - spare stage on release 1.3's final database; sign-off in full with --record, SIGNOFF PASS; 21 project checks
     - +0.619 (sign-off +0.619)
     - 0
     - +0.056 (sign-off +0.056)
     - not reported by the incremental global route
     - 0
     - 1,491,139
   * - 34 (metal-only ECO)
     - 839908f
     - metal-only stage on the spare design's final database, 28 nets routed on Metal2 and Metal3 with every other
       net held; sign-off in full with --record, SIGNOFF PASS; 20 project checks
     - +0.609 (sign-off +0.609)
     - 0
     - +0.049 (sign-off +0.049)
     - none on the 28 nets
     - 0
     - 1,491,139
   * - 35 (release 1.4's two designs from a clean clone)
     - 315a608
     - both new designs from a fresh clone on run 32's start databases, one sign-off at a time; both SIGNOFF PASS
       with their 21 and 20 project checks, final DEFs equal to runs 33 and 34; not a release
     - +0.619 spare; +0.609 metal-only
     - 0
     - +0.056 spare; +0.049 metal-only
     - as runs 33 and 34
     - 0
     - 1,491,139
   * - 36 (release 1.4)
     - 107968b
     - each design's make signoff at the release bars, the six hand-offs with their checks, from a clean clone;
       all SIGNOFF PASS, every project and hand-off check passes; release 1.4
     - +0.469 released; +0.742 two engines; +0.743 compact; +0.631 counter-clear; +0.619 spare; +0.609 metal-only
     - 0
     - +0.065 released; +0.061 two engines; +0.054 compact; +0.054 counter-clear; +0.056 spare; +0.049 metal-only
     - as runs 18, 23, 27, 30, 33 and 34
     - 0
     - 928,793 released; 1,461,835 two engines; 1,455,307 compact; 1,461,425 counter-clear; 1,491,139 spare and
       metal-only
   * - 32 (release 1.3)
     - 377b9f6
     - make signoff of all four designs, the four hand-offs with their checks and the four release runs from a
       clean clone; all SIGNOFF PASS, every project and hand-off check passes; release 1.3
     - +0.469 released; +0.742 two engines; +0.743 compact; +0.631 ECO
     - 0
     - +0.065 released; +0.061 two engines; +0.054 compact; +0.054 ECO
     - as runs 18, 23, 27 and 30
     - 0
     - 928,793 released; 1,461,835 two engines; 1,455,307 compact; 1,461,420 ECO
   * - 37 (the six designs after the register-read and period-output repair)
     - b94d2bd
     - every design laid out again from the repaired RTL, each ECO on the new design before it, sign-off one at a
       time with --record, all SIGNOFF PASS; project checks pass but for the released block's stage margins and
       RC correlation and the counter-clear ECO's RC correlation; the six hand-offs; not a release
     - +0.717 released; +0.747 two engines; +0.918 compact; +0.920 counter-clear; +0.917 spare; +0.917 metal-only
     - 0
     - +0.054 released; +0.061 two engines; +0.052 compact, counter-clear, spare and metal-only
     - 5, 3 and 9 tracks at global route (released, two engines, compact), no edge short of tracks
     - 0
     - 933,826 released; 1,457,368 two engines; 1,458,542 compact; 1,464,571 counter-clear; 1,494,846 spare and
       metal-only
   * - 38 (placement holds and the global route's last repair)
     - f82ac88, the metal-only ECO 359b68c
     - every design laid out again from an empty build, with the SRAM read paths and the frame port's registers
       held during global placement and design repair at the end of global route; sign-off one at a time with
       --record, all SIGNOFF PASS and every project check; the six hand-offs; not a release
     - +0.763 released; +0.930 two engines; +0.599 compact; +0.599 counter-clear; +0.604 spare; +0.604 metal-only
     - 0
     - +0.055 released; +0.062 two engines; +0.052 compact, counter-clear, spare and metal-only
     - 1 track on 1 gcell edge at the end of global route on each of the three (23, 46 and 53 after the first
       round), no edge short of tracks
     - 0
     - 937,453 released; 1,462,827 two engines; 1,454,147 compact; 1,460,133 counter-clear; 1,490,595 spare and
       metal-only

Runs 10 to 15 are recorded in "Runs 10 to 15: sign-off's parasitics in the flow"; for runs 10 to 13 only the sign-off command's
slack figures were kept, and their overflow, DRC and cell area were not recorded.
Runs 16 to 18 are recorded in "Runs 16 to 18: release 1.0".
Runs 21 to 23 are recorded in "Runs 21 to 23: the derivative's own margins and checks", run 24 in "Run 24: release
1.1", runs 25 to 27, of the compact derivative, in "Runs 25 to 27: the compact derivative", and run 28 in "Run 28:
release 1.2".
Runs 29 and 30, of the counter-clear ECO, are recorded in "Run 29: the counter-clear ECO" and "Run 30: the
counter-clear ECO with no clear register", run 31 in "Run 31: release 1.3 attempted, one hand-off failed", and
run 32 in "Run 32: release 1.3".
Runs 33 and 34, of release 1.4's two designs, are recorded in "Run 33: the spare-cell design" and "Run 34: the
metal-only ECO", run 35 in "Run 35: release 1.4's two designs from a clean clone", run 36 in "Run 36: release
1.4", run 37 in "Run 37: the six designs after the register-read and period-output repair", and run 38 in "Run 38:
placement holds and the global route's last repair, all six designs signed off".
Runs 19 and 20, of the two-engine derivative, are recorded in "Run 19: two-engine synthesis, outline and bench" and
"Run 20: first placement of the two-engine derivative"; run 20 compares six floorplan variants, and the row gives the
chosen one, 20f.
