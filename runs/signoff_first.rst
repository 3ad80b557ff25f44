.. ============================================================================
.. signoff_first.rst
.. First whole sign-off of the tile and the top
.. ============================================================================

First whole sign-off
====================

The tile and the top were taken through ``make tile-final tile-views top-final`` from the
committed scripts, and the whole sign-off command was run on each level, the tile first.

Tile
----

The first whole run of ``bpe_tile`` passed every check but ``record``, which had no row in
``runs/signoff.csv`` yet. The run with ``--record`` then gave SIGNOFF PASS.

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS bpe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table:: Tile figures (run signoff_tile_record)
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS
     - +0.034 ns
   * - hold slack, FF
     - +0.004 ns
   * - power at the workload
     - 8.57 mW
   * - cell area
     - 4,752.7 um2 in a core of 7,952.2 um2
   * - synthesized cells
     - 33,227

The hold slack of 4 ps lies at an input port, ``grad_data[34]``. Flat timing reads hold inside
a block some picoseconds worse than the block alone, so the flat check decides it.

Top
---

The first whole run of ``bpe_top`` failed four checks on the logic and passed timing, IR drop,
grid, routing, power and gate simulation. It was stopped during DRC, since the fixes below
changed the netlist.

.. code-block:: text

   FAIL  structure  fail latch: 10 latches not listed under [[allow]] what = "latch": scan_lockup_0, ...
   FAIL  equiv      fail macros: 8 of 3820 macro inputs differ from the synthesised netlist: g_tile[7].u_tile/scan_in[0], ...
   FAIL  rtl        fail macros: 8 of 3820 macro inputs differ from the RTL: g_tile[7].u_tile/scan_in[0], ...
   FAIL  crossings  fail unlisted/func: scan_lockup_1 (reg_clk) to g_tile[0].u_tile.scan_in[0] (clk), ...
                    fail reset/rst_n: rst_n reaches g_tile[0].u_tile.rst_n, which is no flip-flop, ... and 261 more
   PASS  slack      45 of 45 items passed
   PASS  ir         2 of 2 items passed

The first three come from scan. The lockup latches that end the top's part of each chain are
listed as allowed latches, and each tile's first scan input, which the stitching moves from the
top's ``scan_in`` pin to the lockup latch, is held at 0 with ``scan_en`` in the equivalence
checks. The latch on ``reg_clk`` at the end of the chains that hold register-domain flops feeds
a tile on ``clk``. That path is used only in shift mode, where both domains run on ``scan_clk``,
so it is listed as a scan path.

The reset crossing had two causes. The handshake outputs ``s_axis_tready`` and ``m_axis_tvalid``
were gated by the raw ``rst_n``, and the same gated signals decided loads of the output stage,
the FIFO pointers and the flow control, so the raw reset reached those flops. They are now gated
by the synchronized core reset, which asserts asynchronously, so the outputs still fall in the
cycle in which ``rst_n`` falls. With that fixed, the check still found the raw reset at every
flop with a reset: synthesis had built the synchronizer's test-mode bypass as one OR-AND cell
whose consensus term takes ``rst_n`` directly, so a structural trace with ``test_mode`` at 0
still passed it. The bypass is now one AND-OR kit cell, and structure and crossings pass.

.. list-table:: Top, before and after
   :header-rows: 1

   * - Check
     - First run
     - After the fixes
   * - structure
     - 10 latches not listed
     - pass
   * - equiv, rtl
     - 8 macro inputs differ
     - pass
   * - crossings
     - 2 unlisted, 264 reset endpoints
     - pass
   * - setup slack at SS (flow)
     - +0.072 ns
     - +0.090 ns
