# Imber-ECR

Imber-ECR is the Reed-Solomon erasure-coding rebuild engine of a data-processing
unit, in ASAP7 at 1.06 GHz. It rebuilds up to four lost fragments of a GF(2^8)
stripe of up to 12 data and 4 parity fragments. The top level `imber_ecr` takes
job descriptors over AXI4-Lite, inverts the surviving submatrix by Gauss-Jordan
elimination into recovery rows held in three 256x32 SRAMs, checks the CRC32C of
every incoming 4 KB chunk and broadcasts each 512-bit beat to four instances of
the hardened partition `rebuild_partition`. Each partition scales the beat in 64
GF(2^8) multiply lanes, accumulates it in sixteen 64x64 two-port SRAMs (two banks
of eight) and drains the rebuilt chunk with its CRC32C.

![imber_ecr after detailed routing](doc/images/imber_ecr_routed.png)

The picture shows `imber_ecr` after detailed routing (run R15): the four
partitions in one column with 12 um channels, the ingress and the three
coefficient macros in the west strip, the egress in the east strip and the
control logic in the south strip. Hardly any wire crosses a partition, because global
routing counts M7 over the partitions as blocked, so every net between the
strips runs through the channels and round the column. The placed top is in
`doc/images/imber_ecr_placed.png` (run R14) and the routed partition, with its
eight accumulator macro columns in mirrored pairs around their pin channels,
in `doc/images/rebuild_partition_routed.png` (run R20).

**Status: not signed off.** Both levels are placed at full size within the
5% window of the period: the partition at +82.2 ps (R20) and the top at
+33.1 ps with views of the routed partition (R14). The partition was rebuilt
with clock gate copies, M5 straps over its macros and a second budget split,
routed, streamed to GDS and signed off in full (R20). Setup passes at
+0.03 ps and clock-pin slew at 53.6 ps. The run fails on the slew of
`scan_en` at the gate copies (0.86 ns on 223 pins), hold at the fast corner
(-2.1 ps on 3 endpoints) and static drop on VSS (1.04% against its 1.0%
share). Its other 24 checks pass, DRC and LVS included. The top now has its clock
tree, detailed routing, extraction and GDS, and its first full sign-off run
(R15). That run ends in SIGNOFF FAIL with slack, clocks, electrical, IR, DRC,
routing and levels open: setup -379.1 ps at SS and hold -290.8 ps at FF,
because the clock trunk and tap wires detour round the partitions instead of
crossing them on M7, and DRC and routing markers on the trunk's double-width
rule. Gatesim, equivalence, RTL comparison, LVS, crossings, power, the bench,
coverage and mutants pass on the top, and the project's scan flush passes
on all 20 chains of its final netlist. The RTL is frozen at commit `87b5fe0`,
and changed since then only where the specification's freeze section lists
a reason (R17: every clock-gate enable of the top from flops).
Figures below come from the runs named in `runs/index.rst`, made on the
commits that they name.

## Targets and measured results

The targets of the specification and the latest measured figures are listed
in the following table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, 10+4 stripe at 64 lanes | 640 cycles | 640 cycles (`FIGURE stripe_cycles 640`, `FIGURE lanes 64`) | R11 |
| Testbench, twelve runs | BENCH PASS | 12 of 12 pass, 16 of 16 sign-off items; 12 of 12 at 32 lanes | R18 |
| Coverage from the bench | 90% lines and branches | 99.8% lines, 99.5% branches (top); 100% (partition) | R18 |
| Mutants | 26 of 30 and 14 of 20 | top 28 of 30 and 19 of 20, partition 28 of 30 and 18 of 20, 7 survivors listed | R18 |
| Port-to-write latency | at most 7 cycles | 6 cycles, held by two assertions in every bench run | R11 |
| Partition cells | about 26,000 | 25,512 in the synthesis netlist as sign-off counts them (LANES 64, the upper bound); 30,264 routed | R12, R20 |
| Top cells | about 41,000 (82,000 locked), from synthesis of the frozen RTL | 41,165 at synthesis of the frozen RTL; 42,859 after the gate-enable change | R11, R17 |
| Partition utilization | 52% | 52.5% placed, core 199.7 x 75.6 um | R20 |
| Channels between partitions | at most 12 um | 11.98 um | R04 |
| Setup WNS at SS, placed | +85 ps | partition +82.2 ps; top +33.1 ps | R20, R14 |
| Setup WNS at SS, after the tree | +40 ps | partition +45.0 ps; top -110.1 ps after repair | R20, R15 |
| Setup WNS at SS, routed and extracted | 0 | partition +0.03 ps; top -379.1 ps (sign-off) | R20, R15 |
| Hold, every corner | 0 | partition -2.1 ps at FF on 3 endpoints; top -290.8 ps at FF (sign-off), +9.6 ps after the tree | R20, R15 |
| Insertion delay, skew | 595 ps, 100 ps (partition share 250 ps) | partition 237.6 ps and 125 ps spread at SS; flat 998.7 ps and 388.1 ps skew at SS (`check-insertion`), with the partition of R12 | R20, R15 |
| Clock-pin slew at TT | 60 ps | partition 53.6 ps, no pin over | R20 |
| SLVT share | at most 35% | partition 3.8%, top 12.4% on the final netlists | R20, R15 |
| Hold buffers | under 10% of cell area | partition 4.92%, top 2.52% on the final netlists | R20, R15 |
| Static IR drop | 2.0% top, 1.0% partition | partition 1.04% on VSS, 0.77% on VDD; top 10.56% on VSS | R20, R15 |
| Estimated against extracted slack | 30 ps, mean 10 ps | partition: 27 of 1,000 endpoints outside, mean -2.9 ps; top: 640 outside, mean +52.4 ps | R20, R15 |
| DRC, LVS, antenna, routing | clean | partition clean; top LVS and antenna clean, 121 DRC and 32 router markers on the clock's double-width wires | R20, R15 |
| Sign-off | SIGNOFF PASS | partition SIGNOFF FAIL (electrical, hold, IR on VSS); top SIGNOFF FAIL (slack, clocks, electrical, IR, DRC, routing, levels) | R20, R15 |

Every open item stands in `signoff/pending` with its figure.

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

Flow stages: `make tech`, `make synth|floorplan|gpl|place|cts|grt|route|final|gds
BLOCK=rebuild_partition|imber_ecr`, `make abstract BLOCK=rebuild_partition`
(LEF and one Liberty view a corner, each in a session of its own, from
`ABSTRACT_SOURCE`, default `6_final`), `make views BLOCK=...` (hand-off GDS,
LEF, Liberty, netlist, SPEF and SDC in `build/NAME/handoff/`) and `make
signoff`, which builds both levels to GDS, the partition first, runs `signoff
run` on each and then the project's own checks. Stages rerun when the content
of their inputs changes. `NUM_THREADS` (default 6) pins the thread count.
`make power-sources` copies the bump feed points of the top's floorplan into
`signoff/imber_ecr.power.toml`, which the top's sign-off configuration
includes. `make signoff` has not yet run from a clean checkout.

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
| `fit-rc` | per-layer R and C fitted to OpenRCX extraction, into `flow/tech/layer_rc.tcl` |
