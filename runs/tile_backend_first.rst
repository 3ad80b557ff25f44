.. ============================================================================
.. tile_backend_first.rst
.. First scan stitching, clock tree, routing and finish of the tile
.. ============================================================================

Tile back end
=============

The placed tile was taken through scan stitching, clock tree and repair at SS and FF, global
and detailed routing, fill and GDS, and its LEF and Liberty views were written at SS, TT and
FF (``flow/scan_stitch.tcl``, ``flow/cts.tcl``, ``flow/route.tcl``, ``flow/finish.tcl``,
``flow/views.tcl``). Every stage ran on 6 threads; the whole back end took about a minute
and a half. Sign-off was run on the results with ``--only timing,layout,decks``.

The placed tile's clock pin
---------------------------

The first detailed route ended with two markers that no round removed:

.. code-block:: text

   violation type: Rect Only    srcs: net:clk  bbox = (0.0000, 64.6320) - (0.0480, 64.7040) on Layer M4
   violation type: Width Table  srcs: net:clk  bbox = (-0.0240, 64.5960) - (0.0240, 64.7880) on Layer M4

The floorplan draws the clock pin 0.048 um wide and 0.192 um tall, centred on the west edge.
On M4, a horizontal layer, 0.192 um is the wire's width, which the width table
(0.024, 0.120, 0.216, ...) does not allow; half the pin lies outside the die, and its centre
(64.692 um) falls between two M4 tracks. The routing stage stops on these markers, and the
final checks were seen to fail on the same pin (``drt::check_drc`` on a routed copy with the
pin put back). ``make tile-final`` on the placed tile stops there. The runs below were made on
a copy of the placed tile in which the pin is one track wide (0.084 x 0.024 um) on the M4
track at 64.668 um, inside the die. The floorplan script needs the same change; until then
the tile does not route clean.

Input ports
-----------

A first sign-off of timing failed one item:

.. code-block:: text

   fail port_buffers: 5 ports meet logic with no buffer or pad between:
        grad_valid, opnd_valid, res_ready, rst_n, wt_valid

The stitching stage now puts a buffer beside each input pin, other than the clock, whose net
reaches a gate (six ports; registers may still take a port directly). The second sign-off
still named three of them: repairs in later stages had taken the buffers out again. With
the setting that keeps port buffers (``keep_input_buffers`` in the tool layer), stored in the
database at stitching, they stay.

Clock tree
----------

The tree builder's own choice of cells gave 224 to 250 ps of insertion at SS. The top's tree
reaches the far tiles' clock pins about 400 ps after the block's clock pin, so the tile's
share decides whether the specification's 600 ps hold. LVT buffers (BUFx6f to BUFx24) gave
169 to 193 ps with less skew; RVT buffers of the same sizes gave 211 to 238 ps.

.. list-table:: Tile clock tree at SS, by the tree builder's estimate
   :header-rows: 1

   * - Cells
     - Insertion (ps)
     - Skew (ps)
     - Slew at registers (ps)
   * - builder's choice
     - 224 - 250
     - 26
     - 59
   * - BUFx12f to BUFx24, RVT
     - 211 - 238
     - 27
     - 59
   * - BUFx6f to BUFx24, LVT
     - 169 - 193
     - 24
     - 54

Sign-off measured a mean arrival of 214 ps at SS with the RVT tree and 162 ps with the LVT
tree, and 22 to 24 ps of skew with either.

Hold
----

After the tree, 657 ends missed hold by up to 57 ps at SS, nearly all of them scan inputs,
where one flop's output runs straight into the next flop's scan input across two leaves of
the tree. Buffers took 1,064 cells after the tree and 632 more on global routes. Two changes
cut the hold cells to 717 in all: delay cells (HB1xp67 to HB4xp67) serve hold repair alone,
and after the tree the flops of each chain that share a leaf follow each other (1,585 scan
inputs relinked), so that a scan input mostly comes from a flop on its own leaf.

Results
-------

.. list-table:: Tile back end, LVT clock tree, scan order by leaf, delay cells for hold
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
     - 3
     - +0.018
     - -0.007
     -
     -
     - 33,896
     - 4,640
   * - clock tree, repair
     - 32
     - +0.013
     - +0.026
     - +0.095
     - +0.010
     - 34,594
     - 4,740
   * - route
     - 36
     - +0.033
     - +0.033
     - +0.109
     - +0.007
     - 34,925
     - 4,776
   * - finish
     - 10
     - +0.033
     - +0.033
     - +0.109
     - +0.007
     - 34,925
     - 4,776

Both modes are timed at both corners from the clock tree on; the shift mode met setup by
1.80 ns and hold by 0.007 ns. Global routing left no overflow (20 gcell edges used up to 21
tracks of the capacity held in reserve, and all had free tracks); detailed routing ended with
no marker, and the final checks found no routing violation, antenna or wiring fault. The GDS
holds the kit's cells as instances and every via. The tree's estimate was 169 to 195 ps of
insertion and 26 ps of skew at SS.

Sign-off of this layout (``--only timing,layout,decks``) passed placement, grid, routing,
drc, lvs, power (8.26 mW), ir (0.275% on VDD, limit 0.4%), electrical, clocks, slack,
constrained and exceptions: setup +0.035 ns at SS and hold +0.010 ns at FF in both modes,
a mean clock arrival of 162 ps at SS, 22 ps of skew, 11 ps of port skew (limit 59) and 36 ps
of clock slew at TT (limit 60). It failed sdc alone, whose items name ports that no
``[[timing.port]]`` of the tile's configuration covers (input_ns, output_ns, driver and
load_ff, in both modes). The ECO stage, run on this layout with sign-off's SPEF files, read
the same slacks (+0.025 ns setup at SS, +0.009 ns hold at FF), found nothing to mend but
padding under its 5 ps hold margin, and routed clean; given files of an earlier layout, it
stopped (``SS.spef names 774 nets that the final layout lacks``).

Open
----

- The worst drops, 1.92 mV (0.275%) on VDD and 1.84 mV on VSS, lie at leaf buffers of the tree
  in the middle of the tile. With the grid fed at the tile's edges alone, clock cells in the
  middle of the tile see more than 0.2% of the tile's own drop; in the block the M7 straps feed
  the tile's grid from above, which this run does not show.
- The floorplan's clock pin (above) stops the tile's own flow at routing.
