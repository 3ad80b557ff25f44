.. ============================================================================
.. models_1_4.rst
.. Release 1.4: the timing models traced group by group
.. ============================================================================

Timing Models Traced Group by Group
===================================

Release 1.3's read-back failed one port check of the tile's Liberty model: the hold check of
``grad_valid`` at SS read 51.0 ps through the model and 56.9 ps flat (run handoff_1_3). This
record traces that check and the top model's check of ``m_axis_tready`` at FF through the
kit's timing groups, gives the fix and the read-back at SS, TT and FF, and traces the 3.3 ps by
which the tile's netlist, SPEF and SDC read below sign-off at SS. Every run used release 1.3's
layouts (tile DEF ``d5014533``, top DEF ``ac18ff64``), which stayed the same byte for byte.

Cause
-----

On the check's shortest path, the falling ``B2`` to ``Y`` arc of ``_1889_``
(``AO221x1_ASAP7_75t_R``) was timed at 38.9 ps by the layout tool's timer and at 44.8 ps by
OpenSTA on the same netlist, SPEF and constraints. The kit's SS library of RVT AND-OR cells
gives that arc three ``when`` groups and a default group. The table gives each group's
``cell_fall`` at the path's early slew at ``B2`` (52.2 ps) and load (0.64 fF), by bilinear
interpolation of the library's table, and with the constraints' early derate of 0.95.

============================  ===========  ===========  ================================
Group                         Table (ps)   Derated      Taken by
============================  ===========  ===========  ================================
``A1 * !A2 * B1 * !C``        53.5         50.9
``!A1 * A2 * B1 * !C``        51.3         48.7
``!A1 * !A2 * B1 * !C``       47.1         44.8         OpenSTA (44.76), layout tool with
                                                        inputs timed alone (44.74)
default, no ``when``          53.5         50.9
layout tool, as in 1.3                     38.9         no group
============================  ===========  ===========  ================================

OpenSTA keeps every group and takes the fastest for hold and the slowest (the default group,
57.5 ps late) for setup. The layout tool reads the same tables, but by default it times the
inputs of a gate that switch together as one event, which took 5.8 ps off the early arc and
added 0.4 ps to the late one, so its figure leaves the table. ``B1`` comes from ``grad_last`` and ``B2`` from ``grad_valid``, both input
ports of the same clock. With that setting off, it took the same group as OpenSTA, and the
flat hold slack of ``grad_valid`` read 56.82 ps against OpenSTA's 56.87 ps.

At the top, on release 1.3's layout and with release 1.3's way of writing the model, the hold
check of ``m_axis_tready`` read 1.9 ps pessimistic at FF (20.9 ps through the model against
22.8 ps flat), within the tolerance. Its path runs through ``_10219_``
(``AO32x2_ASAP7_75t_L``), whose ``B1`` and ``B2`` share the net ``_07847_``. The layout tool
timed the falling ``B1`` to ``Y`` arc at 11.0 ps, OpenSTA at 19.2 ps, the derated fastest group
``!A1 * !A2 * !A3 * B2`` (20.4 ps in the table at 9.8 ps and 5.4 fF). The layout tool's worst
path therefore went through ``B1`` falling, OpenSTA's through ``B2`` rising. The 6.5 ps of the
balanced-tree layout (run handoff_1_3b) was not traced again, since that layout was not kept.

Fix
---

The views step and the hand-off's model step now time each input of a gate alone before the
model is written (commits 1d19dc1 and ae570ce), so the models stay the layout tool's. Only the
``grad_valid`` hold tables, the clock's minimum period and, at FF, the ``rst_n`` hold tables
(by 0.01 ps) of the tile's models changed. The ``max_clock_tree_path`` curve that the top's tree stage reads
did not change.

Runs
----

Run models_1_4a wrote the top's models with release 1.3's script in a scratch folder, with
release 1.3's tile models, and read both levels' models back at SS, TT and FF. Run
handoff_1_4a ran ``make THREADS=4 -o build/bpe_tile/final/bpe_tile.odb tile-views``, ``make
THREADS=4 handoff`` and ``make THREADS=4 handoff-readback``, which now reads TT as well. The
sign-off report of the top in the build folder was of another layout, so run slack_top_1_4a
ran ``signoff run signoff/bpe_top.toml --only slack -j 4 --out build/signoff_models/bpe_top``
on release 1.3's top with the new tile models (SIGNOFF PARTIAL), and the top's timing
read-back was run again against it (``SIGNOFF_REPORT``). At TT each level's netlist, SPEF and
SDC are held to sign-off's TT figures, and each model to flat timing of its level at TT.

The table gives the largest difference of each comparison, in ps, and the two traced checks.

==============================================  =====================  =====================
Comparison, SS / TT / FF                        models_1_4a            handoff_1_4a
==============================================  =====================  =====================
tile model, 894 port checks                     -5.8 / -3.5 / -2.5     -0.8 / -0.6 / -0.6
tile model, hold of ``grad_valid``              -5.8 / -3.5 / -2.5     -0.0 / +0.1 / +0.1
top model, 2,374 port checks                    -2.9 / -1.3 / -1.9     -1.0 / -0.6 / -0.5
top model, hold of ``m_axis_tready``            -2.9 / +0.0 / -1.9     +0.7 / +0.4 / +0.3
tile netlist, SPEF and SDC                                             -3.3 / -1.9 / +0.8
top netlist, SPEF and SDC                                              -0.1 / +0.2 / +0.3
==============================================  =====================  =====================

Sign-off's slack of the top with the new tile models equals release 1.3's: setup +24.3 ps at
SS, hold +9.1 ps (func) and +8.6 ps (shift) at FF. ``make handoff-readback-rejects`` rejected
its four faults, the new one a tile FF model relabelled with the TT conditions (501 of 894
port checks off). The fault of the tile's FF model as its SS one was rejected by the stale
sign-off report in that run, and rejected for its own figures against slack_top_1_4a's.

The 3.3 ps at SS
----------------

The hand-off SDC counts every port delay from one register, chosen nearest the mean clock
arrival at SS and FF together, and sign-off from the register nearest the mean at each
corner. The arrivals at SS, TT and FF in the read-back's own session, late and early, in ps:

===================================================================  ===============  ===============  ===============
Register                                                             SS               TT               FF
===================================================================  ===============  ===============  ===============
``g_lane[2].u_lane/sum_8_q[6]`` (hand-off SDC)                       179.9 / 144.9    132.9 / 108.5    106.9 / 87.9
``u_elementwise/g_carry[4].operand_q[16]`` (sign-off at SS and TT)   176.7 / 148.2    130.7 / 110.1
``u_elementwise/g_element[2]...sign_exponent_q[6]`` (sign-off at FF)                                   107.8 / 87.1
===================================================================  ===============  ===============  ===============

At SS the worst setup path (from ``rst_n``) and the worst hold path (from ``grad_data[1]``) are
input paths, and they read 3.2 and 3.3 ps worse, the difference of the two registers. At FF the
hold reads 0.8 ps better for the same reason. At TT the hold reads 1.9 ps worse, of which the
registers give 1.6 ps, and the rest was not traced. Release 1.2's 1.1 ps was not traced again.
The difference is the price of one SDC for all corners and stays within the tolerance.

Open
----

The top's sign-off with the new tile models ran the slack check alone, on release 1.3's top
layout. The README's open items still list release 1.3's read-back failure.
