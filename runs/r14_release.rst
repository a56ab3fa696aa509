Run r14: release 1.3, both grades with spare cells from fresh clones, and the trial
===================================================================================

Release 1.3 is commit 683a9ee. Two fresh clones of it, each with an empty build folder, ran the whole hand-off
of one grade: ``make signoff`` (120 MHz) and ``make signoff GRADE=140``, from synthesis through the ECO stage,
the views, the sign-off, the equivalence of the final netlist, the checks of the views and the project's own
checks, the spare-cell check among them. Each clone then ran ``signoff run signoff/psa.toml --release`` for its
grade, with the locked limits beside the clone. The 120 MHz clone went on to ``make trial``, the metal-only ECO
trial of run r13 on that clone's own base.

Times on fifteen cores, the two clones side by side:

.. list-table::
   :header-rows: 1

   * - Step
     - 120 MHz clone
     - 140 MHz clone
   * - ``make signoff``
     - 2,929 s, exit 0
     - 2,930 s, exit 0
   * - ``signoff run ... --release``
     - 511 s, ``SIGNOFF PASS psa-120: 32 passed; not applicable: frozen, levels``
     - 519 s, ``SIGNOFF PASS psa-140: 32 passed; not applicable: frozen, levels``
   * - ``make trial``
     - 1,599 s, exit 0
     - 

The layouts came out byte for byte those of run r12 in the working tree: the synthesized netlists, the placed
DEFs and the ECO stage's DEFs and GDS of both grades compared equal. The views that ``handoff/`` holds equal the
ones each clone built (the sign-off's ``rebuilt`` check, 9 of 9 in each grade), and
``handoff/psa-GRADE/manifest.txt`` is now the manifest of each clone's views, at commit 683a9ee.

CI from a third fresh clone (commit e2afbfb, which changed documents and tools' notes only), with an empty
``HOME``: ``ci: 6 passed, 0 failed`` in 132 s, and again from a clone of commit 9108ba7 in 131 s.

Verdicts
--------

120 MHz clone::

    REFERENCE PIN PASS g_lane[5].u_lane.round_best[19]$_DFFE_PP_/CLK, within 2.94 ps of the helper's pick at 3 corners
    MANIFEST PASS 36 files, commit 683a9eee054646a31ed1da773c482e4b8f6090b2
    SIGNOFF PASS psa-120: 32 passed; not applicable: frozen, levels
    Verdict: EQUIVALENT (exit 0) ...                                                    (make equiv-final)
    SDC CHECK PASS func slow setup slack 0.9754 ns, sign-off 0.9766 ns, difference -0.0013 ns, limit 0.0195 ns
    SDC CHECK PASS func fast hold slack 0.0386 ns, sign-off 0.0401 ns, difference -0.0015 ns, limit 0.0030 ns
    INSERTION PASS max=1.958 ns cap=2.700 ns
    LANE SLACK PASS worst=1.042 ns
    SCAN PASS 6 chains
    SCAN ENABLE PASS fast hold worst 0.088 ns over 7787 test enables
    XCHECK PASS
    SPARES PASS 880 spare cells in place, 880 free, 0 used
    ANTENNA STRICT PASS 0 markers, 31 rules
    EM BOUND PASS worst 66.5% of the bound (VDD Metal1)
    SIGNOFF PASS psa-120: 32 passed; not applicable: frozen, levels                     (--release)

140 MHz clone::

    REFERENCE PIN PASS u_ingest.g_coef_beat[6].word[1][1]$_SDFF_PP0_/CLK, within 5.51 ps of the helper's pick at 3 corners
    MANIFEST PASS 36 files, commit 683a9eee054646a31ed1da773c482e4b8f6090b2
    SIGNOFF PASS psa-140: 32 passed; not applicable: frozen, levels
    Verdict: EQUIVALENT (exit 0) ...                                                    (make equiv-final)
    SDC CHECK PASS func slow setup slack 0.2365 ns, sign-off 0.2361 ns, difference +0.0004 ns, limit 0.0047 ns
    SDC CHECK PASS func fast hold slack 0.0532 ns, sign-off 0.0529 ns, difference +0.0003 ns, limit 0.0030 ns
    INSERTION PASS max=1.968 ns cap=2.700 ns
    LANE SLACK PASS worst=0.360 ns
    SCAN PASS 6 chains
    SCAN ENABLE PASS fast hold worst 0.046 ns over 7787 test enables
    XCHECK PASS
    SPARES PASS 880 spare cells in place, 880 free, 0 used
    ANTENNA STRICT PASS 0 markers, 31 rules
    EM BOUND PASS worst 94.7% of the bound (VDD Metal1)
    SIGNOFF PASS psa-140: 32 passed; not applicable: frozen, levels                     (--release)

Every other own check of both clones passed too (the Liberty and model checks, LEF, netlist, pin access,
TopMetal2, scan chains, the lane counts, the floorplan, the path report and the density table). The figures of
the release are those of run r12 (``runs/r12_spares.rst``).

The trial from the 120 MHz clone
--------------------------------

``make trial`` ran in the 120 MHz clone after its release run, on that clone's own base, and came out byte for
byte as run r13 in the working tree (the trial's synthesized netlist and the ECO stage's DEF, netlist and GDS
compared equal)::

    spares used 14, distance from their anchors 942.8 um in all
    cells added, removed, moved or resized 0
    router violations 0
    antenna violations 0
    BASE LAYERS PASS 9 layers identical
    SPARES PASS 880 spare cells in place, 866 free, 14 used
    Verdict: EQUIVALENT (exit 0) ...                          (the ECO netlist against the trial RTL)
    PASS  test=trial_single_event                             (make sim-trial)
    PASS  test=trial_single_event  the released RTL fails the trial case, as expected: BENCH FAIL cycle 2212: ...
    PASS  equiv        6 of 6 items passed
    PASS  frozen       8 of 8 items passed
    SIGNOFF PASS psa-120-single_event: 31 passed; not applicable: rebuilt, levels, faults
    ECO PATHS slow PASS worst slack through the change 5.040 ns
    ECO PATHS fast PASS worst slack through the change 0.216 ns

In that commit the trial bench's build folder had the same make variable name as the trial's layout folder, so
the bench was built into ``build/psa-120-single_event`` instead of ``build/tb/trial``. The runs are the same;
commit b6c4711 gave the bench's folder a name of its own.

Not run from the clones: the trial at 140 MHz, which the trial does not cover.
