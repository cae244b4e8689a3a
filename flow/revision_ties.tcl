# Revision tie pairs

# Find the tie-high and tie-low of each REVISION bit by name
proc ::revision_tie_pairs {} {
    set block [ord::get_db_block]
    set pairs {}
    for {set bit 0} {$bit < 16} {incr bit} {
        set pair {}
        foreach side {high low} {
            set name "u_core.u_spi.u_revision.g_bit\\\[$bit\\\].u_$side"
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                utl::error FLW 621 "Revision ties: $name not found."
            }
            lappend pair $inst
        }
        lappend pairs $pair
    }
    return $pairs
}

# Before the floorplan step, set every pair dont_touch. Otherwise
# eliminate_dead_logic removes the open cell of each pair, and
# repair_tie_fanout replaces the connected one by new cells beside its loads.
proc ::revision_ties_hold {} {
    foreach pair [::revision_tie_pairs] {
        foreach inst $pair {
            $inst setDoNotTouch 1
        }
    }
    puts "Revision ties: 16 pairs set dont_touch"
}

# After global placement, place each pair abutting in one row beside the read
# mux gates of its bit, then fix it
proc ::revision_ties_place {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set pairs [::revision_tie_pairs]

    # Connect the supply pins, which global_connect skipped while the cells were dont_touch
    foreach pair $pairs {
        foreach inst $pair {
            $inst setDoNotTouch 0
        }
    }
    global_connect

    set bit 0
    foreach pair $pairs {
        lassign $pair high low

        # Centre of the loads of whichever cell drives the bit
        set sum_x 0.0
        set sum_y 0.0
        set loads 0
        foreach inst $pair {
            set net NULL
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set net [$iterm getNet]
                }
            }
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [[$iterm getInst] getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr loads
            }
        }
        if {$loads == 0} {
            utl::error FLW 622 "Revision ties: neither cell of bit $bit drives a load."
        }

        # Leave the open cell without a net, as a free spare's output is
        foreach inst $pair {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isOutputSignal] || $net eq "NULL"} continue
                if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                    $iterm disconnect
                    odb::dbNet_destroy $net
                }
            }
        }
        set x [expr {round($sum_x / $loads)}]
        set y [expr {round($sum_y / $loads)}]

        set high_width [[$high getMaster] getWidth]
        set width [expr {$high_width + [[$low getMaster] getWidth]}]
        lassign [lindex [::free_sites_take $x $y [list $width]] 0] start row_y orient
        foreach inst $pair offset [list 0 $high_width] {
            $inst setOrient $orient
            $inst setLocation [expr {$start + $offset}] $row_y
            $inst setPlacementStatus FIRM
            $inst setDoNotTouch 1
        }
        puts [format "Revision ties: bit %d at (%.2f, %.2f) um, %d loads" $bit \
            [expr {$start / $dbu}] [expr {$row_y / $dbu}] $loads]
        incr bit
    }
}
