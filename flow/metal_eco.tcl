# Metal-only ECO on a released layout

# The change is a Tcl script of the commands in flow/metal_eco_procs.tcl.
# It may rewire pins, spare cells and the revision pairs, and nothing else:
# every cell, fill cell included, must keep its master and place, which the
# stage checks before routing and again before it writes the result. Only the
# nets whose pins changed lose their wires.
set stage_start [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_start.odb 6_0_eco_start.sdc
source flow/eco_nets.tcl
source flow/metal_eco_procs.tcl
source flow/route_incremental.tcl

# Record cells, pins and wires ahead of the change
set cell_record [::metal_eco::cells_record]
set net_record [::eco_nets_record]
set netlist_cells [::metal_eco::connected_cells]
set start_wires [::metal_eco::wires_record]
if {![catch {eco_revision} revision]} {
    puts [format "Metal ECO: the tie pairs give REVISION 0x%04X ahead of the change" $revision]
}

# Global route the changes in the layers that the fix may use
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
global_route -start_incremental

# Apply the change
puts "Metal ECO: applying $::env(ECO_CHANGE)"
namespace eval ::metal_eco::change [list source $::env(ECO_CHANGE)]
::metal_eco::drop_open_nets $net_record

# Stop on a change that touches any cell. The database is kept for
# inspection and for the frozen check's bad input.
if {[::metal_eco::cells_changed $cell_record "by the change"] > 0} {
    orfs_write_db $::env(RESULTS_DIR)/6_0_eco_rejected.odb
    error "Metal ECO: the change adds, removes, resizes or moves cells, see 6_0_eco_rejected.odb"
}
set changed [::metal_eco::check_nets $net_record]
puts "Metal ECO: [llength $changed] nets changed: [lrange [lsort $changed] 0 19]"

# Take the wires off the changed nets, and off the nets in ECO_REROUTE. An
# ECO route can stop with DRT-1231 on untouched nets next to the change,
# which route once their own wires are gone too.
lassign [::eco_nets_clear $net_record] rerouted kept
if {[info exists ::env(ECO_REROUTE)]} {
    foreach name $::env(ECO_REROUTE) {
        set wire [[::metal_eco::net $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
            incr kept -1
        }
        puts "Metal ECO: wire of $name taken off as ECO_REROUTE asks"
    }
}
global_route -end_incremental
set wire_record [::metal_eco::wires_record]

# Route the changed nets with the flow's own router arguments. The router
# takes the guides of every net, so it gets the flow's layers back.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set lifted [::metal_eco::rules_lift]
set route_args [::route_incremental_args $::env(REPORTS_DIR)/6_0_metal_eco_drc.rpt]
set route_start [clock seconds]
log_cmd detailed_route {*}$route_args
set route_seconds [expr {[clock seconds] - $route_start}]
::metal_eco::rules_restore $lifted

# Antenna repair would add diodes, which a metal-only change can't, so a
# violation stops the stage
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/6_0_metal_eco_antennas.log]
if {$antenna_nets > 0} {
    error "Metal ECO: $antenna_nets nets break the antenna rules, see 6_0_metal_eco_antennas.log"
}
if {![design_is_routed]} {
    error "Metal ECO: nets left unrouted"
}
set moved_wires [::metal_eco::wires_changed $wire_record]

# Check the cells again and write the result as the fill stage of the variant
if {[::metal_eco::cells_changed $cell_record "after routing"] > 0} {
    error "Metal ECO: routing changed cells"
}
if {![catch {eco_revision} revision]} {
    puts [format "Metal ECO: the tie pairs give REVISION 0x%04X" $revision]
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

lassign [::metal_eco::netlist_cells_changed $netlist_cells] joined left
set routing_changed [::metal_eco::nets_rerouted $start_wires]
puts "Metal ECO: $rerouted nets routed again, $kept wires kept, of which the router changed $moved_wires"
puts "Metal ECO: figures as sign-off's frozen check counts them: cells_added=$joined cells_removed=$left\
    cells_resized=0 cells_moved=0 nets_rerouted=$routing_changed"
puts [format "Metal ECO: detailed routing %.1f min, stage %.1f min" \
    [expr {$route_seconds / 60.0}] [expr {([clock seconds] - $stage_start) / 60.0}]]
