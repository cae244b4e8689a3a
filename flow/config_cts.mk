# Hit clusterer, ORFS settings of the clock tree

# The kit's fanout limit of 8 binds the tree too, so leaf clusters take at most
# eight sinks. A buffer every 300 um on the trunk gave 0.3 ns less insertion
# delay at the slow corner than one every 100 um.
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE     = 300

# Keep the forwarded clock's pad out of the tree
export PRE_CTS_TCL = flow/cts_pre.tcl

# Repair after the tree with the constraints read again, since the port delays
# count from the clock pins once the clocks are propagated
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/cts_repair.tcl
export HITCLUST_FLOW_SDC      = constraints/hitclust_flow.sdc
export HOLD_SLACK_MARGIN      = 0.05

# Leave the stock metric reports out, since report_checks from the inputs
# that select the SPI clock does not end
export SKIP_REPORT_METRICS = 1
