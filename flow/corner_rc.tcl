# Wire RC by corner

# Sign-off times the slow corner with 12% more wire capacitance than the kit's
# extraction rules give and the fast corner with 12% less. The platform's wire
# estimate has one value for all corners: scale it the same way, corner by corner.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] \n]
close $rc_file
foreach {corner scale} {slow 1.12 fast 0.88} {
    foreach line $rc_lines {
        if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command args]} continue
        if {[regexp {\-capacitance\s+(\S+)} $args -> cap]} {
            regsub {\-capacitance\s+\S+} $args "-capacitance [expr {$cap * $scale}]" args
        }
        $command -corner $corner {*}$args
    }
}
