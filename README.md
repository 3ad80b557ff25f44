# Hudsonian-BPE: back-propagation engine

The back-propagation engine computes the error gradients of a transformer layer's backward pass beside one
tensor-core cluster. Eight identical gradient tiles (`bpe_tile`, hardened once and placed eight times) work in
lockstep under one top (`bpe_top`), which holds twelve SRAM macros, a 512-bit AXI4-Stream input and output and a
request and acknowledge register port. Each tile has three dot-product lanes of four BF16 products with FP32
accumulation, so the unit performs 96 multiply-accumulates per cycle in matrix mode, and an elementwise unit for
the second pass of softmax and layer-norm backward. The target is ASAP7 at 850 MHz (1.176 ns at SS, 0.63 V, 100 C).

![Routed top of release 1.5: eight tiles in one column, the memory column at the west](doc/images/bpe_top.png)

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the integration notes in
`doc/integration.rst` and the review table in `doc/design_review.rst`.

## Status

**Release 1.5 is commit 26cd01d (tag `v1.5`); its release run is recorded in `runs/release_1_5.rst`.** It adds
`STATUS` bit 3, `core_reset`, which every core reset sets and a write to `STATUS` with bit 3 = 1 clears
(`doc/interface.rst`, section 4.5), as a metal-only change on release 1.4's top (commit bc56548). The repository's RTL,
benches, cases, constraints and flow scripts stay release 1.4's and rebuild its layouts byte for byte; make checks them
against `signoff/release_1_4.sha256`. The change is:

- patches in `eco/` (RTL, model, bench and cases) that make applies to a copy in `build/bpe_top_eco/src`, with the
  copy synthesized by the top's own synthesis step for sign-off's equivalence check;
- a scripted stage on release 1.4's final top DEF (`flow/metal_eco.tcl`) that finds the register file's nets, the
  nearest spare clusters and the nearest `clk` spare flop by tracing the netlist, moves 15 spare cells' inputs from
  their tie nets to the change's nets, routes the 30 changed nets in a scratch run with every other net held as
  special wiring, and splices their wiring into release 1.4's DEF (`flow/splice_nets.py`), so that every other net
  keeps release 1.4's wiring;
- its own sign-off configuration, `signoff/bpe_top_eco.toml`, with the locked `signoff/bpe_top_eco.limits.toml` and
  a `[frozen]` table whose start is release 1.4's final top DEF and which keeps the base layers, the clock tree, the
  ports, the pins and the outline.

The flag's select, which comes from the register domain, passes a spare hold cell and four spare inverter pairs, since
in shift mode the register domain's tree runs 130 to 140 ps ahead of the core's; the first form without them missed
hold by 130 ps (`runs/eco_1_5.rst`). The picture shows the changed region, the used spares by role and each changed
net (`make eco-picture`, layout of run signoff_eco_1_5).

![The ECO: changed nets and used spares](doc/images/bpe_top_eco.png)

The whole sign-off of `bpe_top_eco` with `--record` (run signoff_eco_1_5) gave SIGNOFF PASS, and `runs/signoff.csv`
holds its figures; the project's checks on the ECO's top ran as run checks_eco_1_5. The release run, `make signoff
SIGNOFF_ARGS=--release` from a fresh clone of 26cd01d with an empty build folder (run release_1_5), gave SIGNOFF PASS with nothing open for `bpe_tile` and `bpe_top_eco`, with
release 1.4's layouts and the ECO's byte for byte as the checkout's; `make signoff` ended with status 0 and its last
line `OPEN in spare-report (listed in signoff/pending), not signed off`, which is the one open target below.
Each figure names its run: sign-off runs and flow runs are rows of `runs/table.csv` with records in `runs/`, bench
figures name the run by its plusarg, and the project's checks by their make targets.

| Target | Limit | Measured | Run |
|---|---|---|---|
| ECO's frozen check | no cell added, removed, resized or moved; rerouted nets equal the changed nets | 0, 0, 0, 0; 30 nets rerouted, 30 changed | signoff_eco_1_5 |
| equivalence of the ECO's netlist with the patched RTL | proved | 5,616 of 5,616 registers, 612 outputs, nothing undecided (equiv and rtl) | signoff_eco_1_5 |
| setup slack at SS, both modes | at least 0 | tile +0.040 ns, ECO top +0.033 ns; TNS 0 | signoff_tile_1_4, signoff_eco_1_5 |
| hold slack at FF, both modes | at least +5 ps (release 1.2) | tile +7.2 ps, ECO top +9.6 ps (func) and +9.3 ps (shift); TNS 0 | signoff_tile_1_4, signoff_eco_1_5 |
| flat timing across the hierarchy, SS and FF | setup at least 0, hold at FF at least +5 ps | setup +33.8 ps at SS; hold +9.1 ps (func) and +9.3 ps (shift) at FF | `make check-flat_timing` (checks_eco_1_5) |
| slack through the changed nets, flat | setup at least 0, hold at FF at least +5 ps | setup +33.8 ps at SS; hold +44.5 ps (func) and +32.3 ps (shift) at FF | `make eco-paths` (eco_paths_1_5) |
| clock-tree figures equal to release 1.4's | pins 5.5 / 5.7 / 6.3 ps, alignment +6.3 / -1.5 / -5.2 ps, insertion 482.8 ps, block skew 34.2 ps | pins 5.5 / 5.7 / 6.3 ps, alignment **+6.4** / -1.5 / -5.2 ps, insertion 482.8 ps, block skew 34.2 ps | `make check-clock_tree` (checks_eco_1_5) |
| tile clock pins and the tiles' earliest flops apart (release 1.2) | 12.5 ps at SS, TT and FF | pins 5.5, 5.7 and 6.3 ps; flops 4.8, 5.2 and 6.0 ps | `make check-clock_tree` (checks_eco_1_5) |
| top's part of the latest tile clock pin | at most 320 ps at SS | 309.0 ps | `make check-clock_tree` (checks_eco_1_5) |
| static IR drop per rail at the workload | top 1.4%, tile 0.4% | top 0.885% / 0.961%, tile 0.173% / 0.161% (VDD / VSS) | signoff_eco_1_5, signoff_tile_1_4 |
| flat drop at clock buffers and gates | at most 1.6%, and 0.2% of the tile's own | 0.384% (VDD) and 0.376% (VSS) in a tile, 0.173% of its own; 0.950% at the top's own | `make check-clock_cell_drop` (checks_eco_1_5) |
| clock insertion, skew in a tile, skew across the block | 600 ps, 80 ps, 100 ps | 482.8, 28.0 and 34.2 ps at SS | `make check-clock_tree` (checks_eco_1_5) |
| top's own non-spare placed cells, without taps (release 1.2) | at most 26,910 | 26,743, as release 1.4 | `make cell-breakdown` (checks_eco_1_5) |
| spares (release 1.3) | about 1% (tile), 2 to 3% (top's own) | tile 343 (1.08%); top 563 left (2.1%) and 15 used by the change | `make cell-breakdown` (checks_eco_1_5) |
| spare reach to gates, centre to centre (release 1.3) | tile 15 um and 30 um to a flop, top 25 um | tile 14.1 and 28.4 um, top 23.7 um | `make spare-report` (checks_eco_1_5) |
| top register to a spare flop of its domain (release 1.4) | 25 um | **open**: `clk` 510.0 um, `reg_clk` 34.8 um, in `signoff/pending` | `make spare-report` (checks_eco_1_5) |
| hand-off models and views against flat timing and sign-off | within 5 ps at SS, TT and FF | top's model within 1.1 ps, top's views within 0.4 ps, tile's as release 1.4 | `make handoff-readback` (checks_eco_1_5) |
| DRC, LVS, routing | clean | tile clean; ECO top clean | signoff_tile_1_4, signoff_eco_1_5 |
| die area | tile 8,371 um2, top 130,334 um2 | 7,552.7 and 124,043.3 um2 | signoff_tile_1_4, signoff_eco_1_5 |
| power at the workload | | tile 7.82 mW, block 144.8 mW | signoff_tile_1_4, signoff_eco_1_5 |
| tile latency, fixed in every mode | at most 13 cycles | 12 | tile bench `+test=latency`, `make check-tile_latency` |
| sustained multiply-accumulates per cycle | at least 92 | 94.74 | ECO bench `+test=workload` (signoff_eco_1_5) |
| tile's synthesized cell area (release 1.1) | 10% below release 1.0's 4,276.3 um2 | 3,847.2 um2, 10.04% below | synth_trial_1_1 |
| block cells | about 206,000 placed | 280,887 placed and 3,322 spares, of which 15 used (specification, section 11.2) | signoff_tile_1_4, signoff_eco_1_5 |
| SLVT share at each level | at most 32% | tile 0%, top 0.04% (10 cells) | `make check-slvt_share` (checks_eco_1_5) |
| tile outline | 2:1 at 58% | 61.452 x 122.904 um, 58.0% | `make check-floorplan-bpe_tile` |
| block outline, channels | at least 116 um wide, channels at most 10 um | 120.204 x 1,031.940 um, 5.98 to 6.02 um | `make check-floorplan-bpe_top` |
| scan chains, shift at gate level | every functional and spare flop on a chain, no lost or flipped bit | tile 6 chains of 605 to 606, ECO top 8 of 4,330 to 4,331 | `make check-scan_shift` (checks_eco_1_5) |
| no control output unknown after reset, on the ECO's netlist | none | none of 60 over 308 cycles; the flag's flop known | `make check-x_after_reset_netlist` (checks_eco_1_5) |
| the flag's case and every case of the patched bench | pass | 12 runs pass; only bit 3 of 59 `STATUS` reads differs from release 1.4's cases | ECO bench `+test=core_reset_flag`, `make eco-case-diff` |
| code coverage of the benches | | tile 99.5% of lines, 99.0% of branches; ECO top 100% and 99.7% | signoff_tile_1_3, signoff_eco_1_5 |
| mutants caught, tile | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | signoff_tile_1_4 |
| mutants caught, ECO top | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | signoff_eco_1_5 |

Releases are named by commit, since a tag is not carried into every checkout. Release 1.5 is commit 26cd01d (`v1.5`),
release 1.4 is commit bc56548 (`v1.4`, `runs/release_1_4.rst`), release 1.3 is commit f57e1d3 (`v1.3`,
`runs/release_1_3.rst`), release 1.2 is commit 8956256 (`runs/release_1_2.rst`), release 1.1 is commit 9738797
(`runs/release_1_1.rst`) and release 1.0 is commit c8afb9f (`runs/release_1_0.rst`). Releases 1.0 to 1.4 build from
their commits, and release 1.4's layouts rebuild byte for byte from this one.

What stays open, estimated or judged only in part:

- **Not signed off in full: the spare flop reach.** The top's registers miss the release 1.4 target of a spare flop of
  their own clock domain within 25 um: the `clk` registers lie up to 510.0 um and the `reg_clk` registers up to 34.8
  um from one. Three attempts missed it (own clock buffers fed from far leaves gave a block skew of 322 ps, run
  tree_1_4g; flops on the nets into the clock gates came 20 to 230 ps early; grids chosen again from one layout missed
  the gate reach on the next, runs spares_1_4a and spares_1_4b). It stands in `signoff/pending` under the project's
  key `spare_flop_reach`; the spare report prints it as OPEN, and `make signoff` ends with its table's OPEN line, not
  a pass. Sign-off's own checks do not measure it, so SIGNOFF PASS at both configurations does not cover it.
- The clock-tree figures equal release 1.4's but one: the top's registers' mean against the tiles' earliest flops
  reads +6.4 ps at SS against +6.3 ps. The changed nets couple to two trunk nets of the core's tree (0.16 and 0.22 fF
  in the extraction); the clock wiring and cells are release 1.4's. Holding clock wires 0.1 um wider in the scratch
  route left +6.4 ps, and 0.3 um did not route (runs eco_1_5d and eco_1_5e).
- The project's own equivalence script serves the tile only. Run on the ECO's top with the memories and tiles as black
  boxes, it matched no register names and was not kept; sign-off's equiv and rtl checks prove the ECO's netlist.
- No mutant of the locked draw lands in the flag's logic; four hand-made RTL faults, each caught by the case
  `core_reset_flag`, stand in. The case sweeps a `STATUS` read against a core reset where the order is free, and
  nothing asserts that one read is still performed before the reset.
- Clusters 21 and 22 serve registers with less setup slack at SS than their detours, four of the six top spare flops
  have less slack than their detours, and 13 top clusters stand in rows that hold no cell (release 1.4's record). The
  tile's seven spare flops are listed likewise, six of them under their detours.
- The tile's netlist, SPEF and SDC read 3.3 ps below sign-off at SS in the hand-off read-back, since the hand-off SDC
  counts every port delay from one register for all corners (`runs/models_1_4.rst`); within the 5 ps tolerance.
- Sign-off's RTL check leaves 366 of the tile's 10,950 compare points undecided and tests them on 20,000 random cycles
  (run release_1_3); the project's own equivalence check proves the tile's placed netlist.
- Sign-off's DRC runs on a drawn sample of windows and takes the memories as their LEF pins. The kit has no LVS deck,
  so LVS traces the metal to the cells' pins without extracting devices, and it has no antenna rules.
- The memories have typical-only timing views and placeholder power, so every path through a memory, the block's
  power and its drop are estimates.
- The block holds 280,887 placed cells and 3,322 spares against the plan's 206,000, which the specification (section
  11.2) restates.
- The lock has no limits for the targets of releases 1.2 to 1.5 (pins, alignment, hold, cells, spares, reach and the
  ECO's figures); the project's checks and reports measure them.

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
committed. The integration notes (section 2) describe each file. Release 1.5's views, with the ECO's top, are
written by `make handoff TOP_SIGNOFF=bpe_top_eco` under `build/bpe_top_eco/handoff/LEVEL/`, as `make signoff` does
(integration notes, section 12.2).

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
which took 14.9 minutes in a clean clone of release 1.5's commit 26cd01d with an empty home on this machine's 15 cores
while the release run shared them (run ci_1_5). The layout steps also run `openroad` for extraction.

    make test            # the test command: model checks, both benches with coverage and mutants, the
                         # ECO's patched bench, the tile's flow to placement with its checks, the early
                         # sign-off of both levels
    make signoff         # the tile, release 1.4's top and the ECO to GDS, release 1.4's layouts against their
                         # sums, the whole sign-off of bpe_tile and bpe_top_eco, the project's checks on the
                         # ECO's top, drop maps, pictures, cells by kind and the hand-off read-back
    make signoff-top-base  # the same for release 1.4's top (signoff/bpe_top.toml)
    make eco-layout      # the metal-only change on release 1.4's final top, in build/bpe_top_eco/
    make eco-paths       # slack through the changed nets; make eco-picture draws them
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
| `eco/` | release 1.5's patches of the RTL, model, bench and cases, applied to a copy in the build folder |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and the drop maps |
| `signoff/` | sign-off configurations, the locked limits and the bump feed points |
| `runs/` | the table of runs, the sign-off figures and the records of runs that decided something |
| `doc/` | specification, interface, integration notes, review table, pictures |
