# Seven-lane derivative psa7: outline, memories, pins and lane limits

# outline
# A 3:2 core at 53% starting utilization with the derivative's first netlist
# (829,148 um2 of cells with scan flops, 1,205,201 um2 of memories). The
# margins are whole sites and rows, as in the six-lane block.
set core_width 2400.00
set core_height 1598.94

# memories
# The six-lane plan grows by 122.88 um east and 79.38 um north, and bank 6
# joins the north row west of bank 0 with the same 80 um gap. Lane 6 takes the
# west end of channel 1 under it, above the trace buffer, so the broadcast and
# the loader reach it as they reach lanes 0 and 1. A fourth bank row would
# need about 380 um more height than a 3:2 core has.
set memory_places {
  bank6        {193.92 1304.10 R0}
  bank0        {959.04 1304.10 R0}
  bank1        {1724.16 1304.10 R0}
  bank2        {959.04 748.44 MX}
  bank3        {1724.16 748.44 MX}
  bank4        {959.04 510.30 R0}
  bank5        {1724.16 510.30 R0}
  trace_buffer {638.88 427.14 R90}
}

# column gaps that get a partial blockage, as west and east bank
set column_gaps {6 0 0 1 4 3}

# channels
set macro_height [um [[$db findMaster $sram_master] getHeight]]
set channel1_y [expr {748.44 + $macro_height}]
set channel1_height [expr {1304.10 - $channel1_y}]
set channel2_y 300.20
set channel2_height [expr {510.30 - $channel2_y}]
set channel_lines [list [format "channel 1 %.2f um high from y %.2f, channel 2 %.2f um high from y %.2f" \
  $channel1_height $channel1_y $channel2_height $channel2_y]]

# lane limits
set channel1_middle [expr {$channel1_y + $channel1_height / 2}]
set lane_limits [dict create 0 $channel1_middle 1 $channel1_middle 2 $channel1_middle 3 $channel1_middle \
  4 $channel2_y 5 $channel2_y 6 $channel1_middle]

# pins
# As in the six-lane block, clk and rst_n at the middle of the west edge and
# the basis port over the north edge's west half, here over bank 6 and the
# west end of bank 0.
set middle 810.81
set scan_pin_region left:720.81-800.81
set event_pin_region left:830.81-1571.62
set result_pin_region left:50-710.81
set basis_pin_region top:50-1200.00
