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

**Release 1.2 is commit 8956256 (tag `v1.2`), signed off at both levels.** From a fresh clone of that commit with an
empty build folder, `make signoff SIGNOFF_ARGS=--release` gave SIGNOFF PASS with the release bars at the tile and at
the top, with nothing open, and every project check and the hand-off read-back passed (run release_1_2, in
`runs/release_1_2.rst`). Every target of the release is met. It changes the top's flow alone, where the sorted hold paths (`runs/hold_paths.rst`) and the
reading of the repeaters showed the causes (`runs/release_1_2.rst`):

- the hold repair before routing keeps 5 ps rather than 10 ps and pads only the ends that miss it, the stream inputs'
  hold delay stands once on each port's net, and the setup repair on global routes changes only the failing paths'
  cells;
- the repairs after placement estimate wires by the extraction rules, 24 ohm/um on the long links' layers, rather than
  the platform's 32 ohm/um, for which the repeaters had been placed;
- a stage on the routed top gives every tile clock pin the same driver and sizes the cell in front of it, and a last
  hold stage repairs the ends under 6 ps at FF and the output ports timed flat. Both read OpenROAD's extraction of the
  routed layout, which is sign-off's: the layout tool's own read the clock branches up to 10% lighter, the tile pins up
  to 17 ps earlier and the top's hold up to 12 ps better than sign-off.

The whole sign-off with `--record` at commit eb5577a (runs signoff_tile_1_2b and signoff_top_1_2b) gave SIGNOFF PASS at
both levels, the tile with release 1.1's figures, and every project check and the hand-off read-back passed (runs
checks_1_2b and handoff_1_2b). `runs/signoff.csv` holds its figures. Nothing stands in `signoff/pending`.

Releases are named by commit, since a tag is not carried into every checkout. Release 1.2 is commit 8956256, release
1.1 is commit 9738797 (`runs/release_1_1.rst`) and release 1.0 is commit c8afb9f (`runs/release_1_0.rst`). Releases 1.0
and 1.1 build from their commits: clones of each, with empty build folders, built the top to GDS with release 1.0's
30,413 and release 1.1's 31,659 own cells (runs rebuild_1_0 and repeaters_1_1).

Release 1.1 recovered area in the tile: in pass 2 the lanes' idle multipliers form stage A's products as byte-wise
partial products, the lanes and the elementwise unit share one result delay line, and logic with slack was rebuilt
smaller (`runs/area_recovery.rst`, specification, sections 4, 6 and 11).

The figures below come from the layouts of commit eb5577a that the runs signoff_tile_1_2b and signoff_top_1_2b judged,
which release_1_2 rebuilt byte for byte at commit 8956256 and judged with the same figures.
Each figure names its run: sign-off runs and flow runs are rows of `runs/table.csv` with records in `runs/`, bench
figures name the run by its plusarg, and the project's checks by their make targets.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup slack at SS, both modes | at least 0 | tile +0.034 ns, top +0.032 ns; TNS 0 | signoff_tile_1_2b, signoff_top_1_2b |
| hold slack at FF, both modes | at least +5 ps (release 1.2) | tile +0.010 ns, top +0.006 ns; TNS 0 | signoff_tile_1_2b, signoff_top_1_2b |
| flat timing across the hierarchy, SS and FF | setup at least 0, hold at FF at least +5 ps | setup +31.6 ps at SS; hold +7.1 ps (func) and +6.4 ps (shift) at FF | `make check-flat_timing` (checks_1_2b) |
| static IR drop per rail at the workload | top 1.4%, tile 0.4% | top 0.944% / 0.841%, tile 0.162% / 0.172% (VDD / VSS) | signoff_top_1_2b, signoff_tile_1_2b |
| flat drop at clock buffers and gates | at most 1.6% | 0.373% (VDD) and 0.386% (VSS) in a tile, 0.897% at the top's own | `make check-clock_cell_drop` (checks_1_2b) |
| clock insertion, skew in a tile, skew across the block | 600 ps, 80 ps, 100 ps | 468.3, 37.4 and 47.7 ps at SS | `make check-clock_tree` (checks_1_2b) |
| tile clock pins and the tiles' earliest flops apart (release 1.2) | 12.5 ps at SS, TT and FF | pins 10.2, 10.6 and 12.1 ps; flops 10.2, 10.5 and 12.3 ps | `make check-clock_tree` (checks_1_2b) |
| top's own placed cells, without taps (release 1.2) | at most 26,910 (15% below 31,659) | 26,789, 15.4% below; hold buffers 2,138 (were 6,869) | `make cell-breakdown` (signoff_top_1_2b) |
| DRC, LVS, routing | clean | tile clean; top clean | signoff_tile_1_2b, signoff_top_1_2b |
| die area | tile 8,371 um2, top 130,334 um2 | 7,552.7 and 124,043.3 um2 | signoff_tile_1_2b, signoff_top_1_2b |
| power at the workload | | tile 7.84 mW, block 144.9 mW | signoff_tile_1_2b, signoff_top_1_2b |
| tile latency, fixed in every mode | at most 13 cycles | 12 | tile bench `+test=latency`, `make check-tile_latency` |
| sustained multiply-accumulates per cycle | at least 92 | 94.74 | top bench `+test=workload` |
| tile's synthesized cell area (release 1.1) | 10% below release 1.0's 4,276.3 um2 | 3,847.2 um2, 10.04% below | synth_trial_1_1 |
| tile cells | synthesized at most 48,000 (estimate 24,000) | 30,130 synthesized, 31,980 placed | synth_trial_1_1, signoff_tile_1_2b |
| top's own cells | synthesized at most 28,000 (estimate 14,000) | 11,420 synthesized, 26,789 placed | signoff_top_1_2b |
| block cells | about 206,000 placed | 282,629 placed, 252,460 synthesized (specification, section 11.2) | signoff_tile_1_2b, signoff_top_1_2b |
| SLVT share at each level | at most 32% | 0% | `make check-slvt_share` |
| tile outline | 2:1 at 58% | 61.452 x 122.904 um, 58.0% | `make check-floorplan-bpe_tile` |
| block outline, channels | at least 116 um wide, channels at most 10 um | 120.204 x 1,031.940 um, 5.98 to 6.02 um | `make check-floorplan-bpe_top` |
| scan chains, shift at gate level | no lost or flipped bit | tile 6 chains of 604, top 8 of 4,322 to 4,323 | `make check-scan_shift` |
| no control output unknown after reset | none | none of 61 over 308 cycles | `make check-x_after_reset` |
| code coverage of the benches | | tile 99.5% of lines, 99.0% of branches; top 100% and 99.7% | signoff_tile_1_2b, signoff_top_1_2b |
| mutants caught, tile | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | signoff_tile_1_2b |
| mutants caught, top | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | signoff_top_1_2b |

What stays open, estimated or judged only in part:

- Sign-off's RTL check leaves 368 of the tile's 10,945 compare points undecided and tests them on 64 random runs of
  20,000 cycles. They are registers loaded by products and by the lanes' signed sums, whose restructured arithmetic
  its prover cannot match to the RTL; no register is merged, moved or renamed (specification, section 12.4). The
  project's own equivalence check proves the placed netlist.
- Sign-off's DRC runs on a drawn sample of windows (36 of the tile's 91, 271 of the top's 1,352) and takes the
  memories as their LEF pins. The kit has no LVS deck, so LVS traces the metal to the cells' pins without extracting
  devices, and it has no antenna rules.
- The memories have typical-only timing views and placeholder power, so every path through a memory, the block's
  power and its drop are estimates.
- The block holds 282,629 placed cells against the plan's 206,000, which the specification (section 11.2) restates.
  The top's repeaters fell only from 12,936 to 12,559: wire estimates by the extraction rules moved them from short
  links to long ones (7,347 on links over 200 um against 6,857), and the floorplan's long links remain their cause.
  The tile's area target is met by 0.04%, and the longer synthesis search gives 4.0 of its 10 points.
- The tile clock pins meet their 12.5 ps target at FF by 0.4 ps and the earliest flops by 0.2 ps; the pins' paths
  differ in their share of wire, and whole cell sizes are the stage's only steps.
- The top's hold at FF rests on its last stage, which reads OpenROAD's extraction and keeps 6 ps: +6.1 ps at sign-off
  and +6.4 ps flat leave about 1 ps over the +5 ps target. The top's setup at SS fell from +66 ps to +32 ps.
- The control mutant of release 1.1 that survived (tile 0's lane 1 loads its one-beat flag while the tiles are held) is
  caught by the case `+test=held_row_ends`, beside the locked bench and vectors; its hit rests on how the rows meet
  the hold, guarded by the case's count of the beats that enter the held tiles, and no assertion in the design
  guards it. The case joins the lock after the release.
- The hand-off's latency at the `clk` port registers is 12.8 to 15.4 ps later than release 1.1's (integration notes,
  section 3.2).

Drop maps of both rails under the power virus (the workload run `+test=workload`, at the power above), the worst drop
of each 1 um (tile) or 2 um (top) bin, from no drop (blue) to the map's worst (red). `make ir-maps` draws them and
writes the binned data beside them in the build folder:

| Tile VDD | Tile VSS | Top VDD | Top VSS |
|---|---|---|---|
| ![](doc/images/ir_bpe_tile_VDD.png) | ![](doc/images/ir_bpe_tile_VSS.png) | ![](doc/images/ir_bpe_top_VDD.png) | ![](doc/images/ir_bpe_top_VSS.png) |
| 0 to 1.13 mV | 0 to 1.20 mV | 0 to 6.61 mV | 0 to 5.89 mV |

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
