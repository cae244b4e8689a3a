# Strap cut clearance

# The pad straps' TopVia2 cuts (TopVia2EWNS, on a 2 um pitch) land on the core
# ring where some of the grid's TopMetal1 stripes also end in pdngen's TopVia2
# arrays. There the two sets of cuts overlap or stand closer than the kit's
# TopVia2 space (TV2.a, TV2.b). Each strap cut within that space of a grid cut
# of its net is taken out; the grid's array joins the same two layers there.
proc ::clear_strap_cuts {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set space [expr {round(1.06 * $dbu)}]
    set removed 0
    foreach name {VDD VSS} {
        set strap_cuts {}
        set grid_cuts {}
        foreach swire [[$block findNet $name] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set via [$sbox getTechVia]
                set strap [expr {$via ne "NULL" && [$via getName] eq "TopVia2EWNS"}]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                lassign [$sbox getViaXY] x y
                foreach box [$via getBoxes] {
                    if {[[$box getTechLayer] getName] ne "TopVia2"} continue
                    set cut [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    if {$strap} {
                        lappend strap_cuts [list $sbox $cut]
                    } else {
                        lappend grid_cuts $cut
                    }
                }
            }
        }
        foreach entry $strap_cuts {
            lassign $entry sbox cut
            lassign $cut ax0 ay0 ax1 ay1
            foreach other $grid_cuts {
                lassign $other bx0 by0 bx1 by1
                set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
                set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
                if {$dx * $dx + $dy * $dy < $space * $space} {
                    odb::dbSBox_destroy $sbox
                    incr removed
                    break
                }
            }
        }
    }
    puts "Strap cuts: $removed TopVia2 cuts within [expr {$space / double($dbu)}] um of the grid's cuts removed"
    return $removed
}
