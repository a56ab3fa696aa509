Run d1: the seven-lane derivative's first synthesis, placement and layout
=========================================================================

``psa7`` was synthesized from the released RTL with ``PSA_LANES`` = 7 (commit 3b28e4d) and laid out by the
six-lane flow in the outline of ``flow/floorplan_psa7.tcl`` (``doc/plan.rst``, Seven-lane derivative).

Synthesis gave 41,736 cells, 8,176 of them flops, and 829,148 um2 of cells with scan flops. Its own estimate
missed the clock by 1.26 ns on the lanes' sum adders, against 0.17 ns met for the six-lane netlist, because the
lane modules came out with longer carry chains (``report_checks`` -1.905 ns on ``sum[28]``, -0.976 ns at six
lanes). We kept the netlist and judged it at placement, where the repairs work on real wires.

Placement
---------

The first placement met the bar for the outline: timing at the slow corner with 5% OCV, the uncertainty, scan
flops and clock gates in, and the trial global route without overflow.

::

    worst setup slack 0.736 ns, TNS 0.000 ns (slow corner)
    lane 0 loop         0.866 ns ...  lane 6 loop         1.051 ns
    memory outputs      0.840 ns  g_lane[1].u_bank.u_macro/B_DOUT[4] -> g_lane[1].u_lane.capture_basis[4]
    Total               3199634        396579           12.39%             0 /  0 /  0
    Tightest area (950.4, 518.4) (979.2, 547.2) um: 103% of what detailed routing can fill; 0.0% of the die above 100%

The picture showed the logic packed in the west and south-west as in the six-lane block, lane 6 in its own
region under bank 6 above the trace buffer, and the south-east strip and the north-west corner left empty. The
floorplan check then failed one rule: 22 basis pins lay east of the die's middle, because the pin region ran to
x = 1,261.52 um. The region now ends at 1,200 um (commit 493eeed), which moved the worst placed slack to
+0.727 ns and nothing else of note. The outline was fixed there.

Layout and first sign-off
-------------------------

The whole flow took about a minute, and the first sign-off (``signoff run signoff/psa7.toml``, before the rail
rule of run r16 and before the views, the power workload's run name and the record rows existed) passed 28
checks: DRC, LVS, antennas, routing, timing in both modes at three corners, equivalence of the netlist with the
seven-lane RTL, gate simulation, coverage and mutants.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
   * - setup slack, func, slow
     - +0.582 ns
   * - hold slack, fast
     - +0.046 ns
   * - setup slack, shift, slow
     - +20.81 ns
   * - clock latency, skew
     - 1.77 ns, 0.42 ns
   * - placed cells, cell area
     - 51,691, 921,626 um2
   * - die, core
     - 2,420.16 x 1,621.62 um, 2,400.00 x 1,598.94 um
   * - router and DRC violations
     - 0, 0
   * - event cycles
     - 5,280

``SIGNOFF FAIL psa7 (not signed off): 28 passed; failed: power, ir, rebuilt, record``. The power and drop checks
failed to start on a wrong run name in ``[power] workload`` (fixed), and ``rebuilt`` and ``record`` had no
committed views or record rows yet. None of these is a fault of the layout.
