Run r1: first routed layout and first full sign-off
===================================================

The first routed database came from the whole flow on the netlist of the first full synthesis (38,853 cells,
7,689 flops). The clock tree puts the memories on a trunk of their own ahead of the flop tree, as the plan asks
for the macro hold. The router finished with no DRC or antenna violation. We then ran the full sign-off on a copy
of the final stage (``signoff run signoff/psa.toml -D layout=build/snap/r1``).

Sign-off report, failing and summary lines::

    FAIL  structure    5 of 6 items passed, 25 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": bas_tlast
    FAIL  electrical   18 of 19 items passed, 116 s
            fail port_buffers: 22 ports meet logic with no buffer or pad between: bas_tvalid, evt_tvalid,
            res_tdata[16], res_tdata[19], res_tdata[2] and 17 more
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for psa: run once with --record, and commit it
    SIGNOFF FAIL psa (not signed off): 27 passed; failed: structure, electrical, record

Every other check passed, DRC and LVS with no marker, and all three corners in both modes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow corner
     - +0.796 ns
   * - hold slack, func, fast corner
     - +0.036 ns
   * - clock latency (mean) / skew, slow corner
     - 1.616 ns / 0.201 ns
   * - largest insertion delay, flops and SRAM clock pins (own script)
     - 1.793 ns
   * - static drop
     - 0.10% (1.2 mV)
   * - power on the workload run
     - 71.5 mW
   * - utilization, final
     - 54.9%

Diagnosis and fix:

* ``bas_tlast`` is unread by design. The loader frames each pass by count from its group's grid size, as the
  specification states, so the input is listed under ``[[allow]]`` with that reason.
* Sign-off wants a buffer between each switching port and the logic behind it. The pin registers sat directly on
  their ports. The clock-tree stage now runs ``buffer_ports`` on inputs and outputs before the tree is built.
* The record check needs ``runs/signoff.csv``, written by a run with ``--record`` once the layout is final.
