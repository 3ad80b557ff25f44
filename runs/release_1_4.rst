.. ============================================================================
.. release_1_4.rst
.. Release 1.4: base layers closed before the first metal-only change
.. ============================================================================

Release 1.4
===========

Release 1.4 lays the top out again so that the first metal-only change starts from base
layers that meet the targets of releases 1.2 and 1.3. The function, the RTL, the synthesized
netlists, the ports, the outlines, the pins, ``LANES`` = 3, the locked benches and the tile's
layout stay as in release 1.3 (commit f57e1d3): the tile's final DEF, GDS and netlist are
release 1.3's byte for byte (d5014533, 12e4a722 and 4fdd5800). The figures of this record come
from the layouts of commit c51b3cd, judged by the whole sign-off with ``--record`` (runs
signoff_tile_1_4 and signoff_top_1_4), the project's checks (run checks_1_4) and the hand-off
read-back (run handoff_1_4b), unless a row names another run. Release 1.3's figures come from
the runs signoff_tile_1_3, signoff_top_1_3 and checks_1_3.

How the change was made
-----------------------

- Timing models: the layout tool timed gates whose inputs switch together as one event, below
  every timing group of the kit's tables. Both levels' models now time each input alone, and
  the read-back compares SS, TT and FF (``runs/models_1_4.rst``).
- Tile clock pins: the pins stay out of the builder's build and get a tree of their own, whose
  root feeds the top's registers' tree over a wire that the pin stage sizes on the routed
  wires; the route stage mends the ring that had stopped this form in release 1.3
  (``runs/tile_clock_tree_1_4.rst``).
- Spares: the route stage writes the guides after its repairs, and the spare report holds
  every top register to a spare flop of its own domain. Four layouts tried to give the top
  such flops (below); none was kept, and the top keeps release 1.3's clusters and spare flops.

Spare flops for every top register
----------------------------------

================  ==========================================================  ===================================
Run               Spare flops                                                 Result
================  ==========================================================  ===================================
spares_1_4a       clusters and flops chosen among cells from release 1.3's    gate reach 27.2 um, flop reach
                  routed top; 41 flops on nets into clock gates or own        48.9 um, 27,403 cells (four
                  buffers                                                     threads)
spares_1_4b       grid chosen from spares_1_4a's layout; 51 flops, 17 on      gate reach 29.0 um, flop reach
                  nets into clock gates, 16 on own buffers                    65.0 um, block skew 219.6 ps
tree_1_4g         release 1.3's clusters, a flop in every cluster among       block skew 322.1 ps at SS, from
                  registers (41), 29 on own buffers fed from leaves up to     ``spare_50_flop0``
                  282 um away
trial             release 1.3's clusters, flops only within 20 um of an       4 flops for ``clk``, 4,363 of 5,527
                  ungated leaf that drives flops (on tree_1_4f's layout)      registers beyond 25 um
================  ==========================================================  ===================================

Nets into the clock gates arrive 20 to 230 ps before the flops at SS, and buffers fed from far
leaves arrive late by the feed's wire, so either way a spare flop broke the block's skew limit
of 100 ps. Clusters chosen again from one layout moved the registers of the next by up to
127 um, so the gate reach missed. The plan's remedy for the strips (finding D7) and the block
skew limit conflict, and the per-domain flop reach stays open.

Before and after
----------------

Cells are placed cells without taps, spares apart. Clock figures are flat with sign-off's
parasitics and without derates, in ps.

===================================================  ======================  ======================
Figure                                               Release 1.3             Release 1.4
===================================================  ======================  ======================
sign-off, tile / top                                 PASS / PASS             PASS / PASS
tile clock pins apart, SS / TT / FF                  16.8 / 12.9 / 20.0      5.5 / 5.7 / 6.3
tiles' earliest flops apart, SS / TT / FF            16.2 / 13.3 / 20.0      4.8 / 5.2 / 6.0
top's registers less the tiles' earliest flops       not measured            +6.3 / -1.5 / -5.2
latest tile clock pin, the top's part, SS (320)      307.3                   309.0
insertion, SS / TT / FF                              480.9 / 366.7 / 307.8   482.8 / 377.4 / 319.8
skew of the top's registers, SS / TT / FF            34.1 / 28.1 / 31.3      31.4 / 27.5 / 32.7
block skew, SS / TT / FF                             44.2 / 39.7 / 46.3      34.2 / 39.8 / 43.9
top setup SS (ns), hold FF func / shift (ps)         +0.024, +9.1 / +8.6     +0.038, +9.6 / +9.3
flat setup SS, hold FF func / shift (ps)             +23.9, +8.5 / +6.6      +37.6, +9.0 / +9.3
top cells, planned size (at most 26,910)             26,467                  26,743
top synthesized / repair / design-rule / hold /      11,193 / 12,310 / 615   11,192 / 12,433 / 718
clock / port buffers / latches / ties                / 1,819 / 472 / 44 /    / 2,017 / 325 / 44 /
                                                     10 / 4                  10 / 4
drop, top VDD / VSS                                  0.944% / 0.822%         0.885% / 0.961%
power at the workload, block                         144.9 mW                144.8 mW
hand-off read-back                                   1 model check over      every check within 5 ps
spare report, top                                    PASS                    FAIL on the flop reach
===================================================  ======================  ======================

The top took 198 more hold cells than release 1.3 and 147 fewer clock cells, within the 443
cells that release 1.3 left under 26,910. In earlier layouts of the same form the top's own
cells came to 26,940 and 27,415 (runs tree_1_4c and tree_1_4i), so the count varies by a few
hundred cells with the branch's length and the tree's cells.

Spare report
------------

The tile's figures are release 1.3's: 14.1 um to a cluster's gates and 28.4 um to a spare
flop. The top's cells lie at most 23.7 um from a cluster. Its registers of ``clk`` lie up to
510.0 um from one of its five spare flops of that domain and those of ``reg_clk`` up to
34.8 um from its one, so the report fails. Clusters 21 and 22 serve registers with 41.2 and
37.6 ps of setup slack against detours of 46.8 and 51.0 ps, four of the six top spare flops
and six of the seven tile spare flops have less slack than their detours, and 13 top clusters
serve no cell. ``make spare-report-rejects`` rejected the tile's removed cluster and, at the
top, the removed flops of even-numbered clusters left the register domain with no spare flop.

Release run
-----------

Run release_1_4 cloned commit bc56548 beside the checkout, with an empty build folder, and ran
``make signoff SIGNOFF_ARGS=--release`` at eight threads (48.7 minutes):

- bpe_tile: SIGNOFF PASS, 28 passed, not applicable frozen, macros, antenna, rebuilt, levels
  and faults; record 18 of 18.
- bpe_top: SIGNOFF PASS, 31 passed, not applicable frozen, antenna and faults; record 18 of 18,
  every figure equal to ``runs/signoff.csv``.
- Every final DEF, GDS and netlist of both levels and the tile's LEF and Liberty views came out
  byte for byte as the checkout's build of commit c51b3cd (tile d5014533, 12e4a722, 4fdd5800;
  top 45d5eed7, 7566c3b3, 44672ade), so release 1.4's layouts rebuild from its commit for the
  next release's ``frozen`` check.
- Every project check passed but the spare report, which fails on the top's flop reach per
  domain as above, so the target ended with status 2. The hand-off read-back passed at SS, TT
  and FF.

``.ci/run`` on a clean clone of bc56548 with an empty ``HOME`` passed in 9.4 minutes, and
``signoff lock`` gave LOCK PASS.
