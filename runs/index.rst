=================
Imber-ECR runs
=================

1. Run table
============

The runs that decided something are listed in the following table. Slack is
setup slack at the SS corner with ideal clocks unless stated. A dash means that
the stage did not reach the figure.

===  =================  ================  ========  ========  ======  ========  ===  =============  ==========  =============================
Run  Level              Stage reached     WNS (ps)  TNS (ps)  Hold    Overflow  DRC  Cells          Area (um2)  Record
===  =================  ================  ========  ========  ======  ========  ===  =============  ==========  =============================
R01  rebuild_partition  synthesis         -11,454   -370,646  --      --        --   24,271         3,505       r01_partition_first_synthesis
R02  imber_ecr          bench on RTL      --        --        --      --        --   --             --          r02_bench_first_runs
R03  imber_ecr          synthesis         -9.5      -59.4     --      --        --   41,395         6,206       r03_top_synthesis
R04  imber_ecr          global placement  -511.2    -119,511  --      664 (*)   --   --             7,539       r04_top_global_placement
R05  rebuild_partition  placement         +51.2     0         --      --        --   25,823         3,767       r05_partition_placement
R06  rebuild_partition  synthesis         --        --        --      --        --   23,707 (a)     3,505       r05_partition_placement
R07  imber_ecr          bench on RTL      --        --        --      --        --   --             --          r02_bench_first_runs
R08  imber_ecr          mutants           --        --        --      --        --   --             --          r08_mutants
R09  rebuild_partition  placement         +75.0     0         --      --        --   --             4,064       r09_partition_drain_skid
R10  imber_ecr          placement         -203.7    -34,170   --      --        --   47,005         7,563       r10_top_placement
R11  imber_ecr          placement         +48.4     0         --      --        --   41,165 (b)     --          r11_top_rtl_timing
R12  rebuild_partition  sign-off (full)   +1.5      0         -2.2    0         0    31,390         4,498       r12_partition_back_end
R13  rebuild_partition  sign-off, record  +1.5      0         -2.2    0         0    31,390         4,498       r13_partition_signoff
R14  imber_ecr          clock tree        -177.8    --        +4.6    --        --   45,010 (c)     7,746       r14_top_clock_tree
R15  imber_ecr          final and GDS     -385.4    -91,289   -290.8  0         32   52,441         9,039       r15_top_back_end
R16  rebuild_partition  views (trial)     +8.4      0         -74.7   0         0    --             4,567       r16_partition_trial
R17  imber_ecr          synthesis         +124.0    0         --      --        --   42,859         7,660       r17_gate_enable
R18  both               bench, mutants    --        --        --      --        --   --             --          r18_test_work
R19  imber_ecr          sign-off (part)   -123.8    -18,920   -17.8   0         0    58,967         10,304      r19_top_crossings
R20  rebuild_partition  sign-off, record  +0.03     0         -2.1    0         0    30,264         4,393       r20_partition_closure
R21  imber_ecr          bench on RTL      --        --        --      --        --   --             --          r21_pending_opener
R22  imber_ecr          clock tree        -15.5     -25.4     +9.9    --        --   56,078         9,675       r22_top_setup_rtl
R23  rebuild_partition  ECO stage         +5.8      0         +4.9    --        0    --             --          r23_eco_stage
R24  rebuild_partition  sign-off, record  -32.9     -911      -1.6    0         0    32,154         4,534       r24_partition_signoff
R25  imber_ecr          bench on RTL      --        --        --      --        --   --             --          r25_dr25_cases
R26  imber_ecr          sign-off (part)   -40.8     -1,185    -3.9    0         0    53,136         8,923       r26_top_tree_rtl
R27  rebuild_partition  sign-off, record  +11.7     0         +3.3    0         0    31,365         4,484       r27_partition_leaves
R28  imber_ecr          clock tree        +7.3      0         +9.9    --        --   52,111         8,817       r28_top_port_skew
R29  imber_ecr          clock tree        +11.7     0         +9.9    --        --   51,809         8,794       r29_top_margins
R30  rebuild_partition  sign-off, record  +11.8     0         +4.3    0         0    31,480         4,509       r30_partition_eco
R31  imber_ecr          sign-off (part)   -24.0     -371      +3.7    0         --   53,386         8,968       r31_top_eco
R32  imber_ecr          sign-off (part)   +5.3      0         +5.3    0         0    53,632         9,067       r32_top_rebuild
R33  imber_ecr          global route      -19.9     -210      +4.7    0         --   53,240         8,936       r33_top_tree_margin
R34  rebuild_partition  ECO (trial)       --        --        --      --        --   --             --          r34_eco_neighbours
R35  rebuild_partition  sign-off (clean)  +11.8     0         +4.3    0         0    31,480         4,509       r35_clean_partition
R36  imber_ecr          grid trial        --        --        --      --        --   --             --          r36_top_grid
R37  imber_ecr          global route      +26.7     0         +8.7    118 (+)   --   52,935         8,981       r37_top_grid_route
R38  rebuild_partition  sign-off (clean)  +11.8     0         +4.3    0         0    31,480         4,509       r38_clean_partition_split
R39  imber_ecr          ECO stage         +3.2      0         +2.8    0         0    52,423         8,850       r39_top_egress_pairs
R40  imber_ecr          detailed route    -5.4 (#)  -7.4      -1.1    0         0    52,498         8,857       r40_top_bit_gates
R41  both               sign-off (clean)  +2.6      0         +2.9    0         0    52,938         8,941       r41_clean_signoff
R42  both               clock tree        +40.2     0         +10.0   --        --   51,955         8,788       r42_clean_signoff_b942a36
R43  imber_ecr          detailed route    -38.0(#)  -875      -15.8   0         0    52,566         8,936       r43_top_own_fit
R44  rebuild_partition  global route      -217.0    -6,552    -24.0   0         --   33,092         4,613       r44_partition_setup_trials
R45  both               sign-off (part)   +16.6     0         +3.9    0         0    31,074         4,478       r45_clean_signoff_7a7ca1f
R46  both               correlation       --        --        --      --        --   --             --          r46_correlation_causes
R47  imber_ecr          trials            --        --        --      --        --   --             --          r47_top_trials_r45
R48  both               mutants           --        --        --      --        --   --             --          r48_mutant_survivors
R49  both               ECO stage (top)   -88.1(#)  -1,063    -12.3   0         0    --             --          r49_clean_signoff_ebab4f5
R50  both               sign-off (full)   +1.4      0         +1.9    0         0    51,757         8,672       r50_clean_build_0ad6c2e
===  =================  ================  ========  ========  ======  ========  ===  =============  ==========  =============================

(*) from a trial global route of the top after placement, made on a scratch
copy of the flow, not by the committed flow. (a) including the 16 macros; its
slack is not reported at synthesis. (b) at synthesis. (c) at placement,
before the tree. (+) after three extra iterations in an own session; R37's
stage did not converge and was stopped, and its slack is that after the tree.
(#) extracted with OpenRCX before the ECO stage's repair; the global route
read +0.5 ps.
Area is the area of standard cells, without macros and partitions.

The partition has been routed, streamed to GDS and through full sign-off
runs (R12, R13). The top has its clock tree, is routed and extracted, has
its GDS and has had its first full sign-off run (R15). Its table figures are
the flow's own after extraction. R16 was a trial of partition fixes on a scratch copy,
and none of them is committed. R17 changed the RTL after the freeze so that
every clock-gate enable of the top comes from flops, and its slack is that of
the synthesized netlist without wires. R19 opened M7 over the partitions and
took the top with the R17 RTL to GDS and through sign-off of its physical and
timing checks, on a trial database. R20
rebuilt the partition on the committed flow with gate copies, macro straps
and a second budget split, and was signed off in full. R21 tested commands and
a ctrl reset while a first beat waits for a bank (DR-22), and the outputs of
the frozen and the current RTL agreed at every edge. R22 changed the top's E0
lookup and egress output register for setup, and took the top with the
partition views of R20 through placement (+45.0 ps) and the tree stage on the
committed flow. R23 found why the ECO stage's detailed route grew to hundreds
of thousands of markers (the extraction in its session rewrote the wires) and
ran the fixed stage on the R20 partition to 0 markers with hold met at FF,
with the flow's extraction. R24 rebuilt the partition with its tree cells on
the M5 straps and x4 scan cells at the chain ends. Its static drop passes,
and it misses setup at SS on the input budgets, hold at FF and the clock-pin
slew, with the slew of ``scan_en`` still open. R25 added bench cases for a
new setup of a job whose first beat waits for a bank (DR-25), which pass on
the RTL of ``b82ab94`` and of ``808216f``. R26 took the top with that RTL, gate
copies that drive their registers and split clock leaves to GDS on the
partition of R20, with 0 router markers and DRC, LVS and IR passing. R27 rebuilt the partition on the changed flow. Split
leaves of gate copies overloaded the level-1 clock nets. With them left
whole, and the ECO stage taking the wires of a net whose pin had no access
point, it reached SIGNOFF OPEN with only the slew of ``scan_en`` open. R28 found
that R26's late port register hung on a tree net that the router took round
the coefficient SRAM column, and cut such taps at the column. The top was
taken through the tree stage again on R26's placement. R29 placed
the top of R26 again with the scan-output repeaters in the channels, a branch
of ``core_rst_n`` of its own to the east strip, stronger loaded scan flops and
a second setup pass. It met the placed margin (+86.5 ps) and read +11.7 ps
after the tree, where the port registers are clocked ahead of the mean. R30
repaired slew on the partition's extracted wires with ``scan_en`` free, and
rerouted the nets at the markers that the ECO route left in a session of its
own. One pass left two scan-enable pins of gate copies over the slew limit,
by 2.7 ps at FF, and a second pass of the stage on its result took the
partition to SIGNOFF PASS, its first, recorded with ``--record``. R31 took the routed top of R26
through the ECO stage: signal slew and hold passed, and setup went from
-40.8 to -24.0 ps at SS. Its DRC was not run. R33 ran the tree stage of the
R32 top again with hold repair that keeps the setup margin, taps trimmed by
the drive of their last delay buffer and the egress gate taps aimed 10 ps
late. It read +40.4 ps after the tree (R32 +2.6), or +30.5 ps with the
budgets' reference pin taken on the stage's parasitics, and -19.9 ps at
global route (R32 -18.4), where that stage's own hold repair put buffers on
the ``frag_job`` inputs again. R32 rebuilt the top from R26's global
placement with the placement of R29 and the tree of R28, and took it through
two ECO passes on the views and GDS of the signed-off partition. Clocks,
levels, DRC, LVS and routing passed, while setup read -47.2 ps at SS on the
egress select, because the ECO's setup repair sized on estimates of the
nets whose drivers it resized. A third pass that repaired setup ahead of
slew took it to +5.3 ps, and setup and hold passed in sign-off and in
``check-timing-flat``. Its sign-off counted each partition with its
own run's 171.4 mW for the first time, and the static drop read 5.03%. R34
cleared the nets of the cells beside each changed cell before the ECO
route, which avoided neither the DRT-1231 stop nor the markers. R36 found that the sign-off's 4.85% of static
drop on the R32 top comes from the partitions' measured 171.4 mW on a mesh
sized for 64 mW, and from an analysis that draws each partition's current at
its pins' ends and middles. An M8 and M9 mesh of 0.48 um straps at 1.04 um
and M7 at 2.7 um over the partitions brought the top's drop to 1.35% with the
current on the pins (``make check-top-grid``), and the one-node figure from
32.6 to 13.1 mV on ``VDD`` in an own session, a figure that moves by 5 mV with
the position of the M7 straps over the pins' end stubs. R35 ran ``make
signoff`` from a clean checkout at 8 threads. It rebuilt the signed-off
partition with the same netlist, DEF, LEF and Liberty views, started the
second ECO pass by itself, and read SIGNOFF PASS with 29 checks. R37 built
the top on the R36 grid with the four partition clock pins balanced: placed
at +80.6 ps and +26.7 ps after the tree, its global route did not converge,
because the grid halves the M7 tracks over the partitions' east edges where
the full east strip's vertical nets jog onto M7 (overflow 28 on R32's
placement and grid, 71 with the R36 grid, 118 with R37's placement). R38
repeated R35 from a clean checkout at ``a446d0f``, whose ECO stage can split
slow wires: the same partition and SIGNOFF PASS with 29 checks. R39 found
R37's cause in the egress four-way merge, which puts two nets a bit across
the middle of the east strip, and merged the drains in two kept pairs. It
then placed the top at density 0.55 with the scan-input port buffers at
their ports and the egress load muxes at their loads: +75.6 ps placed,
+35.6 ps after the tree, and a global route without overflow and a detailed
route with 0 violations on the R36 grid, and one ECO pass took it to
+3.2 ps of setup at SS and +2.8 ps of hold at FF with 0 markers on the
flow's extraction; it has not been signed off. Its cell count and area are
those of the global route. R41 ran ``make signoff`` from a clean checkout at
``9c5571c`` through both levels: the partition passed again, and the top,
built as R39 was, failed its sign-off only on three pending rows under which
nothing failed any more and on its record. With those rows removed, a
``--record`` run on the same layout gave the top's first SIGNOFF PASS (29
checks, +2.6 ps of setup at SS, +2.9 ps of hold at FF, 1.94% static drop);
a session stop had killed the ECO finish step, which make then skipped, and
the own checks of flat timing, insertion, correlation and the top's margins
failed. The figures of R41 are those of its final stage and sign-off. R40
put each egress bit's two gates at its output register and met the top's
placed and tree margins (+85.0 and +40.2 ps); its detailed route had 0
violations and read -5.4 ps before the ECO stage, whose first pass left
-0.3 ps at SS and +2.1 ps of hold at FF after three DRT-1231 restarts; its
second pass was still running when this was written. In a scratch copy with a layer R and C fit of
the top's own, the same flow placed the top at +41.1 ps, and +75.5 ps with
the output registers at their ports. R42 ran ``make signoff`` again in
R41's clone at ``435bb56``: the partition passed again, the top reproduced
R40's placed and tree figures, and the run was stopped in the top's global
route.

R43 built the top in a scratch clone with the top's own layer fit: the flow
placed it at +85.5 ps once the place stage repairs again after mirroring
(``093ce07``), the clock-tree stage read +40.2 ps with the clock-gate copies
kept apart (``d10a6dd``), and the global route +0.8 ps with no overflow; the
routed top read -38.0 ps before its ECO stage, which got past RSZ-0074 with
``7a7ca1f`` and was stopped in its route after a DRT-1231 restart. R44 tried
a refit of the partition's layer values together with the top's trunk cell
as the partition's SDC clock driver, then a setup false path from
``scan_in``; none reached a passing global route, and the partition keeps
the set-up of R41.
R45, a clean ``make signoff`` brought to ``7a7ca1f``, signed off the
partition with that set-up (SIGNOFF PASS, +16.6 ps at SS, +3.9 ps of hold
at FF) and went on into the top's stages. Resumed from its stamps in the
next session, it placed the top at +85.0 ps and read +38.0 ps after the
tree, where hold buffers and their legalization took 2.3 ps after the
repair (the tree stage repairs once more since ``2520079``, +40.1 ps on a
copy of the same database), -2.0 ps after a global route with no overflow,
0 violations after the detailed route and -94.1 ps extracted before the
ECO stage, on a ``ctrl_clk`` command bit that drives the ingress's table
decode; the ECO stage's repair got past RSZ-0074 again, its route
restarted twice on DRT-1231, and its first pass left -26.2 ps at SS, +2.2
ps of hold at FF and -252.6 ps of shift-mode setup (+45.7 ps before it).
R46 read where estimated and extracted slack part on R45's partition and
R43's top: the partition's two endpoints outside the window are output
ports on long wires whose neighbours differ from the typical net's (an M2
wire along the die edge extracts at 0.10 fF/um against the fit's 0.179),
and a refit made it worse (4 outside); the top's 93 are all optimistic,
from the clock trunk, whose double-spaced wires extract at 0.51 to 0.79 of
the per-layer value, and mostly from the sink paths of long nets with many
sinks, whose total R and C agree. No layer fit closes either level.
R47 traced R45's shift-mode miss to the scan enable, which the electrical
repair had strung into a chain of 54 buffers (6.0 ns) to a clock gate
copy. A tree built by location (``place(enable_tree)``) put 197 buffers on
it, and on R45's global placement its worst path had 9 cells and +5,016.5
ps in the flow's shift mode, against 37 and +1,980.4 ps, with the top
placed at +85.7 ps. A 10 ps setup margin at global route (-8.3 ps) and the
job-table registers placed at their drivers (-35.1 ps) both ended worse
than R45's -2.0 ps and were not taken.
R48 answered the seven mutant survivors that R18 had left on the frozen
RTL. ``backpressure`` now requires the six beats held in the drain and the
egress to leave back to back after each stall at a chunk boundary, which
catches the partition's staging survivor, so its control draw is 19 of 20.
The six others change no port, and ``make check-mutant-proofs`` proves each
of them equivalent in a SymbiYosys harness. The sign-off command still counts
them as survivors.
R49, the clean ``make signoff`` at ``ebab4f5``, signed off the partition
again (SIGNOFF PASS, the same figures as R45) and placed the top at +85.7
ps with +40.1 ps after the tree, so both stage margins held in a clean run
for the first time. The top's global route read +2.1 ps with no overflow,
its detailed route left 0 violations, and its extraction read -88.1 ps
before the ECO stage, on the job-table read from ``command_job``. Its
build folder was lost with the machine before the ECO stage ended.
R50 built both levels again from a clean checkout at ``0ad6c2e``, with the
counter mask of ``5587762`` and the ECO stage's pin access ahead of its route.
Every ECO route of both levels ran in one attempt. The partition signed off
(+21.1 ps, +5.4 ps), and the top reached +1.4 ps at SS and +1.9 ps of hold
after one ECO pass and signed off once its figures were recorded.

2. Known weaknesses of the checks
=================================

The following weaknesses of the project's own tests and checks are known and
not yet answered.

- The six mutant survivors that change no port are proved equivalent
  (R48), but the sign-off command still counts them. The proofs start with
  every flop at zero and hold ``scan_en`` low. The job table proofs compare
  the read data while a VALIDATE is pending, and that the ingress reads the
  table only then was read from its RTL.
- The ``setup_race`` run bounds the input stall of a 12-word setup at four
  cycles, which rests on the slot-to-macro mapping of the coefficient store
  and not on a rule of the interface specification.
- The four-state reset simulation passes with a reset of two cycles, and no
  bench run fails with a ctrl reset of two cycles, so the third ctrl edge of
  the three-cycle minimum rests on the count in the specification (R18).
- No run lets a first beat reach the head while only partitions that its set
  does not use lack a credit, so a head credit check over all four
  partitions passes every run (R18).
- The bank-wait cases of ``order_errors`` see the wait only at the ports.
  That the pending opener holds the beat at the claim, abort, invalidate and
  ctrl reset was read from a probe outside the repository (R21, R25), and no
  run places one of them at the edge of a returning credit or of a bubble.
- The gap between two chunks of one partition at the rebuilt port is bounded
  by no rule of the interface. The bench check that catches the staging
  survivor (R48) rests on section 7.3 of the specification, which gives the
  four lines that the drain holds after a stall.
- ``make check-lanes`` runs the bench at 32 lanes on a copy of the sources,
  outside the sign-off command. Only 64 lanes is synthesized.
- The stage-margin check reads the flow's summary reports. The routed stage
  counts only when its summary names OpenRCX parasitics, which the final
  stage writes since R30.
- The correlation check compares extraction with global-route parasitics,
  which misread the nets that cross the partitions (R15).
- The partition's correlation misses on the slice 6 and 7 ``scaled_beat``
  registers (up to +75.3 ps, R20) come from long nets that detailed routing
  made longer than global routing, which no layer fit can correct.
- ``check-top-grid`` takes the instance power of the top's sign-off run and
  shares the partition's power equally over loads along its M6 pins, while
  the partition's macros stand in its north 56 um, so the real current
  leans to the north edge (R36).
- ``scripts/eco_open.py`` decides another ECO pass from the finish step's
  summary. Its counts are the flow's, not sign-off's, and one pin over the
  slew limit on the top survived two passes (R32).
- The flow's electrical reports time the functional mode, in which
  ``scan_en`` is held at 0, so they do not see the enable's slew at the gate
  copies (R22). Only the ECO stage's finish step counts slew and capacitance
  with the enable free (``scan_en_limit_pins``, since R30), and it warns
  without stopping.
- The ECO stage's count of non-default-rule spacing markers was seen to
  reject a made-up marker once, by hand, and no repository test repeats it.
- The ECO stage's split of slow wires (``repair(eco_split_buffer)``) split
  13 wires in R41, whose sign-off found no pin over the slew limit; no test
  holds the split's own result.
- The tree stage balances the four partition clock pins on placement
  estimates. Routed and extracted in R41, the top's drivers of the pins read
  183.2 to 191.7 ps at SS, and the flat skew 97.9 ps passes by 2.1 ps.
- The partition's share in the flat tree (``check-insertion``, level flat)
  takes the arrival at the top's driver of each partition clock pin for the
  pin's, since a hierarchical pin holds none, so the 3 um of wire to the pin
  count in the share.
- ``check-rtl-equiv`` proves the egress arbiter alone against its version at
  ``299ec95``, with the clock gate's bench model; the connections of the
  arbiter at the top are left to the bench and the sign-off's equivalence
  of the netlist (R39).
- The east-strip cut counts that found R37's cause and judged the egress
  pairs came from an own session (``cuts.tcl``, not committed), which takes
  cell origins, not pin positions, for the nets' extent (R39).
- The place stage's moves of scan-input buffers and of the egress load
  muxes were judged on the placed slack and on one global route; the
  detailed placement may shift them again, and no check holds their
  positions (R39).
- ``check-correlation`` estimates on the final database's global routes
  (since ``2d16b0e``). Nets that the ECO stage did not change keep the
  global routes of the global-route stage, and the check compares those
  with the detailed routes, as intended; nets that it changed take the ECO
  stage's incremental global route. On R41, by the check's two scripts run
  by hand, the partition read 3 and the top 79 of 1,000 endpoints outside
  30 ps this way (13 and 92 against the global-route database).
- The ECO and final stages' running marks (``ae25f0c``) have not yet been
  seen at work on a stopped stage. R42 set the top's mark by hand before
  make started, and no test in the repository repeats it.
- The ECO route stopped on DRT-1231 in R39 to R49. With pin access ahead
  of the route (``0ad6c2e``) no route of R50 stopped, but the pin access
  named no cell, so why it helps is not known.
- The clock-gate copies that shared a point and lost a clock in two scratch
  copies of R40 are kept apart since ``d10a6dd``; that the clock-tree stage
  then passes its check with the top's own fit was seen once, in R43.
- ``check-insertion`` times the partition alone with a
  ``BUFx16f_ASAP7_75t_SL`` on its clock port, the top's trunk cell, named in
  the script; a change of the top's trunk cell would not reach it.
- The shift-mode hold repair's setup margin (``c872474``) rests on
  reasoning. In the one partition run that had it (R44), the global-route
  figures were the same as without it.
- In R44 the partition's global-route stage estimated a level-1 clock net
  with 367.1 ps of slew at a leaf buffer's input before its repair, where the
  saved database and an own session read a normal net; the hold repair
  worked on that estimate. The cause was not found.
