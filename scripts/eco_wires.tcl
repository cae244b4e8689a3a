# Wires of a fix against the release

# Shapes of every routed signal net, as layer and box or via and origin
proc net_shapes {block} {
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set record [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set shapes {}
        $itr begin $wire
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getVia]
                    set name [expr {$via eq "NULL" ? [[$shape getTechVia] getName] : [$via getName]}]
                    lappend shapes [list $name {*}[$shape getViaXY]]
                } else {
                    lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        dict set record [$net getName] [lsort -unique $shapes]
    }
    return $record
}

# Read both databases
set release_db [odb::dbDatabase_create]
odb::read_db $release_db $::env(ECO_WIRES_RELEASE)
set fix_db [odb::dbDatabase_create]
odb::read_db $fix_db $::env(ECO_WIRES_FIX)
puts "eco-wires: reading shapes"
set release [net_shapes [[$release_db getChip] getBlock]]
set fix [net_shapes [[$fix_db getChip] getBlock]]

# Compare net by net
set new {}
set gone {}
set changed {}
dict for {name shapes} $fix {
    if {![dict exists $release $name]} {
        lappend new $name
    } elseif {[dict get $release $name] ne $shapes} {
        lappend changed $name
    }
}
dict for {name shapes} $release {
    if {![dict exists $fix $name]} { lappend gone $name }
}
set out [open $::env(ECO_WIRES_REPORT) w]
puts $out "# Nets whose wire shapes differ from the release, written by scripts/eco_wires.tcl"
foreach kind {new gone changed} {
    foreach name [lsort [set $kind]] { puts $out "$kind\t$name" }
}
close $out
puts "eco-wires: [llength $new] new nets, [llength $gone] nets gone, [llength $changed] nets with other shapes, [dict size $release] routed nets in the release"
puts "eco-wires: changed nets: [lsort $changed]"
