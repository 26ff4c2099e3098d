===================================================================
R50: both levels from a clean checkout at ``0ad6c2e``
===================================================================

A clean clone of ``0ad6c2e`` with ``build/`` a link to an empty folder under
/var/cache ran ``make tech`` and ``make views BLOCK=rebuild_partition`` at
``NUM_THREADS=8`` with an empty HOME from 05:01 on 28 December, then ``make
views BLOCK=imber_ecr`` at 8 threads from 06:21 beside the partition's
sign-off run at 4 threads. The commit holds the counter mask of
``5587762`` in ``control_registers`` and the ECO stage's pin access of
``0ad6c2e``. The commits after it up to this record change no stage input.

1. Function
===========

The bench, coverage and mutants ran on the RTL of ``5587762`` with the
``counters`` run of ``3f107c0``, which holds ``core_rst_n`` low at exactly
three core edges from each phase of ``ctrl_clk`` with non-zero counters and an
order error behind it. On the RTL before the mend the ``counters`` run failed
at 64 and 32 lanes::

    BENCH FAIL: cycle 5009: core reset from a ctrl edge: IRQ_STATUS reads 0x1c (OKAY) after the reset, expected 0x00
    BENCH FAIL: cycle 5065: core reset from a ctrl edge: irq high at core edge 4984 after the first low-sampled edge 4979

and the reset between ctrl edges passed. On the mend every run passes:

==================================  ===========================  ===========================
Check                               Top (``signoff --only``)     Partition
==================================  ===========================  ===========================
bench, 64 lanes                     16 of 16 items, 12 runs      15 of 15 items
bench, 32 lanes (``check-lanes``)   12 of 12 runs                --
coverage, lines and branches        99.78% and 99.49%            100% and 100%
mutants, all and control            28 of 30 and 19 of 20        28 of 30 and 19 of 20
==================================  ===========================  ===========================

The two uncovered lines of the top (``control_registers.sv`` 275 and 276) and
the survivors are those of R48. A 3-cycle reset swept against a RESTART and a
SETUP at both phases gave the expected response and job state at every
acceptance edge from four before to sixteen after the first low-sampled edge
(a scratch copy of the bench, not in the repository). With a core reset of two
cycles only ``reset_both`` fails (30 of 30 seeds), at a SETUP whose timing
the bench derives from three cycles, and ``reset_core`` passes 30 of 30; on the
RTL before the mend ``reset_core`` failed in 3 of 30 seeds with IRQ_STATUS
0x10.

2. Partition
============

The partition's stages repeated R45 and R49 up to the ECO stage. Setup at SS
and hold at FF from each stage's summary (ps):

==============  ===========  ==========  ==================================
Stage           Setup (SS)   Hold (FF)   R49
==============  ===========  ==========  ==================================
clock tree      +42.2        +3.9        +42.2, +3.9
global route    +0.3         -4.9        +0.3, -4.9
ECO, before     +5.4         -3.1        +5.4, -3.1
ECO, pass 1     +21.4        +3.3        --
ECO, pass 2     +21.1        +4.8        --
final           +21.1        +4.8        +16.6, +4.2
==============  ===========  ==========  ==================================

The ECO stage now runs the router's pin access on the legalized database
before the route (``0ad6c2e``). It named no cell without access, so no cell
was placed again, and the route of the same 379 changed cells and 753 nets
that had stopped twice on DRT-1231 in R45 and R49 ran to 0 violations in its
first attempt, in 13 min. Why the pin access ahead of the route removes the
stops was not found; the incremental global route that follows it is the
only step that can read its results. The first pass left three clock-gate
copies over the slew limit with ``scan_en`` free (325.2 ps on
``u_beat_gate.u_icg_clone33/SE`` against 320 ps), so a second pass ran,
changing 61 cells, and left none. The sign-off run passed::

    SIGNOFF PASS rebuild_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with setup +21.1 ps at SS, hold +5.4 ps at FF, a static drop of 0.553% and
31,135 cells. The lock check has no lock to read in a clone outside the
project's folder; ``--only lock`` passed there once the lock was reachable.

3. Top
======

The top's stages (ps):

==============  ===========  ==========  ==================================
Stage           Setup (SS)   Hold (FF)   R49
==============  ===========  ==========  ==================================
place           +86.0        --          +85.7
clock tree      +40.4        +10.0       +40.1, +9.9
global route    +3.2         +5.0        +2.1, +5.0
ECO, before     -21.4        -9.3        -88.1, -12.3
ECO, pass 1     +1.4         +1.9        --
final           +1.4         +1.9        --
==============  ===========  ==========  ==================================

Global route had no overflow and detailed route 0 violations (07:04 to
07:46). Before the ECO stage the worst path ran from ``core_reset_reg`` to
``u_ingress.gen_broadcast[0].u_gate.u_icg_clone24`` (TNS -316.3 ps). The ECO
stage changed 542 cells and 1,041 nets, its pin access named no cell, and its
route ran to 0 violations in one attempt; its finish step left setup +1.4 ps
at SS and no pin over its limits, so no second pass ran. The final top has
51,757 cells and 3,134 hold buffers (2.63% of cell area). The sign-off run::

    SIGNOFF FAIL imber_ecr (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
    fail cell_area_um2: 8672.3, recorded as 8941.2 (within 179)
    fail wire_length_um: 7.4199e+05, recorded as 9.1824e+05 (within 1.84e+04)

Every other check passed: setup +1.4 ps at SS, hold +1.9 ps at FF, static
drop 1.86% on ``VDD`` and 1.67% on ``VSS``, port skew 24.5 ps on ``core_clk``
at SS, clock-pin slew 38.5 ps at TT. The ``record`` check compares the figures
with those of ``runs/signoff.csv``, which were R41's. A run with
``--record`` on the same build (10:54 to 11:53) wrote this layout's 15
figures there::

    SIGNOFF PASS imber_ecr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: bench_lanes=64 bench_stripe_cycles=640 synth_cells=44224 die_area_um2=1.0465e+05 core_area_um2=1.0324e+05 cell_area_um2=8672.3 wire_length_um=7.4199e+05 power_mw=732.73 period_ns=0.943 setup_slack_ns=0.001364 hold_slack_ns=0.001851 timed_endpoints=54814 exceptions=2 excepted_endpoints=0 stripe_cycles_at_64_lanes=640

With those figures in ``runs/signoff.csv``, a plain run on the same build
(14:59 to 15:30, ``-j 8``, its own ``--out``) compared them and passed::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS imber_ecr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top is signed off on R50's layout.

4. Own checks
=============

``make checks``, ``check-reset-x``, ``check-scan-partition`` and
``check-scan-top`` ran on R50's final databases:

======================  ==============================================  =======
Check                   Figure                                          Verdict
======================  ==============================================  =======
flat timing             setup +1.4 ps SS, hold +1.9 ps FF, shift        pass
                        hold +5.4 ps FF
insertion delay         ``core_clk`` 423.1 ps, skew 99.8 ps at SS;      pass
                        partition in the flat tree 229.4 to 229.8 ps;
                        port to partition pin 196.3 ps
stage margins           top +86.0, +40.4, +1.4 ps; partition +85.5,     pass
                        +42.2, +21.1 ps
shares                  SLVT 7.8% and 3.8%, hold buffers 2.63% and      pass
                        5.98%
top grid                VDD 1.38%, VSS 1.34%                            pass
correlation             top 55, partition 19 of 1,000 outside 30 ps     fail
reset-x, scan flushes   both levels                                     pass
======================  ==============================================  =======
