========================================================================
R37: the top with the R36 grid, balanced partition pins and global route
========================================================================

The top was built from synthesis on the flow of ``a446d0f`` (the R36 grid,
the tree of R33 with the four partition clock pins balanced, setup-first
and wire splitting in the ECO stage), at ``NUM_THREADS=8``, with the views
and GDS of the signed-off partition (R30, the same files as R35 and R38).
The same figures came out of the top's part of the clean ``make signoff`` of
R38 up to its global route, which was stopped there. The run was stopped in
its global route, which did not converge, and the cause was sought in own
global-route sessions. Nothing of the grid is changed by this record.

1. Placement and tree
=====================

=====================================  ==============  ==============
Stage, SS                              R32             R37
=====================================  ==============  ==============
placed                                 +85.9 ps        +80.6 ps
after the tree, pins not balanced      +2.6 ps         +32.9 ps (*)
after the tree, pins balanced          --              +26.7 ps
hold after the tree, FF                --              +8.7 ps
=====================================  ==============  ==============

(*) the committed tree before ``a446d0f``, run on R37's placement in an own
session for the comparison; R32's +2.6 ps had the older tree of R28.

At placement the worst path is ``rebuilt_ready`` (470 ps input budget) to
``rebuilt_data[0]_reg``: an ``AO21x2`` drives the buffer tree of the egress
select with 90 ps, and both passes of the setup repair spent their 300
iterations on ``u_ingress.table_lost[9]_reg/D`` at +76.0 ps
(``RSZ-0062``). A third pass (own session, ``repair(setup_passes) 3``)
reached +83.7 ps and is not committed.

The tree stage now brings the two near partition pins to the far ones::

    FLOW-CLOCK u_partition3                  212.0 ps at the pin, within 2.0 ps of the latest
    FLOW-CLOCK u_partition2                  196.7 ps at the pin, 1 delays, last BUFx3_ASAP7_75t_SL, +0.7 ps from the latest 212.1 ps
    FLOW-CLOCK u_partition1                  212.1 ps at the pin, within 2.0 ps of the latest
    FLOW-CLOCK u_partition0                  196.8 ps at the pin, 1 delays, last BUFx3_ASAP7_75t_SL, +0.8 ps from the latest 212.1 ps

The top's target rose from 367.1 to 374.8 ps. The budgets' reference
register moved from 399.8 to 410.4 ps and the egress registers that capture
``rebuilt_ready`` from 336.8 to 343.0 ps (early arrival), so the input paths
lost 4.4 ps, and the stage 6.2 ps in all.

2. Global route
===============

The R36 grid leaves M7 with 1,213,307 global-route resources, against
1,445,209 on R32's grid. The first global route of the stage ran its 50
extra iterations, disabled the clock rule of
``core_clk_east0_registers_wire1`` (``GRT-0273``) and started 50 more. It
was stopped after 80 minutes.

The total overflow after three extra iterations was compared in own
sessions (``global_route -congestion_iterations 3 -allow_congestion`` with
the stage's layer limits):

============================================  ==============  =====================
Placement and grid                            Overflow        M7 resources
============================================  ==============  =====================
R32's placement, R32's grid                   28              1,445,209
R32's placement, R36 grid                     71              1,213,307
R37's placement, R36 grid                     118             1,213,307
============================================  ==============  =====================

R32's own stage cleared its overflow in 12 extra iterations. The overflow
of every case lies in one place: x 230 to 250 um, y 180 to 240 um, at the
east edges of ``u_partition2`` and ``u_partition1`` (east edge at
242.676 um) and the east end of the channel between them. It is listed on
the partitions' ``out_data`` and ``out_crc`` nets and on long vertical nets
of the east strip, such as ``net11923`` from ``place11924`` at y 291.5 um to
``_46336_`` at y 147.5 um. Most entries are horizontal gcells inside the
partition, 1 to 7 gcells west of its edge, with capacity 0 and usage 1. The
east strip's vertical tracks are full there, and the router jogs onto M7
over the partition's edge, which the R36 grid has halved.

Tried in own sessions on R37's placement, none of which converged:

- Without the M7 band at the partition side edges
  (``route(pin_side_margin)``): 84 after 20 extra iterations.
- M2 to M6 at an adjustment of 0.10 in the hotspot: still iterating after
  54 extra iterations, stopped.
- M7 over the partitions 0.288 um wide at 2.7 um (T8): 912,013 M7
  resources, 37 after 20 extra iterations.

- Every second M7 pair taken out of a 12 um band at each partition's east
  edge, the pair over the end stubs kept (T9): not converged after 29 extra
  iterations. Its drop is that of the R36 grid (13.13 mV on ``VDD`` and
  11.72 mV on ``VSS`` with one node a partition, 9.45 mV and 9.25 mV on the
  pins), so those straps carry little current in either model.
- No clock net with its non-default rule (all 152 cleared): 72 after 20
  extra iterations.
- R32's grid put back on R37's placement and tree: 69 after 20 extra
  iterations, where R32's own stage had converged after 12.

The last case shows that the grid is not the only cause. R37's placement
and tree (R33's tree with the balanced pins) need more of the east strip
than R32's: on R32's grid the global route's wire is 1,162,068 um against 1,085,864 um on
R32's placement. R32's placement came from a global placement of the R31
flow, on the older grid.

T8 puts its straps so that ``VSS`` covers the west end stubs of the
partition's supply pins and ``VDD`` the east end stubs (offset 0.016 um,
spacing 0.6 um). In ``make check-top-grid`` on R32's database with T8 it
reads 9.55 mV on ``VDD`` and 9.42 mV on ``VSS`` with the current on the
pins (pass), and 14.49 mV and 13.98 mV with one node a partition, the
sign-off's model, against 14 mV. The grid's two needs meet at the same
place: the one-node model wants M7 straps at the partitions' side edges,
and the east strip's overflow wants the M7 tracks there.

3. Open
=======

- The top is not routed on the R36 grid. A full run from the floorplan with
  T8 (placed at +83.4 ps, since placement follows the grid) had not
  converged after 38 extra iterations of its global route and was stopped. The
  current flow from the floorplan with R32's grid placed the top at
  +69.3 ps and read +14.5 ps after the tree, and its global route had not
  converged after 15 extra iterations when this record was written (R32's
  stage converged after 12). This points to the current flow's placement
  and tree, and not only the grid, as the cause.
- The placed margin is +80.6 ps against +85, and after the tree +26.7 ps
  against +40, both on ``rebuilt_ready`` to the egress registers.
