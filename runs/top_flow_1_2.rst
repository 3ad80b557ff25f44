.. Release 1.2's top flow, first whole sign-off

===============================================================
Release 1.2's Top Flow: First Whole Sign-off (not signed off)
===============================================================

Commit 2d3fb98 changes the top's flow where the sorted hold paths and the repeaters' reading
(runs/hold_paths.rst, run hold_sort_1_1) show the causes. A clone of that commit with an empty build
folder ran ``make signoff SIGNOFF_ARGS=--record THREADS=8`` (runs signoff_tile_1_2, signoff_top_1_2 and
checks_1_2). The tile signed off with release 1.1's figures; its rows of ``runs/signoff.csv`` did not change.
The top failed one item, and two of the release's targets are missed. Release 1.2 is therefore not signed off.

Top's own placed cells by kind (``make cell-breakdown``)
=========================================================

===========================  =================  =================
Kind                         1.1                this run
                             signoff_top_1_1    signoff_top_1_2
===========================  =================  =================
synthesized logic            11,026             11,208
timing repair (repeaters)    12,936             12,559
design-rule repair           427                464
hold buffers                 6,869              2,074
clock tree                   344                362
port buffers                 44                 44
scan lockup latches, ties    13                 13
placed, without taps         31,659             26,724
cell area (um2)              4,189.0            3,786.5
===========================  =================  =================

The target is at most 26,910 cells (15% below 31,659); 26,724 meets it by 186 cells.

Hold buffers by kind of path (reports/8_final.hold_buffers.txt)
================================================================

===============================  ========  ==========
Kind                             1.1       this run
===============================  ========  ==========
FIFO and pipeline registers      4,575     1,535
other                            1,285     244
links with the blocks            414       85
memory pins                      371       144
scan shift                       208       64
register port                    16        2
sum                              6,869     2,074
===============================  ========  ==========

Clock, flat on sign-off's parasitics (``make check-clock_tree``)
================================================================

========================================  ===========  ===========  ===========
Figure (ps)                               SS 1.1/now   TT 1.1/now   FF 1.1/now
========================================  ===========  ===========  ===========
insertion, block pin to latest tile flop  463.7/470.2  356.2/364.2  300.6/307.4
spread of the tile clock pins             18.7/17.5    17.2/17.2    19.6/18.7
spread of the tiles' earliest flops       15.8/17.5    15.3/17.2    18.5/18.9
skew within a tile                        37.5/37.4    34.8/34.8    34.6/34.6
skew of the top's own registers           26.9/30.9    27.5/29.2    27.6/32.0
block skew                                53.3/54.9    50.1/52.0    53.1/53.5
========================================  ===========  ===========  ===========

The pin stage's own report (reports/7_clock_pins.rpt) ended at 12.5 ps at SS and 11.2 ps at FF on its own
extraction, with every pin driven by BUFx12f_ASAP7_75t_L. On sign-off's parasitics the same pins read
280.3 to 297.8 ps at SS, against 266.0 to 278.6 ps in the stage's report: tile 7 reads 19.6 ps later and tile 4
8.5 ps later. The stage's extraction therefore does not match sign-off's on the clock branches, and the
difference differs from pin to pin. The cause is not traced yet; the target of 12.5 ps is missed. (Traced later:
the layout tool's extractor reads the clock branches up to 10% lighter than OpenROAD's, which sign-off runs; see the
record of release 1.2, section "The extraction gap".)

Timing
======

===========================  ===================  ===================
Figure                       1.1                  this run
===========================  ===================  ===================
top setup at SS (sign-off)   +0.066 ns            +0.044 ns, TNS 0
top hold at FF (sign-off)    +0.012 ns            -0.0012 ns (shift), 3 of 14,999 ends, TNS -0.0024 ns
tile setup / hold            +0.034 / +0.010 ns   equal
flat setup at SS, func       +33.2 ps             +30.5 ps
flat hold at FF, func        +11.1 ps             +4.4 ps
flat hold at FF, shift       +11.1 ps             -2.3 ps, TNS -7.5 ps
===========================  ===================  ===================

The worst sign-off hold path runs from u_register_port/access_data[0] to u_register_file/inverse_length[0]
in the shift mode. The flow's own final timing (reports/8_final.scenes) reads hold WNS +0.008 ns in the shift
mode at FF and +0.010 ns in the functional mode, so sign-off reads the worst shift ends at least 9 ps lower than
the flow's extraction. The flow's routed margin of 9 ps assumed a gap of 3 ps, taken from the functional mode's
worst paths; on these ends the gap is larger. The path itself was not yet read in both reports.

Drop and power
==============

The top's static drop at the workload is 0.944% (VDD) and 0.841% (VSS), against 0.975% and 0.924% in release
1.1; the block's power is 144.9 mW against 145.8 mW (run signoff_top_1_2). The flat drop at clock cells was not
run, because the project's checks stopped at the failing flat timing.

Mutants
=======

The top's mutants in this run: the two survivors are the equivalent stage-A mutants of release 1.1 (tile 7's
flush at exponent 0 and tile 4's leading-zero count); the control mutant of tile 0's lane 1 is caught by the
held_row_ends case (run signoff_top_1_2).

Open
====

- Top hold in the shift mode at FF: -1.2 ps at sign-off and -2.3 ps flat, and flat func hold +4.4 ps, against
  +5 ps. The routed margin must cover the extraction gap on the shift paths as well.
- Tile clock pins and earliest flops 17.2 to 18.9 ps apart against 12.5 ps: the pin stage balances on an
  extraction that reads the clock branches up to 11 ps differently from sign-off's.
- Release 1.2's ``--release`` run, the specification's and integration notes' figures, and the tag wait for these.
