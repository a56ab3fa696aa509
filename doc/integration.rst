Integration notes
=================

These notes are for the chip team that places the PSA engine next to the trigger and fetch blocks. The ports,
packets and results are specified in ``doc/interface.rst``, and the plan with its floorplan is in
``doc/plan.rst``.

Views
-----

``make views`` builds the hand-off views from the routed database into ``build/psa/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``psa.gds``
   * - abstract
     - ``psa.lef``
   * - timing, slow corner (1.08 V, 125 C)
     - ``psa_slow.lib``
   * - timing, fast corner (1.32 V, -40 C)
     - ``psa_fast.lib``
   * - netlist with scan
     - ``psa.v``
   * - parasitics
     - ``psa_slow.spef``, ``psa_fast.spef``
   * - constraints
     - ``psa_func.sdc``, ``psa_shift.sdc``

Each timing view is written in a session with only its own corner loaded, from constraints without the driving
cell, so that the fast view carries the fast clock-to-output.

Placement at the top
--------------------

Event and result pins lie on the west edge and must face the trigger block. ``clk`` and ``rst_n`` are at the
middle of the west edge, and the scan pins below them. The basis pins lie on the north edge over the west half,
toward the fetch block. Signals use Metal1 to Metal5 inside the block. TopMetal2 is free over the whole block.

Clock
-----

The block has one clock input, ``clk``, with no asynchronous domain. Its tree reaches every flop and all fourteen
SRAM clock pins within 2.7 ns at the slow corner, and the neighbours' trees are built to the same insertion delay.
The SRAM clock pins run ahead of the flops that drive them, by design, to meet the macros' input hold. In run r2
the flops' clock arrives 1.56 to 1.85 ns after the ``clk`` pin at the slow corner (mean 1.60 ns, as sign-off
reads it), the SRAM clock pins 0.53 to 0.91 ns after it, and 0.70 ns at the fast corner on average. The port
budgets count from the mean arrival, so the neighbours' trees should be built to about 1.6 ns at the slow
corner.

Reset and stream restart
------------------------

``rst_n`` is synchronous and active low. One rising edge with ``rst_n`` low is enough. A reset loses every event,
basis beat and result in flight, and returns the engine to the identity matrix and a grid of 4 x LANES points.
Neither stream carries a tag, so the neighbours must restart with the engine:

* The trigger block restarts at a packet boundary and sends its configuration packets (matrix and grid size)
  again before any event.
* The fetch block restarts at a pass boundary, drops its open group and every pending pass, and returns its grid
  size to 4 x LANES points, so that its grouping matches the engine's again.
* The trigger block closes every group of fewer than four events, with the group-end flag or a group-end packet.
  An open group waits with no time-out, because the fetch block must mirror the grouping exactly.

Power
-----

The block's supply pins are its TopMetal1 straps, 4 um wide, running north to south with a VDD and VSS pair
every 40 um. The top feeds them from its TopMetal2 straps where those cross the block. The block's own static
drop was 0.09% (1.06 mV) of the 1.2 V supply in run r2, with the top's TopMetal2 straps assumed to run east to
west with each net every 100 um, and the workload drawing 71.3 mW. The top keeps its own drop within the rest
of the 3% per rail, since the two add. With a coarser top grid, ``scripts/power_sources.py --top-layer-pitch``
writes new feed points for the block's sign-off. TopMetal2 lines of the top that pass over the block must keep
the kit's TM2.bR spacing among themselves; the block draws nothing on TopMetal2.

Test
----

Six scan chains run from ``scan_in[k]`` to ``scan_out[k]`` with ``scan_en`` high, at up to 25 MHz. Every clock
gate is transparent while ``scan_en`` is high. The SRAM BIST inputs are tied inactive inside the block, because
memory test belongs to the top, and the macros are not reachable from the chains.
