# Metal-only fixes on a released layout

# A fix starts from the final database of a released build and writes the
# results of a variant of its own, from the routed change to the sealed GDS:
#   make metal-eco ECO_BASE_RESULTS=FOLDER ECO_CHANGE=SCRIPT ECO_NAME=VARIANT
ECO_RELEASE      ?= 1.1
ECO_BASE          = build/eco_base
ECO_BASE_RESULTS ?= $(ECO_BASE)/build/flow/results/ihp-sg13g2/hitclust/base
ECO_CHANGE       ?=
ECO_NAME         ?= eco
ECO_REROUTE      ?=
ECO_TOP_LAYER    ?= Metal3
ECO_RESULTS       = $(FLOW_WORK)/results/ihp-sg13g2/hitclust/$(ECO_NAME)
ECO_STAMP         = $(FLOW_WORK)/stamps/$(ECO_NAME)/metal_eco
ECO_INPUTS        = flow/metal_eco.tcl flow/metal_eco_procs.tcl flow/eco_nets.tcl flow/route_incremental.tcl
ECO_MASKS_ALLOW  ?= Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
ECO_MASKS         = $(PYTHON_EXE) scripts/eco_masks.py --base $(ECO_BASE_RESULTS)/6_final_sealed.gds \
	--layers $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp --allow "$(ECO_MASKS_ALLOW)"
ECO_ORFS          = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_NAME) VERILOG_FILES="$(HITCLUST_RTL)"

.PHONY: metal-eco metal-eco-inputs eco-masks-bad eco-base eco-rehearsal eco-rehearsal-bad

# Spare cells in use, with the distance to their farthest load and source
.PHONY: eco-spares
eco-spares:
	ECO_SPARES_DB=$(ECO_RESULTS)/6_final.odb ECO_SPARES_REPORT=$(ECO_RESULTS)/6_final_spares.tsv \
		openroad -no_init -no_splash -exit scripts/eco_spares.tcl

# Nets whose wire shapes differ from the release's, new and removed nets too
.PHONY: eco-wires
eco-wires:
	ECO_WIRES_RELEASE=$(ECO_BASE_RESULTS)/6_final.odb ECO_WIRES_FIX=$(ECO_RESULTS)/6_final.odb \
		ECO_WIRES_REPORT=$(ECO_RESULTS)/6_final_wires.tsv openroad -no_init -no_splash -exit scripts/eco_wires.tcl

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
	@{ echo "$(ECO_BASE_RESULTS) $(ECO_REROUTE) $(ECO_TOP_LAYER)"; sha256sum $(ECO_BASE_RESULTS)/6_final.odb $(ECO_BASE_RESULTS)/6_final.sdc \
		$(filter-out flow-always,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "metal-eco: $(ECO_NAME) inputs changed"; fi

# Copy the start into the variant, then change, route and write 6_1_fill.odb
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_STAMP)
	@mkdir -p $(@D)
	rm -f $@ $(@D)/6_0_eco_rejected.odb
	cp $(ECO_BASE_RESULTS)/6_final.odb $(@D)/6_0_eco_start.odb
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(@D)/6_0_eco_start.sdc
	/usr/bin/time -f "metal-eco: change and route: %e s, %M kB" $(ECO_ORFS) run RUN_SCRIPT=flow/metal_eco.tcl \
		RUN_LOG_NAME_STEM=6_0_metal_eco ECO_CHANGE=$(abspath $(ECO_CHANGE)) ECO_REROUTE="$(ECO_REROUTE)" \
		ECO_TOP_LAYER=$(ECO_TOP_LAYER)
	cp $(@D)/6_0_eco_start.sdc $(@D)/6_1_fill.sdc

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	cp $(@D)/6_1_fill.sdc $(@D)/6_final.sdc
	/usr/bin/time -f "metal-eco: final report: %e s, %M kB" $(ECO_ORFS) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	/usr/bin/time -f "metal-eco: GDS: %e s, %M kB" $(ECO_ORFS) do-gds

# The release's seal ring and fill, refilled by gds_finish.py's rules only in
# windows around the shapes that the fix changed, so that the fill masks of
# untouched layers stay the release's. The variant's critical-wire lists come
# from gds.mk's own rules. Make is told that the database and GDS are up to
# date, so that it doesn't look for the variant's earlier stages, and the last
# run's lists go first. The release's files are checked, not named as
# prerequisites, so that make never tries to rebuild them.
$(ECO_RESULTS)/6_final_sealed.gds: $(ECO_RESULTS)/6_final.gds scripts/eco_fill.py scripts/gds_finish.py
	@test -f $(ECO_BASE_RESULTS)/6_final_sealed.gds || { echo "metal-eco: no $(ECO_BASE_RESULTS)/6_final_sealed.gds"; exit 1; }
	@test -f $(ECO_BASE_RESULTS)/6_final.gds || { echo "metal-eco: no $(ECO_BASE_RESULTS)/6_final.gds"; exit 1; }
	rm -rf $(FLOW_WORK)/gds/$(ECO_NAME) $@
	$(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_NAME) GDS_WORK=$(FLOW_WORK)/gds/$(ECO_NAME) \
		-o $(ECO_RESULTS)/6_final.odb -o $(ECO_RESULTS)/6_final.gds \
		$(FLOW_WORK)/gds/$(ECO_NAME)/critical_wires.txt $(FLOW_WORK)/gds/$(ECO_NAME)/critical_wires_tight.txt
	/usr/bin/time -f "metal-eco: sealed GDS: %e s, %M kB" klayout -b -r scripts/eco_fill.py \
		-rd release_sealed=$(ECO_BASE_RESULTS)/6_final_sealed.gds -rd release_gds=$(ECO_BASE_RESULTS)/6_final.gds \
		-rd fix_gds=$< -rd out_gds=$@.partial -rd critical=$(FLOW_WORK)/gds/$(ECO_NAME)/critical_wires.txt \
		-rd critical_tight=$(FLOW_WORK)/gds/$(ECO_NAME)/critical_wires_tight.txt \
		> $(FLOW_WORK)/gds/$(ECO_NAME)/eco_fill.log 2>&1; status=$$?; \
		cat $(FLOW_WORK)/gds/$(ECO_NAME)/eco_fill.log; exit $$status
	mv $@.partial $@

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

# The release's commit, thread count and digest, by its name in flow/releases.tsv
ECO_BASE_ROW     = $(shell awk -F '\t' '$$1 == "$(ECO_RELEASE)"' flow/releases.tsv)
ECO_BASE_COMMIT  = $(word 2,$(ECO_BASE_ROW))
ECO_BASE_THREADS = $(word 3,$(ECO_BASE_ROW))
ECO_BASE_DIGEST  = $(word 4,$(ECO_BASE_ROW))
ECO_BASE_GDS     = $(ECO_BASE)/build/flow/results/ihp-sg13g2/hitclust/base/6_final_sealed.gds
ECO_BASE_CHECK  ?= build/eco_base_check
GDS_DIGEST       = $(PYTHON_EXE) scripts/gds_digest.py --layers $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp

.PHONY: eco-base-release eco-base-digest-bad

eco-base-release:
	@test -n "$(ECO_BASE_COMMIT)" -a -n "$(ECO_BASE_THREADS)" || \
		{ echo "eco-base: release $(ECO_RELEASE) is not in flow/releases.tsv"; exit 1; }
	@test -f "$(ECO_BASE_DIGEST)" || { echo "eco-base: release $(ECO_RELEASE) has no GDS digest"; exit 1; }

# The released build, from a clone of its commit to the sealed GDS, which must
# match the release's digest. The release's thread count is passed as both
# THREADS and the flow's NUM_CORES, because a count given on this make's
# command line would otherwise reach the rebuild and change its routing.
eco-base: eco-base-release
	@if [ ! -d $(ECO_BASE) ]; then \
		echo "eco-base: cloning release $(ECO_RELEASE), commit $(ECO_BASE_COMMIT), into $(ECO_BASE)"; \
		git clone --quiet --no-hardlinks --no-checkout . $(ECO_BASE) && \
		git -C $(ECO_BASE) -c advice.detachedHead=false checkout --quiet $(ECO_BASE_COMMIT) || exit 1; \
	fi
	@test "$$(git -C $(ECO_BASE) rev-parse HEAD)" = "$(ECO_BASE_COMMIT)" || \
		{ echo "eco-base: $(ECO_BASE) is not at release $(ECO_RELEASE); remove it to clone again"; exit 1; }
	/usr/bin/time -f "eco-base: flow to the sealed GDS at $(ECO_BASE_THREADS) threads: %e s" \
		$(MAKE) --no-print-directory -C $(ECO_BASE) FLOW_WORK=build/flow FLOW_VARIANT=base \
		THREADS=$(ECO_BASE_THREADS) NUM_CORES=$(ECO_BASE_THREADS) gds-finish
	$(GDS_DIGEST) $(ECO_BASE_GDS) --check $(ECO_BASE_DIGEST) --out $(ECO_BASE_GDS:.gds=_digest.tsv)

# Show the digest check failing on a copy of the sealed GDS with one Metal3
# fill shape removed and one Metal2 wire moved
eco-base-digest-bad: eco-base-release
	@mkdir -p $(ECO_BASE_CHECK)
	$(PYTHON_EXE) tests/cases/gds_digest_bad.py $(ECO_BASE_RESULTS)/6_final_sealed.gds $(ECO_BASE_CHECK)/digest_bad.gds
	@set -o pipefail; if $(GDS_DIGEST) $(ECO_BASE_CHECK)/digest_bad.gds --check $(ECO_BASE_DIGEST) \
		| tee $(ECO_BASE_CHECK)/digest_bad.log; then \
		echo "eco-base-digest-bad: the check passed a GDS with a fill shape removed and a wire moved"; exit 1; \
	elif [ "$$(grep -c '^FAIL: ' $(ECO_BASE_CHECK)/digest_bad.log)" = 2 ] && \
		grep -q '^FAIL: Metal3.filler (30/22) has ' $(ECO_BASE_CHECK)/digest_bad.log && \
		grep -q '^FAIL: Metal2 (10/0) has ' $(ECO_BASE_CHECK)/digest_bad.log; then \
		echo "eco-base-digest-bad: the check rejected the removed fill shape and the moved wire, as it must"; \
	else \
		echo "eco-base-digest-bad: the check failed, but not on exactly the two planted faults"; exit 1; \
	fi
	rm -f $(ECO_BASE_CHECK)/digest_bad.gds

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

# Release 1.2: CLUSTER_COUNT saturation and REVISION 0x0102 in metal on
# release 1.1's rebuilt base, with the fix's own synthesis for equivalence
REL12_NAME    = rel12
REL12_CHANGE  = flow/eco_release_1_2.tcl
REL12_CONFIG  = signoff/hitclust_eco_1_2.toml
REL12_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/hitclust/$(REL12_NAME)
REL12_OUT     = build/signoff/$(REL12_NAME)
REL12_OWN     = scan-shift scan-shift-bad reset-x reset-x-bad current-density current-density-bad pad-list pad-list-bad \
	signal-layers signal-layers-bad timing-fill timing-fill-bad spare-cells spare-cells-bad revision-pairs revision-pairs-bad
REL12_SPARES  = spare_28_aoi_0 spare_28_nand_0 spare_28_nand_1 spare_28_nor_0 spare_28_nor_1 spare_28_oai_0 \
	spare_29_aoi_0 spare_29_mux_0 spare_29_nand_0 spare_29_nand_1 spare_29_nor_0 spare_29_nor_1 spare_29_oai_0 \
	spare_40_aoi_0 spare_40_nor_0 spare_40_nor_1
REL12_MAKE    = $(MAKE) --no-print-directory FLOW_VARIANT=$(REL12_NAME) ECO_NAME=$(REL12_NAME) SPARE_USED="$(REL12_SPARES)" \
	FLOW_RESULTS=$(REL12_RESULTS) SCAN_CHAINS=$(ECO_BASE_RESULTS)/scan_chains.tsv \
	TIMING_FILL_DIR=build/timing_fill/$(REL12_NAME) TIMING_FILL_SIGNOFF=$(REL12_OUT) \
	GDS_WORK=$(FLOW_WORK)/gds/$(REL12_NAME) PHYS_WORK=build/phys/$(REL12_NAME) SIM_WORK=build/sim/$(REL12_NAME) \
	SPARE_WORK=build/phys/$(REL12_NAME) CURRENT_IR=$(REL12_OUT)/ir \
	-o $(REL12_RESULTS)/6_final.odb -o $(REL12_RESULTS)/6_final.gds -o $(REL12_RESULTS)/6_final_sealed.gds

.PHONY: release-1-2-fix release-1-2-signoff release-1-2-own release-1-2-views

release-1-2-fix:
	$(MAKE) --no-print-directory synth FLOW_VARIANT=$(REL12_NAME)
	$(MAKE) --no-print-directory metal-eco ECO_NAME=$(REL12_NAME) ECO_CHANGE=$(REL12_CHANGE)

# SIGNOFF_FLAGS=--record or --release as for the chip's own sign-off
release-1-2-signoff:
	$(SIGNOFF) run $(REL12_CONFIG) -D results=$(REL12_RESULTS) -j $(THREADS) --out $(REL12_OUT) $(SIGNOFF_FLAGS)

# The own checks that read the final layout, on the fix
release-1-2-own:
	$(REL12_MAKE) -k $(REL12_OWN)

# Hand-off views of the fix, checked against its recorded sign-off run
release-1-2-views:
	$(REL12_MAKE) VIEWS_SIGNOFF=$(REL12_OUT) views views-bad

# Release 1.2's fix in its area: the spare cells it uses and its nets
REL12_IMAGE_AREA  = 1150 2040 1560 2400
REL12_IMAGE_NETS  = cluster_count_* _000925_ _030657_ _049410_
REL12_IMAGE_CELLS = spare_28_nor_* spare_28_nand_* spare_28_aoi_0 spare_28_oai_0 spare_28_tie_high_0 \
	spare_29_nor_* spare_29_nand_* spare_29_aoi_0 spare_29_oai_0 spare_29_tie_high_0 spare_29_mux_0 \
	spare_40_nor_* spare_40_aoi_0

.PHONY: image-release-1-2
image-release-1-2: $(REL12_RESULTS)/6_final.odb
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen FLOW_DB=$< IMAGE=runs/release_1_2_fix.png IMAGE_WIRES=1 \
		IMAGE_ECO_AREA="$(REL12_IMAGE_AREA)" IMAGE_ECO_NETS="$(REL12_IMAGE_NETS)" IMAGE_ECO_CELLS="$(REL12_IMAGE_CELLS)" \
		openroad -no_init -no_splash -exit scripts/layout_image.tcl
