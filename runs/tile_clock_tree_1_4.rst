.. ============================================================================
.. tile_clock_tree_1_4.rst
.. Release 1.4: the tiles' clock pins on a tree of their own
.. ============================================================================

The Tiles' Clock Pins on a Tree of Their Own
============================================

Release 1.3 left the tiles' clock pins 16.8, 12.9 and 20.0 ps apart at SS, TT and FF, against
12.5 ps, because the builder's branches to the pins differ in their share of wire (run
checks_1_3, ``runs/tile_clock_tree_1_3.rst``). Release 1.4 keeps the pins out of the builder's
build, gives them a balanced tree of their own, and feeds the builder's root from that tree so
that the top's registers meet the tiles' earliest flops at every corner. This record gives the
routing marker that had stopped this form in release 1.3, the runs that chose the form, and
what stays open. The tile's layout is release 1.3's, byte for byte, in every run.

Unless a row says otherwise, the figures are flat, with OpenROAD's extraction of both routed
levels (the parasitics that sign-off reads) and without derates, as ``make
check-clock_tree`` counts them, in ps. "Gap" is the top's registers' mean arrival less the
mean of the tiles' earliest flops.

The routing marker
------------------

Run tree_1_4a built the form again and stopped where run tree_1_3h had, on a ring on M1 at
(109.188, 503.433) um in the builder's leaf net ``clknet_leaf_7__06218_``. The point lies inside
``u_output_fifo/g_entry[2].u_clock_gate/u_cell`` (``ICGx8DC_ASAP7_75t_L``), whose ``CLK`` pin
is six M1 shapes joined by an M2 strap within the cell. The net carried the builder's
non-default rule, which the router kept only as taper near pins: it reached the pin with an M2
piece that lay on the cell's own strap and dropped a via to one of the M1 shapes under it, so
the net's metal closed a ring through the pin. The leaf drives three clock gates of the output
FIFO and nothing else, which the builder's tree without the tile pins gives it; neither a spare
cluster nor the pin stage stands near it. The mending after detailed routing cannot open a ring
that runs through a cell's pin, and routing the net again with its rule gave the same ring
(run tree_1_3h). Routed again without the rule, it came out clean. The route stage therefore
lists the nets whose metal closes a ring after detailed routing and routes them again without
their rule (one net in every run since).

Choosing the form
-----------------

=========  ============================================================  ===========  ===================  ===========  ======
Run        Form                                                          Pins SS/TT/FF  Gap SS / TT / FF   Top's part   Cells
=========  ============================================================  ===========  ===================  ===========  ======
tree_1_4a  double-width rule, branch chosen by placement estimate        17.5/12.4/9.5  -60.6/-57.8/-56.5  340.0        -
tree_1_4c  no rule, LVT tree, branch chosen again on routed wires        1.7/1.5/1.5    +6.9/+0.9/-3.1     334.5        26,940
tree_1_4f  SLVT root levels (two), branch by the midpoint of the edges   4.4/4.5/5.1    +12.2/+1.7/-4.9    308.7        -
tree_1_4g  as f, late edge, derates off, spare flops on own buffers      8.0/7.7/7.3    +11.5/-1.6/-10.4   329.6        -
tree_1_4i  LVT tree, SLVT root, branch cell and clock multiplexer        3.2/2.7/3.2    +4.0/-1.6/-4.6     323.1        27,415
tree_1_4j  as i, branch fed from the tree's root, root BUFx16f SLVT      (pin stage)    +12.0 / - / -0.6   311.1        26,781
=========  ============================================================  ===========  ===================  ===========  ======

Cells are the top's own non-spare placed cells by ``make cell-breakdown`` (target 26,910); a
dash is a figure not read. Run tree_1_4j's gap is the pin stage's own measure at SS and FF, and
its top's part the pin stage's latest pin.

- The builder's double-width rule and the pins' tree's rule were written as taper on M4 to M7
  over the whole of the pins' tree (1,617 um of 18 nets), so the tree routed at single width
  while the placement estimate timed it at double width, 60 ps too fast at SS. The pins' tree
  has no rule since run tree_1_4c, and the alignment branch is chosen again on the routed
  wires, where each trial length is routed and extracted.
- The pins' tree is mostly wire: a 129 um hop of a BUFx12f took 63 to 73 ps at SS and 43 to
  52 ps at FF. The top's registers' tree is mostly cells, so the delay in front of the builder's
  root must be mostly wire too. A wire that runs north along the column to a cell, which drives
  the builder's root back over the same wire, met the gap within 10 ps at every corner
  (tree_1_4c), where one or two cells alone could not (the gaps of SS and FF then lie 16 to
  22 ps apart).
- SLVT cells below the root changed less from SS to FF than the registers' tree did, and
  pulled the gaps of SS and FF apart again (tree_1_4f, tree_1_4g). SLVT at the root, which both
  trees share, and at the clock multiplexer in front of it moves both alike.
- The pin stage first read arrivals midway between the early and late edge. The clock
  multiplexer and the clock gates have a timing group for each state of their other inputs, so
  the early edge of a register came up to 20 ps before the late one without any derate, and the
  flat check, which reads the late edge, read the gap 6 ps higher at SS (tree_1_4f). The
  alignment now reads the late edge with the derates off.
- The top's spare flops of run tree_1_4g, one in each cluster among registers, hung on clock
  buffers of their own fed from leaves up to 282 um away, and took the block skew to 322 ps
  (see the spare record in ``runs/release_1_4.rst``).

In run tree_1_4j the chosen length read 6.2 ps in its trial and 12.0 ps in the final report.
The branch hangs on the pins' tree's root, so its wire loads the root and moves the tiles'
flops too, and the trials had held the tiles' mean at its first reading. The pin stage now
reads the tiles' mean again for every trial, and routes the best three trials in turn until
one comes within 9 ps on its own wires (run tree_1_4k, the release's flow). Runs tree_1_4b,
tree_1_4d, tree_1_4e and tree_1_4h were steps between those above and are not listed.
