# Hudsonian-BPE: back-propagation engine

The back-propagation engine computes the error gradients of a transformer layer's backward pass beside one
tensor-core cluster. Eight identical gradient tiles (`bpe_tile`, hardened once and placed eight times) work in
lockstep under one top (`bpe_top`), which holds twelve SRAM macros, a 512-bit AXI4-Stream input and output and a
request and acknowledge register port. Each tile has three dot-product lanes of four BF16 products with FP32
accumulation, so the unit performs 96 multiply-accumulates per cycle in matrix mode, and an elementwise unit for
the second pass of softmax and layer-norm backward. The target is ASAP7 at 850 MHz (1.176 ns at SS, 0.63 V, 100 C).

![Routed top of release 1.6: eight tiles in one column, the memory column at the west](doc/images/bpe_top.png)

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the integration notes in
`doc/integration.rst` and the review table in `doc/design_review.rst`.

## Status

**Release 1.6 is commit f0ffbfe (tag `v1.6`); its release run is recorded in `runs/release_1_6.rst`.** It mends two
faults of the RTL and lays the top out again from RTL that holds release 1.5's core-reset flag:

- A statistics load after any pass-1 beat but the last of a layer-norm group gave that group the new words, and every
  later group words eight rows late. A load that meets a layer-norm pass 1 under way now leaves the group its words,
  and the next group starts from the first row of the new contents (interface specification, section 6;
  specification, section 5.6). The top bench's case `+test=added_cases` fails on the RTL before the mend.
- The assertions of the tile and the top fired in scan shift. They are now disabled while `scan_en` is 1, and the
  top's also while `test_mode` is 1 (specification, section 4.6). The locked tile bench's run `+test=shift` fails on
  the RTL before the mend.

The RTL holds `STATUS.core_reset` (bit 3), which release 1.5 added by a metal-only change, so the top is synthesized
and laid out from the repository's RTL with the flow of release 1.4. The tile's netlist is unchanged, and its layout is
release 1.4's byte for byte, which `make signoff` checks against `signoff/release_1_4.sha256`. The top is a new layout
with release 1.4's outline, floorplan, bumps and pin order. The pin placer puts 589 of its 1,192 signal pins up to 5.6
um away from release 1.4's places along their edges (integration notes, section 12). The locked top bench and cases
expect bit 3 to read 0, so the top bench runs on a copy (`make top-bench`) whose 59 `STATUS` reads expect the flag,
and `make top-case-diff` checks that the copy differs from the locked cases in nothing else.

Release 1.5's metal-only change stays in the tree outside the build and CI: the patches in `eco/`, `flow/metal_eco.tcl`,
`flow/metal_eco_finish.tcl`, `flow/splice_nets.py`, `flow/metal_eco.mk`, `designs/bpe_top_eco.json` and
`signoff/bpe_top_eco.toml`. They run at commit d628da6, the last one that builds them, where `make eco-paths` also
judges the changed nets against the bars below; release 1.5 itself is commit 26cd01d, and the change's picture is
`doc/images/bpe_top_eco.png` (layout of run signoff_eco_1_5).

The whole sign-off of both levels with `--record` gave SIGNOFF PASS (runs signoff_tile_1_6 and signoff_top_1_6), and
`runs/signoff.csv` holds its figures. The project's checks ran as run checks_1_6. The release run, `make signoff
SIGNOFF_ARGS=--release` from a fresh clone of f0ffbfe with an empty build folder (run release_1_6, 105 minutes), gave
SIGNOFF PASS for both levels with nothing open, both layouts byte for byte as the checkout's, and ended with status 0
and its last line `OPEN in spare-report (listed in signoff/pending), not signed off`, the one open target below. Each figure names its run:
sign-off runs and flow runs are rows of `runs/table.csv` with records in `runs/`, bench figures name the run by its
plusarg, and the project's checks by their make targets.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup slack at SS, both modes | at least 0 | tile +0.040 ns, top +0.048 ns; TNS 0 | signoff_tile_1_6, signoff_top_1_6 |
| hold slack at FF, both modes | at least +5 ps (release 1.2) | tile +7.2 ps, top +9.2 ps (func) and +8.4 ps (shift); TNS 0 | signoff_tile_1_6, signoff_top_1_6 |
| flat timing across the hierarchy, SS and FF | setup at least 0, hold at FF at least +5 ps | setup +40.7 ps at SS; hold +9.2 ps (func) and +9.2 ps (shift) at FF | `make check-flat_timing` (checks_1_6) |
| slack through a metal-only change's nets, flat | setup at least 0, hold at FF at least +5 ps | no such change in release 1.6; release 1.5's: setup +33.8 ps, hold +44.5 ps (func) and +32.3 ps (shift) | `make eco-paths` at d628da6 (hold_bars_eco_paths_1_5) |
| tile clock pins and the tiles' earliest flops apart (release 1.2) | 12.5 ps at SS, TT and FF | pins 11.1, 10.3 and 10.4 ps; flops 10.9, 10.2 and 10.5 ps | `make check-clock_tree` (checks_1_6) |
| top's registers against the tiles' earliest flops (release 1.4) | within 10 ps at SS, TT and FF | +7.4, +1.3 and -1.7 ps | `make check-clock_tree` (checks_1_6) |
| top's part of the latest tile clock pin | at most 320 ps at SS | 315.3 ps | `make check-clock_tree` (checks_1_6) |
| static IR drop per rail at the workload | top 1.4%, tile 0.4% | top 0.964% / 0.899%, tile 0.173% / 0.161% (VDD / VSS) | signoff_top_1_6, signoff_tile_1_6 |
| flat drop at clock buffers and gates | at most 1.6%, and 0.2% of the tile's own | 0.385% (VDD) and 0.377% (VSS) in a tile, 0.173% of its own; 0.959% at the top's own | `make check-clock_cell_drop` (checks_1_6) |
| clock insertion, skew in a tile, skew across the block | 600 ps, 80 ps, 100 ps | 488.9, 28.0 and 39.3 ps at SS | `make check-clock_tree` (checks_1_6) |
| top's own non-spare placed cells, without taps (release 1.2) | at most 26,910 | 26,887 | `make cell-breakdown` (checks_1_6) |
| spares (release 1.3) | about 1% (tile), 2 to 3% (top's own) | tile 343 (1.08%), top 578 (2.15%) | `make cell-breakdown` (checks_1_6) |
| spare reach to gates, centre to centre (release 1.3) | tile 15 um and 30 um to a flop, top 25 um | tile 14.1 and 28.4 um, top 23.7 um | `make spare-report` (checks_1_6) |
| top register to a spare flop of its domain (release 1.4) | 25 um | **open**: `clk` 509.5 um, `reg_clk` 30.7 um, in `signoff/pending` | `make spare-report` (checks_1_6) |
| hand-off models and views against flat timing and sign-off | within 5 ps at SS, TT and FF | top's model within 2.2 ps, top's views within 1.5 ps, tile's views 3.3 / 1.9 / 0.8 ps as release 1.4 | `make handoff-readback` (checks_1_6) |
| DRC, LVS, routing | clean | both levels clean | signoff_tile_1_6, signoff_top_1_6 |
| die area | tile 8,371 um2, top 130,334 um2 | 7,552.7 and 124,043.3 um2 | signoff_tile_1_6, signoff_top_1_6 |
| power at the workload | | tile 7.82 mW, block 145.5 mW | signoff_tile_1_6, signoff_top_1_6 |
| tile latency, fixed in every mode | at most 13 cycles | 12 | tile bench `+test=latency`, `make check-tile_latency` |
| sustained multiply-accumulates per cycle | at least 92 | 94.74 | top bench `+test=workload` (signoff_top_1_6) |
| tile's synthesized cell area (release 1.1) | 10% below release 1.0's 4,276.3 um2 | 3,847.2 um2, 10.04% below | synth_trial_1_1 |
| block cells | about 206,000 placed | 281,031 placed and 3,322 spares (specification, section 11.2) | signoff_tile_1_6, signoff_top_1_6 |
| SLVT share at each level | at most 32% | tile 0%, top 0.03% (9 cells) | `make check-slvt_share` (checks_1_6) |
| tile outline | 2:1 at 58% | 61.452 x 122.904 um, 58.0% | `make check-floorplan-bpe_tile` |
| block outline, channels | at least 116 um wide, channels at most 10 um | 120.204 x 1,031.940 um, 5.98 to 6.02 um | `make check-floorplan-bpe_top` |
| scan chains, shift at gate level | every functional and spare flop on a chain, no lost or flipped bit | tile 6 chains of 605 to 606, top 8 of 4,330 to 4,331 | `make check-scan_shift` (checks_1_6) |
| no control output unknown after reset | none | none of 61 | `make check-x_after_reset` (checks_1_6) |
| statistics loads inside a layer-norm pass 1, the flag, and every case of the bench copy | pass | 12 runs pass; only bit 3 of 59 `STATUS` reads differs from the locked cases | top bench `+test=added_cases`, `make top-case-diff` |
| assertions in scan shift | none fires | none in 100 shift cycles before each reset | tile bench `+test=shift` (signoff_tile_1_6) |
| code coverage of the benches | | tile 100% of lines and branches; top 100% and 99.7% | signoff_tile_1_6, signoff_top_1_6 |
| mutants caught, tile | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | signoff_tile_1_6 |
| mutants caught, top | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | signoff_top_1_6 |

Releases are named by commit, since a tag is not carried into every checkout. Release 1.6 is commit f0ffbfe
(`v1.6`), release 1.5 is commit 26cd01d (`v1.5`, `runs/release_1_5.rst`), release 1.4 is commit bc56548 (`v1.4`,
`runs/release_1_4.rst`), release 1.3 is commit f57e1d3 (`v1.3`, `runs/release_1_3.rst`), release 1.2 is commit 8956256
(`runs/release_1_2.rst`), release 1.1 is commit 9738797 (`runs/release_1_1.rst`) and release 1.0 is commit c8afb9f
(`runs/release_1_0.rst`). Each builds from its commit, and release 1.4's tile rebuilds byte for byte from this one.

What stays open, estimated or judged only in part:

- **Not signed off in full: the spare flop reach.** The top's registers miss the release 1.4 target of a spare flop of
  their own clock domain within 25 um: the `clk` registers lie up to 509.5 um and the `reg_clk` registers up to 30.7
  um from one. Three attempts in release 1.4 missed it (own clock buffers fed from far leaves gave a block skew of 322
  ps, run tree_1_4g; flops on the nets into the clock gates came 20 to 230 ps early; grids chosen again from one layout
  missed the gate reach on the next, runs spares_1_4a and spares_1_4b). It stands in `signoff/pending` under the
  project's key `spare_flop_reach`; the spare report prints it as OPEN, and `make signoff` ends with its table's OPEN
  line, not a pass. Sign-off's own checks do not measure it, so SIGNOFF PASS at both levels does not cover it.
- The top's pins are not release 1.4's. The pin placer puts 589 pins up to 5.6 um from their former places, so a chip
  that integrated release 1.4 or 1.5 routes to the new abstract. A floorplan that kept release 1.4's places missed
  setup by 7.4 ps at SS in the layout tool's own timing, on a crossing from the register domain lined with shift-mode
  hold buffers (run pins_1_6), and was not kept.
- The tile has no `test_mode` input, so its assertions stay enabled in a scan capture cycle, where they can fire. The
  top's shift with random inputs is not run as a bench, since the locked top bench has no such run.
- The statistics case stops at its first failing placement on the faulty RTL, so the other placements are shown to
  catch the fault by the generator's own check only. Rows of one beat, loads longer than 12 beats, a restart while the
  row index wraps past 31 and a core reset during such a load are not covered.
- No mutant of the locked draw lands in the flag's or the restart mark's logic. Hand-made RTL faults stand in: one flag
  fault fails `+test=added_cases` in release 1.6, and four failed the flag's own case in release 1.5. The case sweeps a
  `STATUS` read against a core reset where the order is free, and nothing asserts that one read is still performed
  before the reset.
- The project's own equivalence script serves the tile only; sign-off's equiv and rtl checks prove the top.
- Clusters 21 and 22 served registers with less setup slack at SS than their detours, four of the six top spare flops
  had less slack than their detours, and 13 top clusters stood in rows that hold no cell in release 1.4's record; the
  new top's spare report lists each cluster's slack and detour again (run checks_1_6). The tile's seven spare flops
  are listed likewise, six of them under their detours.
- The tile's netlist, SPEF and SDC read 3.3 ps below sign-off at SS in the hand-off read-back, since the hand-off SDC
  counts every port delay from one register for all corners (`runs/models_1_4.rst`); within the 5 ps tolerance.
- Sign-off's RTL check leaves 366 of the tile's 10,950 compare points undecided and tests them on 20,000 random cycles
  (run release_1_3); the project's own equivalence check proves the tile's placed netlist.
- Sign-off's DRC runs on a drawn sample of windows and takes the memories as their LEF pins. The kit has no LVS deck,
  so LVS traces the metal to the cells' pins without extracting devices, and it has no antenna rules.
- The memories have typical-only timing views and placeholder power, so every path through a memory, the block's
  power and its drop are estimates.
- The block holds 281,031 placed cells and 3,322 spares against the plan's 206,000, which the specification (section
  11.2) restates.
- The lock has no limits for the targets of releases 1.2 to 1.6 (pins, alignment, hold, cells, spares and reach); the
  project's checks and reports measure them.

Drop maps of both rails under the power virus (the workload run `+test=workload`, at the power above), the worst drop
of each 1 um (tile) or 2 um (top) bin, from no drop (blue) to the map's worst (red). `make ir-maps` draws them and
writes the binned data beside them in the build folder:

| Tile VDD | Tile VSS | Top VDD | Top VSS |
|---|---|---|---|
| ![](doc/images/ir_bpe_tile_VDD.png) | ![](doc/images/ir_bpe_tile_VSS.png) | ![](doc/images/ir_bpe_top_VDD.png) | ![](doc/images/ir_bpe_top_VSS.png) |
| 0 to 1.21 mV | 0 to 1.13 mV | 0 to 6.20 mV | 0 to 6.73 mV |

The routed tile is in `doc/images/bpe_tile.png`.

## Hand-off views

`make handoff` writes the views of both levels from the final layouts under `build/handoff/LEVEL/`, with a manifest
`build/handoff/manifest.tsv` that lists each file's level, kind, corner, mode, checksum and commit. They are not
committed. The integration notes (section 2) describe each file.

| View | Files of each level |
|---|---|
| layout | `LEVEL.gds` |
| abstract | `LEVEL.lef` |
| timing model | `LEVEL_SS.lib`, `LEVEL_TT.lib`, `LEVEL_FF.lib`, each written with only that corner's libraries |
| netlist | `LEVEL.v`, the final layout's |
| parasitics | `LEVEL_SS.spef`, `LEVEL_TT.spef`, `LEVEL_FF.spef` |
| constraints | `LEVEL_func.sdc`, `LEVEL_shift.sdc`, each standing alone |

`make handoff-readback` reads the views back in a timing session per corner and compares them with sign-off's
figures; `make handoff-readback-rejects` plants a wrong view and must see it fail.

## Use

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS counts as signed off), the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst` (everything that names them lives in
`tools/`), OpenROAD with OpenSTA, KLayout with its Python module, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME` (default `/opt/orfs/flow`). `.ci/run` installs the packages that CI needs and runs the test command,
which took 19.9 minutes in a clean clone of release 1.6's commit f0ffbfe with an empty home on this machine's 15 cores
while the release run shared them (run ci_1_6). The layout steps also run `openroad` for extraction.

    make test            # the test command: model checks, both benches with coverage and mutants, the
                         # top bench copy's case check, the tile's flow to placement with its checks, the
                         # early sign-off of both levels
    make signoff         # both levels to GDS, the tile's layout against release 1.4's sums, the whole sign-off
                         # of bpe_tile and bpe_top, the project's checks, drop maps, pictures, cells by kind
                         # and the hand-off read-back
    make top-bench       # the top bench's copy in build/top_bench; make top-case-diff checks its cases
    make tile-final      # one level to GDS; each stage keeps its database under build/LEVEL/
    make top-final
    make checks          # the project's own checks; checks-rejects plants a fault in each and must see it fail
    make handoff         # the hand-off views of both levels from the final layouts, with their manifest
    make handoff-readback
    make ir-maps         # drop maps from the last sign-off, as pictures and data
    make cell-breakdown  # each level's routed cells by the step that made them
    make unit-table      # the tile's cells, flops and area by unit; UNIT_BEFORE=... for a comparison
    make lanes-check     # the tile synthesized at LANES = 2 and 4

`build/` is a link to a cache folder outside the checkout, made by hand. Every result is rebuilt from committed
files, and a stage runs again when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `bpe_pkg.sv` holds `LANES` and the fixed latencies |
| `tb/` | the top's and the tile's testbenches, and simulation models of the macros and kit cells |
| `model/` | the bit-exact reference model and the case generators |
| `tests/cases/` | generated vectors and the planted faults of the project's checks |
| `constraints/` | one SDC per level for the func and shift modes |
| `flow/` | one Tcl script per stage of the layout flow |
| `eco/` | release 1.5's patches of the RTL, model, bench and cases, built at commit d628da6 and left out of the build since |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and the drop maps |
| `signoff/` | sign-off configurations, the locked limits and the bump feed points |
| `runs/` | the table of runs, the sign-off figures and the records of runs that decided something |
| `doc/` | specification, interface, integration notes, review table, pictures |
