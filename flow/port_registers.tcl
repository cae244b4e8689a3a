# Output registers beside their pads

# The irq register drives its pad through one buffer and no logic, and the
# 4 ns board budget into 10 pF leaves no time for a long wire: on the fourth
# pass it sat 1,031 um from its pad and missed by 5 ps. Move it to the core
# point nearest its pad, out of any macro and its halo, and put the buffer
# beside it, before scan stitching, so that the chains and the repair of its
# input wire follow the new place.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set halo [expr {round(45.0 * $dbu)}]
set margin [expr {round(10.0 * $dbu)}]
set core [$block getCoreArea]
set die [$block getDieArea]

set ::port_register_cells {}
foreach port {irq} {
    set net [[$block findBTerm $port] getNet]
    set pad {}
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            set pad [$iterm getInst]
        }
    }
    if {$pad eq ""} {
        utl::error FLW 611 "Port registers: no pad on port $port."
    }
    # Take off buffers that timing-driven placement put between the register
    # and its pad, since a buffer of the repair's own sits beside the register
    set driver [[[$pad findITerm c2p] getNet] getFirstOutput]
    set placed_buffers {}
    while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        lappend placed_buffers [[$driver getInst] getName]
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {[llength $placed_buffers] > 0} {
        remove_buffers {*}$placed_buffers
        puts "Port registers: placement buffers $placed_buffers taken off the $port pad's net"
        set driver [[[$pad findITerm c2p] getNet] getFirstOutput]
    }
    if {$driver eq "NULL" || ![string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 612 "Port registers: the pad of $port is not driven by a scan flop."
    }
    set flop [$driver getInst]

    # Core point nearest the pad centre
    set box [$pad getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]

    # Step away from the pad's side past any macro with its halo
    set side [lindex [lsort -integer -index 1 [list \
        [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
        [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]] 0 0]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set m [$inst getBBox]
        if {$x < [$m xMin] - $halo || $x > [$m xMax] + $halo
            || $y < [$m yMin] - $halo || $y > [$m yMax] + $halo} continue
        switch $side {
            north {set y [expr {[$m yMin] - $halo}]}
            south {set y [expr {[$m yMax] + $halo}]}
            east  {set x [expr {[$m xMin] - $halo}]}
            west  {set x [expr {[$m xMax] + $halo}]}
        }
    }
    # A strong buffer beside the register drives the wire to the pad, so that
    # the register sees a light load and the pad a sharp edge: on the fifth
    # pass the register drove the pad itself, took 126 fF and gave the pad a
    # 0.40 ns edge, and irq missed by 0.064 ns. At placement this buffer alone
    # gave the path 0.095 ns (buf_8 0.086, buf_4 0.001).
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins "[$pad getName]/c2p"] \
        -buffer_name ${port}_pad_buffer -net_name ${port}_pad
    set buffer [[[[$pad findITerm c2p] getNet] getFirstOutput] getInst]
    $buffer setLocation [expr {$x + [[$flop getMaster] getWidth]}] $y
    $buffer setPlacementStatus PLACED
    global_connect
    lappend ::port_register_cells $port [$flop getName] [$buffer getName]

    set before [expr {hypot(([[$flop getBBox] xMin] - [$box xMin]) / $dbu, ([[$flop getBBox] yMin] - [$box yMin]) / $dbu)}]
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    puts [format "Port registers: %s moved to (%.1f, %.1f) um, %.0f um from its pad before, %.0f um after, %s %s beside it" \
        [$flop getName] [expr {$x / $dbu}] [expr {$y / $dbu}] $before \
        [expr {hypot(($x - [$box xMin]) / $dbu, ($y - [$box yMin]) / $dbu)}] \
        [[$buffer getMaster] getName] [$buffer getName]]
}

# After scan stitching: the irq register ends chain 7, whose output mux stands
# by the east pads, and that wire on the register's own output (139 fF) cost
# the path 0.5 ns at placement. A small buffer beside the register takes every
# load but the pad buffer, so that the register drives two cells and a few
# microns of wire. With both buffers the path gained 0.199 ns at placement
# against the fifth pass.
proc ::port_registers_isolate {} {
    set block [ord::get_db_block]
    foreach {port flop_name buffer_name} $::port_register_cells {
        set flop [$block findInst $flop_name]
        # Loads by the timer's names, which need no escapes for bus indices
        set q_net [[$flop findITerm Q] getNet]
        set pins {}
        foreach pin [get_pins -of_objects [get_nets [$q_net getName]]] {
            if {[get_property $pin direction] ne "input"} continue
            if {[string first "$buffer_name/" [get_full_name $pin]] == 0} continue
            lappend pins $pin
        }
        if {$pins eq {}} {
            utl::error FLW 613 "Port registers: $flop_name has no load beside its pad buffer; it is on no scan chain."
        }
        insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pins \
            -buffer_name ${port}_scan_buffer -net_name ${port}_scan
        set buffer {}
        foreach iterm [$q_net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne $buffer_name} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq "" || [[$buffer getMaster] getName] ne "sg13g2_buf_1"} {
            utl::error FLW 614 "Port registers: no scan buffer on the output of $flop_name."
        }
        set location [$flop getLocation]
        $buffer setLocation [expr {[lindex $location 0] - [[$buffer getMaster] getWidth]}] [lindex $location 1]
        $buffer setPlacementStatus PLACED
        global_connect
        puts "Port registers: [llength $pins] scan loads of $flop_name behind [[$buffer getMaster] getName] [$buffer getName]"
    }
}
