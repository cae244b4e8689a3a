# Revision tie pair check

set db_file $::env(REVISION_DB)
set expected $::env(REVISION_VALUE)
set near $::env(REVISION_NEAR)
set depth_limit 12

set failures {}
proc fail {message} {
    lappend ::failures $message
}

puts "Reading $db_file"
if {![file exists $db_file]} {
    puts "FAIL: $db_file does not exist"
    puts "revision_pairs: not checked"
    exit 1
}
if {![regexp {^(0x)?[0-9A-Fa-f]{1,4}$} $expected]} {
    puts "FAIL: expected revision '$expected' is not a 16-bit hex value"
    puts "revision_pairs: not checked"
    exit 1
}
set expected [expr {"0x[regsub {^0x} $expected {}]" + 0}]
read_db $db_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Sequential cells end the trace
proc sequential {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Output net of a tie cell and the pins it drives
proc tie_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc loads {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set pins [llength [$net getBTerms]]
    foreach other [$net getITerms] {
        if {$other ne $iterm} {
            incr pins
        }
    }
    return $pins
}

# Register inputs reached from a net through logic, as instance names
# without escapes, each with its pin
proc reached_registers {net} {
    set found {}
    set seen [dict create [$net getName] 1]
    set front [list $net]
    for {set depth 0} {$depth < $::depth_limit && [llength $front] > 0} {incr depth} {
        set next {}
        foreach current $front {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[sequential $inst]} {
                    lappend found [list [string map {\\ {}} [$inst getName]] [[$iterm getMTerm] getName] $inst]
                    continue
                }
                foreach output [$inst getITerms] {
                    set out_net [$output getNet]
                    if {![$output isOutputSignal] || $out_net eq "NULL" || [dict exists $seen [$out_net getName]]} continue
                    dict set seen [$out_net getName] 1
                    lappend next $out_net
                }
            }
        }
        set front $next
    }
    return $found
}

# Site width of the rows, for the side-by-side test
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

puts [format "  %-4s %-10s %-22s %-8s %-8s %s" bit connected location gap "to load" reaches]
set value 0
for {set bit 0} {$bit < 16} {incr bit} {
    set cells {}
    foreach side {high low} master {sg13g2_tiehi sg13g2_tielo} {
        set name "u_core.u_spi.u_revision.g_bit\\\[$bit\\\].u_$side"
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "bit $bit: u_$side is missing"
            continue
        }
        if {[[$inst getMaster] getName] ne $master} {
            fail "bit $bit: u_$side is [[$inst getMaster] getName], not $master"
            continue
        }
        if {![$inst isDoNotTouch] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
            fail "bit $bit: u_$side is not dont_touch and fixed"
        }
        dict set cells $side $inst
    }
    if {[dict size $cells] < 2} continue
    set high [dict get $cells high]
    set low [dict get $cells low]

    # Exactly one cell drives the bit, the other is open
    set high_loads [loads [tie_output $high]]
    set low_loads [loads [tie_output $low]]
    if {$high_loads > 0 && $low_loads > 0} {
        fail "bit $bit: both cells drive loads"
        continue
    }
    if {$high_loads == 0 && $low_loads == 0} {
        fail "bit $bit: neither cell drives a load"
        continue
    }
    set side [expr {$high_loads > 0 ? "high" : "low"}]
    if {$side eq "high"} {
        set value [expr {$value | (1 << $bit)}]
    }
    set net [[tie_output [dict get $cells $side]] getNet]

    # The bit's net must reach bit N of the read data register through the read mux
    set register "u_core.u_spi.read_hold\[$bit\]"
    set reached NULL
    foreach entry [reached_registers $net] {
        lassign $entry name pin inst
        if {[string first $register $name] == 0 && $pin eq "D"} {
            set reached $inst
        }
    }
    if {$reached eq "NULL"} {
        fail "bit $bit: the net of u_$side reaches no D pin of $register within $depth_limit cells"
    }

    # Side by side: one row, abutting or a site apart
    set high_box [$high getBBox]
    set low_box [$low getBBox]
    set gap [expr {max([$low_box xMin] - [$high_box xMax], [$high_box xMin] - [$low_box xMax])}]
    set location [format "(%.2f, %.2f)" [expr {[$high_box xMin] / $dbu}] [expr {[$high_box yMin] / $dbu}]]
    if {![$high isPlaced] || ![$low isPlaced]} {
        fail "bit $bit: the pair is not placed"
    } elseif {[$high_box yMin] != [$low_box yMin] || $gap < 0 || $gap > $site_width} {
        fail [format "bit %d: u_high at (%.2f, %.2f) and u_low at (%.2f, %.2f) um are not side by side" $bit \
            [expr {[$high_box xMin] / $dbu}] [expr {[$high_box yMin] / $dbu}] \
            [expr {[$low_box xMin] / $dbu}] [expr {[$low_box yMin] / $dbu}]]
    }
    # Near its load in the read mux
    set distance 1e12
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {min($distance, (abs($x - [$high_box xMin]) + abs($y - [$high_box yMin])) / $dbu)}]
    }
    if {$distance > $near} {
        fail [format "bit %d: the pair lies %.0f um from the nearest load of its net, over %.0f um" $bit $distance $near]
    }
    puts [format "  %-4d %-10s %-22s %-8s %-8s %s" $bit u_$side $location [format "%.2f um" [expr {$gap / $dbu}]] \
        [format "%.0f um" $distance] [expr {$reached eq "NULL" ? "-" : "read_hold\[$bit\]/D"}]]
}

# The wired value must be the RTL's
if {[llength $failures] == 0} {
    puts [format "  REVISION wired as 0x%04X, RTL 0x%04X" $value $expected]
    if {$value != $expected} {
        fail [format "the pairs wire REVISION as 0x%04X, the RTL gives 0x%04X" $value $expected]
    }
}

foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
    puts "revision_pairs: [llength $failures] failures in $db_file"
    exit 1
}
puts [format "revision_pairs: 16 pairs side by side in %s, REVISION reads 0x%04X" $db_file $value]
