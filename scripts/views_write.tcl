# Netlists, abstract and DEF of the final design

set db_file $::env(VIEWS_DB)
set out_dir $::env(VIEWS_DIR)
set top hitclust_top

puts "views: reading $db_file"
read_db $db_file
set block [ord::get_db_block]
if {[$block getName] ne $top} {
    puts "FAIL: $db_file holds [$block getName], not $top"
    exit 1
}

# Leave fillers, supply pads and bond pads out of the netlist without supply pins.
# They have no signal pin or no Liberty view, so simulation and timing take them as
# black boxes. The netlist with supply pins keeps every instance for LVS.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lmap mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set mterm
        }]
        if {[llength $signals] == 0 || [string match COVER* [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
puts "views: [llength $physical] physical-only masters left out of $top.v"

puts "views: writing $out_dir/$top.v"
write_verilog -remove_cells $physical $out_dir/$top.v

puts "views: writing $out_dir/${top}_pg.v"
write_verilog -include_pwr_gnd $out_dir/${top}_pg.v

puts "views: writing $out_dir/$top.lef"
write_abstract_lef $out_dir/$top.lef

puts "views: writing $out_dir/$top.def"
write_def $out_dir/$top.def
puts "views: netlists, abstract and DEF written"
