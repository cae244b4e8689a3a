# Functional mode

set clk_period 11.764

# Link clock
create_clock -name clk -period $clk_period [get_ports hl_clk]

# Forwarded link clock, taken at the clock root beside the hl_clk pad
create_generated_clock -name cl_clk -source [get_ports hl_clk] -divide_by 1 [get_ports cl_clk]

# SPI clock
create_clock -name sclk -period 100.0 [get_ports spi_sclk]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the chip out of test, so that the SPI flops run on sclk and no scan path shifts
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/hitclust_board.sdc

# Hit link, launched by the upstream on hl_clk
set_input_delay -clock clk -max 7.6 [get_ports {hl_data[*] hl_valid}]
set_input_delay -clock clk -min 1.0 [get_ports {hl_data[*] hl_valid}]
set_output_delay -clock clk -max 7.6 [get_ports hl_busy]
set_output_delay -clock clk -min 0.0 [get_ports hl_busy]

# Give hl_busy two cycles for setup and keep its hold check at the launch edge.
# It is launched only at the edge that starts a two-cycle frame, and the upstream
# samples it at the frame's second edge (Hit clusterer interface, section "Hit
# link"). The testbench assertion a_busy_frame checks at the port that it changes
# only on that frame.
set_multicycle_path 2 -setup -to [get_ports hl_busy]
set_multicycle_path 1 -hold -to [get_ports hl_busy]

# Cluster link, against the forwarded clock at its pin
set_output_delay -clock cl_clk -max 5.3 [get_ports {cl_data[*] cl_valid}]
set_output_delay -clock cl_clk -min 0.0 [get_ports {cl_data[*] cl_valid}]
set_input_delay -clock cl_clk -max 5.3 [get_ports cl_ready]
set_input_delay -clock cl_clk -min 0.0 [get_ports cl_ready]

# Declare the cl_clk pin to the timer with a delay against clk. The pin carries
# the forwarded clock itself, which cannot be delayed against its own definition,
# and no data path ends there. The cluster link is timed by the delays above.
set_output_delay -clock clk -max 5.3 [get_ports cl_clk]
set_output_delay -clock clk -min 0.0 [get_ports cl_clk]

# SPI in mode 0, 40% of the sclk period on each side (Hit clusterer interface,
# section "SPI"). The master changes spi_cs_n and spi_mosi on the falling edge
# and the chip samples them on the rising edge, which leaves the chip 10 ns.
set_input_delay -clock sclk -clock_fall -max 40.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock sclk -clock_fall -min 0.0 [get_ports {spi_cs_n spi_mosi}]

# The chip launches spi_miso on the falling edge and the master samples it on
# the rising edge, so the delay counts from the rising edge of capture.
set_output_delay -clock sclk -max 40.0 [get_ports spi_miso]
set_output_delay -clock sclk -min 0.0 [get_ports spi_miso]

# Reset, interrupt and test pins
set_input_delay -clock clk -max 4.7 [get_ports {rst_n test_mode scan_en}]
set_input_delay -clock clk -min 0.0 [get_ports {rst_n test_mode scan_en}]
set_output_delay -clock clk -max 4.0 [get_ports irq]
set_output_delay -clock clk -min 0.0 [get_ports irq]

# Bound rst_n to one clk period and drop its hold check. It is asynchronous to
# both clocks, clears the reset synchronizers and the SPI shift register, and
# only its synchronized release reaches the other flops.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bound each crossing between sclk and clk to one clk period and drop its hold
# check. The SPI registers and the core meet only through synchronizers, or
# through registers that hold still while the other side samples them, so the
# bound keeps a synchronized bit and the data it qualifies within one clk cycle
# of each other. The two clocks are unrelated, so hold has no meaning here.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks sclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks sclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks sclk]
