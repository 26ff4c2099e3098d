=================================================================
R38: the partition from a clean checkout with the split ECO stage
=================================================================

``make signoff`` was started at 11:31 in a new clone of commit ``6fddaa8``,
with build/ a new link to an empty folder under /var/cache,
``NUM_THREADS=8`` and an empty HOME (``make tech``, then ``make
signoff``). Before its partition reached the ECO stage, make was held and the
clone was brought to ``a446d0f``, which adds the split of slow wires to the
ECO stage (``flow/stages/eco.tcl``) and changes only top files besides. No
input of the partition's stages before the ECO stage changed between the
two commits, so every partition stage of this run is that of a clean build
at ``a446d0f``. The partition does not set ``repair(eco_split_buffer)``, so
its ECO stage takes the same path as before; its summary gains the line
``eco_split_nets 0``.

1. Stages
=========

The 259 ``FLOW-SUMMARY`` and ``cells changed`` lines of the partition's part
of the R35 log stand in the R38 log in the same order and with the same
values (compared with ``diff``); R38 adds only the two lines
``eco_split_nets 0`` of its ECO passes. Among them: placed +85.5 ps, after the tree +42.2 ps with hold +3.9 ps at FF,
global route +0.3 ps, routed -10.0 ps, before the ECO repair -4.7 ps with
hold -1.9 ps at FF on the route's extraction, first ECO pass +11.2 ps,
second pass +11.4 ps with hold +4.3 ps at FF.

The first ECO pass changed 140 cells and left the two scan-enable pins over
the slew limit; ``scripts/eco_open.py`` read it as open and make ran the
second pass, which changed 7 cells and left none::

    FLOW 140 cells changed, 274 nets on them routed again
    FLOW marker round: 585 nets lose their wires
    OPEN  eco_open build/rebuild_partition/reports/5_eco_summary.rpt: scan_en_limit_pins 2
    FLOW 7 cells changed, 14 nets on them routed again
    PASS  eco_open build/rebuild_partition/reports/5_eco_summary.rpt: no negative WNS, no pin over its limit

2. Against the signed-off partition
===================================

The SHA-256 sums of ``6_final.v``, ``6_final.def``, the LEF and the three
Liberty views equal those of R30's second pass (``part33``) and of R35. The
SPEF and GDS differ, as in R35, in their date records.

3. Sign-off
===========

``make signoff`` ran ``signoff run signoff/rebuild_partition.toml -j 8
--out build/signoff/rebuild_partition``::

    SIGNOFF PASS rebuild_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` check compared the run with the recorded figures of R30 and
passed its 16 items. The top's part of the same ``make signoff`` went on at
``a446d0f`` and is not part of R38 (see R37 for why it was stopped at the
global route).
