.. ============================================================================
.. tile_clock_tree_1_3.rst
.. Release 1.3: a balanced tree for the tiles' clock pins
.. ============================================================================

A Balanced Tree for the Tiles' Clock Pins
=========================================

The layouts of commit e911293 (runs signoff_top_1_3 and checks_1_3) left the tiles' clock
pins 16.8, 12.9 and 20.0 ps apart at SS, TT and FF, and the tiles' earliest flops 16.2, 13.3
and 20.0 ps, against a target of 12.5 ps at each corner (specification, section 7.2). This
record gives the cause, the runs that judged the remedy at the pin stage after routing, and
the whole sign-off of the balanced tree (commit e0b7e18), which met the spread but missed the
top's cell target, so that release 1.3 keeps the layouts of e911293 (commit 2621f85 returns the
flows to them). The tile's layout and views are the same in all of these runs; only the top's
tree stage changed.

Unless a row says otherwise, the figures are the route stage's own report of the pins
(``build/bpe_top/reports/7_clock_pins.rpt``), on OpenROAD's extraction of the routed top,
which is sign-off's, midway between the early and late arrival with derates, in ps.

Cause
-----

The builder's tree reached the pins over branches of different make-up. On the routed top
of e911293 at SS (slow) and FF (fast):

======  ==================================================  ===========  ===========  ======
Tile    Branch from the clock multiplexer                   SS           FF           SS-FF
======  ==================================================  ===========  ===========  ======
0       six buffers, hops of 50 to 107 um                   287.5        182.4        105.1
2       seven buffers, one of them a BUFx2 tuner            303.8        178.7        125.1
3       seven buffers, 100 um north, then 70 um back        300.4        176.3        124.1
7       six buffers, hops of 125 and 92 um to the south     293.8        195.5        98.3
======  ==================================================  ===========  ===========  ======

Cells slow down from FF to SS by about 1.8 times, wires hardly at all, so a branch's SS-FF
difference measures its share of cells. With 27 ps between the extremes, no choice of cell
sizes brings the pins together at both corners: the pin stage could only trade SS against
FF, and the best round it found left 16.2 ps at SS and 19.2 ps at FF.

Remedy
------

The tree stage of commit e0b7e18 took the builder's branches to the tile pins off (every
buffer that served only them went) and built a tree of its own for the eight pins, which stand in one
column at a pitch of 129 um: a binary tree along the column, each node midway between the
pins below it, every edge cut by repeaters into equal hops of at most 135 um, and a BUFx12f
driver beside each pin. Each pin's path then has the same cells, the same lengths of wire and
the same loads; every path is 3.5 pitches long (451 um), as long as the longest has to be.
The tree has 17 cells (``flow/cts.tcl`` of that commit, "Tile clock pins").

Runs
----

Each run started from the same stitched top (``5_stitch.odb``) and ran the tree and route
stages. Runs tree_1_3c (six threads), tree_1_3e, tree_1_3f and tree_1_3g (seven) ran beside
another run, the others at eight; the whole flow at eight threads then gave tree_1_3g's
figures again (run spares_1_3e). "Before" is the pins' range after detailed routing, ahead
of the pin stage; "after" is the range and spread at SS and FF once the pin stage has tuned
them.

===========  ==========================================  ==============  ==============  ======  ======
Run          Tree                                        Before, SS      After, SS       SS      FF
===========  ==========================================  ==============  ==============  ======  ======
tree_1_3a    LVT cells, wires of single width            322.2 - 343.3   339.7 - 345.8   6.0     6.6
tree_1_3b    LVT, wires of double width and spacing      302.6 - 321.0   311.4 - 317.6   6.2     5.3
tree_1_3c    as b, triple width on M6 and M7             300.4 - 328.4   320.3 - 329.4   9.1     7.8
tree_1_3d    as b, SLVT for every cell but the drivers   295.8 - 313.1   305.9 - 318.7   12.8    7.7
tree_1_3e    as b, SLVT root                             302.7 - 312.5   305.8 - 318.9   13.1    5.9
tree_1_3f    as b, SLVT root, repeaters and group nodes  300.3 - 309.3   304.1 - 318.7   14.6    6.5
tree_1_3g    as b, SLVT pin drivers at the pin stage     302.6 - 321.0   306.5 - 314.9   8.4     5.2
===========  ==========================================  ==============  ==============  ======  ======

- tree_1_3a balanced the pins, but its 129 um hops on single-width wires took 26 to 38 ps
  each, and the pins came 340 to 346 ps from the block's clock pin at SS, over the top's
  share of 320 ps (specification, section 7.2).
- Double width and spacing (tree_1_3b) took about 20 ps off each pin. The southern half's
  wires still read 20 to 24% more capacitance than the northern half's of the same length,
  most of it coupling, and tiles 4 and 5 came 15 to 18 ps after tiles 0 to 3. The pin stage
  put a cell in front of four pins to meet them. Flat with sign-off's parasitics of both
  levels, without derates, the pins lay 6.2, 5.7 and 5.4 ps apart at SS, TT and FF, but the
  latest pin stood 320.8 ps from the block's clock pin at SS, 0.8 ps over the top's share.
- Triple width on M6 and M7 (tree_1_3c) made the southern pins later, not earlier.
- Faster cells inside the tree (tree_1_3d to tree_1_3f) changed the repairs that follow the
  tree, so the routed wires around the tree changed too, and the pins came out of routing
  with other differences, which the pin stage met only to 12.8 to 14.6 ps at SS. Upsizing
  single nodes on tree_1_3b's routes (BUFx16f, BUFx24) made every pin later, and so did every
  other size for the whole tree by the placement estimate (BUFx8, BUFx10, BUFx16f, BUFx24).
- tree_1_3g keeps tree_1_3b's tree and routes and lets the pin stage make the eight drivers
  SLVT. It takes 3 to 6 ps off each pin at SS without changing a wire before the pin stage.
  Commit e0b7e18 built it with the whole flow (run spares_1_3e).

Whole sign-off of the balanced tree
-----------------------------------

``make signoff SIGNOFF_ARGS=--record`` on the layouts of commit e0b7e18 (runs
signoff_tile_1_3b, signoff_top_1_3b, checks_1_3b and handoff_1_3b). The tile's layout is the
same as e911293's. Clock figures are flat, with sign-off's parasitics of both levels and
without derates; release 1.3's are those of runs signoff_top_1_3 and checks_1_3.

=================================================  ======================  ======================
Figure                                             Release 1.3 (e911293)   Balanced tree (e0b7e18)
=================================================  ======================  ======================
sign-off, tile / top                               PASS / PASS             PASS / PASS
spread of the tile clock pins, SS / TT / FF        16.8 / 12.9 / 20.0      8.3 / 5.5 / 5.3
spread of the tiles' earliest flops                16.2 / 13.3 / 20.0      8.0 / 5.5 / 5.3
latest tile clock pin, the top's part, SS (320)    307.3                   318.1
insertion, SS / TT / FF                            480.9 / 366.7 / 307.8   491.3 / 378.0 / 316.2
skew of the top's registers, SS / TT / FF          34.1 / 28.1 / 31.3      53.3 / 41.5 / 37.6
block skew, SS / TT / FF                           44.2 / 39.7 / 46.3      57.3 / 53.1 / 56.0
top setup SS, func (ns)                            +0.024                  +0.034
top hold FF, func / shift (ns)                     +0.009 / +0.009         +0.009 / +0.009
flat setup SS / hold FF func / hold FF shift (ps)  +23.9 / +8.5 / +6.6     +28.2 / +9.2 / +9.2
top cells, planned size (at most 26,910)           26,467                  **27,147**
top hold buffers / clock tree cells                1,819 / 472             2,369 / 479
drop, top VDD / VSS                                0.944% / 0.822%         0.979% / 0.942%
power at the workload, block                       144.9 mW                145.2 mW
spare report, top                                  PASS                    **FAIL**: guides cover 94.8%
hand-off read-back                                 1 model check over      2 model checks over
=================================================  ======================  ======================

The balanced tree met the spread with room, but the top's own non-spare cells came to
27,147, 237 over the target of 26,910, with 550 more hold buffers than release 1.3: by the
cell breakdown, 1,591 at the block's ports against 1,313, 286 on links to the tiles against
146, and 492 between the top's own registers against 360. The
skew of the top's own registers rose from 34.1 to 53.3 ps at SS: the builder had balanced
them together with the tile pins, whose branches shared buffers with them, and the tree
stage took those branches off after the build, which lightened the shared buffers. This is
the likely cause of the extra hold cells; it was not traced path by path. The spare report
failed because the route stage writes its guides before the repairs on global routes, and
the 1,535 nets of the cells that those repairs added, 5.2% of the routed nets, have none
(moving ``write_guides`` after the repairs gave the same layouts byte for byte, tried on
this layout). The hand-off read-back failed the tile model's check of ``grad_valid`` as in
release 1.3, and the top model's hold check of ``m_axis_tready`` at FF by 6.5 ps.

A third form (run tree_1_3h) kept the tile pins out of the builder's build, as the spare
flops are, so that the builder balances the top's registers alone, and then aligned the two
trees. By the placement estimate the builder then brought the top's registers to a mean of
369.4 ps at SS against the tiles' 457.9 ps, and four cells in front of its root (three BUFx12f
and a BUFx6f) brought them to 458.4 ps. The pin stage met 8.6 and 5.9 ps at SS and FF, but the
mending after its incremental route left one marker, a loop on M1 at (109.188, 503.433) um in
the builder's leaf net ``clknet_leaf_7__06218_``, which the pin stage had not touched. A second
round that destroyed the wires of that net and of the changed cells' nets and routed them again
left the same marker, and the run stopped there (eight threads; the first try, at seven, had
stopped on the same count). The form was not pursued further for this release, so neither its
cells nor its sign-off were read.

What stands
-----------

Release 1.3 keeps the layouts of commit e911293, on which the pins and the earliest flops
miss 12.5 ps at every corner (16.8, 12.9 and 20.0 ps). Two attempts were made for this
target, not three: the pin stage's sizing (release 1.3's flow) and the balanced tree, which
met the spread but missed the top's cell target. The third form above, with its route
mended and its hold cells counted, is the next step.
