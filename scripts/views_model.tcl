# Timing model of the chip at one corner

set corner $::env(VIEWS_CORNER)
set model_file $::env(VIEWS_MODEL)
set top hitclust_top

# Load this corner alone. With several corners in one session the fast model
# takes the slow corner's clock-to-output delays.
foreach lib_file $::env(VIEWS_LIBERTY) {
    puts "views: reading $lib_file"
    read_liberty $lib_file
}
puts "views: reading $::env(VIEWS_DB)"
read_db $::env(VIEWS_DB)

# Read the functional constraints as sign-off does, with the tree built, but skip
# the board's driving cell. write_timing_model would add the buffer's delay to
# every arc from an input, and the integrating design brings its own driver.
set ::clock_tree_built 1
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
    puts "views: set_driving_cell left out of the model"
}
puts "views: reading $::env(VIEWS_SDC)"
read_sdc $::env(VIEWS_SDC)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

puts "views: reading $::env(VIEWS_SPEF)"
read_spef $::env(VIEWS_SPEF)
report_worst_slack -max -digits 4

# Write the model under a library name that carries the corner
puts "views: writing $model_file"
write_timing_model -library_name ${top}_$corner -cell_name $top $model_file
puts "views: model of $top at $corner written"
