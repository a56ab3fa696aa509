Run r29: release 1.7 from fresh clones
======================================

Release 1.7 is commit 42a8c55. Four fresh clones of it, each with an empty build folder, ran the whole hand-off
of one product: ``make signoff PRODUCT=psa7``, ``make signoff`` (120 MHz) and ``make signoff PRODUCT=psa-sp``
side by side on fifteen cores, and ``make signoff GRADE=140`` when the first of those clones had finished, each
sign-off pinned to four cores (``SIGNOFF_JOBS=4`` and ``-j 4``). Each clone then ran ``signoff run ...
--release`` with the locked limits beside it (``psa-sp``'s narrowed outline band among them), ``make trial`` on its
own base (all but the 140 MHz clone), and ``make power-bound``.

.. list-table::
   :header-rows: 1

   * - Step
     - psa-120 clone
     - psa-140 clone
     - psa7 clone
     - psa-sp clone
   * - ``make signoff``
     - 3,712 s, exit 0
     - 3,433 s, exit 0
     - 4,463 s, exit 0
     - 3,604 s, exit 0
   * - ``signoff run ... --release``
     - 1,021 s, ``SIGNOFF PASS psa-120: 32 passed``
     - 936 s, ``SIGNOFF PASS psa-140: 32 passed``
     - 1,135 s, ``SIGNOFF PASS psa7: 32 passed``
     - 1,067 s, ``SIGNOFF PASS psa-sp: 32 passed``
   * - ``make trial``
     - 2,048 s, exit 0, ``SIGNOFF PASS psa-120-single_event: 31 passed``
     - not run (the 120 MHz base serves the grades)
     - 2,398 s, exit 0, ``SIGNOFF PASS psa7-single_event: 31 passed``
     - 2,055 s, exit 0, ``SIGNOFF PASS psa-sp-single_event: 31 passed``
   * - ``make power-bound``
     - 121 s, exit 0, 682.3 pJ per cycle
     - 130 s, exit 0, 685.2 pJ per cycle
     - 130 s, exit 0, 772.4 pJ per cycle
     - 126 s, exit 2, 598.3 pJ per cycle, the macro check fails (-5.19%, as in run r27)

Every ``--release`` run ended ``not applicable: frozen, levels``, and every trial's sign-off ``not applicable:
rebuilt, levels, faults``. The trials' record check passed against the rows that run r26 wrote.

The synthesized netlists, the placed DEFs and the ECO stage's DEF, GDS and netlist of all four products equal
those of release 1.6 (the release clones of run r25) byte for byte, so no base changed and every figure of the
products stays that of its earlier run. The views that ``handoff/`` holds equal the ones each clone built (the
sign-off's ``rebuilt`` check), and each ``handoff/*/manifest.txt`` is now the manifest of its clone's views, at
commit 42a8c55. The ECO stage's DEF, GDS and netlist of the three trials equal those of run r26 in the main tree
(the 120 MHz trial equals its earlier runs as well), and the power-bound figures equal run r27's.

Trials
------

::

    psa-120   BASE LAYERS PASS 9 layers identical
              SPARES PASS 880 spare cells in place, 866 free, 14 used
              Verdict: EQUIVALENT (exit 0), SCAN PASS 6 chains, trial case PASS, released RTL fails it
              SIGNOFF PASS psa-120-single_event: 31 passed; not applicable: rebuilt, levels, faults
              ECO PATHS slow PASS worst slack through the change 4.885 ns
              ECO PATHS fast PASS worst slack through the change 0.231 ns
    psa7      BASE LAYERS PASS 9 layers identical
              SPARES PASS 946 spare cells in place, 932 free, 14 used
              Verdict: EQUIVALENT (exit 0), SCAN PASS 6 chains, trial case PASS, released RTL fails it
              SIGNOFF PASS psa7-single_event: 31 passed; not applicable: rebuilt, levels, faults
              ECO PATHS slow PASS worst slack through the change 5.201 ns
              ECO PATHS fast PASS worst slack through the change 0.241 ns
    psa-sp    BASE LAYERS PASS 9 layers identical
              SPARES PASS 880 spare cells in place, 866 free, 14 used
              Verdict: EQUIVALENT (exit 0), SCAN PASS 6 chains, trial case PASS, released RTL fails it
              READS PASS on workload, stops and two random runs, collision runs and faults as in run r26
              SIGNOFF PASS psa-sp-single_event: 31 passed; not applicable: rebuilt, levels, faults
              ECO PATHS slow PASS worst slack through the change 5.061 ns
              ECO PATHS fast PASS worst slack through the change 0.193 ns

Verdicts of the psa-sp clone
----------------------------

::

    REFERENCE PIN PASS u_reduce.node_sum[1][0][21]$_DFF_P_/CLK, within 5.21 ps of the helper's pick at 3 corners
    SIGNOFF PASS psa-sp: 32 passed; not applicable: frozen, levels                     (make signoff)
    Verdict: EQUIVALENT (exit 0) ...                                                    (make equiv-final)
    SDC CHECK PASS func fast hold slack 0.0577 ns, sign-off 0.0577 ns, difference +0.0001 ns, limit 0.0030 ns
    INSERTION PASS max=2.099 ns cap=2.700 ns
    LANE SLACK PASS worst=1.053 ns
    SCAN PASS 6 chains
    SCAN ENABLE PASS fast hold worst 0.118 ns over 7872 test enables
    XCHECK PASS
    READS PASS test=workload (live counts by half, LANES = 6): 1600 rounds, 16 events, 100 chunks; ...
    LANE PASS
    SPARES PASS 880 spare cells in place, 880 free, 0 used
    ANTENNA STRICT PASS 0 markers, 31 rules
    EM BOUND PASS worst 35.8% of the bound (VSS Metal1), limit 80%
    POWER BREAKDOWN PASS psa-sp: ... 394.7 pJ per cycle
    MACRO POWER PASS psa-sp: 108.11 pJ per cycle in the 14 macros against 106.17 pJ ... (+1.82%, limit 5.0%)
    PASS  goals  4 of 4 items passed: die_area_um2/min and /max at 2,871,295.26 um2 (2,871,245 to 2,871,345)
    SIGNOFF PASS psa-sp: 32 passed; not applicable: frozen, levels                     (--release)

The other clones gave the verdicts of runs r21 and r25 again, with the same figures.

CI
--

A fresh clone of commit d054e57 (the release commit with documents after it) ran ``.ci/run`` with an empty
``HOME``: ``ci: 8 passed, 0 failed`` in 316 s, the lock step through all seven configurations among them.
