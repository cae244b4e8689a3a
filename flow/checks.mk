# Own checks on the netlist: scan shift and reset with unknowns

PYTHON        ?= python3
FLOW_RESULTS  ?= build/flow/results/ihp-sg13g2/hitclust/base
SIM_WORK      ?= build/sim
SIM_THREADS   ?= 2
SCAN_NETLIST  ?= $(FLOW_RESULTS)/6_final.v
SCAN_CHAINS   ?= $(FLOW_RESULTS)/scan_chains.tsv
RESET_NETLIST ?= $(FLOW_RESULTS)/6_final.v

.PHONY: scan-shift scan-shift-bad reset-x reset-x-bad reset-x-rtl

scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
		--work $(SIM_WORK)/scan --threads $(SIM_THREADS)

# Show the check failing on a copy with two SI pins swapped between chains 2 and 5.
# Only a failed comparison counts (exit 1), not a run that could not start (exit 2)
scan-shift-bad:
	$(PYTHON) tests/cases/scan_bad_swap.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
		--out $(SIM_WORK)/scan_bad/scan_bad_swap.v
	@{ $(PYTHON) scripts/scan_shift.py --netlist $(SIM_WORK)/scan_bad/scan_bad_swap.v --chains $(SCAN_CHAINS) \
		--work $(SIM_WORK)/scan_bad --threads $(SIM_THREADS); echo $$? > $(SIM_WORK)/scan_bad/status; } \
		| tee $(SIM_WORK)/scan_bad/check.log; \
	status=$$(cat $(SIM_WORK)/scan_bad/status); \
	if [ $$status -eq 1 ] && grep -q "^scan-shift: chain 2: .* bits wrong" $(SIM_WORK)/scan_bad/check.log \
		&& grep -q "^scan-shift: chain 5: .* bits wrong" $(SIM_WORK)/scan_bad/check.log; then \
		echo "scan-shift-bad: the check rejected the swapped chains, as it must"; \
	else \
		echo "scan-shift-bad: the check did not reject chains 2 and 5 (exit $$status)"; exit 1; \
	fi

reset-x:
	$(PYTHON) scripts/reset_x.py --netlist $(RESET_NETLIST) --work $(SIM_WORK)/reset_x

# Show the check failing on a copy whose cl_valid flop has a floating D pin
reset-x-bad:
	$(PYTHON) tests/cases/reset_x_bad_float.py --netlist $(RESET_NETLIST) --port cl_valid \
		--out $(SIM_WORK)/reset_x_bad/reset_x_bad_float.v
	@{ $(PYTHON) scripts/reset_x.py --netlist $(SIM_WORK)/reset_x_bad/reset_x_bad_float.v \
		--work $(SIM_WORK)/reset_x_bad; echo $$? > $(SIM_WORK)/reset_x_bad/status; } \
		| tee $(SIM_WORK)/reset_x_bad/check.log; \
	status=$$(cat $(SIM_WORK)/reset_x_bad/status); \
	if [ $$status -eq 1 ] && grep -q "^RESET-X unknown output cl_valid" $(SIM_WORK)/reset_x_bad/check.log; then \
		echo "reset-x-bad: the check rejected the floating flop, as it must"; \
	else \
		echo "reset-x-bad: the check did not report cl_valid as unknown (exit $$status)"; exit 1; \
	fi

reset-x-rtl:
	$(PYTHON) scripts/reset_x.py --rtl --work $(SIM_WORK)/reset_x_rtl
