# Timing-critical nets of one mode

set mode $::env(CRITICAL_MODE)
set threshold $::env(CRITICAL_SLACK)
set out $::env(CRITICAL_OUT)
set label "critical-nets $mode"
set start [clock seconds]

source [file join [file dirname [info script]] sta_setup.tcl]

# Load the slow corner's views and the final database
sta_check_files $label [concat $::env(CRITICAL_LIBERTY) $::env(CRITICAL_DB) $::env(CRITICAL_SPEF) $::env(CRITICAL_SDC)]
sta_load_views $::env(CRITICAL_LIBERTY) $::env(CRITICAL_DB)

# Read the constraints and the parasitics
set spef_file [file normalize $::env(CRITICAL_SPEF)]
set out [file normalize $out]
sta_read_constraints [file normalize $::env(CRITICAL_SDC)] $::env(CRITICAL_ROOT)
set unannotated [sta_read_parasitics $label $spef_file]

# Report the worst setup slack
set_cmd_units -time ns -capacitance fF -resistance kohm
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "%s: worst setup slack %.4f ns, %d drivers without parasitics" $label $worst $unannotated]

# List each signal net whose driver lies on a setup path below the threshold.
# The slack of a driver pin is that of the worst path through it, so this
# takes in every such path, not only the worst one to each endpoint. Clock
# nets count too, since fill loads the launch and capture branches of a path
# unequally and so moves its skew.
set block [ord::get_db_block]
set table [open $out.partial w]
puts $table "# Nets on setup paths below $threshold ns, $mode mode, written by scripts/critical_nets.tcl"
set listed 0
set clock_nets 0
set drivers {}
foreach port [get_ports -filter "direction == input"] {
    set terminal [$block findBTerm [get_full_name $port]]
    lappend drivers $port [expr {$terminal eq "NULL" ? "NULL" : [$terminal getNet]}]
}
foreach pin [get_pins -hierarchical -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    lappend drivers $pin [expr {$net eq "" ? "NULL" : [sta::sta_to_db_net $net]}]
}
foreach {driver db_net} $drivers {
    set slack [get_property $driver slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack >= $threshold} continue
    if {$db_net eq "NULL" || [$db_net isSpecial] || [$db_net getSigType] in {POWER GROUND}} continue
    if {[$db_net getSigType] eq "CLOCK"} {
        incr clock_nets
    }
    puts $table [format "%s\t%.4f" [$db_net getName] $slack]
    incr listed
}
close $table
file rename -force $out.partial $out
puts "$label: $listed nets below $threshold ns ($clock_nets of them clock nets), done in [expr {[clock seconds] - $start}] s"
