Own checks and their failure runs
=================================

Each check that the project writes was run once on a bad input and failed there. The bad inputs were copies made
outside the repository, and the commands below repeat them.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``scripts/insertion_delay.tcl``
     - ``CAP_NS=0.5`` on the final database; the placed database, which has no tree
     - ``INSERTION FAIL max=1.775 ns cap=0.500 ns, 13 faults``; ``INSERTION FAIL max=56.324 ns cap=2.700 ns,
       16 faults`` after ``no clock tree``
   * - ``scripts/lane_slack.tcl``
     - ``PERIOD_NS=6.0``; ``LANES=7``; a missing database
     - ``LANE SLACK FAIL worst=-1.803 ns, 6 faults``; ``no sum cell matches g_lane[6]`` and FAIL;
       ``LANE SLACK FAIL worst=none``
   * - ``scripts/check_tm2.py``
     - a small GDS with six pairs of TopMetal2 lines
     - ``TM2 FAIL shapes=12 labels=1 spacing=2``, the two pairs that break TM2.bR and no others
   * - ``scripts/scan_chains.py`` and ``tb/psa_scan_tb.sv``
     - a netlist copy with chain 2 cut at its 600th flop; a wrong chain length
     - ``chain 2 is open ... after 599 flops`` and ``CHAINS FAIL``; ``SCAN FAIL 1 of 6 chains``
   * - ``tb/psa_xcheck_tb.sv``
     - an RTL copy whose tready flop loses its clear
     - ``unknown control output: evt_tready x bas_tready x`` and ``XCHECK FAIL``
   * - ``scripts/check_floorplan.py``
     - a DEF copy with ``evt_tdata[0]`` on the east edge; one with an SCD pin dropped and bank 2 flipped
     - exit 1 on pin sides; exit 1 on chains, orientation and regions
   * - checks at the end of placement
     - SDC without output delays; an SDC line naming a missing pin; a bank off the manufacturing grid; a
       disconnected ``VDDARRAY!``
     - the stage failed on 73 unconstrained endpoints, on the unmatched line, on the illegal macro and on the
       unconnected supply
   * - ``scripts/run_lanes.sh``
     - a copy of the lanes4 case with one expected chi-square bit flipped
     - ``FAIL test=lanes4,lanes=4 ... BENCH FAIL cycle 1963: result 0 of part 1: chi-square 0, expected 1``,
       exit 1
   * - bench, through ``[[fault]]``
     - ``tests/cases/faults/lane_strict_stop.patch``, ``tests/cases/faults/tready_late_in_reset.patch``
     - the sign-off command's fault check: ``PASS faults 2 of 2 items passed`` (each patch fails the bench)
   * - ``scripts/check_lef.py`` (``make views-check``)
     - copies of the LEF with one Metal2 and one Metal1 obstruction deleted, the Metal3 obstruction removed,
       ``bas_tdata[0]`` moved by 5 nm, a TopMetal2 rectangle added, one VDD strap removed; no cell LEF; no DEF
     - ``Metal2: 7 drawn areas ... lie outside every obstruction and pin``; ``pin bas_tdata[0] differs on
       Metal4``; ``the LEF obstructs TopMetal2``; ``supply pin VDD differs from its TopMetal1 straps``; FAIL on
       each
   * - ``scripts/check_netlist.py``
     - the netlist without lane 3's clock gate; the final netlist with its fill cells
     - ``1 instances of the DEF are not in the netlist``; ``121636 fill cells are in the netlist``; FAIL
   * - ``scripts/check_view_sdc.tcl``
     - with the 120 MHz views of release 1.3: the 140 MHz sign-off report; an SDC naming a missing port; the
       typical SPEF read as slow; a SPEF without one logic net, and one without a spare cluster's tie net
       (``spare_west_0_low_0``); a netlist with an instance missing; no SPEF; a copy of the script that queries
       the loads of the spares' open outputs, as release 1.3 did
     - ``SDC CHECK FAIL func slow setup slack 0.9754 ns, sign-off 0.2361 ns``; the STA-0366 warning;
       ``difference +0.0734 ns``; ``1 loaded nets have no parasitics`` twice; the STA-9702 warning and 18 more;
       ``no SPEF``; ``991 more warnings`` after ten STA-0106 warnings; FAIL on each
   * - ``scripts/check_liberty.py``
     - a slow model without the hold arc of ``evt_tdata[5]``; a fast model with one clock-to-output table scaled
       by 2.5; a fast model that copies the slow one; no netlist
     - ``input evt_tdata[5] has no hold arc against clk``; ``fast 2.63278 not below slow 2.57381 ns``;
       ``CHECK-LIBERTY FAIL ... faults=8376``; ``inputs could not be read``
   * - ``scripts/validate_model.py`` and ``.tcl`` (``make check-model``)
     - a model with ``bas_tvalid`` setup 30 ps later and ``res_tvalid`` clock-to-output 2% longer; the r3 models
       against the kit's Liberty; no SPEF
     - ``difference +31.2 ps`` and ``+47.8 ps``, ``CHECK-MODEL FAIL ... faults=4``; 1,661 faults; ``flat timing
       failed: no SPEF file``
   * - ``scripts/scan_description.py``
     - a netlist copy with lane 2's gate test enable on a tie net; a chain cut; a shift SDC without the case
       analysis
     - ``test enable SCE driven from ..., not from scan_en``; the two traces disagree; FAIL on each
   * - ``scripts/manifest.py``
     - a folder outside git; an empty folder
     - ``no git commit``; FAIL
   * - ``scripts/path_report.tcl`` (``make path-report``)
     - no SPEF; a database without its 18 clock gates; the sign-off report of another library; the SPEF of the
       older layout
     - FAIL in every part; ``clock-gate enables: no pins to time``; the slack difference; ``15397 loaded drivers
       lack parasitics ... the SPEF does not fit the database``
   * - ``scripts/drop_study.py``
     - no DEF; a stand-in sign-off that writes no drop figures; one that reports the 100 um feed counts at 200 um
     - exit 1; ``no ir_drop_pct, ir_drop_mv``; feed-count mismatch
   * - bench reset sweep (``reset_event``)
     - an RTL copy without the reset of the reduction's first valid bit; sweep windows of 1000, 1758 and 0
     - ``result 0 of part 3: index 19, expected 1 ...`` at offset T - 10; ``came before the checked group's 1
       results``; ``reset planned for cycle 8037, which has passed``; ``sweep of 0 cycles``
   * - one-edge first reset (``+init_reset=1``)
     - an RTL copy whose packet decoder leaves reset only after two edges, from random states
     - the ``stops`` run fails with a one-edge first reset and passes with three edges
   * - ``scripts/pin_access.tcl`` with ``scripts/pin_access_top.py``
     - a copy of the LEF with the pin ``evt_tdata[0]`` moved 500 um inside the block, under the obstructions
     - ``PIN ACCESS FAIL the router stopped: GRT-0116``, exit 1
   * - model tests
     - 15 wrong model values in a copy of the model
     - every targeted test failed
   * - ``scripts/handoff_sdc.py``
     - ``constraints/psa_common.sdc``, which has no helper lines to replace; the shift SDC with
       ``--free-port scan_in``, which no case analysis holds
     - ``expected one helper source and one helper call ... found 0 and 0``; ``expected one case analysis on
       scan_in ... found 0``; exit 1 each
   * - ``scripts/reference_pin.py`` (limit 3 ps when this failure run was made, 5 ps since the 140 MHz grade)
     - the views' three arrival lists with a limit of 2 ps; the typical list cut to its first 200 lines; the
       fast list with the helper's pick renamed
     - ``REFERENCE PIN FAIL ... lies 2.87 ps from the helper's pick at some corner, limit 2.00 ps``; ``the
       helper's pick ... has no arrival`` twice; exit 1 each
   * - ``scripts/klayout_decks.py antenna`` (``make antenna-strict``)
     - the GDS of ``tests/cases/antenna/make_bad_gds.py`` (one inverter with 120 um2 of Metal1 on its input); a
       kit deck copy with one of the three edited lines changed; no GDS
     - ``Ant.b_Metal1: 2 markers`` and the same on every metal above, ``ANTENNA STRICT FAIL 14 markers``; ``the
       kit's antenna deck no longer has the line for: each ratio sees the diodes of its net``; ``no GDS``
   * - ``scripts/scan_enable.tcl`` (``make scan-enable``)
     - ``PERIOD_NS=10`` (a 10 ns test clock with a 4 ns budget for ``scan_en``); no SPEF
     - ``fault: setup slack -0.287 ns at u_reduce.node_count[0][3][5]$_DFF_P_/SCE``, ``SCAN ENABLE FAIL``; ``no
       SPEF``
   * - ``make check-model-top`` (``scripts/validate_model.tcl`` on a trial top, ``validate_model.py compare-top``)
     - the trial top's SDC without the top's 5% derate; the same SDC without output delays
     - ``largest difference -170.4 ps (res_tdata[38] late_rise)`` and ``CHECK-MODEL-TOP FAIL``; 584 faults, one
       for each clock-to-output value that the top left untimed
   * - ``scripts/em_bound.py`` (``make em-bound``)
     - a copy of the VDD current list with one Metal1 segment at 0.532 mA; no current list; the 140 MHz grade's
       current lists of release 1.3 with the seven-lane block's limit (``--limit 0.8``); its final DEF cut
       after 169,000 lines, before the supply nets; the same DEF with the cell LEF but not the memory's
     - ``fault: VDD Metal1: 0.5320 mA against 0.160 mA``, ``EM BOUND FAIL 1 faults``; ``EM BOUND FAIL ... No such
       file``; ``fault: VDD Metal1: 0.1515 mA against 80% of 0.160 mA``, ``EM BOUND FAIL 1 faults``; ``EM BOUND
       FAIL ... no SPECIALNETS``; ``EM BOUND FAIL no LEF size for 1 masters, such as
       RM_IHPSG13_2P_512x32_c2_bm_bist``; exit 1 each
   * - ``make check-view-headers`` (each view that a top reads starts with the grade's project header)
     - the 120 MHz views checked as the 140 MHz grade (``GRADE=140 VIEWS_DIR=build/psa-120/views``); views
       written before the header existed
     - ``VIEWS FAIL psa.lef has no project header of the 140 MHz grade``; ``VIEWS FAIL psa.lef has no project
       header of the 120 MHz grade``; exit 2 each
   * - the views' extraction run (``signoff run ... --only parasitics``, its verdict read by ``make views``)
     - a layout folder whose DEF is cut after 20,000 lines (``FINAL_DIR=build/bad_layout``)
     - ``ERROR parasitics ... Incomplete def file``, then ``VIEWS FAIL the extraction run failed``; exit 2
   * - ``scripts/check_spares.py`` (``make check-spares``)
     - ``moved.def`` and ``touched.def`` from ``tests/cases/spares/make_bad_def.py`` on the 120 MHz final DEF: a
       spare NAND moved one site east; a spare inverter's input put on ``u_packet.state[0]``
     - ``fault: spare_lane0_0_nand2_1_0 moved from ... 969120 ... to ... 969600 ...`` and ``SPARES FAIL 1
       faults``; ``fault: spare_lane0_0_inv_1_0: A is on u_packet.state\[0\]`` and ``SPARES FAIL``; exit 1 each
   * - ``scripts/check_base_layers.py`` (``make trial-checks``)
     - a copy of the 120 MHz GDS with one Cont square added in a NAND2 and Metal1 to Metal5 and via edits
       (``tests/cases/base_layers/make_bad_gds.py``); the same copy with the metal edits alone
     - ``Cont.drawing 6/0: 1 XOR polygons within (1147.64,1152.68;1147.8,1152.84)`` and ``BASE LAYERS FAIL 1 of 9
       layers differ``, exit 1; the metal-only copy passed, as it must
   * - ``scripts/eco_paths.tcl`` (``make eco-paths``)
     - the trial layout timed with a copy of the functional SDC at a 3 ns clock
     - ``fault: worst path through the change misses by 0.188 ns``, ``ECO PATHS slow FAIL``, exit 1
   * - ``make sim-trial-base`` (passes only when the released RTL fails the trial case)
     - the trial RTL's bench binary in place of the released one
     - ``FAIL ... the released RTL does not fail the trial case as expected``, exit 1
   * - ``scripts/check_reads.py`` with ``tb/psa_reads_monitor.sv`` (``make reads``)
     - the model's release-1.4 counts against the release-1.5 RTL; an RTL copy of commit 58d20cc against the
       release-1.5 counts; the planted faults of ``tests/cases/read_faults`` (``make reads-faults``)
     - 343, 10,415, 392 and 10,488 differences on ``stops``, ``workload``, ``stops_l7`` and ``workload_l7``
       (first: ``bank0 round 4 (event 0, chunk 0, slot 1): RTL 8 reads, model 60``); 10,415 differences on
       ``workload``; every fault ``KILL``, seven of them with the port bench passing
   * - ``tb/psa_lane_tb.sv`` stage-clock and live-word checks (``make sim-lane``)
     - an RTL copy whose capture live bit is set by reset (the surviving mutant of release 1.5); an RTL copy
       whose capture stage loads every valid word
     - ``cycle 4: residual gate pulsed 1 times for 0 live words`` and ``LANE FAIL, 3 errors``; ``LANE FAIL``
   * - ``scripts/power_breakdown.py`` (``make power-report``)
     - one instance's power scaled by 1.5; a bank macro's row deleted; a lane register renamed
     - a sum 2.758% off, over the 0.1% limit; the netlist instance missing from the table; no stage for the
       name; each ``POWER BREAKDOWN FAIL``
   * - ``scripts/macro_power.py`` (``make power-report``)
     - the release-1.4 runs (shared enable nets); a counts file without ``bank5``; bank 3's reads cut by 10%;
       the release-1.5 counts on a run of the one-enable wrapper alone
     - ``MACRO POWER FAIL psa-120: 1 of 7 within 5.0%; outside: bank0 ... bank5`` (ratios 0.81); a missing
       memory; a ratio of 1.096; ratios of 1.8 to 2.2
   * - ``make scan-sim`` on the trial's netlist (``make trial-checks``)
     - the trial change with the spare flop's ``SCE`` on ``eco_mode_load``; the trial netlist with the ``SCD``
       after ``u_packet.state[0]`` tied to 0
     - ``chain 0: length 1303, 402 bits compared, 58 wrong`` and ``SCAN FAIL 1 of 6 chains``; ``chain 1 is open or
       forks after 39 flops`` and ``CHAINS FAIL``
   * - the cut queries of ``flow/metal_eco.tcl``
     - a register that the net does not reach; a net with three loads that reach the register; a chain link
       through a hold buffer; a net that no flop drives; a pin named twice
     - ``finds 0 pins``, ``finds 3 pins`` and the stage stopped in each case
   * - ``scripts/reference_pin.py``
     - the 140 MHz grade's release-1.5 arrivals with the former limit of 6 ps
     - ``REFERENCE PIN FAIL g_lane[1].u_lane.partial_first$_DFF_P_/CLK lies 6.30 ps from the helper's pick at
       some corner, limit 6.00 ps``
   * - ``scripts/check_reads.py --halves`` (``make reads PRODUCT=psa-sp``, ``make -f tools/sim.mk reads-sp``)
     - model counts without halves; a missing, cut or unreadable log; a two-port log; a ``psa-sp`` log checked
       without ``--halves``; the wrong case's counts; the before counts (every word read); the planted faults of
       ``tests/cases/read_faults_sp`` (``make -f tools/sim.mk reads-faults``)
     - ``READS FAIL`` in each case (1,519 differences for the wrong case; 10,310, 1,163, 1,163 and 266 on the four
       runs for the before counts); every planted fault ``KILL``, two of them with the port bench passing
   * - the collision assertion (``make -f tools/sim.mk collision``)
     - the arming taken out (``tests/cases/collision/random_start/unarmed.patch``) from eight random start
       states; a patch that makes no collision (``bank_read_not_live``) given as a collision fault; a read enable
       left unknown after reset (``tests/cases/collision/unknown``); a non-colliding patch given as an unknown
       one
     - the assertion fires in 48 of 96 random-start runs (control ``KILL``); ``FAIL bank_read_not_live no
       collision message``; ``unknown enable after reset (write 00, read xx)`` in four states (``KILL``); ``FAIL
       bank_read_not_live no unknown-enable message in four states``
   * - ``scripts/macro_power.py``, single-port halves (``make power-report PRODUCT=psa-sp``)
     - counts without halves; the before counts; every bank write moved to half 0
       (``tests/cases/macro_power/make_wrong_half.py``); a copy of a run with the fourteen macros' rows scaled
       by 0.92
     - ``the counts are not split by half``; ``-51.66%, 0 of 7 memories``; ``+1.82%, 7 of 7 memories and 2 of 14
       macros within 5.0%``; ``-6.28%``; each ``MACRO POWER FAIL``
   * - ``scripts/check_floorplan.py``, stacked memories (``make check-floorplan PRODUCT=psa-sp``)
     - the first ``psa-sp`` placement before the stacked rules (14 macros for 6 lanes); the trace buffer's half 1
       turned to R0 in a copy of the placed DEF; the placement of run r23 with the lane regions held to the
       site exactly
     - ``FAIL memories found``; ``FAIL memory orientation trace (half 0 pins south ..., half 1 pins south
       ...)``; ``FAIL lane regions lane 0 has 1 cells outside its region`` (a cell one site over the region's
       east edge, which the placer's own check accepts; the check now allows one site at the east and west
       edges)
   * - ``scripts/insertion_delay.tcl`` on single-port macros
     - the first ``psa-sp`` layout before the script knew them
     - ``g_lane[5].u_bank.g_half[1].u_macro/B_CLK is missing or has no clock arrival`` and ``INSERTION FAIL``
       (15 faults)
