# Shift mode hold at the SPI flops

# In shift mode the SPI flops take hl_clk through the test clock mux, 0.3 ns
# (fast corner) to 0.9 ns (slow corner) after the core flops. The flow's
# constraints hold test_mode low, so repair sees neither path that this skew
# breaks, and each gets delay cells here:
# - rst_n into the flops that it resets without a gate between, the SPI flops
#   and the chip reset synchronizer, and through the test mode bypass gate
#   into the core reset synchronizer: removal at the slow corner, 0.54 ns short
#   at the SPI flops in the first full pass, 0.06 ns at the chip synchronizer
#   in the second and 0.14 ns at the core synchronizer in the fifth;
# - rst_n into the test mode bypass gates, whose outputs are the roots of the
#   core reset trees in shift mode: removal at the slow corner, 0.001 ns short
#   at the flops that the core reset root drives straight (time_prev[1] and
#   [4]) on the build of 56c4188;
# - a scan chain entering the SPI flops from a flop on another clock: hold at
#   the fast corner, 0.10 ns short. The flops count by the clock that reaches
#   them, not by name: read_hold, the cfg registers and others in u_spi take
#   hl_clk, and read_hold[14] into shift[12] missed hold by 0.004 ns in shift
#   mode at the fast corner on the ninth pass;
# - a flop on another clock fed from an SPI flop with no gate between, at its
#   D or scan input: hold at the fast corner, since the cfg registers take
#   their clock through a clock gate after the SPI clock. held_write_data[8]
#   into cfg_late_band[8] was 0.015 ns short after detailed routing of a copy
#   of the ninth pass with the clock changes. The synchronizers' first stages
#   are left as they are, so that nothing stands between a crossing's source
#   and its synchronizer.
# These paths have 50 ns of setup in shift mode. In the functional modes rst_n
# is bounded by one clk period, scan_en holds the scan inputs off, and the
# paths from the SPI flops are crossings bounded by one clk period.

# Cell behind a net, through buffers and delay cells
proc ::shift_source {net} {
    while {$net ne "NULL"} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Cell that drives a clock pin, through the tree's buffers and inverters
proc ::shift_clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver {}
        foreach other [$net getITerms] {
            if {[$other getIoType] eq "OUTPUT"} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Flop on the SPI clock, which the test clock mux gives hl_clk in shift mode
proc ::shift_spi_clocked {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        return 0
    }
    return [string match u_spi_clk_mux.* [::shift_clock_root $clock]]
}

proc ::shift_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set block [ord::get_db_block]

# Gates that rst_n reaches through buffers and delay cells: the bypass gates
proc ::shift_bypass_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            lappend loads {*}[::shift_bypass_loads [[$inst findITerm X] getNet]]
        } elseif {![regexp {^sg13g2_(antenna|sdfrbp)} $master]} {
            lappend loads $iterm
        }
    }
    return $loads
}
set bypass_loads [::shift_bypass_loads [[[$block findInst u_pad_rst_n] findITerm p2c] getNet]]

set reset_loads {}
set scan_loads {}
set exit_loads {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    set reset [$inst findITerm RESET_B]
    set source [::shift_source [$reset getNet]]
    if {($source ne "" && [$source getName] eq "u_pad_rst_n")
        || [string match u_core.u_core_reset.stage* [$inst getName]]} {
        dict lappend reset_loads [[$reset getNet] getName] $reset
    }
    if {![::shift_spi_clocked $inst]} {
        if {[string match *_sync.stage1* [$inst getName]]} continue
        foreach pin {D SCD} {
            set input [$inst findITerm $pin]
            set source [::shift_source [$input getNet]]
            if {$source ne "" && [::shift_spi_clocked $source]} {
                lappend exit_loads $input
            }
        }
        continue
    }
    set scan [$inst findITerm SCD]
    set source [::shift_source [$scan getNet]]
    if {$source ne "" && ![::shift_spi_clocked $source]} {
        lappend scan_loads $scan
    }
}

# rst_n: two delay cells in front of the flops on each reset net
set count 0
dict for {net iterms} $reset_loads {
    set pins [get_pins [lmap iterm $iterms { ::shift_pin $iterm }]]
    foreach stage {0 1} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pins \
            -buffer_name shift_reset_delay -net_name shift_reset_delayed
    }
    incr count [llength $iterms]
}
puts "Shift hold: $count reset pins on rst_n behind delay cells"

# Bypass gates: one delay cell in front of each rst_n input
foreach iterm $bypass_loads {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [::shift_pin $iterm] \
        -buffer_name shift_bypass_delay -net_name shift_bypass_delayed
}
if {[llength $bypass_loads] == 0} {
    error "Shift hold: no test mode bypass gate on rst_n"
}
puts "Shift hold: [llength $bypass_loads] bypass gate inputs on rst_n behind delay cells"

# Scan entries: one delay cell in front of each
foreach iterm $scan_loads {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [::shift_pin $iterm] \
        -buffer_name shift_scan_delay -net_name shift_scan_delayed
}
if {[llength $scan_loads] == 0} {
    error "Shift hold: no scan entry into a flop on the SPI clock"
}
puts "Shift hold: [llength $scan_loads] scan entries into the SPI flops behind delay cells"

# Exits: one delay cell in front of each
foreach iterm $exit_loads {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [::shift_pin $iterm] \
        -buffer_name shift_exit_delay -net_name shift_exit_delayed
}
if {[llength $exit_loads] == 0} {
    error "Shift hold: no flop on another clock fed straight from a flop on the SPI clock"
}
puts "Shift hold: [llength $exit_loads] inputs fed straight from the SPI flops behind delay cells"
