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

eco_paths_run = CORNER=$(1) MODE=$(2) TOP_NETLIST=$(ECO_BUILD)/final/bpe_top.v \
  TILE_NETLIST=$(BUILD)/bpe_tile/final/bpe_tile.v TOP_SPEF=$(ECO_SIGNOFF)/parasitics/$(1).spef \
  TILE_SPEF=$(BUILD)/signoff/bpe_tile/parasitics/$(1).spef REPORTS=$(ECO_BUILD)/reports \
  ECO_NETS=$(ECO_BUILD)/reports/changed_nets.txt ECO_SLACK=$(ECO_BUILD)/reports/eco_paths.$(1).$(2).tsv \
  $(LAYOUT_RUN) scripts/eco_paths.tcl

.PHONY: eco-paths
eco-paths:
	@mkdir -p $(ECO_BUILD)/logs
	@status=0; \
	for run in SS/func FF/func SS/shift FF/shift; do \
	  corner=$${run%/*}; mode=$${run#*/}; log=$(ECO_BUILD)/logs/eco_paths.$$corner.$$mode.log; \
	  $(call eco_paths_run,$$corner,$$mode) > $$log 2>&1 || { tail -5 $$log; status=1; }; \
	  grep "^eco_paths" $$log | grep -v "untimed.*untimed" || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The picture reads the ECO's layout as it stands and never starts the layout, so eco-layout
# must come first. Its signature holds the sums of the layout's files, as for the stages.
ECO_PICTURE_INPUTS = $(ECO_BUILD)/final/bpe_top.def $(ECO_BUILD)/reports/changed_nets.txt \
                     $(ECO_BUILD)/reports/eco_spares.tsv $(BUILD)/bpe_tile/final/bpe_tile.lef

ECO_PICTURE = python3 scripts/eco_picture.py --def $(ECO_BUILD)/final/bpe_top.def \
              --nets $(ECO_BUILD)/reports/changed_nets.txt --spares $(ECO_BUILD)/reports/eco_spares.tsv \
              --tile-lef $(BUILD)/bpe_tile/final/bpe_tile.lef

$(ECO_BUILD)/picture.sig: FORCE
	@for input in $(ECO_PICTURE_INPUTS); do test -s $$input || { echo "no $$input, make eco-layout first"; exit 1; }; done
	$(call signature,$(ECO_PICTURE_INPUTS) scripts/eco_picture.py scripts/top_picture.py flow/kit.tcl flow/bpe_top.tcl,$(ECO_PICTURE))

$(ECO_BUILD)/reports/eco.png: $(ECO_BUILD)/picture.sig
	$(call logged,$(ECO_PICTURE) --out $@,$(ECO_BUILD)/logs/eco_picture.log)
	@test -s $@ || { tail -5 $(ECO_BUILD)/logs/eco_picture.log; echo "no picture written"; exit 1; }
	@cat $(ECO_BUILD)/logs/eco_picture.log

doc/images/bpe_top_eco.png: $(ECO_BUILD)/reports/eco.png
	cp $< $@

.PHONY: eco-picture
eco-picture: doc/images/bpe_top_eco.png
