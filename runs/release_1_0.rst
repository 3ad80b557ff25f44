.. ============================================================================
.. release_1_0.rst
.. Release 1.0, the whole sign-off from a fresh clone
.. ============================================================================

Release 1.0
===========

Release 1.0 is commit c8afb9f. A fresh clone of that commit beside the project's checkout, with
an empty build folder, ran ``make signoff SIGNOFF_ARGS=--release THREADS=8`` (run release_1_0).
The target built both levels to GDS, ran the sign-off command with the release bars on the tile
and then on the top, and ran the project's checks, the drop maps, the pictures, the cells by kind
and the hand-off views with their read-back. Both levels gave SIGNOFF PASS with nothing open,
and every check and read-back passed. The whole target took 75 minutes on 15 cores, of which the
build took 5, the tile's sign-off 10 and the top's 50.

Every final DEF, GDS, netlist and timing view came out byte for byte as in the project's own
build at commit 4919a27, and every figure of both sign-off reports equals that of the runs
signoff_tile_final and signoff_top_balanced except the simulator's run time. The record check
compared them with ``runs/signoff.csv``, and the lock check with the locked limits.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS bpe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bpe_top: 31 passed; not applicable: frozen, antenna, faults
   PASS  lock    2 of 2 items passed
   PASS  goals   2 of 2 items passed
   PASS  record  18 of 18 items passed
   PASS  drc     3 of 3 items passed
         note: the deck ran on 284 of the die's 1417 windows; --seed draws others

Worst paths
-----------

The table gives sign-off's worst setup and hold item of each mode at SS and FF. TNS is 0 in
every mode at every corner.

======  =====  ======  =========  ==========================================================
Level   Mode   Check   Slack      Path
======  =====  ======  =========  ==========================================================
tile    func   SS      +0.034 ns  lane 0 ``previous_first_q`` to ``u_accumulate/total_q[14]``
               setup
tile    func   FF      +0.004 ns  ``grad_data[34]`` to ``gradient_q[34]``
               hold
tile    shift  SS      +3.599 ns  ``rst_n`` to a lane's clock-gate enable
               setup
tile    shift  FF      +0.004 ns  ``grad_data[34]`` to ``gradient_q[34]``
               hold
top     func   SS      +0.047 ns  ``u_register_port/access_address[1]`` to
               setup              ``u_register_file/read_data[0]``
top     func   FF      +0.012 ns  scan path ``u_memories/weight_data[89]`` to
               hold               ``weight_data[87]``
top     shift  SS      +4.395 ns  ``u_register_port/access_data[31]`` to ``scan_lockup_1``
               setup
top     shift  FF      +0.012 ns  scan path ``u_memories/weight_data[89]`` to
               hold               ``weight_data[87]``
======  =====  ======  =========  ==========================================================

Hold at SS is +0.016 ns in the tile and +0.035 ns in the top; setup at FF is +0.243 ns in the
tile and +0.314 ns in the top.

Drop per rail
-------------

Static drop at the workload's power, with ideal supplies at the bumps:

.. code-block:: text

   bpe_tile  drop/VDD 0.16114 % (at most 0.4), 1.13 mV at clkbuf_leaf_19_clk (33.48, 26.73)
             drop/VSS 0.15871 % (at most 0.4), 1.11 mV at clkbuf_0_clk (33.372, 64.26)
   bpe_top   drop/VDD 1.0756 % (at most 1.4), 7.53 mV at hold39614 (24.57, 471.69)
             drop/VSS 0.88586 % (at most 1.4), 6.2 mV at u_memories/u_statistics_sram/g_narrow.u_macro

Project checks and hand-off
---------------------------

.. code-block:: text

   PASS x_after_reset
   PASS scan_shift: 6 chains of 660 to 661 flops shift without loss
   PASS scan_shift: 8 chains of 4663 to 4664 flops shift without loss
   PASS slvt_share: at most 32% at each of 2 levels
   PASS clock_tree SS, TT, FF
   PASS flat_timing SS func, FF func, SS shift, FF shift
   PASS clock_cell_drop: within 1.6% flat and 0.2% in the tile on both rails
   PASS tile_latency: 12 cycles in every mode of 7 runs
   bpe_tile: 0 misses
   bpe_top: 0 misses
   PASS handoff timing bpe_top SS, FF, func and shift   largest difference 0.476 ps (FF func setup)
   PASS handoff timing bpe_tile SS, FF, func and shift  largest difference 0.781 ps (FF hold)
   PASS handoff model bpe_top SS: 2374 port checks compared, largest difference -1.167 ps
   PASS handoff model bpe_top FF: 2374 port checks compared, largest difference -0.622 ps
   PASS handoff pins bpe_tile: 450 pins; bpe_top: 1194 pins

Not run in this release run: the planted faults of the checks and of the read-back
(``make checks-rejects``, ``make handoff-readback-rejects``), which ran on the same layouts in
the project's build (runs checks_balanced and handoff_balanced), and the test command, which
passed in a clean clone of the same commit in 1,018 s while this run shared the machine.
