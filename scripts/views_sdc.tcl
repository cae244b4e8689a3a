# Flattened constraints of one mode

set mode_sdc $::env(VIEWS_MODE_SDC)
set out_file $::env(VIEWS_OUT)

foreach lib_file $::env(VIEWS_LIBERTY) {
    puts "views: reading $lib_file"
    read_liberty $lib_file
}
puts "views: reading $::env(VIEWS_DB)"
read_db $::env(VIEWS_DB)

# Read the mode's constraints as sign-off does, with the tree built
set ::clock_tree_built 1
puts "views: reading $mode_sdc"
read_sdc $mode_sdc

# Write what the timer holds, so the file needs neither its sources nor the board file
puts "views: writing $out_file"
write_sdc -no_timestamp -digits 6 $out_file
puts "views: [llength [all_clocks]] clocks written to $out_file"
