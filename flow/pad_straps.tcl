# Pad straps

# pdngen finds no pin on these pads that faces the core, so the ring is joined to
# each core supply pad by straps drawn here. Inside a pad the VSS rail is the
# TopMetal1 band nearest the core, and VDD is open only on TopMetal2 above its own
# band. Each strap enters its pad on that layer and changes layer through TopVia2
# arrays where its ring side is on the other layer or the VDD ring is in the way.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep each strap at 28 um, under the 30 um that the kit allows without slits
set strap_half_width [expr {14 * $dbu}]

# Find the side of the core that a pad faces
proc pad_side {inst} {
    set box [$inst getBBox]
    set core [[ord::get_db_block] getCoreArea]
    if {[$box yMax] <= [$core yMin]} { return south }
    if {[$box yMin] >= [$core yMax]} { return north }
    if {[$box xMax] <= [$core xMin]} { return west }
    return east
}

# Turn a depth range (into the pad from its inner edge, negative towards the core)
# and a range along the side into a die rectangle
proc side_rect {side edge depth_a depth_b along_lo along_hi} {
    set near [expr {$side in {south west} ? $edge - $depth_a : $edge + $depth_a}]
    set far [expr {$side in {south west} ? $edge - $depth_b : $edge + $depth_b}]
    set lo [expr {min($near, $far)}]
    set hi [expr {max($near, $far)}]
    if {$side in {south north}} {
        return [list $along_lo $lo $along_hi $hi]
    }
    return [list $lo $along_lo $hi $along_hi]
}

# Find the depth range of a pad's pin band on one layer, the band nearest the core
proc pin_band {inst pin layer} {
    set master [$inst getMaster]
    set best {}
    foreach mpin [[$master findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne $layer} continue
            set band [list [expr {[$master getHeight] - [$box yMax]}] [expr {[$master getHeight] - [$box yMin]}]]
            if {$best eq {} || [lindex $band 0] < [lindex $best 0]} { set best $band }
        }
    }
    return $best
}

# Find the distance range from a pad's inner edge to a net's ring segment on its side
proc ring_band {net side edge} {
    set core [[ord::get_db_block] getCoreArea]
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            switch $side {
                south { set ok [expr {[$box yMax] <= [$core yMin] && [$box getDX] > [$core dx] / 2}]; set lo [$box yMin]; set hi [$box yMax] }
                north { set ok [expr {[$box yMin] >= [$core yMax] && [$box getDX] > [$core dx] / 2}]; set lo [$box yMin]; set hi [$box yMax] }
                west { set ok [expr {[$box xMax] <= [$core xMin] && [$box getDY] > [$core dy] / 2}]; set lo [$box xMin]; set hi [$box xMax] }
                east { set ok [expr {[$box xMin] >= [$core xMax] && [$box getDY] > [$core dy] / 2}]; set lo [$box xMin]; set hi [$box xMax] }
            }
            if {$ok} {
                set layer [[$box getTechLayer] getName]
                if {$side in {south west}} {
                    return [list $layer [expr {$lo - $edge}] [expr {$hi - $edge}]]
                }
                return [list $layer [expr {$edge - $hi}] [expr {$edge - $lo}]]
            }
        }
    }
    utl::error FLW 301 "No $net ring segment found on the $side side."
}

# Narrow a span along the side so that it keeps clear of other nets' shapes on
# a layer, and of its own net's shapes that it does not overlap: a strap that
# ended 0.48 um short of a VDD grid stripe left a TopMetal2 notch (TM2.b, fifth
# full pass)
proc clear_span {net layer side rect_of_span along_lo along_hi} {
    set clearance [expr {3 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set spans [list [list $along_lo $along_hi]]
    foreach other [[ord::get_db_block] getNets] {
        if {![$other isSpecial]} continue
        set own [expr {[$other getName] eq $net}]
        foreach swire [$other getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                lassign [{*}$rect_of_span $along_lo $along_hi] x0 y0 x1 y1
                if {$own && [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} continue
                if {[$box xMax] + $clearance <= $x0 || [$box xMin] - $clearance >= $x1} continue
                if {[$box yMax] + $clearance <= $y0 || [$box yMin] - $clearance >= $y1} continue
                set across_x [expr {$side in {south north}}]
                set cut_lo [expr {($across_x ? [$box xMin] : [$box yMin]) - $clearance}]
                set cut_hi [expr {($across_x ? [$box xMax] : [$box yMax]) + $clearance}]
                set kept {}
                foreach span $spans {
                    lassign $span lo hi
                    if {$cut_lo > $lo} { lappend kept [list $lo [expr {min($hi, $cut_lo)}]] }
                    if {$cut_hi < $hi} { lappend kept [list [expr {max($lo, $cut_hi)}] $hi] }
                }
                set spans $kept
            }
        }
    }
    set best {0 0}
    foreach span $spans {
        if {[lindex $span 1] - [lindex $span 0] > [lindex $best 1] - [lindex $best 0]} { set best $span }
    }
    return $best
}

# Draw one strap of a net
proc draw_strap {net layer rect} {
    set swire [odb::dbSWire_create [[ord::get_db_block] findNet $net] ROUTED]
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] {*}$rect STRIPE
}

# Fill a TopMetal1 to TopMetal2 overlap with single cuts on a 2 um pitch
proc draw_vias {net rect} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set via [[ord::get_db_tech] findVia TopVia2EWNS]
    set swire [odb::dbSWire_create [[ord::get_db_block] findNet $net] ROUTED]
    lassign $rect x0 y0 x1 y1
    set pitch [expr {2 * $dbu}]
    set count 0
    for {set x [expr {$x0 + $dbu}]} {$x <= $x1 - $dbu} {incr x $pitch} {
        for {set y [expr {$y0 + $dbu}]} {$y <= $y1 - $dbu} {incr y $pitch} {
            odb::dbSBox_create $swire $via $x $y STRIPE
            incr count
        }
    }
    return $count
}

# Join each core supply pad to its ring
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_IOPadVdd"} {
        set net VDD
        set pin vdd
        set pad_layer TopMetal2
    } elseif {$master eq "sg13g2_IOPadVss"} {
        set net VSS
        set pin vss
        set pad_layer TopMetal1
    } else {
        continue
    }

    # Find the pad's inner edge and the middle of its span along the side
    set side [pad_side $inst]
    set box [$inst getBBox]
    switch $side {
        south { set edge [$box yMax]; set centre [expr {([$box xMin] + [$box xMax]) / 2}] }
        north { set edge [$box yMin]; set centre [expr {([$box xMin] + [$box xMax]) / 2}] }
        west { set edge [$box xMax]; set centre [expr {([$box yMin] + [$box yMax]) / 2}] }
        east { set edge [$box xMin]; set centre [expr {([$box yMin] + [$box yMax]) / 2}] }
    }

    # Enter the pin band up to 2 um short of its far side
    lassign [pin_band $inst $pin $pad_layer] band_near band_far
    set depth_in [expr {int($band_far) - 2 * $dbu}]
    lassign [ring_band $net $side $edge] ring_layer ring_near ring_far
    lassign [ring_band VDD $side $edge] vdd_layer vdd_near vdd_far
    set depth_out [expr {-$ring_far}]
    set along_lo [expr {$centre - $strap_half_width}]
    set along_hi [expr {$centre + $strap_half_width}]

    if {$net eq "VSS" && $ring_layer eq $pad_layer} {
        # Hop over the VDD ring on TopMetal2 where it lies between on the same layer
        set landing [expr {-($vdd_near - 4 * $dbu)}]
        lassign [clear_span $net $pad_layer $side [list side_rect $side $edge $depth_in $landing] $along_lo $along_hi] lo hi
        lassign [clear_span $net TopMetal2 $side [list side_rect $side $edge 0 $depth_out] $lo $hi] lo hi
        draw_strap $net $pad_layer [side_rect $side $edge $depth_in $landing $lo $hi]
        draw_strap $net TopMetal2 [side_rect $side $edge 0 $depth_out $lo $hi]
        set cuts [draw_vias $net [side_rect $side $edge 0 $landing $lo $hi]]
        incr cuts [draw_vias $net [side_rect $side $edge [expr {-$ring_near}] $depth_out $lo $hi]]
    } else {
        lassign [clear_span $net $pad_layer $side [list side_rect $side $edge $depth_in $depth_out] $along_lo $along_hi] lo hi
        draw_strap $net $pad_layer [side_rect $side $edge $depth_in $depth_out $lo $hi]
        set cuts 0
        if {$ring_layer ne $pad_layer} {
            set cuts [draw_vias $net [side_rect $side $edge [expr {-$ring_near}] $depth_out $lo $hi]]
        }
    }
    if {$hi - $lo < 10 * $dbu} {
        utl::error FLW 302 "The strap to [$inst getName] is only [expr {($hi - $lo) / double($dbu)}] um wide."
    }
    puts [format "Pad strap: %-14s %-5s %s %.1f um wide on %s, %d cuts" [$inst getName] $side $net \
        [expr {($hi - $lo) / double($dbu)}] $pad_layer $cuts]
}
