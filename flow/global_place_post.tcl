# After global placement

source flow/port_registers.tcl
source flow/scan_stitch.tcl
source flow/place_check.tcl
