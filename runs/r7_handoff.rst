Run r7: self-contained hand-off SDCs, scan enable, antennas and density, release 1.1
====================================================================================

A fresh clone of commit 4cd77a1, with an empty build folder, ran ``make signoff`` to the end in 2,980 s.
Since run r6, ``make signoff`` writes the hand-off SDCs without the sign-off command's helper, times ``scan_en``
in shift mode, and runs the stricter antenna deck and the kit's density table on the final GDS. The layout it
built is byte for byte that of runs r5 and r6 (the final DEF and GDS compared equal), so every figure of the
layout is unchanged. In the working tree, on the same layout and with the locked limits beside it,
``signoff run signoff/psa.toml --release`` ran from commit ae3c670, and again from commit 9dcaa1d after the
shift-mode models were added (below).

Verdicts of the fresh clone (``make signoff``)::

    SIGNOFF PASS psa: 30 passed; not applicable: lock, frozen, rebuilt, levels
    PASS  record       15 of 15 items passed
    Verdict: EQUIVALENT (exit 0) ...                                                    (make equiv-final)
    REFERENCE PIN PASS u_basis_input.entry[1][16]$_DFFE_PP_/CLK, within 2.87 ps of the helper's pick at 3 corners
    INSERTION PASS max=1.931 ns cap=2.700 ns                                            (slow)
    LANE SLACK PASS worst=1.035 ns
    INSERTION PASS max=0.868 ns cap=2.700 ns                                            (fast)
    SCAN DESCRIPTION PASS 6 chains of 1281 1282 1281 1282 1281 1282 flops, 18 clock gates on scan_en, shift clock 40 ns
    MANIFEST PASS 31 files, commit 4cd77a11ba8722d00c322218e546e2a2b60346af
    CHECK-LIBERTY PASS ports=215 inputs=142 with_arcs=139 exempt=2 outputs=73 corner_entries=8176
    CHECK-MODEL PASS corners=2 compared=1696 tolerance=10ps
    LEF CHECK PASS 215 signal pins, 2 supply pins, 6 layers
    NETLIST CHECK PASS netlist 46575 instances, DEF 168342 components of which 121767 fill cells
    PIN ACCESS PASS 215 block pins routed from the top, 0 router DRC violations
    SDC CHECK PASS func slow setup slack 0.9917 ns, sign-off 0.9923 ns, difference -0.0006 ns, limit 0.0198 ns
    SDC CHECK PASS func fast hold slack 0.0500 ns, sign-off 0.0511 ns, difference -0.0011 ns, limit 0.0030 ns
    SDC CHECK PASS shift slow setup slack 20.6095 ns, sign-off 20.6095 ns, difference +0.0001 ns, limit 0.4122 ns
    SDC CHECK PASS shift fast hold slack 0.0500 ns, sign-off 0.0511 ns, difference -0.0011 ns, limit 0.0030 ns
    TM2 PASS shapes=0 labels=0 spacing=0
    SCAN PASS 6 chains
    SCAN ENABLE PASS slow setup worst 15.923 ns over 7707 test enables
    SCAN ENABLE PASS fast hold worst 0.070 ns over 7707 test enables
    XCHECK PASS
    floorplan and scan targets met
    PATH REPORT func PASS
    PATH REPORT shift PASS
    ANTENNA STRICT PASS 0 markers, 31 rules
    DENSITY REPORT DONE 10 layers, 60 markers (the block draws no fill)

Release runs in the working tree (commits ae3c670 and 9dcaa1d, the same layout; both printed these lines)::

    PASS  lock         2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       2 of 2 items passed
    PASS  record       15 of 15 items passed
    SIGNOFF PASS psa: 31 passed; not applicable: frozen, rebuilt, levels

Hand-off SDCs
-------------

Before this run the hand-off SDCs sourced ``/opt/signoff/sdc.tcl`` for the helper ``at_mean_arrival``, which
finds the flop nearest the mean clock arrival in each session. They now name one flop for every corner. A first
choice, the flop nearest the mean by midway arrival at all three corners (``u_ingest.chain[514]$_DFF_P_/CLK``,
within 1 ps of the mean at each), read the fast hold slack 4.2 ps below the sign-off's: its early arrival at
fast was 0.6899 ns against 0.6937 ns at the helper's pick, and its late arrival 5 ps later, with the same
midway arrival. The flop is now picked by its early and late arrivals against those of the helper's pick at
each corner (``clock_reference.txt``)::

    corner    mean   early    late helper early    late    diff  helper's pick
    slow    1.6903  1.5845  1.7902       1.5864  1.7907  0.0020  u_basis_input.entry[3][55]$_DFFE_PP_/CLK
    typ     1.0905  1.0183  1.1569       1.0189  1.1598  0.0029  u_packet.data_q[32]$_DFFE_PP_/CLK
    fast    0.7443  0.6930  0.7924       0.6937  0.7935  0.0011  u_basis_input.entry[1][3]$_DFFE_PP_/CLK
    largest difference 2.87 ps over 7689 flop clock pins

With it the SDC check reads the sign-off's worst slacks within 1.1 ps (above). The models, written from the
model SDC with the same pin, stay within 2.3 ps of flat timing.

Scan enable
-----------

``make scan-enable`` times ``scan_en`` in shift mode without its case analysis, with the mode's 16 ns budget::

    slow: arrival at the scan_en port 17.791 ns, at the test enables 18.097 to 24.969 ns
          (0.306 to 7.178 ns after the port); worst setup slack 15.923 ns at
          u_reduce.node_count[0][3][5]$_DFF_P_/SCE
    fast: arrival at the port 0.694 ns, at the test enables 0.789 to 2.860 ns
          (0.095 to 2.167 ns after the port); worst hold slack 0.070 ns at
          u_event_input.entry[1][45]$_DFFE_PP_/SCE

The enable's tree has 1,407 buffers and inverters over 7,707 test enables (counted on the hand-off netlist). Its
depth comes from timing repair in the flow, which leaves ``scan_en`` free so that shift paths get hold repair and
so also sees it against the functional budget of 3.3 ns.

Antennas and density
--------------------

``make antenna-strict`` ran a copy of the kit's antenna deck in which a net counts as protected only where a
diode joins it, on the final GDS (32 million shapes, about ten minutes): no marker on any of its rules. The same
script fails on ``tests/cases/antenna/make_bad_gds.py`` (``runs/own_checks.rst``).

``make density-report`` ran the kit's density deck. The block draws no fill, so every layer but GatPoly lies
below its minimum over the die, and the windows below their minimum are marked too::

    Activ       33.23%  [Min = 35.00%,  Max = 55.00%]
    GatPoly     23.24%  [Min = 15.00%]
    Metal1      25.76%  [Min = 35.00%,  Max = 60.00%]
    Metal2      16.33%  [Min = 35.00%,  Max = 60.00%]
    Metal3      18.93%  [Min = 35.00%,  Max = 60.00%]
    Metal4      19.01%  [Min = 35.00%,  Max = 60.00%]
    Metal5       9.66%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1   19.57%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2    0.00%  [Min = 25.00%,  Max = 70.00%]
    markers: AFil.g 1; M1.j to M5.j 1 each; TM1.c 1; TM2.c 1; M1Fil.h 2, M2Fil.h 15, M3Fil.h 11,
             M4Fil.h 9, M5Fil.h 15 (windows)

The sign-off command leaves density out unless asked, after fill; the integration notes hand the table to the
top's fill.

Shift-mode models (r7b)
-----------------------

After the run, the views gained Liberty models of the shift mode with ``scan_en`` timed (commit e3a6a55). The
fresh clone of run r7 was brought to commit 9dcaa1d and ran ``make views views-check`` on its r7 layout (exit
0). Beside the verdicts above, unchanged, it printed::

    MANIFEST PASS 36 files, commit 9dcaa1dd4c1b23cf8bb5b92769f6aeda763937ec
    CHECK-LIBERTY PASS ports=215 inputs=142 with_arcs=140 exempt=1 outputs=73 corner_entries=8176   (shift models)
    CHECK-MODEL PASS corners=2 compared=1704 tolerance=10ps                                        (shift models)

In the shift models ``scan_en`` has a setup arc of 6.07 ns and a hold arc of 1.21 ns against ``clk`` at slow
(smallest input slew), and its values lie within 0.7 ps of flat timing at slow and 0.2 ps at fast.

Model in a trial top (r7c)
--------------------------

Then ``make views-check`` gained a trial top that holds the Liberty model, timed by the router's timer with the
5% derate that the integration notes ask the top to set on the block (commit ed10eea). The same clone, brought to
commit 4184476, ran ``make views views-check`` again (exit 0)::

    MANIFEST PASS 36 files, commit 41844769c21ff36e160e30b31af2a0c26f684be5
    CHECK-MODEL-TOP PASS corners=2 compared=1696 tolerance=10ps        (functional models)
    CHECK-MODEL-TOP PASS corners=2 compared=1704 tolerance=10ps        (shift models)

The largest difference from the block's flat timing was -2.3 ps at slow (``res_tdata[60]``, early rise) and
-1.0 ps at fast, the same as the model check's own reading of the tables. Without the derate the top reads
``res_tdata[38]`` 170 ps early at slow.

Supply current density (r7d)
----------------------------

``make em-bound`` joined ``make signoff`` after the run (commit 4e30c1c). In the same clone it read the r7
sign-off's current lists::

    net  layer                  largest mA  bound mA   share
    VDD  Metal1-Metal2              0.0853     0.400   21.3%
    VDD  Metal5-TopMetal1           0.0853     1.400    6.1%
    VDD  Metal1                     0.0532     0.160   33.3%
    VDD  Metal4                     0.0536     0.400   13.4%
    VSS  Metal4                     0.0734     0.400   18.3%
    VDD  TopMetal1                  0.1536    24.600    0.6%
    EM BOUND PASS worst 33.3% of the bound (VDD Metal1)

The bound takes each layer at its minimum width and each via as one cut, so the real densities are lower.

Figures against the README
--------------------------

Every figure of the README's table is that of runs r5 and r6, as the layout is the same: setup +0.992 ns (func)
and +20.61 ns (shift), hold +0.051 ns, worst lane loop +1.035 ns, insertion 1.931 ns to flops and 1.004 ns to
SRAM clock pins, static drop 0.084%, power 72.1 mW, 46,568 placed cells, 6,000 cycles per event. Worst paths
are those of run r5 (``r5_signoff.rst``); the path report gave the same worst slacks.
