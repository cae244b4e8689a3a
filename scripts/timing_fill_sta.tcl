# Timing of one mode at one corner, with or without fill

set label "timing-fill $::env(FILL_CASE) $::env(FILL_MODE) $::env(FILL_CORNER)"
set start [clock seconds]
source [file join [file dirname [info script]] sta_setup.tcl]

# Load the corner's views and the final database
sta_check_files $label [concat $::env(FILL_LIBERTY) $::env(FILL_DB) $::env(FILL_SPEF) $::env(FILL_SDC) $::env(FILL_ROOT)]
file mkdir $::env(FILL_OUT)
sta_load_views $::env(FILL_LIBERTY) $::env(FILL_DB)

# Read the constraints, in sign-off's units where given
puts "$label: reading $::env(FILL_SDC)"
if {[info exists ::env(FILL_SDC_UNITS)]} {
    set_cmd_units {*}$::env(FILL_SDC_UNITS)
}
set spef_file [file normalize $::env(FILL_SPEF)]
set out [file normalize $::env(FILL_OUT)]
sta_read_constraints [file normalize $::env(FILL_SDC)] $::env(FILL_ROOT)

# Read the parasitics and check that every routed net has them
puts "$label: reading $spef_file"
set unannotated [sta_read_parasitics $label $spef_file]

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
