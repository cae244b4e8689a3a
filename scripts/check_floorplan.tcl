# Floorplan and scan check

# Take the placed database and the flow's settings from the environment
set db_file $::env(FLOORPLAN_DB)
set config_file [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]

# The core is sized so that the routed design lands at 53.4%; the clock tree
# and the repairs after placement add about 1.5 points, so placement sits near
# 52%
set utilization_target 53.4
set utilization_low 50.5
set utilization_high 53.0
set halo 40.0
set flush_tolerance 0.5

# List the planned macros: instance pattern, orientation, pin edge, core edges it sits on
set macro_plan {
    *u_map_bank0*  MX top    {west south}
    *u_map_bank1*  MX top    {south}
    *u_map_bank2*  R0 bottom {west}
    *u_map_bank3*  R0 bottom {}
    *u_fifo_lo*    R0 bottom {west north}
    *u_fifo_hi*    R0 bottom {north}
    *u_ctab*       R0 bottom {north}
    *u_rec_lo*     MX top    {south}
    *u_rec_hi*     MX top    {south east}
    *u_next*       MX top    {}
    *u_free*       MX top    {east}
}

# List the planned pads: side, ports or supply pads, and the part of the side they keep to
set pad_plan {
    west  {hl_data[0] hl_data[1] hl_data[2] hl_data[3] hl_data[4] hl_data[5] hl_data[6] hl_data[7]
           hl_data[8] hl_data[9] hl_data[10] hl_data[11] hl_data[12] hl_data[13] hl_data[14]
           hl_valid hl_clk hl_busy u_pad_iovdd_w u_pad_iovss_w} {0.0 1.0}
    west  {u_pad_vdd_w u_pad_vss_w} {0.33 0.67}
    north {hl_data[15] hl_data[16] hl_data[17] hl_data[18] hl_data[19]} {0.0 0.5}
    north {spi_sclk spi_cs_n spi_mosi spi_miso rst_n irq test_mode scan_en
           u_pad_vdd_n0 u_pad_vss_n0 u_pad_vdd_n1 u_pad_vss_n1 u_pad_iovdd_n u_pad_iovss_n} {0.0 1.0}
    east  {cl_clk cl_valid cl_ready cl_data[0] cl_data[1] cl_data[2] cl_data[3] cl_data[4] cl_data[5]
           cl_data[6] cl_data[7] cl_data[8] cl_data[9] cl_data[10] cl_data[11] cl_data[12] cl_data[13]
           cl_data[14] cl_data[15] cl_data[16] cl_data[17] cl_data[18] cl_data[19] cl_data[20]
           u_pad_iovdd_e u_pad_iovss_e} {0.0 1.0}
    east  {u_pad_vdd_e u_pad_vss_e} {0.33 0.67}
    south {cl_data[21] cl_data[22] cl_data[23] cl_data[24] cl_data[25] cl_data[26] cl_data[27]
           cl_data[28] cl_data[29] cl_data[30] cl_data[31]} {0.5 1.0}
    south {u_pad_vdd_s0 u_pad_vss_s0 u_pad_vdd_s1 u_pad_vss_s1 u_pad_iovdd_s u_pad_iovss_s} {0.0 1.0}
}
set pad_counts {west 22 north 19 east 28 south 17}

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

puts "Reading $db_file"
read_db $db_file
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Measure utilization: standard cells and macros over the core
puts "Checking utilization"
set cell_area 0.0
set macro_area 0.0
set tie_area 0.0
set buffer_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master isCore] && ![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        if {[string match sg13g2_tie* [$master getName]]} {
            set tie_area [expr {$tie_area + $area}]
        } elseif {[string match sg13g2_buf_* [$master getName]]} {
            set buffer_area [expr {$buffer_area + $area}]
        }
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "  cells %.0f um2 (tie cells %.0f, buffers %.0f), macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $tie_area $buffer_area $macro_area [um [$core dx]] [um [$core dy]]]
puts [format "  utilization %.2f%% (sized to %.1f%% routed, allowed %.1f%% to %.1f%% placed)" \
    $utilization $utilization_target $utilization_low $utilization_high]
if {$utilization < $utilization_low || $utilization > $utilization_high} {
    fail [format "utilization %.2f%% lies outside %.1f%% to %.1f%%" $utilization $utilization_low $utilization_high]
}
if {[$die dx] != [$die dy]} {
    fail "the die is [um [$die dx]] x [um [$die dy]] um, not square"
}

# Hold each macro to its orientation, pin edge, core edges and keep-out
puts "Checking macros"
proc macro_box {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Find the edge of a macro nearest the centre of its signal pins
proc pin_edge {inst} {
    lassign [macro_box $inst] x0 y0 x1 y1
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + [um [$box xMin]] + [um [$box xMax]]}]
        set sum_y [expr {$sum_y + [um [$box yMin]] + [um [$box yMax]]}]
        incr count 2
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set distances [list bottom [expr {$y - $y0}] top [expr {$y1 - $y}] left [expr {$x - $x0}] right [expr {$x1 - $x}]]
    return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_x0 core_y0 core_x1 core_y1
set planned {}
foreach {pattern orientation edge flush} $macro_plan {
    set found {}
    foreach inst $macros {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "[llength $found] macros match $pattern"
        continue
    }
    set inst [lindex $found 0]
    lappend planned $inst
    lassign [macro_box $inst] x0 y0 x1 y1
    puts [format "  %-45s %-3s (%.2f, %.2f) to (%.2f, %.2f), pins %s" [$inst getName] [$inst getOrient] $x0 $y0 $x1 $y1 [pin_edge $inst]]
    if {[$inst getOrient] ne $orientation} {
        fail "[$inst getName] is [$inst getOrient], planned $orientation"
    }
    if {[pin_edge $inst] ne $edge} {
        fail "[$inst getName] has its pins on the [pin_edge $inst] edge, planned $edge"
    }
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        fail "[$inst getName] lies outside the core"
    }
    foreach side $flush {
        set distance [dict get [list west [expr {$x0 - $core_x0}] east [expr {$core_x1 - $x1}] \
            south [expr {$y0 - $core_y0}] north [expr {$core_y1 - $y1}]] $side]
        if {$distance > $flush_tolerance} {
            fail [format "%s is %.2f um from the %s core edge, planned flush" [$inst getName] $distance $side]
        }
    }

    # Keep the strip in front of the pin edge, two keep-outs deep, open
    set depth [expr {2 * $halo}]
    switch $edge {
        top { set strip [list $x0 $y1 $x1 [expr {$y1 + $depth}]] }
        bottom { set strip [list $x0 [expr {$y0 - $depth}] $x1 $y0] }
    }
    lassign $strip s0 t0 s1 t1
    if {$t0 < $core_y0 || $t1 > $core_y1} {
        fail "[$inst getName] faces the core edge with its pins"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [macro_box $other] u0 v0 u1 v1
        if {$u0 < $s1 && $s0 < $u1 && $v0 < $t1 && $t0 < $v1} {
            fail "[$inst getName] faces [$other getName] with its pins"
        }
    }
}
if {[llength $macros] != [llength $planned]} {
    fail "[llength $macros] macros in the design, [llength $planned] in the plan"
}

# Keep other macros and every row out of each macro's keep-out
foreach inst $macros {
    lassign [macro_box $inst] x0 y0 x1 y1
    foreach other $macros {
        if {[$other getId] <= [$inst getId]} continue
        lassign [macro_box $other] u0 v0 u1 v1
        set dx [expr {max($u0 - $x1, $x0 - $u1)}]
        set dy [expr {max($v0 - $y1, $y0 - $v1)}]
        if {max($dx, $dy) < $halo - 0.001} {
            fail [format "%s and %s are %.2f um apart, keep-out %.0f um" [$inst getName] [$other getName] [expr {max($dx, $dy)}] $halo]
        }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[um [$box xMin]] < $x1 + $halo - 0.001 && $x0 - $halo + 0.001 < [um [$box xMax]] &&
            [um [$box yMin]] < $y1 + $halo - 0.001 && $y0 - $halo + 0.001 < [um [$box yMax]]} {
            fail "row [$row getName] lies inside the keep-out of [$inst getName]"
            break
        }
    }
}

# Hold each port and supply pad to its planned side and part of it
puts "Checking pads"
proc pad_of {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isPad]} {
                return [$iterm getInst]
            }
        }
        return "NULL"
    }
    return [$block findInst $name]
}

# Find the side a pad sits on, and its place along that side from 0 (west or south end) to 1
proc pad_place {inst} {
    set box [$inst getBBox]
    set die [[ord::get_db_block] getDieArea]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[$box yMax] <= [$core yMin]} { return [list south [expr {($x - [$die xMin]) / [$die dx]}]] }
    if {[$box yMin] >= [$core yMax]} { return [list north [expr {($x - [$die xMin]) / [$die dx]}]] }
    if {[$box xMax] <= [$core xMin]} { return [list west [expr {($y - [$die yMin]) / [$die dy]}]] }
    return [list east [expr {($y - [$die yMin]) / [$die dy]}]]
}

set checked_pads 0
foreach {side names span} $pad_plan {
    lassign $span lo hi
    foreach name $names {
        set inst [pad_of $name]
        if {$inst eq "NULL"} {
            fail "$name has no pad"
            continue
        }
        incr checked_pads
        lassign [pad_place $inst] placed_side along
        if {$placed_side ne $side} {
            fail "$name is on the $placed_side side, planned $side"
        } elseif {$along < $lo || $along > $hi} {
            fail [format "%s sits at %.2f of the %s side, planned between %.2f and %.2f" $name $along $side $lo $hi]
        }
    }
}

# Count pads per side, and keep filler between every supply pad and its neighbours
set pads_by_side {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
    dict lappend pads_by_side [lindex [pad_place $inst] 0] $inst
}
dict for {side count} $pad_counts {
    set placed [expr {[dict exists $pads_by_side $side] ? [llength [dict get $pads_by_side $side]] : 0}]
    puts "  $side: $placed pads"
    if {$placed != $count} {
        fail "$placed pads on the $side side, planned $count"
    }
}
dict for {side pads} $pads_by_side {
    foreach a $pads {
        if {![regexp {^sg13g2_IOPad(IO)?V(dd|ss)$} [[$a getMaster] getName]]} continue
        set box_a [$a getBBox]
        foreach b $pads {
            if {$a eq $b} continue
            set box_b [$b getBBox]
            set gap [expr {$side in {north south} ? max([$box_b xMin] - [$box_a xMax], [$box_a xMin] - [$box_b xMax]) \
                                                   : max([$box_b yMin] - [$box_a yMax], [$box_a yMin] - [$box_b yMax])}]
            if {$gap <= 0} {
                fail "supply pad [$a getName] abuts [$b getName] with no filler between"
            }
        }
    }
}
puts "  $checked_pads pads in the plan"

# Keep signals on Metal1 to Metal5 and the top metals for supplies
puts "Checking routing layers"
set settings {}
set handle [open $config_file]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $handle
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![dict exists $settings $name]} {
        fail "$config_file sets no $name"
    } elseif {[dict get $settings $name] ni $signal_layers} {
        fail "$name is [dict get $settings $name], outside Metal1 to Metal5"
    } else {
        puts "  $name [dict get $settings $name]"
    }
}
if {[dict exists $settings MAX_ROUTING_LAYER] && [dict get $settings MAX_ROUTING_LAYER] in $signal_layers
    && [dict get $settings MAX_ROUTING_LAYER] ne "Metal5"} {
    fail "signals stop at [dict get $settings MAX_ROUTING_LAYER], planned Metal5"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getName] ni $signal_layers} {
            fail "signal net [$net getName] is routed on [[$shape getTechLayer] getName]"
            break
        }
    }
}

# Make every flop a scan flop, and follow the chains once they are stitched
puts "Checking scan"
set scan_flops {}
set plain_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]

    # Spare flops stay off the chains, with every input tied
    if {[string match spare_* [$inst getName]]} {
        if {[string match sg13g2_sdf* $master]} {
            incr spare_flops
        }
        continue
    }
    if {[string match sg13g2_sdf* $master]} {
        lappend scan_flops $inst
    } elseif {[string match sg13g2_df* $master]} {
        incr plain_flops
    }
}
puts "  [llength $scan_flops] scan flops, $plain_flops plain flops, $spare_flops spare flops left out"
if {$plain_flops > 0} {
    fail "$plain_flops flops have no scan mux"
}
set stitched 0
foreach inst $scan_flops {
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
        incr stitched
    }
}
if {$stitched == 0} {
    puts "  chains not stitched yet"
} else {
    # Follow each chain from its scan input pad to its scan output mux, through
    # the buffers and delay cells that repair puts on the scan nets
    proc reached_inputs {net} {
        set reached {}
        set nets [list $net]
        while {[llength $nets] > 0} {
            set nets [lassign $nets current]
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend nets [$out getNet]
                        }
                    }
                } else {
                    lappend reached $iterm
                }
            }
        }
        return $reached
    }
    set chain_lengths {}
    set visited {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set length 0
        set net [[pad_of "hl_data\[$chain\]"] findITerm p2c]
        set net [$net getNet]
        set ends_at_mux 0
        set mux [$block findInst "g_scan_mux\\\[$chain\\\].u_mux"]
        while {1} {
            set next {}
            foreach iterm [reached_inputs $net] {
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD"} {
                    lappend next [$iterm getInst]
                } elseif {$pin eq "A1" && [$iterm getInst] eq $mux} {
                    set ends_at_mux 1
                }
            }
            if {[llength $next] > 1} {
                fail "chain $chain forks after [expr {$length == 0 ? "its input" : "flop $length"}]"
                break
            }
            if {$next eq {}} break
            if {[dict exists $visited [$next getName]]} {
                fail "chain $chain loops back at [$next getName]"
                break
            }
            dict set visited [$next getName] $chain
            incr length
            set out [$next findITerm Q]
            set net [$out getNet]
            if {$net eq "NULL"} break
        }
        if {!$ends_at_mux} {
            fail "chain $chain does not end on the A1 input of its cl_data\[$chain\] scan mux"
        }
        lappend chain_lengths $length
        puts "  chain $chain: $length flops"
    }
    if {[dict size $visited] != [llength $scan_flops]} {
        fail "[expr {[llength $scan_flops] - [dict size $visited]}] scan flops are on no chain from hl_data\[7:0\]"
    }
    set longest [tcl::mathfunc::max {*}$chain_lengths]
    set shortest [tcl::mathfunc::min {*}$chain_lengths]
    if {$longest - $shortest > 1} {
        fail "chains range from $shortest to $longest flops, not balanced"
    }
}

if {$failures > 0} {
    puts "check_floorplan: $failures failures in $db_file"
    exit 1
}
puts "check_floorplan: $db_file meets the floorplan and scan plan"
