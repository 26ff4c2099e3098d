==========================================
R21: commands during a bank wait (DR-22)
==========================================

Since R17 a first beat that finds no bank credit waits in the pending opener
of the ingress while the head follows the beat behind it. DR-22 of the third
design review asked what a SETUP (claim), an abort or a ctrl reset of the
beat's job does during that wait. If the waiting beat counted as an open set,
the claim would be refused with SLVERR. If it did not see the claim, its set
would open on coefficients under rewrite. It also asked whether ``frag_ready``
takes one beat more than before while a beat waits.

1. Runs
=======

The ``order_errors`` run now ends with four bank-wait cases on job 14. In each
case two sets fill both banks of every partition that the job uses while
``rebuilt_ready`` is held low, and the first beats of a third set are then
offered. The bench checks from the ports that the first beat was taken, that
each used partition still holds two undrained sets, that STATUS shows no open
set and that no beat has been dropped. It then acts as listed in the following
table, releases the output and checks the counters, the interrupts, STATUS,
the job state and every rebuilt beat.

==========  =============  ==========================================================
Case        Beats offered  Expected at the ports (interface, sections 6.1 and 6.3)
==========  =============  ==========================================================
SETUP       2              SETUP OKAY, both beats dropped and counted, the next set
                           rebuilds with the new coefficients
abort       whole set      COMMAND OKAY, nothing closed, the set opens once a bank
                           is free and rebuilds without ``rebuilt_error``, job valid
invalidate  1              COMMAND OKAY, the beat dropped and counted, job invalid
ctrl reset  2              both beats dropped and counted, every job invalid, the
                           drains go on
==========  =============  ==========================================================

Where more than one beat is offered, exactly two must be taken during the wait,
the waiting beat and one behind it, and ``frag_ready`` must then stay low. The
interface now states this count in section 6.1 and the outcome of the four
cases in section 6.3.

The bench may not reach inside the design, so the occupancy of the pending
opener was read from a probe in a copy of the bench outside the repository.
The probe also folded every top-level output into a line at each core edge,
as in R17. The new RTL and the frozen RTL (``87b5fe0``) ran the same bench
in the following runs:

* the twelve bench runs
* ``order_errors`` with seeds 2 to 31 and random start states
  (``+verilator+rand+reset+2``)
* the same 42 runs at 32 lanes, on copies of both RTL trees with
  ``LANES`` set to 32.

2. Results
==========

The probe shows the pending opener occupied at the edge of each action, in
every seeded run. Seed 1 at 64 lanes gives these lines::

    PROBE cycle 13848: CLAIM of job 14 with the opener pending, refused 0, parked_drop 1, stall 0
    PROBE cycle 15626: ABORT with the opener pending, set_open 0, abort_close 0
    PROBE cycle 16874: INVALIDATE of job 14 with the opener pending, refused 0, parked_drop 1
    PROBE cycle 18024: ctrl reset with the opener pending, parked_drop 1
    PROBE totals: pending cycles 877, claim 1, abort 1, invalidate 1, ctrl reset cycles 1,
                  cycles with both entries full 759, opened 2, dropped 3

The claim is granted and drops the waiting beat at its own edge, the abort
finds no open set, and the invalidate and the ctrl reset drop the beat at
their edges. Both E0 entries were full in 759 of the 877 pending cycles of the
run, which is the waiting beat and one behind it, as in the frozen RTL. Some
seeds show one more drop at cycle 0, from the random start state before reset.

The comparison of the two RTL versions is summarized in the following table.

=========  ====  ====================  ===========================  ================
Lanes      Runs  BENCH PASS, new RTL   BENCH PASS, frozen RTL       Outputs equal
=========  ====  ====================  ===========================  ================
64         42    42                    42                           42 of 42 runs
32         42    42                    40 (42 without assertions)   42 of 42 runs
=========  ====  ====================  ===========================  ================

At 32 lanes the frozen RTL stops in ``reset_core`` and ``reset_both`` on its
own ``e2_to_write_latency`` assertion, which still checked a beat dropped by a
reset at the three-cycle minimum. R18 fixed that assertion alone. Built
without assertions, the frozen copy passes both runs, and its outputs equal
those of the new RTL at every edge.

Three scratch changes of the new ingress, outside the repository, showed that
the new cases fail on a wrong opener. They are listed in the following table.

========================================================  ==========================================================
Change                                                    ``order_errors`` run
========================================================  ==========================================================
claim and invalidate refused while the opener is pending  SETUP returned SLVERR, expected OKAY, and later cases fail
opener ignores its job's state and the commands           DROPPED_BEATS short by 2, STATUS shows a set of job 14
                                                          open, unexpected rebuilt beats with ``rebuilt_error``
``frag_ready`` held high while the opener is pending      ``e0_to_e1_latency`` fails, and without assertions
                                                          rebuilt data mismatches in an earlier case
========================================================  ==========================================================

``signoff run signoff/imber_ecr.toml --only bench`` (2 threads) passed on the
changed bench, and ``--only design`` passed as well::

    PASS  bench        16 of 16 items passed, 57 s
    PASS  design       14 of 14 items passed, 15 s

The twelve runs took 6.9 s of simulation, and ``order_errors`` now ends at
core cycle 19,105.

DR-22 is not a fault of the RTL. A claim sees no open set during the wait,
since ``set_of_command_job`` reads ``set_open`` alone. The opener re-reads its
job's state and the command at every edge without a stall, and the waiting
beat keeps its E0 entry, so the occupancy and ``frag_ready`` are those of the
frozen RTL.

3. Not run
==========

The bench cannot see the pending opener, so a later RTL change could leave the
bank-wait cases passing without reaching it. The probe is not in the
repository. No run placed a claim, an invalidate or a ctrl reset at the edge at
which a credit returns, or on a bubble edge. From the RTL the beat is dropped
at such an edge, or one edge later on a bubble, but no run shows it. Coverage, mutants and gate-level simulation were not
run on the changed bench.
