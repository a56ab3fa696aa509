Run r22: first synthesis of the single-port derivative psa-sp
=============================================================

``psa-sp`` was synthesized from commit 64a52c4 (the memory wrapper with ``PSA_SRAM_SP``) with the grade's script
and the 120 MHz SDC, the single-port macro's slow Liberty and LEF in place of the two-port ones
(``make synth PRODUCT=psa-sp``). Synthesis gave 39,808 cells, 7,750 of them flops, and its own estimate met the
clock with 0.15 ns to spare (0.16 ns for the six-lane grade).

.. list-table:: Cells by unit, against release 1.5 of the 120 MHz grade (run r21)
   :header-rows: 1

   * - Unit
     - psa-120 cells
     - psa-sp cells
     - psa-sp flops
     - psa-sp area with scan flops (um2)
   * - lanes
     - 15,680
     - 15,691
     - 2,299
     - 272,570
   * - ingest
     - 12,914
     - 12,874
     - 2,748
     - 270,701
   * - reduce
     - 4,694
     - 4,693
     - 1,111
     - 102,492
   * - stream inputs, packet, loader, sequencer, result
     - 5,558
     - 5,541
     - 1,478
     - 129,187
   * - others (memory wrappers, reset)
     - 203
     - 995
     - 114
     - 14,569
   * - macros
     - 7
     - 14
     - 0
     - 692,839
   * - total
     - 39,056
     - 39,808
     - 7,750
     - 1,482,357

The wrappers add 792 cells: for each of the seven memories a 32-bit read multiplexer, an 8-bit address
multiplexer per half, the half's write and read enables and the select flop. The macros take 692,839 um2 against
1,054,551 um2, 34% less.

Outline
-------

From 789,518 um2 of cells with scan flops and 692,839 um2 of macros at 53% starting utilization, the core needs
2,796,900 um2. A 3:2 core on the site and row grid is 2,049.60 x 1,364.58 um (2,796,843 um2, 53.00%), and with
the grade's margins of 21 sites and 3 rows the die is 2,069.76 x 1,387.26 um, 2,871,295 um2 (1.49:1). That is
2.7% under the locked bar of 2,950,000 um2 and 19.0% under the grade's 3,542,956 um2. The outline is fixed in
``flow/floorplan_psa-sp.tcl`` (commit f6c285e), and the floorplan check holds the starting utilization of every
later netlist to 53% within 0.5%.
