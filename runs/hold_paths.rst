.. ============================================================================
.. hold_paths.rst
.. Release 1.1's hold buffers at the top, sorted by cause
.. ============================================================================

Hold Paths of the Top, Release 1.1
==================================

Release 1.1 placed 6,869 hold buffers at the top, which has 5,597 flops, and 4,969 of them
stand on links shorter than 50 um. This record sorts the paths that the hold repairs
buffered, before any change to the flow. Run hold_sort_1_1 repeated the top's tree, routing
and final stages of commit 86cf5bb, which adds only the reports, on release 1.1's scan
stitch. Its cells, slacks and DEF equal release 1.1's.

Endpoints before each repair
----------------------------

The reports ``6_cts.hold_kinds.txt`` and ``7_global_route.hold_kinds.txt`` list every
endpoint under the flow's hold margin (10 ps at both stages) at FF, just before the repair.
The table counts them by kind, for the functional and the shift mode.

==============================  =========  =========  ==========  ==========
Kind                            Tree,      Tree,      Global      Global
                                func       shift      route,      route,
                                                      func        shift
==============================  =========  =========  ==========  ==========
scan shift                             36         36           9           7
FIFO and pipeline registers           675        852         278          56
memory pins                           109        109           0           0
register port                          40          0           6           0
links with the blocks                   31         31          28          28
other                                   0         37           0         111
total                                 891      1,065         321         202
==============================  =========  =========  ==========  ==========

Of the FIFO and pipeline registers at the tree, 673 (func) and 791 (shift) are the input
slice's two entries, whose data inputs come straight from the ``s_axis`` ports. The memory
pins are the weight memories' write data from the input slice. The tiles' links are the
result collector's registers behind ``res_data``. The others in shift mode are the
``m_axis`` outputs and the resets, which the tester drives and samples on ``scan_clk``.

Buffers by kind
---------------

``8_final.hold_buffers.txt`` follows each of release 1.1's hold buffers to the pin that it
serves. The table gives the count of each kind.

==============================  =======  ==========================================
Kind                            Buffers  Where
==============================  =======  ==========================================
FIFO and pipeline registers       4,575  4,102 on the input slice's data inputs
other                             1,285  630 on output ports, 306 on the output
                                         FIFO's and register file's logic
links with the blocks                414  408 on the result collector
memory pins                         371  the weight memories' write data
scan shift                          208  129 in the input slice
register port                        16
total                             6,869
==============================  =======  ==========================================

Each of the input slice's 971 buffered data inputs carries its own chain, mostly of four or
five cells (``HB1xp67`` at 3,724 of the 5,993 delay cells at the top).

Causes
------

**Input ports.** The ``s_axis`` inputs have a minimum delay of 0 against the mean clock
arrival at the registers, which the constraints take from one reference register. The worst
path at the tree:

.. code-block:: text

   Startpoint: s_axis_tdata[463] (input port clocked by clk)
   Endpoint: u_stream_slice/g_entry[0].stored[463]$_DFF_P_
     15.1  143.3 ^ clkbuf_leaf_2__06218_/Y (BUFx12f_ASAP7_75t_L)        (launch side)
     14.7  234.4 ^ clkbuf_leaf_2_u_memories__0708_/Y (BUFx6f_ASAP7_75t_L)
      0.3  234.6 ^ u_memories/g_saved[4].operand[19]$_DFF_P_/CLK
      0.0  234.6 v input external delay
      0.7  237.4 v u_stream_slice/g_entry[0].stored[463]$_DFF_P_/D
     ...  277.9 ^ u_stream_slice/g_entry[0].stored[463]$_DFF_P_/CLK      (capture side)
      8.0  285.9   clock uncertainty
      0.0  285.9   clock reconvergence pessimism
      7.2  293.1   library hold time
    -55.7   slack (VIOLATED)

The reference register and the slice's register part 143 ps after the clock's source, and a
port's path earns no common-path credit, so the 5% derates act on both whole clock paths:
about 12 ps early and 13 ps late. By sign-off's port check, the slice's registers also sit
15 ps after the mean at FF, behind their entry's clock gate. With 8 ps of uncertainty, up to
7 ps of library hold, 10 ps of margin and under 3 ps of port wire, the worst register needed
66 ps of delay and the median one 33 ps. Both entries of the slice take each port bit, and
the repair padded each of the 971 registers separately, never the port's net ahead of the
fanout.

**The repair's own padding.** On global routes the repair found 321 and 202 endpoints under
10 ps, yet inserted 4,067 buffers, and the hold WNS went from -0.1 ps to +10.3 ps:

.. code-block:: text

   [INFO RSZ-0046] Found 481 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.098 |  -0.251 | u_stream_slice/...
       final |     701 |    4067 |            0 |    +0.3% |  10.252 |   0.000 | u_register_port/...

By default the repair also pads endpoints that already meet the margin, to keep slack in
hand. A probe on a global-route database of the same flow with a 5 ps margin took the
slice's data inputs from a median hold slack of 14.4 ps to 53.6 ps with 3,229 cells; with
the padding of met endpoints turned off, 286 cells brought every endpoint to +6 ps.

**Setup repair before routing.** On global routes the setup repair had one endpoint at
-27 ps, but it sized all cells together (``Resized 6598 instances: 4461 up``). The faster
short paths cost 931 hold buffers inside the same repair (253, 74 and 604).

**Memories.** The fakeram models ask 50 ps of hold at every pin. The slice's registers feed
the weight memories' write data over a few microns, and the clock paths part at the root
(6 ps of credit): 109 pins, 371 buffers.

**Tiles.** The result collector's registers lie 269 ps down the tree at FF while the tile's
``res_data`` launches from a pin at 151 ps plus the tile's own tree. The paths part at
``clkbuf_3_1_0`` (14 ps of credit) and need 2 to 10 ps more: 31 endpoints, 414 buffers.

**Scan.** Scan shift counts 36 endpoints at the tree, 21 of them within the input slice
where the chain crosses between the two entries' gated branches. Restitching the chains
would save at most the 208 scan buffers, so it was left out.

What was not read
-----------------

The repair's choice of cells for each endpoint, and the hold slack that the tree's repair
kept in hand, were read only from the counts and the final chains. The tile's paths were
not sorted, since the tile does not change.
