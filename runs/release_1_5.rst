.. ============================================================================
.. release_1_5.rst
.. Release 1.5: the core-reset flag by a metal-only change
.. ============================================================================

Release 1.5
===========

Release 1.5 is commit 26cd01d. It adds ``STATUS`` bit 3, ``core_reset``, to release 1.4's top
(commit bc56548) with spare cells and new metal only (``runs/eco_1_5.rst``). The repository's
RTL, benches, cases, constraints and flow scripts are release 1.4's, and the change is the
patches in ``eco/``, the stage ``flow/metal_eco.tcl`` and the configuration
``signoff/bpe_top_eco.toml``.

Release run
-----------

Run release_1_5 cloned commit 26cd01d beside the checkout, with an empty build folder, and
ran ``make signoff SIGNOFF_ARGS=--release`` at eight threads. It took 82.0 minutes, 15 of them
beside the CI run ci_1_5 on the same cores, and ended with exit status 0.

- Release 1.4's final DEF, GDS and netlist of both levels came out byte for byte as its sums
  in ``signoff/release_1_4.sha256`` (tile d5014533, 12e4a722, 4fdd5800; top 45d5eed7,
  7566c3b3, 44672ade).
- The ECO's DEF, GDS and netlist came out byte for byte as the record run's (5ac15647,
  f5f06f5b, 9418e388).
- bpe_tile: SIGNOFF PASS, 28 passed, not applicable frozen, macros, antenna, rebuilt, levels
  and faults; record 18 of 18.
- bpe_top_eco: SIGNOFF PASS, 32 passed, not applicable antenna and faults; record 18 of 18;
  frozen 5 of 5 (0 cells added, removed, resized or moved, 30 nets rerouted).
- Every project check on the ECO's top passed, and the hand-off read-back passed at SS, TT
  and FF. The spare report printed the per-domain spare flop reach as OPEN (``clk`` 510.0 um,
  ``reg_clk`` 34.8 um), the row ``spare_flop_reach`` of ``signoff/pending``.

The last lines of the target:

::

  spare-report                     OPEN
  ...
  eco-paths                        PASS
  eco-picture                      PASS
  signoff: OPEN in spare-report (listed in signoff/pending), not signed off

The exit status 0 reflects that every step passed or, for the spare report alone, missed only
what ``signoff/pending`` lists. It is not a sign-off of that target, which three attempts in
release 1.4 missed (``runs/release_1_4.rst``).

The clock-tree figures of the run equal those of checks_eco_1_5: pins 5.5 / 5.7 / 6.3 ps,
alignment +6.4 / -1.5 / -5.2 ps, insertion 482.8 ps, block skew 34.2 / 39.8 / 43.8 ps, and
flat setup at SS +33.8 ps with hold at FF +9.1 ps (func) and +9.3 ps (shift).

``.ci/run`` on a clean clone of 26cd01d with an empty home passed in 14.9 minutes (run
ci_1_5), and ``signoff lock`` gave LOCK PASS.
