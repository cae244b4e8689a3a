# Testbench with the RTL assertions

PYTHON       ?= python3
ASSERT_WORK  ?= build/bench_assert
ASSERT_JOBS  ?= 4

# Planted bugs: patch name, RTL module, assertion that must stop the run
ASSERT_PLANTS = "head_op table_ctrl a_head_op" "map_write map_lookup a_map_write_latency" \
	"late_cleared map_lookup a_late_cleared" "close_write cluster_table a_close_write" \
	"new_entry table_ctrl a_new_entry"

.PHONY: bench-assert bench-assert-bad ci-assert

bench-assert:
	$(PYTHON) scripts/bench_assert.py --work $(ASSERT_WORK)/run --jobs $(ASSERT_JOBS)

# Show the run failing on each planted bug. Only a run stopped by the planted
# assertion counts, not a patch that no longer applies or a failed build
bench-assert-bad:
	@status=0; \
	for plant in $(ASSERT_PLANTS); do \
		set -- $$plant; \
		work=$(ASSERT_WORK)/bad_$$1; \
		mkdir -p $$work; \
		echo "bench-assert-bad: rtl/$$2.sv with tests/cases/assert_bad_$$1.patch, expecting $$3"; \
		if patch -s --no-backup-if-mismatch -r - -o - rtl/$$2.sv tests/cases/assert_bad_$$1.patch \
				> $$work/$$2.sv \
			&& $(PYTHON) scripts/bench_assert.py --work $$work --jobs $(ASSERT_JOBS) \
				--replace rtl/$$2.sv=$$work/$$2.sv --expect $$3; then \
			echo "bench-assert-bad: $$3 rejected the broken rtl/$$2.sv, as it must"; \
		else \
			echo "bench-assert-bad: $$3 did not reject the broken rtl/$$2.sv"; \
			status=1; \
		fi; \
	done; \
	exit $$status

# Run both in turn, as one lane of the parallel CI run
ci-assert:
	$(MAKE) bench-assert
	$(MAKE) bench-assert-bad
