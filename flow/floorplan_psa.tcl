# Six-lane block: outline, memories, pins and lane limits

# outline
# The die, the core and the memories were fixed at the RTL freeze (commit
# 2030d5a), from a core that held the frozen netlist at 53% starting
# utilization with a 3:2 aspect, and stay put for every later netlist. The
# margins are whole sites and rows, so the tracks line up with the cells.
set core_width 2277.12
set core_height 1519.56

# memories
# Two bank columns end at the east edge of the core with an 80 um routing gap
# between them, because only Metal5 crosses a memory. From the north: a loader
# strip, banks 0 and 1, channel 1 (lanes 0 to 3), banks 2 and 3 turned (MX)
# back to back with banks 4 and 5, channel 2 (lanes 4 and 5), and the
# sequencer, reduction and result in the south. The trace buffer is turned
# (R90) so that its pin edge faces east into the mouths of both channels, with
# the broadcast register in the 100 um strip between. Origins are lower-left
# corners in um, on the site and row grid.
set memory_places {
  bank0        {836.16 1224.72 R0}
  bank1        {1601.28 1224.72 R0}
  bank2        {836.16 669.06 MX}
  bank3        {1601.28 669.06 MX}
  bank4        {836.16 430.92 R0}
  bank5        {1601.28 430.92 R0}
  trace_buffer {516.00 347.76 R90}
}

# column gaps that get a partial blockage, as west and east bank
set column_gaps {0 1 4 3}

# channels
set macro_height [um [[$db findMaster $sram_master] getHeight]]
set channel1_y [expr {669.06 + $macro_height}]
set channel1_height [expr {1224.72 - $channel1_y}]
set channel2_y 220.82
set channel2_height [expr {430.92 - $channel2_y}]
set channel_lines [list [format "channel 1 %.2f um high from y %.2f, channel 2 %.2f um high from y %.2f" \
  $channel1_height $channel1_y $channel2_height $channel2_y]]

# lane limits
# A lane's region grows from its bank's pin edge toward this y: the middle of
# channel 1 for the lanes that share it, the south end of channel 2 for lanes
# 4 and 5.
set channel1_middle [expr {$channel1_y + $channel1_height / 2}]
set lane_limits [dict create 0 $channel1_middle 1 $channel1_middle 2 $channel1_middle 3 $channel1_middle \
  4 $channel2_y 5 $channel2_y]

# pins
# West edge, from the north: event port, clk and rst_n at the middle, scan
# ports below them, then the result port. The basis port takes the north edge
# over the west half.
set middle 771.12
set scan_pin_region left:681.12-761.12
set event_pin_region left:791.12-1492.24
set result_pin_region left:50-671.12
set basis_pin_region top:50-1138.64
