Run r18: power recovery, before and after
=========================================

The workload case of release 1.4 uses 2,790 to 9,670 of the 36,000 words of an event (18.4% of the words given
to the lanes), yet every bank and the trace buffer read every word. This run measures the energy per cycle of
the three products in three states, all at the typical corner on the sign-off's workload (``test=workload`` at
the grade's period, 831.5 us):

* released: release 1.4 as signed off (runs r17 and d2; the grades are the layouts of release 1.3),
* wrapper only: commit 5ba95df with commit 58d20cc alone, one changing enable per macro port, laid out again at
  four threads (``make eco``) and judged by the sign-off's power check alone,
* release 1.5: commit 300d434 (a stopped lane reads nothing), ``make signoff`` from fresh clones (run r20).

``scripts/power_breakdown.py`` sums the sign-off's ``power/instances.tsv`` by group, unit and lane stage, and
``scripts/macro_power.py`` compares each SRAM's energy with the model's read and write counts
(``python3 model/psa_model.py accesses``) times the macro's Liberty energies (36.01 pJ a read, 42.32 pJ a write,
0.32 and 0.54 pJ for an idle read and write port). Both run as ``make power-report``.

Energy per cycle
----------------

.. list-table::
   :header-rows: 1

   * - Product
     - released
     - wrapper only
     - release 1.5
     - goal
     - cut from wrapper only
   * - psa-120 (8.333 ns)
     - 72.74 mW, 606.2 pJ
     - 79.96 mW, 666.3 pJ
     - 50.77 mW, 423.1 pJ
     - 458 pJ
     - 36.5%
   * - psa-140 (7.143 ns)
     - 85.28 mW, 609.2 pJ
     - 93.19 mW, 665.6 pJ
     - 59.70 mW, 426.4 pJ
     - 458 pJ
     - 35.9%
   * - psa7 (8.333 ns)
     - 81.95 mW, 682.9 pJ
     - 90.15 mW, 751.2 pJ
     - 56.90 mW, 474.1 pJ
     - 517 pJ
     - 36.9%

The wrapper alone adds about 60 pJ a cycle, 12 pJ more than the plan's 48 pJ. The writes account for 46 pJ. The
reads were also charged at the square of their duty (0.926 instead of 0.962 at 120 MHz, about 9 pJ), and with
``WEN`` or ``REN`` tied high an idle port now costs 0.54 or 0.32 pJ a cycle (about 3 pJ). ``scripts/macro_power.py``
fails on every released run (banks at 0.81 of the expected energy) and passes on the wrapper-only and 1.5 runs
(within 1.5% and 2.6%).

The released designs and the wrapper alone
------------------------------------------

``make power-report`` on each run, in pJ per cycle (the sign-off's groups, then units; the lane front end is the
capture, residual, partial-square and square stages of all lanes):

.. list-table::
   :header-rows: 1

   * - 
     - psa-120 released
     - psa-140 released
     - psa7 released
     - psa-120 wrapper only
     - psa-140 wrapper only
     - psa7 wrapper only
   * - clock
     - 93.0
     - 94.8
     - 104.2
     - 94.1
     - 92.8
     - 104.4
   * - sequential
     - 215.6
     - 216.3
     - 239.0
     - 216.0
     - 216.5
     - 239.3
   * - combinational
     - 45.5
     - 45.9
     - 54.2
     - 45.7
     - 45.9
     - 52.8
   * - macro
     - 252.1
     - 252.1
     - 285.5
     - 310.5
     - 310.4
     - 354.7
   * - banks
     - 220.3
     - 220.3
     - 254.9
     - 276.5
     - 276.8
     - 321.3
   * - trace buffer
     - 33.4
     - 33.4
     - 33.0
     - 35.7
     - 35.7
     - 35.5
   * - lane front end
     - 95.8
     - 95.8
     - 111.2
     - 95.8
     - 95.8
     - 111.2
   * - lane loop, round best, result, read stage, gates
     - 34.7
     - 34.9
     - 41.3
     - 34.9
     - 35.0
     - 41.3
   * - clock tree
     - 92.8
     - 94.6
     - 104.0
     - 93.9
     - 92.6
     - 104.3
   * - reduction
     - 42.4
     - 42.4
     - 43.9
     - 42.4
     - 42.4
     - 43.9
   * - loader
     - 20.3
     - 21.1
     - 26.1
     - 20.9
     - 21.0
     - 25.2
   * - sequencer
     - 17.2
     - 17.2
     - 18.2
     - 17.1
     - 17.0
     - 17.8
   * - inputs
     - 31.7
     - 31.9
     - 32.3
     - 31.8
     - 32.0
     - 32.8
   * - ingest, packet, result, reset, spares
     - 17.4
     - 17.5
     - 18.0
     - 17.4
     - 17.4
     - 18.0
   * - total
     - 606.2
     - 609.2
     - 682.9
     - 666.3
     - 665.6
     - 751.2

Where the energy went (psa-120)
-------------------------------

.. list-table::
   :header-rows: 1

   * - pJ per cycle
     - wrapper only
     - release 1.5
     - change
   * - banks (six macros)
     - 276.5
     - 131.1
     - -145.4
   * - trace buffer
     - 35.7
     - 19.6
     - -16.0
   * - lane capture, residual, partial squares, squares
     - 95.8
     - 33.1
     - -62.7
   * - lane loop, round best, result
     - 31.8
     - 28.3
     - -3.5
   * - lane read stage and clock gates
     - 3.1
     - 5.0
     - +1.8
   * - clock tree (main, memory, gated subtrees)
     - 93.9
     - 80.2
     - -13.7
   * - reduction
     - 42.4
     - 42.4
     - 0.0
   * - loader, sequencer, ingest, packet, result, reset
     - 51.9
     - 48.4
     - -3.6
   * - inputs, spare cells
     - 35.2
     - 35.0
     - -0.2
   * - total
     - 666.3
     - 423.1
     - -243.3

By the sign-off's groups, macros fell from 310.5 to 149.0 pJ, sequential from 216.0 to 168.5, combinational from
45.7 to 24.4 and clock from 94.1 to 81.2. Within the tree, the main tree fell from 79.3 to 59.2 pJ because the
front-end flops moved behind the new gates, whose subtrees now take 10.5 pJ. The 140 MHz grade and ``psa7``
move the same way (banks -145.7 and -168.9 pJ, front-end stages -62.7 and -73.0 pJ). The reduction (42.4 pJ) is
the largest block that the change does not touch.

Reads
-----

.. list-table::
   :header-rows: 1

   * - psa-120, workload (16 events)
     - model, release 1.4
     - model, release 1.5
     - sign-off, release 1.5
   * - bank reads per event (six banks)
     - 36,000
     - 10,605
     - 11,166
   * - trace-buffer reads per event
     - 6,000
     - 3,199
     - 3,209

The sign-off column gives the reads that each macro's energy stands for, with the model's writes and the idle
cycles' energy (``scripts/macro_power.py``, column "implied reads"). The banks read 29.5% of their words and the
trace buffer 53.3% by the model; the plan's 28% and 80% assumed a stop that reaches the read stage six words late
and a trace buffer held by its slowest lane. The banks' energy lies 2.4 to 2.6% above the counts times the
Liberty energies, which is the share of the address and data pins that the counts leave out. ``psa7`` reads
29.2% of the bank words and 55.0% of the trace words.

Timing of the change
--------------------

The stage-gate enables launch from the live flops, which run on the ungated clock, and are captured at the gate
on the same clock, so they have the whole period. Their worst setup slack at 140 MHz is +5.20 ns and their worst
hold slack +0.365 ns (``make path-report GRADE=140``). The trace buffer's ``B_MEN`` is now an OR of the lanes'
live flops ahead of the read flag, with +1.31 ns of setup at 140 MHz. The lane loops at 140 MHz, lane by lane,
with the sign-off's parasitics (views' ``lane_slack.rpt``):

.. list-table::
   :header-rows: 1

   * - Lane
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - release 1.3 (ns)
     - +0.791
     - +0.395
     - +0.972
     - +0.597
     - +0.360
     - +0.695
   * - release 1.5 (ns)
     - +0.649
     - +0.744
     - +0.598
     - +0.652
     - +0.763
     - +0.677

The worst lane went from +0.360 to +0.598 ns. The worst paths start at a square flop and end at the sum, as in
release 1.3; the loop's stop flag gained one flop load. At 120 MHz the worst lane is +1.074 ns and in ``psa7``
+0.611 ns (lane 2; +0.875 ns in release 1.4). The insertion report covers every flop behind the new gates and
every SRAM clock pin: 2.070, 2.146 and 2.130 ns at most, against the 2.7 ns cap.

Supply current
--------------

With the rail rule of ``flow/rail_ends.tcl`` in both grades and the lower power, the worst Metal1 segment of
``make em-bound`` is 51.0% of the bound at 120 MHz (66.5% in release 1.3), 40.3% at 140 MHz (94.7%) and 38.0% in
``psa7`` (38.6%).

Not run
-------

The wrapper-only layouts were laid out at four threads, not the eight of the releases, and only their power was
judged. Glitch power is left out by the sign-off in every column.
