Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS, slow (ns)
     - TNS (ns)
     - Hold, fast (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - s1
     - synthesis
     - -0.98 (ideal clock, fan-out wires)
     - -194.3
     - not timed
     - 
     - 
     - 665,916 (777,929 with scan flops)
     - ``s1_first_synthesis.rst``
   * - p1
     - placement, trial global route
     - +0.847 (ideal clock)
     - 0
     - not timed
     - 0
     - 
     - 812,702
     - ``p1_first_placement.rst``
   * - c1
     - clock tree, scratch tries
     - see record
     - 0
     - see record
     - 
     - 
     - 
     - ``c1_clock_tree.rst``
   * - r1
     - routed, GDS, full sign-off
     - +0.796
     - 0
     - +0.036
     - 0
     - 0
     - 844,171
     - ``r1_first_signoff.rst``
   * - r2
     - routed, GDS, full sign-off (PASS)
     - +0.823
     - 0
     - +0.060
     - 0
     - 0
     - 843,329
     - ``r2_signoff.rst``
   * - r3
     - full sign-off with the extra DRC rules and faults (PASS)
     - +0.823
     - 0
     - +0.060
     - 0
     - 0
     - 843,329
     - ``r3_full_drc.rst``
   * - r4
     - sign-off of the r3 layout with the kit's Liberty, then the layout rebuilt against it
     - +0.525, then +0.992
     - 0
     - +0.034, then +0.051
     - 0
     - 0
     - 843,329, then 847,642
     - ``r4_kit_library.rst``
   * - r5
     - routed, GDS, full sign-off with record (PASS), own checks, views
     - +0.992
     - 0
     - +0.051
     - 0
     - 0
     - 847,642
     - ``r5_signoff.rst``
   * - r5d
     - static drop at three top strap pitches on the r5 layout
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r5_signoff.rst`` (figures in ``doc/integration.rst``)
   * - r6
     - fresh clone, make signoff, views, release (PASS)
     - +0.992
     - 0
     - +0.051
     - 0
     - 0
     - 847,642
     - ``r6_release.rst``
   * - r7
     - fresh clone, make signoff with the hand-off SDCs, scan enable, antenna and density checks; release 1.1
       (PASS), same layout
     - +0.992
     - 0
     - +0.051
     - 0
     - 0
     - 847,642
     - ``r7_handoff.rst``
   * - r8
     - fresh clone of release 1.1, make signoff to the end, release (PASS), same layout
     - +0.992
     - 0
     - +0.051
     - 0
     - 0
     - 847,642
     - ``r8_release.rst``
   * - r9
     - ECO stage tried on the r5 layout, then every layout check of the sign-off on its result (no release)
     - +0.994
     - 0
     - +0.075
     - 0
     - 0
     - 853,790
     - ``r9_eco_trial.rst``
   * - r10
     - 140 MHz grade: the flow at 7.143 ns, its ECO stage, sign-off ``psa-140`` (PASS); the 120 MHz layout
       rebuilt byte for byte and signed off as ``psa-120`` (PASS)
     - +0.372 (140 MHz)
     - 0
     - +0.0505
     - 0
     - 0
     - 848,631
     - ``r10_grade140.rst``
   * - r11
     - fresh clones of commit 0e23348, make signoff of each grade to the end, release 1.2 (PASS for both),
       same layouts as r10
     - +0.992 (120 MHz), +0.372 (140 MHz)
     - 0
     - +0.051, +0.0505
     - 0
     - 0
     - 847,642, 848,631
     - ``r11_release.rst``
   * - r12
     - both grades rebuilt from placement with 40 spare-cell clusters, sign-off of each (PASS after the record was
       renewed)
     - +0.977 (120 MHz), +0.236 (140 MHz)
     - 0
     - +0.040, +0.053
     - 0
     - 0
     - 861,121, 862,016
     - ``r12_spares.rst``
   * - r13
     - metal-only ECO trial on the 120 MHz base (14 spares, metal only), sign-off ``psa-120-single_event`` (PASS)
     - +0.977
     - 0
     - +0.039
     - 0
     - 0
     - 861,121
     - ``r13_metal_eco_trial.rst``
   * - r14
     - fresh clones of commit 683a9ee, make signoff of each grade to the end, release 1.3, and make trial
     - see record
     - 
     - 
     - 
     - 
     - 
     - ``r14_release.rst``
   * - r15
     - 140 MHz grade without spare clusters in the lane regions (``SPARE_LANE_CLUSTERS=0``), placement to the
       final stage in a scratch folder, lane loops against releases 1.2 and 1.3 (a measurement, no release)
     - +0.135 (the flow's own parasitics)
     - 0
     - +0.032 (the flow's own parasitics)
     - 
     - 0 (router)
     - 861,185
     - ``r15_lane_spares.rst``
   * - r16
     - the views' SDC-check warnings traced (both grades, checks rerun), and the rail-end rule for the tree tried on
       both grades and an early psa7 placement (drop analysis only)
     - see record
     - 
     - 
     - 
     - 0 (router)
     - 
     - ``r16_review_findings.rst``
   * - d1
     - psa7: first synthesis, placement, layout and sign-off (28 checks passed, power, ir, rebuilt and record
       not yet runnable)
     - +0.582
     - 0
     - +0.046
     - 0
     - 0
     - 921,626
     - ``d1_psa7_first_layout.rst``
   * - d2
     - psa7 with the rail rule, views committed, sign-off with the lock and ``--record`` (PASS), own checks
     - +0.784
     - 0
     - +0.064
     - 0
     - 0
     - 923,081
     - ``d2_psa7_signoff.rst``
   * - r17
     - fresh clones of commit 5ba95df, make signoff of both grades and psa7 to the end, release 1.4
     - see record
     - 
     - 
     - 
     - 
     - 
     - ``r17_release.rst``
   * - r18
     - power of the released designs, of release 1.4 with the one-enable wrapper alone, and of release 1.5
     - see record
     - 
     - 
     - 
     - 
     - 
     - ``r18_power.rst``
   * - r19
     - metal-only ECO trial moved to the release-1.5 base of the 120 MHz grade, cut pins found by query, scan
       shift among the trial's checks, sign-off ``psa-120-single_event`` (FAIL on record alone, then recorded)
     - +1.064
     - 0
     - +0.028
     - 0
     - 0
     - 867,980
     - ``r19_trial_15.rst``
   * - r20
     - fresh clones of commit 300d434, make signoff of both grades and psa7 (release-1.5 layouts); record renewed
     - +1.064 / +0.304 / +0.516
     - 0
     - +0.028 / +0.054 / +0.035
     - 0
     - 0
     - 867,980 / 867,124 / 931,172
     - ``r20_signoff_15.rst``
   * - r21
     - fresh clones of commit b56d7d6, make signoff of both grades and psa7 to the end, release 1.5, and make
       trial in the 120 MHz clone (a first set of clones of cb73305 failed two own checks)
     - +1.064 / +0.304 / +0.516
     - 0
     - +0.028 / +0.054 / +0.035
     - 0
     - 0
     - 867,980 / 867,124 / 931,172
     - ``r21_release.rst``
   * - r22
     - synthesis of psa-sp (single-port memories), outline from 53% starting utilization
     - +0.15 (synthesis estimate)
     - 0
     - not timed
     - 
     - 
     - 676,735 (789,518 with scan flops)
     - ``r22_sp_first_synthesis.rst``
   * - r23
     - psa-sp floorplan, placements and five whole flow runs (tries A to E), E kept
     - +0.839 (E, flow's report)
     - 0
     - see record
     - 0.0% of the die over 100% (E)
     - 0
     - see record
     - ``r23_sp_first_placement.rst``
   * - r24
     - make signoff PRODUCT=psa-sp in the main tree, twice (the views' hold check failed the first; ports' hold
       margin), views and record renewed
     - +0.924
     - 0
     - +0.058
     - 0
     - 0
     - 877,538
     - ``r24_sp_signoff.rst``
   * - r25
     - fresh clones of commit 77eaf92, make signoff of psa-sp, both grades and psa7 to the end, release 1.6 (four
       SIGNOFF PASS), and make trial in the 120 MHz clone
     - +0.924 / +1.064 / +0.304 / +0.516
     - 0
     - +0.058 / +0.028 / +0.054 / +0.035
     - 0
     - 0
     - 877,538 / 867,980 / 867,124 / 931,172
     - ``r25_release.rst``
   * - r26
     - metal-only ECO trial on the release-1.6 bases of psa7 and psa-sp (``make trial PRODUCT=...``): the
       grade's change fails the fanout limit on ``state[1]``, the derivatives' change passes, SIGNOFF PASS 30 each
     - +0.516 / +0.924 (as the bases)
     - 0
     - +0.035 / +0.058
     - 
     - 0
     - 
     - ``r26_derivative_trials.rst``
   * - r27
     - the sign-off's power check on the release-1.6 layouts of the four products with the case in which no lane
       stops (nostop, nostop_l7): 682.3 / 685.2 / 772.4 / 598.3 pJ per cycle, psa-sp's macro report fails
       (-5.19%)
     - not timed
     - 
     - not timed
     - 
     - 
     - 
     - ``r27_nostop_energy.rst``
   * - r28
     - global route of the routing stage redone on the clock tree databases of psa-sp and psa-120 (no layout
       change): where the overflow lies and why detailed routing takes it
     - not timed
     - 
     - not timed
     - 2,618 / 248, equal to the stages'
     - 0 (the stages' detailed route)
     - 
     - ``r28_sp_overflow.rst``
   * - r29
     - release 1.7 (commit 42a8c55), four fresh clones: ``make signoff``, ``--release``, ``make trial`` on the
       120 MHz, psa7 and psa-sp bases, ``make power-bound``; every layout equal to release 1.6
     - +1.064 / +0.304 / +0.516 / +0.924
     - 0
     - +0.028 / +0.054 / +0.035 / +0.058
     - 
     - 0
     - 867,980 / 867,124 / 931,172 / 877,538
     - ``r29_release.rst``

WNS and hold of r1 to r13 are the sign-off command's figures with extracted parasitics; r1 to r3 read the platform's
copy of the cell Liberty, r4 and later the kit's release. The layout pictures ``layout.png`` (120 MHz) and
``layout_140.png`` and ``layout_psa7.png`` are of the release-1.5 databases of run r20 (their ECO stage), drawn by
``flow/picture.tcl`` with ``IMAGE_WIDTH=900``; ``layout_psa-sp.png`` is the ECO stage of run r24 (the layout of
release 1.6) and ``layout_psa-sp_placed.png`` its placement (run r23), drawn the same way. ``congestion_psa-sp.png``
is the global-route overflow of run r28, drawn by ``scripts/congestion_map.py`` (``make congestion-report
PRODUCT=psa-sp``). ``signoff.csv`` holds the figures that the record check compares, one set for each grade
(``psa-120`` and ``psa-140``), one for the trial (``psa-120-single_event``) and one for the seven-lane derivative
(``psa7``), renewed for release 1.5 on the layouts of runs r19 and r20, one for ``psa-sp`` (run r24) and one
for each derivative's trial (run r26).
