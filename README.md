# Imber-ECR

Imber-ECR is the Reed-Solomon erasure-coding rebuild engine of a data-processing
unit, in ASAP7 at 1.06 GHz. It rebuilds up to four lost fragments of a GF(2^8)
stripe of up to 12 data and 4 parity fragments. The top level `imber_ecr` takes
job descriptors over AXI4-Lite, inverts the surviving submatrix into recovery
rows held in three 256x32 SRAMs, checks the CRC32C of every incoming 4 KB chunk
and broadcasts each 512-bit beat to four copies of the hardened partition
`rebuild_partition`. Each partition scales the beat in 64 GF(2^8) multiply
lanes, accumulates it in sixteen 64x64 two-port SRAMs and drains the rebuilt
chunk with its CRC32C.

<img src="doc/images/imber_ecr_small.png" alt="imber_ecr after detailed routing" width="480">

The picture shows the top after detailed routing and three ECO passes in run R32: the four
partitions in one column with 12 um channels, the ingress and the coefficient
SRAMs in the west strip, the egress in the east strip and control in the south
strip, with the clock trunk and the crossing nets on M7 over the partitions.
It was made by `make readme-image` from `doc/images/imber_ecr_routed.png`.

## Status

**The partition is signed off; the top is not, and no release has been made.**
Every open item stands in `signoff/pending` with its figure.

- **The partition `rebuild_partition` is signed off: SIGNOFF PASS** (R30,
  `signoff run --record`, 28 checks passing). Setup is +11.8 ps at SS, hold
  +4.3 ps at FF, IR drop 0.55%, and DRC, LVS, routing, clock-pin and signal
  slew, bench, coverage, mutants and equivalence pass. Its layout is the
  routed partition of R27 after two passes of the ECO stage. `make signoff`
  from a clean checkout at `dbee5fa` (R35) rebuilt it with the same netlist,
  DEF and views, ran the second ECO pass by itself (`ECO_PASSES`), and
  signed it off again: SIGNOFF PASS, 29 checks. R38 did the same from a
  clean checkout at `a446d0f`, with the same netlist, DEF and views.
- The top's last sign-off of its physical and timing checks is R32 (the top
  rebuilt with the placement of R29 and the tree of R28, three ECO passes, on
  the views and GDS of the signed-off partition). Setup and hold pass at every
  corner (+5.3 ps of setup at SS and of hold at FF), and so do placement,
  grid, macros, power, parasitics, LVS, routing, DRC, clocks and levels.
  `check-timing-flat` passes in both modes at SS and FF (+0.1 ps of setup at
  SS). One pin is 14 ps over the slew limit, and the static drop is 4.85% on
  VDD and 5.03% on VSS against 2.0%.
- The drop counts each partition with its own run's power (171.4 mW, most of
  it in its sixteen 64x64 macros) for the first time. The top's grid was
  sized for 64 mW of macro power a partition, and R31's 1.65% counted the
  partitions at 0 W.
- The ECO stage's setup repair had sized the egress select on estimates of
  the nets whose drivers it resized. The top now repairs setup ahead of slew,
  which took it from -47.2 to +5.3 ps in one pass (R32).
- The top's grid is redesigned for that power (R36: M8 and M9 straps of 0.48 um
  at 1.04 um, M7 at 2.7 um over the partitions). In own sessions on R32's
  database it reads 9.45 mV with each partition's current on its pins
  (`make check-top-grid`) and 13.1 mV with the sign-off's one node a
  partition, against 14 mV.
- **The top routes again (R39).** R37's global route did not converge on any
  grid: with one four-way merge in the egress, two nets a bit crossed the
  middle of the east strip (1,193 to 1,226 after global placement). The egress
  now merges the drains in two kept pairs, partitions 0 and 1 and partitions
  2 and 3, proved equivalent to the old merge (`make check-rtl-equiv`), and
  721 nets cross the middle after the tree. On the R36 grid the global route
  converged after 4 extra iterations with no overflow, and the detailed route
  ended with 0 violations. One ECO pass took it to +3.2 ps of setup at SS
  and +2.8 ps of hold at FF with 0 markers, on the flow's extraction. Its
  final stage, GDS and sign-off had not finished when this was written.
- The top's placement was fixed where the new placement showed faults (R39):
  global placement density 0.55 (the ingress no longer spills into the south
  strip), scan-input port buffers at their ports, and the egress load muxes
  of `rebuilt_ready` at the median of their loads. The top is placed at
  +75.6 ps against +85, reads +35.6 ps after the tree against +40 and -9.1 ps
  on the global route's parasitics, with hold +9.9 and +4.1 ps at FF.
- The top's tree stage balances the four partition clock pins, whose routed
  arrivals spread from 191.9 to 218.3 ps in R32 and made most of the flat
  skew (R37 and R39: +0.7 and +0.8 ps from the latest pin after the tree).
- The RTL is frozen at `87b5fe0` and has changed since only where section 14
  of the specification lists a reason (R17, R22, R39). The bench, coverage
  and mutants pass on it (R22, R25, and on the egress pairs of R39).
- `make signoff` from a clean checkout has passed the partition (R35, R38)
  but has not yet built the top to the end. A clean run started at `9c5571c`
  reran only the partition's place stage, whose database came out
  byte-identical, and placed the top as R39 did; it was still running when
  this was written.

## Targets and measured results

The targets of the specification are listed against the latest measured
figures in the following table, each with its run and the commit of its
flow or RTL.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, 10+4 stripe at 64 lanes | 640 cycles | 640 cycles | R11, R18 `0147fe0` |
| Testbench | BENCH PASS | 12 of 12 runs at 64 lanes, 12 of 12 at 32 lanes | R18 `0147fe0` |
| Coverage from the bench | 90% lines and branches | top 99.8% and 99.5%, partition 100% | R18 `0147fe0` |
| Mutants | 26 of 30 (top), 14 of 20 (partition draw) | top 28 of 30 and 19 of 20, partition 28 of 30 and 18 of 20 | R18 `0147fe0` |
| Port-to-write latency | at most 7 cycles | 6 cycles, asserted in every bench run | R18 `0147fe0` |
| Cells | partition about 26,000, top about 41,000 | partition 25,511 at synthesis, 31,480 routed; top 43,401 at synthesis, 53,632 routed | R30, R32 |
| Outline | partition at most 15,300 um2, top at most 104,700 um2 | 15,286.8 um2 and 104,654.0 um2 | R20, R19 |
| Setup WNS at SS, placed | +85 ps | partition +85.5 ps; top +85.9 ps (R32), +75.6 ps on the current flow (R39) | R27 `b81ad7a`, R32 `8178fe0`, R39 `9c5571c` |
| Setup WNS at SS, after the tree | +40 ps | partition +42.2 ps; top +2.6 ps (R32), +40.4 ps with the tree of R33 on R32's placement, +30.5 ps with the budgets' reference pin taken on the stage's parasitics; +35.6 ps on the current flow | R27, R32, R33 `8f40a08`, R39 `9c5571c` |
| Setup WNS at SS, routed and extracted | 0 | partition +11.8 ps (sign-off); top +5.3 ps (sign-off, after three ECO passes); flat +0.1 ps (`check-timing-flat`) | R30 `5248956`, R32 `2db7896` |
| Hold, every corner | 0 | partition +4.3 ps at FF; top +5.3 ps at FF (sign-off) | R30, R32 |
| Insertion delay | 595 ps to every sink, skew 100 ps, partition 250 ps | flat 445.3 ps with 115.3 ps of skew at SS; partition 229.2 to 229.7 ps in the flat tree, 253.2 ps alone with the SDC's input driver on its clock port (`check-insertion`, top of R32 with the partition of R30) | R32, R30 |
| Clock-pin slew at TT | 60 ps | both levels pass | R30, R32 |
| SLVT share | at most 35% of cells | partition 3.8%, top 7.0% (flow's count) | R20, R32 |
| Hold buffers | under 10% of cell area | partition 4.92%, top 2.7% (241.0 um2, flow's count) | R20, R32 |
| Static IR drop | partition 1.0%, top 2.0%, sum 3% | partition 0.55%; top 5.03% (worst rail, sign-off, each partition at its run's 171.4 mW) | R30, R32 |
| Estimated against extracted slack | 30 ps on 1,000 endpoints, mean 10 ps | partition 27 outside, mean -2.9 ps; top 65 outside, mean +10.8 ps | R20, R32 |
| DRC, LVS, routing | clean | partition clean; top clean, 0 router markers on R32's grid; on the current flow and the R36 grid, global route without overflow and detailed route with 0 violations, not yet signed off (R39) | R30, R32, R39 |
| Sign-off | SIGNOFF PASS | partition **SIGNOFF PASS** (R30, and from a clean `make signoff` in R35 and R38); top not signed off (R32 physical and timing checks: electrical, one pin, and IR drop open; slack, clocks, levels, DRC pass) | R30, R32 |

## Repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, constraints, design review, integration notes (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file; `sim/` own models of the two SRAM macros |
| `tb/` | self-checking top-level testbench with its own reference functions |
| `model/` | Python reference model of the function with its selftest |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Tcl flow library: technology set-up, stages, per-block setup and floorplan |
| `scripts/` | the project's own checks and their helpers |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | run table and records |

## Tools and commands

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout's Python module, Python 3 and the machine's `signoff`
command, which is the sign-off: only SIGNOFF PASS is signed off.

The test command is `bash .ci/run`. It runs `signoff run --only
lock,design,bench,coverage,mutants` on the top and `--only
lock,design,bench,coverage` on the partition, the model selftest, the partition
through global placement, `signoff run --early` on both levels, the floorplan
check, the scan shift simulation of the placed partition, the four-state reset
simulation of the top, the bench at 32 lanes, and the bad-input cases of the
project's own checks. It ends with a line `N passed, M failed`.

Flow stages: `make tech`, `make synth|floorplan|gpl|place|tree|cts|grt|route|eco|final|gds
BLOCK=rebuild_partition|imber_ecr` (`eco` repairs the routed database in passes, at most
`ECO_PASSES`, default 3, until its finish step leaves no negative WNS and no pin over its
limit), `make abstract BLOCK=rebuild_partition`
(LEF and one Liberty view a corner, each in a session of its own, from
`ABSTRACT_SOURCE`, default `6_final`), `make views BLOCK=...` (hand-off GDS,
LEF, Liberty, netlist, SPEF and SDC in `build/NAME/handoff/`) and `make
signoff`, which builds both levels to GDS, the partition first, runs `signoff
run` on each and then the project's own checks. Stages rerun when the content
of their inputs changes. `NUM_THREADS` (default 6) pins the thread count.
`make power-sources` copies the bump feed points of the top's floorplan into
`signoff/imber_ecr.power.toml`, which the top's sign-off configuration
includes. `make readme-image` makes the README's small picture from the
routed picture of the top. `make signoff` from a clean checkout has passed
the partition (R35, R38) and has not yet built the top to the end.

The project's own checks cover what the sign-off command does not measure.
Each prints a verdict line for each target and fails when it cannot run, and
each has a `-bad` target that passes only when the check fails on a bad input.

| Target | Check |
|---|---|
| `check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, routing layers |
| `check-scan` | flushes patterns through every scan chain of a stage netlist |
| `check-reset-x` | four-state reset simulation of the top in Icarus: no control output unknown after each reset |
| `check-lanes` | the twelve bench runs with `LANES` set to 32 in a copy of the sources |
| `check-timing-flat` | both netlists with their extracted parasitics, SS and FF, func and shift |
| `check-insertion` | insertion delay and skew to every flop and macro, measured flat |
| `check-correlation` | estimated against extracted slack on the 1,000 worst setup endpoints |
| `check-shares` | SLVT share of cells and hold-buffer share of cell area |
| `check-margins` | setup WNS of each stage against its margin |
| `check-top-grid` | the top's static drop with each partition's current drawn along its M6 supply pins |
| `check-rtl-equiv` | sequential equivalence of the egress arbiter against its four-way merge at `299ec95` (Yosys `equiv_induct`) |
| `fit-rc` | per-layer R and C fitted to OpenRCX extraction, into `flow/tech/layer_rc.tcl` |
