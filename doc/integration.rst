Integration notes
=================

The PSA engine is one hardened block of 2,297.28 x 1,542.24 um in the six-lane grades (``psa7`` and ``psa-sp``
have outlines of their own), with one clock, one synchronous reset, three AXI4-Stream ports and six scan chains.
It sits between the trigger block on its west side and the basis fetch block to the north. The ports, packets
and results are specified in ``doc/interface.rst``, and the plan with its floorplan and budgets is in
``doc/plan.rst``.

Release 1.5 changes the RTL of all three products for power. A lane that has stopped no longer reads its bank or
loads its front-end stages, and each SRAM port has one changing enable. Every product was laid out again with the
same outline, macro placement, pins and supply grid, so its cells, clock tree and wires are new. Figures below are
those of the release-1.5 layouts, from run r20 (``runs/r20_signoff_15.rst``, ``make signoff`` from a fresh clone of
commit 300d434 for each product), unless another run is named. A figure that names an older run is of an older
layout and was not measured again.

Release 1.6 adds the single-port derivative ``psa-sp``, whose figures stand in its own section (Single-port
derivative psa-sp). The other three products are those of release 1.5.

Views
-----

The block comes in two speed grades of the same RTL and outline, 120 MHz (the default) and 140 MHz, each with its
own layout and views (Speed grades, below). ``make signoff GRADE=N`` builds the grade's views into
``build/psa-N/views/`` ahead of the sign-off run, from the final database, the kit's Liberty (cells revision
0.1.4 and the SRAM views) and the parasitics of a run of the sign-off's extraction alone on the same layout,
which are those of the whole run. The views that a top reads (LEF, the four Liberty models and the four SDCs)
are committed under ``handoff/psa-N/`` (``make handoff GRADE=N``), and the sign-off's ``rebuilt`` check holds
them equal to the ones just built. ``make views views-check GRADE=N`` builds and checks them again on their own.

.. list-table::
   :header-rows: 1

   * - File
     - What it is for
   * - ``psa.gds``
     - layout for the top's GDS merge, with the cells' and memories' layouts
   * - ``psa.lef``
     - abstract for placement and routing at the top; pins, supply pins and obstructions
   * - ``psa_slow.lib``, ``psa_fast.lib``
     - timing models at 1.08 V, 125 C and at 1.32 V, -40 C, functional mode
   * - ``psa_shift_slow.lib``, ``psa_shift_fast.lib``
     - timing models of the shift mode, with ``scan_en`` timed, at the same corners
   * - ``psa.v``
     - netlist with scan, clock tree and hold buffers, without fill cells, for the top's LVS and gate-level runs
   * - ``psa_slow.spef``, ``psa_typ.spef``, ``psa_fast.spef``
     - parasitics of the three corners, for flat timing of the top with the block's netlist
   * - ``psa_func.sdc``, ``psa_shift.sdc``
     - the block's constraints in functional and shift mode, as signed off, self-contained
   * - ``psa_model.sdc``, ``psa_shift_model.sdc``
     - the constraints that the models were written from, without the driving cell and, in the shift one, with
       ``scan_en`` free
   * - ``lane_slack.rpt``
     - worst setup slack of each lane's one-cycle loop at the slow corner
   * - ``insertion_delay.rpt``, ``insertion_delay_fast.rpt``
     - clock arrival at every flop and at the fourteen SRAM clock pins, with the SRAM clock lead
   * - ``clock_reference.txt``
     - the flop clock pin that the SDCs' port budgets count from, with its arrival against the mean at each
       corner
   * - ``scan.txt``
     - scan chains for pattern generation: ports, lengths, flop order, enable and clock gates
   * - ``manifest.txt``
     - size and SHA-256 of each file, and the commit that built them

``make views-check`` holds each view to the layout and the sign-off. The LEF must carry the DEF's signal pins on
the same layers and at the same positions, the supply pins on the TopMetal1 straps, nothing on TopMetal2, and
obstructions over every drawn shape on Metal1 to Metal5 and TopMetal1. The netlist must hold the DEF's instances
apart from fill. Each SDC must read without a warning on the netlist and SPEF and give the sign-off's worst
slack within 2% (3 ps at least). The models must have every port with its direction and capacitance, a setup
and a hold arc on every input, a clock-to-output arc on every output with the fast one below the slow one, and
must agree with flat timing of the block within 10 ps at both corners. A trial top that holds the model, timed
by the router's timer with the top's 5% derate on the block, must give the same flat timing within 10 ps too
(``make check-model-top``). It did within 2.3 ps in both modes on the layout of run r7, and within the 10 ps
on every product of release 1.5 (run r21), which shows that a timer reads the models as the check does and that the derate below is the one that the top needs. A trial top, the
block in a die 200 um larger on every side with each port wired straight to a top pin on the block's own side,
must route to all 215 pins with no router DRC violation, which shows that the closed abstract leaves every pin
reachable.

In run r20 the sign-off's ``rebuilt`` check held the committed views of each product equal to the ones built from
its release-1.5 layout. Every check of the sign-off passed but ``record``, whose figures were then still those of
the older layouts, and ``make signoff`` stopped there, before ``make views-check`` and the project's own checks.
The scan shift, the scan-enable timing, the spare cells, the drop study, the current bound, the density table and
the stricter antenna deck were then run with the project's scripts on the layouts and sign-off data of run r20, and
are quoted as such. The checks of ``make views-check`` were not, and their figures below name the older run that
they come from.

Each model is written in a session with only its own corner loaded, from the functional constraints without
the driving cell, so that the fast model carries the fast clock-to-output. The models' clock-to-output arcs
carry no on-chip-variation derate, while their setup and hold arcs include it. The top must therefore derate the
block's cells by 5% early and late, as it derates its own, or its outputs are 5% optimistic. ``scan_en`` is held
low in the functional models and has no arc there, and ``bas_tlast`` is not read by any cell.

The shift-mode models ``psa_shift_slow.lib`` and ``psa_shift_fast.lib`` are written in the same way from the
shift constraints, without the case analysis on ``scan_en``, so that the top can time the enable from them. The
enable's setup arc at slow is 6.22 ns and its hold arc 0.95 ns for the smallest input slew, both against the ``clk`` pin
(4.39 ns and 1.21 ns at 140 MHz, 9.85 ns and 1.06 ns in ``psa7``).
Their other arcs match the functional models', since the clock gates pass the clock either way. ``make
views-check`` holds them to the same checks as the functional models, against flat timing with the SDC that
they were written from (``psa_shift_model.sdc``).

Pins
----

Every signal pin is 0.2 um wide along the die edge and 0.72 um deep, on Metal3 on the west edge and on Metal4 on
the north edge.
Positions are pin centres in um from the block's lower left corner.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge, layer, position
     - Budget (functional)
     - Driver and load assumed
   * - event in
     - ``evt_tdata[63:0]``, ``evt_tvalid``, ``evt_tlast`` in; ``evt_tready`` out
     - west, Metal3, y 791.28 to 961.38
     - 3.3 ns in, 3.7 ns out
     - ``sg13g2_buf_4``, 10 fF
   * - result out
     - ``res_tdata[63:0]``, ``res_tvalid`` out; ``res_tready`` in
     - west, Metal3, y 532.98 to 669.48
     - 3.7 ns out, 3.3 ns in
     - ``sg13g2_buf_4``, 10 fF
   * - clock and reset
     - ``clk``, ``rst_n`` in
     - west, Metal3, y 771.12 and 777.00
     - ``rst_n`` 3.3 ns
     - ``sg13g2_buf_4``, 10 fF
   * - scan
     - ``scan_en``, ``scan_in[5:0]`` in; ``scan_out[5:0]`` out
     - west, Metal3, y 732.48 to 757.68
     - 40% of the 40 ns shift clock
     - ``sg13g2_buf_4``, 10 fF
   * - basis in
     - ``bas_tdata[63:0]``, ``bas_tvalid`` in; ``bas_tready`` out
     - north, Metal4, x 980.64 to 1,136.64
     - 4.5 ns both ways
     - ``sg13g2_buf_4``, 20 fF
   * - basis last beat
     - ``bas_tlast`` in, not read
     - north, Metal4, x 51.84
     - none
     - any

A budget is the time from the clock edge, at the block's mean flop clock arrival, that the neighbour takes (an
input arrives at most this late) or leaves (an output must be captured this long after the edge). Minimum
input and output delays are 0 ns, so hold at the ports holds for a neighbour whose own clock arrives with the
block's mean arrival. Every input except ``res_tready`` is registered at its pin. ``res_tready`` steers the
result flops in the same cycle, and ``rst_n`` also clears the tready and ``res_tvalid`` flops directly, both within
3.3 ns.

Clock
-----

The block has one clock input, ``clk``, and no asynchronous domain. Its tree has a ``sg13g2_buf_16`` root at the
pin and reaches every flop, the 42 clock gates and all fourteen SRAM clock pins. The SRAM clock pins run ahead
of the flops that drive them, by design, to meet the memories' input hold. Arrivals after the ``clk`` pin, late
rising edge with the 5% derate, from the views of run r20 (``insertion_delay.rpt`` and
``insertion_delay_fast.rpt``):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Slow: min / mean / max (ns)
     - Fast: min / mean / max (ns)
   * - 7,823 flops (80 of them spare)
     - 1.705 / 1.826 / 2.070
     - 0.706 / 0.779 / 0.907
   * - 14 SRAM clock pins
     - 0.541 / 0.777 / 1.004
     - 0.232 / 0.344 / 0.447
   * - SRAM lead over the flops that drive them
     - 0.786 to 1.352
     - 0.315 to 0.585

The insertion cap of 2.7 ns is met with 0.63 ns to spare. The port budgets count from the mean flop arrival as the
sign-off takes it, halfway between early and late arrival: 1.718 ns at slow, 1.089 ns at typical and 0.728 ns at
fast. The project's SDCs take it, in every session, as the early and late arrival at the flop clock pin nearest
that mean, which the sign-off command's helper finds. The hand-off SDCs name one pin for every corner instead
(``g_lane[4].u_lane.count[3]$_DFF_P_/CLK``). It is the flop whose early and late arrivals lie nearest those of
the helper's pick at all three corners, within 2.7 ps at slow, 3.2 ps at typical and 1.4 ps at fast
(``clock_reference.txt``, built by ``scripts/reference_pin.py``). The budgets and the 0 ns hold at the
neighbours assume that the top aligns its clock at the neighbours' flops with that mean arrival. The top
therefore balances its tree at the block's ``clk`` pin, which must be reached about 1.7 ns (slow) ahead of the
neighbours' flops, and the neighbours are built to the same 2.7 ns cap as the block.

Each release-1.5 layout has its own tree, so the hand-off SDCs of every product now name a new reference pin
(release 1.4 named ``g_lane[5].u_lane.round_best[19]$_DFFE_PP_/CLK`` at 120 MHz). The SDCs, models, LEF and
GDS of one release and product go together and must not be mixed. In run r21 the views' SDC check read the
sign-off's worst slacks within 0.1 ps (120 MHz), 2.8 ps (140 MHz) and 1.2 ps (``psa7``) at fast hold, and within
11 ps of slacks over 20 ns in shift at slow.

The Liberty models carry the latency as the ``max_clock_tree_path`` and ``min_clock_tree_path`` arcs of
``clk`` (1.75 and 0.28 ns at slow for the smallest input slew), and every setup, hold and clock-to-output arc
counts from the ``clk`` pin with the block's own tree inside it. A top clock tree that reads the models takes
the block's pin as a sink with that insertion delay. The models are meant for a propagated clock at the top.
With an ideal clock the block's tree path is applied as a negative network delay.

The hand-off SDCs are self-contained. ``scripts/handoff_sdc.py`` writes each from the project's SDC of its
mode, with the shared file read in and the helper's two lines replaced by
``set outside [list -clock clk -reference_pin [get_pins {NAME}]]``. A top that rebuilds the block's clock tree
or moves its reference names a flop near the new mean arrival there.

Speed grades
------------

The 140 MHz grade (7.143 ns) is the same RTL, outline, macro placement, pins, supply grid and flow as the 120 MHz
grade. Synthesis, placement, the tree and every repair take the grade's period, so the cells and wires differ. Both
grades are signed off at the slow corner with 5% OCV and 0.25 ns setup uncertainty, and hold with 0.05 ns at fast,
in both modes; scan shift stays at 25 MHz. A top picks a grade by taking that grade's views from ``handoff/psa-N/``
and ``build/psa-N/views/``; the two are not mixed.

The port budgets are the same absolute times in both grades, from the mean flop clock arrival: 3.3 ns in and
3.7 ns out on the west ports, 4.5 ns both ways on the basis port. The neighbours' delays do not shrink with this
block's clock, so at 140 MHz the west inputs leave 3.843 ns of the cycle to the block instead of 5.033 ns.
Figures of the 140 MHz grade are from ``build/psa-140/views/`` and the sign-off of run r20, and those of the
120 MHz grade are the ones above.

.. list-table::
   :header-rows: 1

   * - Figure
     - 120 MHz (8.333 ns)
     - 140 MHz (7.143 ns)
   * - flop clock arrival, slow: min / mean / max (ns)
     - 1.705 / 1.826 / 2.070
     - 1.697 / 1.819 / 2.146
   * - flop clock arrival, fast: min / mean / max (ns)
     - 0.706 / 0.779 / 0.907
     - 0.728 / 0.796 / 0.931
   * - SRAM clock pins, slow: min / max (ns)
     - 0.541 / 1.004
     - 0.513 / 0.995
   * - SRAM lead over the flops that drive them, slow / fast (ns)
     - 0.786 to 1.352 / 0.315 to 0.585
     - 0.748 to 1.370 / 0.304 to 0.594
   * - mean arrival that the budgets count from, slow / typical / fast (ns)
     - 1.718 / 1.089 / 0.728
     - 1.709 / 1.095 / 0.744
   * - reference flop of the hand-off SDCs, and its largest distance from the helper's pick
     - ``g_lane[4].u_lane.count[3]$_DFF_P_/CLK``, 3.2 ps
     - ``u_reduce.node_sum[0][1][22]$_DFF_P_/CLK``, 5.6 ps at slow and fast (12.9 ps at typical)
   * - ``max_clock_tree_path`` / ``min_clock_tree_path`` of ``clk`` at slow, smallest input slew (ns)
     - 1.75 / 0.28
     - 1.94 / 0.37
   * - worst setup slack at slow / hold slack at fast, functional mode (ns)
     - +1.064 / +0.028
     - +0.304 / +0.054
   * - worst lane loop at slow (``lane_slack.rpt``, ns)
     - +1.074 (lane 2)
     - +0.598 (lane 2)

At 140 MHz the insertion cap of 2.7 ns is met with 0.55 ns to spare, and the top reaches the block's ``clk``
pin about 1.7 ns (slow) ahead of the neighbours' flops. The grade has little room above it. Its worst setup
paths are an ingest product (+0.303 ns) and the read data of bank 1 (+0.308 ns), of which the macro's own
clock-to-output is 6.92 ns. With the port delays scaled, a clock 10% faster (6.494 ns) would miss by 0.341 ns on
the SRAM read data and by up to 0.051 ns in the lane loops (``make path-report GRADE=140`` on the layout of run
r20). The pins, reset, supply grid, keep-outs, fill, antennas and scan chains are the same in both grades, and
the Power and Test sections give each grade's own figures.

Reset and stream restart
------------------------

``rst_n`` is synchronous and active low. One rising edge with ``rst_n`` low is enough, from any state. The top
holds ``rst_n`` low from power-up, and resets the block after a scan shift before functional use
(``doc/interface.rst``, Ports and Reset). From the
cycle after ``rst_n`` is first sampled low, ``evt_tready``, ``bas_tready`` and ``res_tvalid`` are low, and
the first input transfer can happen at the fourth edge after ``rst_n`` is first sampled high again
(``doc/interface.rst``, Reset). A reset loses every event, basis beat and result in flight, and
returns the engine to the identity matrix and a grid of 4 x LANES points. Neither stream carries a tag, so the
neighbours must restart with the engine:

* The trigger block restarts at a packet boundary and sends its configuration packets (matrix and grid size)
  again before any event.
* The fetch block restarts at a pass boundary, drops its open group and every pending pass, and returns its grid
  size to 4 x LANES points, so that its grouping matches the engine's again.
* The trigger block closes every group of fewer than four events, with the group-end flag or a group-end packet.
  An open group waits with no time-out, because the fetch block must mirror the grouping exactly.

Basis fetch rate
----------------

The search sets the event rate only while the fetch block keeps the basis port fed. For groups of four at
G = 600 a pass is 22 chunks of 840 beats at seven lanes (18,480 beats, from the reference model), and the
engine searches a chunk in 960 cycles while the next one loads into the other bank half. The load of a chunk
therefore has one chunk's search to finish in, and the port takes 840 beats in every 960 cycles.

.. list-table::
   :header-rows: 1

   * - Figure at G = 600, groups of four
     - psa (six lanes)
     - psa7 (seven lanes, 120 MHz)
   * - basis beats per chunk / per event
     - 720 / 4,500
     - 840 / 4,620
   * - port busy
     - 75%
     - 87.5% (105 million 64-bit beats a second)
   * - idle source cycles allowed in any 960 cycles
     - 232
     - 112

The fetch block must offer a beat in every cycle with ``bas_tready`` high, apart from at most the idle cycles of
the table's last row in any window of 960 cycles, whatever its phase against the chunks. The bench's workload run
of the derivative (``test=workload,lanes=7,case=workload_l7``), with the source never idle, measures 42,240 cycles
over the eight events of its middle two groups in run r20, 5,280 cycles per event. The allowances were measured
with the workload cases (``workload_l7`` and ``workload``) in a copy of the testbench whose basis source idles for
a fixed stretch in every 960 cycles, at 192 phases. At seven lanes 112 idle cycles kept 5,280, while 113 gave up to
5,283 and 120 up to 5,302. At six lanes 232 kept 6,000 and 233 gave up to 6,004. The allowance is eight cycles
short of what the rates leave, because the loader can take a chunk's beats only from the release of its bank half
to the first round of that chunk, and the input FIFO covers only part of that handover. Gaps spread evenly at one
idle cycle in 8 (exactly 87.5%) give 5,302 at seven lanes, and one in 9 keeps 5,280. That copy of the testbench is
not among the design's runs.

The idle allowances were measured on the release-1.4 RTL. Release 1.5 changes neither the loader nor the basis
input, and the workload runs give 6,000 and 5,280 cycles per event again in run r20, but the allowances were not
measured again.

Power
-----

The block's supply pins ``VDD`` and ``VSS`` are its TopMetal1 straps, 4 um wide, running north to south with a
VDD and VSS pair every 40 um (57 straps of each net). The top feeds them from its TopMetal2 straps where those
cross the block.

Workload power and energy
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off measures power on the bench's workload case (16 events in groups of four at G = 600), run on the
final netlist at the product's period, at the typical corner (1.20 V, 25 C). Its activity comes from a run
without cell delays, so glitch power is left out. The energy per cycle is the power times the period, and the
energy per event is that times the cycles of one event in steady state (``doc/interface.rst``, Throughput).

.. list-table::
   :header-rows: 1

   * - Figure, typical corner
     - psa-120 (8.333 ns)
     - psa-140 (7.143 ns)
     - psa7 (8.333 ns)
   * - workload power
     - 50.77 mW
     - 59.70 mW
     - 56.90 mW
   * - supply current at 1.2 V
     - 42.3 mA
     - 49.7 mA
     - 47.4 mA
   * - energy per cycle
     - 423.1 pJ
     - 426.4 pJ
     - 474.1 pJ
   * - cycles per event, G = 600, groups of four
     - 6,000
     - 6,000
     - 5,280
   * - energy per event
     - 2.54 uJ
     - 2.56 uJ
     - 2.50 uJ
   * - workload run: cycles, and its whole energy divided by its 16 events
     - 99,781, 2.64 uJ
     - 99,783, 2.66 uJ
     - 88,380, 2.62 uJ
   * - no lane stopping (run r27): energy per cycle, current at 1.2 V
     - 682.3 pJ, 68.2 mA
     - 685.2 pJ, 79.9 mA
     - 772.4 pJ, 77.2 mA

The workload run is about 3,800 cycles (3,900 in ``psa7``) longer than its 16 events at the steady rate, because
it includes the cycles before the first search and after the last. Its whole energy (``workload_energy_nj`` of
the sign-off, 42.2, 42.6 and 41.9 uJ) over its 16 events is therefore 4 to 5% above the energy per event. The
breakdown of the energy by unit and lane stage is in ``runs/r18_power.rst``.

The power depends on the data. A lane reads its bank and loads its front-end stages only while its point can
still win, that is until its sum reaches the event's best (``doc/interface.rst``, Memory reads). In the workload
case the lanes use 18.4% of the words that they are given, and by the model's counts (``python3
model/psa_model.py accesses``) the banks read 29.5% of their words and the trace buffer 53.3% (29.2% and 55.0% in
``psa7``). Events whose best point comes late in the grid, or whose points lie close to the best, stop later,
read more and cost more. A bank read costs 36.0 pJ and a write 42.3 pJ at the typical corner, against 0.32 and
0.54 pJ for a cycle in which the port is idle (the macro's Liberty). The bound is the workload's traffic with data
in which no lane ever stops, so that every bank and the trace buffer read every word of every round (the case
``tests/cases/nostop``, at seven lanes ``nostop_l7``). The sign-off's power check measures it on the released
layouts exactly as it measures the workload: 682.3 pJ a cycle (68.2 mA) in ``psa-120``, 685.2 pJ (79.9 mA) in
``psa-140`` and 772.4 pJ (77.2 mA) in ``psa7`` (run r27). A top should size its supply for the bound of its
product unless its own data are known to stop as early as the workload case. The bound replaces the 666, 666 and
751 pJ of run r18, which were measured on the release-1.4 RTL with the workload's data.

Memory enables
~~~~~~~~~~~~~~

In ``psa-120``, ``psa-140`` and ``psa7`` all memories are ``RM_IHPSG13_2P_512x32_c2_bm_bist``, written through
port A and read through port B (``psa-sp`` has its own section below). Since release 1.5 each port has one
changing enable, and every other control pin is tied inside the block (``rtl/psa_sram.sv``):

.. list-table::
   :header-rows: 1

   * - Pins
     - Connection
   * - ``A_MEN``
     - the write, high for one cycle for each word written
   * - ``A_WEN`` / ``A_REN``
     - tied high / tied low
   * - ``B_MEN``
     - the read, high only for the words that the read rules select (``doc/interface.rst``, Memory reads)
   * - ``B_REN`` / ``B_WEN``
     - tied high / tied low
   * - ``A_BM``, ``B_BM``
     - all ones
   * - ``A_DLY``, ``B_DLY``
     - tied high, as the memory's datasheet asks
   * - ``A_BIST_*``, ``B_BIST_*``
     - tied low, so the BIST ports are inactive

A port makes an access only in a cycle with its ``MEN`` high, so the activity of each port rests on one net. Up
to release 1.4, ``A_WEN`` shared the net of ``A_MEN`` and ``B_REN`` that of ``B_MEN``. The memory behaves the same
either way, but a power tool that weighs a Liberty power group by the product of its pins' duties, as the
sign-off does, charged each access at the square of its port's duty. A bank written at a duty of 0.25 was charged
at 0.0625, and the writes came out 46 pJ a cycle low at 120 MHz (finding P4 of the review of the power plan,
``doc/design_review.rst``, and run r18). With one changing pin per port, an estimate of the top from propagated
duties charges the memories right. The memories are not on the scan chains, and memory test belongs to the top
(see Test).

Static drop and current density
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's own static drop, with the top's TopMetal2 straps running east to west and each net fed every given
pitch, is the worse rail of the sign-off's drop check. The table is of the 120 MHz layout of run r20
(``scripts/drop_study.py`` run on that layout, whose 100 um row equals the sign-off's own figure):

.. list-table::
   :header-rows: 1

   * - Top strap pitch per net
     - Feed points VDD / VSS
     - Block drop
     - Left to the top of the 3%
   * - 100 um
     - 855 / 855
     - 0.051% (0.61 mV)
     - 2.950% (35.4 mV)
   * - 200 um
     - 456 / 399
     - 0.052% (0.63 mV)
     - 2.948% (35.4 mV)
   * - 400 um
     - 228 / 171
     - 0.060% (0.72 mV)
     - 2.940% (35.3 mV)

The worst point lies in the rails at a clock buffer (the memory branch on VDD, the tree's root on VSS), not along
the straps, so the pitch hardly moves it. With straps every 100 um the 140 MHz grade reads 0.053% (0.64 mV) and
``psa7`` 0.054% (0.65 mV). The two levels' drops add, so the top keeps its own drop within what the table
leaves. The sign-off configuration assumes the 100 um pitch (``signoff/psa_power.toml``). With another pitch,
``scripts/power_sources.py --top-layer-pitch`` writes new feed points for the block's sign-off.

The grid's DC current density is bounded from the same analysis (``make em-bound``, ``scripts/em_bound.py``).
Each layer's largest segment current is held against the technology LEF's limit at the layer's minimum width,
and each via's against the limit of a single cut, so the bound is pessimistic. On the drop analyses of run r20
the worst is a Metal1 rail at 0.082 mA against 0.16 mA (51.0%) at 120 MHz, 0.064 mA (40.3%) at 140 MHz and
0.061 mA (38.0%) in ``psa7``, and no via stack carries more than 0.066 mA against 0.4 mA (16.6%, ``psa7``). All
three products now keep the tree's large buffers off rail ends that are fed from one side (``doc/plan.rst``,
Clock tree), and each worst rail section is fed from both ends. The rails are 0.44 um wide, where the bound
takes 0.16 um, so they carry at most 19% of their own limit. The currents are those of the workload at the
typical corner, and at 1.32 V they rise by about a fifth.

Keep-outs and routing over the block
------------------------------------

The abstract closes Metal1 to Metal5 and TopMetal1 over the whole die, apart from the pins, so the top routes
over the block on TopMetal2 only. TopMetal2 is free over the whole block. Lines of the top there must keep the
kit's TM2.bR spacing among themselves (5 um where one is wider than 5 um and they run side by side for over
50 um); the block draws nothing on TopMetal2.

Fill and antennas
-----------------

The block draws no Activ, poly or metal fill shapes, only its filler cells. The kit's density deck on the
final GDS (``make density-report``, whose script ``scripts/klayout_decks.py`` was run on the layouts of run
r20) reads, over the die:

.. list-table::
   :header-rows: 1

   * - Layer
     - psa-120
     - psa-140
     - psa7
     - Kit's bounds
   * - Activ
     - 33.32%
     - 33.33%
     - 33.25%
     - 35% to 55%
   * - GatPoly
     - 23.13%
     - 23.15%
     - 23.03%
     - at least 15%
   * - Metal1
     - 25.93%
     - 25.92%
     - 25.93%
     - 35% to 60%
   * - Metal2
     - 16.36%
     - 16.38%
     - 16.51%
     - 35% to 60%
   * - Metal3
     - 19.05%
     - 19.03%
     - 19.70%
     - 35% to 60%
   * - Metal4
     - 19.15%
     - 19.08%
     - 19.32%
     - 35% to 60%
   * - Metal5
     - 9.71%
     - 9.54%
     - 10.78%
     - 35% to 60%
   * - TopMetal1
     - 19.57%
     - 19.57%
     - 19.57%
     - 25% to 70%
   * - TopMetal2
     - 0%
     - 0%
     - 0%
     - 25% to 70%

Every layer but GatPoly is below its minimum, over the die and in windows (57, 58 and 84 markers), so the top's
fill must cover the block. It runs on the merged GDS, because the abstract closes Metal1 to TopMetal1 over the
whole die. The block's SPEF and models carry no fill capacitance, so the top times the block after fill flat or
keeps a margin for it. At sign-off the 120 MHz grade leaves +1.06 ns of setup and +0.028 ns of hold, the 140 MHz
grade +0.30 ns and +0.054 ns, and ``psa7`` +0.52 ns and +0.035 ns.

The block's GDS passes the kit's antenna deck in the sign-off, and also a stricter form of it, in which a net
counts as protected only where a diode joins it (``make antenna-strict``, ``scripts/klayout_decks.py``), with no
marker on any of the three layouts of run r20. The abstract gives each input its gate area (``ANTENNAGATEAREA``, on
all but ``bas_tlast``, which no cell reads) and each output its diffusion area (``ANTENNADIFFAREA``), with the
block's partial metal areas, so that the top's antenna repair sees the block's side of every net that crosses its
edge.

Test
----

Six scan chains of 1,303 and 1,304 flops, the spare flops included, run from ``scan_in[k]`` to ``scan_out[k]``
while ``scan_en`` is high, at up to 25 MHz on ``clk``. Every clock gate (``sg13g2_slgcp_1``, 42 of them: five in
each lane since release 1.5, eleven in ingest and one in the loader) has its test enable on ``scan_en`` and
passes the clock while it is high. ``scan.txt`` lists each chain's flops from input to output for the top's
pattern generation. The scan shift is simulated through every chain on the final netlist (``make scan-sim``),
and every chain of the three netlists of run r20 shifted at the length that ``scan.txt`` gives.

Both modes hold ``scan_en`` by case analysis, so the sign-off does not time the enable itself. ``make
scan-enable`` (``scripts/scan_enable.tcl``) times it as an input in shift mode, with the mode's budget of 16 ns
after the reference clock arrival, to all 7,865 test enables (7,823 scan flops and the 42 clock gates). Run on
the 120 MHz database and parasitics of run r20, it reaches them 0.34 to 7.43 ns after the port at slow, with a
setup slack of +15.87 ns, and 0.11 to 2.22 ns after it at fast, with a hold slack of +0.092 ns for a change at
the clock edge. The 140 MHz layout has its own enable buffers, which it reaches 0.28 to 5.49 ns after the port
at slow (+17.54 ns of setup) and 0.08 to 1.69 ns after it at fast (+0.078 ns of hold). The enable is therefore a
one-cycle signal at the 40 ns test clock. The top may change it in the cycle before the first shift or capture
edge, but not at the functional clock, where its spread of 7.4 ns (5.5 ns at 140 MHz) and the input budget do
not fit in one period. Launch-on-shift or at-speed capture is not supported.

The memories' BIST ports are tied inactive inside the block, and their ``A_DLY`` and ``B_DLY`` pins high as the
memory's datasheet asks (Power, Memory enables). Memory test belongs to the top, which has no access to the
memories through the block's pins, and the memories are not on the scan chains.

Spare cells and metal-only fixes
--------------------------------

Both grades carry 40 clusters of spare cells in their base layers (``doc/plan.rst``, Spare cells): 680 spares
and 200 tie cells, 12,048 um2. In the release-1.5 layouts 23 clusters stand in the west region, 14 in the lane
channels and 3 in the loader's, and every spare is in place and free (``scripts/check_spares.py`` on the layouts
of run r20). Their inputs sit on tie cells of their own cluster, their logic outputs are open, and their 80 flops
are clocked by the tree and stitched into the scan chains with D tied low. They are part of the hand-off
netlist and GDS, the views of every release since 1.3 were built with them, and the top needs no setting for
them. A tool that lists unloaded outputs or registers that feed only the scan chain will list the spares, by
their names ``spare_REGION_N_CELL_K``.

A late logic fix after the base masks are made goes through the metal-only ECO stage (``flow/metal_eco.tcl``,
``make metal-eco``). The fix is written as a short ECO file: each new gate as a spare kind with its pins' nets, and
each existing pin that moves to a new net as a cut. A cut pin is found by a query on the base layout (the scan
input after a named flop, or the one load of a named net that reaches a named register), so that no cell name of
one netlist is written into a change. The stage reads the released database, takes the nearest free spare of each
kind, rewires the spares and the cut pins, removes the wires of the touched nets alone and routes them again on
Metal1 to Metal5, with metal bridges as the only antenna cure. It stops if any cell was added, removed, moved or
resized, and writes the variant's database, DEF, netlist and GDS into a build folder of its own. The variant is
then judged as a new layout: its netlist against the changed RTL resynthesized, its layout against the base with
the sign-off's ``[frozen]`` check (base layers, pins, pin order and outline), its masks below Metal1 against the
base GDS (``scripts/check_base_layers.py``), a shift through every chain of its netlist, and the usual timing, DRC,
LVS and antenna checks. ``eco/single_event`` holds the trial change that qualified the stage on the 120 MHz base of
release 1.3 (run r13) and again on that of release 1.5 (run r19, ``runs/r19_trial_15.rst``). Since release 1.7 it
is qualified on each derivative's own base as well (``make trial PRODUCT=psa7``, ``make trial PRODUCT=psa-sp``,
run r26, ``runs/r26_derivative_trials.rst``), each trial with its own sign-off configuration. An ECO file is
written for one netlist's loads, so the derivatives have their own copy of the change
(``change_derivatives.eco``): their decoder puts 8 loads on ``state[1]`` instead of ``state[0]``, and the buffer
that keeps a net at the fanout limit of 8 sits there. In every product the change took 14 spares from the west
clusters and kept at least +5.0 ns of setup and +0.19 ns of hold on its paths. The farthest logic cells lie about
400 um from the nearest cluster, at the edges of the west region and of the loader's (404 and 411 um at 120 MHz).
A fix that needs more spares than a region holds, or a spare beyond the reach of its timing, needs a base respin.

Seven-lane derivative psa7
--------------------------

``psa7`` has the ports, clock, reset, modes, port budgets and six scan chains of the six-lane block, and
everything above applies to it unless this section says otherwise. Its views are under ``handoff/psa7/``
(``make views handoff PRODUCT=psa7``), with headers that name the derivative. Figures are from run r20.

.. list-table::
   :header-rows: 1

   * - Item
     - psa7
   * - outline
     - die 2,420.16 x 1,621.62 um, supply pins on TopMetal1, nothing on TopMetal2
   * - pins, west edge (y)
     - ``clk`` at 810.81 and ``rst_n`` at 816.81, scan 720.81 to 800.81, event 830.81 to 1,571.62, result 50 to
       710.81
   * - pins, north edge (x)
     - basis 50 to 1,200
   * - 8,325 flops (86 of them spare), clock arrival min / mean / max, slow and fast (ns)
     - 1.759 / 1.900 / 2.130 and 0.732 / 0.812 / 0.915
   * - 16 SRAM clock pins, min / mean / max, slow and fast (ns)
     - 0.582 / 0.791 / 0.982 and 0.246 / 0.350 / 0.446
   * - SRAM lead over the flops that drive them, slow / fast (ns)
     - 0.799 to 1.383 / 0.349 to 0.599
   * - mean arrival that the budgets count from, slow / typical / fast (ns), and skew at slow (sign-off)
     - 1.789 / 1.134 / 0.759, skew 0.351 ns
   * - reference flop of the hand-off SDCs, and its largest distance from the helper's pick
     - ``u_ingest.scaled_high[25]$_DFF_P_/CLK``, 4.97 ps
   * - ``max_clock_tree_path`` / ``min_clock_tree_path`` of ``clk`` at slow, smallest input slew (ns)
     - 1.79 / 0.30
   * - worst setup slack at slow / hold slack at fast, functional mode (ns)
     - +0.516 / +0.035, worst lane loop +0.611 (lane 2)
   * - scan
     - six chains of 1,387 and 1,388 flops, 47 clock gates, 8,372 test enables
   * - ``scan_en`` after the port, slow / fast (``scripts/scan_enable.tcl`` on the layout of run r20)
     - 0.38 to 11.03 ns (+12.10 ns of setup) / 0.12 to 3.51 ns (+0.091 ns of hold)
   * - spare cells
     - 43 clusters (24 west, 16 in the lanes, 3 in the loader's), 731 spares and 215 tie cells, 12,951 um2
   * - power, workload at 8.333 ns
     - 56.90 mW, 474.1 pJ a cycle, 2.50 uJ an event (Power, above)
   * - static drop, top straps every 100 um
     - 0.054% per rail (``signoff/psa7_power.toml`` holds its feed points)
   * - worst share of the current bound
     - 38.0% (a Metal1 rail)
   * - basis port
     - busy 87.5% at G = 600 in groups of four (Basis fetch rate, above)

The top's TopMetal2 straps feed the block where they cross its TopMetal1 straps, as for the grades. The enable
spread of 11.0 ns at slow is wider than in the grades, but the enable is still a one-cycle signal at the 40 ns
test clock (Test, above). The metal-only ECO stage is qualified on the derivative's own base (``make trial
PRODUCT=psa7``, run r26).

Single-port derivative psa-sp
-----------------------------

``psa-sp`` has the ports, clock, reset, modes, port budgets and six scan chains of the six-lane block at 120 MHz,
and everything above applies to it unless this section says otherwise. Each of its seven memories is two
single-port ``RM_IHPSG13_1P_256x32_c2_bm_bist`` macros, one for each half of the memory, in an outline of its own
(``doc/plan.rst``, Single-port derivative psa-sp). Its views are under ``handoff/psa-sp/`` (``make views handoff
PRODUCT=psa-sp``), with headers that name the derivative. Figures are from runs r24 and r25.

Outline and pins
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - psa-sp
   * - outline
     - die 2,069.76 x 1,387.26 um (2,871,295 um2, 1.49:1), supply pins on TopMetal1, nothing on TopMetal2
   * - pins, west edge (y)
     - event 852 to 1,167, clk 693.84 and rst_n 699.72, scan 604 to 630, result 231 to 420
   * - pins, north edge (x)
     - basis 630 to 1,557, over the bank columns
   * - flops, clock arrival min / mean / max, slow and fast (ns)
     - 1.686 / 1.824 / 2.099 at slow, 0.713 / 0.783 / 0.915 at fast
   * - 14 macro clock pins, min / mean / max, slow and fast (ns)
     - 0.617 / 0.748 / 0.903 at slow, 0.274 / 0.333 / 0.408 at fast
   * - macro lead over the flops that drive them, slow / fast (ns)
     - 0.86 to 1.36 ns / 0.34 to 0.56
   * - mean arrival that the budgets count from, slow / typical / fast (ns), and skew at slow (sign-off)
     - 1.716 / 1.092 / 0.732, skew 0.387
   * - reference flop of the hand-off SDCs, and its largest distance from the helper's pick
     - ``u_reduce.node_sum[1][0][21]$_DFF_P_/CLK``, 5.21 ps
   * - ``max_clock_tree_path`` / ``min_clock_tree_path`` of ``clk`` at slow, smallest input slew (ns)
     - 1.77 / 0.34
   * - worst setup slack at slow / hold slack at fast, functional mode (ns)
     - +0.924 / +0.058 ns, worst lane loop +1.053 ns (lane 2)
   * - scan
     - 6 chains of 1,305 flops, 42 clock gates
   * - ``scan_en`` after the port, slow / fast
     - 0.38 to 7.75 ns (+15.26 ns of setup) / 0.12 to 2.30 ns (+0.118 ns of hold)
   * - spare cells
     - 40 clusters, 880 cells, qualified by the metal-only ECO trial on this base (``make trial PRODUCT=psa-sp``,
       run r26)
   * - basis port
     - busy 75% at G = 600 in groups of four, as in the six-lane block

Macros
~~~~~~

The fourteen macros are ``u_trace_buffer.g_half[0|1].u_macro`` and ``g_lane[N].u_bank.g_half[0|1].u_macro``
(N = 0 to 5), half 0 holding addresses 0 to 255 of its memory and half 1 addresses 256 to 511. Each has one clock
pin, and the insertion report lists all fourteen. Every control pin is tied or driven inside the block
(``rtl/psa_sram.sv``):

.. list-table::
   :header-rows: 1

   * - Pins
     - Connection
   * - ``A_MEN``
     - tied high
   * - ``A_WEN``
     - the write of this half, high for one cycle for each word written
   * - ``A_REN``
     - the read of this half, high only for the words that the read rules select (``doc/interface.rst``, Memory
       reads)
   * - ``A_BM``
     - all ones
   * - ``A_DLY``
     - tied high, as the memory's datasheet asks
   * - ``A_BIST_*``
     - tied low, so the BIST port is inactive

A macro is never written and read in the same cycle (``doc/interface.rst``, Single-port derivative psa-sp). With
``MEN`` high and neither ``WEN`` nor ``REN`` it makes no access, and its Liberty charges nothing for that edge. A
power tool that weighs a Liberty group by the product of its pins' duties, as the sign-off does, then departs from
the access counts only by the cross terms of the two enables, about 4% low on the macros' clock pins (finding S1
of the review of the single-port plan). The macros' address, data and enable pins add about 6% at their toggle
rates, so the sign-off's macro energy of the released layout lies 1.8% above the counts times the Liberty
energies (run r24, ``make power-report``). Memory test belongs to the top, which has no access to the macros through the
block's pins, and the macros are not on the scan chains.

Power and energy per event
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off measures the power as for the other products: the bench's workload case on the final netlist at
8.333 ns, at the typical corner. A single-port macro reads for 26.0 pJ and writes for 33.4 pJ at the typical
corner (the macro's Liberty), against 36.0 and 42.3 pJ for the two-port macro of the other products.

.. list-table::
   :header-rows: 1

   * - Figure, typical corner
     - psa-sp (8.333 ns)
   * - workload power
     - 47.37 mW
   * - supply current at 1.2 V
     - 39.5 mA
   * - energy per cycle
     - 394.7 pJ
   * - cycles per event, G = 600, groups of four
     - 6,000
   * - energy per event
     - 2.368 uJ
   * - workload run: cycles, and its whole energy divided by its 16 events
     - 99,781 cycles, 39.39 uJ, 2.462 uJ per event
   * - macro energy, sign-off against the model's counts times the Liberty energies
     - 108.1 against 106.2 pJ per cycle (+1.8%), 14 of 14 macros within 5%
   * - no lane stopping (run r27): energy per cycle, current at 1.2 V
     - 598.3 pJ measured (71.80 mW); with the macros at the model's counts, 609.9 pJ (73.2 mW, 61.0 mA)

The power depends on the data as in the other products (Power, Workload power and energy). With no lane stopping,
every macro is read at about twice the workload's duty, and the sign-off's weighting of the write and read enables
as independent pins then charges the bank macros 5.7 to 6.2% below their counts (11.6 pJ a cycle in all, run r27).
A top should therefore size its supply for 610 pJ a cycle (61.0 mA at 1.2 V) unless its own data are known to stop
as early as the workload case.

Supply, drop and current density
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - psa-sp
   * - static drop, top straps every 100 um
     - 0.045% (``signoff/psa-sp_power.toml`` holds its feed points)
   * - worst share of the current bound
     - 35.8%

The top's TopMetal2 straps feed the block where they cross its TopMetal1 straps, as for the other products.

Known limits that concern the top
---------------------------------

* The SRAMs are the kit's black boxes in the block's DRC and LVS.
* The models' clock-to-output arcs need the top's cell derate (see Views).
* The hand-off SDCs name one reference flop for all corners, whose early and late arrivals lie up to 3.20 ps
  (120 MHz) or 4.97 ps (``psa7``) from those of the flop that the sign-off's helper picks at each corner
  (``clock_reference.txt``, see Clock and Speed grades). At 140 MHz no flop of the release-1.5 layout comes
  within 6 ps at all three corners (6.30 ps at best), so its pin is taken at the slow and fast corners, where
  setup and hold are held: 5.61 ps there, and 12.9 ps at typical.
* The 140 MHz SDCs' fast hold slack lies 2.8 ps from the sign-off's, against the SDC check's 3 ps (run r21).
* In ``psa-sp`` the hand-off SDCs' reference flop lies 5.21 ps from the helper's picks in the views' sessions,
  but the sign-off's own sessions picked other flops, whose early arrivals differ by up to about 7 ps among flops
  of the same mean arrival. Its input ports' hold was therefore repaired with 0.05 ns in hand, and the SDCs'
  worst slacks lie within 0.1 ps (hold) and 2.8 ps (setup) of the sign-off's (run r24). A port path's own hold
  slack in the top's analysis can still differ by those few picoseconds.
* The views of ``psa-sp`` (outline, pins, models and SDCs) are its own and must not be mixed with those of the
  six-lane grades.
* The power, the static drop and the current bound rest on the assumed TopMetal2 pitch and on the workload case's
  activity, which leaves out glitch power and whose points stop early. Data whose points stop later draw up to the
  bound with no lane stopping (Power, run r27).
