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

Worst paths
-----------

From the fresh clone's ``make path-report`` (one session per mode and corner, the sign-off's SPEF; slack in ns).
Its worst setup and hold figures equal the sign-off's within 0.6 ps. Every path and figure below is the one of run
r5 (``r5_signoff.rst``, Worst paths, with the largest stage delays), as the layout is the same.

Setup, func, slow::

    +0.992  u_ingest.sample_index[1]/Q -> u_ingest.product[5][28]/D
    +1.000  u_ingest.product[2][2]/Q -> u_ingest.crosstalk[31]/D
    +1.007  u_ingest.sample_index[0]/Q -> u_ingest.product[1][27]/D
    +1.013  u_ingest.coef_tap[3][3]/Q -> u_ingest.product[3][27]/D
    +1.035  g_lane[3].u_lane.square_first/Q -> g_lane[3].u_lane.sum[19]/D

Setup, shift, slow::

    +20.609 to +20.642  res_tready -> u_result.res_tdata[14], queue_count[1], res_tdata[2], [18], [13]

Hold, fast, the same five in both modes::

    +0.051  bas_tdata[7] -> u_basis_input.pin_data[7]/D
    +0.052  evt_tdata[15] -> u_event_input.pin_data[15]/D
    +0.054  bas_tdata[4] -> u_basis_input.pin_data[4]/D
    +0.059  bas_tdata[24] -> u_basis_input.pin_data[24]/D
    +0.059  u_ingest.g_coef_beat[4].word[0][6]/Q -> u_ingest.g_coef_beat[7].word[3][6]/SCD

Worst of each group, func (setup slow / hold fast): lane loop +1.035 / +0.069, SRAM read data +1.385 / +1.663,
SRAM inputs +4.988 / +0.181, input ports +1.642 / +0.051, output ports +2.400 / +0.126, clock-gate enables
+3.039 / +0.399. At a clock 10% faster (7.575 ns, port delays scaled) the setup figures become +0.278, +0.628,
+4.231, +1.185, +1.978 and +2.282; what would change next at that clock is written in ``r5_signoff.rst``.

Release run repeated
--------------------

After run r9, ``signoff run signoff/psa.toml --release`` ran again in the working tree at commit 93ed041, on the
same layout, with the locked limits beside it, in about 640 s. It printed the verdict lines above, ending in
``SIGNOFF PASS psa: 31 passed; not applicable: frozen, rebuilt, levels``, and the same figures.
