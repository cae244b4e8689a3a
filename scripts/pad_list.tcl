# Pad list and pad plan check

# Take the database, the outputs and the plan sources from the environment
set db_file $::env(PAD_DB)
set list_file $::env(PAD_LIST)
set order_file [expr {[info exists ::env(PAD_ORDER)] ? $::env(PAD_ORDER) : "flow/pads.tcl"}]
set plan_file [expr {[info exists ::env(PAD_PLAN)] ? $::env(PAD_PLAN) : "doc/floorplan.rst"}]
set table_file [expr {[info exists ::env(PAD_TABLE)] ? $::env(PAD_TABLE) : ""}]
set run_name [expr {[info exists ::env(PAD_RUN)] ? [string trim $::env(PAD_RUN)] : ""}]

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

if {$table_file ne {} && $run_name eq {}} {
    fail "PAD_TABLE is set but PAD_RUN names no run"
}

# Read a whole text file
proc slurp {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# Name a supply pad as the pad script does, and expand bus ranges such as hl_data[0..5] or cl_data[20..10]
proc plan_names {item} {
    if {[regexp {^(\w+)\[(\d+)\.\.(\d+)\]$} $item -> base first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        set names {}
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            lappend names "$base\[$bit\]"
        }
        return $names
    }
    if {[regexp {^(io)?v(dd|ss)_} $item]} {
        return [list "u_pad_$item"]
    }
    return [list $item]
}

# Read each side's order from the pad script; the south side holds its supply group, then its link group
puts "Reading pad order from $order_file"
set order_text [slurp $order_file]
set script_order {}
foreach side {west north east south} {
    set names {}
    foreach {- group} [regexp -all -inline "set pads_${side}(?:_\\w+)? \\{(\[^\}\]*)\\}" $order_text] {
        lappend names {*}$group
    }
    if {[llength $names] == 0} {
        fail "$order_file gives no order for the $side side"
    }
    dict set script_order $side $names
}

# Read each side's order from the pad table of the Floorplan document
puts "Reading pad table from $plan_file"
set plan_text [slurp $plan_file]
if {![regexp {\nPads\n-+\n(.*)} $plan_text -> pad_section]} {
    fail "$plan_file has no Pads section"
    set pad_section {}
}
set plan_order {}
set plan_counts {}
set side {}
foreach line [split $pad_section "\n"] {
    if {[regexp {^\s*\* - (west|north|east|south) \((\d+)\)\s*$} $line -> side count]} {
        dict set plan_order $side {}
        dict set plan_counts $side $count
        continue
    }
    if {[regexp {^\s*\* } $line] || [string trim $line] eq {}} {
        set side {}
        continue
    }
    if {$side eq {} || ![regexp {^\s+(?:- )?(\S.*)$} $line -> body]} continue
    foreach item [split $body ","] {
        set item [string trim $item]
        if {$item ne {}} {
            dict lappend plan_order $side {*}[plan_names $item]
        }
    }
}
foreach side {west north east south} {
    if {![dict exists $plan_order $side]} {
        fail "the pad table of $plan_file has no $side row"
        dict set plan_order $side {}
        dict set plan_counts $side 0
    } elseif {[llength [dict get $plan_order $side]] != [dict get $plan_counts $side]} {
        fail "the pad table lists [llength [dict get $plan_order $side]] $side pads under a count of [dict get $plan_counts $side]"
    }
    if {[dict get $plan_order $side] ne [dict get $script_order $side]} {
        fail "the $side order of $order_file differs from the pad table of $plan_file"
    }
}

puts "Reading $db_file"
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Find the side that a pad faces
proc pad_side {inst} {
    set box [$inst getBBox]
    set core [[ord::get_db_block] getCoreArea]
    if {[$box yMax] <= [$core yMin]} { return south }
    if {[$box yMin] >= [$core yMax]} { return north }
    if {[$box xMax] <= [$core xMin]} { return west }
    if {[$box xMin] >= [$core xMax]} { return east }
    return core
}

# Name each pad by its port, or by its instance for a supply pad
puts "Listing pads"
set pads {}
set port_pads {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set side [pad_side $inst]
    set pad_iterm [$inst findITerm pad]
    set net {}
    set name [$inst getName]
    if {[regexp {^sg13g2_IOPad(IO)?V(dd|ss)$} $master -> io kind]} {
        set pin [expr {$io eq "IO" ? "io" : ""}]v[string tolower $kind]
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set net [[$iterm getNet] getName]
        }
    } elseif {$pad_iterm ne "NULL" && [$pad_iterm getNet] ne "NULL"} {
        set ports [[$pad_iterm getNet] getBTerms]
        if {[llength $ports] == 1} {
            set net [[lindex $ports 0] getName]
            set name $net
            dict lappend port_pads $net [$inst getName]
        } else {
            fail "pad [$inst getName] reaches [llength $ports] ports"
        }
    }
    if {$net eq {}} {
        fail "pad [$inst getName] has no net on its pad or supply pin"
    }
    set along [expr {$side in {north south} ? $x : $y}]
    dict lappend pads $side [list $along $name [$inst getName] $master $net $x $y]
}

# Order each side, west and east from south to north, north and south from west to east
set rows {}
set placed_order {}
foreach side {west north east south core} {
    if {![dict exists $pads $side]} continue
    set order 0
    foreach pad [lsort -real -index 0 [dict get $pads $side]] {
        lassign $pad along name inst master net x y
        incr order
        lappend rows [list $inst $master $net $side $order $x $y]
        dict lappend placed_order $side $name
    }
}
if {[dict exists $pads core]} {
    fail "[llength [dict get $pads core]] pads lie inside the core"
}

# Write the list
file mkdir [file dirname $list_file]
set handle [open $list_file w]
puts $handle "instance,cell,net,side,order,x_um,y_um"
foreach row $rows {
    lassign $row inst master net side order x y
    puts $handle [format "%s,%s,%s,%s,%d,%.3f,%.3f" $inst $master $net $side $order $x $y]
}
close $handle
puts "  [llength $rows] pads written to $list_file"

# Hold the count and the supply pads to the plan
puts "Checking pads against the plan"
set total [llength $rows]
if {$total != 86} {
    fail "$total pads, planned 86"
}
set supply_count {}
foreach row $rows {
    lassign $row inst master net side
    if {[regexp {V(dd|ss)$} $master]} {
        dict incr supply_count "$master $side"
    }
}
foreach side {west north east south} {
    foreach {master planned} [list sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1 sg13g2_IOPadVdd [expr {$side in {north south} ? 2 : 1}] \
                                   sg13g2_IOPadVss [expr {$side in {north south} ? 2 : 1}]] {
        set placed [expr {[dict exists $supply_count "$master $side"] ? [dict get $supply_count "$master $side"] : 0}]
        puts [format "  %-6s %-18s %d (planned %d)" $side $master $placed $planned]
        if {$placed != $planned} {
            fail "$placed $master pads on the $side side, planned $planned"
        }
    }
}

# Find the place of a named pad along its side, from 0 at the west or south end to 1
proc place_of {name} {
    global rows die dbu
    foreach row $rows {
        lassign $row inst master net side order x y
        if {$inst eq $name || $net eq $name} {
            set along [expr {$side in {north south} ? ($x - [$die xMin] / double($dbu)) / ([$die dx] / double($dbu))
                                                     : ($y - [$die yMin] / double($dbu)) / ([$die dy] / double($dbu))}]
            return [list $side $along]
        }
    }
    return {none 0}
}

# Keep the core supply pairs and the link and control pins to their parts of the ring
set zones {
    {u_pad_vdd_w u_pad_vss_w} west 0.33 0.67
    {u_pad_vdd_e u_pad_vss_e} east 0.33 0.67
    {u_pad_vdd_n0 u_pad_vss_n0 u_pad_vdd_n1 u_pad_vss_n1} north 0.0 1.0
    {u_pad_vdd_s0 u_pad_vss_s0 u_pad_vdd_s1 u_pad_vss_s1} south 0.0 1.0
    {spi_sclk spi_cs_n spi_mosi spi_miso rst_n irq test_mode scan_en} north 0.0 1.0
}
foreach port [lsort [lmap bterm [$block getBTerms] {$bterm getName}]] {
    if {[regexp {^hl_} $port]} {
        lappend zones [list $port] west 0.0 1.0
    } elseif {[regexp {^cl_} $port]} {
        lappend zones [list $port] east 0.0 1.0
    }
}
foreach {names side lo hi} $zones {
    foreach name $names {
        lassign [place_of $name] placed along
        if {$placed eq "none"} {
            fail "$name has no pad"
        } elseif {[regexp {^hl_} $name] && $placed eq "north" && $along <= 0.5} {
            continue
        } elseif {[regexp {^cl_} $name] && $placed eq "south" && $along >= 0.5} {
            continue
        } elseif {$placed ne $side || $along < $lo || $along > $hi} {
            fail [format "%s sits on the %s side at %.2f, planned %s between %.2f and %.2f" $name $placed $along $side $lo $hi]
        }
    }
}

# Give every signal port exactly one pad
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set count [expr {[dict exists $port_pads $name] ? [llength [dict get $port_pads $name]] : 0}]
    if {$count != 1} {
        fail "port $name has $count pads"
    }
}

# Compare each side's order with the plan
foreach side {west north east south} {
    set placed [expr {[dict exists $placed_order $side] ? [dict get $placed_order $side] : {}}]
    set planned [dict get $script_order $side]
    puts "  $side: [llength $placed] pads, planned [llength $planned]"
    if {$placed eq $planned} continue
    set shown 0
    for {set index 0} {$index < max([llength $placed], [llength $planned])} {incr index} {
        set got [lindex $placed $index]
        set want [lindex $planned $index]
        if {$got ne $want && $shown < 10} {
            fail "$side pad [expr {$index + 1}] is [expr {$got eq {} ? {missing} : $got}], planned [expr {$want eq {} ? {none} : $want}]"
            incr shown
        }
    }
}

# Find the bond pad in front of each pad cell
set bond_rows {}
foreach row $rows {
    lassign $row inst master net side order x y
    set bond [$block findInst "IO_BOND_$inst"]
    if {$bond eq "NULL"} {
        fail "pad $inst has no bond pad IO_BOND_$inst"
        continue
    }
    set box [$bond getBBox]
    set bond_size [expr {[$box getDX] == [$box getDY] ? [format "%g um square" [expr {[$box getDX] / double($dbu)}]]
                         : [format "%g x %g um" [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]}]
    lappend bond_rows [list $inst $master $net $side $order \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

if {$failures > 0} {
    puts "pad_list: $failures failures in $db_file"
    if {$table_file ne {}} {
        puts "pad_list: $table_file not written"
    }
    exit 1
}

# Write the pad table of the hand-off documents
proc pad_kind {master net} {
    switch -- $master {
        sg13g2_IOPadVdd { return "core supply" }
        sg13g2_IOPadVss { return "core ground" }
        sg13g2_IOPadIOVdd { return "I/O supply" }
        sg13g2_IOPadIOVss { return "I/O ground" }
    }
    set io [[[ord::get_db_block] findBTerm $net] getIoType]
    return [dict get {INPUT input OUTPUT output INOUT bidirectional} $io]
}

if {$table_file ne {}} {
    set die_size [expr {[$die dx] == [$die dy] ? [format "%.2f um square" [expr {[$die dx] / double($dbu)}]]
                        : [format "%.2f x %.2f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]}]
    file mkdir [file dirname $table_file]
    set handle [open $table_file w]
    puts $handle ".. Generated by make pad-list-doc (scripts/pad_list.tcl) from [file tail $db_file]. Do not edit."
    puts $handle ""
    puts $handle "Pad list"
    puts $handle "========"
    puts $handle ""
    set text "The table lists the [llength $bond_rows] pads of the routed database of the $run_name.\
        It is generated by ``make pad-list-doc``, which writes it only when the pad ring matches the pad plan.\
        Coordinates are the centres of the bond pads ($bond_size) in um, measured from the lower-left corner\
        of the die ($die_size). The west and east sides are numbered from south to north, the north and\
        south sides from west to east. A signal pad carries its port's name, a supply pad the rail that it feeds."
    set line {}
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne {} && [string length "$line $word"] > 78} {
            puts $handle $line
            set line $word
        } else {
            set line [string trim "$line $word"]
        }
    }
    puts $handle $line
    puts $handle ""
    puts $handle ".. csv-table::"
    puts $handle "   :header: Side, Order, Pad, Signal or rail, Type, I/O cell, x (um), y (um)"
    puts $handle ""
    foreach row $bond_rows {
        lassign $row inst master net side order x y
        puts $handle [format "   %s, %d, %s, %s, %s, %s, %.2f, %.2f" $side $order [string map {\\ {}} $inst] \
            $net [pad_kind $master $net] $master $x $y]
    }
    close $handle
    puts "  pad table of the $run_name written to $table_file"
}
puts "pad_list: $db_file has the planned 86 pads in the planned order"
