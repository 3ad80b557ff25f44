.. ============================================================================
.. release_1_3.rst
.. Release 1.3: spare cells for metal-only changes
.. ============================================================================

Release 1.3
===========

Release 1.3 adds spare cell clusters to both levels and signs the block off with them. The
function, the RTL, the synthesized netlists, the ports and their timing, the outlines, the
pins, the floorplans' regions and rules, ``LANES`` = 3, the model and the locked benches and
vectors stay as in release 1.2 (commit 8956256). The figures of this record come from the
layouts of commit e911293, judged by the whole sign-off with ``--record`` (runs
signoff_tile_1_3 and signoff_top_1_3), the project's checks (run checks_1_3) and the hand-off
read-back (run handoff_1_3), unless a row names another run. Release 1.2's figures come from
the runs signoff_tile_1_2b, signoff_top_1_2b and checks_1_2b.

How the change was made
-----------------------

- The clusters' places were chosen from release 1.2's routed layouts (``scripts/spare_grid.py``,
  specification, section 13.2): 24 in the tile and 80 at the top, whose strips are 38 and 18 um
  wide and whose rows beside the memories are 2.16 um wide, more than the plan's estimate of 40
  along two lines.
- Three layouts decided where the spare flops join the clock tree (runs spares_1_3a to
  spares_1_3c, in the record of the spare flops and the clock tree). Built with the tree, the
  top's spare flops took 254 clock buffers and the top 27,514 cells; hung on the nearest leaf
  of any kind, they broke sign-off's clock slew limit and the tile's skew limit.
- The first whole sign-off of spares_1_3c (commit 6606742, runs signoff_tile_1_3a,
  signoff_top_1_3a and checks_1_3a) passed at both levels, but the top's hold in shift at FF was
  +3.3 ps and flat +1.0 ps, under the +5 ps target. The last hold stage had picked the ports'
  reference register on the layout tool's extraction and read +6.3 ps. It now reads the
  constraints again after each extraction and keeps 9 ps (commit e911293, run spares_1_3d).

Before and after
----------------

The table compares release 1.2 with release 1.3. Cells are placed cells without taps, spares
apart. Clock figures are flat with sign-off's parasitics and without derates.

===================================================  ========================  ========================
Figure                                               Release 1.2               Release 1.3
===================================================  ========================  ========================
tile cells, synthesized / repair / hold / clock      29,645 / 1,483 / 596      29,887 / 1,044 / 623
                                                     / 249                     / 207
tile cells, planned size                             31,980                    31,768
tile spares, serving spares alone                    none                      343, 0
top cells, synthesized / repeaters / design-rule /   11,208 / 12,559 / 464 /   11,193 / 12,310 / 615 /
hold / clock / port buffers / latches / ties         2,138 / 363 / 44 / 10 /   1,819 / 472 / 44 / 10 /
                                                     3                         4
top cells, planned size (at most 26,910)             26,789                    26,467
top spares, serving spares alone                     none                      578, 0
spares by cell, tile                                                           SDFHx1 7, INVx1 48, 24
                                                                               each of NAND2x1, NOR2x1,
                                                                               AO21x1, AO22x1, AOI22xp5,
                                                                               OA21x2, XOR2x1, BUFx2,
                                                                               BUFx4, HB1xp67, TIEHIx1,
                                                                               TIELOx1
spares by cell, top                                                            SDFHx1 6, INVx1 160,
                                                                               NAND2x1 80, NOR2x1 80,
                                                                               AO21x1 9, AO22x1 14,
                                                                               AOI22xp5 16, OA21x2 11,
                                                                               XOR2x1 10, BUFx2 10,
                                                                               BUFx4 11, HB1xp67 11,
                                                                               TIEHIx1 80, TIELOx1 80
reach, tile (15 um to gates, 30 um to a flop)                                  14.1 um, 28.4 um
reach, top (25 um)                                                             23.7 um
insertion, SS / TT / FF                              468.3 / 364.6 / 307.4     480.9 / 366.7 / 307.8
tile clock pins apart, SS / TT / FF (12.5 ps)        10.2 / 10.6 / 12.1        16.8 / 12.9 / 20.0
tiles' earliest flops apart, SS / TT / FF (12.5 ps)  10.2 / 10.5 / 12.3        16.2 / 13.3 / 20.0
skew in a tile, SS / TT / FF                         37.4 / 34.8 / 34.6        28.0 / 25.4 / 24.8
skew of the top's registers, SS / TT / FF            30.9 / 29.2 / 32.4        34.1 / 28.1 / 31.3
block skew, SS / TT / FF                             47.7 / 45.3 / 46.9        44.2 / 39.7 / 46.3
tile setup SS, func / shift (ns)                     +0.034 / +1.829           +0.040 / +1.835
tile hold FF, func / shift (ns)                      +0.010 / +0.010           +0.007 / +0.007
top setup SS, func / shift (ns)                      +0.032 / +1.633           +0.024 / +1.581
top hold FF, func / shift (ns)                       +0.007 / +0.006           +0.009 / +0.009
top hold SS, func / shift (ns)                       +0.033 / not read         +0.038 / +0.023
flat setup SS, func / shift (ps)                     +31.6 / +1,554.1          +23.9 / +1,501.1
flat hold FF, func / shift (ps)                      +7.1 / +6.4               +8.5 / +6.6
flat hold SS, func / shift (ps)                      +33.3 / not read          +31.3 / +20.4
TNS, every level, mode and corner                    0                         0
chains, tile / top                                   6 of 604 / 8 of 4,322     6 of 605 to 606 / 8 of
                                                     to 4,323                  4,330 to 4,331
drop, tile VDD / VSS                                 0.162% / 0.172%           0.173% / 0.161%
drop, top VDD / VSS                                  0.944% / 0.841%           0.944% / 0.822%
drop at clock cells, flat in a tile VDD / VSS        0.373% / 0.386%           0.384% / 0.376%
drop at the top's own clock cells, VDD / VSS         0.897% / 0.837%           0.936% / 0.808%
utilization, tile (scan netlist / placed)            58.0% / 59.4%             58.0% / 59.7%
utilization, sign-off, tile / top                    61.0% / not read          61.3% / 60.0%
power at the workload, tile / block                  7.84 mW / 144.9 mW        7.82 mW / 144.9 mW
===================================================  ========================  ========================

The tile's own setup and hold come from its sign-off alone. TNS is 0 at every corner in both
modes at both levels and flat. The repair counts include the cells that the setup repair
rebuilds from synthesized logic (specification, section 11.2).

Spare clusters
--------------

``make spare-report`` lists each cluster (run checks_1_3): its number, the centre of its gates,
its cells, the standard cells it serves, its reach and, in the tile, that of its spare flop,
the global route's usage of the tracks within 5 um, the worst setup slack at SS of the
registers it serves and the estimated delay of a detour of twice its reach, both in ps.

The tile's 24 clusters::

      #     x um     y um  cells served reach  flop   usage  slack  detour
      0     8.24   118.26   14   1102   13.4      -    22%    49.6    28.5
      1    28.27   118.24   15   1380   13.4  22.58    25%    67.8    28.5
      2    28.26   101.25   14   1522   13.4      -    22%    40.7    28.6
      3     8.25    95.17   15   1119   13.5  27.24    28%    55.8    28.8
      4    18.23    84.78   14   1162   12.9      -    40%    63.1    27.5
      5     8.23    79.29   14    813   13.5      -    23%    63.6    28.8
      6    28.74    66.15   14   1893   13.8      -    65%    54.7    29.5
      7    14.24    61.70   15   1336   13.8  28.39    38%    50.3    29.6
      8    14.24    49.68   14   1380   13.4      -    37%    46.2    28.7
      9     8.24    33.75   14   1135   13.6      -    29%    55.6    29.0
     10    28.75    27.81   14   1762   13.0      -    58%    53.0    27.6
     11    14.22    16.76   15   1336   13.3  28.04    27%    55.4    28.4
     12    10.76     2.16   14    678   12.5      -    26%    51.7    26.4
     13    27.25     2.16   14    715   13.1      -     9%    54.1    27.9
     14    52.24   113.22   14   1690   13.5      -    44%    74.5    28.9
     15    53.26   100.84   15   1380   13.3  27.63    42%    72.7    28.3
     16    42.25    84.78   14   1998   13.9      -    36%    57.2    29.7
     17    57.75    84.78   14    688   12.8      -    25%    84.8    27.2
     18    53.25    61.70   15   1458   14.1  28.13    27%    97.4    30.3
     19    57.25    50.76   14    781   12.7      -    30%    83.5    26.9
     20    34.25    44.82   14   1816   13.2      -    59%    58.4    28.2
     21    53.26    33.75   14   1408   12.8      -    25%    75.7    27.1
     22    43.75    14.18   15   2144   13.9  28.17    37%    72.6    29.8
     23    59.25    10.80   14   1072   13.3      -    36%    57.7    28.3

The top's 80 clusters::

      #     x um     y um  cells served reach  flop   usage  slack  detour
      0    10.75  1011.28    7      0    0.0      -     0%       -       -
      1    28.24  1011.23    7      5   20.8      -     0%       -       -
      2     3.76   992.22    7      0    0.0      -     0%       -       -
      3    29.81   972.30    7    242   20.0      -     9%   851.2    44.4
      4     2.27   963.33    7      0    0.0      -     0%       -       -
      5    28.26   932.72    7    228   22.5      -    11%   851.4    50.9
      6    10.69   931.20    7      0    0.0      -     0%       -       -
      7    10.79   891.24    7      0    0.0      -     0%       -       -
      8    26.73   889.78    7    209   22.4      -    10%       -       -
      9    27.15   852.74    7    492   23.6      -    16%   122.2    53.8
     10     2.27   845.24    7      0    0.0      -     0%       -       -
     11    10.76   811.22    7      3   10.0      -     0%       -       -
     12    26.72   809.76    7    429   23.5      -    21%   156.3    53.4
     13    10.75   771.25    7      0    0.0      -     0%       -       -
     14    26.75   770.17    7    267   22.2      -    20%   827.6    50.0
     15     2.21   736.80    7      0    0.0      -     0%       -       -
     16    26.76   732.75    7    691   22.1      -    28%   233.2    49.7
     17     2.18   708.18    7      2   10.9      -     0%       -       -
     18    29.20   691.23    7    537   22.4      -    30%   430.5    50.5
     19     3.74   660.83    7      0    0.0      -     0%       -       -
     20    10.75   651.07   10    567   22.6      -     1%   137.2    51.0
     21    28.75   650.22   10    713   21.9      -    30%   121.8    49.3
     22    26.75   611.76   10   1330   22.6      -    42%    23.9    51.1
     23     2.21   607.74    7    235   22.6      -     1%   258.9    51.0
     24     2.20   576.75    7      2    1.5      -     1%       -       -
     25    29.25   571.26   10   1251   22.5      -    43%   123.0    50.9
     26    10.20   532.20    7     15   18.2      -     2%   321.1    40.0
     27    26.67   529.71    7    627   22.6      -    28%   235.4    51.2
     28    10.24   499.74    7    957   20.3      -    18%   297.5    45.1
     29    26.79   492.72    7    958   23.6      -    36%   297.0    53.7
     30     2.25   460.21    7    345   22.7      -    43%   330.5    51.3
     31    26.77   449.79    7   1637   23.1      -    43%   317.5    52.3
     32     2.20   414.75    7    602   22.7      -    24%   275.7    51.3
     33    26.73   409.78    7   1122   22.6      -    34%   259.4    51.0
     34    26.73   372.74    7    461   23.4      -    31%   747.4    53.1
     35     9.28   370.74    7     30   22.8      -     3%       -       -
     36    26.73   329.70    7    650   23.7      -    32%   258.6    54.0
     37     2.21   324.24    7     26   22.3      -     3%       -       -
     38    17.24   298.21    7    205   22.4      -     4%       -       -
     39    16.78   280.23    7    185   22.4      -     2%       -       -
     40    10.75   251.24    7     13   17.2      -     0%       -       -
     41    26.66   249.78    7    236   22.6      -    18%       -       -
     42     7.71   223.80    7     32   22.8      -     2%       -       -
     43    26.67   212.79    7    476   22.4      -    23%   205.8    50.7
     44     2.25   178.77    7      6   22.2      -     1%       -       -
     45    26.79   169.80    7    413   23.3      -    12%   628.9    52.9
     46    26.75   132.71    7    246   22.9      -    12%   539.9    51.7
     47     6.79   131.73    7      4    4.0      -     1%       -       -
     48    10.78    91.77    7      8   15.5      -     0%       -       -
     49    26.73    90.26    7    227   22.4      -    11%   156.3    50.5
     50    28.73    49.81    7    190   21.4      -     4%   367.8    47.9
     51     2.25    45.77    7      0    0.0      -     0%       -       -
     52    10.75    11.31    7      0    0.0      -     0%       -       -
     53    28.26    11.21    7      0    0.0      -     0%       -       -
     54   111.18  1019.28    7      5   10.7      -     0%       -       -
     55   111.28   978.72    7      0    0.0      -     0%       -       -
     56   112.69   938.76    7     38   16.0      -     3%       -       -
     57   112.75   898.80    7     49   20.7      -     3%       -       -
     58   112.75   858.20    7     49   20.5      -     3%       -       -
     59   112.81   817.32    7     90   21.7      -     5%       -       -
     60   112.75   775.20    7     80   22.5      -     5%       -       -
     61   112.69   735.72    7    105   21.7      -     6%       -       -
     62   112.70   692.79    7    211   22.7      -     6%   342.4    51.4
     63   112.70   654.24    7    470   22.6      -    11%   466.5    51.0
     64   112.74   612.30   10    448   21.7      -    13%   462.2    48.8
     65   109.74   572.73   10   1500   23.0      -    29%    83.0    52.2
     66   109.73   529.34    7   1501   23.5      -    34%   316.8    53.3
     67   109.74   490.73    7   1501   22.6      -    38%   274.3    51.1
     68   112.75   447.69    7   1567   22.5      -    34%   276.2    50.8
     69   112.69   408.75    7    789   23.2      -    21%   287.9    52.5
     70   112.74   366.25    7    396   23.0      -    11%   359.7    52.0
     71   112.74   326.30    7    267   21.1      -     7%   569.8    47.2
     72   112.69   287.25    7     94   21.5      -     5%   369.8    48.3
     73   112.75   245.73    7    132   22.6      -     5%       -       -
     74   112.75   204.25    7     57   21.9      -     5%       -       -
     75   112.70   162.78    7    115   21.0      -     2%       -       -
     76   112.75   123.15    7     46   21.7      -     2%       -       -
     77   112.75    82.75    7     59   20.9      -     2%       -       -
     78   112.81    40.20    7     24   22.5      -     1%       -       -
     79   111.24     2.29    7      0    0.0      -     0%       -       -

Top cluster 22 serves registers with 23.9 ps of setup slack against a detour of 51.1 ps; a
change that uses it at the edge of its reach needs another cluster or a repeater. The 14 top
clusters that serve no cell stand in rows that no cell uses yet, which the reach covers for a
later change.

What passed and what is open
----------------------------

- Sign-off: SIGNOFF PASS at both levels with ``--record`` (runs signoff_tile_1_3 and
  signoff_top_1_3); ``runs/signoff.csv`` renewed.
- Project checks (run checks_1_3): every check passes, including ``make spare-report`` and the
  floorplan checks. ``make checks-rejects``, ``make unit-table-rejects``, ``make
  check-flow-faults`` and ``make handoff-readback-rejects`` reject every planted fault, the unit
  table's and the flow faults' reject cases among them, which release 1.2 had not rerun.
- The hand-off read-back (run handoff_1_3) fails one of the tile model's 894 port checks at SS,
  the hold of ``grad_valid``, by 0.8 ps over its 5 ps tolerance. The model is the layout tool's,
  and its timer times one cell of that check's shortest path, ``_1889_``
  (``AO221x1_ASAP7_75t_R``, falling ``B2`` to ``Y``), at 38.9 ps where OpenSTA gives 44.8 ps on
  the same layout and parasitics; the model is pessimistic by that difference (integration
  notes, section 2.2). Why the timers differ on that arc was not traced.
- The tile clock pins and earliest flops miss 12.5 ps at every corner (specification, section
  7.2). Two flows were tried for this target: the pin stage's sizing, and a balanced tree of the
  pins' own, which met the spread (8.3, 5.5 and 5.3 ps) but took the top's own cells to 27,147,
  over 26,910, and was not kept (``runs/tile_clock_tree_1_3.rst``, runs signoff_top_1_3b and
  checks_1_3b).
- The spare report's usage comes from guides written before the repairs on global routes, so
  it leaves out the nets of the repair cells; on the balanced tree's layouts they covered 94.8%
  of the top's nets and the report failed (``runs/tile_clock_tree_1_3.rst``).
- The release run is recorded below.

Release run
-----------

Release 1.3 is commit f57e1d3 (tag ``v1.3``), whose flows are those of commit e911293: commit
e0b7e18 changed the top's tree stage and commit 2621f85 returned it. A fresh clone of f57e1d3
beside the project's checkout, with an empty build folder, ran ``make signoff
SIGNOFF_ARGS=--release`` with the default of eight threads (run release_1_3). The target built
both levels to GDS, ran the sign-off command with the release bars on the tile and then on the
top, and ran the project's checks, the drop maps, the pictures, the cells by kind and the
hand-off views with their read-back. It took 54 minutes on 15 cores, a continuous-integration
run sharing them for its first ten.

Both levels gave SIGNOFF PASS with nothing open, and the record check found the figures within
2% of ``runs/signoff.csv``; each of its 32 figures equals the recorded one to the digits that
the file keeps. Every project check passed, the floorplan checks and ``make
spare-report`` among them. The hand-off read-back passed but for the tile model's hold check of
``grad_valid`` at SS, as in run handoff_1_3, so the target ended with exit status 2.

.. code-block:: text

   SIGNOFF PASS bpe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bpe_top: 31 passed; not applicable: frozen, antenna, faults
   PASS  record       18 of 18 items passed
   PASS clock_tree SS
   PASS flat_timing FF shift
   PASS spare_report bpe_top: 80 clusters in reach, mix and inputs complete
   FAIL handoff model: bpe_tile SS: 1 faults, such as grad_valid hold 51.0 ps through the model, 56.9 ps flat

Every final DEF, GDS and netlist of both levels, and the tile's LEF and timing views, came out
byte for byte as the same files built in the project's checkout from commit 2621f85, whose
figures equal those of the record runs of commit e911293 (26,467 own cells at the top, 1,819
hold buffers); ``signoff lock`` passes. The release run's TT figures, which the table above
leaves out, are setup +105.7 ps and hold +15.0 ps for the tile and setup +246.2 ps and hold
+17.1 ps (func) and +15.8 ps (shift) for the top.

