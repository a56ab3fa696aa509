Run c1: clock tree and the SRAM clock lead
==========================================

All tries started from the placed database of run p1 and ran the clock-tree stage alone, judged with extracted
or estimated parasitics at the slow corner.

Tree depth
----------

A buffer spacing of 100 um and a sink cluster diameter of 60 um gave a tree of 15 levels and 2,232 buffers,
with 1.20 to 2.43 ns of latency. That is too close to the 2.7 ns cap once extraction and derates are added (an
independent estimate of the same tree read 3.05 ns). Leaving the spacing to the tree builder gave 8 levels and
1,231 buffers at 1.38 to 1.57 ns. The stage now uses a ``sg13g2_buf_16`` root, ``buf_4``, ``buf_8`` and
``buf_16`` buffers, a cluster size of 8 (the kit's fan-out limit), a skew bound of 0.2 ns, and Metal4 and Metal5
for the trunk.

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers
     - Levels
     - Latency, estimate
   * - 100 um spacing, 60 um clusters
     - 2,232
     - 15
     - 1.20 to 2.43 ns
   * - builder's own spacing
     - 1,231
     - 8
     - 1.38 to 1.57 ns

SRAM clock lead
---------------

The macro inputs need about 1.0 ns of hold at the slow corner, so the fourteen SRAM clock pins must run ahead of
the flops that drive them (design review R6). Three ways failed first:

* A buffer per memory on the tree net that arrives about 0.9 ns before the launching flops. Only the top two
  levels near the west are that early. For bank 5 the best tap was the clock port net itself, 1,431 um away, and
  the slew at the memory reached 0.85 ns.
* The same taps with a repeater every 350 to 500 um. The repeaters' input load on the root net slowed the whole
  tree by 0.35 ns.
* A separate tree built by the tool for the fourteen pins. It kept the main tree intact, but arrived at 1.21 to
  1.28 ns, a lead of only 0.3 ns.

The stage now disconnects the SRAM clock pins before the tree is built and afterwards gives them a branch of
their own: one ``buf_16`` beside the root buffer on the clock port net, then a chain of ``buf_16`` to each
memory, one every 550 um. Stages of 400 um gave bank 1 a lead of only 0.50 ns. With 550 um the smallest lead is
0.70 ns and the worst slew at a memory 0.15 ns, and the main tree does not move.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - 400 um stages (r1)
     - 550 um stages
   * - memory clock lead over launching flops
     - 0.55 to 1.18 ns
     - 0.70 to 1.18 ns
   * - largest insertion delay (flops)
     - 1.784 ns
     - 1.795 ns
   * - sign-off setup slack
     - +0.897 ns
     - +0.823 ns
   * - sign-off hold slack, fast / typical / slow
     - +0.056 / +0.114 / +0.197 ns
     - +0.060 / +0.128 / +0.210 ns

The 400 um column is the run with port buffers added after r1. Hold into the memory inputs is +0.311 ns at the
slow corner and +0.123 ns at the fast one, and the read-data path into the capture flops keeps +1.377 ns of setup
at the slow corner, both from the flow's own extraction. Hold repair uses a 0.05 ns margin, and 0.15 ns at the
memory pins.
