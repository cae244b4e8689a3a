# Spare cells broken

# SPARE_BAD=removed takes out the group whose nearest neighbour stands
# farthest away, which leaves a hole over 200 um wide. SPARE_BAD=moved moves
# the first NAND of one group 300 um along its row.
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# Collect the groups and their centres
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
        dict lappend groups $group $inst
    }
}
if {[dict size $groups] < 2} {
    puts "FAIL: fewer than two spare groups in $::env(SPARE_DB)"
    exit 1
}
set centres [dict create]
dict for {group members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    dict set centres $group [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

switch $::env(SPARE_BAD) {
    removed {
        # Find the most isolated group
        set chosen {}
        set isolation 0.0
        dict for {group centre} $centres {
            set nearest 1e12
            dict for {other other_centre} $centres {
                if {$other eq $group} continue
                set nearest [expr {min($nearest, hypot([lindex $centre 0] - [lindex $other_centre 0], \
                    [lindex $centre 1] - [lindex $other_centre 1]))}]
            }
            if {$nearest > $isolation} {
                set isolation $nearest
                set chosen $group
            }
        }
        if {$isolation < 230.0 * $dbu} {
            puts [format "FAIL: no group stands over 230 um from its neighbours (at most %.0f um)" [expr {$isolation / $dbu}]]
            exit 1
        }

        # Take out its cells and tie nets, which are dont_touch
        set cells [dict get $groups $chosen]
        set nets {}
        foreach inst $cells {
            $inst setDoNotTouch 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [string match spare* [$net getName]] && $net ni $nets} {
                    $net setDoNotTouch 0
                    lappend nets $net
                }
            }
        }
        foreach inst $cells {
            odb::dbInst_destroy $inst
        }
        foreach net $nets {
            odb::dbNet_destroy $net
        }
        puts [format "Removed spare group %s at (%.1f, %.1f) um, %.0f um from its nearest neighbour" $chosen \
            [expr {[lindex [dict get $centres $chosen] 0] / $dbu}] [expr {[lindex [dict get $centres $chosen] 1] / $dbu}] \
            [expr {$isolation / $dbu}]]
    }
    moved {
        set group [lindex [lsort -integer [dict keys $groups]] 0]
        set inst [$block findInst "spare_${group}_nand_0"]
        if {$inst eq "NULL"} {
            puts "FAIL: spare_${group}_nand_0 not found"
            exit 1
        }
        lassign [$inst getLocation] x y
        set shift [expr {round(300.0 * $dbu)}]
        set x [expr {$x + $shift < [$core xMax] - $shift ? $x + $shift : $x - $shift}]
        $inst setPlacementStatus PLACED
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        puts [format "Moved spare_%s_nand_0 to (%.1f, %.1f) um" $group [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
    default {
        puts "FAIL: SPARE_BAD must be removed or moved"
        exit 1
    }
}
write_db $::env(BAD_DB)
