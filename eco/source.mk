# ============================================================================
# source.mk
# Patched copy of the sources and its synthesis
# ============================================================================

# Release 1.5's rules, which the Makefile includes up to commit d628da6 after tools/tools.mk
# and scripts/checks.mk, whose SYNTH_RUN, plant and must_fail they use. The recipes share the
# Makefile's signature and logged. The RTL now holds the patches, so they no longer apply,
# and the Makefile leaves these rules out.

BUILD ?= build

ECO_BUILD   := $(BUILD)/bpe_top_eco
ECO_SOURCE  := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := $(sort $(shell find rtl tb model tests/cases/top -type f ! -name '*.pyc'))

# RTL files of the copy, as the ECO's design description lists them
ECO_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/bpe_top_eco.json)

.PHONY: eco-source eco-synth eco-case-diff eco-case-diff-rejects

eco-source: $(ECO_BUILD)/source.applied
eco-synth:  $(ECO_BUILD)/synth/bpe_top.v

# ----------------------------------------------------------------------------
# Copy of rtl/, tb/, model/ and tests/cases/top/ with the patches applied
# ----------------------------------------------------------------------------

$(ECO_BUILD)/source.sig: $(ECO_COPIED) $(ECO_PATCHES) FORCE
	$(call signature,$(ECO_COPIED) $(ECO_PATCHES),patch -p1 --forward --batch --fuzz=0)

# The copy is made again from the repository each time, so that a patch never meets its own
# output, and a patch that does not apply exactly stops the build.
$(ECO_BUILD)/source.applied: $(ECO_BUILD)/source.sig
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)/tests/cases
	@cp -r rtl tb model $(ECO_SOURCE)/
	@cp -r tests/cases/top $(ECO_SOURCE)/tests/cases/
	$(call logged,$(foreach patch,$(ECO_PATCHES),patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) -i $(abspath $(patch)) &&) true,$(ECO_BUILD)/logs/source.log)
	@cp $(ECO_BUILD)/logs/source.log $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, by the top's own synthesis step
# ----------------------------------------------------------------------------

$(ECO_BUILD)/synth.sig: $(ECO_BUILD)/source.applied FORCE
	$(call signature,$(ECO_RTL) tools/synth.tcl flow/kit.tcl flow/bpe_top.tcl constraints/bpe_top.sdc,$(SYNTH_RUN) $(THREADS) $(ECO_RTL))

$(ECO_BUILD)/synth/bpe_top.v: $(ECO_BUILD)/synth.sig
	$(call logged,$(SYNTH_RUN) bpe_top $(@D) $(THREADS) $(ECO_RTL),$(ECO_BUILD)/logs/synth.log)

# ----------------------------------------------------------------------------
# Cases of the copy
# ----------------------------------------------------------------------------

# The copy's cases must be what its own generator writes, and may differ from the
# repository's only in bit 3 of STATUS reads.
eco-case-diff: $(ECO_BUILD)/source.applied
	@rm -rf $(ECO_BUILD)/cases_written
	@python3 $(ECO_SOURCE)/model/gen_top_cases.py --output $(ECO_BUILD)/cases_written > $(ECO_BUILD)/logs/cases_written.log
	@diff -rq $(ECO_SOURCE)/tests/cases/top $(ECO_BUILD)/cases_written \
	  || { echo "FAIL: the copy's cases are not what its generator writes"; exit 1; }
	python3 scripts/case_diff.py tests/cases/top $(ECO_SOURCE)/tests/cases/top

eco-case-diff-rejects: $(ECO_BUILD)/source.applied
	@rm -rf $(ECO_BUILD)/case_diff_fault && mkdir -p $(ECO_BUILD)/case_diff_fault
	@cp $(ECO_SOURCE)/tests/cases/top/*.hex $(ECO_BUILD)/case_diff_fault/
	$(call plant,$(ECO_SOURCE)/tests/cases/top/registers.program.hex,$(ECO_BUILD)/case_diff_fault/registers.program.hex,tests/cases/checks/case_diff_mode_read.sed)
	$(call must_fail,python3 scripts/case_diff.py tests/cases/top $(ECO_BUILD)/case_diff_fault,$(ECO_BUILD)/case_diff_fault/check.log,a MODE read changed)
