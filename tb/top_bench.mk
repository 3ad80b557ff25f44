# ============================================================================
# top_bench.mk
# Copy of the top bench with the core-reset flag's cases
# ============================================================================

# Included by the Makefile after scripts/checks.mk, whose plant and must_fail these rules use.

# The locked top bench and cases expect STATUS bit 3 to read 0, as in release 1.4. Since
# release 1.5 every core reset sets it, so the bench runs on a copy in build/top_bench. Two
# patches make the copy: the bench takes its case folder from a define
# (tb/top_bench_case_folder.patch), and the STATUS reads of the locked cases expect the flag
# (tests/cases/top_core_reset_reads.patch). The copy also holds the case added_cases, which
# is committed beside the locked cases. design.json names the copy.
TOP_BENCH_DIR     := $(BUILD)/top_bench
TOP_BENCH_PATCHES := tb/top_bench_case_folder.patch tests/cases/top_core_reset_reads.patch

.PHONY: top-bench top-case-diff top-case-diff-rejects

top-bench: $(TOP_BENCH_DIR)/copy.done

# The copy is made again on every call, so that a patch never meets its own output, and a
# patch that does not apply exactly stops the build.
$(TOP_BENCH_DIR)/copy.done: FORCE
	@rm -rf $(TOP_BENCH_DIR)
	@mkdir -p $(TOP_BENCH_DIR)/tb $(TOP_BENCH_DIR)/tests/cases
	@cp tb/bpe_top_tb.sv $(TOP_BENCH_DIR)/tb/
	@cp -r tests/cases/top $(TOP_BENCH_DIR)/tests/cases/
	@$(foreach patch,$(TOP_BENCH_PATCHES),patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --quiet \
	  -d $(TOP_BENCH_DIR) -i $(abspath $(patch)) &&) true
	@touch $@

# The copy's cases must be what the generator writes, and may differ from the locked cases
# only in bit 3 of STATUS reads.
top-case-diff: $(TOP_BENCH_DIR)/copy.done
	@rm -rf $(TOP_BENCH_DIR)/cases_written
	@python3 model/gen_top_cases.py --output $(TOP_BENCH_DIR)/cases_written > $(TOP_BENCH_DIR)/cases_written.log
	@diff -rq $(TOP_BENCH_DIR)/tests/cases/top $(TOP_BENCH_DIR)/cases_written \
	  || { echo "FAIL: the bench copy's cases are not what the generator writes"; exit 1; }
	python3 scripts/case_diff.py tests/cases/top $(TOP_BENCH_DIR)/tests/cases/top

top-case-diff-rejects: $(TOP_BENCH_DIR)/copy.done
	@rm -rf $(TOP_BENCH_DIR)/case_diff_fault && mkdir -p $(TOP_BENCH_DIR)/case_diff_fault
	@cp $(TOP_BENCH_DIR)/tests/cases/top/*.hex $(TOP_BENCH_DIR)/case_diff_fault/
	$(call plant,$(TOP_BENCH_DIR)/tests/cases/top/registers.program.hex,$(TOP_BENCH_DIR)/case_diff_fault/registers.program.hex,tests/cases/checks/case_diff_mode_read.sed)
	$(call must_fail,python3 scripts/case_diff.py tests/cases/top $(TOP_BENCH_DIR)/case_diff_fault,$(TOP_BENCH_DIR)/case_diff_fault/check.log,a MODE read changed)
