Run r17: release 1.4, the seven-lane derivative beside both grades, from fresh clones
====================================================================================

Release 1.4 is commit 5ba95df. Three fresh clones of it, each with an empty build folder, ran the whole hand-off
of one product side by side on fifteen cores, each sign-off run pinned to five cores (``SIGNOFF_JOBS=5`` and
``-j 5``): ``make signoff`` (120 MHz), ``make signoff GRADE=140`` and ``make signoff PRODUCT=psa7``, from
synthesis through the ECO stage, the views, the sign-off, the equivalence of the final netlist, the checks of the
views and the project's own checks. Each clone then ran ``signoff run ... --release`` for its product, with the
locked limits beside the clone. ``make trial`` was not run in this release; the trial's base, the 120 MHz layout,
is the one of release 1.3.

.. list-table::
   :header-rows: 1

   * - Step
     - 120 MHz clone
     - 140 MHz clone
     - psa7 clone
   * - ``make signoff``
     - 2,999 s, exit 0
     - 3,033 s, exit 0
     - 3,575 s, exit 0
   * - ``signoff run ... --release``
     - 865 s, ``SIGNOFF PASS psa-120: 32 passed; not applicable: frozen, levels``
     - 755 s, ``SIGNOFF PASS psa-140: 32 passed; not applicable: frozen, levels``
     - 849 s, ``SIGNOFF PASS psa7: 32 passed; not applicable: frozen, levels``

The six-lane grades came out byte for byte those of release 1.3 (run r14): the synthesized netlists, the placed
DEFs and the ECO stage's DEFs and GDS compare equal, so their figures and views are unchanged. The ``psa7`` clone's
netlist, placed DEF and final DEF and GDS equal those of run d2 in the working tree. The views that ``handoff/``
holds equal the ones each clone built (the sign-off's ``rebuilt`` check), and each ``handoff/*/manifest.txt`` is
now the manifest of its clone's views, at commit 5ba95df.

Verdicts
--------

120 MHz clone::

    REFERENCE PIN PASS g_lane[5].u_lane.round_best[19]$_DFFE_PP_/CLK, within 2.94 ps of the helper's pick at 3 corners
    MANIFEST PASS 36 files, commit 5ba95dfdf5d2bbf927adac3b5222eb3051d8535c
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
    MANIFEST PASS 36 files, commit 5ba95dfdf5d2bbf927adac3b5222eb3051d8535c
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

psa7 clone::

    REFERENCE PIN PASS g_lane[2].u_lane.partial_cross[1][15]$_DFF_P_/CLK, within 5.40 ps of the helper's pick at 3 corners
    MANIFEST PASS 36 files, commit 5ba95dfdf5d2bbf927adac3b5222eb3051d8535c
    SIGNOFF PASS psa7: 32 passed; not applicable: frozen, levels
    Verdict: EQUIVALENT (exit 0) ...                                                    (make equiv-final)
    SDC CHECK PASS func slow setup slack 0.7847 ns, sign-off 0.7843 ns, difference +0.0003 ns, limit 0.0157 ns
    SDC CHECK PASS func fast hold slack 0.0642 ns, sign-off 0.0641 ns, difference +0.0001 ns, limit 0.0030 ns
    INSERTION PASS max=2.050 ns cap=2.700 ns
    LANE SLACK PASS worst=0.875 ns
    SCAN PASS 6 chains
    SCAN ENABLE PASS fast hold worst 0.121 ns over 8281 test enables
    XCHECK PASS
    SPARES PASS 946 spare cells in place, 946 free, 0 used
    ANTENNA STRICT PASS 0 markers, 31 rules
    EM BOUND PASS worst 38.6% of the bound (VSS Metal1), limit 80%
    SIGNOFF PASS psa7: 32 passed; not applicable: frozen, levels                         (--release)

The views' SDC-check logs of all three clones (four each) hold no ``STA-0106`` warning (finding R13-1); ``psa7``'s
give ``unannotated drivers 930: 0 with loads, 285 without loads, 645 without a net`` (43 spare clusters). The 140 MHz grade's
current bound stays at 94.7%, as released in 1.3 (finding R13-2, run r16).

Not run: ``make trial`` (the ECO stage's qualification, run r14 on the same 120 MHz layout), the metal-only ECO
stage on ``psa7``, and ``psa7`` at any clock other than 120 MHz.

CI from a fourth fresh clone, of commit 8d4a406 (which changed documents, run records and the views' manifests
only), with an empty ``HOME``: ``ci: 6 passed, 0 failed`` in 157 s.
