# Hit clusterer, ORFS settings of routing and finishing

# Global route
export PRE_GLOBAL_ROUTE_TCL = flow/global_route_pre.tcl

# Fill cells without decap, whose Metal1 breaks the kit's spacing rules when
# placed after the router
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
