Run r8: fresh clone of release 1.1
==================================

A fresh clone of commit 5aeec40, with an empty build folder, ran ``make signoff`` to the end in 3,354 s. It holds
every step that joined ``make signoff`` and ``make views-check`` after run r7 (shift-mode models, the trial-top
model check, the current density bound). The layout came out byte for byte that of runs r5 to r7 (final DEF and
GDS compared equal). In the working tree at the same commit, with the locked limits beside it,
``signoff run signoff/psa.toml --release`` ran in 585 s.

Verdicts of the fresh clone::

    SIGNOFF PASS psa: 30 passed; not applicable: lock, frozen, rebuilt, levels
    Verdict: EQUIVALENT (exit 0) ...                                                    (make equiv-final)
    REFERENCE PIN PASS u_basis_input.entry[1][16]$_DFFE_PP_/CLK, within 2.87 ps of the helper's pick at 3 corners
    MANIFEST PASS 36 files, commit 5aeec40eb523e2d68b9fd3fffadf9f1816f9baf2
    CHECK-LIBERTY PASS ports=215 inputs=142 with_arcs=139 exempt=2 outputs=73 corner_entries=8176
    CHECK-MODEL PASS corners=2 compared=1696 tolerance=10ps
    CHECK-MODEL-TOP PASS corners=2 compared=1696 tolerance=10ps
    CHECK-LIBERTY PASS ports=215 inputs=142 with_arcs=140 exempt=1 outputs=73 corner_entries=8176   (shift)
    CHECK-MODEL PASS corners=2 compared=1704 tolerance=10ps                                        (shift)
    CHECK-MODEL-TOP PASS corners=2 compared=1704 tolerance=10ps                                    (shift)
    LEF CHECK PASS 215 signal pins, 2 supply pins, 6 layers
    NETLIST CHECK PASS netlist 46575 instances, DEF 168342 components of which 121767 fill cells
    PIN ACCESS PASS 215 block pins routed from the top, 0 router DRC violations
    SDC CHECK PASS func slow setup slack 0.9917 ns, sign-off 0.9923 ns, difference -0.0006 ns, limit 0.0198 ns
    SDC CHECK PASS func fast hold slack 0.0500 ns, sign-off 0.0511 ns, difference -0.0011 ns, limit 0.0030 ns
    SDC CHECK PASS shift slow setup slack 20.6095 ns, sign-off 20.6095 ns, difference +0.0001 ns, limit 0.4122 ns
    SDC CHECK PASS shift fast hold slack 0.0500 ns, sign-off 0.0511 ns, difference -0.0011 ns, limit 0.0030 ns
    INSERTION PASS max=1.931 ns cap=2.700 ns
    LANE SLACK PASS worst=1.035 ns
    TM2 PASS shapes=0 labels=0 spacing=0
    SCAN PASS 6 chains
    SCAN ENABLE PASS slow setup worst 15.923 ns over 7707 test enables
    SCAN ENABLE PASS fast hold worst 0.070 ns over 7707 test enables
    XCHECK PASS
    PASS  test=lanes4,lanes=4
    PASS  test=lanes7,lanes=7
    floorplan and scan targets met
    PATH REPORT func PASS
    PATH REPORT shift PASS
    ANTENNA STRICT PASS 0 markers, 31 rules
    DENSITY REPORT DONE 10 layers, 60 markers (the block draws no fill)
    EM BOUND PASS worst 33.3% of the bound (VDD Metal1)

Release run in the working tree (commit 5aeec40)::

    PASS  lock         2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       2 of 2 items passed
    PASS  record       15 of 15 items passed
    SIGNOFF PASS psa: 31 passed; not applicable: frozen, rebuilt, levels

Every figure of the README's table came out as in runs r5 to r7: setup +0.992 ns (func) and +20.61 ns (shift),
hold +0.051 ns, worst lane loop +1.035 ns (lane 3), insertion 1.931 ns to flops, static drop 0.084%, power
72.1 mW, 38,846 cells after synthesis, 6,000 cycles per event. The density table and the antenna, scan enable and
current density figures are those of ``r7_handoff.rst``. Nothing differed from the README.
