# Floorplan that breaks the plan

# Turns bank2 so that its pins face the north band, moves bank3 into bank2's
# keep-out, and cuts scan chain 3 after its first flop.
# scripts/check_floorplan.tcl must reject the result.
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match *u_map_bank2* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
    }
    if {[string match *u_map_bank3* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        set box [$inst getBBox]
        $inst setLocation [expr {[$box xMin] - 20 * [$block getDbUnitsPerMicron]}] [$box yMin]
    }
}

# Cut chain 3 by taking the scan input off its first flop, found from the
# hl_data[3] pad through any repair buffers
set nets [list [[[$block findInst "g_hl_data\\\[3\\\].u_pad"] findITerm p2c] getNet]]
set cut 0
while {[llength $nets] > 0 && !$cut} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            puts "Cutting chain 3 at [$inst getName]"
            $iterm disconnect
            set cut 1
            break
        }
        if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm X] getNet]
        }
    }
}
write_db $::env(BAD_DB)
