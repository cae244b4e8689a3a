# Sign-off GDS: the kit's seal ring and the metal and front-end fill

FLOW_RESULTS ?= build/flow/results/ihp-sg13g2/hitclust/base
GDS_WORK     ?= build/gds

.PHONY: gds-finish gds-finish-bad

gds-finish: $(FLOW_RESULTS)/6_final_sealed.gds

# Write to a partial file first, so that a failed run leaves no sealed GDS behind
$(FLOW_RESULTS)/6_final_sealed.gds: $(FLOW_RESULTS)/6_final.gds scripts/gds_finish.py
	@mkdir -p $(GDS_WORK)
	klayout -b -r scripts/gds_finish.py -rd in_gds=$< -rd out_gds=$@.partial -rd work=$(GDS_WORK) \
		> $(GDS_WORK)/gds_finish.log 2>&1; status=$$?; cat $(GDS_WORK)/gds_finish.log; exit $$status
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
