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
