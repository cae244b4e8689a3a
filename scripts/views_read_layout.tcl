# Read-back of the abstract and the DEF

set top hitclust_top
set lef_file $::env(VIEWS_LEF)
set def_file $::env(VIEWS_DEF)
set pad_master bondpad_70x70
set pad_layer TopMetal2

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

proc finish {} {
    global failures lef_file def_file
    if {$failures > 0} {
        puts "views-read-layout: $failures failures in $lef_file and $def_file"
        exit 1
    }
    puts "views-read-layout: $lef_file and $def_file read back"
    exit 0
}

proc microns {value} {
    format %.3f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc box_text {box} {
    return "([microns [$box xMin]] [microns [$box yMin]]) ([microns [$box xMax]] [microns [$box yMax]])"
}

# Read the kit's views that the DEF refers to
puts "views: reading $::env(VIEWS_TECH_LEF)"
read_lef -tech $::env(VIEWS_TECH_LEF)
foreach lef $::env(VIEWS_CELL_LEFS) {
    puts "views: reading $lef"
    read_lef -library $lef
}

# Read the abstract as a library of its own
puts "views: reading $lef_file"
if {[catch {read_lef -library $lef_file} message]} {
    fail "$lef_file does not read: $message"
    finish
}
set macro NULL
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findMaster $top]] ne "NULL"} {
        set macro $found
    }
}
if {$macro eq "NULL"} {
    fail "$lef_file holds no macro $top"
    finish
}

# Count the abstract's pins, port shapes and obstructions
set lef_pins {}
set port_shapes {}
set pin_layers {}
foreach mterm [$macro getMTerms] {
    set name [$mterm getName]
    dict set lef_pins $name [list [$mterm getIoType] [$mterm getSigType]]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            dict incr pin_layers $layer
            dict lappend port_shapes $name [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set obstruction_layers {}
foreach box [$macro getObstructions] {
    if {[$box getTechLayer] ne "NULL"} {
        dict incr obstruction_layers [[$box getTechLayer] getName]
    }
}
set shape_count [llength [concat {*}[dict values $port_shapes]]]
puts [format "LEF: macro %s, %s x %s um, class %s" $top [microns [$macro getWidth]] [microns [$macro getHeight]] [$macro getType]]
puts "LEF: [dict size $lef_pins] pins, $shape_count port shapes ([join [lmap {layer count} $pin_layers {list $layer $count}] {, }])"
puts "LEF: [llength [$macro getObstructions]] obstruction shapes ([join [lmap {layer count} $obstruction_layers {list $layer $count}] {, }])"
if {[dict size $lef_pins] == 0} {
    fail "$lef_file gives $top no pins"
}
if {[dict size $obstruction_layers] == 0} {
    fail "$lef_file gives $top no obstructions"
}
foreach name [dict keys $lef_pins] {
    if {![dict exists $port_shapes $name]} {
        fail "LEF pin $name has no port shape"
    }
}

# Hold every port shape to the bond pad's own outline on the top metal
set pad_lef NULL
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findMaster $pad_master]] ne "NULL"} {
        set pad_lef $found
    }
}
if {$pad_lef eq "NULL"} {
    fail "no LEF of $pad_master was read"
    finish
}
set pad_width [$pad_lef getWidth]
set pad_height [$pad_lef getHeight]
dict for {name shapes} $port_shapes {
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$layer ne $pad_layer} {
            fail "LEF pin $name has a port shape on $layer, not $pad_layer"
        }
        if {$x1 - $x0 != $pad_width || $y1 - $y0 != $pad_height} {
            fail "LEF pin $name has a [microns [expr {$x1 - $x0}]] x [microns [expr {$y1 - $y0}]] um port shape, not the [microns $pad_width] x [microns $pad_height] um of $pad_master"
        }
    }
}

# Read the DEF
puts "views: reading $def_file"
if {[catch {read_def $def_file} message]} {
    fail "$def_file does not read: $message"
    finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $top} {
    fail "$def_file holds no design $top"
    finish
}

# Count what the DEF holds
set components [llength [$block getInsts]]
set nets [llength [lmap net [$block getNets] { if {[$net isSpecial]} continue; set net }]]
set special_nets [llength [lmap net [$block getNets] { if {![$net isSpecial]} continue; set net }]]
set masters {}
set bond_pads {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict incr masters [$master getType]
    if {[$master getName] eq $pad_master} {
        set box [$inst getBBox]
        dict set bond_pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$inst getName]
    }
}
set die [$block getDieArea]
puts "DEF: design $top, die [box_text $die] um"
puts "DEF: $components components ([join [lmap {type count} $masters {list $type $count}] {, }])"
puts "DEF: $nets nets, $special_nets special nets, [llength [$block getBTerms]] pins, [dict size $bond_pads] bond pads"
if {$components == 0} {
    fail "$def_file holds no components"
}
if {$nets == 0} {
    fail "$def_file holds no nets"
}
if {[$macro getWidth] != [$die dx] || [$macro getHeight] != [$die dy]} {
    fail "the abstract is [microns [$macro getWidth]] x [microns [$macro getHeight]] um, the die [microns [$die dx]] x [microns [$die dy]] um"
}

# Compare the DEF's pins and their shapes with the abstract's
set def_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict set def_pins $name [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
}
foreach name [lsort [dict keys $lef_pins]] {
    if {![dict exists $def_pins $name]} {
        fail "LEF pin $name is missing from the DEF"
        continue
    }
    lassign [dict get $def_pins $name] direction type shapes
    if {[list $direction $type] ne [dict get $lef_pins $name]} {
        fail "pin $name is [dict get $lef_pins $name] in the LEF, [list $direction $type] in the DEF"
    }
    if {[llength $shapes] == 0} {
        fail "pin $name has no shape in the DEF"
    } elseif {$shapes ne [lsort [dict get $port_shapes $name]]} {
        fail "pin $name has other shapes in the LEF than in the DEF"
    }
}
foreach name [lsort [dict keys $def_pins]] {
    if {![dict exists $lef_pins $name]} {
        fail "DEF pin $name is missing from the LEF"
    }
}

# Put every port shape on a bond pad of the DEF, and every bond pad under a port shape
set covered {}
dict for {name shapes} $port_shapes {
    foreach shape $shapes {
        set outline [lrange $shape 1 4]
        if {![dict exists $bond_pads $outline]} {
            fail "LEF pin $name has a port shape at ([microns [lindex $outline 0]] [microns [lindex $outline 1]]) that covers no $pad_master"
        } else {
            dict set covered $outline 1
        }
    }
}
if {[dict size $covered] != [dict size $bond_pads] || $shape_count != [dict size $bond_pads]} {
    fail "$shape_count port shapes cover [dict size $covered] of the DEF's [dict size $bond_pads] bond pads"
} else {
    puts "LEF: every port shape is the outline of a $pad_master on $pad_layer ([dict size $covered] of [dict size $bond_pads])"
}

finish
