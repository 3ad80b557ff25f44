.. ============================================================================
.. equivalence_probe.rst
.. Undecided compare points of the tile's RTL check
.. ============================================================================

Undecided Compare Points of the Tile
====================================

Sign-off's RTL check of the tile (run signoff_tile_final) left 476 of 11,968 compare points
undecided and tested them on 64 random runs of 20,000 cycles. The runs below looked for the step
that makes them unprovable. Each ran on the committed scripts at commit 665dacb, in a copy of the
project with its own build folder, at 4 threads.

.. code-block:: text

   lane products, stage 1          bits 4 to 15 of 12 products     144
   lane sum magnitude and sign     bits 1 to 25 and sign, 3 lanes   78
   elementwise mantissa products   bits 4 to 31, 8 stages          224
   constant unit partial product   bits 3 to 31                     29
   lane 0 row sum                  bit 27                            1

Diagnosis
---------

The register record of synthesis lists all 3,965 registers under their RTL names; the 11 that it
removed are unread and none is among the 476. No retiming is set. In the same sign-off run the
check of the routed netlist against the synthesized one proved all 3,965 next states, so the layout
adds nothing. Synthesis's estimate report shows each product as a sum of radix-4 digits and each
lane's signed sum and its negation as one operator shared under a select, while the check's
reference builds array multipliers and separate adders. The prover's bounded search gives no result
on these cones.

Runs
----

The table lists each run and what it gave.

=====================  ==========================================================  ==============================
Run                    What ran                                                    Result
=====================  ==========================================================  ==============================
equiv_probe_provable   synthesis without the rewrites hardest to prove, the tile   475 of 11,968 undecided
                       flow to its final netlist, sign-off's RTL check alone
equiv_probe_area       synthesis with an area goal, and with a 3 ns period         the same radix-4 products and
                                                                                   shared sums
equiv_probe_hints      the project's equivalence check of the placed netlist       equivalent, 31 s
equiv_probe_no_hints   the same without synthesis's hints                          equivalent, 26 s
=====================  ==========================================================  ==============================

The synthesis without the hardest rewrites cost cells and placed slack and gained one point:

=====================================  ====================  ====================
Figure                                 Committed settings    equiv_probe_provable
=====================================  ====================  ====================
synthesized cells, area                33,227, 4,276.3 um2   33,515, 4,289.6 um2
placed WNS                             +0.073 ns             +0.010 ns
final cells, area                      34,713, 4,752.7 um2   35,363, 4,789.5 um2
final WNS (flow's extraction)          +0.026 ns             +0.036 ns
=====================================  ====================  ====================

Outcome
-------

No setting of the project's synthesis or flow leaves the arithmetic in a form that the check can
match, so the settings stay as they are and the cause is recorded in the specification (section
12.4). The project's own equivalence check compares the designs with every register free; a run
that paired registers one to one stopped undecided, because the reference names its registers by
number, so it proves function rather than each compare point.
