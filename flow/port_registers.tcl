# Output registers beside their pads

# The irq register drives its pad with no logic between, and the 4 ns board
# budget into 10 pF leaves no time for a long wire: on the fourth pass it sat
# 1,031 um from its pad and missed by 5 ps. Move it to the core point nearest
# its pad, out of any macro and its halo, before scan stitching, so that the
# chains and the repair of its input wire follow the new place.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set halo [expr {round(45.0 * $dbu)}]
set margin [expr {round(10.0 * $dbu)}]
set core [$block getCoreArea]
set die [$block getDieArea]

foreach port {irq} {
    set net [[$block findBTerm $port] getNet]
    set pad {}
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            set pad [$iterm getInst]
        }
    }
    if {$pad eq ""} {
        utl::error FLW 611 "Port registers: no pad on port $port."
    }
    set driver [[[$pad findITerm c2p] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 612 "Port registers: the pad of $port is not driven by a scan flop."
    }
    set flop [$driver getInst]

    # Core point nearest the pad centre
    set box [$pad getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]

    # Step away from the pad's side past any macro with its halo
    set side [lindex [lsort -integer -index 1 [list \
        [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
        [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]] 0 0]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set m [$inst getBBox]
        if {$x < [$m xMin] - $halo || $x > [$m xMax] + $halo
            || $y < [$m yMin] - $halo || $y > [$m yMax] + $halo} continue
        switch $side {
            north {set y [expr {[$m yMin] - $halo}]}
            south {set y [expr {[$m yMax] + $halo}]}
            east  {set x [expr {[$m xMin] - $halo}]}
            west  {set x [expr {[$m xMax] + $halo}]}
        }
    }
    set before [expr {hypot(([[$flop getBBox] xMin] - [$box xMin]) / $dbu, ([[$flop getBBox] yMin] - [$box yMin]) / $dbu)}]
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    puts [format "Port registers: %s moved to (%.1f, %.1f) um, %.0f um from its pad before, %.0f um after" \
        [$flop getName] [expr {$x / $dbu}] [expr {$y / $dbu}] $before \
        [expr {hypot(($x - [$box xMin]) / $dbu, ($y - [$box yMin]) / $dbu)}]]
}
