===================================================================
R45: ``make signoff`` from a clean checkout, brought to ``7a7ca1f``
===================================================================

A clean clone of ``2b9ad04`` with ``build/`` a link to an empty folder under
/var/cache ran ``make tech`` and ``make signoff`` at ``NUM_THREADS=8`` with
an empty HOME, from 08:57 on 27 December. At 09:16, during the partition's
global route, the clone was brought to ``7a7ca1f``, whose only change is
``flow/stages/eco.tcl`` (the setup repair's restart after RSZ-0074); no
stage had read that file yet, so every stage of the run took the files of
``7a7ca1f``.

1. Partition
============

The partition's set-up is R41's (SDC, layer values), and its stages ran
again, since the flow library and the set-up file changed. Setup at SS and
hold at FF from each stage's summary (ps):

==============  ===========  ==========  ======================================
Stage           Setup (SS)   Hold (FF)   R41
==============  ===========  ==========  ======================================
global place    +1.9         --          +1.9
place           +85.5        --          +85.5
clock tree      +42.2        +3.9        +42.2
global route    +0.3         -4.9        +0.3, hold +5.7
detailed route  0 viol.      --          0 violations
ECO, before     +5.4         -3.1        --
final           +16.6        +4.2        +11.4 (flow), +11.8 and +4.3 sign-off
==============  ===========  ==========  ======================================

The ECO stage's figures before its repair are on the routed database's own
extraction. Up to the clock tree the partition repeated R41 to the tenth of a ps. The
global route's hold at FF differs (-4.9 against +5.7 ps), from the shift-mode
hold repair's setup margin of ``c872474``, the only change that acts there.
The ECO stage's route stopped twice on DRT-1231, at
``gen_slice[5].u_slice.scaled_beat[4]_reg/SI`` (the pin of R34) and
``gen_slice[5].u_slice.merged[14]_reg/SI``, and its third attempt finished;
the finish step's marker round took the wires of 1,084 nets and left 0
violations and 0 non-default-rule markers, and ``scripts/eco_open.py``
asked for no second pass. The
final partition has 31,074 cells, 3,638 hold buffers (265.2 um2) and 3.8%
SLVT cells.

Its views, GDS and sign-off followed: **SIGNOFF PASS rebuild_partition: 29
passed** (``signoff 1.6d``; not applicable: frozen, antenna, rebuilt,
levels, faults). Sign-off figures: setup +16.6 ps at SS and hold +3.9 ps at
FF in the functional mode, static drop 0.553% (3.871 mV), 171.2 mW, clock
latency 185.8 ps with 79.5 ps of skew.

2. Top
======

The top's synthesis and floorplan followed, and its global placement had
started at 11:57 when this record was written; the run goes on from its
stamps.
