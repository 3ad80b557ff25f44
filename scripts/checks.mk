# ============================================================================
# checks.mk
# The project's own checks of targets that sign-off does not measure
# ============================================================================

# Included by the Makefile after tools/tools.mk, whose LAYOUT_RUN and THREADS these rules use.

# ----------------------------------------------------------------------------
# Top under check
# ----------------------------------------------------------------------------

# The checks judge the top unless TOP_SIGNOFF names another sign-off configuration of it,
# such as release 1.5's metal-only change (bpe_top_eco, last built at commit d628da6). That top's
# final files stand in TOP_LEVEL_DIR/final and its sign-off run in TOP_SIGNOFF_DIR. bpe_top
# writes its results straight under the build folder, another top under its own folder
# (OUTPUT_DIR), and REPORTS_DIR can gather both levels' reports in a folder of one's own.
TOP_SIGNOFF     ?= bpe_top
TOP_LEVEL_DIR   ?= $(BUILD)/$(TOP_SIGNOFF)
TOP_SIGNOFF_DIR ?= $(BUILD)/signoff/$(TOP_SIGNOFF)
BASE_TOP         = $(filter bpe_top,$(TOP_SIGNOFF))
OUTPUT_DIR      ?= $(if $(BASE_TOP),$(BUILD),$(TOP_LEVEL_DIR))
REPORTS_DIR     ?=

# the folder of a level's layouts, its final layout's file of a kind, and its reports
level_dir     = $(if $(filter bpe_top,$(1)),$(TOP_LEVEL_DIR),$(BUILD)/$(1))
final_layout  = $(call level_dir,$(1))/final/$(1).$(2)
level_reports = $(if $(REPORTS_DIR),$(REPORTS_DIR)/$(1),$(call level_dir,$(1))/reports)

# the spares that a metal-only change took, one row each (instance, cell, cluster, role, net)
USED_SPARES     ?= $(if $(BASE_TOP),,$(TOP_LEVEL_DIR)/reports/eco_spares.tsv)

# The netlist's four-state run stands in for the RTL's on another top, whose RTL is not the
# repository's.
CHECKS_DIR    := $(OUTPUT_DIR)/checks
SHARED_CHECKS := check-scan_shift check-slvt_share check-clock_tree check-flat_timing check-clock_cell_drop \
                 check-tile_latency
CHECKS        := $(if $(BASE_TOP),check-x_after_reset,check-x_after_reset_netlist) $(SHARED_CHECKS)
ALL_CHECKS    := check-x_after_reset check-x_after_reset_netlist $(SHARED_CHECKS)

.PHONY: checks checks-rejects $(ALL_CHECKS) $(ALL_CHECKS:=-rejects)

checks:         $(CHECKS) spare-report
checks-rejects: $(CHECKS:=-rejects) ir-maps-rejects cell-breakdown-rejects spare-report-rejects

$(ALL_CHECKS) $(ALL_CHECKS:=-rejects): THREADS = 2

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

json_list = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join($(2)))' $(1))

TOP_SIM_FILES   = $(call json_list,design.json,d["files"]) tb/models/ICGx2_ASAP7_75t_L.sv \
                  tb/models/AO22x2_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv
TILE_BENCH      = $(call json_list,designs/bpe_tile.json,d["files"] + d["bench"]["files"])
MEMORY_MODELS   = tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv

# newest layout of a level among the stages given (LEVEL stands for the level), empty if none
newest_layout   = $(lastword $(wildcard $(foreach stage,$(subst LEVEL,$(1),$(2)),$(call level_dir,$(1))/$(stage).odb)))
PLACED_STAGES   = 4_place 5_stitch 6_cts 7_route final/LEVEL eco/LEVEL
STITCHED_STAGES = 5_stitch 6_cts 7_route final/LEVEL eco/LEVEL

# the routed level's file of a kind (v, def, spef): the ECO's if there is one, else the final one
routed = $(firstword $(wildcard $(call level_dir,$(1))/eco/$(1).$(2)) $(call level_dir,$(1))/final/$(1).$(2))

TOP_NETLIST  ?= $(call routed,bpe_top,v)
TILE_NETLIST ?= $(call routed,bpe_tile,v)
TOP_SPEF     ?= $(TOP_SIGNOFF_DIR)/parasitics/CORNER.spef
TILE_SPEF    ?= $(BUILD)/signoff/bpe_tile/parasitics/CORNER.spef
TOP_DEF      ?= $(call routed,bpe_top,def)
TILE_DEF     ?= $(call routed,bpe_tile,def)
TOP_IR       ?= $(TOP_SIGNOFF_DIR)/ir
TILE_IR      ?= $(BUILD)/signoff/bpe_tile/ir

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# $(1) level, $(2) stages, $(3) netlist to write from the newest of them
define netlist_of
	@test -n "$(call newest_layout,$(1),$(2))" || { echo "FAIL: no layout of $(1) among $(subst LEVEL,$(1),$(2))"; exit 1; }
	@echo "$(1): netlist of $(call newest_layout,$(1),$(2))"
	@DATABASE=$(call newest_layout,$(1),$(2)) NETLIST=$(3) $(LAYOUT_RUN) scripts/write_netlist.tcl > $(3).log 2>&1 \
	  || { tail -5 $(3).log; echo "FAIL: no netlist written from the layout of $(1)"; exit 1; }
endef

# $(1) original, $(2) copy, $(3) sed file of the fault
define plant
	@mkdir -p $(dir $(2))
	@sed -f $(3) $(1) > $(2)
	@if cmp -s $(1) $(2); then echo "FAIL: $(3) changes nothing in $(1)"; exit 1; fi
	@echo "planted $(notdir $(3:.sed=)) in $(2)"
endef

# Each check-NAME-rejects plants a fault from tests/cases/checks and must see the check fail
# with its own verdict: $(1) command of the check, $(2) its log, $(3) the fault.
define must_fail
	@if { $(1); } > $(2) 2>&1; then tail -5 $(2); echo "FAIL: $(3) was not rejected"; exit 1; fi
	@grep "^FAIL" $(2) > /dev/null || { tail -5 $(2); echo "FAIL: $(3) stopped the check without a verdict"; exit 1; }
	@grep "^FAIL" $(2) | head -3
	@echo "rejected: $(3)"
endef

# ----------------------------------------------------------------------------
# x_after_reset: four-state run of the top and one tile from reset
# ----------------------------------------------------------------------------

XCHECK_DIR := $(CHECKS_DIR)/x_after_reset

check-x_after_reset:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(TOP_SIM_FILES) tb/bpe_top_xcheck_tb.sv > $(XCHECK_DIR)/files.f
	@THREADS=$(THREADS) tools/xcheck_sim.sh $(XCHECK_DIR)/files.f bpe_top_xcheck_tb $(XCHECK_DIR)/sim.log
	@python3 scripts/check_x_after_reset.py $(XCHECK_DIR)/sim.log

check-x_after_reset-rejects:
	@rm -rf $(XCHECK_DIR)_fault && mkdir -p $(XCHECK_DIR)_fault/rtl
	@cp rtl/*.sv $(XCHECK_DIR)_fault/rtl/
	$(call plant,rtl/bpe_tile.sv,$(XCHECK_DIR)_fault/rtl/bpe_tile.sv,tests/cases/checks/x_after_reset_unreset_last.sed)
	@printf '%s\n' $(TOP_SIM_FILES) tb/bpe_top_xcheck_tb.sv | sed 's|^rtl/|$(XCHECK_DIR)_fault/rtl/|' > $(XCHECK_DIR)_fault/files.f
	@THREADS=$(THREADS) tools/xcheck_sim.sh $(XCHECK_DIR)_fault/files.f bpe_top_xcheck_tb $(XCHECK_DIR)_fault/sim.log
	$(call must_fail,python3 scripts/check_x_after_reset.py $(XCHECK_DIR)_fault/sim.log,$(XCHECK_DIR)_fault/check.log,res_last without reset)

# ----------------------------------------------------------------------------
# x_after_reset_netlist: the same from the routed netlists, with the change's flag
# ----------------------------------------------------------------------------

XNET_DIR := $(CHECKS_DIR)/x_after_reset_netlist

# $(1) top netlist, $(2) work folder. The spare flops that a change took are judged too, and
# the run must have judged each of them.
xnet_run = THREADS=$(THREADS) python3 scripts/x_after_reset_netlist.py --top-netlist $(1) --tile-netlist $(TILE_NETLIST) \
           $(foreach model,$(MEMORY_MODELS),--model $(model)) $(if $(USED_SPARES),--spares $(USED_SPARES)) \
           --work $(2) --simulate tools/xcheck_sim.sh
xnet_expected = $(if $(USED_SPARES),$$(awk -F'\t' 'NR > 1 && $$2 ~ /^SDF/ { printf " --expect bpe_top.%s.QN", $$1 }' $(USED_SPARES)))

check-x_after_reset_netlist:
	@$(call xnet_run,$(TOP_NETLIST),$(XNET_DIR))
	@python3 scripts/check_x_after_reset.py $(XNET_DIR)/sim.log $(xnet_expected)

# The fault needs the change's flag flop, the first spare flop that its table lists.
check-x_after_reset_netlist-rejects:
	@test -s "$(USED_SPARES)" || { echo "FAIL: no table of used spares, whose flag flop the fault needs"; exit 1; }
	@rm -rf $(XNET_DIR)_fault && mkdir -p $(XNET_DIR)_fault
	@flop=$$(awk -F'\t' 'NR > 1 && $$2 ~ /^SDF/ { print $$1; exit }' $(USED_SPARES)); \
	  test -n "$$flop" || { echo "FAIL: $(USED_SPARES) lists no spare flop"; exit 1; }; \
	  sed "s/FLAG_FLOP/$$flop/" tests/cases/checks/x_after_reset_flag_loop.sed > $(XNET_DIR)_fault/flag_loop.sed
	$(call plant,$(TOP_NETLIST),$(XNET_DIR)_fault/bpe_top.v,$(XNET_DIR)_fault/flag_loop.sed)
	@$(call xnet_run,$(XNET_DIR)_fault/bpe_top.v,$(XNET_DIR)_fault)
	$(call must_fail,python3 scripts/check_x_after_reset.py $(XNET_DIR)_fault/sim.log $(xnet_expected),\
	  $(XNET_DIR)_fault/check.log,the flag flop's D on its own output)
	@grep -q "^  unknown bpe_top\.spare_[0-9]*_flop[0-9]*\.QN " $(XNET_DIR)_fault/check.log \
	  || { echo "FAIL: the flag flop's D on its own output was rejected for another cause"; exit 1; }

# ----------------------------------------------------------------------------
# scan_shift: every chain of the tile, and of the top through its tiles
# ----------------------------------------------------------------------------

SCAN_DIR  := $(CHECKS_DIR)/scan_shift
SCAN_SIM   = --simulate tools/xcheck_sim.sh
TILE_SCAN  = --top bpe_tile --clock clk --hold scan_en=1 --hold rst_n=1 $(SCAN_SIM)
TOP_SCAN   = --top bpe_top --clock scan_clk --hold scan_en=1 --hold test_mode=1 --hold rst_n=1 --hold reg_rst_n=1 \
             $(foreach model,$(MEMORY_MODELS),--model $(model)) $(SCAN_SIM)

check-scan_shift:
	@mkdir -p $(SCAN_DIR)
	$(call netlist_of,bpe_tile,$(STITCHED_STAGES),$(SCAN_DIR)/bpe_tile.v)
	$(call netlist_of,bpe_top,$(STITCHED_STAGES),$(SCAN_DIR)/bpe_top.v)
	@python3 scripts/check_scan_shift.py $(TILE_SCAN) --netlist $(SCAN_DIR)/bpe_tile.v --work $(SCAN_DIR)/tile
	@python3 scripts/check_scan_shift.py $(TOP_SCAN) --netlist $(SCAN_DIR)/bpe_top.v --netlist $(SCAN_DIR)/bpe_tile.v \
	  --work $(SCAN_DIR)/top

check-scan_shift-rejects:
	@mkdir -p $(SCAN_DIR)
	$(call netlist_of,bpe_tile,$(STITCHED_STAGES),$(SCAN_DIR)/bpe_tile.v)
	$(call plant,$(SCAN_DIR)/bpe_tile.v,$(SCAN_DIR)_fault/cut.v,tests/cases/checks/scan_shift_cut.sed)
	$(call must_fail,python3 scripts/check_scan_shift.py $(TILE_SCAN) --netlist $(SCAN_DIR)_fault/cut.v \
	  --work $(SCAN_DIR)_fault/cut,$(SCAN_DIR)_fault/cut.log,a scan input tied low)
	$(call plant,$(SCAN_DIR)/bpe_tile.v,$(SCAN_DIR)_fault/enable_low.v,tests/cases/checks/scan_shift_enable_low.sed)
	$(call must_fail,python3 scripts/check_scan_shift.py $(TILE_SCAN) --netlist $(SCAN_DIR)_fault/enable_low.v \
	  --work $(SCAN_DIR)_fault/enable_low,$(SCAN_DIR)_fault/enable_low.log,a scan enable tied low)

# ----------------------------------------------------------------------------
# slvt_share: SLVT cells at each level
# ----------------------------------------------------------------------------

SLVT_DIR := $(CHECKS_DIR)/slvt_share

check-slvt_share:
	@mkdir -p $(SLVT_DIR)
	$(call netlist_of,bpe_tile,$(PLACED_STAGES),$(SLVT_DIR)/bpe_tile.v)
	$(call netlist_of,bpe_top,$(PLACED_STAGES),$(SLVT_DIR)/bpe_top.v)
	@python3 scripts/check_slvt_share.py $(SLVT_DIR)/bpe_tile.v $(SLVT_DIR)/bpe_top.v

check-slvt_share-rejects:
	@mkdir -p $(SLVT_DIR)
	$(call netlist_of,bpe_tile,$(PLACED_STAGES),$(SLVT_DIR)/bpe_tile.v)
	$(call plant,$(SLVT_DIR)/bpe_tile.v,$(SLVT_DIR)_fault/bpe_tile.v,tests/cases/checks/slvt_share_all_slvt.sed)
	$(call must_fail,python3 scripts/check_slvt_share.py $(SLVT_DIR)_fault/bpe_tile.v,$(SLVT_DIR)_fault/check.log,every cell SLVT)

# ----------------------------------------------------------------------------
# clock_tree and flat_timing: both routed levels linked flat
# ----------------------------------------------------------------------------

FLAT_DIR := $(CHECKS_DIR)/flat

# $(1) script, $(2) corner, $(3) mode, $(4) tile netlist, $(5) folder of reports
# Both levels take sign-off's parasitics of the corner (CORNER in the path stands for it), which
# read setup at SS 7 ps apart from the layout tool's own extraction.
flat_run = CORNER=$(2) MODE=$(3) TOP_NETLIST=$(TOP_NETLIST) TILE_NETLIST=$(4) TOP_SPEF=$(subst CORNER,$(2),$(TOP_SPEF)) \
           TILE_SPEF=$(subst CORNER,$(2),$(TILE_SPEF)) REPORTS=$(5) $(LAYOUT_RUN) $(1)

# the same with a top netlist of its own: $(4) top netlist
flat_run_top = CORNER=$(2) MODE=$(3) TOP_NETLIST=$(4) TILE_NETLIST=$(TILE_NETLIST) TOP_SPEF=$(subst CORNER,$(2),$(TOP_SPEF)) \
               TILE_SPEF=$(subst CORNER,$(2),$(TILE_SPEF)) REPORTS=$(5) $(LAYOUT_RUN) $(1)

# $(1) check, $(2) its runs (CORNER/MODE), $(3) command of one run, which finds them in the
# shell variables corner and mode, $(4) folder of the logs. Every run is made, and the check
# fails after all of them if any failed or gave no verdict.
define each_run
	@mkdir -p $(4)
	@failed=""; \
	for run in $(2); do \
	  corner=$${run%/*}; mode=$${run#*/}; log=$(4)/$(1).$$corner.$$mode.log; status=0; \
	  $(3) > $$log 2>&1 || status=1; \
	  grep "^$(1) \|^FAIL\|^PASS" $$log || { tail -5 $$log; echo "FAIL $(1): $$corner $$mode gave no verdict"; status=1; }; \
	  test $$status = 0 || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL $(1): missed in$$failed"; exit 1; fi; \
	echo "PASS $(1): every run of $(2)"
endef

flat_check = $(call each_run,$(1),$(2),$(call flat_run,scripts/check_$(1).tcl,$$corner,$$mode,$(TILE_NETLIST),$(FLAT_DIR)),$(FLAT_DIR))

check-clock_tree:
	$(call flat_check,clock_tree,SS/func TT/func FF/func)

check-flat_timing:
	$(call flat_check,flat_timing,SS/func FF/func SS/shift FF/shift)

check-clock_tree-rejects:
	$(call plant,$(TILE_NETLIST),$(FLAT_DIR)_fault/weak_leaf.v,tests/cases/checks/clock_tree_weak_leaf.sed)
	$(call must_fail,$(call flat_run,scripts/check_clock_tree.tcl,SS,func,$(FLAT_DIR)_fault/weak_leaf.v,$(FLAT_DIR)_fault),\
	  $(FLAT_DIR)_fault/clock_tree.log,a leaf clock buffer made a delay cell)
	$(call plant,$(TOP_NETLIST),$(FLAT_DIR)_fault/slow_pin_branch.v,tests/cases/checks/clock_tree_slow_pin_branch.sed)
	$(call must_fail,$(call flat_run_top,scripts/check_clock_tree.tcl,FF,func,$(FLAT_DIR)_fault/slow_pin_branch.v,$(FLAT_DIR)_fault),\
	  $(FLAT_DIR)_fault/clock_tree.log,a repeater of the tile pins' tree made a delay cell)
	$(call plant,$(TOP_NETLIST),$(FLAT_DIR)_fault/late_registers.v,tests/cases/checks/clock_tree_late_registers.sed)
	$(call must_fail,$(call flat_run_top,scripts/check_clock_tree.tcl,TT,func,$(FLAT_DIR)_fault/late_registers.v,$(FLAT_DIR)_fault),\
	  $(FLAT_DIR)_fault/clock_tree.log,the cell in front of the register tree's root made a delay cell)

check-flat_timing-rejects:
	$(call plant,$(TILE_NETLIST),$(FLAT_DIR)_fault/slow_root.v,tests/cases/checks/flat_timing_slow_tile_root.sed)
	$(call must_fail,$(call flat_run,scripts/check_flat_timing.tcl,FF,func,$(FLAT_DIR)_fault/slow_root.v,$(FLAT_DIR)_fault),\
	  $(FLAT_DIR)_fault/flat_timing.log,the tile's clock root made a delay cell)
	$(call plant,$(TOP_NETLIST),$(FLAT_DIR)_fault/fast_launch_flop.v,tests/cases/checks/flat_timing_fast_launch_flop.sed)
	$(call must_fail,$(call flat_run_top,scripts/check_flat_timing.tcl,FF,func,$(FLAT_DIR)_fault/fast_launch_flop.v,$(FLAT_DIR)_fault),\
	  $(FLAT_DIR)_fault/flat_timing_margin.log,a stronger flop at the start of the worst hold path)
	@grep -q "^FAIL flat_timing: FF func: hold WNS +[0-4]\.[0-9] ps below +[0-9.]* ps$$" $(FLAT_DIR)_fault/flat_timing_margin.log \
	  || { echo "FAIL: a stronger flop at the start of the worst hold path was not rejected by the margin alone"; exit 1; }

# ----------------------------------------------------------------------------
# clock_cell_drop: sign-off's drop maps of both levels, added up
# ----------------------------------------------------------------------------

DROP_DIR := $(CHECKS_DIR)/clock_cell_drop
DROP_RUN  = python3 scripts/check_clock_cell_drop.py --top-def $(TOP_DEF) --tile-def $(TILE_DEF) --top-ir $(TOP_IR)

check-clock_cell_drop:
	@$(DROP_RUN) --tile-ir $(TILE_IR)

check-clock_cell_drop-rejects:
	$(call plant,$(TILE_IR)/VDD.voltage.csv,$(DROP_DIR)_fault/VDD.voltage.csv,tests/cases/checks/clock_cell_drop_weak_leaf.sed)
	@cp $(TILE_IR)/VSS.voltage.csv $(DROP_DIR)_fault/
	$(call must_fail,$(DROP_RUN) --tile-ir $(DROP_DIR)_fault,$(DROP_DIR)_fault/check.log,20 mV more at a leaf clock buffer)

# ----------------------------------------------------------------------------
# tile_latency: the tile bench's runs that measure it, and sign-off's figure
# ----------------------------------------------------------------------------

LATENCY_DIR  := $(CHECKS_DIR)/tile_latency
LATENCY_RUNS := latency matrix softmax layer_norm mixed stalls

# A failing run still writes its log, which the check then judges.
define latency_runs
	@mkdir -p $(2)
	@printf '%s\n' $(1) > $(2)/files.f
	@for run in $(LATENCY_RUNS); do \
	  THREADS=$(THREADS) tools/xcheck_sim.sh $(2)/files.f bpe_tile_tb $(2)/$$run.log +test=$$run > /dev/null || true; \
	done
endef

check-tile_latency:
	$(call latency_runs,$(TILE_BENCH),$(LATENCY_DIR))
	@python3 scripts/check_tile_latency.py $(LATENCY_RUNS:%=$(LATENCY_DIR)/%.log) $(wildcard $(BUILD)/signoff/bpe_tile/report.json)

check-tile_latency-rejects:
	@rm -rf $(LATENCY_DIR)_fault && mkdir -p $(LATENCY_DIR)_fault/rtl
	@cp rtl/*.sv $(LATENCY_DIR)_fault/rtl/
	$(call plant,rtl/bpe_pkg.sv,$(LATENCY_DIR)_fault/rtl/bpe_pkg.sv,tests/cases/checks/tile_latency_longer_pass2.sed)
	$(call latency_runs,$(patsubst rtl/%,$(LATENCY_DIR)_fault/rtl/%,$(TILE_BENCH)),$(LATENCY_DIR)_fault)
	$(call must_fail,python3 scripts/check_tile_latency.py $(LATENCY_RUNS:%=$(LATENCY_DIR)_fault/%.log),\
	  $(LATENCY_DIR)_fault/check.log,one more stage in the elementwise path)

# ----------------------------------------------------------------------------
# ir-maps: sign-off's static drop of both rails, drawn for the README
# ----------------------------------------------------------------------------

IR_MAP_DIR := $(OUTPUT_DIR)/irmap
IMAGES_DIR ?= doc/images

# the commit of the checkout, marked when files differ from it
COMMIT = $(shell git describe --always --dirty 2>/dev/null || echo unknown)

.PHONY: ir-maps ir-maps-rejects

# The Makefile's shell runs with pipefail, so a failing map stops the rule through tee.
ir-maps:
	@mkdir -p $(IR_MAP_DIR) $(IMAGES_DIR)
	@python3 scripts/ir_map.py --def $(call final_layout,bpe_tile,def) --ir $(TILE_IR) --bin 1 --out $(IMAGES_DIR) \
	  --report $(TILE_IR)/../report.json --commit $(COMMIT) --data $(IR_MAP_DIR) | tee $(IR_MAP_DIR)/bpe_tile.log
	@python3 scripts/ir_map.py --def $(call final_layout,bpe_top,def) --ir $(TOP_IR) --bin 2 --out $(IMAGES_DIR) \
	  --report $(TOP_IR)/../report.json --commit $(COMMIT) --data $(IR_MAP_DIR) | tee $(IR_MAP_DIR)/bpe_top.log

ir-maps-rejects:
	$(call plant,$(TILE_IR)/VDD.voltage.csv,$(IR_MAP_DIR)_fault/VDD.voltage.csv,tests/cases/checks/ir_map_overshoot.sed)
	@cp $(TILE_IR)/VSS.voltage.csv $(IR_MAP_DIR)_fault/
	$(call must_fail,python3 scripts/ir_map.py --def $(TILE_DEF) --ir $(IR_MAP_DIR)_fault --bin 1 --out $(IR_MAP_DIR)_fault \
	  --report $(TILE_IR)/../report.json --commit $(COMMIT) --data $(IR_MAP_DIR)_fault,\
	  $(IR_MAP_DIR)_fault/check.log,a VDD pin above the supply)

# ----------------------------------------------------------------------------
# cell-breakdown-rejects: spare names in a small routed case
# ----------------------------------------------------------------------------

BREAKDOWN_DIR  := $(CHECKS_DIR)/cell_breakdown
BREAKDOWN_CASE := tests/cases/checks/cell_breakdown_spares
BREAKDOWN_RUN   = python3 scripts/cell_breakdown.py $(1) $(BREAKDOWN_CASE).def $(KIT_LEFS)

.PHONY: cell-breakdown-rejects

# $(1) fault, $(2) what it plants
define breakdown_rejects
	$(call plant,$(BREAKDOWN_CASE).v,$(BREAKDOWN_DIR)_fault/$(1).v,tests/cases/checks/cell_breakdown_spare_$(1).sed)
	$(call must_fail,$(call BREAKDOWN_RUN,$(BREAKDOWN_DIR)_fault/$(1).v),$(BREAKDOWN_DIR)_fault/$(1).log,$(2))
	@grep -q "^FAIL cell_breakdown: .*spare" $(BREAKDOWN_DIR)_fault/$(1).log \
	  || { echo "FAIL: $(2) was rejected for another cause"; exit 1; }
endef

# The case as written must pass with its 21 spares and 5 cells that serve them alone, so that
# the planted names are what the faults fail on. With a spare that a change wired in and listed
# it must pass again, so that leaving the spare off the table is what fails.
cell-breakdown-rejects:
	@mkdir -p $(BREAKDOWN_DIR)
	@$(call BREAKDOWN_RUN,$(BREAKDOWN_CASE).v) > $(BREAKDOWN_DIR)/case.txt \
	  || { tail -5 $(BREAKDOWN_DIR)/case.txt; echo "FAIL: the case without a fault did not pass"; exit 1; }
	@grep -q "^spare cells  *21 " $(BREAKDOWN_DIR)/case.txt && grep -q "^serving spares  *5 " $(BREAKDOWN_DIR)/case.txt \
	  || { head -16 $(BREAKDOWN_DIR)/case.txt; echo "FAIL: the case does not count 21 spares and 5 serving cells"; exit 1; }
	$(call breakdown_rejects,misnamed,a spare without the underscore after spare)
	$(call breakdown_rejects,tie_split,a spare tie named after its load)
	$(call plant,$(BREAKDOWN_CASE).v,$(BREAKDOWN_DIR)/used.v,tests/cases/checks/cell_breakdown_used_repeater.sed)
	@printf 'instance\tcell\tcluster\trole\tnet\nspare_01_buf2\tBUFx2_ASAP7_75t_R\t01\trepeater\ta_repeated\n' \
	  > $(BREAKDOWN_DIR)/used.tsv
	@$(call BREAKDOWN_RUN,--used $(BREAKDOWN_DIR)/used.tsv $(BREAKDOWN_DIR)/used.v) > $(BREAKDOWN_DIR)/used.txt \
	  || { tail -5 $(BREAKDOWN_DIR)/used.txt; echo "FAIL: the case with a used spare listed did not pass"; exit 1; }
	@grep -q "^spare cells  *20 " $(BREAKDOWN_DIR)/used.txt && grep -q "^used spares  *1 " $(BREAKDOWN_DIR)/used.txt \
	  || { head -16 $(BREAKDOWN_DIR)/used.txt; echo "FAIL: the case does not count 20 spares and 1 used spare"; exit 1; }
	$(call plant,$(BREAKDOWN_DIR)/used.tsv,$(BREAKDOWN_DIR)_fault/unlisted.tsv,tests/cases/checks/cell_breakdown_used_unlisted.sed)
	$(call must_fail,$(call BREAKDOWN_RUN,--used $(BREAKDOWN_DIR)_fault/unlisted.tsv $(BREAKDOWN_DIR)/used.v),\
	  $(BREAKDOWN_DIR)_fault/unlisted.log,a used spare left off the change's table)
	@grep -q "^FAIL cell_breakdown: spare_01_buf2 is wired into the logic .* not listed as used" \
	  $(BREAKDOWN_DIR)_fault/unlisted.log || { echo "FAIL: a used spare left off the table was rejected for another cause"; exit 1; }

# ----------------------------------------------------------------------------
# spare-report: each level's spare clusters, their reach and the slack near them
# ----------------------------------------------------------------------------

SPARE_DIR      := $(CHECKS_DIR)/spare_report
SPARE_LEVELS   := bpe_tile bpe_top
SPARE_FAULT    := tests/cases/checks/spare_report_cluster_removed.sed
SPARE_FLOP_FAULT := tests/cases/checks/spare_report_flops_removed.sed
SPARE_USE_FAULT  := tests/cases/checks/spare_report_unlisted_use.sed
SPARE_PLATFORM  = $(FLOW_HOME)/platforms/asap7
SPARE_LIBERTY   = $(SPARE_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
SPARE_PENDING  := signoff/pending

.PHONY: spare-report spare-report-rejects

spare-report spare-report-rejects: THREADS = 4

# $(1) level: its final layout extracted and timed at SS. A failed run leaves no table, and the
# report then fails on the missing input.
spare_slack_run = rm -f $(SPARE_DIR)/$(1).slack.tsv; \
  LEVEL=$(1) DATABASE=$(call final_layout,$(1),odb) DEF=$(call final_layout,$(1),def) SPEF=$(SPARE_DIR)/$(1).SS.spef \
    SLACK=$(SPARE_DIR)/$(1).slack.tsv $(LAYOUT_RUN) scripts/spare_slack.tcl \
    > $(SPARE_DIR)/$(1).slack.log 2>&1 && grep "^spare_slack " $(SPARE_DIR)/$(1).slack.log \
  || { tail -5 $(SPARE_DIR)/$(1).slack.log; echo "spare_slack $(1): no slack table, see $(SPARE_DIR)/$(1).slack.log"; }

# $(1) level, $(2) its DEF, $(3) the report; the top also reads the tile's abstract, the table
# of the spares that a change took and the pending list, which may hold its flop reach open.
# A metal-only change routes its few nets apart, so its top keeps its base layout's global route guides.
spare_report_run = python3 scripts/spare_report.py $(1) --def $(2) --guides $(BUILD)/$(1)/reports/7_global_route.guides \
  --slack $(SPARE_DIR)/$(1).slack.tsv --tech-lef $(SPARE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  --lef $(KIT_LEFS) $(if $(filter bpe_top,$(1)),$(BUILD)/bpe_tile/final/bpe_tile.lef) \
  --rc $(SPARE_PLATFORM)/setRC.tcl --liberty $(SPARE_LIBERTY) --settings flow/$(1).tcl --report $(3) \
  $(if $(filter bpe_top,$(1)),$(if $(USED_SPARES),--used $(USED_SPARES)) --pending $(SPARE_PENDING))

# The layouts are not rebuilt here. Both levels are reported, and a miss at either fails the target.
spare-report:
	@mkdir -p $(SPARE_DIR)
	@missed=0; \
	$(foreach level,$(SPARE_LEVELS),$(call spare_slack_run,$(level)); \
	  $(call spare_report_run,$(level),$(call final_layout,$(level),def),$(call level_reports,$(level))/spares.txt) \
	  || missed=1;) \
	exit $$missed

# The tile's layout as it stands must meet the reach, so that the removed cluster is what
# fails. The top misses its flop reach as it stands, so there the removed flops must leave the
# register domain with no spare flop at all, where the layout gives it one. A change's top
# must show no spare wired in but left off its table, so that the planted one is what fails.
spare-report-rejects:
	@mkdir -p $(SPARE_DIR) $(SPARE_DIR)_fault
	@test $(SPARE_DIR)/bpe_tile.slack.tsv -nt $(call final_layout,bpe_tile,odb) || { $(call spare_slack_run,bpe_tile); }
	@$(call spare_report_run,bpe_tile,$(call final_layout,bpe_tile,def),$(SPARE_DIR)_fault/case.txt) \
	  > $(SPARE_DIR)_fault/case.log 2>&1 || true
	@grep -q "^PASS spare_report bpe_tile: reach to gates" $(SPARE_DIR)_fault/case.log \
	  || { tail -5 $(SPARE_DIR)_fault/case.log; echo "FAIL: the tile misses the reach without a fault"; exit 1; }
	$(call plant,$(call final_layout,bpe_tile,def),$(SPARE_DIR)_fault/bpe_tile.def,$(SPARE_FAULT))
	$(call must_fail,$(call spare_report_run,bpe_tile,$(SPARE_DIR)_fault/bpe_tile.def,$(SPARE_DIR)_fault/spares.txt),\
	  $(SPARE_DIR)_fault/check.log,spare cluster 20 removed)
	@grep -q "^FAIL spare_report bpe_tile: reach to gates" $(SPARE_DIR)_fault/check.log \
	  || { echo "FAIL: spare cluster 20 removed was rejected for another cause"; exit 1; }
	@sed -n '/^Cells out of reach/,/^$$/p' $(SPARE_DIR)_fault/check.log | head -6
	@test $(SPARE_DIR)/bpe_top.slack.tsv -nt $(call final_layout,bpe_top,odb) || { $(call spare_slack_run,bpe_top); }
	@$(call spare_report_run,bpe_top,$(call final_layout,bpe_top,def),$(SPARE_DIR)_fault/top_case.txt) \
	  > $(SPARE_DIR)_fault/top_case.log 2>&1 || true
	@grep -q "^[A-Z]* spare_report bpe_top: reach to spare flops of reg_clk .*(spare_" $(SPARE_DIR)_fault/top_case.log \
	  || { tail -5 $(SPARE_DIR)_fault/top_case.log; echo "FAIL: the top's register domain has no spare flop without a fault"; exit 1; }
	$(call plant,$(call final_layout,bpe_top,def),$(SPARE_DIR)_fault/bpe_top.def,$(SPARE_FLOP_FAULT))
	$(call must_fail,$(call spare_report_run,bpe_top,$(SPARE_DIR)_fault/bpe_top.def,$(SPARE_DIR)_fault/top_spares.txt),\
	  $(SPARE_DIR)_fault/top_check.log,spare flops of even clusters removed)
	@grep -q "^FAIL spare_report bpe_top: reach to spare flops of reg_clk .*(no spare flop)" $(SPARE_DIR)_fault/top_check.log \
	  || { echo "FAIL: spare flops of even clusters removed was rejected for another cause"; exit 1; }
	$(if $(USED_SPARES),$(call spare_use_rejects))

define spare_use_rejects
	@! grep "^FAIL spare_report bpe_top: .* not listed as used" $(SPARE_DIR)_fault/top_case.log \
	  || { echo "FAIL: the change's top has a spare wired in but not listed without a fault"; exit 1; }
	$(call plant,$(call final_layout,bpe_top,def),$(SPARE_DIR)_fault/unlisted_use.def,$(SPARE_USE_FAULT))
	$(call must_fail,$(call spare_report_run,bpe_top,$(SPARE_DIR)_fault/unlisted_use.def,$(SPARE_DIR)_fault/use_spares.txt),\
	  $(SPARE_DIR)_fault/use_check.log,a spare wired in but not listed as used)
	@grep -q "^FAIL spare_report bpe_top: spare_70_nand2 is wired into the logic .* not listed as used" \
	  $(SPARE_DIR)_fault/use_check.log || { echo "FAIL: a spare wired in but not listed was rejected for another cause"; exit 1; }
	@grep "spare cells .* available" $(SPARE_DIR)_fault/use_check.log
endef

# ----------------------------------------------------------------------------
# repeater-report: the routed top's repeaters by the length of their links
# ----------------------------------------------------------------------------

REPEATER_DATABASE ?= $(BUILD)/bpe_top/final/bpe_top.odb
REPEATER_REPORT   ?= $(BUILD)/bpe_top/reports/repeaters.txt
REPEATER_LOG       = $(basename $(REPEATER_REPORT)).log

.PHONY: repeater-report

# The layout is not rebuilt here, so a missing one stops the report.
repeater-report:
	@test -s $(REPEATER_DATABASE) || { echo "FAIL repeaters: $(REPEATER_DATABASE) is missing or empty"; exit 1; }
	@mkdir -p $(dir $(REPEATER_REPORT))
	@rm -f $(REPEATER_REPORT)
	@LEVEL=bpe_top DATABASE=$(REPEATER_DATABASE) REPORT=$(REPEATER_REPORT) $(LAYOUT_RUN) scripts/report_repeaters.tcl \
	  > $(REPEATER_LOG) 2>&1 || { tail -5 $(REPEATER_LOG); echo "FAIL repeaters: the report stopped, see $(REPEATER_LOG)"; exit 1; }
	@grep "^repeaters: " $(REPEATER_LOG) && test -s $(REPEATER_REPORT) \
	  || { tail -5 $(REPEATER_LOG); echo "FAIL repeaters: no report written, see $(REPEATER_LOG)"; exit 1; }
