===========================================================
R40: the egress bit gates at their registers (top)
===========================================================

R39 placed the top at +75.6 ps against the placed stage's margin of +85 ps
and read +35.6 ps after the tree against +40, both on paths from the
``rebuilt_ready`` port to the egress output registers. R40 finds the cause
in the placement of each bit's two gates and moves them, in the place
stage's handling of ``place(select_ports)`` (``b942a36``).

1. Diagnosis
============

The worst placed path of R39 (``rebuilt_ready`` to ``rebuilt_data[4]_reg/D``,
+75.6 ps) ran from the port at y = 207.7 um down the east strip to the
slice's load mux at y = 48 um, through three buffers of the mux's select
tree to the bit's ``NOR2x2`` at (262, 66) um, then to its ``AO21x2`` at
(256, 20) um, and back to the register at (268, 55) um::

     1    9.7   84.3   32.6  746.4 ^ _55276_/Y (NOR2x2_ASAP7_75t_SL)
     1    8.6   51.8   48.5  795.0 ^ _55277_/Y (AO21x2_ASAP7_75t_SL)
                54.9    7.1  802.1 ^ rebuilt_data[4]_reg/D (SDFHx1_ASAP7_75t_L)

The ``AO21`` takes the slice's load term, the bit's new value from its skid
mux and the ``NOR2``'s hold term; global placement put it between the
register and the skid mux at y = 8 um, and the ``NOR2`` between the select
tree and the ``AO21``. The two wires, 52 um and 47 um, cost about 80 ps of
gate and wire delay on the port's path, whose input delay leaves it 470 ps.

2. Change
=========

After the load muxes of ``place(select_ports)`` move to the median of
their loads, each load of a mux's select tree that reaches a register's D
pin through one further gate at most, on nets of one load, moves onto the
register with the gate between it and the register, and the legalizer puts
them beside it: the ``NOR2`` and ``AO21`` of each of the 561 output bits,
1,122 gates. The stage's line counts 1,683 moves, since it reaches each
``AO21`` once by itself and once behind its ``NOR2``. The wire moves to the skid mux's output, on the path from the
partitions. The partition names no select port, and its placed database is
byte-identical with the new ``place.tcl``.

3. Stages
=========

R40 ran in an own folder from R39's global placement (the same synthesis,
floorplan and global placement as R39's), at 4 threads to the global route
and 8 threads from the detailed route on, on the partition views of R30 and
the R36 grid. The clean run R42 placed the top at ``435bb56`` at the same
+85.0 ps.

==============================  ===========  =========  =============================================
Stage                           Setup, SS    Hold, FF   Note
==============================  ===========  =========  =============================================
placed, R39                     +75.6 ps     --         ``rebuilt_ready`` to ``rebuilt_data[4]_reg``
placed                          +85.0 ps     --         ``u_partition1`` to ``rebuilt_crc[20]_reg``
after the tree                  +40.2 ps     +10.0 ps   ``in_data[941]_reg`` and ``rebuilt_ready``
global route, before repair     -79.7 ps     -29.0 ps
global route                    +0.5 ps      +5.2 ps    no overflow after 14 extra iterations
detailed route                  --           --         0 violations
routed, extracted               -5.4 ps      -1.1 ps    before the ECO stage's repair
==============================  ===========  =========  =============================================

The global route used 1,037,377 um of wire (R39: 1,035,077 um). The routed
top read -5.4 ps at SS before the ECO stage, against R39's -31.4 ps.

4. ECO stage
============

The first ECO pass changed 540 cells and routed their 965 nets again. Its
first route stopped on DRT-1231 at ``u_job_table.entry_lost[188]_reg/SI``,
a scan pin of an untouched flop, and the stage routed again after that net
lost its wires.
Its second route stopped on DRT-1231 at ``in_data[1195]_reg/D`` and its
third at ``u_ingress.head[27]_reg/SI``, the pin of R39's and R41's stops;
the fourth route ended, and the finish step's marker round took the wires
of 1,679 nets and routed them to 0 violations. Extracted again, the first
pass read **-0.3 ps of setup at SS** (from ``u_partition0`` to
``rebuilt_data[488]_reg/D``) and **+2.1 ps of hold at FF** (+16.8 ps at
SS), with 0 markers, no scan-enable pin over its limits and 0 antenna
nets; it split 18 slow wires. ``scripts/eco_open.py`` read the setup as
open and the second pass started at 05:50; it was still running at the end
of the session, so R40 has no final stage or sign-off.

5. The top with a layer R and C fit of its own
==============================================

The top estimates with the platform's layer R and C (the technology set-up
takes them from the platform's ``setRC.tcl``), where the specification asks
for values fitted to this block's own extraction. An own session ran the
scripts of ``make fit-rc`` on R41's final top database (25,646 nets); the
platform's values read the top's nets at 0.95 of their extracted C, and M7
at 0.77 of it (0.147 against a fitted 0.1995 fF/um). In a scratch copy whose
set-up took the fit for the top, the top was placed again from its
floorplan:

============================================================  =========  ====================================================
Scratch variant (fit of R41 for the top)                      Placed     Worst endpoint
============================================================  =========  ====================================================
flow of ``b942a36``                                           +41.1 ps   ``rebuilt_data[31]_reg/D``, from ``rebuilt_ready``
bit gates moved before the load muxes go to their medians     +47.8 ps   ``rebuilt_data[31]_reg/D``
and each output register of the ``rebuilt_*`` ports, with     +75.5 ps   ``u_egress_arbiter.gen_slice[12].grant[0]_reg/D``,
its output buffer, at its port                                           from ``u_partition0/out_valid``
============================================================  =========  ====================================================

With the fit, global placement put some egress output registers far from
the east strip: ``rebuilt_data[31]_reg`` at x = 15.5 um in the south-west
corner and ``rebuilt_data[12]_reg`` at x = 139.8 um, where the platform's
values had put them at x = 258.3 and 254.5 um; the scan chains are
stitched after global placement and do not pull them. Each such register
takes its bit gates and a branch of the load mux's select tree with it
(wire9690 drove 32.2 fF to the register's ``AO21`` at x = 15.5 um). With
the output registers at their ports, the worst placed path moves to the
egress grant copies, reached from ``u_partition0/out_valid`` through 17
loads of one buffer at 135 ps of slew. None of these scratch changes is in
the repository.

The first and the third scratch variants went on to the tree and
clock-tree stages. The first read -72.6 ps of setup at SS in the clock-tree
stage before its repair. Both then stopped on the stage's own check of the
constraints, on the same clock-gate clone; in the first, two
registers of the job table (``u_job_table.entry_k[54]_reg``,
``u_job_table.entry_lost[218]_reg``) had no clock, and the enable of the
clock-gate clone ``u_job_table.gen_entry[50].u_gate.u_icg_clone6`` was
unconstrained::

    FLOW-ERROR check_setup lists 10 objects, see .../reports/4_cts_check_setup.rpt

With the scratch's layer values, the clock-tree stage thus leaves a clone
of a job-table clock gate without its clock. The cause was not
found in this session.

The cause was found in the next session. Both copies ``u_icg_clone6`` of
job-table entries 49 and 50 stood on one point before the tree builder ran,
on the tap net ``ctrl_clk_east0_gates``; the tree builder reported 285
sinks on that net and covered 284, and entry 50's copy was the one without a
net on its clock pin (an own probe after each step of the block's clock-tree
script, on the scratch's placed database). Since ``d10a6dd`` a clock-gate
copy whose point is taken moves east by its own width.

R40's second ECO pass was stopped by the end of its session before its
finish step, so R40 has no final stage and no sign-off. It is not resumed:
the flow of ``d10a6dd`` changes the set-up of both levels.
