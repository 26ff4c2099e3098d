====================================================================
R41: ``make signoff`` from a clean checkout through both levels
====================================================================

``make signoff`` was started at 18:22 on 26 December in a new clone of
commit ``9c5571c``, with build/ a new link to an empty folder under
/var/cache, ``NUM_THREADS=8`` and an empty HOME (``make tech``, then ``make
signoff``). The partition's stages before placement are those of the clean
run R38 in the same folder, whose inputs ``9c5571c`` leaves as they were; the
place stage ran again because ``place.tcl`` changed, and its database came
out byte-identical to R38's, so make kept every later partition stage.

A session stop killed the run during the top's ECO finish step. The clone
was brought to ``99f1a03``, which changes only the README, the run records,
the specification's text and ``signoff/pending``, and ``make signoff`` was
started again at 23:13 with the same settings. Make reran no stage whose
inputs had not changed, and went on from the top's final stage.

1. The partition
================

The partition's views, GDS and sign-off ran again: **SIGNOFF PASS**, 29
checks, with the figures of R38 (+11.8 ps of setup at SS, +4.3 ps of hold
at FF, its own record within 2%).

2. The top's stages
===================

The top was built from synthesis on the flow of ``9c5571c``, that of R39,
and its stages gave R39's figures up to the detailed route:

====================================  ==========  =========  ==============================
Stage                                 Setup, SS   Hold, FF   Note
====================================  ==========  =========  ==============================
placed                                +75.6 ps    --         ``rebuilt_data[4]_reg/D``
after the tree                        +35.6 ps    +9.9 ps
global route                          -9.1 ps     +4.1 ps    no overflow
detailed route, extracted             -18.4 ps    -0.6 ps    0 violations
ECO stage, first pass                 --          --         560 cells, 13 split wires
final, OpenRCX                        +2.6 ps     +2.9 ps    52,938 cells
====================================  ==========  =========  ==============================

The ECO session routed the 1,013 nets of its 560 changed cells again. Its
route stopped once on DRT-1231 at ``u_ingress.head[27]_reg/SI`` and went on
after that net lost its wires. The finish step then found markers in the
route's report and began a marker round of 1,393 nets, which stopped twice
more on DRT-1231 (``u_ingress.copy_decode[2184]_reg/D``,
``u_job_table.entry_k[13]_reg/SI``). The session stop killed it in its
first router iteration.

**Flow fault.** The ECO session had already saved ``5_eco.odb``, newer than
its stamp, so the restarted make took it as the stage's result and ran the
final stage on the database without its finish step. The Makefile now marks
the ECO and final stages as running until their last step ends, and a make
that finds the mark removes the stage's database and runs the stage again
(``ae25f0c``). The sign-off below found 0 router violations, 0 shorts and 0
opens on that database, and DRC passed on its GDS; the flow's own marker
count of the unfinished stage (186, in ``5_eco_drc.rpt`` of the ECO session)
was not read again on it.

3. The top's sign-off
=====================

``signoff run`` on the top, within ``make signoff``: **SIGNOFF FAIL**, 26
checks passing, with routing, IR, electrical and record failing::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row imber_ecr:electrical: remove the row
    FAIL  routing      5 of 6 items passed
            fail pending/*: nothing fails under the pending row imber_ecr:routing: remove the row
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row imber_ecr:ir: remove the row
    PASS  levels       1 of 1 items passed
    FAIL  record       11 of 17 items passed
    SIGNOFF FAIL imber_ecr (not signed off): 26 passed; failed: routing, ir, electrical, record

Routing, IR and electrical fail only on their pending rows, under which
nothing fails any more; ``ae25f0c`` removes the rows. The record fails
because ``runs/signoff.csv`` held the figures of R15 (setup -379.1 ps).
Every other check passes, levels included, on the partition's run of the
same GDS and RTL. The figures of this run:

================================  ==============================================  =============
Item                              Measured                                        Limit
================================  ==============================================  =============
setup, SS                         +2.6 ps, ``u_partition0/out_valid`` to          0
                                  ``rebuilt_data[473]_reg/D``
hold, FF                          +2.9 ps                                         0
static drop                       VDD 1.87% (13.1 mV at ``u_partition0``),        2.0%
                                  VSS 1.94% (13.6 mV in the west strip)
power                             736.0 mW, each partition at 171.4 mW            --
slew, SS                          0.297 ns worst, 0 pins over                     0.32 ns
clock-pin slew, TT                46.9 ps                                         60 ps
port-register skew, SS            35.3 ps on ``core_clk``                         47.2 ps
                                  14.1 ps on ``ctrl_clk``                         94.3 ps
router violations, shorts, opens  0, 0, 0
DRC                               0 (deck on 219 of 1,092 windows)
================================  ==============================================  =============

4. The project's own checks
===========================

The own checks of ``make signoff`` ran on this run's databases:

=========================  ==========================================================  =======
Check                      Result                                                      Verdict
=========================  ==========================================================  =======
``check-timing-flat``      setup at SS, func: -1.1 ps from ``u_partition0/out_valid``  FAIL
                           to ``rebuilt_data[473]_reg/D``; hold and shift pass
``check-insertion``        flat core_clk 420.9 ps, skew 97.9 ps at SS and 82.4 ps at   FAIL
                           FF, partition share in the flat tree 229.0 to 229.4 ps,
                           port to partition pin 194.5 ps pass; the partition alone
                           253.2 ps at SS against 250 fails
``check-top-grid``         VDD 10.16 mV, VSS 10.70 mV with each partition's current     PASS
                           on its pins, against 14 mV
``check-correlation``      partition 13 of 1,000 outside 30 ps (largest -80.6 ps),     FAIL
                           mean -3.4 ps; top 92 outside (largest +54.5 ps), mean
                           +9.4 ps
``check-shares``           SLVT 3.8% and 10.6%, hold buffers 6.53% and 2.75%           PASS
``check-margins``          partition +85.5, +42.2, +11.4 ps pass; top +75.6 placed     FAIL
                           and +35.6 after the tree fail, +2.6 final passes
``check-reset-x``          no control output unknown after each reset                  PASS
``check-scan-partition``,  every chain intact (20 of 20 at the top)                    PASS
``check-scan-top``
=========================  ==========================================================  =======

The top's scan flush read the partition's final database of the same run
(``build/rebuild_partition/6_final.odb``, 3,961 scan flops) with the top's
(11,810) and found all 20 chains intact.

``make signoff`` ended with ``2 steps failed`` (the top's sign-off and
``checks``).

5. The record run
=================

On the same databases and GDS, with the three pending rows of the top
removed as in ``ae25f0c``, ``signoff run signoff/imber_ecr.toml -j 6
--record`` (its own ``--out``, started at 01:00 on 27 December) renewed
the top's figures in ``runs/signoff.csv`` and judged every other check::

    PASS  electrical   13 of 13 items passed, 529 s
    PASS  slack        36 of 36 items passed, 545 s
    PASS  routing      5 of 5 items passed, 2371 s
    PASS  drc          3 of 3 items passed, 4215 s
    PASS  ir           2 of 2 items passed, 4555 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS imber_ecr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

This is the first SIGNOFF PASS of the top. It is not yet that of one clean
``make signoff``: the layout lost its ECO finish step to the session stop
(section 2), the verdict came from a second run after the pending rows
changed, and the own checks of section 4 fail.

6. What follows
===============

* The placed and tree margins are met by the flow of ``b942a36`` (R40).
* The flat setup miss is 3.7 ps worse than the top's sign-off on the same
  path: the top times the partition by its Liberty view.
* The partition alone misses its 250 ps share by 3.2 ps with the SDC's
  BUFx4 driver on its clock port; in the flat tree its share is 229 ps.
