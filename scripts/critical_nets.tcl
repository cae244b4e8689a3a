# Timing-critical nets of one mode

set mode $::env(CRITICAL_MODE)
set threshold $::env(CRITICAL_SLACK)
set out $::env(CRITICAL_OUT)
set label "critical-nets $mode"
set start [clock seconds]

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

foreach file [concat $::env(CRITICAL_LIBERTY) $::env(CRITICAL_DB) $::env(CRITICAL_SPEF) $::env(CRITICAL_SDC)] {
    if {![file exists $file]} {
        fail "$label: $file is missing"
    }
}

# Load the slow corner's views and the final database
suppress_message STA 1212
foreach lib_file $::env(CRITICAL_LIBERTY) {
    read_liberty $lib_file
}
read_db $::env(CRITICAL_DB)

# Skip a load on a supply port. The constraints put one on every output, which
# takes in the supply ports of the database, and the timer crashes on it.
foreach command {port_ext_pin_cap port_ext_wire_cap} {
    rename ::sta::set_$command ::sta::real_$command
    proc ::sta::set_$command {port args} [format {
        if {[port_direction $port] ni {power ground}} { real_%s $port {*}$args }
    } $command]
}

# Read the constraints as sign-off does, from the project root
set ::clock_tree_built 1
set sdc_file [file normalize $::env(CRITICAL_SDC)]
set spef_file [file normalize $::env(CRITICAL_SPEF)]
set out [file normalize $out]
set here [pwd]
cd $::env(CRITICAL_ROOT)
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
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
read_spef $spef_file
sta::set_path_divider /
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "$label: cannot read the parasitic annotation report: $annotation"
}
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
