# SPI frame reset removal at the spi_miso register

# In SPI mode 0 the master may change spi_cs_n at a falling edge of spi_sclk,
# the edge on which spi_miso's register shifts. The frame reset from spi_cs_n
# then releases that register within its removal window: 0.09 ns short at the
# slow corner and 0.14 ns at the fast corner on the release 1.0 layout. Two
# delay cells go in front of its reset pin. Its recovery check has the next
# falling edge, 60 ns after the latest spi_cs_n change.

set block [ord::get_db_block]
set pins {}
foreach inst [$block getInsts] {
    if {![string match u_core.u_spi.spi_miso* [$inst getName]]} continue
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    lappend pins [get_pins "[$inst getName]/RESET_B"]
}
if {[llength $pins] != 1} {
    error "SPI reset delay: [llength $pins] spi_miso registers found, 1 expected"
}
foreach stage {0 1} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pins \
        -buffer_name spi_reset_delay -net_name spi_reset_delayed
}
puts "SPI reset delay: spi_miso register reset behind two delay cells"
