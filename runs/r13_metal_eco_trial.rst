Run r13: the metal-only ECO stage qualified on a trial change
=============================================================

The metal-only ECO stage (``flow/metal_eco.tcl``, ``make metal-eco``) puts a logic change into a released layout
on its spare cells, in Metal1 to Metal5 and their vias alone. We qualified it on a trial change of the packet
decoder, single-event groups (``doc/interface.rst``, Trial: single-event groups), on the 120 MHz base of run r12.
``make trial`` runs the whole qualification. The trial is not a release, and the base RTL, netlist and layouts
stay those of release 1.3.

The change
----------

A grid-size packet's bit 16 sets or clears a new mode register, and while it is set every event closes its
group. In the RTL (``eco/single_event/psa_packet.sv``) that is one register, loaded with the same enable as the
grid size, and one more term in the close condition. The ECO file (``eco/single_event/change.eco``) writes it as
14 gates and two cuts:

* the load enable, state DECODE with the grid-size type alone and no open group, from the state and type flops
  (two NOR2, two NAND2, a NOR2, an inverter and a NOR2),
* the mode register on a spare flop, with a MUX2 hold, an inverter and a NOR2 for the decoder's synchronous reset,
* the close flag, the group-end flag or the mode (NOR2 and inverter), cut into the close term in place of the
  group-end flag (``u_packet._0450_/A2``),
* a spare buffer on ``u_packet.state[0]``, which carries the next chain flop's ``SCD`` (a second cut) and feeds
  the change. The first trial joined ``state[0]`` directly and the sign-off failed it on fanout: 9 pins, one over
  the kit's limit of 8.

The spare flop keeps its place in scan chain 2, so the new register is scan-tested like the others.

Layout
------

The stage took the nearest free spare of each kind to the pins that each gate joins, all in three west clusters
near the decoder::

    gate             kind   spare                                      x         y  distance
    state0_copy      buf    spare_west_1_buf_1_0                  312.48   1158.57      95.3
    state_low        nor2   spare_west_1_nor2_1_2                 304.80   1158.57      93.5
    grid_n           nand2  spare_west_1_nand2_1_1                291.84   1151.01     112.7
    mode_load        nor2   spare_west_0_nor2_1_2                 520.80   1162.35      95.6
    mode_hold        mux2   spare_west_1_mux2_1_0                 328.32   1154.79     105.3
    mode_next        nor2   spare_west_6_nor2_1_2                 258.72    973.35     120.8
    mode             flop   spare_west_6_sdfrbpq_1_1              258.00    965.79       7.6
    close_flag_n     nor2   spare_west_0_nor2_1_0                 516.96   1162.35     143.6
    ...
    spares used 14, distance from their anchors 942.8 um in all
    nets rerouted 30
    cells added, removed, moved or resized 0
    router violations 0
    antenna violations 0

The stage removed the wires of the 30 nets whose pins changed (the 13 new nets, the spares' tie nets, the
decoder nets that gained a load, the cut nets and the flop's chain net) and routed them again incrementally in
about three seconds. It stops if any cell was added, removed, moved or resized, and none was.

Checks
------

``make trial-checks`` and the trial's sign-off (``signoff/psa_single_event.toml``)::

    BASE LAYERS PASS 9 layers identical                    (Activ, GatPoly, Cont, pSD, DigiBnd, SRAM, NWell,
                                                             TEXT, prBoundary; every layer below Metal1)
    SPARES PASS 880 spare cells in place, 866 free, 14 used
    Verdict: EQUIVALENT (exit 0) ...                       (the ECO netlist against the trial RTL resynthesized)
    PASS  test=trial_single_event                          (make sim-trial)
    PASS  test=trial_single_event  the released RTL fails the trial case, as expected: BENCH FAIL cycle 2212:
          result 3 of part 2: index 4, expected 23; ...    (make sim-trial-base)
    PASS  frozen       8 of 8 items passed
            cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=32

The frozen check holds the base layers (the same cells in the same places, fill too), the pins, their order,
the outline and the layers above Metal5 to the base layout. Its ``layers`` key names the layers that must not
change, so it lists TopVia1, TopMetal1, TopVia2 and TopMetal2, and Metal1 to Metal5 with Via1 to Via4 are the
layers left free; listed the other way round, the check failed on the ECO's own wires. The router moved the
wires of two nets beside the 30 it routed, which the check counts among the 32.

The trial's sign-off ran every check of the command, with the trial RTL as the design (its bench runs, coverage
and mutants, with the trial case as an extra bench), the resynthesized trial netlist as ``files.synth`` and the
ECO layout, and passed with the locked limits::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  frozen       8 of 8 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed, 1800 s
    SIGNOFF PASS psa-120-single_event: 31 passed; not applicable: rebuilt, levels, faults

Its figures are the base's within a few picoseconds: setup +0.977 ns, hold +0.039 ns (+0.040 ns on the base),
power 72.74 mW, drop 0.093%, wire length 2,872,202 um (2,869,840 um on the base). The first full run of the
stage's first result failed on fanout (above) and on the frozen check's ``layers``, which that run had listed the
other way round. The run above is ``make trial`` with the ECO file and configuration of commit 683a9ee, which
run r14 repeated from a fresh clone.

Timing through the change
-------------------------

``make eco-paths`` times every new net and the output nets of the used spares on the sign-off's parasitics::

    Endpoint                                                   Required  Actual   Slack
    spare_west_6_sdfrbpq_1_1/D (the mode register)              9.43    4.39    5.04 (MET)    slow, setup
    u_packet.group_close_events[1]$_DFFE_PP_/D                  9.47    3.91    5.56 (MET)
    u_ingest.g_coef_beat[0].word[1][10]$_SDFF_PP0_/SCD           0.72    0.94    0.22 (MET)    fast, hold
    u_ingest.chain[374]$_DFF_P_/SCD                               0.76    1.01    0.25 (MET)
    spare_west_6_sdfrbpq_1_1/D                                    0.70    0.97    0.27 (MET)
    ECO PATHS slow PASS worst slack through the change 5.040 ns
    ECO PATHS fast PASS worst slack through the change 0.216 ns

The slowest path through the change is the mode register's load, with over 5 ns of setup to spare. The closest
hold is the used spare flop's scan output into the next chain flop.

Not checked
-----------

The trial was signed off at 120 MHz only. The unit bench of the packet decoder (``tb/psa_packet_tb.sv``) sends
grid-size packets with random headers, so it sets bit 16 at random, and it was not run on the trial decoder.
