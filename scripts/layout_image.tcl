# Layout picture

read_db $::env(FLOW_DB)
set image $::env(IMAGE)

# Draw cells, macros and pads, with the wires of a routed design if asked
set wires [expr {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)}]
set script [open /tmp/hitclust_layout_view.tcl w]
puts $script "gui::fit"
puts $script "gui::set_display_controls \"*\" visible false"
puts $script "gui::set_display_controls \"Layers/*\" visible true"
puts $script "gui::set_display_controls \"Instances/*\" visible true"
puts $script "gui::set_display_controls \"Shape Types/*\" visible true"
puts $script "gui::set_display_controls \"Shape Types/Routing/*\" visible [expr {$wires ? true : false}]"
puts $script "gui::set_display_controls \"Nets/*\" visible [expr {$wires ? true : false}]"
puts $script "gui::set_display_controls \"Instances/Physical/*\" visible false"
puts $script "gui::set_display_controls \"Misc/Scale bar\" visible true"

# Show the spare cell groups over the placed cells alone, if asked
if {[info exists ::env(IMAGE_SPARES)] && $::env(IMAGE_SPARES)} {
    puts $script "gui::set_display_controls \"Layers/*\" visible false"
    puts $script "select -type Inst -name spare_* -highlight 1"
}
# Show a metal-only fix's nets and cells in its area, if asked
if {[info exists ::env(IMAGE_ECO_AREA)]} {
    puts $script "gui::set_display_controls \"Layers/*\" visible false"
    foreach pattern $::env(IMAGE_ECO_NETS) {
        puts $script "select -type Net -name {$pattern} -highlight 0"
    }
    foreach pattern $::env(IMAGE_ECO_CELLS) {
        puts $script "select -type Inst -name {$pattern} -highlight 1"
    }
    puts $script "gui::zoom_to $::env(IMAGE_ECO_AREA)"
    puts $script "save_image -area {$::env(IMAGE_ECO_AREA)} -resolution 0.15 $image"
} else {
    puts $script "save_image -resolution 3 $image"
}
close $script

puts "Image: writing $image"
gui::show "source /tmp/hitclust_layout_view.tcl" false
