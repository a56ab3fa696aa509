Run r21: release 1.5 from fresh clones
======================================

Release 1.5 is commit b56d7d6. Three fresh clones of it, each with an empty build folder, ran the whole hand-off
of one product side by side on fifteen cores, each sign-off pinned to four cores (``SIGNOFF_JOBS=4`` and
``-j 4``): ``make signoff`` (120 MHz), ``make signoff GRADE=140`` and ``make signoff PRODUCT=psa7``, from synthesis
through the ECO stage, the views, the sign-off, the equivalence of the final netlist, the checks of the views and
the project's own checks (the read counts, the lane bench and the power reports among them). Each clone then ran
``signoff run ... --release`` for its product, with the locked limits beside the clone, and the 120 MHz clone ran
``make trial`` on its own base.

.. list-table::
   :header-rows: 1

   * - Step
     - 120 MHz clone
     - 140 MHz clone
     - psa7 clone
   * - ``make signoff``
     - 3,182 s, exit 0
     - 3,438 s, exit 0
     - 3,711 s, exit 0
   * - ``signoff run ... --release``
     - 904 s, ``SIGNOFF PASS psa-120: 32 passed; not applicable: frozen, levels``
     - 959 s, ``SIGNOFF PASS psa-140: 32 passed; not applicable: frozen, levels``
     - 956 s, ``SIGNOFF PASS psa7: 32 passed; not applicable: frozen, levels``

The synthesized netlists and the ECO stage's GDS of all three equal those of run r20 byte for byte, so the figures
of runs r18 and r20 stand for this release. The views that ``handoff/`` holds equal the ones each clone built (the
sign-off's ``rebuilt`` check), and each ``handoff/*/manifest.txt`` is now the manifest of its clone's views, at
commit b56d7d6.

Verdicts
--------

120 MHz clone::

    REFERENCE PIN PASS g_lane[4].u_lane.count[3]$_DFF_P_/CLK, within 3.20 ps of the helper's pick at 3 corners (slow, typ, fast)
    SIGNOFF PASS psa-120: 32 passed; not applicable: frozen, levels
    Verdict: EQUIVALENT (exit 0) ...                                                    (make equiv-final)
    SDC CHECK PASS func fast hold slack 0.0276 ns, sign-off 0.0276 ns, difference -0.0000 ns, limit 0.0030 ns
    SDC CHECK PASS shift slow setup slack 20.5795 ns, sign-off 20.5902 ns, difference -0.0107 ns, limit 0.4118 ns
    INSERTION PASS max=2.070 ns cap=2.700 ns
    LANE SLACK PASS worst=1.074 ns
    SCAN PASS 6 chains
    SCAN ENABLE PASS fast hold worst 0.092 ns over 7865 test enables
    XCHECK PASS
    READS PASS workload (live counts, LANES = 6): 1600 rounds, 16 events; reads trace 51177, banks 169683; ...
    LANE PASS
    SPARES PASS 880 spare cells in place, 880 free, 0 used
    PATH REPORT func PASS
    PATH REPORT shift PASS
    ANTENNA STRICT PASS 0 markers, 31 rules
    EM BOUND PASS worst 51.0% of the bound (VDD Metal1), limit 80%
    POWER BREAKDOWN PASS psa-120: ... 423.1 pJ per cycle
    MACRO POWER PASS psa-120: 7 of 7 memories within 5.0% of the model's counts times the Liberty energies
    SIGNOFF PASS psa-120: 32 passed; not applicable: frozen, levels                     (--release)

140 MHz clone::

    REFERENCE PIN PASS u_reduce.node_sum[0][1][22]$_DFF_P_/CLK, within 5.61 ps of the helper's pick at 2 corners (slow, fast)
    SIGNOFF PASS psa-140: 32 passed; not applicable: frozen, levels
    Verdict: EQUIVALENT (exit 0) ...                                                    (make equiv-final)
    SDC CHECK PASS func slow setup slack 0.3031 ns, sign-off 0.3038 ns, difference -0.0006 ns, limit 0.0061 ns
    SDC CHECK PASS func fast hold slack 0.0566 ns, sign-off 0.0538 ns, difference +0.0028 ns, limit 0.0030 ns
    INSERTION PASS max=2.146 ns cap=2.700 ns
    LANE SLACK PASS worst=0.598 ns
    SCAN PASS 6 chains
    XCHECK PASS
    LANE PASS
    SPARES PASS 880 spare cells in place, 880 free, 0 used
    PATH REPORT func PASS
    PATH REPORT shift PASS
    EM BOUND PASS worst 40.3% of the bound (VSS Metal1), limit 80%
    MACRO POWER PASS psa-140: 7 of 7 memories within 5.0% of the model's counts times the Liberty energies
    SIGNOFF PASS psa-140: 32 passed; not applicable: frozen, levels                     (--release)

psa7 clone::

    REFERENCE PIN PASS u_ingest.scaled_high[25]$_DFF_P_/CLK, within 4.97 ps of the helper's pick at 3 corners (slow, typ, fast)
    SIGNOFF PASS psa7: 32 passed; not applicable: frozen, levels
    Verdict: EQUIVALENT (exit 0) ...                                                    (make equiv-final)
    SDC CHECK PASS func fast hold slack 0.0333 ns, sign-off 0.0345 ns, difference -0.0012 ns, limit 0.0030 ns
    INSERTION PASS max=2.130 ns cap=2.700 ns
    LANE SLACK PASS worst=0.611 ns
    SCAN PASS 6 chains
    XCHECK PASS
    READS PASS workload_l7 (live counts, LANES = 7): 1408 rounds, 16 events; reads trace 46432, banks 172867; ...
    SPARES PASS 946 spare cells in place, 946 free, 0 used
    EM BOUND PASS worst 38.0% of the bound (VSS Metal1), limit 80%
    MACRO POWER PASS psa7: 8 of 8 memories within 5.0% of the model's counts times the Liberty energies
    SIGNOFF PASS psa7: 32 passed; not applicable: frozen, levels                        (--release)

The ECO trial in the 120 MHz clone::

    cut state0_next u_ingest.chain[214]$_DFF_P_/SCD from u_packet.state[0] onto eco_state0
    cut close_term u_packet._0454_/A from u_packet.header_flag onto eco_close_flag
    spares used 14, distance from their anchors 607.6 um in all
    BASE LAYERS PASS 9 layers identical
    SPARES PASS 880 spare cells in place, 866 free, 14 used
    Verdict: EQUIVALENT (exit 0) ...                                       (the ECO netlist against the trial RTL)
    CHAINS PASS
    SCAN PASS 6 chains
    PASS  test=trial_single_event                                          (make sim-trial)
    PASS  test=trial_single_event  the released RTL fails the trial case, as expected ...
    SIGNOFF PASS psa-120-single_event: 31 passed; not applicable: rebuilt, levels, faults
    ECO PATHS slow PASS worst slack through the change 4.885 ns
    ECO PATHS fast PASS worst slack through the change 0.231 ns

``make trial`` took 2,120 s, after the 120 MHz clone's ``--release`` and beside the other two. The queries found
the same pins as in run r19.

First attempt, commit cb73305
-----------------------------

The first three clones took commit cb73305. Their layouts equal those of run r20, and every sign-off passed::

    SIGNOFF PASS psa-120: 32 passed; not applicable: frozen, levels          (make signoff, then --release, 889 s)
    SIGNOFF PASS psa-140: 32 passed; not applicable: frozen, levels          (make signoff, then --release, 858 s)
    SIGNOFF PASS psa7: 32 passed; not applicable: frozen, levels             (make signoff, then --release, 1,050 s)

``make signoff`` still failed in all three (exit 2 after 1,984, 1,996 and 2,504 s), on the project's own checks
after the sign-off:

* 120 MHz and ``psa7``: ``make path-report`` in shift mode, ``worst setup slack differs from the sign-off's by
  -8.2 ps`` and ``+8.3 ps`` (limit 5 ps). The worst shift path runs from an input port, whose budget counts from
  the register nearest the mean clock arrival. The report's timer took another register than the sign-off's
  (``u_ingest.g_coef_beat[8].word[2][8]`` against ``u_sequencer.table_init`` at 120 MHz), both within a
  fraction of a picosecond of the mean but 8 ps apart in early and late arrival. The report now takes the
  sign-off's register from its effective SDC and names its own pick beside it; on the same layout it then reads
  -0.7 ps.
* 140 MHz: the views' SDC check, ``func fast hold slack 0.0581 ns, sign-off 0.0538 ns, difference +0.0044 ns,
  limit 0.0030 ns`` (shift the same). The hand-off SDCs' reference pin lay 6.3 ps from the helper's pick at fast,
  over the former 6 ps limit of ``scripts/reference_pin.py``, which had been raised to 7 ps. The limit is 6 ps
  again, and where no flop meets it at all three corners the pin is taken at slow and fast, the corners the check
  holds (``u_reduce.node_sum[0][1][22]``, 5.61 ps; 12.9 ps at typical). With it the check read 2.8 ps on the same
  layout.

Make stops at the first failing check, so the checks after them did not run in these clones. The fixes are
commits 5ba5bfd and b56d7d6.
