Run r6: fresh clone and release 1.0
===================================

A fresh clone of commit 553a7f1, with an empty build folder, ran ``make signoff`` to the end in 1,630 s, then
``make views views-check`` and ``signoff run signoff/psa.toml --release`` (2,110 s in all). The layout it built is
byte for byte the r5 layout (the final DEF compared equal), so the flow repeats exactly at its fixed thread counts.
Later commits change documents only.

Verdicts of the fresh clone::

    SIGNOFF PASS psa: 30 passed; not applicable: lock, frozen, rebuilt, levels          (make signoff)
    PASS  record       15 of 15 items passed
    Verdict: EQUIVALENT (exit 0) ... scan_en=0                                          (make equiv-final)
    INSERTION PASS max=1.931 ns cap=2.700 ns
    LANE SLACK PASS worst=1.035 ns
    MANIFEST PASS 27 files, commit 553a7f109ce1fd6630c2bbac020fff1dab0aa0bb
    CHECK-LIBERTY PASS ports=215 inputs=142 with_arcs=139 exempt=2 outputs=73 corner_entries=8176
    CHECK-MODEL PASS corners=2 compared=1696 tolerance=10ps
    LEF CHECK PASS 215 signal pins, 2 supply pins, 6 layers
    NETLIST CHECK PASS netlist 46575 instances, DEF 168342 components of which 121767 fill cells
    SDC CHECK PASS (func and shift, slow setup and fast hold, within 0.6 ps of the sign-off)
    TM2 PASS, SCAN PASS 6 chains, XCHECK PASS, LANES = 4 and 7 PASS, floorplan and scan targets met
    PATH REPORT func PASS, PATH REPORT shift PASS
    views exit 0                                                                        (make views views-check)
    SIGNOFF PASS psa: 30 passed; not applicable: lock, frozen, rebuilt, levels          (--release)

The clone has no locked limits beside it, so its lock check had nothing to compare. The same release run in the
working tree, on the same layout, compared the lock too:

::

    PASS  lock         2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       2 of 2 items passed
    PASS  record       15 of 15 items passed
    SIGNOFF PASS psa: 31 passed; not applicable: frozen, rebuilt, levels

At a release the sign-off command runs the kit's main DRC rules without the extra rules above 10,000 cells; run
r5 ran both on this layout. Mutants count only the design's own bench at a release, which is the only bench.

Figures against the README
--------------------------

Every figure of the README's table came out the same in the clone: setup +0.992 ns (func) and +20.61 ns (shift),
hold +0.051 ns, worst lane loop +1.035 ns, insertion 1.931 ns to flops and 1.004 ns to SRAM clock pins, static
drop 0.084%, power 72.1 mW, 46,568 placed cells, coverage 100%, mutants 28 of 30 and 19 of 20, 6,000 cycles per
event. No difference needed explaining.

Worst paths are those of run r5 (``r5_signoff.rst``), since the database is the same; the clone's path report
gave the same worst slacks (+0.992 ns setup, +0.051 ns hold).

After the release, a pin-access check joined ``make views-check``. On the release views it gave::

    PIN ACCESS PASS 215 block pins routed from the top, 0 router DRC violations
