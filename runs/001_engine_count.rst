Run 1: trial synthesis and the engine count
===========================================

Both engine counts were synthesised from commit ``e3a5569`` with the project's synthesis script at the slow
corner (``make synth``), the package's ENGINES set to 2 and to 1 in two copies of the tree.
Registers are kept by name, scan flops are not yet swapped in, and buffers are counted apart.

.. list-table::
   :header-rows: 1

   * - ENGINES
     - Cells
     - Registers
     - Buffers
     - Cell area (um2)
     - Synthesis WNS (ns)
   * - 2
     - 55,195
     - 14,082
     - 2,164
     - 1,081,798
     - -1.780
   * - 1
     - 35,532
     - 8,736
     - 1,390
     - 682,970
     - -1.645

The planned size is about 32,000 cells, so ENGINES was set to 1, the nearer count.
Each engine came out near 19,600 cells, against the plan's 10,500: the inner engine alone is about 11,800 cells,
of which about 3,000 are window registers.
With one engine six iterations take 91,458 cycles (decoder unit bench), so the block is rated at one codeword per
120,000 cycles, and the SLOT_WIDTH reset value was doubled to match.
The specification's goal on ``decode_cycles * engines / 2`` allows this scaling.

An earlier trial of the whole top level, before the decoder's window stores were rebuilt, gave 89,105 cells with
17,023 registers at two engines, and placement timing met after repair (WNS +0.027 ns), on a die of
2,834 x 2,136 um. That decoder alone was 73,600 cells.

The synthesis WNS is the synthesis tool's own estimate with ideal clocks; the worst path at one engine is the
decoder's 32-bit busy counter (``u_decoder.u_ctrl.cycles``), which placement repair is expected to close.
