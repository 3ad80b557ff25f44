.. ============================================================================
.. top_backend_first.rst
.. First scan stitching, clock tree, routing and finish of the top
.. ============================================================================

Top back end
============

The placed top was taken through the same stages as the tile, with the routed tile's views:
its LEF, its Liberty at SS and FF (which carry the tile's clock tree) and its GDS, which the
top's GDS merges. Sign-off was run with ``--only timing``. Each run below changed one thing.

The tile's obstruction
----------------------

The first detailed route of the top did not converge: 5,656 markers after the first round and
5,086 after four, when the router gave up. All of them lay within 1 um west of the
tiles' west edges, on M2 to M4:

.. code-block:: text

   Violations left: 2491 Short on M3, 2485 Short on M2, 454 Short on M4, 95 Cut Spacing on V6, ...
   2483 at x = 39 um on M2, 2487 on M3, 460 on M4        (the tiles' west edge is at 39.366 um)

The tile's abstract covers every layer up to M6 with one obstruction, and because the clock
pin of the placed tile reaches 0.024 um past its edge, the obstruction does too
(``RECT -0.024 0 64.692 129.384``). Every wire that runs along the tile's edge then touches
it. The top read again from its placed DEF with the LEF of a routed tile whose clock pin lies
inside the die routed clean in 43 s. The clock pin of the floorplan (see the tile's record)
is the cause at both levels.

Chain order and lockup latches
------------------------------

The top's flops lie mostly in the middle 220 um of the column, so the eighth of them on each
chain is near its tile only for the middle rows. The first stitching ran the eighth from west
to east and put the lockup latch beside the tile's scan input: the latch's input then crossed
the tiles' column (8 buffers, the latch borrowing to slack 0). Putting the latch beside the last
flop instead moved the long wire behind it, where half a period is left:

.. code-block:: text

   -238.5  scan_lockup_1 (fall) -> g_tile[0].u_tile/scan_in[0]   7 buffers, 1215.6 ps against 977.1

The chains now run out eastwards through half of the eighth and back westwards through the
other half, so that they start beside their input pin and end in the west strip, with the latch
beside the tile's pin. The register port's flops, which a core port can reach only within the
crossing's bound of one period (-79 ps with them first), come last, behind a latch of their
own. Chain 0 and 1 hold 17 and 57 of them.

Memories' clocks
----------------

With the memories' clock pins taken off their nets while the tree was built, as is usual for
memories on the clock net, they were clocked 70 to 110 ps after the registers, because their
clock gates stood up to 270 um away, by their enable logic, and drove the memory over an
unbuffered wire. Each gate now moves beside its memory before the tree, and the memories stay
on their gates' nets; the builder balances them with the registers:

.. list-table:: Late clock arrival at SS (ps), placement estimate
   :header-rows: 1

   * - Run
     - Registers
     - Memories
     - Tile pins
   * - memories off the tree
     - 626 - 655
     - 711 - 747
     - 413 - 425
   * - gates beside the memories
     - 604 - 638
     - 623 - 640
     - 375 - 398
   * - and LVT clock buffers
     - 535 - 579
     - 554 - 597
     - 320 - 356

Buffering over the tiles
------------------------

Repair on global routes inserted 14,982 buffers, of which it named 15,169 nets as reaching
into or passing over the tiles and needing sharper edges. That is a cure against crosstalk
that sign-off does not judge; the tool layer's ``keep_input_buffers`` now leaves it out, and
the top went from 49,175 to 39,390 cells with setup slack rising from +0.082 to +0.108 ns.

Shift mode
----------

Sign-off timed the functional mode clean but failed the shift mode:

.. code-block:: text

   fail hold/shift/SS: -0.21026 ns, u_register_port/request -> u_register_file/u_request_sync/first_stage/D; 110 of 14999 endpoints miss
   fail output_hold/shift/SS: -0.11496 ns, u_register_port/reg_rdata[3] -> reg_rdata[3]; 33 of 620 endpoints miss
   fail removal/shift/SS: -0.09165 ns, rst_n -> u_core_reset_sync/first_stage/RESETN
   fail slew/func/SS: 38 pins over; worst load_slew12998/A 0.5096 ns (at most 0.32)

In the shift mode both clock trees carry scan_clk, so paths between the register port and the
core, which are crossings in the functional mode, are timed with the skew between the trees;
the resets and the register port's outputs count against the scan clock too. The slew misses
were on the scan enable and test mode nets, which case analysis holds in the functional mode,
so repairs left them alone. The stages now time both modes at both corners (four scenes), and
every repair of the electrical limits takes the nets under case analysis too.

Hold cells
----------

After these changes the top held 10,410 hold cells, 2,620 of them ending at scan inputs.
Two changes cut that to 7,254:

- Delay cells (HB1xp67 to HB4xp67) serve hold repair; the layout's list of barred cells keeps
  them out of every other repair. At the tree's stage they took 3,705 cells where buffers
  took 6,339.
- After the tree, the flops of each run of a chain that share a leaf of the tree follow each
  other, so that a scan input comes from a flop on its own leaf. 3,164 scan inputs were
  relinked; the cells at scan inputs fell from 2,620 to 163. In the tile 1,585 were relinked
  and its hold cells fell from about 1,090 to 717.

Most of the rest (about 1,500 ends, four cells each) are the input ports' registers, whose
hold counts from the mean clock arrival with no credit for the shared tree, so the 5% derates
of a 420 ps tree alone take about 45 ps.

Results
-------

.. list-table:: Top back end, every change above
   :header-rows: 1

   * - Stage
     - Time (s)
     - WNS SS (ns)
     - Hold SS (ns)
     - WNS FF (ns)
     - Hold FF (ns)
     - Cells
     - Area (um2)
   * - stitch
     - 4
     - +0.008
     - -0.006
     -
     -
     - 34,089
     - 79,778
   * - clock tree, repair
     - 41
     - +0.045
     - +0.029
     - +0.263
     - +0.010
     - 29,969
     - 79,077
   * - route
     - 53
     - +0.039
     - +0.033
     - +0.305
     - +0.011
     - 33,643
     - 79,396
   * - finish
     - 16
     - +0.039
     - +0.033
     - +0.305
     - +0.011
     - 33,643
     - 79,396

The shift mode met setup by 1.49 ns and hold by 0.011 ns. Area counts the tiles and the
memories. Global routing left no overflow (14 gcell edges used up to 14 tracks of the
capacity held in reserve, all with free tracks), detailed routing ended with no marker, and
the final checks found no routing violation, antenna or wiring fault. At SS the tiles' clock
pins see the clock 242 to 284 ps after the block's pin (midway between early and late), the
tiles' own trees add 161 ps on average, and the top's registers see it at 394 to 435 ps: the
tiles' flops lie within about 456 ps of the pin, and all registers within about 64 ps of each
other.

Sign-off passed every timing check of this layout in both modes (``--only timing``: slack,
clocks, electrical, sdc, constrained, exceptions, corners, parasitics): setup +0.049 ns at SS
and hold +0.011 ns, 31,296 ends timed. A run before the delay cells and the scan order had
passed with setup +0.001 ns at SS (register file into the southmost tiles, which sign-off read
about 10 ps worse than the flow) and hold +0.004 ns at FF in the shift mode, port skew 25 ps
(limit 59) and clock slew 33 ps at TT; the last repair now keeps 25 ps of setup in hand.

Open
----

- These runs rest on a copy of the placed top read again with the routed tile's LEF; the top's
  own floorplan reads the placed abstract, whose obstruction stops routing until the tile's
  clock pin is fixed.
- Sign-off's layout group on this layout passed placement, grid, macros, routing and power
  (132.5 mW, each tile at its own run's 8.26 mW, each memory at 3 mW) and failed ir:

  .. code-block:: text

     fail drop/VDD: 1.5866 % (at most 1.4), 11.1 mV at u_memories/g_weight[1].u_sram/g_wide.u_macro (13.76, 586.56)
     fail drop/VSS: 1.6306 % (at most 1.4), 11.4 mV at u_memories/g_saved[3].u_sram/g_wide.u_macro (13.76, 632.352)

  The worst drop lies in the memory column, whose grid the back end does not change; the run
  fed the grid at its 21 M9 pin shapes of each net, without the bumps' feed points.
- drc and lvs of the top were not run.
- The memories' timing views are typical only, so paths that touch them are estimates.
