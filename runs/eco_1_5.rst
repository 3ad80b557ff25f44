.. ============================================================================
.. eco_1_5.rst
.. Release 1.5: the core-reset flag made in metal and vias
.. ============================================================================

Core-Reset Flag by a Metal-Only Change
======================================

Release 1.5 adds ``STATUS`` bit 3, ``core_reset``, to release 1.4's top (commit bc56548) with
spare cells and new metal only. The stage ``flow/metal_eco.tcl`` reads release 1.4's final top
DEF, finds its objects by tracing the netlist, rewires 15 spare cells, routes the changed nets
in a scratch run in which every other net is held as special wiring of its own shapes, and
``flow/splice_nets.py`` puts their wiring into release 1.4's DEF. The ECO's DEF, GDS and netlist
are ``5ac15647``, ``f5f06f5b`` and ``9418e388`` (sha256). The figures below come from the whole
sign-off of ``bpe_top_eco`` with ``--record`` on that layout (run signoff_eco_1_5), the
project's checks on the ECO's top (run checks_eco_1_5) and ``make eco-paths`` (run
eco_paths_1_5). Release 1.4's figures come from signoff_top_1_4 and checks_1_4.

Netlist form
------------

The nets to tap were read from the netlist. ``read_data[3]`` loads through an OAI21 whose B
input is an OA332 of the read multiplexer's legs, each ORed with the inverted perform term.
The ``STATUS`` decode is the input of the ``refused`` flag's clear (an OR4) that comes from
neither an access flop nor the perform term, an OR2 of the six address bits.

- The flag is ``spare_22_flop0``, the ``clk`` spare flop nearest the register file. It holds
  the flag itself and keeps SE, SI and CLK, so its chain is unchanged.
- Its next state is AOI22(core reset copy, QN, perform copy, select), so it is 1 whenever the
  core is in reset, since the perform term holds the reset.
- The select is the ``STATUS`` decode ANDed with ``access_data[3]`` and ``access_write``.
  Two NOR2 and an inverter make it, and a hold cell and four inverter pairs delay it.
- The read side is an OA21 (not ``STATUS`` | QN) & leg on the C2 input of the OA332, whose C1
  is the inverted perform term. ``read_data[3]`` still loads only when the access is
  performed.

Both sign-off checks prove the result: equiv and rtl pass with 5,616 of 5,616 registers'
next states, 612 outputs and 3,820 macro inputs, and nothing is undecided. They paired the
spare flop with ``u_register_file.core_reset`` without a name given. The project's own
equivalence script, written for the tile, did not serve the top: run on the ECO's netlist with
the memories and tiles as black boxes, it found no partner for 11,279 registers, since the
reference's register names at the top are not the netlist's. It is listed as not run.

Spares and changed nets
-----------------------

The table gives each used spare with its Manhattan distance from the mean place of the
register file's cells (22.9, 628.5 um).

==================  ===========  =======  ====================  ===========
Spare               Cell         Cluster  Role                  Distance
==================  ===========  =======  ====================  ===========
``spare_22_flop0``  SDFHx1       22       flag                  20.1 um
``spare_22_aoi22``  AOI22xp5     22       next state            20.0 um
``spare_22_nor2``   NOR2x1       22       data and write        20.7 um
``spare_22_inv1``   INVx1        22       its inverse           21.2 um
``spare_23_nor2``   NOR2x1       23       select                41.5 um
``spare_23_hold``   HB1xp67      23       select delay 1        42.0 um
``spare_24_inv*``   INVx1 (2)    24       select delay 2, 3     72.3 um
``spare_25_inv*``   INVx1 (2)    25       select delay 4, 5     63.7 um
``spare_27_inv*``   INVx1 (2)    27       select delay 6, 7     102.5 um
``spare_26_inv*``   INVx1 (2)    26       select delay 8, 9     108.8 um
``spare_25_oa21``   OA21x2       25       read leg              63.8 um
==================  ===========  =======  ====================  ===========

The 30 changed nets follow, with release 1.4's and the ECO's routed length and the worst
slack through each net, flat with the tiles, in ps. Setup is at SS and hold at FF. A dash
marks a net with no timed path in that mode. In functional mode the register domain's
signals cross to the core untimed.

============================  ====  ========  ========  ===========  ==========  ===========  ==========
Net                           Pins  1.4 (um)  ECO (um)  Setup func   Hold func   Setup shift  Hold shift
============================  ====  ========  ========  ===========  ==========  ===========  ==========
``_00142_`` (data 3, QN)      6     2.81      45.42     74.4         49.4        9077.5       32.3
``_05537_`` (write, QN)       5     2.93      31.55     64.5         44.5        9067.3       41.5
``u_register_file/_0035_``    6     22.13     114.91    258.7        \-          9260.2       41.3
``u_register_file/_0055_``    2     1.58      60.42     33.8         223.5       9033.8       112.9
``net16774`` (reset copy)     20    17.39     37.65     245.0        161.4       4948.1       183.8
``net17277`` (perform copy)   15    16.82     43.69     290.5        111.5       4997.9       111.5
``spare_22_flop0_QN``         4     1.94      45.38     470.4        58.4        9294.4       58.4
``eco_flag_next``             2     new       0.86      258.7        75.3        5183.9       57.4
``eco_clear_data``            2     new       0.68      420.0        \-          9421.5       57.4
``eco_clear_data_inverted``   2     new       30.04     420.0        \-          9421.5       57.4
``eco_clear_select``          2     new       0.67      258.7        \-          9260.2       57.4
``eco_clear_delay_1`` to 9    2     new       0.43 to   258.7        \-          9260.2       57.4
                                              97.86
``eco_status_leg``            2     new       55.99     33.8         217.9       9033.8       85.9
tie nets of clusters 22 to    2     0.59 to   0.34 to   \-           \-          \-           \-
27 (10 nets)                  to 9  2.56      1.61
============================  ====  ========  ========  ===========  ==========  ===========  ==========

No changed net needed a repeater. The longest, the ``STATUS`` decode, is 114.9 um, and the
electrical check finds no slew or capacitance over its limit (worst slew 242.3 ps at SS against
320 ps, on a release 1.4 hold cell).

Forms that failed
-----------------

=========  =================================================================  =================================
Run        Form                                                               Result
=========  =================================================================  =================================
eco_1_5a   select without delay: NOR2(not perform, not decode) and            hold in shift mode -130.2 ps at
           NOR2(not data 3, not write) into the AOI22's B inputs              FF, ``access_data[3]`` to the
                                                                              flag (sign-off's slack check)
eco_1_5b   hold cell and five inverter pairs between the AOI22 and the flop   setup at SS -191.8 ps, core reset
                                                                              to the flag through the chain
eco_1_5c   delay on the select alone, perform and reset tapped on their       setup at SS +0.1 ps through the
           first nets                                                         perform term
eco_1_5d   as kept, with clock wires above M2 held 0.1 um wider               alignment at SS still +6.4 ps
eco_1_5e   as kept, with clock wires above M2 held 0.3 um wider               13 routing violations
=========  =================================================================  =================================

The cause of eco_1_5a is the clock trees in shift mode, where ``scan_clk`` drives both domains
and the register domain's tree runs 130 to 140 ps ahead of the core's. Release 1.4 met such
paths with hold cells, which a metal-only change has only as spares. The kept form delays only
the select, whose inputs all come from the register domain, and feeds the perform term and the
reset to the AOI22 directly. It takes the read multiplexer's own perform copy and a buffer's
copy of the reset, because loading the first perform and reset nets cut the register file's
worst setup path to +0.1 ps (eco_1_5c). eco_1_5d and eco_1_5e tried to keep the changed nets
away from clock wires (below) and were not kept.

Frozen check
------------

The frozen check of signoff_eco_1_5 compares the ECO's DEF with release 1.4's final DEF, which
the repository rebuilds byte for byte.

=================  =====
Figure             Value
=================  =====
cells_added        0
cells_removed      0
cells_resized      0
cells_moved        0
nets_rerouted      30
=================  =====

The 30 rerouted nets are the 30 changed nets. Every other net's entry in the ECO's DEF is
release 1.4's, character for character, since the splice copies it from the start.

Release 1.4's figures before and after
--------------------------------------

The table compares release 1.4's figures with the ECO's.

=================================================  ==========================  ==========================
Figure                                             Release 1.4                 ECO
=================================================  ==========================  ==========================
setup at SS, func / shift                          +38.4 ps / +4,414 ps        +33.5 ps / +4,414 ps
hold at FF, func / shift                           +9.6 ps / +9.3 ps           +9.6 ps / +9.3 ps
flat setup at SS, hold at FF func / shift          +37.6, +9.0 / +9.3 ps       +33.8, +9.1 / +9.3 ps
tile clock pins apart, SS / TT / FF                5.5 / 5.7 / 6.3 ps          5.5 / 5.7 / 6.3 ps
tiles' earliest flops apart                        4.8 / 5.2 / 6.0 ps          4.8 / 5.2 / 6.0 ps
top registers' mean against earliest flops         +6.3 / -1.5 / -5.2 ps       **+6.4** / -1.5 / -5.2 ps
insertion, SS / TT / FF                            482.8 / 377.4 / 319.8 ps    482.8 / 377.4 / 319.8 ps
block skew, SS / TT / FF                           34.2 / 39.8 / 43.9 ps       34.2 / 39.8 / 43.8 ps
top's part of the latest pin, SS                   309.0 ps                    309.0 ps
clock slew                                         32.1 ps                     32.1 ps
drop, VDD / VSS                                    0.885% / 0.961%             0.885% / 0.961%
drop at clock cells, tile flat / top's own         0.384% / 0.950%             0.384% / 0.950%
power at the workload                              144.8 mW                    144.8 mW
placed cells without taps and spares               26,743                      26,743
spare cells                                        578                         563 available, 15 used
SLVT share of the top                              0.04% (10 cells)            0.04% (10 cells)
scan chains                                        8 of 4,330 to 4,331         8 of 4,330 to 4,331
read-back, largest difference of the top's model   within 1.6 ps               1.1 ps
sustained multiply-accumulates per cycle           94.74                       94.74
=================================================  ==========================  ==========================

The top registers' mean arrival against the tiles' earliest flops reads +6.4 ps at SS, one
tenth above release 1.4's +6.3 ps, and block skew at FF 0.1 ps less. The new wires couple to
two trunk nets of the core's tree (``clknet_2_1_0__06218_`` 0.16 fF and
``clknet_5_4__f__06218_`` 0.22 fF more in the extraction), which moves the mean of 5,519 top
registers by less than 0.1 ps. The clock nets' wiring itself is release 1.4's, and the frozen
check finds the tree unchanged. This misses the target that the tree's figures equal release
1.4's at one figure.

Worst paths at sign-off
-----------------------

Lines from sign-off's slack check, slack in ns. The tile's layout is release 1.4's, and its
lines come from its release run's sign-off of the same layout.

::

  bpe_top_eco setup/func/SS  0.033462  u_core_reset_sync/second_stage$_DFF_PN0_/QN to u_register_file/refused$_SDFFE_PP0P_/D
  bpe_top_eco hold/func/FF   0.009572  u_result_collect/data[161]$_DFF_P_/QN to u_result_collect/valid$_SDFFE_PP0P_/SI
  bpe_top_eco setup/shift/SS 4.4144    u_register_port/access_data[29]$_DFFE_PP_/QN to scan_lockup_1/D
  bpe_top_eco hold/shift/FF  0.009312  u_register_port/access_data[15]$_DFFE_PP_/QN to u_register_file/scale[15]$_SDFFE_PP0P_/D
  bpe_tile    setup/func/SS  0.03995   rst_n to u_constant_unit/u_multiplier/u_partial_gate/u_cell/ENA
  bpe_tile    hold/func/FF   0.00718   grad_data[36] to gradient_q[36]$_DFF_P_/D
  bpe_tile    setup/shift/SS 3.57      rst_n to u_constant_unit/u_multiplier/u_partial_gate/u_cell/ENA
  bpe_tile    hold/shift/FF  0.00718   grad_data[36] to gradient_q[36]$_DFF_P_/D

The ECO's worst setup path at SS moved from release 1.4's ``u_sequencer/beat_index[4]`` to
``beats_per_row[8]`` path (+38.4 ps) to the core reset's path to ``refused`` (+33.5 ps), which
shares the reset's buffer tree with the flag's reset copy.

Not checked
-----------

- The project's own equivalence check of the top (above).
- No mutant of the locked draw lands in the flag's logic. Four hand-made RTL faults (a register
  reset that clears the flag, the flag ORed after the load enable, any ``STATUS`` write that
  clears it, a read that clears it) each failed the case ``core_reset_flag`` in the simulator.
- The case sweeps the delay of a ``STATUS`` write and read against a core reset, where the
  order is free. Nothing asserts that one of the reads is still performed before the reset,
  so a change of the bench's clock phases could leave the crossing read untested.
