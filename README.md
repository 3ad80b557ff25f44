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

**Release 1.3 is commit f57e1d3 (tag `v1.3`).** It adds spare cell clusters to both levels, so that a fix found after
the base layers are made needs new metal and vias only (specification, section 13; integration notes, section 10). The
function, the RTL, the netlists, the ports and their timing, the outlines, the pins and the floorplans' regions stay
as in release 1.2. The release run, `make signoff SIGNOFF_ARGS=--release` from a fresh clone of f57e1d3 with an empty
build folder (run release_1_3, recorded in `runs/release_1_3.rst`), gave SIGNOFF PASS with nothing open at both
levels, every project check passed, and every layout came out byte for byte as the same commit's build in the
project's checkout, whose figures equal the record runs'. The target ended with exit status 2 on one port check of the
hand-off read-back. Release 1.3 is signed off at both levels with two targets open: the tile clock pins' spread and
that port check (below).

What changed since release 1.2 (commit 8956256), all in the flows of both levels:

- a stage after the scan swap builds 24 clusters in the tile and 80 at the top at places chosen from release 1.2's
  routed congestion (`scripts/spare_grid.py`, its lists committed in `flow/spares_*.tcl`), with the cells fixed, the
  gates and ties `dont_touch`, and the finish stage failing if any spare changes cell or place;
- spare flops stay out of the clock tree's build and then hang on the nearest leaf of their domain's ungated tree that
  drives flops (`runs/spares_flow_1_3.rst`: built with the tree, the top's spare flops took 254 clock buffers);
- the last hold stage reads the port constraints again after every extraction, as sign-off picks its reference
  register, and keeps 9 ps rather than 6 ps, for the flat timing's earlier reference;
- `make spare-report` reports each cluster's reach, routing usage and nearby slack and fails on a missed reach,
  `make cell-breakdown` counts spares and the cells that serve them apart, and the layout pictures show the spares.

The whole sign-off with `--record` at commit e911293 (runs signoff_tile_1_3 and signoff_top_1_3) gave SIGNOFF PASS at
both levels, and `runs/signoff.csv` holds its figures. Every project check passed (run checks_1_3), and the hand-off
read-back passed but for one port check of the tile's model (run handoff_1_3). Commit e0b7e18 then tried a balanced
tree for the tile clock pins, and commit 2621f85 returned the flows to e911293's, whose layouts release 1.3 keeps
(`runs/tile_clock_tree_1_3.rst`). Nothing stands in `signoff/pending`.

Releases are named by commit, since a tag is not carried into every checkout. Release 1.3 is commit f57e1d3 (`v1.3`),
release 1.2 is commit 8956256 (`runs/release_1_2.rst`), release 1.1 is commit 9738797 (`runs/release_1_1.rst`) and release 1.0 is
commit c8afb9f (`runs/release_1_0.rst`). Releases 1.0 to 1.2 build from their commits: release 1.2 rebuilt byte for
byte in run release_1_2, and clones of releases 1.0 and 1.1, with empty build folders, built the top to GDS with
30,413 and 31,659 own cells (runs rebuild_1_0 and repeaters_1_1).

The figures below come from the layouts of commit e911293 that the runs signoff_tile_1_3 and signoff_top_1_3 judged;
the release run of f57e1d3 built the same figures again (run release_1_3). Each figure names its run: sign-off runs
and flow runs are rows of `runs/table.csv` with records in `runs/`, bench figures name the run by its plusarg, and the
project's checks by their make targets.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup slack at SS, both modes | at least 0 | tile +0.040 ns, top +0.024 ns; TNS 0 | signoff_tile_1_3, signoff_top_1_3 |
| hold slack at FF, both modes | at least +5 ps (release 1.2) | tile +7.2 ps, top +9.1 ps (func) and +8.6 ps (shift); TNS 0 | signoff_tile_1_3, signoff_top_1_3 |
| flat timing across the hierarchy, SS and FF | setup at least 0, hold at FF at least +5 ps | setup +23.9 ps at SS; hold +8.5 ps (func) and +6.6 ps (shift) at FF | `make check-flat_timing` (checks_1_3) |
| static IR drop per rail at the workload | top 1.4%, tile 0.4% | top 0.944% / 0.822%, tile 0.173% / 0.161% (VDD / VSS) | signoff_top_1_3, signoff_tile_1_3 |
| flat drop at clock buffers and gates | at most 1.6%, and 0.2% of the tile's own | 0.384% (VDD) and 0.376% (VSS) in a tile, 0.173% of its own; 0.936% at the top's own | `make check-clock_cell_drop` (checks_1_3) |
| clock insertion, skew in a tile, skew across the block | 600 ps, 80 ps, 100 ps | 480.9, 28.0 and 44.2 ps at SS | `make check-clock_tree` (checks_1_3) |
| tile clock pins and the tiles' earliest flops apart (release 1.2) | 12.5 ps at SS, TT and FF | **missed**: pins 16.8, 12.9 and 20.0 ps; flops 16.2, 13.3 and 20.0 ps | `make check-clock_tree` (checks_1_3) |
| top's own non-spare placed cells, without taps (release 1.2) | at most 26,910 | 26,467; spares apart | `make cell-breakdown` (signoff_top_1_3) |
| spares, share of the placed cells (release 1.3) | about 1% (tile), 2 to 3% (top's own) | 343 (1.08%), 578 (2.18%); 0 cells serving spares alone | `make cell-breakdown` (signoff_tile_1_3, signoff_top_1_3) |
| spare reach, centre to centre (release 1.3) | tile 15 um to gates and 30 um to a flop, top 25 um | tile 14.1 and 28.4 um, top 23.7 um | `make spare-report` (checks_1_3) |
| DRC, LVS, routing | clean | tile clean; top clean | signoff_tile_1_3, signoff_top_1_3 |
| die area | tile 8,371 um2, top 130,334 um2 | 7,552.7 and 124,043.3 um2 | signoff_tile_1_3, signoff_top_1_3 |
| power at the workload | | tile 7.82 mW, block 144.9 mW | signoff_tile_1_3, signoff_top_1_3 |
| tile latency, fixed in every mode | at most 13 cycles | 12 | tile bench `+test=latency`, `make check-tile_latency` |
| sustained multiply-accumulates per cycle | at least 92 | 94.74 | top bench `+test=workload` |
| tile's synthesized cell area (release 1.1) | 10% below release 1.0's 4,276.3 um2 | 3,847.2 um2, 10.04% below | synth_trial_1_1 |
| tile cells | synthesized at most 48,000 (estimate 24,000) | 30,130 synthesized, 31,768 placed and 343 spares | synth_trial_1_1, signoff_tile_1_3 |
| top's own cells | synthesized at most 28,000 (estimate 14,000) | 11,420 synthesized, 26,467 placed and 578 spares | signoff_top_1_3 |
| block cells | about 206,000 placed | 280,611 placed and 3,322 spares, 252,460 synthesized (specification, section 11.2) | signoff_tile_1_3, signoff_top_1_3 |
| SLVT share at each level | at most 32% | 0% | `make check-slvt_share` |
| tile outline | 2:1 at 58% | 61.452 x 122.904 um, 58.0% | `make check-floorplan-bpe_tile` |
| block outline, channels | at least 116 um wide, channels at most 10 um | 120.204 x 1,031.940 um, 5.98 to 6.02 um | `make check-floorplan-bpe_top` |
| scan chains, shift at gate level | every functional and spare flop on a chain, no lost or flipped bit | tile 6 chains of 605 to 606, top 8 of 4,330 to 4,331 | `make check-scan_shift` |
| no control output unknown after reset | none | none of 61 over 308 cycles | `make check-x_after_reset` |
| code coverage of the benches | | tile 99.5% of lines, 99.0% of branches; top 100% and 99.7% | signoff_tile_1_3, signoff_top_1_3 |
| mutants caught, tile | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | signoff_tile_1_3 |
| mutants caught, top | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | signoff_top_1_3 |

What stays open, estimated or judged only in part:

- The tile clock pins and the tiles' earliest flops miss the release 1.2 target of 12.5 ps at every corner (pins 16.8,
  12.9 and 20.0 ps at SS, TT and FF). The fixed clusters moved the cells of both levels, and the top's tree, built again,
  gives its tile branches different shares of wire: the fast corner's arrival is 59% of the slow corner's at tiles 2 and
  3 and 66% at tile 7. The pin stage tunes by cell sizes, which scale with the corner like the paths' cells, so it
  cannot align both corners. A second flow gave the pins a balanced tree of their own (commit e0b7e18): it met the
  spread with 8.3, 5.5 and 5.3 ps, but the top's own registers' skew rose from 34.1 to 53.3 ps at SS and the top's own
  cells came to 27,147, over the 26,910 target, so it was not kept (`runs/tile_clock_tree_1_3.rst`, runs
  signoff_top_1_3b and checks_1_3b). Two flows were tried, not three; a third form, with the pins kept out of the
  builder's build and the two trees aligned, stopped on a routing marker (run tree_1_3h) and is the next step.
- The hand-off read-back fails one of the tile model's 894 port checks at SS: the hold check of `grad_valid` reads
  51.0 ps through the model and 56.9 ps flat, 5.8 ps pessimistic against the tolerance of 5 ps. The model is the layout
  tool's own, and its timer gives one cell on that check's shortest path, `_1889_` (`AO221x1_ASAP7_75t_R`, falling B2
  to Y), 38.9 ps where OpenSTA gives 44.8 ps on the same layout and parasitics; why the two timers differ on that arc
  was not traced (integration notes, section 2.2). `make signoff` therefore ends with this failure while both sign-off
  verdicts are SIGNOFF PASS. The tile's netlist, SPEF and SDC read 3.3 ps below sign-off at SS (release 1.2: 1.1 ps).
- Top spare cluster 22 serves registers with 23.9 ps of setup slack, 27.2 ps less than its estimated detour of 51.1 ps,
  so a change at its edge of reach needs another cluster or a repeater. 14 top clusters stand in rows that hold no cell
  yet. The detour estimate is an Elmore figure for M2 and M3, not a routed result.
- The spare report's routing usage comes from guides that the route stage writes before its repairs on global routes,
  so it leaves out the nets of the cells that those repairs add. On the release's layouts the guides cover enough of the
  nets to pass the report's bar of 95%, but on the balanced tree's layouts (commit e0b7e18) they covered 94.8% of the
  top's and the report failed. Written after the repairs, the guides left the layouts the same byte for byte; that
  change waits for the next release, since it changes the usage figures of this one.
- The top holds 6 spare flops, all beside leaves of release 1.2's tree that drive flops, and no flop reach is set for
  it; the tile's 7 cover it within 30 um. Spare flops hang on leaves up to 30 um away, so a change that uses one takes
  its clock as it stands.
- The tile's east port registers get their clock 22 ps later than in release 1.2, which the top's repair absorbs; the
  register domain's latency is 46 to 71 ps earlier than release 1.2's (integration notes, section 3.2).
- Sign-off's RTL check leaves 366 of the tile's 10,950 compare points undecided and tests them on 20,000 random cycles
  (run release_1_3; run signoff_tile_1_1 left 368 of 10,945 to 64 random runs of 20,000 cycles). They are registers loaded by products and by the lanes' signed sums, whose restructured arithmetic
  its prover cannot match to the RTL; no register is merged, moved or renamed (specification, section 12.4). The
  project's own equivalence check proves the placed netlist.
- Sign-off's DRC runs on a drawn sample of windows and takes the memories as their LEF pins. The kit has no LVS deck,
  so LVS traces the metal to the cells' pins without extracting devices, and it has no antenna rules.
- The memories have typical-only timing views and placeholder power, so every path through a memory, the block's
  power and its drop are estimates.
- The block holds 280,611 placed cells and 3,322 spares against the plan's 206,000, which the specification (section
  11.2) restates. The floorplan's long links remain the repeaters' cause.
- The control mutant of release 1.1 that survived is caught by the case `+test=held_row_ends`, now in the lock; its hit
  rests on how the rows meet the hold, and no assertion in the design guards it.
- The reject cases of the unit table and the flow faults, not rerun on release 1.2, were run on release 1.3's layouts:
  the unit table rejects its four planted faults and the flow its seven (run checks_1_3), as `make checks-rejects`
  and `make handoff-readback-rejects` reject theirs.
- The lock has no limits for the targets of releases 1.2 and 1.3 (pins, hold, cells, spares and reach); the project's
  checks and reports measure them. Nothing stands in `signoff/pending`.

Drop maps of both rails under the power virus (the workload run `+test=workload`, at the power above), the worst drop
of each 1 um (tile) or 2 um (top) bin, from no drop (blue) to the map's worst (red). `make ir-maps` draws them and
writes the binned data beside them in the build folder:

| Tile VDD | Tile VSS | Top VDD | Top VSS |
|---|---|---|---|
| ![](doc/images/ir_bpe_tile_VDD.png) | ![](doc/images/ir_bpe_tile_VSS.png) | ![](doc/images/ir_bpe_top_VDD.png) | ![](doc/images/ir_bpe_top_VSS.png) |
| 0 to 1.21 mV | 0 to 1.13 mV | 0 to 6.61 mV | 0 to 5.75 mV |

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
