# Repair after the clock tree

# Feed the forwarded clock's pad from the clock root, outside the tree, and
# buffer the wire across the die to it
set block [ord::get_db_block]
set root [[[$block findInst u_pad_hl_clk] findITerm p2c] getNet]
[[$block findInst u_pad_cl_clk] findITerm c2p] connect $root
estimate_parasitics -placement
repair_clock_nets

# Read the constraints again with the tree built, so that the clocks are
# propagated and the port delays count from the clock pins
set ::clock_tree_built 1
read_sdc $::env(HITCLUST_FLOW_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
