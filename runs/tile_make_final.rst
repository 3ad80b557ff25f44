.. ============================================================================
.. tile_make_final.rst
.. The tile from the committed scripts to GDS and views
.. ============================================================================

Tile to GDS by make
===================

``make tile-final tile-views`` took the tile from synthesis to its final GDS, netlist, SPEF,
SDC, LEF and its Liberty at SS, TT and FF, all under ``build/bpe_tile/final/``, with no copy
edited by hand. Every stage ran on 8 threads; the back end after placement took about four
minutes. Two changes made this possible, and a third followed from the tile's drop.

Clock pin
---------

The floorplan drew ``clk`` 0.048 x 0.192 um centred on x = 0, which is illegal on M4 (the
width table allows 0.024, 0.120, ...), half outside the die and between two M4 tracks. The
router stopped on it, and the placed abstract's obstruction reached 0.024 um past the
tile's west edge, where the top's router then failed along every tile. The pin now stands
at mid-height of the west edge on the nearest M4 track, one minimum-area shape long and as
wide as the layer's minimum, like every other pin:

.. code-block:: text

   before   LAYER M4 ( -24 -96 ) ( 24 96 )   FIXED ( 0 64692 )
   after    LAYER M4 ( -42 -12 ) ( 42 12 )   FIXED ( 42 64668 )
   LEF      PIN clk ... RECT 0 64.656 0.084 64.68 ;   OBS ... RECT 0 0 64.692 129.384 ;

The routed tile's LEF now has its obstruction exactly on the outline.

Tool layer
----------

The back-end scripts called commands that OpenROAD lacks. Each now stands behind a
procedure named for its step in the tool layer, which ``flow/common.tcl`` sources, and the
scene procedures that four stages each carried are in ``flow/common.tcl``. A check of every
command word in ``flow/`` against OpenROAD's own command list finds none missing now.

Power grid
----------

The trial's sign-off read 1.92 mV (0.27%) on VDD at leaf buffers of the tree standing
several abreast on one rail at x = 33 um, midway between two M5 straps 5.4 um apart. The
tile's clock cells may take 0.2% (1.4 mV). The M5 straps now stand every 2.7 um. OpenROAD's
drop analysis with the same activity everywhere (0.2 on the inputs) gave:

.. list-table:: Tile drop by OpenROAD's analysis at SS, uniform activity (estimates)
   :header-rows: 1

   * - Layout
     - Worst VDD (mV)
     - Worst VSS (mV)
     - Worst clock cell (mV)
   * - placed, M5 every 5.4 um
     - 11.4
     - 11.4
     - (no tree)
   * - placed, M5 every 2.7 um
     - 5.0
     - 5.3
     - (no tree)
   * - routed trial, M5 every 5.4 um
     - 6.6
     - 6.9
     - 6.1
   * - routed, M5 every 2.7 um
     - 3.2
     - 3.0
     - 2.1

Scaled to the trial's sign-off figure, the leaf buffers should now see about 0.7 mV
(0.1%). Sign-off's own ir check was not run on this layout. Global routing used the
reserve on 86 gcell edges by 89 tracks in all (20 in the trial), and every edge kept free
tracks; detailed routing ended with no marker.

Results
-------

.. list-table:: Tile stages from make, flow's own timing
   :header-rows: 1

   * - Stage
     - WNS SS (ns)
     - Hold SS (ns)
     - WNS FF (ns)
     - Hold FF (ns)
     - Cells
     - Area (um2)
   * - place
     - +0.073
     - +0.004
     -
     -
     - 34,047
     - 4,666
   * - stitch
     - +0.055
     - -0.007
     -
     -
     - 34,052
     - 4,666
   * - clock tree, repair
     - +0.041
     - +0.023
     - +0.111
     - +0.010
     - 34,649
     - 4,757
   * - route, finish
     - +0.026
     - +0.019
     - +0.117
     - +0.010
     - 34,713
     - 4,753

The tree's estimate at SS is 146 to 198 ps of insertion with 52 ps of skew. Sign-off
(``--only slack,electrical``) passed both groups: setup +0.034 ns at SS, hold +0.004 ns at
FF (``grad_data[34]`` to ``gradient_q[34]``, an input port against its zero minimum delay),
the same in the shift mode.

Open
----

- Sign-off's ir, clocks and layout groups, drc and lvs were not run on this layout.
- The worst hold, +0.004 ns at an input port, leaves less than the 4 to 6 ps that flat timing
  has read worse inside a block; register-to-register hold inside the tile has +0.010 ns.
