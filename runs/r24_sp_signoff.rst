Run r24: sign-off of psa-sp
===========================

``make signoff PRODUCT=psa-sp`` ran twice in the main tree on the layout of try E of run r23, with the sign-off
pinned to four cores. The layout is the same in the tries' build folder and in ``build/psa-sp`` (DEF of the ECO
stage compared), and the netlists and layouts of ``psa-120``, ``psa-140`` and ``psa7`` built in the same tree
equal those of release 1.5 byte for byte (synthesis netlist, placement DEF, final DEF, GDS and netlist, compared
with the release clones of run r21 after each change of the shared flow scripts).

First run (commit f34ff8d)
--------------------------

::

    SIGNOFF FAIL psa-sp (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

The record failed only because ``runs/signoff.csv`` had no row for ``psa-sp`` yet, and ``rebuilt`` had nothing to
compare. The project's own checks, run after it, failed on one: the views' SDC check found the hand-off SDC's
worst hold at the fast corner 6.5 ps below the sign-off's (0.0500 against 0.0564 ns, 3 ps allowed), in both
modes. That path runs from ``scan_in[4]`` to the scan input of ``u_event_input.pin_data[63]``, and the repair had
left it exactly at its 0.05 ns margin. The port budgets count from a flop near the mean clock arrival: the
sign-off's helper picks one in each session (``u_basis_input.entry[2][12]`` at the fast corner here), the hand-off
SDCs name one flop for all corners, and among the flops with the same mean arrival the early arrival spreads over
about 7 ps in this layout, so no choice of flop closes the gap for a path at the margin. The ECO stage now takes
the input ports' hold budget 0.05 ns early in its repairs in ``psa-sp`` (commit 4e1c0ee), so that no port path
decides the worst hold.

Second run (commit 4e1c0ee)
---------------------------

::

    SIGNOFF FAIL psa-sp (not signed off): 31 passed; failed: rebuilt; not applicable: frozen, levels

``rebuilt`` failed because the committed views were those of the first run's layout. ``make handoff
PRODUCT=psa-sp`` then copied the new views, and the record rows were renewed with ``signoff run
signoff/psa-sp.toml --only design,bench,size,placement,routing,power,slack,exceptions,goals,constrained
--record`` (commit 77eaf92, the release commit). The project's own checks passed: on this layout in a build
folder of its own (``checks``, ``xcheck``, ``sim-lanes``, ``reads-sp``, ``collision``, ``sim-lane``,
``check-floorplan``, ``check-spares``, ``path-report``, ``antenna-strict``, ``density-report``), and in
``build/psa-sp`` with this run's sign-off (``equiv-final``, ``views-check``, ``em-bound``, ``power-report``)::

    SDC CHECK PASS func fast hold slack 0.0577 ns, sign-off 0.0577 ns, difference +0.0001 ns, limit 0.0030 ns
    SDC CHECK PASS shift fast hold slack 0.0578 ns, sign-off 0.0577 ns, difference +0.0001 ns, limit 0.0030 ns
    EM BOUND PASS worst 35.8% of the bound (VSS Metal1), limit 80%
    MACRO POWER PASS psa-sp: 108.11 pJ per cycle in the 14 macros against 106.17 pJ from the model's counts
      times the Liberty energies (+1.82%, limit 5.0%); 7 of 7 memories and 14 of 14 macros within 5.0%

Worst paths of the sign-off (``timing/func/*/setup.rpt`` and ``hold.rpt``), second run::

    slow, setup: u_ingest.sample_index[0]$_SDFFE_PP0P_ -> u_ingest.product[1][28]$_DFF_P_      0.9237 slack (MET)
    fast, hold:  u_loader.bank_write_data[6]$_DFF_P_ -> g_lane[0].u_lane.square[0][16]$_DFF_P_ 0.0577 slack (MET)

The worst setup path is ingest's multiplier. The flow's own report of the finishing stage gives the memory
reads a slack of +1.635 ns (lane 3).

Figures
-------

.. list-table:: psa-sp beside the 120 MHz grade of release 1.5 (runs r20 and r21)
   :header-rows: 1

   * - Figure
     - psa-120
     - psa-sp
   * - die (um2)
     - 3,542,956
     - 2,871,295 (2,069.76 x 1,387.26 um), 19.0% smaller
   * - setup, func / shift, slow (ns)
     - +1.064 / +20.59
     - +0.924 / +20.39
   * - hold, fast (ns)
     - +0.028
     - +0.058
   * - worst lane loop (ns, views)
     - +1.074 (lane 2)
     - +1.053 (lane 2)
   * - insertion at slow: flops at most / macro clock pins (ns)
     - 2.070 / 0.54 to 1.00 (14 pins)
     - 2.099 / 0.62 to 0.90 (14 pins)
   * - macro clock lead over the driving flops, slow / fast (ns)
     - 0.79 to 1.35 / not listed
     - 0.86 to 1.36 / 0.34 to 0.56
   * - workload power (mW) and energy per cycle (pJ; goal 458)
     - 50.77, 423.1
     - 47.37, 394.7
   * - static drop (%)
     - 0.051
     - 0.045
   * - current bound, worst Metal1 share
     - 51.0%
     - 35.8%
   * - cells from synthesis / placed
     - 39,049 / 48,013
     - 39,794 / 48,629
   * - spare clusters (cells)
     - 40 (880)
     - 40 (880), the farthest logic cell 334 um from one
   * - scan chains (flops), clock gates on ``scan_en``
     - 6 of 1,303 to 1,304, 42
     - 6 of 1,305, 42
   * - mutants caught
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20, the same three survivors
   * - ``make signoff`` (s)
     - 2,460
     - 1,933 and 1,789

The energy fell by 28.4 pJ per cycle against the grade: the macros by 40.9 pJ (149.0 to 108.1), while the clock
tree rose by 6.8 pJ (80.2 to 87.0, fourteen macro clock pins and the moved lane gates) and the input stages by
1.5 pJ. The plan's estimate was about 390 pJ.

.. list-table:: Energy per cycle by unit (pJ), from ``make power-report``
   :header-rows: 1

   * - Unit
     - psa-120
     - psa-sp
   * - banks
     - 131.1
     - 100.5
   * - trace buffer
     - 19.6
     - 14.2
   * - clock tree
     - 80.2
     - 87.0
   * - lanes
     - 66.3
     - 66.3
   * - reduction
     - 42.4
     - 42.4
   * - inputs, loader, sequencer and the rest
     - 83.4
     - 84.2
   * - total
     - 423.1
     - 394.7

The macro report splits the sign-off's 108.1 pJ of macro energy: the clock pin's groups, weighed by the product
of their pins' duties, give 101.7 pJ, 4.2% under the 106.2 pJ of the model's counts times the Liberty energies, as
finding S1 expected, and the address, data and enable pins add 6.3 pJ at their toggle rates, mostly the write data
that both halves of a bank see. Every macro lies 0.35% to 2.34% above its own counts. The Liberty charges 0 pJ for
an edge with ``MEN`` high and neither ``WEN`` nor ``REN``, 26.01 pJ for a read and 33.45 pJ for a write at the
typical corner.

The sign-off's RTL check leaves 300 of 25,392 compare points to 20,000 random cycles, as in the grade, and ``make
equiv-final`` proves the final netlist equal to the RTL with ``scan_en`` low (EQUIVALENT, exit 0). The three
surviving mutants are those of release 1.5 (lane 0's capture live bit at reset, one clock inversion at a gate pin,
a lane's ``capture_last`` stuck at 1): no port can tell them from the design, and the lane bench catches the one
that costs power.

Not run here: the bound with every word read on this layout (the model's counts put the macros alone at 223.8 pJ
per cycle then), and any trial of the metal-only ECO stage on ``psa-sp``.
