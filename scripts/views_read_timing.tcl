# Read-back of the netlist, constraints and parasitics by timing

set top hitclust_top
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set netlist_file $::env(VIEWS_NETLIST)
set sdc_file $::env(VIEWS_SDC)
set spef_file [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : ""}]
set label "views-read-timing $mode $corner"

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

proc finish {} {
    global failures label
    if {$failures > 0} {
        puts "$label: $failures failures"
        exit 1
    }
    puts "$label: read back"
    exit 0
}

# Run a report into a string
proc captured {command} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$status} {
        error $message
    }
    return $text
}

# Load the corner's kit views and link the netlist
foreach lib_file $::env(VIEWS_LIBERTY) {
    puts "views: reading $lib_file"
    read_liberty $lib_file
}
puts "views: reading $netlist_file"
read_verilog $netlist_file
link_design $top
set ports [get_ports *]
set instances [llength [get_cells *]]
puts "Netlist: $top, $instances instances, [llength [get_nets *]] nets, [llength $ports] ports"
if {$instances == 0 || [llength $ports] == 0} {
    fail "$netlist_file holds no instances or no ports"
    finish
}

# Read the constraints
puts "views: reading $sdc_file"
if {[catch {read_sdc $sdc_file} message]} {
    fail "$sdc_file does not read: $message"
    finish
}

# List the clocks
set clocks [all_clocks]
foreach clock $clocks {
    set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
    set kind [expr {[$clock is_generated] ? "generated" : [format "period %.3f ns" [get_property $clock period]]}]
    puts "SDC: clock [get_name $clock] on [join $sources {, }], $kind"
}
puts "SDC: $mode, [llength $clocks] clocks"
if {[llength $clocks] == 0} {
    fail "$sdc_file defines no clock"
}

# Count the ports that have a delay or carry a clock, from the timer's own setup check
set text [captured {check_setup -verbose -no_input_delay -no_output_delay}]
set bare {}
set kind {}
foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (?:are|is) \d+ (input|output) ports? missing set_(?:input|output)_delay\.$} $line -> kind]} {
        continue
    }
    if {$kind ne {} && [regexp {^\s+(\S+)$} $line -> name]} {
        lappend bare $name
        continue
    }
    fail "unread line of check_setup: $line"
}
set clock_ports [lmap port $ports { if {![sta::is_clock_src [sta::get_port_pin $port]]} continue; get_full_name $port }]
set constrained [expr {[llength $ports] - [llength [lsort -unique $bare]]}]
puts "SDC: $constrained of [llength $ports] ports constrained, [llength $clock_ports] of them clock sources"
if {[llength $bare]} {
    fail "$sdc_file leaves [llength $bare] ports without a delay: [join [lrange [lsort $bare] 0 9] {, }]"
}
if {$spef_file eq ""} {
    finish
}

# Read the parasitics, which must cover every driver with a load
puts "views: reading $spef_file"
if {[catch {read_spef $spef_file} message]} {
    fail "$spef_file does not read: $message"
    finish
}
set text [captured {report_parasitic_annotation -report_unannotated}]
set unloaded 0
set port_nets 0
set bare {}
foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
        continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        fail "unread line of report_parasitic_annotation: $line"
        continue
    }

    # Let a driver go without parasitics only where it loads nothing, or only ports
    if {[get_ports -quiet $name] ne {}} {
        incr port_nets
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq {}} {
        fail "report_parasitic_annotation names $name, which the netlist lacks"
        continue
    }
    # An unconnected pin gives the net NULL
    set net [get_nets -quiet -of_objects $pin]
    set loads {}
    set net_ports {}
    if {$net ni {{} NULL}} {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set net_ports [get_ports -quiet -of_objects $net]
    }
    if {[llength $loads] > 0} {
        lappend bare $name
    } elseif {[llength $net_ports] > 0} {
        incr port_nets
    } else {
        incr unloaded
    }
}
puts "SPEF: $unloaded drivers without a load and $port_nets nets to ports left unannotated, as extraction leaves them"
if {[llength $bare]} {
    fail "$spef_file leaves [llength $bare] loaded drivers without parasitics: [join [lrange $bare 0 9] {, }]"
}

# Time the corner with the checks that sign-off also reports
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
if {[llength $ends] == 0 || ![string is double -strict $worst]} {
    fail "no setup path was timed"
    finish
}
set worst_end [lindex $ends 0]
puts [format "Timing: %s at %s, worst setup slack %.4f ns, to %s (clock %s)" $mode $corner $worst \
          [get_full_name [get_property $worst_end endpoint]] [get_name [get_property $worst_end endpoint_clock]]]

# Allow a share of the main clock's period
set main_clock [get_clocks -quiet $::env(VIEWS_CLOCK)]
if {$main_clock eq {}} {
    fail "$sdc_file has no clock $::env(VIEWS_CLOCK)"
    finish
}
set period [get_property $main_clock period]

# Compare with sign-off's slack, from its report.json or its setup.rpt
set reference_file $::env(VIEWS_REFERENCE)
if {![file readable $reference_file]} {
    fail "the sign-off report $reference_file cannot be read"
    finish
}
set handle [open $reference_file]
set reference_text [read $handle]
close $handle
if {[string match *.json $reference_file]} {
    set key "setup_slack_${mode}_${corner}_ns"
    if {![regexp "\"$key\":\\s*(-?\[0-9.\]+(?:\[eE\]\[-+\]?\[0-9\]+)?)\[,\\s\]" $reference_text -> reference]} {
        fail "$reference_file has no figure $key"
        finish
    }
} else {
    set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $reference_text]
    set reference {}
    foreach {- slack} $slacks {
        if {$reference eq {} || $slack < $reference} {
            set reference $slack
        }
    }
    if {$reference eq {}} {
        fail "$reference_file reports no slack"
        finish
    }
}
set difference [expr {abs($worst - $reference)}]
set allowed [expr {$::env(VIEWS_TOLERANCE) * $period}]
puts [format "Timing: sign-off has %.4f ns in %s, the views %.4f ns, %.4f ns apart (at most %.4f ns)" \
          $reference $reference_file $worst $difference $allowed]
if {$difference > $allowed} {
    fail [format "the views' worst setup slack %.4f ns is %.4f ns from sign-off's %.4f ns, over %.0f%% of the %.3f ns period of %s" \
              $worst $difference $reference [expr {100 * $::env(VIEWS_TOLERANCE)}] $period $::env(VIEWS_CLOCK)]
}

finish
