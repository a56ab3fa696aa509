Run s1: first full synthesis
============================

The first synthesis of the complete RTL (``make synth``) at the slow corner, with the functional constraints and
registers kept as written, gave 38,853 cells (38,846 standard cells and the seven SRAMs), 7,689 of them flops.
The equivalence check proved the netlist equal to the RTL with ``scan_en`` held at 0.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area, um2, scan flops counted
   * - lanes (six)
     - 15,594
     - 2,275
     - 269,711
   * - ingest
     - 12,925
     - 2,748
     - 271,047
   * - reduction and best table
     - 4,687
     - 1,111
     - 102,135
   * - stream inputs (two)
     - 2,430
     - 663
     - 57,619
   * - loader
     - 1,133
     - 340
     - 28,763
   * - sequencer
     - 1,138
     - 268
     - 25,107
   * - packet decoder
     - 559
     - 128
     - 11,725
   * - result formatter
     - 277
     - 79
     - 6,733
   * - reset tree, bank read copies, ties
     - 103
     - 77
     - 5,089
   * - SRAMs
     - 7
     -
     - 1,054,551
   * - total
     - 38,853
     - 7,689
     - 1,832,480

The count is above the plan's estimate of about 32,600 cells. Ingest grew with its six full 14 x 16 products and
the split gain product, the reduction with its 8-entry best table on plain flops, and the two stream input stages
were not in the estimate. Nothing was padded or cut.

The synthesis tool's own path report, with ideal clocks and wires by fan-out before any repair, gave a worst
slack of -0.98 ns on the lane loop and on an ingest product stage. Its layout estimate met the clock with
0.17 ns to spare, and placement with repair (run p1) met both with margin, so no RTL change followed.
