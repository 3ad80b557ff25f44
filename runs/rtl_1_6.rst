.. ============================================================================
.. rtl_1_6.rst
.. Release 1.6: two RTL faults and their failing runs
.. ============================================================================

Statistics Loads in Pass 1 and Assertions in Shift
==================================================

Release 1.6 mends two faults of the RTL and lays the top out again from RTL that also holds
release 1.5's core-reset flag. Each fault was first shown by a run that fails on the RTL before
the mend, and each run passes after it. The runs below are bench runs of sign-off's bench check
(``signoff run ... --only design,bench``), named by their plusargs.

Statistics load inside a layer-norm pass 1
------------------------------------------

Every statistics load beat set the sequencer's row index to 0 and emptied the holding registers,
also while a layer-norm pass 1 had sent some of its beats. The rest of the pass waited for the
read-ahead, which refilled the registers from words 0 to 7 of the new contents, and the end of
the pass stepped the index to 1. The group took the new words, and every later group came eight
words late until the next load. The reference model refused the placement outright, although the
interface specification allows it.

The model now keeps the running group's words and restarts the next group at q = 0, and the
generator's new case places loads of 1 to 12 beats behind every pass-1 beat but the last at
``ROW_LEN`` 8 and 16. It checks each placement against the same load moved behind pass 1 (equal
results) and in front of the group (a shift in every tile of every group from the one that meets
the load). A planted model that steps q at the end of such a pass fails 20 model tests and stops
the generator. The case runs as the second part of ``+test=added_cases``.

==========================  ==========  ====================================================
RTL                         LANES       ``+test=added_cases``
==========================  ==========  ====================================================
before the mend             3           BENCH FAIL, output beat 24 differs in every tile
                                        (``got befbbedbbf33bfc5 expected c0ccc0b2c112c1a0``
                                        in tile 0)
with the restart mark       3           BENCH PASS, every one of the 12 runs passes
before the mend             2           BENCH FAIL, scratch copy with ``LANES`` = 2
with the restart mark       2           BENCH PASS
==========================  ==========  ====================================================

The bench stops at 20 errors, so only the first failing placement is seen in simulation. The
others are shown to catch the fault by the generator's check alone. Not covered: rows of one
beat (no place inside pass 1), loads longer than 12 beats, a restart while q wraps past 31, a
core reset during such a load, and output stalls at ``ROW_LEN`` 8.

The hand-made fault of release 1.5's flag that clears it on any ``STATUS`` write fails
``+test=added_cases`` (``read of register 06 ... got 00000004 expected 0000000c``) and the
locked ``+test=held_row_ends``. The other three hand-made flag faults were not run again on
the merged case.

Assertions in scan shift
------------------------

Every assertion of the tile and of the top was disabled by reset alone. In shift every clock
gate is open, so gated registers run with any enable, and the assertions fired. The locked tile
bench's new run ``+test=shift`` shifts for 100 cycles with every input at random before each
reset of the reset case.

==========================  ====================================================================
RTL                         tile bench
==========================  ====================================================================
before the mend             ``+test=shift`` fails: ``bpe_tile.sv:363: Assertion failed in
                            bpe_tile_tb.dut.link_alone``; the other 13 items pass
assertions off in shift     14 of 14 items pass
==========================  ====================================================================

Each assertion is now disabled while ``scan_en`` is 1, and the top's also while ``test_mode`` is
1. The tile has no ``test_mode`` input, so its assertions stay enabled in a capture cycle, where
they can fire. The top's shift with random inputs (200 cycles of ``scan_clk``) was not run as a
bench, since the locked top bench has no such run.

Tile netlist
------------

Neither change reaches the tile's logic. The tile's synthesis gave the same netlist, and its
final DEF, GDS and netlist are release 1.4's (``d5014533``, ``12e4a722``, ``4fdd5800``).
