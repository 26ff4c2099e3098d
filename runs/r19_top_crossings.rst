==========================================
R19: top routing over the partitions
==========================================

The top was run again from its floorplan to global route on the frozen RTL
and the partition views of R12, on a separate checkout of the flow of commit
``f42f038`` (6 threads). Detailed routing and the final stage followed on the
same database. The run judged four
fixes for the R15 misses whose cause lies outside the RTL.

1. M7 over the partitions
=========================

Global routing in R15 counted 927,907 M7 resources against 2,240,000 with the
partitions taken out, so every trunk, tap and strip-to-strip wire detoured
round the column. The partition's abstract has no M7 shape: its obstructions
cover M1 to M6 and the implant layers. The global router extends the
obstructions of a macro to the highest routing layer whenever they reach the
layer just below it, so M7, the top's highest layer, was blocked over each
partition as a whole. The detailed router reads the real shapes and is not
affected. The partition keeps M6 for its signals, as the requirements allow,
so the fix is in the top's global route: it is given M8 as one more layer
with no capacity (``route(empty_layer)``), which leaves M7 as a layer below
the highest, and the stage fails if any guide uses M8. Detailed routing
still stops at M7.

The probe ``scripts/probe_layer_capacity.tcl`` counts the free M7 capacity in
the gcells over ``u_partition2`` after one pass of global route on the R15
tree database::

    PROBE M7 over u_partition2 at 4_cts, empty layer '': 46683 gcells, capacity 415758, blocked or used 415761, free -3
    PROBE M7 over u_partition2 at 4_cts, empty layer 'M8': 46683 gcells, capacity 415758, blocked or used 327460, free 88298

The global route of this run reported the following resources::

    Layer     Direction    Resources     Resources    Reduction (%)
    M6         Horizontal    1046230        710865          32.05%
    M7         Vertical      1445204       1013986          29.84%
    M8         Horizontal    1359740             0          100.00%
    FLOW no global-route guide uses M8

2. Supply of the channel rows
=============================

The worst VSS drop of R15 (10.56%, 73.9 mV) lay on the first row above
partition 3, where the drop rose linearly to the middle of the channel. The
strips' M5 straps stopped at the partition's 1.0 um placement halo, 23 nm
below that row's VSS rail, so the rail had no via and was fed from the
strips at the channel ends, 100 um away. The straps now stop 0.5 um above
and below a partition, and keep the 1.0 um halo on its pin sides. Counted on the floorplan, the rails of the rows over the column
without an M2-M3 via went from 3 (118.26, 216.27 and 294.57 um) to 0.

3. Clock tree
=============

The trunk rule keeps the default width and doubles the spacing, since the
deck takes no even multiple of the default width (M4.W.3 to M7.W.3) and no
bend in a double-width M5 wire (M5.AUX.3). The tree builder places no dummy
loads (a CKINVDCx10 dummy load stood at the worst VDD drop of R15). The
scan enable, held at 0 by case analysis in the functional mode, was skipped
by repair and reached 1,085 gate copies with 1.66 ns of slew. The tree stage
now frees it while repair runs.

4. Detailed route of the first trial
====================================

The first trial (R19a) took the frozen RTL through detailed routing at 6
threads. The router's markers fell from 12,494 after its first pass to 62
after the fifth and stayed between 58 and 62 until iteration 14, when the
route was stopped. Sixty of the markers of the tenth iteration's report were
M6 shorts at the east pins of the partitions (x = 242.5 um), the other two the
M4 spacing markers at the coefficient macros of R15::

      2 violation type: Metal Spacing
     60 violation type: Short
        srcs: net:out_data\[1488\] inst:u_partition2
        bbox = (242.5490, 201.2800) - (242.6760, 201.3120) on Layer M6

The partition's output pins stand on M4 at the east edge, 0.144 um apart,
and the gcell of a pin reaches over the edge. With M7 now open over the
partition, the global router took such a net from its pin straight up to M7
in that gcell, along the edge and down again::

    out_data[1488]  M4 M5  242.25 198.36 242.82 198.93
                    M6 M7  242.25 198.36 242.82 198.93
                    M7 M7  242.25 198.36 242.82 200.64
                    M6 M6  242.25 200.07 243.96 200.64

The detailed router had to put the via stack inside the partition's edge,
where its M6 landing met the partition's supply stripes. The global route now
gives M7 no capacity within 1.2 um inside the partitions' east and west edges
(``route(pin_side_margin)``), so such a net leaves its pin on M4 before it
climbs. The route of R19a was stopped before its database was written.

5. Second trial
===============

The second trial (R19b) took the RTL of the gate-enable change (run record
``r17_gate_enable``) from synthesis to global route at 3 threads on the flow
of commit ``c4da151``, with gate copies also cut by span (30 um half-perimeter, 1,602 copies against 573).
Before its detailed route its tree database was given the grid of commit
``8f08eb4`` in place (the grid commands of the floorplan, run again after
``pdngen -ripup``), and global route, detailed route and the final stage ran
on the flow of commit ``f9f7a73`` with the RTL of ``808216f``, at 10 and 12
threads.

6. Results
==========

The stages are compared with R15 in the following table (ps at SS unless
stated, flow estimates).

==========================  ===============  ===============  ===============
Figure                      R15              R19a             R19b
==========================  ===============  ===============  ===============
RTL                         frozen           frozen           R17
gate copies                 573              573              1,602
placed setup                +33.1 (R14)      +6.5             -82.1
setup after the tree        -110.1           -304.3           -110.6
hold after the tree (FF)    +9.6             +10.0            +10.0
hold buffers                3,120            3,424            4,380
cells after the tree        52,441           52,106           58,967
global route time           21 min           2.5 min          5.0 min
M7 demand at global route   96,801           129,845          120,460
flop insertion at global    352.7 to 793.5   285.1 to 578.1   305.6 to 486.9
route
macro and partition pins    447.3 to 606.6   168.6 to 418.4   172.3 to 421.5
at global route
setup at global route       -607.3           -317.8           -96.7
hold at global route        -214.7 / -279.5  -31.0 / -31.6    +3.7 / -24.7
(SS / FF)
==========================  ===============  ===============  ===============

With M7 open the partition clock pins came 260 ps earlier at global route,
the flop insertion fell by 200 to 300 ps, and hold at FF moved from -279.5
to -31.6 ps with no repair at that stage. The head-gate copy of R19a that
drove 15 registers over 322 um (half-perimeter) clocked its farthest
register 160 ps after the mean, and cut by count alone 316 of the 713 gates
drove pins spread over more than 30 um. R19b cuts them by span as well
(commit ``41a073b``), which tightened the flop insertion to 305.6 to 486.9 ps
and no clock-gate enable of the R17 RTL is among the worst paths of the tree
stage's report. Its worst setup paths run from the ingress head registers through four long
wires of about 100 ps each into the coefficient macro addresses; placement
put the lookup logic between the head registers and the macros.

7. Detailed route of the second trial
=====================================

R19b was routed at 10 threads in 59 minutes. The markers fell from 15,353
after the first pass to 2 by the 33rd iteration, and those two stayed to the
end, so the stage saved its database and stopped on them::

    [INFO DRT-0198] Complete detail routing.
    Total wire length = 979708 um.
    Total number of vias = 715657.
    violation type: Metal Spacing
        srcs: inst:u_coefficient_store.u_ram2.u_macro net:u_coefficient_store.u_ram1.read_data\[0\]
        bbox = (25.3800, 190.3680) - (25.4040, 190.4160) on Layer M4

Both are the M4 spacing markers of R15. The three coefficient macros are
stacked with no gap, and the M4 pin ``read_data[0]`` of one macro lies at its
edge next to the obstruction of the macro above. No marker stands at the
partitions' pins, and none on the clock wires.

8. Extracted timing of the second trial
=======================================

The final stage extracted R19b with OpenRCX at three corners and streamed it
with the partition GDS of R12 (the views that the run was balanced to). Its
figures are compared with R15 in the following table (flow extraction).

==============================  ===============  ===============
Figure                          R15              R19b
==============================  ===============  ===============
setup SS / TT / FF              -385.4 / -- /    -123.8 / -20.3 /
                                --               +23.8
hold SS / TT / FF               -- / -- /        -0.4 / -4.8 /
                                -290.8           -15.4
flop insertion SS               356 to 842       279.2 to 442.5
macro and partition pins SS     511 to 721       149.1 to 394.1
wire                            955,895 um       979,708 um
router markers                  32               2
hold buffers                    3,120 (227 um2)  4,380 (319 um2)
==============================  ===============  ===============

The worst setup paths now end on the egress output register. R17 moved
``rebuilt_ready`` from the output gate's enable into the register's data, so
the registered grant ``out_ready[k]`` of a partition now selects every one of
561 bits along the east strip, through about 400 ps of wire and buffers::

     88.3   481.4 ^ out_ready[3]_reg/QN (SDFHx1_ASAP7_75t_L)
    166.9   831.4 v place12842/Y (BUFx5_ASAP7_75t_SL)
    155.4   986.8 v place12841/Y (BUFx5_ASAP7_75t_SL)
     78.2  1359.9 v _40218_/Y (AO222x2_ASAP7_75t_SL)
   -123.8   slack (VIOLATED)   rebuilt_data[458]_reg, SS

The coefficient macro addresses follow at -100.1 ps. Hold misses by 15.4 ps
at FF on shift paths of the ingress decode copies and on one partition input.
The sign-off run of this database is given in section 9.

9. Sign-off of the second trial
===============================

``signoff run signoff/imber_ecr.toml -j 12 --only placement,macros,grid,
routing,antenna,power,ir,drc,lvs,parasitics,slack,clocks,electrical`` ran on
the final database and GDS of R19b (28 minutes, with the pending list of
R15)::

    PASS  placement    4 of 4 items passed, 69 s
    PASS  grid         7 of 7 items passed, 156 s
    PASS  parasitics   3 of 3 items passed, 317 s
    OPEN  electrical   7 of 13 items passed, 317 s
    OPEN  slack        29 of 36 items passed, 320 s
    PASS  macros       11 of 11 items passed, 327 s
    PASS  power        4 of 4 items passed, 562 s
    PASS  lvs          7 of 7 items passed, 602 s
    FAIL  ir           2 of 3 items passed, 958 s
    OPEN  clocks       11 of 16 items passed, 1100 s
    OPEN  routing      4 of 5 items passed, 1252 s
    FAIL  drc          3 of 4 items passed, 1672 s

IR drop and DRC failed only on their pending rows, which had nothing left to
hold: the drop is 1.47% on VDD and 1.54% on VSS against the 2.0% share
(10.8 mV at a tree buffer in the west strip), and the deck's 258 rules found
no marker. The items that stay open are compared with R15 in the following
table.

=========================  ==========================  ==========================
Item                       R15                         R19b
=========================  ==========================  ==========================
setup at SS                -379.1 ps, 674 endpoints    -123.8 ps, 550 endpoints
hold at FF                 -290.8 ps, 3,009 endpoints  -17.8 ps, 78 endpoints
pulse width                -52.3 ps on 11 pins         passes
port skew, core_clk, SS    136.0 ps against 47.2       51.8 ps on 36 registers
clock-pin slew at TT       444.6 ps on 24 pins         110.1 ps on 18 pins
signal slew at SS          1.66 ns on 1,085 pins       0.557 ns on 480 pins
capacitance                52.3 fF on 5 outputs        passes
static drop VSS            10.56%                      1.54%
DRC markers                121                         0
router markers             32                          2
=========================  ==========================  ==========================

The slew misses are the broadcast input registers ``in_data`` and their
buffers. The checks that the run left out (the bench, coverage, mutants,
equivalence, gate-level simulation, structure, crossings, levels and the
rest) were not run on R19b. R19b is a trial: its tree database was given the
committed grid in place, so its figures stand until the committed flow
rebuilds the top from a clean checkout.

10. Flat checks of the second trial
===================================

The project's flat checks ran on the final netlist and SPEFs of R19b with the
netlist and SPEFs of the R12 partition, whose views the run was balanced to::

    PASS  insertion_delay flat core_clk slow       459.1 ps at u_partition1/gen_slice[7].u_slice.scaled_beat[53]_reg/CLK (limit 595 ps)
    FAIL  clock_skew core_clk slow                 130.8 ps between u_partition1/gen_slice[7].u_slice.scaled_beat[53]_reg/CLK and u_partition2/gen_slice[0].u_slice.u_bank1.u_macro/rclk (limit 100 ps)
    PASS  insertion_delay top core_clk slow        185.0 ps at u_partition1/core_clk (limit 300 ps)
    FAIL  insertion_delay partition core_clk slow  302.2 ps at gen_slice[7].u_slice.scaled_beat[53]_reg/CLK (limit 250 ps)
    FAIL  flat_timing setup func slow              WNS -123.8 ps, TNS -20491.4 ps (limit WNS +0.0 ps)
    FAIL  flat_timing hold func fast               WNS -20.0 ps, TNS -499.8 ps (limit WNS +0.0 ps)
    FAIL  flat_timing hold shift fast              WNS -12.8 ps, TNS -51.5 ps (limit WNS +0.0 ps)

Against R15 (998.7 ps, 388.1 ps of skew and 720.7 ps to the partition pins),
every figure of the top's own tree is now within its share. The correlation
check compared the global-routed database with the flow's extraction at SS:
89 of 1,000 endpoints lie outside 30 ps (largest -54.3 ps) and the mean
offset is +7.8 ps, against 640 and +52.4 ps in R15. The SLVT share is 16.8%
and hold buffers take 3.1% of cell area. The skew and the
partition share fail on the R12 partition, which R20 has replaced (237.6 ps
alone). The top has not yet been built on the views of R20.

