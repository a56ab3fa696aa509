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
   * - model tests
     - 15 wrong model values in a copy of the model
     - every targeted test failed
