# Release 1.2 metal change

# CLUSTER_COUNT is count_value bits 16 to 31 of the release's netlist, a
# ripple incrementer whose carry chain starts at ev_cluster_sent. Every carry
# net holds the event, so gating the event with a detect built from the carry
# would close a loop. The all-ones detect is therefore a NOR tree on the
# counter flops' inverted outputs, which are open in the release, so the
# counter's own Q nets keep their wires.
variable counter_centre {1320 2135}
variable event_flop {u_core.u_out.ev_cluster_sent$_DFF_PN0_}
variable event_loads {_081282_/C _092241_/A2 _092243_/A_N _092244_/B1}
variable clear_n_net _030657_

proc counter_flop {bit} {
    return "u_core.u_spi.count_value\[[expr {16 + $bit}]\]\$_DFFE_PN0P_"
}

# Return the net on an output pin, naming a new one for an open pin
proc output_net {pin name} {
    if {![catch {eco_net_of $pin} net]} {
        return $net
    }
    eco_new_net $name
    eco_connect $pin $name
    return $name
}

# Wire a spare as a two-input NOR, by kit cell: a21oi with both AND inputs
# joined, or o21ai with B1 on its group's tie-high
proc nor_gate {master a b out} {
    variable counter_centre
    set cell [eco_take_spare $master $counter_centre]
    switch $master {
        sg13g2_nor2_1 {
            eco_connect $cell/A $a
            eco_connect $cell/B $b
        }
        sg13g2_a21oi_1 {
            eco_connect $cell/A1 $a
            eco_connect $cell/A2 $a
            eco_connect $cell/B1 $b
        }
        sg13g2_o21ai_1 {
            set tie [eco_take_spare sg13g2_tiehi $cell]
            eco_connect $cell/A1 $a
            eco_connect $cell/A2 $b
            eco_connect $cell/B1 [output_net $tie/L_HI ${out}_one]
        }
    }
    eco_new_net $out
    eco_connect $cell/Y $out
    return $out
}

proc nand_gate {a b out} {
    variable counter_centre
    set cell [eco_take_spare sg13g2_nand2_1 $counter_centre]
    eco_connect $cell/A $a
    eco_connect $cell/B $b
    eco_new_net $out
    eco_connect $cell/Y $out
    return $out
}

# Check the start: the release's event loads and the open inverted outputs
set event_net [eco_net_of $event_flop/Q]
foreach pin $event_loads {
    if {[eco_net_of $pin] ne $event_net} {
        error "release 1.2 change: $pin is not on $event_net"
    }
}
eco_expect_revision 0x0101

# Take the gating gate first, so that it lands in the nearest group
set gate [eco_take_spare sg13g2_a21oi_1 $counter_centre]

# Inverted counter outputs
set inverted {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend inverted [output_net [counter_flop $bit]/Q_N cluster_count_n_$bit]
}

# Pairs of ones: NOR of two inverted outputs
set masters {sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_nor2_1 \
    sg13g2_a21oi_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_o21ai_1}
set pairs {}
for {set pair 0} {$pair < 8} {incr pair} {
    lappend pairs [nor_gate [lindex $masters $pair] [lindex $inverted [expr {2 * $pair}]] \
        [lindex $inverted [expr {2 * $pair + 1}]] cluster_count_ones2_$pair]
}

# Quads, inverted: NAND of two pairs
set quads {}
for {set quad 0} {$quad < 4} {incr quad} {
    lappend quads [nand_gate [lindex $pairs [expr {2 * $quad}]] [lindex $pairs [expr {2 * $quad + 1}]] \
        cluster_count_ones4_n_$quad]
}

# Halves: NOR of two inverted quads
set low [nor_gate [lindex $masters 8] [lindex $quads 0] [lindex $quads 1] cluster_count_ones8_0]
set high [nor_gate [lindex $masters 9] [lindex $quads 2] [lindex $quads 3] cluster_count_ones8_1]

# All ones: mux2 as AND, A0 stays on its tie-low
set mux [eco_take_spare sg13g2_mux2_1 $counter_centre]
eco_connect $mux/S $low
eco_connect $mux/A1 $high
eco_new_net cluster_count_full
eco_connect $mux/X cluster_count_full

# Gated event: ev & ~(full & ~clear), so that a clearing write still counts
set event_n [output_net $event_flop/Q_N cluster_count_event_n]
eco_connect $gate/A1 cluster_count_full
eco_connect $gate/A2 $clear_n_net
eco_connect $gate/B1 $event_n
eco_new_net cluster_count_event
eco_connect $gate/Y cluster_count_event

# Move the counter's event loads to the gated event. The scan input that
# the event flop also drives stays on the flop.
foreach pin $event_loads {
    eco_connect $pin cluster_count_event
}

# REVISION 0x0101 to 0x0102
eco_flip_revision 0
eco_flip_revision 1
eco_expect_revision 0x0102
