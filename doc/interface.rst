===============================================
Back-Propagation Engine Interface Specification
===============================================

1 Ports
=======

This document gives what is seen at the ports and registers of ``bpe_top`` and ``bpe_tile``. The arithmetic of every
result, the parameters ``LANES``, L and G, and the port delays are given in the specification, sections 1.2, 3 and 10.

1.1 Top
-------

The ports of ``bpe_top`` are listed below. Tile t's part of a 512-bit stream is bits 64t+63:64t.

===================  =====  ====  ============  ======================  ====================================================
Port                 Width  Dir   Clock         Edge                    Description
===================  =====  ====  ============  ======================  ====================================================
``clk``              1      in                  west, middle            core clock, 1.176 ns
``reg_clk``          1      in                  west, middle            register port clock, 10 ns, asynchronous
``scan_clk``         1      in                  west, middle            scan shift clock, 10 ns
``rst_n``            1      in    asynchronous  west, middle            core reset, active low
``reg_rst_n``        1      in    asynchronous  west, middle            register reset, active low
``test_mode``        1      in    static        west, middle            1 in shift and capture
``scan_en``          1      in    static        west, middle            1 in shift
``scan_in``          8      in    ``scan_clk``  west, beside tile k     bit k starts chain k
``scan_out``         8      out   ``scan_clk``  east, beside tile k     bit k ends chain k, tied low in the RTL
``s_axis_tdata``     512    in    ``clk``       west, middle            input beat
``s_axis_tvalid``    1      in    ``clk``       west, middle            input beat valid
``s_axis_tready``    1      out   ``clk``       west, middle            input beat accepted
``s_axis_tlast``     1      in    ``clk``       west, middle            last beat of a load, ignored on data beats
``s_axis_tdest``     2      in    ``clk``       west, middle            beat kind
``m_axis_tdata``     512    out   ``clk``       east, middle            output beat
``m_axis_tkeep``     64     out   ``clk``       east, middle            one bit per byte of ``m_axis_tdata``
``m_axis_tvalid``    1      out   ``clk``       east, middle            output beat valid
``m_axis_tready``    1      in    ``clk``       east, middle            output beat taken
``m_axis_tlast``     1      out   ``clk``       east, middle            last output beat of a row group
``reg_req``          1      in    ``reg_clk``   west, middle            register request
``reg_write``        1      in    ``reg_clk``   west, middle            1 for a write, 0 for a read
``reg_addr``         6      in    ``reg_clk``   west, middle            word address
``reg_wdata``        32     in    ``reg_clk``   west, middle            write data
``reg_ack``          1      out   ``reg_clk``   west, middle            register acknowledge
``reg_rdata``        32     out   ``reg_clk``   west, middle            read data, valid while ``reg_ack`` is 1
===================  =====  ====  ============  ======================  ====================================================

1.2 Tile
--------

The ports of ``bpe_tile`` are listed below. Every port is timed by the tile's ``clk``.

===================  ==========  ====  ======================  ==========================================================
Port                 Width       Dir   Edge                    Description
===================  ==========  ====  ======================  ==========================================================
``clk``              1           in    west, mid-height        core clock in ``func``, scan clock in ``shift``
``rst_n``            1           in    west, middle            synchronized core reset, active low, synchronous
``scan_en``          1           in    west, middle            test enable of the clock gates
``scan_in``          6           in    west, middle            chain inputs
``scan_out``         6           out   east, middle            chain outputs, tied low in the RTL
``grad_valid``       1           in    west, middle            gradient beat valid
``grad_ready``       1           out   west, middle            the tile's enable
``grad_data``        64          in    west, middle            four BF16 gradients g
``grad_last``        1           in    west, middle            last beat of a row or pass
``grad_pass``        1           in    west, middle            0 for matrix and pass 1, 1 for pass 2
``grad_mode``        2           in    west, middle            0 matrix, 1 softmax, 2 layer norm
``opnd_valid``       1           in    west, middle            second operand valid
``opnd_ready``       1           out   west, middle            the tile's enable
``opnd_data``        64          in    west, middle            four BF16 values p or x
``opnd_scale``       32          in    west, middle            FP32 row scale r
``wt_valid``         1           in    west, middle            weight beat valid
``wt_ready``         1           out   west, middle            the tile's enable
``wt_data``          64 x LANES  in    west, band of lane l    bits 64l+63:64l for lane l, or S and INVN
``res_valid``        1           out   east, middle            result beat valid
``res_ready``        1           in    east, middle            result beat taken, one cycle ahead
``res_data``         64          out   east, middle            four BF16 results
``res_keep``         4           out   east, middle            one bit per BF16 result
``res_last``         1           out   east, middle            last result beat of a row
===================  ==========  ====  ======================  ==========================================================

2 Tile Links
============

2.1 Enable
----------

The tile has three west links, one east link and one enable. The enable is the registered ``res_ready`` while the tile is
out of reset.

::

    en_q   <= rst_n ? res_ready : 0          (at every rising edge of clk)
    enable  = en_q & rst_n
    grad_ready = opnd_ready = wt_ready = enable

While ``rst_n`` is 0 every control register of the tile clears at each rising edge. The three ready outputs are the only
outputs that an input (``rst_n``) reaches without a register.

2.2 West Links
--------------

A beat is consumed at a rising edge that ends a cycle with enable = 1 and ``grad_valid`` = 1. In every functional cycle
out of reset, whether or not a beat is consumed, the three valids take one of the combinations below. Every link that the
beat's mode uses has its valid at 1 together with ``grad_valid``, and a link that the mode does not use has its valid
at 0.

========================  ==============  ==============  ============
Beat                      ``grad_valid``  ``opnd_valid``  ``wt_valid``
========================  ==============  ==============  ============
matrix                    1               0               1
softmax, either pass      1               1               1
layer norm, either pass   1               1               1
no beat                   0               0               0
========================  ==============  ==============  ============

A beat offered while enable is 0 is not consumed, and the sender holds it. The data of a beat (``grad_data``,
``grad_last``, ``grad_pass``, ``grad_mode``, ``opnd_data``, ``opnd_scale`` and ``wt_data``) are sampled at the edge that
consumes it. The tile asserts these rules, the gap G before pass 2, the order of passes and that ``grad_mode`` is never 3
on a valid beat (the specification, section 4.6). The rules and the assertions apply to functional cycles out of reset.
In scan shift (``scan_en`` = 1) the tester drives every port, and the assertions are disabled.

2.3 East Link
-------------

``res_valid``, ``res_data``, ``res_keep`` and ``res_last`` come straight from the east port registers, which hold while
enable is 0. A result crosses at a rising edge that ends a cycle with ``res_valid`` = 1 and enable = 1. Since enable is
``res_ready`` delayed by one register, this is a ready latency of one cycle. The receiver therefore takes every result
that is valid in a cycle following one in which it drove ``res_ready`` = 1.

A result that depends on the beat consumed at edge e is presented (``res_valid`` = 1) right after edge e + L, counting
only edges that end cycles with enable = 1. With no holds this is exactly L edges. A matrix result counts from the row's
last beat and a pass-2 result from its own beat.

3 Streams
=========

3.1 Input Stream
----------------

A beat crosses ``s_axis`` at a rising edge of ``clk`` that ends a cycle with ``s_axis_tvalid`` and ``s_axis_tready`` both
1. ``s_axis_tready`` comes from a register of the two-entry input slice and is 0 in any cycle in which ``rst_n`` is 0.
The kinds of beat and the memory that each load writes are given in the specification, sections 5.2 to 5.4.

In a data beat, a weight load and a saved-value load, the slice in bits 64n+63:64n belongs to tile n, weight memory n
or saved memory n. It holds four BF16 elements, element i (i = 0 to 3) in bits 64n+16i+15:64n+16i. The word that a load
writes at address k holds elements 4k to 4k+3 of the row, so a row of ``ROW_LEN`` elements takes ``ROW_LEN`` / 4 load
beats. A statistics load carries one FP32 value in bits 31:0. Word 8q + t holds r of tile t in layer-norm group q,
counted from 0 after a core reset or a statistics load.

Data beats form row groups. The number of input and output beats of one group is listed below, where
bpr = ``ROW_LEN`` / 4.

=============  ===========  ==========================  ============
Mode           Input beats  Input order                 Output beats
=============  ===========  ==========================  ============
matrix         bpr          beats 0 to bpr-1            1
softmax        2 x bpr      pass 1, then pass 2 with    bpr
                            the same gradients
layer norm     2 x bpr      as softmax                  bpr
=============  ===========  ==========================  ============

A row group uses the register values that stand after the edge at which its first beat is accepted (section 6).

3.2 Output Stream
-----------------

A beat crosses ``m_axis`` at a rising edge of ``clk`` that ends a cycle with ``m_axis_tvalid`` and ``m_axis_tready``
both 1. While ``m_axis_tvalid`` is 1 and ``m_axis_tready`` is 0 the beat holds. ``m_axis_tvalid`` comes from a register
and is 0 in any cycle in which ``rst_n`` is 0. Output beats leave in the order of the row groups, and within a group in
beat order. With no holds, the output beat that depends on the data beat accepted at edge a (the last beat of a matrix
group, or a pass-2 beat) is presented (``m_axis_tvalid`` = 1) right after edge a + 16, in every mode.

Every output beat carries the result beat of all eight tiles. Its fields are formed as follows, where ``res_*`` of
tile t are the tile's east ports (section 2.3).

=================================  ========================================
Output bits                        Value
=================================  ========================================
``m_axis_tdata[64t+63:64t]``       ``res_data`` of tile t
``m_axis_tkeep[8t+2i+1:8t+2i]``    both bits equal to ``res_keep[i]`` of tile t
``m_axis_tlast``                   ``res_last``
=================================  ========================================

The fields of each kind of group are listed below.

=====================  ============================================  ========================  ================
Mode                   Tile t's 64 bits                              ``m_axis_tkeep``,         ``m_axis_tlast``
                                                                     tile t
=====================  ============================================  ========================  ================
matrix                 lane l's BF16 result in bits 16l+15:16l for   8'h3F at ``LANES`` = 3    1
                       l < ``LANES``, other bits 0                   (two bits per lane)
softmax, layer norm    y_i of beat j in bits 16i+15:16i              8'hFF                     1 on beat bpr-1
=====================  ============================================  ========================  ================

4 Register Port
===============

4.1 Handshake
-------------

The register port is a four-phase request and acknowledge interface timed by ``reg_clk``. The phases of one access are
listed below.

==========  ===========  ===========  ================================================================================
Phase       ``reg_req``  ``reg_ack``  Action
==========  ===========  ===========  ================================================================================
1 idle      0            0            The user may raise ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a
                                      write, ``reg_wdata``.
2 request   1            0            The unit performs the access once, in one cycle of the core domain. The user
                                      holds ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable.
3 ack       1            1            The access is done. For a read, ``reg_rdata`` holds the value read. After a
                                      write, the value of ``reg_rdata`` is free. The user drops ``reg_req``.
                                      ``reg_write``, ``reg_addr`` and ``reg_wdata`` may change.
4 release   0            1            The unit drops ``reg_ack``, which returns the port to phase 1.
==========  ===========  ===========  ================================================================================

The unit samples the port's inputs and changes its outputs at rising edges of ``reg_clk``. The user does not raise
``reg_req`` again before ``reg_ack`` is 0. For a read, ``reg_rdata`` is valid while ``reg_ack`` is 1. The number of cycles in each
phase depends on the two clocks and is not fixed.

Inside the unit, the register domain registers ``reg_req``, its request to the core and ``reg_ack``. The request and
the core's acknowledge cross through two-flop synchronizers (wrapper ``bpe_sync``). The register domain takes its own
copies of address, write flag and write data once, in phase 2. These copies and the read data cross as qualified data,
held stable by the handshake. The register domain sends no new request to the core
until the core's acknowledge of the previous one has returned to 0.

4.2 Register Map
----------------

The registers are in the core domain, at the word addresses below. Addresses 0x08 to 0x3F read 0 and ignore writes.
The reset values are those that a core reset gives. A register reset alone changes none of them (section 5.2).

=======  =============  ===============  ==========================
Address  Name           Access           Reset value
=======  =============  ===============  ==========================
0x00     ``ID``         read only        0x42504500 + ``LANES``
0x01     ``MODE``       read and write   0x00000000
0x02     ``ROW_LEN``    read and write   0x00000004
0x03     ``SCALE``      read and write   0x3F800000 (1.0)
0x04     ``INV_LEN``    read and write   0x3E800000 (0.25)
0x05     ``CONTROL``    read and write   0x00000000
0x06     ``STATUS``     read, write 1    0x00000008
                        to clear
0x07     ``SIGNATURE``  read, write      0x00000000
                        clears
=======  =============  ===============  ==========================

The reset value of ``STATUS`` holds ``STATUS.core_reset``, which release 1.5 added (section 4.5). Release 1.4's top
(commit bc56548) has no such bit, and its ``STATUS`` reads 0x00000000 after a core reset.

4.3 Fields
----------

The fields of every register are listed below. Bits not listed read 0 and are ignored on write.

=============  ======  ==============  ==============================================================================
Register       Bits    Field           Meaning
=============  ======  ==============  ==============================================================================
``ID``         31:0    identification  0x42504503 at ``LANES`` = 3. Writes are ignored and never refused.
``MODE``       1:0     mode            0 matrix, 1 softmax, 2 layer norm. A write whose bits 1:0 hold 3 is refused.
``ROW_LEN``    10:0    row length      elements per row, 4 to 1024 and a multiple of 4. A write whose bits 10:0 hold
                                       any other value is refused.
``SCALE``      31:0    S               FP32 softmax scale, any value.
``INV_LEN``    31:0    INVN            FP32 value of 1 / ``ROW_LEN`` for layer norm, any value. The unit does not
                                       form it from ``ROW_LEN``.
``CONTROL``    0       exercise        1 makes every matrix data beat read every macro and update ``SIGNATURE``.
``STATUS``     0       busy            read only, section 4.4.
``STATUS``     1       refused         set by a refused write, cleared by a write with bit 1 = 1.
``STATUS``     2       full            read only, 1 while all eight holding registers of row statistics are full.
                                       It falls after pass 1 of every layer-norm group and at every statistics load
                                       beat, except a load beat that meets a layer-norm pass 1 that has sent some but
                                       not all of its beats. It rises once the read-ahead has filled the eight
                                       registers again. Section 5.1 gives its value after a core reset.
``STATUS``     3       core_reset      set by every core reset, cleared by a write with bit 3 = 1, section 4.5.
``SIGNATURE``  31:0    signature       memory signature (the specification, section 5.8). A write of any value
                                       clears it.
=============  ======  ==============  ==============================================================================

4.4 Refusal and Busy
--------------------

``STATUS.busy`` is 1 while any accepted data beat has not yet been sent to the tiles, or while a row group has sent some
but not all of its beats. It is evaluated in the core cycle in which an access is performed. Results of a group may still
be in the tiles and the output stream after busy has fallen.

A write to ``MODE``, ``ROW_LEN``, ``SCALE``, ``INV_LEN``, ``CONTROL`` or ``SIGNATURE`` is refused when it is performed
while busy is 1, or when its value is invalid as section 4.3 gives. A refused write changes nothing but sets
``STATUS.refused``, and it is acknowledged like any other access. Writes to ``STATUS`` are always performed. The unit
is to be configured only while it is idle.

4.5 Core-Reset Flag
-------------------

A core reset alone returns ``MODE``, ``ROW_LEN``, ``SCALE``, ``INV_LEN`` and ``CONTROL`` to their reset values while
the register port stays up. ``STATUS.core_reset`` shows that this has happened. The flag is set at every rising edge of
``clk`` at which the core is in reset, so every core reset sets it, whatever its length. It then holds 1 until a write
to ``STATUS`` with bit 3 = 1 is performed, which clears it. A write to ``STATUS`` with bit 3 = 0 leaves it, and so does
a register reset alone. Bits 1 and 3 of a write to ``STATUS`` act independently, so a write of 0x0000000A clears both
``STATUS.refused`` and ``STATUS.core_reset``.

A read returns the flag's value in the core cycle in which the access is performed, like the other bits of ``STATUS``.
``STATUS`` therefore reads 0x00000008 after a core reset until another of its bits rises (section 5.1). No access is
performed while the core is in reset, so a set never meets a clear or a read in one cycle. A write performed before a
core reset and undone by it (section 6) leaves the flag at 1.

A driver that clears the flag before it writes the configuration, and reads ``STATUS`` after its last write, finds bit
3 at 1 when a core reset came between the clear and the read. The configuration is then to be written again.

Release 1.5 added the flag by a metal-only change on release 1.4's top, and the top is now laid out from RTL that holds
it (the specification, section 14). Release 1.4's top (commit bc56548) has no flag, and its ``STATUS`` bit 3 reads 0 in
every case of this document.

5 Resets
========

5.1 Core Reset
--------------

A core reset is ``rst_n`` low for any length. The core logic is in reset from the moment ``rst_n`` falls until the
second rising edge of ``clk`` after ``rst_n`` rises, and in test mode until ``rst_n`` rises. The table gives the outcome
of a core reset alone.

=====================================================  =====================================================================
Item                                                   Outcome
=====================================================  =====================================================================
beats in flight                                        lost wherever they stand, from the input slice to the output stage,
                                                       including load beats not yet written
``s_axis_tready``, ``m_axis_tvalid``                   0 in any cycle in which ``rst_n`` is 0, and 0 until at least one
                                                       cycle after the logic leaves reset
registers                                              reset values (section 4.2), ``STATUS.refused`` 0
``STATUS.core_reset``                                  1 from the first rising edge of ``clk`` in reset, and held at 1
                                                       after it until a write clears it (section 4.5)
load counters, row index q                             0
holding registers of row statistics                    empty, then filled by the read-ahead from whatever the
                                                       statistics memory holds, so ``STATUS.full`` can read 1
                                                       shortly after the reset, before any statistics load
memory contents                                        kept
tiles                                                  pipelines empty, ``res_valid`` 0, ``en_q`` 0, latched S, INVN and r
                                                       undefined until the next pass 1
register domain                                        unaffected, a pending request waits (section 6)
=====================================================  =====================================================================

5.2 Register Reset
------------------

A register reset is ``reg_rst_n`` low for any length. The table gives the outcome of a register reset alone.

=====================================================  =====================================================================
Item                                                   Outcome
=====================================================  =====================================================================
``reg_ack``, ``reg_rdata``                             0 from the first rising edge of ``reg_clk`` at which ``reg_rst_n``
                                                       is 0, until a new access completes
handshake state of the register domain                 cleared
core registers and all stream traffic                  unaffected
``STATUS.core_reset``                                  kept, whether 0 or 1
core access already started                            completes in the core, unseen at the port
next request                                           accepted once the core's acknowledge is 0
=====================================================  =====================================================================

5.3 Test Mode
-------------

With ``test_mode`` = 1 the reset synchronizers are bypassed and ``rst_n`` and ``reg_rst_n`` act directly on the flops of
their domains.

6 Requests That Meet
====================

The table lists every pair of requests that can meet on one address or resource, with the outcome. Where the outcome
depends on an order that the user cannot see, the table says that the order is free. The rows on ``STATUS.core_reset``
give the behaviour since release 1.5. Release 1.4's top reads bit 3 of ``STATUS`` as 0 in each of them.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - Load beat and a data beat that reads the same memory
     - Stream order. A data beat accepted before the load beat reads the old word, and one accepted after it reads the
       new word. This holds for every memory kind and for the reads of ``CONTROL.exercise``.
   * - Load beats of two kinds, interleaved
     - Each kind keeps its own address counter. Neither disturbs the other.
   * - Statistics load beat and the read-ahead of row statistics
     - Every statistics load beat sets q to 0 and empties the holding registers, unless it meets a layer-norm pass 1
       that has sent some but not all of its beats. That group's words then stay in the holding registers, and the
       end of its pass 1 sets q to 0 and empties them. Nothing is read ahead from the first statistics load beat until
       its beat with ``s_axis_tlast`` = 1 has been written. A word read ahead before the load is used only by the group
       that had started with it.
   * - Statistics load and a layer-norm group
     - Stream order. A group whose first beat is accepted before the first load beat uses the old words, wherever its
       later pass-1 beats stand against the load. A group accepted after the beat with ``s_axis_tlast`` = 1 uses the
       new words, starting from q = 0. A group already in pass 2 keeps the r it latched.
   * - Layer-norm group sent between the first and the last beat of a statistics load
     - The group waits for the end of the load, which stands behind it in the stream, so the input stops for good.
       The stream must not do this. Matrix and softmax groups may stand there.
   * - Register write and a row group in flight
     - Refused while ``STATUS.busy`` is 1. A write performed in the core cycle in which a group's first beat is
       accepted either applies to that group or is refused. The order is free.
   * - Register read and the unit's own update of that register (``STATUS``, ``SIGNATURE``)
     - The read returns the value in the core cycle in which it is performed. The order against an update in that
       cycle is free. ``STATUS.core_reset`` is set only while the core is in reset, when no access is performed, so a
       read never meets its setting.
   * - Write to ``SIGNATURE`` and the fold of a beat sent before it
     - After an accepted write the signature holds only folds of beats sent after the write.
   * - Two register requests
     - The handshake allows one at a time. Requests are performed once each, in the order given.
   * - Core reset and an input beat
     - No beat crosses at an edge that ends a cycle in which ``rst_n`` is 0. Accepted beats not yet sent or written
       are lost.
   * - Core reset and an output beat
     - ``m_axis_tvalid`` is 0 in any cycle in which ``rst_n`` is 0. A beat waiting for ``m_axis_tready`` and every
       result in flight are lost.
   * - Core reset and a register request in phase 1
     - The next request waits and is performed after the core leaves reset.
   * - Core reset and a register request in phase 2
     - Performed exactly once. If the core had not performed it, it is performed after the core leaves reset, on the
       reset values. If it had, it is not repeated, ``reg_ack`` still rises, and the reset undoes a write. The user
       cannot tell the two apart, so a write leaves either the reset value or the written value, and a read returns
       the value before or after the reset. The order is free.
   * - Core reset and a register request in phase 3 or 4
     - The access completes normally and is not repeated.
   * - Core reset and a write to ``STATUS`` in phase 1
     - A write raised during the reset waits and is performed after the core leaves reset. With bit 3 = 1 it clears
       the flag that the reset set, and ``STATUS.core_reset`` reads 0. With bit 3 = 0 the flag stays 1.
   * - Core reset and a write to ``STATUS`` in phase 2
     - Performed exactly once. If the core had performed it, the reset sets the flag after it, and
       ``STATUS.core_reset`` reads 1. If not, it is performed after the core leaves reset, and with bit 3 = 1 it clears
       the flag that the reset set. A write with bit 3 = 0 therefore leaves the flag at 1, and one with bit 3 = 1
       leaves it at 1 or 0. The order is free. After a write with bit 3 = 1, a later read of 1 shows that the reset
       followed the write.
   * - Core reset and a write to ``STATUS`` in phase 3 or 4
     - The write was performed before the reset and is not repeated. The reset sets the flag, which then reads 1.
   * - Core reset and a read of ``STATUS`` in phase 2 that the core has not performed
     - Performed after the core leaves reset, on the reset values, so bit 3 reads 1.
   * - Core reset and a read of ``STATUS`` in phase 2 that the core has performed, while its acknowledge crosses to
       the register domain
     - The read data were loaded in the core cycle in which the access was performed, and the reset changes neither
       them nor ``reg_rdata``. The read returns bit 3 as it stood in that cycle, 0 if the flag had been cleared. The
       next read returns 1.
   * - Core reset and a read of ``STATUS`` in phase 2, as the user sees it
     - The user cannot tell the two cases above apart, so bit 3 reads the flag's value before the reset or 1. The
       order is free.
   * - Core reset and a read of ``STATUS`` in phase 3 or 4
     - ``reg_rdata`` keeps the value read before the reset. The next read returns bit 3 = 1.
   * - Register reset and a register request in phase 1
     - No effect.
   * - Register reset and a register request in phase 2
     - ``reg_ack`` stays 0. The core may or may not have performed the access, and the order is free. A ``reg_req``
       still 1 when the register reset ends is taken as a new request, performed and acknowledged once the core's
       acknowledge is 0. A write performed twice leaves the same value, and the second can be refused if the unit
       became busy in between.
   * - Register reset and a register request in phase 3
     - ``reg_ack`` falls. A ``reg_req`` still 1 when the register reset ends is taken as a new request, as in phase 2.
   * - Register reset and a register request in phase 4
     - ``reg_ack`` falls and the access is complete.
   * - Register reset and stream traffic
     - No effect on either stream.
   * - Register reset and ``STATUS.core_reset``
     - The flag keeps its value. A write to ``STATUS`` with bit 3 = 1 that meets a register reset in phase 2 or 3 is
       performed as those rows give, and a clear performed twice leaves the same value as one.
   * - Input beat in the first cycle after a core reset
     - Not accepted until ``s_axis_tready`` rises, no earlier than the third rising edge of ``clk`` after ``rst_n``
       rises. It is then accepted and processed with the reset values of the registers. A first layer-norm group
       waits until the holding registers are full.
   * - Register request in the first cycle after a core reset
     - Performed once the core leaves reset, on the reset values, and acknowledged. A read of ``STATUS`` returns bit
       3 = 1.
   * - Register request in the first cycle after a register reset
     - Performed once the core's acknowledge of any earlier access is 0, and acknowledged.
   * - Tile reset and a west beat
     - No beat is consumed in a cycle in which the tile's ``rst_n`` is 0. A beat offered in the first cycle after it
       is not consumed either, since ``en_q`` is 0. From the second cycle enable follows ``res_ready``.
   * - Tile reset and a result
     - No result crosses in a cycle in which the tile's ``rst_n`` is 0. Results in flight are lost.
   * - West beat while the tile's enable is 0
     - Not consumed. The sender holds it.
   * - Result while the tile's enable is 0
     - Held in the east port registers until an edge that ends a cycle with enable = 1.
   * - Scan capture that pulses ``clk`` and ``reg_clk``
     - Not allowed. The crossings between the domains are not timed in any mode, so the captured values are undefined.
       Each capture pulses one of the two clocks.
