=========================================
Back-Propagation Engine Integration Notes
=========================================

1 Design
========

``bpe_top`` is a hardened block that computes the error gradients of a transformer layer's backward pass beside one
tensor-core cluster, and the chip carries 32 copies. Each takes a 512-bit AXI4-Stream input on its west edge, gives a
512-bit AXI4-Stream output on its east edge, and is configured through a four-phase register port. The block contains
eight hardened ``bpe_tile`` partitions and twelve SRAM macros. Its outline is derived in the specification, section 6.2,
and its ports are listed in the interface specification, section 1.1. The chip sees only the top's ports.

2 Clocks and Resets
===================

2.1 Clocks
----------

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

The block's Liberty model holds the insertion delay from the ``clk`` pin to the port registers, and the port budgets
count from the mean clock arrival at those registers (the specification, section 10.2). The chip's tree therefore
balances the block's ``clk`` pin as it would a register's clock pin with that latency. The chip's clock uncertainty
stays within the specification's.

2.2 Resets
----------

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Each may be asserted at any time and for any
length, and each is synchronized inside the block. Either domain can be reset alone while the other keeps running. The
outcomes are given in the interface specification, sections 5 and 6.

``rst_n`` also gates ``s_axis_tready`` and ``m_axis_tvalid`` through one gate each, without a register, so that no
stream beat crosses in a cycle in which it is low. For that rule to hold at the chip's stream partners, the chip drives
``rst_n`` from a register on ``clk``. The block's constraints give ``rst_n`` no input delay and bound the path from its
pin to each partner by one core period, with the partner's output delay of 590 ps, so the block takes at most 586 ps
(the specification, section 10.2). The chip's register and its wire to the pin must fit in the slack that the block
leaves of these 586 ps, and the chip times the path from its register to the partners as one path. At the first
placement the block used 304 ps of the 586 ps, an estimate on placement wires.

At power-up both resets are held low until both clocks run. The memories are loaded before the first row group that
reads them, because their contents are not reset.

3 Register Port
===============

The chip's register master follows the four-phase handshake of the interface specification, section 4.1. All six
signals are timed by ``reg_clk`` with the delays of the specification, section 10.2. The time from ``reg_req`` to
``reg_ack`` spans a few cycles of both clocks and is not fixed, so the master waits for ``reg_ack`` and never counts
cycles.

The master writes the configuration only while ``STATUS.busy`` is 0. A write performed while busy, or with an invalid
value, is acknowledged but refused and sets ``STATUS.refused``. The master therefore reads ``STATUS`` after a
configuration sequence and clears ``STATUS.refused`` by writing 1 to it. ``INV_LEN`` holds 1 / ``ROW_LEN`` for layer
norm, and the master writes it together with ``ROW_LEN``.

4 Streams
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

The consumer may hold ``m_axis_tready`` low for any number of cycles. In matrix mode the block sustains one input beat
per cycle while both streams are ready.

5 Scan and Test
===============

5.1 Chains
----------

The block has eight scan chains, one per tile row. Chain k runs from ``scan_in[k]`` on the west edge beside tile k,
through tile k's six chains in series and the top's flops near tile k, to ``scan_out[k]`` on the east edge beside tile
k. The specification, section 9.1, gives their lengths from the scan flop counts, and the scan stitching, which follows
placement, reports the exact order of every chain. ASAP7's scan flop has only an inverted output, so each chain inverts
at every flop. The reset synchronizer and synchronizer flops are not scanned.

A lockup latch stands wherever a chain passes between two clock trees: out of a tile into the top's flops, and
between the register domain and the core domain. Shift therefore holds at any skew within the specification's limits.

5.2 Test Control
----------------

The table lists the settings of the test inputs.

===============  =============  ===========  =========================================================
Step             ``test_mode``  ``scan_en``  Clocks
===============  =============  ===========  =========================================================
functional       0              0            ``clk`` and ``reg_clk``
shift            1              1            ``scan_clk`` reaches every scanned flop of both domains
capture          1              0            one pulse of ``clk`` or of ``reg_clk``, never both
===============  =============  ===========  =========================================================

The clock multiplexers select ``scan_clk`` only when ``test_mode`` and ``scan_en`` are both 1. Clock gates take
``scan_en`` on their test enable. The crossings between the core and register domains are not timed in any mode, so a
capture that pulses both clocks gives undefined values, and the pattern generator is told that the two clocks never
capture together. With ``test_mode`` = 1 the reset synchronizers are bypassed and the reset ports act directly, so the
tester holds ``rst_n`` and ``reg_rst_n`` at 1 during shift. ``scan_en`` reaches every scanned flop through a buffer tree
inside the block, and the chip holds it static within each step.

6 Hand-off Views
================

The Makefile builds the views below from a clean checkout. They are written for both levels from the routed
databases, and the top's views reference the tile's. Until routing has run, only the tile's abstract and its timing
model exist, written from its placed layout for the top's floorplan and placement.

==========  ================================================================  =====================================
View        Contents                                                          Use at the chip
==========  ================================================================  =====================================
GDS         layout of the top with the tiles and macros merged, and of the    assembly, DRC and LVS
            tile alone
LEF         abstract with outline, pins, routing obstructions up to M7,       floorplan and routing
            and supply pins at the bump sites on M9
Liberty     timing model of the ports at the slow and fast corners, in the    chip timing
            ``func`` and ``shift`` modes
netlist     routed Verilog of the top and of the tile                         simulation and equivalence
SPEF        extracted parasitics of each level                                flat timing across the hierarchy
SDC         constraints of the top by mode, ``func`` and ``shift``            port budgets and the chip's timing
==========  ================================================================  =====================================

The SRAM macros have typical timing views only and carry no power in their models, so timing through them and the
block's power are estimates.

7 Power and IR Drop
===================

The block expects the bump array of the specification, section 8.1, with 66 bumps at 50 um pitch in three columns of
22, centred on the block, landing on its M9 straps. VDD and VSS alternate along each row and each column. Each bump is
three supply pins on M9 in the LEF, 16 um long over the three straps of its net, which its pad must join, and the chip
places the block on its own bump grid so that they coincide. M8 and M9 over the block carry power only.

The static drop limits count from the bumps. The specification, section 8.2, shares them between the top, from the
bumps to the tiles' power pins, and each tile, from its pins to its cells, at the power of the testbench's workload run,
which is the power virus. The drops of the two levels add, and the tile's clock cells keep their own part. Any drop
ahead of the bumps, in the package and the bumps themselves, is outside these shares and is budgeted by the chip.
