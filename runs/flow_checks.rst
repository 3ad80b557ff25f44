.. ============================================================================
.. flow_checks.rst
.. Flow checks on planted faults, and early sign-off
.. ============================================================================

Flow checks
===========

The layout stages stop on a constraint that matches nothing, an unconstrained endpoint, an
illegal macro and a supply pin off the grid, and the floorplan script stops on any miss of the
floorplan and scan rules. Each was seen to fail once on a planted fault
(``make check-flow-faults``), which CI repeats:

.. code-block:: text

   caught unmatched_constraint: tests/cases/bpe_tile_unmatched.sdc: 2 faults:
       [WARNING STA-0366] port 'res_ack' not found. Near it: res_last res_ready res_valid.
   caught unconstrained_endpoint: timing checks failed: There is 1 unconstrained endpoint.
   caught unconnected_supply: 1 supply pins are not on a supply net of their kind, such as hold1313/VDD
   caught illegal_macro: 1 macro faults: g_tile\[1\].u_tile overlaps g_tile\[0\].u_tile
   caught pin_moved: MISS  77 pins of east_middle on the east edge, not res_valid

The first two read the placed tile with a constraints file from ``tests/cases``; the supply
fault cuts one cell's VDD pin in the placed tile; the macro fault moves a tile onto its
neighbour in the top's floorplan; the last moves ``res_valid`` to the west edge in a copy of
the placed tile's DEF. Before the tile existed, the top's flow on a tile of ports alone also
stopped on the 545 collection registers that such a tile left unconstrained.

On the real designs both levels pass their floorplan rules (``make check-floorplan-bpe_tile``,
``make check-floorplan-bpe_top``): outline 2:1 and 57.9% utilization of the tile's scan
netlist, pins on their edges and layers, weight pins in their lanes' bands, memories in MY and
tiles in R0, no cell within 2.16 um of a memory, channels of 5.98 to 6.02 um, routing and grid
layers within the limits, no plain flop outside the synchronizers, and 6 and 8 chains.

Equivalence
-----------

The equivalence checker proved the placed tile's netlist (scan flops, setup repair, buffers) equal to its RTL
with ``scan_en`` held at 0, in 20 s (``make equivalence-tile``, exit 0, EQUIVALENT in mode
replace). The top was not checked.

Early sign-off
--------------

``signoff run --early`` on the placed tile's DEF passed lock, placement (taps), constrained and
exceptions, and failed sdc: the tile's sign-off configuration gives no budget, driver or load
for its ports, so every port delay the constraints set has no entry to be held to. With these
entries added (in a trial copy of the configuration) every early check passed:

.. code-block:: toml

   [[timing.port]]
   name = ["grad_ready", "opnd_ready", "wt_ready"]
   modes = ["func"]
   output_ns = [0.0, 0.235]
   [[timing.port]]
   name = ["grad_ready", "opnd_ready", "wt_ready"]
   modes = ["shift"]
   output_ns = [0.0, 2.0]
   [[timing.port]]
   name = ["*"]
   modes = ["func"]
   input_ns = [0.0, 0.706]
   output_ns = [0.0, 0.706]
   driver = "BUFx4_ASAP7_75t_L"
   load_ff = 10.0
   [[timing.port]]
   name = ["*"]
   modes = ["shift"]
   input_ns = [0.0, 6.0]
   output_ns = [0.0, 6.0]
   driver = "BUFx4_ASAP7_75t_L"
   load_ff = 10.0

The top's synthesized netlist passed sdc, constrained and exceptions in a trial configuration
with its macros, the scan ports as inserted, and two port entries beyond the locked ones: the
scan ports in func at [0, 0.47] ns each way, and every port in shift at [0, 4.0] ns. A zero
budget on the scan ports in func failed sdc (``max above 0``), so they take 40% of the period
as in shift. The tile had no timing model there, so paths into the tiles were not judged.

Time
----

From an empty build folder, the CI part of the flow (``make -k ci``: the tile through
placement, its floorplan rules, its equivalence, the planted faults with the top's floorplan
they need, and both early runs) took 2 min 33 s on 6 threads, of which the two early runs took
about 1 min 45 s. ``make`` rebuilds both levels through placement, the tile's views and the
pictures in about 1 min.
