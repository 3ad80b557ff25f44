# ============================================================================
# backend.mk
# Scan chains, clock tree, routing, finish, views and ECO
# ============================================================================

# Included by the Makefile, whose signature and logged definitions the recipes share. The
# rules are made as the file is read, so the build folder is set here too.
BUILD ?= build

# Scripts that the routing step sources or runs besides route.tcl
ROUTE_SCRIPTS = flow/clock_pins.tcl flow/block_clock_tree.tcl flow/signoff_hold.tcl flow/extract_rc.tcl flow/flat_ports.tcl scripts/flat_design.tcl

# Sign-off's parasitics of a level's final layout, which the ECO starts from
SIGNOFF_SPEF = build/signoff/$(1)/parasitics/SS.spef build/signoff/$(1)/parasitics/FF.spef

# ----------------------------------------------------------------------------
# Stages of one level after placement
# ----------------------------------------------------------------------------

# $(1) level, $(2) timing views of its hardened blocks, which every stage reads, $(3) their
# layouts, which the final GDS merges
define backend_rules

$(BUILD)/$(1)/stitch.sig: $(BUILD)/$(1)/4_place.odb $(2) FORCE
	$$(call signature,$$(filter-out FORCE,$$^) $$(LAYOUT_SCRIPTS) flow/$(1).tcl flow/scan_stitch.tcl constraints/$(1).sdc,$$(LAYOUT_RUN))

$(BUILD)/$(1)/5_stitch.odb: $(BUILD)/$(1)/stitch.sig
	$$(call logged,LEVEL=$(1) $$(LAYOUT_RUN) flow/scan_stitch.tcl,$(BUILD)/$(1)/logs/5_stitch.log)

$(BUILD)/$(1)/cts.sig: $(BUILD)/$(1)/5_stitch.odb $(2) FORCE
	$$(call signature,$$(filter-out FORCE,$$^) $$(LAYOUT_SCRIPTS) flow/$(1).tcl flow/cts.tcl flow/spare_clocks.tcl flow/block_clock_tree.tcl constraints/$(1).sdc,$$(LAYOUT_RUN))

$(BUILD)/$(1)/6_cts.odb: $(BUILD)/$(1)/cts.sig
	$$(call logged,LEVEL=$(1) $$(LAYOUT_RUN) flow/cts.tcl,$(BUILD)/$(1)/logs/6_cts.log)

$(BUILD)/$(1)/route.sig: $(BUILD)/$(1)/6_cts.odb $(2) FORCE
	$$(call signature,$$(filter-out FORCE,$$^) $$(LAYOUT_SCRIPTS) flow/$(1).tcl flow/route.tcl $$(ROUTE_SCRIPTS) constraints/$(1).sdc,$$(LAYOUT_RUN))

$(BUILD)/$(1)/7_route.odb: $(BUILD)/$(1)/route.sig
	$$(call logged,LEVEL=$(1) $$(LAYOUT_RUN) flow/route.tcl,$(BUILD)/$(1)/logs/7_route.log)

$(BUILD)/$(1)/final.sig: $(BUILD)/$(1)/7_route.odb $(2) $(3) FORCE
	$$(call signature,$$(filter-out FORCE,$$^) $$(LAYOUT_SCRIPTS) flow/$(1).tcl flow/finish.tcl constraints/$(1).sdc,$$(LAYOUT_RUN))

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final.sig
	$$(call logged,LEVEL=$(1) $$(LAYOUT_RUN) flow/finish.tcl,$(BUILD)/$(1)/logs/8_final.log)

$(BUILD)/$(1)/final/$(1).odb: $(BUILD)/$(1)/final/$(1).gds

$(BUILD)/$(1)/eco.sig: $(BUILD)/$(1)/final/$(1).odb $(2) $(3) FORCE
	$$(call signature,$$(filter-out FORCE,$$^) $$(call SIGNOFF_SPEF,$(1)) $$(LAYOUT_SCRIPTS) flow/$(1).tcl flow/eco.tcl constraints/$(1).sdc,$$(LAYOUT_RUN))

$(BUILD)/$(1)/eco/$(1).gds: $(BUILD)/$(1)/eco.sig
	$$(call logged,LEVEL=$(1) $$(LAYOUT_RUN) flow/eco.tcl,$(BUILD)/$(1)/logs/9_eco.log)

endef

TILE_VIEWS := $(BUILD)/bpe_tile/final/bpe_tile_slow.lib $(BUILD)/bpe_tile/final/bpe_tile_fast.lib \
              $(BUILD)/bpe_tile/final/bpe_tile_slow.insertion.tsv $(BUILD)/bpe_tile/final/bpe_tile_fast.insertion.tsv

$(eval $(call backend_rules,bpe_tile,,))
$(eval $(call backend_rules,bpe_top,$(TILE_VIEWS),$(BUILD)/bpe_tile/final/bpe_tile.gds))

# ----------------------------------------------------------------------------
# Views of the routed tile
# ----------------------------------------------------------------------------

# Each corner in a run of its own, with only that corner's libraries. The views are timed on
# the final DEF's extraction in OpenROAD, as the hand-off's and sign-off's parasitics are; the
# layout tool's own extraction gave the tile 10% more wire capacitance.
$(BUILD)/bpe_tile/views.sig: $(BUILD)/bpe_tile/final/bpe_tile.odb FORCE
	$(call signature,$(filter-out FORCE,$^) $(BUILD)/bpe_tile/final/bpe_tile.def $(LAYOUT_SCRIPTS) flow/bpe_tile.tcl flow/views.tcl flow/insertion.tcl flow/handoff.tcl constraints/bpe_tile.sdc,$(LAYOUT_RUN) $(EXTRACT_RUN))

$(BUILD)/bpe_tile/final/bpe_tile.lef: $(BUILD)/bpe_tile/views.sig
	$(call logged,STEP=parasitics LEVEL=bpe_tile HANDOFF=$(BUILD)/bpe_tile/final/parasitics $(EXTRACT_RUN) flow/handoff.tcl,$(BUILD)/bpe_tile/logs/views_parasitics.log)
	$(call logged,LEVEL=bpe_tile CORNER=slow $(LAYOUT_RUN) flow/views.tcl,$(BUILD)/bpe_tile/logs/views_slow.log)
	$(call logged,LEVEL=bpe_tile CORNER=typical $(LAYOUT_RUN) flow/views.tcl,$(BUILD)/bpe_tile/logs/views_typical.log)
	$(call logged,LEVEL=bpe_tile CORNER=fast $(LAYOUT_RUN) flow/views.tcl,$(BUILD)/bpe_tile/logs/views_fast.log)
	$(call logged,LEVEL=bpe_tile CORNER=slow $(LAYOUT_RUN) flow/insertion.tcl,$(BUILD)/bpe_tile/logs/insertion_slow.log)
	$(call logged,LEVEL=bpe_tile CORNER=typical $(LAYOUT_RUN) flow/insertion.tcl,$(BUILD)/bpe_tile/logs/insertion_typical.log)
	$(call logged,LEVEL=bpe_tile CORNER=fast $(LAYOUT_RUN) flow/insertion.tcl,$(BUILD)/bpe_tile/logs/insertion_fast.log)

$(BUILD)/bpe_tile/final/bpe_tile_slow.lib $(BUILD)/bpe_tile/final/bpe_tile_typical.lib \
$(BUILD)/bpe_tile/final/bpe_tile_fast.lib $(BUILD)/bpe_tile/final/bpe_tile_slow.insertion.tsv \
$(BUILD)/bpe_tile/final/bpe_tile_fast.insertion.tsv: $(BUILD)/bpe_tile/final/bpe_tile.lef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: tile-stitch tile-cts tile-route tile-final tile-views tile-eco \
        top-stitch top-cts top-route top-final top-eco

tile-stitch: $(BUILD)/bpe_tile/5_stitch.odb
tile-cts:    $(BUILD)/bpe_tile/6_cts.odb
tile-route:  $(BUILD)/bpe_tile/7_route.odb
tile-final:  $(BUILD)/bpe_tile/final/bpe_tile.gds
tile-views:  $(BUILD)/bpe_tile/final/bpe_tile.lef
tile-eco:    $(BUILD)/bpe_tile/eco/bpe_tile.gds

top-stitch:  $(BUILD)/bpe_top/5_stitch.odb
top-cts:     $(BUILD)/bpe_top/6_cts.odb
top-route:   $(BUILD)/bpe_top/7_route.odb
top-final:   $(BUILD)/bpe_top/final/bpe_top.gds
top-eco:     $(BUILD)/bpe_top/eco/bpe_top.gds
