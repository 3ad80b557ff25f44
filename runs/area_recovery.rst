.. ============================================================================
.. area_recovery.rst
.. Release 1.1: the tile's area recovered and both levels redrawn
.. ============================================================================

Area Recovery of the Tile
=========================

Release 1.0 signed off with 308,117 placed cells in the block against the planned 206,000.
The tile held 90% of them, and its elementwise unit (15,640 cells of 33,227) was as large as
its three lanes, because each element formed two BF16-by-FP32 products with 8 x 24
multipliers. Release 1.1 forms stage A's products on the lanes' multipliers, which are idle
in pass 2, and takes the rest of the 10% area target from logic whose paths had slack. The
function, the latency of 12, the ports, ``LANES`` = 3 and the benches are unchanged.

Synthesis trial (run synth_trial_1_1)
-------------------------------------

Each step was synthesized at SS before the outline was drawn. Areas are synthesis's cell
area of the netlist before scan, as release 1.0's 4,276.3 um2 was measured. The longer
search (``synthesize -effort high``) alone takes release 1.0's RTL to 4,104.8 um2, so the
RTL changes give 6.3% at that search and the search the rest.

==========================================  ======  =====  ==========  ========  =========
Step                                        Cells   Flops  Area (um2)  Change    Estimated
                                                                                 slack (ps)
==========================================  ======  =====  ==========  ========  =========
release 1.0 (run synth_first)               33,227  3,965  4,276.3                    +13
stage A on the lanes, one delay line        32,394  3,880  4,113.4     -3.8%           +4
the same, longer search                     30,698  3,880  3,978.6     -7.0%           +1
product sum: signed sum in stage 2          30,395  3,661  3,913.8     -8.5%           +1
stage A: classes and exponents in stage 2   29,971  3,621  3,873.4     -9.4%           +1
fused sum: two adders instead of three      30,075  3,621  3,846.0     -10.06%         +2
lanes' own pass bit (final RTL)             30,130  3,624  3,847.2     -10.04%         +4
==========================================  ======  =====  ==========  ========  =========

Every step but the longer search was chosen by reading the paths of the step before with
OpenSTA at SS (wires left out, the SDC's uncertainty and derates in):

- Stage A's 8 x 24 multipliers went, but the stage had to grow. The three byte products
  need a 32-bit addition ahead of the 40-bit alignment and sum, whose stage had 89 ps to
  spare, and the window's floor does not let the addition stay in carry-save form. Stage A
  therefore takes stages 1 to 4 and stage B 5 to 7, one carried rank fewer.
- The lanes' and the elementwise unit's carried stages 9 to 11 became one delay line,
  since the two never present a result in the same cycle (192 flops for 336).
- The product sum's stage 2 held 96 aligned bits with 650 ps to spare. It now holds the
  27-bit signed sum, and stage 3 its magnitude: 219 flops fewer in the three lanes.
- Stage A's stage 1 had 790 ps to spare. It keeps only g's sign, exponent and a nonzero
  fraction bit, and the classes and exponents follow in stage 2 beside the addition, which
  had 103 ps to spare (40 flops).
- The fused sum formed the sum, the difference and the reversed difference with three
  41-bit adders. The subtracted term is now inverted ahead of its shift, with ones shifted
  in, and the reversed difference is the inverse of larger + addend, so two adders do.

The table gives each unit with everything below it (``make unit-table`` against a copy of
release 1.0's statistics).

==========================  =========  =================  ===============  ===================
Unit                        Instances  Cells              Flops            Area (um2)
==========================  =========  =================  ===============  ===================
lanes                       3          15,370 / 13,992    1,618 / 1,230    1,934.0 / 1,727.5
elementwise unit            1          15,681 / 13,380    1,665 / 1,508    1,994.1 / 1,692.2
constant unit               1          1,267 / 1,215      252 / 252        186.3 / 183.5
result delay line           0 / 1      0 / 568            0 / 201          0.0 / 86.0
tile's own clock gates      4          6 / 6              0 / 0            1.3 / 1.3
port registers and control  1          903 / 969          430 / 433        160.6 / 156.7
tile                                   33,227 / 30,130    3,965 / 3,624    4,276.3 / 3,847.2
==========================  =========  =================  ===============  ===================

Each cell gives release 1.0's figure, then release 1.1's.

Within the units, each of stage A's four fused sums fell from 219 to 174 um2 and each of
stage B's from 229 to 215 um2, the three product sums from 1,019 to 933 um2 together, and
the lanes' six FP32 adders from 534 to 492 um2 (the longer search). The elementwise unit's
own logic fell from 191 to 125 um2, with the delay ranks gone and one more carried rank of
the stage-B operand.

Stage A's worst paths at SS on the final netlist, by stage:

========================  ====  ==========  =============================================
Stage of stage A          Ends  Slack (ps)  Worst path
========================  ====  ==========  =============================================
1: lanes' byte products   192   +91.0       ``gradient_q[50]`` to a lane-1 product register
1: g's sign and exponent  40    +789.8      ``gradient_q[32]`` to ``fraction_nonzero_q``
2: product sum, classes   196   +103.3      stage 1's valid bit through the input gates
3: alignment and sum      168   +101.7      ``offset[31]`` to ``magnitude_q[6]``
4: normalization          128   +146.0      ``magnitude_q[37]`` to ``result[30]``
========================  ====  ==========  =============================================

``make lanes-check`` synthesizes the tile at ``LANES`` = 2 and 4 as well: 25,857 cells and
3,328.2 um2 with the elementwise unit's own multiplier for byte 2, and 36,114 cells and
4,545.8 um2 with the fourth lane idle in pass 2. Both pass; their slacks (-93 and -323 ps by
synthesis's estimate) are not judged.

First placement of the tile
---------------------------

The outline was drawn again by the rule of release 1.0, twice as tall as wide with the scan
netlist's cells and the taps at 58%: 61.452 x 122.904 um (7,552.7 um2, 9.8% below release
1.0's 8,370.1 um2). The first placement missed setup at SS by 38 ps, all on paths from
``pass_q`` through the pass-2 decode to the 96 operand selects of the lanes' multipliers:

.. code-block:: text

   g_lane[2].u_lane/u_product_sum/product_1_q[2][14]  -37.8  from pass_q
   g_lane[2].u_lane/u_product_sum/product_1_q[3][14]  -33.1  from pass_q
   g_lane[1].u_lane/u_product_sum/product_1_q[2][14]  -32.2  from pass_q

Each sharing lane now takes its own copy of the pass bit from the west port as the select,
while the decoded pass-2 bit still opens the product registers' clock gate. The placement
then met setup with +7 ps, and the 192-bit crossing from the three bands to stage A's
stage-2 registers met it with +107 ps:

.. code-block:: text

   g_lane[1]...product_1_q[3][2] to u_elementwise/g_element[3].u_stage_a/mantissa_0_q[30]
   data arrival 1009.3, required 1116.7, slack 107.4 (placement estimate, SS, scan flops)

Stage A's cells stood in a region east of the bands at lane 1's height. That closed the
middle third of the tile to other cells, and the lanes' clock leaf buffers stood abreast at
the region's corners, where the tile's sign-off drop reached 0.279% on VDD and 0.332% on VSS,
over the 0.2% that the tile's clock cells may take:

.. code-block:: text

   drop/VDD 0.27943 % (at most 0.4), 1.96 mV at clkbuf_leaf_15_clk (31.536, 37.53)
   drop/VSS 0.33229 % (at most 0.4), 2.33 mV at clkbuf_leaf_0_g_lane_1__u_lane_u_accumulate__0001_ (33.534, 39.96)

The region now spans 60% to 100% of the core's width and 25% to 75% of its height, so a
column of about 6 um beside the bands stays free. The drop fell to 0.162% and 0.172%, at a
leaf buffer in that column, and setup at placement rose to +53 ps.

Tile's views on sign-off's parasitics
-------------------------------------

The tile's Liberty views, which the top's layout and sign-off read, were timed on the layout
tool's own extraction. With or without the kit's via resistance, that extraction gave the
routed tile 29.98 pF of wire capacitance against the 27.29 pF of sign-off's, and the model
then differed from flat timing of the tile on sign-off's parasitics by up to 6.6 ps, in both
directions:

.. code-block:: text

   handoff model bpe_tile SS: 894 port checks compared, largest difference +6.569 ps at scan_in[0] setup
   res_data[27] hold 123.4 ps through the model, 117.8 ps flat

The views stage now extracts the final DEF in OpenROAD, as the hand-off does. That SPEF equals
sign-off's net for net, and the model lies within 0.8 ps of flat timing at all 894 port checks
at SS and 0.6 ps at FF. The hand-off read-back now makes this comparison for the tile too.

Layouts
-------

The tile was drawn again from the new netlist by release 1.0's rule (61.452 x 122.904 um), and
the top around it. Three bump columns at 50 um pitch fit in 116 um, but the outer columns'
six M9 straps span 18 um and must stay inside the core: at 117.0 and 118.0 um the power grid
left them unconnected. The block is therefore at least 120.16 um wide, and the east strip took
up the difference (18.3 um instead of 15.1). The column is 51.8 um shorter.

Before and after
----------------

Release 1.0's figures come from the runs signoff_tile_final, signoff_top_balanced and
checks_balanced, release 1.1's from signoff_tile_1_1, signoff_top_1_1 and checks_1_1. Timing is
sign-off's worst slack; TNS is 0 in every mode at every corner of both releases. Clock figures
are flat on sign-off's parasitics without derates.

================================================  =======================  =======================
Figure                                            Release 1.0              Release 1.1
================================================  =======================  =======================
tile synthesized: cells, flops, area              33,227; 3,965; 4,276.3   30,130; 3,624; 3,847.2
tile die area (um2)                               8,370.1                  7,552.7
top die area (um2)                                130,333.2                124,043.3
tile placed cells, without taps                   34,713                   31,980
top's own placed cells, without taps              30,413                   31,659
top's timing repair and hold buffers              13,378 and 4,898         12,936 and 6,869
block placed cells, without taps                  308,117                  287,499
tile power at the workload (mW)                   8.57                     7.84
block power at the workload (mW)                  152.0                    145.8
tile drop VDD / VSS                               0.161% / 0.159%          0.162% / 0.172%
top drop VDD / VSS                                1.076% / 0.886%          0.975% / 0.924%
tile clock cells, tile's own grid, VDD / VSS      0.161% / 0.159%          0.162% / 0.172%
tile clock cells flat, VDD / VSS                  0.418% / 0.401%          0.376% / 0.390%
top's clock cells flat                            1.071%                   0.955%
tile setup SS func / shift (ns)                   +0.034 / +3.599          +0.034 / +1.829
tile hold FF func / shift (ns)                    +0.004 / +0.004          +0.010 / +0.010
top setup SS func / shift (ns)                    +0.047 / +4.395          +0.066 / +1.575
top hold FF func / shift (ns)                     +0.012 / +0.012          +0.012 / +0.013
flat setup SS / hold FF (ps)                      +33.0 / +9.8             +33.2 / +11.1
insertion SS / TT / FF (ps)                       478.6 / 366.9 / 304.7    463.7 / 356.2 / 300.6
tile clock pins apart SS / TT / FF (ps)           12.4 / 10.9 / 10.5       18.7 / 17.2 / 19.6
skew in a tile, SS (ps)                           24.1                     37.5
block skew SS / TT / FF (ps)                      33.7 / 28.7 / 27.3       53.3 / 50.1 / 53.1
mutants caught, tile and top                      29/30, 19/20; 28/30,     29/30, 19/20; 28/30,
                                                  20/20                    19/20
================================================  =======================  =======================

In shift mode the worst item is now the combinational path from ``rst_n`` to the ready outputs
against the 4 ns port budgets of that mode (``rst_n`` to ``opnd_ready`` at the tile and to
``s_axis_tready`` at the top); release 1.0's reports named other items. The top's hold buffers
rose by 40% while its repeaters fell by 3%, and the cause was not established. The tile-pin
balancing met its aim on placement estimates, and routing moved the pins up to 19.6 ps apart,
within the 20 ps budget but less well than in release 1.0.

Not done
--------

The top's repeaters were not reduced beyond what the shorter column gave, and the hold buffers
were not investigated. The tile's area target is met with 0.04% to spare, and 4.0 of its 10
points come from the longer synthesis search, which release 1.0's RTL would also have gained.
