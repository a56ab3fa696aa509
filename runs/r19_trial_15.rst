Run r19: the metal-only ECO trial on the release-1.5 base
=========================================================

The trial change of run r13, single-event groups in the packet decoder (``doc/interface.rst``, Trial:
single-event groups), now goes into the 120 MHz grade of release 1.5 (``build/psa-120/7_eco``, the RTL in which a
stopped lane reads nothing). On the release-1.3 base the trial could not pass the six-lane limits any more, since
their energy goal (at most 458 pJ per cycle) lies far below that base's 606 pJ. The new base draws 423 pJ.

What had to change
------------------

The ECO file of run r13 cut two pins by their cell names in the 1.3 netlist, ``u_ingest.chain[374]$_DFF_P_/SCD``
and ``u_packet._0450_/A2``. Both names belong to one synthesis and one stitching of the chains. In the 1.5 netlist
the flop after ``u_packet.state[0]`` in its chain is another one, and ``_0450_`` is some other gate.

The ECO file now finds each cut pin by a query on the base layout, before anything is changed
(``flow/metal_eco.tcl``, whose header gives the format):

* ``pin state0_next scan_next u_packet.state[0]`` is the scan-data input on the net of ``state[0]``, so the
  input of the next flop in its chain.
* ``pin close_term load u_packet.header_flag to u_packet.group_open`` is the input on the group-end flag whose
  logic reaches the D input of the ``group_open`` flop. The RTL reads that flag only in the close term, and its
  other load in the netlist is the flag register's own hold, which reaches nothing else.

A query that finds no pin or more than one stops the stage, and so does a name that is no net of the base or a
register net that no flop drives. The gates themselves were already named by RTL nets and are unchanged.

Pins found
----------

.. list-table::
   :header-rows: 1

   * - Query
     - Release 1.5 (this run)
     - Release 1.2 layout, for comparison
   * - ``state0_next``
     - ``u_ingest.chain[214]$_DFF_P_/SCD`` (chain 1, flop 40)
     - ``u_ingest.chain[374]$_DFF_P_/SCD``
   * - ``close_term``
     - ``u_packet._0454_/A`` (NAND2)
     - ``u_packet._0450_/A2`` (A21OI)

The right-hand column came from the same ECO file run on a layout of release 1.2, which has no spare cells. The
queries found exactly the two pins that run r13 had named by hand on the 1.3 base, and the stage then stopped at
the first gate with ``no free spare sg13g2_buf_1``, as it must.

Layout
------

``make trial`` (``SIGNOFF_JOBS=4``, the stage on 8 threads) took 14 spares again, all in the west clusters::

    state0_copy      buf    spare_west_2_buf_1_0                  230.40   1151.01      65.8
    mode             flop   spare_west_1_sdfrbpq_1_1              421.68   1154.79       9.7
    close_flag_n     nor2   spare_west_6_nor2_1_2                  83.52   1022.49     115.8
    ...
    cut state0_next u_ingest.chain[214]$_DFF_P_/SCD from u_packet.state[0] onto eco_state0
    cut close_term u_packet._0454_/A from u_packet.header_flag onto eco_close_flag
    spares used 14, distance from their anchors 607.6 um in all
    nets rerouted 30
    cells added, removed, moved or resized 0
    router violations 0
    antenna violations 0

The spare flop is flop 1,207 of chain 0. The chains keep their lengths (1,303 and five of 1,304).

Checks
------

``make trial-checks`` now also shifts the six chains of the trial's netlist (``build/psa-120-single_event/8_metal_eco/psa.v``)
with the scan bench of the final layout (``make scan-sim`` on that netlist). The trial's bench runs went into the
trial's own build folder::

    BASE LAYERS PASS 9 layers identical
    SPARES PASS 880 spare cells in place, 866 free, 14 used
    Verdict: EQUIVALENT (exit 0) ...        (the ECO netlist against the trial RTL, scan_en low)
    CHAINS PASS
    SCAN PASS 6 chains                      (402 or 401 bits a chain compared, none wrong or unknown)
    PASS  test=trial_single_event           (make sim-trial)
    PASS  test=trial_single_event  the released RTL fails the trial case, as expected: BENCH FAIL cycle 2212:
          result 3 of part 2: index 4, expected 23; count 427, expected 515;   (make sim-trial-base)
    ECO PATHS slow PASS worst slack through the change 4.885 ns
    ECO PATHS fast PASS worst slack through the change 0.231 ns

We checked that the shift check fails where it should, in scratch folders:

* The same change with the spare flop's ``SCE`` on ``eco_mode_load`` instead of ``scan_en``. The stage's own
  chain trace and the netlist trace both pass, since the chain is whole, but the shift fails:
  ``chain 0: length 1303, 402 bits compared, 58 wrong, 0 unknown`` and ``SCAN FAIL 1 of 6 chains``.
* The trial netlist with the ``SCD`` of ``u_ingest.chain[214]$_DFF_P_`` tied to 0. The trace stops first
  (``chain 1 is open or forks after 39 flops at net u_packet.state[0]``, ``CHAINS FAIL``). The simulation on the
  same netlist with the good chain lengths gives ``chain 1: ... 56 wrong`` and ``SCAN FAIL 1 of 6 chains``.
* Cutting the ``SCD`` onto a spare tie net is refused by the stage itself, since tie nets are dont_touch
  (``ODB-0373``).

The queries were seen to stop the stage on a register net that the flag does not reach (``finds 0 pins``), on a
net with three loads that reach the register (``finds 3 pins``), on a chain link through a hold buffer
(``scan_next`` of ``u_basis_input.entry[0][52]``, ``finds 0 pins``), on a net that no flop drives, and on a pin
named twice.

Sign-off
--------

``signoff run signoff/psa_single_event.toml -j 4`` ran every check. All but the record passed::

    PASS  frozen       8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        4 of 4 items passed      (energy_per_cycle_pj 423.06, at most 458)
    PASS  drc          3 of 3 items passed, 1941 s
    FAIL  record       13 of 15 items passed
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): energy_per_cycle_pj
            fail power_mw: 50.77, recorded as 72.743 (within 1.45)
    SIGNOFF FAIL psa-120-single_event (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The record still held the trial's figures of run r13 on the 1.3 base, and it had no row for the energy goal,
which came later. Nothing of the layout failed. The trial's rows were then written again on this layout
(``signoff run signoff/psa_single_event.toml --only design,bench,size,placement,routing,power,slack,exceptions,
goals,constrained --record``), and run r21 repeats the whole trial from the release commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, release 1.5
     - Trial on it (r19)
     - Trial on release 1.3 (r13)
   * - setup slack, slow
     - +1.064 ns
     - +1.064 ns
     - +0.977 ns
   * - hold slack, fast
     - +0.028 ns
     - +0.028 ns
     - +0.039 ns
   * - workload power
     - 50.77 mW (423.06 pJ a cycle)
     - 50.77 mW (423.06 pJ a cycle)
     - 72.74 mW (606 pJ a cycle)
   * - wire length
     - 2,906,248 um
     - 2,908,602 um
     - 2,872,202 um
   * - static drop
     - 0.051%
     - 0.051%
     - 0.093%
   * - nets rerouted (frozen check)
     - 
     - 33
     - 32

The base figures are those of run r20, on the same layout (identical DEF).

Not run or not closed
---------------------

* The first attempt of this run was ended by the machine's memory limit during the sign-off, with three other
  sign-offs running, and was repeated alone. In that attempt a source edit landed between the base check and the
  ECO stage, and the stage's dependency on the base database redid the base's synthesis (same netlist, no later
  stage redone). ``make trial`` now tells the ECO stage not to remake the base once its first line has brought it
  up to date.
* As in run r13, the trial is qualified at 120 MHz only, and the decoder's unit bench was not run on the trial
  decoder.
