# Metal-only fixes on a released layout

# A fix starts from the final database of a released build and writes the
# results of a variant of its own, from the routed change to the sealed GDS:
#   make metal-eco ECO_BASE_RESULTS=FOLDER ECO_CHANGE=SCRIPT ECO_NAME=VARIANT
ECO_RELEASE      ?= v1.1
ECO_BASE          = build/eco_base
ECO_BASE_RESULTS ?= $(ECO_BASE)/build/flow/results/ihp-sg13g2/hitclust/base
ECO_CHANGE       ?=
ECO_NAME         ?= eco
ECO_REROUTE      ?=
ECO_RESULTS       = $(FLOW_WORK)/results/ihp-sg13g2/hitclust/$(ECO_NAME)
ECO_STAMP         = $(FLOW_WORK)/stamps/$(ECO_NAME)/metal_eco
ECO_INPUTS        = flow/metal_eco.tcl flow/metal_eco_procs.tcl flow/eco_nets.tcl flow/route_incremental.tcl
ECO_MASKS_ALLOW  ?= Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
ECO_MASKS         = $(PYTHON_EXE) scripts/eco_masks.py --base $(ECO_BASE_RESULTS)/6_final_sealed.gds \
	--layers $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp --allow "$(ECO_MASKS_ALLOW)"
ECO_ORFS          = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_NAME) VERILOG_FILES="$(HITCLUST_RTL)"

.PHONY: metal-eco metal-eco-inputs eco-masks-bad eco-base eco-rehearsal eco-rehearsal-bad

metal-eco-inputs:
	@test -n "$(ECO_CHANGE)" || { echo "metal-eco: ECO_CHANGE must name the change script"; exit 1; }
	@test -f "$(ECO_CHANGE)" || { echo "metal-eco: no change script $(ECO_CHANGE)"; exit 1; }
	@test -f $(ECO_BASE_RESULTS)/6_final.odb || { echo "metal-eco: no $(ECO_BASE_RESULTS)/6_final.odb"; exit 1; }
	@test -f $(ECO_BASE_RESULTS)/6_final.sdc || { echo "metal-eco: no $(ECO_BASE_RESULTS)/6_final.sdc"; exit 1; }
	@test "$(ECO_NAME)" != base || { echo "metal-eco: ECO_NAME must not be the base variant"; exit 1; }

# The variant's sealed GDS is made below in a make for that variant, which
# must not see these rules as well
ifneq ($(ECO_NAME),$(FLOW_VARIANT))

metal-eco: $(ECO_RESULTS)/6_final_masks.tsv

# The start is hashed in the stamp and not named as a prerequisite, so that
# make never tries to rebuild a released database
$(ECO_STAMP): $(ECO_CHANGE) $(ECO_INPUTS) flow-always | metal-eco-inputs
	@mkdir -p $(@D)
	@{ echo "$(ECO_BASE_RESULTS) $(ECO_REROUTE)"; sha256sum $(ECO_BASE_RESULTS)/6_final.odb $(ECO_BASE_RESULTS)/6_final.sdc \
		$(filter-out flow-always,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "metal-eco: $(ECO_NAME) inputs changed"; fi

# Copy the start into the variant, then change, route and write 6_1_fill.odb
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_STAMP)
	@mkdir -p $(@D)
	rm -f $@ $(@D)/6_0_eco_rejected.odb
	cp $(ECO_BASE_RESULTS)/6_final.odb $(@D)/6_0_eco_start.odb
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(@D)/6_0_eco_start.sdc
	/usr/bin/time -f "metal-eco: change and route: %e s, %M kB" $(ECO_ORFS) run RUN_SCRIPT=flow/metal_eco.tcl \
		RUN_LOG_NAME_STEM=6_0_metal_eco ECO_CHANGE=$(abspath $(ECO_CHANGE)) ECO_REROUTE="$(ECO_REROUTE)"
	cp $(@D)/6_0_eco_start.sdc $(@D)/6_1_fill.sdc

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	cp $(@D)/6_1_fill.sdc $(@D)/6_final.sdc
	/usr/bin/time -f "metal-eco: final report: %e s, %M kB" $(ECO_ORFS) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	/usr/bin/time -f "metal-eco: GDS: %e s, %M kB" $(ECO_ORFS) do-gds

# Seal ring, critical-net keep-out and fill by gds.mk's own steps. Make is told
# that the database and GDS are up to date, so that it doesn't look for the
# variant's earlier stages, and the last run's keep-out lists go first.
$(ECO_RESULTS)/6_final_sealed.gds: $(ECO_RESULTS)/6_final.gds
	rm -rf $(FLOW_WORK)/gds/$(ECO_NAME) $@
	/usr/bin/time -f "metal-eco: sealed GDS: %e s, %M kB" $(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_NAME) \
		GDS_WORK=$(FLOW_WORK)/gds/$(ECO_NAME) -o $(ECO_RESULTS)/6_final.odb -o $(ECO_RESULTS)/6_final.gds gds-finish

# Compare the sealed GDS with the release's, cell by cell and layer by layer
$(ECO_RESULTS)/6_final_masks.tsv: $(ECO_RESULTS)/6_final_sealed.gds scripts/eco_masks.py | metal-eco-inputs
	@test -f $(ECO_BASE_RESULTS)/6_final_sealed.gds || { echo "metal-eco: no $(ECO_BASE_RESULTS)/6_final_sealed.gds"; exit 1; }
	$(ECO_MASKS) --fix $< --report $@.partial
	mv $@.partial $@

# Show the comparison failing on a sealed GDS with one cell moved by a site
eco-masks-bad: $(ECO_RESULTS)/6_final_sealed.gds
	@mkdir -p $(FLOW_WORK)/gds/$(ECO_NAME)
	$(PYTHON_EXE) tests/cases/eco_masks_bad.py $< $(FLOW_WORK)/gds/$(ECO_NAME)/masks_bad.gds
	@set -o pipefail; if $(ECO_MASKS) --fix $(FLOW_WORK)/gds/$(ECO_NAME)/masks_bad.gds \
		--report $(FLOW_WORK)/gds/$(ECO_NAME)/masks_bad.tsv | tee $(FLOW_WORK)/gds/$(ECO_NAME)/masks_bad.log; then \
		echo "eco-masks-bad: the comparison passed a moved cell"; exit 1; \
	elif grep -q '^FAIL: layer Activ changed' $(FLOW_WORK)/gds/$(ECO_NAME)/masks_bad.log; then \
		echo "eco-masks-bad: the comparison rejected the moved cell, as it must"; \
	else \
		echo "eco-masks-bad: the comparison failed for another reason"; exit 1; \
	fi

endif

# The released build, from a clone of its tag to the sealed GDS
eco-base:
	@if [ ! -d $(ECO_BASE) ]; then \
		echo "eco-base: cloning $(ECO_RELEASE) into $(ECO_BASE)"; \
		git -c advice.detachedHead=false clone --quiet --no-hardlinks --branch $(ECO_RELEASE) . $(ECO_BASE) || exit 1; \
	fi
	@test "$$(git -C $(ECO_BASE) rev-parse HEAD)" = "$$(git rev-parse $(ECO_RELEASE)^{commit})" || \
		{ echo "eco-base: $(ECO_BASE) is not at $(ECO_RELEASE); remove it to clone again"; exit 1; }
	/usr/bin/time -f "eco-base: flow to the sealed GDS: %e s" $(MAKE) --no-print-directory -C $(ECO_BASE) \
		FLOW_WORK=build/flow FLOW_VARIANT=base gds-finish

# Rehearsal of a metal-only fix: REVISION 0x0101 to 0x0102 on a clone of the
# release, judged by sign-off with signoff/hitclust_eco.toml
ECO_REHEARSAL        ?= build/eco_rehearsal
ECO_REHEARSAL_CHECKS ?= frozen,equiv,rtl,gatesim,structure,routing,antenna,drc,lvs,slack,electrical,parasitics

eco-rehearsal:
	ECO_RELEASE=$(ECO_RELEASE) ECO_BASE_RESULTS=$(ECO_BASE_RESULTS) ECO_CHECKS=$(ECO_REHEARSAL_CHECKS) \
		scripts/eco_rehearsal.sh $(ECO_REHEARSAL) good tests/cases/revision_minor_step_eco.tcl

# Show the stage and sign-off's frozen check rejecting a change that adds a cell
eco-rehearsal-bad:
	ECO_RELEASE=$(ECO_RELEASE) ECO_BASE_RESULTS=$(ECO_BASE_RESULTS) ECO_CHECKS=frozen \
		scripts/eco_rehearsal.sh $(ECO_REHEARSAL) bad tests/cases/eco_bad_add_cell.tcl
