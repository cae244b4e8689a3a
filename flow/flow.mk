# Physical design targets

FLOW_WORK    ?= build/flow
FLOW_VARIANT ?= base
FLOW_CONFIG  := flow/config.mk
FLOW_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/hitclust/$(FLOW_VARIANT)
FLOW_STAMPS   = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)

HITCLUST_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
HITCLUST_SDC  = $(sort $(wildcard constraints/*.sdc))

# The ORFS stage targets have no order among them, so they must run one at a
# time even when this make runs jobs side by side
ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) VERILOG_FILES="$(HITCLUST_RTL)"

# Inputs of each stage, by content
FLOW_SYNTH_INPUTS     = $(FLOW_CONFIG) $(HITCLUST_RTL) $(HITCLUST_SDC)
FLOW_FLOORPLAN_INPUTS = flow/floorplan.tcl flow/pads.tcl flow/scan.tcl flow/macros.tcl flow/tapcell.tcl \
	flow/pdn.tcl flow/pad_straps.tcl flow/make_tracks.tcl flow/revision_ties.tcl
FLOW_GLOBAL_INPUTS    = flow/global_place_post.tcl flow/port_registers.tcl flow/scan_stitch.tcl flow/place_check.tcl flow/sdc_check.tcl \
	flow/free_sites.tcl flow/revision_ties.tcl flow/spare_cells.tcl
FLOW_PLACE_INPUTS     = flow/place_repair.tcl
FLOW_CTS_INPUTS       = flow/config_cts.mk flow/cts_pre.tcl flow/cts_repair.tcl $(HITCLUST_SDC)
FLOW_ROUTE_INPUTS     = flow/config_route.mk flow/global_route_pre.tcl flow/cluster_link_delay.tcl \
	flow/shift_hold_delay.tcl flow/spi_reset_delay.tcl flow/corner_rc.tcl
FLOW_REPAIR_INPUTS    = flow/route_repair.tcl flow/strap_cuts.tcl flow/clock_sink_buffer.tcl flow/eco_nets.tcl \
	flow/route_incremental.tcl
FLOW_ECO_INPUTS       = flow/spi_hold_eco.tcl flow/route_incremental.tcl

# Rewrite a stamp only when the hash of its inputs changes, so that make reruns
# a stage when the content of an input changes, not its date
define flow_stamp
	@mkdir -p $(dir $@)
	@{ echo "$(HITCLUST_RTL)"; sha256sum $(filter-out flow-always,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Flow: $(notdir $@) inputs changed"; fi
endef

$(FLOW_STAMPS)/synth: $(FLOW_SYNTH_INPUTS) flow-always
	$(flow_stamp)

$(FLOW_STAMPS)/floorplan: $(FLOW_STAMPS)/synth $(FLOW_FLOORPLAN_INPUTS) flow-always
	$(flow_stamp)

$(FLOW_STAMPS)/global: $(FLOW_STAMPS)/floorplan $(FLOW_GLOBAL_INPUTS) flow-always
	$(flow_stamp)

$(FLOW_STAMPS)/place: $(FLOW_STAMPS)/global $(FLOW_PLACE_INPUTS) flow-always
	$(flow_stamp)

$(FLOW_STAMPS)/cts: $(FLOW_STAMPS)/place $(FLOW_CTS_INPUTS) flow-always
	$(flow_stamp)

$(FLOW_STAMPS)/route: $(FLOW_STAMPS)/cts $(FLOW_ROUTE_INPUTS) flow-always
	$(flow_stamp)

$(FLOW_STAMPS)/repair: $(FLOW_STAMPS)/route $(FLOW_REPAIR_INPUTS) flow-always
	$(flow_stamp)

$(FLOW_STAMPS)/eco: $(FLOW_STAMPS)/repair $(FLOW_ECO_INPUTS) flow-always
	$(flow_stamp)

.PHONY: flow-always
flow-always:

# Stages, each saving its database
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_STAMPS)/global $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts $(FLOW_RESULTS)/3_place.odb
	$(ORFS) do-4_1_cts do-4_cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/route $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell

# Repair on the extracted wires, then route the changed nets again; a second
# round times the nets that the first routed again on their own wires. A third
# round only resizes and swaps cells, so that no net is new and the repair
# times every net on its extracted wires. The second round of the seventh full
# pass ended 0.093 ns short, after its new buffers' nets routed longer than
# their estimate.
ROUTE_REPAIR = $(ORFS) run RUN_SCRIPT=flow/route_repair.tcl

$(FLOW_RESULTS)/5_4_route_repair.odb: $(FLOW_STAMPS)/repair $(FLOW_RESULTS)/5_3_fillcell.odb
	$(ROUTE_REPAIR) RUN_LOG_NAME_STEM=5_4_route_repair ROUTE_REPAIR_INPUT=5_3_fillcell.odb ROUTE_REPAIR_STEM=5_4_route_repair

$(FLOW_RESULTS)/5_5_route_repair.odb: $(FLOW_RESULTS)/5_4_route_repair.odb
	$(ROUTE_REPAIR) RUN_LOG_NAME_STEM=5_5_route_repair ROUTE_REPAIR_INPUT=5_4_route_repair.odb ROUTE_REPAIR_STEM=5_5_route_repair

$(FLOW_RESULTS)/5_6_route_repair.odb: $(FLOW_RESULTS)/5_5_route_repair.odb
	$(ROUTE_REPAIR) RUN_LOG_NAME_STEM=5_6_route_repair ROUTE_REPAIR_INPUT=5_5_route_repair.odb ROUTE_REPAIR_STEM=5_6_route_repair \
		ROUTE_REPAIR_SEQUENCE=sizeup,swap

# Delay cells behind the spi_mosi pad for shift mode hold, as an ECO on the
# routed design
$(FLOW_RESULTS)/5_7_spi_hold.odb: $(FLOW_STAMPS)/eco $(FLOW_RESULTS)/5_6_route_repair.odb
	$(ORFS) run RUN_SCRIPT=flow/spi_hold_eco.tcl RUN_LOG_NAME_STEM=5_7_spi_hold

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_7_spi_hold.odb
	cp $< $@
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_route.sdc

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(ORFS) do-gds

# Netlist of the placed and stitched design, for the scan shift simulation
$(FLOW_RESULTS)/3_place.v: $(FLOW_RESULTS)/3_place.odb
	echo "read_db $<; write_verilog $@" > $(FLOW_WORK)/write_place_v.tcl
	openroad -no_init -no_splash -exit $(FLOW_WORK)/write_place_v.tcl

.PHONY: synth floorplan global-place place cts global-route detail-route route final gds
synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
global-place: $(FLOW_RESULTS)/3_3_place_gp.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
global-route: $(FLOW_RESULTS)/5_1_grt.odb
detail-route: $(FLOW_RESULTS)/5_3_fillcell.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb
gds: $(FLOW_RESULTS)/6_final.gds

# Reports and checks on the placed design
.PHONY: check-floorplan check-floorplan-bad early timing count
check-floorplan: $(FLOW_RESULTS)/3_place.odb
	FLOORPLAN_DB=$< FLOW_CONFIG=$(FLOW_CONFIG) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Show the check failing on a floorplan and settings that break the plan
check-floorplan-bad: $(FLOW_RESULTS)/3_place.odb
	FLOORPLAN_DB=$< BAD_DB=$(FLOW_WORK)/floorplan_bad.odb openroad -no_init -no_splash -exit tests/cases/floorplan_bad.tcl
	@if FLOORPLAN_DB=$(FLOW_WORK)/floorplan_bad.odb FLOW_CONFIG=tests/cases/floorplan_bad.mk \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl; then \
		echo "check-floorplan-bad: the check passed a broken floorplan"; exit 1; \
	else \
		echo "check-floorplan-bad: the check rejected the broken floorplan, as it must"; \
	fi

early: $(FLOW_RESULTS)/3_place.odb
	signoff run signoff/hitclust.toml --early $< --out build/signoff/hitclust.early

timing: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=scripts/report_timing.tcl RUN_LOG_NAME_STEM=timing

count: $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) run-yosys RUN_YOSYS_ARGS="-c scripts/count_cells.tcl"
