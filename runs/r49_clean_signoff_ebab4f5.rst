===================================================================
R49: ``make signoff`` from a clean checkout at ``ebab4f5``
===================================================================

A clean clone of ``e500cdd`` with ``build/`` a link to an empty folder under
/var/cache ran ``make tech`` and ``make signoff`` at ``NUM_THREADS=8`` with
an empty HOME, from 18:21 on 27 December. At 18:53, before the top's first
stage, the clone was brought to ``ebab4f5``, which changes only comments in
the top's setup file. Every stage of the run took the files of
``ebab4f5``. The commits after it up to the end of that session change no
stage input (flow library, stage files, set-up, block settings, SDC, RTL).

1. Partition
============

The partition's stages and sign-off repeated R45 to the tenth of a ps.
Setup at SS and hold at FF from each stage's summary (ps):

==============  ===========  ==========  ==================================
Stage           Setup (SS)   Hold (FF)   R45
==============  ===========  ==========  ==================================
place           +85.5        --          +85.5
clock tree      +42.2        +3.9        +42.2, +3.9
global route    +0.3         -4.9        +0.3, -4.9
final           +16.6        +4.2        +16.6, +4.2
==============  ===========  ==========  ==================================

The ECO stage's route stopped twice on DRT-1231 at the same two pins as in
R45, and its marker round left 0 violations. The sign-off run passed::

    SIGNOFF PASS rebuild_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +16.6 ps at SS, hold +3.9 ps at FF and a static drop of 0.553%.

2. Top
======

The top builds the scan enable's tree by location (R47) and keeps 20 ps of
setup in its ECO stage. Its stages so far (ps):

==============  ===========  ==========  ==================================
Stage           Setup (SS)   Hold (FF)   R45
==============  ===========  ==========  ==================================
place           +85.7        --          +85.0
clock tree      +40.1        +9.9        +38.0, +9.9
global route    +2.1         +5.0        -2.0, +5.0
==============  ===========  ==========  ==================================

The top met the placed and tree margins (+85 and +40 ps) for the first time
in a clean run. Global route had no overflow after three extra iterations
(1,047,526 um) and read +4,793.0 ps of shift-mode setup with the enable
free, where R45's routed top read +45.7 ps. The later stages were running
when this record was written (section 3).

3. Scratch copy of the top
==========================

A scratch copy of the same flow built the top from R45's global placement
at 6 threads, about an hour ahead of the run. It placed at +85.7 ps and
read +40.1 ps after the tree, as the run did, +0.2 ps after global route
and -74.0 ps extracted before its ECO stage. Its ECO route stopped three
times on DRT-1231, each time on the SE pin of a scan flop whose net had
kept its wires (``u_ingress.second[37]_reg``, ``in_data[797]_reg``,
``u_ingress.copy_decode[901]_reg``), and the fourth attempt, the last that
``route_eco_nets`` allows, ran to its end at 22:39. The finish step's marker
round then took the wires of 19,766 nets, and the copy was stopped there to
free its threads. Every SE pin now sits on a leaf net of the enable's tree,
about 60 pins over a 15 um tile, so a marker anywhere in the tile can make
the router reroute such a net. That would explain why the stops fall on SE
pins, but a trial on the copy's routed database showed it wrong. With the
wires of all 166 leaf nets of the enable and of 4,050 shift nets beside the
818 changed cells removed before the route (a scratch branch, not in the
repository), the route stopped in its first iteration on the same pin,
``u_ingress.second[37]_reg/SE``, whose net then had no wires. The cause lies
at the pin itself, most likely in the cells that the ECO placed beside it,
and it was not found before the end of the session.

4. State at the end of the session
==================================

The top's ECO stage started at 21:54 from the routed database's own
extraction (-88.1 ps at SS, TNS -1,063.0 ps, hold -12.3 ps at FF, shift
setup +4,791.1 ps), and it was running when this record was written. The
Makefile of ``bc91d6b`` keeps each finished ECO pass with its stamp and
resumes after it, but this run's make had read the Makefile before that
commit, so ``clean54_checkpoint.sh``, a script outside the repository, makes
the same copy when the make's pass summary of each pass appears. Its route
had stopped twice on DRT-1231 by 23:00, on the SE pins of
``u_ingress.copy_decode[901]_reg`` and ``u_job_table.entry_lost[479]_reg``,
and its third attempt routed to its end at about 23:30 (1,558 nets). The
finish step followed. The session ended with it, and the machine was
replaced before the next session, so the run's build folder was lost and the
top of R49 has no ECO result and no sign-off. R50 built both levels again.
