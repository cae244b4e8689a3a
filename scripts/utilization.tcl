# Utilization check

# Take the database, the band and the stage results from the environment
set db_file $::env(UTIL_DB)
set low $::env(UTIL_LOW)
set high $::env(UTIL_HIGH)
set stage_folder [expr {[info exists ::env(UTIL_STAGES)] ? $::env(UTIL_STAGES) : {}}]

# Sum cell areas by kind; fill, decap and tap cells do not count
proc measure {path} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set block [[$database getChip] getBlock]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set areas [dict create cells 0.0 macros 0.0 excluded 0.0 cell_count 0 excluded_count 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
        if {[$master isBlock]} {
            dict set areas macros [expr {[dict get $areas macros] + $area}]
        } elseif {[$master isCore]} {
            if {[$master isFiller] || [regexp {fill|decap|tap} [$master getName]]} {
                dict set areas excluded [expr {[dict get $areas excluded] + $area}]
                dict incr areas excluded_count
            } else {
                dict set areas cells [expr {[dict get $areas cells] + $area}]
                dict incr areas cell_count
            }
        }
    }
    set core [$block getCoreArea]
    dict set areas core_x [expr {[$core dx] / $dbu}]
    dict set areas core_y [expr {[$core dy] / $dbu}]
    dict set areas core [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
    dict set areas utilization [expr {100.0 * ([dict get $areas cells] + [dict get $areas macros]) / [dict get $areas core]}]
    odb::dbDatabase_destroy $database
    return $areas
}

# Report each stage database that exists
if {$stage_folder ne {}} {
    puts "Utilization by stage (information)"
    puts [format "  %-12s %8s %14s %14s %14s %11s" stage cells "cells (um2)" "macros (um2)" "core (um2)" utilization]
    foreach stage {2_floorplan 3_place 4_cts 5_route 6_final} {
        set path [file join $stage_folder $stage.odb]
        if {![file exists $path]} {
            puts [format "  %-12s not present" $stage]
            continue
        }
        set areas [measure $path]
        puts [format "  %-12s %8d %14.0f %14.0f %14.0f %10.2f%%" $stage [dict get $areas cell_count] \
            [dict get $areas cells] [dict get $areas macros] [dict get $areas core] [dict get $areas utilization]]
    }
}

# Judge the given database
puts "Reading $db_file"
if {![file exists $db_file]} {
    puts "FAIL: $db_file does not exist"
    puts "utilization: not measured"
    exit 1
}
set areas [measure $db_file]
puts [format "  %-34s %14s" quantity value]
puts [format "  %-34s %14d" "standard cells counted" [dict get $areas cell_count]]
puts [format "  %-34s %14.0f um2" "standard-cell area" [dict get $areas cells]]
puts [format "  %-34s %14.0f um2" "macro area" [dict get $areas macros]]
puts [format "  %-34s %14.0f um2 (%d cells)" "fill, decap and tap cells, left out" [dict get $areas excluded] [dict get $areas excluded_count]]
puts [format "  %-34s %14s um" "core" [format "%.2f x %.2f" [dict get $areas core_x] [dict get $areas core_y]]]
puts [format "  %-34s %14.0f um2" "core area" [dict get $areas core]]
puts [format "  %-34s %13.2f%% (allowed %.1f%% to %.1f%%)" "utilization" [dict get $areas utilization] $low $high]

set utilization [dict get $areas utilization]
if {[dict get $areas core] <= 0 || [dict get $areas cell_count] == 0} {
    puts "FAIL: $db_file has no core area or no standard cells"
    exit 1
}
if {$utilization < $low || $utilization > $high} {
    puts [format "FAIL: utilization %.2f%% lies outside %.1f%% to %.1f%%" $utilization $low $high]
    puts "utilization: failed in $db_file"
    exit 1
}
puts [format "utilization: %.2f%% in %s, inside %.1f%% to %.1f%%" $utilization $db_file $low $high]
