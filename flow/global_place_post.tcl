# After global placement

source flow/port_registers.tcl
source flow/scan_stitch.tcl
::port_registers_isolate

# Fix the revision tie pairs in free sites beside their loads
source flow/free_sites.tcl
source flow/revision_ties.tcl
::free_sites_init [concat {*}[lmap {port flop buffer} $::port_register_cells {list $flop $buffer}]]
::revision_ties_place

source flow/place_check.tcl

# Add the spare cells once the constraints are checked: their flops have no
# clock, which the check would take for unclocked registers
source flow/spare_cells.tcl
