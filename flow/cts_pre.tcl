# Before the clock tree

# Take the forwarded clock's pad off the clock root, so that the tree builder
# does not balance it as a sink. It goes back on the root after the tree.
set block [ord::get_db_block]
[[$block findInst u_pad_cl_clk] findITerm c2p] disconnect
