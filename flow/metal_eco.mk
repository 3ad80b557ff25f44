# ============================================================================
# metal_eco.mk
# Release 1.5's metal-only change on release 1.4's top
# ============================================================================

# Included by the Makefile up to commit d628da6, where the change is last built. The present
# top is laid out from its own RTL, and the Makefile leaves these rules out. The change starts
# from release 1.4's final top DEF, which the stages above rebuild from the repository, and
# writes to a build folder of its own.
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
ECO_NETS    := $(ECO_BUILD)/reports/changed_nets.txt
ECO_NETLIST := $(ECO_BUILD)/final/bpe_top.v

# $(1) corner, $(2) mode, $(3) top netlist, $(4) list of changed nets, $(5) folder of the reports
eco_paths_run = CORNER=$(1) MODE=$(2) TOP_NETLIST=$(3) \
  TILE_NETLIST=$(BUILD)/bpe_tile/final/bpe_tile.v TOP_SPEF=$(ECO_SIGNOFF)/parasitics/$(1).spef \
  TILE_SPEF=$(BUILD)/signoff/bpe_tile/parasitics/$(1).spef REPORTS=$(5) \
  ECO_NETS=$(4) ECO_SLACK=$(5)/eco_paths.$(1).$(2).tsv \
  $(LAYOUT_RUN) scripts/eco_paths.tcl

.PHONY: eco-paths eco-paths-rejects
eco-paths:
	$(call each_run,eco_paths,SS/func FF/func SS/shift FF/shift,\
	  $(call eco_paths_run,$$corner,$$mode,$(ECO_NETLIST),$(ECO_NETS),$(ECO_BUILD)/reports),$(ECO_BUILD)/logs)

ECO_FAULT_DIR := $(ECO_BUILD)/checks/eco_paths_fault

# $(1) fault in tests/cases/checks, $(2) corner, $(3) mode, $(4) what it plants, $(5) the
# verdict that it must give, which names the bar that it misses
define eco_paths_rejects
	$(call plant,$(ECO_NETLIST),$(ECO_FAULT_DIR)/$(1).v,tests/cases/checks/eco_paths_$(1).sed)
	$(call must_fail,$(call eco_paths_run,$(2),$(3),$(ECO_FAULT_DIR)/$(1).v,$(ECO_NETS),$(ECO_FAULT_DIR)/$(1)),\
	  $(ECO_FAULT_DIR)/$(1).log,$(4))
	@grep -q "$(strip $(5))" $(ECO_FAULT_DIR)/$(1).log || { echo "FAIL: $(4) was rejected for another cause"; exit 1; }
endef

eco-paths-rejects: THREADS = 2

# The hold fault must land between 0 and the margin, so that the margin alone rejects it.
eco-paths-rejects:
	$(call eco_paths_rejects,slow_read_leg,SS,func,a delay cell before the old bit-3 read leg,\
	  ^FAIL eco_paths: SS func: eco_status_leg setup -)
	$(call eco_paths_rejects,fast_hold_cells,FF,shift,the hold cells after access_data[3] made SLVT,\
	  ^FAIL eco_paths: FF shift: _00142_ hold +[0-4]\.[0-9] ps below +[0-9.]* ps$$)
	$(call eco_paths_rejects,open_read_leg,FF,func,the new read leg left off the read multiplexer,\
	  ^FAIL eco_paths: FF func: eco_status_leg is not a tie net and has no timed path)

# The change's check joins the other checks' rejects where they judge the change's top.
checks-rejects: $(if $(BASE_TOP),,eco-paths-rejects)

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
