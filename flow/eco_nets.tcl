# ECO net bookkeeping

proc ::eco_signal_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        lappend nets $net
    }
    return $nets
}

# Pins of a net, each with its instance's master, origin and orientation
proc ::eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
            [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list [$bterm getName]]
    }
    return [lsort $pins]
}

# Record the pins of every signal net
proc ::eco_nets_record {} {
    set record [dict create]
    foreach net [::eco_signal_nets] {
        dict set record [$net getName] [::eco_net_pins $net]
    }
    puts "ECO nets: [dict size $record] signal nets recorded"
    return $record
}

# Record the master of every placed cell
proc ::eco_cells_record {} {
    set record [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set record [$inst getName] [[$inst getMaster] getName]
        }
    }
    return $record
}

# Lock the cells that the repair left alone, so that legalization moves only
# new and resized cells
proc ::eco_cells_lock {record} {
    set block [ord::get_db_block]
    set locked {}
    dict for {name master} $record {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    puts "ECO cells: [llength $locked] of [dict size $record] placed cells locked"
    return $locked
}

proc ::eco_cells_unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Whether a wire turns a corner onto a point that carries an extension. The
# router's reader joins the point before such a turn to the point after it and
# stops on the diagonal (DRT-1010). OpenRCX writes such turns when it orders
# the wires to off-grid SRAM and pad pins.
proc ::eco_wire_unreadable {decoder wire} {
    $decoder begin $wire
    set points {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_POINT} {
            lappend points [$decoder getPoint]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint_ext] x y
            if {[llength $points] >= 2} {
                lassign [lindex $points end-1] x1 y1
                lassign [lindex $points end] x2 y2
                if {($x1 == $x2) != ($x2 == $x)} {
                    return 1
                }
            }
            lappend points [list $x $y]
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            set points [lrange $points end end]
        } elseif {$op <= $odb::dbWireDecoder_VWIRE} {
            set points {}
        }
    }
    return 0
}

# Take the wire off every net that is new or whose pins changed or moved, and
# off every wire that the router can't read back. Every other wire is kept.
proc ::eco_nets_clear {record} {
    set decoder [odb::dbWireDecoder]
    set new 0
    set changed 0
    set kept 0
    set unreadable {}
    foreach net [::eco_signal_nets] {
        set name [$net getName]
        set wire [$net getWire]
        if {![dict exists $record $name]} {
            incr new
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        } elseif {[dict get $record $name] ne [::eco_net_pins $net]} {
            incr changed
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        } elseif {$wire eq "NULL"} {
            continue
        } elseif {[::eco_wire_unreadable $decoder $wire]} {
            lappend unreadable $name
            odb::dbWire_destroy $wire
        } else {
            incr kept
        }
    }
    rename $decoder ""
    puts "ECO nets: $new new and $changed changed nets to route, [llength $unreadable] unreadable wires taken off, $kept wires kept"
    foreach name $unreadable {
        puts "ECO nets: unreadable wire taken off $name"
    }
    return [list [expr {$new + $changed + [llength $unreadable]}] $kept]
}
