# Read-back of the timing models

set top hitclust_top
set netlist_file $::env(VIEWS_NETLIST)
set supplies $::env(VIEWS_SUPPLIES)

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

proc finish {} {
    global failures
    if {$failures > 0} {
        puts "views-read-liberty: $failures failures"
        exit 1
    }
    puts "views-read-liberty: every model read back"
    exit 0
}

# Take the ports from the netlist, linked against the kit's views
foreach lib_file $::env(VIEWS_LIBERTY) {
    puts "views: reading $lib_file"
    read_liberty $lib_file
}
puts "views: reading $netlist_file"
read_verilog $netlist_file
link_design $top
set ports {}
foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
}
puts "Netlist: [dict size $ports] ports"
foreach supply $supplies {
    dict set ports $supply input
}

# Read each model, which must hold the one cell with the netlist's ports and the supplies
set arc_sets {}
foreach model_file $::env(VIEWS_MODELS) {
    puts "views: reading $model_file"
    set known [lmap library [get_libs *] {get_name $library}]
    if {[catch {read_liberty $model_file} message]} {
        fail "$model_file does not read: $message"
        continue
    }
    set added [lmap library [get_libs *] { if {[get_name $library] in $known} continue; get_name $library }]
    if {[llength $added] != 1} {
        fail "$model_file adds [llength $added] libraries, not one"
        continue
    }
    set library_name [lindex $added 0]
    set cells [get_lib_cells -quiet $library_name/*]
    puts "Liberty: $model_file, library $library_name, [llength $cells] cells"
    if {[llength $cells] == 0} {
        fail "$model_file holds no cell"
        continue
    }
    if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne $top} {
        fail "$model_file holds the cells [join [lmap cell $cells {get_name $cell}] {, }], not $top alone"
        continue
    }
    set cell [lindex $cells 0]

    # Compare the pins bit by bit
    set pins {}
    foreach pin [get_lib_pins -quiet $library_name/$top/*] {
        set name [get_name $pin]
        if {[$pin is_bus]} continue
        dict set pins $name [get_property $pin direction]
    }
    set missing [lmap name [dict keys $ports] { if {[dict exists $pins $name]} continue; set name }]
    set extra [lmap name [dict keys $pins] { if {[dict exists $ports $name]} continue; set name }]
    set turned [lmap name [dict keys $pins] {
        if {![dict exists $ports $name] || [dict get $ports $name] eq [dict get $pins $name]} continue
        set name
    }]
    if {[llength $missing]} {
        fail "$model_file lacks [llength $missing] ports: [join [lrange [lsort $missing] 0 9] {, }]"
    }
    if {[llength $extra]} {
        fail "$model_file has [llength $extra] pins that the netlist lacks: [join [lrange [lsort $extra] 0 9] {, }]"
    }
    if {[llength $turned]} {
        fail "$model_file gives [llength $turned] pins another direction than the netlist: [join [lrange [lsort $turned] 0 9] {, }]"
    }

    # Count the arcs by role
    set roles {}
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        set from [expr {[$arc_set from] eq "NULL" ? "-" : [[$arc_set from] bus_name]}]
        set role [$arc_set role]
        dict incr roles $role
        lappend arcs [list $from [[$arc_set to] bus_name] $role]
    }
    dict set arc_sets $model_file [lsort -unique $arcs]
    puts "Liberty: [dict size $pins] pins, [llength $arcs] arc sets ([join [lmap {role count} $roles {list $role $count}] {, }])"
    foreach role {setup hold {Reg Clk to Q}} {
        if {![dict exists $roles $role]} {
            fail "$model_file has no '$role' arcs"
        }
    }
}

# Hold every corner to the same arcs
set first {}
dict for {model_file arcs} $arc_sets {
    if {$first eq {}} {
        set first $model_file
        continue
    }
    set reference [dict get $arc_sets $first]
    set only_here [lmap arc $arcs { if {$arc in $reference} continue; set arc }]
    set only_there [lmap arc $reference { if {$arc in $arcs} continue; set arc }]
    if {[llength $only_here] || [llength $only_there]} {
        fail "$model_file has [llength $only_here] arcs that $first lacks and lacks [llength $only_there] of its arcs"
    }
}
if {[dict size $arc_sets] != [llength $::env(VIEWS_MODELS)]} {
    fail "[dict size $arc_sets] of [llength $::env(VIEWS_MODELS)] models were read"
}

finish
