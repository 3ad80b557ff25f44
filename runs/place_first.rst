.. ============================================================================
.. place_first.rst
.. First placement of the tile and the top
.. ============================================================================

First placement
===============

The tile and the top were taken through floorplan, power grid, scan flop swap and
timing-driven global placement with electrical repair and legalization (``make tile-place``,
``make top-place``). Timing is read at SS on placement-estimated wires with ideal clocks, scan
flops, clock gates, 5% derate and 35 ps of setup uncertainty. The target at this stage is a
worst slack no lower than -0.059 ns at both levels.

Floorplans
----------

The tile is 64.692 x 129.384 um, exactly twice as tall as wide. The scan netlist (every flop
counted as its scan twin) and the taps fill 57.9% of the core; the placed design fills 58.8%.
Its grid has M1 and M2 rails, M5 and M6 straps every 5.4 um, and its supply pins on M6. All
3,965 flops became SDFH scan flops, and the tile has no synchronizer.

The block is 120.258 x 1,083.780 um: eight tiles in one column with 6 um channels, the twelve
memories in one column at the west with their pins facing east, 15 um of logic on either side
of the tiles, and the stream ports in the middle 250 um of the west and east edges. 5,589 flops
became scan flops; the 8 flops of the two synchronizers and two reset synchronizers stayed.
The block's 42 bumps at 50 um pitch stand in two columns of 21.

Tile: lane bands
----------------

Without guidance the placer put the lanes away from their weight pins (lanes 0 and 2 in the
north, lane 1 in the south), so each lane's weight register stage reached its
lane over up to 60 um. Each lane now has an inclusive region in the west half of its third of
the tile, from the south, and its 64 weight pins stand in the middle 60% of that band. The
elementwise and constant units fill the east half. The cost was 6 ps of worst slack.

.. list-table:: Tile placement
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Cells
   * - no bands
     - +0.015
     - 0.000
     - -0.007
     - 33,057
   * - lane bands
     - +0.009
     - 0.000
     - +0.005
     - 33,081
   * - lane bands and setup repair
     - +0.041
     - 0.000
     - +0.004
     - 33,891

Top: the paths into the far tiles
---------------------------------

The first placement of the top missed by 0.233 ns (TNS -10.2 ns, 94 ends), all on paths from
the middle of the west strip into the ports of the northmost and southmost tiles:

.. code-block:: text

   slack -232.8  u_register_file/mode[0] -> g_tile[7].u_tile/opnd_scale[1]   29 cells, 1328 ps
   slack -220.9  u_memories/weight_data[132] -> g_tile[0].u_tile/wt_data[132]
   slack -209.3  u_memories/weight_data[22] -> g_tile[7].u_tile/wt_data[22]
   slack -187.1  u_core_reset_sync/second_stage -> g_tile[7].u_tile/rst_n
   slack -169.6  u_stream_slice/read_pointer -> g_tile[7].u_tile/grad_valid

These nets run about 480 um to the far tiles, and global placement had buffered them with
chains of small buffers (BUFx2 driving 10 fF at 80 to 100 ps a stage). Setup repair on the
placed design (``repair_timing -setup``, with SLVT still barred) rebuilt these chains and met
every end, so it became part of the placement stage at both levels.

.. list-table:: Top placement
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Cells
   * - no setup repair
     - -0.233
     - -10.176
     - -0.006
     - 35,148
   * - setup repair
     - +0.121
     - 0.000
     - -0.006
     - 34,005

Worst paths now
---------------

.. code-block:: text

   bpe_tile
   +40.9  rst_n -> opnd_ready                         4 cells   the enable AND, budgets 706 + 235 ps
   +43.2  gradient_q[50] -> g_lane[0] product_1_q[3][15]   24 cells   8x8 product and exponent sum
   +45.1  g_lane[0] sign_2_q[2] -> magnitude_3_q[20]       24 cells   alignment of the four products
   +45.5  gradient_q[34] -> u_elementwise g_element[2] mantissa_0_q[31]   24 cells
   bpe_top
   +121.2 u_sequencer/gap_count[0] -> g_tile[0] port     19 cells
   +130.2 u_stream_slice/read_pointer -> g_saved[7] macro pin   22 cells

The top's slack rests on the tile's timing model from its placed layout with ideal clocks, so
it is an estimate. Hold was not repaired (it waits for the clock tree), and neither SLVT nor
the shift mode was needed or timed here. The top's placement area grew from 2,609 um2 of
scan netlist to about 4,740 um2, most of it repeaters on the column's long nets.
