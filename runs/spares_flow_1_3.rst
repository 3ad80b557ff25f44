.. ============================================================================
.. spares_flow_1_3.rst
.. Release 1.3: where the spare flops join the clock tree
.. ============================================================================

Spare Flops and the Clock Tree
==============================

Three layouts of both levels decided how the spare flops join the clock tree. All three
use the same netlists and the same spare clusters, except that the third gives the top fewer
spare flops. The figures are the cell breakdown's (``make cell-breakdown``), the route stage's
summaries and, for spares_1_3b, a whole sign-off and the project's clock check.

Spare flops built with the tree (run spares_1_3a)
-------------------------------------------------

The first layout connected each spare flop to its domain's root net before placement, so
the tree builder took them as sinks. The top's 31 spare flops along both strips, far from the
core registers in the middle of the column, got a tree of their own.

::

    kind                        cells
    clock tree                    551      (release 1.2: 363)
    serving spares                 72      66 clock buffers, 6 hold cells
    placed, without taps        27514      (target at most 26,910)

The tile's seven spare flops changed its root's clustering. The east port registers' clock
came 26 ps later than in release 1.2 (137.8 to 164.1 ps at SS on the views' parasitics), and
the tile's views gave the top's links 22 ps more clock-to-output on average. With those
views the top needed about 950 more cells at the tree stage than a trial with release 1.2's
views.

Spare flops hung on the nearest leaf (run spares_1_3b, commit 30e0bbb)
----------------------------------------------------------------------

The tree stage now disconnects the spare flops, builds the tree and hangs each spare flop on
the nearest leaf of its domain's ungated tree. No clock buffer serves spares alone, and the
top fell to 26,031 cells. The tile passed sign-off, but the top did not:

::

    FAIL  clocks       11 of 13 items passed
            fail slew/func/TT: 109.78 ps (at most 60), spare_74_flop0/CLK; 11 of 5638 pins over
    FAIL clock_tree: SS: skew in g_tile[0].u_tile 82.9 ps over 80, ... block skew 206.6 ps over 100

Eleven of the top's spare flops stood 50 to 96 um from the nearest leaf. In the tile, the
nearest leaf of three spare flops drove only clock gates, so those flops were clocked at
89.9 ps on the views' parasitics, against 194.4 ps at the latest flop.

Spare flops beside leaves that drive flops (run spares_1_3c, commit 6606742)
----------------------------------------------------------------------------

A spare flop now hangs on the nearest ungated leaf that drives flops, and the tree stage stops
if that leaf is more than 30 um away. The tile's seven flops keep their clusters, which cover
the tile within 30 um. The top has no flop reach, so its spare flops go to the clusters within
20 um of release 1.2's leaves that drive flops: five in the core domain and one in the
register domain, on chain 0.

=============================  ============  ============  ============
Figure                         spares_1_3a   spares_1_3b   spares_1_3c
=============================  ============  ============  ============
top spare flops                31            31            6
top spare cells                653           653           578
top clock tree cells           551           373           472
top cells serving spares       72            4             0
top placed, without taps       27,514        26,031        26,180
tile skew at SS (views)        not read      104.5 ps      57.4 ps
=============================  ============  ============  ============

The tile's east port registers stay 22 ps later than in release 1.2 in spares_1_3c too, since
the fixed clusters move the tile's cells and its tree. The top absorbs it within its target.
What sign-off and the checks read of spares_1_3c is in the record of release 1.3.
