Run r15: 140 MHz lane loops without spare clusters in the lane regions
======================================================================

With the spare cells (run r12) the worst lane loop of the 140 MHz grade fell from +0.794 ns (lane 3) to
+0.360 ns (lane 4) at sign-off. Two things had changed at once: each lane region took two or three spare
clusters, legalized among the lane's logic, and the clock tree was built anew on the new placement with 80
spare flops among its sinks. Run r12 did not separate the two. This run is a measurement and makes no release.

Method
------

The placement stage now takes ``SPARE_LANE_CLUSTERS=0`` (``flow/spares.tcl``), which gives the lane regions no
cluster and shares the same total over the other regions by their cell area: 36 in the west region and 4 in the
loader's instead of 24, 3 and 13 in the lanes. We kept the total because dropping the 13 lane clusters would
also take 26 flops off the tree and 3,900 um2 off the placement, which belong to the other cause. The setting is
off in every release.

Placement and the tree stage of the 140 MHz grade ran with the setting in a scratch folder, from the synthesis,
floorplan and grid of release 1.3, with ``constraints/psa_func_140.sdc`` and four threads. The tree stage does not
depend on the thread count: release 1.3's tree stage, run again on four threads from its own placement, gave its
DEF byte for byte. The routing and final stages ran too, for the flow's own parasitics. Each lane's loop slack
comes from ``scripts/lane_slack.tcl`` at the slow corner with parasitics estimated from placement, run the same
way on the tree stage of release 1.2 (no spares), of release 1.3 (lane clusters) and of this run. To split clock
from data, the same loop endpoints were also timed with ideal clocks, on the tree stage and on the placement
stage.

Results
-------

.. list-table:: Loop slack after the tree stage, slow corner, placement parasitics (ns)
   :header-rows: 1

   * - Lane
     - Release 1.2, no spares
     - Release 1.3, lane clusters
     - r15, no lane clusters
   * - 0
     - +1.185
     - +0.737
     - +0.343
   * - 1
     - +0.957
     - +0.818
     - +0.261
   * - 2
     - +1.028
     - +0.996
     - +0.421
   * - 3
     - +0.959
     - +0.648
     - +0.222
   * - 4
     - +1.056
     - +0.700
     - +0.400
   * - 5
     - +1.059
     - +0.718
     - +0.427

Taking the clusters out of the lanes did not give the slack back. The worst loop fell further, to +0.222 ns
after the tree and +0.211 ns after routing. The other views of the same three layouts show where the loss
arises:

.. list-table:: Worst lane loop (ns, lane in parentheses)
   :header-rows: 1

   * - View
     - Release 1.2
     - Release 1.3
     - r15
   * - placement stage, ideal clocks
     - +0.394 (1)
     - +0.457 (3)
     - +0.393 (1)
   * - tree stage, ideal clocks
     - +1.051 (4)
     - +0.735 (3)
     - +0.253 (3)
   * - tree stage, propagated clocks
     - +0.957 (1)
     - +0.648 (3)
     - +0.222 (3)
   * - final stage, the flow's own parasitics
     - +0.726 (3)
     - +0.246 (4)
     - +0.211 (0)
   * - ECO stage, sign-off parasitics (runs r11, r12)
     - +0.794 (3)
     - +0.360 (4)
     - not run

At placement the three layouts have the same worst loop within 0.07 ns, although release 1.3 moved 1,448 lane
cells (up to 188 um) and this run 973 (up to 41 um) against release 1.2. The clusters shift single lanes by up
to 0.35 ns either way (lane 2 +0.864 to +0.519 ns, lane 5 +0.493 to +0.856 ns), and the lanes of this run
match release 1.2 within 0.11 ns.

The tree itself costs each worst loop about 0.1 ns in all three layouts (propagated against ideal clocks at
the tree stage: -0.132 to +0.005 ns per lane in release 1.2, -0.158 to +0.005 ns in 1.3, -0.100 to -0.031 ns
here). At the lane loop registers the trees differ mainly in depth. The wider spread inside the lanes of
release 1.3 is 48 ps at most, small against the loss:

.. list-table:: Clock at the lane loop registers after the tree stage, late arrival at slow (ns)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - r15
   * - mean arrival, lanes 0 to 5
     - 1.846 to 1.869
     - 1.701 to 1.790
     - 1.613 to 1.674
   * - spread inside one lane
     - 0.014 at most
     - 0.048 at most
     - 0.014 at most
   * - all flops, min / mean / max
     - 1.697 / 1.823 / 1.885
     - 1.602 / 1.682 / 1.795
     - 1.486 / 1.597 / 1.692

The difference lies in the data path after the tree stage's setup repair. That repair first sizes the whole
block against the worst endpoints of the grade (ingest products and the SRAM read into ``capture_basis``),
mostly cells on paths that already meet, and keeps or takes back its later steps by the worst slack. In
releases 1.2 and 1.3 it kept them, and here it took them back. The last rows of its table give the iteration,
buffers removed, cells resized, buffers inserted, worst slack, total negative slack and endpoints against the
repair's margin, and the worst endpoint::

    release 1.2   19f  |  741 | 2252 | 598 | ... |  0.211 |  0.0 |  0 | g_lane\[5\].u_lane.capture_basis\[22\]$_DFF_P_/D
    release 1.3   19f  |  720 | 2186 | 513 | ... |  0.107 |  0.0 |  0 | g_lane\[5\].u_lane.capture_basis\[21\]$_DFF_P_/D
    r15           19fx |  646 |  918 | 493 | ... |  0.063 | -0.5 | 21 | g_lane\[5\].u_lane.capture_basis\[13\]$_DFF_P_/D

It resized 2,252, 2,186 and 921 cells, and over the whole tree stage 63, 48 and 22 lane cells were upsized. In
r15 the worst loop of lane 3 starts at ``square_first``, a ``sdfrbpq_1`` behind three fanout buffers, and its
path from the launching clock pin to ``sum[31]`` takes 6.34 ns, against 5.52 ns in release 1.2.

So neither the lane clusters nor the skew of the new tree set the 140 MHz loop figure. It is set by how far
the tree stage's setup repair reaches into the lanes, which changes with any change of the placement. Of the
two causes named in run r12, the new tree stage dominates, through its repair and not through its clock
arrivals.

Seven-lane derivative
---------------------

The lane regions of ``psa7`` keep their clusters under the base rule: one cluster for every 21,500 um2 of
logic placed before the spares go in, shared by cell area over all regions, lanes included. Leaving the lanes
out gains no loop slack and puts lane cells far from any spare. In this run the farthest cells of lanes 1, 3
and 5 lie 642 to 723 um from the nearest cluster, against 219 um at most with lane clusters (release 1.3). The
rule gives ``psa7`` 43 clusters on its 918,043 um2 of logic: 24 west, 3 loader and 16 in the lanes (three in
lanes 0 and 1, two in the others). The six-lane grades keep 40 (859,417 and 861,181 um2), and their placements
with the changed scripts are byte for byte those of release 1.3.

Not run
-------

Only one layout was made with the setting, so the spread that the setup repair gives from run to run was seen
on three layouts alone. The ECO stage, the sign-off's extraction and the sign-off itself were not run on it,
nor the 120 MHz grade, nor a run with the lane clusters dropped. The split into clock and data used a
measurement script that is not kept in the tree: it times the endpoints of ``scripts/lane_slack.tcl`` once
with propagated and once with ideal clocks.
