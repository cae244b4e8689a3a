# Far clock sinks

# The tree builder hung a port register at the die edge straight on a trunk
# net, 1.2 mm from its buffer, which gave 270 ps of slew at the register's
# clock pin against a limit of 150 ps. Each register clock pin that lies
# farther than the given distance from its net's driver gets a buffer of its
# own halfway along.
proc ::buffer_far_clock_sinks {max_um buffer_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {$max_um * $dbu}]
    set far {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set net [$iterm getNet]
        set driver {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq {}} continue
        lassign [$driver getAvgXY] ok dx dy
        lassign [$iterm getAvgXY] ok sx sy
        set length [expr {abs($sx - $dx) + abs($sy - $dy)}]
        if {$length > $limit} {
            lappend far [list $pin [expr {($sx + $dx) / 2}] [expr {($sy + $dy) / 2}] \
                [expr {$length / double($dbu)}]]
        }
    }
    set count 0
    foreach entry $far {
        lassign $entry pin x y length
        insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name "clock_sink_buffer_$count" -net_name "clock_sink_net_$count"
        puts [format "Far clock sink: %s %.0f um from its driver" [get_full_name $pin] $length]
        incr count
    }
    puts "Far clock sinks: $count buffered"
    return $count
}
