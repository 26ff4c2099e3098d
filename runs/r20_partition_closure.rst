=====================================================
R20: partition closure: gate copies, macro straps
=====================================================

The partition was rebuilt from synthesis to its views with ``make views
BLOCK=rebuild_partition NUM_THREADS=6`` on the flow of commit ``5d9e979``
(detailed route 35:41, 0 markers after four passes), and then signed off with
``signoff run signoff/rebuild_partition.toml -j 6 --record``. The tree was
first judged in trials on the placed database of an earlier make, with the
stage script run directly. The figures are the flow's own reports, the
project's checks and the sign-off run.

1. Clock tree
=============

In R12 each of the twelve clock gates stood near the root with a driver of
its own, and the tree builder hung a gated tree of three levels below it.
The beat gate sat 100 um from its driver, so the beat registers came at
the end of that wire, the gate and three buffer levels (294.4 ps at the
tree stage), and the free registers were padded to match. Leaf buffers
stood at their branch points, up to 28 um from compact registers, which
gave the 114 ps clock-pin slew at TT. R16 fed eight gate drivers from the
port net, which slowed it from 30 to 62 ps and cost hold.

Each gate is now copied for every cluster of at most 16 registers, as at the
top, and every copy is an ``ICGx4_ASAP7_75t_SL`` at its cluster's centre.
The tree builder builds the port net alone, with the 243 copies and the 208
free registers as sinks, so no gate driver and no gated tree is left. The
leaf test counts the buffer's own place, and a leaf wider than 30 um is
moved to its registers or split (one leaf, two copies, in this run). Each
slice's macro clock driver takes only clock nets within 40 um, and hold
repair at the tree stage keeps the 40 ps setup margin. The trials are listed
in the following table (SS, flow estimate, after the stage's repair; the
first rows still had the first budgets of ``in_coef`` and ``out_ready``).

=================================================  ===============  ===============  =========
Trial                                              Flops (ps)       Macros (ps)      Setup
=================================================  ===============  ===============  =========
copies, gated nets built too                       205.5 to 284.0   136.5 to 223.4   +13.3
copies, port net only, first budgets               148.2 to 236.3   126.4 to 182.7   -0.5
in_coef at 600 ps, balance_levels, 12 per leaf     148.8 to 255.5   134.2 to 206.7   +19.4
port net only, three budgets split (section 4)     148.2 to 236.3   126.4 to 182.7   +15.4
early capture of three inputs from any net         154.3 to 251.8   129.0 to 167.1   +5.0
early capture of in_coef, hold keeps the margin    148.2 to 251.0   126.4 to 182.7   +43.1
early capture from nets within 30 um               148.2 to 236.3   126.4 to 182.7   +41.4
this run                                           146.2 to 233.1   120.5 to 239.4   +45.0
=================================================  ===============  ===============  =========

The useful skew was written down from this path of the tree stage's reports,
where the hold buffers on ``in_coef[0]`` ate the inside part of its budget::

    600.0  813.3 v input external delay
     32.9  848.5 v hold7418/Y (BUFx2_ASAP7_75t_R)
     31.3  879.8 v hold6841/Y (BUFx2_ASAP7_75t_R)
     31.1  910.9 v input1030/Y (BUFx4_ASAP7_75t_L)
     37.3  948.1 v hold6842/Y (BUFx2_ASAP7_75t_R)
     60.3 1008.4 ^ _43440_/Y (XOR2x2_ASAP7_75t_R)
     57.3 1065.7 v _43442_/Y (XNOR2x2_ASAP7_75t_R)
     15.4   slack (MET)       e2_multiples[36]_reg, SS

The hold need comes from ``e2_multiples[0]_reg``, which takes the pin with no
gate between (capture 143.2 ps against the reference register's 122.9 ps at
FF). In a trial, copies fed from any net put the ``e2_multiples`` registers
at the mean instead of 15 ps after it, but the wire to a distant tap slowed
the free registers by 15 ps. Fed from nets within 30 um, as in this run, the
copies came out at 204 ps against a target of 182 ps, so the run gained
nothing from them, and the tree stage holds its margin by the hold repair's
setup margin alone. The macro drivers are the weak point: their taps are
coarse and load each other, and after routing slice 7 came at 237.6 ps, later
than every flop, and slice 3 at 112.6 ps.

2. Power grid
=============

The static drop of R12 sat at the bank-0 macros (15.4 mV). Each macro takes
about 9.9 mW through its M4 supply bars, and one or two M5 straps of the
5.4 um grid cross each 8.36 um macro. Grid variants were rebuilt on the
routed database of R12 and solved with OpenROAD's own analysis and the
instance power of R13's sign-off run (the own run reproduces R13's 2.20%
on VDD). The results are listed in the following table.

========================================================  =====  =============================
Grid (M5 and M6 pitch in um)                              VDD    Worst place
========================================================  =====  =============================
5.4 and 5.4 (R12)                                         2.20%  bank-0 macros, 15.4 mV
5.4 and 5.4, M5 at 1.08 over the macros                   1.58%  slice-0 clock driver, 11.1 mV
2.7 and 5.4, M5 at 1.08 over the macros                   0.84%  slice-4 clock driver, 5.9 mV
5.4 and 5.4, M5 at 1.08 over the macros, drivers moved    0.65%  slice-1 channel, 4.6 mV
========================================================  =====  =============================

With the macros fed, the worst drop moved to the slice clock drivers, which
stood 3 um from the nearest strap at the end of an M2 rail. The run has the
last row: dense M5 over the macros only, each slice driver beside the first
strap of its channel, and the M6 straps, which are the partition's supply
pins, as they were. The 2.7 um pitch of R16 cost the router 4.0% of its M3
resources, 1.8% of M4, 6.5% of M5 and 14.2% of M6 against R12 (global-route
resource tables), because every strap puts an M2 to M5 via stack on each
rail of the pin channels, where the macro pins leave on M4. This run keeps
R12's M3 and M4 resources and loses 4.9% of M5 over the macros, where no
signal needs it. The congestion map of R16 showed no overflow in the
channels, so the cost there was detour and pin access, which was not
measured net by net. Sign-off reads the following::

    pass drop/VDD: 0.772 % (at most 1), 5.4 mV at clkbuf_1_0_0_core_clk (59.67, 38.61)
    fail drop/VSS: 1.0417 % (at most 1), 7.29 mV at clkload0 (59.67, 38.34)

The bank-0 macros are no longer the worst place. Both rails now peak at a
level-1 buffer of the register tree and a dummy load beside it, at the end
of a rail next to the slice-1 macros, 4.1 um from the nearest strap, as the
slice drivers were. With the two cells moved beside that strap, the own
analysis of this database with this run's power reads 0.96% on VSS, and the
next peak is another tree buffer at a rail end (``clkbuf_leaf_7_core_clk``,
6.7 mV). Moving the tree's large buffers to the straps was not put into the
flow or run.

3. Layer R and C
================

``make_tech.tcl`` now writes the platform's values for the top and the
values of ``flow/tech/layer_rc.tcl`` for the partition, and the flow applies
a block's own set where it has one, so the top keeps its figures. This run
estimated with the fit of R12, and ``make fit-rc`` fitted its routed database
again (7,650 nets). The check compares the global-routed database
``5_grt.odb``, estimated with the partition's fitted values, with
``6_final.odb`` and its OpenRCX SPEF, both at SS::

    FAIL  correlation window     27 of 1000 endpoints outside +-30 ps, largest +75.3 ps at gen_slice[7].u_slice.scaled_beat[61]_reg/D
    PASS  correlation offset     mean -2.9 ps, limit under 10 ps

With the new fit the mean is -2.5 ps and 27 endpoints stay outside. The wire
estimate is within 2% of extraction on every layer (median), so the misses on
the slice 6 and 7 ``scaled_beat`` registers are not the layer values. They
lie on the long nets from the coefficient multiples in the west to the
eastern slices, which the detailed route made longer than the global route
did. On the worst path the ``NOR2x1`` that drives the net into slice 7 takes
115.4 ps estimated and 160.7 ps extracted, and the last wire 20.2 and
45.6 ps.

4. Budgets
==========

``core_rst_n`` (720 to 620 ps), ``in_coef`` (650 to 600 ps) and ``out_ready``
(520 to 480 ps) were split again where the top's side has margin, as derived
in the constraints document, section 5.3. In this run no path from these
three inputs is among the worst at sign-off, which are drain paths into
``out_crc`` (+0.03 ps at SS).

5. ECO stage
============

``flow/stages/eco.tcl`` repairs the routed database with its own OpenRCX
extraction, legalizes only the new and resized cells, unroutes the nets on
them and routes them again. With 5 ps margins it resized one cell and added
44 hold buffers (91 nets). Its detailed route still grew in the first pass
to 626,019 markers at 70%, because the routed database keeps the guides of
every net, and the router read all 274,877 of them and laid its tracks for
every net again over the wires that were there (the
earlier round of R12 ran after fill with neither step, and its log stops at
pin access). With the guides cleared on all but the 91 nets, the router took
615 guides and had no marker up to 20%, then 858,201 at 90%. That cause was
not found, so the final stage starts from ``5_route`` and the stage is kept
out of the flow (``ECO_BLOCKS`` empty).

6. Results
==========

The runs are compared in the following table (ps at SS unless stated; R16
was a trial on a scratch copy).

==========================================  ================  ================  ================
Figure                                      R12               R16               R20
==========================================  ================  ================  ================
placed setup                                +85.2             +85.1             +82.2
setup after the tree                        +2.5              +2.3              +45.0
flop insertion after the tree               181.4 to 294.4    176.9 to 270.5    146.2 to 233.1
global route overflow                       0                 0                 0
routed markers                              0                 0                 0
final setup, flow extraction                -6.2              +8.4              +0.0
final hold FF, flow extraction              -2.2              -74.7             -2.1
sign-off setup SS / FF                      +1.5              -17.9             +0.03 / +116.7
sign-off hold SS / FF                       -2.2 at FF        --                +13.8 / -2.1
insertion, partition (check-insertion)      302.2             324.4 (flow)      237.6
spread, flops and macros                    154.2             166.2 (flow)      125.1 (flow)
clock-pin slew at TT                        114 on 51 pins    132 on 73 pins    53.6, none over
static drop VDD / VSS                       2.20% / 2.19%     0.80% (estimate)  0.77% / 1.04%
hold buffers, share of cell area            6.3%              7.4%              4.92%
cell area (um2)                             4,497.6           4,566.5           4,393.3
wire (um)                                   273,332           288,518           264,217
==========================================  ================  ================  ================

7. Failed or not checked
========================

The sign-off run ended in SIGNOFF FAIL with 24 checks passed, among them
equivalence, gate-level simulation, LVS, DRC, routing, the bench, coverage
and mutants (90% and 80%). It failed and left open the following::

    fail slew/func/SS: 223 pins over; worst u_beat_gate.u_icg_clone33/SE 0.861 ns (at most 0.32)
    fail hold/func/FF: -0.002135 ns (at least 0), gen_slice[7].u_slice.merged[56]_reg/QN to
         gen_slice[7].u_slice.u_bank1.u_macro/wdata_in[56]; 3 of 9415 endpoints miss
    fail drop/VSS: 1.0417 % (at most 1), 7.29 mV at clkload0 (59.67, 38.34)
    fail pending/*: nothing fails under the pending row rebuild_partition:clocks

The slew misses are on ``scan_en``, which reaches the SE pin of every gate
copy. The copies come after the enable's repair at placement, and repair
skips a net that case analysis holds. The tree script now lifts the case
analysis for its repair, as placement does. A trial of the tree stage on
this run's placed database then left no SE pin over 320 ps (worst 243.8 ps,
flow estimate at SS), but that change has not been routed or signed off. The
clocks row was removed from the pending list, and the rows for slack, IR and
electrical carry this run's figures.

The own checks read as follows. ``check-scan`` flushed all four chains of
the final netlist (4 of 4 intact, 3,753 registers behind 245 gates).
``check-shares`` passes (SLVT 3.8%, hold buffers 4.92% of cell area).
``check-insertion`` was run at the partition level only, 237.6 ps at SS and
163.2 ps at FF, because the top was not rebuilt on this partition, so flat
insertion and skew were not measured. ``check-margins`` fails at placement,
+82.2 ps against +85 on ``scan_out[2]``, whose chain-end flop is a scan cell
that the resizer may not size, and passes after the tree (+45.0 ps) and
routed (+0.0 ps, flow extraction; sign-off reads +0.03 ps). The correlation
window fails as given in section 3. The ECO stage did not work (section 5),
so hold stays 2.1 ps short at FF. The placed stage of the earlier make, with
the first budgets, had +85.5 ps.
