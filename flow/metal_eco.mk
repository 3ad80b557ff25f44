# ============================================================================
# metal_eco.mk
# Release 1.5's metal-only change on release 1.4's top
# ============================================================================

# Included by the Makefile. The change starts from release 1.4's final top DEF, which the
# stages above rebuild from the repository, and writes to a build folder of its own.
ECO_BUILD := $(BUILD)/bpe_top_eco
ECO_START := $(BUILD)/bpe_top/final/bpe_top.def

ECO_SCRIPTS = flow/metal_eco.tcl flow/splice_nets.py flow/metal_eco_finish.tcl $(LAYOUT_SCRIPTS) flow/bpe_top.tcl

$(ECO_BUILD)/layout.sig: $(BUILD)/bpe_top/final/bpe_top.gds $(BUILD)/bpe_tile/final/bpe_tile.gds FORCE
	$(call signature,$(ECO_START) $(BUILD)/bpe_tile/final/bpe_tile.lef $(BUILD)/bpe_tile/final/bpe_tile.gds $(ECO_SCRIPTS),$(LAYOUT_RUN))

# the scratch route, the splice into the start's DEF, then checks, netlist and GDS
$(ECO_BUILD)/final/bpe_top.gds: $(ECO_BUILD)/layout.sig
	@mkdir -p $(ECO_BUILD)/final
	$(call logged,LEVEL=bpe_top ECO_DIR=$(ECO_BUILD) $(LAYOUT_RUN) flow/metal_eco.tcl,$(ECO_BUILD)/logs/eco_route.log)
	$(call logged,python3 flow/splice_nets.py --start $(ECO_START) --routed $(ECO_BUILD)/scratch.def \
	  --nets $(ECO_BUILD)/reports/changed_nets.txt --out $(ECO_BUILD)/final/bpe_top.def,$(ECO_BUILD)/logs/eco_splice.log)
	$(call logged,LEVEL=bpe_top ECO_DIR=$(ECO_BUILD) $(LAYOUT_RUN) flow/metal_eco_finish.tcl,$(ECO_BUILD)/logs/eco_finish.log)

$(ECO_BUILD)/final/bpe_top.def $(ECO_BUILD)/final/bpe_top.v $(ECO_BUILD)/final/bpe_top.odb: $(ECO_BUILD)/final/bpe_top.gds

.PHONY: eco-layout
eco-layout: $(ECO_BUILD)/final/bpe_top.gds

# ----------------------------------------------------------------------------
# Slack through the changed nets
# ----------------------------------------------------------------------------

# Flat with the tiles, on sign-off's parasitics of the ECO's run; the run must come first.
ECO_SIGNOFF := $(BUILD)/signoff/bpe_top_eco

eco_paths_run = CORNER=$(1) MODE=func TOP_NETLIST=$(ECO_BUILD)/final/bpe_top.v \
  TILE_NETLIST=$(BUILD)/bpe_tile/final/bpe_tile.v TOP_SPEF=$(ECO_SIGNOFF)/parasitics/$(1).spef \
  TILE_SPEF=$(BUILD)/signoff/bpe_tile/parasitics/$(1).spef REPORTS=$(ECO_BUILD)/reports \
  ECO_NETS=$(ECO_BUILD)/reports/changed_nets.txt ECO_SLACK=$(ECO_BUILD)/reports/eco_paths.$(1).tsv \
  $(LAYOUT_RUN) scripts/eco_paths.tcl

.PHONY: eco-paths
eco-paths:
	@$(call eco_paths_run,SS) > $(ECO_BUILD)/logs/eco_paths.SS.log 2>&1 || { tail -5 $(ECO_BUILD)/logs/eco_paths.SS.log; exit 1; }
	@$(call eco_paths_run,FF) > $(ECO_BUILD)/logs/eco_paths.FF.log 2>&1 || { tail -5 $(ECO_BUILD)/logs/eco_paths.FF.log; exit 1; }
	@grep -h "^eco_paths" $(ECO_BUILD)/logs/eco_paths.SS.log $(ECO_BUILD)/logs/eco_paths.FF.log
