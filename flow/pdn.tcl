# Power grid

# Connect the supply pins of cells, SRAM array and periphery, and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: a ring on the top metals (VDD outside, VSS inside),
# TopMetal1 straps up, TopMetal2 straps across and Metal1 rails along the rows
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 3.0 -core_offsets 4.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Strap offsets: VSS over offset-2 to offset+2 and VDD 8 um above it, every
# pitch; each strap inside the core keeps 5 um from the 10 um core ring
# (TM1.bR and TM2.bR, lines wider than 5 um), so the offset drops by whole um
# when the last strap would end within 1 um of the core edge
proc strap_offset {extent} {
    set offset 20.0
    set last 0.0
    for {set y $offset} {$y - 2.0 < $extent} {set y [expr {$y + 75.6}]} {
        foreach top [list [expr {$y + 2.0}] [expr {$y + 10.0}]] {
            if {$top <= $extent} { set last $top }
        }
    }
    if {$last > $extent - 1.0} {
        set offset [expr {$offset - ceil($last - ($extent - 1.0))}]
    }
    return $offset
}
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set tm1_offset [strap_offset [expr {double([$core xMax] - [$core xMin]) / $dbu}]]
set tm2_offset [strap_offset [expr {double([$core yMax] - [$core yMin]) / $dbu}]]
puts "pdn: TopMetal1 straps from offset $tm1_offset um, TopMetal2 from $tm2_offset um"
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset $tm1_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 4.0 -pitch 75.6 -offset $tm2_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross the SRAMs' Metal4 supply pins (VDD!, VDDARRAY!, VSS!) with Metal5 straps
# joined to the TopMetal1 straps above. A pair of 2 um straps every 40 um takes
# about one Metal5 track in six over the macros and leaves the rest to signals.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && $master ni $sram_masters} {
        lappend sram_masters $master
    }
}
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

