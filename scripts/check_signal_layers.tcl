# Signal layer check

# Every wire and via of a signal or clock net must stay on Metal1 to Metal5.
# Ports and the pins of pad and bond pad cells are left out, because a chip's
# ports are its bond pads on TopMetal2.
read_db $::env(LAYERS_DB)
set block [ord::get_db_block]
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4}
set nets 0
set shapes 0
set failures 0

# Check the routed wires and any special wires of each signal net
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr nets
    set layers {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {1} {
            set opcode [$decoder next]
            if {$opcode == $odb::dbWireDecoder_END_DECODE} break
            if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                lappend layers [[[$decoder getTechVia] getTopLayer] getName]
            } elseif {$opcode == $odb::dbWireDecoder_VIA} {
                lappend layers [[[$decoder getVia] getTopLayer] getName]
            } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                                      $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                lappend layers [[$decoder getLayer] getName]
            } else {
                continue
            }
            incr shapes
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            incr shapes
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lappend layers [[$via getTopLayer] getName]
            } else {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    foreach layer [lsort -unique $layers] {
        if {$layer ni $signal_layers} {
            puts "FAIL: signal net [$net getName] has a shape on $layer"
            incr failures
        }
    }
}

puts "check_signal_layers: $nets signal nets, $shapes shapes read from $::env(LAYERS_DB)"
if {$failures > 0} {
    puts "check_signal_layers: $failures nets above Metal5"
    exit 1
}
puts "check_signal_layers: every signal wire is on Metal1 to Metal5"
