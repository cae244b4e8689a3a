# Hit clusterer, ORFS settings of routing and finishing

# Global route
export PRE_GLOBAL_ROUTE_TCL = flow/global_route_pre.tcl

# Fill cells without decap, whose Metal1 breaks the kit's spacing rules when
# placed after the router. The wider ones draw a GatPoly bar and an Activ tie
# strip, which the die needs for the kit's global GatPoly density of 15%.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
