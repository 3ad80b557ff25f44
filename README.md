# Hudsonian-BPE: back-propagation engine

The back-propagation engine computes the error gradients of a transformer layer's backward pass beside one
tensor-core cluster. Eight identical gradient tiles (`bpe_tile`, hardened once and placed eight times) work in
lockstep under one top (`bpe_top`), which holds twelve SRAM macros, a 512-bit AXI4-Stream input and output and a
request and acknowledge register port. Each tile has three dot-product lanes of four BF16 products with FP32
accumulation, so the unit performs 96 multiply-accumulates per cycle in matrix mode, and an elementwise unit for
the second pass of softmax and layer-norm backward. The target is ASAP7 at 850 MHz (1.176 ns at SS, 0.63 V, 100 C).

![Routed top: eight tiles in one column, the memory column at the west](doc/images/bpe_top.png)

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the integration notes in
`doc/integration.rst` and the review table in `doc/design_review.rst`.

## Status

**Release 1.4 is commit bc56548 (tag `v1.4`); its release run is recorded in `runs/release_1_4.rst`.** It lays the top
out again so that the first metal-only change starts from base layers that meet the targets of releases 1.2 and 1.3
(specification, sections 7.2 and 13). The function, the RTL, the netlists, the ports, the outlines, the pins and the
tile's layout stay as in release 1.3 (commit f57e1d3); the tile's final DEF, GDS and netlist are release 1.3's byte for
byte. What changed:

- the tiles' clock pins stay out of the clock tree builder's build and get a binary tree of their own along the tile
  column, whose root also feeds the top's registers' tree over a wire that the pin stage sizes on the routed wires,
  so that the top's registers meet the tiles' earliest flops at SS, TT and FF (`flow/block_clock_tree.tcl`,
  `flow/clock_pins.tcl`, `runs/tile_clock_tree_1_4.rst`);
- the route stage routes again, without its non-default rule, any net whose metal closes a ring through a cell's pin,
  the marker that had stopped this form in release 1.3;
- both levels' timing models time each input of a gate alone, as sign-off's timer does, and the hand-off read-back
  compares SS, TT and FF (`runs/models_1_4.rst`);
- the spare report reads guides written after the repairs on global routes and holds every top register to a spare
  flop of its own clock domain within 25 um.

The whole sign-off with `--record` on the layouts of commit c51b3cd (runs signoff_tile_1_4 and signoff_top_1_4) gave
SIGNOFF PASS at both levels, and `runs/signoff.csv` holds its figures. The release run, `make signoff
SIGNOFF_ARGS=--release` from a fresh clone of bc56548 with an empty build folder (run release_1_4), gave SIGNOFF PASS
with nothing open at both levels and the same layouts byte for byte; the project's checks ran as run checks_1_4 and
the read-back as run handoff_1_4b. `make signoff` ends with status 2 on one target, the top's spare flop reach
(below). Each figure names its run: sign-off runs and flow runs are rows of `runs/table.csv` with records in `runs/`,
bench figures name the run by its plusarg, and the project's checks by their make targets.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup slack at SS, both modes | at least 0 | tile +0.040 ns, top +0.038 ns; TNS 0 | signoff_tile_1_4, signoff_top_1_4 |
| hold slack at FF, both modes | at least +5 ps (release 1.2) | tile +7.2 ps, top +9.6 ps (func) and +9.3 ps (shift); TNS 0 | signoff_tile_1_4, signoff_top_1_4 |
| flat timing across the hierarchy, SS and FF | setup at least 0, hold at FF at least +5 ps | setup +37.6 ps at SS; hold +9.0 ps (func) and +9.3 ps (shift) at FF | `make check-flat_timing` (checks_1_4) |
| static IR drop per rail at the workload | top 1.4%, tile 0.4% | top 0.885% / 0.961%, tile 0.173% / 0.161% (VDD / VSS) | signoff_top_1_4, signoff_tile_1_4 |
| flat drop at clock buffers and gates | at most 1.6%, and 0.2% of the tile's own | 0.384% (VDD) and 0.376% (VSS) in a tile, 0.173% of its own; 0.950% at the top's own | `make check-clock_cell_drop` (checks_1_4) |
| clock insertion, skew in a tile, skew across the block | 600 ps, 80 ps, 100 ps | 482.8, 28.0 and 34.2 ps at SS | `make check-clock_tree` (checks_1_4) |
| tile clock pins and the tiles' earliest flops apart (release 1.2) | 12.5 ps at SS, TT and FF | pins 5.5, 5.7 and 6.3 ps; flops 4.8, 5.2 and 6.0 ps | `make check-clock_tree` (checks_1_4) |
| top's registers' mean against the tiles' earliest flops' mean (release 1.4) | within 10 ps at SS, TT and FF | +6.3, -1.5 and -5.2 ps | `make check-clock_tree` (checks_1_4) |
| top's part of the latest tile clock pin | at most 320 ps at SS | 309.0 ps | `make check-clock_tree` (checks_1_4) |
| top's own non-spare placed cells, without taps (release 1.2) | at most 26,910 | 26,743; spares apart | `make cell-breakdown` (signoff_top_1_4) |
| spares, share of the placed cells (release 1.3) | about 1% (tile), 2 to 3% (top's own) | 343 (1.08%), 578 (2.16%); 0 cells serving spares alone | `make cell-breakdown` (signoff_tile_1_4, signoff_top_1_4) |
| spare reach to gates, centre to centre (release 1.3) | tile 15 um and 30 um to a flop, top 25 um | tile 14.1 and 28.4 um, top 23.7 um | `make spare-report` (checks_1_4) |
| top register to a spare flop of its domain (release 1.4) | 25 um | **missed**: `clk` 510.0 um, `reg_clk` 34.8 um | `make spare-report` (checks_1_4) |
| hand-off models and views against flat timing and sign-off | within 5 ps at SS, TT and FF | models within 1.0 ps; views within 3.3 ps | `make handoff-readback` (handoff_1_4b) |
| DRC, LVS, routing | clean | tile clean; top clean | signoff_tile_1_4, signoff_top_1_4 |
| die area | tile 8,371 um2, top 130,334 um2 | 7,552.7 and 124,043.3 um2 | signoff_tile_1_4, signoff_top_1_4 |
| power at the workload | | tile 7.82 mW, block 144.8 mW | signoff_tile_1_4, signoff_top_1_4 |
| tile latency, fixed in every mode | at most 13 cycles | 12 | tile bench `+test=latency`, `make check-tile_latency` |
| sustained multiply-accumulates per cycle | at least 92 | 94.74 | top bench `+test=workload` |
| tile's synthesized cell area (release 1.1) | 10% below release 1.0's 4,276.3 um2 | 3,847.2 um2, 10.04% below | synth_trial_1_1 |
| tile cells | synthesized at most 48,000 (estimate 24,000) | 30,130 synthesized, 31,768 placed and 343 spares | synth_trial_1_1, signoff_tile_1_4 |
| top's own cells | synthesized at most 28,000 (estimate 14,000) | 11,420 synthesized, 26,743 placed and 578 spares | signoff_top_1_4 |
| block cells | about 206,000 placed | 280,887 placed and 3,322 spares, 252,460 synthesized (specification, section 11.2) | signoff_tile_1_4, signoff_top_1_4 |
| SLVT share at each level | at most 32% | tile 0%, top 0.04% (10 cells) | `make check-slvt_share` |
| tile outline | 2:1 at 58% | 61.452 x 122.904 um, 58.0% | `make check-floorplan-bpe_tile` |
| block outline, channels | at least 116 um wide, channels at most 10 um | 120.204 x 1,031.940 um, 5.98 to 6.02 um | `make check-floorplan-bpe_top` |
| scan chains, shift at gate level | every functional and spare flop on a chain, no lost or flipped bit | tile 6 chains of 605 to 606, top 8 of 4,330 to 4,331 | `make check-scan_shift` |
| no control output unknown after reset | none | none of 61 over 308 cycles | `make check-x_after_reset` |
| code coverage of the benches | | tile 99.5% of lines, 99.0% of branches; top 100% and 99.7% | signoff_tile_1_3 (benches and RTL unchanged) |
| mutants caught, tile | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | signoff_tile_1_4 |
| mutants caught, top | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | signoff_top_1_4 |

Releases are named by commit, since a tag is not carried into every checkout. Release 1.4 is commit bc56548 (`v1.4`),
release 1.3 is commit f57e1d3 (`v1.3`,
`runs/release_1_3.rst`), release 1.2 is commit 8956256 (`runs/release_1_2.rst`), release 1.1 is commit 9738797
(`runs/release_1_1.rst`) and release 1.0 is commit c8afb9f (`runs/release_1_0.rst`). The next release, the first
metal-only change, will be judged by sign-off's `frozen` check against release 1.4's final layouts, which rebuild byte
for byte from its commit.

What stays open, estimated or judged only in part:

- The top's registers miss the release 1.4 target of a spare flop of their own clock domain within 25 um: the `clk`
  registers lie up to 510.0 um and the `reg_clk` registers up to 34.8 um from one, and `make spare-report` fails, so
  `make signoff` ends with status 2. The top keeps release 1.3's six spare flops, which hang on ungated clock leaves
  that drive flops. Most top registers stand behind clock gates, and in release 1.4's layout only four clusters lie
  within 20 um of such a leaf. A flop in every cluster among registers, each on a clock buffer of its own fed from the
  nearest such leaf, took feeds of up to 282 um and a block skew of 322 ps (run tree_1_4g); flops on the nets into the
  clock gates, which arrive 20 to 230 ps before the flops at SS, gave a block skew of 219.6 ps, and grids chosen from
  one layout missed the gate reach on the next (runs spares_1_4a and spares_1_4b, at four threads). The plan's remedy
  for the strips (finding D7) and the block skew limit conflict.
- Clusters 21 and 22 serve registers with 41.2 and 37.6 ps of setup slack at SS, 5.6 and 13.4 ps less than their
  detours of 46.8 and 51.0 ps, and four of the six spare flops have less slack than their detours. 13 top clusters stand
  in rows that hold no cell. The clusters keep release 1.3's places, since grids chosen again did not carry over to
  the placement they caused. The detour estimate is an Elmore figure for M2 and M3, not a routed result.
- The tile's seven spare flops are listed with their slack against their detours, six of them under it (for example
  `spare_07_flop0`, 46.2 ps against 65.9 ps); the tile's layout is release 1.3's and was not changed for it.
- The pin stage measures the alignment of the top's registers on its own extraction at SS and FF only; TT lies between
  them in every run, and the flat check judges all three.
- The tile's netlist, SPEF and SDC read 3.3 ps below sign-off at SS in the hand-off read-back, since the hand-off SDC
  counts every port delay from one register for all corners (`runs/models_1_4.rst`); within the 5 ps tolerance.
- Sign-off's RTL check leaves 366 of the tile's 10,950 compare points undecided and tests them on 20,000 random cycles
  (run release_1_3). They are registers loaded by products and by the lanes' signed sums, whose restructured arithmetic
  its prover cannot match to the RTL; no register is merged, moved or renamed (specification, section 12.4). The
  project's own equivalence check proves the placed netlist.
- Sign-off's DRC runs on a drawn sample of windows and takes the memories as their LEF pins. The kit has no LVS deck,
  so LVS traces the metal to the cells' pins without extracting devices, and it has no antenna rules.
- The memories have typical-only timing views and placeholder power, so every path through a memory, the block's
  power and its drop are estimates.
- The block holds 280,887 placed cells and 3,322 spares against the plan's 206,000, which the specification (section
  11.2) restates. The floorplan's long links remain the repeaters' cause.
- The control mutant of release 1.1 that survived is caught by the case `+test=held_row_ends`, now in the lock; its hit
  rests on how the rows meet the hold, and no assertion in the design guards it.
- The lock has no limits for the targets of releases 1.2 to 1.4 (pins, alignment, hold, cells, spares and reach); the
  project's checks and reports measure them. Nothing stands in `signoff/pending`.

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
which took 14 minutes in a clean clone on this machine's 15 cores while other runs shared them (commit 507782f).
The layout steps also run `openroad` for extraction.

    make test            # the test command: model checks, both benches with coverage and mutants,
                         # the tile's flow to placement with its checks, the early sign-off of both levels
    make signoff         # both levels to GDS, the whole sign-off of each, the project's checks, drop maps,
                         # pictures, cells by kind, and the hand-off views read back against sign-off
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
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and the drop maps |
| `signoff/` | sign-off configurations, the locked limits and the bump feed points |
| `runs/` | the table of runs, the sign-off figures and the records of runs that decided something |
| `doc/` | specification, interface, integration notes, review table, pictures |
