PSA engine plan
===============

The PSA engine finds, for each event of one HPGe crystal, the grid point whose stored basis signal gives the
lowest chi-square against the event's six corrected traces. It is one flat block on IHP SG13G2 clocked at
120 MHz. Six lanes each compare one grid point per 60-cycle round. Each lane reads its own basis bank, and a
trace word is broadcast to all of them. The ports, packets and results are specified in ``doc/interface.rst``.
This document covers the units, the pipeline, the memories, clocking, test, the floorplan and the budgets behind
them.

Data flow
---------

::

    evt --> packet decoder --> ingest --> trace buffer --> trace broadcast --+
                                                                            v
    bas --> loader --> banks 0..LANES-1 ---------------------------> lanes 0..LANES-1
                                                                            |
    res <-- result formatter <-- best table <-- reduction <-----------------+
                 sequencer: groups, rounds, addresses, bank and slot handover

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
     - Clock gate
   * - stream input
     - ``psa_stream_in``
     - pin flops and a four-entry FIFO for the event and basis ports
     - no
   * - packet decoder
     - ``psa_packet``
     - packet types, payload padding, grouping, grid size per group, matrix hand-over
     - no
   * - ingest
     - ``psa_ingest``
     - matrix registers, raw event buffer, crosstalk sum, gain, rounding, trace-buffer writes
     - yes
   * - loader
     - ``psa_loader``
     - basis beats into bank halves, pass and chunk counting
     - yes
   * - sequencer
     - ``psa_sequencer``
     - group and round schedule, trace and bank reads, broadcast
     - no
   * - lane
     - ``psa_lane``
     - one grid point per round, the one-cycle loop
     - yes, one per lane
   * - reduction
     - ``psa_reduce``
     - minimum over lanes, best table, pair counts
     - no
   * - result formatter
     - ``psa_result``
     - result beats in event order
     - no
   * - wrappers
     - ``psa_sram``, ``psa_clock_gate``
     - the SRAM with BIST tied off (one two-port macro, or two single-port macros in ``psa-sp``), and the
       ``sg13g2_slgcp_1`` gate with its test enable on ``scan_en``
     -

Operation
---------

Events arrive grouped. A group holds one to four events and is searched against one basis pass. While a group is
searched from one half of the trace buffer, ingest fills the other half with the next group. The basis pass is
cut into chunks of 4 x LANES points. The loader fills one half of every bank while the lanes search the other.

For each chunk, slot and event, in that order, the sequencer runs one round of 60 cycles. In every cycle of a
round the trace buffer gives one word (two samples) of the event, and each bank gives the same word of its own
point. A lane subtracts, squares and accumulates both samples, and stops as soon as its sum reaches the event's
best so far. At the end of a round the reduction takes the smallest sum of the lanes that did not stop and writes
it, with its grid index, into the event's entry of the best table. When a group's last round has been reduced,
its results leave in event order.

Throughput
~~~~~~~~~~

A chunk of a group of four takes 4 slots x 4 events x 60 cycles = 960 cycles, while its 4 x 6 x 30 = 720 basis
beats arrive, so the basis port is 75% busy. A grid of 600 points is 25 chunks, which gives 24,000 cycles per
group and 6,000 cycles per event. Rounds must follow each other with no idle cycle, across slot, chunk and group
boundaries, because the specification's bound of 6,000 cycles has no margin. A group of N < 4 events is bound by
the basis port and takes max(240 N, 720) cycles per chunk.

Lane pipeline
~~~~~~~~~~~~~

The read addresses are registered first. Each SRAM output is captured in a flop at the macro's pin edge, because
the macro's clock-to-output is 6.6 to 6.9 ns at the slow corner. The lane then forms the two residuals, squares
them over two stages and adds them in the loop. The loop is one cycle. It holds the three-input saturating add,
the compare with the best and the stop. Saturation keeps the sum out of carry-save form, and the pair count in the
result depends on the exact stop cycle, so the loop cannot be split.

Every word carries a valid bit and a round-start bit. Near the end of a round the stages ahead of the loop
already hold the next round's first words, so those stages are gated by the valid bits only. The stop sets the
lane's stopped flag, which holds the sum and count and turns off their clock gate. The remaining words of that
round are dropped at the loop, and the next round-start word clears the flag.

Since release 1.5 a stopped lane also stops reading. Each word gets a live bit in the lane's read stage, next to
the bank. The bit is set at every round's first word and cleared when the stop of the same round comes back
from the loop. The stop carries its round's parity, because it reaches the read stage seven or eight words
after the word that caused it, and by then the read stage may already be in the next round. The read stage
registers the stop and the parity again before it uses them, so the loop's own stop flag gains only that one
flop load, and the first word dropped is the eighth after the stop. The bank is read only for live words.
The live bit then travels with the word, and each of the capture, residual, partial-square and square stages
loads its data only for a live word, behind a clock gate of its own. Valid, first and last still flow on every
cycle, so a word of the next round that is already in the stages when the stop arrives is live and loads
(finding P2 of the review of the power plan). The trace buffer skips a word when every lane dropped the word
before it. The read rules are in the interface specification, section Memory reads.

Size
----

The first full synthesis (run s1) gave 38,853 cells, 7,689 of them flops, so the planned size of the block is
about 39,000 cells rather than the early estimate of 32,600. The specification's ceiling is 60,000.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - lanes, six
     - 15,594
     - 2,275
   * - ingest
     - 12,925
     - 2,748
   * - reduction and best table
     - 4,687
     - 1,111
   * - stream inputs, two
     - 2,430
     - 663
   * - loader
     - 1,133
     - 340
   * - sequencer
     - 1,138
     - 268
   * - packet decoder
     - 559
     - 128
   * - result formatter
     - 277
     - 79
   * - reset tree, bank read copies, ties
     - 103
     - 77
   * - SRAMs
     - 7
     -

Ingest is larger than estimated because its six products are full 14 x 16 multipliers and the gain product is
split into two halves for timing. The reduction keeps its best table on plain flops, and the two stream input
stages were not in the estimate. ``LANES`` stays at 6, the only value that gives seven macros and 6,000 cycles
per event. Nothing was padded or cut.

Memories
--------

All seven memories are ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (685.49 x 219.77 um, every pin on one long edge),
except in ``psa-sp``, which builds each from two single-port macros (Single-port derivative psa-sp, below).
Port A writes and port B reads. The BIST inputs are tied inactive because memory test belongs to the top.
Each port has one changing enable, its ``MEN``, and ``A_WEN`` and ``B_REN`` are tied high (``A_REN`` and
``B_WEN`` low). Up to release 1.4 ``A_WEN`` and ``B_REN`` shared the net of their port's ``MEN``. The macro
behaves the same either way, but the sign-off weighs a Liberty power group by the product of its pins' duties,
so a shared net charged every write at the square of its duty (finding P4 of the review of the power plan).

.. list-table::
   :header-rows: 1

   * - Memory
     - Written by
     - Read by
     - Address
   * - trace buffer
     - ingest
     - sequencer, broadcast to every lane
     - 64 x slot + word, slot = 4 x half + event
   * - bank 0 to 5
     - loader
     - its own lane
     - 256 x bank half + 64 x slot + word

Clocking and reset
------------------

There is one clock, ``clk``, in both modes. The functional mode runs at 8.333 ns and the scan shift mode at 40 ns
with ``scan_en`` held high. A second speed grade runs the functional mode at 7.143 ns (140 MHz); see Speed
grades. Gated clocks come from ``sg13g2_slgcp_1`` cells on the lanes, ingest and the loader, five per lane
since release 1.5 (the loop and the four front-end stages). Their test enable is ``scan_en``, so every gate is
transparent in shift.

The tree must reach every flop and all fourteen macro clock pins within 2.7 ns at the slow corner. The macro
inputs need a long hold (DIN, BM and ADDR about 1.0 ns at the slow corner and 0.4 ns at the fast one) against a
flop clock-to-output of about 0.35 and 0.15 ns. We therefore clock the macro pins ahead of the flops that drive
them, by about 0.8 ns at the slow corner, and let delay cells cover the rest. The lead also gives time back to
the SRAM output paths. MEN and WEN have positive setup times (0.31 to 0.85 ns at the slow corner), so their flops
sit next to the pins. The lead is built after the tree, not written as SDC latency.

``rst_n`` is synchronous. It is registered at its pin, registered once more, and then reaches one reset flop per
unit. Units are therefore reset three edges after ``rst_n`` is first sampled low. The tready flops and the
``res_tvalid`` flop are cleared straight from the pin and stay low until the last stage has released, so no port
accepts a transfer while the logic behind it is in reset. Every clock gate in front of a flop with a reset is
enabled in reset. The lanes' stage gates feed only data flops without a reset and stay closed in reset.

Test
----

The block has full scan with six chains of roughly equal length, stitched by location after the first global
placement. Scan flops are ``sg13g2_sdfrbpq_1``. The scan ports are declared in the RTL, with ``scan_out`` tied low
until the chains are stitched.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - clock period
     - 8.333 ns (120 MHz) at slow, 1.08 V, 125 C
     - specification
   * - uncertainty
     - 0.25 ns setup, 0.05 ns hold
     - specification
   * - on-chip variation
     - 5% early and late on cells and nets
     - specification
   * - event and other west inputs
     - 3.3 ns from the mean clock arrival
     - specification
   * - result and other west outputs
     - 3.7 ns
     - specification
   * - basis port, both ways
     - 4.5 ns
     - specification
   * - insertion delay
     - at most 2.7 ns to every flop and SRAM clock pin at the slow corner
     - specification
   * - scan shift
     - 40 ns, 40% of the period on every port
     - specification

The SRAM paths set the clock structure. A read launches at the macro's clock pin and its data appears 6.56 to
6.86 ns later at the slow corner, 7.2 ns with the 5% derate. With the macro clocked at the same time as the
capture flop, 8.333 - 7.2 - 0.25 (uncertainty) - 0.1 (setup) leaves under 0.8 ns for the wire, which is too
little across a 685 um pin edge. Clocking the macro about 0.8 ns early adds that lead to the budget. On the input
side, DIN, BM and ADDR need about 1.0 ns of hold at the slow corner and 0.4 ns at the fast one. A flop launches
0.35 ns after its clock at the slow corner, so with the macro clocked 0.8 ns early the hold window is already
met at the slow corner and delay cells cover the rest at the fast one. In run r5 the lead is 0.71 to 1.32 ns, the
read path keeps +1.39 ns of setup at the slow corner, and hold into the macro inputs is +0.18 ns at the fast
corner (``make path-report``) and +0.37 ns at the slow one (the flow's final report).

Every port is registered at its pin except ``res_tready``, which must steer the output flops in the same cycle.
Its path is one gate level into the ``res_tvalid`` and ``res_tdata`` flops, well inside the 3.3 ns budget.
``rst_n`` also clears the tready and ``res_tvalid`` flops directly (Clocking and reset), within the same budget.

Floorplan
---------

The die is a roughly 3:2 rectangle whose core gives a starting utilization of 53%, counted as standard-cell area
after the scan swap plus macro area. Event and result pins are on the west edge, facing the trigger block, with
``clk`` and ``rst_n`` at its middle and the scan pins below. The basis pins are on the north edge over the west
half, toward the fetch block.

::

    +-------------------------------------------------------------------+
    |                 loader                                            |
    |           | bank 0  R0, pins south     | bank 1  R0, pins south   |
    |  packet   | channel 1: lanes 0 and 1 above, lanes 2 and 3 below   |
    |  ingest   | bank 2  MX, pins north     | bank 3  MX, pins north   |
    |  trace    | bank 4  R0, pins south     | bank 5  R0, pins south   |
    |  buffer   | channel 2: lanes 4 and 5                              |
    |  sequencer, reduction, result                                     |
    +-------------------------------------------------------------------+

The core was sized at the RTL freeze from the frozen netlist, counting every flop at the scan flop's area, and
run p1 gave the figures below. Since the freeze they are fixed numbers in the floorplan script, which finds each
memory by query and puts it at its fixed origin. The script still works out the starting utilization of the
netlist at hand in the frozen core and prints it, and it stops when the figure leaves 50% to 56%.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 2,297.28 x 1,542.24 um (1.49:1), 3.543 mm2
   * - core
     - 2,277.12 x 1,519.56 um, 3.460 mm2
   * - starting utilization
     - 52.95%: 777,612 um2 of cells with scan flops and 1,054,551 um2 of memories
   * - loader strip, channel 1, channel 2, south region
     - 84.0, 336.1, 210.1 and 210.1 um high (10, 40, 25 and 25% of the free height at p1)
   * - pin regions, west edge (y)
     - ``clk`` at 771.12 and ``rst_n`` at 777.12, scan 681.12 to 761.12, event 791.12 to 1,492.24,
       result 50 to 671.12
   * - pin region, north edge (x)
     - basis 50 to 1,138.64
   * - gap between the bank columns
     - 79.6 um
   * - halo around each memory
     - 10 um

.. list-table::
   :header-rows: 1

   * - Memory
     - Orientation
     - Lower left (um)
   * - bank 0 / bank 1
     - R0, pins south
     - 836.16, 1224.72 / 1601.28, 1224.72
   * - bank 2 / bank 3
     - MX, pins north
     - 836.16, 669.06 / 1601.28, 669.06
   * - bank 4 / bank 5
     - R0, pins south
     - 836.16, 430.92 / 1601.28, 430.92
   * - trace buffer
     - R90, pins east
     - 516.00, 347.76

Each lane has a placement region in front of its bank's pins, sized from its area at 55% fill, and the bank
read-data flops are placed at their pins (all within 24 um). Each bank faces its lane across a channel, because the 32 data pins of a bank are spread over its 685 um edge and
each output needs its capture flop close by. The trace buffer sits at the west mouths of the two channels, so the
broadcast reaches both from one place. A vertical gap of at least 60 um separates the two bank columns, since the
macros block Metal1 to Metal4 and only Metal5 crosses them.

Power grid
----------

The grid uses Metal1 rails, Metal5 straps that also cross the macros and meet their Metal4 supply pins, and
TopMetal1 straps that carry the block's supply pins. TopMetal2 is left to the top, which feeds the block where its
TopMetal2 straps cross the block's TopMetal1 straps. The static drop limit is 3% per rail.

The core grid has Metal1 rails and TopMetal1 straps 4 um wide, a VDD and VSS pair every 40 um, joined by stacked
vias. Metal5 straps 2 um wide every 20 um cross the upright and mirrored banks and meet their Metal4 supply
columns. The trace buffer is turned, so its supply columns run east to west like Metal5, and the TopMetal1
straps meet them by stacked vias instead.

The drop budget is 3% of 1.20 V, 36 mV per rail, shared with the top. At the workload's 71.5 mW (60 mA) a
TopMetal1 strap (0.021 ohm per square, 5.3 mohm per um) carries about 1 mA, fed every 100 um, and drops a few
microvolts. A Metal1 rail (0.135 ohm per square, 0.31 ohm per um) between two vias of its net 40 um apart carries
about 2.6 uA at the block's mean density and drops under 0.1 mV even at five times that density. The static drop
therefore does not bind the pitch, which is set by the trace buffer's 47 um wide VDD! field that one strap of
every pair must cross. The sign-off run measured 0.10% (1.2 mV), which leaves almost the whole budget to the top.
Its feed points assume the top's TopMetal2 straps run east to west, each net every 100 um
(``scripts/power_sources.py`` writes them from the final DEF).

Clock tree
----------

The tree has a ``sg13g2_buf_16`` root at the middle of the west edge, eight levels of ``buf_4`` to ``buf_16``
buffers with at most eight loads each, a skew bound of 0.2 ns and its trunk on Metal4 and Metal5. The fourteen
SRAM clock pins are taken off before the tree is built and then hung on a branch of their own, one ``buf_16``
beside the root and a chain of ``buf_16`` every 550 um to each memory, so that they lead the flops that drive
them by 0.71 to 1.32 ns at the slow corner (run r5). Hold repair pads the rest with delay cells. Run c1 records how this was
chosen. The stage then moves every clock ``buf_8`` and ``buf_16`` at least 2 um clear of Metal1 rail
stretches that are fed from one side (the column-gap rows and the rail ends at the core edge and the halos),
where their currents add up on one via stack (``flow/rail_ends.tcl``, run r16). ``psa7`` took this rule first,
and both grades took it with release 1.5.

Spare cells
-----------

Both grades carry 40 clusters of spare cells in their base layers, so that a late logic fix can be made in metal
alone. The number of clusters follows the logic: one for every 21,500 um2 of cells placed before the spares go
in, rounded, which gives 40 in both grades (859,417 um2 at 120 MHz and 861,181 um2 at 140 MHz) and 43 in
``psa7``. Each cluster holds the kinds that such fixes need, all of them cells that the flow already uses, and the
tie cells of its inputs:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Inputs and outputs
   * - ``nand2_1``, ``nor2_1``
     - 3 each
     - inputs on ``tielo``, output open
   * - ``inv_1``, ``inv_4``
     - 2 and 1
     - input on ``tielo``, output open
   * - ``buf_1``, ``buf_4``
     - 1 each
     - input on ``tielo``, output open
   * - ``a21oi_1``, ``o21ai_1``, ``xor2_1``, ``mux2_1``
     - 1 each
     - inputs on ``tielo``, output open
   * - ``sdfrbpq_1``
     - 2
     - D on ``tielo``, ``RESET_B`` on ``tiehi``, clock from the root clock net, scan pins in a chain
   * - ``tielo``, ``tiehi``
     - 4 and 1
     - at most eight loads each, all within the cluster

A cluster takes 264.9 um2 of spares and 36.3 um2 of ties, 301.2 um2 in all, and the 40 clusters take 12,048 um2,
1.42% of the 847,642 um2 of placed cells of run r8 (1.25% without the ties).

The spare flops are clocked and tested like every other flop. They hang on the root clock net before the tree is
built, so the tree balances them, and they are stitched into the scan chains, so a used spare flop is scan-tested
at no extra cost. Their test enables join ``scan_en``. The 80 flops add 1% to the tree's 7,689 sinks and one chain
position in a hundred. With them, their ties and the layout around them, the workload's power at 120 MHz went from
72.07 to 72.74 mW (run r12). ``RESET_B`` is tied high as on
every flop of the design, whose resets are synchronous.

The clusters go in after the first legalization of the placed logic, before any repair. Every logic cell belongs
to a region by its unit: the lanes each to their own, the loader with the basis input to the loader, and all
others (decoder, ingest, sequencer, reduction, result) to the west region. Each region gets clusters in
proportion to its cell area, one at least. The lane regions keep their share in every product: run r15 took the
clusters out of the 140 MHz lanes, and the loops gained nothing while the farthest lane cells moved to over 700 um
from a spare. The sites are the centres of a weighted k-means over the
region's cells (``scripts/spare_sites.py``). Each cluster is laid out in two rows at its site and legalized with
the logic around it. From then on the spares and their ties are ``FIRM`` and ``dont_touch``, the flops from
routing on because the tree builder does not take a ``dont_touch`` sink, so no repair, tree step or ECO round
can move, size or use them. ``make check-spares`` compares every spare of the final layout with the placed
database and fails on one that moved or is no longer free.

.. list-table::
   :header-rows: 1

   * - Region
     - Clusters (120 / 140 MHz)
     - Spacing to the nearest cluster (mean)
     - Farthest logic cell from any cluster
   * - west
     - 24 / 24
     - 192 / 184 um
     - 412 / 395 um
   * - lane channels
     - 13 / 13 (two or three a lane)
     - 189 / 184 um
     - 236 / 219 um
   * - loader
     - 3 / 3
     - 247 / 195 um
     - 418 / 407 um

The figures come from the final layouts of run r12. The layouts of release 1.5 (run r20) keep 40 clusters by the
same rule, placed as 23 west, 14 in the lane channels and 3 at the loader in both grades, and 24, 16 and 3 in
``psa7``. The farthest cells lie at the edges of the logic (the basis
input near the north pins, buffers at the die's east edge). The trial fix of run r13 took spares up to 144 um from
the pins they join and kept 5.0 ns of setup slack through the changed logic. On the derivatives' bases the same fix
took spares up to 178 um from its pins and kept +5.06 ns of setup and +0.19 ns of hold (run r26). The starting utilization of 52.95%
counts the synthesized cells alone. The spares add 0.35% of the core, so the placed utilization is 54.4% at 120 MHz
(54.0% without them).

RTL freeze
----------

The RTL is frozen at commit 2030d5a. The outline that the 53% starting utilization gives from the frozen
netlist is a die of 2,297.28 x 1,542.24 um (3.543 mm2) with a core of 2,277.12 x 1,519.56 um. The locked limits
hold the die area as a goal, and the die, the core, the memory origins and orientations and the pin regions are
fixed figures in ``flow/floorplan_psa.tcl``, so that neither a new synthesis nor an ECO can move them. From here on an
RTL change needs a reason from a report, a review or a failing test.

One RTL change has been made since, for the seven-lane derivative: ``rtl/psa.sv`` takes its ``LANES`` parameter
from the macro ``PSA_LANES``, default 6 (commit 3b28e4d). The bench instantiates the top with its defaults, so
the lane count has to come from the design description rather than a parameter override. Both grades were
rebuilt from it, and their synthesized netlists and final layouts came out byte for byte those of release 1.3.

Release 1.5 changes the RTL of all three products for power, for a reason from the sign-off's power reports
(run r18): the workload uses 18.4% of the words that the lanes are given, yet every bank read every word, and
the banks were the largest share of the block's energy per cycle. The SRAM wrapper gives each port one
changing enable (commit 58d20cc), and a stopped lane reads nothing and loads nothing in its front end (commit
84f2d67). Nothing at the ports changes. The outlines, memory placement, pins and grid stay those of the frozen
floorplans, and every product was laid out again from synthesis.

Release 1.6 adds a single-port build of the memory wrapper and its connections in the top, both under the macro
``PSA_SRAM_SP``, for the derivative ``psa-sp`` (Single-port derivative psa-sp, below). The three released products
leave the macro undefined, so their logic is that of release 1.5.

Speed grades
------------

The block is built and signed off in two grades of the same RTL, outline, macro placement, pins, grid and flow:
120 MHz (8.333 ns, the default) and 140 MHz (7.143 ns). ``GRADE`` in make and ``grade`` in the sign-off choose
the grade's functional SDC (``constraints/psa_func_GRADE.sdc``), build folder and sign-off name; synthesis,
placement, the tree and the repairs take its period. The port budgets are the same absolute times in both,
because the neighbours' delays do not follow this block's clock. The timing budgets above are those of 120 MHz;
at 140 MHz the SRAM read path (6.9 ns from the macro's clock pin at slow) is held by the same SRAM clock lead,
which the tree makes 0.94 to 1.42 ns there. The 140 MHz grade closed on its first layout at the grade's period
with no RTL change (``runs/r10_grade140.rst``). An RTL change for a grade would have to pass the bench, the
mutant and coverage checks and the equivalence of both grades' final netlists, and the 120 MHz grade would be
rebuilt and signed off from the same RTL.

Seven-lane derivative
---------------------

``psa7`` is a second product of the same RTL for a top that stays at 120 MHz and needs more search rate: seven
lanes and eight memories, 600 points in 5,280 cycles per event (44.0 us) instead of 6,000 (50.0 us). The ports,
clock plan, modes, budgets and flow are those of the six-lane block. Only the lane count differs, and it comes
from the product's design description (``designs/psa7.json`` defines ``PSA_LANES`` as 7), so the bench and every
tool build the same top with its defaults. ``make PRODUCT=psa7`` builds it in ``build/psa7``, and
``signoff/psa7.toml`` signs it off as ``psa7`` against its own locked limits.

At seven lanes the loader needs 120 x 7 = 840 basis cycles for every 960-cycle chunk of a group of four, so the
basis port is busy 87.5% of the time, against 75% at six lanes. The cycle budget is unchanged: each lane still
runs one point per 60-cycle round.

The first synthesis (run d1) gave 41,736 cells, 8,176 of them flops. The seventh lane adds its lane, bank and
read copies, and the loader and reduction grow by one port each:

.. list-table::
   :header-rows: 1

   * - Unit
     - Six lanes (s1): cells / flops
     - Seven lanes (d1): cells / flops
   * - lanes
     - 15,594 / 2,275
     - 18,333 / 2,660
   * - ingest
     - 12,925 / 2,748
     - 12,775 / 2,748
   * - reduction and best table
     - 4,687 / 1,111
     - 4,718 / 1,153
   * - stream inputs, two
     - 2,430 / 663
     - 2,438 / 663
   * - loader
     - 1,133 / 340
     - 1,298 / 386
   * - sequencer
     - 1,138 / 268
     - 1,209 / 271
   * - packet decoder
     - 559 / 128
     - 562 / 128
   * - result formatter
     - 277 / 79
     - 280 / 79
   * - reset tree, bank read copies, ties
     - 103 / 77
     - 115 / 88
   * - SRAMs
     - 7
     - 8

Its standard cells take 829,148 um2 with scan flops (710,428 um2 as synthesized) and its memories 1,205,201 um2.
The locked ceiling is 64,000 cells.

Memories and floorplan
~~~~~~~~~~~~~~~~~~~~~~

Bank 6 is a further ``RM_IHPSG13_2P_512x32_c2_bm_bist``, written by the loader and read by lane 6 alone, like banks
0 to 5. A fourth row of banks with its own channel would need about 380 um more height than a 3:2 core of about
1,600 um has. Bank 6 therefore joins the north row west of bank 0, with the same 80 um gap as between the
columns, and lane 6 takes the west end of channel 1 under it. The rest of the six-lane plan grows by 122.88 um to
the east and 79.38 um to the north, and keeps its order.

::

    +-----------------------------------------------------------------------------+
    |                 loader  <-- bas (north edge, west half)                     |
    |     | bank 6  R0, pins south | bank 0  R0, pins south | bank 1  R0, pins south |
    | evt | lane 6                 | channel 1: lanes 0 and 1 above, 2 and 3 below   |
    |  |  |   +-------+            | bank 2  MX, pins north | bank 3  MX, pins north |
    |  v  |   | trace | broadcast  | bank 4  R0, pins south | bank 5  R0, pins south |
    | packet  | buffer| ---------> | channel 2: lanes 4 and 5                        |
    | ingest  | R90   |            |                                                 |
    | res <-- result, reduction (from every lane), sequencer                         |
    +-----------------------------------------------------------------------------+

Events enter at the west edge, pass the packet decoder and ingest, and are written into the trace buffer, which
is turned (R90) so that its pin edge faces the channel mouths. The broadcast register sits in the 100 um strip
east of it, and lane 6 lies directly north of the trace buffer, as close to the broadcast as lanes 2 and 4. The
basis stream enters at the north edge over bank 6 and the west end of bank 0, and the loader in the north strip
writes every bank through write flops that sit in each bank's lane region. The lanes' sums go south to the
reduction, and results leave at the west edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 2,420.16 x 1,621.62 um (1.49:1), 3.925 mm2
   * - core
     - 2,400.00 x 1,598.94 um, 3.837 mm2
   * - starting utilization
     - 53.02%: 829,297 um2 of cells with scan flops and 1,205,201 um2 of memories
   * - channel 1, channel 2, south region, loader strip
     - 335.9, 210.1, 288.9 and 86.4 um high
   * - pin regions, west edge (y)
     - ``clk`` at 810.81 and ``rst_n`` at 816.81, scan 720.81 to 800.81, event 830.81 to 1,571.62,
       result 50 to 710.81
   * - pin region, north edge (x)
     - basis 50 to 1,200 (the die's middle is at 1,210.08)
   * - bank 6 / bank 0 / bank 1
     - R0, pins south: 193.92 / 959.04 / 1,724.16, 1,304.10
   * - bank 2 / bank 3
     - MX, pins north: 959.04 / 1,724.16, 748.44
   * - bank 4 / bank 5
     - R0, pins south: 959.04 / 1,724.16, 510.30
   * - trace buffer
     - R90, pins east: 638.88, 427.14

The outline was judged at the first placement (run d1): worst setup slack +0.736 ns at the slow corner with OCV,
uncertainty, scan flops and clock gates in, every lane's loop at +0.866 ns or more, and no overflow in the trial
global route (the tightest area at 103% of what detailed routing can fill, 0% of the die above 100%). It is fixed
in ``flow/floorplan_psa7.tcl`` from commit 493eeed on, and ``signoff/psa7.toml`` holds the die area as a goal.

Clocking, test and spares
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built as in the six-lane block: a ``buf_16`` root at the middle of the west edge, the skew bound, and
the sixteen SRAM clock pins (A and B of each memory) on their own branch, so that each memory leads the flops that
drive it. The 2.7 ns insertion cap holds for every flop and all sixteen pins, and the insertion report and the
per-lane loop report cover lanes 0 to 6. Scan has the same six chains, each about 1,377 flops long.

Spare cells follow the base's rule: one cluster for every 21,500 um2 of logic placed before the spares go in, so
``psa7`` gets 43 (24 west, 3 loader, 16 in the lane regions). Run r15 showed that the 140 MHz grade's lane loops
gained nothing when the clusters left the lane regions, while the farthest lane cells moved over 700 um from a
spare, so the derivative keeps clusters in its lanes.

Single-port derivative psa-sp
-----------------------------

``psa-sp`` is a fourth product of the same RTL: the six-lane block at 120 MHz with each of its seven memories built
from two single-port ``RM_IHPSG13_1P_256x32_c2_bm_bist`` macros, one for each half (address bit 8). The reason is
area. The seven two-port macros take 1.055 mm2 of the 1.832 mm2 that the 120 MHz grade places in its core, so they
set most of its 3.543 mm2 die. The single-port 256 x 32 macro is 416.64 x 118.78 um (0.0495 mm2), a third of the
two-port 512 x 32 (0.1507 mm2), and at the typical corner it reads for 26.0 pJ and writes for 33.4 pJ, against 36.0
and 42.3 pJ. The specification already keeps every memory's reads and writes in different halves (interface
specification, Ordering and common resources), so each memory can be two macros with no change to the schedule,
the ports or the results.

Only the memory wrapper differs. ``designs/psa-sp.json`` defines the macro ``PSA_SRAM_SP``, as ``psa7``'s
description defines ``PSA_LANES``, so the bench and every tool build the same top with its defaults. ``make
PRODUCT=psa-sp`` builds the derivative in ``build/psa-sp``, and ``signoff/psa-sp.toml`` signs it off as ``psa-sp``
against its own limits, ``signoff/psa-sp.limits.toml``. The other products leave the macro undefined and the
wrapper's two-port body is unchanged, so their netlists and layouts must stay byte for byte those of release 1.5.
The lanes, the stop, the live bit and the read rules are unchanged, and the six-lane bench and cases apply as they
are.

The derivative departs by design from the block's stated memories, seven two-port 512 x 32 macros. Its
requirement is this section together with its limits file (finding S4 of the review of the single-port plan), and
the interface specification's section Single-port derivative psa-sp names its fourteen macros, their fourteen
clock pins under the 2.7 ns insertion cap, and its outline.

Memories
~~~~~~~~

Each memory is two macros, ``g_half[0].u_macro`` (addresses 0 to 255) and ``g_half[1].u_macro`` (256 to 511),
under ``u_trace_buffer`` and under each ``g_lane[N].u_bank``. The wrapper splits the write and the read request by
address bit 8 into one write enable and one read enable per macro, gives a macro the write address in a cycle that
writes it and the read address otherwise, and loads the half of every read into a flop that steers a 2:1
multiplexer between the two outputs. The multiplexer can take the half of the last read because each macro holds
its output until its own next read. In every cycle a macro is written, read or idle, never written and read: the
interface specification gives the reason from the schedule and the rule of the assertion that checks it in every
RTL run.

Each macro's ``MEN`` is tied high, ``WEN`` is the write and ``REN`` the read. The macro's Liberty charges nothing
for an edge with ``MEN`` high and neither ``WEN`` nor ``REN`` (the macro makes no access), and the same energy per
access as with ``MEN`` switching, so the macro itself does not care. The sign-off does. It weighs a Liberty power
group by the product of its pins' duties, as if they were independent (finding P4 of the review of the power
plan). With ``MEN`` tied high the weighting departs from the access counts only by the cross terms of two rare,
exclusive enables, about 105.5 pJ per cycle against 110.3 pJ from the counts (4% low). Had ``MEN`` switched with
``WEN`` and ``REN``, each group would carry the ``MEN`` duty once more. A bank macro with a read duty of 0.147 and
a write duty of 0.125 would have its reads weighed at 0.272 x 0.875 x 0.147 = 0.035, and the fourteen macros
would show about 30 pJ per cycle against 110. A gating fault that reads every word would then cost about 494 pJ
per cycle, over the 458 pJ goal, while the sign-off showed about 398 pJ and passed. With ``MEN`` tied high the
same fault shows about 478 pJ and fails (finding S1 of the review of the single-port plan). The energy goal stays
on the sign-off's figure, and the macro report of ``make power-report`` compares the sign-off's macro energy with
the model's counts times the Liberty energies and states the difference. On the released layout (run r24) the
duty-product weighting of the clock pin gives 101.7 pJ per cycle against 106.2 pJ from the counts of the power
run (4.2% low, as expected), but the macros' address, data and enable pins add 6.3 pJ at their toggle rates, mostly
the write data that both halves see. The sign-off shows 108.1 pJ, 1.8% above the counts, and every macro lies
within 0.4% to 2.4% of its own.

Clocking
~~~~~~~~

The tree is built as in the grade, with the macro clock pins on a branch of their own so that each macro leads the
flops that drive it. The fourteen macros have one clock pin each, as many clock pins as the grade's seven two-port
macros have, and the 2.7 ns insertion cap at the slow corner must hold at all fourteen and at every flop. The
insertion report of ``make checks PRODUCT=psa-sp`` lists every one of them.

The single-port macro's ``DIN`` and ``ADDR`` need up to about 0.9 ns of hold at the slow corner (0.91 ns, and
0.36 ns at the fast one), as in the grade, so the macro clocks lead their driving flops and delay cells cover the
rest at the fast corner. ``WEN`` and ``REN`` need up to 0.97 ns of setup, and each comes from the write or read
request through one gate on the half bit. On
the read side the single-port macro's clock-to-output at the slow corner is about 1.4 ns shorter than the two-port
macro's at the same slew and load (5.26 against 6.70 ns in the slow Liberty tables), which pays for the
multiplexer in front of the capture flop. With the multiplexer and the lead the read path should keep more than
2 ns at the slow corner.

Both halves of a memory hang on one chain of the memory clock branch, whose last buffer stands between their
pins in the channel, so the branch leaves the root with seven chains as in the grade. The lanes' clock gates are
moved to the middle of their registers before the tree is built: the placer leaves clock nets out, and a gate left
by its enable logic, up to 300 um away, drove a long wire into a deeper subtree and put its flops 0.45 ns after the
rest (run r23).

Floorplan
~~~~~~~~~

Each bank is a stack of its two macros with its lane's channel between them. Half 0 lies above, in R0 with its
pins south, and half 1 below, mirrored (MX) with its pins north, so that data bit i of both halves lies at the
same x and its multiplexer and capture flop sit between them:

::

    +---------------------------------------------+
    | bank N, half 0, R0, pins south              |   g_lane[N].u_bank.g_half[0].u_macro
    +---------------------------------------------+
      channel: read flops, multiplexers, lane N
    +---------------------------------------------+
    | bank N, half 1, MX, pins north              |   g_lane[N].u_bank.g_half[1].u_macro
    +---------------------------------------------+

Six such stacks stand in three columns of two, east of the west region, with 80.64 um routing gaps between the
columns, because the macros block Metal1 to Metal4 and every north to south wire of the columns takes a gap (60 um
gaps left 1.0% of the die over 100% in the trial global route, run r23). The trace buffer's two macros form one more stack of the same kind at
the west mouths of the lane channels, with ingest beside it, so the broadcast leaves from one place for every
channel. The loader runs along the north edge under the basis pins. Each channel's height comes from its lane's
area at 55% fill, as in the grade. Pins, their edges and the grid follow the six-lane block.

Synthesis flattens the wrapper, so the read and address multiplexers and the enables carry no lane's name. The
floorplan script finds them by the nets of each bank's pins and puts them, with the loader flops that feed them,
into the lane's group, and the placement holds each read multiplexer midway between its bit's two pins through the
first global placement. Left free, one multiplexer stood 270 um from its pin in a column gap, and the repairs of
the macro output's 64 fF limit strung 24 buffers along a detour that missed setup at the sign-off (run r23). The
ties of the macros' BIST pins join the lane's group too, or they land beyond the macro and their long wires break
the antenna rule at the macro gates. The input ports' hold repair takes its budget 0.05 ns early in the ECO
stage, so that no port path sits at the repair margin, where the hand-off SDC's fixed reference flop and the
sign-off's own pick differ by a few picoseconds.

At the 53% starting utilization the grade's 777,612 um2 of cells and fourteen macros of 49,489 um2 need a core of
(777,612 + 14 x 49,489) / 0.53 = 2.774 mm2. With the grade's margins that is a die of about 2,060 x 1,380 um
(2.85 mm2, 19% below the grade's). A stack is then 474 to 489 um high at 55% fill, two stacks and the loader strip
fill a column, and the west region is a strip of about 620 um at about 41% fill. The outline is fixed at the
derivative's RTL freeze from its own netlist, and the floorplan script (``flow/floorplan_psa-sp.tcl``) holds it as
fixed figures from then on:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 2,069.76 x 1,387.26 um
   * - core
     - 2,049.60 x 1,364.58 um
   * - outline, as the limits hold it
     - 2,871,295 um2 (1.49:1)
   * - starting utilization
     - 52.99%

Budget
~~~~~~

The limits of ``psa-sp`` hold every target of the 120 MHz grade: the clock and its uncertainties, hold at the fast
corner, insertion at every flop and macro clock pin, every lane's loop slack, the port budgets, the drop, 6,000
cycles per event, scan, layers, the cell ceiling of 60,000 (the wrappers add 792 cells to the grade's count,
run r22) and the energy goal of 458 pJ per cycle on the sign-off's figure. Its own limit is the die area: at most
2,950,000 um2, 16.7% below the grade's 3.543 mm2 and above the estimate of the floorplan, until the RTL freeze
fixes the outline.

From the workload's counts per event in release 1.5 (10,605 bank reads, 9,000 bank writes, 3,199 trace-buffer
reads and 60 trace-buffer writes in 6,000 cycles) and the single-port energies, the accesses cost about 110 pJ per
cycle instead of 147 pJ, so the block should land near 390 pJ per cycle.

Libraries
---------

Synthesis, every layout stage, the project's own timing scripts, the hand-off views and the sign-off command read
one set of timing libraries: the standard-cell Liberty of the kit's own release (revision 0.1.4) and the kit's
SRAM Liberty, at the slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C) corners. The flow's platform folder
carries an older copy of the cell Liberty (revision 0.1.3), which the layout and the sign-off read up to run r3.
Its cells, areas, units and delay tables are the same to within 0.1%, but the newer release gives most input
pins a capacitance range instead of one value. Timing takes the top of the range on late paths and the bottom on
early ones, so every stage sees a heavier load for setup and a lighter one for hold. On the r2 layout this cost
about 0.3 ns on the lane loop (lane 1 from +0.745 to +0.459 ns with the same SPEF, stage delays 1 to 2% slower
all along the path), 0.30 ns of setup overall and 26 ps of hold at the fast corner. Layout and repair now work
against the same ranges. Cell and technology LEF, RC and the GDS still come from the platform folder. The cell
GDS is the kit's file byte for byte, and the cell LEF differs from the kit's in no pin or size. The platform's
technology LEF adds a wire extension on Metal2, routes TopMetal1 on a 2.28 um pitch where the kit gives 3.28 um,
lacks the kit's wide-metal spacing table on TopMetal2 and generates TopVia1 and TopVia2 arrays with other
enclosures. Signals stay on Metal1 to Metal5 and the block draws nothing on TopMetal2, so only the grid's TopVia1
arrays meet these differences, and the kit's DRC deck passes them.

