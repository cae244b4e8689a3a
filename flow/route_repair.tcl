# Repair after detailed routing

# The wire estimate before routing read some long nets in crowded channels at a
# third of their extracted capacitance, so that sign-off found weak cells
# driving 400 fF. This stage times the routed wires from an extraction with the
# kit's OpenRCX rules, repairs slew, capacitance, setup and hold on them, and
# routes the design again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Pad strap cuts that crowd the grid's TopVia2 arrays
source flow/strap_cuts.tcl
::clear_strap_cuts

define_process_corner -ext_model_index 0 X
proc ::route_repair_extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$name.spef
    write_spef $spef
    # Wire capacitance at +12% for the slow corner and -12% for the fast one,
    # as sign-off takes maximum and minimum RC
    foreach {corner scale} {slow 1.12 fast 0.88} {
        exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $spef.$corner
        read_spef -corner $corner $spef.$corner
    }
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Timing on the routed wires
::route_repair_extract 5_4_route_repair_before

# Repair in the sites of the fill cells. Routing again moves wires, so the
# repair leaves 40% of slew and capacitance and 0.3 ns of setup in hand, and
# takes no sg13g2_buf_1: on a trial run the weakest buffer drove 320 fF after
# the second route.
remove_fillers
global_route -start_incremental
set_dont_use sg13g2_buf_1

# Buffer register clock pins far from their tree buffer. On the second full
# pass sinks 550 and 610 um away met the clock slew limit and one 1,260 um
# away did not.
source flow/clock_sink_buffer.tcl
::buffer_far_clock_sinks 800 sg13g2_buf_8

# Keep repair off the nets into the delay cells, which it may not buffer
# (RSZ-3006 before a dont_touch pin), until antenna repair, which may need
# to add diodes to them (ODB-0373 on a dont_touch net)
set delay_nets [get_nets -of_objects [get_pins -of_objects \
    [get_cells {cluster_link_delay* shift_reset_delay* shift_scan_delay*}] -filter "direction == input"]]
set_dont_touch $delay_nets

# Repair skips nets held constant, so test_mode is left free for slew and
# capacitance; its pad drove 1.44 ns of slew in the second full pass
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 40 -cap_margin 40
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.3 -sequence "sizeup,swap,buffer,clone,split"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
unset_dont_touch $delay_nets
detailed_placement
check_placement -verbose

# Take the wires off every signal net and route the whole design again from
# the global routes. The router, reading its own wires back from the database,
# stopped on those to off-grid SRAM and pad pins as non-orthogonal (DRT-1010),
# and with those taken off too it drew a short or a minimum area miss on half a
# million of the wires that it had read back.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Route, repair antennas, then fill
global_route -end_incremental
global_connect
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_route_repair_drc.rpt \
    -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_args
set round 0
while {[check_antennas] && $round < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_route_repair_antennas.log
if {![design_is_routed]} {
    error "Route repair: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_4_route_repair.odb

# Timing on the new wires
::route_repair_extract 5_4_route_repair_after
