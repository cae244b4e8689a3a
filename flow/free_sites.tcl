# Free row sites

# Record the row segments at each height and the spans that fixed cells,
# blockages and the named cells already take. Cells placed by global
# placement alone are not counted, since detailed placement moves them.
proc ::free_sites_init {held_names} {
    set block [ord::get_db_block]
    set ::free_sites_rows [dict create]
    set ::free_sites_taken [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend ::free_sites_rows [$box yMin] \
            [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
    if {[dict size $::free_sites_rows] == 0} {
        utl::error FLW 631 "Free sites: the block has no rows."
    }
    set ::free_sites_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set ::free_sites_heights [lsort -integer [dict keys $::free_sites_rows]]

    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} || [$inst getName] in $held_names} {
            set box [$inst getBBox]
            ::free_sites_hold [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        ::free_sites_hold [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Mark a box as taken in every row that it crosses
proc ::free_sites_hold {x0 y0 x1 y1} {
    foreach y $::free_sites_heights {
        if {$y >= $y1 || $y + $::free_sites_row_height <= $y0} continue
        dict lappend ::free_sites_taken $y [list $x0 $x1]
    }
}

# Free spans of the row at height y, each with its orientation and site grid
proc ::free_sites_spans {y} {
    set taken {}
    if {[dict exists $::free_sites_taken $y]} {
        set taken [lsort -integer -index 0 [dict get $::free_sites_taken $y]]
    }
    set spans {}
    foreach segment [dict get $::free_sites_rows $y] {
        lassign $segment x0 x1 orient site_width
        set start $x0
        foreach span $taken {
            lassign $span a b
            if {$b <= $start || $a >= $x1} continue
            if {$a > $start} {
                lappend spans [list $start $a $x0 $site_width $orient]
            }
            set start [expr {max($start, $b)}]
        }
        if {$start < $x1} {
            lappend spans [list $start $x1 $x0 $site_width $orient]
        }
    }
    return $spans
}

# Start on the site grid nearest to x where a run of the given width fits in
# one free span of the row, or an empty list
proc ::free_sites_fit {y x width} {
    set best {}
    foreach span [::free_sites_spans $y] {
        lassign $span a b origin site_width orient
        set first [expr {$origin + int(ceil(double($a - $origin) / $site_width)) * $site_width}]
        set last [expr {$origin + int(floor(double($b - $width - $origin) / $site_width)) * $site_width}]
        if {$last < $first} continue
        set start [expr {$origin + int(round(double($x - $origin) / $site_width)) * $site_width}]
        set start [expr {min(max($start, $first), $last)}]
        if {$best eq {} || abs($start - $x) < abs([lindex $best 0] - $x)} {
            set best [list $start $orient]
        }
    }
    return $best
}

# Take runs of the given widths in consecutive rows, centred as close to
# (x, y) as the free sites allow. Returns one {x y orient} a row.
proc ::free_sites_take {x y widths} {
    set height $::free_sites_row_height
    set rows [llength $widths]
    set order {}
    foreach row_y $::free_sites_heights {
        lappend order [list [expr {abs($row_y + $rows * $height / 2 - $y)}] $row_y]
    }
    set best {}
    set best_cost 0
    foreach entry [lsort -integer -index 0 $order] {
        lassign $entry distance_y row_y
        if {$best ne {} && $distance_y >= $best_cost} break
        set places {}
        set cost $distance_y
        for {set k 0} {$k < $rows} {incr k} {
            set this_y [expr {$row_y + $k * $height}]
            set width [lindex $widths $k]
            if {![dict exists $::free_sites_rows $this_y]} break
            set fit [::free_sites_fit $this_y [expr {$x - $width / 2}] $width]
            if {$fit eq {}} break
            lassign $fit start orient
            lappend places [list $start $this_y $orient]
            set cost [expr {max($cost, $distance_y + abs($start + $width / 2 - $x))}]
        }
        if {[llength $places] < $rows} continue
        if {$best eq {} || $cost < $best_cost} {
            set best $places
            set best_cost $cost
        }
    }
    if {$best eq {}} {
        utl::error FLW 632 "Free sites: no room for runs of [join $widths {, }] dbu near ($x, $y)."
    }
    foreach place $best width $widths {
        lassign $place start row_y
        ::free_sites_hold $start $row_y [expr {$start + $width}] [expr {$row_y + $height}]
    }
    return $best
}
