# Timing of one mode at one corner, with or without fill

set mode $::env(FILL_MODE)
set corner $::env(FILL_CORNER)
set out $::env(FILL_OUT)
set label "timing-fill $::env(FILL_CASE) $mode $corner"
set start [clock seconds]

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

foreach file [concat $::env(FILL_LIBERTY) $::env(FILL_DB) $::env(FILL_SPEF) $::env(FILL_SDC) $::env(FILL_ROOT)] {
    if {![file exists $file]} {
        fail "$label: $file is missing"
    }
}
file mkdir $out

# Load the corner's views and the final database
suppress_message STA 1212
foreach lib_file $::env(FILL_LIBERTY) {
    read_liberty $lib_file
}
read_db $::env(FILL_DB)

# Skip a load on a supply port. The constraints put one on every output, which
# takes in the supply ports of the database, and the timer crashes on it.
foreach command {port_ext_pin_cap port_ext_wire_cap} {
    rename ::sta::set_$command ::sta::real_$command
    proc ::sta::set_$command {port args} [format {
        if {[port_direction $port] ni {power ground}} { real_%s $port {*}$args }
    } $command]
}

# Read the constraints as sign-off does, with the clock tree built
set ::clock_tree_built 1
puts "$label: reading $::env(FILL_SDC)"
if {[info exists ::env(FILL_SDC_UNITS)]} {
    set_cmd_units {*}$::env(FILL_SDC_UNITS)
}

# Source from the project root, which the constraints' own source lines start from
set here [pwd]
set sdc_file [file normalize $::env(FILL_SDC)]
set spef_file [file normalize $::env(FILL_SPEF)]
set out [file normalize $out]
cd $::env(FILL_ROOT)
source $sdc_file
cd $here
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics
puts "$label: reading $spef_file"
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
read_spef $spef_file
sta::set_path_divider /

# Check that every routed net has its parasitics
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "$label: cannot read the parasitic annotation report: $annotation"
}

# Write the worst slack and total negative slack of each side
set_cmd_units -time ns -capacitance fF -resistance kohm
set table [open $out/slack.tsv.partial w]
puts $table "# $label, written by scripts/timing_fill_sta.tcl"
puts $table "unannotated\t$unannotated"
foreach {side word} {max setup min hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]

    # List the nets of the worst path, for the capacitance comparison. A later
    # search frees this path, so its points are read first.
    set nets [open $out/${word}_nets.txt w]
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[sta::pin_direction $pin] in {output bidirect} || [$pin is_top_level_port]} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "" && [set db_net [sta::sta_to_db_net $net]] ne "NULL"} {
                puts $nets [$db_net getName]
            }
        }
    }
    close $nets

    set violating [llength [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.0]]
    puts $table [format "%s\t%.4f\t%.4f\t%d\t%s\t%s" $word $worst $total $violating $from $to]
    puts [format "%s: %s worst %.4f ns, total %.4f ns, %d endpoints below zero" $label $word $worst $total $violating]
    report_checks -path_delay $side -group_path_count 1 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 4 > $out/$word.rpt
}
close $table
file rename -force $out/slack.tsv.partial $out/slack.tsv
puts "$label: done in [expr {[clock seconds] - $start}] s"
