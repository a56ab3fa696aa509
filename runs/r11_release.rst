Run r11: release 1.2, both grades from fresh clones
===================================================

Release 1.2 is commit 0e23348. Two fresh clones of it, each with an empty build folder, ran the whole hand-off
of one grade: ``make signoff`` (120 MHz) and ``make signoff GRADE=140``, from synthesis through the ECO stage,
the views, the sign-off, the equivalence of the final netlist, the checks of the views and the project's own
checks. Each clone then ran ``signoff run signoff/psa.toml --release`` for its grade (``-D grade=120`` and
``-D grade=140``, each with its own ``--out``), with the locked limits beside the clone.

Times on fifteen cores, the two clones side by side, the 140 MHz one started seven minutes earlier:

.. list-table::
   :header-rows: 1

   * - Step
     - 120 MHz clone
     - 140 MHz clone
   * - ``make signoff``
     - 2,858 s, exit 0
     - 1,724 s, exit 2: the sign-off's mutants check stopped with an error of its own (below); called again,
       2,627 s, exit 0, with every stage, the views and the layout up to date
   * - ``signoff run ... --release``
     - 463 s, ``SIGNOFF PASS psa-120: 32 passed; not applicable: frozen, levels``
     - 483 s, ``SIGNOFF PASS psa-140: 32 passed; not applicable: frozen, levels``

In the first ``make signoff`` of the 140 MHz clone the sign-off printed::

    ERROR mutants      0 of 1 items passed, 16 s
            error run: the bench did not start: prlimit: failed to execute
            /var/cache/psa-rel140/signoff/psa-140/mutants/bench0/test=stops,init_reset=1.sh: Text file busy
    SIGNOFF FAIL psa-140 (not signed off): 31 passed; failed: mutants; not applicable: frozen, levels

The command could not start the bench script that it had just written (the system's "text file busy", a script
still open for writing when it is started); no mutant was run. Every other check passed. The mutants check
passed in the release run of the same clone a few minutes later and in the second ``make signoff``, and in
every run before this one, so it is listed here and not as an open item.

The layouts came out byte for byte those of run r10 in the working tree: the synthesized netlist, the ECO
stage's DEF and GDS of both grades compared equal, and the 120 MHz GDS equals that of releases 1.0 and 1.1. The
views that ``handoff/`` holds equal the ones each clone built (also the sign-off's ``rebuilt`` check, 9 of 9 in
each grade). ``handoff/psa-GRADE/manifest.txt`` is the manifest of each clone's views, at commit 0e23348.

CI from a third fresh clone of the same commit, with an empty ``HOME``: ``ci: 6 passed, 0 failed`` in 167 s.

Verdicts
--------

120 MHz clone (``make signoff``, then the release run)::

    REFERENCE PIN PASS u_basis_input.entry[1][16]$_DFFE_PP_/CLK, within 2.87 ps of the helper's pick at 3 corners
    VIEW HEADERS PASS 5 views of the 120 MHz grade
    MANIFEST PASS 36 files, commit 0e233488f20a143a203d10da5560f55cda83f0dd
    SIGNOFF PASS psa-120: 32 passed; not applicable: frozen, levels
    Verdict: EQUIVALENT (exit 0) ...                                                    (make equiv-final)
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
    SIGNOFF PASS psa-120: 32 passed; not applicable: frozen, levels                     (--release)

140 MHz clone (the first ``make signoff``, the release run, then ``make signoff`` again)::

    REFERENCE PIN PASS u_reduce.node_sum[0][0][21]$_DFF_P_/CLK, within 4.60 ps of the helper's pick at 3 corners
    VIEW HEADERS PASS 5 views of the 140 MHz grade
    MANIFEST PASS 36 files, commit 0e233488f20a143a203d10da5560f55cda83f0dd
    SIGNOFF FAIL psa-140 (not signed off): 31 passed; failed: mutants; not applicable: frozen, levels
    SIGNOFF PASS psa-140: 32 passed; not applicable: frozen, levels                     (--release)
    SIGNOFF PASS psa-140: 32 passed; not applicable: frozen, levels                     (make signoff, again)
    Verdict: EQUIVALENT (exit 0) ...                                                    (make equiv-final)
    CHECK-LIBERTY PASS ports=215 inputs=142 with_arcs=139 exempt=2 outputs=73 corner_entries=7357
    CHECK-MODEL PASS corners=2 compared=1696 tolerance=10ps
    CHECK-MODEL-TOP PASS corners=2 compared=1696 tolerance=10ps
    CHECK-LIBERTY PASS ports=215 inputs=142 with_arcs=140 exempt=1 outputs=73 corner_entries=7357   (shift)
    CHECK-MODEL PASS corners=2 compared=1704 tolerance=10ps                                        (shift)
    CHECK-MODEL-TOP PASS corners=2 compared=1704 tolerance=10ps                                    (shift)
    LEF CHECK PASS 215 signal pins, 2 supply pins, 6 layers
    NETLIST CHECK PASS netlist 46768 instances, DEF 166424 components of which 119656 fill cells
    PIN ACCESS PASS 215 block pins routed from the top, 0 router DRC violations
    SDC CHECK PASS func slow setup slack 0.3713 ns, sign-off 0.3722 ns, difference -0.0009 ns, limit 0.0074 ns
    SDC CHECK PASS func fast hold slack 0.0502 ns, sign-off 0.0505 ns, difference -0.0003 ns, limit 0.0030 ns
    SDC CHECK PASS shift slow setup slack 20.8832 ns, sign-off 20.8851 ns, difference -0.0019 ns, limit 0.4177 ns
    SDC CHECK PASS shift fast hold slack 0.0502 ns, sign-off 0.0505 ns, difference -0.0003 ns, limit 0.0030 ns
    INSERTION PASS max=2.095 ns cap=2.700 ns
    LANE SLACK PASS worst=0.794 ns
    TM2 PASS shapes=0 labels=0 spacing=0
    SCAN PASS 6 chains
    SCAN ENABLE PASS slow setup worst 15.549 ns over 7707 test enables
    SCAN ENABLE PASS fast hold worst 0.115 ns over 7707 test enables
    XCHECK PASS
    PASS  test=lanes4,lanes=4
    PASS  test=lanes7,lanes=7
    floorplan and scan targets met
    PATH REPORT func PASS
    PATH REPORT shift PASS
    ANTENNA STRICT PASS 0 markers, 31 rules
    DENSITY REPORT DONE 10 layers, 61 markers (the block draws no fill)
    EM BOUND PASS worst 57.5% of the bound (VSS Metal1)

Sign-off figures of the release runs, the same as run r10's::

    psa-120: period_ns=8.333 setup_slack_ns=0.99228 hold_slack_ns=0.051104 power_mw=72.067 cell_area_um2=8.4764e+05
    psa-140: period_ns=7.143 setup_slack_ns=0.37224 hold_slack_ns=0.050501 power_mw=84.479 cell_area_um2=8.4863e+05

Both release runs passed ``record`` (15 of 15 items) against ``signoff.csv`` and ``rebuilt`` (9 of 9).
