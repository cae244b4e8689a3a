# Hit clusterer, ORFS settings of routing and finishing

# Global route
export PRE_GLOBAL_ROUTE_TCL = flow/global_route_pre.tcl

# Detailed route, with decap cells placed ahead of it
export PRE_DETAIL_ROUTE_TCL = flow/detail_route_pre.tcl

# Fill the last gaps after routing with plain fill cells, since decap cells
# placed after the router break the kit's Metal1 spacing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
