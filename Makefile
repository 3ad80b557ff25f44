# ============================================================================
# Makefile
# Synthesis, layout and checks of the tile and the top
# ============================================================================

# OpenROAD-flow-scripts' flow folder, which holds the ASAP7 platform
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
include flow/backend.mk
include scripts/checks.mk
include scripts/lanes.mk
include flow/handoff.mk
include tb/top_bench.mk

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE

BUILD := build

.DEFAULT_GOAL := all

# RTL files of each level, as the design descriptions list them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_RTL ?= $(call design_files,designs/bpe_tile.json)
TOP_RTL  ?= $(call design_files,design.json)

# ----------------------------------------------------------------------------
# Signatures and runs
# ----------------------------------------------------------------------------

# A stage's signature holds its command and the sums of its inputs' contents. It is rewritten
# only when that text changes, so a stage runs again on new content, never on a new date alone.
define signature
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(sort $(1)); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# a command with its log; a failure shows the log's tail
define logged
	@mkdir -p $(dir $(2))
	@echo "$(notdir $(2:.log=)): $(1)" | cut -c1-160
	@{ $(1); } > $(2) 2>&1 || { tail -40 $(2); echo "failed, see $(2)"; exit 1; }
endef

LAYOUT_SCRIPTS = flow/common.tcl flow/kit.tcl tools/layout_steps.tcl

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------

# $(1) level, $(2) RTL files, $(3) inputs of the floorplan beyond the netlist
define level_rules

$(BUILD)/$(1)/synth.sig: $(2) FORCE
	$$(call signature,$(2) tools/synth.tcl flow/kit.tcl flow/$(1).tcl constraints/$(1).sdc,$$(SYNTH_RUN) $$(THREADS) $(2))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth.sig
	$$(call logged,$$(SYNTH_RUN) $(1) $$(@D) $$(THREADS) $(2),$(BUILD)/$(1)/logs/synth.log)

$(BUILD)/$(1)/floorplan.sig: $(BUILD)/$(1)/synth/$(1).v $(3) FORCE
	$$(call signature,$$(filter-out FORCE,$$^) $$(LAYOUT_SCRIPTS) flow/$(1).tcl flow/floorplan.tcl constraints/$(1).sdc,$$(LAYOUT_RUN))

$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/floorplan.sig
	$$(call logged,LEVEL=$(1) $$(LAYOUT_RUN) flow/floorplan.tcl,$(BUILD)/$(1)/logs/1_floorplan.log)

$(BUILD)/$(1)/pdn.sig: $(BUILD)/$(1)/1_floorplan.odb FORCE
	$$(call signature,$$(filter-out FORCE,$$^) $$(LAYOUT_SCRIPTS) flow/$(1).tcl flow/pdn.tcl flow/macro_grid.tcl constraints/$(1).sdc,$$(LAYOUT_RUN))

$(BUILD)/$(1)/2_pdn.odb: $(BUILD)/$(1)/pdn.sig
	$$(call logged,LEVEL=$(1) $$(LAYOUT_RUN) flow/pdn.tcl,$(BUILD)/$(1)/logs/2_pdn.log)

$(BUILD)/$(1)/scan.sig: $(BUILD)/$(1)/2_pdn.odb FORCE
	$$(call signature,$$(filter-out FORCE,$$^) $$(LAYOUT_SCRIPTS) flow/$(1).tcl flow/scan_swap.tcl constraints/$(1).sdc,$$(LAYOUT_RUN))

$(BUILD)/$(1)/3_scan.odb: $(BUILD)/$(1)/scan.sig
	$$(call logged,LEVEL=$(1) $$(LAYOUT_RUN) flow/scan_swap.tcl,$(BUILD)/$(1)/logs/3_scan.log)

$(BUILD)/$(1)/spares.sig: $(BUILD)/$(1)/3_scan.odb FORCE
	$$(call signature,$$(filter-out FORCE,$$^) $$(LAYOUT_SCRIPTS) flow/$(1).tcl flow/spares.tcl flow/spares_$(1).tcl constraints/$(1).sdc,$$(LAYOUT_RUN))

$(BUILD)/$(1)/3_spares.odb: $(BUILD)/$(1)/spares.sig
	$$(call logged,LEVEL=$(1) $$(LAYOUT_RUN) flow/spares.tcl,$(BUILD)/$(1)/logs/3_spares.log)

$(BUILD)/$(1)/place.sig: $(BUILD)/$(1)/3_spares.odb FORCE
	$$(call signature,$$(filter-out FORCE,$$^) $$(LAYOUT_SCRIPTS) flow/$(1).tcl flow/place.tcl constraints/$(1).sdc,$$(LAYOUT_RUN))

$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/place.sig
	$$(call logged,LEVEL=$(1) $$(LAYOUT_RUN) flow/place.tcl,$(BUILD)/$(1)/logs/4_place.log)

$(BUILD)/$(1)/picture.sig: $(BUILD)/$(1)/4_place.odb FORCE
	$$(call signature,$(BUILD)/$(1)/4_place.def flow/picture.tcl flow/kit.tcl flow/$(1).tcl,openroad)

$(BUILD)/$(1)/reports/4_place.png: $(BUILD)/$(1)/picture.sig
	$$(call logged,LEVEL=$(1) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl,$(BUILD)/$(1)/logs/picture.log)
	@test -s $$@ || { tail -5 $(BUILD)/$(1)/logs/picture.log; echo "no picture written"; exit 1; }

endef

$(eval $(call level_rules,bpe_tile,$(TILE_RTL),))
$(eval $(call level_rules,bpe_top,$(TOP_RTL),$(BUILD)/bpe_tile/final/bpe_tile.lef $(BUILD)/bpe_tile/final/bpe_tile_slow.lib flow/column.tcl flow/column_pins.tcl))

# ----------------------------------------------------------------------------
# Pictures of the routed levels
# ----------------------------------------------------------------------------

$(BUILD)/bpe_tile/picture_final.sig: $(BUILD)/bpe_tile/final/bpe_tile.gds FORCE
	$(call signature,$(BUILD)/bpe_tile/final/bpe_tile.def flow/picture.tcl flow/kit.tcl flow/bpe_tile.tcl,openroad)

$(BUILD)/bpe_tile/reports/final.png: $(BUILD)/bpe_tile/picture_final.sig
	$(call logged,LEVEL=bpe_tile STAGE=final QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl,$(BUILD)/bpe_tile/logs/picture_final.log)
	@test -s $@ || { tail -5 $(BUILD)/bpe_tile/logs/picture_final.log; echo "no picture written"; exit 1; }

# The top's column is drawn lying down, with the tile's cells inside each tile, so that its
# tiles and memories have room for their names. The top is the one that the checks judge
# (TOP_LEVEL_DIR in scripts/checks.mk).
TOP_PICTURE = python3 scripts/top_picture.py --def $(TOP_LEVEL_DIR)/final/bpe_top.def \
              --tile-def $(BUILD)/bpe_tile/final/bpe_tile.def

$(TOP_LEVEL_DIR)/picture_final.sig: $(TOP_LEVEL_DIR)/final/bpe_top.gds $(BUILD)/bpe_tile/final/bpe_tile.gds FORCE
	$(call signature,$(TOP_LEVEL_DIR)/final/bpe_top.def $(BUILD)/bpe_tile/final/bpe_tile.def scripts/top_picture.py flow/kit.tcl flow/bpe_top.tcl,$(TOP_PICTURE))

$(TOP_LEVEL_DIR)/reports/final.png: $(TOP_LEVEL_DIR)/picture_final.sig
	@mkdir -p $(@D)
	$(call logged,$(TOP_PICTURE) --out $@,$(TOP_LEVEL_DIR)/logs/picture_final.log)
	@test -s $@ || { tail -5 $(TOP_LEVEL_DIR)/logs/picture_final.log; echo "no picture written"; exit 1; }

# ----------------------------------------------------------------------------
# Tile abstract for the top
# ----------------------------------------------------------------------------

$(BUILD)/bpe_tile/abstract.sig: $(BUILD)/bpe_tile/4_place.odb FORCE
	$(call signature,$(filter-out FORCE,$^) $(LAYOUT_SCRIPTS) flow/bpe_tile.tcl flow/abstract.tcl constraints/bpe_tile.sdc,$(LAYOUT_RUN))

$(BUILD)/bpe_tile/views/bpe_tile.lef: $(BUILD)/bpe_tile/abstract.sig
	$(call logged,LEVEL=bpe_tile CORNER=slow $(LAYOUT_RUN) flow/abstract.tcl,$(BUILD)/bpe_tile/logs/abstract_slow.log)
	$(call logged,LEVEL=bpe_tile CORNER=typical $(LAYOUT_RUN) flow/abstract.tcl,$(BUILD)/bpe_tile/logs/abstract_typical.log)
	$(call logged,LEVEL=bpe_tile CORNER=fast $(LAYOUT_RUN) flow/abstract.tcl,$(BUILD)/bpe_tile/logs/abstract_fast.log)

$(BUILD)/bpe_tile/views/bpe_tile_slow.lib: $(BUILD)/bpe_tile/views/bpe_tile.lef

# ----------------------------------------------------------------------------
# Bumps of the top as sign-off feed points
# ----------------------------------------------------------------------------

$(BUILD)/bpe_top/bumps.toml: $(BUILD)/bpe_top/2_pdn.odb flow/write_bumps.tcl flow/bumps.tcl flow/bpe_top.tcl
	FLOW_HOME=$(FLOW_HOME) tclsh flow/write_bumps.tcl $(BUILD)/bpe_top/2_pdn.def > $@

# ----------------------------------------------------------------------------
# Equivalence of the tile's placed netlist with its RTL
# ----------------------------------------------------------------------------

TILE_EQUIVALENCE := $(BUILD)/bpe_tile/equivalence

$(BUILD)/bpe_tile/equivalence.sig: $(BUILD)/bpe_tile/4_place.odb $(TILE_RTL) FORCE
	$(call signature,$(BUILD)/bpe_tile/4_place.v $(TILE_RTL) tools/equivalence.sh tools/equivalence_job.sh,$(EQUIVALENCE_RUN))

$(TILE_EQUIVALENCE)/report.json: $(BUILD)/bpe_tile/equivalence.sig
	$(call logged,$(EQUIVALENCE_RUN) $(TILE_EQUIVALENCE) bpe_tile $(BUILD)/bpe_tile/4_place.v $(BUILD)/bpe_tile/synth/stages clk "scan_en: 0" $(TILE_RTL),$(BUILD)/bpe_tile/logs/equivalence.log)

# ----------------------------------------------------------------------------
# Floorplan and scan rules
# ----------------------------------------------------------------------------

check-floorplan-%: $(BUILD)/%/4_place.odb
	python3 scripts/check_floorplan.py $*

# Each check of the flow and of the floorplan script must stop on a planted fault.
TILE_FAULTS := unmatched_constraint unconstrained_endpoint unconnected_supply

check-flow-faults: $(BUILD)/bpe_tile/4_place.odb $(BUILD)/bpe_top/2_pdn.odb
	@mkdir -p $(BUILD)/bpe_tile/faults
	@for fault in $(TILE_FAULTS); do \
	  FAULT=$$fault LEVEL=bpe_tile $(LAYOUT_RUN) tests/cases/flow_faults.tcl > $(BUILD)/bpe_tile/faults/$$fault.log 2>&1 \
	    || { tail -5 $(BUILD)/bpe_tile/faults/$$fault.log; exit 1; }; \
	  grep "^caught" $(BUILD)/bpe_tile/faults/$$fault.log; \
	done
	@FAULT=illegal_macro LEVEL=bpe_top $(LAYOUT_RUN) tests/cases/flow_faults.tcl > $(BUILD)/bpe_tile/faults/illegal_macro.log 2>&1 \
	  || { tail -5 $(BUILD)/bpe_tile/faults/illegal_macro.log; exit 1; }
	@grep "^caught" $(BUILD)/bpe_tile/faults/illegal_macro.log
	@perl -0pe 's/(- res_valid .*?PLACED \( )\d+/$${1}0/s' $(BUILD)/bpe_tile/4_place.def > $(BUILD)/bpe_tile/faults/pin_moved.def
	@if python3 scripts/check_floorplan.py bpe_tile --def $(BUILD)/bpe_tile/faults/pin_moved.def > $(BUILD)/bpe_tile/faults/pin_moved.log; \
	  then echo "not caught: pin moved to the west edge"; exit 1; \
	  else echo "caught pin_moved: $$(grep -m1 MISS $(BUILD)/bpe_tile/faults/pin_moved.log)"; fi
	$(call plant,$(BUILD)/bpe_top/2_pdn.def,$(BUILD)/bpe_tile/faults/narrow_block.def,tests/cases/checks/floorplan_narrow_block.sed)
	@if python3 scripts/check_floorplan.py bpe_top --def $(BUILD)/bpe_tile/faults/narrow_block.def \
	  --scan-def $(BUILD)/bpe_top/2_pdn.def > $(BUILD)/bpe_tile/faults/narrow_block.log 2>&1; \
	  then echo "not caught: block narrowed below three bump columns"; exit 1; fi
	@grep -q "^MISS  block .* wide" $(BUILD)/bpe_tile/faults/narrow_block.log \
	  || { tail -5 $(BUILD)/bpe_tile/faults/narrow_block.log; echo "not caught: block narrowed below three bump columns"; exit 1; }
	@echo "caught narrow_block: $$(grep -m1 '^MISS  block' $(BUILD)/bpe_tile/faults/narrow_block.log)"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: all ci test model-check function-tile function-top synth-tile synth-top tile-floorplan tile-pdn tile-scan tile-spares tile-place tile-abstract \
        tile-picture tile-picture-final top-picture-final top-floorplan top-pdn top-scan top-spares top-place top-picture top-bumps equivalence-tile \
        early-tile early-top check-flow-faults versions signoff pictures \
        handoff handoff-readback handoff-readback-rejects

all: tile-place tile-abstract tile-picture equivalence-tile top-place top-picture top-bumps \
     check-floorplan-bpe_tile check-floorplan-bpe_top

synth-tile:         $(BUILD)/bpe_tile/synth/bpe_tile.v
tile-floorplan:     $(BUILD)/bpe_tile/1_floorplan.odb
tile-pdn:           $(BUILD)/bpe_tile/2_pdn.odb
tile-scan:          $(BUILD)/bpe_tile/3_scan.odb
tile-spares:        $(BUILD)/bpe_tile/3_spares.odb
tile-place:         $(BUILD)/bpe_tile/4_place.odb
tile-abstract:      $(BUILD)/bpe_tile/views/bpe_tile.lef
tile-picture:       $(BUILD)/bpe_tile/reports/4_place.png
tile-picture-final: $(BUILD)/bpe_tile/reports/final.png
equivalence-tile:   $(TILE_EQUIVALENCE)/report.json

synth-top:          $(BUILD)/bpe_top/synth/bpe_top.v
top-floorplan:      $(BUILD)/bpe_top/1_floorplan.odb
top-pdn:            $(BUILD)/bpe_top/2_pdn.odb
top-scan:           $(BUILD)/bpe_top/3_scan.odb
top-spares:         $(BUILD)/bpe_top/3_spares.odb
top-place:          $(BUILD)/bpe_top/4_place.odb
top-picture:        $(BUILD)/bpe_top/reports/4_place.png
top-picture-final:  $(TOP_LEVEL_DIR)/reports/final.png
top-bumps:          $(BUILD)/bpe_top/bumps.toml

# sign-off's early checks on the placed tile and on the top's netlist
early-tile: $(BUILD)/bpe_tile/4_place.odb
	signoff run signoff/bpe_tile.toml --early $(BUILD)/bpe_tile/4_place.def

early-top: $(BUILD)/bpe_top/synth/bpe_top.v
	signoff run signoff/bpe_top.toml --early $(BUILD)/bpe_top/synth/bpe_top.v

# ----------------------------------------------------------------------------
# Sign-off of the release
# ----------------------------------------------------------------------------

# The prerequisites build both levels to GDS. The steps then compare the tile's layout with
# release 1.4's sums, since its netlist has not changed, sign off the tile, whose run the top's
# check of its levels reads, and the top, and run the project's own checks on the top, the drop
# maps, pictures, cell breakdown and the hand-off views read back against sign-off.
#
# Each step runs even where one before it fails, with its output in STEPS_DIR/STEP.log, and
# the table at the end gives each step's verdict. A step is open where all that it missed
# stands in signoff/pending, as with sign-off's own SIGNOFF OPEN: the target then ends with
# status 0 and its last line says OPEN. Any failed step makes it end in an error.
SIGNOFF_ARGS ?=
STEPS_DIR     = $(BUILD)/signoff_steps/$@

# The steps' own makes take the layouts that the prerequisites built as they are.
BUILT_AS_IS = $(foreach file,$(BUILD)/bpe_tile/4_place.odb $(BUILD)/bpe_top/4_place.odb $(BUILD)/bpe_tile/final/bpe_tile.gds \
                $(BUILD)/bpe_top/final/bpe_top.gds,-o $(file))

# the project's own checks and views
TOP_STEPS = check-x_after_reset $(SHARED_CHECKS) spare-report check-floorplan-bpe_tile check-floorplan-bpe_top \
            ir-maps pictures cell-breakdown handoff-readback

# $(1) step, $(2) its command
define signoff_step
	@mkdir -p $(STEPS_DIR)
	@echo "== $(1)"
	@if { $(2); } 2>&1 | tee $(STEPS_DIR)/$(1).log; then status=0; else status=1; fi; echo $$status > $(STEPS_DIR)/$(1).status

endef

# $(1) step, $(2) settings of the top that the checks judge
signoff_check_step = $(call signoff_step,$(1),$(MAKE) --no-print-directory $(2) $(BUILT_AS_IS) $(1))

# $(1) steps in their order
define signoff_table
	@failed=""; opened=""; partial=""; \
	echo; printf '%-32s %s\n' step verdict; \
	for step in $(1); do \
	  log=$(STEPS_DIR)/$$step.log; \
	  if [ "$$(cat $(STEPS_DIR)/$$step.status 2>/dev/null)" != 0 ]; then verdict=FAIL; failed="$$failed $$step"; \
	  elif grep -q "^OPEN \|^SIGNOFF OPEN" $$log; then verdict=OPEN; opened="$$opened $$step"; \
	  elif grep -q "^SIGNOFF PARTIAL" $$log; then verdict=PARTIAL; partial="$$partial $$step"; \
	  else verdict=PASS; fi; \
	  printf '%-32s %s\n' $$step $$verdict; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL in$$failed (logs in $(STEPS_DIR))"; exit 1; fi; \
	if [ -n "$$opened$$partial" ]; then \
	  echo "$@: $${opened:+OPEN in$$opened (listed in signoff/pending)}$${partial:+ PARTIAL in$$partial}, not signed off"; \
	  exit 0; fi; \
	echo "$@: PASS in all $(words $(1)) steps"
endef

signoff: tile-final tile-views top-final top-bumps top-bench
	@rm -rf $(STEPS_DIR)
	$(call signoff_step,tile_layout_1_4,grep ' build/bpe_tile/' signoff/release_1_4.sha256 | sha256sum --check --strict)
	$(call signoff_step,signoff_bpe_tile,signoff run signoff/bpe_tile.toml $(SIGNOFF_ARGS))
	$(call signoff_step,signoff_bpe_top,signoff run signoff/bpe_top.toml $(SIGNOFF_ARGS))
	$(foreach step,$(TOP_STEPS),$(call signoff_check_step,$(step),TOP_SIGNOFF=bpe_top))
	$(call signoff_table,tile_layout_1_4 signoff_bpe_tile signoff_bpe_top $(TOP_STEPS))

# Routed cells of each level by the step that made them
KIT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
           $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
           $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
           $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
           $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

# The top is the one that the checks judge, and a change's used spares are a kind of their own.
.PHONY: cell-breakdown
cell-breakdown: $(BUILD)/bpe_tile/final/bpe_tile.gds $(TOP_LEVEL_DIR)/final/bpe_top.gds
	@mkdir -p $(call level_reports,bpe_tile) $(call level_reports,bpe_top)
	python3 scripts/cell_breakdown.py $(BUILD)/bpe_tile/final/bpe_tile.v $(BUILD)/bpe_tile/final/bpe_tile.def \
	  $(KIT_LEFS) | tee $(call level_reports,bpe_tile)/cells_by_kind.txt
	python3 scripts/cell_breakdown.py $(if $(USED_SPARES),--used $(USED_SPARES)) $(call final_layout,bpe_top,v) \
	  $(call final_layout,bpe_top,def) $(KIT_LEFS) $(BUILD)/bpe_tile/final/bpe_tile.lef \
	  | tee $(call level_reports,bpe_top)/cells_by_kind.txt

# The routed layouts' pictures, copied where the README shows them
pictures: tile-picture-final top-picture-final
	@mkdir -p $(IMAGES_DIR)
	cp $(BUILD)/bpe_tile/reports/final.png $(IMAGES_DIR)/bpe_tile.png
	cp $(TOP_LEVEL_DIR)/reports/final.png $(IMAGES_DIR)/bpe_top.png

# ----------------------------------------------------------------------------
# Tests of every landing
# ----------------------------------------------------------------------------

# the reference model's own checks
model-check:
	python3 model/test_model.py

# each level's bench on the RTL, coverage, and mutants against the benches
function-tile:
	signoff run signoff/bpe_tile.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bpe_tile.function

function-top: top-bench
	signoff run signoff/bpe_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bpe_top.function

test: model-check function-tile function-top top-case-diff top-case-diff-rejects ci

# the tile through placement, its floorplan rules and equivalence, and both levels' early checks
ci: tile-place check-floorplan-bpe_tile equivalence-tile check-flow-faults early-tile early-top

versions:
	@$(TOOL_VERSIONS)
