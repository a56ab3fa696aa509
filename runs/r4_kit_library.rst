Run r4: the kit's Liberty release on the r3 layout, then the layout rebuilt against it
======================================================================================

Synthesis and the project's own timing scripts read the standard-cell Liberty of the kit's release (0.1.4),
while the layout stages and the sign-off command read the older copy in the flow's platform folder (0.1.3). The
lane-slack script gave +0.534 ns on the r2 layout, where the flow's own report gave +0.735 ns.

Diagnosis
---------

The two files have the same cells, areas, units and delay tables to within 0.1%. The newer one gives most input
pins a capacitance range in place of a single value, and timing takes the top of the range on late paths and the
bottom on early ones. Timed on the r3 database with the flow's slow SPEF in one session of one corner, lane 1's
worst loop path (``square_first`` to ``sum[29]``) read::

    platform Liberty 0.1.3    slack 0.745 ns
    kit Liberty 0.1.4         slack 0.459 ns

with every stage 1 to 2% slower (the clock root ``buf_16`` 0.281 against 0.284 ns, the launching flop 0.391
against 0.398 ns). Loading one corner or two changed nothing (1.053 ns both ways on another endpoint).

Runs
----

First the r3 layout was signed off again with ``[[corner]]`` entries that name the kit's files
(``--only slack,electrical,clocks``, commit ff2def5 with the corners added). Then the layout stages were made to
read the same files, the outline was fixed in the floorplan script, and the flow was run again from the
floorplan (commit 660c1c5). The netlist and the floorplan figures did not change (starting utilization 52.95%,
the same memory origins), but repair now works against the ranges.

.. list-table::
   :header-rows: 1

   * - Figure
     - r3 (platform Liberty)
     - r3 layout, kit Liberty
     - rebuilt layout, kit Liberty
   * - setup slack, func, slow
     - +0.823 ns
     - +0.525 ns
     - +0.992 ns
   * - hold slack, fast
     - +0.060 ns
     - +0.034 ns
     - +0.051 ns
   * - setup slack, shift, slow
     - +20.93 ns
     - +20.80 ns
     - +20.61 ns
   * - worst lane loop (own script)
     - +0.534 ns
     - +0.534 ns
     - +1.035 ns
   * - slack, electrical, clocks
     - pass
     - pass
     - pass

On the rebuilt layout the flow's final report and the lane-slack script give the same figure for every lane
(+0.949 ns worst with the flow's SPEF, +1.035 ns with the sign-off's). A partial sign-off of the rebuilt layout
(``--only logic,timing,layout,decks``) passed all 22 checks that it ran, with DRC (main and extra rules) and LVS
clean. The full sign-off of this layout is run r5.
