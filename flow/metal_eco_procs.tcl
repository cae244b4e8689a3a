# Metal-only ECO commands

package require struct::set

namespace eval ::metal_eco {
    variable taken {}
    variable revision_prefix u_core.u_spi.u_revision.g_bit
}

# Find an instance by its name as the netlist prints it. The database keeps
# bus brackets escaped, so both spellings are tried.
proc ::metal_eco::inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set plain [string map {\\[ [ \\] ]} $name]
        set inst [$block findInst [string map {[ \\[ ] \\]} $plain]]
    }
    if {$inst eq "NULL"} {
        error "Metal ECO: no instance $name"
    }
    return $inst
}

proc ::metal_eco::iterm {pin} {
    set slash [string last / $pin]
    if {$slash < 1} {
        error "Metal ECO: $pin is not INSTANCE/PIN"
    }
    set inst [::metal_eco::inst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "Metal ECO: [[$inst getMaster] getName] has no pin [string range $pin [expr {$slash + 1}] end]"
    }
    return $iterm
}

proc ::metal_eco::net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set plain [string map {\\[ [ \\] ]} $name]
        set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $plain]]
    }
    if {$net eq "NULL"} {
        error "Metal ECO: no net $name"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        error "Metal ECO: $name is a supply net"
    }
    return $net
}

proc ::metal_eco::pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Move a pin to another net, or leave it open with net NULL. Spares and the
# revision pairs are dont_touch, which stops every edit (ODB-0369), so the
# flag is lifted for the edit and set again after it.
proc ::metal_eco::move {iterm net} {
    set held {}
    foreach object [list [$iterm getInst] [$iterm getNet] $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    foreach object $held {
        $object setDoNotTouch 1
    }
    if {$old ne "NULL"} {
        ::metal_eco::drop_if_open $old
    }
}

# Destroy a net that is left with its driver alone or with no pin, so that the
# driver's output is open as a spare's is. A net whose driver has just left
# keeps its loads until the change gives it a new driver.
proc ::metal_eco::drop_if_open {net} {
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] > 0 || [llength $iterms] > 1} {
        return 0
    }
    if {[llength $iterms] == 1 && ![[lindex $iterms 0] isOutputSignal]} {
        return 0
    }
    set name [$net getName]
    $net setDoNotTouch 0
    foreach iterm $iterms {
        set inst [$iterm getInst]
        set touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $inst setDoNotTouch $touch
    }
    odb::dbNet_destroy $net
    puts "Metal ECO: $name left with its driver alone, net removed"
    return 1
}

# Commands of a change script

proc eco_net_of {pin} {
    set net [[::metal_eco::iterm $pin] getNet]
    if {$net eq "NULL"} {
        error "Metal ECO: $pin is open"
    }
    return [$net getName]
}

proc eco_new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "Metal ECO: net $name exists already"
    }
    odb::dbNet_create $block $name
    puts "Metal ECO: new net $name"
    return $name
}

proc eco_connect {pin net_name} {
    set iterm [::metal_eco::iterm $pin]
    set net [::metal_eco::net $net_name]
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "open" : [$old getName]}]
    ::metal_eco::move $iterm $net
    puts "Metal ECO: $pin from $old_name to $net_name"
}

proc eco_disconnect {pin} {
    set iterm [::metal_eco::iterm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL"} {
        error "Metal ECO: $pin is open already"
    }
    set old_name [$old getName]
    ::metal_eco::move $iterm NULL
    puts "Metal ECO: $pin taken off $old_name"
}

# Hand the net of one output to another output that is open
proc eco_move_net {from_pin to_pin} {
    set from [::metal_eco::iterm $from_pin]
    set to [::metal_eco::iterm $to_pin]
    set net [$from getNet]
    if {$net eq "NULL"} {
        error "Metal ECO: $from_pin is open"
    }
    if {[$to getNet] ne "NULL"} {
        error "Metal ECO: $to_pin is on [[$to getNet] getName], not open"
    }
    ::metal_eco::move $to $net
    ::metal_eco::move $from NULL
    puts "Metal ECO: [$net getName] moved from $from_pin to $to_pin"
}

# Take the free spare of a master nearest to an instance or to a point
# {x y} in um. A spare is free while every output is open; its inputs stay
# on their tie nets until the change connects them.
proc eco_take_spare {master near} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {[llength $near] == 2 && [string is double -strict [lindex $near 0]]} {
        lassign $near x y
        set x [expr {$x * $dbu}]
        set y [expr {$y * $dbu}]
    } else {
        set box [[::metal_eco::inst $near] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set best NULL
    set best_distance 0
    foreach inst [$block getInsts] {
        if {![string match spare* [$inst getName]]} continue
        if {![string match $master [[$inst getMaster] getName]]} continue
        if {[$inst getName] in $::metal_eco::taken} continue
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set free 0
            }
        }
        if {!$free} continue
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "Metal ECO: no free spare of $master"
    }
    lappend ::metal_eco::taken [$best getName]
    puts [format "Metal ECO: spare %s (%s) taken, %.1f um from %s" [$best getName] \
        [[$best getMaster] getName] [expr {double($best_distance) / $dbu}] $near]
    return [$best getName]
}

# The revision pairs: bit N is 1 while its tie-high drives the bit's net and
# 0 while its tie-low does
proc ::metal_eco::revision_pins {bit} {
    set prefix "${::metal_eco::revision_prefix}\[$bit\]"
    return [list [::metal_eco::iterm $prefix.u_high/L_HI] [::metal_eco::iterm $prefix.u_low/L_LO]]
}

proc ::metal_eco::revision_bit {bit} {
    lassign [::metal_eco::revision_pins $bit] high low
    set high_net [$high getNet]
    set low_net [$low getNet]
    if {($high_net eq "NULL") == ($low_net eq "NULL")} {
        error "Metal ECO: revision bit $bit has [expr {$high_net eq "NULL" ? "neither" : "both"}] of its tie cells connected"
    }
    return [expr {$high_net ne "NULL"}]
}

proc eco_revision {} {
    set value 0
    for {set bit 0} {$bit < 16} {incr bit} {
        set value [expr {$value | ([::metal_eco::revision_bit $bit] << $bit)}]
    }
    return $value
}

proc eco_flip_revision {bit} {
    lassign [::metal_eco::revision_pins $bit] high low
    if {[::metal_eco::revision_bit $bit]} {
        eco_move_net [::metal_eco::pin_name $high] [::metal_eco::pin_name $low]
    } else {
        eco_move_net [::metal_eco::pin_name $low] [::metal_eco::pin_name $high]
    }
    puts "Metal ECO: revision bit $bit now reads [::metal_eco::revision_bit $bit]"
}

proc eco_expect_revision {value} {
    set read [eco_revision]
    if {$read != $value} {
        error [format "Metal ECO: the tie pairs give REVISION 0x%04X, not 0x%04X" $read $value]
    }
    puts [format "Metal ECO: the tie pairs give REVISION 0x%04X" $read]
}

# Checks of the stage

# Master, origin, orientation and placement status of every instance
proc ::metal_eco::cells_record {} {
    set record [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    puts "Metal ECO: [dict size $record] instances recorded"
    return $record
}

# Count the instances added, removed, resized and moved since the record,
# print the first of each and return the total
proc ::metal_eco::cells_changed {record when} {
    set now [::metal_eco::cells_record]
    set found [dict create added {} removed {} resized {} moved {}]
    dict for {name cell} $now {
        if {![dict exists $record $name]} {
            dict lappend found added "$name ([lindex $cell 0])"
            continue
        }
        set before [dict get $record $name]
        if {[lindex $cell 0] ne [lindex $before 0]} {
            dict lappend found resized "$name ([lindex $before 0] to [lindex $cell 0])"
        } elseif {[lrange $cell 1 end] ne [lrange $before 1 end]} {
            dict lappend found moved "$name ([lrange $before 1 end] to [lrange $cell 1 end])"
        }
    }
    dict for {name cell} $record {
        if {![dict exists $now $name]} {
            dict lappend found removed "$name ([lindex $cell 0])"
        }
    }
    set total 0
    dict for {kind names} $found {
        puts "Metal ECO: [llength $names] instances $kind $when"
        foreach name [lrange $names 0 9] {
            puts "Metal ECO:   $kind $name"
        }
        incr total [llength $names]
    }
    return $total
}

# Destroy the changed nets that the change left with its driver alone
proc ::metal_eco::drop_open_nets {net_record} {
    set block [ord::get_db_block]
    dict for {name pins} $net_record {
        set net [$block findNet $name]
        if {$net eq "NULL" || [::eco_net_pins $net] eq $pins} continue
        ::metal_eco::drop_if_open $net
    }
}

# Every new or changed net has one driver and a load, and no input that a
# changed net served is left open. Returns the changed nets.
proc ::metal_eco::check_nets {net_record} {
    set block [ord::get_db_block]
    set problems {}
    set changed {}
    foreach net [::eco_signal_nets] {
        set name [$net getName]
        if {[dict exists $net_record $name] && [dict get $net_record $name] eq [::eco_net_pins $net]} continue
        lappend changed $name
        set drivers 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
        }
        if {$drivers != 1 || $loads == 0} {
            lappend problems "$name has $drivers drivers and $loads loads"
        }
    }
    dict for {name pins} $net_record {
        set net [$block findNet $name]
        if {$net ne "NULL" && [::eco_net_pins $net] eq $pins} continue
        foreach pin $pins {
            if {[llength $pin] == 1} {
                set bterm [$block findBTerm [lindex $pin 0]]
                if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                    lappend problems "port [lindex $pin 0] left open"
                }
                continue
            }
            set inst [$block findInst [lindex $pin 0]]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm [lindex $pin 1]]
            if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
                lappend problems "input [lindex $pin 0]/[lindex $pin 1] left open"
            }
        }
    }
    foreach problem $problems {
        puts "Metal ECO: $problem"
    }
    if {[llength $problems] > 0} {
        error "Metal ECO: [llength $problems] nets or pins left without a driver, a load or a net"
    }
    return $changed
}

# Points and vias of every routed signal net, in an order-free form
proc ::metal_eco::wires_record {} {
    set decoder [odb::dbWireDecoder]
    set record [dict create]
    foreach net [::eco_signal_nets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set items {}
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION} {
                lappend items [list path [[$decoder getLayer] getName] [$decoder getWireType]]
            } elseif {$op == $odb::dbWireDecoder_RULE} {
                lappend items [list rule [[$decoder getRule] getWidth]]
            } elseif {$op == $odb::dbWireDecoder_POINT} {
                lappend items [$decoder getPoint]
            } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
                lappend items [$decoder getPoint_ext]
            } elseif {$op == $odb::dbWireDecoder_VIA} {
                lappend items [[$decoder getVia] getName]
            } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
                lappend items [[$decoder getTechVia] getName]
            }
        }
        dict set record [$net getName] [lsort $items]
    }
    rename $decoder ""
    return $record
}

# Count the recorded wires that are now different, and print the first
proc ::metal_eco::wires_changed {record} {
    set now [::metal_eco::wires_record]
    set changed {}
    dict for {name items} $record {
        if {![dict exists $now $name] || [dict get $now $name] ne $items} {
            lappend changed $name
        }
    }
    puts "Metal ECO: [llength $changed] kept wires changed by the router"
    foreach name [lrange [lsort $changed] 0 9] {
        puts "Metal ECO:   rerouted $name"
    }
    return [llength $changed]
}

# Non-default rules off during the route

# The router reads the released clock roots against their double-spacing
# rule and finds about a hundred Metal1 spacing markers to the rails, which
# the kit's own spacing passes. It then reroutes those untouched nets on
# every ECO route. The rules are lifted for the route and set again after it.
proc ::metal_eco::rules_lift {} {
    set lifted {}
    foreach net [::eco_signal_nets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL"} continue
        lappend lifted [list $net $rule]
        $net setNonDefaultRule NULL
    }
    puts "Metal ECO: non-default rules lifted from [llength $lifted] nets for the route"
    return $lifted
}

proc ::metal_eco::rules_restore {lifted} {
    foreach entry $lifted {
        lassign $entry net rule
        $net setNonDefaultRule $rule
    }
    puts "Metal ECO: non-default rules set again on [llength $lifted] nets"
}

# Instances with a connected signal pin, which a netlist lists
proc ::metal_eco::connected_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend cells [$inst getName]
                break
            }
        }
    }
    return $cells
}

# Cells that join or leave the netlist: a spare tie cell or a revision cell
# whose output is connected or left open. The layout keeps every one of them.
proc ::metal_eco::netlist_cells_changed {before} {
    set after [::metal_eco::connected_cells]
    set joined [lsort [struct::set difference $after $before]]
    set left [lsort [struct::set difference $before $after]]
    puts "Metal ECO: [llength $joined] cells join the netlist: $joined"
    puts "Metal ECO: [llength $left] cells leave the netlist: $left"
    return [list [llength $joined] [llength $left]]
}

# Nets whose wiring differs from the record, new nets included
proc ::metal_eco::nets_rerouted {record} {
    set now [::metal_eco::wires_record]
    set count 0
    dict for {name items} $now {
        if {![dict exists $record $name] || [dict get $record $name] ne $items} { incr count }
    }
    dict for {name items} $record {
        if {![dict exists $now $name]} { incr count }
    }
    return $count
}
