Run r10: the 140 MHz grade
===========================

The same block, RTL (frozen at commit 2030d5a), outline, macro placement, pins, supply grid and flow, signed off
at 140 MHz (7.143 ns) beside the 120 MHz release. The grade is chosen by one variable: ``make GRADE=140`` and
``signoff run signoff/psa.toml -D grade=140`` take ``constraints/psa_func_140.sdc`` (the grade's clock, then the
functional constraints that both grades share), the build folder ``build/psa-140`` and the sign-off name
``psa-140``. Synthesis, placement, the tree and every repair take the grade's period. The port budgets stay the
same absolute times (3.3 ns in and 3.7 ns out on the west ports, 4.5 ns both ways on the basis port), since the
neighbours' delays do not shrink with this block's clock.

Start: the 120 MHz layout timed at 7.143 ns
-------------------------------------------

The release layout (that of commit 660c1c5, runs r5 to r8) was timed at 7.143 ns with the absolute budgets, with
the path report's script (``scripts/path_report.tcl``, ``GRADE=140``) on the sign-off's slow SPEF of that layout.
It missed by 0.198 ns. Worst setup slack of each group (ns)::

    lane registers       -0.155  g_lane[3].u_lane.square_first -> g_lane[3].u_lane.sum[19]
    SRAM read data       +0.195  g_lane[5].u_bank.u_macro/B_DOUT[21] -> g_lane[5].u_lane.capture_basis[21]
    SRAM inputs          +3.798  u_loader.bank_write[3] -> g_lane[3].u_bank.u_macro/A_MEN
    input ports          +0.452  res_tready -> u_result.res_tdata[14]
    output ports         +1.210  u_result.res_tdata[38] -> res_tdata[38]
    clock-gate enables   +1.849  u_reset.rst[4] -> u_loader.u_beat_gate.u_cell/GATE
    lanes: 0 -0.099, 1 -0.055, 2 -0.133, 3 -0.155, 4 -0.102, 5 -0.147

The worst five were the ingest's product paths (-0.198 to -0.177 ns: ``sample_index`` through a rebuffer chain
into ``product[5][28]``, ``product[2][2]`` into ``crosstalk[31]``, ``coef_tap[3][3]`` into ``product[3][27]``) and
lane 3's saturating add into ``sum[19]`` (-0.155 ns). The path report's group named "lane loop" covers every
path between one lane's own registers; the lane-slack report (``scripts/lane_slack.tcl``) covers the paths
into the loop's registers alone (sum, pair count, stop flag and the lane's clock gate).

Cause: each of these paths was repaired only until it met 8.333 ns, since the repairs aim at zero slack at their
SDC's period. None missed by more than 0.2 ns (3% of the period), the SRAM read path kept +0.195 ns, and the
largest stages were weak drivers left by repair (``sg13g2_buf_1`` rebuffers of 0.3 ns on ``sample_index``,
``sg13g2_nor2_1`` of 0.5 ns in the coefficient product). Run r5 had planned, for a faster clock, the ingest's
product operands and ``sample_index``, the lane loop's add, the SRAM read path and the weak drivers.

Attempt 1: the flow at the grade's period
-----------------------------------------

Every class above is one that synthesis and the repairs treat once they aim at 7.143 ns: the ingest and lane
paths are logic depth and drive strength, and the SRAM read path had margin. So the first attempt changed no RTL
and no script, only the period that synthesis, placement, the tree and the repairs read (``make GRADE=140
finish``, about ten minutes on eight threads).

* Synthesis: 38,926 cells (38,919 standard cells), 80 more than at 120 MHz. Its estimate missed 7.143 ns by 0.01
  ns on the SRAM read path (``g_lane[4].u_bank.u_macro/B_DOUT[0]`` into ``capture_basis[0]``), which is timed
  there with an ideal clock and without the SRAM clock lead.
* Placement: -0.344 ns, all on the SRAM read path with the ideal clock (``B_DOUT`` into ``capture_basis`` and
  ``trace_word``, 6.90 ns of arrival against 6.56 ns required); every lane loop positive (+0.394 ns worst);
  the same at global route (-0.344 ns). As at 120 MHz, the tree's SRAM clock lead is what closes that path.
* Clock tree: +0.211 ns at slow, every lane positive.
* Route: no overflow (Metal2 35% used, 4 nets over capacity in the congestion table, as at 120 MHz), router 0
  violations, antennas 0.
* Final stage: +0.293 ns setup and +0.073 ns hold by the flow's own extraction.

The sign-off (``signoff run signoff/psa.toml -D grade=140``) then passed every timing, layout, deck and function
check of that layout: setup +0.372 ns, hold +0.0505 ns, DRC, LVS, antennas, drop and equivalence clean. It
failed only where the configuration did not yet serve the grade: the power workload ran the bench at 8.333 ns
(now ``signoff/psa_grade_140.toml`` passes the bench the grade's period), ``design.json`` named the old SDC, and
the record had no rows of ``psa-140``.

The project's own checks then found one miss that the sign-off does not time: ``make scan-enable`` gave scan_en
-0.007 ns of hold at the fast corner, at ``u_event_input.pin_data[56]/SCE``, an input flop beside the port that
the tree clocks 70 ps after the mean arrival, reached from the port over its wire alone. Both modes' SDCs hold
scan_en by case analysis, so no repair of the flow sees that path. The ECO stage (``flow/eco.tcl``) now repairs
hold on the paths that scan_en starts, with scan_en free in shift mode and every other start cut for that repair
alone. At 140 MHz it put one ``sg13g2_dlygate4sd2_1`` on scan_en's branch to those flops; at 120 MHz it repairs
nothing and writes the final stage's DEF, netlist and GDS byte for byte. The ECO stage is now the last stage of
both grades, and its layout (``build/psa-GRADE/7_eco``) is the one signed off.

One attempt closed the grade, so none of the RTL or floorplan changes of the plan was needed: the RTL stays at
the freeze for both grades, and the 120 MHz layout is the release layout, rebuilt byte for byte.

Result
------

The sign-off of the ECO stage's layout, ``signoff run signoff/psa.toml -D grade=140 --record`` (which wrote the
``psa-140`` rows of ``signoff.csv``)::

    PASS  rebuilt      9 of 9 items passed
    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS psa-140: 31 passed; not applicable: frozen, levels, record
    figures: bench_event_cycles=6000 synth_cells=38919 die_area_um2=3.543e+06 core_area_um2=3.4602e+06
      cell_area_um2=8.4863e+05 wire_length_um=2.8149e+06 power_mw=84.479 period_ns=7.143 setup_slack_ns=0.37224
      hold_slack_ns=0.050501 timed_endpoints=31556 exceptions=2 excepted_endpoints=0

The 120 MHz grade, rebuilt from the grade structure (byte for byte the release layout), passed the same way as
``psa-120`` (``SIGNOFF PASS psa-120: 31 passed; not applicable: frozen, levels, record``) with the figures of run
r8: setup +0.992 ns, hold +0.051 ns, power 72.1 mW.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - 120 MHz
     - 140 MHz
   * - setup slack, func / shift, slow (ns)
     - +0.992 / +20.609
     - +0.372 / +20.885
   * - hold slack, fast, both modes (ns)
     - +0.0511
     - +0.0505
   * - lane loop, worst lane (``make checks``, loop registers, ns)
     - +1.035 (lane 3)
     - +0.794 (lane 3)
   * - every path between a lane's registers (``make path-report``, ns)
     - +1.035 (lane 3)
     - +0.592 (lane 3, ``residual`` into ``partial_cross``)
   * - insertion delay, flops / SRAM clock pins, slow (ns)
     - 1.931 / 1.004
     - 2.095 / 1.003
   * - clock latency to the mean arrival / skew (ns)
     - 1.690 / 0.237
     - 1.825 / 0.242
   * - power, workload at the grade's period (mW)
     - 72.1
     - 84.5
   * - static drop, worst rail
     - 0.084%
     - 0.066%
   * - cell area (um2) / cells placed
     - 847,642 / 46,568
     - 848,631 / 46,761
   * - scan_en, shift mode (``make scan-enable``): setup slow / hold fast (ns)
     - +15.923 / +0.070
     - +15.549 / +0.115

The views of the grade were built and checked (``make views views-check GRADE=140``)::

    REFERENCE PIN PASS u_reduce.node_sum[0][0][21]$_DFF_P_/CLK, within 4.60 ps of the helper's pick at 3 corners
    LEF CHECK PASS 215 signal pins, 2 supply pins, 6 layers
    NETLIST CHECK PASS netlist 46767 instances, DEF 166421 components of which 119654 fill cells
    PIN ACCESS PASS 215 block pins routed from the top, 0 router DRC violations
    SDC CHECK PASS func slow setup slack 0.3713 ns, sign-off 0.3722 ns, difference -0.0009 ns, limit 0.0074 ns
    SDC CHECK PASS func fast hold slack 0.0502 ns, sign-off 0.0505 ns, difference -0.0003 ns, limit 0.0030 ns
    CHECK-MODEL PASS corners=2 compared=1696 tolerance=10ps
    CHECK-MODEL-TOP PASS corners=2 compared=1696 tolerance=10ps

These lines are from the views of the final stage, before the ECO stage added its delay cell; run r11 gives them
for the released layout.

Worst paths at 140 MHz
----------------------

The 120 MHz grade's worst paths are those of runs r5 and r8 (``r8_release.rst``, Worst paths), since its layout
is the same; its ECO stage changed nothing.

From ``make path-report GRADE=140`` on the ECO stage's layout (one session per mode and corner, the sign-off's
SPEF); its worst setup slack is the sign-off's within 0.9 ps. Slack in ns; the first stage of each SRAM read path
is the macro's own clock-to-output at slow (6.91 ns).

Setup, func, slow::

    +0.371  u_ingest.sample_index[0]/Q -> u_ingest.product[5][28]/D
    +0.377  g_lane[5].u_bank.u_macro/B_DOUT[22] -> g_lane[5].u_lane.capture_basis[22]/D
    +0.377  g_lane[5].u_bank.u_macro/B_DOUT[23] -> g_lane[5].u_lane.capture_basis[23]/D
    +0.377  g_lane[5].u_bank.u_macro/B_DOUT[21] -> g_lane[5].u_lane.capture_basis[21]/D
    +0.390  g_lane[5].u_bank.u_macro/B_DOUT[0] -> g_lane[5].u_lane.capture_basis[0]/D

Worst of each group, setup at slow and hold at fast::

    lane registers       +0.592 / +0.078   lanes 0 +0.718, 1 +0.753, 2 +0.693, 3 +0.592, 4 +0.684, 5 +0.603
    SRAM read data       +0.377 / +1.624
    SRAM inputs          +3.549 / +0.183
    input ports          +0.730 / +0.059   res_tready -> u_result.queue_count[1]; evt_tdata[28] -> pin_data[28]
    output ports         +1.203 / +0.151
    clock-gate enables   +1.821 / +0.396

Hold, fast, func: +0.050 (``u_basis_input.entry[1][11]`` into ``entry[3][45]/SCD``) to +0.062. Setup, shift,
slow: +20.888 (``res_tready`` into ``u_result.queue_count[1]``).

At a clock 10% faster than the grade (6.494 ns, port budgets scaled with the period), the path report gives
SRAM read data -0.273 ns, lanes -0.058 ns (lane 3) and -0.046 ns (lane 5), and every other group positive. A
faster grade would first need the SRAM read path changed (a later capture, which costs a lane cycle of latency,
or a larger SRAM clock lead, which the memories' input hold, +0.183 ns of slack at fast, limits), then the lane loop's add.

What would have come next had attempt 1 missed: registers in the ingest's product path (it has throughput to
spare), the lane loop's add placed apart from its compare, and a larger SRAM clock lead, each judged at
placement; none was needed.
