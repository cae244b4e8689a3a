# Cluster link hold

# Delay each cluster link output by two delay cells in front of its pad. The
# forwarded clock leaves through the same kind of pad, and at the fast corner
# its rising edge is 0.5 ns slower into 10 pF than a data word's falling edge,
# which is more than the tree and clock-to-output put ahead of it. Setup has
# nanoseconds to spare here, and the flow leaves hold at these ports to the
# sign-off modes.
set block [ord::get_db_block]
set ports [list cl_valid]
for {set bit 0} {$bit < 32} {incr bit} {
    lappend ports "cl_data\[$bit\]"
}
foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    set pad {}
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            set pad [$iterm getInst]
        }
    }
    set pin "[$pad getName]/c2p"
    foreach stage {0 1} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] \
            -buffer_name cluster_link_delay -net_name cluster_link_delayed
    }

    # Move both delay cells next to the output register. They are dont_touch from
    # here on, so the long wire to the pad must lie behind them, where repair can
    # buffer it in front of the pad.
    set delays {}
    set iterm [$pad findITerm c2p]
    while {[llength $delays] < 2} {
        set driver [[$iterm getNet] getFirstOutput]
        lappend delays [$driver getInst]
        set iterm [[$driver getInst] findITerm A]
    }
    set source [[[$iterm getNet] getFirstOutput] getInst]
    lassign [$source getLocation] x y
    foreach delay $delays {
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
    }
}
puts "Cluster link: [llength $ports] outputs delayed"
