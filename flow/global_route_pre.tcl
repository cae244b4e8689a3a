# Before global routing

# Read the flow constraints again, since the stage starts from the tree's copy
set ::clock_tree_built 1
read_sdc $::env(HITCLUST_FLOW_SDC)
source flow/corner_rc.tcl

source flow/cluster_link_delay.tcl
source flow/shift_hold_delay.tcl
source flow/spi_reset_delay.tcl

# Buffer the nets into the delay cells while the cells are still free: once
# they are dont_touch, the repair cannot buffer in front of them (RSZ-3006 on
# cl_data_core[24], whose register sits 1,100 um from its pad)
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Connect the delay cells' supply pins and place them. global_connect skips
# dont_touch cells, so it comes first.
global_connect
detailed_placement

# Keep repair from taking the delay cells out as buffers
set_dont_touch [get_cells {cluster_link_delay* shift_reset_delay* shift_scan_delay* spi_reset_delay*}]

# Keep more of Metal2 and Metal3 free for pin access, which shortens detailed
# routing. The placer reads the stock adjustment, so this is set here alone.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
