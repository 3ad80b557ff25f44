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
# tiles and memories have room for their names.
TOP_PICTURE = python3 scripts/top_picture.py --def $(BUILD)/bpe_top/final/bpe_top.def \
              --tile-def $(BUILD)/bpe_tile/final/bpe_tile.def

$(BUILD)/bpe_top/picture_final.sig: $(BUILD)/bpe_top/final/bpe_top.gds $(BUILD)/bpe_tile/final/bpe_tile.gds FORCE
	$(call signature,$(BUILD)/bpe_top/final/bpe_top.def $(BUILD)/bpe_tile/final/bpe_tile.def scripts/top_picture.py flow/kit.tcl flow/bpe_top.tcl,$(TOP_PICTURE))

$(BUILD)/bpe_top/reports/final.png: $(BUILD)/bpe_top/picture_final.sig
	@mkdir -p $(@D)
	$(call logged,$(TOP_PICTURE) --out $@,$(BUILD)/bpe_top/logs/picture_final.log)
	@test -s $@ || { tail -5 $(BUILD)/bpe_top/logs/picture_final.log; echo "no picture written"; exit 1; }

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
top-picture-final:  $(BUILD)/bpe_top/reports/final.png
top-bumps:          $(BUILD)/bpe_top/bumps.toml

# sign-off's early checks on the placed tile and on the top's netlist
early-tile: $(BUILD)/bpe_tile/4_place.odb
	signoff run signoff/bpe_tile.toml --early $(BUILD)/bpe_tile/4_place.def

early-top: $(BUILD)/bpe_top/synth/bpe_top.v
	signoff run signoff/bpe_top.toml --early $(BUILD)/bpe_top/synth/bpe_top.v

# ----------------------------------------------------------------------------
# Sign-off of both levels
# ----------------------------------------------------------------------------

# Both levels to GDS with the tile's views and the top's bump feed points, then sign-off of
# the tile, whose run the top's check of its levels reads, of the top, the project's own
# checks, the drop maps and pictures, and the hand-off views read back against sign-off.
# Every step runs even where one before it fails, so that one run lists every miss.
SIGNOFF_ARGS ?=

signoff: tile-final tile-views top-final top-bumps
	@status=0; \
	signoff run signoff/bpe_tile.toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/bpe_top.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory checks check-floorplan-bpe_tile check-floorplan-bpe_top || status=1; \
	$(MAKE) --no-print-directory ir-maps pictures cell-breakdown || status=1; \
	$(MAKE) --no-print-directory handoff-readback || status=1; \
	exit $$status

# Routed cells of each level by the step that made them
KIT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
           $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
           $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
           $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
           $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

.PHONY: cell-breakdown
cell-breakdown: $(BUILD)/bpe_tile/final/bpe_tile.gds $(BUILD)/bpe_top/final/bpe_top.gds
	python3 scripts/cell_breakdown.py $(BUILD)/bpe_tile/final/bpe_tile.v $(BUILD)/bpe_tile/final/bpe_tile.def \
	  $(KIT_LEFS) | tee $(BUILD)/bpe_tile/reports/cells_by_kind.txt
	python3 scripts/cell_breakdown.py $(BUILD)/bpe_top/final/bpe_top.v $(BUILD)/bpe_top/final/bpe_top.def \
	  $(KIT_LEFS) $(BUILD)/bpe_tile/final/bpe_tile.lef | tee $(BUILD)/bpe_top/reports/cells_by_kind.txt

# The routed layouts' pictures, copied where the README shows them
pictures: tile-picture-final top-picture-final
	cp $(BUILD)/bpe_tile/reports/final.png doc/images/bpe_tile.png
	cp $(BUILD)/bpe_top/reports/final.png doc/images/bpe_top.png

# ----------------------------------------------------------------------------
# Tests of every landing
# ----------------------------------------------------------------------------

# the reference model's own checks
model-check:
	python3 model/test_model.py

# each level's bench on the RTL, coverage, and mutants against the benches
function-tile:
	signoff run signoff/bpe_tile.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bpe_tile.function

function-top:
	signoff run signoff/bpe_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bpe_top.function

test: model-check function-tile function-top ci

# the tile through placement, its floorplan rules and equivalence, and both levels' early checks
ci: tile-place check-floorplan-bpe_tile equivalence-tile check-flow-faults early-tile early-top

versions:
	@$(TOOL_VERSIONS)
