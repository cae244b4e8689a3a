# Timing with the sealed GDS's metal fill

FLOW_RESULTS      ?= build/flow/results/ihp-sg13g2/hitclust/base
TIMING_FILL_DIR   ?= build/timing_fill
TIMING_FILL_DB    ?= $(FLOW_RESULTS)/6_final.odb
TIMING_FILL_GDS   ?= $(FLOW_RESULTS)/6_final_sealed.gds
TIMING_FILL_ROOT  ?= $(CURDIR)
TIMING_FILL_SDC   ?= $(TIMING_FILL_ROOT)/constraints
TIMING_FILL_JOBS  ?= 4
TIMING_FILL_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Sign-off's extraction: its rule file, its resistance for each cut layer (ohm)
# and, at each corner, the capacitance unit of its SPEF, which the report checks
# the unfilled extraction against
TIMING_FILL_SIGNOFF ?= build/signoff/hitclust
TIMING_FILL_RULES   ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
TIMING_FILL_CUTS    ?= Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
TIMING_FILL_MAP     ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

# The slow corner comes first, since the report reads its worst path. The
# typical corner takes the nominal capacitance, as sign-off's SPEF does.
TIMING_FILL_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TIMING_FILL_MODES   = func bist shift

TIMING_FILL_OPENROAD = openroad -no_init -no_splash -threads 1 -exit

# Inner make under a lock: timing-fill and its bad cases build the same files,
# and may be started side by side
TIMING_FILL_LOCKED = flock $(TIMING_FILL_DIR)/sessions.lock $(MAKE) --no-print-directory -j $(TIMING_FILL_JOBS)
TIMING_FILL_EXTRACT  = FILL_DB=$(TIMING_FILL_DB) FILL_RULES=$(TIMING_FILL_RULES) FILL_CUTS="$(TIMING_FILL_CUTS)"

.PHONY: timing-fill timing-fill-sessions timing-fill-bad

# Sessions run side by side, one thread each, one corner a session: with two
# corners loaded, the generated clock's latency mixes them
timing-fill:
	@mkdir -p $(TIMING_FILL_DIR)/log
	@start=$$(date +%s); \
	$(TIMING_FILL_LOCKED) timing-fill-sessions; status=$$?; \
	echo "timing-fill: extraction and timing took $$(( $$(date +%s) - start )) s"; exit $$status
	$(TIMING_FILL_PYTHON) scripts/timing_fill_report.py report --work $(TIMING_FILL_DIR) --signoff $(TIMING_FILL_SIGNOFF) \
		--gds-counts $(TIMING_FILL_DIR)/fill_gds.tsv --copy-counts $(TIMING_FILL_DIR)/fill_copy.tsv \
		--modes $(TIMING_FILL_MODES) --corners $(TIMING_FILL_CORNERS) --out $(TIMING_FILL_DIR)/report.txt

TIMING_FILL_SLACK = $(foreach case,unfilled filled,$(foreach mode,$(TIMING_FILL_MODES),$(foreach corner,$(TIMING_FILL_CORNERS),\
	$(TIMING_FILL_DIR)/sta/$(case)/$(mode)/$(corner)/slack.tsv))) \
	$(foreach corner,$(TIMING_FILL_CORNERS),$(TIMING_FILL_DIR)/sta/reference/func/$(corner)/slack.tsv)

timing-fill-sessions: $(TIMING_FILL_SLACK)

# The outputs depend on this stamp of the database's and GDS's content rather
# than on the files, whose own rules would start the flow again
TIMING_FILL_STAMP = $(TIMING_FILL_DIR)/inputs.sha256

.PHONY: timing-fill-always
timing-fill-always:

$(TIMING_FILL_STAMP): timing-fill-always
	@mkdir -p $(TIMING_FILL_DIR)
	@sha256sum $(TIMING_FILL_DB) $(TIMING_FILL_GDS) > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "timing-fill: new database or GDS"; fi

# Fill shapes of the sealed GDS
$(TIMING_FILL_DIR)/fill_shapes.txt $(TIMING_FILL_DIR)/fill_gds.tsv &: $(TIMING_FILL_STAMP) scripts/fill_shapes.py
	@mkdir -p $(TIMING_FILL_DIR)/log
	$(TIMING_FILL_PYTHON) scripts/fill_shapes.py --gds $(TIMING_FILL_GDS) --map $(TIMING_FILL_MAP) \
		--out $(TIMING_FILL_DIR)/fill_shapes.txt --counts $(TIMING_FILL_DIR)/fill_gds.tsv

# Extraction of a copy with the fill as VSS wires, and of the final database as it is
$(TIMING_FILL_DIR)/filled.raw $(TIMING_FILL_DIR)/fill_copy.tsv &: $(TIMING_FILL_DIR)/fill_shapes.txt \
		$(TIMING_FILL_DIR)/fill_gds.tsv $(TIMING_FILL_STAMP) scripts/timing_fill_extract.tcl
	@echo "timing-fill: extracting the copy with fill, log in $(TIMING_FILL_DIR)/log/extract_filled.log"
	@$(TIMING_FILL_EXTRACT) FILL_SHAPES=$(TIMING_FILL_DIR)/fill_shapes.txt FILL_GDS_COUNTS=$(TIMING_FILL_DIR)/fill_gds.tsv \
		FILL_COUNTS=$(TIMING_FILL_DIR)/fill_copy.tsv FILL_COPY=$(TIMING_FILL_DIR)/filled/6_final.odb \
		FILL_SPEF=$(TIMING_FILL_DIR)/filled.raw FILL_SEGMENTS=$(TIMING_FILL_DIR)/filled_segments.tsv \
		/usr/bin/time -f "timing-fill: extraction with fill: %e s, %M kB" $(TIMING_FILL_OPENROAD) scripts/timing_fill_extract.tcl \
		> $(TIMING_FILL_DIR)/log/extract_filled.log 2>&1; status=$$?; \
		grep -E '^(timing-fill|FAIL|Error)' $(TIMING_FILL_DIR)/log/extract_filled.log; exit $$status

$(TIMING_FILL_DIR)/unfilled.raw: $(TIMING_FILL_STAMP) scripts/timing_fill_extract.tcl
	@mkdir -p $(TIMING_FILL_DIR)/log
	@echo "timing-fill: extracting the final database, log in $(TIMING_FILL_DIR)/log/extract_unfilled.log"
	@$(TIMING_FILL_EXTRACT) FILL_SPEF=$@ FILL_SEGMENTS=$(TIMING_FILL_DIR)/unfilled_segments.tsv \
		/usr/bin/time -f "timing-fill: extraction without fill: %e s, %M kB" $(TIMING_FILL_OPENROAD) scripts/timing_fill_extract.tcl \
		> $(TIMING_FILL_DIR)/log/extract_unfilled.log 2>&1; status=$$?; \
		grep -E '^(timing-fill|FAIL|Error)' $(TIMING_FILL_DIR)/log/extract_unfilled.log; exit $$status

# Corner parasitics, scaled as sign-off scales its own
define timing_fill_spef
$(TIMING_FILL_DIR)/spef/$(1)_$(2).spef: $(TIMING_FILL_DIR)/$(1).raw $(TIMING_FILL_SIGNOFF)/parasitics/$(2).spef scripts/timing_fill_report.py
	$(TIMING_FILL_PYTHON) scripts/timing_fill_report.py scale --raw $$< --signoff-spef $(TIMING_FILL_SIGNOFF)/parasitics/$(2).spef --out $$@
endef
$(foreach case,unfilled filled,$(foreach corner,$(TIMING_FILL_CORNERS),$(eval $(call timing_fill_spef,$(case),$(corner)))))

# Timing of one mode at one corner: case, mode, corner, constraints. It runs
# every time, since it takes seconds and the constraints source other files.
define timing_fill_sta
$(TIMING_FILL_DIR)/sta/$(1)/$(2)/$(3)/slack.tsv: $(TIMING_FILL_DIR)/spef/$(subst reference,unfilled,$(1))_$(3).spef \
		scripts/timing_fill_sta.tcl scripts/sta_setup.tcl timing-fill-always
	@mkdir -p $$(@D)
	@FILL_CASE=$(1) FILL_MODE=$(2) FILL_CORNER=$(3) FILL_OUT=$$(@D) FILL_LIBERTY="$$(call views_liberty,$(3))" \
		FILL_DB=$(TIMING_FILL_DB) FILL_SPEF=$$< FILL_SDC=$(4) FILL_ROOT=$(TIMING_FILL_ROOT) \
		/usr/bin/time -f "timing-fill: $(1) $(2) $(3): %e s, %M kB" $(TIMING_FILL_OPENROAD) scripts/timing_fill_sta.tcl \
		> $$(@D)/sta.log 2>&1; status=$$$$?; grep -E '^(timing-fill|FAIL|Error)' $$(@D)/sta.log; exit $$$$status
endef
$(foreach case,unfilled filled,$(foreach mode,$(TIMING_FILL_MODES),$(foreach corner,$(TIMING_FILL_CORNERS),\
	$(eval $(call timing_fill_sta,$(case),$(mode),$(corner),$(TIMING_FILL_SDC)/hitclust_$(mode).sdc)))))

# The func mode once more with the constraints that sign-off wrote out, which
# the report compares with sign-off's own slack. Sign-off writes them in its
# report units, so their loads are in fF.
TIMING_FILL_EFFECTIVE = $(TIMING_FILL_SIGNOFF)/timing/func/$(1)/effective.sdc
$(TIMING_FILL_DIR)/sta/reference/%: export FILL_SDC_UNITS = -time ns -capacitance fF -resistance kohm
$(foreach corner,$(TIMING_FILL_CORNERS),\
	$(eval $(call timing_fill_sta,reference,func,$(corner),$(call TIMING_FILL_EFFECTIVE,$(corner)))))

# Show the check failing on a fill list that lost the Metal3 strips, as a
# reader that took the squares alone would
TIMING_FILL_BAD = $(TIMING_FILL_DIR)/bad

timing-fill-bad: timing-fill-bad-strips timing-fill-bad-slack

.PHONY: timing-fill-bad-strips timing-fill-bad-slack
timing-fill-bad-strips:
	@mkdir -p $(TIMING_FILL_BAD)
	@$(TIMING_FILL_LOCKED) $(TIMING_FILL_DIR)/fill_shapes.txt $(TIMING_FILL_DIR)/fill_gds.tsv
	$(TIMING_FILL_PYTHON) tests/cases/timing_fill_bad_strips.py --shapes $(TIMING_FILL_DIR)/fill_shapes.txt \
		--layer Metal3 --out $(TIMING_FILL_BAD)/fill_shapes.txt
	@{ $(TIMING_FILL_EXTRACT) FILL_SHAPES=$(TIMING_FILL_BAD)/fill_shapes.txt FILL_GDS_COUNTS=$(TIMING_FILL_DIR)/fill_gds.tsv \
		FILL_COUNTS=$(TIMING_FILL_BAD)/fill_copy.tsv FILL_SPEF=$(TIMING_FILL_BAD)/filled.raw \
		FILL_SEGMENTS=$(TIMING_FILL_BAD)/filled_segments.tsv $(TIMING_FILL_OPENROAD) scripts/timing_fill_extract.tcl; \
		echo $$? > $(TIMING_FILL_BAD)/status; } > $(TIMING_FILL_BAD)/check.log 2>&1; \
	status=$$(cat $(TIMING_FILL_BAD)/status); grep -E '^(timing-fill: Metal3|FAIL)' $(TIMING_FILL_BAD)/check.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL: Metal3: [0-9]* fill wires in the copy, [0-9]* fill shapes in the GDS" \
		$(TIMING_FILL_BAD)/check.log && ! grep -q "^FAIL: Metal[1245]" $(TIMING_FILL_BAD)/check.log; then \
		echo "timing-fill-bad: the check rejected the fill list without the Metal3 strips, as it must"; \
	else \
		echo "timing-fill-bad: the check did not reject the missing Metal3 strips (exit $$status), see $(TIMING_FILL_BAD)/check.log"; exit 1; \
	fi

# Show the report failing on a negative slack: the filled func session at the
# slow corner once more with the clk period cut from 11.764 to 11.0 ns, in a
# copy of the work folder whose other sessions are those of the real run
TIMING_FILL_BAD_SLACK = $(TIMING_FILL_BAD)/slack
TIMING_FILL_BAD_SESSION = $(TIMING_FILL_BAD_SLACK)/sta/filled/func/slow_1p08V_125C

timing-fill-bad-slack:
	@mkdir -p $(TIMING_FILL_DIR)/log
	@$(TIMING_FILL_LOCKED) timing-fill-sessions
	@rm -rf $(TIMING_FILL_BAD_SLACK)
	@mkdir -p $(TIMING_FILL_BAD_SLACK)
	@cp -rs $(abspath $(TIMING_FILL_DIR))/sta $(TIMING_FILL_BAD_SLACK)/sta
	@for file in unfilled.raw filled.raw unfilled_segments.tsv filled_segments.tsv fill_gds.tsv fill_copy.tsv fill_shapes.txt; do \
		ln -s $(abspath $(TIMING_FILL_DIR))/$$file $(TIMING_FILL_BAD_SLACK)/$$file; done
	@rm -rf $(TIMING_FILL_BAD_SESSION)
	@mkdir -p $(TIMING_FILL_BAD_SESSION)
	sed 's/^set clk_period 11.764$$/set clk_period 11.0/' $(TIMING_FILL_SDC)/hitclust_func.sdc > $(TIMING_FILL_BAD_SLACK)/hitclust_func.sdc
	@grep -q '^set clk_period 11.0$$' $(TIMING_FILL_BAD_SLACK)/hitclust_func.sdc
	@FILL_CASE=filled FILL_MODE=func FILL_CORNER=slow_1p08V_125C FILL_OUT=$(TIMING_FILL_BAD_SESSION) \
		FILL_LIBERTY="$(call views_liberty,slow_1p08V_125C)" FILL_DB=$(TIMING_FILL_DB) \
		FILL_SPEF=$(TIMING_FILL_DIR)/spef/filled_slow_1p08V_125C.spef FILL_SDC=$(abspath $(TIMING_FILL_BAD_SLACK))/hitclust_func.sdc \
		FILL_ROOT=$(TIMING_FILL_ROOT) $(TIMING_FILL_OPENROAD) scripts/timing_fill_sta.tcl > $(TIMING_FILL_BAD_SESSION)/sta.log 2>&1
	@{ $(TIMING_FILL_PYTHON) scripts/timing_fill_report.py report --work $(TIMING_FILL_BAD_SLACK) --signoff $(TIMING_FILL_SIGNOFF) \
		--gds-counts $(TIMING_FILL_DIR)/fill_gds.tsv --copy-counts $(TIMING_FILL_DIR)/fill_copy.tsv \
		--modes $(TIMING_FILL_MODES) --corners $(TIMING_FILL_CORNERS) --out $(TIMING_FILL_BAD_SLACK)/report.txt; \
		echo $$? > $(TIMING_FILL_BAD_SLACK)/status; } > $(TIMING_FILL_BAD_SLACK)/check.log 2>&1; \
	status=$$(cat $(TIMING_FILL_BAD_SLACK)/status); grep '^FAIL' $(TIMING_FILL_BAD_SLACK)/check.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL: func slow_1p08V_125C: setup slack -' $(TIMING_FILL_BAD_SLACK)/check.log \
		&& [ $$(grep -c '^FAIL' $(TIMING_FILL_BAD_SLACK)/check.log) -eq 1 ]; then \
		echo "timing-fill-bad: the check rejected the negative setup slack of the shortened period, as it must"; \
	else \
		echo "timing-fill-bad: the check did not reject the shortened period alone (exit $$status), see $(TIMING_FILL_BAD_SLACK)/check.log"; exit 1; \
	fi

# Setup slack from the find path's source registers, with sign-off's
# parasitics and with the fill's, func mode at the slow corner. A report only:
# it fails on a missing input or register family, not on a figure.
FIND_PATH_FAMILIES ?= fd_source forward_new_label forward_old_label fd_map_label

.PHONY: find-path
find-path:
	@for case in unfilled filled; do \
		if [ $$case = unfilled ]; then spef=$(TIMING_FILL_SIGNOFF)/parasitics/slow_1p08V_125C.spef; \
		else spef=$(TIMING_FILL_DIR)/spef/filled_slow_1p08V_125C.spef; fi; \
		echo "find-path: $$case, $$spef"; \
		FIND_LIBERTY="$(VIEWS_SLOW_LIBERTY)" FIND_DB=$(TIMING_FILL_DB) FIND_SPEF=$$spef \
			FIND_SDC=$(TIMING_FILL_SDC)/hitclust_func.sdc FIND_ROOT=$(TIMING_FILL_ROOT) FIND_FAMILIES="$(FIND_PATH_FAMILIES)" \
			$(TIMING_FILL_OPENROAD) scripts/find_path_slack.tcl > $(TIMING_FILL_DIR)/find_path_$$case.log 2>&1 || \
			{ cat $(TIMING_FILL_DIR)/find_path_$$case.log; exit 1; }; \
		grep -v '^\[' $(TIMING_FILL_DIR)/find_path_$$case.log | tail -n +2 | tee $(TIMING_FILL_DIR)/find_path_$$case.txt; \
	done
