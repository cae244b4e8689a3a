# Revision tie pairs broken

# Moves the tie-low of bit 5 20 um away from its tie-high and removes the
# tie-high of bit 9
read_db $::env(REVISION_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set low [$block findInst {u_core.u_spi.u_revision.g_bit\[5\].u_low}]
set high [$block findInst {u_core.u_spi.u_revision.g_bit\[9\].u_high}]
if {$low eq "NULL" || $high eq "NULL"} {
    puts "FAIL: the cells of bits 5 and 9 are not in $::env(REVISION_DB)"
    exit 1
}

# Fixed cells move only once they are placed again
lassign [$low getLocation] x y
$low setPlacementStatus PLACED
$low setLocation [expr {$x + round(20.0 * $dbu)}] $y
$low setPlacementStatus FIRM
puts [format "Moved the tie-low of bit 5 to (%.2f, %.2f) um" [expr {$x / $dbu + 20.0}] [expr {$y / $dbu}]]

set net [[$high findITerm L_HI] getNet]
$high setDoNotTouch 0
odb::dbInst_destroy $high
if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
}
puts "Removed the tie-high of bit 9"
write_db $::env(BAD_DB)
