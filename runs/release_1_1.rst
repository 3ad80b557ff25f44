.. ============================================================================
.. release_1_1.rst
.. Release 1.1, the whole sign-off from a fresh clone
.. ============================================================================

Release 1.1
===========

Release 1.1 is commit 9738797. A fresh clone of that commit beside the project's checkout, with
an empty build folder, ran ``make signoff SIGNOFF_ARGS=--release THREADS=8`` (run release_1_1).
The target built both levels to GDS, ran the sign-off command with the release bars on the tile
and then on the top, and ran the project's checks, the drop maps, the pictures, the cells by kind
and the hand-off views with their read-back. Both levels gave SIGNOFF PASS with nothing open,
and every check and read-back passed. The whole target took 70 minutes on 15 cores, of which the top's sign-off took about 45.

Every final DEF, GDS, netlist, LEF and timing view came out byte for byte as in the project's
own build at commit 507782f, and every figure of both sign-off reports equals that of the runs
signoff_tile_1_1 and signoff_top_1_1 except the simulator's run time. The record check compared
them with ``runs/signoff.csv``, and the lock check with the locked limits.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS bpe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bpe_top: 31 passed; not applicable: frozen, antenna, faults
   PASS  lock    3 of 3 items passed
   PASS  goals   2 of 2 items passed
   PASS  record  18 of 18 items passed
   PASS  levels  1 of 1 items passed
   PASS  drc     3 of 3 items passed
         note: the deck ran on 271 of the die's 1352 windows; --seed draws others

Worst paths
-----------

The table gives sign-off's worst setup and hold item of each mode at SS and FF. TNS is 0 in
every mode at every corner.

======  =====  ======  =========  ==========================================================
Level   Mode   Check   Slack      Path
======  =====  ======  =========  ==========================================================
tile    func   SS      +0.034 ns  stage B ``swap_q`` to ``magnitude_q[6]``, element 2
               setup
tile    func   FF      +0.010 ns  ``wt_data[28]`` to ``weight_q[28]``
               hold
tile    shift  SS      +1.829 ns  ``rst_n`` to ``opnd_ready``, against the 4 ns port budgets
               setup
tile    shift  FF      +0.010 ns  ``wt_data[28]`` to ``weight_q[28]``
               hold
top     func   SS      +0.066 ns  ``m_axis_tready`` to ``u_output_fifo/count[2]``
               setup
top     func   FF      +0.012 ns  ``reg_wdata[10]`` to ``u_register_port/access_data[10]``
               hold
top     shift  SS      +1.575 ns  ``rst_n`` to ``s_axis_tready``, against the 4 ns port budgets
               setup
top     shift  FF      +0.013 ns  scan path ``u_output_fifo/g_entry[3].stored[438]`` to
               hold               ``g_entry[2].stored[163]``
======  =====  ======  =========  ==========================================================

Hold at SS is +0.031 ns in the tile and +0.039 ns in the top; setup at FF is +0.124 ns in the
tile and +0.319 ns in the top.

Drop per rail
-------------

Static drop at the workload's power, with ideal supplies at the bumps:

.. code-block:: text

   bpe_tile  drop/VDD 0.16157 % (at most 0.4), 1.13 mV at clkbuf_leaf_7_clk (33.264, 55.35)
             drop/VSS 0.172 % (at most 0.4), 1.2 mV at clkbuf_leaf_7_clk (33.264, 55.62)
   bpe_top   drop/VDD 0.975 % (at most 1.4), 6.82 mV at rebuffer26547 (24.624, 470.07)
             drop/VSS 0.92429 % (at most 1.4), 6.47 mV at clkbuf_leaf_1_u_stream_slice__0002_ (24.894, 419.58)

Project checks and hand-off
---------------------------

.. code-block:: text

   PASS x_after_reset
   PASS scan_shift: 6 chains of 604 to 604 flops shift without loss
   PASS scan_shift: 8 chains of 4322 to 4323 flops shift without loss
   PASS slvt_share: at most 32% at each of 2 levels
   PASS clock_tree SS, TT, FF
   PASS flat_timing SS func, FF func, SS shift, FF shift
   PASS clock_cell_drop: within 1.6% flat and 0.2% in the tile on both rails
   PASS tile_latency: 12 cycles in every mode of 7 runs
   bpe_tile: 0 misses
   bpe_top: 0 misses
   PASS handoff timing bpe_top SS, FF, func and shift   largest difference 0.800 ps (SS func setup)
   PASS handoff timing bpe_tile SS, FF, func and shift  largest difference 1.057 ps (SS func hold)
   PASS handoff model bpe_top SS: 2374 port checks compared, largest difference +1.431 ps
   PASS handoff model bpe_top FF: 2374 port checks compared, largest difference -4.164 ps
   PASS handoff model bpe_tile SS: 894 port checks compared, largest difference -0.788 ps
   PASS handoff model bpe_tile FF: 894 port checks compared, largest difference -0.571 ps
   PASS handoff pins bpe_tile, bpe_top

Not run in this release run: the planted faults of the checks and of the read-back
(``make checks-rejects``, ``make handoff-readback-rejects``, ``make unit-table-rejects``,
``make check-flow-faults``), which ran on the same layouts in the project's build (run
checks_1_1), and the test command, which passed in a clean clone of commit 507782f in 14
minutes.
