===========================
Imber-ECR design review
===========================

1. Method
=========

The plan of Imber-ECR was reviewed before any design work by reviewers who had
no part in it and were given only the requirements and the plan. They worked
concrete cases through it (area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards) and reported only faults that they could show with a
failing case. The plan was then fixed. A second review of the fixed plan and of
the interface found six more cases, which were fixed in the same way. Later work
that changes the architecture is reviewed again.

Each finding below gives the failing case, its severity, the fix and the
testbench run (section 12.2 of the Imber-ECR specification) or flow run that
covers it. In the column "Where", I stands for the Imber-ECR interface and S for
the Imber-ECR specification, with the section that holds the fix.

The status is that of the runs in the Imber-ECR runs table. "passes" means
that the named testbench runs pass on the RTL (run R07). "done" means that the
run was made and its result taken into the plan (DR-7: the first synthesis,
runs R01 and R06, took the partition core to 195.6 x 74.2 um and the die to
271.0 x 379.6 um). "open" means that the covering run is still to be made.
"closed" means that a finding against the plan is not a fault of the RTL and
that its covering runs pass. DR-6 is covered by two latency assertions in
every bench run and by the placed timing of run R11. DR-8 passes on the
routed partition of run R12, whose global route has no overflow and whose
every cell lies within reach of a tap. DR-9 is open: the tree of run R12 has
a leaf driver for each slice column, but clocks its flops at up to 302 ps at
SS against the 250 ps share.

2. First review
===============

The findings of the first review are listed in the following table.

=====  ======  ==========================================  ==========================================  =========  ======================  ======
ID     Sev.    Failing case                                Fix                                         Where      Covered by              Status
=====  ======  ==========================================  ==========================================  =========  ======================  ======
DR-1   high    A solver write meets a beat's read of the   Writes staged into cycles without a read    S 5, I 7   setup_race              passes
               one-port coefficient macro, so a beat is    of their macro, a bubble after 16 cycles,
               scaled by a wrong word, or a job goes       each write acknowledged, the job valid
               valid with a lost word.                     after the last one, SETUP refused during
                                                           core reset.
DR-2   high    A set closed after k x 64 beats merges two  Expected offset and done bit for each       I 6.2,     order_errors            passes
               sets after a repeated, missing or early     slot, order errors dropped, counted and     I 6.3
               beat, or never closes.                      closed with ``rebuilt_error``, an abort
                                                           command.
DR-3   medium  With two lost of 10+4 and all survivors     Lost fragments and survivors past the       I 6.3      unused_fragments        passes
               sent, fragments 12 and 13 decode to         first k are dropped without count or CRC
               unwritten slots and corrupt the rebuild.    check.
DR-4   medium  Counters on ``ctrl_clk`` sample one-cycle   Events counted in the core domain,          S 4.1,     counters                passes
               core events, so 64 drops count as 32 and    commands sent as toggles and acted on       S 4.2
               a mismatch on an even edge raises no irq.   once.
DR-5   medium  With the output stalled, a clock gate off   Reset ORed into every gate enable, ready    S 2.2,     reset_core              passes
               during core reset leaves a stale beat on    and valid outputs qualified by a            I 5.2
               the east port and ``in_ready`` low.         registered out-of-reset flag.
DR-6   medium  Counted from the port, the path to the      Slot decode and coefficient address in one  S 7.1      port_to_e2_latency,     passes
               accumulator write took seven cycles, and    cycle, six cycles with one spare for 32                e2_to_write_latency
               eight with 32 lanes.                        lanes, no repeater stage.                              (all bench runs),
                                                                                                                  placed timing of E0 to
                                                                                                                  E1 (R11)
DR-7   high    A die of 235 x 352 um is 1.50:1, and        Partition sized from a cell-area floor to   S 8        first synthesis area    done
               12,200 um2 per partition leaves no room     185 x 70 um, die 254 x 356 um.
               for the logic beside registers and lanes.
DR-8   medium  Four 12 um pin channels are shorter than    Lanes narrowed to 32 um, channels of at     S 8.1      partition placement     passes
               the 14 um that taps need and face about     least 15 um, halo at most 1 um on the pin              and global route (R12)
               840 macro pins each.                        side.
DR-9   medium  The tree counted 67 macro clock pins, but   131 pins budgeted, a leaf driver for each   S 9        partition clock tree    open
               the 64x64 macros have separate read and     slice column, the partition's 250 ps                   (R12), insertion
               write clocks, 131 pins and 800 fF in each   proven on a trial tree.                                delay check
               partition.
=====  ======  ==========================================  ==========================================  =========  ======================  ======

3. Second review
================

The cases of the second review are listed in the following table.

=====  ======  ==========================================  ==========================================  =========  ======================  ======
ID     Sev.    Failing case                                Fix                                         Where      Covered by              Status
=====  ======  ==========================================  ==========================================  =========  ======================  ======
R2-1   high    After an early close the job's next set     The job is halted after an early close      I 6.3,     order_errors,           passes
               takes some fragments at the old chunk       (both jobs of a cross-job error), after     I 7.2,     reset_core
               position and some at the new one, and       an abort and, for every valid job, after    S 4.3
               rebuilds wrong data without an error.       a core reset, and restarted by command.
R2-2   high    A job rewritten in the cycle of its first   The core decides the claim at one edge. A   I 7.1,     setup_race              passes
               beat opens a set that is scaled by the new  CLAIM is refused if a set is open, else     S 4.2
               coefficients.                               the job leaves valid at that edge.
R2-3   high    ``in_ready`` is stale after a very short    Bank credits counted in the ingress,        I 9,       order_errors            passes
               set, so the next set opens on a bank that   returned at each drain end, with            S 6.1
               is still draining.                          ``in_ready`` also required.
R2-4   high    A core reset during a coefficient write     The core reset fails the setup, the core's  I 7.1,     setup_race, reset_both  passes
               lets the job go valid with a missing        command copies are loaded from the ctrl     S 2.2
               coefficient.                                side during reset, and the reset flag wins
                                                           over an acknowledge.
R2-5   high    The set's last beat must carry a CRC        The partition reads ``in_error`` three      I 9,       counters                passes
               result that is not yet known, so the last   edges after the ``in_last`` beat.           S 6.3
               fragment's mismatch is lost.
R2-6   medium  A beat of an unused fragment of another     Each beat is classified against its own     I 6.3      unused_fragments        passes
               job while a set is open matches two         job first.
               conflicting rules.
=====  ======  ==========================================  ==========================================  =========  ======================  ======

4. Points that held
===================

The reviews worked through several points and found them sound. They are the M
and W forwarding with the bank bit at a swap, the mapping of slots to
coefficient words, the invertibility of every k by k submatrix of the Cauchy
generator, the recovery rows, the four-way drain merge in 256 output cycles a
set, and the data-path timing at the slow corner (accumulator SRAM into M about
420 ps, coefficient SRAM into E2 about 500 ps, forwarding loop about 220 ps).
These timing figures are hand estimates on typical-only SRAM models.

5. Third review
===============

The third review covered the changes made to the plan before they are built
in full. At the top level every clock gate becomes ICGx4 copies of at most 16
clock pins each, placed at the centre of their pins and balanced to the mean
clock arrival inside the partitions, and the trunk and long taps take a
double-spacing rule. A buffer tree carries ``scan_en``, and every clock-gate
enable of the top comes from a register. The strips' M5 and M6 straps stop
0.5 um short of the partitions, and the top crosses the partitions on M7 only.
In the partition the clock tree, the grid over the accumulator macros and the
budgets of ``core_rst_n``, ``in_coef`` and ``out_ready`` change. The review
worked from the requirements and the changed plan alone, without the RTL, the
scripts or the runs. Cell delays, slews and pin capacitances were read from the
kit's Liberty tables, and wire resistance and capacitance from the kit's
per-layer figures, so every figure in this section is a hand estimate.

The cases of the third review are listed in the following table. In the column
"Where", SDC stands for the partition's functional constraints.

=====  ======  ==========================================  ==========================================  =========  ======================  ======
ID     Sev.    Failing case                                Fix                                         Where      Covered by              Status
=====  ======  ==========================================  ==========================================  =========  ======================  ======
DR-19  high    At 0.144 um on M4, the 563 east pins of     Output and input pins at 0.096 um, every    S 8.1      pin placement and       done
               the partition need 81.1 um of edge and the  second M4 track, as the kit's macros place             floorplan check (CI),
               540 west pins need 77.8 um. The edge is 70  theirs (54.0 um for the east side), or M4              partition global route
               um in the plan and 74.2 um after the first  and M6 pins in turn at 0.144 um each. The
               synthesis (515 slots), so 48 east and 25    1.2 um M7 keep-out stays.
               west pins have no place.
DR-20  high    ``out_ready`` is an input of                An input delay of 480 ps on ``out_ready``,  SDC        partition timing of     done
               ``rebuild_partition``, so an output delay   which leaves 463 ps inside before the 28               ``out_ready`` paths,
               on it ends no path. The paths from          ps uncertainty, checked against the egress             flat timing across the
               ``out_ready`` into ``drain_control`` keep   side so that the two shares fit in 943 ps.             hierarchy
               their old input delay or none, at SS and    If ``in_ready`` was meant, it takes the
               FF, and only the flat check across the      output delay.
               hierarchy sees them.
DR-21  high    Rows are 0.27 um high and no keep-out is    The channel straps end at the spacing from  S 8        static IR drop and      done
               set above or below a partition, so the      the partition outline (0.1 um is enough on             supply connection
               outer rail of each channel's first row      M5 and M6), so that they cross the first               check of the top
               lies within 0.27 um of the partition.       rail. Otherwise a placement blockage takes
               Straps that stop 0.5 um away never cross    the two rows (0.54 um) next to each north
               it, and it is fed only from the strips,     and south partition edge.
               about 93 um away. A gate copy with 15.6 fF
               of load (11.6 uA) at mid-row drops 15 mV
               on the M1 and M2 rails, 2.1% against the
               top's 2.0%, or 38 mV on M1 alone. A driver
               placed beside a partition's clock pin, at
               the middle of its south edge, falls in
               that row.
DR-22  high    Both banks are busy, so the first beat of   The pending beat is classified again at     S 6.1,     order_errors, bank      passes
               the next set of job J waits in the pending  the edge at which it opens, as a beat at    I 6.3      waits (R21): SETUP,
               opener, and the host claims J during the    the head would be (job valid, order rules,             abort, invalidate,
               wait. Before the change the beat stays at   abort). A claim sees no open set during                ctrl reset, input
               the head with no set open, the claim is     the wait. The pending register counts as               buffer full
               granted, and the beat is later dropped as   an occupied buffer entry for
               a beat of an invalid job. With the change   ``frag_ready``.
               the waiting beat either counts as an open
               set, and the claim is refused with SLVERR,
               a change at the AXI4-Lite port, or it does
               not, and the set opens on coefficients
               under rewrite (the fault of R2-2, wrong
               data without ``rebuilt_error``). An abort
               or a ctrl reset during the wait meets the
               same choice. The beat also leaves the
               input buffer a cycle early, so
               ``frag_ready`` can take one beat more than
               before.
DR-23  medium  Copies are bounded by pin count, but a      Copies are bounded by load, at most 22 fF   S 9        clock-pin slew check    open
               macro clock pin is 25 fF against 0.48 fF    for an ICGx4. Each macro gets a clock                  at every corner,
               for a scan flop. An ICGx4 copy with one     buffer of its own after its gate, a                    partition and top
               macro pin and 2 fF of wire reaches 64 ps    BUFx16f or BUFx24 for its two pins (52 fF,             clock trees
               at TT, and one with the ``rclk`` and        40 or 35 ps at TT).
               ``wclk`` of a 64x64 macro reaches 118 ps,
               against 60 ps. One leaf driver for the
               four macro pins of a slice column (105 fF
               with the 28 um between the banks) is at 63
               ps at TT even as a BUFx24, and at 89 ps at
               SS.
=====  ======  ==========================================  ==========================================  =========  ======================  ======

Three findings rest on figures that the changed plan did not give, and the
layout answers them. The partition's abstract (R12) places its M4 pins at
0.096 and 0.144 um in turn, and every pin of each side lies within the
76.14 um edge (DR-19). The partition's constraints give ``out_ready`` an
input delay of 480 ps; the changed plan called it an output delay by mistake
(DR-20). The rows keep the 1.0 um placement halo of the partitions, so the
first rail of a channel stands at least 1.0 um from a partition, and on the
floorplan of R19 every rail of the rows over the column has an M2-M3 via,
against three rails without one when the straps stopped at the halo (DR-21).
The RTL already holds the fix of DR-22. Its bank-wait cases in the
``order_errors`` run pass, and the outputs of the frozen RTL and of the pending
opener agree at every core edge in them (R21). DR-23 stays open until the
clock-pin slew of the routed levels covers it.

The review also worked the following cases through the changes, and they held.

* A clock-gate enable from a register and two cells, buffered over about 300 um
  to copies along the whole die height, arrives at about 680 ps at SS. It is
  required at about 1,160 ps, which allows for the copy's clock about 70 ps
  ahead of its flops, 69 ps of enable setup, 28 ps of uncertainty and 5% OCV.
  Hold at the enable is met at FF, because the launching register is clocked
  later than the gate.
* A full copy of 16 scan flop clock pins (7.6 fF) with 47 to 60 um of wire
  inside a 30 um half-perimeter carries 15.6 to 17.8 fF, which gives 39 to
  44 ps at TT against 60 ps. The same copy is at 61 to 69 ps at SS, which
  matters only if the limit is also applied at SS.
* A copy adds about 65 ps at SS, so its tap reaches the gate at about 330 ps
  for a sink at 398 ps. The 300 ps and 250 ps shares add up to 550 ps, within
  the 595 ps cap.
* The longest trunk stretch that cannot be buffered is one partition and a
  channel, about 88 um of M7 (1.1 kOhm, 13 fF, about 7 ps). Double spacing at
  the minimum width is legal. The kit's width table allows 1, 5, 9, 13 and 17
  times the minimum width on M4 to M7, so three times is excluded as well as
  the even multiples, and the choice of no wider wires stands.
* The 10,400 flops of the top give at least 650 copies, 1.6% of 41,000 cells
  even if all are SLVT, and about 200 um2 of ICGx4.
* For ``core_rst_n`` at 620 ps, the top's side from a reset register in the
  south strip to the south edge of ``u_partition0`` (about 290 um, buffered in
  the channels, on M7 over the partitions) is about 490 ps, with the launch
  clock up to 250 ps after the clock at the partition pin.
* With ``scan_en`` constant in both modes, its tree of about 20,000 loads
  settles within a few hundred picoseconds, well inside the 10 ns shift cycle
  before a capture.
* The two 1.2 um M7 keep-outs take 38 of about 2,890 M7 tracks over a
  partition.

6. Fourth review
================

The fourth review covered further changes to the plan, made before they are
built in full. At the top level each clock-gate copy drives its registers with
no buffer under it, and the copies of the south strip form four taps by x. The
three coefficient macros stand 0.96 um apart in their stack, slew and
capacitance are repaired after global route at both levels with ``scan_en``
freed for the repair of its own tree, and the RTL keeps the decode fields of
the ingress head in registers and cuts the egress output and skid registers
into 17 slices. In the partition every clock tree buffer, inverter and dummy
load is centred on the nearest M5 strap clear of the macros. The review worked
from the requirements and the changed plan alone, without the RTL, the scripts
or the runs. Its delays and slews are scaled from the figures of the plan and
of the third review, and every figure in this section is a hand estimate.

The cases of the fourth review are listed in the following table.

=====  ======  ==========================================  ==========================================  =========  ======================  ======
ID     Sev.    Failing case                                Fix                                         Where      Covered by              Status
=====  ======  ==========================================  ==========================================  =========  ======================  ======
DR-24  medium  With no buffer under a copy, the copy's     Copies bounded by load for the slow         S 9        clock-pin slew check;   open
               output is the slew at its clock pins. A     corner, at most about 14 fF of pins and                top R26 passes at TT,
               full copy (16 flops, 47 to 60 um of wire,   wire for an ICGx4 (about 55 ps at SS, 12               tree stage 57.3 at SS 
               15.6 to 17.8 fF) is at 39 to 44 ps at TT    or 13 flops in the 30 um box), or a
               but at 61 to 69 ps at SS, up to 9 ps over   stronger gate for full copies. A macro
               the 60 ps limit, and the tree must meet     clock pin keeps a buffer of its own after
               the limit at the slow corner. A gated       its gate (DR-23), and the chain of its tap
               coefficient macro clock pin (25 fF) on a    counts that buffer.
               copy is at 64 ps at TT and about 100 ps at
               SS, since the changed plan leaves no room
               for the buffer that DR-23 puts after the
               gate.
DR-25  high    The new decode is written through only at   Every register that holds a beat's decode   S 6.1,     order_errors, new       closed
               the head, and only for a VALIDATE in the    until its set opens (the head and the       I 6.3      setup in a bank wait
               cycle of its load. A beat that waits        pending opener) takes the new decode on a              (R25)
               longer keeps the old decode. Job 5 is 10+4  VALIDATE of its job in any cycle, or the
               with fragments 2 and 5 lost. The first      decode is read again at the opening edge,
               beat of its next set (fragment 4, offset    as the job-valid check of DR-22 is.
               0) waits for a bank in the pending opener
               of DR-22. The host claims job 5 (a claim
               is granted during the wait), sets it up
               with 2 and 6 lost and validates it. The
               beat is slot 3 under both descriptors, so
               it opens the set without an order error,
               but the set captures lost index 5 for
               ``u_partition1``. The rebuilt chunk of
               fragment 6 leaves as ``rebuilt_index`` 5
               with a good CRC and no ``rebuilt_error``,
               where the RTL before the change tags it 6.
=====  ======  ==========================================  ==========================================  =========  ======================  ======

The changed plan still gives each slice column of the partition one macro
clock driver beside the first M5 strap of its pin channel. That is the failing
case of DR-23 (89 ps at SS for the four macro pins of a column), whose fix
gives each macro a buffer of its own. DR-23 stays open.

DR-25 is closed, because the RTL never holds a decode across a VALIDATE. At
``b82ab94`` the head reads its job's decode copy in the E0 cycle again, and
the pending opener drops its beat at the edge of a CLAIM of its job, so the
beat cannot wait until the VALIDATE. The cases of R25 in ``order_errors`` run
the failing case with the beat in the pending opener and with a beat held in
E0 behind another job's waiting first beat. They pass on that RTL and on
``808216f``. Two scratch copies of the RTL with the fault of the finding fail
them. One checks the opener's job only when its credits return, and one loads
a registered head decode only with the head. The second tags the rebuilt chunk
of fragment 13 as ``rebuilt_index`` 12, with a good CRC and no
``rebuilt_error``, and passes every run of the bench before R25. The
interface does not say how a beat taken behind a waiting first beat meets a
new setup of its job, and R25 records that question.

The review also worked the following cases through the changes, and they held.

* At SS a copy with one pin reaches its register in about 19 ps and a full copy
  in about 38 ps, from a drive resistance of about 1.6 kOhm that the third
  review's slews give. The registers of one tap then spread by about 19 ps
  instead of 33 ps. With up to 20 ps of spread across a tap, a port register
  stays within about 20 ps of the mean arrival, against 47.2 ps.
* The clock of a copy now runs 19 to 38 ps ahead of its flops instead of about
  70 ps, so a gate enable is required 32 to 51 ps later than the 1,160 ps of
  the third review, against an arrival of about 680 ps. Hold at the enable is
  still met at FF, because the launching register is clocked after the gate.
* Without the two buffer levels a copy of two or more pins is 14 to 33 ps
  shorter at SS, which the chain of its tap makes up. The top's sinks stay at
  the mean arrival inside the partitions, within the 595 ps total and the
  100 ps skew.
* A south tap of about 68 x 40 um has about a third of the half-perimeter of
  the old 273 x 40 um tap, and its spread scales to under 20 ps. A path across
  one of the three cuts no longer shares a delay chain, which adds about 33 ps
  of OCV pessimism at SS (5% of about 330 ps on each side) and about 16 ps for
  hold at FF. This fits, because the south strip holds mostly ``ctrl_clk``
  logic with its 1,886 ps period. Four taps hung from one shared chain would
  avoid it.
* The 1,740 ICGx4 copies take about 540 um2 and are 4.2% of 41,000 cells even
  if all are SLVT.
* The 0.96 um gap is 20 tracks of 0.048 um, and the macro pitch of 42.96 um is
  895 M4 tracks. All three macros therefore keep their pins on the M4 grid when
  the first one does. The 1.0 um halos overlap across each gap, and no row or
  cell fits there. The stack grows from 126.0 to 127.9 um, and the outer macros
  move 0.96 um, which changes the coefficient read path into E2 (about 500 ps)
  by well under 1 ps.
* The buffers that the repair adds on the broadcast nets from E0 to the four E1
  registers (about 300 um) are not pipeline stages, and the six-cycle beat
  path stays. Timing repair is off at the top, so freeing ``scan_en`` starts no
  timing repair, and with its case analysis restored the tree is constant in
  both modes. It settles within a few hundred picoseconds of the 10 ns shift
  cycle, as before.
* Sixteen egress slices of 32 data bits and one of the 49 beat-field bits (job
  6, index 4, offset 6, CRC 32, error 1) make up the 561 bits, and the largest
  select drives 49 bits, as stated. Copies of the grant and flags that load
  from one next-state and reset together keep the outputs unchanged.
* A beat behind the head reads the decode copy when it reaches the head. A
  VALIDATE while it waits in the buffer is therefore seen, and a VALIDATE at
  the edge of its load is written through. Only the waits of DR-25 remain.
* Between straps no partition clock cell moves more than half a pitch, 2.7 um
  in a pin channel. That adds about 0.5 fF of wire and well under 1 ps at SS,
  and the balance of the trial tree holds. The rail between the level-1 buffer
  and its strap carried the drop of the 1.04% case, and a cell centred on the
  strap draws its current straight through the strap's via stack.

7. Fifth review
===============

The fifth review covered one change to the clock tree of the top. A register
or gate tap whose sinks lie on both sides of the coefficient macro column is
cut at the column, and the part beyond it gets a tap of its own. That tap is
fed from the hub through the nearest gap between the macros or round the
nearest end, with a placed buffer at each end of the crossing wire. The review
worked from the requirements and the clock tree and floorplan of the changed
plan alone, without the RTL, the scripts or the runs. Obstructions, pins and
width rules were read from the kit's LEF views of the 256x32 macro and of the
metal stack, and buffer delays and slews from the kit's Liberty tables, so
every figure in this section is a hand estimate.

The cases of the fifth review are listed in the following table. Each stays
open until the run named in its last column has been made on the routed top.

=====  ======  ==========================================  ==========================================  =========  ======================  ======
ID     Sev.    Failing case                                Fix                                         Where      Covered by              Status
=====  ======  ==========================================  ==========================================  =========  ======================  ======
DR-26  high    The 256x32 macro obstructs M1 to M4         One crossing for each clock and gap,        S 8.2,     routed length of        open
               over its whole outline, so in a 0.96 um     on M4 at the minimum width with double      S 9        each crossing net at
               gap only M2 and M4 run east to west,        spacing and held there by a route guide,               most 2 um over its
               with about 19 M4 tracks clear of the        into a buffer west of the gap from which               buffers' distance
               obstructions. The plan names neither        the far taps of that side hang. Otherwise              (fails on the R28
               the layer nor the rule of the crossing      the crossing goes over the macro on M6,                net), no DRC in
               wire. The trunk's rule of double width      which the macro leaves free, if the clock              the gaps
               is illegal there, because 0.048 um is       nets may use M6. The mouth buffers stand
               not in the M4 width table (0.024 um,        clear of the macro's control pins.
               then 0.12 um). At the minimum width with
               double spacing a gap holds about nine
               clock wires, one for each cut tap of the
               rows beside it, and 18 buffers at its
               mouths. The east mouth of each gap lies
               beside the clk, ce and we pins at one
               macro's end (0.55 to 1.6 um in) and that
               macro's own clock buffer (DR-23). A wire
               that finds no track is taken round an end
               up to 42 um away, about 95 um instead of
               10.4 um, as in R26 and R28.
DR-27  high    The hub stands in the partition column,     Every clock net that crosses the column,    S 9        clock nets with pins    open
               east of the macros, so a tap whose sinks    the hub's feeds included, crosses as in                on both sides of the
               all lie west of the column is also fed      DR-26. The far part is the part west of                column: the crossing
               across it. The rule cuts only taps with     the column, away from the hub.                         nets only (fails
               sinks on both sides, so this feed gets no                                                          on R28)
               gap and no buffers, and the router can
               take it round the north end as in R28,
               with every register of the tap late. The
               plan also calls one part far without
               saying from where. Read from the tap
               root, which the tree builder placed west
               of the column in R26, the east part gets
               the guided crossing and the west part
               keeps the unguided one.
DR-28  high    The crossing adds two buffers to the        The buffers are placed before the tree      S 9        insertion at most 595   open
               far branch. A BUFx4f at SS takes about      is built, and the far chain is trimmed                 ps, skew at most 100
               25 ps into the 10.4 um wire and about 40    with them in its path to the target of                 ps and port-register
               ps into a far tap of 12 fF, about 65 ps     the near tap. The far buffer is sized                  skew within its
               in all, and about 33 ps at FF. The plan     for its load at SS, or drives only the                 limit, each at SS and
               does not say that the far tap's chain       root of its tap.                                       FF; clock-pin slew at
               is trimmed with them in place. Placed                                                              most 60 ps at SS
               after the trim, they make the registers
               beyond the column about 65 ps late,
               most of the 100 ps skew. Trimmed at SS,
               the far and near branches differ in
               make-up, and their skew at FF, and so
               the port-register skew of the frag_*
               registers beside the stack, is measured
               nowhere. A BUFx4f at SS also gives 46
               ps of slew at 11.5 fF and 87 ps at 23
               fF, so a far buffer that drives a whole
               tap of 16 flops and 30 um (about 16 fF)
               reaches about 62 ps.
DR-29  medium  A leaf net may span 30 um, and the column   Copies and leaf drivers are clustered       S 9        leaf nets with sinks    open
               with its halos is 10.36 um wide, so a       on one side of the column only, and                    on both sides: none;
               copy can drive flops on both sides. A       the column with its halos bounds every                 clock-pin slew at
               full copy at the middle of the middle       cluster.                                               most 60 ps at SS
               macro, with eight flops 2 um west of the
               halo and eight 2 um east, spans about 14
               x 4 um, within the bound. Routed like
               the tap net of R28, its net runs 21 um
               to the nearest gap, through it and 21
               um back, about 60 um of wire. That is
               61 to 69 ps at SS (DR-24) against 60 ps,
               with the west flops clocked last.
DR-30  medium  Paths between the two parts of a cut tap    Both parts hang from one chain at the       S 9        setup slack at          open
               shared its chain and now share only the     hub, and the near part takes a delay                   least +40 ps after
               hub. As for the south taps of the fourth    equal to the crossing after the split,                 the tree and hold
               review, that costs about 33 ps of setup     so the paths diverge only below the chain              slack at least 0 at
               at SS (5% of about 330 ps on each side)     (about 10 ps at SS).                                   FF on paths across
               and about 16 ps of hold at FF. Here the                                                            the column, gate
               paths are core_clk paths of the ingress                                                            enables included;
               at 943 ps, not ctrl_clk paths at 1,886                                                             hold buffers under
               ps, so a path with less than 73 ps of                                                              10% of cell area
               slack before the cut misses the 40 ps
               margin after the tree. The enable of a
               far copy that is launched east of the
               column no longer rests on the copy being
               clocked first.
DR-31  low     The chains are stitched by clock leaf,      In each row beside the stack the leaves     S 9        shift paths across      open
               but nothing keeps the leaves of one         west of the column are stitched before                 the column at most
               side together. A chain through a row        those east of it, so a chain crosses the               one a chain; hold
               beside the stack that takes its leaves      column at most once.                                   in scan shift at FF;
               by position crosses the column at each                                                             scan shift simulation
               change of side. Each crossing is a shift
               path from Q to SI between branches that
               part at the hub, with about 16 ps of OCV
               at FF and 8 ps of uncertainty against a
               clock-to-Q and at least 10.4 um of wire,
               routed like any net across the column.
=====  ======  ==========================================  ==========================================  =========  ======================  ======

The macro obstructs M1 to M4 up to its edges, while M5 to M7 are left free
over it. The crossing can therefore be made in a gap only on M2 or M4,
and over a macro only on M6, the one free horizontal signal layer.
Section 9 of the plan still gives the trunk a rule of double width and
spacing, although the third review found double width illegal on M4 to M7
and the plan kept wires at the minimum width. DR-26 applies the same width
table to the crossing wire.

The review also worked the following cases through the change, and they held.

* The first crossing buffer drives the 10.4 um wire and one buffer input,
  about 3 fF, at about 17 ps of slew at SS as a BUFx4f.
* The test enable of a copy is constant in each mode, like ``scan_en``, so a
  far copy adds only one more branch of its net across the column, which
  settles long before a capture in the 10 ns shift cycle.
* A gate enable that reaches a far copy round an end gains at most about
  90 um of buffered wire. It arrives at about 680 ps at SS and is required at
  about 1,190 ps or later, so setup at the enable still holds.
* No row fits in a gap, where the 1.0 um halos overlap, but rows run up to
  the halo on both faces of the column. Both crossing buffers can therefore
  stand 1.0 um from the macros, and the crossing wire is about 10.4 um long.

8. Sixth review
===============

The sixth review covered two changes at the top level. In the clock tree,
every partition clock pin that is more than 2 ps before the latest gets one or
two delay buffers ahead of its leaf buffer, chosen on placement estimates. The
near pins (``u_partition0`` and ``u_partition2``) each took one BUFx3 and read
0.7 and 0.8 ps after the latest pin after the tree (R37). The top's own taps
are balanced to the mean pin arrival that results, which is about 8 ps later
than before. The second change is a candidate grid that is not yet in the
plan. Over the partitions the M7 straps become 0.288 um wide instead of
0.544 um, still a pair every 2.7 um, with 0.6 um between the two straps of a
pair. A ``VSS`` strap covers the west end stubs of the partition's M6 supply
pins and a ``VDD`` strap the east end stubs. The candidate is meant to leave
about 10% more M7 over the partitions for the top's global route, which does
not converge on the present grid. Its overflow lies at the east edges of
``u_partition1`` and ``u_partition2`` and at the east end of the channel
between them, where the vertical nets of the east strip run out of tracks and
move onto M7 over the partition edges. The drop figures given with the
candidate come from ``make check-top-grid`` on R32's database with the
candidate grid (R37): 9.55 mV (``VDD``) and 9.42 mV (``VSS``) with the current drawn
along the M6 pins, and 14.49 mV and 13.98 mV with the sign-off's model of one
node a partition.

The review worked from the requirements and from sections 8 to 10 of the
changed plan alone, without the RTL, the scripts, the runs or the reports.
Its delays, resistances and track counts are scaled from the figures of the
plan and of the earlier reviews, so every figure in this section is a hand
estimate.

The cases of the sixth review are listed in the following table. Each stays
open until the run named in its last column has been made on the routed top.

=====  ======  ==========================================  ==========================================  =========  ======================  ======
ID     Sev.    Failing case                                Fix                                         Where      Covered by              Status
=====  ======  ==========================================  ==========================================  =========  ======================  ======
DR-32  high    With one node a partition, as sign-off      The straps over the stubs stay 0.544 um     S 10.1,    static IR drop of the   open
               models it, the candidate reads 14.49 mV on  wide and only the others are narrowed, or   S 10.2     top in sign-off at
               ``VDD`` against the top's 14 mV, and 13.98  the grid is changed until sign-off reads               most 14 mV on each
               mV on ``VSS``. The present grid reads 13.1  under 14 mV on both rails. The own check               rail, on the final
               and 11.6 mV in the same model. The model    is no longer taken as the measure of the               grid; own check at
               draws most of a rail's current at the       top's drop.                                            most 14 mV
               0.032 um end stubs that a strap of that
               rail covers, ``VDD`` at the east edge and
               ``VSS`` at the west. That strap is now
               half as wide and has about half the vias
               to M8. The figure also moves with the
               strap's place over the stubs (18.5 mV with
               the present straps 0.2 um further east),
               and the candidate does not fix that place
               (DR-33). The own check reads 9.55 mV, but
               sign-off reads the one-node model.
DR-33  high    The candidate adds about 10% of M7, about   The tracks that the overflowing nets need   S 10.1     global route of the     open
               four tracks in each 2.7 um, evenly over     are counted against those freed within a               top on the candidate
               the 200.772 um width. The overflow lies at  jog of each east edge. The east ``VDD``                grid with no overflow;
               the east edges of ``u_partition1`` and      strap ends flush with the outline, and the             congestion map at the
               ``u_partition2`` and at the east end of     0.204 um lies past the west edge. If the               east edges
               the channel between them. That channel      count falls short, the straps of the east
               keeps its 0.544 um straps at 5.4 um and     strip and of the channel's east end are
               gains no track. At each east edge the       narrowed as well, and their drop is
               ``VDD`` strap stays on the stubs. With 75   checked.
               pairs at 2.7 um and 0.888 um between the
               centres of a pair, the grid spans 200.976
               um, 0.204 um more than the outline, so one
               end strap stands past an edge. Past the
               east edge it takes three M7 tracks of the
               east strip, which uses 328 of its 335.
DR-34  medium  The delay buffers are chosen on placement   The near pins are trimmed again on the      S 9        routed and extracted    open
               estimates, and R32 read the near pins 15    extracted far branches of the routed top,              arrival at the four
               ps early after the tree but 26 ps early     by a drive swap of the last delay buffer               partition pins at SS
               when routed. If routing again adds about    in the ECO stage, or the far branches are              and FF, spread within
               11 ps to the far branches, about 80 um of   held to their estimated route by a guide.              2 ps or the stated
               M7 over ``u_partition1`` and                The plan states the routed spread that it              figure; port to pin at
               ``u_partition3``, the near pins that read   accepts at SS and FF.                                  most 300 ps
               +0.7 and +0.8 ps after the tree end about
               10 ps before the latest, against the 2 ps
               of the rule. At FF the BUFx3 is about half
               as slow, while the wire part of a far
               branch (about 1 kOhm and 12 fF, about 6
               ps) stays, so the near pins come 2 to 3 ps
               earlier still. The candidate grid changes
               the M7 that these branches cross, so the
               excess of R32 does not carry over either.
DR-35  medium  The top's taps now aim about 8 ps later.    The port budgets are referenced to the      S 9        port budgets of         open
               The budgets of ``frag_*`` (377 ps) and      mean arrival of the routed tree, and the               ``frag_*`` and
               ``rebuilt_*`` (470 ps) are referenced to    integration notes give that figure.                    ``rebuilt_*``, setup
               the mean clock arrival, and the data mover  ``ctrl_clk`` aims at the same target. The              at SS and hold at FF;
               and host DMA are matched to the engine's    boundary paths are timed with the routed               port-register skew
               insertion delay. If the reference stays at  pin arrivals, and the top's target is set              within 47.2 ps of the
               the old mean, ``rebuilt_*`` loses 8 ps of   after the near pins are trimmed (DR-34).               mean arrival; boundary
               setup and ``frag_*`` 8 ps of hold at SS,                                                           setup at least +40 ps
               about 4 ps at FF. The plan does not say                                                            after the tree, hold
               that the ``ctrl_clk`` target moves as                                                              at FF; hold buffers
               well. At the boundary, the top's paths                                                             under 10% of cell area
               into ``u_partition1`` and
               ``u_partition3``, whose pins did not move,
               lose 8 ps of setup. The outputs of
               ``u_partition0`` and ``u_partition2`` into
               the egress lose about 7 ps (launch 15 ps
               later, capture 8 ps later). The far
               partitions' outputs into the egress and
               the top's paths into the near partitions
               lose about 4 ps of hold at FF. Hold
               buffers on the output buses would stand at
               the east edge of ``u_partition1`` (DR-33).
DR-36  medium  At 0.288 um a strap overlaps each M8 strap  The plan gives the V6 and V7 arrays of a    S 10.1     DRC of the top with no  open
               (0.48 um) and each M6 pin over about half   crossing, a current-density limit for M7               M7, V6 or V7 error;
               the former width, so a crossing holds       and its vias on both rails, and the joint              worst strap and via
               about half the V6 and V7 vias, and the      with the channel straps, on one centre                 current of each rail
               candidate gives no via count. In the        line or at an end spacing that the kit's               on both models within
               sign-off's model a ``VDD`` stub draws up    rules allow.                                           the stated limit
               to about 17.5 mA (245 mA over about 14
               pins) through the vias on a 0.032 um stub
               and along up to 0.52 um of strap to the
               nearest ``VDD`` M8 strap. The plan states
               no current-density limit for the straps
               and vias of either rail. Where the narrow
               straps end at the partitions' north and
               south edges and the channel's 0.544 um
               straps begin, the candidate gives neither
               their offset nor their end spacing.
=====  ======  ==========================================  ==========================================  =========  ======================  ======

The review also worked the following cases through the changes, and they held.

* The delay buffers delay only the early pins, so the latest pin, the 300 ps
  share from the port to a partition pin and the 595 ps total keep the margin
  that they had. The top's sinks stay below the latest partition sink, and
  the skew across both levels falls by the time that the near partitions gain.
* A BUFx3 drives one leaf buffer input over a few micrometres, about 3 fF, so
  the leaf buffer sees a sharp edge. The far pin's net from its level-1 buffer
  is unchanged.
* A BUFx3 switching about 3 fF at 1.06 GHz draws about 5 uA with its internal
  power. At the 28 ohm/um of rail that the case of DR-21 gives (15 mV for
  11.6 uA at the middle of a row fed 93 um away at both ends), a cell midway
  between straps 5.4 um apart drops about 0.2 mV. A delay buffer in the first
  row beside the 1.0 um halo is therefore no drop case.
* The width of 0.288 um is nine times the 0.032 um minimum, one of the widths
  (1, 5, 9, 13 and 17 times) that the kit's table allows on M7. The 0.6 um
  gap is wider than the 0.256 um spacing that the plan gives the wider straps.
* With the current drawn along the pins, as the own check models it, the
  245 mA of one rail spreads over about 75 straps and 14 pins, about 0.23 mA
  at each crossing, far below the stub currents of DR-36.
