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

**Release 1.1 is commit 9738797 (tag `v1.1`), signed off at both levels.** From a fresh clone of that commit with an
empty build folder, `make signoff SIGNOFF_ARGS=--release` gave SIGNOFF PASS with the release bars at the tile and at
the top, with nothing open, and every project check and the hand-off read-back passed (run release_1_1,
`runs/release_1_1.rst`). Nothing stands in `signoff/pending`. Release 1.0 (commit c8afb9f, tag `v1.0`) still builds
from its tag, and its record is `runs/release_1_0.rst`.

**Release 1.2 is in progress and not signed off.** Commit 2d3fb98 changes the top's flow where the sorted hold paths
(`runs/hold_paths.rst`) and the reading of the repeaters show the causes: smaller hold margins before routing, hold
repair of missed ends only, setup repair of failing paths only on global routes, one hold delay per stream input
port, wire estimates by the extraction rules after placement, and a stage that balances the tiles' clock pins on the
routed wires before the last hold repair. Its whole sign-off with `--record` (runs signoff_tile_1_2 and
signoff_top_1_2, `runs/top_flow_1_2.rst`) gives SIGNOFF PASS at the tile, with the figures of release 1.1, and
SIGNOFF FAIL at the top on one item: hold in the shift mode at FF, -1.2 ps on three ends in the register file.
The top's own placed cells fell from 31,659 to 26,724 (target at most 26,910) and its hold buffers from 6,869 to
2,074, but the tiles' clock pins are still 17.5, 17.2 and 18.7 ps apart at SS, TT and FF on sign-off's parasitics
(target 12.5 ps), and flat hold at FF is +4.4 ps (func) and -2.3 ps (shift) against +5 ps. `runs/signoff.csv` holds
the figures of that run. The table below stays release 1.1's until release 1.2 is signed off.

Release 1.1 recovers area in the tile. In pass 2 the lanes' idle multipliers form stage A's products as byte-wise partial
products, the lanes and the elementwise unit share one result delay line, and logic with slack was rebuilt smaller; the
tile is synthesized with the longer search. The function, the latency, the ports, `LANES` = 3 and the benches of release
1.0 are unchanged. The tile's synthesized cell area fell by 10.04%, the outline was drawn again by the same rule, and the
top was drawn again around the smaller tile (`runs/area_recovery.rst`, specification, sections 4, 6 and 11).

The figures below come from the layouts of commit 507782f that the runs signoff_tile_1_1 and signoff_top_1_1 judged,
which release_1_1 rebuilt byte for byte at commit 9738797 and judged with the same figures. Each figure names its run: sign-off runs and flow runs are rows of
`runs/table.csv` with records in `runs/`, bench figures name the run by its plusarg, and the project's checks by their
make targets.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup slack at SS, both modes | at least 0 | tile +0.034 ns, top +0.066 ns; TNS 0 | signoff_tile_1_1, signoff_top_1_1 |
| hold slack at FF, both modes | at least 0 | tile +0.010 ns, top +0.012 ns; TNS 0 | signoff_tile_1_1, signoff_top_1_1 |
| flat timing across the hierarchy, SS and FF | at least 0 | setup +33.2 ps at SS, hold +11.1 ps at FF, both modes | `make check-flat_timing` |
| static IR drop per rail at the workload | top 1.4%, tile 0.4% | top 0.975% / 0.924%, tile 0.162% / 0.172% (VDD / VSS) | signoff_top_1_1, signoff_tile_1_1 |
| flat drop at clock buffers and gates | at most 1.6% | 0.376% (VDD) and 0.390% (VSS) in a tile, 0.955% at the top's own | `make check-clock_cell_drop` |
| clock insertion, skew in a tile, skew across the block | 600 ps, 80 ps, 100 ps | 463.7, 37.5 and 53.3 ps at SS | `make check-clock_tree` |
| tile clock pins apart (specification, section 7.2) | 20 ps | 18.7, 17.2 and 19.6 ps at SS, TT and FF | `make check-clock_tree` |
| DRC, LVS, routing | clean | tile clean; top clean | signoff_tile_1_1, signoff_top_1_1 |
| die area | tile 8,371 um2, top 130,334 um2 | 7,552.7 and 124,043.3 um2 | signoff_tile_1_1, signoff_top_1_1 |
| power at the workload | | tile 7.84 mW, block 145.8 mW | signoff_tile_1_1, signoff_top_1_1 |
| tile latency, fixed in every mode | at most 13 cycles | 12 | tile bench `+test=latency`, `make check-tile_latency` |
| sustained multiply-accumulates per cycle | at least 92 | 94.74 | top bench `+test=workload` |
| tile's synthesized cell area (release 1.1) | 10% below release 1.0's 4,276.3 um2 | 3,847.2 um2, 10.04% below | synth_trial_1_1 |
| tile cells | synthesized at most 48,000 (estimate 24,000) | 30,130 synthesized, 31,980 placed | synth_trial_1_1, signoff_tile_1_1 |
| top's own cells | synthesized at most 28,000 (estimate 14,000) | 11,420 synthesized, 31,659 placed | signoff_top_1_1 |
| block cells | about 206,000 placed | 287,499 placed, 252,460 synthesized (specification, section 11.2) | signoff_tile_1_1, signoff_top_1_1 |
| SLVT share at each level | at most 32% | 0% | `make check-slvt_share` |
| tile outline | 2:1 at 58% | 61.452 x 122.904 um, 58.0% | `make check-floorplan-bpe_tile` |
| block outline, channels | at least 116 um wide, channels at most 10 um | 120.204 x 1,031.940 um, 5.98 to 6.02 um | `make check-floorplan-bpe_top` |
| scan chains, shift at gate level | no lost or flipped bit | tile 6 chains of 604, top 8 of 4,322 to 4,323 | `make check-scan_shift` |
| no control output unknown after reset | none | none of 61 over 308 cycles | `make check-x_after_reset` |
| code coverage of the benches | | tile 99.5% of lines, 99.0% of branches; top 100% and 99.7% | signoff_tile_1_1, signoff_top_1_1 |
| mutants caught, tile | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | signoff_tile_1_1 |
| mutants caught, top | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | signoff_top_1_1 |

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
- The block holds 287,499 placed cells against the plan's 206,000, which the specification (section 11.2) now
  restates. The top's own cells did not shrink with the shorter column: repeaters fell from 13,378 to 12,936, but hold
  buffers rose from 4,898 to 6,869. The tile's area target is met by 0.04%, and the longer synthesis search gives 4.0 of its 10 points.
- In release 1.1 one of the top's control mutants survived and is not equivalent: tile 0's lane 1 loads its one-beat
  flag while the tile is held. The case `+test=held_row_ends`, beside the locked bench and vectors, catches it (run
  signoff_top_1_2, whose only survivors at the top are the two equivalent mutants of stage A); its hit rests on how
  the rows meet the hold, and no assertion guards it. The specification (section 12.2) still describes release 1.1.
- The tile's clock pins are 18.7 to 19.6 ps apart against the 20 ps budget, and the block skew is 53 ps, against 12 and
  34 ps in release 1.0: the balancing after the tree met its aim on placement estimates, and the routed wires moved the
  pins apart again.

Drop maps of both rails under the power virus (the workload run `+test=workload`, at the power above), the worst drop
of each 1 um (tile) or 2 um (top) bin, from no drop (blue) to the map's worst (red). `make ir-maps` draws them and
writes the binned data beside them in the build folder:

| Tile VDD | Tile VSS | Top VDD | Top VSS |
|---|---|---|---|
| ![](doc/images/ir_bpe_tile_VDD.png) | ![](doc/images/ir_bpe_tile_VSS.png) | ![](doc/images/ir_bpe_top_VDD.png) | ![](doc/images/ir_bpe_top_VSS.png) |
| 0 to 1.13 mV | 0 to 1.20 mV | 0 to 6.83 mV | 0 to 6.47 mV |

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
