# Before detailed routing

# Fill the free sites with decap cells before routing, so that the router
# routes around their Metal1 and the front-end layers reach the kit's density
# minimums. Gaps under four sites get plain fill cells.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
