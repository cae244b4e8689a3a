# Spare cells that a fix uses

read_db $::env(ECO_SPARES_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Used spares: a logic cell or tie-high whose output has loads. The tie-lows
# hold the inputs of the free cells and are not counted.
set out [open $::env(ECO_SPARES_REPORT) w]
puts $out "# Spare cells in use, written by scripts/eco_spares.tcl"
puts $out "# cell\tmaster\tgroup\tfarthest load (um)\tfarthest source (um)"
set free [dict create]
set used 0
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
    if {![regexp {^spare_(\d+)_} $inst -> group]} continue
    set inst [$block findInst $inst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_tielo"} continue
    set connected 0
    set load 0.0
    set source 0.0
    lassign [centre $inst] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            lassign [centre [$other getInst]] ox oy
            set distance [expr {(abs($ox - $x) + abs($oy - $y)) / $dbu}]
            if {[$iterm isOutputSignal]} {
                set connected 1
                set load [expr {max($load, $distance)}]
            } elseif {[$other isOutputSignal]} {
                set source [expr {max($source, $distance)}]
            }
        }
    }
    if {!$connected} {
        dict incr free $master
        continue
    }
    incr used
    puts $out [format "%s\t%s\t%s\t%.1f\t%.1f" [$inst getName] $master $group $load $source]
}
close $out
puts "eco-spares: $used spare cells in use"
dict for {master count} $free {
    puts "eco-spares: $count free $master"
}
