# Hit clusterer build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/hitclust.toml
THREADS ?= 8

.PHONY: all cases cases-check model-test bench mutants coverage ci ci-bench ci-flow image image-routed image-spares signoff

all: ci

# Reference model and cases
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

# Testbench on the RTL
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j 4 --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(THREADS) --out build/signoff/coverage

# Physical flow: synth, floorplan, place, check-floorplan, early
include flow/flow.mk

# Continuous integration: the bench with mutants, the flow and the bench with
# assertions run side by side
ci: model-test cases-check
	$(MAKE) -j 3 ci-bench ci-flow ci-assert

ci-bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci-bench

ci-flow: check-floorplan check-floorplan-bad early

# Layout picture of the placed design
image: $(FLOW_RESULTS)/3_place.odb
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen FLOW_DB=$< IMAGE=runs/placed.png openroad -no_init -no_splash -exit scripts/layout_image.tcl

# Layout picture of the routed design
image-routed: $(FLOW_RESULTS)/6_final.odb
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen FLOW_DB=$< IMAGE=runs/routed.png IMAGE_WIRES=1 \
		openroad -no_init -no_splash -exit scripts/layout_image.tcl

# Spare cell groups, highlighted over the routed design's cells
image-spares: $(FLOW_RESULTS)/6_final.odb
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen FLOW_DB=$< IMAGE=runs/spares.png IMAGE_SPARES=1 \
		openroad -no_init -no_splash -exit scripts/layout_image.tcl

# Own checks: scan shift and reset with unknowns on the netlist, then
# utilization, current density and the pad list on the layout
include flow/checks.mk
include flow/physical.mk

# Spare cells and revision tie pairs on the layout
include flow/spares.mk

# Testbench with the RTL assertions
include flow/assertions.mk

# Sign-off GDS with the kit's seal ring and fill
include flow/gds.mk

# Hand-off views and their read-back
include flow/views.mk

# Timing with the sealed GDS's metal fill
include flow/timing_fill.mk

# Metal-only fixes on a released layout, and their rehearsal
include flow/metal_eco.mk

# Tools, Python modules and kit files, checked before the long runs
include flow/tools.mk

# Full sign-off: the flow to the sealed GDS, the sign-off run, then the own
# checks, each of which also shows that it fails on its bad input.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_OUT = build/signoff/hitclust
OWN_CHECKS  = check-floorplan check-floorplan-bad scan-shift scan-shift-bad reset-x reset-x-bad \
	utilization utilization-bad current-density current-density-bad pad-list pad-list-bad \
	signal-layers signal-layers-bad tools-bad bench-assert bench-assert-bad timing-fill timing-fill-bad \
	spare-cells spare-cells-bad spare-stages spare-stages-bad revision-pairs revision-pairs-bad

.PHONY: signoff-run signoff-rtl signoff-own
signoff: tools-signoff
	$(MAKE) signoff-run; run=$$?; $(MAKE) signoff-rtl; rtl=$$?; $(MAKE) -k signoff-own; own=$$?; \
	exit $$((run || rtl || own))

signoff-run: $(FLOW_RESULTS)/6_final_sealed.gds
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# The RTL comparison on its own, which proves in minutes what the whole run
# leaves unpaired (see signoff/pending)
signoff-rtl: $(FLOW_RESULTS)/6_final.odb
	$(SIGNOFF) run signoff/hitclust_rtl.toml --only lock,rtl -j 1 --out build/signoff/rtl

signoff-own: $(OWN_CHECKS)
