Run r9: trial of the ECO stage on the signed-off layout
=======================================================

The ECO stage (``make eco``, ``flow/eco.tcl``) repairs timing on the routed database, routes the changed nets in
detail, refills and writes a new database, DEF, netlist and GDS under ``build/psa/7_eco``. The signed-off layout
needed no ECO, so until this run the stage had never run. We ran it twice on the layout of commit 660c1c5 (runs r5
to r8) from the working tree at commit c43ff4c, then signed the second result off in every layout check and
proved its netlist equal to the RTL. The release stays the r5 layout, since it meets every target without the
ECO. The stage is ready for a late fix, and we know what one costs.

Trials
------

With the stage's own hold margin of 0.03 ns, the stage found nothing to repair. Its extraction read +1.033 ns
of setup and +0.061 ns of hold, both above the margin, and the DEF that it wrote is byte for byte the final
stage's.

With ``ECO_HOLD_MARGIN=0.08`` it had 27 hold endpoints below the margin to mend. Repair put in 838 hold buffers
and resized 31 cells (+0.7% cell area), and 758 nets lost their wires. The incremental global route, which
works on the guides held in the database, found 13 tracks of overflow there before the repair and 84 after it,
on 16 gcell edges that still had free tracks. The router's first detailed pass over the changed nets left 308
violations, 269 of them Metal2 shorts, and its next pass cleared them all. The antenna check
of the global route put a jumper on two nets. The stage ended with no router violation and no antenna violation,
and the whole stage took under a minute. ``tools/logs/r9_eco_trial.txt`` holds the router's lines.

Sign-off of the second trial
----------------------------

``signoff run signoff/psa.toml -D layout=build/psa/7_eco --only ...`` ran every check of the layout and the
netlist (design, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna,
power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals) with
its own ``--out``::

    PASS  equiv        6 of 6 items passed, 74 s
    PASS  slack        30 of 30 items passed, 126 s
    PASS  gatesim      24 of 24 items passed, 229 s
    PASS  routing      6 of 6 items passed, 356 s
    PASS  lvs          10 of 10 items passed, 489 s
    PASS  drc          3 of 3 items passed, 1663 s
    ERROR goals        2 of 3 items passed, 0 s
            error bench_event_cycles: this run measured no figure bench_event_cycles; ...
    SIGNOFF FAIL psa (not signed off): 24 passed; failed: goals; not run: lock, bench, coverage, mutants, frozen, rebuilt, levels, faults, record

The other 18 checks passed as well. The goals check failed only because the run left out the bench, which
measures the throughput goal. The other two goals passed, the locked die area among them. The ECO's netlist was also proved
equal to the RTL on its own (``make equiv EQUIV_NETLIST=build/psa/7_eco/psa.v``): ``EQUIVALENT (exit 0)`` with
``scan_en`` held low. The rtl check left 307 of 25,237 compare points to random cycles, one more than in
runs r5 to r8, while the equivalence job ran beside it. The release run that followed, alone on the machine,
again left 306.

.. list-table::
   :header-rows: 1

   * - Figure
     - r5 layout
     - after the trial ECO
   * - setup slack, func, slow
     - +0.992 ns
     - +0.994 ns
   * - setup slack, shift, slow
     - +20.609 ns
     - +20.598 ns
   * - hold slack, fast, both modes
     - +0.051 ns
     - +0.075 ns
   * - cell area
     - 847,642 um2
     - 853,790 um2
   * - placed cells (DEF components with fill)
     - 168,342
     - 169,075
   * - power, workload
     - 72.07 mW
     - 72.13 mW
   * - static drop
     - 0.084%
     - 0.084%

So 838 buffers bought 24 ps of hold at the worst endpoint, and setup, drop and power stayed where they were. The first trial shows that the stage changes nothing on a layout
that has no repair left to make. No own checks or views were run on the ECO database, and it is not a release.
