include = ["signoff/hitclust.limits.toml", "signoff/hitclust.coverage.toml"]
design = "design.json"

# The decks read a 3.2 mm die with fill on nine layers; their density rules
# alone ran over 40 minutes on the first full pass
patience = 3

# Over 10,000 cells the kit's extra rules are left out, as at a release. Two of
# their decks (front-end remainder and latch-up) had not ended after 2 h 20 min
# on the second full pass; the four others were clean.
[decks]
extra_rules = false

# A stage database other than the final one can be judged while working:
# signoff run signoff/hitclust.toml --only crossings -D stage=3_place
# signoff run signoff/hitclust.toml -D results=OTHER/FOLDER reads a kept copy
[vars]
stage = "6_final"
results = "build/flow/results/ihp-sg13g2/hitclust/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/6_final_sealed.gds"

# Scan muxes in the flops and the chain ends at the cl_data[7:0] muxes are
# stitched after global placement, and act only in test mode
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the scan chains are stitched after global placement and change nothing outside test mode"

# Output pads drive the 10 pF board load that the specification sets, above
# the 2.63 pF max_capacitance of their Liberty view, whose tables reach 30 pF
[[timing.macro_pin]]
name = ["u_pad_hl_busy/pad", "u_pad_cl_clk/pad", "u_pad_cl_valid/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "g_cl_data[*].u_pad/pad"]
reason = "a 10 pF board load, inside the pad's timing tables but above its Liberty max_capacitance"

[[mode]]
name = "func"
sdc = ["constraints/hitclust_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/hitclust_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hitclust_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = "tests/cases/sram_fault_model.sv"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = "tests/cases/sram_fault_model.sv"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
model = "tests/cases/sram_fault_model.sv"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = "tests/cases/sram_fault_model.sv"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
model = "tests/cases/sram_fault_model.sv"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"
model = "tests/cases/sram_fault_model.sv"

# Pad cells come with the kit's I/O library at each corner
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Clock-domain crossings and the asynchronous reset, in the functional modes.
# In shift mode every flop runs on hl_clk and rst_n drives the reset pins directly.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_chip_reset.*", "u_core.u_core_reset.*"]
modes = ["func", "bist"]
reason = "rst_n is released into the clk domain through the two reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func", "bist"]
reason = "the SPI flops are reset directly, since sclk runs only during a transfer and rst_n must not be released during one (Hit clusterer specification, Reset and initialization)"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.read_toggle", "u_core.u_spi.write_toggle"]
modes = ["func", "bist"]
reason = "each SPI request flips a toggle, which u_request_sync brings into the clk domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.held_address", "u_core.u_spi.held_write_data"]
modes = ["func", "bist"]
reason = "the request's address and data are held from the toggle's flip until the next frame, and are used only in the cycle that the synchronized toggle flags"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi.read_hold"]
to = ["u_core.u_spi.shift"]
modes = ["func", "bist"]
reason = "read_hold is loaded about five clk cycles after the address byte ends and the sclk side takes it eight sclk periods (800 ns) after that edge, at the start of the data phase"

# CLUSTER_COUNT wraps instead of saturating
[[fault]]
patch = "tests/cases/cluster_count_wraps.patch"
fails = "bench:run/test=spi"
