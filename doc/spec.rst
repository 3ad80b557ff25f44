=====================================
Back-Propagation Engine Specification
=====================================

1 Design
========

1.1 Function
------------

The back-propagation engine (BPE) computes the error gradients of a transformer layer's backward pass. One unit stands
beside each tensor-core cluster of the accelerator, which carries 32 of them. A unit holds eight identical gradient tiles
(``bpe_tile``) under one top (``bpe_top``), in ASAP7, with a core clock of 850 MHz.

The eight tiles work in lockstep on eight rows at once. Every data beat of the 512-bit input stream carries four BF16
values for each tile. Each tile has ``LANES`` dot-product lanes, and each lane multiplies four BF16 pairs per cycle and
accumulates in FP32. The unit therefore performs 32 x ``LANES`` multiply-accumulates per cycle in matrix mode.

The register ``MODE`` selects one of three operations. The table gives what each pass computes for one row, where g is
the incoming gradient, w_l the transposed-weight row of lane l, p the saved softmax probability, x the saved
normalized activation, N the row length, S the softmax scale and r the row's reciprocal standard deviation.

===============  ==============================================  =========================  ================
Mode             Pass 1 (row sums)                               Pass 2 (per element)       Results per row
===============  ==============================================  =========================  ================
matrix (0)       lane l: sum of g·w_l                            none                       ``LANES`` BF16
softmax (1)      lane 0: s = sum of g·p                          S·p·(g - s)                N BF16
layer norm (2)   lane 0: a = sum of g, lane 1: b = sum of g·x    r·(g - a/N - x·b/N)        N BF16
===============  ==============================================  =========================  ================

The layer-norm gradient arrives with the affine scale already applied. Softmax and layer-norm rows cross a tile twice,
once per pass, so they run at half rate. Section 3 defines every result bit for bit.

1.2 Parameters
--------------

The parameters below are fixed in the package ``bpe_pkg``. No instance overrides them.

==================  =======  ==============================================================
Name                Value    Meaning
==================  =======  ==============================================================
``LANES``           3        dot-product lanes per tile, 2 to 4 accepted (section 11)
``TILES``           8        tiles under the top
``ELEMENTS``        4        BF16 elements in one 64-bit vector
``TILE_LATENCY``    12       tile latency L in enabled cycles (section 4.4)
``PASS_GAP``        16       gap G in enabled cycles between pass 1 and pass 2 (section 4.5)
==================  =======  ==============================================================

2 Levels, Clocks, Modes and Resets
==================================

2.1 Levels
----------

The design has two levels. These names are used by the sign-off configurations and are kept exactly.

=======  ============  =================================================  ===============================
Level    Module        Implementation                                     Sign-off configuration
=======  ============  =================================================  ===============================
tile     ``bpe_tile``  hardened partition, placed eight times             ``signoff/bpe_tile.toml``
top      ``bpe_top``   own logic flat, eight tiles, twelve SRAM macros    ``signoff/bpe_top.toml``
=======  ============  =================================================  ===============================

2.2 Clocks
----------

The unit has three clocks. The two 100 MHz clocks are asynchronous to ``clk`` and to each other.

============  ============  ==========  ===================================================
Clock         Port          Period      Reaches
============  ============  ==========  ===================================================
``clk``       ``clk``       1.176 ns    core logic of the top and every tile
``reg_clk``   ``reg_clk``   10 ns       register port logic only
``scan_clk``  ``scan_clk``  10 ns       every scanned flop, in shift mode only
============  ============  ==========  ===================================================

Setup is timed at the slow corner (SS, 0.63 V, 100 C) and hold at the slow and fast (FF, 0.77 V, 0 C) corners, with
35 ps of setup uncertainty, 8 ps of hold uncertainty and 5% derates. The SRAM macros have a typical view only, so their
timing figures are estimates.

2.3 Modes
---------

The top has two clock multiplexers behind the wrapper ``bpe_clock_mux``, one for the core domain and one for the register
domain. Each selects ``scan_clk`` only when ``test_mode`` and ``scan_en`` are both 1. The table lists the modes.

=========  =============  ===========  ===============================  ================================
Mode       ``test_mode``  ``scan_en``  Clocks at the flops              Timed by
=========  =============  ===========  ===============================  ================================
func       0              0            ``clk``, ``reg_clk``             the ``func`` constraints
shift      1              1            ``scan_clk`` in both domains     the ``shift`` constraints
capture    1              0            ``clk`` or ``reg_clk``           the ``func`` constraints
=========  =============  ===========  ===============================  ================================

The tile has one clock port, ``clk``, which carries the core clock in ``func`` and the scan clock in ``shift``.
Section 9 gives the capture rules.

2.4 Resets
----------

The core domain resets from ``rst_n`` and the register domain from ``reg_rst_n``. Both are active low. Each passes
through a two-flop reset synchronizer (wrapper ``bpe_reset_sync``) in its own domain, which asserts asynchronously and
releases after two rising edges of the domain's clock. In test mode the synchronizers are bypassed and the ports act
directly.

Behind the synchronizers every functional flop uses a synchronous reset, because no ASAP7 scan flop has a reset pin.
Only control state is reset. Datapath registers and memory contents are not. The tile receives the synchronized core
reset on its port ``rst_n`` and treats it as synchronous. The outcome of each reset alone, at every port, is given in the
interface specification, section 5.

3 Arithmetic
============

The arithmetic is BF16 in and out with FP32 accumulation. This section is the reference for the model and the RTL,
which must agree bit for bit.

3.1 Formats
-----------

The two formats have the fields below, both with an exponent bias of 127.

=======  ======  ==========  ==========
Format   Sign    Exponent    Fraction
=======  ======  ==========  ==========
BF16     15      14:7        6:0
FP32     31      30:23       22:0
=======  ======  ==========  ==========

An operand is classed by its exponent field e and fraction f as follows.

===========  ==========  ==========================================
e            f           Taken as
===========  ==========  ==========================================
0            any         zero (subnormal inputs are zero)
1 to 254     any         (-1)^s x 1.f x 2^(e-127)
255          0           infinity of sign s
255          not 0       NaN
===========  ==========  ==========================================

Results are encoded as follows. Every zero result is +0, whether exact or flushed.

=================  ==========  ==============
Result             BF16        FP32
=================  ==========  ==============
zero               0x0000      0x00000000
NaN                0x7FC0      0x7FC00000
+infinity          0x7F80      0x7F800000
-infinity          0xFF80      0xFF800000
=================  ==========  ==============

3.2 Special Values and Rounding
-------------------------------

The following rules hold for every operation of section 3.3, in this order:

1. Any NaN operand gives NaN.
2. Infinity times zero gives NaN.
3. A sum whose terms include infinities of both signs gives NaN.
4. Otherwise an infinite operand or product gives infinity with the sign of that product or term.

These results bypass the finite datapath. All other results are rounded to nearest, ties to even, only at the rounding
points named in section 3.3. A result is rounded at the target precision with an unbounded exponent. A rounded result
whose biased exponent is 255 or more then becomes infinity of its sign, and one whose biased exponent is 0 or less
becomes +0.

3.3 Named Operations
--------------------

The model implements each operation below as a function, and the RTL as a unit. Products of BF16 values are exact.

``fp32_add(x, y)``
  The exact sum of two FP32 values, rounded once to 24 significant bits, with the rules of section 3.2.

``fp32_mul(x, y)``
  The exact product of two FP32 values, rounded once to 24 significant bits, with the rules of section 3.2.

``to_bf16(x)``
  An FP32 value rounded from 24 to 8 significant bits. A carry out of the fraction increments the exponent and can give
  infinity. An infinity keeps its sign, NaN gives 0x7FC0 and zero gives 0x0000.

FOUR-TERM SUM
  The sum of four products a_k·b_k of BF16 pairs (k = 0 to 3), as one lane forms it from one beat.
  Each term is defined by its sign, its 16-bit significand product P_k and its 9-bit biased exponent sum
  E_k, where m denotes the 8-bit significand 1.f of a BF16 value as an integer from 128 to 255.

  ::

      s_k  = sign(a_k) xor sign(b_k)
      P_k  = m(a_k) * m(b_k)
      E_k  = e(a_k) + e(b_k)
      term = (-1)^s_k * P_k * 2^(E_k - 254 - 14)

  A term with either input zero has P_k = 0 and takes no part in the largest exponent. If all four terms are
  zero the result is +0. Otherwise the terms are aligned in a 24-bit window and added exactly.

  ::

      Emax = largest E_k over the nonzero terms
      A_k  = floor( P_k * 2^8 / 2^(Emax - E_k) )     (a shift of 24 or more gives 0)
      Z    = sum over k of (-1)^s_k * A_k            (27-bit two's complement)
      sum  = Z * 2^(Emax - 254 - 22)

  Bits shifted below the window are discarded, which truncates each magnitude toward zero. The result T is the sum
  rounded to FP32 (24 bits) with the rules of section 3.2. Z = 0 gives +0.

TWO-TERM FUSED SUM
  The sum of two products q_k·v_k (k = 0, 1) of one BF16 value q and one FP32 value v, as the
  elementwise unit forms it. m(v) is the 24-bit significand 1.f of v.

  ::

      s_k  = sign(q_k) xor sign(v_k)
      M_k  = m(q_k) * m(v_k)                         (32 bits)
      E_k  = e(q_k) + e(v_k)
      term = (-1)^s_k * M_k * 2^(E_k - 254 - 30)

  Zero terms take no part in the largest exponent, and if both are zero the result is +0. Otherwise the terms are
  aligned in a 40-bit window and added exactly.

  ::

      Emax = largest E_k over the nonzero terms
      A_k  = floor( M_k * 2^8 / 2^(Emax - E_k) )     (a shift of 40 or more gives 0)
      Z    = sum over k of (-1)^s_k * A_k
      sum  = Z * 2^(Emax - 254 - 38)

  The sum is rounded once to the target precision, FP32 (24 bits) or BF16 (8 bits), with the rules of section 3.2.
  Z = 0 gives +0. A negated term has its sign s_k inverted. BF16 1.0 is 0x3F80 and -1.0 is 0xBF80.

3.4 Lane Accumulation
---------------------

A row of n beats (n >= 1) gives a lane one FOUR-TERM SUM T_j per beat j. The lane keeps two FP32 accumulators,
and beat j goes to accumulator j mod 2. The first beat of a row restarts both, so no value of an earlier row remains.

::

    acc0 = T_0
    acc1 = +0
    for j >= 1:  acc(j mod 2) = fp32_add(acc(j mod 2), T_j)
    R = fp32_add(acc0, acc1)

The order of summation depends only on the beat index in the row, never on holds or gaps. In matrix mode the lane's
result is ``to_bf16(R)``. In pass 1 of softmax and layer norm the FP32 sum R itself is the row sum.

3.5 Tile Results by Mode
------------------------

Element i (i = 0 to 3) of a beat sits in bits 16i+15:16i of ``grad_data``, of ``opnd_data`` and of each lane's 64-bit
slice of ``wt_data``. The tile uses these values:

- g_i from ``grad_data``, w_l,i from ``wt_data[64l+63:64l]``.
- p_i (softmax) or x_i (layer norm) from ``opnd_data``.
- S = ``wt_data[31:0]``, INVN = ``wt_data[63:32]`` and r = ``opnd_scale``, latched with the last beat of pass 1.

The operands of each lane in matrix mode and pass 1 are listed below. Lanes not named in a pass compute nothing that is
seen.

====================  ==================================  ============================
Mode and pass         Lane products                       Row sums
====================  ==================================  ============================
matrix                lane l: g_i·w_l,i                   R_l, one result per lane
softmax, pass 1       lane 0: g_i·p_i                     s = R_0
layer norm, pass 1    lane 0: g_i·1.0, lane 1: g_i·x_i    a = R_0, b = R_1
====================  ==================================  ============================

The row constants are formed from the row sums between the passes.

============  ================================  ==========
Constant      Softmax                           Layer norm
============  ================================  ==========
k             not used                          ``fp32_mul(r, INVN)``
C1            ``fp32_mul(S, s)``                ``fp32_mul(k, a)``
C2            not used                          ``fp32_mul(k, b)``
============  ================================  ==========

Pass 2 gives one result y_i per element in two fused sums, stage A and stage B.

============  =======  ==========================================  ============
Mode          Stage    Value                                       Rounded to
============  =======  ==========================================  ============
softmax       A        u_i = TWO-TERM((g_i, S), (-1.0, C1))        FP32
softmax       B        y_i = TWO-TERM((p_i, u_i), zero term)       BF16
layer norm    A        v_i = TWO-TERM((g_i, r), (-1.0, C1))        FP32
layer norm    B        y_i = TWO-TERM((1.0, v_i), (-x_i, C2))      BF16
============  =======  ==========================================  ============

In softmax stage B has one term, so y_i is the exact product p_i·u_i rounded to BF16.

The results leave the tile on its east port as follows.

==========  ===================================================  ======================  ===========================
Mode        ``res_data``                                         ``res_keep``            ``res_last``
==========  ===================================================  ======================  ===========================
matrix      bits 16l+15:16l = ``to_bf16(R_l)`` for l < LANES,    (1 << ``LANES``) - 1    1
            other bits 0, one beat at the end of the row
pass 1      no result beats
pass 2      bits 16i+15:16i = y_i, one beat per input beat       4'b1111                 ``grad_last`` of the beat
==========  ===================================================  ======================  ===========================

4 Tile
======

4.1 Structure
-------------

Data flows from the west edge to the east edge. Every input enters a register first and every output leaves a register,
so no combinational path crosses the tile. The only exception is ``rst_n``, which also gates the three west ready
outputs (the interface specification, section 2.1). The tile contains the units below.

===================  =======================================================================================
Unit                 Work
===================  =======================================================================================
lane (x ``LANES``)   four 8 x 8 significand products, FOUR-TERM SUM, two interleaved FP32 accumulators,
                     end-of-row addition and ``to_bf16``
elementwise unit     four elements per cycle in pass 2, stage A and stage B of section 3.5
constant unit        one shared FP32 multiplier that forms k, C1 and C2 over several cycles in the gap G
tile control         enable, stage valid bits, mode and pass, latched S, INVN and r, port registers, assertions
===================  =======================================================================================

The lanes' multipliers are idle in pass 2. The elementwise unit does not depend on ``LANES``.

4.2 Links and Enable
--------------------

The tile has three west links (``grad_*``, ``opnd_*``, ``wt_*``), one east link (``res_*``) and one enable. The tile
registers ``res_ready``, and that register, while the tile is out of reset, is the enable and drives the three west
ready outputs. Every pipeline register of the tile advances only in cycles with enable = 1. The top drives
``res_ready`` one cycle ahead of its own register enables, so the tile's enable equals the top's in every cycle and the
whole datapath stops and starts at the same edge. The enable and the transfer rules of each link are defined in the
interface specification, section 2.

4.3 Use of the Links
--------------------

Each mode and pass uses the links as follows.

===================  ==========  ===================  =============================  ========================
Mode and pass        ``grad_*``  ``opnd_*``           ``wt_*``                       ``res_*``
===================  ==========  ===================  =============================  ========================
matrix               four g      not used, valid 0    four weights per lane          one beat at the row's end
softmax, pass 1      four g      four p               S in 31:0, INVN in 63:32       none
softmax, pass 2      four g      four p               as in pass 1                   one beat per input beat
layer norm, pass 1   four g      four x, and r        as in softmax                  none
layer norm, pass 2   four g      four x, and r        as in softmax                  one beat per input beat
===================  ==========  ===================  =============================  ========================

The tile reads S, INVN and r only with the last beat of pass 1. A pass-2 row follows the pass-1 row of the same mode, with
the same gradients sent again and the same number of beats.

4.4 Pipeline and Latency
------------------------

The tile has 13 register ranks from the west port registers (stage 0) to the east port registers (stage 12). The table
gives the work of each stage in the lanes and in the elementwise unit.

=======  ========================================================  =============================================================
Stage    Lanes (matrix and pass 1)                                 Elementwise unit (pass 2)
=======  ========================================================  =============================================================
0        west port registers                                       west port registers
1        significand products, exponent sums, largest exponent,    stage A products g·K and 1.0·C1, exponents, special operands
         special operands
2        alignment to the 24-bit window                            stage A alignment to the 40-bit window and signed sum
3        signed sum of the four terms                              stage A leading-zero count and normalization
4        normalization and rounding to FP32 (T_j)                  stage A rounding to FP32 (u or v)
5        accumulation, first cycle                                 stage B products, exponents, special operands
6        accumulation, second cycle, into accumulator j mod 2      stage B alignment to the 40-bit window and signed sum
7        end-of-row addition acc0 + acc1, first cycle              stage B leading-zero count and normalization
8        end-of-row addition, second cycle, row sum R              stage B rounding to BF16
9        ``to_bf16``                                               carried
10, 11   carried                                                   carried
12       east port registers, lane or elementwise result           east port registers
=======  ========================================================  =============================================================

K is S in softmax and r in layer norm. Stages 9 to 11 hold no logic beyond the carried result. They keep the latency
fixed and are the reserve for timing fixes found at placement.

The tile latency L is 12 enabled cycles, from the edge that consumes a beat to the edge that presents its result, as
the interface specification, section 2.3, defines. In matrix mode L counts from the row's last beat and in pass 2 from
each beat. L is the same in every mode, pass and tile.

4.5 Row Constants and the Gap
-----------------------------

Between the last pass-1 beat of a row and its first pass-2 beat the top sends no beat for G enabled cycles (section
5.5). The constant unit forms the row's constants in that gap. Let e be the edge that consumes the last pass-1 beat.
The first pass-2 beat is then consumed at edge e + 17 or later, counting enabled edges, and the constants are due as
follows.

==========================  ==============================  ==================  ===========================
Value                       Source                          Available after     Read from
==========================  ==============================  ==================  ===========================
S, INVN, r                  ports, with the last pass-1     edge e + 1          stage 0 of every pass-2 beat
                            beat
s, a, b                     lane row sums R (stage 8)       edge e + 8          constant unit
k                           ``fp32_mul(r, INVN)``           before C1           constant unit
C1                          ``fp32_mul(S, s)`` or           by edge e + 17      stages 0 and 1
                            ``fp32_mul(k, a)``
C2                          ``fp32_mul(k, b)``              by edge e + 21      stage 4
==========================  ==============================  ==================  ===========================

The tile keeps one set of constants. A constant read by a pass-2 beat holds the value it had when the beat was in
stage 0 until the beat has passed the stage that reads it. The next row's pass 1 may begin in the cycle after the last
pass-2 beat, and its constants are written later than any stage of the row before still reads them.

4.6 Assertions
--------------

The tile's RTL asserts the link rules of the interface specification, section 2.2, that no pass-2 beat arrives fewer
than G enabled cycles after the last pass-1 beat of its row, that a pass-2 row follows a pass-1 row of the same mode,
and that ``grad_mode`` is never 3 on a valid beat. The testbenches run with these assertions.

5 Top
=====

5.1 Data Path
-------------

The top receives every beat on the input stream ``s_axis``, sends the tiles their operands, and returns their results
on the output stream ``m_axis``. The stages below are listed in the order of the data flow.

==================  ===========================  =================================================================
Stage               Place                        Work
==================  ===========================  =================================================================
input slice         west strip, middle           two-entry register slice beside the stream pins
sequencer           west strip, middle           beat kind, load counters, row groups, passes, gap, read addresses
memory read         west strip, SRAM column      weight, saved and statistics macros behind ``bpe_sram``
distribution        west strip                   one register stage in the middle for gradients and weights,
                                                 operand capture beside each saved memory
tiles               tile column                  section 4
collection          east strip, middle           one register stage for the eight results
output FIFO         east strip, middle           results waiting for the output stage
output stage        east strip, middle           beside the stream pins, holds while ``m_axis_tready`` is 0
==================  ===========================  =================================================================

Reads and writes of the memories take effect in stream order. The register port and the registers are specified in the
interface specification, section 4.

5.2 Beat Kinds
--------------

``s_axis_tdest`` selects the kind of every input beat.

==========  ===================  ===============================================
tdest       Kind                 Use of ``s_axis_tdata``
==========  ===================  ===============================================
0           data                 bits 64t+63:64t go to tile t
1           weight load          bits 64l+63:64l to weight memory l, l < ``LANES``
2           saved-value load     bits 64t+63:64t to saved memory t
3           statistics load      bits 31:0 to the statistics memory
==========  ===================  ===============================================

5.3 Memories
------------

The top holds twelve macros (at ``LANES`` = 3), each behind the wrapper ``bpe_sram``. Each macro is accessed at most once
per cycle.

==============  ====================  =========  =========================================================
Memory          Macro                 Count      Contents
==============  ====================  =========  =========================================================
weight          ``fakeram_256x64``    ``LANES``  transposed-weight row of one lane, up to 1024 BF16
saved           ``fakeram_256x64``    8          p or x of one tile's row, up to 1024 BF16
statistics      ``fakeram7_256x32``   1          r of up to 256 rows, FP32
==============  ====================  =========  =========================================================

A macro's read data changes at every clock edge. ``bpe_sram`` therefore gates the macro's clock with the stage enable,
so the read data stand while the stage is held.

5.4 Loads
---------

Each memory kind has its own write address counter. The counter is 0 after a core reset and after every load beat with
``s_axis_tlast`` = 1. Each load beat writes the counter's address and increments it modulo 256. Load beats of one kind
may be interleaved with beats of other kinds, and each kind keeps its own counter.

A statistics load beat also sets the row index q to 0 and marks the holding registers empty (section 5.6).

5.5 Row Groups and Passes
-------------------------

Data beats are grouped into row groups by ``ROW_LEN``, with bpr = ``ROW_LEN`` / 4 beats per row. ``s_axis_tlast`` is
ignored on data beats. A matrix group has bpr beats. A softmax or layer-norm group has 2 x bpr beats, the first bpr for
pass 1 and the next bpr for pass 2, which carry the same gradients again.

The sequencer takes ``MODE``, ``ROW_LEN``, ``SCALE``, ``INV_LEN`` and ``CONTROL.exercise`` at the first beat of each row
group, and they cannot change within a group. Beat j of a pass (j = 0 to bpr-1) drives tile t as follows.

==================  ================================  ==============================  ==============================
Tile port           matrix                            softmax                         layer norm
==================  ================================  ==============================  ==============================
``grad_data``       data bits 64t+63:64t              as matrix                       as matrix
``grad_mode``       0                                 1                               2
``grad_pass``       0                                 0 in pass 1, 1 in pass 2        0 in pass 1, 1 in pass 2
``grad_last``       1 when j = bpr-1                  as matrix                       as matrix
``opnd_valid``      0                                 1                               1
``opnd_data``       not used                          saved memory t, address j       saved memory t, address j
``opnd_scale``      not used                          0                               holding register t
``wt_data``         bits 64l+63:64l = weight          bits 31:0 = ``SCALE``,          as softmax
                    memory l, address j               63:32 = ``INV_LEN``, others 0
==================  ================================  ==============================  ==============================

The sequencer sends no beat for exactly G enabled cycles between the last pass-1 beat and the first pass-2 beat of a
group. Layer-norm pass 1 does not send its first beat until all eight holding registers are full. In matrix mode the
sequencer sends one beat per cycle while the streams allow, with no gap between groups.

With ``CONTROL.exercise`` = 1 every matrix data beat also reads each saved memory and the statistics memory at address j
and updates the signature (section 5.8). This makes every macro active in every cycle of the power virus.

5.6 Row Statistics
------------------

The statistics memory gives one word per cycle, so the eight values of r for a layer-norm group are read ahead into
eight holding registers. Holding register t of layer-norm group q holds statistics word 8q + t.

The row index q is 0 after a core reset and after every statistics load beat. After pass 1 of each layer-norm group has
been sent, q becomes (q + 1) mod 32 and the holding registers are marked empty. The sequencer reads the next missing word
ahead in every cycle in which all of the following hold:

- the holding registers are not full,
- no statistics load is in progress, counted from its first beat until the beat with ``s_axis_tlast`` = 1 has been
  written,
- no statistics load beat or exercise read uses the statistics memory in that cycle.

A statistics load beat marks the holding registers empty, so a word read ahead before the load is never used.

5.7 Flow Control and Output
---------------------------

One register, ``advance``, is computed from the output FIFO's free entries. Registered copies of it enable every
pipeline register of the top. Copies one register earlier drive ``res_ready`` of every tile (section 4.2), so the tiles
and the top stop and start at the same edge. The FIFO is sized from that round trip, so that every result produced
after ``advance`` falls finds a free entry and the output stream runs at one beat per cycle while ``m_axis_tready`` is 1.

The output stream carries one beat for each result beat of the tiles, which arrive in lockstep. The top asserts that the
eight ``res_valid`` agree and that each tile's west ready equals the top's enable. The output beat format is given in the
interface specification, section 3.

``s_axis_tready`` and ``m_axis_tvalid`` come from registers and are also gated by the live core reset, with the outcome
that the interface specification, section 5.1, gives.

5.8 Memory Signature
--------------------

With ``CONTROL.exercise`` = 1, every matrix data beat sent to the tiles updates the signature, in beat order, from the
words read at its address j.

::

    fold = statistics_word ^ (XOR over t of (saved_t[63:32] ^ saved_t[31:0]))
    SIGNATURE <= {SIGNATURE[30:0], SIGNATURE[31]} ^ fold

A core reset and an accepted write to ``SIGNATURE`` clear it to 0.

6 Floorplan
===========

6.1 Tile Outline
----------------

The tile's outline is a rectangle twice as tall as wide, sized for 58% utilization, where utilization is the
synthesized netlist's cell area over the core area, as the floorplan computes it. The core fills the outline. The width
is the smallest multiple of 0.27 um (five 0.054 um sites) whose 2:1 outline gives at most 58%, so the height is a
whole number of 0.27 um rows. With the estimate of the tile's cell area the sizes are derived below.

=======================================  ======================
Item                                     Value
=======================================  ======================
cell area (24,000 cells, estimate)       3,400 um2
core area at 58%                         5,862 um2
2:1 rectangle                            54.14 x 108.28 um
outline on the grid                      54.27 x 108.54 um
utilization                              57.7%
=======================================  ======================

The outline is derived again by the same rule from the first synthesis (section 11) and is then frozen with the RTL.

Within the tile the lanes occupy horizontal bands, and the weight pins of lane l lie at the height of lane l's band. The
gradient and operand pins lie in the middle of the west edge and the result pins in the middle of the east edge, all on
M4. The clock pin lies at mid-height on the west edge.

6.2 Block Arrangement
---------------------

The tiles stand in one column, tile 0 at the north and tile 7 at the south, with their west edges aligned and channels
of 6 um between them. Each tile's west edge faces the west strip, which feeds it, and its east edge faces the east
strip, which drains it. This is the only arrangement in which every tile is fed from the west and drained to the east
without routing across another tile.

The top's wires that run from west to east use the channels, on M4 and M6, and leave M6 over the tiles to the tiles'
grid. They are the five links between the scan chains of each tile (section 9.1) and, in the middle channel between
tiles 3 and 4, fewer than 20 control and clock wires between the strips. A 6 um channel holds 125 M4 tracks and 93 M6
tracks, so these wires do not set its width. The 6 um hold the 1 um keep-out of each tile and 4 um between them. The
maximum is 10 um.

The block's width is made up as follows, from west to east.

===========================  ============  ===================================================================
Region                       Width (um)    Set by
===========================  ============  ===================================================================
west logic column            17.28         input slice, sequencer, register port, operand capture, and the
                                           vertical distribution wires on M3, M5 and M7
SRAM column with halos       18.72         ``fakeram_256x64`` width of 16.72 um and 1 um halos
keep-out                     1.00          room for the top's wires to reach the tile's pins
tile                         54.27         section 6.1
keep-out                     1.00          as on the west
east strip                   17.73         collection, output FIFO, output stage and the result wires
block                        110.00
===========================  ============  ===================================================================

The block's height is 950 um, a whole number (19) of bump pitches. The tile column takes 8 x 108.54 + 7 x 6 = 910.32 um,
which leaves 19.84 um at the north and south ends for the top's rows around the outer tiles. The block's area is
0.1045 mm2.

The distribution wires set the strips' widths. At the middle of the west strip about 510 wires run north and the same
number south: 256 gradient bits for four tiles, 64 x ``LANES`` weight bits, 32 statistics bits and about 30 controls.
With half the vertical tracks left to these wires (M3 at 36 nm, M5 at 48 nm and M7 at 64 nm pitch, and only M5 and M7
over the macros), the west strip offers about 890. At the middle of the east strip about 290 result wires run each way
against about 570 tracks.

6.3 Macros
----------

The SRAM column stands in the west strip between the west logic column and the tiles, with every macro in orientation
R0, so that its pins on M4 face west toward the logic. Saved memory t stands beside tile t. The weight and statistics
memories stand beside the saved memories in the middle four tile rows, one in each row: weight memory 0 beside tile 2,
weight memory 1 beside tile 3, weight memory 2 beside tile 4 and the statistics memory beside tile 5. The macros block
M1 to M4, so signals cross the column on M5 to M7.

6.4 Pins and Layers
-------------------

The block's pins are placed as follows.

======  ================================================  ===============================================
Edge    Ports                                             Place
======  ================================================  ===============================================
west    input stream, register port, clocks, resets,      middle 250 um (350 to 600 um from the south
        ``test_mode``, ``scan_en``                        edge), M4 and M6
east    output stream                                     middle 250 um, M4 and M6
west    ``scan_in[k]``                                    beside tile k, M4
east    ``scan_out[k]``                                   beside tile k, M4
======  ================================================  ===============================================

The routing layers of each level are listed below.

=======  ======================  ===================================
Level    Signal routing          Power
=======  ======================  ===================================
tile     M1 to M5                M1, M2, M5 and M6 (pins on M6)
top      M1 to M7                M1, M2, M5 to M7, and M8 and M9
=======  ======================  ===================================

7 Clock
=======

7.1 Structure
-------------

A balanced binary tree in the west strip carries ``clk`` from the root beside the clock pin, through the core clock
multiplexer, to the clock pin of each tile and to the top's own registers in each tile row. A branch through the middle
channel reaches the east strip. Each tile has its own tree. The register domain has a small tree of its own in the
middle of the west strip, behind the register clock multiplexer.

Pipeline registers are clock-gated in groups through the wrapper ``bpe_clock_gate``, with the stage enable and the
stage's valid bit. The gated branches are balanced against free ones. Clock buffers and clock gates keep out of the
multiplier arrays, where the IR drop is largest (section 8).

7.2 Insertion Delay and Skew
----------------------------

The insertion delay from the block's clock pin to any tile flop is at most 600 ps at every corner. It is shared between
the levels as follows.

=================================================  ==========
Part                                               Budget
=================================================  ==========
top, block pin to the tile's clock pin             300 ps
tile, tile clock pin to any flop                   250 ps
sum                                                550 ps
margin to the limit of 600 ps                      50 ps
=================================================  ==========

The longest branch of the top runs 401 um from the middle of the block to the clock pin of tile 0 or tile 7. A repeated
wire on M5 covers 100 um in 46 ps at SS, so this branch takes 184 ps of the top's 300 ps and leaves 116 ps for the
multiplexer, the root and the local buffers.

Skew is at most 80 ps between any two flops of one tile and 100 ps across the block. Flops of two tiles differ by the
spread of the tile clock pins plus the spread within a tile, so the top's tree delivers the eight tile clock pins within
20 ps of each other. The top's own registers are balanced to the tiles' flops by the tile's insertion delay from its
timing model.

8 Power
=======

8.1 Bumps and Grid
------------------

A bump array at 50 um pitch covers the block, two columns by 19 rows, with VDD and VSS alternating along each row and
each column. Each bump is modelled as a pad-sized source on M9. The grid's layers are listed below.

=======  ============  ===============================================================================
Layer    Direction     Use
=======  ============  ===============================================================================
M9       vertical      power only, under the bumps
M8       horizontal    power only
M7       vertical      top straps, which join each tile's M6 grid and reach the strips
M6       horizontal    tile straps and tile power pins, top straps in the strips
M5       vertical      tile straps, top straps in the strips and over the macros' M4 power pins
M2       horizontal    followpins
M1       horizontal    cell rails
=======  ============  ===============================================================================

The tile's M5 and M6 straps are sized to leave M2 to M5 tracks for the multiplier arrays and each lane's accumulate loop.
The straps under each bump are sized for the SRAM column, the densest power of the top at 3 mW in 702 um2.

8.2 IR-Drop Budget
------------------

The limits are a static drop of 3% per rail at 1.25 times the power-virus power, and 2% at every clock buffer and clock
gate. The drop scales linearly with current, and the power virus is the testbench's workload run, so the limits at the
workload's power are four fifths of these. The drops of the two levels add, so the limit is shared between them as
follows.

================================================  ==================  ==================
Quantity                                          At 1.25 x power     At the workload
================================================  ==================  ==================
drop per rail, limit                              3%                  2.4%
drop at clock buffers and gates, limit            2%                  1.6%
top share, bumps to the tile's power pins                             1.4%
tile share, tile pins to any cell                                     0.4%
sum of the shares                                                     1.8%
tile clock cells, tile's own part                                     0.2%
================================================  ==================  ==================

Every tile clock cell sits behind the top's drop at the tile's pins, so its flat drop is 1.4% + 0.2% = 1.6%, which
meets the clock-cell limit. The top's own clock cells see at most the top share. The sum of the shares leaves 0.6%
of the per-rail limit as margin. The macros carry no power in their models, so each counts 3 mW, as if accessed in every
cycle.

9 Test
======

9.1 Scan Chains
---------------

Every functional flop is a scan flop. The synchronizer and reset synchronizer flops are not scanned. In the RTL the scan
outputs are tied low, and the flow stitches the chains by placement. ASAP7's scan flop has only an inverted output, so
the chains invert. The chain lengths below come from the flop estimates.

=======  ======  =======================================================  ============================
Level    Chains  Path                                                     Length (estimate)
=======  ======  =======================================================  ============================
tile     6       balanced within one flop                                 about 750 flops
top      8       ``scan_in[k]``, the top's west flops near tile k, tile   about 5,200 flops
                 k's six chains in series, the top's east flops near
                 tile k, ``scan_out[k]``
=======  ======  =======================================================  ============================

The flops of the register domain lie on the chains of the middle tile rows. Clock gates take ``scan_en`` on their test
enable, so every gated clock runs in shift.

9.2 Lockup Latches
------------------

A lockup latch stands wherever a chain passes between two clock trees: from the top's flops into a tile, from a tile back
to the top's flops, and between the register domain and the core domain. Each latch is placed in the top, is
transparent while its clock is low, and takes the clock of the launching side's tree in the top. The links between a
tile's own chains stay within the tile's tree and need no latch.

9.3 Capture
-----------

In capture (``test_mode`` 1, ``scan_en`` 0) the clock multiplexers pass the functional clock ports. Each capture pulses
``clk`` or ``reg_clk``, never both, because the crossings between the two domains are not timed in any mode. In test mode
the reset synchronizers are bypassed and ``rst_n`` and ``reg_rst_n`` act directly.

10 Budgets
==========

10.1 Stage Budget
-----------------

A pipeline stage has about 950 ps for logic at the slow corner. The figure is derived below with the LVT scan flop
(``SDFHx1``) at a typical load.

================================================  =========
Item                                              ps
================================================  =========
clock period                                      1,176
setup uncertainty                                 -35
clock to output of the launching flop             -70
setup of the capturing flop                       -30
local skew between launch and capture             -40
5% derate on the remaining 1,001 ps               -50
logic per stage                                   about 950
================================================  =========

An 8 x 8 significand product with its exponent sum fits in one stage. An FP32 addition needs two, so each accumulator
has two cycles (section 3.4). The constant unit's FP32 multiplier is iterative, with a register after every cycle, so
it needs no timing exception.

10.2 Port Budgets
-----------------

The ports of the block have the delays below, counted from the mean clock arrival at the registers. Every input is
driven by a ``BUFx4_ASAP7_75t_L`` and every output is loaded with 10 fF.

============  ==========================================  ============  ============  ============
Clock         Ports                                       Input delay   Output delay  Left inside
============  ==========================================  ============  ============  ============
``clk``       ``s_axis_tdata``, ``s_axis_tvalid``,        0 to 530 ps                 about 580 ps
              ``s_axis_tlast``, ``s_axis_tdest``,
              ``m_axis_tready``
``clk``       ``s_axis_tready``, ``m_axis_tdata``,                      0 to 590 ps   about 480 ps
              ``m_axis_tkeep``, ``m_axis_tvalid``,
              ``m_axis_tlast``
``clk``       ``rst_n`` to ``s_axis_tready`` and          300 ps        590 ps        about 250 ps
              ``m_axis_tvalid``
``reg_clk``   ``reg_req``, ``reg_write``, ``reg_addr``,   0 to 4.5 ns                 about 5.4 ns
              ``reg_wdata``
``reg_clk``   ``reg_ack``, ``reg_rdata``                                0 to 4.5 ns   about 5.4 ns
``scan_clk``  ``scan_in``, ``scan_out``, in shift         5 ns          5 ns          about 5 ns
============  ==========================================  ============  ============  ============

Every stream input is captured in a register beside its pin, and every stream output leaves a register beside its pin.
``m_axis_tready`` holds every flop of the output stage in the same cycle, so it drives the enable of the stage's clock
gate, which stands beside the pins. Apart from this gating path, ``rst_n`` enters only its
synchronizer, which asserts asynchronously. ``reg_rst_n``, ``test_mode`` and ``scan_en`` are static within each mode.

The tile's ports have the delays below, against its ``clk``.

=================================================  =============  ==============  ===========
Ports                                              Input delay    Output delay    Mode
=================================================  =============  ==============  ===========
west inputs, ``rst_n``, ``res_ready``              500 ps                         func
``res_*`` outputs, ready outputs                                  500 ps          func
``scan_in``, ``scan_out``                          5 ns           5 ns            shift
=================================================  =============  ==============  ===========

The 500 ps cover the top's register, up to 455 um of repeated wire from the middle of a strip to the farthest pin at
46 ps per 100 um (209 ps), and the buffers of the fanout.

10.3 Wire Reach
---------------

A repeated wire on M5 covers about 100 um in 46 ps at SS, so one register in the middle of a strip reaches every tile row
within a cycle. The weight broadcast, the gradient distribution and the result collection therefore each use one
register stage in the middle and no copies per tile row. The top's flops are then about 5,500: the input slice (1,030),
the operand capture beside each saved memory (8 x 97), the weight broadcast (192), the statistics holding registers
(256), the output FIFO and output stage (about 2,900), and control.

11 Synthesis Figures
====================

The cell counts of the first synthesis decide ``LANES`` and the outline. They come from the run synth_first (SS corner,
LVT and RVT cells, scan flops not yet swapped in, the tile a black box at the top). The table holds the estimates and the
synthesized figures per unit.

===========================  ====================================  ======================================
Unit                         Estimate                              Figure (run synth_first)
===========================  ====================================  ======================================
lane (each of 3)                                                   5,110 cells, 539 flops
elementwise unit                                                   15,640 cells, 1,665 flops
constant unit                                                      1,259 cells, 252 flops
tile ports and control                                             900 cells, 430 flops
tile total                   24,000 cells (about 4,500 flops)      33,227 cells, 3,965 flops, 4,276 um2
top own logic                14,000 cells (about 5,500 flops)      11,876 cells, 5,597 flops, 2,201 um2
block total                  206,000 cells and 12 macros           277,692 cells and 12 macros
``LANES`` chosen             3                                     3
===========================  ====================================  ======================================

Each lane adds about 5,100 cells, so ``LANES`` = 2 would give a tile of about 28,100 cells and ``LANES`` = 4 about
38,300. Two lanes would come nearest the tile's and the block's estimates, but they give 64 multiply-accumulates per
cycle against the specification's sustained 92, so ``LANES`` stays at 3. The tile exceeds its estimate by 38% because
the elementwise unit alone is as large as the three lanes together. Its eight 8x24 multipliers and 1,665 flops are
most of it. Sharing the lanes' idle multipliers in pass 2 is the remedy that the plan allows, and it is not built.
The tile stays within the specification's ceiling of 48,000 cells, and the outline of section 6.1 is drawn from this
netlist.

12 Verification and Sign-off
============================

12.1 Reference Model
--------------------

A bit-exact reference model implements the operations of section 3.3 as functions and the tile and top behaviour of
sections 4 and 5. It comes before the RTL, and both testbenches check every result against it.

12.2 Testbenches
----------------

The self-checking top-level testbench is written from this specification and the interface specification, by an author
other than the RTL's. It reaches no signal inside the design. It has at most twelve runs, which together take under
40 s. Its runs are listed below.

=========================  =========================================================================================
Run                        Covers
=========================  =========================================================================================
``+test=workload``         sustained matrix workload with random operands in all tiles and ``CONTROL.exercise`` = 1,
                           the signature against the model, prints ``FIGURE macs_per_cycle`` from the first data beat
                           accepted to the last result beat (at least 92 at ``LANES`` = 3), and gives the activity
                           of the power virus
``+test=softmax``          softmax groups against the model
``+test=layer_norm``       layer-norm groups with a different r in every tile, the first group after each reset and
                           after a change of ``ROW_LEN``
``+test=row_lengths``      ``ROW_LEN`` of 4, 28 and 1024, rows of one beat after longer rows, in every mode
``+test=backpressure``     stalls of one and many cycles on both streams at every phase, in pass 2, at a matrix row
                           end and in the cycle after a read of each memory kind
``+test=loads``            memory loads and their order against reads, interleaved kinds, the load counters, and a
                           statistics load against the read-ahead
``+test=registers``        register map, reset values, refused writes, ``STATUS.busy`` and the handshake
``+test=resets``           each reset alone in mid-traffic, at every phase of a stream beat and of a register
                           request, with an access in the first cycle after it ends
``+test=specials``         zero and subnormal inputs, infinities, NaN, overflow and underflow in every mode
``+test=review_cases``     the failing cases of the design review
=========================  =========================================================================================

The tile has a testbench of its own, also written from the specification by an author other than the tile's. Its runs
are listed below.

=========================  =========================================================================================
Run                        Covers
=========================  =========================================================================================
``+test=matrix``           matrix rows of every length, rows of one beat after longer rows
``+test=softmax``          softmax rows against the model
``+test=layer_norm``       layer-norm rows against the model
``+test=stalls``           ``res_ready`` stalls of one and many cycles starting at every phase of pass 2 and at a
                           matrix row end
``+test=latency``          L at the tile's ports, prints ``FIGURE tile_latency``
``+test=reset``            ``rst_n`` in mid-traffic and a beat in the first cycle after it
``+test=specials``         special values in every mode
``+test=workload``         the power virus's activity for the tile's own power and drop
=========================  =========================================================================================

12.3 Project Checks
-------------------

The project's own short scripts cover what the sign-off command does not measure. Each fails on a missing input or an
unread report. They check the following:

- a scan shift simulation through every chain,
- a four-state simulation in which no control output is unknown after reset,
- flat timing across the hierarchy,
- the SLVT share, at most 32% of the cells at each level,
- insertion delay and skew (section 7.2),
- the drop at clock cells, flat from the bumps (section 8.2),
- the tile latency (section 4.4),
- the floorplan rules of utilization, keep-outs, pin sides, macro orientation, chains and routing layers (sections
  6 and 9).

12.4 Sign-off
-------------

The installed command ``signoff`` judges each level with its configuration in ``signoff/``, the tile first and then the
top. The targets stand in ``signoff/bpe_tile.limits.toml`` and ``signoff/bpe_top.limits.toml``. No target is relaxed, and
every timing exception has a written reason beside it. ``make signoff`` rebuilds every level from a clean checkout to GDS
and runs the command and the project's checks. Each miss stands in ``signoff/pending`` with its figure until it is
fixed. The design is signed off when one such run gives SIGNOFF PASS at both levels and the project's checks pass.

Continuous integration runs, on every change, the sign-off checks of the lock, the design and the testbenches, the flow
through global placement of each level with the equivalence check of its netlist against the RTL, and the early sign-off
checks of each level on its placed design.
