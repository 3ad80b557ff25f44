# ============================================================================
# handoff.mk
# Hand-off views of both levels and their read-back
# ============================================================================

# Included by the Makefile after scripts/checks.mk, whose plant and must_fail definitions the
# rejects share, as the recipes share the Makefile's signature and logged.

# The views are read from the final layouts as they stand, like the checks, and follow their
# content through the signatures; make tile-final tile-views top-final builds them first. The
# top is the one that the checks judge (TOP_SIGNOFF in scripts/checks.mk), whose views go to
# its own folder where it is not bpe_top.

HANDOFF_DIR   := $(OUTPUT_DIR)/handoff
HANDOFF_FAULT := $(OUTPUT_DIR)/handoff_fault

# Parasitics come from the extractor that sign-off runs, since the layout tool's own read 7
# to 8 ps more setup slack at the top than sign-off's. The read-back times in OpenSTA, as
# sign-off does: the layout tool counts an output delay from its reference register's early
# clock arrival, which read 17 ps (func) and 77 ps (shift) less setup slack at the top.
EXTRACT_RUN  = openroad -threads $(THREADS) -no_splash -exit
READBACK_RUN = sta -no_splash -threads $(THREADS) -exit

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift

# the commit that the views stand for, marked when the work tree differs from it
HANDOFF_COMMIT = $(shell git rev-parse --short=12 HEAD)$(if $(shell git status --porcelain),-dirty)

# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------

# the final files of a level that the views read, which must exist
final_files = $(foreach kind,$(2),$(call final_layout,$(1),$(kind)))
define need_final
	@for file in $(1); do test -s $$file || { echo "FAIL: $$file is missing; make tile-final tile-views top-final"; exit 1; }; done
endef

# $(1) level, $(2) abstracts of its hardened blocks that its DEF places, $(3) hand-off timing
# views of those blocks
define handoff_rules

$(HANDOFF_DIR)/$(1)/layout.sig: FORCE
	$$(call need_final,$(call final_files,$(1),gds def odb))
	$$(call signature,$(call final_layout,$(1),gds),cp)

$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_DIR)/$(1)/layout.sig
	cp $(call final_layout,$(1),gds) $$@

$(HANDOFF_DIR)/$(1)/parasitics.sig: FORCE
	$$(call need_final,$(call final_files,$(1),def) $(2))
	$$(call signature,$(call final_layout,$(1),def) $(2) $$(LAYOUT_SCRIPTS) flow/$(1).tcl flow/handoff.tcl,$$(EXTRACT_RUN))

$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_DIR)/$(1)/parasitics.sig
	$$(call logged,STEP=parasitics LEVEL=$(1) BUILD_DIR=$(call level_dir,$(1)) HANDOFF=$(HANDOFF_DIR)/$(1) $$(EXTRACT_RUN) flow/handoff.tcl,$(HANDOFF_DIR)/logs/$(1)_parasitics.log)
	cp $(HANDOFF_DIR)/$(1)/$(1)_TT.spef $(HANDOFF_DIR)/$(1)/$(1)_SS.spef
	cp $(HANDOFF_DIR)/$(1)/$(1)_TT.spef $(HANDOFF_DIR)/$(1)/$(1)_FF.spef

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef): $(HANDOFF_DIR)/$(1)/$(1).v

$(HANDOFF_DIR)/$(1)/constraints.sig: $(HANDOFF_DIR)/$(1)/$(1).v $(3) FORCE
	$$(call need_final,$(call final_files,$(1),odb))
	$$(call signature,$(call final_layout,$(1),odb) $(HANDOFF_DIR)/$(1)/$(1)_SS.spef $(3) $$(LAYOUT_SCRIPTS) flow/$(1).tcl flow/handoff.tcl constraints/$(1).sdc,$$(LAYOUT_RUN))

$(HANDOFF_DIR)/$(1)/$(1)_func.sdc: $(HANDOFF_DIR)/$(1)/constraints.sig
	$$(call logged,STEP=constraints LEVEL=$(1) BUILD_DIR=$(call level_dir,$(1)) HANDOFF=$(HANDOFF_DIR)/$(1) $$(LAYOUT_RUN) flow/handoff.tcl,$(HANDOFF_DIR)/logs/$(1)_constraints.log)

$(HANDOFF_DIR)/$(1)/$(1)_shift.sdc: $(HANDOFF_DIR)/$(1)/$(1)_func.sdc

endef

TILE_HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/bpe_tile/bpe_tile_$(corner).lib)

$(eval $(call handoff_rules,bpe_tile,,))
$(eval $(call handoff_rules,bpe_top,$(BUILD)/bpe_tile/final/bpe_tile.lef,$(TILE_HANDOFF_LIBS)))

# ----------------------------------------------------------------------------
# Abstract and timing models
# ----------------------------------------------------------------------------

# The tile's views are the flow's own, written one corner a session from constraints without
# set_driving_cell; sign-off times the top with them.
TILE_VIEW_FILES := $(BUILD)/bpe_tile/final/bpe_tile.lef $(BUILD)/bpe_tile/final/bpe_tile_slow.lib \
                   $(BUILD)/bpe_tile/final/bpe_tile_typical.lib $(BUILD)/bpe_tile/final/bpe_tile_fast.lib

$(HANDOFF_DIR)/bpe_tile/models.sig: FORCE
	$(call need_final,$(TILE_VIEW_FILES))
	$(call signature,$(TILE_VIEW_FILES),cp)

$(HANDOFF_DIR)/bpe_tile/bpe_tile.lef: $(HANDOFF_DIR)/bpe_tile/models.sig
	cp $(BUILD)/bpe_tile/final/bpe_tile_slow.lib $(@D)/bpe_tile_SS.lib
	cp $(BUILD)/bpe_tile/final/bpe_tile_typical.lib $(@D)/bpe_tile_TT.lib
	cp $(BUILD)/bpe_tile/final/bpe_tile_fast.lib $(@D)/bpe_tile_FF.lib
	cp $(BUILD)/bpe_tile/final/bpe_tile.lef $@

$(TILE_HANDOFF_LIBS): $(HANDOFF_DIR)/bpe_tile/bpe_tile.lef

# The top's abstract, then its model of each corner in a session of its own.
$(HANDOFF_DIR)/bpe_top/models.sig: $(HANDOFF_DIR)/bpe_top/bpe_top.v $(TILE_HANDOFF_LIBS) FORCE
	$(call need_final,$(call final_files,bpe_top,odb))
	$(call signature,$(call final_layout,bpe_top,odb) $(HANDOFF_DIR)/bpe_top/bpe_top_TT.spef $(TILE_HANDOFF_LIBS) \
	  $(LAYOUT_SCRIPTS) flow/bpe_top.tcl flow/handoff.tcl constraints/bpe_top.sdc,$(LAYOUT_RUN))

TOP_HANDOFF_RUN = LEVEL=bpe_top BUILD_DIR=$(TOP_LEVEL_DIR) HANDOFF=$(HANDOFF_DIR)/bpe_top $(LAYOUT_RUN) flow/handoff.tcl

$(HANDOFF_DIR)/bpe_top/bpe_top.lef: $(HANDOFF_DIR)/bpe_top/models.sig
	$(call logged,STEP=abstract $(TOP_HANDOFF_RUN),$(HANDOFF_DIR)/logs/bpe_top_abstract.log)
	$(call logged,STEP=liberty CORNER=SS $(TOP_HANDOFF_RUN),$(HANDOFF_DIR)/logs/bpe_top_liberty_SS.log)
	$(call logged,STEP=liberty CORNER=TT $(TOP_HANDOFF_RUN),$(HANDOFF_DIR)/logs/bpe_top_liberty_TT.log)
	$(call logged,STEP=liberty CORNER=FF $(TOP_HANDOFF_RUN),$(HANDOFF_DIR)/logs/bpe_top_liberty_FF.log)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/bpe_top/bpe_top_$(corner).lib): $(HANDOFF_DIR)/bpe_top/bpe_top.lef

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

# level:kind:corner:mode:file of every view
handoff_entries = $(1):gds:-:-:$(HANDOFF_DIR)/$(1)/$(1).gds \
                  $(1):lef:-:-:$(HANDOFF_DIR)/$(1)/$(1).lef \
                  $(foreach corner,$(HANDOFF_CORNERS),$(1):liberty:$(corner):func:$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib) \
                  $(1):netlist:-:-:$(HANDOFF_DIR)/$(1)/$(1).v \
                  $(foreach corner,$(HANDOFF_CORNERS),$(1):spef:$(corner):-:$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),$(1):sdc:-:$(mode):$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc)

HANDOFF_ENTRIES := $(call handoff_entries,bpe_tile) $(call handoff_entries,bpe_top)
HANDOFF_VIEWS   := $(foreach entry,$(HANDOFF_ENTRIES),$(lastword $(subst :, ,$(entry))))

HANDOFF_NOTE_gds               := copy of the final GDS
HANDOFF_NOTE_lef               := abstract of the final layout
HANDOFF_NOTE_liberty_bpe_tile  := copy of the view that the flow wrote and sign-off read, timed on the hand-off parasitics; func mode; one corner a session without driving cells
HANDOFF_NOTE_liberty_bpe_top   := func mode; one corner a session without driving cells; timed on the hand-off parasitics with the tile view of the same corner
HANDOFF_NOTE_netlist           := final layout without fill and tap cells
HANDOFF_NOTE_spef              := ASAP7 has one RC rule set, so SS, TT and FF hold the same extraction (no maximum or minimum RC)
HANDOFF_NOTE_sdc               := stands alone; port delays count from a register clock pin chosen at SS and FF together

# field $(1) of entry $(2), and the entry's row with the file's sum
entry_field  = $(word $(1),$(subst :, ,$(2)))
manifest_row = printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' $(patsubst $(HANDOFF_DIR)/%,%,$(call entry_field,5,$(1))) \
  $(wordlist 1,4,$(subst :, ,$(1))) "$$(sha256sum $(call entry_field,5,$(1)) | cut -c1-64)" '$(HANDOFF_COMMIT)' \
  '$(or $(HANDOFF_NOTE_$(call entry_field,2,$(1))_$(call entry_field,1,$(1))),$(HANDOFF_NOTE_$(call entry_field,2,$(1))))';

$(HANDOFF_DIR)/manifest.sig: $(HANDOFF_VIEWS) FORCE
	$(call signature,$(HANDOFF_VIEWS),manifest $(HANDOFF_COMMIT))

$(HANDOFF_DIR)/manifest.tsv: $(HANDOFF_DIR)/manifest.sig
	@{ printf 'file\tlevel\tkind\tcorner\tmode\tsha256\tcommit\tnote\n'; \
	  $(foreach entry,$(HANDOFF_ENTRIES),$(call manifest_row,$(entry))) } > $@.new
	@mv $@.new $@
	@echo "$@: $(words $(HANDOFF_ENTRIES)) views of commit $(HANDOFF_COMMIT)"

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# $(1) check, $(2) settings, $(3) hand-off folder
readback_run = CHECK=$(1) $(2) HANDOFF=$(3) WORK=$(3)/readback $(READBACK_RUN) scripts/check_handoff.tcl

# each level's final DEF and the sign-off run that its views are compared with
readback_sources = DEF=$(call final_layout,$(1),def) \
                   SIGNOFF_REPORT=$(if $(filter bpe_top,$(1)),$(TOP_SIGNOFF_DIR),$(BUILD)/signoff/$(1))/report.json

# Every run goes ahead, and the target fails after all of them if any failed: each level's
# timing at SS, TT and FF in both modes against its sign-off, each level's model against its
# flat port figures at each corner, and each level's LEF pins against its final DEF. The
# tile's model is the one that the top's layout and sign-off read.
READBACK_RUNS := $(foreach level,bpe_top bpe_tile,$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(level)/timing/$(corner)/$(mode)))) \
                 $(foreach level,bpe_top bpe_tile,$(foreach corner,$(HANDOFF_CORNERS),$(level)/ports/$(corner)/func $(level)/model/$(corner)/func)) \
                 bpe_tile/pins/-/- bpe_top/pins/-/-

handoff-readback: handoff
	@mkdir -p $(HANDOFF_DIR)/readback
	@missed=0; \
	for run in $(READBACK_RUNS); do \
	  IFS=/ read -r level check corner mode <<< "$$run"; \
	  log=$(HANDOFF_DIR)/readback/$$level.$$check.$$corner.$$mode.log; \
	  if [ $$level = bpe_top ]; then sources="$(call readback_sources,bpe_top)"; \
	  else sources="$(call readback_sources,bpe_tile)"; fi; \
	  env $$sources $(call readback_run,$$check,LEVEL=$$level CORNER=$$corner MODE=$$mode,$(HANDOFF_DIR)) \
	    > $$log 2>&1 || missed=1; \
	  grep "^handoff\|^FAIL\|^PASS" $$log || { tail -5 $$log; echo "FAIL handoff $$check: $$run gave no verdict"; missed=1; }; \
	done; \
	exit $$missed

# A copy of the hand-off folder with every view linked, for one planted fault; each check of
# the read-back must fail on its own fault.
define handoff_copy
	@rm -rf $(1) && mkdir -p $(1)/bpe_tile $(1)/bpe_top $(1)/readback
	@for view in $(HANDOFF_VIEWS); do ln -s $(abspath $(HANDOFF_DIR))/$${view#$(HANDOFF_DIR)/} $(1)/$${view#$(HANDOFF_DIR)/}; done
endef

handoff-readback-rejects: handoff
	$(call handoff_copy,$(HANDOFF_FAULT)/corner)
	@rm $(HANDOFF_FAULT)/corner/bpe_tile/bpe_tile_SS.lib
	@cp $(HANDOFF_DIR)/bpe_tile/bpe_tile_FF.lib $(HANDOFF_FAULT)/corner/bpe_tile/bpe_tile_SS.lib
	$(call must_fail,$(call readback_run,timing,LEVEL=bpe_top CORNER=SS MODE=func $(call readback_sources,bpe_top),$(HANDOFF_FAULT)/corner),\
	  $(HANDOFF_FAULT)/corner/timing.log,the tile's FF model given as its SS one)
	@grep -q "^FAIL handoff timing: bpe_top SS: " $(HANDOFF_FAULT)/corner/timing.log \
	  || { echo "FAIL: the tile's FF model given as its SS one was rejected for another cause"; exit 1; }
	$(call handoff_copy,$(HANDOFF_FAULT)/model)
	@rm $(HANDOFF_FAULT)/model/bpe_top/bpe_top_FF.lib
	@cp $(HANDOFF_DIR)/bpe_top/bpe_top_SS.lib $(HANDOFF_FAULT)/model/bpe_top/bpe_top_FF.lib
	@$(call readback_run,ports,LEVEL=bpe_top CORNER=FF $(call readback_sources,bpe_top),$(HANDOFF_FAULT)/model) > $(HANDOFF_FAULT)/model/ports.log 2>&1 \
	  || { tail -5 $(HANDOFF_FAULT)/model/ports.log; echo "FAIL: the flat port figures of the planted copy were not written"; exit 1; }
	$(call must_fail,$(call readback_run,model,LEVEL=bpe_top CORNER=FF $(call readback_sources,bpe_top),$(HANDOFF_FAULT)/model),\
	  $(HANDOFF_FAULT)/model/model.log,the top's SS model given as its FF one)
	$(call handoff_copy,$(HANDOFF_FAULT)/typical)
	@rm $(HANDOFF_FAULT)/typical/bpe_tile/bpe_tile_TT.lib
	$(call plant,$(HANDOFF_DIR)/bpe_tile/bpe_tile_FF.lib,$(HANDOFF_FAULT)/typical/bpe_tile/bpe_tile_TT.lib,tests/cases/handoff/fast_model_as_typical.sed)
	@$(call readback_run,ports,LEVEL=bpe_tile CORNER=TT,$(HANDOFF_FAULT)/typical) > $(HANDOFF_FAULT)/typical/ports.log 2>&1 \
	  || { tail -5 $(HANDOFF_FAULT)/typical/ports.log; echo "FAIL: the flat port figures of the planted copy were not written"; exit 1; }
	$(call must_fail,$(call readback_run,model,LEVEL=bpe_tile CORNER=TT,$(HANDOFF_FAULT)/typical),\
	  $(HANDOFF_FAULT)/typical/model.log,the tile's FF model relabelled as its TT one)
	$(call handoff_copy,$(HANDOFF_FAULT)/pins)
	@rm $(HANDOFF_FAULT)/pins/bpe_top/bpe_top.lef
	$(call plant,$(HANDOFF_DIR)/bpe_top/bpe_top.lef,$(HANDOFF_FAULT)/pins/bpe_top/bpe_top.lef,tests/cases/handoff/lef_pin_layer.sed)
	$(call must_fail,$(call readback_run,pins,LEVEL=bpe_top $(call readback_sources,bpe_top),$(HANDOFF_FAULT)/pins),\
	  $(HANDOFF_FAULT)/pins/pins.log,the top's first LEF pin on another layer)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

handoff: $(HANDOFF_DIR)/manifest.tsv
