# Shift mode hold at spi_mosi

# In shift mode the SPI flops take hl_clk through the test clock mux, and
# spi_mosi reached three of them 0.54 ns inside their hold window at the slow
# corner on the seventh full pass. The flow times spi_mosi from the falling
# edge of spi_sclk, which gives hold half a period, and holds test_mode low,
# so no repair sees the path. Two delay cells go behind the pad on the routed
# design, and only their nets are routed again. In the func mode spi_mosi
# keeps about 6 ns of its 10 ns budget.
set stage_start [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_route_repair.odb 5_1_grt.sdc
remove_fillers
source flow/eco_nets.tcl

# Record pins and cells ahead of the change
set net_record [::eco_nets_record]
set cell_record [::eco_cells_record]
global_route -start_incremental

# Delay cells between the pad and every load of its net
set pad_net [get_nets -of_objects [get_pins u_pad_spi_mosi/p2c]]
set loads [get_pins -of_objects $pad_net -filter "direction == input"]
if {[llength $loads] == 0} {
    error "SPI hold ECO: no loads on [get_full_name $pad_net]"
}
foreach stage {0 1} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $loads \
        -buffer_name spi_hold_delay -net_name spi_hold_delayed
}
puts "SPI hold ECO: [llength $loads] loads of [get_full_name $pad_net] behind two delay cells"

# Place the new cells only
set locked [::eco_cells_lock $cell_record]
detailed_placement
::eco_cells_unlock $locked
check_placement -verbose

# Route the changed nets with the flow's own router arguments
lassign [::eco_nets_clear $net_record] rerouted kept
global_route -end_incremental
global_connect
set route_args [list -output_drc $::env(REPORTS_DIR)/5_7_spi_hold_drc.rpt]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1
log_cmd detailed_route {*}$route_args

# Check antennas on the new wires
set round 0
while {[check_antennas] && $round < 3} {
    repair_antennas
    log_cmd detailed_route {*}$route_args
    incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/5_7_spi_hold_antennas.log
if {![design_is_routed]} {
    error "SPI hold ECO: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_7_spi_hold.odb
puts "SPI hold ECO: $rerouted nets routed again, $kept wires kept, $round antenna rounds"
puts [format "SPI hold ECO: stage %.1f min" [expr {([clock seconds] - $stage_start) / 60.0}]]
