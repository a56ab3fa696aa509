Run r2: full rebuild and sign-off
=================================

A fresh clone of the repository was built from its own files (``make finish views``) and signed off with
``signoff run signoff/psa.toml --record``. The final DEF was identical, byte for byte, to the one that the working
tree had built, so the flow repeats exactly at its fixed thread counts. The project's own checks then ran on the
same database (``make checks xcheck sim-lanes check-floorplan``).

Changes since r1: ``buffer_ports`` at the start of the clock-tree stage, the SRAM clock branch with 550 um stages
(run c1), and ``bas_tlast`` listed as unread with its reason.

Sign-off verdict::

    PASS  structure    7 of 7 items passed, 26 s
    PASS  electrical   19 of 19 items passed, 122 s
    PASS  slack        30 of 30 items passed, 126 s
    PASS  clocks       10 of 10 items passed, 209 s
    PASS  routing      6 of 6 items passed, 447 s
    PASS  lvs          10 of 10 items passed, 554 s
    PASS  ir           2 of 2 items passed, 578 s
    PASS  drc          3 of 3 items passed, 594 s
    PASS  rtl          7 of 7 items passed, 700 s
    SIGNOFF PASS psa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The DRC ran the kit's main rules without the extra rules (``[decks] extra_rules = false``, as the release bar does
above 10,000 cells); run r3 added them. The record check wrote ``runs/signoff.csv`` in this run and compares against it from now on.

.. list-table::
   :header-rows: 1

   * - Figure
     - r1
     - r2
   * - setup slack, func, slow
     - +0.796 ns
     - +0.823 ns
   * - setup slack, shift, slow
     - +20.68 ns
     - +20.93 ns
   * - hold slack, fast (func and shift)
     - +0.036 ns
     - +0.060 ns
   * - clock latency (mean) / skew / slew at typical
     - 1.616 / 0.201 ns / 69 ps
     - 1.595 / 0.234 ns / 72 ps
   * - port skew
     - 0.086 ns
     - 0.092 ns
   * - static drop
     - 0.10%
     - 0.09% (1.06 mV)
   * - power, workload run
     - 71.5 mW
     - 71.3 mW
   * - cells placed / cell area
     - 46,273 / 844,171 um2
     - 46,301 / 843,329 um2
   * - utilization, final
     - 54.9%
     - 54.8%
   * - router DRC / KLayout DRC / LVS
     - 0 / 0 / pass
     - 0 / 0 / pass
   * - mutants caught, all / control
     - 93% / 95%
     - 93% / 95%

The project's own checks, on the signed-off database and sign-off's slow-corner SPEF::

    flops: 7689 clock pins, min 1.560 ns, mean 1.653 ns, max 1.795 ns, skew 0.235 ns   (flow SPEF)
    INSERTION PASS max=1.847 ns cap=2.700 ns                                             (sign-off SPEF)
    lane  ends     slack  start point                                  end point
    0       46     0.611  g_lane[0].u_lane.square_first$_DFF_P_/Q      g_lane[0].u_lane.sum[6]$_DFF_P_/D
    1       45     0.534  g_lane[1].u_lane.square_first$_DFF_P_/Q      g_lane[1].u_lane.sum[29]$_DFF_P_/D
    2       47     0.641  g_lane[2].u_lane.square_first$_DFF_P_/Q      g_lane[2].u_lane.sum[29]$_DFF_P_/D
    3       44     0.978  g_lane[3].u_lane.square[1][4]$_DFF_P_/Q      g_lane[3].u_lane.sum[21]$_DFF_P_/D
    4       44     0.904  g_lane[4].u_lane.square_first$_DFF_P_/Q      g_lane[4].u_lane.sum[31]$_DFF_P_/D
    5       44     0.548  g_lane[5].u_lane.square[1][1]$_DFF_P_/Q      g_lane[5].u_lane.sum[30]$_DFF_P_/D
    LANE SLACK PASS worst=0.534 ns
    TM2 PASS shapes=0 labels=0 spacing=0 gds=build/psa/6_final/psa.gds
    SCAN PASS 6 chains
    XCHECK PASS
    PASS  test=lanes4,lanes=4
    PASS  test=lanes7,lanes=7
    floorplan and scan targets met

The SRAM clock pins lead the flops that drive them by 0.73 to 1.22 ns at the slow corner with sign-off's SPEF
(0.70 to 1.18 ns with the flow's). Hold into the SRAM
inputs is +0.123 ns at the fast corner and +0.311 ns at the slow one (flow extraction).

The lane slack and insertion scripts read the kit's standard-cell Liberty from the PDK (revision 0.1.4), while
sign-off and the flow read the platform's copy (revision 0.1.3), which is faster. The scripts' figures are
therefore the more pessimistic ones: the lane loop reads +0.534 ns in the script against +0.735 ns in the flow's
report of the same layout.

Repeat with make signoff
------------------------

A second fresh clone, at the commit that recorded r2, ran ``make signoff`` from a clean checkout: synthesis, the
whole layout, the hand-off views, the sign-off command and the project's own checks. It ended with::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS psa: 30 passed; not applicable: frozen, rebuilt, levels, faults

and every own check passed as above. The layout scripts were then changed to reach the router's own commands
through ``tools/hooks/router.tcl``; the rebuilt DEF and GDS were byte for byte those of r2.
