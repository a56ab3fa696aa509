Run r5: full sign-off of the layout built with the kit's Liberty
=================================================================

The layout of commit 660c1c5 (kit's Liberty in every step, fixed outline), with the bench of commit 87bb58a
(reset sweep, one-edge first resets), was signed off in full from the working tree at commit cdeeddf with
``signoff run signoff/psa.toml --record``, which wrote ``runs/signoff.csv``. The rest of ``make signoff`` then ran
on the same database: the equivalence of the final netlist, the views and their checks, the own checks, the
four-state X check, the LANES = 4 and 7 builds, the floorplan check and the path report. Everything passed.

Sign-off verdict (last lines)::

    PASS  drc          3 of 3 items passed
    PASS  faults       2 of 2 items passed, 18 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS psa: 30 passed; not applicable: frozen, rebuilt, levels, record

DRC ran the kit's main and extra rules. The faults note says that the copies of the project lacked large built
files because the build folder was over 3 GB, and both faults were still caught.

Own checks on the same database::

    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0 ...   (make equiv-final)
    INSERTION PASS max=1.931 ns cap=2.700 ns       (slow, sign-off SPEF)
    INSERTION PASS max=0.868 ns cap=2.700 ns       (fast)
    LANE SLACK PASS worst=1.035 ns
    CHECK-LIBERTY PASS ports=215 inputs=142 with_arcs=139 exempt=2 outputs=73 corner_entries=8176
    CHECK-MODEL PASS corners=2 compared=1696 tolerance=10ps
    LEF CHECK PASS 215 signal pins, 2 supply pins, 6 layers
    NETLIST CHECK PASS netlist 46575 instances, DEF 168342 components of which 121767 fill cells
    SDC CHECK PASS func slow setup slack 0.9917 ns, sign-off 0.9923 ns, difference -0.0006 ns
    SDC CHECK PASS func fast hold slack 0.0507 ns, sign-off 0.0511 ns, difference -0.0004 ns
    TM2 PASS shapes=0 labels=0 spacing=0
    SCAN PASS 6 chains
    XCHECK PASS
    floorplan and scan targets met

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r2 (platform Liberty)
     - r5
   * - setup slack, func, slow
     - +0.823 ns
     - +0.992 ns
   * - setup slack, shift, slow
     - +20.93 ns
     - +20.61 ns
   * - hold slack, fast (func and shift)
     - +0.060 ns
     - +0.051 ns
   * - worst lane loop (own script, sign-off SPEF)
     - +0.534 ns
     - +1.035 ns
   * - insertion delay, flops / SRAM clock pins, slow
     - 1.847 / 0.912 ns
     - 1.931 / 1.004 ns
   * - SRAM clock lead over the driving flops, slow
     - 0.73 to 1.22 ns
     - 0.71 to 1.32 ns
   * - mean clock arrival (slow) / skew / clock slew at typical
     - 1.595 / 0.234 ns / 72 ps
     - 1.690 / 0.237 ns / 75 ps
   * - port skew
     - 0.092 ns
     - 0.074 ns
   * - static drop, top straps every 100 um
     - 0.09% (1.06 mV)
     - 0.084% (1.00 mV)
   * - power, workload run
     - 71.3 mW
     - 72.1 mW
   * - cells placed / cell area
     - 46,301 / 843,329 um2
     - 46,568 / 847,642 um2
   * - utilization, final
     - 54.8%
     - 55.0%
   * - coverage / mutants
     - 100% / 28 of 30, 19 of 20
     - 100% / 28 of 30, 19 of 20

The r3 layout read 1.594 ns of mean arrival with the kit's Liberty too (run r4), so the later arrival is the
rebuilt tree's, which is about 0.09 ns slower at its latest flop.

Worst paths
-----------

From ``make path-report`` (one session per mode and corner, the sign-off's SPEF; slack in ns, the three largest
stages with their delay in ns). Its worst figures equal the sign-off's within 0.6 ps.

Setup, func, slow::

    +0.992  u_ingest.sample_index[1]/Q -> u_ingest.product[5][28]/D
            sdfrbpq_1 0.389, buf_1 (rebuffer13115) 0.308, a21oi_1 0.289
    +1.000  u_ingest.product[2][2]/Q -> u_ingest.crosstalk[31]/D
            sdfrbpq_1 0.574, xor2_1 0.288, a21o_1 0.248
    +1.007  u_ingest.sample_index[0]/Q -> u_ingest.product[1][27]/D
    +1.013  u_ingest.coef_tap[3][3]/Q -> u_ingest.product[3][27]/D
            sdfrbpq_1 0.585, nor2_1 0.509, nor2b_1 0.375
    +1.035  g_lane[3].u_lane.square_first/Q -> g_lane[3].u_lane.sum[19]/D
            sdfrbpq_2 0.452, and2_2 0.299, a21o_2 0.282

Hold, func and shift, fast::

    +0.051  bas_tdata[7] -> u_basis_input.pin_data[7]/D        buf_1 0.059, hold buf_1 0.046
    +0.052  evt_tdata[15] -> u_event_input.pin_data[15]/D      buf_1 0.074
    +0.054  bas_tdata[4] -> u_basis_input.pin_data[4]/D        dlygate4sd1_1 0.104
    +0.059  bas_tdata[24] -> u_basis_input.pin_data[24]/D      dlygate4sd1_1 0.103
    +0.059  u_ingest.g_coef_beat[4].word[0][6]/Q -> u_ingest.g_coef_beat[7].word[3][6]/SCD

Shift setup, slow: the five worst run from ``res_tready`` to the result flops, +20.609 to +20.642 ns.

Worst path of each group, func:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, slow
     - Hold, fast
     - Worst setup path and its largest stages
   * - lane loop
     - +1.035
     - +0.069
     - ``square_first`` to ``sum[19]`` of lane 3; lanes 0 to 5: +1.091, +1.135, +1.057, +1.035, +1.088,
       +1.043
   * - SRAM read data
     - +1.385
     - +1.663
     - lane 5's ``B_DOUT[21]`` to ``capture_basis[21]``; the memory's read 6.916 ns
   * - SRAM inputs
     - +4.988
     - +0.181
     - ``u_loader.bank_write[3]`` to bank 3's ``A_MEN``; flop 0.997, ``buf_2`` 0.471. Hold: lane 5's
       ``read_addr_copy[5]`` to ``B_ADDR[5]``
   * - input ports
     - +1.642
     - +0.051
     - ``res_tready`` to ``u_result.res_tdata[14]``; ``nand2b_2`` 0.475, input ``buf_1`` 0.378
   * - output ports
     - +2.400
     - +0.126
     - ``u_result.res_tdata[38]`` to its port; a ``buf_1`` of the repair 0.892, flop 0.520
   * - clock-gate enables
     - +3.039
     - +0.399
     - ``u_reset.rst[4]`` to the loader's beat gate; ``nand2_1`` 1.348

At a clock 10% faster (7.575 ns, port delays scaled) every group keeps positive setup slack: lane loop +0.278,
SRAM read data +0.628, SRAM inputs +4.231, input ports +1.185, output ports +1.978, clock-gate enables +2.282. The
ingest's products (+0.992 now) would come to about +0.23 ns. Hold does not move with the period.

If the clock were raised by 10%, we would change these next, in this order. The ingest's coefficient products
would get their operand registers placed next to the multiplier and the high fan-out ``sample_index`` copied per
product, since repair already hangs ``rebuffer`` cells on them. The lane loop's three-input saturating add would
be mapped with its sum path kept apart from the compare, so that placement keeps each lane's carry chain short,
as the loop then keeps only about 0.3 ns. The SRAM read path, which binds next at 0.63 ns, would get a larger
clock lead on the banks, which the macros' input hold (+0.18 ns at fast) still allows. The ``buf_1`` that repair
put before ``res_tdata[38]`` (0.89 ns) would be sized up, although the output ports keep 2 ns.

Not run, and caveats
--------------------

The path report holds only its worst setup and hold figures to the sign-off's. Its output-port group reads 0.07
to 0.14 ns below the sign-off's own output items (2.311 against 2.455 ns setup on the r3 layout), because the
router's timer takes the reference pin's clock path with the opposite derate and may pick another reference flop.

DRC density rules were not run, since the sign-off command checks density only when asked. The memories are the
kit's black boxes in DRC and LVS.
