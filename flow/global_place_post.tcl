# After global placement

source flow/scan_stitch.tcl
source flow/place_check.tcl
