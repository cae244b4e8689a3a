# Pad ring with two pads swapped

# Swaps the pads of spi_mosi and spi_miso on the north side. scripts/pad_list.tcl
# must reject the result.
read_db $::env(PAD_DB)
set block [ord::get_db_block]

# Find the pad cell behind a port
proc port_pad {name} {
    foreach iterm [[[[ord::get_db_block] findBTerm $name] getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "port $name reaches no pad"
}

# Swap the two origins
set first [port_pad spi_mosi]
set second [port_pad spi_miso]
lassign [$first getLocation] x0 y0
lassign [$second getLocation] x1 y1
foreach inst [list $first $second] {
    $inst setPlacementStatus PLACED
}
$first setLocation $x1 $y1
$second setLocation $x0 $y0
puts "Swapped [$first getName] and [$second getName]"
write_db $::env(BAD_DB)
