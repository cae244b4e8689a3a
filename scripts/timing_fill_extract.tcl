# Extraction with the sealed GDS's metal fill

set db_file $::env(FILL_DB)
set shapes_file [expr {[info exists ::env(FILL_SHAPES)] ? $::env(FILL_SHAPES) : ""}]
set spef_file $::env(FILL_SPEF)
set start [clock seconds]

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

set counts_file [expr {$shapes_file eq "" ? "" : $::env(FILL_GDS_COUNTS)}]
foreach file [concat $db_file $shapes_file $counts_file $::env(FILL_RULES)] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}

# Read the final database
puts "timing-fill: reading $db_file"
read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# Add the fill as VSS wires. OpenRCX counts a wire of a supply net beside a
# signal wire as grounded capacitance, but leaves out obstructions and the
# database's own fill objects, so grounded wires are the pessimistic bound.
if {$shapes_file ne ""} {
    set vss [$block findNet VSS]
    if {$vss eq "NULL" || ![$vss isSpecial]} {
        fail "the database has no special net VSS"
    }
    set wire [odb::dbSWire_create $vss ROUTED]
    set die [$block getDieArea]
    set listing [open $shapes_file]
    set line_number 0
    set shape_units ""
    set read_count 0
    while {[gets $listing line] >= 0} {
        incr line_number
        if {[string index $line 0] eq "#"} {
            if {[regexp {in units of 1/(\d+) um} $line -> shape_units] && $shape_units != $units} {
                fail "$shapes_file is in units of 1/$shape_units um, the database in 1/$units um"
            }
            continue
        }
        if {$shape_units eq ""} {
            fail "$shapes_file:$line_number: a shape comes before the line that gives the units"
        }
        if {[llength $line] != 5 || ![string is integer -strict [lindex $line 1]]} {
            fail "$shapes_file:$line_number: unparsed line: $line"
        }
        lassign $line name x1 y1 x2 y2
        if {![info exists layers($name)]} {
            set layers($name) [$tech findLayer $name]
            if {$layers($name) eq "NULL"} {
                fail "$shapes_file:$line_number: no layer $name in the database"
            }
        }
        if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
            fail "$shapes_file:$line_number: $name shape ($x1 $y1) ($x2 $y2) lies outside the die"
        }
        odb::dbSBox_create $wire $layers($name) $x1 $y1 $x2 $y2 FILLWIRE
        incr read_count
    }
    close $listing
    puts "timing-fill: $read_count shapes read from $shapes_file"

    # Count the fill wires back from the database, layer by layer
    foreach box [$wire getWires] {
        dict incr copied [[$box getTechLayer] getName]
    }
    set table [open $::env(FILL_COUNTS) w]
    puts $table "# Fill shapes in the database copy, written by scripts/timing_fill_extract.tcl"
    puts $table "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
    dict for {name count} $copied {
        puts $table "copy\t$name\t$count"
    }
    close $table

    # Compare with the GDS's own count, layer by layer
    set mismatches 0
    set counts [open $counts_file]
    while {[gets $counts line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "die"} {
            set outline [lrange $fields 1 end]
            if {$outline ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
                fail "the GDS die ($outline) is not the database's"
            }
        } elseif {[lindex $fields 0] eq "gds"} {
            lassign $fields - name expected
            set found [expr {[dict exists $copied $name] ? [dict get $copied $name] : 0}]
            puts "timing-fill: $name: $expected fill shapes in the GDS, $found fill wires on VSS in the copy"
            if {$found != $expected} {
                puts "FAIL: $name: $found fill wires in the copy, $expected fill shapes in the GDS"
                incr mismatches
            }
            dict unset copied $name
        }
    }
    close $counts
    dict for {name count} $copied {
        puts "FAIL: $name: $count fill wires in the copy, none in the GDS"
        incr mismatches
    }
    if {$mismatches} {
        exit 1
    }

    if {[info exists ::env(FILL_COPY)] && $::env(FILL_COPY) ne ""} {
        file mkdir [file dirname $::env(FILL_COPY)]
        write_db $::env(FILL_COPY)
        puts "timing-fill: filled copy written to $::env(FILL_COPY)"
    }
}

# Extract as sign-off does, with its resistance for each cut layer
foreach {name ohms} $::env(FILL_CUTS) {
    [$tech findLayer $name] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FILL_RULES)
write_spef $spef_file.partial

# Write each signal segment's layer, box and capacitance, ground and coupling
set table [open $::env(FILL_SEGMENTS).partial w]
puts $table "# Extracted segments of $db_file[expr {$shapes_file eq "" ? "" : " with fill"}], written by scripts/timing_fill_extract.tcl"
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} continue
    set name [$net getName]
    puts $table "net\t$name\t[expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]"
    foreach segment [$net getRSegs] {
        set shape [$wire getShape [$segment getShapeId]]
        set layer [$shape getTechLayer]
        set layer_name [expr {$layer eq "NULL" || [$shape isVia] ? "via" : [$layer getName]}]
        puts $table [join [list segment $layer_name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
                               [$segment getCapacitance 0 1.0]] \t]
    }
}
close $table
file rename -force $::env(FILL_SEGMENTS).partial $::env(FILL_SEGMENTS)
file rename -force $spef_file.partial $spef_file
puts "timing-fill: $spef_file written in [expr {[clock seconds] - $start}] s"
