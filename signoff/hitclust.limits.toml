# Hit clusterer, chip level: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 31,000 cells
cells = 62000

[limits]
# 2% (24 mV) at 1.25 times the workload's power is 1.6% at that power
ir_drop_pct = 1.6

# The requirements set every target at the slow corner, the IR drop included
[power]
corner = "slow_1p08V_125C"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Clocks

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 11.764
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["cl_clk"]
modes = ["func", "bist"]
period_ns = 11.764
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["sclk"]
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.35]

# Hit link: the upstream leaves 35% of the period, clock and data through pads

[[timing.port]]
name = ["hl_data*", "hl_valid"]
modes = ["func", "bist"]
input_ns = [1.0, 7.6]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = ["hl_busy"]
modes = ["func", "bist"]
output_ns = [0.0, 7.6]
load_ff = 10000.0
against = "pin"

# Cluster link, against the forwarded clock

[[timing.port]]
name = ["cl_data*", "cl_valid", "cl_clk"]
modes = ["func", "bist"]
output_ns = [0.0, 5.3]
load_ff = 10000.0
against = "pin"

[[timing.port]]
name = ["cl_ready"]
modes = ["func", "bist"]
input_ns = [0.0, 5.3]
driver = "sg13g2_buf_4"
against = "pin"

# SPI at 40% of its period

[[timing.port]]
name = ["spi_*"]
modes = ["func", "bist"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10000.0
against = "pin"

# Tester during scan shift: 40% of the 50 ns period on each side

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [1.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10000.0
against = "pin"

# Interrupt, reset, test pins and clock inputs

[[timing.port]]
name = ["*"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10000.0
against = "pin"

# Throughput: one hit per two cycles in the sustained workload

[[goal]]
figure = "cycles_per_hit"
value = "bench_workload_cycles / bench_workload_hits"
max = 2.0

# Square die with the core at 53% utilization. The routed design holds
# 3.47 mm2 of cells and macros, so the core is about 2,558 um on a side, and
# 363 um of pad ring and seal ring on each side give a die of about 3,284 um.
# The band takes a change of up to 7% in cell area during closure.

[[goal]]
figure = "die_area_um2"
min = 10600000
max = 10950000
