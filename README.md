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

<img src="doc/images/imber_ecr_small.png" alt="imber_ecr after detailed routing and its ECO stage" width="480">

The picture shows the top of run R50 (`0ad6c2e`) after detailed
routing and its ECO stage: the four partitions in one column with 12 um
channels, the ingress and the coefficient SRAMs in the west strip, the egress
in the east strip and control in the south strip, with the clock trunk and
the crossing nets on M7 over the partitions. It was made by `make
readme-image` from `doc/images/imber_ecr_routed.png`.

## Status

**Both levels are signed off on the current RTL: SIGNOFF PASS for
`rebuild_partition` and for `imber_ecr` in R50, built from a clean checkout
at `0ad6c2e`.** The project's own correlation check fails at both levels.
No release has been made. Every open item stands in `signoff/pending` with
its figure.

- **Partition `rebuild_partition`: SIGNOFF PASS** (R50): setup +21.1 ps at
  SS, hold +5.4 ps at FF, static drop 0.553%, 31,135 cells.
- **Top `imber_ecr`: SIGNOFF PASS** (R50): setup +1.4 ps at SS, hold +1.9 ps
  at FF, static drop 1.86%, 51,757 cells, 0 DRC and routing markers. Its
  figures in `runs/signoff.csv` were written by the sign-off command's
  `--record` run on this layout, and a run that compares them passed with
  30 checks (`SIGNOFF PASS imber_ecr: 30 passed`).
- **Own checks on R50:** flat timing, insertion delay and skew, stage
  margins, shares, the top's grid, the four-state reset and the scan
  flushes of both levels pass; correlation fails (below).
- **Core reset:** a core reset of the minimum 3 cycles raises no IRQ_STATUS
  bit at either phase of the clocks (`5587762`); the bench's `counters` run
  applies it at both phases at 64 and 32 lanes.
- **ECO:** the ECO stage of the flow (`make eco`) is the only ECO of the
  delivered layout; no ECO script or metal-change patch is kept outside
  the flow.
- **Correlation** (`check-correlation`) fails at both levels: partition 19
  of 1,000 endpoints outside 30 ps (mean -2.7 ps) and top 55 (mean +4.5
  ps), both R50. R46 found the causes: wires whose neighbours
  differ from the typical net's, the clock rule's spacing on the top's
  trunk, and the sink paths of long nets with many sinks. No per-layer fit
  closes them, and the item stays open after three set-ups have missed it
  at each level.
- **Mutants:** one partition survivor is caught by a check in the bench,
  and the six others change no port and are proved equivalent (`make
  check-mutant-proofs`, R48). The sign-off command still counts the six as
  survivors.
- The RTL is frozen at `87b5fe0` and has changed since only where section
  14 of the specification lists a reason (R17, R22, R39, and the failing
  `counters` run for `5587762`).

## Targets and measured results

The targets of the specification are listed against the latest measured
figures in the following table, each with its run and the commit of its
flow or RTL. R50 is the clean build of both levels at `0ad6c2e`, on the
current RTL, with their sign-off runs and the project's own checks.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, 10+4 stripe at 64 lanes | 640 cycles | 640 cycles (sign-off `goals`) | R50 `0ad6c2e` |
| Testbench | BENCH PASS | 12 of 12 runs at 64 lanes, 12 of 12 at 32 lanes | R50 `5587762` |
| Coverage from the bench | 90% lines and branches | top 99.8% and 99.5%, partition 100% | R50 `5587762` |
| Mutants | 26 of 30 (top), 14 of 20 (partition draw) | top 28 of 30 and 19 of 20 (93.3% and 95.0%), partition 28 of 30 and 19 of 20 (93.3% and 95.0%); the six survivors left change no port and are proved equivalent (`make check-mutant-proofs`, R48) | R50 `5587762` |
| Port-to-write latency | at most 7 cycles | 6 cycles, asserted in every bench run | R18 `0147fe0` |
| Cells | partition about 26,000, top about 41,000 | partition 25,511 at synthesis, 31,135 routed; top 44,231 at synthesis, 51,757 routed | R50 `0ad6c2e` |
| Outline | partition at most 15,300 um2, top at most 104,700 um2 | 15,286.8 um2 and 104,654.0 um2 | R50 |
| Setup WNS at SS, placed | +85 ps | partition +85.5 ps; top +86.0 ps | R50 |
| Setup WNS at SS, after the tree | +40 ps | partition +42.2 ps; top +40.4 ps | R50 |
| Setup WNS at SS, routed and extracted | 0 | partition +21.1 ps, top +1.4 ps (sign-off); flat +1.4 ps (`check-timing-flat`) | R50 |
| Hold, every corner | 0 | partition +5.4 ps at FF, top +1.9 ps at FF (sign-off); flat +1.9 ps, shift +5.4 ps | R50 |
| Insertion delay | 595 ps to every sink, skew 100 ps, partition 250 ps, port to partition pin 300 ps | flat 423.1 ps, skew 99.8 ps at SS and 83.4 ps at FF; partition 229.4 to 229.8 ps in the flat tree, 230.4 ps alone; port to partition pin 196.3 ps (`check-insertion`) | R50 |
| Clock-pin slew at TT | 60 ps | partition 36.9 ps, top 38.5 ps (sign-off) | R50 |
| SLVT share | at most 35% of cells | partition 3.8%, top 7.8% (`check-shares`) | R50 |
| Hold buffers | under 10% of cell area | partition 5.98%, top 2.63% (`check-shares`) | R50 |
| Static IR drop | partition 1.0%, top 2.0%, sum 3% | partition 0.553% on VSS; top 1.86% on VDD, 1.67% on VSS (sign-off, each partition at its run's 171.2 mW); sum 2.42% | R50 |
| Estimated against extracted slack | 30 ps on 1,000 endpoints, mean 10 ps | partition 19 outside, mean -2.7 ps; top 55 outside, mean +4.5 ps; causes in R46 | R50, R46 |
| DRC, LVS, routing | clean | both levels clean (sign-off) | R50 |
| Sign-off | SIGNOFF PASS | partition **SIGNOFF PASS** (28 checks, and the lock in a run of its own); top **SIGNOFF PASS** (30 checks, the recorded figures compared) | R50 |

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
| `formal/` | harnesses and cases of the mutant proofs |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | run table and records |

## Tools and commands

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD and OpenSTA, Yosys with `read_slang`, SymbiYosys
with Yices and ABC for the mutant proofs, Verilator 5, Icarus Verilog,
KLayout's Python module, Python 3 and the machine's `signoff` command, which
is the sign-off: only SIGNOFF PASS is signed off.

The test command is `bash .ci/run`. It runs `signoff run --only
lock,design,bench,coverage,mutants` on the top and `--only
lock,design,bench,coverage` on the partition, the model selftest, the partition
through global placement, `signoff run --early` on both levels, the floorplan
check, the scan shift simulation of the placed partition, the four-state reset
simulation of the top, the bench at 32 lanes, the mutant proofs, and the
bad-input cases of the project's own checks. It ends with a line `N passed, M failed`.

Flow stages: `make tech`, `make synth|floorplan|gpl|place|tree|cts|grt|route|eco|final|gds
BLOCK=rebuild_partition|imber_ecr` (`eco` repairs the routed database in passes, at most
`ECO_PASSES`, default 3, until its finish step leaves no negative WNS and no pin over its
limit), `make abstract BLOCK=rebuild_partition`
(LEF and one Liberty view a corner, each in a session of its own, from
`ABSTRACT_SOURCE`, default `6_final`), `make views BLOCK=...` (hand-off GDS,
LEF, Liberty, netlist, SPEF and SDC in `build/NAME/handoff/`) and `make
signoff`, which builds both levels to GDS, the partition first, runs `signoff
run` on each and then the project's own checks. Stages rerun when the content
of their inputs changes, and a stopped ECO stage resumes after its last finished pass
and a stopped final stage runs again. `NUM_THREADS` (default 6) pins the thread count.
`make power-sources` copies the bump feed points of the top's floorplan into
`signoff/imber_ecr.power.toml`, which the top's sign-off configuration
includes. `make readme-image` makes the README's small picture from the
routed picture of the top. R50 built both levels from a clean checkout with `make views`, then ran
`signoff run` on each and the project's own checks one by one.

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
| `check-mutant-proofs` | the mutant survivors that change no port, each proved equivalent to the RTL in a SymbiYosys harness (`formal/`) |
| `fit-rc` | per-layer R and C fitted to OpenRCX extraction, into `flow/tech/layer_rc_<level>.tcl` (`RC_BLOCK`) |
