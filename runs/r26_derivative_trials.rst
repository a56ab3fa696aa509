Run r26: metal-only ECO trials on psa7 and psa-sp
=================================================

The metal-only ECO stage had been qualified on the 120 MHz grade alone (runs r13 and r19). This run puts the same
trial change, single-event groups in the packet decoder (``doc/interface.rst``, Trial: single-event groups), into
the release-1.6 base of each derivative with ``make trial PRODUCT=psa7`` and ``make trial PRODUCT=psa-sp``, on
its own spare cells and in metal alone. The bases are ``build/psa7/7_eco`` and ``build/psa-sp/7_eco`` of the main
tree, whose DEF and GDS equal those of the release clones of run r25. The ECO stage ran on 8 threads and each
sign-off on 4, the two trials side by side.

Each trial has its own sign-off configuration (``signoff/psa7_single_event.toml``,
``signoff/psa-sp_single_event.toml``). It includes the product's locked limits, holds base layers, pins, pin order,
outline and every layer above Metal5 with ``[frozen]`` against the product's final DEF, and adds the trial case to
the twelve runs of the product's bench. At seven lanes that case is ``tests/cases/trial_single_event_l7``, the
six-lane case with its grids scaled to 28 and 35 points, written by the same ``python3 model/gen_cases.py
--trial`` (the six-lane folder comes out unchanged). At ``psa-sp`` the trial checks also run ``reads-sp`` and the
collision runs on a copy of the trial RTL.

First attempt: fanout
---------------------

With the grade's change file both layouts came out of the ECO stage clean (14 spares, no router or antenna
violation), and every own check passed: base layers identical, spares in place, the ECO netlist EQUIVALENT to the
trial RTL, all six chains shifting, the trial case passing on the trial RTL and failing on the released one, and at
``psa-sp`` the memory counts by half and the collision runs. Both sign-offs then failed on one item, in every mode
and corner::

    FAIL  electrical   13 of 19 items passed
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_packet.state[1]$_SDFFE_PP0P_/Q 9 (at most 8)

The grade's change feeds new gates from ``state[0]`` and ``state[1]``. In the 120 MHz netlist ``state[0]`` drives 8
loads and ``state[1]`` 7, so the change moves the scan-chain load of ``state[0]`` behind a spare buffer that also
feeds its new gate, and adds the eighth load to ``state[1]``. The derivatives were synthesized with other lane or memory counts, and their decoders map differently:

============ ============ ============
net          psa7 loads   psa-sp loads
============ ============ ============
state[0]     4            6
state[1]     8            8
============ ============ ============

``eco/single_event/change_derivatives.eco`` is the same change with the buffer moved to ``state[1]``: its
scan-chain load goes behind a spare buffer that also feeds the new NOR, and ``state[0]`` feeds the new NAND directly
(5 and 7 loads). ``make trial`` takes it for both derivatives and keeps ``change.eco`` for the grade. The sign-off
of the first attempt was stopped after the electrical check had failed. Nothing else in either layout changed.

Layout
------

The second attempt used 14 spares in each derivative, all in west clusters next to the decoder::

    psa7:   state1_copy buf spare_west_6_buf_1_0 (59.6 um from its anchor), mode flop spare_west_3_sdfrbpq_1_1,
            close_flag_n nor2 spare_west_4_nor2_1_2 (148.0 um)
            cut state1_next u_packet.state[2]$_SDFFE_PP0P_/SCD from u_packet.state[1] onto eco_state1
            cut close_term u_packet._0463_/A from u_packet.header_flag onto eco_close_flag
            spares used 14, distance from their anchors 801.5 um in all
    psa-sp: state1_copy buf spare_west_16_buf_1_0 (89.0 um), mode flop spare_west_19_sdfrbpq_1_1,
            close_flag_n nor2 spare_west_19_nor2_1_1 (178.0 um)
            cut state1_next u_ingest.pending_slot[1]$_DFFE_PP_/SCD from u_packet.state[1] onto eco_state1
            cut close_term u_packet._0450_/B1 from u_packet.header_flag onto eco_close_flag
            spares used 14, distance from their anchors 1033.8 um in all

Both stages rerouted 29 nets with no router or antenna violation, and added, removed, moved or resized no cell.

Checks
------

``make trial`` ran the trial checks, the sign-off with ``--record`` (the trials had no rows in ``runs/signoff.csv``)
and the paths through the change::

    BASE LAYERS PASS 9 layers identical                               (both)
    SPARES PASS 946 spare cells in place, 932 free, 14 used            (psa7)
    SPARES PASS 880 spare cells in place, 866 free, 14 used            (psa-sp)
    Verdict: EQUIVALENT (exit 0)                                       (both, scan_en low)
    CHAINS PASS / SCAN PASS 6 chains                                   (both)
    PASS  test=trial_single_event,lanes=7,case=trial_single_event_l7   (psa7, the trial RTL)
    PASS  ... the released RTL fails the trial case, as expected: BENCH FAIL cycle 2452: result 3 of part 2:
          index 4, expected 27; count 499, expected 581;                (psa7)
    PASS  ... BENCH FAIL cycle 2212: result 3 of part 2: index 4, expected 23; ...   (psa-sp)
    READS PASS test=workload / stops / random (two seeds) (live counts by half)      (psa-sp, trial RTL)
    collision: 12 runs in Verilator, 12 in four states and 96 from random starts armed and silent; the control
          fires in 48 of 96 starts and the three planted faults are caught     (psa-sp, trial RTL)
    SIGNOFF PASS psa7-single_event: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS psa-sp-single_event: 30 passed; not applicable: rebuilt, levels, faults, record

The paths through the change, on the trials' own parasitics (``scripts/eco_paths.tcl``, which now lists each net
of the change with its routed length and the worst path through it):

.. list-table::
   :header-rows: 1

   * - Figure
     - psa-120 (run r19, ``change.eco``)
     - psa7
     - psa-sp
   * - spares, distance from anchors in all
     - 14, 607.6 um
     - 14, 801.5 um
     - 14, 1,033.8 um
   * - longest net of the change
     - spare flop output, 484.5 um
     - spare flop output, 448.3 um
     - spare flop output, 261.1 um
   * - its worst setup path at slow
     - +4.933 ns
     - +5.406 ns
     - +5.406 ns
   * - worst setup through the change, slow
     - +4.885 ns
     - +5.201 ns
     - +5.061 ns
   * - worst hold through the change, fast
     - +0.231 ns
     - +0.241 ns (``eco_mode_next``)
     - +0.193 ns (the spare flop's output)
   * - routed wire, base / trial
     - 2,906,248 / 2,908,602 um
     - 3,341,024 / 3,343,459 um
     - 3,129,427 / 3,131,673 um
   * - block setup / hold, trial
     - +1.064 / +0.028 ns, as the base
     - +0.516 / +0.035 ns, as the base
     - +0.924 / +0.058 ns, as the base

The distance to the spares cost nothing that the checks can see here. The decoder sits in the west region of every
product, where the spare clusters are densest, and the farthest spare that the change took lies 178 um from its
anchor. The derivatives spread their spares over more of the west region, so the total distance is larger, but
their longest wire is shorter than the grade's. No path through the change comes within 5 ns of the period or
0.19 ns of a hold miss. A fix in the logic that lies 334 to 400 um from a cluster (``doc/plan.rst``, Spare cells)
would cost more wire, and was not tried.

Not run
-------

* The packet decoder's unit bench was not run on the trial decoder, as in run r19.
* The trial was not run on the 140 MHz grade, whose base is that of the 120 MHz grade with another SDC and
  repair.
* A change away from the decoder, near the farthest logic from the spares, was not tried on any product.
