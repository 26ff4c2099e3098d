=========================
Imber-ECR specification
=========================

1. Design
=========

Imber-ECR is built from a top level, ``imber_ecr``, and four copies of one
hardened partition, ``rebuild_partition``. The top level takes job descriptors
over AXI4-Lite on ``ctrl_clk``, inverts the used submatrix of each job by
Gauss-Jordan elimination and stores the recovery rows in three coefficient
SRAMs. On ``core_clk`` it checks the CRC32C of every fragment chunk, classifies
each beat and broadcasts it to the partitions with one coefficient byte for
each. Partition p rebuilds lost number p. It scales the beat in its multiply
lanes and adds the product into one line of an accumulator bank. When the chunk
set is complete the bank drains with a CRC32C while the other bank fills, and
the egress arbiter merges the four drains onto the rebuilt output.

Data flows from west to east at both levels. The fragment input enters on the
west edge, the partitions stand in one column, and the rebuilt output leaves on
the east edge. Control, clocks and resets enter on the south edge. The behaviour
at the ports and registers, including the arithmetic and the chunk-set rules, is
given in the Imber-ECR interface and is not repeated here. The Python reference
model (``model/imber_ecr_model.py``) implements it at beat level.

2. Levels, clocks, resets and modes
===================================

2.1 Levels and clocks
---------------------

The top level ``imber_ecr`` routes signals on M1 to M7 and the partition
``rebuild_partition`` on M1 to M6. The partition is instantiated as
``u_partition0`` to ``u_partition3`` with no parameter override, so ``LANES``
comes from the package ``imber_ecr_pkg`` (64, with 32 accepted after trial
synthesis). The clocks are listed in the following table.

============  ========  ==================================================  ==============================================
Clock         Period    Source                                              Units
============  ========  ==================================================  ==============================================
``core_clk``  943 ps    port on the south edge                              ingress, coefficient store, egress, partitions
``ctrl_clk``  1,886 ps  chip divider, rising with every second core edge    control registers, job table, recovery solver
============  ========  ==================================================  ==============================================

The two clocks are synchronous. Every path between them is an ordinary
single-cycle path, timed at 943 ps in the worst case, and there is no
synchronizer. A ctrl flop samples a core signal directly, and the sample is
consistent because the core flop changes only at a core edge. From ctrl to core
cross ``ctrl_reset_flag``, the command channel and the job table read data, and
from core to ctrl ``core_reset_flag``, the command acknowledge, the status, the
job state and the counters. No unit uses the phase of one clock against the
other. The functional mode (func) runs the clocks at these periods with
``scan_en`` low, and the shift mode runs every clock at 10 ns with ``scan_en``
high.

2.2 Reset lengths
-----------------

Both resets are synchronous, and both clocks must run while a reset is applied
because the kit's scan flops have no asynchronous reset. ``ctrl_rst_n`` is
registered once (``ctrl_reset``) and every ctrl flop uses the registered reset.
``core_rst_n`` passes two register stages at both levels. The top registers the
port once for each partition (``partition_rst_n``, beside the partition's reset
pin), and each partition registers its pin again. The top's own core units take
``core_reset``, which is ``core_reset_early`` registered once more. Both levels
therefore act on the reset at the third edge at which the port is sampled low.
The four partition registers are kept from merging in synthesis, because the
partition's 620 ps input budget would leave a single net from the south port
too little of the cycle to reach all four partitions. The egress arbiter in the
east strip takes kept copies of both stages (``egress_reset_early`` and
``egress_reset``), which equal ``core_reset_early`` and ``core_reset`` at
every edge and have loads of their own.

``core_reset_flag``, which the ctrl side samples, is a copy of the first stage
with loads of its own. No command runs after the first edge of a reset, because
``core_reset_early`` blocks it, and a command that runs at that edge is
acknowledged together with the rising flag, which fails it. ``frag_ready`` and
``rebuilt_valid`` are qualified by the port itself and fall at the first edge of
a reset. Only valid and control bits are reset, and no wide data register is
read while the valid bit of its stage is low. Every clock gate has the
registered reset ORed into its enable, and its latch is open during the low
phase before each rising edge, so a gated flop takes the reset at the same edge
as a free-running one.

The minimum lengths are 3 ``core_clk`` cycles for ``core_rst_n`` and 3
``ctrl_clk`` cycles for ``ctrl_rst_n`` (Imber-ECR interface, section 5.1). The
needs behind them are counted in the following table, in edges of the reset's
own clock at which the port is sampled low.

==============================================  ==============  ==============
Need                                            ``core_rst_n``  ``ctrl_rst_n``
==============================================  ==============  ==============
reset registers of the level                    2               1
every valid and control flop, E0 to E5 at once  1               1
clock gate latch                                0               0
reset flag seen by the other domain             2               1
core copy of the cleared ``command_toggle``     0               1
ctrl sample of the cleared counters             2               0
close beat of the open set                      0               1
longest chain                                   3               3
==============================================  ==============  ==============

A pipeline of any depth clears at the first edge of the registered reset,
because its valid bits are reset directly. The core reset needs two edges of
``core_reset_flag`` so that the ctrl side, whose edges come at every second core
edge, sees it at one of them. A command that the ctrl side issued at its last
edge before that is loaded into the core's copies during the reset and is failed
by the ctrl side, since the flag takes priority over the acknowledge. The ctrl
reset clears ``command_toggle`` at its second edge, and the core must copy the
cleared value while ``ctrl_reset_flag`` is still high, which takes a third edge.
The core's own flops clear after its two reset registers, at the third edge,
and the flag, taken from the first register, is seen by the ctrl side within
the two edges after it, also by the third edge. The ctrl side ignores counter
changes while the flag or its last sample is high. With the port sampled low
at n edges, its last ignored edge is core edge n + 2 or n + 3, counted from the
first low-sampled edge, and the counters read as cleared from edge 4, so two
edges are enough for that edge to sample the cleared counters. Each minimum
is therefore the longest chain, three edges of the reset's own clock.

The testbench applies every reset at these lengths. With a core reset of two
cycles only ``reset_both`` fails, in every one of 30 seeds, where a SETUP
whose timing the bench derives from the three-cycle length completes with its
job valid. ``reset_core`` passes 30 of 30 seeds at two cycles, and with a ctrl
reset of two cycles no run failed, so each minimum rests on the count above.

2.3 Effect of each reset
------------------------

The effect of each reset on the units is listed in the following table. The
effect at the ports is given in the Imber-ECR interface, section 5.2. Both
resets together return every unit to its power-up state.

==================  =========================================================  ========================================
Unit                ``core_rst_n`` alone                                       ``ctrl_rst_n`` alone
==================  =========================================================  ========================================
control_registers   SETUP and COMMAND refused while ``core_reset_flag`` is     registers cleared, AXI4-Lite outputs
                    seen, a pending command or setup fails                     and ``irq`` low
job_table           kept                                                       kept
recovery_solver     cancelled                                                  cancelled
coefficient_store   staged write dropped, words kept                           none
ingress             input register and skid emptied, open set dropped,         every job invalid, open set closed by a
                    credits set to two, counters cleared, valid jobs halted,   close beat, command copies loaded,
                    jobs in setup invalid, command copies loaded               counters kept
partitions          banks idle, drains stopped                                 none
egress_arbiter      output register emptied                                    none
==================  =========================================================  ========================================

3. Units
========

The top level contains the units in the following table, in the order of the
data flow.

=====================  =========================  =====  ============================================================
Unit                   Instance                   Clock  Function
=====================  =========================  =====  ============================================================
control_registers      ``u_control_registers``    ctrl   AXI4-Lite slave, setup sequence, commands, events, ``irq``
job_table              ``u_job_table``            ctrl   k and lost mask of 64 jobs in flops, read by the core
recovery_solver        ``u_recovery_solver``      ctrl   Gauss-Jordan solve, one coefficient word for each slot
ingress                ``u_ingress``              core   input register, job states, classification, CRC check,
                                                         credits, counters, broadcast registers
coefficient_store      ``u_coefficient_store``    core   three ``coefficient_ram``, write staging, coefficient read
egress_arbiter         ``u_egress_arbiter``       core   round-robin merge of the drains, output register
=====================  =========================  =====  ============================================================

The partition contains the units in the following table.

=====================  ====================================  ========================================================
Unit                   Instance                              Function
=====================  ====================================  ========================================================
coefficient_multiples  ``u_multiples``                       the multiples c, c.x, ..., c.x^7 of the coefficient
multiply_lane          ``gen_lane[i].u_lane``, ``LANES``     one byte a cycle, the XOR of the selected multiples
accumulator_slice      ``gen_slice[i].u_slice``, 8           64 bits of a line, ``u_bank0`` and ``u_bank1``, merge
drain_control          ``u_drain``                           drain of a full bank, CRC32C, output stage
=====================  ====================================  ========================================================

Memories and clock gates appear only in the wrappers ``accumulator_ram``
(``fakeregfile_64x64``, both clocks on one clock, write mask all ones),
``coefficient_ram`` (``fakeram7_256x32``) and ``clock_gate``
(``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``). The kit's Verilog models
of both memories OR a write into the old data, and the 64x64 model has one
address port where its Liberty has two. The project simulates its own models in
``sim/`` instead, with plain writes, and the 64x64 model returns X on a read of
a line written at the same edge. Both memories have typical-only Liberty, so
every timing and power figure through them is an estimate.

4. Control side
===============

4.1 Setup
---------

``control_registers`` implements the register map of the Imber-ECR interface,
section 4. A SETUP write that passes the descriptor checks runs as follows:

1. A CLAIM command is sent. If the core refuses it, the write returns SLVERR.
2. The job table entry is written and the write returns OKAY.
3. The solver is started, and each word that it offers is sent as a WRITE
   command, which the core acknowledges once the word is in its macro.
4. After the last word a VALIDATE command makes the job valid and sets setup
   done.

If the ctrl side sees ``core_reset_flag`` at any ctrl edge while a command is
pending or a setup runs, the command counts as failed and a SETUP or COMMAND
write waiting for it returns SLVERR. During the solver's
writes this cancels the solver and sets setup failed, and the job stays invalid
because the core reset has made it so. No command is issued while the flag is
high.

Events for IRQ_STATUS are found by comparing successive samples of the core's
counters and flags, so two events in the two core cycles of one ctrl cycle
change a counter by two and still set the bit.

4.2 Command channel
-------------------

One command is in flight at a time. Its signals are listed in the following
table and are held stable while ``command_toggle`` differs from
``command_ack_toggle``.

======================  ======  =====  ==========================================================
Signal                  Driver  Width  Function
======================  ======  =====  ==========================================================
``command_toggle``      ctrl    1      flips to issue a command
``command_op``          ctrl    3      operation
``command_job``         ctrl    6      job number
``command_macro``       ctrl    2      macro of a WRITE
``command_address``     ctrl    8      word address of a WRITE
``command_data``        ctrl    32     word of a WRITE
``command_ack_toggle``  core    1      set equal to ``command_toggle`` when the command is answered
``command_refused``     core    1      the answer is a refusal
======================  ======  =====  ==========================================================

The core keeps a copy ``command_seen`` and executes a command when
``command_toggle`` differs from it. It then sets ``command_seen`` and
``command_ack_toggle`` to ``command_toggle`` and gives ``command_refused`` with
that answer. While ``core_reset_flag`` or ``ctrl_reset_flag`` is high both
copies are loaded from ``command_toggle``, so no stale command runs after a
reset. The operations are listed in the following table.

====  ==========  ========================================================  ==============================================
Code  Operation   Action in the core                                        Refused when
====  ==========  ========================================================  ==============================================
1     CLAIM       the job goes to in setup                                  a set is open for the job
2     WRITE       the word is written into the coefficient store            never
3     VALIDATE    in setup goes to valid                                    never
4     RESTART     halted goes to valid, other states unchanged              never
5     ABORT       the open set is closed early and its job halted           never, and does nothing with no set open
6     INVALIDATE  the job goes to invalid                                   a set is open for the job, or it is in setup
====  ==========  ========================================================  ==============================================

At one edge the beat in E0 is classified before a command takes effect. A first
beat of a job that is classified at the edge of a CLAIM of that job opens its
set, and the CLAIM is refused. A beat that reaches E0 at that edge or later
finds the job in setup and is dropped. The claim is thus decided at one edge.

4.3 Job states
--------------

The ingress holds two bits of state for each job, with the encoding of
JOB_STATE. The transitions are listed in the following table.

================  =====================================================================  ========
From              Event                                                                  To
================  =====================================================================  ========
any but in setup  CLAIM accepted                                                         in setup
in setup          VALIDATE                                                               valid
valid             order error (rows 5 to 7 of the classification), ABORT, core reset     halted
halted            RESTART                                                                valid
in setup          core reset                                                             invalid
valid, halted     INVALIDATE                                                             invalid
any               ``ctrl_reset_flag`` high                                               invalid
================  =====================================================================  ========

A job is halted whenever a set of it may have lost a beat, so that no later set
mixes two chunk positions. This covers both jobs of a cross-job order error, an
aborted set and every valid job at a core reset. The host restarts a halted job
once the data mover will resume it at a chunk boundary.

4.4 Job table
-------------

``job_table`` holds {k[3:0], lost[15:0]} for each of the 64 jobs in ctrl flops,
with one clock gate for each entry. ``control_registers`` writes an entry when a
CLAIM is accepted. The table registers the write once, so each gate enable is
decoded from ctrl flops and the entry changes one ctrl cycle after the claim's
acknowledge. The entry therefore changes only while the core holds the job in
setup, long before the job's VALIDATE, and a read of a valid job never sees a
half-written entry. The ingress reads the table only when it executes a
VALIDATE (``read_job``, then ``read_k`` and ``read_lost``), and derives the
job's decode copy from it (section 6.2). Neither reset clears the table, and m
is not stored because the core does not need it.

4.5 Recovery solver
-------------------

``recovery_solver`` builds the k by (k + 4) matrix [A^T | G_L^T], where row s
of A is the generator row of used fragment s and G_L holds the generator rows of
the lost fragments. Gauss-Jordan elimination, one row operation a cycle, turns
the left part into the identity, and column p of the right part is then the
recovery row r[p]. The solver then offers one word for each slot s from 0 to
k-1 through ``word_valid`` and ``word_ready``, with ``word_macro`` (s / 4),
``word_address`` (job x 4 + s mod 4) and ``word_data``, whose byte p is r[p][s]
or zero for p at or above the number lost. It pulses ``done`` after the last
word, and ``cancel`` returns it to idle. For k = 12 the elimination takes about
300 ctrl cycles and each write about 10, well inside the 4,000 ctrl cycles
allowed for a setup (estimate).

5. Coefficient store
====================

The coefficient store holds 12 slots for each of 64 jobs in three
``coefficient_ram`` instances (``u_ram0`` to ``u_ram2``). Slot s of job j is at
address j x 4 + s mod 4 of macro s / 4, and byte p of the word belongs to
partition p.

The ingress drives the read (``read_request``, ``read_macro``, ``read_address``)
combinationally in the E0 to E1 cycle, and the macro samples it at E1. The head
beat in E0 claims every macro that its slot can fall in. The slot is the
fragment index less the number of lost fragments below it, at most four, so the
candidates (at most two macros) follow from the index alone, and the macro
enables, address selects and write decision come from flops. A claimed macro is
read whether or not the beat is used. The macro select register is loaded only
for a beat that is used (``read_valid``). After E1 the word is selected by that
register and ANDed, inside the coefficient store, with the ingress's registered
``zero_coef``, which forces the coefficient of a close beat to zero. The bytes
of ``read_coef`` go straight to the partitions' ``in_coef``, so the path from
the macro to each partition's E2 register takes a full cycle.

A first beat that waits for bank credits in the pending opener (section 6.1)
keeps claiming its macros and reading its word, exactly as it would from the
head. The ingress then raises ``read_hold`` and gives the beat's own address on
``hold_address``, which the store selects instead of ``read_address``. Each
macro address is an AND-OR of the read, held and staged addresses whose selects
come from flops, so the late read address passes a single gate.

A word from the command channel is staged and enters its macro at an edge at
which the head beat does not claim that macro. A macro's read data is used only
in the cycle after its read, so such a write never disturbs a beat. After 16
cycles of waiting the store raises ``bubble_request``, and the ingress leaves
one E1 cycle without a read by holding ``frag_ready`` low for a cycle.
``write_done`` pulses when the word is written and releases the acknowledge.

6. Ingress
==========

The ingress keeps one copy of the E1 broadcast registers beside each partition.
The E0 input register has two entries, because ``frag_ready`` is driven from a
register to meet its output budget of 377 ps. It falls when both entries would
be full, and the second entry takes the beat accepted in the cycle after the
ingress stalled. The port goes straight into E0 with no logic but the decode
of the job and fragment index into one-hot form and the compares of the offset
with 0 and 63, so the 377 ps input budget leaves most of the cycle unused.

Every clock gate of the ingress opens on flops alone, because a gate drives up
to 40 copies spread along the west strip and is clocked ahead of its registers.
The head tags take their source, the second entry or the port, by the
occupancy, and move on at every edge at which no stall from flops holds the
head beat (a core reset, a bubble, a close or the 32-lane throttle). The
consume decision, which waits for the job lookups and the credit check, reaches
only the occupancy and the pointers. A first beat that must wait for credits
is therefore moved out of the head into the pending opener (section 6.1). The
head load then follows from the occupancy, the pending flag and the stalls
alone, so ``head_open`` registers it a cycle ahead from their next state, and
the head gate enable is that register ORed with the reset. The
two data entries and the second entry are written in every cycle in which
``frag_ready`` is high, from a kept copy of its register, because the entry at
the write pointer is free whenever the port is ready. The second entry then
always holds the last accepted beat. The 512 data bits stay in their entry and
are read by pointer. The pointer is held in eight copies, one for each 64-bit
group and kept from merging, because the four broadcast copies load every data
bit.

6.1 Bank credits
----------------

The ingress counts the free banks of each partition, from two at reset. A set
opens only if every partition that it uses has a credit and shows ``in_ready``.
Partition p is used if p is below the set's number of lost fragments, and an
unused partition gets no ``in_valid``. A credit is taken when a set opens and
returned when the egress arbiter pulses that partition's ``drain_end``, which
marks line 63 taken from it.

``in_ready`` alone is not enough. A set closed early one cycle after it opened
fills a bank that the partition reports busy only after the close beat has
reached its E2 register and ``in_ready`` has been registered, so the next set
could open on a bank that is still draining. The credits are counted where the
decision is taken and have no such delay. ``in_ready`` is still required because
it shows that the partition is out of reset.

A first beat that would open a set but finds a used partition without a credit
or without ``in_ready`` moves into the pending opener, with the results of its
lookups (job, fragment index, macros, slot, lost indices, partitions used and
used fragments). The beat keeps its E0 entry, so the occupancy and
``frag_ready`` are those of a beat waiting in the head. While the opener is
pending no later beat is classified, the head tags follow the beat behind it,
and the opener is checked again at every edge without a stall from flops. It
opens its set when every partition that it uses has a credit and ``in_ready``,
and it is dropped and counted when its job is no longer valid or is claimed,
invalidated or reset at that edge. Its set, credits, broadcast and CRC state
are then taken from the opener's registers instead of the head's lookups.
The behaviour at the ports is that of a beat waiting in the head.

6.2 Classification and set state
--------------------------------

Each beat is classified against its own job first, in the order of the
Imber-ECR interface, section 6.3. The slot of fragment index i is i minus the
number of lost fragments below i, and the beat is unused if i is lost or its
slot is k or more. Classification, slot decode, the read of the job's decode
fields and the coefficient read address share the E0 to E1 cycle, the critical
path of the top.

The decode fields are derived once, when a job is validated. The VALIDATE
command reads the job table into a register, registers the lost mask with the
count of lost fragments below each index, and derives in a third register
stage the lost fragment index of each partition, the partitions used and the
mask of used fragment indices, so the command runs three cycles after the core
sees it. The fields (36 bits) are kept in a copy for each job. A beat reads its
job's copy and its job's valid bit by the one-hot job select of E0, an AND-OR
of 64 terms with no select tree to buffer. The head holds the select three
times, one copy for the lost indices and partitions, one for the used mask and
one for the valid bits, so that no select bit drives more than 20 loads of the
read. The sum over each group of eight jobs is kept as a net of its own, which
holds the read to two AND-OR levels in synthesis, and so are the job's
validity, the used check and the credit check, so that each decision meets
them within a few gates. The used check is the bit of the used mask that the
one-hot fragment index picks. The slot is one of the index
differences formed at the port, picked by the thermometer code of the lost
fragments below the beat, which four 4-bit compares give.

To keep the cycle shallow, the open set is held in registers in a form that
needs no arithmetic. They hold the open flag, the job, the lost indices, the
partitions used, and an expected offset and a done bit for each of the 16
fragment indices. The set takes its fields at its first beat and closes when
every used fragment is done. A beat of the open set's job needs no used check,
because a fragment that the set does not use starts out done and never matches.
Only a beat that opens a set waits for bank credits, so the outcome of every
other beat is qualified by stalls that come from flops, and the two lookups
join the classification late.

6.3 CRC check and late error
----------------------------

Twelve CRC32C states, one for each slot, take every accepted beat. The data
term of the line update is formed from the broadcast copy beside partition 1 in
the E1 to E2 cycle, so the 512-input parity trees start at a flop. The
first-beat flag of E2, which replaces the slot state by the initial value, is
held once for each byte of the state. At the
offset-63 beat of a slot the state is compared with ``frag_crc``. A mismatch
counts in CRC_ERRORS and fails the set without halting the job.

The mismatch of the set's last fragment is known only after its last beat has
left E0. It travels on ``in_error``, which the partition reads three edges after
the edge at which its E2 register takes the ``in_last`` beat, while
``in_tag[10]`` carries the errors already known when that beat is broadcast.
The new state of the beat's slot is also kept in a register of its own, so the
compare needs no slot select. The compare of the last beat feeds the
``in_error`` registers directly, together with the registered compare of the
beat before it and the errors of the earlier fragments. The timing is listed in
the following table.

=====  ======================================================  ========================================
Edge   Top                                                     Partition
=====  ======================================================  ========================================
E0     last beat in the input register
E1     broadcast with ``in_last``
E2     CRC data term registered                                E2 register takes the ``in_last`` beat
E3     slot CRC state updated                                  scaled last beat
E4     CRC compared into the ``in_error`` register             merge of the last beat
E5     ``in_error`` held, counters updated                     ``in_error`` read, last beat written
=====  ======================================================  ========================================

6.4 Close beat and counters
---------------------------

A set closed early by an order error, by ABORT or by ``ctrl_reset_flag`` ends
with one close beat to every partition that it uses. The close beat has
``in_last`` and ``in_tag[10]`` high and a coefficient of zero, so it adds
nothing and starts the drain. It needs no credit because its bank is already
open. A close by ABORT or by ``ctrl_reset_flag`` takes an E1 cycle of its own
and holds the beat in E0 for that cycle, which lowers ``frag_ready`` for one
cycle when beats arrive at full rate. A close by an order error (rows 6 and 7
of the classification) takes the E1 cycle of the dropped beat, and
``frag_ready`` does not fall.

SETS_DONE, SETS_FAILED, DROPPED_BEATS and CRC_ERRORS are 32-bit counters in the
ingress. They count on ``core_clk`` from registered events, DROPPED_BEATS one
edge after the beat leaves E0 and SETS_DONE, SETS_FAILED and CRC_ERRORS at E5
of the beat that decides them. They wrap around, are cleared only by the core
reset, and are sampled directly by the ctrl side.

7. Beat pipeline
================

7.1 Stages
----------

A beat takes six cycles from the fragment port to the accumulator write,
counting the cycle in which it is on the port. The limit is seven. The spare
cycle is used only with 32 lanes, where the second half of a beat is written a
cycle later. The stages are listed in the following table by the edge that
closes them.

=====  =========  ==============================================================  =================================================
Edge   Level      Register                                                        Path into it (slow corner, estimate)
=====  =========  ==============================================================  =================================================
E0     top        input register at the west edge                                 port, 377 ps budget
E1     top        broadcast register beside each partition, coefficient           classification and coefficient address, then
                  macro address                                                   the broadcast wire of about 330 ps
E2     partition  input register: beat, coefficient, line, bank, last, tag        coefficient macro read, about 500 ps
E3     partition  scaled beat S, accumulator macro read address                   multiply lanes
E4     partition  merge register M = old XOR S                                    accumulator read, about 420 ps, or the
                                                                                  forwarding loop, about 220 ps
E5     partition  accumulator macro write, and W takes M                          merge register
=====  =========  ==============================================================  =================================================

The delays are hand estimates, with the typical-only memory models derated by
10%.

In every testbench run the assertion ``port_to_e2_latency`` in the ingress
holds a beat that meets no contention in E0 to the partition inputs at E2, and
``e2_to_write_latency`` in the partition holds every beat taken at E2 to its
macro write enable, line and bank at E5 (E6 for the second group with 32
lanes).

Under contention a beat waits only in E0, and the rest of its path keeps the
latency above. Its latency from the port is therefore six cycles (seven for
the second half with 32 lanes) plus the edges at which it stays in E0. The
oldest beat in E0 stays there only for one of the following reasons, and a
beat behind it waits for it:

* a core reset;
* a bubble for a coefficient write, one cycle after 16 cycles of waiting for
  one word;
* a close beat, one cycle for each early close;
* with 32 lanes, the throttle in the cycle after each broadcast;
* for the first beat of a set, a partition that the set uses without a credit
  or without ``in_ready``.

In every testbench run the assertion ``e0_hold_cause`` checks that the oldest
beat stays only for one of these reasons, ``e0_hold_kept`` that a bubble, a
close beat or the throttle does hold it, ``e0_bubble_single`` that a bubble
lasts one cycle, and ``e0_to_e1_latency`` that every beat that leaves E0 is in
the broadcast registers at the next edge with its line and data.

7.2 Forwarding
--------------

The accumulator is read at E3 and written at E5, so a beat can find its line
still in flight from one of the two beats ahead of it. The old value is taken as
listed in the following table, by the nearest earlier beat with the same line
and bank.

================  ===========================================================  ====================
Earlier beat      State of its line at this beat's read                        Old value taken from
================  ===========================================================  ====================
one cycle ahead   in M, not yet written                                        M
two cycles ahead  written at the edge of this read, which returns stale data   W
three or more     written before the read edge                                 macro read data
none in this set  not written in this set                                      zero
================  ===========================================================  ====================

M takes priority over W, because M already holds the beat two ahead when both
match. The loop from M through the select mux and the XOR back to M holds no
other logic, because the line compare is registered a cycle ahead. The compare
includes the bank bit, so the first beat after a bank swap never forwards from
the other bank. A touched map of 64 bits for each bank is set by the writes and
cleared when the bank starts a set, and a line whose bit is clear reads as zero.
The select registers drive 512 mux bits, so they are replicated in each slice
and kept from being merged in synthesis. With 32 lanes a beat arrives at most
every second cycle and its halves are written in turn, so the same rules hold.

7.3 Drain and egress
--------------------

After the ``in_last`` beat is written, the bank drains lines 0 to 63 in order,
starting at the edge after that write so that no read meets it. Untouched lines
drain as zero. The chunk's CRC32C is valid with line 63, and ``out_tag[10]`` is
the OR of the last beat's ``in_tag[10]`` and ``in_error``. The output stage holds
a beat while ``out_ready`` is low without losing one, and the bank is idle once
line 63 has been taken. A one-beat skid register beside the output register
absorbs the beat in flight when ``out_ready`` falls, so the macro read enables
and the line counter move on registered state and ``out_ready`` reaches only
flops and gate enables. A fetched line enters an empty staging register at the
next edge, also while the skid register is full, so the drain holds four lines
when ``out_ready`` falls and resumes without a gap. The assertion
``drain_stage_fill`` checks this in every testbench run.

The egress arbiter takes one beat a cycle from the partitions with
``out_valid``, in round-robin order, into its output register at the east edge,
and holds it while ``rebuilt_ready`` is low. A beat granted while the output
register is full waits in the skid register. The grant (``out_ready``) is a
one-hot register that also selects the incoming beat. The output and skid
registers are cut into 17 slices, 16 of 32 data bits and one of the line, CRC
and tag, and each slice keeps its own copies of the grant, the skid flag and
the output valid flag, kept from merging in synthesis. Within a slice the
output register takes the skid register or the granted drain when it loads,
and holds otherwise. The granted drain is the OR of two kept pair terms, one
of the north partitions 0 and 1 and one of the south partitions 2 and 3, so
that each pair's gates can stand beside its own partitions' pins and one net
a bit crosses the middle of the column instead of two. A single four-way
merge left 1,193 to 1,226 nets across the middle of the east strip after
placement, and their global route did not converge (R37); the pairs left 652
(R39). The pairs are proved equivalent to the four-way merge by
``make check-rtl-equiv``. The load term is formed for both values of
``rebuilt_ready`` from the slice's copies, and the port picks one of the two,
so that it meets a mux, the select buffers and the bit mux on its way to a
register. The valid flags and the grant are formed the same way, with the
port and the raw reset port at the last gate. The slice copies clear on
``egress_reset_early`` instead of the raw port, one edge after the flags,
because the port cannot reach every slice within its cycle. In that cycle
both clock gates are closed, and from the second edge of a reset on the
copies equal the flags, so the output is that of a single set of flags for
any reset of two edges or more. Both clock gates open on flops,
the output register's on the skid flag or any grant and the skid register's
on any grant. No drain is granted while the skid register holds a beat, so the
skid register never loses one. The register drives ``rebuilt_job`` from
``out_tag[5:0]``, ``rebuilt_index`` from ``out_tag[9:6]``, ``rebuilt_error``
from ``out_tag[10]``, ``rebuilt_offset`` from ``out_line`` and ``rebuilt_crc``
from ``out_crc``.

7.4 Throughput
--------------

With 64 lanes a set of k fragments enters in 64k cycles, and its chunks leave in
64 cycles for each lost fragment, since the egress takes one beat a cycle. With
the output not held, a set takes the larger of the two. A 10+4 stripe with four
lost fragments takes 640 cycles at the input and 256 at the output, so it is
accepted in 640 cycles. A set with fewer used fragments than lost ones is
limited by the output, and its input stops when both banks of a partition are
full. With 32 lanes the input figures double.

8. Floorplan
============

8.1 Partition
-------------

The partition is sized from a floor of cell area at 52% utilization of cells and
macros. The floor is built up in the following table. Every figure is an
estimate until the first synthesis replaces it.

==========================================  ======  ==========
Item                                        Count   Area (um2)
==========================================  ======  ==========
scan flops (SDFHx1, 0.365 um2)              2,200   800
lane and merge terms (XOR2xp5, 0.131 um2)   8,000   1,050
drain CRC32C, forwarding muxes and control          1,050
cells in all                                        2,900
accumulator macros (8.36 x 28 um)           16      3,745
cells and macros at 52%                             12,780
==========================================  ======  ==========

The outline follows from the macro arrangement and meets that area. The 16
accumulator macros stand as eight slice columns, each with bank 0 above bank 1
(56 um). The columns form four mirrored pairs that each share a pin channel, and
adjacent pairs stand back to back. The regions are listed from west to east in
the following table.

================  ==========  ======================================================================
Region            Width (um)  Contents
================  ==========  ======================================================================
lanes             32          input register, coefficient multiples, 64 multiply lanes
four macro pairs  4 x 31.72   a column with pins to the east (mirrored), a 15 um pin channel with the
                              logic of two slices, a column with pins to the west
drain             26          drain control, CRC32C, output stage
total             184.9       outline 185 x 70 um, 12,950 um2, 51.3% at the floor
================  ==========  ======================================================================

The height is the 56 um of a column and a band of 14 um of full-width rows along
the south edge. The columns stand flush with the north edge, so no row beside a
macro is shorter than 14 um. The rows in a pin channel are 15 um long, and the
macro halo is at most 1 um on the pin side. Each channel faces four macros of 208
signal pins, 832 pins on M4. The 541 ``in_*`` pins stand on the west edge and the
563 ``out_*`` pins on the east edge, on horizontal layers. ``core_clk`` is at the
middle of the south edge, with ``core_rst_n`` and the scan ports beside it. The
supply pins are on M6.

The partition is built at 200.772 x 76.140 um (15,287 um2), and the limits fix
its outline at RTL freeze as at most 15,300 um2. The pins stand on M4 at
0.096 and 0.144 um in turn.

8.2 Top level
-------------

The partitions stand in one column, ``u_partition0`` at the north, with channels
of 12 um. The top can cross a partition only on M7, which is vertical, so each
stream bus reaches a partition from a side strip. The die is taller than wide so
that the two stream edges, with about 560 pins each, are the long ones. Its size
is derived as follows:

* The height is a south strip of 40 um, four partitions of 70 um and three
  channels of 12 um, 356 um in all.
* The width at 1.4:1 is 356 / 1.4 = 254 um.
* The side strips share 254 - 185 = 69 um, with 40 um on the west, which holds
  the coefficient macros, and 29 um on the east.

The regions are listed in the following table.

================  ==========  ==================================================================================
Region            Size (um)   Contents
================  ==========  ==================================================================================
west strip        40 x 316    ``frag_*`` pins, ingress, three coefficient macros (8.36 x 42 um, pins to the east,
                              stacked 0.96 um apart), a broadcast register beside each partition
partition column  185 x 316   four partitions and three channels
east strip        29 x 316    egress arbiter, ``rebuilt_*`` pins
south strip       254 x 40    AXI4-Lite pins, control registers, job table at the west end, recovery solver,
                              clock and reset entry, scan ports
================  ==========  ==================================================================================

The job table stands at the west end of the south strip, next to the ingress
that reads it when a job is validated. The strips are sized by the outline and
the pins, not by cell area. They hold about 32,000 um2 for the top's cells and
macros, several times what these need. The channels carry the clock branches and
the reset and scan nets to the partitions' south edges.

The die is built at 273.348 x 382.860 um (104,654 um2), with the partition
column at x = 41.904 um, and the limits fix its outline at RTL freeze as at
most 104,700 um2.

9. Clock tree
=============

``core_clk`` enters at the middle of the south edge. A trunk runs north to the
channel in the middle of the partition column (208.7 um), between the four
partition clock pins, which stand at the middle of each partition's south edge
(41.1, 127.9, 214.7 and 301.5 um). It splits there into a balanced tree of two
levels, with one buffer a level in the channels above and below the split and
one beside each partition pin. The pin of the lower partition of each pair
lies a partition's height from its level-1 buffer and the upper pin 6 um from
it, so the upper pins were clocked 15 ps earlier after the tree and up to
26 ps earlier when routed (R32). Each pin more than 2 ps before the latest
therefore gets one or two delay buffers ahead of its leaf buffer, the last
of a drive from x2 to x6f, whichever brings it nearest the latest pin (R37).
The trunk's nets carry a rule of double spacing at
the default width, and they cross the partitions on M7. The top's own sinks hang from
a hub beside the split, fed from the trunk, and each branch is trimmed by a
delay chain to the mean partition pin arrival plus the midpoint of the
partition's own insertion delay, which the partition's slow Liberty view gives.
The chains are built of whole buffers of about 23 ps, and the last buffer of
each chain then takes the drive, from x2 to x6f, that brings its branch
nearest the target. The gate branches of the egress are aimed 10 ps after the
target as useful skew, because they capture ``rebuilt_ready`` and the
partitions' outputs and every path that they launch has over 150 ps of setup
slack at SS (R33).
``ctrl_clk`` is built from its own hub to the same insertion delay at its sinks,
because every ctrl path meets a core register. Its port stands at the west end
of the south edge, not beside ``core_clk``. The insertion delay is split as listed in the
following table.

==================================  ==========
Segment                             Limit (ps)
==================================  ==========
port to a partition clock pin       300
partition clock pin to every sink   250
port to every sink, both levels     595
skew across both levels             100
==================================  ==========

Each clock gate of the top is copied at the tree stage, so that every copy
drives at most 16 registers from the centre of their cluster, and every copy
is an ICGx4 cell that drives its registers without a tree of its own. The
copies share their gate's enable and test enable, and they are grouped into
taps by strip and partition row like the registers, with the south strip's
copies cut in four taps by x. Without them, one gate drove up to 1,600
registers over a whole strip and was clocked about 235 ps ahead of them. On
both levels a copy's registers lie within 30 um (half-perimeter), and every
leaf net of the tree, its driver included, spans at most 30 um and drives at
most 16 registers or gate copies, because the tree builder left leaves of 27
gate copies and of 83 um, whose clock pins reached 72 to 82 ps of slew at
SS. A register or gate tap whose sinks lie on both sides of the coefficient
macro column is cut at the column, and its far part gets a tap of its own,
fed from the hub through the nearest gap between the macros or round the
nearest end, with a placed buffer at each end of the crossing wire. The tree
builder placed such a tap's root west of the column and the router took its
net round the column's north end, 186 um against 115.5 um, so that the
registers beyond the column were clocked up to 80 ps late (R26, R28). The top's scan chains are stitched again
once the tree is built, so that the flops of one clock leaf net follow each
other and few shift paths cross between branches.

The partition's tree is built the same way. Each of its twelve clock gates is
copied for every cluster of at most 16 registers, and each copy is an ICGx4
cell at its cluster's centre that drives the registers without a tree of its
own. The copies and the free registers then hang from one register tree below
the clock pin, where a single gate near the root had put the beat registers
behind 100 um of wire and a gated tree of three levels. The registers that capture ``in_coef`` get copies of
their own, aimed 20 ps ahead of the mean from clock nets within 30 um, so
that the pin needs fewer hold buffers in its 315 ps inside budget. Each slice
column's macro clock driver is fed from a clock net within 40 um and stands
beside the first M5 supply strap of its pin channel. Every other buffer and
inverter of the tree, at every level and the leaves included, and every dummy
load that the tree builder adds is centred on the nearest M5 strap that is
clear of the macros. These cells switch at every edge, and a level-1 buffer
with its dummy load 4.1 um from a strap at the end of a rail gave the
partition's worst static drop (R20).

On both levels, hold repair at the tree stage keeps the stage's 40 ps setup
margin. Without it the top's repair put a 46.7 ps buffer on the shared input
segment of ``rebuilt_ready`` to lift one register's hold slack from 8.3 ps to
the 10 ps margin (R32).

The global-route and ECO stages also repair hold in the shift mode, which
cannot see the functional setup. That repair keeps the difference of the two
modes' ``core_clk`` periods (9,057 ps) as setup slack in the shift mode, so
that no hold buffer that it adds takes a path's functional setup below 0:
with the same uncertainty and derates, a path between registers has that
much more setup slack in shift, and a port path less, since its shift budget
is larger, so the margin covers both. It is a guard from that reasoning,
added after the partition's global route read -34.4 ps at SS on
``scan_in[3]`` behind six hold buffers (``d10a6dd``). A partition run with
it (``c872474``) read the same -217.0 ps on ``out_ready`` to the skid
gate's copies after its global route as the run without it (``093ce07``),
so that miss had another cause.

The two segments add to 550 ps, to which the top's own sinks are balanced, and
the remaining 45 ps cover the difference between the trial tree and the final
one. The 67 macros have 131 clock pins, because each 64x64 macro has separate
read and write clocks of 25 fF, so each partition carries 32 macro clock pins
and about 800 fF. These pins join the register tree, and each slice column gets
its own leaf driver in its pin channel. The partition's 250 ps share is proven
on a trial tree before the top is balanced to it.

10. Power grid
==============

The partition grid has rails on M1 and M2 and straps on M5 and M6 at a
5.4 um pitch, with its supply pins on M6. The top uses the same layers in its
strips, adds M7 straps that join the partitions' M6 pins, and carries a mesh
on M8 and M9 that is fed at bump positions on M9.

Over each accumulator macro the partition adds M5 straps at a 1.08 um pitch,
which meet the macro's M4 supply bars, because each macro draws about 10 mW
through them. The pin channels keep the 5.4 um pitch, since every strap there
puts an M2 to M5 via stack on each rail, where the macro pins need their M3
and M4 tracks. The M6 straps, and so the partition's supply pins, are the
same as before. The grid itself does not change for the clock tree, whose
cells are instead placed on the straps (section 9).

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The split is given in the following table, at the 0.70 V of
the typical corner at which the drop is checked.

=========  =====  ======  ======================================================
Level      Share  Drop    Path
=========  =====  ======  ======================================================
top        2.0%   14 mV   bumps to the partitions' M6 pins and to the top's cells
partition  1.0%   7 mV    M6 supply pins to every cell and macro
=========  =====  ======  ======================================================

The limits add 4 mW to each 64x64 macro and 2 mW to each 256x32 macro on top
of their Liberty power, and every figure of the macros is an estimate, since
they have typical-only models. The grid was first sized for 64 mW of macro
power in each partition. The partition's own sign-off run (R30) measured
171.4 mW, 157.6 mW of it in its sixteen macros at 9.85 mW each, and the top
draws 736 mW in all, 50 mW of it in its own cells and macros. The top grid is
sized for these figures.

10.1 Top grid
-------------

A partition draws 245 mA on each rail at 0.70 V over 15,287 um2, which is
16 uA/um2. The bumps of one rail stand on a checkerboard of 40 um, so each
serves 3,200 um2 and a bump over the column carries about 51 mA. Most of the
drop comes from spreading that current from the pad through the mesh, whose
sheet resistance for one rail is the layer's 0.4 ohm a square times the pair
pitch over the strap width. M8 and M9 allow straps of at most 2 um, and a
strap of 1 um or more needs 1 um of spacing, so that such straps give each
rail at most a third of the layer. A strap under 0.5 um needs only the
minimum spacing of 0.04 um. The top's layers are listed in the following
table.

=========  ===========  ============  ===========  ==========================================
Layer      Width (um)   Spacing (um)  Pitch (um)   Use
=========  ===========  ============  ===========  ==========================================
M1, M2     0.018        --            0.54         cell rails in the strips
M5         0.12         0.072         5.4          straps in the strips
M6         0.288        0.096         5.4          straps in the strips
M7         0.544        0.256         5.4          straps in the strips and channels
M7         0.544        0.256         2.7          straps over the partitions, on their M6 pins
M8, M9     0.48         0.04          1.04         mesh, 46% of each layer a rail, 0.87 ohm/sq
=========  ===========  ============  ===========  ==========================================

The mesh of 1.6 um straps at 8 um gave each rail 2.0 ohm a square and a pad
two straps of its net, and R32 read 22.2 mV at ``u_partition0`` with the
partitions' current on their pins (R36). A 16 um pad now covers 15 or 16
straps of its net, each fed at 8 points under the pad. M7 over the
partitions comes from the partition grid, a pair every 2.7 um, placed so that
a ``VSS`` strap covers the west end stubs of the partition's supply pins and
a ``VDD`` strap the east end stubs. The strips keep 5.4 um, because the east
strip routes its output bus on 328 of its 335 free M7 tracks. Over a
partition 1,467 of its 3,137 M7 tracks stay free of straps, where R32 routes
at most 39 (``u_partition3``) for the crossing nets and the clock trunk.

10.2 Drop check
---------------

The sign-off's drop analysis gives a hardened partition one node, joined to
the middle of each rectangle of its supply pins. Each pin strap is written in
the abstract with an end stub of 0.032 um at each side edge, so the analysis
draws most of the partition current at those stubs, and its figure depends on
the M7 straps that stand over them. The partition draws its current along
the full length of the M6 pins. ``make check-top-grid``
(``scripts/top_grid_drop.tcl``) analyses the top with each pin cut into
loads of 5.4 um that share the partition's power, with the instance power of
the top's sign-off run and the partition's power from its own run. The two
models are compared in the following table on R32's database with the R36
grid, at the worst partition.

=====================  ========================  ======================
Rail                   Current on the pins       One node a partition
=====================  ========================  ======================
``VDD``                8.9 mV (1.27%)            13.1 mV (1.87%)
``VSS``                8.5 mV (1.21%)            11.6 mV (1.66%)
=====================  ========================  ======================

The worst point of the check is one of the top's own cells, 9.45 mV on
``VDD``. With the partition's M7 straps 0.2 um further east, the one-node
figure on ``VDD`` was 18.5 mV and the check's figure changed by 0.1 mV, so
the own check is the measure of the top's drop.

11. Budgets
===========

The budgets are listed in the following table.

========================  =======================================================================================
Budget                    Figure
========================  =======================================================================================
cells                     top 41,000 (frozen RTL synthesized), partition 26,000 (four copies), 145,000 in all
setup WNS, slow corner    +85 ps after placement, +40 ps after the clock tree, 0 after routing with extraction
uncertainty               28 ps setup, 8 ps hold
derates                   5% early and late on cells and nets, 10% on the typical-only memories
port delays               fragment input 377 ps, rebuilt output 470 ps, AXI4-Lite and ``irq`` 943 ps, mean arrival
threshold voltage         SLVT at most 35% of cells
hold buffers              under 10% of cell area
correlation               estimated within 30 ps of extracted slack on the 1,000 worst endpoints, mean under 10 ps
throughput                10+4 stripe in 640 cycles at 64 lanes, ``FIGURE stripe_cycles`` of the testbench
========================  =======================================================================================

A path at the slow corner has 943 - 28 = 915 ps, and 830 ps while the placement
margin is kept, which the estimates of section 7.1 fit. The partition's port
budgets are derived from these figures in the Imber-ECR constraints.

12. Test
========

12.1 Scan
---------

The design has full scan. Chains stay within one clock domain, so no lockup latch
is needed, and they are allotted as listed in the following table.

====================  =====  ==========================================
Chains                Clock  Contents
====================  =====  ==========================================
0 to 15 (4p to 4p+3)  core   partition p, about 550 flops each (estimate)
16, 17                core   top's ``core_clk`` flops
18, 19                ctrl   top's ``ctrl_clk`` flops
====================  =====  ==========================================

Every clock gate takes ``scan_en`` as its test enable, so every flop shifts. The
kit's scan flop has only an inverting output, so a chain may invert its data. In
the RTL the scan outputs are tied low and ``scan_in`` drives nothing.

Each partition chain ends at the flop nearest its ``scan_out`` pin, and that
flop is an x4 scan cell. Its output must meet the functional budget of
``scan_out``, and the resizer may not size scan cells, which left the x1 cell
2.8 ps short of the placement margin (R20).

12.2 Testbench
--------------

The self-checking testbench ``imber_ecr_tb`` is written from the Imber-ECR
interface alone, independently of the RTL, with its own GF(2^8), generator,
Gauss-Jordan and CRC32C functions as scoreboard. It runs in Verilator
at the core period given by ``+period_ns``, and a run passes when its last line
is ``BENCH PASS``. All runs together take under 40 seconds. The runs are listed
in the following table.

================  ===================================================================================================
Run               Covers
================  ===================================================================================================
workload          sustained 10+4 stripes with four lost at one beat a cycle, throughput figures, activity for power
random            two seeds, random jobs, interleaved beats, same-line hits 1 and 2 cycles apart, gaps, output stalls
backpressure      long stalls of ``rebuilt_ready`` until both banks are full, one partition draining alone,
                  stalls around a chunk boundary, after each of which the six held beats leave back to back
reset_core        core reset alone at minimum length in mid-traffic, from a random state, with the output stalled
reset_ctrl        ctrl reset alone at its minimum length in mid-traffic
reset_both        both resets from a random state, and a reset in each cycle of a SETUP and a COMMAND in flight
setup_race        setup while a job streams on one coefficient macro, core reset in a setup, SETUP at a first beat
order_errors      duplicated, missing and early beats, another job mid-set, halt and restart, a very short set,
                  SETUP, abort, invalidate and ctrl reset while a first beat waits for a bank, a new setup with
                  another lost mask while a beat of the job waits in the pending opener or in E0 behind it
unused_fragments  every surviving fragment sent, and beats of an invalid job, while another set is open
counters          64 dropped beats in a row, CRC mismatches on both core phases and on a set's last beat, ``irq``,
                  a core reset of minimum length from each ctrl phase that clears non-zero counters with no
                  status bit set, and chunk set done from the next set
================  ===================================================================================================

12.3 Own checks
---------------

The project's own checks cover what the sign-off command does not, and are
listed in the following table.

====================================  ===================================================================================
Check                                 Holds
====================================  ===================================================================================
model self-test                       field, CRC32C, generator, solver, rebuild of random stripes, classification rules
floorplan and scan target check       utilization, halos, pin sides, macro orientation, scan chains, routing layers
scan shift simulation                 a pattern through every chain of the netlist
four-state reset simulation (Icarus)  no control output unknown after each reset
testbench at 32 lanes                 the twelve runs with ``LANES`` set to 32 in a copy of the sources
flat timing across the hierarchy      both netlists with their parasitics in one session
mutant proofs                         the mutant survivors that change no port are equivalent (section 12.4)
targets not measured by sign-off      insertion split, stage margins, correlation, SLVT share, hold-buffer share, outline
====================================  ===================================================================================

The model self-test (``python3 model/imber_ecr_model.py selftest``) has been run
and passes its 72 checks. The floorplan and scan target check is
``scripts/check_floorplan.tcl``. Each check runs as a make target, and each has
a target that runs it on a bad input, on which it must fail. The runs are listed
in the Imber-ECR run records.

12.4 Mutant proofs
------------------

Six mutants of the sign-off draws change nothing at the ports, and
``make check-mutant-proofs`` proves each of them equivalent to the RTL with
SymbiYosys. The script ``scripts/mutant_proofs.py`` reads the cases in
``formal/mutant_cases.txt``, applies each mutation with the Yosys ``mutate``
command at the cell pin of the sign-off mutant, in a copy of the module, and
places the copy beside the unchanged module in a harness. The cases are listed
in the following table.

==============  ====================================================  ====================  ============================
Mutant          Change                                                Harness               Engine
==============  ====================================================  ====================  ============================
top 11          ``rtl/job_table.sv:47``, job compare of entry 39      ``job_table_proof``   ``abc pdr``
                stuck at 1
top 12          ``rtl/clock_gate.sv:12``, CLK of entry 2's gate       ``job_table_proof``   ``abc pdr``
                inverted
top 90          ``rtl/rebuild_partition.sv:293``, ``active`` of       ``partition_proof``,  ``smtbmc yices``, k-induction
                slice 4 stuck at 1                                    slice 4               of 10 steps
partition 8     ``rtl/clock_gate.sv:12``, SE of slice 1's gate        ``partition_proof``,  ``smtbmc yices``, k-induction
                inverted                                              slice 1               of 10 steps
partition 13    ``rtl/accumulator_slice.sv:44``, reset stuck at 0 in  ``partition_proof``,  ``smtbmc yices``, k-induction
                slice 5's gate enable                                 slice 5               of 10 steps
partition 95    ``rtl/accumulator_slice.sv:44``, reset stuck at 0 in  ``partition_proof``,  ``smtbmc yices``, k-induction
                slice 2's gate enable                                 slice 2               of 10 steps
==============  ====================================================  ====================  ============================

``partition_proof`` holds the partition with free inputs and puts
``slice_pair`` in the place of the mutated slice. The pair holds the slice and
its mutant with the same inputs and one set of bank read data, which is a free
input. It asserts that both give the same drain data and the same macro pins
in every cycle, where an address, mask or data pin counts only while its enable
is high, because the macro ignores it otherwise. Equal pins keep equal macro
contents, and the rest of the partition sees a slice only through its macros
and its drain data, so the mutant partition behaves as the partition does. For
top 90 the stuck ``active`` is applied at the slice's gate enable, which is the
only load of that port. ``job_table_proof`` holds ``control_registers`` with
the job table and its mutant, both read with ``command_job`` as the ingress
reads them. The core side and the recovery solver are left out, so their
signals are free inputs. It asserts that both tables give the same read data
in every core cycle in which a VALIDATE is pending, that is while
``command_toggle`` differs from ``command_ack_toggle``.

Every proof starts with all flops at zero, as the sign-off command's own
proofs do, holds ``scan_en`` low, and toggles the clock at each solver step,
so that every input can change at every edge. The following was not proved.
The ingress takes the table's read data only into the decode copy of a
VALIDATE (section 4.4), from the core edge after the command is issued, and
writes the copy before it acknowledges the command. That the read therefore
falls inside the pending window was read from the ingress RTL, which is not
part of the harness. No proof starts from a random state with a reset, and
none covers the shift mode. The two changes in ``tests/cases/mutant_proof_bad.txt``
(a slice gate enable without its ``active`` term, and entry 39 never written)
give counterexamples (``make check-mutant-proofs-bad``).

13. Technology set-up
=====================

13.1 Inputs from the kit
------------------------

``make tech`` runs ``flow/tech/make_tech.tcl`` in OpenROAD. The script reads
the ASAP7 platform installed with the flow scripts
(``$FLOW_HOME/platforms/asap7``) and writes ``build/tech/tech.tcl``, which
every OpenROAD stage and the project's own checks source, and
``build/tech/yosys.tcl`` for synthesis. Both are written again when the script,
the platform's ``setRC.tcl`` or its ``config.mk`` changes. The script stops on
a kit file that is missing, on a cell that the slow-corner Liberty or the cell
LEFs do not hold, and on any line of ``setRC.tcl`` other than a
``set_layer_rc`` or ``set_wire_rc`` command.

The files and figures taken from the kit are listed in the following table,
with the entries that carry them.

=====================  =================================================  ===========================================
Item                   Taken from the kit                                 Written as
=====================  =================================================  ===========================================
standard-cell Liberty  NLDM files of the AO, INVBUF, OA, SIMPLE and SEQ   ``tech(libs,slow)``, ``tech(libs,typical)``,
                       groups in LVT, RVT and SLVT, 15 for each corner    ``tech(libs,fast)``, and ``synth(libs)``
                                                                          with the slow files
memory Liberty         ``fakeregfile_64x64`` and ``fakeram7_256x32``,     the same lists, ``tech(typical_only)``,
                       typical views, read at every corner                ``synth(macro_libs)``
LEF                    technology LEF, the cell LEF of each flavour,      ``tech(tech_lef)``, ``tech(cell_lefs)``,
                       the two memory LEFs                                ``tech(macro_lefs)``
GDS                    the cell GDS of each flavour                       ``tech(cell_gds)``
parasitics             the layer and wire R and C lines of                ``tech(rc)``
                       ``setRC.tcl``, unchanged
synthesis              the platform's load of 3.898 fF and the flow       ``synth(load_ff)``, ``synth(lcu_map)``
                       scripts' Kogge-Stone adder map
=====================  =================================================  ===========================================

The corners are slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V, 25 C) and fast
(FF, 0.77 V, 0 C), as the Liberty files state, and the slow-corner libraries
hold 606 cells. In the installed kit the fast RVT SIMPLE file that the script
names (date 211120) is a link to a later release (250407), whose XOR, XNOR and
half-adder cells carry a non-unate arc that the slow file lacks. OpenSTA
reports each of these arcs (STA-1111) and times the arcs that the slow cell
has.

13.2 Removals and limits
------------------------

Beyond those inputs, each entry of the set-up removes cells or layers from
what the kit ships, or limits a step of the flow to a list. Each item is compared in the
following table with the kit and with the platform's own setting.

=====================  ===================================  ============================================  ==================================
Item                   Kit or platform                      Set-up                                        Effect
=====================  ===================================  ============================================  ==================================
cell flavours          LVT, RVT, SLVT and SRAM cells,       LVT, RVT and SLVT, with flops, ties, taps     SRAM cells and multi-bit flops
                       multi-bit flop libraries             and the port buffer in LVT                    removed
don't-use              4 patterns, 243 of the 606           the same 4 and 6 more (``DFFHQx4``,           36 more cells barred, 327 left,
                       slow-corner cells                    ``DFFLQx4``, ``DFFLQN*``, ``DFFASRHQNx1``,    with ``DFFHQNx1`` to ``x3`` the
                                                            ``DHLx*``, ``DLLx*``), 279 cells              only plain flops
synthesis flops        SEQ library of each flavour          the LVT SEQ library (``synth(flop_lib)``)     limited to one library
clock tree buffers     any buffer                           ``BUFx4``, ``BUFx8``, ``BUFx12f`` and         limited, the tree builder's only
                                                            ``BUFx16f`` in SLVT                           buffers
                                                            (``tech(clock_buffers)``)
clock gate             every ICG barred                     ``ICGx1_ASAP7_75t_R`` (``tech(clock_gate)``)  one cell, placed by the
                                                                                                          ``clock_gate`` wrapper
clock gate copies      every ICG barred                     ``ICGx4_ASAP7_75t_SL``                        one cell, placed by the top's
                                                            (``tech(clock_gate_copy)``)                   tree script
hold-fix buffers       any buffer not barred                ``BUFx2`` and ``BUFx3`` in RVT, ``BUFx2`` in  limited, every other buffer barred
                                                            LVT (``tech(hold_buffers)``)                  during hold repair
scan twins             none                                 ``DFFHQNx1`` to ``x3`` mapped to ``SDFHx1``   a mapping inside the kept cells
                                                            to ``x3`` of the same flavour
single cells           primary flavour                      ``BUFx4`` port buffer, ``TIEHIx1``,           one cell each, fillers and decaps
                                                            ``TIELOx1``, ``TAPCELL`` in LVT, fillers and  of the kept flavours
                                                            decaps of each flavour
signal layers          M2 to M7                             partition M2 to M6, top M2 to M7              one layer fewer in the partition
clock layers           M4 to M7                             partition M4 to M6, top M4 to M7              one layer fewer in the partition
route capacity         25% held back on M2 to M7            25% held back on the block's signal layers    the same
parasitics             ``setRC.tcl``                        the same lines                                the same
=====================  ===================================  ============================================  ==================================

Three points do not follow from the table alone. First, the platform's default
selects RVT alone, and the set-up reads LVT and SLVT besides. This stays within
what the kit ships, and the SLVT share is held by its own target (at most 35%
of cells, ``check-shares``). Second, the don't-use list only keeps the resizer
and the tree builder from choosing a cell, and the flow's own commands still
place the cells that they name. Scan twins are swapped in at the floorplan, the
RTL places ``ICGx1`` through its wrapper, and the top's tree script swaps each
clock gate for the set-up's ``ICGx4_ASAP7_75t_SL`` and copies it.
Third, the top's global route names M8 with no capacity
(``route(empty_layer)``), so that M7 stays open over the partitions. The stage
fails if any route guide uses M8, and it sets the block's limits back before
repair and detailed routing.

``tech(clock_inverters)`` (``CKINVDCx8``, ``x12`` and ``x16`` in SLVT) is
written, but no stage reads it yet.

13.3 Fitted layer R and C
-------------------------

``flow/tech/layer_rc_rebuild_partition.tcl`` and
``flow/tech/layer_rc_imber_ecr.tcl`` hold the per-layer R and C that ``make
fit-rc RC_BLOCK=<level>`` (``scripts/fit_layer_rc.py``) fits to OpenRCX
extraction of that level's final database. ``make_tech.tcl`` writes them as
``tech(rc,rebuild_partition)`` and ``tech(rc,imber_ecr)`` beside the platform's
``tech(rc)``, and a block with a set of its own estimates with it. The top's
set was fitted on 25,646 nets of run R41's final database, starting from the
platform's values: before, the top estimated with the platform's values, and
its M7 nets extracted at 1.30 times their estimated C (median), its M3 nets at
1.11 times. The partition keeps the fit of R20. Fitted again on 8,707 nets of
R41's final partition, its values moved by at most 5% in C and 0.6% in R (the
set-up's estimate read 0.99 of the extracted C, median over every net), and a
partition built with that refit and with the top's trunk cell as its SDC's
clock driver read +39.5 ps after the tree and -217.0 ps after the global
route (runs at ``d10a6dd`` and ``093ce07``), so the set-up keeps the values
under which the partition was signed off. Run R20 estimated with the fit of
8,456 nets of run R12 and fitted its own 7,650 nets again. The fit of R12 is compared with
the platform's values in the following table (R in ohm/um, C in fF/um).

===========  ==========  ==========  ==========  ==========  =========
Layer        R platform  R fitted    C platform  C fitted    RC change
===========  ==========  ==========  ==========  ==========  =========
M2           46.2        30.6        0.185       0.178       -36%
M3           36.3        31.8        0.154       0.172       -2%
M4           20.3        18.2        0.189       0.178       -16%
M5           19.3        19.2        0.172       0.188       +9%
M6           11.9        12.0        0.176       0.172       -2%
signal wire  32.3        23.3        0.173       0.176       -27%
clock wire   51.4        25.3        0.145       0.177       -40%
===========  ==========  ==========  ==========  ==========  =========

M1 and M7 carry no routed wire in the partition and keep the platform's
values, and so do the vias. The fit is not a tightening in the sense of
section 13.2. It moves the estimate toward extraction, and it lowers the
resistance of M2 to M4 and of both default wires, so the estimated delay on
those layers falls. For this item the rule that the set-up only removes or
tightens holds for this item only through the correlation target (estimated
slack within 30 ps of extracted slack on the 1,000 worst setup endpoints, mean
offset under 10 ps), which ``check-correlation`` measures.

14. RTL freeze
==============

The RTL is frozen at commit ``87b5fe0``, the last commit that changed the
files under ``rtl/``. At that commit every testbench run passes, coverage from
the testbench is 99.8% of lines and 99.4% of branches at the top and 100% in
the partition, and the mutant bars are met. Both levels have been synthesized
at full size, and the partition has been taken to GDS and through a full
sign-off run.

From then on an RTL change needs a reason from a run report, a review finding
or a failing test. Its commit names the reason, and its run record gives the
figures before and after. Coverage and the mutants are judged on every landing.

The changes made since the freeze are listed in the following table.

=========================  =========================================================  =====================================================
Commits                    Reason                                                     Change
=========================  =========================================================  =====================================================
8b9fce9, 808216f           R15 tree stage: setup -110.1 ps at SS on the enable of     every gate enable of the top from flops: head tags
                           ``u_ingress.u_head_gate``, and below the 40 ps margin on   advance on stalls from flops with a pending opener
                           the entry, second, egress output and skid gates            for the credit wait (sections 6 and 6.1), entry and
                                                                                      second gates on a copy of ``frag_ready``, egress
                                                                                      gates on the skid flag and the grant (section 7.3)
b24b626, 25aa3ed, cded7e3  known weaknesses of the checks (R18): latency under        assertions only, and the registers that count the
                           contention, ``in_ready``, reset length, drain stages       sets held for ``in_ready_banks``, which drive no logic
cfca1ae, b82ab94           R19b placed: setup -82.1 ps at SS from ``u_ingress.head``  copies of the head's job select and kept nets in the
                           through the read of the decode copy to the coefficient     E0 lookup and decisions (section 6.2), egress
                           macro address, and 997 endpoints under the 85 ps margin,   registers in 17 slices with kept copies of the grant
                           and R19b routed -123.8 ps from ``out_ready[3]`` through    and flags, ``rebuilt_ready`` at the last mux (7.3),
                           five fanout levels to the 561 egress output bits           kept copies of the egress reset (2.2), the CRC
                                                                                      first flag (6.3) and the counter increments
02652c0                    R37: the top's global route did not converge, with         the granted drain as the OR of two kept pair terms,
                           1,193 to 1,226 nets across the middle of the east strip    partitions 0 and 1 and partitions 2 and 3 (7.3),
                           after global placement, two a bit from the four-way        proved equivalent to the four-way merge
                           merge of the drains                                        (``make check-rtl-equiv``)
5587762                    failing test: the ``counters`` run's core reset of         counter events also masked at the first ctrl edge
                           exactly 3 cycles from a ``ctrl_clk`` edge read             after ``core_reset_flag`` falls (section 2.2)
                           IRQ_STATUS 0x1C with no event, at 64 and 32 lanes
=========================  =========================================================  =====================================================

The first four changes leave the behaviour at the ports as it was, with their
figures in runs R17, R18, R22 and R39. The last removes an interrupt that the
Imber-ECR interface, section 4.2, does not allow.
