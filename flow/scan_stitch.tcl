# Scan chain stitching

# Eight chains run from hl_data[i] to cl_data[i] across horizontal bands of the
# core, south to north, each a serpentine of 50 um rows from west to east. A
# synchronizer's first stage is always followed by its second, so no chain ends
# on it and its output feeds nothing but the next stage.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set chain_count 8
set row_height 50.0

# Find the scan flops and the scan enable
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set flop_count [llength $flops]
if {$flop_count == 0} {
    utl::error FLW 601 "Scan: no scan flops to stitch."
}
set scan_en [$block findNet scan_en_core]
if {$scan_en eq "NULL"} {
    utl::error FLW 602 "Scan: net scan_en_core not found."
}

# Pair each synchronizer first stage with the flop that its output feeds
set follower {}
set is_follower {}
foreach inst $flops {
    if {![string match *stage1* [$inst getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [[$loads getMTerm] getName] ne "D"
        || ![string match sg13g2_sdf* [[[$loads getInst] getMaster] getName]]} {
        utl::error FLW 603 "Scan: [$inst getName] does not feed a single flop."
    }
    dict set follower [$inst getName] [$loads getInst]
    dict set is_follower [[$loads getInst] getName] 1
}
puts "Scan: $flop_count flops, [dict size $follower] synchronizer pairs kept together"

# Build the stitching units: a single flop, or a first stage with its second
set units {}
foreach inst $flops {
    if {[dict exists $is_follower [$inst getName]]} continue
    set members [list $inst]
    if {[dict exists $follower [$inst getName]]} {
        lappend members [dict get $follower [$inst getName]]
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend units [list $y $x $members]
}

# Split the units into bands by height, one a chain, with flop counts within one
set units [lsort -real -index 0 $units]
set targets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend targets [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
}
set bands {}
set band {}
set filled 0
set chain 0
while {[llength $units] > 0} {
    set target [lindex $targets $chain]
    set pick 0
    if {[llength [lindex $units 0 2]] > $target - $filled} {

        # Take the next single flop instead of a pair that would overfill the band
        set pick -1
        for {set i 1} {$i < [llength $units]} {incr i} {
            if {[llength [lindex $units $i 2]] == 1} {
                set pick $i
                break
            }
        }
        if {$pick < 0} {
            utl::error FLW 604 "Scan: chain $chain cannot be filled to $target flops."
        }
    }
    set unit [lindex $units $pick]
    set units [lreplace $units $pick $pick]
    lappend band $unit
    incr filled [llength [lindex $unit 2]]
    if {$filled == $target} {
        lappend bands $band
        set band {}
        set filled 0
        incr chain
    }
}

# Order each band as a serpentine of rows, west to east on even rows
set chains {}
foreach band $bands {
    set y0 [lindex $band 0 0]
    set rows {}
    foreach unit $band {
        dict lappend rows [expr {int(([lindex $unit 0] - $y0) / $row_height)}] $unit
    }
    set order {}
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -real -index 1 [dict get $rows $row]]
        if {$row % 2} {
            set sorted [lreverse $sorted]
        }
        foreach unit $sorted {
            lappend order {*}[lindex $unit 2]
        }
    }
    lappend chains $order
}

# Find the pad net that feeds a chain and the mux that takes its end
proc scan_port_pad {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    utl::error FLW 605 "Scan: no pad on port $port."
}

# Connect scan enable, scan data and the chain ends
set chain_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous [[[scan_port_pad "hl_data\[$chain\]"] findITerm p2c] getNet]
    set position 0
    foreach inst [lindex $chains $chain] {
        [$inst findITerm SCE] connect $scan_en
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "scan_q_[$inst getId]"]
        }
        set previous [$q getNet]
        puts $chain_file "$chain\t$position\t[$inst getName]"
        incr position
    }

    # Move the output mux's A1 from its tie cell to the last flop
    set mux [$block findInst "g_scan_mux\\\[$chain\\\].u_mux"]
    if {$mux eq "NULL"} {
        utl::error FLW 606 "Scan: output mux of chain $chain not found."
    }
    set a1 [$mux findITerm A1]
    set tie_net [$a1 getNet]
    $a1 disconnect
    $a1 connect $previous
    if {$tie_net ne "NULL"} {
        set readers 0
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr readers
            }
        }
        if {$readers == 0} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        }
    }
    puts "Scan: chain $chain from hl_data\[$chain\] to cl_data\[$chain\], $position flops"
}
close $chain_file
