# Own physical checks

FLOW_RESULTS ?= build/flow/results/ihp-sg13g2/hitclust/base
PHYS_WORK    ?= build/phys
PHYS_DB      ?= $(FLOW_RESULTS)/6_final.odb
PHYS_THREADS ?= 1
PHYS_OPENROAD = openroad -no_init -no_splash -threads $(PHYS_THREADS) -exit

# The maps need matplotlib, which comes from the Debian package python3-matplotlib,
# so the system interpreter is used rather than the first python3 on the path
PHYS_PYTHON  ?= /usr/bin/python3

.PHONY: utilization utilization-bad current-density current-density-bad pad-list pad-list-bad

# Utilization, with the band that the Floorplan document gives in its Die and core section
UTIL_DB   ?= $(PHYS_DB)
UTIL_LOW  ?= 52.5
UTIL_HIGH ?= 53.5

utilization:
	UTIL_DB=$(UTIL_DB) UTIL_LOW=$(UTIL_LOW) UTIL_HIGH=$(UTIL_HIGH) UTIL_STAGES=$(FLOW_RESULTS) \
		$(PHYS_OPENROAD) scripts/utilization.tcl

# Show the check failing on a design with 250,000 um2 of extra cells
utilization-bad:
	@mkdir -p $(PHYS_WORK)
	UTIL_DB=$(UTIL_DB) BAD_DB=$(PHYS_WORK)/util_bad.odb $(PHYS_OPENROAD) tests/cases/util_bad.tcl
	@set -o pipefail; if UTIL_DB=$(PHYS_WORK)/util_bad.odb UTIL_LOW=$(UTIL_LOW) UTIL_HIGH=$(UTIL_HIGH) \
		$(PHYS_OPENROAD) scripts/utilization.tcl | tee $(PHYS_WORK)/util_bad.log; then \
		echo "utilization-bad: the check passed a design above its band"; exit 1; \
	elif grep -q "^FAIL: utilization .* lies outside" $(PHYS_WORK)/util_bad.log; then \
		echo "utilization-bad: the check rejected the design above its band, as it must"; \
	else \
		echo "utilization-bad: the check failed for another reason"; exit 1; \
	fi

# Current density of the supply grid at the workload's power; 56% of the LEF limit is the
# specification's 70% at 1.25 times that power (Specification, Power grid)
CURRENT_IR     ?= build/signoff/hitclust/ir
CURRENT_LEF    ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
CURRENT_SHARE  ?= 0.56
CURRENT_SUPPLY ?= 1.08
CURRENT_MAPS   ?= $(PHYS_WORK)/maps

current-density:
	$(PHYS_PYTHON) scripts/current_density.py --ir $(CURRENT_IR) --db $(PHYS_DB) --lef $(CURRENT_LEF) \
		--share $(CURRENT_SHARE) --supply $(CURRENT_SUPPLY) --maps $(CURRENT_MAPS) --work $(PHYS_WORK)/current

# Show the check failing on a small grid with one Metal1 segment at 68% of its limit
current-density-bad:
	@mkdir -p $(PHYS_WORK)
	@set -o pipefail; if $(PHYS_PYTHON) scripts/current_density.py --ir tests/cases/current_bad \
		--geometry tests/cases/current_bad/geometry.tsv --lef $(CURRENT_LEF) --share $(CURRENT_SHARE) \
		--supply $(CURRENT_SUPPLY) --maps $(PHYS_WORK)/current_bad/maps --work $(PHYS_WORK)/current_bad \
		| tee $(PHYS_WORK)/current_bad.log; then \
		echo "current-density-bad: the check passed a segment over its limit"; exit 1; \
	elif grep -q "^FAIL: VDD segment on Metal1 at (120.00, 60.00)" $(PHYS_WORK)/current_bad.log; then \
		echo "current-density-bad: the check rejected the segment over its limit, as it must"; \
	else \
		echo "current-density-bad: the check failed for another reason"; exit 1; \
	fi

# Pad list of the final database, checked against the pad plan
PAD_DB   ?= $(PHYS_DB)
PAD_LIST ?= $(PHYS_WORK)/pad_list.csv

pad-list:
	@mkdir -p $(dir $(PAD_LIST))
	PAD_DB=$(PAD_DB) PAD_LIST=$(PAD_LIST) $(PHYS_OPENROAD) scripts/pad_list.tcl

# Show the check failing on a copy with the spi_mosi and spi_miso pads swapped
pad-list-bad:
	@mkdir -p $(PHYS_WORK)
	PAD_DB=$(PAD_DB) BAD_DB=$(PHYS_WORK)/pad_bad.odb $(PHYS_OPENROAD) tests/cases/pad_bad.tcl
	@set -o pipefail; if PAD_DB=$(PHYS_WORK)/pad_bad.odb PAD_LIST=$(PHYS_WORK)/pad_list_bad.csv \
		$(PHYS_OPENROAD) scripts/pad_list.tcl | tee $(PHYS_WORK)/pad_bad.log; then \
		echo "pad-list-bad: the check passed a pad ring with two pads swapped"; exit 1; \
	elif grep -q "^FAIL: north pad 8 is spi_miso, planned spi_mosi" $(PHYS_WORK)/pad_bad.log; then \
		echo "pad-list-bad: the check rejected the swapped pads, as it must"; \
	else \
		echo "pad-list-bad: the check failed for another reason"; exit 1; \
	fi

# Signal wires on Metal1 to Metal5, ports and pad pins aside
LAYERS_DB ?= $(PHYS_DB)

.PHONY: signal-layers signal-layers-bad
signal-layers:
	LAYERS_DB=$(LAYERS_DB) $(PHYS_OPENROAD) scripts/check_signal_layers.tcl

# Show the check failing on a copy with a TopMetal1 strip on a signal net
signal-layers-bad:
	@mkdir -p $(PHYS_WORK)
	LAYERS_DB=$(LAYERS_DB) BAD_DB=$(PHYS_WORK)/signal_layer_bad.odb $(PHYS_OPENROAD) tests/cases/signal_layer_bad.tcl
	@if LAYERS_DB=$(PHYS_WORK)/signal_layer_bad.odb $(PHYS_OPENROAD) scripts/check_signal_layers.tcl \
		> $(PHYS_WORK)/signal_layer_bad.log; then \
		echo "signal-layers-bad: the check passed a signal wire on TopMetal1"; exit 1; \
	elif grep -q "^FAIL: signal net .* has a shape on TopMetal1" $(PHYS_WORK)/signal_layer_bad.log; then \
		echo "signal-layers-bad: the check rejected the TopMetal1 wire, as it must"; \
	else \
		echo "signal-layers-bad: the check failed for another reason"; cat $(PHYS_WORK)/signal_layer_bad.log; exit 1; \
	fi

# Pad table of the hand-off documents, written from the database once it passes the pad check
PAD_DOC ?= doc/pad_list.rst
PAD_RUN ?=

.PHONY: pad-list-doc
pad-list-doc:
	@test -n "$(PAD_RUN)" || { echo "pad-list-doc: name the run, for example PAD_RUN='third full pass, commit a6ee3d5'"; exit 1; }
	@mkdir -p $(dir $(PAD_LIST))
	PAD_DB=$(PAD_DB) PAD_LIST=$(PAD_LIST) PAD_TABLE=$(PAD_DOC) PAD_RUN="$(PAD_RUN)" $(PHYS_OPENROAD) scripts/pad_list.tcl

# Supply grid report from the sign-off run's IR results and the current density check, with the
# limits of the Specification, Power grid: 2% static drop and 70% of the LEF limit at 1.25 times
# the workload's power. The check runs again here so that its maps and log match the report.
GRID_SIGNOFF ?= build/signoff/hitclust
GRID_IR      ?= $(GRID_SIGNOFF)/ir
GRID_DB      ?= $(GRID_SIGNOFF)/layout/final.odb
GRID_RUN     ?=
GRID_OUT     ?= runs/grid.rst
GRID_MAPS    ?= $(dir $(GRID_OUT))maps
GRID_LOG     ?= $(PHYS_WORK)/grid_current_density.log

# The report and maps are written straight into runs/, where they are committed. The database
# defaults to the one that the sign-off run solved, so that the wires match the IR results.
.PHONY: grid-report grid-report-bad
grid-report:
	@test -n "$(GRID_RUN)" || { echo "grid-report: name the run, for example GRID_RUN='third full pass, commit a6ee3d5'"; exit 1; }
	@echo "grid-report: sign-off run $(GRID_SIGNOFF), database $(GRID_DB)"
	@for file in $(foreach net,VDD VSS,$(GRID_IR)/$(net).log $(GRID_IR)/$(net).voltage.csv $(GRID_IR)/$(net).current.csv) $(GRID_DB); do \
		test -s $$file || { echo "grid-report: $$file is missing, so GRID_SIGNOFF does not name a sign-off run with IR results"; exit 1; }; \
	done
	@mkdir -p $(PHYS_WORK) $(GRID_MAPS)
	@echo "grid-report: current density check into $(GRID_LOG)"
	-$(MAKE) -s --no-print-directory current-density PHYS_DB=$(GRID_DB) CURRENT_IR=$(GRID_IR) CURRENT_MAPS=$(GRID_MAPS) > $(GRID_LOG) 2>&1
	$(PHYS_PYTHON) scripts/grid_report.py --ir $(GRID_IR) --current-log $(GRID_LOG) \
		--geometry $(PHYS_WORK)/current/supply_geometry.tsv --lef $(CURRENT_LEF) --maps $(GRID_MAPS) \
		--supply $(CURRENT_SUPPLY) --run "$(GRID_RUN)" --out $(GRID_OUT)

# Show the report failing on solver logs of the small grid (1.20 V) where VSS.log gives its worst drop in mV
grid-report-bad:
	@mkdir -p $(PHYS_WORK)/grid_bad
	-$(PHYS_PYTHON) scripts/current_density.py --ir tests/cases/grid_bad --geometry tests/cases/current_bad/geometry.tsv \
		--lef $(CURRENT_LEF) --share $(CURRENT_SHARE) --supply 1.20 --maps $(PHYS_WORK)/grid_bad/maps \
		--work $(PHYS_WORK)/grid_bad > $(PHYS_WORK)/grid_bad/current_density.log 2>&1
	@set -o pipefail; if $(PHYS_PYTHON) scripts/grid_report.py --ir tests/cases/grid_bad \
		--current-log $(PHYS_WORK)/grid_bad/current_density.log --geometry tests/cases/current_bad/geometry.tsv \
		--lef $(CURRENT_LEF) --maps $(PHYS_WORK)/grid_bad/maps --supply 1.20 --run "small grid" \
		--out $(PHYS_WORK)/grid_bad/grid.rst | tee $(PHYS_WORK)/grid_bad.log; then \
		echo "grid-report-bad: the report accepted a log line that it cannot read"; exit 1; \
	elif grep -q "^FAIL: tests/cases/grid_bad/VSS.log:[0-9]*: unparsed line: Worstcase IR drop" $(PHYS_WORK)/grid_bad.log; then \
		echo "grid-report-bad: the report rejected the unreadable log line, as it must"; \
	else \
		echo "grid-report-bad: the report failed for another reason"; exit 1; \
	fi
