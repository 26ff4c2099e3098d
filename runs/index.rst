=================
Imber-ECR runs
=================

1. Run table
============

The runs that decided something are listed in the following table. Slack is
setup slack at the SS corner with ideal clocks unless stated. A dash means that
the stage did not reach the figure.

=====  =================  =================  ========  ==========  ======  ========  ===  ================  ================================
Run    Level              Stage reached      WNS (ps)  TNS (ps)    Hold    Overflow  DRC  Area (um2)        Record
=====  =================  =================  ========  ==========  ======  ========  ===  ================  ================================
R01    rebuild_partition  synthesis          -11,454   -370,646    --      --        --   3,505 cells       r01_partition_first_synthesis
R02    imber_ecr          bench on RTL       --        --          --      --        --   --                r02_bench_first_runs
R03    imber_ecr          synthesis          -9.5      -59.4       --      --        --   6,206 cells       r03_top_synthesis
R04    imber_ecr          global placement   -511.2    -119,511    --      664 (*)   --   7,539 cells       r04_top_global_placement
R05    rebuild_partition  placement          +51.2     0           --      --        --   3,767 cells       r05_partition_placement
R06    rebuild_partition  synthesis          --        --          --      --        --   3,505 cells (**)  r05_partition_placement
R07    imber_ecr          bench on RTL       --        --          --      --        --   --                r02_bench_first_runs
R08    imber_ecr          mutants            --        --          --      --        --   --                r08_mutants
R09    rebuild_partition  placement          +75.0     0           --      --        --   4,064 cells       r09_partition_drain_skid
R10    imber_ecr          placement          -203.7    -34,170     --      --        --   7,563 cells       r10_top_placement
R11    imber_ecr          placement          +48.4     0           --      --        --   --                r11_top_rtl_timing
R12    rebuild_partition  sign-off (full)    +1.5      0           -2.2    0         0    4,498 um2         r12_partition_back_end
R13    rebuild_partition  sign-off, record   +1.5      0           -2.2    0         0    4,498 um2         r13_partition_signoff
R14    imber_ecr          clock tree         -177.8    --          +4.6    --        --   7,746             r14_top_clock_tree
R15    imber_ecr          final and GDS      -385.4    -91,289     -290.8  0         32   9,039             r15_top_back_end
R16    rebuild_partition  views (trial)      +8.4      0           -74.7   0         0    4,567             r16_partition_trial
R17    rebuild_partition  sign-off, record   +0.03     0           -2.1    0         0    4,393 um2         r17_partition_closure
=====  =================  =================  ========  ==========  ======  ========  ===  ================  ================================

(*) from a trial global route of the top after placement, made on a scratch
copy of the flow, not by the committed flow. (**) 23,707 cells including the
16 macros; its slack is not reported at synthesis.

The partition has been routed, streamed to GDS and through full sign-off
runs (R12, R13). The top has its clock tree, is routed and extracted, has
its GDS and has had its first full sign-off run (R15). Its table figures are
the flow's own after extraction. R16 was a trial of partition fixes on a scratch copy,
and none of them is committed. R17 rebuilt the partition on the committed
flow with gate copies, macro straps and a second budget split, and was
signed off in full.

2. Known weaknesses of the checks
=================================

The following weaknesses of the project's own tests and checks are known and
not yet answered.

- The mutants of R11 leave four survivors: a job table entry compare stuck at
  1 for entry 39, the clock of entry 2's clock gate inverted, a slice's
  ``active`` stuck at 1 (power only) and ``read_handshake`` stuck at 1 in the
  AXI read error path. The partition's own draw of R12 left seven: a slice
  gate's test enable inverted, the slice reset stuck at 0 in two gate enables,
  one bit of ``bank_busy_next``, two terms of the drain's ``staged_free`` and
  ``out_ready`` stuck at 1 in ``drain_end``.
- The ``setup_race`` run bounds the input stall of a 12-word setup at four
  cycles, which rests on the slot-to-macro mapping of the coefficient store
  and not on a rule of the interface specification.
- The four-state reset simulation passes with a reset of two cycles as well,
  so it does not show that the minimum length of eight cycles is needed.
- The latency assertions check only beats that enter an empty E0 entry and
  move on at the next edge (45,292 of 45,388 used beats in the bench).
- With ``LANES`` set to 32, four bench runs fail on their own checks. Only
  64 lanes is built and tested.
- The stage-margin check reads the flow's summary reports, and the final one
  does not say which parasitics it was timed with.
- The top's scan flush of R15 used the partition's routed database of R12
  for its netlist, not its final database, which a later ECO trial
  overwrote.
- The correlation check compares extraction with global-route parasitics,
  which misread the nets that cross the partitions (R15).
- The partition's correlation misses on the slice 6 and 7 ``scaled_beat``
  registers (up to +75.3 ps, R17) come from long nets that detailed routing
  made longer than global routing, which no layer fit can correct.
