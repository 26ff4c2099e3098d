=========================
Imber-ECR interface
=========================

1. Overview
===========

Imber-ECR rebuilds up to four lost fragments of a Reed-Solomon stripe over
GF(2^8). A host sets up jobs over an AXI4-Lite slave on ``ctrl_clk``. A data
mover then streams the surviving fragments into the fragment input, and the
engine returns one rebuilt chunk for each lost fragment on the rebuilt output.
Both streams run on ``core_clk``. This document specifies everything that can be
seen at the ports and registers of the top level ``imber_ecr`` and of the
hardened partition ``rebuild_partition``.

2. Arithmetic
=============

2.1 Field and generator
-----------------------

The field is GF(2^8) with the polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D).
Addition is XOR. Bit 0 of a byte is the coefficient of x^0.

A job has k data fragments (indices 0 to k-1) and m parity fragments (indices
k to k+m-1). The generator G has one row for each fragment index. Data fragment
j has the unit row e_j. Parity fragment i has the entry inv(i XOR j) in column
j, for j from 0 to k-1. Every k by k submatrix of G is invertible.

2.2 Recovery rows
-----------------

The used fragments of a job are the first k fragment indices, in increasing
order, that are not in the lost mask. Slot s (0 to k-1) is the s-th used
fragment. A is the k by k matrix whose row s is G[used fragment s].

The lost fragments are numbered in increasing index order: lost number 0 is the
lowest index in the lost mask. Partition p rebuilds lost number p. Its
recovery row is r[p] = G[lost index p] x inv(A), and the rebuilt chunk is the
sum over slots s of r[p][s] times the chunk of used fragment s, byte by byte.
The coefficient of slot s for partition p is therefore r[p][s].

2.3 CRC
-------

All CRCs are CRC32C (polynomial 0x1EDC6F41, reflected, initial value
0xFFFFFFFF, final XOR 0xFFFFFFFF) over the 4,096 bytes of a chunk. The bytes are
taken in line order, and within a line in byte order, where byte j of a line is
bits 8j+7 to 8j of the data bus. The CRC32C of the ASCII string "123456789" is
0xE3069283.

3. Top-level ports
==================

All ports of ``imber_ecr`` are listed in the table below. Widths are in bits.

=====================  ===  =====  =========  ==================================================
Port                   Dir  Width  Clock      Function
=====================  ===  =====  =========  ==================================================
``core_clk``           in   1                 core clock, 943 ps
``ctrl_clk``           in   1                 control clock, 1,886 ps, rising with every second
                                              core edge
``core_rst_n``         in   1      core_clk   core reset, active low, synchronous
``ctrl_rst_n``         in   1      ctrl_clk   control reset, active low, synchronous
``frag_valid``         in   1      core_clk   fragment beat valid
``frag_ready``         out  1      core_clk   fragment beat accepted when high with
                                              ``frag_valid``
``frag_data``          in   512    core_clk   64 bytes of one line of a fragment chunk
``frag_job``           in   6      core_clk   job number
``frag_index``         in   4      core_clk   fragment index in the stripe (0 to 15)
``frag_offset``        in   6      core_clk   line within the 4 KB chunk (0 to 63)
``frag_crc``           in   32     core_clk   CRC32C of the fragment's chunk, read on the beat
                                              with offset 63
``rebuilt_valid``      out  1      core_clk   rebuilt beat valid
``rebuilt_ready``      in   1      core_clk   rebuilt beat taken when high with
                                              ``rebuilt_valid``
``rebuilt_data``       out  512    core_clk   one line of a rebuilt chunk
``rebuilt_job``        out  6      core_clk   job number
``rebuilt_index``      out  4      core_clk   fragment index of the lost fragment
``rebuilt_offset``     out  6      core_clk   line within the chunk
``rebuilt_crc``        out  32     core_clk   CRC32C of the rebuilt chunk, valid on offset 63
``rebuilt_error``      out  1      core_clk   the chunk set had an error (section 6.4)
``s_axi_awvalid``      in   1      ctrl_clk   write address valid
``s_axi_awready``      out  1      ctrl_clk   write address ready
``s_axi_awaddr``       in   12     ctrl_clk   write byte address
``s_axi_awprot``       in   3      ctrl_clk   ignored
``s_axi_wvalid``       in   1      ctrl_clk   write data valid
``s_axi_wready``       out  1      ctrl_clk   write data ready
``s_axi_wdata``        in   32     ctrl_clk   write data
``s_axi_wstrb``        in   4      ctrl_clk   byte strobes
``s_axi_bvalid``       out  1      ctrl_clk   write response valid
``s_axi_bready``       in   1      ctrl_clk   write response ready
``s_axi_bresp``        out  2      ctrl_clk   OKAY (0) or SLVERR (2)
``s_axi_arvalid``      in   1      ctrl_clk   read address valid
``s_axi_arready``      out  1      ctrl_clk   read address ready
``s_axi_araddr``       in   12     ctrl_clk   read byte address
``s_axi_arprot``       in   3      ctrl_clk   ignored
``s_axi_rvalid``       out  1      ctrl_clk   read data valid
``s_axi_rready``       in   1      ctrl_clk   read data ready
``s_axi_rdata``        out  32     ctrl_clk   read data
``s_axi_rresp``        out  2      ctrl_clk   OKAY (0) or SLVERR (2)
``irq``                out  1      ctrl_clk   interrupt, active high, level
``scan_en``            in   1                 scan shift enable, low in functional mode
``scan_in``            in   20                scan chain inputs
``scan_out``           out  20                scan chain outputs
=====================  ===  =====  =========  ==================================================

The scan chains are inserted after synthesis. Chains 0 to 15 run through the
partitions (chain 4p+c is chain c of partition p), chains 16 and 17 through the
top's ``core_clk`` registers and chains 18 and 19 through its ``ctrl_clk``
registers. In the RTL the scan outputs are driven low. ``scan_en`` must be low
in functional operation.

4. Registers
============

4.1 Access rules
----------------

The slave accepts a write when both ``s_axi_awvalid`` and ``s_axi_wvalid`` are
high, and a read when ``s_axi_arvalid`` is high. It handles one write and one
read at a time, and each takes at least one ``ctrl_clk`` cycle from acceptance
to response. When a read and a write are accepted in the same cycle, the read
returns the value from before the write. A read accepted after a write returns
the value that the write left. For SETUP and COMMAND this holds for a read
accepted after the edge at which the write response begins. Byte strobes apply
to the read-write registers. A write to SETUP or COMMAND acts whatever its
strobes. A write to a read-only register, a write or read outside the map, and
a refused command return SLVERR and change nothing. The responses of SETUP and
COMMAND wait until the core side has answered (section 7.2), which takes a few
cycles. Reserved bits read as zero and ignore writes, and SETUP ignores its
data. A read of SETUP or COMMAND returns zero, and address bits 1 and 0 are
ignored. ``s_axi_rdata`` and ``s_axi_rresp`` change only when a read response
begins, and they are zero (OKAY) during a ctrl reset and until the next
response.

4.2 Register map
----------------

The registers are listed in the following table. Offsets are byte addresses.

======  ==============  ======  ==============================================================
Offset  Name            Access  Fields
======  ==============  ======  ==============================================================
0x000   CONFIG          RO      [7:0] LANES, [11:8] number of partitions (4), [15:12] largest
                                k (12), [19:16] largest m (4)
0x004   STATUS          RO      [0] core side in reset, [1] setup busy, [2] chunk set open,
                                [8:3] job of the open set (0 when none)
0x008   IRQ_STATUS      RW1C    [0] setup done, [1] setup failed, [2] CRC error, [3] order
                                error, [4] chunk set done
0x00C   IRQ_ENABLE      RW      same bits as IRQ_STATUS, reset 0
0x010   JOB             RW      [5:0] job number for SETUP and COMMAND
0x014   SHAPE           RW      [3:0] k, [10:8] m
0x018   LOST            RW      [15:0] lost mask, bit i for fragment index i
0x01C   SETUP           WO      starts the setup of job JOB with SHAPE and LOST
0x020   COMMAND         WO      [1:0] operation: 1 restart job JOB, 2 abort the open set,
                                3 invalidate job JOB; 0 does nothing and returns OKAY, also
                                during a core reset
0x030   SETS_DONE       RO      chunk sets closed without error
0x034   SETS_FAILED     RO      chunk sets closed with rebuilt_error
0x038   DROPPED_BEATS   RO      fragment beats dropped and counted (section 6.3)
0x03C   CRC_ERRORS      RO      fragment chunks whose CRC did not match
0x100   JOB_STATE[j]    RO      at 0x100 + 4j for j = 0 to 63: [1:0] state of job j
                                (0 invalid, 1 valid, 2 halted, 3 in setup)
======  ==============  ======  ==============================================================

``irq`` is high while any bit of IRQ_STATUS is set together with the same bit
of IRQ_ENABLE. The events that set each status bit are listed in the following
table, with the ``ctrl_clk`` edge at which the bit is set. Core edges are
counted from the ``core_clk`` edge that takes the beat at the fragment input.

===  ==============  =============================================  ==========================================
Bit  Name            Event                                          ``ctrl_clk`` edge at which the bit is set
===  ==============  =============================================  ==========================================
0    setup done      a setup ends with its job valid (section 7.1)  the edge at which STATUS bit 1 falls
1    setup failed    a setup fails (section 7.1)                    the edge at which STATUS bit 1 falls
2    CRC error       the offset-63 beat of a fragment whose CRC     the first edge at least 6 core edges after
                     does not match (CRC_ERRORS changes)            the beat
3    order error     a beat dropped by rows 5 to 7 (section 6.3)    the first edge at least 3 core edges after
                                                                    the beat
3    order error     an ABORT that closes the open set              the edge at which ``s_axi_bvalid`` rises
4    chunk set done  the beat that closes a set, or the dropped     the first edge at least 6 core edges after
                     beat that closes it early (SETS_DONE or        the beat
                     SETS_FAILED changes)
4    chunk set done  an ABORT that closes the open set              the second edge after the one at which
                                                                    ``s_axi_bvalid`` rises
===  ==============  =============================================  ==========================================

A beat that is held in the input register (section 6.1) sets its bits later by
the cycles for which it is held. The clearing of the counters by ``core_rst_n``
is not an event. A write of 1 clears a status bit at the edge that accepts the
write, and an event at that same edge keeps the bit set.

The four counters are 32 bits wide, count in the ``core_clk`` domain, wrap
around, and are cleared by ``core_rst_n`` only. A read returns a value that
the counter held at most two ``ctrl_clk`` cycles before the read is accepted.
STATUS and JOB_STATE are read the same way.

5. Reset
========

5.1 Lengths
-----------

``core_rst_n`` must be held low for at least 3 ``core_clk`` cycles and
``ctrl_rst_n`` for at least 3 ``ctrl_clk`` cycles. The two can be asserted and
released in any order and at any time, also in the middle of a transfer between
the clocks.

5.2 What each reset does
------------------------

The effect of each reset on the state that can be seen outside is listed in
the following table.

==========================  ============================  ============================
State                       ``core_rst_n`` alone          ``ctrl_rst_n`` alone
==========================  ============================  ============================
fragment input              ``frag_ready`` low            a beat still waiting is
                                                          dropped as for an invalid job
beats in flight, open set   discarded, no output          open set closed with
                                                          ``rebuilt_error``
rebuilt output              ``rebuilt_valid`` low,        unchanged, drains go on
                            chunks not yet out are cut
                            and never finished
job states                  valid jobs become halted,     every job becomes invalid
                            jobs in setup become invalid
job descriptors and         kept                          kept, but unused until
coefficients                                              set up again
setup in progress           fails (setup failed)          abandoned
counters                    cleared                       kept
AXI4-Lite slave             SETUP and COMMAND             ready and valid outputs
                            operations 1 to 3 return      low, registers cleared
                            SLVERR, other accesses work
==========================  ============================  ============================

``frag_ready`` and ``rebuilt_valid`` are low after the first ``core_clk`` edge
at which ``core_rst_n`` is sampled low, and the AXI4-Lite ready and valid
outputs and ``irq`` after the first ``ctrl_clk`` edge at which ``ctrl_rst_n``
is sampled low, through the first cycle after release. A read or write accepted
at that first ``ctrl_clk`` edge gets no response. A transfer offered in the
first cycle after release is accepted at the first cycle in which the ready
output is high. Both resets together return the engine to its power-up state,
with every job invalid.

The ctrl side acts on ``ctrl_rst_n`` at the second ``ctrl_clk`` edge at which
it is sampled low. The core side acts on ``core_rst_n`` at the third
``core_clk`` edge at which it is sampled low, because the port passes two
register stages at both levels. A beat accepted at the first of these edges is
discarded. A command that the core side executes at that first edge is answered
with SLVERR (section 7.2), and no command is executed after it.

6. Fragment input
=================

6.1 Handshake
-------------

A beat is transferred on each rising edge of ``core_clk`` with both
``frag_valid`` and ``frag_ready`` high. The data mover may hold ``frag_valid``
high for any time and may change the beat while ``frag_ready`` is low.
``frag_ready`` can fall for the reasons given below, and it is high again
within 20 cycles once the reason has gone.

* no bank is free for a new chunk set in a partition that it needs (the beat
  waits until a drain has ended)
* a coefficient write has waited 16 cycles for its macro (one cycle)
* a command or a ctrl reset must close the open set (one cycle)
* with 32 lanes, a beat is taken at most every second cycle

A bank is free once its line 63 has passed into the output register or the skid
register of the rebuilt output, which can be before that line is taken while
``rebuilt_ready`` is low. When ``rebuilt_ready`` is high in the cycles before
the line 63 that frees the last bank needed is taken, the next beat offered is
taken at the third edge after the edge that takes that line. For a bank freed
while ``rebuilt_ready`` is low, the beat waiting at the port is taken at the
latest 20 cycles after the freeing line 63 is first shown on the rebuilt
output. While the first beat of a set waits for a bank, one more beat is taken
behind it, and ``frag_ready`` then stays low until the waiting beat has left.

With 64 lanes, a 10+4 stripe with four lost fragments is accepted in 640
cycles when the mover sends a beat in every cycle and the output is not held.

6.2 Chunk sets
--------------

A chunk set is the 64 beats of each used fragment of one job at one chunk
position. Within one fragment the offsets arrive in order 0 to 63, and beats of
different fragments of the set may interleave in any order, including beats of
one line in consecutive cycles. The set opens with its first accepted beat,
which must have offset 0. At that beat the engine takes k and the lost mask of
the job. The set closes when each of its k used fragments has delivered offset
63. Only one set is open at a time. The data mover must not send a beat of the
next chunk position of a job before every used fragment of the current one has
been sent.

6.3 Beat classification
-----------------------

Each accepted beat is classified against its own job first, by the checks below
in order. The first check that applies decides.

=====  ===========================================  ============================================
Order  Condition                                    Outcome
=====  ===========================================  ============================================
1      job not valid (invalid or in setup)          dropped, counted; the open set is unaffected
2      job halted                                   dropped, counted; the open set is unaffected
3      fragment lost, or a survivor past the first  dropped, not counted; the open set is
       k                                            unaffected
4      no set open, offset 0                        opens a set for this job
5      no set open, offset not 0                    dropped, counted, the job is halted
6      set open for another job                     dropped, counted, the open set is closed
                                                    early and both jobs are halted
7      set open for this job, fragment already      dropped, counted, the set is closed early
       done or offset not the expected one          and the job is halted
8      set open for this job, expected offset       accepted into the set
=====  ===========================================  ============================================

Counted means that DROPPED_BEATS increases by one. A dropped beat is not
checked against its CRC. A beat that closes a set early (rows 6 and 7) sets the
order error status bit, as does row 5.

A first beat that waits for a bank (section 6.1) has not opened its set. A
SETUP or an invalidate of its job during the wait is therefore accepted, and
the beat is dropped and counted by row 1, as it is after a ctrl reset. An abort
during the wait does nothing, and the beat opens its set once a bank is free.

A halted job stays halted until the host restarts it with COMMAND operation 1,
which the host must only do once the data mover has stopped sending that job and
will resume at a chunk boundary. A job is halted so that a set that lost a beat
cannot be followed by a set that mixes two chunk positions.

6.4 Errors of a set
-------------------

A set is closed early by a beat in rows 6 and 7, by the abort command, or by
``ctrl_rst_n``. Its chunks are still drained, all 64 lines each, with
``rebuilt_error`` high on every beat, and SETS_FAILED increases by one. The
data of such a chunk is undefined. After a ctrl reset that closed a set, chunk
set done may be set once for that close, and order error is not set.

On the beat with offset 63 of a used fragment the engine compares the CRC32C
of that fragment's chunk with ``frag_crc``. On a mismatch, CRC_ERRORS increases
by one and every beat of every chunk rebuilt from the set has ``rebuilt_error``
high. The set still closes normally, counts in SETS_FAILED, and the job is not
halted. A set that closes with neither error counts in SETS_DONE.

7. Job setup and commands
=========================

7.1 Setup
---------

The host writes JOB, SHAPE and LOST, then writes SETUP. The write is refused
with SLVERR, and nothing changes, in any of these cases:

* k is outside 1 to 12, m is outside 0 to 4, or k + m is above 16
* the lost mask is empty, has more bits set than m, or has a bit at or above
  k + m
* the core side is in reset
* another setup is still in progress
* a chunk set is open for that job

A SETUP answered with SLVERR sets neither setup done nor setup failed.
Otherwise the job goes to the state in setup, its beats are dropped and
counted, and the write returns OKAY. The engine then computes the recovery rows
and writes them into the coefficient memories. When the last word is written
the job becomes valid and setup done is set. If ``core_rst_n`` is asserted
during a setup, the setup fails and setup failed is set. When the ctrl side saw
the job made valid before the reset, setup done is set instead and the reset
halts the job. A failed setup leaves the job invalid, or halted when its last
coefficient word had already been written and the job made valid at the core
side just before the reset. A halted job of a failed setup has all its
coefficients and can be restarted. A setup takes at most 4,000 ``ctrl_clk``
cycles from the acceptance of the SETUP write to setup done, and STATUS bit 1
is high meanwhile. A job that was valid before can be set up again while no set
of it is open.

The decision whether a set is open for the job is taken by the core side on
one ``core_clk`` edge, at which the job leaves the valid state. A first beat
of that job that arrives at the same edge or later is dropped as a beat of a
job in setup.

7.2 Commands
------------

COMMAND operation 1 (restart) returns a halted job to valid, and does nothing
to a job in another state. Operation 2 (abort) closes the open set early and
halts its job, and does nothing when no set is open. Operation 3 (invalidate)
makes the job invalid, and is refused with SLVERR while a set of that job is
open or the job is in setup. Every command (operations 1 to 3) is refused with
SLVERR while the core side is in reset. A SETUP or COMMAND whose answer from
the core side is overtaken by a core reset also returns SLVERR, and its
operation may have taken effect at the core side before the reset. JOB_STATE
then shows the state that the reset left (section 5.2). A command written
during a setup waits for the setup's current coefficient word, and its response
is delayed accordingly.

8. Rebuilt output
=================

Each closed set gives one chunk for each of its lost fragments, 64 beats each,
tagged with the job, the lost fragment's index and the line. The beats of one
chunk leave in line order 0 to 63, and the chunks of one lost number leave in
the order in which their sets closed. The chunks of different lost fragments
interleave beat by beat in round-robin order. Chunks of one job and index that
come from sets with different lost masks can interleave with equal tags, and
each still leaves in line order. ``rebuilt_crc`` is the CRC32C of the rebuilt
chunk on the beat with offset 63, and has no meaning on other beats.
``rebuilt_error`` is the same on every beat of a chunk. The output holds a beat
while ``rebuilt_ready`` is low, and can be held for any time. Input stops only
when both banks of a partition are full.

Once the first beat of a chunk has left, ``rebuilt_valid`` is high in every
cycle after a cycle in which a beat was taken, until every chunk that has begun
has left. The beats may belong to other chunks. A gap between chunks is not
bounded here.

9. Partition ports
==================

Each ``rebuild_partition`` instance receives the beats of the open set from the
top level and drains its rebuilt chunks back. Its ports are listed in the
following table.

================  ===  =====  =======================================================
Port              Dir  Width  Function
================  ===  =====  =======================================================
``core_clk``      in   1      core clock
``core_rst_n``    in   1      reset, active low, synchronous
``in_valid``      in   1      beat valid; every valid beat is taken
``in_data``       in   512    beat data
``in_line``       in   6      line of the beat
``in_coef``       in   8      coefficient of the beat for this partition
``in_last``       in   1      last beat of the set
``in_tag``        in   11     [5:0] job, [9:6] lost fragment index, [10] error;
                              read with the ``in_last`` beat
``in_error``      in   1      late error of the set, read 3 edges after the edge
                              that takes the ``in_last`` beat
``in_ready``      out  1      a bank is idle and the partition is out of reset
``out_valid``     out  1      drained beat valid
``out_ready``     in   1      drained beat taken
``out_data``      out  512    drained line
``out_line``      out  6      line
``out_crc``       out  32     CRC32C of the drained chunk, valid with line 63
``out_tag``       out  11     the set's tag, with [10] the OR of the tag's error
                              and ``in_error``
``scan_en``       in   1      scan shift enable
``scan_in``       in   4      scan chain inputs
``scan_out``      out  4      scan chain outputs, low in the RTL
================  ===  =====  =======================================================

The partition has two banks of 64 lines of 512 bits. The first beat after reset,
and the first beat after each ``in_last`` beat, starts a set in the idle bank,
which then reads as zero on every line. Each beat adds ``in_coef`` times
``in_data`` (byte by byte, in GF(2^8)) into its line of the filling bank. When
the ``in_last`` beat has been added, that bank drains lines 0 to 63 in order
and becomes idle when line 63 has been taken. ``in_ready`` is high exactly
while the partition holds fewer than two sets, a set being held from its first
beat to the edge after its line 63 is taken, and is low in reset and in the
first cycle after it. With LANES of 32 the top level
sends a beat at most every second cycle. The top level sends the first beat of
a set only when it holds a free bank of that partition in its own count
(section 6.1 of the specification) and ``in_ready`` is high. A set closed
early ends with a beat whose ``in_coef`` is zero, which adds nothing.
