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

**Signed off at both levels.** The tile and the top each gave SIGNOFF PASS in a whole run of the sign-off command
from a clean build (runs signoff_tile_final and signoff_top_final), and every project check passes on the routed
layouts (run checks_final). Nothing stands in `signoff/pending`.

The RTL is frozen (specification, section 12.5). A change to `rtl/` now needs a reason from a report, a review
finding or a failing test.

The figures below come from commit 1b9ba2c, built by the targets of `make signoff`. Each names its run: sign-off runs and
flow runs are rows of `runs/table.csv` with records in `runs/`, bench figures name the run by its plusarg, and the
project's checks by their make targets.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup slack at SS, both modes | at least 0 | tile +0.034 ns, top +0.112 ns; TNS 0 | signoff_tile_final, signoff_top_final |
| hold slack at FF, both modes | at least 0 | tile +0.004 ns, top +0.010 ns; TNS 0 | signoff_tile_final, signoff_top_final |
| flat timing across the hierarchy, SS and FF | at least 0 | setup +25.6 ps at SS; hold +10.2 ps (func) and +7.3 ps (shift) at FF | `make check-flat_timing` |
| static IR drop per rail at the workload | top 1.4%, tile 0.4% | top 1.008% / 0.890%, tile 0.161% / 0.159% (VDD / VSS) | signoff_top_final, signoff_tile_final |
| flat drop at clock buffers and gates | at most 1.6% | 0.421% (VDD) and 0.403% (VSS) in a tile, 0.945% at the top's own | `make check-clock_cell_drop` |
| clock insertion, skew in a tile, skew across the block | 600 ps, 80 ps, 100 ps | 457.7, 24.7 and 66.5 ps at SS | `make check-clock_tree` |
| DRC, LVS, routing | clean | tile clean; top clean | signoff_tile_final, signoff_top_final |
| power at the workload | | tile 8.57 mW, block 153.5 mW | signoff_tile_final, signoff_top_final |
| tile latency, fixed in every mode | at most 13 cycles | 12 | tile bench `+test=latency`, `make check-tile_latency` |
| sustained multiply-accumulates per cycle | at least 92 | 94.74 | top bench `+test=workload` |
| tile cells | at most 48,000 (estimate 24,000) | 33,227 synthesized, 34,713 routed | synth_first, signoff_tile_final |
| top's own cells | at most 28,000 (estimate 14,000) | 11,420 synthesized, 31,100 routed | signoff_top_final |
| block cells | about 206,000 | 277,692 synthesized (`LANES` = 3, specification, section 11) | synth_first |
| SLVT share at each level | at most 32% | 0% | `make check-slvt_share` |
| tile outline | 2:1 at 58% | 64.692 x 129.384 um, 57.9% | `make check-floorplan-bpe_tile` |
| block outline, channels | channels at most 10 um | 120.258 x 1,083.780 um, 5.98 to 6.02 um | `make check-floorplan-bpe_top` |
| scan chains, shift at gate level | no lost or flipped bit | tile 6 chains of 660 to 661, top 8 of 4,663 to 4,664 | `make check-scan_shift` |
| no control output unknown after reset | none | none of 61 over 308 cycles | `make check-x_after_reset` |
| code coverage of the benches | | tile 99.5% of lines, 99.0% of branches; top 100% and 99.7% | signoff_tile_final, signoff_top_final |
| mutants caught, tile | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | `make function-tile` |
| mutants caught, top | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | `make function-top` |

What stays open or was judged only in part:

- The equivalence of the tile's netlist with its RTL is not a full proof: sign-off rests 476 of 11,968 compare points
  (magnitude registers of the lanes' product sums) on 20,000 random cycles.
- Sign-off's DRC runs on a drawn sample of windows (36 of the tile's 91, 284 of the top's 1,417) and takes the
  memories as their LEF pins. The kit has no LVS deck, so LVS traces the metal to the cells' pins without extracting
  devices, and it has no antenna rules.
- Two mutants at each level survive and are equivalent at their level (specification, section 12.2). The
  backpressure cases that catch two of the top's control mutants depend on the number of beats that enter the held
  tiles, and no assertion guards that number.
- The block has 277,692 synthesized cells against the estimate of 206,000, because the elementwise unit is as large
  as the three lanes. Sharing the lanes' multipliers in pass 2 is not built.
- The tiles' clock pins lie 42 ps apart against the intended 20 ps. Block skew (66.5 ps) meets its 100 ps limit.
- Hold at FF has a few picoseconds of margin: +4 ps at the tile's input port `grad_data[34]`, +7.3 ps in flat
  timing of the shift mode.

Drop maps of both rails under the power virus, the worst drop of each 1 um (tile) or 2 um (top) bin, from no drop
(blue) to the map's worst (red):

| Tile VDD | Tile VSS | Top VDD | Top VSS |
|---|---|---|---|
| ![](doc/images/ir_bpe_tile_VDD.png) | ![](doc/images/ir_bpe_tile_VSS.png) | ![](doc/images/ir_bpe_top_VDD.png) | ![](doc/images/ir_bpe_top_VSS.png) |
| up to 1.13 mV | up to 1.11 mV | up to 7.06 mV | up to 6.23 mV |

The routed tile is in `doc/images/bpe_tile.png`.

## Use

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS counts as signed off), the tools
named in `tools/README.rst`, OpenROAD, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`
(default `/opt/orfs/flow`). `.ci/run` installs the packages that CI needs and runs the test command, which took 13 minutes in a clean clone
on this machine's 15 cores.

    make test            # the test command: model checks, both benches with coverage and mutants,
                         # the tile's flow to placement with its checks, the early sign-off of both levels
    make signoff         # both levels to GDS, the whole sign-off of each, the project's checks and pictures
    make tile-final      # one level to GDS; each stage keeps its database under build/LEVEL/
    make top-final
    make checks          # the project's own checks; checks-rejects plants a fault in each and must see it fail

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
