=======================
Imber-ECR constraints
=======================

1. Clocks
=========

Both levels are constrained in two modes, functional (``func``) and scan shift
(``shift``), by one SDC file for each level and mode in ``constraints/``. The
files are written in ps and fF, the units of the ASAP7 standard-cell Liberty.
OpenSTA takes its units from the first library that it reads, so the
standard cells must be read before the memory views, which are in ns and pF.
The clocks are listed in the following table.

============  =====  ===========  ============  ==========================================
Clock         Level  func period  shift period  Waveform in func
============  =====  ===========  ============  ==========================================
``core_clk``  both   943 ps       10,000 ps     rises at 0
``ctrl_clk``  top    1,886 ps     10,000 ps     rises at 0, with every second core edge
============  =====  ===========  ============  ==========================================

The two clocks are synchronous and are timed together with no clock groups. A
path from a core register to a ctrl register is therefore checked from a core
edge to the next ctrl edge, 943 ps in the worst case, and a path from ctrl to
core over one core cycle. The clock uncertainty is 28 ps for setup and 8 ps for
hold in both modes.

Clocks are ideal until the clock tree is built. The flow then sets
``::clock_tree_built`` to 1 and reads the SDC again, which propagates every
clock and moves the port budgets onto the registers' mean clock arrival.

2. Modes
========

In ``func`` the scan enable is held low by case analysis. In ``shift`` it is
held high, and every clock runs at 10 ns, so only the chains carry data. No
other case analysis is applied.

Every clock gate of the RTL is an ``ICGx1_ASAP7_75t_R`` with ``scan_en`` on
its SE pin. At the clock tree stage both levels copy each gate for every
cluster of 16 registers as an ``ICGx4_ASAP7_75t_SL`` with the same enable and
SE, so ``scan_en`` then reaches every copy. With SE held high, OpenSTA passes no rising edge through the gate, so its own
reports in ``shift`` show the gated registers as unclocked. Sign-off times them.

3. Drive, load and derates
==========================

Every input, the clock ports included, is driven by a ``BUFx4_ASAP7_75t_R``
and every output carries 4 fF. At the top, each partition's ``core_clk`` pin
is driven by a ``BUFx16f_ASAP7_75t_SL`` of the trunk, 3 um below the pin;
``check-insertion`` times the partition alone with that cell on its clock
port, and read 230.4 ps of insertion at SS against its 250 ps share (R50).
With the ``BUFx4`` the routed partition alone read 253.2 ps (R41). The flow writes the partition's timing views
with ``::writing_views`` set to 1, which leaves out the drivers. A view written
with them would carry the driver's delay in every arc, and the top would count
it twice. The derates are listed in the following table.

=================================  =============  =====  =====
Cells                              Delays         Early  Late
=================================  =============  =====  =====
every cell and net                 cell and net   0.95   1.05
``fakeram7_256x32`` (top)          cell           0.90   1.10
``fakeregfile_64x64`` (partition)  cell           0.90   1.10
=================================  =============  =====  =====

The two memories have a typical view only, hence the wider derate, and every
figure that rests on them is an estimate. The partition has views for every
corner, so at the top it carries the ordinary 5%.

4. Top-level port budgets
=========================

A port budget is the delay that the outside takes before an input or after an
output, counted from the mean clock arrival at the level's own registers
(``at_mean_arrival``). Every minimum delay is 0. The budgets of the top level
are listed in the following table. The ports are those of the Imber-ECR
interface, section 3.

===============================================  ===========  ============  =============
Ports                                            Clock        func (ps)     shift (ps)
===============================================  ===========  ============  =============
``frag_*``                                       core         377           4,000
``rebuilt_*``                                    core         470           4,000
``core_rst_n``, ``scan_en``, ``scan_in[17:0]``,  core         377           4,000
``scan_out[17:0]``
``s_axi_*``, ``irq``                             ctrl         943           4,000
``ctrl_rst_n``, ``scan_in[19:18]``,              ctrl         377           4,000
``scan_out[19:18]``
===============================================  ===========  ============  =============

The functional figures are the specification's. Scan chains 18 and 19 run
through ctrl registers and are timed against ``ctrl_clk``, the others against
``core_clk``. In shift mode the tester is given 40% of the period on every
port, the share that the specification gives the fragment input.

A budget B leaves the top 915 - B ps for the inside part of a port path,
setup of the capturing register included. After placement that part must
also hold the stage's 85 ps margin, so it is at most 453 ps behind a 377 ps
port and 360 ps behind ``rebuilt_ready``. The worst placed path of each port
group that came near the margin is listed in the following table, at SS with
placement parasitics.

=================  ==================================================  ==========  ==========
Port               Route of the worst path                             R26 (ps)    R29 (ps)
=================  ==================================================  ==========  ==========
``scan_out[0]``    ``u_partition0`` pin, 372 um to the south edge      +63.3       +117.5
``rebuilt_ready``  east edge to the hold multiplexers of the egress    +69.5       +86.5
                   output registers, along the east strip
``frag_job``       west edge, slot decode, ``slot_select`` registers   +73.4       +88.1
                   in the south strip
``core_rst_n``     south edge to ``egress_reset_early`` in the east    +77.1       +91.1
                   strip (R26), to ``head_open`` in the ingress (R29)
=================  ==================================================  ==========  ==========

After the tree the budgets count from the mean clock arrival of all the
top's registers (section 1), and a register that is clocked ahead of the mean
loses the difference on every input path that it captures. At the tree stage
of R29 the mean stood at 397.7 ps at SS, and the registers that capture the
worst input paths were clocked 69 to 80 ps ahead of it (``rebuilt_valid_reg``
at 317.3 ps, ``egress_reset_early_reg`` at 319.0 ps, ``rebuilt_data[13]_reg``
at 328.4 ps), as in R26. The input paths of ``rebuilt_ready`` and
``frag_job`` therefore keep 11.7 to 31.7 ps after the tree, against the 40 ps
that the tree stage must leave. The budgets are the specification's, so this
offset must be closed in the tree, with the port registers clocked at the
mean.

5. Partition port budgets
=========================

5.1 Figures used
----------------

The partition's budgets follow from the top's floorplan and pipeline
(Imber-ECR specification, sections 7.1, 8 and 9). The element delays are
taken from the Liberty at the slow corner, RVT, and are listed in the
following table.

=========================================================  ===========
Element                                                    Delay (ps)
=========================================================  ===========
scan flop ``SDFHx1``, clock to output                      70
scan flop ``SDFHx1``, setup                                40
``BUFx4``, lightly loaded                                  35
one gate level, lightly loaded                             20
repeated wire, ``BUFx4`` every 100 um (per um)             1
``fakeram7_256x32``, clock to read data, with 10% derate   240
late derate on cells and wires                             +5%
clock offset of any register from its level's mean         50
=========================================================  ===========

The wire figure uses the platform's estimate of 32 ohm/um and 0.173 fF/um. The
offset is half the 100 ps skew limit. A path has 943 - 28 = 915 ps, so a budget
B leaves the partition 915 - B for the inside part of the path.

5.2 Derivation
--------------

The beat inputs come from the broadcast registers beside each partition, at
most 40 um from its west edge. ``in_coef`` comes unregistered from the
coefficient macros in the west strip, through the macro select and the close
beat's zero gating, and reaches the farthest partition after about 180 um.
``in_ready`` goes about 150 um to the ingress in the middle of the west strip,
where it enters the credit check. The drain outputs run up to 250 um along the
east strip to the egress arbiter's one-hot select and output register, and
``out_valid`` also enters its next grant. ``out_ready`` is a register of the
egress arbiter. ``core_rst_n`` of each partition comes from a reset register
of its own at the top, placed between the south strip and the partition. The
scan ports are wired straight from the top's south ports, 290 um up to the south
edge of ``u_partition0``, so their outside part includes the top's own 377 ps
budget.

Inside the partition, an input is captured beside its pin (125 ps with buffer,
setup and offset) and an output is launched beside its pin (155 ps). The drain
outputs add the output stage's mux (175 ps). ``out_ready`` reaches only the
skid and output registers and their gate enables (250 ps with buffering).

The estimates and the resulting budgets are listed in the following table. The
outside estimate includes the 5% derate and, for a top register or macro, the
clock offset.

=============================================  ========================  ========  ========  ======  ========  ========
Ports                                          Outside part              Outside   Inside    Budget  Outside   Inside
                                                                         (ps)      (ps)      (ps)    margin    margin
=============================================  ========================  ========  ========  ======  ========  ========
``in_valid``, ``in_data``, ``in_line``,        register, 40 um           166       125       377     211       413
``in_last``, ``in_tag``, ``in_error``
``in_coef``                                    macro, 2 gates, 180 um    521       125       600     79        190
``in_ready``                                   150 um, 5 gates, setup    355       155       566     211       194
``out_valid``, ``out_data``, ``out_line``,     250 um, 8 gates, setup    523       175       620     97        120
``out_crc``, ``out_tag``
``out_ready``                                  register, 250 um          386       250       480     94        185
``core_rst_n``                                 register, 290 um          420       125       620     200       170
``scan_en``, ``scan_in``                       377 ps budget, 290 um     682       125       720     38        70
``scan_out``                                   290 um, 377 ps budget     682       155       720     38        40
=============================================  ========================  ========  ========  ======  ========  ========

After placement of the top (run R11), the outside part of ``core_rst_n``
measured 138 to 307 ps and that of ``in_coef`` 392 to 482 ps. The outside part
of the drain outputs of ``u_partition0`` measured 664 ps, 44 ps over its budget,
and is open until the partition views come from a routed partition.

The outside part of ``scan_out`` of ``u_partition0`` measured 759 ps after
placement of the top in R26, 39 ps over its budget, because its repeaters
stood in the east strip and its wire ran 480 um. With the repeaters in the
channels below the pin (R29) it measured 709 ps.

5.3 Second split
----------------

The first split gave ``core_rst_n`` 720 ps, ``in_coef`` 650 ps and
``out_ready`` 520 ps. Three inside paths then missed while the outside part
had margin to spare, so 50 to 100 ps of each budget were moved inside. The
measured figures are listed in the following table.

==============  ===========  ====================================  ============  ===========  ===========
Port            First split  Inside slack at the first split       Outside part  New budget   Outside
                (ps)         (ps, SS)                              (ps)          (ps)         margin (ps)
==============  ===========  ====================================  ============  ===========  ===========
``core_rst_n``  720          -6.2 routed, flow extraction (R12)    138 to 307    620          313
``in_coef``     650          -0.5 after the tree (R20 trial)       392 to 482    600          118
``out_ready``   520          +19.4 after the tree (R20 trial)      386 (est.)    480          94
==============  ===========  ====================================  ============  ===========  ===========

The outside parts of ``core_rst_n`` and ``in_coef`` were measured on the
placed top (R11). The figure for ``out_ready`` is the estimate of section 5.2,
because no top run reports that path alone. The ``in_coef`` paths end at the
``e2_multiples`` registers, two gate levels from the pin, and carry the hold
buffers that a minimum budget of 0 ps needs at the fast corner. The
``out_ready`` paths end at the enables of the output gate's copies, which are
clocked one gate delay ahead of their registers (section 2). With the second
split every one of these paths holds the 40 ps margin of the tree stage.

The ``in_coef`` figures rest on the typical-only memory model and are
estimates. They agree with the figure of about 500 ps from the coefficient
macro into E2 in the Imber-ECR specification, section 7.1. The scan ports wired from the south edge have the least
margin, because the top's own 377 ps budget leaves little of the cycle for the
route up the partition column. ``out_ready`` must stay a register output in the
egress arbiter, since a path from ``rebuilt_ready`` through it would not fit.

In shift mode every partition port is budgeted at 4,500 ps, the top's 4,000 ps
and the route of about 300 ps rounded up. This also covers the ports that are
fed from top registers, whose outside part stays under 600 ps.

6. Exceptions
=============

The only exception is the case analysis on ``scan_en`` in each mode, with its
reason written above it in the SDC. There is no false path, multicycle path,
maximum delay, disabled arc or clock group, and no clock is created on an inner
pin. A setup false path from the partition's ``scan_in`` in ``func``, with a
check of the structure behind it, was tried after R41 and dropped, since it
changed the partition's placement and its tree stage then stopped (run
record R44).

7. Checks
=========

Each level's SDC is checked with ``signoff run --early`` on its synthesized
netlist, which reads both modes at every corner and judges the periods,
uncertainty, derates, budgets, drivers, loads and exceptions against the
sign-off configuration. The netlist is also read into OpenSTA with each SDC
file, where every object that the SDC names must match. In ``func``,
``check_setup`` must report no unconstrained endpoint. In ``shift`` it reports
the registers behind clock gates (section 2) and nothing else.

Both checks have been run on a first synthesis of each level. The early run
passed its lock, sdc, constrained and exceptions checks at both levels. At the
top, the paths into and out of the partitions were not judged, because the
partition's timing views did not exist yet, and slack was not judged at either
level.
