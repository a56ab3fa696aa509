Run r16: warnings of the views' SDC check, and the supply current at rail ends
==============================================================================

Two findings of the review of release 1.3 are traced here: R13-1, the ``STA-0106`` warnings in the logs of the
views' SDC check, and R13-2, the 140 MHz grade's supply current at 94.7% of the project's Metal1 bound. Neither
changed a layout or a view of the six-lane grades. The third finding, R13-3, is run r15.

R13-1: STA-0106 in the views' SDC check
---------------------------------------

The warnings (``NULL stands for nothing``) came from the check script itself, not from the views.
``report_parasitic_annotation -report_unannotated`` lists 849 drivers without parasitics in both grades, and 600
of them are the logic outputs of the spare cells (15 a cluster, 40 clusters), which have no net at all. For such a
pin the net query of ``scripts/check_view_sdc.tcl`` returns the null handle, and the two load queries that follow
(``get_pins`` and ``get_ports`` of that net, filtered by direction) each warn once on it. That made 1,200 warnings
a check, of which the tool printed 1,000 and then its message-limit notice. The tie nets, the spare flops' Q nets
and the other unannotated drivers (248 SRAM data outputs that nothing reads, and the port ``bas_tlast``) raised
none. The check still passed, because these queries ran after the part of the session whose warnings fail it.

The script now takes a driver without a net as an open output and counts it apart, which is what the old loop
did in effect, since it never found a load there. The loop's queries are captured too, so a warning that they
raise now fails the check. Each log carries one line with the classes::

    unannotated drivers 849: 0 with loads, 249 without loads, 600 without a net

.. list-table::
   :header-rows: 1

   * - Grade
     - STA-0106 lines per log before (raised)
     - after
     - Verdict after, func
   * - psa-120
     - 1,001 (1,200)
     - 0
     - PASS, slow 0.9754 ns against the sign-off's 0.9766 ns, fast hold 0.0386 against 0.0401 ns
   * - psa-140
     - 1,001 (1,200)
     - 0
     - PASS, slow 0.2365 against 0.2361 ns, fast hold 0.0532 against 0.0529 ns

The shift-mode logs are the same. The recorded bad inputs still fail, now without ``STA-0106``, and two new ones
were added (``runs/own_checks.rst``): a SPEF without the tie net ``spare_west_0_low_0``, and a copy of the fixed
script with the old net test, which fails on its own warnings. The psa7 logs are those of ``make signoff
PRODUCT=psa7`` (run d2).

R13-2: supply current at rail ends
----------------------------------

``scripts/em_bound.py`` holds the largest current of each supply layer against the LEF's DC limit at the layer's
minimum width (0.160 mA on Metal1). The rails are 0.44 um wide, so 94.7% of the bound is about 34% of the rail's
own limit, but the bound is the project's margin and we wanted to know why it came this close.

The TopMetal1 straps run every 40 um per net (VDD at x = 40.08 + 40k um, VSS at 20.08 + 40k um), and every
Metal1 rail is fed by the via stacks under the straps of its net. A rail between two stacks sends its cells'
current both ways. A rail between a rail end and its first stack has one way out, so all of its cells' current
passes the segment beside that stack. The rows in the gap between the bank columns run from x 1,531.68 to
1,591.20 um, and only one VDD strap crosses them (x 1,560.08), so each of their VDD rails is two such one-sided
stretches. The west end of every core row, up to the first VDD stack at x 40.08, is one-sided as well, and so is
each rail end at a halo. The tree puts its large buffers exactly there: the trunk turns east through the lower end
of the column gap, and the memory branch starts every chain at the root on the west core edge.

.. list-table:: The worst Metal1 sections of release 1.3 (from ``make em-bound`` with the location report)
   :header-rows: 1

   * - Grade
     - Share
     - Place (um)
     - Fed
     - Cells over 10 uA
   * - 140 MHz
     - 94.7% (VDD)
     - 1,559.43, 423.36 (column gap)
     - one side
     - ``clkbuf_7_82__f_clk`` buf_16 61 uA, ``clkbuf_7_84__f_clk`` buf_8 37 uA, ``clkbuf_memory_5_4`` buf_16
       26 uA, ``clkbuf_2_2_0_clk`` buf_8 13 uA
   * - 140 MHz
     - 58.6% (VDD)
     - 959.61, 1,028.16
     - both sides
     - ``clkbuf_1_0__f_clk`` buf_16 76 uA, ``clkbuf_leaf_1_clk`` buf_16 54 uA
   * - 140 MHz
     - 56.8% (VDD)
     - 37.78, 763.56 (west edge)
     - one side
     - three buf_16 of the memory branch, 86 uA
   * - 120 MHz
     - 66.5% (VDD)
     - 1,559.55, 430.92 (column gap)
     - one side
     - ``clkbuf_2_1__f_clk``, ``clkbuf_leaf_263_clk``, ``clkbuf_memory_5_3``, three buf_16, 110 uA
   * - 120 MHz
     - 44.0% (VSS)
     - 56.63, 638.82 (west edge)
     - both sides
     - the root and two buf_16 of the memory branch

Six of the ten worst sections at 140 MHz, and the worst one in both grades, are fed from one side. Where a section
is fed from both sides, two upper-level buf_16 reach 58.6% at most.

The seven-lane block's tree stage therefore moves every ``sg13g2_buf_8`` and ``sg13g2_buf_16`` that drives a
clock net off the one-sided stretches, by 2 um at least (``flow/rail_ends.tcl``, called from ``flow/cts.tcl`` for
``psa7`` alone). The stretches come from the grid itself, so the eighth memory's halos need no list. Each buffer
goes to the nearest site clear of such stretches on both of its rails, the clock buffers are held while the rest
is legalized, and the check runs again after the stage's repairs; the stage stops if a buffer is left on one. The
rule adds no cell. ``make em-bound`` holds ``psa7`` to 80% of the bound.

The rule was tried from the placed databases of both grades (forced on) and of an early ``psa7`` placement,
through routing, with the sign-off's drop analysis on each:

.. list-table::
   :header-rows: 1

   * - Figure
     - 140 MHz before / with the rule
     - 120 MHz before / with the rule
     - psa7 (early placement) before / with the rule
   * - worst Metal1 share of the bound
     - 94.7% / 58.6%
     - 66.5% / 39.5%
     - 67.8% / 36.3%
   * - static drop, VDD
     - 0.16% / 0.06%
     - 0.09% / 0.06%
     - 0.07% / 0.05%
   * - clock buffers moved, largest move
     - 35, 39.7 um
     - 32, 35.9 um
     - 24, 53.9 um
   * - setup slack, func, slow (flow's own figure)
     - +0.184 / +0.182 ns
     - +0.903 / +1.053 ns
     - +0.490 / +0.385 ns
   * - worst lane loop (flow's own figure)
     - +0.246 / +0.182 ns
     - +0.964 / +1.053 ns
     - +0.647 / +0.765 ns

Timing moved both ways by up to 0.15 ns, the spread of a rebuilt tree. The signed-off ``psa7`` layout, with the
rule, is in run d2. With the rule off (``PRODUCT=psa``) the 140 MHz tree stage came out byte for byte that of
release 1.3.

The 140 MHz grade should take the rule at its next respin: its 94.7% lies exactly where the rule acts, and a new
tree could put one more large buffer there (a single upper-level buf_16 draws up to 76 uA, 47% of the bound). The
120 MHz grade does not need it for the bound, but it cost nothing measurable there, so the gate should open for
every product at the next respin of either grade. That respin changes both grades' layouts and views, which this
release does not do.

Not run: the full sign-off on the trial layouts (only its drop analysis), and moves of data buffers or buf_4
leaves. The route stage legalizes once more after the tree stage and the rule does not run there; the 80% limit
of ``make em-bound`` is what catches a layout where a buffer lands back on such a stretch.
