# Before the clock tree

# Take the forwarded clock's pad off the clock root, so that the tree builder
# does not balance it as a sink. It goes back on the root after the tree.
set block [ord::get_db_block]
set root [[[$block findInst u_pad_hl_clk] findITerm p2c] getNet]
[[$block findInst u_pad_cl_clk] findITerm c2p] disconnect

# Remove the wire buffers that placement put on the clock root, so that the
# tree builder drives the whole way from the pad with its own trunk
set root_buffers {}
foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend root_buffers [$inst getName]
    }
}
puts "Clock root: removing [llength $root_buffers] wire buffers ($root_buffers)"
if {[llength $root_buffers] > 0} {
    remove_buffers {*}$root_buffers
}
