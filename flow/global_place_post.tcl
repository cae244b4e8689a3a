# After global placement

source flow/port_registers.tcl
source flow/scan_stitch.tcl
::port_registers_isolate
source flow/place_check.tcl
