# Wires of the timing-critical nets

set db_file $::env(CRITICAL_DB)
set out $::env(CRITICAL_OUT)
set start [clock seconds]

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

foreach file [concat $db_file $::env(CRITICAL_RULES) $::env(CRITICAL_NETS)] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}

# Collect the nets of every mode's list
set nets [dict create]
foreach list_file $::env(CRITICAL_NETS) {
    set listing [open $list_file]
    set line_number 0
    while {[gets $listing line] >= 0} {
        incr line_number
        if {[string index $line 0] eq "#"} continue
        if {[llength [split $line \t]] != 2} {
            fail "$list_file:$line_number: unparsed line: $line"
        }
        dict set nets [lindex [split $line \t] 0] 1
    }
    close $listing
}
puts "critical-wires: [dict size $nets] nets in [llength $::env(CRITICAL_NETS)] lists"

# Extract the final database. The extraction splits each wire into the
# segments and vias that its shapes are read from.
read_db $db_file
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CRITICAL_RULES)

# Write each net's wire and via boxes on the routing layers
set routing {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach name $routing {
    dict set boxes $name 0
    dict set length $name 0
}
set table [open $out.partial w]
puts $table "# Wires of the timing-critical nets, written by scripts/critical_wires.tcl"
puts $table "# layer x1 y1 x2 y2, in units of 1/$units um"
dict for {name -} $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "the database has no net $name"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach segment [$net getRSegs] {
        set shape [$wire getShape [$segment getShapeId]]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set origin [$shape getViaXY]
            set x [lindex $origin 0]
            set y [lindex $origin 1]
            foreach box [$via getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $routing} continue
                puts $table "$layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]"
                dict incr boxes $layer
            }
        } else {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $routing} continue
            puts $table "$layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
            dict incr boxes $layer
            dict incr length $layer [expr {max([$shape getDX], [$shape getDY])}]
        }
    }
}
close $table
file rename -force $out.partial $out

# Report the counts
foreach name $routing {
    puts [format "critical-wires: %-7s %7d boxes, %9.1f um of wire" $name [dict get $boxes $name] \
              [expr {double([dict get $length $name]) / $units}]]
}
puts "critical-wires: $out written in [expr {[clock seconds] - $start}] s"
