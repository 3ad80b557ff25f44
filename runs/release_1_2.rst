.. ============================================================================
.. release_1_2.rst
.. Release 1.2: the top's hold buffers, repeaters and tile clock pins
.. ============================================================================

Release 1.2
===========

Release 1.2 changes the top's flow alone. The function, the ports and their timing, the tile
(its RTL, netlist and layout), the latency of 12, ``LANES`` = 3, the locked benches and
vectors, and the model stay as in release 1.1 (commit 9738797). The figures of this record
come from the layouts of commit eb5577a, judged by the whole sign-off with ``--record`` (runs
signoff_tile_1_2b and signoff_top_1_2b) and by the project's checks (run checks_1_2b), unless a
row names another run. Release 1.1's figures come from the runs signoff_tile_1_1,
signoff_top_1_1 and checks_1_1, and its repeaters from run repeaters_1_1 (its layouts rebuilt
from commit 9738797).

What was read before the change
-------------------------------

- The hold paths, sorted by kind before the repair on the placed tree and on global routes,
  with their causes (run hold_sort_1_1, in the record of the top's hold paths): 4,102 of release 1.1's 6,869
  hold buffers padded the input slice's registers one by one; the repair padded ends that met
  its margin; the setup repair on global routes sized 6,598 cells for one end.
- The repeaters (``make repeater-report``, run repeaters_1_1), in the section below.
- The first whole sign-off of the changed flow (commit 2d3fb98, runs signoff_top_1_2 and
  checks_1_2, in the record of release 1.2's first whole sign-off) missed hold by 1.2 ps in the shift mode, and its tile
  clock pins were 17.5 to 18.7 ps apart on sign-off's parasitics, although the pin stage's own
  report said 12.5 ps.

The extraction gap
------------------

The final database of commit 2d3fb98's flow, timed in the layout tool with the same
constraints, gave two readings. On the layout tool's own extraction the worst shift hold path
at FF (``u_register_port/access_data[0]`` to ``u_register_file/inverse_length[0]``) had
+10.9 ps; on sign-off's SPEF of the same layout it had -0.8 ps, and sign-off's own timer read
-1.2 ps. The capture clock arrived 16 ps later on sign-off's SPEF: each stage of the tree was
2 to 9% slower, and the clock nets carried more capacitance (``clknet_2_1_0__06218_``
21.29 fF against 19.36 fF, ``clknet_0__06218_`` 35.49 fF against 33.12 fF). The tile clock
pins moved by 5.6 to 17.0 ps from one extraction to the other (midway between early and late
at SS): tile 4 by 5.6 ps, tile 7 by 17.0 ps. The layout tool's extractor is its own; sign-off
runs OpenROAD's. OpenROAD's extraction of the final DEF with the kit's rules and via
resistance, written by ``flow/extract_rc.tcl``, gave a SPEF equal line for line to sign-off's.

Changes to the flow and what each gained
----------------------------------------

================================================  ============================================================
Change                                            Gained (run)
================================================  ============================================================
Hold margins 5 ps at the tree and on global       hold buffers 6,869 to 2,074, cells 31,659 to 26,724
routes, repair of missed ends only, setup repair  (signoff_top_1_2)
of failing paths only, one delay per stream
input, estimates by the extraction rules
(commit 2d3fb98)
The pin stage times every round on OpenROAD's     tile pins 17.5, 17.2 and 18.7 ps apart at SS, TT and FF
extraction, and its tuners take RVT sizes beside  before, 10.2, 10.6 and 12.1 ps after; earliest flops 17.5,
LVT (commit c2dc3f2)                              17.2 and 18.9 before, 10.2, 10.5 and 12.3 after (checks_1_2a)
A last hold stage repairs the ends under 6 ps at  top hold at FF -1.2 ps before, +6.1 ps after; 42 cells
FF in both modes on OpenROAD's extraction         for 53 ends (signoff_top_1_2a)
(commit c2dc3f2)
The last hold stage times the output ports flat   flat hold at FF in shift -3.0 ps before, +6.4 ps after;
and delays those under 6 ps (commit df099ff)      22 cells (the register port's outputs)
================================================  ============================================================

The stage's first round found 53 ends under 6 ps on OpenROAD's extraction, the worst at
-2.1 ps in the shift mode, and the second none (worst +7.1 ps in func and +6.2 ps in shift).
The register port's 32 data outputs and its acknowledge leave flops on the register clock's
tree, which reaches them about 150 ps before the core tree's registers. The top alone counts
their budget from the mean clock arrival at its own registers; flat, the mean takes the tiles'
flops as well and lies about 54 ps later at FF, which left 19 ports under +5 ps and the worst
at -3.0 ps flat in the shift mode on commit c2dc3f2's layout (run checks_1_2a), whose top
signed off alone (run signoff_top_1_2a).

Top's own placed cells by kind (``make cell-breakdown``)
--------------------------------------------------------

===========================  =================  =================
Kind                         1.1                1.2
===========================  =================  =================
synthesized logic            11,026             11,208
timing repair (repeaters)    12,936             12,559
design-rule repair           427                464
hold buffers                 6,869              2,138
clock tree                   344                363
port buffers                 44                 44
scan lockup latches, ties    13                 13
placed, without taps         31,659             26,789
cell area (um2)              4,189.0            3,790.5
===========================  =================  =================

The target is at most 26,910 cells, 15% below 31,659; 26,789 is 15.4% below. Both releases
synthesize the same 11,420 cells; the breakdown counts 182 more cells under synthesized names
in release 1.2, and the cause of that difference was not traced.

Hold buffers by kind of path (``reports/8_final.hold_buffers.txt``)
-------------------------------------------------------------------

===============================  ========  ========
Kind                             1.1       1.2
===============================  ========  ========
FIFO and pipeline registers      4,575     1,560
other                            1,285     280
links with the blocks            414       85
memory pins                      371       147
scan shift                       208       64
register port                    16        2
sum                              6,869     2,138
===============================  ========  ========

The 22 cells in front of the register port's outputs count as "other" (output ports).

Repair cells by the length of their link (``make cell-breakdown``)
------------------------------------------------------------------

The cells of timing repair are counted by the length of the link that they sit on; release 1.1's
come from its layout rebuilt from commit 9738797 (run repeaters_1_1), which gave the same 31,659
cells by kind.

=====================  =============  =============  =============  =============
Link span              repeaters 1.1  repeaters 1.2  hold 1.1       hold 1.2
=====================  =============  =============  =============  =============
0 to 50 um             2,755          2,787          4,969          1,699
50 to 200 um           3,324          2,425          1,672           358
200 to 500 um          4,004          3,837          228             81
over 500 um            2,853          3,510          0               0
=====================  =============  =============  =============  =============

The repeaters' reading
----------------------

``make repeater-report`` read release 1.1's routed top (run repeaters_1_1) and release 1.2's
(run signoff_top_1_2b). Of release 1.1's 12,963 repeaters on links from a driver (12,536 of
timing repair, 427 of design-rule repair), 7,656 sat on 1,020 links over 200 um and 3,615 on
links over 500 um; the scan enable's tree alone holds 343.

- **Layers.** Global and detailed routing gave the long links M3 (34.2% of their wire), M5
  (36.6%) and M7 (21.4%); M2, M4 and M6 carry under 4% each. By the kit's layers the long
  links' mix is 23.9 ohm/um and 0.161 fF/um.
- **Wire estimate.** The repairs before routing estimated every wire at the platform's one
  value, 32.3 ohm/um and 0.173 fF/um, which is M3's and above M5's 19.3 and M7's 12.5 ohm/um.
  A 500 um wire between two BUFx2_ASAP7_75t_L takes 903.5 ps by the estimate and 670.0 ps by the
  long links' mix (ratio 0.74), so the repair placed repeaters for wires 35% more resistive than
  the layers they run on.
- **Spacing.** Along the links over 200 um the repeaters stood a median 71.3 um apart (p10
  35.4 um, p90 92.3 um). The fastest spacing of a chain of BUFx2_ASAP7_75t_L is 20.4 um by the
  estimate, 18.2 um on M2/M3 and 34.4 um on M6/M7; the hops were a median 2.60 times the
  estimate's fastest spacing and 1.54 times that of M6/M7, and 18.8% of them were closer than
  M6/M7's. The repeaters were therefore not spaced closer than the upper layers need; they are
  spread to reach timing on long links, not packed.
- **Sizes.** The repeaters are small: BUFx2 made 52.2% of release 1.1's (41.5% RVT, 10.7% LVT)
  and BUFx3 15.9%; in release 1.2 BUFx2 makes 56.7% and LVT cells hold most of the long links.

So the repair buffered long links for a resistance that they do not have. Release 1.2's repairs
after global placement estimate wires by the extraction rules (``estimate_rules``, commit
2d3fb98); global placement keeps the platform's value, since placed on the rules the tree took
483 buffers where it had 317 and the tiles' pins came 50 ps later (a trial run of that commit's
flow). Release 1.2 holds 12,785 repeaters on links from a driver (8,253 on 1,009 links over
200 um); the change cut the timing repair's cells by 377 (12,936 to 12,559), but the long links
now hold more repeaters than before (7,347 over 200 um against 6,857), while the short links
hold fewer (5,212 under 200 um against 6,079).

Clock, flat on sign-off's parasitics (``make check-clock_tree``)
----------------------------------------------------------------

========================================  ===========  ===========  ===========
Figure (ps)                               SS 1.1/1.2   TT 1.1/1.2   FF 1.1/1.2
========================================  ===========  ===========  ===========
insertion, block pin to latest tile flop  463.7/468.3  356.2/364.6  300.6/307.4
latest tile clock pin, the top's part     291.2/295.9  221.8/230.2  186.0/192.7
spread of the tile clock pins             18.7/10.2    17.2/10.6    19.6/12.1
spread of the tiles' earliest flops       15.8/10.2    15.3/10.5    18.5/12.3
skew within a tile                        37.5/37.4    34.8/34.8    34.6/34.6
skew of the top's own registers           26.9/30.9    27.5/29.2    27.6/32.4
block skew                                53.3/47.7    50.1/45.3    53.1/46.9
========================================  ===========  ===========  ===========

The targets are 12.5 ps for the pins and for the earliest flops at each corner, insertion
within 600 ps (320 ps of it the top's), and skew within 80 ps in a tile and 100 ps across the
block. The FF spreads meet the target by 0.4 and 0.2 ps. The pins' paths differ in their share
of wire, which changes less than cells do between the corners: sized in LVT alone on OpenROAD's
extraction, the pins came 12.5 ps apart at SS and 13.7 ps at FF (a trial run of the stage).

Timing
------

Sign-off's worst slack per level, mode and corner; TNS is 0 in every mode at every corner of
both levels in release 1.2.

======  =====  ===============  ===============  ===============  ===============
Level   Mode   setup SS 1.1     setup SS 1.2     hold FF 1.1      hold FF 1.2
======  =====  ===============  ===============  ===============  ===============
tile    func   +0.034 ns        +0.034 ns        +0.010 ns        +0.010 ns
tile    shift  +1.829 ns        +1.829 ns        +0.010 ns        +0.010 ns
top     func   +0.066 ns        +0.032 ns        +0.012 ns        +0.007 ns
top     shift  +1.575 ns        +1.633 ns        +0.013 ns        +0.006 ns
======  =====  ===============  ===============  ===============  ===============

Hold at SS is +0.031 ns in the tile and +0.033 ns at the top; setup at FF is +0.124 ns in the
tile and +0.315 ns at the top. The top's worst setup at SS runs from ``u_register_port/access_address[1]``
to ``u_register_file/scale[14]`` in func, and its worst hold at FF in func from the input
slice's ``g_entry[0].stored[120]`` to the write data of weight memory 1. Release 1.1's top
had +0.066 ns of setup at SS; the changed repairs keep 25 ps in hand after routing and release
1.2 leaves +32 ps.

Flat timing across both levels (``make check-flat_timing``):

==========================  ==========  ==========
Figure                      1.1         1.2
==========================  ==========  ==========
setup at SS, func           +33.2 ps    +31.6 ps
setup at SS, shift                      +1,554.1 ps
hold at FF, func            +11.1 ps    +7.1 ps
hold at FF, shift           +11.1 ps    +6.4 ps
hold at SS, both modes                  +33.3 ps
==========================  ==========  ==========

TNS is 0 in every flat reading of release 1.2.

Drop and power
--------------

=========================================  ===================  ===================
Figure                                     1.1                  1.2
=========================================  ===================  ===================
top's static drop, VDD / VSS               0.975% / 0.924%      0.944% / 0.841%
flat drop at the top's own clock cells     0.955%               0.897% / 0.837%
flat drop at clock cells in a tile         0.376% / 0.390%      0.373% / 0.386%
tile's static drop, VDD / VSS              0.162% / 0.172%      0.162% / 0.172%
block's power at the workload              145.8 mW             144.9 mW
=========================================  ===================  ===================

Mutants
-------

The top's mutants: 28 of 30 caught (93.3%) and 20 of 20 in control (run signoff_top_1_2b).
The two survivors are the equivalent stage-A mutants of release 1.1 (tile 7's flush at
exponent 0 and tile 4's leading-zero count). The control mutant of release 1.1 that loaded
tile 0's lane 1's one-beat flag while the tiles were held is caught by the case
``+test=held_row_ends``. The tile's mutants are release 1.1's: 29 of 30 and 19 of 20.

Release run
-----------

Release 1.2 is commit 8956256. A fresh clone of that commit beside the project's checkout, with
an empty build folder, ran ``make signoff SIGNOFF_ARGS=--release THREADS=8`` (run release_1_2).
The target built both levels to GDS, ran the sign-off command with the release bars on the tile
and then on the top, and ran the project's checks, the drop maps, the pictures, the cells by kind
and the hand-off views with their read-back. Both levels gave SIGNOFF PASS with nothing open, and
every check and read-back passed. The whole target took 42 minutes on 15 cores while another
build shared them.

Every final DEF, GDS and netlist of both levels, and the tile's LEF and timing views, came out
byte for byte as in the layouts of commit eb5577a that the record runs judged, and the record
check compared the figures with ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS bpe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bpe_top: 31 passed; not applicable: frozen, antenna, faults
   PASS  lock    3 of 3 items passed
   PASS  slack   45 of 45 items passed
   PASS  goals   2 of 2 items passed
   PASS  record  18 of 18 items passed
   figures: cell_area_um2=3790.5 power_mw=144.92 setup_slack_ns=0.032065 hold_slack_ns=0.006143

A first try of the release run, from a clone outside the project's folder, ran the tile's
sign-off with the lock comparison not applicable, and was stopped; the run above replaced it.
