# Power grid

set stage 2_2_pdn
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib.tcl

open_stage 2_1_floorplan

# supplies
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# TopMetal1 runs north to south over everything, memories included, and is
# where the top feeds the block from its TopMetal2 straps. The rails join it
# by stacked vias. Metal5 straps stay over the memories: between the cells
# they would block those stacks (pdngen leaves the rails under them open).
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 16.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# memory grid
# The memory supplies are Metal4 columns on the macro (VDD! next to the pin
# edge, VDDARRAY! beyond it, VSS! full height). Metal5 straps every 20 um
# cross all three on the upright and mirrored banks.
define_pdn_grid -name memory -macro -cells $sram_master -orient {R0 MX MY R180} -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

# The trace buffer is turned, so its supply columns run east to west like
# Metal5. The core's TopMetal1 straps cross them instead, joined by stacked
# vias. Their 40 um pitch puts a VDD strap over the 47 um wide VDD! field.
define_pdn_grid -name turned_memory -macro -cells $sram_master -orient {R90 R270 MXR90 MYR90} -halo 2.0 -grid_over_boundary
add_pdn_connect -grid turned_memory -layers {Metal4 TopMetal1}

pdngen

check_supplies
save_stage
