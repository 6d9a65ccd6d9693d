Run 3: first route of the one-engine design
===========================================

The whole flow from synthesis to the final views, from commit ``d01c216`` (``make final``, six threads, seed 1),
about eight minutes.

.. image:: 003_routed.png
   :width: 640

.. list-table:: Setup and hold by stage, flow analysis (nominal RC after routing)
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS slow / fast (ns)
     - Cells
     - Cell area (um2)
     - Delay cells / hold cells
   * - placement repair
     - +0.148
     - not run
     - 45,114
     - 887,207
     -
   * - clock tree
     - +0.122
     - +0.192 / +0.100
     - 46,396
     - 911,527
     - 510 / 872
   * - global route
     - +0.747
     - +0.216 / +0.100
     - 46,865
     - 915,994
     - 510 / 1,022
   * - detailed route
     - +0.441
     - +0.127 / +0.050
     - 46,865
     - 915,994
     - 510 / 1,022
   * - ECO round
     - +0.438
     - +0.317 / +0.116
     - 47,990
     - 924,235
     - 547 / 2,146

The router finished with no violations and no antenna violations.
The flow's own IR analysis, with its default feed, gave 7.6 mV worst drop on VDD and 4.8 mV on VSS; the sign-off
drop at the workload's power is not yet measured.
The flow extracts with nominal RC at both corners, while sign-off takes the slow corner with maximum RC, so the
ECO round keeps 0.45 ns of setup margin in hand (``ECO_SETUP_MARGIN``).

Not run in this record: the sign-off command, DRC and LVS decks, RC correlation.
