# Spare cells across stages

# Compare the spare cells and revision tie pairs of each database with the
# first one: the same names, masters, origins, orientations, fixed status and
# dont_touch
set databases $::env(SPARE_STAGES)
if {[llength $databases] < 2} {
    puts "FAIL: SPARE_STAGES names fewer than two databases"
    puts "spare_stages: not checked"
    exit 1
}

proc record {path} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set block [[$database getChip] getBlock]
    set cells [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare* $name] && ![string match {u_core.u_spi.u_revision.*} $name]} continue
        dict set cells $name [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient] \
            [$inst getPlacementStatus] [$inst isDoNotTouch]]
    }
    odb::dbDatabase_destroy $database
    return $cells
}

set failures 0
set reference_path [lindex $databases 0]
if {![file exists $reference_path]} {
    puts "FAIL: $reference_path does not exist"
    puts "spare_stages: not checked"
    exit 1
}
set reference [record $reference_path]
puts [format "  %-40s %7s %8s %7s %7s %7s" database cells missing master moved status]
puts [format "  %-40s %7d %8s %7s %7s %7s" [file tail $reference_path] [dict size $reference] - - - -]
if {[dict size $reference] == 0} {
    puts "FAIL: $reference_path has no spare cells or revision ties"
    incr failures
}
foreach path [lrange $databases 1 end] {
    if {![file exists $path]} {
        puts "FAIL: $path does not exist"
        incr failures
        continue
    }
    set cells [record $path]
    set missing 0
    set master 0
    set moved 0
    set status 0
    set examples {}
    dict for {name before} $reference {
        if {![dict exists $cells $name]} {
            incr missing
            lappend examples "$name missing"
            continue
        }
        lassign $before master_before origin_before orient_before status_before touch_before
        lassign [dict get $cells $name] master_after origin_after orient_after status_after touch_after
        if {$master_after ne $master_before} {
            incr master
            lappend examples "$name $master_before -> $master_after"
        }
        if {$origin_after ne $origin_before || $orient_after ne $orient_before} {
            incr moved
            lappend examples "$name at $origin_before $orient_before -> $origin_after $orient_after"
        }
        if {$status_after ne $status_before || $touch_after ne $touch_before} {
            incr status
            lappend examples "$name $status_before dont_touch $touch_before -> $status_after dont_touch $touch_after"
        }
    }
    set added [expr {[dict size $cells] - [dict size $reference] + $missing}]
    puts [format "  %-40s %7d %8d %7d %7d %7d" [file tail $path] [dict size $cells] $missing $master $moved $status]
    foreach example [lrange $examples 0 4] {
        puts "FAIL: [file tail $path]: $example"
    }
    if {$added > 0} {
        puts "FAIL: [file tail $path]: $added spare cells that [file tail $reference_path] does not have"
    }
    incr failures [expr {[llength $examples] + ($added > 0)}]
}
if {$failures > 0} {
    puts "spare_stages: $failures differences from $reference_path"
    exit 1
}
puts "spare_stages: [dict size $reference] cells unchanged in [llength $databases] databases"
