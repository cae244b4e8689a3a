# Sign-off GDS: the kit's seal ring and the metal and front-end fill

FLOW_RESULTS ?= build/flow/results/ihp-sg13g2/hitclust/base
GDS_WORK     ?= build/gds

.PHONY: gds-finish gds-finish-bad

gds-finish: $(FLOW_RESULTS)/6_final_sealed.gds

# Timing-critical wires, which the fill keeps away from. The final database is
# extracted as sign-off extracts it, and every net on a setup path of the slow
# corner with less than GDS_CRITICAL_SLACK is listed. Fill cost up to 0.31 ns
# of setup slack on the release 1.0 layout, and on the eighth pass it took
# 0.343 ns from the find path, whose nets at 0.401 ns lay just outside the
# former 0.4 ns bound and got no keep-out.
GDS_CRITICAL        = $(GDS_WORK)/critical
GDS_CRITICAL_SLACK ?= 0.6
GDS_CRITICAL_TIGHT ?= 0.45
GDS_CRITICAL_MODES  = func bist shift
GDS_CRITICAL_ROOT  ?= $(CURDIR)
GDS_CRITICAL_SDC   ?= $(GDS_CRITICAL_ROOT)/constraints
GDS_OPENROAD        = openroad -no_init -no_splash -threads 1 -exit

# Scale the capacitance to the slow corner as sign-off does, by 1.12 in the
# SPEF header. The extraction rules hold one model only, so the factor is set
# here and must follow sign-off's.
$(GDS_CRITICAL)/slow.spef: $(FLOW_RESULTS)/6_final.odb scripts/timing_fill_extract.tcl
	@mkdir -p $(@D)
	@echo "gds-finish: extracting $<, log in $(@D)/extract.log"
	@FILL_DB=$< FILL_RULES=$(TIMING_FILL_RULES) FILL_CUTS="$(TIMING_FILL_CUTS)" FILL_SPEF=$(@D)/nominal.spef \
		FILL_SEGMENTS=$(@D)/segments.tsv /usr/bin/time -f "gds-finish: extraction: %e s, %M kB" \
		$(GDS_OPENROAD) scripts/timing_fill_extract.tcl > $(@D)/extract.log 2>&1; status=$$?; \
		grep -E '^(gds-finish|FAIL|Error)' $(@D)/extract.log; exit $$status
	@grep -q '^\*C_UNIT 1 PF$$' $(@D)/nominal.spef || { echo "FAIL: $(@D)/nominal.spef has no *C_UNIT 1 PF line"; exit 1; }
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 1.12 PF/' $(@D)/nominal.spef > $@.partial
	mv $@.partial $@

$(GDS_CRITICAL)/%.tsv: $(GDS_CRITICAL)/slow.spef scripts/critical_nets.tcl scripts/sta_setup.tcl \
		$(GDS_CRITICAL_SDC)/hitclust_%.sdc
	@CRITICAL_MODE=$* CRITICAL_SLACK=$(GDS_CRITICAL_SLACK) CRITICAL_OUT=$@ CRITICAL_LIBERTY="$(VIEWS_SLOW_LIBERTY)" \
		CRITICAL_DB=$(FLOW_RESULTS)/6_final.odb CRITICAL_SPEF=$< CRITICAL_SDC=$(GDS_CRITICAL_SDC)/hitclust_$*.sdc \
		CRITICAL_ROOT=$(GDS_CRITICAL_ROOT) /usr/bin/time -f "gds-finish: $* mode timing: %e s, %M kB" \
		$(GDS_OPENROAD) scripts/critical_nets.tcl > $(@D)/$*.log 2>&1; status=$$?; \
		grep -E '^(gds-finish|critical-nets|FAIL|Error)' $(@D)/$*.log; exit $$status

$(GDS_WORK)/critical_wires.txt: $(foreach mode,$(GDS_CRITICAL_MODES),$(GDS_CRITICAL)/$(mode).tsv) scripts/critical_wires.tcl
	@CRITICAL_DB=$(FLOW_RESULTS)/6_final.odb CRITICAL_RULES=$(TIMING_FILL_RULES) CRITICAL_NETS="$(filter %.tsv,$^)" \
		CRITICAL_OUT=$@ /usr/bin/time -f "gds-finish: critical wires: %e s, %M kB" \
		$(GDS_OPENROAD) scripts/critical_wires.tcl > $(GDS_CRITICAL)/wires.log 2>&1; status=$$?; \
		grep -E '^(gds-finish|critical-wires|FAIL|Error)' $(GDS_CRITICAL)/wires.log; exit $$status

# The nets below GDS_CRITICAL_TIGHT get the wider keep-out as well. The 1.5 um
# keep-out cost the seventh pass's worst path 0.072 ns. On the eighth pass the
# two bounds of 0.6 and 0.45 ns left the find path +0.167 ns with fill.
$(GDS_CRITICAL)/tight_%.tsv: $(GDS_CRITICAL)/%.tsv
	awk -F '\t' '/^#/ || $$2 < $(GDS_CRITICAL_TIGHT)' $< > $@

$(GDS_WORK)/critical_wires_tight.txt: $(foreach mode,$(GDS_CRITICAL_MODES),$(GDS_CRITICAL)/tight_$(mode).tsv) scripts/critical_wires.tcl
	@CRITICAL_DB=$(FLOW_RESULTS)/6_final.odb CRITICAL_RULES=$(TIMING_FILL_RULES) CRITICAL_NETS="$(filter %.tsv,$^)" \
		CRITICAL_OUT=$@ /usr/bin/time -f "gds-finish: most critical wires: %e s, %M kB" \
		$(GDS_OPENROAD) scripts/critical_wires.tcl > $(GDS_CRITICAL)/wires_tight.log 2>&1; status=$$?; \
		grep -E '^(gds-finish|critical-wires|FAIL|Error)' $(GDS_CRITICAL)/wires_tight.log; exit $$status

# Write to a partial file first, so that a failed run leaves no sealed GDS behind
$(FLOW_RESULTS)/6_final_sealed.gds: $(FLOW_RESULTS)/6_final.gds $(GDS_WORK)/critical_wires.txt $(GDS_WORK)/critical_wires_tight.txt \
		scripts/gds_finish.py
	@mkdir -p $(GDS_WORK)
	klayout -b -r scripts/gds_finish.py -rd in_gds=$< -rd out_gds=$@.partial -rd work=$(GDS_WORK) \
		-rd critical=$(GDS_WORK)/critical_wires.txt -rd critical_tight=$(GDS_WORK)/critical_wires_tight.txt \
		> $(GDS_WORK)/gds_finish.log 2>&1; status=$$?; \
		cat $(GDS_WORK)/gds_finish.log; exit $$status
	mv $@.partial $@

# Show the step rejecting a layout with a strap in the seal ring's band and old fill
gds-finish-bad:
	@mkdir -p $(GDS_WORK)/bad
	klayout -b -r tests/cases/gds_finish_bad.py -rd out_gds=$(GDS_WORK)/bad/bad.gds
	@if klayout -b -r scripts/gds_finish.py -rd in_gds=$(GDS_WORK)/bad/bad.gds -rd out_gds=$(GDS_WORK)/bad/bad_sealed.gds \
		-rd work=$(GDS_WORK)/bad > $(GDS_WORK)/bad/gds_finish.log 2>&1; then \
		echo "gds-finish-bad: the step accepted a broken layout"; exit 1; \
	fi
	@grep 'ERROR' $(GDS_WORK)/bad/gds_finish.log
	@if grep -q 'a shape on 10/0 .* reaches within' $(GDS_WORK)/bad/gds_finish.log && \
		grep -q 'already holds seal ring or fill shapes on 8/22' $(GDS_WORK)/bad/gds_finish.log; then \
		echo "gds-finish-bad: the step rejected the broken layout for both faults, as it must"; \
	else \
		echo "gds-finish-bad: the step failed, but not for the planted faults; see $(GDS_WORK)/bad/gds_finish.log"; exit 1; \
	fi
