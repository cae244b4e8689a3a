# Repair after detailed routing

# The wire estimate before routing read some long nets in crowded channels at a
# third of their extracted capacitance, so that sign-off found weak cells
# driving 400 fF. This stage times the routed wires from an extraction with the
# kit's OpenRCX rules, repairs slew, capacitance, setup and hold on them, and
# routes again as an ECO: only the nets that the repair made or whose pins
# changed or moved lose their wires, and every other wire is kept.
#
# An earlier version took the wires off every signal net and routed the whole
# design again, because the router, reading its own wires back, stopped on nets
# to off-grid SRAM and pad pins (DRT-1010, non-orthogonal wire). Those wires
# were clean as the router wrote them. OpenRCX orders the wires of the database
# that it extracts, and on about a thousand such nets the new order turns a
# corner onto a point with an extension, which the router's reader takes for a
# diagonal. Extraction therefore runs in a separate session on a database file,
# the session that routes never extracts, and the nets that the repair left
# alone keep the wires on which they were timed.
# A round reads ROUTE_REPAIR_INPUT and writes ROUTE_REPAIR_STEM.odb: the first
# round the detailed route, the second the first round's result, whose nets are
# then all timed on extracted wires. ROUTE_REPAIR_SEQUENCE limits the setup
# moves of a round.
set stage_start [clock seconds]
set repair_input [expr {[info exists ::env(ROUTE_REPAIR_INPUT)] ? $::env(ROUTE_REPAIR_INPUT) : "5_3_fillcell.odb"}]
set repair_stem [expr {[info exists ::env(ROUTE_REPAIR_STEM)] ? $::env(ROUTE_REPAIR_STEM) : "5_4_route_repair"}]
set repair_sequence [expr {[info exists ::env(ROUTE_REPAIR_SEQUENCE)] ? $::env(ROUTE_REPAIR_SEQUENCE) : "sizeup,swap,buffer,clone,split"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $repair_input 5_1_grt.sdc

# Take the fill cells out before any estimate: removed after it, the fillers
# that a first round placed leave the estimate inconsistent (EST-0104 in the
# second round's repair)
remove_fillers
set_propagated_clock [all_clocks]
source flow/eco_nets.tcl
source flow/route_incremental.tcl

# Pad strap cuts that crowd the grid's TopVia2 arrays
source flow/strap_cuts.tcl
::clear_strap_cuts

# Extract a database file in its own session and read the result at both corners
proc ::route_repair_extract {name database} {
    set spef $::env(RESULTS_DIR)/$name.spef
    file mkdir $::env(OBJECTS_DIR)
    set script $::env(OBJECTS_DIR)/$name.tcl
    set channel [open $script w]
    puts $channel "read_db $database"
    puts $channel "define_process_corner -ext_model_index 0 X"
    puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
    puts $channel "write_spef $spef"
    close $channel
    file delete $spef
    puts "Route repair: extracting $database, log in $::env(LOG_DIR)/$name.log"
    exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit $script \
        >& $::env(LOG_DIR)/$name.log
    if {![file exists $spef]} {
        error "Route repair: extraction of $database wrote no $spef"
    }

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

    set figures {}
    foreach corner {slow fast} {
        foreach limit {-max -min} {
            lappend figures [sta::worst_slack $limit -corner $corner] \
                [sta::total_negative_slack $limit -corner $corner]
        }
    }
    return $figures
}

# Timing on the routed wires. The nets that the repair makes or splits have no
# extracted wires, and without an estimate the repair takes them for bare pins
# (EST-0027). A new fanout buffer's net read 21 fF in the repair and 183 fF
# once routed, so the placement estimate stands in for them.
estimate_parasitics -placement
set timing_before [::route_repair_extract ${repair_stem}_before $::env(RESULTS_DIR)/$repair_input]

# Record pins and cells ahead of the repair
set net_record [::eco_nets_record]
set cell_record [::eco_cells_record]

# Repair in the sites of the fill cells. The nets that the repair changes get
# new wires, so it leaves 40% of slew and capacitance and 0.3 ns of setup in
# hand, and takes no sg13g2_buf_1: on a trial run the weakest buffer drove
# 320 fF after routing again.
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
repair_timing -setup -setup_margin 0.3 -sequence $repair_sequence
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
unset_dont_touch $delay_nets

# Legalize new and resized cells only and take the wires off the changed nets
lassign [::route_incremental_prepare $cell_record $net_record] rerouted kept

# Route the changed nets with the flow's own router arguments
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set route_args [list -output_drc $::env(REPORTS_DIR)/${repair_stem}_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)]
} else {
    set route_args [::route_incremental_args $::env(REPORTS_DIR)/${repair_stem}_drc.rpt]
}
set route_seconds 0
proc ::route_repair_route {} {
    set start [clock seconds]
    log_cmd detailed_route {*}$::route_args
    incr ::route_seconds [expr {[clock seconds] - $start}]
}
::route_repair_route

# Repair antennas, with a new route of the changed nets after each round
set round 0
while {[check_antennas] && $round < 3} {
    repair_antennas
    ::route_repair_route
    incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/${repair_stem}_antennas.log
if {![design_is_routed]} {
    error "Route repair: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/$repair_stem.odb

# Timing on the new wires
set timing_after [::route_repair_extract ${repair_stem}_after $::env(RESULTS_DIR)/$repair_stem.odb]

# Summary
puts "Route repair: $rerouted nets routed again, $kept wires kept, $round antenna rounds"
puts [format "Route repair: detailed routing %.1f min, stage %.1f min" \
    [expr {$route_seconds / 60.0}] [expr {([clock seconds] - $stage_start) / 60.0}]]
puts [format "%-24s %10s %10s" "Slack (ns)" before after]
set rows {"setup WNS, slow" "setup TNS, slow" "hold WNS, slow" "hold TNS, slow"
    "setup WNS, fast" "setup TNS, fast" "hold WNS, fast" "hold TNS, fast"}
foreach row $rows before $timing_before after $timing_after {
    puts [format "%-24s %10.3f %10.3f" $row $before $after]
}
