# Spare cells

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# Group contents in two rows, each a list of runs. A run starts with a tie
# cell that ties every input of the cells behind it; the tie-high's run is
# empty, so that a change which needs a 1 finds one in the group.
set ::spare_layout {
    {
        {tie_low sg13g2_tielo flop sg13g2_sdfrbp_1}
        {tie_low sg13g2_tielo mux sg13g2_mux2_1 xor sg13g2_xor2_1 buffer sg13g2_buf_4}
        {tie_high sg13g2_tiehi}
    }
    {
        {tie_low sg13g2_tielo nand sg13g2_nand2_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1 nor sg13g2_nor2_1}
        {tie_low sg13g2_tielo inverter sg13g2_inv_2 inverter sg13g2_inv_2 aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1}
    }
}
set ::spare_tie_fanout 8

# Group pitch, cover radius and the bins over the cluster table and the
# lookup, in um. A grid at the pitch leaves every point within 170 um of a
# group, and the fill step adds groups until that holds; the check allows
# 200 um, so a group may sit up to 30 um from its grid point.
set spare_pitch 240.0
set spare_radius 170.0
set spare_focus_bin 120.0
set spare_focus_registers 45

# Create one group near (x, y), in dbu, and return its centre
proc ::spare_group_create {group x y} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set widths {}
    foreach row $::spare_layout {
        set width 0
        foreach run $row {
            foreach {role master} $run {
                incr width [[$db findMaster $master] getWidth]
            }
        }
        lappend widths $width
    }
    set places [::free_sites_take $x $y $widths]

    set counts [dict create]
    set ties 0
    foreach row $::spare_layout place $places {
        lassign $place cursor row_y orient
        foreach run $row {
            set net NULL
            set loads 0
            foreach {role master} $run {
                set index [expr {[dict exists $counts $role] ? [dict get $counts $role] : 0}]
                dict set counts $role [expr {$index + 1}]
                set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${group}_${role}_$index"]
                $inst setOrient $orient
                $inst setLocation $cursor $row_y
                $inst setPlacementStatus FIRM
                incr cursor [[$inst getMaster] getWidth]
                lappend ::spare_cells $inst

                # Tie cell of the run, then the inputs of the cells behind it
                if {$net eq "NULL"} {
                    if {[llength $run] > 2} {
                        set net [odb::dbNet_create $block "spare_${group}_tie_$ties"]
                        incr ties
                        lappend ::spare_nets $net
                        foreach iterm [$inst getITerms] {
                            if {[$iterm isOutputSignal]} {
                                $iterm connect $net
                            }
                        }
                    }
                    continue
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $net
                        incr loads
                    }
                }
            }
            if {$loads > $::spare_tie_fanout} {
                utl::error FLW 641 "Spare cells: a tie cell of group $group ties $loads inputs, over $::spare_tie_fanout."
            }
        }
    }
    set left [tcl::mathfunc::min {*}[lmap place $places {lindex $place 0}]]
    set right [tcl::mathfunc::max {*}[lmap place $places width $widths {expr {[lindex $place 0] + $width}}]]
    return [list [expr {($left + $right) / 2}] [expr {[lindex $places 0 1] + [llength $places] * $::free_sites_row_height / 2}]]
}

# Whether a point lies in a row, outside every macro and its halo
proc ::spare_in_rows {x y} {
    set bottom [[[ord::get_db_block] getCoreArea] yMin]
    set row_y [expr {$bottom + ($y - $bottom) / $::free_sites_row_height * $::free_sites_row_height}]
    if {![dict exists $::free_sites_rows $row_y]} {
        return 0
    }
    foreach segment [dict get $::free_sites_rows $row_y] {
        if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} {
            return 1
        }
    }
    return 0
}

# Sample the rows every 20 um along and every fifth row up, ends included
set step [expr {round(20.0 * $dbu)}]
set ::spare_samples {}
foreach row_y [lsort -integer [dict keys $::free_sites_rows]] {
    if {(($row_y - [$core yMin]) / $::free_sites_row_height) % 5} continue
    set y [expr {$row_y + $::free_sites_row_height / 2}]
    foreach segment [dict get $::free_sites_rows $row_y] {
        lassign $segment x0 x1
        for {set x $x0} {$x < $x1} {incr x $step} {
            lappend ::spare_samples [list $x $y]
        }
        lappend ::spare_samples [list $x1 $y]
    }
}
set ::spare_distance [lrepeat [llength $::spare_samples] 1e12]

proc ::spare_add {x y} {
    set centre [::spare_group_create [llength $::spare_centres] $x $y]
    lappend ::spare_centres $centre
    lassign $centre cx cy
    set ::spare_distance [lmap sample $::spare_samples distance $::spare_distance {
        expr {min($distance, hypot([lindex $sample 0] - $cx, [lindex $sample 1] - $cy))}
    }]
}

set ::spare_cells {}
set ::spare_nets {}
set ::spare_centres {}

# Place a grid of groups over the core, leaving out points off the rows
set columns [expr {int(ceil([$core dx] / ($spare_pitch * $dbu)))}]
set lines [expr {int(ceil([$core dy] / ($spare_pitch * $dbu)))}]
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
        set y [expr {[$core yMin] + round(($line + 0.5) * [$core dy] / $lines)}]
        if {![::spare_in_rows $x $y]} continue
        ::spare_add $x $y
    }
}
set grid_groups [llength $::spare_centres]

# Add groups at the busiest bins of cluster table and lookup registers,
# where a fix is likeliest, unless one already stands close
set bin [expr {$spare_focus_bin * $dbu}]
set bins [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match {u_core.u_table.*} $name] && ![string match {u_core.u_map.*} $name]} continue
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set key [list [expr {int(($x - [$core xMin]) / $bin)}] [expr {int(($y - [$core yMin]) / $bin)}]]
    if {[dict exists $bins $key]} {
        lassign [dict get $bins $key] count sum_x sum_y
    } else {
        lassign {0 0 0} count sum_x sum_y
    }
    dict set bins $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}
set focus_order {}
dict for {key value} $bins {
    lassign $value count sum_x sum_y
    if {$count >= $spare_focus_registers} {
        lappend focus_order [list $count [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
}
foreach entry [lsort -integer -decreasing -index 0 $focus_order] {
    lassign $entry count x y
    set near 0
    foreach centre $::spare_centres {
        if {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) < $bin / 2} {
            set near 1
            break
        }
    }
    if {!$near} {
        ::spare_add $x $y
    }
}
set focus_groups [expr {[llength $::spare_centres] - $grid_groups}]

# Fill: add a group at the sample farthest from every group until all lie within the radius
while {1} {
    set farthest [lindex [lsort -real -decreasing -indices $::spare_distance] 0]
    set distance [lindex $::spare_distance $farthest]
    if {$distance <= $spare_radius * $dbu} break
    ::spare_add {*}[lindex $::spare_samples $farthest]
}
set fill_groups [expr {[llength $::spare_centres] - $grid_groups - $focus_groups}]

# Connect the supply pins before dont_touch, which global_connect skips
global_connect
foreach inst $::spare_cells {
    $inst setDoNotTouch 1
}
foreach net $::spare_nets {
    $net setDoNotTouch 1
}

set area 0.0
foreach inst $::spare_cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}
puts [format "Spare cells: %d groups (%d on the grid, %d over table and lookup registers, %d to fill), %d cells, %.0f um2" \
    [llength $::spare_centres] $grid_groups $focus_groups $fill_groups [llength $::spare_cells] $area]
puts [format "Spare cells: every sampled row point within %.0f um of a group" \
    [expr {[lindex [lsort -real -decreasing $::spare_distance] 0] / $dbu}]]
