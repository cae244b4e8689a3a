# Tool check

TOOLS_PYTHON ?= python3
TOOLS_WORK   ?= build/tools

# The interpreters are passed as the recipes name them, so that an override on the
# command line is checked too. The flow takes /usr/bin/python3 when PYTHON_EXE is unset.
TOOLS_CHECK = $(TOOLS_PYTHON) scripts/check_tools.py --python PYTHON='$(PYTHON)' --python PHYS_PYTHON='$(PHYS_PYTHON)' \
	--python VIEWS_PYTHON='$(VIEWS_PYTHON)' --python PYTHON_EXE='$(or $(PYTHON_EXE),/usr/bin/python3)' \
	--python TIMING_FILL_PYTHON='$(TIMING_FILL_PYTHON)'

.PHONY: tools tools-signoff tools-views tools-ci tools-bad tools-bad-path

# Everything that the README's commands need, then what each entry point needs
tools:
	@$(TOOLS_CHECK) --for signoff,views,ci

tools-signoff:
	@$(TOOLS_CHECK) --for signoff

tools-views:
	@$(TOOLS_CHECK) --for views

tools-ci:
	@$(TOOLS_CHECK) --for ci

# Check what CI needs before the bench and the flow start
ci: tools-ci

# Run the check on a broken set-up. Only a miss of the planted item counts
# (exit 1 and its MISSING line), not a check that could not start (exit 2).
define tools_reject
	@mkdir -p $(TOOLS_WORK)/bad
	@{ $(2); echo $$? > $(TOOLS_WORK)/bad/$(1).status; } > $(TOOLS_WORK)/bad/$(1).log 2>&1; \
	status=$$(cat $(TOOLS_WORK)/bad/$(1).status); grep -m 3 '^MISSING' $(TOOLS_WORK)/bad/$(1).log; \
	if [ $$status -eq 1 ] && grep -q '^MISSING: $(3)' $(TOOLS_WORK)/bad/$(1).log; then \
		echo "tools-bad: $(1): the check named the missing item, as it must"; \
	else \
		echo "tools-bad: $(1): the check did not name the missing item (exit $$status), see $(TOOLS_WORK)/bad/$(1).log"; exit 1; \
	fi
endef

TOOLS_BAD_TOOL ?= iverilog

# Show the check failing on a PATH without iverilog, an interpreter without
# matplotlib, a kit folder without the kit, and a Yosys without read_slang
tools-bad: tools-bad-path
	$(call tools_reject,path,PATH=$$(cat $(TOOLS_WORK)/bad/path/PATH) $(TOOLS_CHECK) --for signoff,$(TOOLS_BAD_TOOL) is not on the PATH)
	$(call tools_reject,module,$(TOOLS_CHECK) --for signoff --python PHYS_PYTHON='$(PHYS_PYTHON) -I -S',matplotlib.pyplot in PHYS_PYTHON)
	@mkdir -p $(TOOLS_WORK)/bad/empty_kit
	$(call tools_reject,kit,PDK_ROOT=$(abspath $(TOOLS_WORK))/bad/empty_kit $(TOOLS_CHECK) --for signoff,PDK_ROOT (.*) holds none)
	@mkdir -p $(TOOLS_WORK)/bad/yosys
	@printf '#!/bin/sh\necho "Yosys without read_slang"\n' > $(TOOLS_WORK)/bad/yosys/yosys
	@chmod +x $(TOOLS_WORK)/bad/yosys/yosys
	$(call tools_reject,slang,PATH=$(abspath $(TOOLS_WORK))/bad/yosys:$$PATH $(TOOLS_CHECK) --for ci,read_slang in yosys)
	@echo "tools-bad: the check rejected every broken set-up"

# Replace each folder on the PATH that holds the tool by links to its other files
tools-bad-path:
	@rm -rf $(TOOLS_WORK)/bad/path
	@mkdir -p $(TOOLS_WORK)/bad/path
	@path=; index=0; IFS=:; for folder in $$PATH; do \
		if [ -e "$$folder/$(TOOLS_BAD_TOOL)" ]; then \
			index=$$((index + 1)); mirror=$(abspath $(TOOLS_WORK))/bad/path/$$index; mkdir $$mirror; \
			for file in "$$folder"/*; do [ "$${file##*/}" = $(TOOLS_BAD_TOOL) ] || ln -s "$$file" $$mirror/; done; \
			folder=$$mirror; \
		fi; \
		path=$$path$${path:+:}$$folder; \
	done; \
	echo "$$path" > $(TOOLS_WORK)/bad/path/PATH
