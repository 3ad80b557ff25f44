=========================================
Back-Propagation Engine Integration Notes
=========================================

1 Design
========

``bpe_top`` is a hardened block that computes the error gradients of a transformer layer's backward pass. The chip
places 32 copies, one beside each tensor-core cluster. Each copy takes a 512-bit AXI4-Stream input on its west edge,
gives a 512-bit AXI4-Stream output on its east edge, and is configured through a four-phase register port. The block
contains eight hardened ``bpe_tile`` partitions and twelve SRAM macros. Its outline of 120.204 x 1,031.940 um is derived
in the specification, section 6.2, and its ports are listed in the interface specification, section 1.1. The chip sees
only the top's ports. Each tile is 61.452 x 122.904 um (the specification, section 6.1).

These notes describe release 1.1, whose tile was redrawn for area and whose top was redrawn around the smaller tile.
Both levels gave SIGNOFF PASS (runs signoff_tile_1_1 and signoff_top_1_1), and the project's own checks passed on the
same routed layouts (run checks_1_1). Every figure below names its run. Release 1.6 lays the top out again with the RTL's
own ``STATUS.core_reset``, and section 12 gives what changes for the chip.

2 Hand-off Views
================

2.1 Files
---------

``make handoff`` writes the views of both levels from the routed layouts into ``build/handoff/<level>/``, where the
level is ``bpe_top`` or ``bpe_tile``. The top's files are listed below. The tile's have the same names with
``bpe_tile`` in place of ``bpe_top``.

=====================  =================  =====  ============================================  ===================
File                   Corner             Mode   Contents                                      Use at the chip
=====================  =================  =====  ============================================  ===================
``bpe_top.gds``        all                all    layout of the block with the eight tiles      assembly, DRC, LVS
                                                 merged, the memories as empty cells
``bpe_top.lef``        all                all    abstract with the outline, the signal pins    floorplan, routing
                                                 on M6, obstructions of the layers in use and
                                                 the supply pins at the bumps on M9
``bpe_top_SS.lib``     SS, 0.63 V, 100 C  func   timing model of the ports                     setup
``bpe_top_TT.lib``     TT, 0.70 V, 25 C   func   timing model of the ports                     typical timing
``bpe_top_FF.lib``     FF, 0.77 V, 0 C    func   timing model of the ports                     hold
``bpe_top.v``          all                all    routed netlist without fill and tap cells,    simulation,
                                                 which instantiates the tiles and memories     equivalence
``bpe_top_SS.spef``    SS                 all    extracted parasitics of the top's own nets    flat timing
``bpe_top_TT.spef``    TT                 all    extracted parasitics of the top's own nets    flat timing
``bpe_top_FF.spef``    FF                 all    extracted parasitics of the top's own nets    flat timing
``bpe_top_func.sdc``   all                func   clocks, port budgets and exceptions with      timing of the ports
                                                 their reasons
``bpe_top_shift.sdc``  all                shift  the scan shift clock and its port budgets     timing of the ports
=====================  =================  =====  ============================================  ===================

The tile's abstract is 61.452 x 122.904 um, with its 450 signal pins on M4 along the west and east edges (the
specification, section 6.1) and its supply pins on its M5 and M6 straps, and it obstructs M1 to M6. The top's GDS
already holds the tiles' layout. The chip needs the tile's views only to time across the hierarchy, with the netlists
and parasitics of both levels, and to trace into a tile.

The tile's timing models are timed on the parasitics that sign-off extracts. The flow extracts the tile's final DEF in
OpenROAD, as the hand-off does, and that extraction equals sign-off's net for net, with 27.29 pF of wire capacitance.
The layout tool's own extraction had given 29.98 pF, and a model timed on it differed from flat timing on sign-off's
parasitics by up to 6.6 ps (setup at ``scan_in[0]``, SS). The model of the routed tile of release 1.1, built at commit
a8d152e, is within 0.8 ps (SS) and 0.6 ps (FF) of the tile's flat timing at all 894 port checks, and the read-back of
section 2.2 repeats the comparison. The top's layout and sign-off read the same model.

The kit has one set of extraction rules, so the three SPEF files of a level hold the same extraction, made by the
extractor that sign-off runs. There is no maximum or minimum RC corner, and the corners differ only in their cell
libraries. The timing models hold the ``func`` mode, each written in a session of its own with only that corner's
libraries, from the constraints without driving cells. Each SDC stands alone: it names its clocks, port delays,
driving cells, loads and exceptions with their reasons, and counts the port delays from the clock pin of a port
register (``-reference_pin``), chosen at SS and FF together.

The kit's integrated clock gates carry a ``when`` condition on their clock arc. With ``scan_en`` held at 1 in the shift
mode, OpenSTA then passes no clock through them, and the shift SDC's reference register sits behind such a gate, so
OpenSTA with the stock libraries times no port path in shift. The read-back therefore reads copies of the sequential
libraries without that condition, as sign-off does. A timer that counts an output delay from the reference register's
early clock arrival instead of its late one reads the same SDC more pessimistically, by the difference between the two
arrivals.

2.2 Manifest and Read-back
--------------------------

``build/handoff/manifest.tsv`` lists every file of both levels with its level, kind, corner, mode, checksum and the
commit that it was built from. ``make handoff-readback`` reads the views back in OpenSTA, one session per corner and
mode, and compares them with the sign-off runs of their level at SS, TT and FF. Each level's Liberty model is also
compared with the flat timing of its ports at each corner. The tolerance is 5 ps. The table gives the largest
differences (run handoff_1_4a, on release 1.3's layouts with the models of release 1.4's views step).

================================================================  ============================  ========================
Comparison                                                        Items                         Largest difference
================================================================  ============================  ========================
top's netlist, SPEF and SDC against sign-off, SS, TT and FF       worst setup and hold, both    0.3 ps
                                                                  modes
tile's netlist, SPEF and SDC against sign-off, SS, TT and FF      worst setup and hold, both    3.3 ps (SS), 1.9 ps
                                                                  modes                         (TT), 0.8 ps (FF)
top's Liberty model against flat port timing, SS, TT and FF       2,374 port checks a corner    1.0 ps (SS), 0.6 ps
                                                                                                (TT), 0.5 ps (FF)
tile's Liberty model against flat port timing, SS, TT and FF      894 port checks a corner      0.8 ps (SS), 0.6 ps
                                                                                                (TT), 0.6 ps (FF)
LEF pins against the final DEF                                    1,194 top and 450 tile pins   none
================================================================  ============================  ========================

Both levels' models are written by the layout tool's timer with each input of a gate timed alone, as sign-off's timer
times it. Release 1.3's models were written with inputs that switch together timed as one event, which gave some
arcs a delay below every timing group of the kit's tables. The tile's model then read the hold check of
``grad_valid`` at SS as 51.0 ps against 56.9 ps flat, 5.8 ps pessimistic, because the falling ``B2`` to ``Y`` arc of
``_1889_`` (``AO221x1_ASAP7_75t_R``) on its shortest path read 38.9 ps. The kit gives that arc three ``when`` groups
and a default group, which at the path's 52 ps input slew and 0.64 fF load hold 47.1 to 53.5 ps, and sign-off's timer
takes the fastest at 44.8 ps with the early derate. The top's ``m_axis_tready`` hold check read 1.9 ps pessimistic at
FF for the same reason, at a cell whose two inputs share one net (tool notes, section Tools). Timed alone, the models
put both checks within 0.8 ps of flat timing at every corner. The tile's layout did not change, and the top's
sign-off timing on release 1.3's layout with the new tile models gave the same worst slacks as release 1.3 (setup
+24.3 ps at SS, hold +9.1 ps in func and +8.6 ps in shift at FF). The tile's clock-tree arcs, which the top's tree
stage reads, are the same as before.

The tile's netlist, SPEF and SDC read 3.2 ps less setup and 3.3 ps less hold slack at SS than sign-off. The hand-off
SDC stands alone, so it counts every port delay from one register, the one nearest the mean clock arrival at SS and
FF together (``g_lane[2].u_lane/sum_8_q[6]``), while sign-off picks the register nearest the mean at each corner.
At SS that register's clock comes 3.2 ps later on the late edge (179.9 against 176.7 ps) and 3.3 ps earlier on the
early edge (144.9 against 148.2 ps) than sign-off's, and every input path moves by that much. At TT the hold differs
by 1.9 ps, 1.6 ps of it from the register and the rest not traced, and at FF by 0.8 ps, all from the register. A chip
that times the tile with the hand-off SDC is therefore up to 3.3 ps pessimistic at its input ports. The three SPEF
files of each level are one extraction, and the tile's equal sign-off's net for net, so the corner whose file a
session reads changes nothing.

The model's setup checks on ``rst_n`` and ``reg_rst_n`` cannot be compared with flat timing, whose bound on them ignores
clock latency, and are listed by the read-back without a verdict. ``make handoff-readback-rejects`` gives the read-back
a tile model of the wrong corner, the top's SS model as its FF one, the tile's FF model relabelled with the TT
conditions and a LEF pin on the wrong layer, each of which it must reject (run handoff_1_4a).

3 Clocks
========

3.1 Sources
-----------

The block has three clock inputs, whose periods the specification, section 2.2, gives. The chip provides them as
follows.

============  ===============================================  ================================================
Clock         Source at the chip                               Relation
============  ===============================================  ================================================
``clk``       the cluster's core clock                         synchronous to the stream partners
``reg_clk``   the chip's register bus clock                    asynchronous to ``clk``
``scan_clk``  the tester's shift clock                         used only while ``test_mode`` and ``scan_en``
                                                               are both 1
============  ===============================================  ================================================

3.2 Latency
-----------

The port budgets of section 4 count from the mean clock arrival at the block's port registers (the specification,
section 10.2). The chip's tree therefore balances the block's ``clk`` pin as it would a register's clock pin with that
latency, so that the stream partners' registers and the block's port registers see the same edge. The latencies from
each clock pin at each corner are listed below, in picoseconds.

========================================================================  ==============  ==============  ==============
Latency from the block's clock pin (run)                                  SS              TT              FF
========================================================================  ==============  ==============  ==============
``clk``, mean at the 1,589 port registers (signoff_top_1_4)               449.5           341.3           281.6
``clk``, the top's own registers (checks_1_4)                             448.6 to 480.0  337.6 to 365.1  275.9 to 308.7
``clk``, the tiles' registers (checks_1_4)                                450.0 to 482.8  346.8 to 377.4  289.1 to 319.8
``reg_clk``, mean at the 73 port registers (signoff_top_1_4)              226.7           173.7           143.3
``scan_clk`` in shift, mean at 1,876 port registers (signoff_top_1_4)     514.2           389.8           321.1
========================================================================  ==============  ==============  ==============

The means at the port registers are those of sign-off's clock check, on which the port budgets rest. The ranges over all
registers come from the project's clock-tree check, which times both levels flat with sign-off's parasitics and without
derates. Every port register of ``clk`` lies within 15.4 ps of the mean at SS, 15.1 ps at TT and 17.6 ps at FF (run
signoff_top_1_4). The chip's own clock uncertainty stays within the specification's 35 ps for setup and 8 ps for hold.
Release 1.3's means at the ``clk`` port registers were 440.0, 332.3 and 271.2 ps (run signoff_top_1_3), so release
1.4's lie 9.5, 9.0 and 10.4 ps later: the top's registers now follow the tiles' earliest flops at every corner (the
specification, section 7.2). The register domain's means lie within 0.7 ps of release 1.3's. A chip that balanced the
block's pins for release 1.3 moves them by these amounts.

The table below gives the clock's arrival at each tile's clock pin, the top's part of the tree, and at that tile's
earliest flop, flat and without derates (run checks_1_4, ``make check-clock_tree``), in picoseconds. The tiles stand
in one column from tile 0 at the north to tile 7 at the south.

========  ======  ======  ======  ======  ======  ======
Tile      pin SS  flop    pin TT  flop    pin FF  flop
                  SS              TT              FF
========  ======  ======  ======  ======  ======  ======
0         307.4   453.0   242.0   349.4   205.2   291.2
1         306.3   452.8   241.9   349.9   205.7   292.3
2         309.0   454.8   244.5   352.1   208.9   295.0
3         307.2   453.0   242.7   350.2   207.1   293.2
4         306.4   452.0   242.2   349.6   206.4   292.5
5         306.9   452.6   242.8   350.2   207.0   293.1
6         303.6   450.0   238.8   346.8   202.5   289.1
7         303.6   450.0   238.9   346.8   202.6   289.1
spread    5.5     4.8     5.7     5.2     6.3     6.0
========  ======  ======  ======  ======  ======  ======

The pins and the earliest flops meet the release 1.2 target of 12.5 ps at every corner (the specification, section
7.2), and the skew across the block is 34.2, 39.8 and 43.9 ps, within its 100 ps limit.

4 Port Budgets
==============

The budgets below hold at the block's pins, counted from the mean clock arrival at the port registers. They stand in
the block's constraints and in its sign-off configuration. An input or output delay is the time that the chip's path
outside the pin may take, and the block keeps the rest of the period. Every input is driven by a ``BUFx4_ASAP7_75t_L``
and every output is loaded with 10 fF, in both modes.

=====  ============  ==================================================  ==============  ==============
Mode   Clock         Ports                                               Input delay     Output delay
=====  ============  ==================================================  ==============  ==============
func   ``clk``       ``s_axis_tdata``, ``s_axis_tvalid``,                0 to 530 ps
                     ``s_axis_tlast``, ``s_axis_tdest``,
                     ``m_axis_tready``
func   ``clk``       ``s_axis_tready``, ``m_axis_tdata``,                                0 to 590 ps
                     ``m_axis_tkeep``, ``m_axis_tvalid``,
                     ``m_axis_tlast``
func   ``clk``       ``scan_in``, ``scan_en``, ``test_mode``, held by    0 to 470 ps
                     case analysis
func   ``clk``       ``scan_out``, held by case analysis                                 0 to 470 ps
func   ``reg_clk``   ``reg_req``, ``reg_write``, ``reg_addr``,           0 to 4.5 ns
                     ``reg_wdata``
func   ``reg_clk``   ``reg_ack``, ``reg_rdata``                                          0 to 4.5 ns
func   none          ``rst_n``, ``reg_rst_n``, at most 1,176 ps to any   none
                     endpoint, no hold check
shift  ``scan_clk``  every stream, register and scan port and both       0 to 4 ns       0 to 4 ns
                     resets, with ``test_mode`` and ``scan_en`` at 1
=====  ============  ==================================================  ==============  ==============

``rst_n`` also gates ``s_axis_tready`` and ``m_axis_tvalid`` through one gate each, without a register, so that no
stream beat crosses in a cycle in which it is low. For that rule to hold at the chip's stream partners, the chip drives
``rst_n`` from a register on ``clk``. The block's constraints give ``rst_n`` no input delay and bound the path from its
pin to each output by one core period, together with the partner's output delay of 590 ps, which leaves the block at
most 586 ps (the specification, section 10.2). The chip's register and its wire to the pin must fit in the slack that
the block leaves of these 586 ps, and the chip times the path from its register through the block to the partners as one
path. In the run signoff_top_1_1 no path to either output, from ``rst_n`` or from a register, had less than
122.8 ps of slack at SS.

5 Register Port
===============

The chip's register master follows the four-phase handshake of the interface specification, section 4.1. All six
signals are timed by ``reg_clk`` with the delays of section 4. The time from ``reg_req`` to ``reg_ack`` spans a few
cycles of both clocks and is not fixed, so the master waits for ``reg_ack`` and never counts cycles.

The master writes the configuration only while ``STATUS.busy`` is 0. A write performed while busy, or with an invalid
value, is acknowledged but refused and sets ``STATUS.refused``. The master therefore reads ``STATUS`` after a
configuration sequence and clears ``STATUS.refused`` by writing 1 to it. ``INV_LEN`` holds 1 / ``ROW_LEN`` for layer
norm, and the master writes it together with ``ROW_LEN``.

From release 1.5 the master also clears ``STATUS.core_reset`` before a configuration sequence, by writing 1 to bit 3,
and reads it with ``STATUS.refused`` afterwards. Bit 3 at 1 means that a core reset came in between and returned the
configuration registers to their reset values, so the master writes them again. Release 1.4's top reads bit 3 as 0
(the interface specification, section 4.5).

6 Streams
=========

Both streams follow AXI4-Stream with these signals only: ``tdata``, ``tvalid``, ``tready`` and ``tlast`` on both,
``tdest`` on the input and ``tkeep`` on the output. Every stream pin is registered beside the pin, in the middle of its
edge (the specification, section 6.4). The formats of the beats and the number of output beats of each row group are
given in the interface specification, section 3.

The producer keeps the following rules:

- The memories are loaded, in stream order, before the data beats that read them.
- A layer-norm row group is never sent between the first and the last beat of a statistics load. It would wait for the
  end of the load, which stands behind it, and the input would stop.
- The row statistics of successive layer-norm groups stand in the statistics memory in the order of the groups,
  counted from the last statistics load.
- Each row group is complete. A softmax or layer-norm group carries its gradients twice, once per pass.

The consumer may hold ``m_axis_tready`` low for any number of cycles. In matrix mode the block takes one input beat per
cycle while both streams are ready, and the top testbench's workload run sustained 94.74 of the 96
multiply-accumulates per cycle (run signoff_top_1_1).

7 Power
=======

7.1 Bumps and Supply Pins
-------------------------

The block expects the bump array of the specification, section 8.1. It is centred on the block at 50 um pitch and has
three columns of 21 rows, 63 bumps in all, 32 on VDD and 31 on VSS, with VDD and VSS alternating along each row and
each column. In the routed block (run signoff_top_1_1) the bumps stand at the places below, counted from the block's
south-west corner. The rows at 15.97 + 100 n run from n = 0 to 10 and those at 65.97 + 100 n from n = 0 to 9.

========  ==========  ============================  ============================
Column    x (um)      VDD bumps, y (um)             VSS bumps, y (um)
========  ==========  ============================  ============================
0         10.102      15.97 + 100 n, 11 bumps       65.97 + 100 n, 10 bumps
1         60.102      65.97 + 100 n, 10 bumps       15.97 + 100 n, 11 bumps
2         110.102     15.97 + 100 n, 11 bumps       65.97 + 100 n, 10 bumps
========  ==========  ============================  ============================

Release 1.0's taller block had 22 rows, 66 bumps, at other places, so a chip floorplan drawn for release 1.0 must take
the new sites. Under each column six straps 2 um wide run on M9, VDD and VSS in turn from the west, 3.2 um apart. Each
bump is three supply pins on M9 in the LEF, one over each strap of its net, 2 um wide and as long as the 16 um pad. The
pins stand at the offsets below from the column's centre, and the pad of a bump must join its three pins.

=======  ==========================================  ==========
Net      Strap and pin centres from the column (um)  Pins
=======  ==========================================  ==========
VDD      -8.0, -1.6, +4.8                            96
VSS      -4.8, +1.6, +8.0                            93
=======  ==========================================  ==========

The chip places each copy on its own bump grid so that these sites coincide with bumps of the same net. M8 and M9 over
the block carry power only, and no signal of the chip may cross the block above M7. Sign-off feeds each supply pin at
five points spread over the pad, 480 points on VDD and 465 on VSS, as the top's bump configuration lists them (run
signoff_top_1_1).

7.2 IR-Drop Shares
------------------

The specification's limits are a static drop of 3% per rail at 1.25 times the power-virus power and 2% at every clock
buffer and clock gate. The power virus is the testbench's workload run, and the drop scales with current, so at the
workload's power the limits are 2.4% and 1.6%. The drops of the two levels add, and the specification, section 8.2,
shares the limits between the top, from the bumps to the tiles' power pins, and each tile, from its pins to its cells.
The table gives, at the workload's power and in percent of 0.7 V, the shares, the drops measured with ideal supplies at
the bumps, and what each leaves to the chip ahead of the bumps.

==================================================  ====================  ====================  ================
Item                                                Per rail              At clock cells        Run
==================================================  ====================  ====================  ================
limit                                               2.4%                  1.6%
top's share                                         1.4%                  1.4%
tile's share                                        0.4%                  0.2%
left to the chip by the shares                      0.6%                  none
top alone, VDD / VSS                                0.975% / 0.924%                             signoff_top_1_1
tile alone, VDD / VSS                               0.162% / 0.172%                             signoff_tile_1_1
flat at a tile's clock cells, VDD / VSS                                   0.376% / 0.390%       checks_1_1
flat at the top's own clock cells, VDD / VSS                              0.955% / 0.924%       checks_1_1
left to the chip by the measured drops, VDD / VSS   1.263% / 1.304%       0.645% / 0.676%
==================================================  ====================  ====================  ================

The tile's worst drop on both rails is at a clock leaf buffer (1.13 mV on VDD and 1.20 mV on VSS, run signoff_tile_1_1),
so it is also the tile's drop at its clock cells, within the tile's 0.2%. The per-rail figure left by the measured drops
adds the worst drop of each level, although the two worst points lie apart, and is therefore a lower bound. The shares
take the whole clock-cell limit, and on the shares alone the chip may add nothing ahead of the bumps. On the measured
drops the top's own clock cells bind, at the clock gate of weight memory 2 on VDD and at a clock leaf buffer of the
input slice on VSS (run checks_1_1). The package and the bumps may then drop at most 0.645% (4.5 mV) on VDD and 0.676%
(4.7 mV) on VSS at the workload's power, and 1.25 times as much at 1.25 times that power. These drops rest on the
memories' power of section 7.3 and are estimates.

7.3 Power at the Workload
-------------------------

Sign-off measured the power below at TT in the func mode. The tile's figure comes from the activity of the tile
testbench's workload run, and the top's from the top testbench's workload run from 1,296.54 to 2,820.64 ns. The activity
comes from a simulation without cell delays, so glitch power is left out.

====================================================================  =======================  ==================
Part                                                                  Power (mW)               Run
====================================================================  =======================  ==================
eight tiles, 7.84 mW each                                             62.7                     signoff_tile_1_1
twelve memories, 3 mW each as the sign-off configuration counts them  36.0                     signoff_top_1_1
twelve memories, the placeholder power of their models                28.8                     signoff_top_1_1
the top's own cells                                                   18.2                     signoff_top_1_1
block                                                                 145.8                    signoff_top_1_1
====================================================================  =======================  ==================

The tile's power fell from 8.57 mW in release 1.0 (run signoff_tile_final) to 7.84 mW, of which the clock takes 1.27 mW
(run signoff_tile_1_1). The block's power fell from 152.0 mW (run signoff_top_balanced) to 145.8 mW. At 0.7 V the block
draws about 208 mA at the workload, and the 32 copies about 4.66 W.

8 Scan and Test
===============

8.1 Chains
----------

The block has eight scan chains, one per tile row. Chain k runs from ``scan_in[k]`` on the west edge through the k-th
eighth of the top's scan flops, counted from the north, then through a lockup latch into tile k's six chains in series,
and from the tile's last chain to ``scan_out[k]`` on the east edge. Chains 0 and 1 also carry the flops of the register
domain, after the core flops of their eighth and behind a lockup latch of their own. Each tile adds 3,631 flops in six
chains of 605 to 606, its 7 spare flops among them, and the top's 6 spare flops lie in their eighths, the one of the
register domain on chain 0 (the specification, sections 9.1 and 13). The pins of chain k stand within the height of tile
k. In the routed block the ``scan_in`` pins stand from 88.528 um (chain 7) to 990.928 um (chain 0) above the block's
south edge, and the ``scan_out`` pins from 126.160 um (chain 7) to 905.936 um (chain 0) (run signoff_top_1_1). The
chains are listed below with the flops, latches and inversions that the shift check traced (run checks_1_3).

=====  ================  =================  ========  ==============  ==========
Chain  Input             Output             Flops     Lockup latches  Inversions
=====  ================  =================  ========  ==============  ==========
0      ``scan_in[0]``    ``scan_out[0]``    4,330     2               4,382
1      ``scan_in[1]``    ``scan_out[1]``    4,330     2               4,364
2      ``scan_in[2]``    ``scan_out[2]``    4,331     1               4,355
3      ``scan_in[3]``    ``scan_out[3]``    4,330     1               4,346
4      ``scan_in[4]``    ``scan_out[4]``    4,330     1               4,346
5      ``scan_in[5]``    ``scan_out[5]``    4,331     1               4,347
6      ``scan_in[6]``    ``scan_out[6]``    4,330     1               4,398
7      ``scan_in[7]``    ``scan_out[7]``    4,331     1               4,361
=====  ================  =================  ========  ==============  ==========

ASAP7's scan flop has only an inverted output, so each chain inverts at every flop, and a chain with an odd count of
inversions delivers the complement of the bit shifted in, as chains 2, 5 and 7 do. The reset synchronizer and
synchronizer flops are not scanned. A full load takes 4,331 cycles of ``scan_clk``, 43.3 us at 100 MHz. The clock-tree
stage writes the order of every element to ``build/bpe_top/reports/6_cts.chains.tsv``. The shift simulation of the
routed block through every chain lost and flipped no bit, and flat timing of the shift mode met setup by 1,501.1 ps and
hold by 20.4 ps at SS and setup by 1,712.9 ps and hold by 6.6 ps at FF (run checks_1_3).

8.2 Test Protocol
-----------------

The table lists the settings of the test inputs in each step.

==========  =============  ===========  ================================================  =====================
Step        ``test_mode``  ``scan_en``  Clocks                                            Resets
==========  =============  ===========  ================================================  =====================
functional  0              0            ``clk`` and ``reg_clk``                           through synchronizers
shift       1              1            ``scan_clk`` reaches every scanned flop of both   held at 1
                                        domains
capture     1              0            one pulse of ``clk`` or of ``reg_clk``, never     act directly
                                        both
==========  =============  ===========  ================================================  =====================

The clock multiplexers select ``scan_clk`` only when ``test_mode`` and ``scan_en`` are both 1. Clock gates take
``scan_en`` on their test enable, and every gated clock runs in shift. The lockup latches let shift hold at any skew
between the trees within the specification's limits. The crossings between the core and register domains are not timed
in any mode, so a capture that pulses both clocks gives undefined values, and the pattern generator is told that the
two clocks never capture together. With ``test_mode`` = 1 the reset synchronizers are bypassed and the reset ports act
directly, so the tester holds ``rst_n`` and ``reg_rst_n`` at 1 during shift. ``scan_en`` reaches every scanned flop
through a buffer tree inside the block, and the chip holds it and ``test_mode`` static within each step. ``clk``,
``reg_clk`` and ``scan_clk`` are low whenever ``scan_en`` or ``test_mode`` changes.

Shift does not access the memories. A capture, or the first edges of ``clk`` after a shift, can write them, so their
contents are undefined after a scan test and are loaded again.

9 Resets
========

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Each may be asserted at any time and for any
length, and each is synchronized inside the block. Either domain can be reset alone while the other keeps running. The
outcomes are given in the interface specification, sections 5 and 6. At power-up the chip takes the block out of reset
in the order below.

=====  ==============================================================================================================
Step   Action
=====  ==============================================================================================================
1      Hold ``rst_n`` and ``reg_rst_n`` at 0, and ``test_mode`` and ``scan_en`` at 0, until ``clk`` and ``reg_clk``
       run.
2      Release ``reg_rst_n`` and ``rst_n`` in either order, ``rst_n`` from the chip's register on ``clk`` (section
       4). The core leaves reset at the second rising edge of ``clk`` after ``rst_n`` rises, and ``s_axis_tready``
       rises no earlier than the third. A register request made before then waits until the core leaves reset.
3      Write the configuration through the register port while ``STATUS.busy`` is 0, then check ``STATUS.refused``.
4      Load the weight, saved-value and statistics memories, whose contents are not reset.
5      Send the row groups that read them.
=====  ==============================================================================================================

A later core reset alone keeps the memories' contents but returns the registers to their reset values. The chip then
writes the configuration again before the next row group (the interface specification, section 5.1). From release 1.5
``STATUS.core_reset`` reads 1 after every core reset until the master clears it, so the master can see a core reset
that it did not order (section 5).

10 Spare Cells
==============

Both levels carry spare cells for changes that keep the base layers: 24 clusters of 343 cells in the tile and 80
clusters of 578 cells at the top (the specification, section 13, lists the cells). Each spare is named
``spare_NN_ROLE`` (cluster NN, role ``flop0``, ``inv0``, ``inv1``, ``nand2``, ``nor2``, ``ao21``, ``ao22``,
``aoi22``, ``oa21``, ``xor2``, ``buf2``, ``buf4``, ``hold``, ``tie_high`` or ``tie_low``), and each cluster's tie
nets are ``spare_NN_high`` and ``spare_NN_low``. The spares are in the hand-off netlist and in the GDS. Their inputs
sit on their cluster's tie nets and their outputs are open, so they draw only leakage. The spare flops lie on the scan
chains and are clocked by the ungated tree, so shift and capture pass through them like every other flop.

A metal-only change uses them as follows.

1. Find the cluster nearest the logic to change in ``make spare-report`` (the report lists each cluster's place, cells,
   the farthest cell it serves and the setup slack near it beside the delay of a detour of twice its reach).
2. Move the spare's inputs from the tie nets to the nets of the change, and connect its output. Keep the tie cells and
   the tie nets of the other inputs. A spare flop keeps SE, SI, QN and CLK as they are and takes the change on D. To
   replace a clock-gated pipeline register, put the cluster's AO22x1 in front of D as the enable multiplexer (the
   flop's own QN through an INVx1 as the held value), an AOI22xp5 or NOR2x1 for the synchronous reset, and an INVx1
   after QN for a true output.
3. Keep every cell's master and place, the fill included, and route only the changed nets. Sign-off's frozen check with
   the base layers kept then proves that no cell moved or changed.

A change on a tile is made once and appears in all eight copies. The tile's spares are within 15 um of every tile cell
(30 um to a spare flop) and the top's within 25 um of every top cell. A detour of twice that length, unrepeated on M2
and M3 from an x1 gate, adds about 32 ps at SS for 30 um and 57 ps for 50 um by the report's wire model, so a change at
the top's edge of reach needs a path with that much setup slack or a spare buffer on the way. The top has six spare flops only, beside the
few ungated clock leaves that drive flops, so most top registers lie far from a spare flop of their domain (up to 510 um
in release 1.4, run checks_1_4). A change that needs a top flop far from these uses a spare flop's clock as it stands
and a repeater on the data, or a new base layer.

Release 1.5 used 15 of the top's spares for ``STATUS.core_reset`` (the specification, section 14.3). The top of release
1.6 is laid out anew from RTL that holds the flag, so all 578 of its spares are free.

11 Limits of the Views
======================

The views rest on the checks that sign-off could make with this kit and these memory models. What they leave out or
estimate is listed below.

================  =======================================================================  ======================
Item              What is left out or estimated                                            Run
================  =======================================================================  ======================
memory timing     The SRAM macros have typical timing views only, derated by 10% instead   signoff_top_1_1
                  of 5%. Every path through a memory is an estimate.
memory power      The models carry a placeholder power, and sign-off adds 3 mW a macro.    signoff_top_1_1
                  The block's power and drop are estimates.
memory layout     The macros have no layout. The top's GDS holds them as empty cells, DRC  signoff_top_1_1
                  and LVS take them as their LEF pins, and the chip merges the real
                  memories' layouts.
DRC               The deck ran on a drawn sample of windows, 36 of the tile's 91 and 271   signoff_tile_1_1,
                  of the top's 1,352, and judges no rule that stock blocks also break.     signoff_top_1_1
LVS               The kit has no LVS deck. Sign-off traced the metal and vias to the       signoff_tile_1_1,
                  cells' pins without extracting devices, and the top's LVS traced each    signoff_top_1_1
                  tile to its pins only.
antennas          The kit has no antenna rules, and no antenna check was made.             signoff_tile_1_1,
                                                                                           signoff_top_1_1
equivalence       The tile's netlist is not fully proved equal to its RTL. 368 of its      signoff_tile_1_1
                  10,945 compare points rest on 64 random runs of 20,000 cycles (the
                  specification, section 12.4). Both levels were compared with
                  ``scan_en`` = 0, and the scan path rests on the shift simulation.
power and drop    The activity has no glitches, and the drop is static, with ideal         signoff_tile_1_1,
                  supplies at the bumps. Dynamic drop was not analysed.                    signoff_top_1_1
Liberty views     The timing models hold the ``func`` mode. The shift mode is timed by
                  the ``shift`` constraints with the netlists and parasitics.
================  =======================================================================  ======================

12 Release 1.6
==============

12.1 Changes
------------

Release 1.6 mends two faults of the RTL and lays the top out again from RTL that holds ``STATUS.core_reset``, which
release 1.5 added by a metal-only change. A statistics load that meets a layer-norm pass 1 under way now leaves that
group its row statistics, and the next group starts from the first row of the new contents (the interface
specification, section 6). The assertions of both levels are disabled in scan shift, which matters to a chip whose own
RTL simulations shift with the block's assertions on (the specification, section 4.6). The flag behaves as in release
1.5.

The tile's netlist and layout are release 1.4's, byte for byte, and so are its views. The top is a new layout by the
flow of release 1.4 with release 1.4's outline, floorplan, macro places, bumps, supply pins and order of signal pins.
The pin placer puts 589 of the 1,192 signal pins elsewhere along their edges, which the table lists against release
1.4 and 1.5. A chip that integrated either takes the top's new abstract, netlist, GDS, parasitics, timing models and
constraints, and routes to the new pin places.

====================================  =====  ===================================================
Pins                                  Count  Move along the edge
====================================  =====  ===================================================
``m_axis_*`` (east)                   579    3.584 um south
``scan_out`` (east)                   4      0.256 um south to 3.584 um south, or 0.512 um north
``reg_clk``, ``scan_clk`` (west)      2      4.608 um north
``rst_n``, ``reg_rst_n`` (west)       2      3.328 and 2.816 um north
``test_mode`` (west)                  1      3.072 um north
``scan_en`` (west)                    1      5.632 um south
====================================  =====  ===================================================

12.2 Build and Sign-off
-----------------------

``make signoff`` builds both levels to GDS, checks the tile's final layout against release 1.4's sums in
``signoff/release_1_4.sha256``, runs sign-off with ``signoff/bpe_tile.toml`` and ``signoff/bpe_top.toml``, and runs the
project's checks on the top. The top bench runs on a copy that ``make top-bench`` makes, because the locked cases
expect ``STATUS`` bit 3 to read 0 (the specification, section 12.2). ``make handoff`` writes the views of both levels
under ``build/handoff/<level>/`` as section 2 gives.

Release 1.5's change is built at commit d628da6 by ``make eco-layout`` and judged with ``signoff/bpe_top_eco.toml``.
Its patches and scripts stay in the tree, and the Makefile of release 1.6 leaves them out (the specification, section
14.3).
