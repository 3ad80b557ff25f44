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

The top of release 1.5 was release 1.4's ``bpe_top`` with a metal-only change, judged as ``bpe_top_eco`` by
``signoff/bpe_top_eco.toml`` (section 14.3). Since release 1.6 the top is laid out from its RTL and judged by
``signoff/bpe_top.toml``.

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
seen. In pass 2 no lane sums or accumulates, and the lanes' multipliers only form parts of stage A's products (section
4.1).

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
                     end-of-row addition and ``to_bf16``, and in pass 2 (lanes 0 to 2) stage A's byte products
elementwise unit     four elements per cycle in pass 2, stage A and stage B of section 3.5, stage A from the
                     byte products and stage B with one 8 x 24 multiplier per element
constant unit        one shared FP32 multiplier that forms k, C1 and C2 over several cycles in the gap G
result delay line    stages 9 to 11 of every result, from the lanes and from the elementwise unit
tile control         enable, stage valid bits, mode and pass, latched S, INVN and r, port registers, assertions
===================  =======================================================================================

In pass 2 the lanes' multipliers form the significand products of stage A. The 24-bit significand m(K) = 1.f of K (S
in softmax, r in layer norm) is split into three bytes. Byte 2 is {1, f[22:16]}, byte 1 is f[15:8] and byte 0 is
f[7:0]. For a pass-2 beat, multiplier i of lane l forms the 16-bit product P_l,i of m(g_i) and byte l of m(K), in place
of m(g_i) x m(w_l,i). Stage A adds the three byte products of element i, P_0,i + 2^8·P_1,i + 2^16·P_2,i, which is the
exact significand product m(g_i)·m(K) of its first term (section 3.3). The elementwise unit classes K as zero, infinity
or NaN from K itself, so a zero byte of m(K) changes no result.

Only the multipliers' weight-side operand is switched. Its select is the lane's own copy of the beat's pass bit in the
west port registers, so it follows the beat itself and never a state of the tile. A pass-2 beat loads only the lanes'
stage-1 product registers. The lanes' valid bits stay 0 for it, so their alignment, sums and accumulators never see it,
and a matrix or pass-1 beat right behind it finds its own operands.

With ``LANES`` below 3 the elementwise unit forms the missing byte products with 8 x 8 multipliers of its own, which it
registers at stage 1 as the lanes do. Lanes above 3 take no part in pass 2. The package names the number of lanes that
form byte products ``SHARED_LANES``, the smaller of ``LANES`` and 3.

The lanes and the elementwise unit never present a result in the same cycle (section 4.6), so one result delay line
carries the results of both from stage 9 to the east port registers (section 4.4).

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
gives the work of each stage in the lanes and in the elementwise unit, as the RTL builds them.

=======  ========================================================  ==========================================================
Stage    Lanes (matrix and pass 1)                                 Elementwise unit (pass 2)
=======  ========================================================  ==========================================================
0        west port registers                                       west port registers
1        significand products, exponent sums, largest exponent,    stage A byte products of g_i and m(K) in the lanes'
         alignment distances, special operands                     product registers, sign, exponent and a nonzero-fraction
                                                                   bit of g_i
2        alignment to the 24-bit window and signed sum of the      stage A sum of the byte products, exponents and special
         four terms                                                operands of g·K and -1.0·C1
3        magnitude of the sum                                      stage A alignment to the 40-bit window and signed sum
4        normalization and rounding to FP32 (T_j)                  stage A normalization and rounding to FP32 (u or v)
5        accumulation, first cycle                                 stage B products, exponents, special operands
6        accumulation, second cycle, into accumulator j mod 2      stage B alignment to the 40-bit window and signed sum
7        end-of-row addition acc0 + acc1, first cycle              stage B normalization and rounding to BF16
8        end-of-row addition, second cycle, row sum R              carried
9        ``to_bf16`` into the result delay line                    result delay line
10, 11   result delay line                                         result delay line
12       east port registers, lane or elementwise result           east port registers
=======  ========================================================  ==========================================================

K is S in softmax and r in layer norm. The lanes' stage-1 product registers have a clock gate of their own, which opens
for a lane beat and for a pass-2 beat. These registers change on every matrix and pass-1 beat, so stage A reads its 192
bits of byte products through AND gates that hold them at zero unless a pass-2 beat stands in stage 1. A beat right
behind a pass-2 beat loads the product registers at the edge at which stage A takes the pass-2 beat's sum into its
stage-2 registers. With ``LANES`` below 3 the missing byte products stand in the elementwise unit's own stage-1
registers.

The results of the lanes and of the elementwise unit enter one result delay line at stage 9. Each of its stages holds
one 64-bit result, the last flag of a pass-2 beat and a valid bit for each kind of result, and the east port registers
form ``res_keep`` and ``res_last`` from these valid bits. Stage 8 of the elementwise unit and stages 10 and 11 of both
paths hold only the carried result, and so does stage 9 for an elementwise result. They keep the latency fixed and are
the reserve for timing fixes found in the layout.

The tile latency L is 12 enabled cycles, from the edge that consumes a beat to the edge that presents its result, as
the interface specification, section 2.3, defines. In matrix mode L counts from the row's last beat and in pass 2 from
each beat. L is the same in every mode, pass and tile.

4.5 Row Constants and the Gap
-----------------------------

Between the last pass-1 beat of a row and its first pass-2 beat the top sends no beat for G enabled cycles (section
5.5). The constant unit forms the row's constants in that gap with one FP32 multiplier, which takes four enabled cycles
per product. Let e be the edge that consumes the last pass-1 beat. The first pass-2 beat is then consumed at edge
e + 17 or later, counting enabled edges. The table gives when each value is written and which stage of a pass-2 beat
reads it.

==========================  ==================================  ===============  ==================================
Value                       Source                              Written at edge  Read by a pass-2 beat in
==========================  ==================================  ===============  ==================================
K (S or r)                  stage 0 of the last pass-1 beat     e + 1            stages 0 and 1
k (layer norm)              ``fp32_mul(r, INVN)``, from e + 1   e + 4            the constant unit
s, a, b                     lane row sums R (stage 8)           e + 8            the constant unit
C1                          ``fp32_mul(S, s)`` or               e + 12           stages 1 and 2
                            ``fp32_mul(k, a)``, from e + 9
C2 (layer norm)             ``fp32_mul(k, b)``, from e + 12     e + 16           stage 4
==========================  ==================================  ===============  ==================================

Every constant is therefore written at least one enabled edge before the first pass-2 beat can reach stage 0, and the
tile asserts that the constants are complete whenever a pass-2 beat stands in stage 0.

The tile keeps one set of constants. The lanes' multipliers read the bytes of m(K) in stage 0, and stage A reads K again
in stage 1 for the class and exponent of g·K. Stage A reads C1 in stage 1 for the class and exponent of -1.0·C1 and in
stage 2, where its significand is aligned and added. Stage B reads C2 in stage 4 for the product of -x_i and C2. A
constant read by a pass-2 beat holds the value it had when the beat was in stage 0 until the beat has passed the last
stage that reads it, which the elementwise unit asserts for K, C1 and C2 (section 4.6).

The next row's pass 1 may begin in the cycle after the last pass-2 beat. K changes at that row's latch, one enabled
edge after its last pass-1 beat is consumed. For a row of one beat this is the edge at which the last pass-2 beat
leaves stage 1, so that beat has read K in both stages. C1 and C2 change only after the row sums, so every earlier
pass-2 beat has passed the stages that read them.

4.6 Assertions
--------------

The tile's RTL asserts the link rules of the interface specification, section 2.2, in every functional cycle out of
reset. It also
asserts that no pass-2 beat arrives fewer than G enabled cycles after the last pass-1 beat of its row, that a pass-2 row
follows a pass-1 row of the same mode, that ``grad_mode`` is never 3 on a valid beat, and that the lanes and the
elementwise unit never present a result in the same cycle. The units of the tile assert the rules below.

=================  ================  ===========================================================================
Assertion          Unit              Rule
=================  ================  ===========================================================================
``share_alone``    product sum of    a lane beat never comes with the pass-2 operand select, and a pass-2 beat in
                   lanes 0 to 2      stage 0 always does
``factor_held``    elementwise unit  K does not change at the end of a cycle with a pass-2 beat in stage 0, so
                                     the beat reads one K in stages 0 and 1
``offset_held``    elementwise unit  C1 does not change at the end of a cycle with a pass-2 beat in stage 0 or 1
``slope_held``     elementwise unit  C2 does not change at the end of a cycle with a pass-2 beat in stages 0 to 3
``one_result``     result delay      no lane result and elementwise result enter in the same cycle, since each
                   line              stage holds one result
=================  ================  ===========================================================================

The testbenches run with these assertions, and so do the top's, that every tile's west ready equals the top's enable and
that the tiles present their results in lockstep. Each assertion is disabled while its domain is in reset and while
``scan_en`` is 1, and the top's also while ``test_mode`` is 1. In shift every clock gate is open through its test enable
and the tester drives every port, so the registers run whatever their functional enables, and nothing that the
assertions guard holds there. After a scan test both resets give a working unit, and the assertions apply to the
functional cycles out of reset. The tile has no ``test_mode`` input, so its assertions stay enabled in a capture cycle.

5 Top
=====

5.1 Data Path
-------------

The top receives every beat on the input stream ``s_axis``, sends the tiles their operands, and returns their results
on the output stream ``m_axis``. The stages below are listed in the order of the data flow.

==================  ===========================  =================================================================
Stage               Place                        Work
==================  ===========================  =================================================================
input slice         west strip, middle           two-entry register slice beside the stream pins, whose oldest
                                                 entry drives the gradients of every tile
sequencer           west strip                   beat kind, load counters, row groups, passes, gap, read addresses
memory read         memory column                weight, saved and statistics macros behind ``bpe_sram``, read one
                                                 beat ahead
distribution        west strip                   one broadcast register for the weights (or S and INVN), one
                                                 operand register per saved memory, eight statistics holding
                                                 registers
tiles               tile column                  section 4
collection          east strip                   one register stage for the eight results
output FIFO         east strip                   four entries, results waiting for the output stage
output stage        east strip, middle           beside the stream pins, holds while ``m_axis_tready`` is 0
==================  ===========================  =================================================================

The gradients therefore pass one register stage, the slice, between the input pins and the tiles' west port registers.
The places in the table are those that the floorplan (section 6) gives the strips. Within a strip the placer places the
registers.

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

A macro's read data changes at every clock edge. ``bpe_sram`` therefore gates the macro's clock with its access enable,
so the read data stand while the stage that reads them is held. The sequencer reads the weight and saved memories one
beat ahead. It starts a new read only when the word before has moved on, or after a load or a configuration write has
emptied the read stages.

5.4 Loads
---------

Each memory kind has its own write address counter. The counter is 0 after a core reset and after every load beat with
``s_axis_tlast`` = 1. Each load beat writes the counter's address and increments it modulo 256. Load beats of one kind
may be interleaved with beats of other kinds, and each kind keeps its own counter.

A statistics load beat also sets the row index q to 0 and, unless a layer-norm pass 1 is under way, marks the holding
registers empty (section 5.6).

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

A statistics load beat marks the holding registers empty, so a word read ahead before the load is never used by a group
that starts after it. A layer-norm pass 1 that has sent some but not all of its beats is the exception. Its first beat
waited for the full holding registers, and the tiles latch r from them with its last beat, so a statistics load beat
in that time keeps them full and marks a restart. The end of that pass 1 then sets q to 0 instead of stepping it and
marks the registers empty, so the group uses the words that it started with, and the next group reads the new contents
from word 0.

5.7 Flow Control and Output
---------------------------

One register, ``advance``, is set from the output FIFO's free entries and drives ``res_ready`` of every tile. A second
register, ``advance`` delayed by one cycle, is the top's enable, so it equals each tile's enable (section 4.2) and the
tiles and the top stop and start at the same edge. The sequencer sends a beat and the collection register takes a
result only in cycles with the enable. Load beats write their memory as soon as they reach the head of the input slice
and do not wait for the enable.

The FIFO is sized from that round trip. ``advance`` falls one edge after the count that decides it, and the enables fall
one edge later, so the collection register can still write in the deciding cycle and in the two that follow. Three
entries of headroom hold these beats. One entry more keeps ``advance`` high in a steady stream, in which every beat
waits one cycle in the FIFO before the output stage takes it. The FIFO therefore has four entries of 545 bits (512 data
bits, 32 keep bits and the last flag) and grants ``advance`` while it holds at most one beat. The output stream then
runs at one beat per cycle while ``m_axis_tready`` is 1, and the FIFO asserts that it never overflows.

The output stream carries one beat for each result beat of the tiles, which arrive in lockstep. The top asserts that the
eight ``res_valid`` agree and that each tile's west ready equals the top's enable. The output beat format is given in the
interface specification, section 3.

``s_axis_tready`` and ``m_axis_tvalid`` come from registers and are also gated by the synchronized core reset through
one AND gate each, with the outcome that the interface specification, section 5.1, gives. The synchronizer clears its
flops asynchronously, so the gate closes in the cycle in which ``rst_n`` falls. The raw ``rst_n`` reaches no logic but
the synchronizer and, in test mode, its bypass, which is one AND-OR cell so that synthesis cannot merge it into the
logic behind it. Section 10.2 gives the budget of
these two paths from ``rst_n``.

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

The tile's outline is a rectangle twice as tall as wide, sized for 58% utilization. Utilization is the cell area of the
scan netlist and the tap cells over the area of the rows. Flops become scan flops after the floorplan, so the floorplan
counts every flop at the area of its scan twin. The core is the outline less 1.08 um on every side, cut down to whole
rows, and each row holds an endcap at both ends and a tap cell every 50 um. The width W is the smallest multiple of the
0.054 um site for which the core of a W x 2W outline holds the cells and taps at 58%. The table derives the outline
from the synthesized netlist of release 1.1 (section 11.1) and notes the run that gave each figure.

=================================================  ================================  ================
Item                                               Value                             Run
=================================================  ================================  ================
cell area of the synthesized netlist               3,847.2 um2                       synth_trial_1_1
cell area with 3,624 flops at their scan twin's    4,111.3 um2                       synth_trial_1_1
area
first width tried, sqrt(4,111.3 / 0.58 / 2) on     59.508 um                         signoff_tile_1_1
the site grid
outline                                            61.452 x 122.904 um (1,138        signoff_tile_1_1
                                                   sites wide)
core                                               59.292 x 120.690 um, 447 rows     signoff_tile_1_1
taps and endcaps (three per row, 0.029 um2 each)   1,341 cells, 39.1 um2             signoff_tile_1_1
utilization, (4,111.3 + 39.1) / 7,155.95 um2       58.0%                             signoff_tile_1_1
utilization one site narrower (61.398 um, 446      58.2%, above the target           signoff_tile_1_1
rows)
=================================================  ================================  ================

The outline is drawn again by this rule from every netlist that changes the RTL, and it is frozen with the RTL (section
12.5). The die of 7,552.7 um2 is 9.8% smaller than release 1.0's outline of 64.692 x 129.384 um (8,370.1 um2), and stays
within the locked die-area goal of 8,371 um2. The routed tile holds 1,343 tap and endcap cells (39.2 um2), two more than
the rule's count. The floorplan check measures 59.4% utilization after placement, and sign-off reports 61.0% for the
routed tile, whose cells take 4,323.3 um2 with the taps (run signoff_tile_1_1).

Data flows from the west edge to the east edge. Each lane's cells are held in an inclusive region, its band, which covers
the west half of one third of the core, lane 0 at the south. A band is 29.646 um wide and 40.230 um tall, so the bands'
east edge stands 30.726 um from the tile's west edge. Lane l's 64 weight pins stand in the middle 60% of the same third
of the west edge. In release 1.0, without the bands, the placer had put lanes 0 and 2 in the north and lane 1 in the
south, so each lane's weight port registers reached the lane over up to 60 um. The bands cost 6 ps of worst slack
(run place_first).

Stage A of the elementwise unit reads the 192 bits of byte products from the three lanes' stage-1 registers in one stage
(section 4.4), and lanes 0 and 2 lie about 42 um apart. Stage A's cells are therefore held in a second inclusive region,
level with lane 1, which spans 60% to 100% of the core's width and 25% to 75% of its height (x = 36.66 to 60.37 um, y =
31.25 to 91.60 um) and holds 5,627 cells. The region leaves a column of about 6 um free between itself and the bands.
When the region stood against the bands in the first placement of release 1.1, the lanes' clock leaf buffers stood
abreast at its corners, and the drop there reached 0.279% on VDD and 0.332% on VSS, over the 0.2% that the tile's clock
cells may take (runs/area_recovery.rst). With the free column the tile's worst drop is 0.162% on VDD and 0.172% on VSS,
at a clock leaf buffer in that column beside band 1 (section 8.2). Stage B, the constant unit and the result delay line
have no region. No clock buffer stands in a band: all 249 clock buffers of the routed tile stand at x = 30.726 um or
more (run signoff_tile_1_1).

From release 1.3 the tile holds 24 spare clusters, fixed before placement at places chosen from release 1.2's routed
layout, inside the bands as well as outside them (section 13). The outline's rule still reads the scan netlist, which
gives 58.0%, and the floorplan check measures 59.7% after placement, with the 343 spares (run checks_1_3). The finish
stage checks that no clock buffer stands in a band.

The tile's 450 pins are placed on M4, at least three tracks apart, as listed below. Heights are counted from the tile's
south edge. The last column gives the span that each group takes in the routed tile (run signoff_tile_1_1).

======  ==============================================  ======================================  ======================
Edge    Ports                                           Place                                   Pins placed (um)
======  ==============================================  ======================================  ======================
west    ``clk``                                         the M4 track nearest mid-height         61.452
west    ``rst_n``, ``scan_en``, ``scan_in``,            middle 40%, 36.871 to 86.033 um         38.604 to 85.980
        ``grad_*``, ``opnd_*``, ``wt_valid``,
        ``wt_ready``
west    ``wt_data`` of lane 0                           middle 60% of the south third, 8.194    23.628 to 32.700
                                                        to 32.774 um
west    ``wt_data`` of lane 1                           middle 60% of the middle third, 49.162  49.260 to 58.332
                                                        to 73.742 um
west    ``wt_data`` of lane 2                           middle 60% of the north third, 90.130   90.156 to 99.228
                                                        to 114.710 um
east    ``res_*``, ``scan_out``                         middle 40%, 36.871 to 86.033 um         36.876 to 47.820
======  ==============================================  ======================================  ======================

The floorplan check finds no miss in the tile (section 12.3).

6.2 Block Arrangement
---------------------

The tiles stand in one column, tile 0 at the north and tile 7 at the south, in orientation R0 with their west edges
aligned and channels of 6 um between them. Each tile's west edge faces the west strip, which feeds it, and its east edge
faces the east strip, which drains it. This is the only arrangement in which every tile is fed from the west and drained
to the east without routing across another tile. The memories stand in one column at the west of the west strip.

The channels carry the wires across the column and hold no cells. A placement blockage covers each channel, and rows
stop half a channel (3 um) from the north and south edges of every tile and 2.16 um from the west and east edges of every
tile and memory. The tile's abstract obstructs M1 to M6, so the top's wires cross a tile on M7 only. The channels are
at most 10 um. After the tiles snap to the placement grid they measure 5.98 to 6.02 um (run signoff_top_1_1).

The block must be at least 120.16 um wide. Three bump columns at 50 um pitch (section 8.1) stand 100 um apart from the
first to the last, and the six M9 straps under each outer column, 2 um wide and 1.2 um apart, span 18 um that must lie
inside the core. The least width is therefore 2 x 50 + 18 + 2 x 1.08 = 120.16 um. Two bump columns would fit a narrower
block, but with two columns the placed top's estimated drop on VSS was 9.7 mV against the 9.8 mV that the top's share
of 1.4% allows (run top_m9_split), so the third column stays. The block's width is made up as follows, from west to
east. With the tile of release 1.1 and an east strip of 15.12 um the regions would add up to 117.018 um, so the east
strip takes up the difference to the least width, rounded up to the site grid (2,226 sites).

===========================  ============  ===================================================================
Region                       Width (um)    Set by
===========================  ============  ===================================================================
core margin                  1.080         the die edge to the rows, as in the tile
west pin room                4.320         the wires of the west pins, which cross the memory column on M6
memory column                16.720        the width of ``fakeram_256x64`` (``fakeram7_256x32`` is 8.36 um)
memory halo                  2.160         rows stop 2.16 um from a macro
west logic                   15.086        15.12 um for the west strip's cells, less 0.034 um to put the tiles
                                           on the site grid
tile                         61.452        section 6.1
east logic                   18.306        15.120 um for the east strip's cells and 3.186 um to reach the least
                                           width
core margin                  1.080         as on the west
block                        120.204       the least width of 120.16 um on the site grid
===========================  ============  ===================================================================

The tiles' west edges therefore stand at x = 39.366 um, as in release 1.0, and the extra width lies in the east strip.
Each logic region includes the 2.16 um halo beside the tiles. The strips hold about 1,000 um2 (west) and 1,200 um2
(east) of synthesized cells, most of them in the middle 250 um beside the stream pins, which 15 um of width hold at
under 35%. In release 1.0 placement added repeaters on the column's long nets, so the top's own cells grew from
2,609 um2 of scan netlist to about 4,740 um2 (run place_first).

The block's height is made up of the tile column, its channels and the ends. The column is centred in the rows.

===========================  ============  ===================================================================
Item                         Height (um)   Computed as
===========================  ============  ===================================================================
tile column                  1,025.232     8 x 122.904 + 7 x 6
rows                         1,029.780     3,814 rows of 0.27 um, the fewest that hold the column and a 2.16 um
                                           halo at each end
end, die edge to an outer    3.354         1.080 + (1,029.780 - 1,025.232) / 2
tile
block                        1,031.940     1,029.780 + 2 x 1.080
===========================  ============  ===================================================================

The block is 120.204 x 1,031.940 um, 124,043.3 um2 or 0.1240 mm2 (run signoff_top_1_1). It is 4.8% smaller than release
1.0's 120.258 x 1,083.780 um (130,333.2 um2) and stays within the locked die-area goal of 130,334 um2. The column is
51.84 um shorter than release 1.0's, 6.48 um for each tile.

From release 1.3 the top holds 80 spare clusters, fixed before placement in both strips and in the 2.16 um of rows
that the west pin room keeps beside each memory, which hold cells too (section 13).

The distribution wires fit the strips. At the middle of the west strip about 510 wires run north and the same number
south: 256 gradient bits for four tiles, 64 x ``LANES`` weight bits, 32 statistics bits and about 30 controls. With half
the vertical tracks left to these wires (M3 at 36 nm, M5 at 48 nm and M7 at 64 nm pitch, and only M5 and M7 over the
memories), the west side of the block offers about 1,000. At the middle of the east strip about 290 result wires run
each way against about 480 tracks.

6.3 Macros
----------

The twelve memories stand in one column at x = 5.400 um, between the west pin room and the west logic, in orientation
MY, so that their pins on M4 face east toward the logic and the tiles. Saved memory t stands in the row of tile t and is
centred on it. In the middle four rows a second memory stands beside the saved memory: weight memory 0 beside tile 2,
weight memory 1 beside tile 3, weight memory 2 beside tile 4 and the statistics memory beside tile 5. Each such pair is
centred on its tile with about 4.3 um between the two. The memories block M1 to M4, so wires cross the column on M5 to M7.
Every macro is fixed, on the manufacturing grid, apart from the others and inside the core.

The routed block places the tiles at x = 39.366 um and the tiles and macros at the heights below (run
signoff_top_1_1). Heights are those of the south edges, counted from the block's south edge. The two memories of a
pair stand 4.416 um apart beside tiles 2 and 4 and 4.176 um apart beside tiles 3 and 5.

======  ==================================  ===================================================
Tile    Tile (um)                           Memories beside it (um)
======  ==================================  ===================================================
0       905.712                             saved 0 at 946.080
1       776.784                             saved 1 at 817.056
2       647.904                             saved 2 at 711.456, weight 0 at 665.040
3       518.976                             saved 3 at 582.432, weight 1 at 536.256
4       390.096                             saved 4 at 453.600, weight 2 at 407.184
5       261.168                             saved 5 at 324.576, statistics at 278.400
6       132.288                             saved 6 at 172.560
7       3.360                               saved 7 at 43.776
======  ==================================  ===================================================

6.4 Pins and Layers
-------------------

The block's pins are placed on M6, which crosses the memories, at least four tracks apart, as listed below. Heights are
counted from the block's south edge.

======  ================================================  ===============================================
Edge    Ports                                             Place
======  ================================================  ===============================================
west    input stream, register port, clocks, resets,      middle 250 um, 390.97 to 640.97 um
        ``test_mode``, ``scan_en``
east    output stream                                     middle 250 um, 390.97 to 640.97 um
west    ``scan_in[k]``                                    within the height of tile k
east    ``scan_out[k]``                                   within the height of tile k
======  ================================================  ===============================================

The input stream's pins fill the south part of the west span, and ``clk`` is fixed on the next free M6 track above them,
within 8 um of mid-height, so the tree reaches the northern and southern tiles over trunks of equal length. The other
west pins stand above ``clk``. In the routed block (run signoff_top_1_1) the input stream's pins stand at
391.632 to 523.728 um, ``clk`` at 523.856 um, ``scan_en`` at 546.000 um, the other clock, reset and test pins at
617.168 to 618.448 um and the register port at 622.288 to 640.720 um. The output stream stands at 429.008 to
576.976 um. Mid-height is at 515.970 um, so ``clk`` stands 7.9 um above it.

The routing layers of each level are listed below.

=======  ======================  ==============  ====================================================
Level    Signal routing          Clock routing   Power
=======  ======================  ==============  ====================================================
tile     M2 to M5                M4 and M5       M1 and M2 rails, M5 and M6 straps, pins on M6
top      M2 to M7                M4 to M7        M1 and M2 rails, M5 to M8 straps, M9 under the bumps
=======  ======================  ==============  ====================================================

7 Clock
=======

7.1 Structure
-------------

A balanced tree carries ``clk`` from the clock pin, through the core clock multiplexer, to the clock pin of each tile
and to the top's own registers in each tile row. A branch through the middle channel reaches the east strip. Each tile
has its own tree. The register domain has a small tree of its own behind the register clock multiplexer. The trees are
built at the clock-tree stage from LVT buffers, and section 7.2 gives what they measure on the routed layouts. From
release 1.4 the tile clock pins have a tree of their own, which feeds the root of the top's registers' tree (section
7.2).

Pipeline registers are clock-gated in groups through the wrapper ``bpe_clock_gate``, with the stage enable and the
stage's valid bit. The gated branches are balanced against free ones. No clock buffer stands in the lanes' bands,
which hold the multiplier arrays, but the lanes' own 30 clock gates do. The tile's worst drop on both rails is at a
clock leaf buffer just east of the bands, in the free column beside band 1 (run signoff_tile_1_1).

7.2 Insertion Delay and Skew
----------------------------

The insertion delay from the block's clock pin to any tile flop is at most 600 ps at every corner. It is shared between
the levels as follows.

=================================================  ==========
Part                                               Budget
=================================================  ==========
top, block pin to the tile's clock pin             320 ps
tile, tile clock pin to any flop                   230 ps
sum                                                550 ps
margin to the limit of 600 ps                      50 ps
=================================================  ==========

The block's clock pin stands 523.856 um from the south edge, 7.9 um above mid-height (section 6.4), and each tile's
clock pin at the middle of its west edge, 39.366 um from the block's west edge (run signoff_top_1_1). The branches to
tile 0 at the north and tile 7 at the south are therefore the longest, about 483 and 498 um, against about 505 and
520 um in release 1.0, whose column was 51.84 um longer (section 6.2). A repeated wire on M5 covers 100 um in 46 ps at
SS, so these branches take about 230 ps, and the multiplexer, the root and the buffers that balance the nearer tiles
take the rest of the top's share.

Skew is at most 80 ps between any two flops of one tile and 100 ps across the block. Flops of two tiles differ by the
spread of the tiles' clock arrival plus the spread within a tile, so the top's tree delivers the eight tile clock pins
within 20 ps of each other, and from release 1.2 within 12.5 ps, with the tiles' earliest flops within 12.5 ps too. A tile's own tree takes longer the slower the edge at its clock pin. At SS release 1.0's
tile model gave 170.9 ps at a 10 ps edge and 178.2 ps at a 40 ps edge, so equal arrival at the pins alone does not align
the tiles' flops. The tree is built for an aim of 30 ps of skew. The flow then puts buffers in front of each early tile
pin and sizes the cell that drives it, until the tile's flops, by the pin's arrival and the model's curve, come
within 7 ps of the latest tile's. The top's own registers are balanced to the tiles' flops through the same model.

The table gives the routed block of release 1.0 before this balancing (commit 1b9ba2c, rebuilt, column "before"),
release 1.0 after it (run checks_balanced, column "1.0") and release 1.1 (run checks_1_1, column "1.1"). The figures
are flat, with sign-off's parasitics of both levels and without derates, in picoseconds.

============================================  ======  ======  ======  ======  ======  ======  ======  ======  ======
Figure                                        SS      SS      SS      TT      TT      TT      FF      FF      FF
                                              before  1.0     1.1     before  1.0     1.1     before  1.0     1.1
============================================  ======  ======  ======  ======  ======  ======  ======  ======  ======
insertion, block pin to the latest tile flop  472.2   478.6   463.7   365.2   366.9   356.2   305.2   304.7   300.6
latest tile clock pin, the top's part         291.2   306.6   291.2   229.5   237.8   221.8   193.6   199.2   186.0
spread of the tile clock pins                 47.0    12.4    18.7    44.7    10.9    17.2    42.2    10.5    19.6
spread of the tiles' earliest flops           50.3    9.7     15.8    46.9    10.0    15.3    45.5    10.2    18.5
skew within a tile                            24.1    24.1    37.5    18.7    18.7    34.8    17.2    17.2    34.6
skew of the top's own registers               38.4    21.4    26.9    38.3    19.5    27.5    40.8    21.6    27.6
block skew                                    74.3    33.7    53.3    65.6    28.7    50.1    62.7    27.3    53.1
============================================  ======  ======  ======  ======  ======  ======  ======  ======  ======

Before the balancing, the tree had been built for an aim of 60 ps, and the builder spent most of it between the tiles.
Tiles 3 to 5 beside the clock pin saw the clock 47 ps before tile 7 at the south end. The balancing brings the early
tiles up to the latest, so in release 1.0 it cost 6 ps of insertion and 15 ps of the top's part at SS. The top's part,
307 ps, is why the shares stand at 320 ps and 230 ps rather than 300 ps and 250 ps. The tile's own tree of release 1.0
took about 150 to 172 ps at SS, and the sum stayed 121 ps under the limit. The flow's setup slack at SS fell from 0.117
to 0.033 ns, because the builder no longer skews registers for timing, and the top's own cells fell from 31,100 to
30,413 (runs/clock_balance.rst).

In release 1.1 the top reaches the latest tile clock pin in 291.2 ps at SS, within its 320 ps. The tile's own tree
takes about 135 to 175 ps at SS in tiles 1 and 4, whose pins see the clock latest and earliest, within its 230 ps. The
insertion is at most 463.7 ps at SS, 136 ps under the limit. The tile clock pins lie within 18.7 ps of each other at
SS, 17.2 ps at TT and 19.6 ps at FF, and the tiles' earliest flops within 15.8 ps at SS, more than the 7 ps that the
flow aims at through the model. The redrawn tile has 37.5 ps of skew within it at SS, and the block 53.3 ps, within the
limits of 80 and 100 ps (run checks_1_1). The tile alone reaches its port registers on average 160.5 ps after its
clock pin at SS, 119.3 ps at TT and 96.0 ps at FF, with 34.7 ps of skew (run signoff_tile_1_1).

Release 1.2 balances the tile clock pins again on the routed wires. The balancing above aimed at placement estimates,
and the routed wires moved the pins apart. A stage after detailed routing gives every tile pin a driver of one cell,
``BUFx12f_ASAP7_75t_L``, with that pin as its one load, so that the edges at the pins match. Each driver is fed from a
cell of its own; where the driver was fed from a shared cell and its pin lagged the latest by more than 7 ps at both
corners, a new cell goes in front (two in release 1.2). The stage then sizes these cells among LVT and RVT cells from
``HB2xp67`` to ``BUFx12f`` for the smallest spread at SS and FF, routes every change and times it on OpenROAD's
extraction of the routed layout, which is sign-off's. The pins' paths differ in their share of wire, which changes less
than cells do between the corners; the RVT cells change more, and give each pin a second step. The layout tool's own
extraction read the clock branches up to 10% lighter and the pins 5.6 to 17.0 ps earlier than sign-off, which is why
the first balancing on routed wires missed (run checks_1_2). The table gives release 1.1 and release 1.2 (run
checks_1_2b), flat, with sign-off's parasitics of both levels and without derates, in picoseconds.

============================================  ======  ======  ======  ======  ======  ======
Figure                                        SS      SS      TT      TT      FF      FF
                                              1.1     1.2     1.1     1.2     1.1     1.2
============================================  ======  ======  ======  ======  ======  ======
insertion, block pin to the latest tile flop  463.7   468.3   356.2   364.6   300.6   307.4
latest tile clock pin, the top's part         291.2   295.9   221.8   230.2   186.0   192.7
spread of the tile clock pins                 18.7    10.2    17.2    10.6    19.6    12.1
spread of the tiles' earliest flops           15.8    10.2    15.3    10.5    18.5    12.3
skew within a tile                            37.5    37.4    34.8    34.8    34.6    34.6
skew of the top's own registers               26.9    30.9    27.5    29.2    27.6    32.4
block skew                                    53.3    47.7    50.1    45.3    53.1    46.9
============================================  ======  ======  ======  ======  ======  ======

In release 1.2 the top reaches the latest tile clock pin in 295.9 ps at SS, within its 320 ps, and the insertion is at
most 468.3 ps, 132 ps under the limit. The pins and the earliest flops meet the 12.5 ps target at every corner, by
0.4 ps and 0.2 ps at FF. The clock latency at each tile pin is listed in the integration notes (section 3.2).

Release 1.3 adds spare flops (section 13), which stay out of the tree's build and then hang on the nearest leaf of the
ungated tree that drives flops, so they add no clock buffer. The fixed spare clusters move the cells of both levels, so
both trees were built again: the tile's own tree has 207 cells where release 1.2's had 249 and 28.0 ps of skew at SS,
and the top's 472 where it had 363. The table gives release 1.2 (run checks_1_2b) and release 1.3 (run checks_1_3),
flat, with sign-off's parasitics of both levels and without derates, in picoseconds.

============================================  ======  ======  ======  ======  ======  ======
Figure                                        SS      SS      TT      TT      FF      FF
                                              1.2     1.3     1.2     1.3     1.2     1.3
============================================  ======  ======  ======  ======  ======  ======
insertion, block pin to the latest tile flop  468.3   480.9   364.6   366.7   307.4   307.8
latest tile clock pin, the top's part         295.9   307.3   230.2   233.7   192.7   196.9
spread of the tile clock pins                 10.2    16.8    10.6    12.9    12.1    20.0
spread of the tiles' earliest flops           10.2    16.2    10.5    13.3    12.3    20.0
skew within a tile                            37.4    28.0    34.8    25.4    34.6    24.8
skew of the top's own registers               30.9    34.1    29.2    28.1    32.4    31.3
block skew                                    47.7    44.2    45.3    39.7    46.9    46.3
============================================  ======  ======  ======  ======  ======  ======

In release 1.3 the top reaches the latest tile clock pin in 307.3 ps at SS, within its 320 ps, and the insertion is at
most 480.9 ps, 119 ps under the limit. The tile clock pins and the earliest flops miss the 12.5 ps target at every
corner, by up to 7.5 ps at FF. The pins' paths differ in their share of wire: the fast corner's arrival is 59% of the
slow corner's at tiles 2 and 3 and 66% at tile 7, whose branch to the south end carries the most wire. The pin stage
tunes the pins by cell sizes alone, which scale with the corner as the cells of the paths do, so it cannot bring the
pins together at both corners; it reached 16.2 ps at SS and 19.2 ps at FF on its own extraction (run spares_1_3d). The
block skew stays within 100 ps, and the skew within a tile fell.

A second flow gave the pins a tree of their own after the builder's: a binary tree along the tile column with nodes
midway between the pins below them, equal hops of at most 135 um on wires of double width and spacing, and a driver
beside each pin, SLVT from the pin stage on (commit e0b7e18). It met the target, with the pins 8.3, 5.5 and 5.3 ps
apart at SS, TT and FF and the top's part at 318.1 ps, but the skew of the top's own registers rose from 34.1 to
53.3 ps at SS, the top took 550 more hold cells, and its own cells came to 27,147, over the 26,910 of section 11.2
(runs signoff_top_1_3b and checks_1_3b). Release 1.3 therefore keeps the builder's tree, and the target stays open
after these two flows. A third form, which keeps the pins out of the builder's build and aligns the two trees by
cells in front of the builder's root, met 8.6 and 5.9 ps at SS and FF at the pin stage but left a routing marker
(run tree_1_3h, ``runs/tile_clock_tree_1_3.rst``).

Release 1.4 builds that third form. The tile clock pins stay out of the builder's build, so that the builder balances
the top's registers alone, and then get a binary tree of their own along the tile column: each node midway between
the pins below it, every edge cut into equal hops of at most 135 um with a ``BUFx12f`` on each, a driver beside each
pin, and an SLVT root and clock multiplexer. The pins' tree is mostly wire, whose delay changes less from SS to FF than
that of cells, and the top's registers' tree is mostly cells. The builder's root is therefore fed from the pins'
tree's root over a wire along the column to one cell, which drives the builder's root back over the same wire. After
detailed routing the pin stage tunes each pin's driver by flavor and size, then routes and extracts the branch at
several wire lengths and sizes its cell, so that the top's registers' mean late arrival lies nearest the mean of the
tiles' earliest flops at SS and FF. The tile's views step writes the earliest flop's insertion against the pin's edge
at each corner for this (``build/bpe_tile/final/bpe_tile_CORNER.insertion.tsv``). The form's routing marker was a ring
through a clock gate's pin metal on a leaf net, which the route stage now routes again without its rule
(``runs/tile_clock_tree_1_4.rst``). The table gives release 1.3 (run checks_1_3) and release 1.4 (run checks_1_4),
flat, with sign-off's parasitics of both levels and without derates, in picoseconds.

=============================================  ======  ======  ======  ======  ======  ======
Figure                                         SS      SS      TT      TT      FF      FF
                                               1.3     1.4     1.3     1.4     1.3     1.4
=============================================  ======  ======  ======  ======  ======  ======
insertion, block pin to the latest tile flop   480.9   482.8   366.7   377.4   307.8   319.8
latest tile clock pin, the top's part          307.3   309.0   233.7   244.5   196.9   208.9
spread of the tile clock pins                  16.8    5.5     12.9    5.7     20.0    6.3
spread of the tiles' earliest flops            16.2    4.8     13.3    5.2     20.0    6.0
top's registers' mean less the tiles' flops'   -       +6.3    -       -1.5    -       -5.2
skew within a tile                             28.0    28.0    25.4    25.4    24.8    24.8
skew of the top's own registers                34.1    31.4    28.1    27.5    31.3    32.7
block skew                                     44.2    34.2    39.7    39.8    46.3    43.9
=============================================  ======  ======  ======  ======  ======  ======

In release 1.4 the tile clock pins lie 5.5, 5.7 and 6.3 ps apart at SS, TT and FF and the tiles' earliest flops 4.8,
5.2 and 6.0 ps, within the 12.5 ps target. The top's registers' mean lies 6.3 ps after the tiles' earliest flops' mean
at SS, 1.5 ps before at TT and 5.2 ps before at FF, within 10 ps. The top reaches the latest tile clock pin in 309.0 ps
at SS, within its 320 ps, and the insertion is at most 482.8 ps. The skew within a tile is that of release 1.3, whose
tile layout release 1.4 keeps, and the block skew is 34.2 to 43.9 ps (run checks_1_4). The top holds 325 clock cells
and 2,017 hold cells, 198 more than release 1.3's, and its own cells stay within section 11.2's 26,910 (run
signoff_top_1_4).

8 Power
=======

8.1 Bumps and Grid
------------------

The bump array is centred on the block at 50 um pitch, with as many columns and rows as fit a whole 16 um pad inside the
die. On the block of release 1.1 it has three columns and 21 rows, 63 bumps in all, 32 for VDD and 31 for VSS (run
signoff_top_1_1). The columns stand at x = 10.102, 60.102 and 110.102 um, the first over the memory column, and the rows
from y = 15.97 to 1,015.97 um. The taller block of release 1.0 held 22 rows, 66 bumps. A bump is VDD where its column
and row numbers add to an even number, so VDD and VSS alternate along each row and each column. Under each bump column
six straps run on M9, VDD and VSS in turn from the west, so each bump lands on the three straps of its own net and its
pad joins them. Each bump is three supply pins on M9, one over each strap of its net and as long as the pad, and
sign-off feeds each pin at five points spread over the pad.

The grid's layers are listed below with the straps as the flow draws them. A pair is one VDD and one VSS strap, and the
pitch is that of the pairs (on M9, of the groups of six). The straps on M5 to M7 start 1 um from the core's edge and
those on M8 2 um.

=======  ==========  ===============================================================  ==========  ========  ==========
Layer    Direction   Use                                                              Width (um)  Gap (um)  Pitch (um)
=======  ==========  ===============================================================  ==========  ========  ==========
M9       vertical    top, six straps under each bump column, VDD and VSS in turn,     2.000       1.200     50.0
                     power only
M8       horizontal  top, over the whole block, power only                            1.600       1.000     5.4
M7       vertical    top, over the whole block, joining every tile's M6 pins          0.544       0.128     5.4
M6       horizontal  tile, to its edges, where the straps are its supply pins. Top,   0.288       0.096     5.4
                     in the strips and the channels
M5       vertical    tile at 2.7 um pitch. Top, in the strips and over the memories'   0.120       0.072     5.4
                     M4 supply pins
M2       horizontal  both levels, along the rows                                      0.018
M1       horizontal  both levels, cell rails along the rows                           0.018
=======  ==========  ===============================================================  ==========  ========  ==========

Vias join M1 to M2, M2 to M5 and each layer to the next one above it. Between M6 and M7 the cuts stand at 0.078 um
pitch, both over the tiles' pins and in the strips, and between M8 and M9 at 0.114 um. The memories' M4 supply pins take
vias from the M5 straps that cross them. The tiles obstruct M1 to M6, so the top's M5 and M6 straps stop at the tiles
and the M7 straps cross them (run place_first).

The tile's straps were sized to leave M2 to M5 tracks for the multiplier arrays and each lane's accumulate loop. A pair
of M5 straps takes 0.31 um of every 2.7 um. The first layout had the M5 pairs at 5.4 um, and its worst drop at a clock
buffer in the tile's centre was 0.27% against the clock cells' share of 0.2%. Halving the pitch brought the estimated
drop at that buffer to about 0.1% (run tile_make_final). The top's M8 pairs every 5.4 um and M9 straps 7 um wide,
which filled the 16 um pads, brought the memory column's estimated drop from about 1.6% to about 1.15% (run
top_make_final). M9 is at most 2 um wide by the kit's rules, so each 7 um strap became three straps of 2 um, 1.2 um
apart (run top_m9_split), which left no margin on VSS at the west edge. A third bump column over the memories and
straps of both nets on either side of each column then took the placed top's estimated drop from 8.5 to 5.9 mV on VDD
and from 9.7 to 7.2 mV on VSS (run top_bumps_three). Neither layer carries signals, so M2 to M7 lose no tracks. The densest power of the top
is the memory column, where sign-off counts about 5.4 mW per macro in 702 um2 (section 8.2).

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
of the per-rail limit as margin. The macros' models carry only a placeholder power, so sign-off counts 3 mW for each,
as if accessed in every cycle, on top of what its model gives (about 2.4 mW at the workload, run signoff_top_1_1, as
in release 1.0).

Sign-off measured 0.162% (VDD, 1.13 mV) and 0.172% (VSS, 1.20 mV) in the tile, both at a clock leaf buffer and so
within the 0.2% of the tile's clock cells (run signoff_tile_1_1), and 0.975% (VDD, 6.82 mV) and 0.924% (VSS, 6.47 mV)
in the top, within its 1.4% (run signoff_top_1_1). The flat drop at a tile's clock cells is at most 0.376% (VDD) and
0.390% (VSS), and at the top's own clock cells 0.955% (VDD) and 0.924% (VSS), within the 1.6% at clock cells (run
checks_1_1).

9 Test
======

9.1 Scan Chains
---------------

Every functional flop is a scan flop. The synchronizer and reset synchronizer flops are not scanned. In the RTL the scan
outputs are tied low, ``scan_in[k]`` of the top drives the first chain of tile k, and each of the tile's chains feeds
the next. The flow swaps in the scan flops after the floorplan and stitches the chains after placement. ASAP7's scan
flop has only an inverted output, so the chains invert. The tile of release 1.1 has 3,624 flops, all scanned (run
signoff_tile_1_1), against 3,965 in release 1.0. The top has 5,597 flops of its own (run signoff_top_1_1). The 8 flops
of the two synchronizers and the two reset synchronizers stay plain, and the other 5,589 lie on the chains (run
checks_1_1). The tile's six chains are balanced within one flop. The top's chain lengths are those of the routed
layout. From release 1.3 the spare flops (section 13) lie on the chains like every other scan flop: 7 in the tile, which
then has 3,631 flops on its chains, and 6 at the top, which has 5,595 (run checks_1_3).

=======  ======  =======================================================  ============================
Level    Chains  Path                                                     Length
=======  ======  =======================================================  ============================
tile     6       balanced within one flop                                 605 to 606 flops
top      8       ``scan_in[k]``, the k-th eighth of the top's flops       4,330 to 4,331 flops
                 counted from the north, tile k's six chains in series,
                 ``scan_out[k]``
=======  ======  =======================================================  ============================

The flops of the register domain lie on chains 0 and 1, after the core flops of their eighth, and the stitch stops if a
register-domain flop falls into another chain, which would need a lockup latch of its own. The top's one spare flop of
the register domain lies on chain 0. Clock gates take ``scan_en`` on their test enable, so every gated clock runs in
shift.

9.2 Lockup Latches
------------------

A lockup latch stands wherever a chain passes between two clock trees: from the top's flops into a tile, and from the
core domain into the register domain. Each latch is placed in the top, is transparent while its clock is low, and takes
the clock of the launching side's tree in the top. The links between a tile's own chains stay within the tile's tree
and need no latch.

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
driven by a ``BUFx4_ASAP7_75t_L`` and every output is loaded with 10 fF, at both levels and in both modes.

=======  ============  ==========================================  ============  ============  ============
Mode     Clock         Ports                                       Input delay   Output delay  Left inside
=======  ============  ==========================================  ============  ============  ============
func     ``clk``       ``s_axis_tdata``, ``s_axis_tvalid``,        0 to 530 ps                 about 580 ps
                       ``s_axis_tlast``, ``s_axis_tdest``,
                       ``m_axis_tready``
func     ``clk``       ``s_axis_tready``, ``m_axis_tdata``,                      0 to 590 ps   about 480 ps
                       ``m_axis_tkeep``, ``m_axis_tvalid``,
                       ``m_axis_tlast``
func     ``clk``       ``scan_in``, ``scan_out``, held by case     0 to 470 ps   0 to 470 ps
                       analysis
func     ``reg_clk``   ``reg_req``, ``reg_write``, ``reg_addr``,   0 to 4.5 ns                 about 5.4 ns
                       ``reg_wdata``
func     ``reg_clk``   ``reg_ack``, ``reg_rdata``                                0 to 4.5 ns   about 5.4 ns
shift    ``scan_clk``  every port, the resets included             0 to 4 ns     0 to 4 ns     about 5.9 ns
=======  ============  ==========================================  ============  ============  ============

In shift the tester drives and samples every port on ``scan_clk`` and keeps 40% of its period on either side. The scan
ports keep the same 40% of the core period in func, although case analysis holds them there. The memories have a
typical view only, so their cells take derates of 10% instead of 5%.

Every stream input is captured in a register beside its pin, and every stream output leaves a register beside its pin.
While a beat is offered, a low ``m_axis_tready`` holds every flop of the output stage in the same cycle, so it drives
the enable of the stage's clock gate. An empty output stage loads the next beat whatever ``m_axis_tready`` is. ``rst_n``
enters its synchronizer, which asserts asynchronously, and gates ``s_axis_tready`` and ``m_axis_tvalid``. ``reg_rst_n``,
``test_mode`` and ``scan_en`` are static within each mode.

The constraints of the func mode hold the exceptions below, each with its reason written beside it.

==============================  ===================================  =====================================================
Paths                           Exception                            Reason
==============================  ===================================  =====================================================
from ``rst_n`` and              at most 1,176 ps without clock       The resets assert at any time and are released
``reg_rst_n``                   latency, no hold check               through two-flop synchronizers, whose output also
                                                                     gates ``s_axis_tready`` and ``m_axis_tvalid``.
between ``clk`` and             at most 1,176 ps without clock       Request and acknowledge cross through two-flop
``reg_clk``, both ways          latency, no hold check               synchronizers, and the register domain's copies of
                                                                     address and data stay stable for the whole
                                                                     handshake.
==============================  ===================================  =====================================================

The top has two combinational paths from a port to a port, ``rst_n`` to ``s_axis_tready`` and ``rst_n`` to
``m_axis_tvalid``, each through the core reset synchronizer's asynchronous clear, its bypass cell and one AND gate with
the register that otherwise drives the output. ``rst_n`` has no input delay, so the first exception bounds each of these
paths together with the partner's output delay of 590 ps, which leaves 586 ps inside the block. The chip's register that
drives ``rst_n`` and its wire to the pin lie outside this budget (the integration notes, section 4). In the routed block
no path to ``s_axis_tready`` or ``m_axis_tvalid``, from ``rst_n`` or from a register, has less than 122.8 ps of slack at
SS. The worst of them runs from the core reset synchronizer to ``s_axis_tready`` (run signoff_top_1_1).

The tile's ports have the delays below, against its ``clk``, as its constraints and its sign-off configuration give them.

=============================================================  =============  ==============  ===========
Ports                                                          Input delay    Output delay    Mode
=============================================================  =============  ==============  ===========
``grad_valid``, ``grad_data``, ``grad_last``, ``grad_pass``,   0 to 706 ps                    func
``grad_mode``, ``opnd_*``, ``wt_valid``, ``wt_data``,
``res_ready``, ``rst_n``, ``scan_in``
``res_valid``, ``res_data``, ``res_keep``, ``res_last``,                      0 to 706 ps     func
``scan_out``
``grad_ready``, ``opnd_ready``, ``wt_ready``                                  0 to 235 ps     func
every input                                                    0 to 6 ns                      shift
every output but the ready outputs                                            0 to 6 ns       shift
``grad_ready``, ``opnd_ready``, ``wt_ready``                                  0 to 2 ns       shift
=============================================================  =============  ==============  ===========

The top drives every west port of a tile from one register stage in the middle of its west strip and collects every
east port in one register stage in the middle of its east strip, up to about 480 um away (half the column and the way
into the strip). The top's part of a port path is derived below.

================================================================  ==========
Item                                                              ps
================================================================  ==========
clock to output of the top's register                             about 60
480 um of repeated M5 at 46 ps per 100 um                         about 220
5% derate                                                         about 15
top's part of the skew, 100 ps across the block less 80 ps        20
within a tile
top's path                                                        about 320
top's share, 60% of the period                                    706
left to the tile, 1,176 - 35 - 706                                435
================================================================  ==========

The top keeps 60% of the period because its wires to the outer tiles are long. Every tile port is registered behind at
most a buffer, with its enable on a clock gate, which needs under 150 ps of the 435 ps left. The ready outputs take 20%
of the period (235 ps), since their reader stands beside the tile in the west strip. In the RTL only the top's assertion
reads them, so in the top's netlist they drive no cell. The shift mode gives the same shares of the 10 ns scan period,
6 ns and 2 ns.

The tile has one combinational path from a port to a port. The three ready outputs are the enable register gated by the
tile's ``rst_n`` through one AND gate, so that no link accepts a beat while the tile is in reset. ``rst_n`` arrives at
706 ps and the ready outputs are due 235 ps before the next edge, which leaves 1,176 - 35 - 706 - 235 = 200 ps inside
the tile. In the routed tile this path, from ``rst_n`` to ``opnd_ready``, is the tile's worst setup path at FF, with
124 ps of slack. At SS the tile's worst path, with 34 ps of slack, lies in stage B of the elementwise unit, so this
path has at least as much (run signoff_tile_1_1). Through the enable ``rst_n`` also reaches every stage's clock gate
within the tile's 435 ps.

10.3 Wire Reach
---------------

A repeated wire on M5 covers about 100 um in 46 ps at SS, so one register in the middle of a strip reaches every tile
row within a cycle. The weights therefore leave one broadcast register, the gradients leave the input slice itself, and
the results enter one collection register, with no copies per tile row. The top has 5,597 flops (runs synth_first and
signoff_top_1_1, the top's RTL being unchanged in release 1.1). The output FIFO holds 2,187 of them, the input slice
1,035, the operand, broadcast and holding registers 960, the result collection and the output stage 546 each, and the
register port, register file and sequencer 317.

In the first placement of release 1.0 the paths from the middle of the west strip into the ports of tiles 0 and 7
missed by up to 233 ps, because global placement had buffered their 480 um with chains of small buffers. Setup repair
at placement rebuilt these chains and met every end (run place_first). In the routed block of release 1.1 the top's
worst setup slack at SS is +65.5 ps, on the path from ``m_axis_tready`` into the output FIFO's count, so every path into
a tile port meets its budget with at least that slack (run signoff_top_1_1). Timed flat with the parasitics of both
levels, the block meets setup at SS by 33.2 ps (run checks_1_1).

11 Cell Figures
===============

11.1 Synthesis
--------------

The cell counts of the first synthesis decided ``LANES`` and the outline of release 1.0. They come from the run
synth_first (SS corner, LVT and RVT cells, scan flops not yet swapped in, the tile a black box at the top). The table
holds the estimates and the synthesized figures per unit.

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

The unit figures of this table leave out the units' clock-gate cells. Counted with every cell below each unit, as the
table of release 1.1 below counts them, the three lanes held 15,370 cells, the elementwise unit 15,681, the constant
unit 1,267 and the tile ports and control 903.

Each lane adds about 5,100 cells, so ``LANES`` = 2 would give a tile of about 28,100 cells and ``LANES`` = 4 about
38,300. Two lanes would come nearest the tile's and the block's estimates, but they give 64 multiply-accumulates per
cycle against the specification's sustained 92, so ``LANES`` stays at 3. The tile of release 1.0 exceeded its estimate
by 38% because the elementwise unit alone was as large as the three lanes together. Its eight 8x24 multipliers and
1,665 flops were most of it. Sharing the lanes' idle multipliers in pass 2 is the remedy that the plan allows, and
release 1.1 builds it (section 4.1).

Release 1.1 forms stage A's products on the lanes' multipliers, carries the results of the lanes and of the elementwise
unit in one result delay line, and takes the rest of its area from logic whose paths had slack (runs/area_recovery.rst).
The tile is synthesized with the longer search, which the target of a cell area 10% below release 1.0's needs. The
table gives each unit of the final RTL with every cell below it (run synth_trial_1_1, SS corner, scan flops not yet
swapped in).

===============================  =========  ========  =======  ==========
Unit                             Instances  Cells     Flops    Area (um2)
===============================  =========  ========  =======  ==========
lanes                            3          13,992    1,230    1,727.5
elementwise unit                 1          13,380    1,508    1,692.2
constant unit                    1          1,215     252      183.5
result delay line                1          568       201      86.0
tile's own clock gates           4          6         0        1.3
port registers and control       1          969       433      156.7
tile                                        30,130    3,624    3,847.2
tile of release 1.0                         33,227    3,965    4,276.3
===============================  =========  ========  =======  ==========

Each lane holds about 4,664 cells and 410 flops. The tile's cell area is 10.04% below release 1.0's, measured the same
way. The longer search alone takes release 1.0's RTL to 4,104.8 um2, so the RTL changes give 6.3% at that search and
the search the rest. With every flop at its scan twin's area the netlist takes 4,111.3 um2, from which section 6.1
draws the outline. The tile synthesizes at ``LANES`` = 2 to 25,857 cells (3,328.2 um2) and at ``LANES`` = 4 to 36,114
cells (4,545.8 um2) (``make lanes-check``, run synth_trial_1_1). At 30,130 cells the tile still exceeds its estimate of
24,000 by 26%, and it stays within the specification's ceiling of 48,000 cells.

11.2 Placed Cells
-----------------

The planned size of about 206,000 cells is a count of placed cells. The routed layouts hold the figures below, without
tap and endcap cells, which the table gives apart. The specification's ceilings of 48,000 (tile) and 28,000 (top's own
logic) bound the synthesized cells.

=================================  ===================  ===================  ===================  ======================
Level                              Synthesized          Placed               Taps, endcaps        Run
=================================  ===================  ===================  ===================  ======================
tile                               30,130               31,980               1,343                signoff_tile_1_1
top's own logic                    11,420               26,789               20,341               signoff_top_1_2b
block (8 tiles and the top)        252,460              282,629              31,085
block of release 1.1               252,460              287,499              31,085               signoff_tile_1_1,
                                                                                                  signoff_top_1_1
block of release 1.0               277,236              308,117              32,534               signoff_tile_final,
                                                                                                  signoff_top_balanced
=================================  ===================  ===================  ===================  ======================

The block holds 282,629 placed cells against the planned 206,000, 1.7% fewer than the 287,499 of release 1.1 and 8.3%
fewer than the 308,117 of release 1.0. The tile gains 6.1% in layout, 31,980 placed cells
against 30,130 synthesized, and exceeds its estimate of 24,000 by 33% once placed. The table below gives the tile's
placed cells by the step that made them (``make cell-breakdown``, run signoff_tile_1_1).

===========================  ========  =======
Kind                         Cells     Share
===========================  ========  =======
synthesized logic            29,645    92.7%
timing repair (repeaters)    1,483     4.6%
design-rule repair           1         0.0%
hold buffers                 596       1.9%
clock tree                   249       0.8%
port buffers                 6         0.0%
sum                          31,980    100%
===========================  ========  =======

The table below gives the top's own cells by the same steps in releases 1.0, 1.1 and 1.2 (``make cell-breakdown``,
runs signoff_top_balanced, signoff_top_1_1 and signoff_top_1_2b).

===========================  ==========  ==========  ==========  ==========  ==========  ==========
Kind                         Cells       Cells       Cells       Share       Area (um2)  Area (um2)
                             1.0         1.1         1.2         1.2         1.1         1.2
===========================  ==========  ==========  ==========  ==========  ==========  ==========
synthesized logic            11,081      11,026      11,208      41.8%       2,563.5     2,573.5
timing repair (repeaters)    13,378      12,936      12,559      46.9%       1,038.2     930.7
design-rule repair           649         427         464         1.7%        35.8        37.3
hold buffers                 4,898       6,869       2,138       8.0%        466.2       159.6
clock tree                   350         344         363         1.4%        79.1        83.5
port buffers                 44          44          44          0.2%        3.6         3.6
scan lockup latches          10          10          10          0.0%        2.3         2.2
ties                         3           3           3           0.0%        0.1         0.1
sum                          30,413      31,659      26,789      100%        4,189.0     3,790.5
===========================  ==========  ==========  ==========  ==========  ==========  ==========

In release 1.0 the largest part was the repeaters of timing repair, which follow from the floorplan. The top's logic
lies in two strips along the column, with the stream pins in the middle, so its links run to tiles and memories up to
about half the column's length away. In release 1.0, with a column of 1,077 um, 7,584 of the 13,378 repeaters sat on
links that span more than 200 um and 3,267 on links that span more than 500 um, and most hold buffers (4,104 of 4,898)
sat on links shorter than 50 um between neighbouring registers (run signoff_top_balanced). The column of release 1.1 is
51.84 um shorter (section 6.2). With a column of 1,025 um, 6,857 of the 12,936 repeaters sit on links that span more
than 200 um and 2,853 on links that span more than 500 um, and 4,969 of the 6,869 hold buffers sit on links shorter than
50 um (run signoff_top_1_1). The top's own cells grew by 4.1% over release 1.0, because 1,971 more hold buffers
outweigh 442 fewer repeaters and 222 fewer design-rule repair cells. The planned size is therefore restated as about
287,500 placed cells and 12 macros, with no cell added to reach it and no function removed.

Release 1.2 changes the top's flow where its hold paths and repeaters showed the causes (the record of release 1.2). The
hold repair before routing pads only the ends that miss a margin of 5 ps, the stream inputs' hold delay stands once on
each port's net rather than on both entries of the input slice, the setup repair on global routes changes only the
failing paths' cells, the repairs after placement estimate wires by the extraction rules (24 ohm/um on the long links'
layers rather than the platform's 32 ohm/um), and the last hold repair reads sign-off's extraction. The hold buffers
fell from 6,869 to 2,138 and the repeaters from 12,936 to 12,559, and the top's own cells from 31,659 to 26,789, 15.4%
fewer. 1,699 hold buffers sit on links shorter than 50 um, and 7,347 repeaters on links that span more than 200 um
(run signoff_top_1_2b). The planned size is restated as about 282,600 placed cells and 12 macros.

Release 1.3 adds spare cells (section 13), which count apart from the planned size, as do the cells that serve spares
alone: clock buffers that drive only spare flops and hold cells on a spare flop's scan input. Every other cell counts in
the kinds above. Before layout the spares' own cost at the top was budgeted against the 121 cells left under the
release 1.2 target of 26,910: the spare flops hang on existing leaves and bring no clock buffer, the six top spare flops
add at most six scan hops for the hold repair, and the cluster's ties are spares. The layout does not repeat exactly,
though, since the fixed clusters move the cells around them. The table gives both levels' kinds in release 1.2 and
release 1.3 (``make cell-breakdown``, runs signoff_tile_1_2b, signoff_top_1_2b, signoff_tile_1_3 and signoff_top_1_3).

===========================  ==========  ==========  ==========  ==========
Kind                         Tile 1.2    Tile 1.3    Top 1.2     Top 1.3
===========================  ==========  ==========  ==========  ==========
synthesized logic            29,645      29,887      11,208      11,193
timing repair (repeaters)    1,483       1,044       12,559      12,310
design-rule repair           1           1           464         615
hold buffers                 596         623         2,138       1,819
clock tree                   249         207         363         472
port buffers                 6           6           44          44
scan lockup latches          0           0           10          10
ties                         0           0           3           4
sum, the planned size        31,980      31,768      26,789      26,467
spare cells                              343                     578
cells serving spares alone               0                       0
sum with spares              31,980      32,111      26,789      27,045
===========================  ==========  ==========  ==========  ==========

The top's own non-spare cells stay within 26,910, 322 fewer than release 1.2. Its clock tree grew by 109 cells although
no clock buffer serves spares alone, and its hold buffers fell by 319, because the tree is built again around the fixed
clusters; the last hold stage, which keeps 9 ps from release 1.3, added 287 of them (run spares_1_3d). The tile's
synthesized logic counts 242 more cells than release 1.2 with the same netlist. As at the top, the setup repair rebuilds
cones of logic into cells of its own names, and it rebuilt fewer here (1,044 repeaters and rebuilt cells against 1,483).
Release 1.2's top counted 182 more synthesized cells than release 1.1's for the same reason, and the breakdown counts
them rightly. Both tops come from one netlist, every cell counted as synthesized carries a name from it, and every cell
that a layout step inserts carries a prefix that the breakdown knows. The setup repair removed 392 synthesized cells in
release 1.1 and 210 in release 1.2, 279 of them in release 1.1 alone and 97 in release 1.2 alone, at placement (115
against 80), after the tree (247 against 130) and on global routes (30 against none, where release 1.2 changes only the
failing paths' cells). Their places were taken by the repair's rebuilt cells, which count as timing repair (run
signoff_top_1_2b against release 1.1's layout, rebuilt in run repeaters_1_1). The block holds 280,611 placed cells
without spares and 283,933 with them, and the planned size is restated as about 280,600 placed cells and 12 macros, with
3,322 spare cells beside them.

Release 1.4 keeps the tile's layout and lays the top out again with the tile clock pins on a tree of their own
(section 7.2). The top's kinds are: synthesized logic 11,192, timing repair 12,433, design-rule repair 718, hold buffers
2,017, clock tree 325, port buffers 44, scan lockup latches 10 and ties 4, a planned size of 26,743 within 26,910, with
578 spares and no cell serving spares alone (run signoff_top_1_4). The top took 198 more hold cells than release 1.3 and
147 fewer clock cells. The block holds 280,887 placed cells without spares and 284,209 with them.

Release 1.6 keeps the tile's layout and lays the top out again from RTL that holds ``STATUS.core_reset`` and the
sequencer's restart mark. The top's kinds are: synthesized logic 11,328, timing repair 12,562, design-rule repair 650,
hold buffers 1,782, clock tree 506, port buffers 46, scan lockup latches 10 and ties 3, a planned size of 26,887 within
26,910, with 578 spares and no cell serving spares alone (run checks_1_6). The block holds 281,031 placed cells without
spares and 284,353 with them.

12 Verification and Sign-off
============================

12.1 Reference Model
--------------------

A bit-exact reference model implements the operations of section 3.3 as functions and the tile and top behaviour of
sections 4 and 5. It comes before the RTL, and both testbenches check every result against it.

12.2 Testbenches
----------------

The self-checking top-level testbench is written from this specification and the interface specification, by an author
other than the RTL's. It reaches no signal inside the design and checks every output beat and register read against the
model. Its runs are listed below.

==================================  ====================================================================================
Run                                 Covers
==================================  ====================================================================================
``+test=workload``                  sustained matrix rows of 1,024 elements with ``CONTROL.exercise`` = 1 and every
                                    memory loaded, prints ``FIGURE macs_per_cycle`` (at least 92), gives the power
                                    virus's activity
``+test=softmax``                   softmax groups of several lengths and scales, the first after reset, matrix rows
                                    between
``+test=layer_norm``                layer-norm groups, the first after each reset and after a change of ``ROW_LEN``, the
                                    row index past 32 groups, groups after a new statistics load
``+test=row_lengths``               ``ROW_LEN`` of 4, 28 and 1,024 in every mode, rows of one beat after longer rows
``+test=backpressure``              stalls of both streams in many patterns, in every mode, with and without the memory
                                    check, and ``MODE`` or ``ROW_LEN`` written while the output holds the tiles between
                                    two groups, which then meet inside the held tiles
``+test=loads``                     memory loads against reads in stream order, interleaved kinds, load counters,
                                    statistics loads against the read-ahead
``+test=registers``                 reset values, every register, refused writes, ``STATUS``, ``SIGNATURE``, writes
                                    while busy
``+test=resets``                    each reset alone in mid-traffic at many phases, with an access in the first cycle
                                    after it
``+test=specials``                  special operands, scales and results, overflow, cancellation and rounding ties
``+test=review_cases``              the failing cases of the design review
``+test=held_row_ends``             rows of two beats meet one-beat rows inside the held tiles: ``ROW_LEN`` is written
                                    while the output holds the tiles, and the output is released and held again at 30
                                    points; a guard first pins the number of beats that enter the held tiles (release
                                    1.2, beside the locked cases)
``+test=added_cases``               the cases added after the lock. First ``STATUS.core_reset`` after core resets in
                                    mid-traffic, a register reset alone, clears, writes with bit 3 = 0, a read in the
                                    first core cycle after a reset, and a core reset against a ``STATUS`` write in phase
                                    2 and against a crossing ``STATUS`` read (section 14). Then, after a core reset,
                                    statistics loads of one to twelve beats after every pass-1 beat but the last of
                                    layer-norm groups at ``ROW_LEN`` 8 and 16, with two groups after each, and as
                                    controls after the last pass-1 beat and inside pass 2, two loads in one pass 1, a
                                    load among weight beats and ``STATUS`` reads inside open loads (section 5.6)
==================================  ====================================================================================

The tile has a testbench of its own, also written from the specification by an author other than the tile's. It checks
every result, the ready latency of one cycle and the latency L at the tile's ports. Its runs are listed below.

=========================  =========================================================================================
Run                        Covers
=========================  =========================================================================================
``+test=matrix``           matrix rows of random lengths, rows of one beat after longer rows, wide exponent spread
``+test=softmax``          softmax rows of several lengths and gaps, different constants in every row
``+test=layer_norm``       layer-norm rows of the same kinds
``+test=mixed``            rows of every mode in random order, back to back
``+test=specials``         special values and rounding ties in every mode
``+test=stalls``           ``res_ready`` stalls of one and many cycles from every phase of a row, the gap and pass 2
``+test=latency``          isolated rows in every mode, prints ``FIGURE tile_latency``
``+test=reset``            ``rst_n`` in every phase of a row, while held, and a beat in the first cycle after it
``+test=shift``            the reset run with 100 cycles of scan shift before each reset, every input at random, and
                           every result after the reset checked
``+test=stall_random``     the rows of ``mixed`` under random stalls
``+test=workload``         matrix rows without gaps or stalls, prints ``FIGURE tile_macs_per_cycle``, gives the
                           tile's activity for its power and drop
=========================  =========================================================================================

Sign-off's mutation check runs 30 mutants of any kind and 20 of the control logic against each level's testbench. In
the tile's last run (signoff_tile_1_1) the tile's testbench caught 29 of 30 and 19 of 20, and in the top's last run
(signoff_top_1_1) the top's testbench caught 28 of 30 and 19 of 20. The five survivors are listed below. The tile's
two and the top's two mutants of stage A are equivalent at their level, so no test can catch them. The same two
mutants of stage A survived at both levels in release 1.0, and at the tile they are not among the survivors of release
1.1. The top's control survivor is not equivalent.

==========  =========================================  ===================================================================
Level       Mutant                                     Why it survives
==========  =========================================  ===================================================================
tile        the constant unit's k register also        k is read only by the layer-norm C1 and C2 products, and every
            loads the C2 product                       layer-norm latch forms k again before the row sums arrive.
tile        the constant unit's mode register loads    While the tile is held, the latch and mode inputs come from held
            while the tile is held                     registers, so the register takes early the value that it takes
                                                       in the next enabled cycle, and no enabled logic reads it before.
top         stage A of the elementwise unit flushes    A stage-A result with exponent field 0 goes only to stage B of the
            no result whose rounded exponent is        same element, which takes any FP32 operand with exponent 0 as zero
            exactly 0 (tile 7, element 2)              (section 3.2), whatever its sign and fraction.
top         stage A's leading-zero count sees          Both stage-A terms lie in [2^30, 2^32) before alignment, so a
            magnitude bit 4 as 1 (tile 4, element 3)   stage-A sum is zero, a multiple of 128 or at least 2^30. The count
                                                       never meets a leading one in the low seven bits.
top         a lane's one-beat flag loads while the     The backpressure cases do not meet two row ends in stages 5 and 6
            tiles are held (tile 0, lane 1)            of that lane when the enable falls, so no output of the top
                                                       testbench differs. The mutant is not equivalent.
==========  =========================================  ===================================================================

In release 1.0 the backpressure cases caught two control mutants of the top (a lane's one-beat flag and a tile's result
keep, each loaded while the tiles are held, run signoff_top_balanced). They depend on 19 beats entering the tiles
between the output's hold and the fall of the enable. If a change of the flow control let more beats in, the run would
still pass but would no longer meet the two groups inside the held tiles. This weakness is not guarded by an assertion.
The run signoff_top_1_1 shows it, since its draw placed the one-beat flag's mutant in a lane where the cases meet no
two row ends in the held stages. The top testbench is unchanged in release 1.1, so this survivor stands as a known gap
of its backpressure cases.

Release 1.2 adds the case ``+test=held_row_ends``, written from sections 4.5 and 5.7, in new files beside the locked
bench and vectors, which stay as they are. Its guard checks that the number of beats that enter the held tiles is the
one that the case is built for, so a change of the flow control fails the guard rather than passing unseen. With it the
top's testbench catches 28 of 30 mutants and 20 of 20 in control (run signoff_top_1_2b); the two survivors are the
equivalent mutants of stage A above. The case's hit still rests on where the rows meet the hold, and no assertion in the
design guards it.

The locked top bench and its cases expect ``STATUS`` bit 3 to read 0, as in release 1.4, and the bench reads its cases
from ``tests/cases/top``. It therefore runs on a copy that ``make top-bench`` makes in ``build/top_bench`` with two
patches, one that lets the define ``CASE_FOLDER`` name the case folder and one that makes the 59 ``STATUS`` reads of the
locked cases expect the flag. ``make top-case-diff`` requires the copy's cases to be what the generator writes and to
differ from the locked cases only in bit 3 of those reads, and it rejects a planted ``MODE`` read. Sign-off allows a
bench twelve runs, so the cases added after the lock share one run, ``+test=added_cases``.

12.3 Project Checks
-------------------

The project's own short scripts cover what the sign-off command does not measure. Each fails on a missing input, an
unread report or an unparsed line, and each has a second target (``check-NAME-rejects``) that plants a fault and must
see it fail. The table lists the checks by their make targets.

=============================  ==========================================================================
Target                         Checks
=============================  ==========================================================================
``check-x_after_reset``        four-state simulation of the top with its tiles, in which no control
                               output is unknown after reset
``check-scan_shift``           a shift simulation through every chain of the routed tile, and of the
                               routed top through its tiles, with no bit lost or flipped
``check-slvt_share``           SLVT share at most 32% of the cells at each level
``check-clock_tree``           insertion delay and skew (section 7.2) at the SS, TT and FF corners
``check-flat_timing``          timing across the hierarchy, both routed levels linked flat with their
                               parasitics, func and shift at SS and FF, with setup and hold slack at
                               least 0 and hold slack at FF at least +5 ps
``check-clock_cell_drop``      the drop at clock cells, the two levels' maps added (section 8.2)
``check-tile_latency``         L in every mode from six runs of the tile's testbench (section 4.4)
``check-floorplan-LEVEL``      utilization, outline, keep-outs, pin sides and layers, macro orientation,
                               channels, routing and grid layers, scan flops and chains (sections 6
                               and 9)
``eco-paths``                  the worst slack through each net of a metal-only change, linked flat as
                               above, against the same bars, and a timed path through every changed net
                               but the tie nets (release 1.5's change, built at commit d628da6, section
                               14.3)
``top-case-diff``              the top bench copy's cases equal what the generator writes, and differ
                               from the locked cases only in bit 3 of ``STATUS`` reads (section 12.2)
=============================  ==========================================================================

The checks gave the results below on the RTL and on the routed layouts of the runs signoff_tile_1_2b and
signoff_top_1_2b (``make checks``, ``make check-floorplan-bpe_tile check-floorplan-bpe_top``). Every check passed.

=============================  ==========================================================================
Target                         Result (run checks_1_2b)
=============================  ==========================================================================
``check-x_after_reset``        no control output unknown after reset
``check-scan_shift``           tile: 6 chains of 604 flops; top: 8 chains of 4,322 to 4,323 flops
                               through the tiles; no bit lost or flipped
``check-slvt_share``           0.0% at both levels (31,980 tile cells and 26,789 top cells, none SLVT)
``check-clock_tree``           insertion at most 468.3 ps, skew within a tile at most 37.4 ps and across
                               the block 47.7 ps at SS; 364.6, 34.8 and 45.3 ps at TT; 307.4, 34.6 and
                               46.9 ps at FF; tile clock pins within 10.2, 10.6 and 12.1 ps, the tiles'
                               earliest flops within 10.2, 10.5 and 12.3 ps
``check-flat_timing``          func: setup +31.6 ps and hold +33.3 ps at SS, setup +298.1 ps and hold
                               +7.1 ps at FF; shift: setup +1,554.1 ps and hold +33.3 ps at SS, setup
                               +1,743.4 ps and hold +6.4 ps at FF; every slack above its bar
``check-clock_cell_drop``      flat drop at a tile's clock cells at most 0.373% (VDD) and 0.386% (VSS),
                               where the tile's own grid gives at most 0.162% (VDD) and 0.172% (VSS) (run
                               signoff_tile_1_2b); the top's clock cells at most 0.897% (VDD) and 0.837%
                               (VSS); limit 1.6% flat and 0.2% in the tile
``check-tile_latency``         12 cycles in every mode, in every run of the check
``check-floorplan-bpe_tile``   no miss, 58.0% utilization of the scan netlist (59.4% placed), outline 2.0
                               times as tall as wide, 6 chains
``check-floorplan-bpe_top``    no miss, block 120.204 um wide (at least 120.16 um), 12 memories in MY,
                               8 tiles in R0, channels of 5.98 to 6.02 um, 8 chains
=============================  ==========================================================================

On release 1.1's layouts ``make checks-rejects`` rejected the planted fault of every check and of the drop maps, ``make
handoff-readback-rejects`` rejected its three planted views, ``make unit-table-rejects`` its four planted reports, and
``make check-flow-faults`` the planted narrow block along with its other faults (run checks_1_1). On release 1.2's
layouts ``make checks-rejects handoff-readback-rejects`` again rejected the planted fault of every check, of the drop
maps and the three planted views (run checks_1_2b); the unit table's and the flow's planted faults were not run again.
On release 1.5's layouts ``make check-flat_timing-rejects eco-paths-rejects TOP_SIGNOFF=bpe_top_eco`` rejected a flat
hold slack of +2.9 ps at FF and a hold slack of +3.4 ps through a changed net, both between 0 and the margin, as well
as a negative setup slack through a changed net and a changed net without a timed path (runs hold_bars_flat_1_5 and
hold_bars_eco_paths_1_5). On release 1.6's top the flat check's margin fault is a stronger flop at the start of the worst
hold path at FF, which leaves +0.9 ps, and ``make checks-rejects`` rejected the planted fault of every check (run
checks_rejects_1_6).

12.4 Sign-off
-------------

The installed command ``signoff`` judges each level with its configuration in ``signoff/``, the tile first and then the
top. The targets stand in ``signoff/bpe_tile.limits.toml`` and ``signoff/bpe_top.limits.toml``. No target is relaxed, and
every timing exception has a written reason beside it. ``make signoff`` rebuilds every level from a clean checkout to GDS
and runs the command and the project's checks. Each miss stands in ``signoff/pending`` with its figure until it is
fixed. The design is signed off when one such run gives SIGNOFF PASS at both levels and the project's checks pass.
Release 1.5 judged its metal-only change with ``signoff/bpe_top_eco.toml`` at commit 26cd01d (section 14.3). Since
release 1.6 the top is laid out from the RTL again and judged with ``signoff/bpe_top.toml``, and the run also checks the
tile's layout against release 1.4's sums, since the tile's netlist has not changed.

Continuous integration (``make test``) runs, on every change, the reference model's own checks, the sign-off checks of
the lock, the design, the testbenches, coverage and mutants at both levels, the tile's flow through placement with its
floorplan rules and the equivalence check of its placed netlist against the RTL, the top's floorplan, the planted faults
of the flow's own checks, and the early sign-off checks of both levels. The routed layouts and the whole sign-off are
rebuilt by ``make signoff``, which takes longer than a change's test.

Sign-off's RTL check compares the routed tile with its RTL register by register. In the run signoff_tile_1_1 it
proved 10,577 of the 10,945 compare points. The other 368 rest on 64 random runs of 20,000 cycles, which found no
difference. Release 1.0 had left 476 of 11,968 points to the random runs (run signoff_tile_final), among them those of
stage A's 8 x 24 products, which release 1.1 forms from the lanes' byte products. Each undecided point but one is the
next state of a register that a product or a sum of aligned terms loads, and the last is one bit of a lane's alignment
distance. The registers are listed below.

================================================  ====================================================================
Registers                                         Loaded by
================================================  ====================================================================
lanes' product registers, stage 1, four per lane  the 8 x 8 significand products, and in pass 2 stage A's byte products
lanes' signed sums, stage 2 (``total_2_q``)       the signed sum of the four aligned terms, which release 1.1 holds in
                                                  stage 2 instead of the magnitude and sign in stage 3
stage B's product registers (``mantissa_0_q``),   the 8 x 24 significand products of stage B
one per element
constant unit's partial product (``partial_q``)   the iterative FP32 multiplier
single bits of the lanes' row-sum adders          the end-of-row FP32 addition's signed sum
(``total_q``)
one bit of a lane's alignment distance            the exponent differences of stage 1
(``distance_1_q``)
================================================  ====================================================================

Stage A's sum of the three byte products is proved. The undecided registers lie behind arithmetic that synthesis
restructures. On release 1.0's netlist it had built each product from radix-4 digits in one carry-save tree and a lane's
signed sum and its negation as one shared operator, while the check's reference expands the RTL's operators into array
multipliers and separate adders (runs/equivalence_probe.rst). The two forms share few internal signals, and the check's
bounded search leaves such outputs undecided. Sign-off's check of the routed netlist against the synthesized one proved
all 3,624 registers (run signoff_tile_1_1), so the layout adds nothing. On release 1.0's netlist synthesis had merged,
copied, moved and renamed none of the undecided registers, no synthesis setting changed the arithmetic's form, and with
the rewrites that are hardest to prove left out 475 points stayed undecided (run equiv_probe_provable). The open points
are therefore a limit of the check's prover on restructured arithmetic, and the project changes no setting for them. The
project's own equivalence check (``make equivalence-tile``) proves the placed netlist equal to the RTL with every
register free. On release 1.0's tile it took about 30 s, with or without the hints that synthesis writes (run
equiv_probe_no_hints), and continuous integration runs it on every change.

12.5 RTL Freeze
---------------

Release 1.0 froze the RTL as it stood after the change that builds the reset synchronizer's test bypass from one kit
cell, the last change that the whole sign-off of both levels called for. A later change to ``rtl/`` needs a reason from
a sign-off or check report, a review finding or a failing test, and each such change is listed here with its reason.

Release 1.1 changed ``rtl/`` for the area recovery of the tile. The reason is the block's placed size in release 1.0's
sign-off, 308,117 cells against the planned 206,000 (section 11.2), to which the tile contributed 90%. The top's RTL is
unchanged. The changes are listed below.

=================================================  =====================================================================
Change                                             Reason
=================================================  =====================================================================
stage A's products on the lanes' multipliers, in   the block's placed size (section 11.2); the elementwise unit's eight
pass 2 (sections 4.1 and 4.4)                      8 x 24 multipliers and their flops were most of its area (section
                                                   11.1)
one result delay line for the lanes and the        area; the two never present a result in the same cycle (section 4.6),
elementwise unit                                   so one line serves both
the lanes' signed sum in stage 2 and its           stages whose paths had slack in the synthesis trial (run
magnitude in stage 3; stage A's classes and        synth_trial_1_1), for the rest of the tile's target of a cell area
exponents in stage 2; two adders in the fused      10% below release 1.0's
sum
each sharing lane's own copy of the pass bit for   the first placement of release 1.1 missed setup at SS by up to 38 ps
its multipliers' operand select                    on paths from ``pass_q`` through the pass-2 decode
                                                   (runs/area_recovery.rst)
=================================================  =====================================================================

The RTL is frozen again as it stands in release 1.1, and the tile's outline of section 6.1 is frozen with it. No change
has been made since this freeze.

Release 1.5 changed no file in ``rtl/``. Its register of ``STATUS.core_reset`` was a patch that make applied to a copy
(section 14.3). Release 1.6 changes ``rtl/`` as listed below. None of the changes alters the tile's netlist, whose layout
is release 1.4's byte for byte.

=================================================  =====================================================================
Change                                             Reason
=================================================  =====================================================================
the register of ``STATUS.core_reset`` in           release 1.5's function, laid out from the RTL instead of patched in
``bpe_register_file`` (section 14.2)               metal
the sequencer's restart mark, which keeps a        a statistics load after a pass-1 beat other than the last gave the
layer-norm group's row statistics across a         running group the new words and every later group words eight
statistics load in its pass 1 (section 5.6)        too late (interface specification, section 6), caught by
                                                   ``+test=statistics_in_pass_one``
every assertion of the tile and of the top         the tile's assertions fired in scan shift, caught by the tile's
disabled while ``scan_en`` is 1, and the top's     ``+test=shift`` (section 4.6)
while ``test_mode`` is 1 (section 4.6)
the clock multiplexer's comment                    it gave static selects as the reason why the output cannot glitch,
                                                   which ``scan_en`` is not (integration notes, section 8.2)
=================================================  =====================================================================

13 Spare Cells
==============

13.1 Purpose and Mix
--------------------

Both levels carry spare cells, so that a fix found after the base layers are made needs new metal and vias only. The
spares stand in clusters. Each cluster holds its own tie-high and tie-low cell, which hold every spare input, and the
spare outputs drive nothing. The design's registers are clock-gated and reset synchronously, and ASAP7's scan flop
(SDFHx1) has only an inverted output, so a spare flop that replaces a pipeline register needs an enable, a reset gate
and an inverter beside it. Every cluster with a spare flop therefore holds at least four gates for that flop, two of
them inverters, and an AO22x1 and an AOI22xp5. All spares are RVT cells.

In the tile every cluster holds two INVx1 and one of each other gate of the mix, twelve gates, and seven clusters also
hold a flop. The top needs 80 clusters for its reach, so each holds two INVx1, a NAND2x1, a NOR2x1 and one more gate of
the mix in turn, and the six with a flop also an AO22x1 and an AOI22xp5.

The table gives each level's spares by cell.

==============  ======  ======
Cell            Tile    Top
==============  ======  ======
SDFHx1          7       6
INVx1           48      160
NAND2x1         24      80
NOR2x1          24      80
AO21x1          24      9
AO22x1          24      14
AOI22xp5        24      16
OA21x2          24      11
XOR2x1          24      10
BUFx2           24      10
BUFx4           24      11
HB1xp67         24      11
TIEHIx1         24      80
TIELOx1         24      80
sum             343     578
clusters        24      80
==============  ======  ======

The spares are not part of the planned size. The 343 spares of the tile are 1.08% of its 31,768 other placed cells, and
the 578 of the top 2.18% of its 26,467 own (section 11.2, runs signoff_tile_1_3 and signoff_top_1_3), and 2.16% of
release 1.4's 26,743 (run signoff_top_1_4). Release 1.5's metal-only change used 15 of them (section 14.3), and the
top of release 1.6, laid out anew, has all 578 free.

13.2 Places and Reach
---------------------

A spare serves a change within its reach. Every standard cell of the tile lies within 15 um of a cluster's gates and
within 30 um of a spare flop, and every top-level cell within 25 um of a top cluster, measured from the cell's centre
to the centre of the cluster's gates. A change that uses a spare at the edge of its reach adds a detour of twice the
reach.

The clusters' places are chosen once, from release 1.2's routed layouts, which the same netlists give
(``scripts/spare_grid.py``, whose output ``flow/spares_bpe_tile.tcl`` and ``flow/spares_bpe_top.tcl`` is committed). The
routed wires give each 0.5 um bin the share of its tracks that they use. A lattice is laid over each run of rows whose
points keep every row within the reach, less the distance that a point may move, and each point then moves to the
least used place within that distance (3 um in the tile, 1.5 um at the top). Rows that the moved lattice leaves out of
reach get clusters of their own. The tile's lattice has three columns. At the top the west and east strips get
lattices of their own, and the rows beside the memory column, which are 2.16 um wide, need clusters in them.

In the tile the gate clusters stand inside the lanes' bands as well as outside them. The bands are inclusive regions,
and the spares are fixed before placement, so the lanes' cells are placed around them. The tile's spare flops cover
the rows within their reach. The top has no flop reach, and its spare flops stand within 20 um of release 1.2's tree
leaves that drive flops of their domain, so that each can hang on a leaf with a short wire.

13.3 Flow
---------

A stage after the scan swap (``flow/spares.tcl``, database 3_spares) builds the clusters, so that the outline's
utilization rule still reads the scan netlist (section 6.1). Each cell takes the free sites nearest its cluster's
centre, found from the rows, the fixed cells and the blockages, the largest cells first, and is fixed. Gates, ties and
the tie nets carry ``dont_touch``, so that no repair resizes, moves, buffers or removes them. Spare flops do not,
because a ``dont_touch`` flop stops the tree builder. Their D input is tied low, SE takes ``scan_en``, and SI and QN are
stitched into the level's chains like every scan flop.

Spare flops stay out of the clock tree's build. Afterwards each hangs on the nearest leaf of its domain's ungated tree
that drives flops, and the stage stops if that leaf is more than 30 um away. Built with the tree, the top's spare flops
took 254 clock buffers (run spares_1_3a). Hung on leaves that drive only clock gates, or up to 96 um away, they broke the
tile's skew limit and sign-off's clock slew limit (run spares_1_3b).

Fill leaves every spare's place as it is. The finish stage fails if any spare has changed its cell, place or
orientation, or is missing, or if a clock buffer stands in a lane's band.

13.4 Report
-----------

``make spare-report`` lists each cluster's place, cells by type, the farthest cell that it serves, the global route's
usage within 5 um (from the route stage's guides), and the worst setup slack at SS of the registers it serves beside the
Elmore delay of a detour of twice its reach (M2 and M3 wire, an INVx1 at SS driving one gate input). It fails when a
level misses its reach or a cluster its mix. ``make spare-report-rejects`` removes one tile cluster from the layout and
requires the report to fail.

On the final layouts the tile's cells lie at most 14.1 um from a cluster's gates and 28.4 um from a spare flop, and
the top's at most 23.7 um from a cluster (run checks_1_3). The global route uses 9% to 65% of the tracks within 5 um of
a tile cluster, the most beside the bands' east edge, and at most 43% at the top, where 14 clusters in rows at the
column's ends and beside the memories serve no cell yet. In the tile the worst setup slack of the registers that a
cluster serves is 40.7 ps, at least 12.1 ps more than the cluster's detour. At the top it is 23.9 ps at cluster 22,
27.2 ps less than that cluster's detour of 51.1 ps, so a change there at the edge of the reach needs a path with more
slack, a repeater from the cluster or another cluster; every other top cluster keeps at least 30.8 ps over its detour.
The record of release 1.3 lists every cluster.

From release 1.4 the route stage writes the guides after its repairs on global routes, so that the usage counts the
repair cells' nets too. The report also serves every top register by the nearest spare flop of its own clock domain,
which must lie within 25 um centre to centre, lists each spare flop with its registers, reach, worst setup slack and
detour, and fails on a miss. ``make spare-report-rejects`` then also removes the top's spare flops of even-numbered
clusters, among them the register domain's one, and requires the report to fail. The top misses that reach with
release 1.3's six spare flops. Spare flops hang on ungated leaves that drive flops, and most top registers stand behind
clock gates: in release 1.4's layout only four clusters lie within 20 um of such a leaf. A spare flop in every cluster
among registers, on a clock buffer of its own fed from the nearest such leaf, took feeds of up to 282 um and a block
skew of 322 ps (run tree_1_4g), and nets into the clock gates come 20 to 230 ps before the flops at SS (runs
spares_1_4a and spares_1_4b), so release 1.4 keeps release 1.3's spare flops and clusters. On release 1.4's layouts the top's cells lie at most 23.7 um from a cluster. The registers of ``clk`` lie up to
510.0 um from a spare flop of their domain and those of ``reg_clk`` up to 34.8 um, so the report fails on the flop
reach. Clusters 21 and 22 serve registers with 41.2 and 37.6 ps of setup slack against detours of 46.8 and 51.0 ps,
and 13 clusters serve no cell (run checks_1_4).

14 Core-Reset Flag
==================

14.1 Function
-------------

``STATUS`` bit 3, ``core_reset``, came with release 1.5. A core reset alone returns ``MODE``, ``ROW_LEN``, ``SCALE``,
``INV_LEN`` and ``CONTROL`` to their reset values while the register port stays up, and without the flag a driver can see
that only by reading every configuration register back. The flag is set by every core reset and cleared by a write to
``STATUS`` with bit 3 = 1. A write with bit 3 = 0 leaves it, and so does a register reset alone. A read returns its value
in the core cycle in which the access is performed, as for the other bits, so ``STATUS`` reads 0x00000008 after a core
reset. A write performed before a core reset and undone by it leaves the flag at 1. Bits 31:4 read 0. The interface
specification, sections 4.5, 5 and 6, gives every outcome.

14.2 Logic
----------

The flag is one core-domain register of ``bpe_register_file``, beside ``refused``. It is set while the synchronized core
reset is low. It is cleared by the term that already clears ``refused`` for bit 1, a performed write to ``STATUS``,
taken with ``access_data[3]`` instead of bit 1. An access is performed in the cycle in which the register file's
``perform`` term is 1, which needs the request seen, not yet acknowledged, and the core out of reset. The read
multiplexer's ``STATUS`` leg carries the flag in bit 3 ahead of the load enable of ``read_data``, so a crossing read keeps
the value of the cycle in which it was performed, and every register-domain signal that reaches the flag passes through
a term with ``perform``, as the handshake's qualified crossing requires (interface specification, section 4.1).

14.3 Release 1.5's Metal-Only Change
------------------------------------

Release 1.5 (commit 26cd01d) made the flag with 15 spare cells and new metal on release 1.4's top, and left every cell
of that top at its master and place. Its patches of the RTL, the reference model, the bench and the cases stand in
``eco/``, and its layout scripts in ``flow/metal_eco.tcl``, ``flow/splice_nets.py``, ``flow/metal_eco_finish.tcl`` and
``flow/metal_eco.mk``, with the design file ``designs/bpe_top_eco.json`` and the sign-off configuration
``signoff/bpe_top_eco.toml``. They are last built at commit d628da6, which also judges the changed nets against the
bars of section 12.3, and the run record of release 1.5's change gives its spares, nets, timing and sign-off. The change routed its nets in a scratch run with every other net held as special wiring and spliced
them into release 1.4's DEF, so that every other net kept its wiring (design review, E1). Its spare flop held the flag
itself, so sign-off's checkers matched it with the RTL's register by function (E2), and its read leg entered the read
multiplexer behind the load enable of ``read_data[3]`` (E3).

Since release 1.6 the RTL holds the flag, and the top is laid out from it, so the RTL and model patches and the layout
scripts are no longer built. The bench and cases patches still make the top bench's copy (section 12.2).
