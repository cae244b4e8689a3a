# Hand-off views of the final design, and their read-back

FLOW_RESULTS  ?= build/flow/results/ihp-sg13g2/hitclust/base
VIEWS_DIR     ?= build/views
VIEWS_TEST    ?= build/views_test
VIEWS_THREADS ?= 2
VIEWS_PYTHON  ?= $(or $(PYTHON_EXE),python3)
VIEWS_TOP      = hitclust_top

# Inputs: the final database and the sealed GDS of the flow, and the sign-off run that judged them
VIEWS_DB      ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS     ?= $(FLOW_RESULTS)/6_final_sealed.gds
VIEWS_SIGNOFF ?= build/signoff/hitclust
VIEWS_REPORT  ?= $(VIEWS_SIGNOFF)/report.json

# Parasitics at each corner (% is the corner). The default is the extraction that
# sign-off timed, with its own RC scaling at each corner. The flow's 6_final.spef is
# a single nominal extraction, which could stand in at every corner with
# VIEWS_SPEF=$(FLOW_RESULTS)/6_final.spef.
VIEWS_SPEF ?= $(VIEWS_SIGNOFF)/parasitics/%.spef

# Sign-off slack that the read-back must reproduce at each corner in the func mode:
# the figures of report.json, or the worst slack of setup.rpt when given
# VIEWS_REFERENCE=$(VIEWS_SIGNOFF)/timing/func/%/setup.rpt
VIEWS_REFERENCE ?= $(VIEWS_REPORT)
VIEWS_TOLERANCE ?= 0.01
VIEWS_CLOCK     ?= clk

VIEWS_CORNERS  = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES    = func bist shift
VIEWS_SUPPLIES = VDD VSS IOVDD IOVSS

# Kit views: standard cells from the platform as the flow and sign-off read them,
# pads from the kit as sign-off reads them, and the SRAMs from the kit as the flow reads them
VIEWS_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_IO_DIR   ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
VIEWS_SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
VIEWS_SRAMS    ?= RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist \
	RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

VIEWS_IO_slow_1p08V_125C   = slow_1p08V_3p0V_125C
VIEWS_IO_typ_1p20V_25C     = typ_1p2V_3p3V_25C
VIEWS_IO_fast_1p32V_m40C   = fast_1p32V_3p6V_m40C
VIEWS_SRAM_slow_1p08V_125C = slow_1p08V_125C
VIEWS_SRAM_typ_1p20V_25C   = typ_1p20V_25C
VIEWS_SRAM_fast_1p32V_m40C = fast_1p32V_m55C

views_liberty = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_$(1).lib $(VIEWS_IO_DIR)/lib/sg13g2_io_$(VIEWS_IO_$(1)).lib \
	$(foreach sram,$(VIEWS_SRAMS),$(VIEWS_SRAM_DIR)/lib/$(sram)_$(VIEWS_SRAM_$(1)).lib)
VIEWS_SLOW_LIBERTY = $(call views_liberty,slow_1p08V_125C)

VIEWS_TECH_LEF  ?= $(VIEWS_PLATFORM)/lef/sg13g2_tech.lef
VIEWS_CELL_LEFS ?= $(VIEWS_PLATFORM)/lef/sg13g2_stdcell.lef $(VIEWS_PLATFORM)/lef/sg13g2_io.lef \
	$(VIEWS_PLATFORM)/lef/bondpad_70x70.lef $(foreach sram,$(VIEWS_SRAMS),$(VIEWS_SRAM_DIR)/lef/$(sram).lef)

VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_STA      = sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit

VIEWS_LAYOUT  = $(addprefix $(VIEWS_DIR)/$(VIEWS_TOP),.v _pg.v .lef .def)
VIEWS_FILES   = $(VIEWS_DIR)/$(VIEWS_TOP).gds $(VIEWS_LAYOUT) $(VIEWS_DIR)/$(VIEWS_TOP)_pads.csv \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_TOP)_$(corner).lib $(VIEWS_DIR)/$(VIEWS_TOP)_$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(VIEWS_TOP)_$(mode).sdc)
VIEWS_READS   = views-read-gds views-read-layout views-read-liberty \
	$(addprefix views-read-timing-,$(VIEWS_CORNERS)) $(addprefix views-read-sdc-,bist shift)

# Run a tool with its output in a log, and drop the outputs of a failed run
define views_run
	@mkdir -p $(VIEWS_DIR)/log
	@echo "views: $(2), log in $(VIEWS_DIR)/log/$(1).log"
	@$(3) > $(VIEWS_DIR)/log/$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/log/$(1).log; rm -f $(4); exit 1; }
endef

# The read-back targets views-read-timing-CORNER and views-read-sdc-MODE come from
# pattern rules, which make does not search for phony targets
.PHONY: views views-build views-bad views-inputs views-read-gds views-read-layout views-read-liberty

views: views-build
	$(MAKE) --no-print-directory -k $(VIEWS_READS)
	@echo "views: every view in $(VIEWS_DIR) read back"

views-build: $(VIEWS_FILES)

# The database and GDS must be the ones that sign-off judged. The views depend on
# this stamp of their content rather than on the files, whose own rules would
# start the flow again. The tool check runs ahead of the stamp, so of every view.
VIEWS_STAMP = $(VIEWS_DIR)/inputs.sha256

.PHONY: views-always
views-always:

views-inputs: $(VIEWS_STAMP)

$(VIEWS_STAMP): views-always | tools-views
	@mkdir -p $(VIEWS_DIR)
	$(VIEWS_PYTHON) scripts/views_inputs.py --report $(VIEWS_REPORT) --db $(VIEWS_DB) --gds $(VIEWS_GDS) --stamp $@

# GDS, as sign-off judged it
$(VIEWS_DIR)/$(VIEWS_TOP).gds: $(VIEWS_STAMP)
	cp $(VIEWS_GDS) $@.partial && mv $@.partial $@

# Netlists, abstract and DEF
$(VIEWS_LAYOUT) &: $(VIEWS_STAMP) scripts/views_write.tcl
	@mkdir -p $(VIEWS_DIR)
	$(call views_run,write,netlists LEF and DEF,VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_OPENROAD) scripts/views_write.tcl,$(VIEWS_LAYOUT))

# Pad list, checked against the pad plan as it is written
$(VIEWS_DIR)/$(VIEWS_TOP)_pads.csv: $(VIEWS_STAMP) scripts/pad_list.tcl flow/pads.tcl doc/floorplan.rst
	$(call views_run,pads,pad list,PAD_DB=$(VIEWS_DB) PAD_LIST=$@ $(VIEWS_OPENROAD) scripts/pad_list.tcl,$@)

# Parasitics
$(VIEWS_DIR)/$(VIEWS_TOP)_%.spef: $(VIEWS_SPEF)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@.partial && mv $@.partial $@

# Timing models, one session a corner
$(VIEWS_DIR)/$(VIEWS_TOP)_%.lib: $(VIEWS_STAMP) $(VIEWS_DIR)/$(VIEWS_TOP)_%.spef constraints/hitclust_func.sdc \
		constraints/hitclust_board.sdc scripts/views_model.tcl
	$(call views_run,model_$*,timing model at $*,VIEWS_CORNER=$* VIEWS_LIBERTY="$(call views_liberty,$*)" \
		VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_DIR)/$(VIEWS_TOP)_$*.spef VIEWS_SDC=constraints/hitclust_func.sdc \
		VIEWS_MODEL=$@ $(VIEWS_OPENROAD) scripts/views_model.tcl,$@)

# Constraints of each mode, flattened
$(VIEWS_DIR)/$(VIEWS_TOP)_%.sdc: $(VIEWS_STAMP) constraints/hitclust_%.sdc constraints/hitclust_func.sdc \
		constraints/hitclust_board.sdc scripts/views_sdc.tcl
	$(call views_run,sdc_$*,constraints of the $* mode,VIEWS_LIBERTY="$(VIEWS_SLOW_LIBERTY)" \
		VIEWS_DB=$(VIEWS_DB) VIEWS_MODE_SDC=constraints/hitclust_$*.sdc VIEWS_OUT=$@ \
		$(VIEWS_OPENROAD) scripts/views_sdc.tcl,$@)

# Read-back
views-read-gds: $(VIEWS_DIR)/$(VIEWS_TOP).gds $(VIEWS_DIR)/$(VIEWS_TOP).def
	$(VIEWS_PYTHON) scripts/views_read_gds.py --gds $< --source $(VIEWS_GDS) --def $(VIEWS_DIR)/$(VIEWS_TOP).def

views-read-layout: $(VIEWS_DIR)/$(VIEWS_TOP).lef $(VIEWS_DIR)/$(VIEWS_TOP).def
	VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_CELL_LEFS="$(VIEWS_CELL_LEFS)" VIEWS_LEF=$< \
		VIEWS_DEF=$(VIEWS_DIR)/$(VIEWS_TOP).def $(VIEWS_OPENROAD) scripts/views_read_layout.tcl \
		| grep -v '^\[INFO ODB-0\(094\|227\)\]'; exit $${PIPESTATUS[0]}

VIEWS_MODELS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_TOP)_$(corner).lib)
views-read-liberty: $(VIEWS_MODELS) $(VIEWS_DIR)/$(VIEWS_TOP).v
	VIEWS_NETLIST=$(VIEWS_DIR)/$(VIEWS_TOP).v VIEWS_LIBERTY="$(VIEWS_SLOW_LIBERTY)" \
		VIEWS_MODELS="$(VIEWS_MODELS)" VIEWS_SUPPLIES="$(VIEWS_SUPPLIES)" $(VIEWS_STA) scripts/views_read_liberty.tcl
	$(VIEWS_PYTHON) scripts/views_corners.py $(VIEWS_MODELS)

# The netlist timed with its parasitics and the func constraints at each corner
views-read-timing-%: $(VIEWS_DIR)/$(VIEWS_TOP).v $(VIEWS_DIR)/$(VIEWS_TOP)_%.spef $(VIEWS_DIR)/$(VIEWS_TOP)_func.sdc
	VIEWS_NETLIST=$< VIEWS_LIBERTY="$(call views_liberty,$*)" VIEWS_SDC=$(VIEWS_DIR)/$(VIEWS_TOP)_func.sdc \
		VIEWS_MODE=func VIEWS_CORNER=$* VIEWS_SPEF=$(VIEWS_DIR)/$(VIEWS_TOP)_$*.spef \
		VIEWS_REFERENCE=$(subst %,$*,$(VIEWS_REFERENCE)) VIEWS_TOLERANCE=$(VIEWS_TOLERANCE) VIEWS_CLOCK=$(VIEWS_CLOCK) \
		$(VIEWS_STA) scripts/views_read_timing.tcl

# The other modes' constraints on the netlist, without parasitics
views-read-sdc-%: $(VIEWS_DIR)/$(VIEWS_TOP).v $(VIEWS_DIR)/$(VIEWS_TOP)_%.sdc
	VIEWS_NETLIST=$< VIEWS_LIBERTY="$(VIEWS_SLOW_LIBERTY)" VIEWS_SDC=$(VIEWS_DIR)/$(VIEWS_TOP)_$*.sdc \
		VIEWS_MODE=$* VIEWS_CORNER=slow_1p08V_125C $(VIEWS_STA) scripts/views_read_timing.tcl

# Broken copies of the views, each of which its read-back must reject
VIEWS_BAD = $(VIEWS_TEST)/bad
VIEWS_BAD_CASES = $(addprefix views-bad-,inputs gds lef def liberty corners sdc spef)

# Run a check on a broken view. Only a rejection for the planted fault counts
# (exit 1 and the expected message), not a run that could not start.
define views_reject
	@mkdir -p $(VIEWS_BAD)/log
	@{ $(2); echo $$? > $(VIEWS_BAD)/log/$(1).status; } > $(VIEWS_BAD)/log/$(1).log 2>&1; \
	status=$$(cat $(VIEWS_BAD)/log/$(1).status); grep -m 3 '^FAIL' $(VIEWS_BAD)/log/$(1).log; \
	if [ $$status -eq 1 ] && grep -q "$(3)" $(VIEWS_BAD)/log/$(1).log; then \
		echo "$(1): the check rejected the broken view, as it must"; \
	else \
		echo "$(1): the check did not reject the planted fault (exit $$status), see $(VIEWS_BAD)/log/$(1).log"; exit 1; \
	fi
endef

.PHONY: views-bad views-bad-make $(VIEWS_BAD_CASES)

views-bad: views-build
	$(MAKE) --no-print-directory -k $(VIEWS_BAD_CASES)
	@echo "views-bad: every check rejected its broken view"

views-bad-make: views-build
	$(VIEWS_PYTHON) tests/cases/views_bad.py --views $(VIEWS_DIR) --out $(VIEWS_BAD) --report $(VIEWS_REPORT)

# A sign-off report of another layout
views-bad-inputs: views-bad-make
	$(call views_reject,$@,$(VIEWS_PYTHON) scripts/views_inputs.py --report $(VIEWS_BAD)/report_other_layout.json \
		--db $(VIEWS_DB) --gds $(VIEWS_GDS),is not the .* that sign-off judged)

# A GDS cut off after 1 MB
views-bad-gds: views-bad-make
	$(call views_reject,$@,$(VIEWS_PYTHON) scripts/views_read_gds.py --gds $(VIEWS_BAD)/$(VIEWS_TOP)_truncated.gds \
		--source $(VIEWS_GDS) --def $(VIEWS_DIR)/$(VIEWS_TOP).def,truncated.gds does not read)

# An abstract cut off after a third of its lines
views-bad-lef: views-bad-make
	$(call views_reject,$@,VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_CELL_LEFS="$(VIEWS_CELL_LEFS)" \
		VIEWS_LEF=$(VIEWS_BAD)/$(VIEWS_TOP)_truncated.lef VIEWS_DEF=$(VIEWS_DIR)/$(VIEWS_TOP).def \
		$(VIEWS_OPENROAD) scripts/views_read_layout.tcl,truncated.lef does not read)

# A DEF without the hl_clk pin
views-bad-def: views-bad-make
	$(call views_reject,$@,VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_CELL_LEFS="$(VIEWS_CELL_LEFS)" \
		VIEWS_LEF=$(VIEWS_DIR)/$(VIEWS_TOP).lef VIEWS_DEF=$(VIEWS_BAD)/$(VIEWS_TOP)_no_hl_clk.def \
		$(VIEWS_OPENROAD) scripts/views_read_layout.tcl,pin hl_clk has no shape in the DEF)

# A slow model without its cell
views-bad-liberty: views-bad-make
	$(call views_reject,$@,VIEWS_NETLIST=$(VIEWS_DIR)/$(VIEWS_TOP).v VIEWS_LIBERTY="$(VIEWS_SLOW_LIBERTY)" \
		VIEWS_MODELS="$(VIEWS_BAD)/$(VIEWS_TOP)_slow_1p08V_125C_no_cell.lib $(wordlist 2,3,$(VIEWS_MODELS))" \
		VIEWS_SUPPLIES="$(VIEWS_SUPPLIES)" $(VIEWS_STA) scripts/views_read_liberty.tcl,no_cell.lib holds no cell)

# A fast model with the slow corner's delays
views-bad-corners: views-bad-make
	$(call views_reject,$@,$(VIEWS_PYTHON) scripts/views_corners.py $(wordlist 1,2,$(VIEWS_MODELS)) \
		$(VIEWS_BAD)/$(VIEWS_TOP)_fast_1p32V_m40C_slow_delays.lib,does not fall from slow to fast)

# The func constraints without their clocks
views-bad-sdc: views-bad-make
	$(call views_reject,$@,VIEWS_NETLIST=$(VIEWS_DIR)/$(VIEWS_TOP).v VIEWS_LIBERTY="$(VIEWS_SLOW_LIBERTY)" \
		VIEWS_SDC=$(VIEWS_BAD)/$(VIEWS_TOP)_func_no_clock.sdc VIEWS_MODE=func VIEWS_CORNER=slow_1p08V_125C \
		$(VIEWS_STA) scripts/views_read_timing.tcl,no_clock.sdc defines no clock)

# Slow parasitics with half their capacitance
views-bad-spef: views-bad-make
	$(call views_reject,$@,VIEWS_NETLIST=$(VIEWS_DIR)/$(VIEWS_TOP).v VIEWS_LIBERTY="$(VIEWS_SLOW_LIBERTY)" \
		VIEWS_SDC=$(VIEWS_DIR)/$(VIEWS_TOP)_func.sdc VIEWS_MODE=func VIEWS_CORNER=slow_1p08V_125C \
		VIEWS_SPEF=$(VIEWS_BAD)/$(VIEWS_TOP)_slow_1p08V_125C_half_cap.spef \
		VIEWS_REFERENCE=$(subst %,slow_1p08V_125C,$(VIEWS_REFERENCE)) VIEWS_TOLERANCE=$(VIEWS_TOLERANCE) \
		VIEWS_CLOCK=$(VIEWS_CLOCK) $(VIEWS_STA) scripts/views_read_timing.tcl,worst setup slack .* from sign-off)
