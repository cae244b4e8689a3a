# Die and core size

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Routed utilization target, near the top of the 52.5% to 53.5% band, so that
# the die stays within 10.95 mm2: at 53% the release 2.1 candidate's core came
# to 2,606.40 um and its die to 3,316.80 um square (11.00 mm2)
set utilization 0.534

# Routed standard-cell area over the area measured here (scan twins, no ABC
# buffers): 916,805 / 712,589 um2 on the third full pass
set cell_growth 1.287

# Measure standard cells and macros; pads sit outside the core
set cell_area 0.0
set macro_area 0.0
set buffer_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set name [$master getName]

        # Leave out the ABC buffers that the floorplan step removes
        if {[string match sg13g2_buf_* $name]} {
            set buffer_area [expr {$buffer_area + $area}]
            continue
        }

        # Count each flop at the area of its scan twin, which replaces it in this stage
        set twin [[ord::get_db] findMaster [regsub {^sg13g2_} $name sg13g2_s]]
        if {[string match sg13g2_df* $name] && $twin ne "NULL"} {
            set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
            set scan_growth [expr {$scan_growth + $twin_area - $area}]
            set area $twin_area
        }
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size a square core so that the routed design lands at the target utilization,
# in whole sites across and whole rows up
set core_side [expr {sqrt(($cell_area * $cell_growth + $macro_area) / $utilization)}]
set core_width [expr {round($core_side / 0.48) * 0.48}]
set core_height [expr {round($core_side / 3.78) * 3.78}]

# Leave room for the pad ring (seal-ring offset, bond pad, pad), then 35 um for
# the core ring and its pad straps. The origin sits on the site grid across and
# on the row grid up, each rounded on its own, which keeps the die within its
# area budget.
set ring_margin [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH) + 35.0}]
set core_x0 [expr {ceil($ring_margin / 0.48) * 0.48}]
set core_y0 [expr {ceil($ring_margin / 3.78) * 3.78}]
set die_side [expr {max($core_width + 2 * $core_x0, $core_height + 2 * $core_y0)}]

# Hand the areas to initialize_floorplan
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $core_x0 $core_y0 \
    [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
set ::env(DIE_AREA) [format "%.2f %.2f %.2f %.2f" 0 0 $die_side $die_side]

# Report the sizing
puts [format "Floorplan: cells %.0f um2 (ABC buffers %.0f um2 left out, scan %+.0f um2), macros %.0f um2" \
    $cell_area $buffer_area $scan_growth $macro_area]
puts [format "Floorplan: core %.2f x %.2f um at (%.2f, %.2f) um, die %.2f um square, utilization %.2f%% now, %.2f%% routed" \
    $core_width $core_height $core_x0 $core_y0 $die_side \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    [expr {100.0 * ($cell_area * $cell_growth + $macro_area) / ($core_width * $core_height)}]]

# Keep the revision tie pairs whole through this step
source flow/revision_ties.tcl
::revision_ties_hold
