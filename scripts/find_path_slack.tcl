# Find path slack by source register

source [file join [file dirname [info script]] sta_setup.tcl]
set label "find-path"
sta_check_files $label [concat $::env(FIND_LIBERTY) $::env(FIND_DB) $::env(FIND_SPEF) $::env(FIND_SDC)]
sta_load_views $::env(FIND_LIBERTY) $::env(FIND_DB)
sta_read_constraints [file normalize $::env(FIND_SDC)] $::env(FIND_ROOT)
set unannotated [sta_read_parasitics $label [file normalize $::env(FIND_SPEF)]]
puts "$label: $::env(FIND_SPEF) read, $unannotated drivers without parasitics"
set_cmd_units -time ns -distance um
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Centre of an instance in um
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Loads behind a register's Q, through buffers and inverters
proc far_loads {iterm} {
    set loads {}
    set queue [list [$iterm getNet]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                lappend loads $inst
            }
        }
    }
    return $loads
}

# Report each family of source registers: the worst setup slack from it, the
# mean distance from each register to the centre of the cells it drives
# through buffers, and the mean largest distance of those cells from that centre
puts [format "%-22s %5s %9s %9s %9s  %s" family flops "slack ns" "load um" "spread um" "worst endpoint"]
set worst_all 1e9
foreach family $::env(FIND_FAMILIES) {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string first "u_core.u_map.${family}\[" [string map {\\ {}} [$inst getName]]] == 0} {
            lappend flops [$inst getName]
        }
    }
    if {[llength $flops] == 0} {
        fail "$label: no register matches u_core.u_map.${family}\[*\]"
    }
    set worst 1e9
    set endpoint ""
    set distances {}
    set spreads {}
    foreach name $flops {
        set inst [$block findInst $name]
        set path [lindex [find_timing_paths -from [get_pins -of_objects [get_cells $name] -filter "direction == output"] \
            -path_delay max -group_path_count 1] 0]
        if {$path ne ""} {
            set slack [get_property $path slack]
            if {$slack < $worst} {
                set worst $slack
                set endpoint [get_full_name [get_property $path endpoint]]
            }
        }
        set loads {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set loads [concat $loads [far_loads $iterm]]
            }
        }
        if {[llength $loads] == 0} continue
        lassign [centre $inst] x y
        set sum_x 0.0
        set sum_y 0.0
        foreach load $loads {
            lassign [centre $load] lx ly
            set sum_x [expr {$sum_x + $lx}]
            set sum_y [expr {$sum_y + $ly}]
        }
        set cx [expr {$sum_x / [llength $loads]}]
        set cy [expr {$sum_y / [llength $loads]}]
        lappend distances [expr {abs($x - $cx) + abs($y - $cy)}]
        set spread 0.0
        foreach load $loads {
            lassign [centre $load] lx ly
            set spread [expr {max($spread, abs($lx - $cx) + abs($ly - $cy))}]
        }
        lappend spreads $spread
    }
    if {$worst == 1e9} {
        fail "$label: no timed path from $family"
    }
    set worst_all [expr {min($worst_all, $worst)}]
    puts [format "%-22s %5d %9.4f %9.0f %9.0f  %s" $family [llength $flops] $worst \
        [expr {[tcl::mathop::+ {*}$distances] / max(1, [llength $distances])}] \
        [expr {[tcl::mathop::+ {*}$spreads] / max(1, [llength $spreads])}] $endpoint]
}
puts [format "find-path: worst setup slack %.4f ns from the listed families, design worst %.4f ns" \
    $worst_all [sta::time_sta_ui [sta::worst_slack_cmd max]]]
