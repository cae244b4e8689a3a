# Timing session setup

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# Stop on the first missing input
proc sta_check_files {label files} {
    foreach file $files {
        if {![file exists $file]} {
            fail "$label: $file is missing"
        }
    }
}

# Load one corner's views and the final database
proc sta_load_views {liberty_files db_file} {
    suppress_message STA 1212
    foreach lib_file $liberty_files {
        read_liberty $lib_file
    }
    read_db $db_file

    # Skip a load on a supply port. The constraints put one on every output,
    # which takes in the supply ports of the database, and the timer crashes on it.
    foreach command {port_ext_pin_cap port_ext_wire_cap} {
        rename ::sta::set_$command ::sta::real_$command
        proc ::sta::set_$command {port args} [format {
            if {[port_direction $port] ni {power ground}} { real_%s $port {*}$args }
        } $command]
    }
}

# Read the constraints as sign-off does, with the clock tree built. They are
# sourced at the global level from the project root, since their own source
# lines start from there and they set global variables.
proc sta_read_constraints {sdc_file root} {
    set ::clock_tree_built 1
    set here [pwd]
    cd $root
    uplevel #0 [list source $sdc_file]
    cd $here
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}

# Read the parasitics and return the count of drivers left without them
proc sta_read_parasitics {label spef_file} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
    read_spef $spef_file
    sta::set_path_divider /
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        fail "$label: cannot read the parasitic annotation report: $annotation"
    }
    return $unannotated
}
