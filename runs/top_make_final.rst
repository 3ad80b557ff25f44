.. ============================================================================
.. top_make_final.rst
.. The top from the committed scripts to GDS, with the grid at the memories
.. ============================================================================

Top to GDS by make
==================

``make top-final`` took the top from synthesis to its final GDS with the routed tile's
views (``build/bpe_tile/final/``), which every stage of the top now reads from the
floorplan on. The trial had needed a copy of the placed top read again by hand. Every stage
ran on 8 threads, and the back end after placement took about four minutes.

Clock pin
---------

The core clock pin stood in the group of west ports at y = 648.1 um, 106 um north of
mid-height, so the tree reached the southern tiles over a longer trunk. It is now fixed on
the M6 track just above the input stream's group, at y = 549.8 um, 7.9 um above mid-height.
The first try put it exactly at mid-height and the pin placer stopped:

.. code-block:: text

   [ERROR PPL-0093] Pin group of size 517 does not fit in the constrained region 416.89-666.89
   at LEFT edge on a single metal layer. First pin of the group is s_axis_tdata[0].

A clock in the middle of the 250 um span leaves 125 um on either side, and the stream's 517
pins need 132 um at every fourth track. The stream now fills the south part of the span and
the other west ports the north part, with the clock between them. The tiles' clock pins see
the clock within 26 ps of each other on extracted wires.

Power grid
----------

The trial's sign-off failed ir at the memory column:

.. code-block:: text

   fail drop/VDD: 1.5866 % (at most 1.4), 11.1 mV at u_memories/g_weight[1].u_sram/g_wide.u_macro (13.76, 586.56)
   fail drop/VSS: 1.6306 % (at most 1.4), 11.4 mV at u_memories/g_saved[3].u_sram/g_wide.u_macro (13.76, 632.352)

Each memory takes 3 mW in 702 um2, and the memory column stands 13 to 30 um west of the
first bump column's M9 straps, so its current crosses on M8 (pairs every 10 um) after
entering the grid at one M9 strap 1.6 um wide. M8 and M9 carry no signals, so both were
strengthened there and M2 to M7 kept every track. Each change was judged with OpenROAD's
drop analysis on the placed top, with the grid drawn again, M8 and M9 given the extraction
rules' resistance, the memories at 3 mW, the tiles at 8.3 mW and the top's cells at an input
activity of 0.2:

.. list-table:: Top drop on the placed design at SS (0.63 V), estimates
   :header-rows: 1

   * - Grid
     - Worst VDD (mV)
     - Worst VSS (mV)
   * - M8 every 10 um, M9 1.6 um (committed)
     - 10.7
     - 13.2
   * - M8 every 5.4 um
     - 9.2
     - 10.8
   * - M9 7 um
     - 8.6
     - 10.6
   * - M8 every 5.4 um, M9 7 um (taken)
     - 7.8
     - 9.0
   * - M8 2.0 um every 6 um, M9 7 um
     - 7.6
     - 8.7

The wider M8 gained 3% more and needs two cuts in every via from below, so it was not
taken. With the grid taken, the worst memory pin dropped 5.0 mV (VDD) and 5.5 mV (VSS) in
this estimate; the worst cells are now the clock multiplexers beside the west edge and the
output stage's clock gate beside the east edge, the points farthest from both bump columns.
The placement stage now writes this estimate for both levels
(``reports/4_place.ir_VDD.csv`` and ``_VSS.csv``); in the final flow run it read 8.4 mV on
VDD and 9.3 mV on VSS. Scaled by the trial's ratio of sign-off to this estimate, the top
should read about 1.15% on VDD and 1.1% on VSS against its 1.4%. The bump feed points move
with the wider straps: the VDD strap of the first column is now centred at x = 31.129 um.

Results
-------

.. list-table:: Top stages from make, flow's own timing; area counts the tiles and memories
   :header-rows: 1

   * - Stage
     - WNS SS (ns)
     - Hold SS (ns)
     - WNS FF (ns)
     - Hold FF (ns)
     - Cells
     - Area (um2)
   * - place
     - +0.114
     - -0.006
     -
     -
     - 33,815
     - 79,753
   * - stitch
     - +0.013
     - -0.006
     -
     -
     - 33,898
     - 79,761
   * - clock tree, repair
     - +0.015
     - +0.037
     - +0.321
     - +0.010
     - 28,796
     - 78,982
   * - route, finish
     - +0.077
     - +0.038
     - +0.333
     - +0.013
     - 31,033
     - 79,182

Global routing used the reserve on 3 gcell edges, all with free tracks, detailed routing
ended with no marker, and the final checks found no routing violation, antenna or wiring
fault. The shift mode met setup by 1.52 ns and hold by 0.013 ns.

Sign-off (``--only slack,electrical``) passed both groups: setup +0.072 ns at SS
(``m_axis_tready`` to ``u_output_fifo/count[1]``), hold +0.011 ns at FF (``reg_addr[0]`` to
``u_register_port/access_address[0]``), and in the shift mode setup +1.60 ns and hold
+0.013 ns. Paths that touch the memories rest on their typical views, and the tiles are
timed by their Liberty views, so these figures are estimates there.

Open
----

- Sign-off's ir, drc and lvs were not run on this layout; the drop figures above are
  estimates.
- The committed bump feed points are those of the 1.6 um straps; the ones that
  ``make top-bumps`` writes now differ from them.
