.. ============================================================================
.. signoff_final.rst
.. Whole sign-off of both levels from a clean build
.. ============================================================================

Whole Sign-off from a Clean Build
=================================

Both levels were rebuilt from an empty build folder with ``make tile-final tile-views top-final
top-bumps`` at 8 threads, and the whole sign-off command was run on the tile and then on the top,
each with ``-j 8 --record``. The project's checks then ran on the routed layouts.

Tile
----

The tile gave SIGNOFF PASS (run signoff_tile_final).

.. code-block:: text

   PASS  slack        30 of 30 items passed
         setup/func/SS  0.033874 ns, g_lane[0].u_lane/previous_first_q -> u_accumulate/total_q[14]
         hold/func/FF   0.004141 ns, grad_data[34] to gradient_q[34]
   PASS  ir           2 of 2 items passed
         drop/VDD  0.16114 % (at most 0.4), 1.13 mV at clkbuf_leaf_19_clk (33.48, 26.73)
         drop/VSS  0.15871 % (at most 0.4), 1.11 mV at clkbuf_0_clk (33.372, 64.26)
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS bpe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Two notes of the run stand as limits of what was judged. The equivalence of the tile's netlist
with its RTL is not a full proof: 476 of 11,968 compare points (magnitude registers of the
lanes' product sums) rest on 20,000 random cycles. The DRC deck ran on 36 of the die's 91
windows, which sign-off draws.

Top, first run
--------------

The first whole run of the top (run signoff_top_m9_wide) passed every check but DRC:

.. code-block:: text

   FAIL  drc  fail rule/M9.W.5: 4 of 'Max. width of M9 : 2000nm' at (31.13, 542.98) in bpe_top,
              (39.13, 540.38) in bpe_top, (89.13, 540.38) in bpe_top and 1 more; stock blocks have none
   PASS  ir   drop/VDD 1.0894 % (at most 1.4), 7.63 mV at rebuffer13646 (24.543, 495.99)
              drop/VSS 1.1481 % (at most 1.4), 8.04 mV at u_memories/u_statistics_sram/g_narrow.u_macro

The markers lie on the 7 um M9 straps under the bump columns, which had been widened from 1.6 um
to bring the memory column's drop under the top's 1.4%. The deck's limit for M9 is 2 um, and
its spacing rule for long M9 edges is 1 um.

Top, split straps
-----------------

Each net's strap became three straps of 2 um with 1.2 um gaps, which fill about the same 8 um,
and each bump got a pin and five feed points on each of its three straps (run top_m9_split).
The grid generator dropped every other strap when the six straps were added one at a time,
1.0 or 1.2 um apart, so the six straps of a column are drawn as one pattern of nets. The next
whole run (signoff_top_m9_split) passed the drop with no margin and was stopped in DRC:

.. code-block:: text

   ir_map bpe_top VDD  worst drop   8.454 mV   1.208% of 0.7 V  in the 2 um bin at (25.0, 497.0) um
   ir_map bpe_top VSS  worst drop   9.799 mV   1.400% of 0.7 V  in the 2 um bin at (25.0, 463.0) um

The nearest strap of each net was now 2 um wide instead of 7, so the memory column's current
ran along a narrower M9 path to the bumps, 100 um apart on each strap. The worst cells stood at
the west edge and at the memory column, 25 to 35 um from the nearest bump column.

Top, three bump columns
-----------------------

The array had two columns because it took as many as the die's width divided by the pitch. It
now takes as many columns and rows as fit a whole 16 um pad inside the die: three columns of 22
bumps at x = 10.129, 60.129 and 110.129 um, the first over the memories. Under each column the
six straps alternate VDD and VSS, so each net has a strap near either side (run
top_bumps_three). The placement stage's drop estimate judged both changes before routing:

.. list-table:: Top drop, placement estimate and sign-off
   :header-rows: 1

   * - Run
     - Bumps
     - M9 under a column
     - Estimate VDD / VSS (mV)
     - Sign-off VDD / VSS
   * - signoff_top_m9_wide
     - 42
     - one 7 um strap a net
     - 8.4 / 9.3
     - 1.089% / 1.148%, DRC fails
   * - signoff_top_m9_split
     - 42
     - three 2 um straps a net, grouped
     - 8.48 / 9.71
     - 1.208% / 1.400%
   * - (estimate only)
     - 42
     - six 2 um straps in turn
     - 8.11 / 9.11
     -
   * - signoff_top_final
     - 66
     - six 2 um straps in turn
     - 5.89 / 7.17
     - 1.008% / 0.890%

The whole run of the top on this layout gave SIGNOFF PASS (run signoff_top_final). Rebuilt from
the committed scripts afterwards, the final DEF and GDS of both levels came out byte for byte
the same as the ones that were signed off.

.. code-block:: text

   PASS  slack        45 of 45 items passed
         setup/func/SS  0.11235 ns, m_axis_tready to u_output_stage/u_clock_gate/u_cell/ENA
         hold/func/FF   0.010275 ns, u_stream_slice/g_entry[0].stored[2] to g_entry[1].stored[2]/SI
   PASS  ir           2 of 2 items passed
         drop/VDD  1.0081 % (at most 1.4), 7.06 mV at rebuffer15570 (24.651, 477.09)
         drop/VSS  0.89014 % (at most 1.4), 6.23 mV at u_memories/u_statistics_sram/g_narrow.u_macro
   PASS  power        total 153.5 mW on the run test=workload, mode func, corner TT
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS bpe_top: 30 passed; not applicable: frozen, antenna, faults, record

The DRC deck ran on 284 of the die's 1,417 windows, and the memories are black boxes taken as
their LEF pins. Setup at SS improved from +0.107 to +0.112 ns and hold at FF from +0.008 to
+0.010 ns against the first run, and the top's cell area grew from 4,039 to 4,384 um2 with the
repair buffers of the new placement.

Project checks
--------------

``make checks`` and both floorplan checks ran on the routed layouts of the runs signoff_tile_final
and signoff_top_final (run checks_final). Every check passed, and the results stand in the
specification, section 12.3. The shift check first failed chain 7 of the top: timing repair had
put a clock inverter (CKINVDCx16) on the chain, and the trace knew only INV, BUF and HB cells.
It now counts CKINV cells as inverters, and the chain shifts 4,728 bits without loss.

.. code-block:: text

   PASS x_after_reset
   PASS scan_shift: 6 chains of 660 to 661 flops shift without loss
   PASS scan_shift: 8 chains of 4663 to 4664 flops shift without loss
   PASS slvt_share: at most 32% at each of 2 levels
   clock_tree SS insertion 457.7 ps at g_tile[7].u_tile/g_lane[1].u_lane/u_product_sum/aligned_2_q[1][20]
   clock_tree SS block skew 66.5 ps
   flat_timing SS func setup WNS     25.6 ps  TNS        0.0 ps
   flat_timing FF func hold  WNS     10.2 ps  TNS        0.0 ps
   flat_timing FF shift hold  WNS      7.3 ps  TNS        0.0 ps
   PASS tile_latency: 12 cycles in every mode of 7 runs
   clock_cell_drop VDD flat in a tile   0.421% at g_tile[4].u_tile/clkbuf_leaf_19_clk
   clock_cell_drop VDD top clock cell   0.945% at clkbuf_0_u_memories_g_weight_2__u_sram__001_
   PASS clock_cell_drop: within 1.6% flat and 0.2% in the tile on both rails

Each check's ``-rejects`` target planted its fault and saw the check fail. The clock-tree
check's fault, a leaf clock buffer of the tile made a delay cell, was not rejected at first:
on the layouts of the first runs it gave 64.4 ps of skew in the tile at FF, under the 80 ps
limit. Run at SS,
the same fault gives 120.2 ps in every tile and 162.0 ps across the final block, and the check fails
as it must.

.. code-block:: text

   FAIL x_after_reset: 9 control outputs unknown after reset
   FAIL scan_shift: 2 faults in 6 chains                       (a scan input tied low)
   FAIL scan_shift: 1 fault in 6 chains                        (a scan enable tied low)
   FAIL slvt_share: over 32% or unreadable
   FAIL clock_tree: SS: skew in g_tile[0].u_tile 120.2 ps over 80, ... block skew 162.0 ps over 100
   FAIL flat_timing: FF func: hold WNS -91.7 ps
   FAIL tile_latency: latencies [12, 13], not the specification's fixed 12
   FAIL ir_map: ... gives 0.75 V, outside 0 to 0.7 V on VDD
   FAIL clock_cell_drop: VDD 3.117% at g_tile[4].u_tile/clkbuf_leaf_0__0708_, over 1.6%

Mutants
-------

The top's benches left four mutants alive in the first run. Two were control mutants that load a
register while the tiles are held: the lane's one-beat flag and a tile's result keep. The
backpressure run now writes ``MODE`` or ``ROW_LEN`` while the output holds the tiles and holds
them again a few enabled cycles after the next group has joined, and both are caught (20 of 20
control mutants). The two left at the top, and the two at the tile, are equivalent at their
level. The reasons stand in the specification, section 12.2.
