# Hit clusterer, ORFS design configuration

# Design
export DESIGN_NAME     = hitclust_top
export DESIGN_NICKNAME = hitclust
export PLATFORM        = ihp-sg13g2

export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE       = constraints/hitclust_flow.sdc

# Kit SRAM views
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_2048x64_c2_bm_bist \
              RM_IHPSG13_1P_64x64_c2_bm_bist \
              RM_IHPSG13_1P_1024x32_c2_bm_bist \
              RM_IHPSG13_1P_1024x16_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist \
              RM_IHPSG13_2P_256x16_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Corners; the platform appends the pad views to each list once FOOTPRINT_TCL is set
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Cells. Pads come only from the RTL. Flops map to dfrbp so that scan replacement
# gives sdfrbp. The platform adds slgcp_1, which clock_gate instantiates and
# dont_use therefore leaves in place.
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_dfrbpq_*

export NUM_CORES = 8
export OR_SEED   = 1

# Synthesis
export SYNTH_HDL_FRONTEND     = slang
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 11764
export REMOVE_ABC_BUFFERS     = 1

# Keep the state encodings as written: FSM extraction did not finish on the core
export SYNTH_ARGS = -nofsm

# Floorplan
export PRE_FLOORPLAN_TCL   = flow/floorplan.tcl
export FOOTPRINT_TCL       = flow/pads.tcl
export POST_FLOORPLAN_TCL  = flow/scan.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export MACRO_PLACE_HALO    = 40 40
export TAPCELL_TCL         = flow/tapcell.tcl
export PDN_TCL             = flow/pdn.tcl
export POST_PDN_TCL        = flow/pad_straps.tcl
export MAKE_TRACKS         = flow/make_tracks.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5

# Placement
export PLACE_DENSITY         = 0.45
# Timing-driven global placement pulls the find path's high-fanout label and
# source registers towards their loads: on release 1.0.1's RTL it began route
# repair at -0.23 ns instead of -0.99 ns
export GPL_TIMING_DRIVEN     = 1
export DONT_BUFFER_PORTS     = 1

# Repair slew and capacitance with 20% in hand at every stage, since the wire
# estimate before routing reads long nets in crowded channels below extraction
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20
export POST_GLOBAL_PLACE_TCL = flow/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = flow/place_repair.tcl

# Clock tree, routing and finishing
include flow/config_cts.mk
include flow/config_route.mk
