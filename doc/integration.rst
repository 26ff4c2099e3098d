==============================
Imber-ECR integration notes
==============================

1. Design
=========

Imber-ECR is handed to chip integration as one hard block, ``imber_ecr``. It
holds four instances of the hardened partition ``rebuild_partition``, which is
built, abstracted and timed as a block of its own, and 67 memory macros
(``fakeregfile_64x64`` in the partitions and ``fakeram7_256x32`` at the top).
The ports and their behaviour are given in the Imber-ECR interface, and the
design in the Imber-ECR specification. Both levels are signed off (SIGNOFF
PASS in run R50), and section 10 lists what is still open.

Every figure names the run that made it (Imber-ECR runs). Figures of both
levels come from their final databases of run R50, built from a clean
checkout at ``0ad6c2e``, unless a row says otherwise.

2. Hand-off views
=================

2.1 Files
---------

``make views BLOCK=NAME`` copies the final views of a level into
``build/NAME/handoff/`` under the level's name and writes ``manifest.txt``
with the SHA-256 of each file. The views are listed in the following table.

=======  ===============================================  =================================================
View     File                                             Written by
=======  ===============================================  =================================================
GDS      ``NAME.gds``                                     ``make gds``, cells, macros and hardened blocks
                                                          merged
LEF      ``NAME.lef``                                     ``make abstract``, in the session of the slow corner
Liberty  ``NAME_slow.lib``, ``NAME_typical.lib``,         ``make abstract``, one session for each corner
         ``NAME_fast.lib``
netlist  ``NAME.v``                                       ``make final``, with scan, without taps and fillers
SPEF     ``NAME_slow.spef``, ``NAME_typical.spef``,       ``make final``, OpenRCX at each corner
         ``NAME_fast.spef``
SDC      ``NAME.func.sdc``, ``NAME.shift.sdc``            copies of ``constraints/``
=======  ===============================================  =================================================

The LEF and Liberty views are written from the stage named by
``ABSTRACT_SOURCE`` (``6_final`` unless set). The SDC files take the mean clock
arrival at the port registers from the layout, through the SDC helper of the
sign-off command (``at_mean_arrival``). A timing tool without that helper must be
given the figures of section 6.2 as fixed clock latency for the port budgets.

2.2 Source of each view
-----------------------

The state of the views of each level is given in the following table.

=====================  ==========================  ====================================================
Level                  Views                       Source
=====================  ==========================  ====================================================
``rebuild_partition``  all, in ``handoff/``        final database of R50; the top's sign-off run of R50
                                                   read the same GDS, LEF and Liberty files
``imber_ecr``          all, in ``handoff/``        final database of R50
=====================  ==========================  ====================================================

2.3 Corners
-----------

The corners are listed in the following table. The memory macros have a typical
view only, which is read at every corner with a derate of 10%, so every arc
through a memory is an estimate.

========  =======  ===========  ===================================
Corner    Voltage  Temperature  Use
========  =======  ===========  ===================================
slow      0.63 V   100 C        setup and hold
typical   0.70 V   25 C         power and static drop
fast      0.77 V   0 C          hold and setup
========  =======  ===========  ===================================

3. Outline and pins
===================

The outline of each level is measured against its locked goal in the following
table.

=====================  =================  ==========  ===============  =====
Level                  Die (um)           Area (um2)  Goal (um2)       Run
=====================  =================  ==========  ===============  =====
``rebuild_partition``  200.772 x 76.140   15,286.8    at most 15,300   R50
``imber_ecr``          273.348 x 382.860  104,654.0   at most 104,700  R50
=====================  =================  ==========  ===============  =====

The top is 1.40 times as tall as it is wide, with its core 1.08 um inside the
die edge. The four partitions stand in one column in orientation N, at
x = 41.904 um, with ``u_partition3`` at y = 41.088 um and each next instance
88.128 um higher, so the channels between them are 11.988 um.

The signal pins stand on the edges and layers given in the following table. Neither level has a pin on its north edge, and the top has no
supply pin (section 5).

=====================  =====  =====  ================================================  ===================
Level                  Edge   Layer  Pins                                              Span (um)
=====================  =====  =====  ================================================  ===================
``imber_ecr``          west   M4     ``frag_*``, 562                                   y 1.068 to 381.804
``imber_ecr``          east   M4     ``rebuilt_*``, 563                                y 1.068 to 381.804
``imber_ecr``          south  M5     ``s_axi_*``, ``irq``, clocks, resets, scan, 158   x 1.068 to 272.268
``rebuild_partition``  west   M4     ``in_*``, 541                                     y 0.540 to 75.612
``rebuild_partition``  east   M4     ``out_*``, 563                                    y 0.540 to 75.612
``rebuild_partition``  south  M5     clock, reset and scan, 11                         x 80.364 to 120.396
=====================  =====  =====  ================================================  ===================

The top routes signals on M1 to M7 and its supply mesh on M8 and M9, so no
layer over the block is free for chip routing.

4. Partition abstract
=====================

4.1 LEF
-------

The top reads the partition through its LEF, a ``CLASS BLOCK`` macro of the
outline above. Its obstructions are listed by layer in the following table.

===============================================  =====================
Layers                                           Obstruction
===============================================  =====================
M1 to M6                                         whole outline
LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP (implants)  whole outline
M7 and above                                     none
===============================================  =====================

The top can therefore route over a partition on M7, and its M7 supply straps
cross every partition. Note that the obstructions reach y = 76.163 um, 0.023 um
above the outline, so a check that takes a block's extent from its
obstructions sees the partition that much taller.

``VDD`` and ``VSS`` are pins on M6. Each net has 14 stripes, 0.288 um wide,
across the whole width at a pitch of 5.4 um (``VDD`` from y = 2.130 um). Each
``VSS`` stripe lies 0.096 um below a ``VDD`` stripe. The top's vertical M7
straps cross the stripes and are joined to them by vias at every crossing.

The global router of the flow blocks the highest routing layer over any block
whose obstructions reach the layer below it. With the partition's obstructions
on M6, a top whose highest layer is M7 loses M7 over every partition at global
route, although the detailed router can use it. An integrator in that case must
give the global router one more layer with no capacity. The top's flow does so
with ``route(empty_layer)`` M8 in ``flow/blocks/imber_ecr/setup.tcl`` and fails
if any route guide uses M8. With it, the free M7 capacity over one partition
went from 0 to 88,298 track-gcells, and the M7 resources of the whole top from
927,907 to 1,445,204 (run R19).

4.2 Clock insertion in the Liberty views
----------------------------------------

Each Liberty view carries a ``min_clock_tree_path`` and a
``max_clock_tree_path`` arc on ``core_clk``, the latency from the clock pin to
the earliest and the latest sink with an ideal edge at the pin and no derate.
They are compared in the following table with the latency that
``check-insertion`` measures on the partition's final netlist and SPEF, with
the 5% derate and the top's trunk cell ``BUFx16f_ASAP7_75t_SL`` driving the
clock port (rise, ps, run R50).

========  ====================  ==================================
Corner    Liberty arcs          ``check-insertion``
          min / max             earliest early / latest late
========  ====================  ==================================
slow      112.1 / 213.3         111.4 / 230.4
typical   88.0 / 180.0          86.6 / 192.5
fast      75.9 / 168.2          74.4 / 179.3
========  ====================  ==================================

The measured figures add the trunk cell's delay to the first tree buffers and
the derate. The arcs are single values, so they do not follow the slew that the
top delivers to the pin. Measured from the pin with the derate, the partition
takes 230.4 ps at the slow corner against its 250 ps share.

5. Supply
=========

5.1 Grids
---------

The grid layers of each level are listed in the following table. Widths and
pitches are in um.

=====================  ========  =====  =====  ======================================================
Level                  Layers    Width  Pitch  Use
=====================  ========  =====  =====  ======================================================
``rebuild_partition``  M1, M2    0.018  0.54   cell rails
``rebuild_partition``  M5        0.12   5.4    straps
``rebuild_partition``  M6        0.288  5.4    straps and supply pins
``imber_ecr``          M1, M2    0.018  0.54   cell rails in the strips
``imber_ecr``          M5, M6    0.12,  5.4    straps in the strips, stopped 0.5 um short of each
                                 0.288         partition
``imber_ecr``          M7        0.544  5.4    straps over the strips and channels
``imber_ecr``          M7        0.544  2.7    straps over the partitions, joined to their M6 pins
``imber_ecr``          M8, M9    0.48   1.04   mesh at 0.04 um spacing, fed at the bumps
=====================  ========  =====  =====  ======================================================

5.2 Bumps
---------

The top has no supply pins. It is fed by 54 bumps on M9, in 6 columns and 9
rows at a pitch of 40 um, with the first bump centred at (36.674, 31.430) um
from the die origin. A bump is ``VDD`` where its row and column numbers add to
an even number and ``VSS`` otherwise, 27 of each. Each bump has a pad of 16 um
and feeds the M9 straps of its net under the pad. The static drop check takes
it as 8 points on each of those 15 or 16 straps, 3,280 points on ``VDD`` and
3,320 on ``VSS``, which ``make power-sources`` writes into
``signoff/imber_ecr.power.toml`` from the top's floorplan. The bumps of the chip must stand at these positions, or the drop figures
below no longer apply.

5.3 Static drop
---------------

The limit of 3% per rail is shared between the levels, because their drops
add. The drop of the chip's grid up to the bumps comes on top of it. The shares
and the latest figures are given in the following table, at the 0.70 V of the
typical corner.

=====================  =====  ======  ==================================  ==================================  =====
Level                  Share  Drop    Path                                Measured                            Run
=====================  =====  ======  ==================================  ==================================  =====
``imber_ecr``          2.0%   14 mV   bumps to the partitions' M6 pins    ``VDD`` 1.86% (13.0 mV), ``VSS``    R50
                                      and to the top's own cells          1.67%, sign-off
``rebuild_partition``  1.0%   7 mV    M6 supply pins to every cell and    ``VDD`` 0.539%, ``VSS`` 0.553%      R50
                                      macro                               (3.9 mV), sign-off
=====================  =====  ======  ==================================  ==================================  =====

The two levels add to 2.42% against the 3% of the chip's rail. The top's
figures count each partition's power (171.2 mW, R50). The sign-off draws it
at one node joined to the ends and middles of the partition's supply pins;
``make check-top-grid``, which draws it along the M6 supply pins, read
``VDD`` 1.38% and ``VSS`` 1.34% on R50 (Imber-ECR specification, section
10.2).

6. Clocks
=========

6.1 Entry points
----------------

The clock pins are listed in the following table. Positions are the pin
centres along the south edge.

=====================  ============  =================  ==========  =====
Level                  Clock         Place              x (um)      Layer
=====================  ============  =================  ==========  =====
``imber_ecr``          ``core_clk``  south, middle      136.668     M5
``imber_ecr``          ``ctrl_clk``  south, west end    1.068       M5
``rebuild_partition``  ``core_clk``  south, middle      100.380     M5
=====================  ============  =================  ==========  =====

Both top-level clocks must come from one source through the chip divider, and
the clock tree of the chip must keep each rising edge of ``ctrl_clk`` aligned with every
second rising edge of ``core_clk`` at the two pins, because the block times the
paths between them as synchronous.

6.2 Insertion delay and skew at the ports
-----------------------------------------

The port budgets of section 7 are counted from the mean clock arrival at the
registers behind the ports. That arrival and the largest offset of a port
register from it are given in the following table (sign-off run of R50, both
modes alike).

============  =======  =========  ===================  ======================
Clock         Corner   Mean (ps)  Largest offset (ps)  Sign-off limit (ps)
============  =======  =========  ===================  ======================
``core_clk``  slow     346.4      24.5                 47.2
``core_clk``  typical  279.7      18.7                 47.2
``core_clk``  fast     245.2      20.2                 47.2
``ctrl_clk``  slow     366.7      10.9                 94.3
``ctrl_clk``  typical  286.2      9.4                  94.3
``ctrl_clk``  fast     242.9      10.5                 94.3
============  =======  =========  ===================  ======================

To every flop and macro, partitions included, ``core_clk`` takes up to
423.1 ps at the slow corner with a skew of 99.8 ps, against 595 ps and
100 ps, and ``ctrl_clk`` up to 415.4 ps with 31.8 ps (``check-insertion``,
R50). Note that the ``ctrl_clk`` port registers are clocked 20.3 ps after
the ``core_clk`` port registers at the slow corner and 2.3 ps before them at
the fast corner, because the two trees are built to the same insertion delay
from different entry points.

The fragment input comes from the adjacent data mover and the rebuilt output
goes to the distant host DMA, and both exchange their streams with the block
without retiming. Each budget is the part of the cycle left to the outside, so
the launch registers of the data mover and the capture registers of the host
DMA must be clocked at the mean arrival of the block. A neighbour register clocked later than
that mean takes the difference from an input budget (377 ps on ``frag_*``) and
adds it to an output budget (470 ps on ``rebuilt_*``), and an earlier one does
the reverse, while the hold margin moves the other way. The chip must balance
the data mover and the host DMA to the ``core_clk`` figures above, and the
AXI4-Lite master to the ``ctrl_clk`` figures. These figures move with every
change of the block's tree, so the chip must take them from the delivered run.

6.3 Partition clock pin
-----------------------

The top delivers ``core_clk`` to the middle of each partition's south edge. Of
the 595 ps insertion delay, 300 ps are allowed from the top's port to a
partition pin and 250 ps from the pin to every sink inside. The port to pin
delay is 196.3 ps at the slow corner, and the partition takes 229.4 to
229.8 ps from its pin in the flat tree, or 230.4 ps alone (section 4.2,
``check-insertion``, R50).

7. Port budgets
===============

A budget is the delay that the outside takes before an input or after an
output, counted from the mean clock arrival of section 6.2. Every minimum delay
is 0. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output carries
4 fF. The budgets of both levels are listed in the following table, and their
derivation is given in the Imber-ECR constraints, sections 4 and 5.

=====================  =========================================================  ========  =========  ==========
Level                  Ports                                                      Clock     func (ps)  shift (ps)
=====================  =========================================================  ========  =========  ==========
``imber_ecr``          ``frag_*``                                                 core      377        4,000
``imber_ecr``          ``rebuilt_*``                                              core      470        4,000
``imber_ecr``          ``core_rst_n``, ``scan_en``, ``scan_in[17:0]``,            core      377        4,000
                       ``scan_out[17:0]``
``imber_ecr``          ``s_axi_*``, ``irq``                                       ctrl      943        4,000
``imber_ecr``          ``ctrl_rst_n``, ``scan_in[19:18]``, ``scan_out[19:18]``    ctrl      377        4,000
``rebuild_partition``  ``in_valid``, ``in_data``, ``in_line``, ``in_last``,       core      377        4,500
                       ``in_tag``, ``in_error``
``rebuild_partition``  ``in_coef``                                                core      600        4,500
``rebuild_partition``  ``in_ready``                                               core      566        4,500
``rebuild_partition``  ``out_valid``, ``out_data``, ``out_line``, ``out_crc``,    core      620        4,500
                       ``out_tag``
``rebuild_partition``  ``out_ready``                                              core      480        4,500
``rebuild_partition``  ``core_rst_n``                                             core      620        4,500
``rebuild_partition``  ``scan_en``, ``scan_in``, ``scan_out``                     core      720        4,500
=====================  =========================================================  ========  =========  ==========

8. Resets
=========

The chip must drive the two resets as listed in the following table. The
minimum lengths are those of the Imber-ECR interface, section 5.1.

================  ============  =====================  =====================================
Port              Clock         Minimum length         Registered inside
================  ============  =====================  =====================================
``core_rst_n``    ``core_clk``  3 ``core_clk`` cycles  twice, once at the top beside each
                                                       partition and once in the partition
``ctrl_rst_n``    ``ctrl_clk``  3 ``ctrl_clk`` cycles  once
================  ============  =====================  =====================================

Both resets are active low and are sampled by their own clock within the
377 ps budget of section 7, so each must come from a reset synchronizer on the
same clock. No flop of the block has an asynchronous reset, so both clocks
must run while either reset is low. The resets can be asserted and released
in any order, and both must be applied at power-up.

9. Scan
=======

The block has 20 chains, each within one clock domain. ``scan_in[i]`` and
``scan_out[i]`` stand on the south edge, and chain 4p+c runs through chain c of
``u_partition<p>``. The chains are listed in the following table. The lengths
and the output polarity are those that the scan flush of the final netlists
(``check-scan``, R50) found, which passed on all 20 chains and matched the
lengths of the database's stitching. The kit's scan flop has only an
inverting output, so a chain with an odd number of inversions returns its
data inverted.

==================================  ============  =======================  ==============  ========
Chains                              Clock         Through                  Length (flops)  Output
==================================  ============  =======================  ==============  ========
0 to 2, 4 to 6, 8 to 10, 12 to 14   ``core_clk``  partition chains 0 to 2  990             true
3, 7, 11, 15                        ``core_clk``  partition chain 3        991             inverted
16                                  ``core_clk``  top                      4,173           inverted
17                                  ``core_clk``  top                      4,174           true
18                                  ``ctrl_clk``  top                      1,731           inverted
19                                  ``ctrl_clk``  top                      1,732           true
==================================  ============  =======================  ==============  ========

The block holds 27,654 scan flops, 3,961 in each partition and 11,810 at the
top (R50). In the shift mode both clocks run at 10 ns with ``scan_en`` high,
and a full load of the longest chain takes 4,174 cycles. Every clock gate
(855 at the top and 271 in each partition, copies included) takes
``scan_en`` as its test enable, so every flop shifts.

10. Known misses
================

The misses that stand in ``signoff/pending`` are listed in the following
table, each with the run that measured it. A later run replaces the figure of
its row.

=====================  ==============================  ================================================  ==========  =====
Level                  Check                           Figure                                            Target      Run
=====================  ==============================  ================================================  ==========  =====
``rebuild_partition``  correlation                     19 of 1,000 endpoints outside 30 ps, mean         0, 10 ps    R50
                                                       -2.7 ps
``imber_ecr``          correlation                     55 of 1,000 endpoints outside 30 ps, mean         0, 10 ps    R50
                                                       +4.5 ps
=====================  ==============================  ================================================  ==========  =====

Every other target of both levels is met in R50: setup +1.4 ps at SS and
hold +1.9 ps at FF at the top, +21.1 ps and +5.4 ps in the partition, flat
timing +1.4 ps, static drop 1.86% at the top and 0.553% in the partition,
and the stage margins of both levels.
