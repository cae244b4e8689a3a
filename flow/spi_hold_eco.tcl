# Shift mode hold and removal at the SPI flops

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
source flow/route_incremental.tcl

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

# Delay cells in front of the frame reset of the SPI shift register. In shift
# mode the frame reset is rst_n itself, and the flops take hl_clk through the
# test clock mux, about 2.3 ns late at the slow corner, so an rst_n rise that
# reaches them early breaks removal: shift[6] was 0.106 ns short on the eighth
# pass. The flow holds test_mode low, so no repair sees the path. The spi_miso
# register already has its own delay cells.
set frame_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^u_core\.u_spi\.(shift|bit_count|frame_write)} [$inst getName]]} continue
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    set reset [get_pins "[$inst getName]/RESET_B"]
    dict lappend frame_nets [get_full_name [get_nets -of_objects $reset]] $reset
}
if {[dict size $frame_nets] == 0} {
    error "SPI hold ECO: no frame reset pins in u_core.u_spi"
}
set frame_pins 0
dict for {net pins} $frame_nets {
    foreach stage {0 1} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pins \
            -buffer_name spi_frame_delay -net_name spi_frame_delayed
    }
    incr frame_pins [llength $pins]
}
puts "SPI hold ECO: $frame_pins frame reset pins on [dict size $frame_nets] nets behind two delay cells each"

# A second delay cell in front of every scan entry into the SPI flops that comes
# straight from a scan input pad. The flow gives each scan entry into the SPI
# flops one delay cell, which covers an entry from a core flop, but a chain
# that starts at an SPI flop takes hl_data at its 1 ns input delay:
# hl_data[4] into bit_count[3] was 0.33 ns inside its hold window in shift
# mode at the slow corner on the release 2.1 build. In shift mode these paths
# have 50 ns of setup, and in the func mode scan_en holds them off.
proc ::spi_hold_driver {net} {
    while {$net ne "NULL"} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
set scan_entries {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match shift_scan_delay* [$inst getName]]} continue
    set source [::spi_hold_driver [[$inst findITerm A] getNet]]
    if {$source eq "" || [[$source getMaster] getName] ne "sg13g2_IOPadIn"} continue
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend scan_entries [get_pins "[[$iterm getInst] getName]/SCD"]
        }
    }
}
foreach pin $scan_entries {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
        -buffer_name spi_scan_delay -net_name spi_scan_delayed
}
puts "SPI hold ECO: [llength $scan_entries] scan entries from a scan input pad behind a second delay cell"

# Place the new cells only, then route the changed nets with the flow's own router arguments
lassign [::route_incremental_prepare $cell_record $net_record] rerouted kept
set route_args [::route_incremental_args $::env(REPORTS_DIR)/5_7_spi_hold_drc.rpt]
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
