Run p1: floorplan and first placement
=====================================

The floorplan script sized the core from the synthesized netlist for a starting utilization of 53%, counting every
flop at the scan flop's area, and placed the memories by query from the data flow.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 2,297.28 x 1,542.24 um (1.49:1)
   * - core
     - 2,277.12 x 1,519.56 um
   * - starting utilization
     - 52.95% (777,612 um2 of cells with scan flops and 1,054,551 um2 of memories)
   * - channel 1 / channel 2 / south region / loader strip
     - 336.1 / 210.1 / 210.1 / 84.0 um high
   * - gap between bank columns
     - 79.6 um
   * - halos
     - 10 um around every memory

Three problems of the first tries shaped the placement script:

* Synthesis left one tie cell on all 7,900 flop reset pins, and repair built about 1,500 buffers for that
  constant. Each load now gets its own tie before placement, which saved about 970 buffers.
* Left free, the bank read-data capture flops ended up as far as 200 um from their pins. They are now placed at
  their pins and held through the first global placement. All are within 23.4 um (mean about 18 um).
* Lanes 2 and 3 drifted about 500 um south toward the reduction. Each lane now has a region in front of its bank,
  sized from the lane's area at 55% fill. Regions over the whole half-channel had pushed 2.8% of the die over 100%
  routing demand.

Placed timing at the slow corner, ideal clocks and placement wires::

    worst setup slack 0.847 ns, TNS 0.000 ns (slow corner)
    lane 0 loop         0.970 ns  g_lane[0].u_lane.square_first -> g_lane[0].u_lane.sum[29]
    lane 2 loop         1.307 ns  g_lane[2].u_lane.square[0][1] -> g_lane[2].u_lane.sum[29]
    memory outputs      0.847 ns  g_lane[0].u_bank.u_macro/B_DOUT[3] -> g_lane[0].u_lane.capture_basis[3]
    trace broadcast     4.033 ns  u_sequencer.trace_word[26] -> g_lane[5].u_lane.capture_trace[26]
    input ports         1.781 ns  res_tready -> u_result.queue_count[1]
    output ports        2.813 ns  u_result.res_tdata[48] -> res_tdata[48]

The trial global route used 12.3% of the routing resources, Metal4 the most at 18.1%, with no region over 100%.
Six scan chains of 1,281 to 1,282 flops were stitched by location. The placed, stitched netlist was proved equal
to the RTL, and the early sign-off passed its lock, sdc, constrained and exceptions checks on the placed DEF.
