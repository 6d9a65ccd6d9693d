Run 2: first placement of the one-engine design
===============================================

Synthesis, floorplan, power grid, scan swap and stitching, and placement with timing repair, from commit
``53a16cf`` (``make -f flow.mk place``, six threads, seed 1), in the slow corner for setup.

.. image:: 002_placed.png
   :width: 640

The outline came from the synthesised cell area with scan flops (825,248 um2) and the ten SRAMs
(1,501,024 um2) at 56%: a die of 2,374.08 x 1,787.94 um, 4:3.
The floorplan check passed every item: SRAM orientation, 40 um halos and keep-outs, SRAM pins facing channels,
229 signal pins on their edges, routing and grid layers, and all 8,724 flops swapped for scan flops.

.. list-table:: Setup at the slow corner by stage
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Cells
     - Cell area (um2)
   * - floorplan
     - -359.091
     - -2,782,211
     - 37,655
     - 822,850
   * - global placement
     - -633.325
     - -4,570,934
     - 37,862
     - 824,382
   * - design repair
     - -2.152
     - -69.555
     - 43,584
     - 869,548
   * - detailed placement
     - -2.229
     - -48.625
     - 43,584
     - 869,548
   * - placement repair
     - +0.148
     - 0
     - 45,114
     - 887,207

The floorplan and global placement figures are dominated by the reset, clock-gate enable and ``scan_en`` nets,
which have no buffer tree until design repair, so stage margins are counted from design repair on.
Design repair added about 5,700 buffers.
Placement repair then found 80 failing endpoints, inserted 2,597 buffers, removed 2,179, resized 1,961 cells and
rebuilt 114 cones, ending with 57% utilisation.
The requirement of 5% of the period (WNS no worse than -0.43 ns) at placement is met with margin.

Not run in this record: clock tree, routing, hold at the fast corner after the tree, IR drop.
