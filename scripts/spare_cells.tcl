# Spare cell check

set db_file $::env(SPARE_DB)
set report_file $::env(SPARE_REPORT)
set radius $::env(SPARE_RADIUS)
set share $::env(SPARE_SHARE)
set halo $::env(SPARE_HALO)
set span $::env(SPARE_SPAN)

# Fewest spares of each type
set minimum {
    sg13g2_sdfrbp_1 40
    sg13g2_nand2_1  80
    sg13g2_nor2_1   80
    sg13g2_inv_2    80
    sg13g2_mux2_1   40
    sg13g2_xor2_1   40
    sg13g2_a21oi_1  40
    sg13g2_o21ai_1  40
    sg13g2_buf_4    40
    sg13g2_tiehi    40
    sg13g2_tielo    160
}
set tie_masters {sg13g2_tiehi sg13g2_tielo}
set tie_fanout 8

set failures {}
set lines {}
proc fail {message} {
    lappend ::failures $message
}
proc line {text} {
    lappend ::lines $text
    puts $text
}

puts "Reading $db_file"
if {![file exists $db_file]} {
    puts "FAIL: $db_file does not exist"
    puts "spare_cells: not checked"
    exit 1
}
read_db $db_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# Sort the cells into spares, design cells and macros
puts "Check: finding spare cells"
set spares {}
set design_cells 0
set macros {}
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {![$master isCore] || [$master isFiller] || [regexp {fill|decap|tap} [$master getName]]} continue
    if {[string match spare* [$inst getName]]} {
        lappend spares $inst
        continue
    }
    incr design_cells
    if {[string match sg13g2_sdf* [$master getName]]} {
        lappend registers $inst
    }
}
if {[llength $spares] == 0} {
    puts "FAIL: $db_file has no cell named spare*"
    puts "spare_cells: failed in $db_file"
    exit 1
}

# Count each type, and the spares that are not tie cells against the design's cells
set counts [dict create]
set logic 0
set area 0.0
foreach inst $spares {
    set master [$inst getMaster]
    dict incr counts [$master getName]
    if {[$master getName] ni $tie_masters} {
        incr logic
    }
    set area [expr {$area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}
line "Spare cells in $db_file"
line [format "  %-18s %8s %8s" type minimum count]
foreach {master least} $minimum {
    set count [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    line [format "  %-18s %8d %8d" $master $least $count]
    if {$count < $least} {
        fail "$count spare $master cells, fewer than $least"
    }
}
dict for {master count} $counts {
    if {![dict exists $minimum $master]} {
        line [format "  %-18s %8s %8d" $master - $count]
    }
}
set logic_share [expr {100.0 * $logic / $design_cells}]
line [format "  %d spare cells, %d of them logic and %d tie cells; %d design cells, so the logic spares are %.2f%% (at least %.2f%%)" \
    [llength $spares] $logic [expr {[llength $spares] - $logic}] $design_cells $logic_share $share]
line [format "  spare cell area %.0f um2, %.2f%% of the core" $area [expr {100.0 * $area / ([$core dx] / $dbu * [$core dy] / $dbu)}]]
if {$logic_share < $share} {
    fail [format "logic spares are %.2f%% of the design's cells, under %.2f%%" $logic_share $share]
}

# Check that every spare is fixed, dont_touch and powered, every input is on
# a spare tie cell's net, and every output is open. A tie cell's loads must be
# spare inputs, eight at most.
puts "Check: connections of the spare cells"
set tied 0
set open_outputs 0
set used [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : {}}]
set in_use 0
foreach inst $spares {
    set name [$inst getName]
    set master [[$inst getMaster] getName]

    # A cell that a metal fix uses keeps its place and power, and must drive
    # a load; its pins are the fix's
    if {$name in $used} {
        set driven 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
                set driven 1
            }
        }
        if {!$driven} {
            fail "$name is listed as used by a fix, but its output drives nothing"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
            fail "$name is [$inst getPlacementStatus], not fixed"
        }
        incr in_use
        continue
    }
    if {![regexp {^spare_[0-9]+_} $name]} {
        fail "$name does not name its group (spare_N_...)"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {![$inst isDoNotTouch]} {
        fail "$name is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set kind [[$iterm getMTerm] getSigType]
        set net [$iterm getNet]
        if {$kind in {POWER GROUND}} {
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                fail "$name/$pin is not on a $kind net"
            }
            continue
        }
        if {[$iterm isInputSignal]} {
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tie_masters
                || ![string match spare* [[$driver getInst] getName]] || [llength [$net getBTerms]] > 0} {
                fail "$name/$pin is not tied by a spare tie cell"
            } else {
                incr tied
            }
        } elseif {[$iterm isOutputSignal]} {
            set loads {}
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {$other ne $iterm} {
                        lappend loads $other
                    }
                }
                if {[llength [$net getBTerms]] > 0} {
                    lappend loads port
                }
            }
            if {[llength $loads] == 0} {
                incr open_outputs
            } elseif {$master ni $tie_masters} {
                fail "$name/$pin drives [llength $loads] pins, not open"
            } else {
                foreach load $loads {
                    if {$load eq "port" || ![string match spare* [[$load getInst] getName]]} {
                        fail "tie cell $name drives a pin that is not a spare input"
                        break
                    }
                }
                if {[llength $loads] > $tie_fanout} {
                    fail "tie cell $name drives [llength $loads] inputs, over $tie_fanout"
                }
            }
        }
    }
}
foreach name $used {
    if {[[ord::get_db_block] findInst $name] eq "NULL"} {
        fail "$name is listed as used by a fix, but there is no such spare"
    }
}
line "  $in_use spare cells used by a metal fix, as listed"
line "  $tied inputs tied, $open_outputs outputs open; flops have CLK, SCD and SCE tied and Q, Q_N open, so none is clocked or on a scan chain"

# Group the spares by name; each group's centre is the median of its cells,
# and every cell must lie within the span of it
puts "Check: groups"
set groups [dict create]
foreach inst $spares {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
        set box [$inst getBBox]
        dict lappend groups $group [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}
proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set centres {}
dict for {group members} $groups {
    set x [median [lmap member $members {lindex $member 1}]]
    set y [median [lmap member $members {lindex $member 2}]]
    foreach member $members {
        lassign $member inst cell_x cell_y
        set distance [expr {hypot($cell_x - $x, $cell_y - $y)}]
        if {$distance > $span} {
            fail [format "%s lies %.0f um from the centre of group %s, over %.0f um" [$inst getName] $distance $group $span]
        }
    }
    lappend centres [list $x $y]
}

# Bucket the group centres for the distance search
set bucket 100.0
set buckets [dict create]
foreach centre $centres {
    lassign $centre x y
    dict lappend buckets [list [expr {int(floor($x / $bucket))}] [expr {int(floor($y / $bucket))}]] $centre
}
proc nearest {x y} {
    set best 1e12
    set bx [expr {int(floor($x / $::bucket))}]
    set by [expr {int(floor($y / $::bucket))}]
    for {set ring 0} {$ring <= 40} {incr ring} {
        if {$best <= ($ring - 1) * $::bucket} break
        for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
            for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
                if {max(abs($i - $bx), abs($j - $by)) != $ring || ![dict exists $::buckets [list $i $j]]} continue
                foreach centre [dict get $::buckets [list $i $j]] {
                    set best [expr {min($best, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
                }
            }
        }
    }
    return $best
}

# Largest distance from the standard-cell area to a group: every other row,
# every 10 um along it and at its ends, outside the macros and their halos
puts "Check: distance to the nearest group"
set keep_outs {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] / $dbu - $halo}] [expr {[$box yMin] / $dbu - $halo}] \
        [expr {[$box xMax] / $dbu + $halo}] [expr {[$box yMax] / $dbu + $halo}]]
}
set rows [lsort -integer -index 1 [lmap row [$block getRows] {
    set box [$row getBBox]
    list $row [$box yMin]
}]]
if {[llength $rows] == 0} {
    puts "FAIL: $db_file has no rows"
    puts "spare_cells: not checked"
    exit 1
}
set heights [lsort -integer -unique [lmap entry $rows {lindex $entry 1}]]
set sampled_heights [dict create [lindex $heights end] 1]
for {set index 0} {$index < [llength $heights]} {incr index 2} {
    dict set sampled_heights [lindex $heights $index] 1
}
set worst 0.0
set worst_at {}
set samples 0
foreach entry $rows {
    lassign $entry row height
    if {![dict exists $sampled_heights $height]} continue
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x0 [expr {[$box xMin] / $dbu}]
    set x1 [expr {[$box xMax] / $dbu}]
    set points {}
    for {set x $x0} {$x < $x1} {set x [expr {$x + 10.0}]} {
        lappend points $x
    }
    lappend points $x1
    foreach x $points {
        set inside 0
        foreach box $keep_outs {
            lassign $box a b c d
            if {$x > $a && $x < $c && $y > $b && $y < $d} {
                set inside 1
                break
            }
        }
        if {$inside} continue
        incr samples
        set distance [nearest $x $y]
        if {$distance > $worst} {
            set worst $distance
            set worst_at [list $x $y]
        }
    }
}
if {$samples == 0} {
    fail "no point of the standard-cell area to measure"
}
line [format "  %d groups; largest distance from the standard-cell area to a group %.1f um at (%.1f, %.1f), limit %.0f um (%d points)" \
    [dict size $groups] $worst {*}$worst_at $radius $samples]
if {$worst > $radius} {
    fail [format "the standard-cell area at (%.1f, %.1f) lies %.1f um from the nearest spare group, over %.0f um" \
        {*}$worst_at $worst $radius]
}

# Compare the registers of the cluster table and the lookup with the rest
set focus {}
set others {}
foreach inst $registers {
    set box [$inst getBBox]
    set distance [nearest [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    if {[string match {u_core.u_table.*} [$inst getName]] || [string match {u_core.u_map.*} [$inst getName]]} {
        lappend focus $distance
    } else {
        lappend others $distance
    }
}
if {[llength $focus] == 0 || [llength $others] == 0} {
    fail "no registers of u_core.u_table and u_core.u_map, or no others, to compare"
} else {
    set focus_mean [expr {[tcl::mathop::+ {*}$focus] / [llength $focus]}]
    set others_mean [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]
    line [format "  mean distance to the nearest group: %.1f um from %d table and lookup registers, %.1f um from %d others" \
        $focus_mean [llength $focus] $others_mean [llength $others]]
    if {$focus_mean >= $others_mean} {
        fail "the table and lookup registers are no closer to spare groups than the rest"
    }
}

# Write the report and judge
foreach failure $failures {
    line "FAIL: $failure"
}
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
puts "Report written to $report_file"
if {[llength $failures] > 0} {
    puts "spare_cells: [llength $failures] failures in $db_file"
    exit 1
}
puts [format "spare_cells: %d spare cells in %d groups, every point of the standard-cell area within %.1f um of a group" \
    [llength $spares] [dict size $groups] $worst]
