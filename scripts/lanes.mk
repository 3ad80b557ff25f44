# ============================================================================
# lanes.mk
# Unit tables and trial synthesis by lane count
# ============================================================================

# Included by the Makefile after tools/tools.mk and scripts/checks.mk, whose SYNTH_RUN, plant
# and must_fail these rules use.

.PHONY: unit-table unit-table-rejects lanes-check

# ----------------------------------------------------------------------------
# unit-table: cells, flops and area of each unit of the tile
# ----------------------------------------------------------------------------

UNIT_TABLE_DIR := $(BUILD)/unit_table
UNIT_REPORT    ?= $(BUILD)/bpe_tile/synth/cells_by_module.rpt
UNIT_RESULTS   ?= $(BUILD)/bpe_tile/synth/results.rpt
UNIT_FORMAT    ?= text

# another netlist's statistics, such as a copy of release 1.0's, for a before and after table
UNIT_BEFORE    ?=

UNIT_TABLE      = python3 scripts/unit_table.py --top bpe_tile
UNIT_COMPARISON = $(if $(UNIT_BEFORE),--before $(UNIT_BEFORE))

unit-table:
	@$(UNIT_TABLE) --format $(UNIT_FORMAT) --report $(UNIT_REPORT) --results $(UNIT_RESULTS) $(UNIT_COMPARISON)

# The intact report must pass before each planted fault must fail.
UNIT_FAULTS := $(UNIT_TABLE_DIR)/fault

unit-table-rejects:
	@test -s $(UNIT_REPORT) || { echo "FAIL: no report $(UNIT_REPORT)"; exit 1; }
	@test -s $(UNIT_RESULTS) || { echo "FAIL: no results $(UNIT_RESULTS)"; exit 1; }
	@mkdir -p $(UNIT_FAULTS)
	@$(UNIT_TABLE) --report $(UNIT_REPORT) --results $(UNIT_RESULTS) > $(UNIT_FAULTS)/intact.log 2>&1 \
	  || { tail -5 $(UNIT_FAULTS)/intact.log; echo "FAIL: the intact report was rejected"; exit 1; }
	@echo "accepted: $(UNIT_REPORT)"
	$(call plant,$(UNIT_REPORT),$(UNIT_FAULTS)/garbled_line.rpt,tests/cases/checks/unit_table_garbled_line.sed)
	$(call must_fail,$(UNIT_TABLE) --report $(UNIT_FAULTS)/garbled_line.rpt --results $(UNIT_RESULTS),\
	  $(UNIT_FAULTS)/garbled_line.log,a cell line with a decimal comma)
	$(call plant,$(UNIT_REPORT),$(UNIT_FAULTS)/truncated.rpt,tests/cases/checks/unit_table_truncated.sed)
	$(call must_fail,$(UNIT_TABLE) --report $(UNIT_FAULTS)/truncated.rpt --results $(UNIT_RESULTS),\
	  $(UNIT_FAULTS)/truncated.log,a report cut off in the top's section)
	$(call plant,$(UNIT_REPORT),$(UNIT_FAULTS)/undefined_module.rpt,tests/cases/checks/unit_table_undefined_module.sed)
	$(call must_fail,$(UNIT_TABLE) --report $(UNIT_FAULTS)/undefined_module.rpt --results $(UNIT_RESULTS),\
	  $(UNIT_FAULTS)/undefined_module.log,a submodule without its section)
	$(call plant,$(UNIT_RESULTS),$(UNIT_FAULTS)/results.rpt,tests/cases/checks/unit_table_results_mismatch.sed)
	$(call must_fail,$(UNIT_TABLE) --report $(UNIT_REPORT) --results $(UNIT_FAULTS)/results.rpt,\
	  $(UNIT_FAULTS)/results_mismatch.log,results whose cell count differs)

# ----------------------------------------------------------------------------
# lanes-check: the tile synthesized at other lane counts
# ----------------------------------------------------------------------------

LANES_DIR     := $(BUILD)/lanes
LANES_COUNTS  ?= 2 4
LANES_PACKAGE := rtl/bpe_pkg.sv

lanes-check: THREADS = 4

# Each count gets a copy of the tile's files with LANES changed in the package. Every count
# runs even where one before it fails, so that one run lists every miss. An SDC line that
# synthesis cannot apply, or an index past the end of a lane array, is only a warning in its
# log, so every warning fails the count here.
lanes-check:
	@failed=""; \
	for lanes in $(LANES_COUNTS); do \
	  folder=$(LANES_DIR)/$$lanes; \
	  rm -rf $$folder && mkdir -p $$folder; \
	  cp --parents $(TILE_RTL) $$folder/; \
	  sed -i 's/^\(\s*localparam\s\+int\s\+LANES\s*=\s*\)[0-9]\+\s*;/\1'$$lanes';/' $$folder/$(LANES_PACKAGE); \
	  if [ "$$(grep -cE "^\s*localparam\s+int\s+LANES\s*=\s*$$lanes;" $$folder/$(LANES_PACKAGE))" != 1 ]; then \
	    echo "FAIL lanes $$lanes: no single LANES line set in $$folder/$(LANES_PACKAGE)"; failed="$$failed $$lanes"; continue; \
	  fi; \
	  \
	  echo "lanes $$lanes: synthesis of $$folder, $(THREADS) threads"; \
	  start=$$(date +%s); \
	  status=0; \
	  $(SYNTH_RUN) bpe_tile $$folder/synth $(THREADS) $(addprefix $$folder/,$(TILE_RTL)) > $$folder/synth.log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "lanes $$lanes: synthesis took $$seconds s, exit $$status" | tee $$folder/time.txt; \
	  if [ $$status != 0 ]; then \
	    tail -20 $$folder/synth.log; echo "FAIL lanes $$lanes: synthesis failed, see $$folder/synth.log"; failed="$$failed $$lanes"; continue; \
	  fi; \
	  if [ ! -s $$folder/synth/bpe_tile.v ]; then \
	    echo "FAIL lanes $$lanes: no netlist $$folder/synth/bpe_tile.v"; failed="$$failed $$lanes"; continue; \
	  fi; \
	  if grep "^Warning" $$folder/synth.log; then \
	    echo "FAIL lanes $$lanes: synthesis warned, see $$folder/synth.log"; failed="$$failed $$lanes"; continue; \
	  fi; \
	  \
	  $(UNIT_TABLE) --report $$folder/synth/cells_by_module.rpt --results $$folder/synth/results.rpt $(UNIT_COMPARISON) \
	    2>&1 | tee $$folder/unit_table.txt || { echo "FAIL lanes $$lanes: no unit table"; failed="$$failed $$lanes"; continue; }; \
	  grep -E "^(cells|registers|area|worst slack) " $$folder/synth/results.rpt | sed "s/^/lanes $$lanes: /" || true; \
	  echo; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL lanes-check: lane counts$$failed"; exit 1; fi; \
	echo "PASS lanes-check: lane counts $(LANES_COUNTS) synthesized"
