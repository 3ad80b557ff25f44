.. ============================================================================
.. hold_bars.rst
.. Release 1.5: the hold margin in the flat and ECO checks
.. ============================================================================

The Hold Margin in the Flat and ECO Checks
==========================================

``check-flat_timing`` failed only on negative slack, so a flat hold slack of +0.1 ps at FF
passed against the target of +5 ps. ``eco-paths`` printed each changed net's slack and compared
it with no bar. It failed only on a crash or when every net was untimed on both sides, so a
changed net at -3 ps of hold passed, and so did a net that is not a tie net but has no timed
path.

Both scripts now hold hold slack at FF to a named margin of +5 ps and every other slack to 0.
``eco-paths`` also fails on a changed net other than a tie net (one driven only by tie cells)
that has no timed path on either side. In func mode several changed nets have a setup
path but no hold path, since the register domain's signals cross to the core untimed there, so
one timed side is enough. Each run prints its figures against the bars in a PASS or FAIL line,
and the target ends with one line for all four runs. The specification gives the bars in its
table of project checks (section 12.3).

Runs
----

Run hold_bars_1_5 built release 1.5's layouts at eight threads in a build folder of its own.
The tile's stages were copied from another build of the same sources, and make reused them by
their signatures. Release 1.4's tile and top DEF, GDS and
netlist passed ``sha256sum --check`` against ``signoff/release_1_4.sha256``, and the ECO's top
came out as ``5ac15647``, ``f5f06f5b`` and ``9418e388``, as in run signoff_eco_1_5. Sign-off was
run with ``--only parasitics`` on the tile (202 s) and on the ECO's top (737 s), which wrote the
parasitics that both checks read, and passed 3 of 3 items each.

Both checks passed on the ECO's top with the figures of runs checks_eco_1_5 and eco_paths_1_5
(runs hold_bars_flat_1_5 and hold_bars_eco_paths_1_5):

.. code-block:: text

   PASS flat_timing SS func: setup +33.8 ps (bar +0.0), hold +31.3 ps (bar +0.0)
   PASS flat_timing FF func: setup +292.1 ps (bar +0.0), hold +9.1 ps (bar +5.0)
   PASS flat_timing SS shift: setup +1444.6 ps (bar +0.0), hold +31.3 ps (bar +0.0)
   PASS flat_timing FF shift: setup +1682.9 ps (bar +0.0), hold +9.3 ps (bar +5.0)
   PASS eco_paths SS func: setup +33.8 ps at eco_status_leg (bar +0.0), hold +106.4 ps at _05537_ (bar +0.0)
   PASS eco_paths FF func: setup +633.1 ps at eco_status_leg (bar +0.0), hold +44.5 ps at _05537_ (bar +5.0)
   PASS eco_paths SS shift: setup +4948.1 ps at net16774 (bar +0.0), hold +106.4 ps at _05537_ (bar +0.0)
   PASS eco_paths FF shift: setup +5456.1 ps at net16774 (bar +0.0), hold +32.3 ps at _00142_ (bar +5.0)

The nine tie nets are untimed in every run, and every other changed net has a timed path.

Planted faults
--------------

Each check was seen to fail on faults planted in copies of the netlists. The hold faults
change only cells on the worst hold path, so that the slack lands between 0 and the margin and
only the margin can reject it. They were chosen from a few such cell swaps timed one at a time.
The table gives each fault and its verdict.

==============================================  ==================  ===========================================
Fault                                           Check and run       Verdict
==============================================  ==================  ===========================================
tile's clock root made a delay cell             flat, FF func       hold -42.7 ps below +5.0 ps
port buffer of ``m_axis_tdata[190]`` made       flat, FF func       hold +2.9 ps below +5.0 ps
BUFx6f
buffer before ``u_register_file/_0055_`` made   ECO, SS func        ``eco_status_leg`` and ``_0055_`` setup
a delay cell                                                        -87.2 ps below 0
the four hold cells after ``access_data[3]``    ECO, FF shift       ``_00142_`` hold +3.4 ps below +5.0 ps
made SLVT
``eco_status_leg`` left off the read            ECO, FF func        ``eco_status_leg`` and ``_0055_`` not tie
multiplexer                                                         nets and without a timed path
==============================================  ==================  ===========================================

Commands
--------

.. code-block:: text

   make tile-final tile-views top-final top-bumps eco-layout eco-synth THREADS=8
   sha256sum --check --strict signoff/release_1_4.sha256
   sha256sum build/bpe_top_eco/final/bpe_top.{def,gds,v}
   signoff run signoff/bpe_tile.toml --only parasitics --out build/signoff/bpe_tile
   signoff run signoff/bpe_top_eco.toml --only parasitics --out build/signoff/bpe_top_eco
   make check-flat_timing TOP_SIGNOFF=bpe_top_eco
   make eco-paths
   make check-flat_timing-rejects eco-paths-rejects TOP_SIGNOFF=bpe_top_eco

Not run
-------

The whole sign-off of either level was not run, so the run gives no sign-off verdict, drop
maps or reports beyond the parasitics. ``make checks-rejects`` as a whole was not run, because
the faults of the drop checks read sign-off's drop maps. It now includes ``eco-paths-rejects``
when the checks judge the ECO's top (``TOP_SIGNOFF=bpe_top_eco``). The flat fault on the port
buffer was timed on the ECO's top only. On release 1.4's top the target again requires its
slack to land between 0 and the margin.
