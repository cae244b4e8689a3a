# Repair after the clock tree

# Buffer clock wires over 700 um. On the eighth pass one leaf-level net ran
# 1.3 mm along the lookup channel, and its two flops saw 216 ps of clock slew
# at sign-off's typical corner, over the 150 ps limit, while the tree
# builder's own repair left it. At 500 um the ninth pass put four buffers on
# the 1.4 mm branch to the hl_data registers at the west edge, whose clock then
# came 0.504 ns after the mean of the port registers, over the 0.5 ns port
# skew limit. Estimated after the tree at the slow corner, the worst clock pin
# slew and that spread were 0.571 and 0.574 ns with no buffering, 0.147 and
# 0.617 ns at 500 um, 0.205 and 0.507 ns at 700 um, 0.314 and 0.530 ns at
# 800 um. This runs before the forwarded clock's chain is built, whose buffers
# stand 1000 um apart by design.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 700

# Clock the irq register two tree levels up. Its output delay counts from
# hl_clk at the pin, while the tree's leaves take 2.4 ns at the slow corner,
# and on the ninth pass the irq output had 0.069 ns of setup, the worst path.
# Estimated after the tree at the slow corner, two levels take 0.30 ns off the
# register's clock arrival and give the irq output 0.23 ns, and the register
# stays 0.38 ns below the mean arrival of the port registers, inside the
# 0.5 ns that sign-off allows. Where the net two levels up already has the
# kit's fanout limit of 8 loads, the register gets a copy of that net's buffer
# of its own, fed from the level above, which arrives at the same time. One
# level up, on the release 2.0 candidate's tree, the irq output was 0.17 ns
# later at the tree stage.
proc irq_net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { incr loads }
    }
    return $loads
}
proc irq_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
            if {[string match sg13g2_buf* [[$driver getMaster] getName]]} { return $driver }
        }
    }
    error "irq clock: no tree buffer drives [$net getName]"
}
set irq_fanout_limit 8
set irq_clock [[[ord::get_db_block] findInst {u_core.u_spi.irq$_DFF_PN0_}] findITerm CLK]
set irq_net [$irq_clock getNet]
set irq_copy ""
foreach level {1 2} {
    set parent [[[irq_net_driver $irq_net] findITerm A] getNet]
    if {[irq_net_loads $parent] >= $irq_fanout_limit} {
        set irq_copy [irq_net_driver $parent]
        set irq_net [[$irq_copy findITerm A] getNet]
        if {[irq_net_loads $irq_net] >= $irq_fanout_limit} {
            error "irq clock: [$irq_net getName] has no room for a copy of [$irq_copy getName]"
        }
        puts "irq clock: [$parent getName] drives [irq_net_loads $parent] loads, copy [$irq_copy getName] at level $level"
        break
    }
    set irq_net $parent
}
$irq_clock disconnect
$irq_clock connect $irq_net
if {$irq_copy ne ""} {
    set copy_box [$irq_copy getBBox]
    set copy_dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    insert_buffer -buffer_cell [[$irq_copy getMaster] getName] \
        -load_pins [get_pins {u_core.u_spi.irq$_DFF_PN0_/CLK}] \
        -buffer_name clkbuf_irq_clk_regs -net_name clknet_irq_clk_regs \
        -location [list [expr {[$copy_box xMin] / $copy_dbu}] [expr {[$copy_box yMin] / $copy_dbu}]]
    set irq_net [$irq_clock getNet]
    $irq_net setSigType CLOCK
}
puts "irq clock: register on [$irq_net getName], [irq_net_loads $irq_net] loads"

# Feed the forwarded clock's pad from the clock root, outside the tree, by a
# chain of buffers from beside the hl_clk pad across the die, one every 1000 um,
# which keeps its latency below the tree's by more than the pads' rise and fall differ
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set clock_in [[$block findInst u_pad_hl_clk] findITerm p2c]
set clock_out [[$block findInst u_pad_cl_clk] findITerm c2p]
$clock_out connect [$clock_in getNet]
estimate_parasitics -placement

set start_x [expr {[$core xMin] / $dbu + 5.0}]
set start_y [expr {[[$clock_in getBBox] yMin] / $dbu}]
set end_x [expr {[$core xMax] / $dbu - 5.0}]
set end_y [expr {[[$clock_out getBBox] yMin] / $dbu}]
set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
set stages [expr {int(ceil($length / 1000.0))}]
for {set stage 0} {$stage <= $stages} {incr stage} {

    # Walk east along the hl_clk pad's row, then north or south to the cl_clk pad
    set walked [expr {$length * $stage / $stages}]
    if {$walked <= $end_x - $start_x} {
        set x [expr {$start_x + $walked}]
        set y $start_y
    } else {
        set x $end_x
        set y [expr {$start_y + ($end_y > $start_y ? 1 : -1) * ($walked - ($end_x - $start_x))}]
    }
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins u_pad_cl_clk/c2p] \
        -buffer_name cl_clk_buffer_$stage -net_name cl_clk_wire_$stage -location [list $x $y]
}
puts "Forwarded clock: [expr {$stages + 1}] buffers over [format %.0f $length] um"
estimate_parasitics -placement

# Read the constraints again with the tree built, so that the clocks are
# propagated and the port delays count from the clock pins
set ::clock_tree_built 1
read_sdc $::env(HITCLUST_FLOW_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement

# Buffer the wires that hold delay cells drive at their slew limit, then repair
# hold again: once the repair before global routing buffers such a wire, the
# cell loses most of its delay (fifth pass: +0.583 ns at pad_data[0] after the
# tree, -0.833 ns in global routing, where each hold cell took minutes)
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    repair_design_helper
    estimate_parasitics -placement
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    detailed_placement
}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
