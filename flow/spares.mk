# Spare cells and revision tie pairs

FLOW_RESULTS  ?= build/flow/results/ihp-sg13g2/hitclust/base
SPARE_WORK    ?= build/phys
SPARE_OPENROAD = openroad -no_init -no_splash -threads 1 -exit

.PHONY: spare-cells spare-cells-bad spare-stages spare-stages-bad revision-pairs revision-pairs-bad

# Spare cells, with the limits of the Spare cells document (Checks)
SPARE_DB     ?= $(FLOW_RESULTS)/6_final.odb
SPARE_REPORT ?= $(SPARE_WORK)/spare_cells.rpt
SPARE_RADIUS ?= 200
SPARE_SHARE  ?= 1.0
SPARE_SPAN   ?= 40
SPARE_HALO   ?= $(word 1,$(shell sed -n 's/^export MACRO_PLACE_HALO *= *//p' flow/config.mk))

# Spares that a metal fix uses, by name
SPARE_USED   ?=

SPARE_CHECK = SPARE_RADIUS=$(SPARE_RADIUS) SPARE_SHARE=$(SPARE_SHARE) SPARE_SPAN=$(SPARE_SPAN) SPARE_HALO=$(SPARE_HALO) \
	SPARE_USED="$(SPARE_USED)" \
	$(SPARE_OPENROAD) scripts/spare_cells.tcl

spare-cells:
	@test -n "$(SPARE_HALO)" || { echo "spare-cells: no MACRO_PLACE_HALO in flow/config.mk"; exit 1; }
	SPARE_DB=$(SPARE_DB) SPARE_REPORT=$(SPARE_REPORT) $(SPARE_CHECK)

# Show the check failing on a copy without its most isolated group, and on a
# copy with one spare moved 300 um from its group
spare-cells-bad:
	@mkdir -p $(SPARE_WORK)
	@set -o pipefail; for case in removed moved; do \
		SPARE_DB=$(SPARE_DB) SPARE_BAD=$$case BAD_DB=$(SPARE_WORK)/spare_bad_$$case.odb \
			$(SPARE_OPENROAD) tests/cases/spare_bad.tcl || exit 1; \
		if SPARE_DB=$(SPARE_WORK)/spare_bad_$$case.odb SPARE_REPORT=$(SPARE_WORK)/spare_bad_$$case.rpt $(SPARE_CHECK) \
			| tee $(SPARE_WORK)/spare_bad_$$case.log; then \
			echo "spare-cells-bad: the check passed the copy with a spare group $$case"; exit 1; \
		fi; \
	done
	@if ! grep -q "^FAIL: the standard-cell area at .* from the nearest spare group, over" $(SPARE_WORK)/spare_bad_removed.log; then \
		echo "spare-cells-bad: the check failed the copy without a group for another reason"; exit 1; \
	elif ! grep -q "^FAIL: spare_[0-9]*_nand_0 lies [0-9]* um from the centre of group" $(SPARE_WORK)/spare_bad_moved.log; then \
		echo "spare-cells-bad: the check failed the copy with a moved spare for another reason"; exit 1; \
	else \
		echo "spare-cells-bad: the check rejected the removed group and the moved spare, as it must"; \
	fi

# Spares and revision ties keep master, place and protection from global
# placement to the final database
SPARE_STAGE_NAMES ?= 3_3_place_gp 3_place 4_cts 5_1_grt 5_3_fillcell 5_4_route_repair 5_5_route_repair \
	5_6_route_repair 5_7_spi_hold 6_final
SPARE_STAGES ?= $(foreach stage,$(SPARE_STAGE_NAMES),$(FLOW_RESULTS)/$(stage).odb)

spare-stages:
	SPARE_STAGES="$(SPARE_STAGES)" $(SPARE_OPENROAD) scripts/spare_stages.tcl

# Show the comparison failing on a copy of the first stage with one spare moved
spare-stages-bad:
	@mkdir -p $(SPARE_WORK)
	SPARE_DB=$(firstword $(SPARE_STAGES)) SPARE_BAD=moved BAD_DB=$(SPARE_WORK)/spare_stage_bad.odb \
		$(SPARE_OPENROAD) tests/cases/spare_bad.tcl
	@set -o pipefail; if SPARE_STAGES="$(firstword $(SPARE_STAGES)) $(SPARE_WORK)/spare_stage_bad.odb" \
		$(SPARE_OPENROAD) scripts/spare_stages.tcl | tee $(SPARE_WORK)/spare_stage_bad.log; then \
		echo "spare-stages-bad: the comparison passed a moved spare"; exit 1; \
	elif ! grep -q "^FAIL: spare_stage_bad.odb: spare_[0-9]*_nand_0 at" $(SPARE_WORK)/spare_stage_bad.log; then \
		echo "spare-stages-bad: the comparison failed for another reason"; exit 1; \
	else \
		echo "spare-stages-bad: the comparison rejected the moved spare, as it must"; \
	fi

# Revision tie pairs, held to the REVISION value of the RTL
REVISION_DB    ?= $(FLOW_RESULTS)/6_final.odb
REVISION_VALUE ?= $(shell sed -n "s/^ *localparam logic \[15:0\] REVISION *= *16'h\([0-9A-Fa-f]*\);.*/\1/p" rtl/spi_regs.sv)
REVISION_NEAR  ?= 50

REVISION_CHECK = REVISION_VALUE=$(REVISION_VALUE) REVISION_NEAR=$(REVISION_NEAR) $(SPARE_OPENROAD) scripts/revision_pairs.tcl

revision-pairs:
	REVISION_DB=$(REVISION_DB) $(REVISION_CHECK)

# Show the check failing on a copy with the pair of bit 5 pulled apart and
# the tie-high of bit 9 removed
revision-pairs-bad:
	@mkdir -p $(SPARE_WORK)
	REVISION_DB=$(REVISION_DB) BAD_DB=$(SPARE_WORK)/revision_bad.odb $(SPARE_OPENROAD) tests/cases/revision_bad.tcl
	@set -o pipefail; if REVISION_DB=$(SPARE_WORK)/revision_bad.odb $(REVISION_CHECK) | tee $(SPARE_WORK)/revision_bad.log; then \
		echo "revision-pairs-bad: the check passed a pulled-apart pair and a missing cell"; exit 1; \
	elif ! grep -q "^FAIL: bit 5: u_high at .* and u_low at .* are not side by side" $(SPARE_WORK)/revision_bad.log \
		|| ! grep -q "^FAIL: bit 9: u_high is missing" $(SPARE_WORK)/revision_bad.log; then \
		echo "revision-pairs-bad: the check failed for another reason"; exit 1; \
	else \
		echo "revision-pairs-bad: the check rejected the pulled-apart pair and the missing cell, as it must"; \
	fi
