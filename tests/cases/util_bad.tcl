# Design with extra standard cells

# Adds 250,000 um2 of unconnected flops, about 4% of the core, so that
# scripts/utilization.tcl must find the utilization above its band.
read_db $::env(UTIL_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dfrbp_1]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]

# Add flops until the area is reached
set added 0
for {set count 0} {$added < 250000.0} {incr count} {
    odb::dbInst_create $block $master util_bad_$count
    set added [expr {$added + $area}]
}
puts [format "Added %d flops, %.0f um2" $count $added]
write_db $::env(BAD_DB)
