Run r27: energy bound with no lane stopping
===========================================

Up to release 1.6 the integration notes gave 666, 666 and 751 pJ per cycle as the bound with every word read.
Those figures come from run r18, on layouts of the release-1.4 RTL with the workload's data, and there was no
figure for ``psa-sp``. Here we measure the bound on the release-1.6 layouts with the shipped RTL: the sign-off's
own power check, run exactly as for the workload, on a case with the workload's traffic in which no lane ever
stops.

The case
--------

``tests/cases/nostop`` (six lanes) and ``tests/cases/nostop_l7`` (seven lanes) are written by ``python3
model/gen_cases.py --nostop``. They keep the stream of ``workload`` and ``workload_l7``: a grid-size packet, a
near-identity matrix, four groups of four events and one basis pass streamed four times, with the same rate check.
At seven lanes G is 616 instead of 600, so the same 22 chunks hold no disabled point (a disabled lane stops at its
first word). Every event is aimed at the last point, and point i blends the shape of point 0 into that of the last
point, with a squared distance that falls linearly to 4% of the first. Each point's sum is therefore below every
earlier sum of its event, by at least 1,843 (1,930 at seven lanes), and every point is a candidate that runs all 60
words. ``tests/cases/nostop/README.rst`` describes the case.

Regenerating every case into a scratch copy of the model (plain, ``--trial`` and ``--nostop``) gave all 136
committed ``.hex`` files of the existing cases byte for byte, and the two new folders equal the ones in the tree.

The proof
---------

The generator asserts the rule before it writes. ``test_nostop_cases_read_every_word`` in ``tests/test_model.py``
checks it again on the case files: four groups of four at the case's G, every ``Round.stops`` entry ``None``, every
point a candidate with a pair count of 60, and from ``accesses`` 60 reads of every bank and 60 of the trace buffer
in every round. The model's counts::

    case nostop, LANES = 6, 16 events
    live    rounds 1600, words 576000, used 576000 (100.0%), bank reads 576000 (100.0%), trace reads 96000 (100.0%)
    case nostop_l7, LANES = 7, 16 events
    live    rounds 1408, words 591360, used 591360 (100.0%), bank reads 591360 (100.0%), trace reads 84480 (100.0%)

The workload case reads 29.5% of the bank words and 53.3% of the trace words. To see the test fail, we ran a
scratch copy of it pointed at ``workload`` and ``workload_l7``. It stopped at the stop assertion (``AssertionError:
workload``, line 391). A second copy without the stop and pair-count assertions stopped at the bank-read assertion
(line 394), so the count check fails on its own as well. ``pytest tests/test_model.py`` passes (27 tests).

The bench ran the case on the RTL in Verilator with ``make -f tools/sim.mk sim-run``, each in its own folder under
``build/nostop``:

================================ ========================== ======================================================
build                            run                        result
================================ ========================== ======================================================
six lanes (``design.json``)      ``+test=workload           BENCH PASS, rate check 72,000 cycles (72,000 within
                                 +case=nostop``             1%), event_cycles 6000
seven lanes (``PSA_LANES=7``)    ``+test=workload +lanes=7  BENCH PASS, rate check 63,360 cycles (63,360 within
                                 +case=nostop_l7``          0%), event_cycles 5280
psa-sp (``PSA_SRAM_SP=1``)       ``+test=workload           BENCH PASS, event_cycles 6000, no collision report
                                 +case=nostop``
================================ ========================== ======================================================

Each run takes 99,769 cycles (88,369 at seven lanes), as the workload does, so the traffic is the same and only the
stops differ.

Command lines
-------------

``signoff/psa_nostop.toml``, ``signoff/psa7_nostop.toml`` and ``signoff/psa-sp_nostop.toml`` include each
product's limits, feed points and block settings, add the case as an ``[[extra_bench]]`` run and give its plusargs
as ``[power] workload``. The power check takes a run name from the design's own bench only, so the workload is given
as plusargs and not as a run name. All three pass ``signoff validate``. The runs, two at a time::

    signoff run signoff/psa_nostop.toml --only power --out build/nostop/signoff/psa-120 -j 4
    signoff run signoff/psa_nostop.toml -D grade=140 -D period=7.143 --only power \
      --out build/nostop/signoff/psa-140 -j 4
    signoff run signoff/psa7_nostop.toml --only power --out build/nostop/signoff/psa7 -j 4
    signoff run signoff/psa-sp_nostop.toml --only power --out build/nostop/signoff/psa-sp -j 4
    make power-bound [GRADE=140 | PRODUCT=psa7 | PRODUCT=psa-sp]

Each run took 120 to 134 s and ended ``PASS power 3 of 3 items passed`` with 100% of the pins annotated and the
clock at the product's period (8.334 and 7.144 ns). The configuration cannot derive the period from the grade, so
the 140 MHz grade also takes ``-D period=7.143``. A run with ``-D grade=140`` alone fails, as it should::

    fail period/clk: the workload +test=workload +case=nostop +period_ns=8.333 runs clk at 8.334 ns, and the
      mode func signs it off at 7.143 ns; pass the bench that period in power.workload

``make power-bound`` runs the product's line above (with ``-D period`` from the grade) and then ``make power-report``
on that run folder with the model's counts of the nostop case. ``POWER_BEFORE=build/signoff/NAME`` puts the
release-1.6 workload run beside it.

Energy per cycle
----------------

At the typical corner, with the workload's run length (831.5 us, 712.7 us at 140 MHz, 736.5 us in ``psa7``):

.. list-table::
   :header-rows: 1

   * - Product
     - workload (release 1.6)
     - no stop
     - rise
     - every word read, run r18 (release 1.4)
   * - psa-120 (8.333 ns)
     - 50.77 mW, 423.1 pJ
     - 81.88 mW, 682.3 pJ, 68.2 mA
     - +259.3 pJ (+61%)
     - 666.3 pJ
   * - psa-140 (7.143 ns)
     - 59.70 mW, 426.4 pJ
     - 95.93 mW, 685.2 pJ, 79.9 mA
     - +258.8 pJ (+61%)
     - 665.6 pJ
   * - psa7 (8.333 ns)
     - 56.90 mW, 474.1 pJ
     - 92.69 mW, 772.4 pJ, 77.2 mA
     - +298.3 pJ (+63%)
     - 751.2 pJ
   * - psa-sp (8.333 ns)
     - 47.37 mW, 394.7 pJ
     - 71.80 mW, 598.3 pJ, 59.8 mA
     - +203.5 pJ (+52%)
     - not measured

The new bound lies 16 to 21 pJ above run r18's. Two things cost more now. The gated subtrees of the lane front
ends run in every cycle when nothing stops, so the clock tree takes 107.1 pJ against 93.9 pJ for the release-1.4
tree. Also, every lane's loop now adds all 60 words of every round (16.3 pJ against 3.9 pJ in the workload), while
the r18 figure still had the workload's stops in its loops. The release-1.6 energy goal (458 pJ, 517 pJ for
``psa7``) is for the workload, and this case is not judged against it.

Where the energy goes
---------------------

``make power-bound`` with the workload run beside it, in pJ per cycle (other is ingest, packet, loader, sequencer,
result, reset, inputs and spare cells):

.. list-table:: psa-120
   :header-rows: 1

   * - Unit
     - workload
     - no stop
     - change
   * - banks
     - 131.1
     - 274.2
     - +143.2
   * - trace buffer
     - 19.6
     - 35.7
     - +16.0
   * - lanes
     - 66.3
     - 142.4
     - +76.1
   * - clock tree
     - 80.2
     - 107.1
     - +26.9
   * - reduction
     - 42.4
     - 42.3
     - -0.2
   * - other
     - 83.4
     - 80.6
     - -2.8
   * - total
     - 423.1
     - 682.3
     - +259.3

.. list-table:: psa-140
   :header-rows: 1

   * - Unit
     - workload
     - no stop
     - change
   * - banks
     - 131.1
     - 274.2
     - +143.1
   * - trace buffer
     - 19.6
     - 35.7
     - +16.0
   * - lanes
     - 66.4
     - 142.1
     - +75.7
   * - clock tree
     - 83.4
     - 110.2
     - +26.8
   * - reduction
     - 42.4
     - 42.2
     - -0.1
   * - other
     - 83.4
     - 80.7
     - -2.7
   * - total
     - 426.4
     - 685.2
     - +258.8

.. list-table:: psa7
   :header-rows: 1

   * - Unit
     - workload
     - no stop
     - change
   * - banks
     - 152.3
     - 318.4
     - +166.0
   * - trace buffer
     - 20.1
     - 35.5
     - +15.4
   * - lanes
     - 77.4
     - 167.0
     - +89.6
   * - clock tree
     - 89.7
     - 121.0
     - +31.2
   * - reduction
     - 43.8
     - 43.6
     - -0.2
   * - other
     - 90.6
     - 86.9
     - -3.7
   * - total
     - 474.1
     - 772.4
     - +298.3

.. list-table:: psa-sp
   :header-rows: 1

   * - Unit
     - workload
     - no stop
     - change
   * - banks (twelve macros)
     - 100.5
     - 193.1
     - +92.5
   * - trace buffer (two macros)
     - 14.2
     - 26.2
     - +12.0
   * - lanes
     - 66.3
     - 141.9
     - +75.6
   * - clock tree
     - 87.0
     - 114.5
     - +27.5
   * - reduction
     - 42.4
     - 42.3
     - -0.1
   * - other
     - 84.2
     - 80.3
     - -3.9
   * - total
     - 394.7
     - 598.3
     - +203.5

In ``psa-120`` the lanes' rise is their four front-end stages (33.1 to 95.4 pJ) and the loop (3.9 to 16.3 pJ).
Round best, result and read stage stay as they were. In the tree only the lane gated subtrees change (10.5 to
37.4 pJ), and the main tree stays at 59.2 pJ. The reduction costs the same either way. The loader falls by about
4 pJ, which we put down to the smoother basis words of the case (not checked further).

Macro check
-----------

``scripts/macro_power.py`` holds each SRAM to the model's counts of the nostop case::

    MACRO POWER PASS psa-120: 7 of 7 memories within 5.0% of the model's counts times the Liberty energies
    MACRO POWER PASS psa-140: 7 of 7 memories within 5.0% of the model's counts times the Liberty energies
    MACRO POWER PASS psa7: 8 of 8 memories within 5.0% of the model's counts times the Liberty energies
    MACRO POWER FAIL psa-sp: 212.14 pJ per cycle in the 14 macros against 223.75 pJ from the model's counts
      times the Liberty energies (-5.19%, limit 5.0%); 1 of 7 memories and 2 of 14 macros within 5.0%

In the two-port products every memory lies 0.2% to 0.8% above its counts (implied reads 96,224 against 96,000 for
the trace buffer). In ``psa-sp`` the two trace-buffer macros lie +0.2% from their counts, but every bank macro lies
5.7% to 6.2% below. This is the weighting that the sign-off applies (finding S1), which grows with the read duty. A
bank half is read at a duty of 0.481 here (0.140 in the workload) and written at 0.120. The sign-off takes the two
enables as independent, so it charges 5.8% of the cycles at the energy of a read and a write together and takes
them out of the reads and the writes. The clock-pin groups then give 15.28 pJ per cycle for each bank macro
against the 16.53 pJ of its counts (-7.6%), and the data and address pins add back only 1.2% to 1.6%. The block
never reads and writes one macro in one cycle, so the counts are right and the sign-off's macro figure is low by
11.6 pJ per cycle. The macro check stays failed for this run. Its tolerance is the project's and was not changed.

Which figure to plan for
------------------------

A top should size its supply and current for the no-stop figure of its product, unless it knows that its data
stop as early as the workload's. An event whose best point comes late in the grid, or a grid whose points all lie
close to the best, makes every lane run to the end of every round, and then every bank and the trace buffer read
every word. The traffic and rate stay those of the workload. The figures to plan for are 682 pJ per cycle
(68.2 mA at 1.2 V) for ``psa-120``, 685 pJ (79.9 mA) for ``psa-140`` and 772 pJ (77.2 mA) for ``psa7``. For
``psa-sp`` we take the macros at their counts, since the sign-off charges them 11.6 pJ low here, which gives 610 pJ
per cycle (73.2 mW, 61.0 mA) against the 598.3 pJ measured. These are typical-corner figures without glitch power,
as for the workload. The plausible signals of the case set the toggling of the datapath, and noisier data would
toggle it somewhat more.

Not run
-------

The memory access monitors (``make reads``, ``reads-sp``) were not run on the nostop case, because their runs come
from the design descriptions. The macro report's implied reads stand in for them in the two-port products. Static
drop and the current bound (``make em-bound``) were not run at the no-stop power, and neither was any corner other
than the typical one. The full sign-off was not run with the new configurations, which are meant for ``--only
power``. Their goals would fail the energy goal by design.
