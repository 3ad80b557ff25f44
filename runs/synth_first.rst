.. ============================================================================
.. synth_first.rst
.. First synthesis of the tile and the top
.. ============================================================================

First synthesis
===============

Both levels were synthesized at the SS corner (0.63 V, 100 C) with the LVT and RVT libraries,
SLVT barred, at the 1.176 ns clock with the constraints of the func mode (``make synth-tile``,
``make synth-top``). Registers keep their RTL names and polarity, the instantiated clock gates
stay (74 ICGx2 in the tile), and every module stays a module of the netlist so that cells count
by unit. The top has the tile as a black box. Before the tile existed, one lane and the
elementwise unit were synthesized alone to see whether the 8x8 products and the FP32
additions close at SS.

Results
-------

Synthesis reports the slack by its estimate of the layout (wires, clock tree, port buffers).

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Area (um2)
     - Estimated slack (ps)
   * - bpe_tile
     - 33,227
     - 3,965
     - 4,276.3
     - +13
   * - bpe_top (tile a black box)
     - 11,876
     - 5,597
     - 10,112.9 (2,201 without the 12 macros)
     - +2

The table gives the cells of each unit, with everything below it.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Level
     - Unit
     - Instances
     - Cells
     - Flops
     - Area (um2)
   * - bpe_tile
     - bpe_lane (bpe_product_sum, two bpe_fp32_add)
     - 3
     - 15,331
     - 1,618
     - 1,934.0
   * - bpe_tile
     - bpe_elementwise (eight bpe_fused_sum)
     - 1
     - 15,640
     - 1,665
     - 1,994.1
   * - bpe_tile
     - bpe_constant_unit (bpe_fp32_mul)
     - 1
     - 1,259
     - 252
     - 186.3
   * - bpe_tile
     - port registers and control
     - 1
     - 900
     - 430
     - 161.9
   * - bpe_top
     - bpe_output_fifo
     - 1
     - 2,754
     - 2,187
     - 664.8
   * - bpe_top
     - bpe_output_stage
     - 1
     - 2,223
     - 546
     - 347.2
   * - bpe_top
     - bpe_memories (without the macros)
     - 1
     - 1,193
     - 960
     - 312.1
   * - bpe_top
     - bpe_stream_slice
     - 1
     - 1,050
     - 1,035
     - 303.7
   * - bpe_top
     - bpe_sequencer
     - 1
     - 634
     - 97
     - 104.3
   * - bpe_top
     - bpe_result_collect
     - 1
     - 548
     - 546
     - 159.7
   * - bpe_top
     - bpe_register_file, bpe_register_port
     - 1
     - 628
     - 220
     - 110.5
   * - bpe_top
     - clock muxes, synchronizers, flow control, glue
     - 1
     - 2,770
     - 10
     - 199.0

Findings
--------

The elementwise unit is as large as the three lanes together: its eight two-term fused sums
take 1,800 cells each. The tile comes to 33,000 cells and 4,280 um2 against the plan's estimate
of 24,000 cells and 3,400 um2, and stays under the ceiling of 48,000. At 58% the tile is
64.7 x 129.4 um instead of about 55 x 110 um, and the block 120 x 1,084 um instead of about
110 x 950 um.

The lane alone came to 5,113 cells (635.5 um2, 560 flops) and met the clock with 5 ps to spare
by the estimate; its latest paths are the FP32 row sum and accumulator additions and the
8x8 product with its exponent sum, each about 1,100 ps of logic in LVT and RVT. SLVT therefore
stays barred until a placed path needs it; none did at the first placement.

Not checked here: hold (synthesis does not time it) and the shift mode.
