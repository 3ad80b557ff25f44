.. ============================================================================
.. release_1_6.rst
.. Release 1.6: the top laid out again from its RTL
.. ============================================================================

Release 1.6
===========

Release 1.6 is commit f0ffbfe (tag ``v1.6``). Its RTL holds release 1.5's ``STATUS.core_reset``
and two mends, the sequencer's restart mark for a statistics load inside a layer-norm pass 1
and the assertions disabled in scan shift (``runs/rtl_1_6.rst``). The tile's netlist is
unchanged and its layout is release 1.4's. The top is laid out again by release 1.4's flow
(``runs/layout_1_6.rst``).

Release run
-----------

Run release_1_6 cloned commit f0ffbfe beside the checkout, with an empty build folder, and ran
``make signoff SIGNOFF_ARGS=--release`` at eight threads. It took 105 minutes, 20 of
them beside the CI run ci_1_6 on the same cores, and ended with exit status 0.

- The tile's final DEF, GDS and netlist came out byte for byte as release 1.4's sums in
  ``signoff/release_1_4.sha256`` (d5014533, 12e4a722, 4fdd5800).
- The top's final DEF, GDS and netlist came out byte for byte as the checkout's, which the
  record run judged (ed1ba4a8, 00875f87, c71c5c22).
- bpe_tile: SIGNOFF PASS, 28 passed, not applicable frozen, macros, antenna, rebuilt, levels
  and faults.
- bpe_top: SIGNOFF PASS, 31 passed, not applicable frozen, antenna and faults; record 18 of
  18 at both levels.
- Every project check on the top passed with the figures of checks_1_6 (tile clock pins 11.1
  / 10.3 / 10.4 ps apart, alignment +7.4 / +1.3 / -1.7 ps, flat setup +40.7 ps at SS and hold
  +9.2 ps at FF in both modes), and the hand-off read-back passed at SS, TT and FF. The spare
  report printed the per-domain spare flop reach as OPEN (``clk`` 509.5 um, ``reg_clk`` 30.7
  um), the row ``spare_flop_reach`` of ``signoff/pending``.
- The drop maps came out with the same data. Their embedded text names the clone's commit
  f0ffbfe where the committed maps named the checkout's uncommitted state, so the clone's maps
  were committed.

The last lines of the target:

::

  spare-report                     OPEN
  ...
  handoff-readback                 PASS
  signoff: OPEN in spare-report (listed in signoff/pending), not signed off

The exit status 0 reflects that every step passed or, for the spare report alone, missed only
what ``signoff/pending`` lists. It is not a sign-off of that target, which three attempts in
release 1.4 missed (``runs/release_1_4.rst``).

``.ci/run`` on a clean clone of f0ffbfe with an empty home passed in 19.9 minutes (run
ci_1_6), and ``signoff lock`` gave LOCK PASS.
