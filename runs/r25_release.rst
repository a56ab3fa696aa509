Run r25: release 1.6 from fresh clones
======================================

Release 1.6 is commit 77eaf92. Four fresh clones of it, each with an empty build folder, ran the whole hand-off
of one product: ``make signoff PRODUCT=psa-sp``, ``make signoff`` (120 MHz) and ``make signoff PRODUCT=psa7``
side by side on fifteen cores, and ``make signoff GRADE=140`` when their layouts were done, each sign-off pinned
to four cores (``SIGNOFF_JOBS=4`` and ``-j 4``). Each ran synthesis through the ECO stage, the views, the
sign-off, the equivalence of the final netlist, the checks of the views and the project's own checks (the read
counts by half and the collision runs in ``psa-sp``). Each clone then ran ``signoff run ... --release`` for its
product, with the locked limits beside the clone, and the 120 MHz clone ran ``make trial`` on its own base.

.. list-table::
   :header-rows: 1

   * - Step
     - psa-sp clone
     - 120 MHz clone
     - 140 MHz clone
     - psa7 clone
   * - ``make signoff``
     - 3,217 s, exit 0
     - 3,495 s, exit 0
     - 3,478 s, exit 0
     - 3,863 s, exit 0
   * - ``signoff run ... --release``
     - 983 s, ``SIGNOFF PASS psa-sp: 32 passed; not applicable: frozen, levels``
     - 1,040 s, ``SIGNOFF PASS psa-120: 32 passed; not applicable: frozen, levels``
     - 976 s, ``SIGNOFF PASS psa-140: 32 passed; not applicable: frozen, levels``
     - 1,104 s, ``SIGNOFF PASS psa7: 32 passed; not applicable: frozen, levels``

The synthesized netlists and the ECO stage's DEF, GDS and netlist of ``psa-120``, ``psa-140`` and ``psa7`` equal
those of release 1.5 (the release clones of run r21) byte for byte, and those of ``psa-sp`` equal the layout of
run r24. The views that ``handoff/`` holds equal the ones each clone built (the sign-off's ``rebuilt`` check), and
each ``handoff/*/manifest.txt`` is now the manifest of its clone's views, at commit 77eaf92.

The 120 MHz clone then ran ``make trial`` (2,253 s, exit 0): the trial change of ``eco/single_event`` went into
its base on spare cells in metal alone (``BASE LAYERS PASS 9 layers identical``, ``SPARES PASS 880 spare cells in
place, 866 free, 14 used``, the trial netlist EQUIVALENT to the trial RTL, ``SCAN PASS 6 chains``), and its own
sign-off gave ``SIGNOFF PASS psa-120-single_event: 31 passed; not applicable: rebuilt, levels, faults``.

Verdicts of the psa-sp clone
----------------------------

::

    REFERENCE PIN PASS u_reduce.node_sum[1][0][21]$_DFF_P_/CLK, within 5.21 ps of the helper's pick at 3 corners (slow, typ, fast)
    SIGNOFF PASS psa-sp: 32 passed; not applicable: frozen, levels
    Verdict: EQUIVALENT (exit 0) ...                                                    (make equiv-final)
    SDC CHECK PASS func fast hold slack 0.0577 ns, sign-off 0.0577 ns, difference +0.0001 ns, limit 0.0030 ns
    SDC CHECK PASS shift slow setup slack 20.3833 ns, sign-off 20.3861 ns, difference -0.0028 ns, limit 0.4077 ns
    INSERTION PASS max=2.099 ns cap=2.700 ns
    LANE SLACK PASS worst=1.053 ns
    SCAN PASS 6 chains
    SCAN ENABLE PASS fast hold worst 0.118 ns over 7872 test enables
    XCHECK PASS
    READS PASS test=workload (live counts by half, LANES = 6): 1600 rounds, 16 events, 100 chunks; ...
    READS PASS test=stops,init_reset=1 (live counts by half, LANES = 6): 192 rounds, 12 events, 16 chunks; ...
    READS PASS test=random,seed=1,init_reset=1 (live counts by half, LANES = 6): 232 rounds, 40 events, ...
    LANE PASS
    SPARES PASS 880 spare cells in place, 880 free, 0 used
    ANTENNA STRICT PASS 0 markers, 31 rules
    EM BOUND PASS worst 35.8% of the bound (VSS Metal1), limit 80%
    POWER BREAKDOWN PASS psa-sp: ... 394.7 pJ per cycle
    MACRO POWER PASS psa-sp: 108.11 pJ per cycle in the 14 macros against 106.17 pJ ... (+1.82%, limit 5.0%);
      7 of 7 memories and 14 of 14 macros within 5.0%
    SIGNOFF PASS psa-sp: 32 passed; not applicable: frozen, levels                     (--release)

The collision runs passed in the same clone: the twelve runs in Verilator and in four states and 96 runs from
eight random start states, every memory armed; the control without arming fired; every planted collision fault
and the unknown-enable fault fired. The 120 MHz, 140 MHz and ``psa7`` clones gave the verdicts of run r21 again,
with the same figures (``runs/r21_release.rst``).

CI
--

A fresh clone of commit b579b7e (the release commit with documents after it) ran ``.ci/run`` with an empty
``HOME``: ``ci: 7 passed, 0 failed`` in 351 s.
