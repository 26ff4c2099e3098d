=====================================================================
R18: mutant survivors, 32 lanes, latency under contention and resets
=====================================================================

The testbench and the RTL assertions were extended on the RTL of R17 to answer
the known weaknesses of the checks. The partition's logic is unchanged, and
its RTL gained assertions only. The figures come from ``signoff run --only
bench,coverage,mutants`` on both levels (commit ``0147fe0``, whose bench
differs from the last commit only in a wait that scales with 32 lanes), from
``make check-lanes``, ``check-lanes-bad`` and ``check-reset-x``, and from
seeded runs of the bench outside the sign-off command.

1. Mutant survivors
===================

The top's draw left four survivors and the partition's draw seven. Each one
is listed in the following table with its answer.

=====  =====================================================  ==========  ============================================
Draw   Survivor                                               Answer      Test or reason
=====  =====================================================  ==========  ============================================
top    job table entry compare stuck at 1 for entry 39        equivalent  see below
top    clock of entry 2's clock gate inverted                 equivalent  see below
top    a slice's ``active`` stuck at 1                        equivalent  see below
top    ``read_handshake`` stuck at 1 in ``read_error``        caught      read data and response held, checked by the
                                                                          bench; ``reset_ctrl`` reads outside the map
                                                                          before a ctrl reset
part.  slice gate test enable inverted                        equivalent  as ``active`` stuck at 1
part.  slice reset stuck at 0 in two slice gate enables       equivalent  see below
part.  one bit of ``bank_busy_next``                          caught      exact resume edge, three bank waits of
                                                                          partition 0 in ``backpressure``
part.  ``skid_valid`` stuck at 1 in ``staged_free``           caught      output flow check of the bench
part.  ``!staged_valid`` stuck at 0 in ``staged_free``        survives    delays the next chunk after a stall at a
                                                                          chunk boundary, see below
part.  ``out_ready`` stuck at 1 in ``drain_end``              caught      exact edge at which input resumes after a
                                                                          bank wait (``backpressure``)
=====  =====================================================  ==========  ============================================

The job table is written only by the CLAIM of a setup and read only by the
VALIDATE that ends the same setup, and setups run one at a time. An extra
write of entry 39 is therefore always overwritten by job 39's own CLAIM
before the entry is read, and the host has no register that reads the table.
With the clock of entry 2's gate inverted, the entry takes the same staged
values at the falling ctrl edge, half a cycle before the rising edge at which
it would take them, and nothing reads it in that half cycle.

A slice's registers (S, M, W and the forwarding selects) have no reset. A beat
uses only values that were loaded while it or one of the two beats ahead of it
was in E2 to E4, when the slice gate is open anyway. A gate that is open in
more cycles, or that stays closed in a reset, changes only values that no
later beat reads before it loads them again. The sign-off command proved
none of these six within its time, because the design is large.

The mutant runs simulate a netlist of the RTL without its assertions, so
only the bench's own checks at the ports can catch a mutant. Three such checks
answer the caught survivors. The bench fails when ``s_axi_rdata`` or
``s_axi_rresp`` changes while ``s_axi_rvalid`` is low, or is not zero during
a ctrl reset and in the cycle after it (interface, section 4.1). The two
survivors that free a partition's bank early look harmless, since the
ingress counts its own credits, but ``in_ready`` is the last term to rise
after a drain, so they let input resume one edge early. The interface
(section 6.1) now gives that edge exactly, the third after the edge that takes
the last line 63 holding a needed bank, and ``backpressure`` checks it. The
bench also fails when ``rebuilt_valid`` falls after a beat was taken while a
chunk is under way (interface, section 8), which the survivor that halves one
drain's rate breaks once ``backpressure`` lets one partition drain alone.

The ``bank_busy_next`` survivor clears bank 0 at every drain end, also at the
end of a bank-1 drain while bank 0 holds a set. It shows only at a later wait
for bank 0, which then resumes one edge early. ``backpressure`` now lets five
sets of a job with one lost fragment wait in turn for a bank of partition 0
and checks each resume edge. A first version of that check failed on the
design in 7 of 20 seeds, because it counted from the line 63 taken at the
rebuilt port while the output was stalled. A bank frees when its line 63
passes into the egress registers, which can come first, so the interface
now states the rule with ``rebuilt_ready`` high, and the check releases the
output at full rate before each resume.

The remaining survivor makes the staging register wait for the skid register.
After an output stall that meets the boundary between two chunks of one
partition, the next chunk then leaves two cycles later. A sweep of a six-cycle
stall over 30 points around such a boundary showed it at one point, where the
gap between the chunks grew from 1 to 3 cycles. The design itself leaves gaps
of 3 cycles at other points, and no rule of the interface bounds the gap
between chunks, so the bench cannot tell the two apart. The partition's new
assertion ``drain_stage_fill`` states the stage behaviour, and with the new
``backpressure`` phase that stalls the output at 16 points around a boundary
it fails on this mutant in an RTL run. The assertions ``in_ready_banks``
(``in_ready`` against the sets held, counted at the partition's ports) and
``e0_hold_cause`` likewise check the partition and the ingress in every RTL
run.

The caught survivors were first made by hand in scratch copies of the RTL,
one at a time, and the new checks failed on each: the ``bank_busy_next``,
``drain_end`` and rate survivors in eight or nine of the twelve runs, the
boundary survivor in ``backpressure`` and the read error survivor in
``reset_ctrl`` and ``reset_both``.

2. Bench at 32 lanes
====================

With ``LANES`` set to 32, four runs failed on assumptions of the bench, and
none on the RTL:

===============  ================================================  ============================================
Run              Message                                           Cause and fix
===============  ================================================  ============================================
backpressure     second set opened 254 cycles after the first      bound of 128 cycles, now 128 x 64 / LANES
reset_ctrl       no rebuilt beat left during the ctrl reset        the first set had drained before the last
                                                                   beat was sent; the reset now waits for a
                                                                   drain and takes beats at full rate
setup_race       input stalled 440 cycles during a setup           throttled cycles were counted as setup
                                                                   stalls; one is now allowed for each beat
counters         CRC errors placed on 0 ctrl and 2 other edges     a CRC beat for one phase was offered while
                                                                   ``frag_ready`` was low, so the next edge
                                                                   took it; it now waits for ``frag_ready``
===============  ================================================  ============================================

The same ``reset_ctrl`` cause made seed 3 fail at 64 lanes. ``make
check-lanes`` builds a copy of the sources at 32 lanes and passes all twelve
runs, and ``make check-lanes-bad`` removes the ingress throttle, on which all
twelve fail.

3. Latency under contention
===========================

The specification (section 7.1) now states the rule under contention: a beat
waits only in E0, for an older beat, a core reset, a bubble, a close beat,
the 32-lane throttle or, as the first beat of a set, a used partition without
a credit or ``in_ready``. Four assertions in the ingress check it in every run.
A scratch copy whose head credit check required all four partitions passed
every run, because the three cycles in which the four drains of a set free
their banks always end with partition 0. This is listed as a weakness.

4. Reset length
===============

The count of section 2.2 of the specification gives three edges for each
reset, and the eight-cycle minimum had five to spare. The minimum is now 3
``core_clk`` and 3 ``ctrl_clk`` cycles, and the bench and the four-state reset
simulation apply it. Results at each length are listed in the following table
(twelve bench runs, then 120 seeded runs of ``reset_core``, ``reset_ctrl``,
``reset_both`` and ``setup_race`` with random start states).

=============  =================  ==========================================================
Length         Bench runs         Seeded runs
=============  =================  ==========================================================
3 and 3        12 of 12           120 of 120
2 and 2        11 of 12           88 of 120: ``reset_both`` fails in every seed (a SETUP that
                                  meets a core reset leaves its job valid), ``reset_core`` in
                                  2 of 30 (set-done interrupt from the counter clear)
=============  =================  ==========================================================

At 3 cycles the partition's ``e2_to_write_latency`` failed once at power-up,
because a beat dropped by a reset inside its window was still checked, and it
now leaves such beats out. The four-state reset simulation passes at 3 cycles
(``CHECK-RESET-X: PASS``).

5. Results and what stays open
==============================

The sign-off runs gave the following figures.

=========  ===============  ==========================  ==================  ==================
Level      Bench            Coverage (lines, branches)  Mutants before      Mutants after
=========  ===============  ==========================  ==================  ==================
top        16 of 16 items   99.8%, 99.5%                28 of 30, 18 of 20  28 of 30, 19 of 20
partition  15 of 15 items   100%, 100%                  27 of 30, 16 of 20  28 of 30, 18 of 20
=========  ===============  ==========================  ==================  ==================

The figures before are the partition's draw of the same RTL run with the
bench of R17, and the top's run of R17. ``make check-lanes`` passes 12 of 12
runs at 32 lanes and ``check-lanes-bad`` fails 12 of 12, and
``check-reset-x`` passes at the three-cycle minimum.

The following stays open:

- the six survivors argued equivalent above are not proved;
- the staging survivor of the partition's draw survives the bench;
- no run lets a first beat reach the head while only partitions that its set
  does not use lack a credit;
- no run fails with a ctrl reset of two cycles, so the third ctrl edge of the
  minimum rests on the count.
