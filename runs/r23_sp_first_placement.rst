Run r23: floorplan and first placements of psa-sp
=================================================

The first floorplan of ``psa-sp`` (commit f6c285e, ``flow/floorplan_psa-sp.tcl``) finds the fourteen macros by
query and stacks each memory's halves: half 0 on top with its pins south, half 1 below it mirrored with its pins
north, and the lane's region in the channel between them. Six bank stacks stand in three columns east of the
west region, the trace buffer's stack in the west region between the two rows of lane channels, and a 75.6 um
loader strip runs along the north edge under the basis pins. The channels are 215.46 um high, from the largest
lane (48,657 um2 with its bank's multiplexers and the loader's write flops of its bank) at 55% fill, which gives
stacks of 473.02 um. Each flow run below took 1.5 to 2 minutes at 8 threads.

.. image:: layout_psa-sp_placed.png
   :width: 600

The picture is the placement of try E below (80.64 um gaps, drawn by ``flow/picture.tcl`` with
``IMAGE_WIDTH=900``): the lanes fill their channels, ingest and the packet decoder sit west and north-west of the
trace buffer's stack, the reduction in the band between the stack rows, and the middle band of the east column
stays nearly empty.

What the first tries showed
---------------------------

* The placement stage's own check, that every bank read data sink lies within 50 um of its pin, failed at
  263.9 um. In ``psa-sp`` each half's data crosses the channel to the read multiplexer, which cannot stand next to
  both pins. Holding the multiplexers midway between the two pins through the first global placement lowered the
  memory-output slack from +1.276 to +1.006 ns, so that was dropped. The check now reports the distances in
  ``psa-sp`` without failing the stage, and the memory outputs are held by their slack (the multiplexers' detour
  is reported, not judged).
* The clock tree stage stopped on its placement check: six lane clock buffers stood in the column gaps' partial
  blockages, which the checker takes for blocked sites. The blockages had covered the whole stack height,
  channel mouths included. They now stand only beside the macros.
* The first complete layout had +0.531 ns of setup slack. Its sign-off (stopped after its first groups) failed
  two checks. The antenna check found one BIST address net of lane 2's half 1 at a ratio of 200.25 on Metal4
  against 200: the tie cells of the macro pins, created at placement, were kept out of the lane's region and
  stood 170 um away beyond the macro. They now join the lane's group (commit 06be3f3). The electrical check
  found the memory clock root driving 14 chains (at most 8), a macro read data pin at 66.77 fF (at most 64), a
  lane result flop at 304.8 fF (at most 300) and two pins of the basis input at 2.66 ns slew (at most 2.51). The
  two halves of a memory now share one chain of the memory clock branch (fanout 7), and the repairs before
  routing keep 15% of every capacitance limit and 10% of every slew limit in hand in ``psa-sp`` alone, since
  the sign-off's maximum RC is 12% above the nominal extraction of the flow (commit 80d9a8c).

The tries, each a whole flow run from the same netlist
------------------------------------------------------

A. The first floorplan with 60.48 um gaps between the columns (commit f6c285e), with the two stage fixes above.

B. A with the ties in the lane groups, one memory-clock chain a memory and the repair margins. Its sign-off,
   run on the layout by ``-D layout``, passed every group that had finished when it was read (routing, antenna,
   electrical 19 of 19, slack 30 of 30, lvs, sdc, clocks and the function groups).

C. B with 80.64 um gaps. The macros block Metal1 to Metal4 and Metal5 runs east to west, so every north to south
   wire of the bank columns (the loader's writes to the southern banks, the lanes' results to the reduction, the
   tree) goes through the gaps. With 60.48 um the trial global route of the placement had put 1.0% of the die
   over 100% of what detailed routing can fill, at the foot of the second column's macros (118%). The wider gaps
   take 60 um from the west region, whose south-west corner was empty. The sign-off's slack check then failed by
   0.063 ns at the slow corner, on lane 3's read of ``A_DOUT[13]``: 24 repair buffers stood between the macro pin
   and its read multiplexer, along a detour through the band north of the stack. Synthesis flattens the
   wrapper, so the multiplexers were in no lane's group, and this one had landed in the gap west of column 1,
   270 um from the pin. The wire broke the macro output's 64 fF limit in the ECO stage's extraction, and the
   buffers that mended it went where there was room.

D. C with the cells on each bank's pins (read and address multiplexers, enables) and the loader flops that feed
   them in the lane's group, and each read multiplexer held midway between its two pins through the first global
   placement (commit cca77a2). The memory outputs gained 1 ns, but the insertion delay reached 2.773 ns, over
   the 2.7 ns cap: the flops behind lane 0's clock gates came 0.45 ns after the rest. The placer leaves clock nets
   out, so each lane gate stood by its enable logic, up to 300 um from its registers, and its weak output drove
   72 fF into a subtree one level deeper (0.426 ns in the gate alone, ten levels in the tree against eight).

E. D with each lane clock gate moved to the middle of its registers before the tree is built, and the gap
   screens on row and site lines, since the placement check had taken a tree buffer across a screen's edge for
   a cell off its rows (commit cca77a2).

.. list-table:: Figures of the tries (slow corner, 5% OCV, the flow's own reports; the sign-off's where named)
   :header-rows: 1

   * - Figure
     - A
     - B
     - C
     - D
     - E
   * - trial global route at placement: die over 100%
     - not kept
     - 1.0%
     - 0.6%
     - 0.4%
     - 0.5%
   * - routing stage global route: usage, die over 100%
     - not kept
     - 26.00%, 0.8%
     - 26.95%, 0.2%
     - 27.18%, 0.1%
     - 26.62%, 0.0%
   * - final setup slack / worst lane loop
     - +0.531 / +0.685 ns
     - +0.833 / +0.990 ns
     - +0.972 / +1.012 ns
     - +0.915 / +0.999 ns
     - +0.839 / +1.022 ns
   * - final memory outputs slack
     - +0.562 ns
     - +1.366 ns
     - +1.263 ns (sign-off: -0.063 ns)
     - +2.283 ns
     - +1.635 ns
   * - insertion delay, worst flop or macro clock pin (cap 2.7 ns)
     - 2.126 ns
     - 2.179 ns
     - 2.275 ns
     - 2.773 ns
     - 2.071 ns
   * - sign-off groups run on the layout
     - antenna and electrical fail
     - all that ran pass
     - slack fails
     - antenna, routing, electrical, slack pass
     - antenna, electrical, slack pass

Try E is kept, and the outline with it. The routing stage's global route counts overflow against the derated
Metal2 and Metal3 capacity (2,618 in E, 248 in the 120 MHz grade), and detailed routing closed every try
without a violation. The sign-off of this layout, built by ``make signoff PRODUCT=psa-sp`` from the committed
flow, is run r24.
