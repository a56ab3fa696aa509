Run d2: psa7 with the rail rule, signed off with the lock
=========================================================

The layout of run d1 was rebuilt with two changes: the basis pin region ending at x = 1,200 um (commit 493eeed)
and the tree stage's rail-end rule of run r16 (commit a29d9ac), which moved 32 of 312 clock buffers off
one-sided rail stretches and left none there after the repairs. Every stage ran in about a minute, with no router
violation. The views were built and committed under ``handoff/psa7/``, and the sign-off ran with ``--record``.

::

    SIGNOFF PASS psa7: 31 passed; not applicable: frozen, levels, record
    figures: bench_event_cycles=5280 synth_cells=41728 die_area_um2=3.9246e+06 core_area_um2=3.8375e+06
      cell_area_um2=9.2308e+05 wire_length_um=3.2414e+06 power_mw=81.952 period_ns=8.333
      setup_slack_ns=0.78431 hold_slack_ns=0.064108

The project's own checks of ``make signoff`` then ran one by one on the same layout (``make equiv-final
views-check checks path-report check-floorplan check-spares xcheck sim-lanes antenna-strict density-report
em-bound PRODUCT=psa7``), all passing:

::

    Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 8
    LEF CHECK PASS 215 signal pins, 2 supply pins, 6 layers
    NETLIST CHECK PASS netlist 51710 instances, DEF 183631 components of which 131921 fill cells
    PIN ACCESS PASS 215 block pins routed from the top, 0 router DRC violations
    SDC CHECK PASS func slow setup slack 0.7847 ns, sign-off 0.7843 ns, difference +0.0003 ns, limit 0.0157 ns
    SDC CHECK PASS func fast hold slack 0.0642 ns, sign-off 0.0641 ns, difference +0.0001 ns, limit 0.0030 ns
    INSERTION PASS max=2.050 ns cap=2.700 ns
    LANE SLACK PASS worst=0.875 ns
    SCAN PASS 6 chains
    SCAN ENABLE PASS fast hold worst 0.121 ns over 8281 test enables
    XCHECK PASS
    SPARES PASS 946 spare cells in place, 946 free, 0 used
    ANTENNA STRICT PASS 0 markers, 31 rules
    EM BOUND PASS worst 38.6% of the bound (VSS Metal1), limit 80%

The views' SDC-check logs hold no ``STA-0106`` (finding R13-1). With the rail rule the worst Metal1 share is 38.6%
of the bound, on a VSS rail fed from both sides, against 67.8% in the rule's test on an early placement without
it (finding R13-2).

.. list-table::
   :header-rows: 1

   * - Figure
     - d1 (first layout)
     - d2
   * - setup slack, func, slow
     - +0.582 ns
     - +0.784 ns
   * - hold slack, fast
     - +0.046 ns
     - +0.064 ns
   * - setup slack, shift, slow
     - +20.81 ns
     - +20.83 ns
   * - worst lane loop (lanes 0 to 6)
     - 
     - +0.875 ns (lane 2), lane 6 +0.977 ns
   * - insertion, flops / SRAM clock pins
     - 
     - 2.050 / 1.038 ns
   * - SRAM clock lead over the driving flops
     - 
     - 0.78 to 1.33 ns
   * - static drop
     - not run
     - 0.058%
   * - power, workload
     - not run
     - 81.95 mW
   * - placed cells, cell area
     - 51,691, 921,626 um2
     - 51,702, 923,081 um2

The layout picture is ``layout_psa7.png``. Not run here: ``make signoff PRODUCT=psa7`` as one command (its parts
ran one by one above); release 1.4 runs it from a fresh clone (run r17).
