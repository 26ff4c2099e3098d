=====================================================
R30: the partition's ECO stage on extracted slew
=====================================================

The routed partition of R27 (``5_route.odb``, flow ``d51946e``) was taken
through the changed ECO stage three times at 8 threads: ``part30`` with
commit ``6d22a12``, ``part31`` with the marker round in the first route's
session, and ``part32`` with commit ``5248956`` (three sessions, 25% slew
margin). Each was followed by the final stage, the GDS, the views in one
session a corner and a full sign-off run.

1. Slew of the scan enable
==========================

R27 left ``scan_en`` at 0.338 ns on 13 gate-copy pins at SS, because slew
was repaired only on global-route parasitics. The stage now repairs slew and
capacitance on the extracted wires first, with ``scan_en`` free of its case
analysis. With a 10% margin it found 16 nets and added 12 buffers, and SS
passed in sign-off, but one of its own new nets failed at FF::

    fail slew/func/FF: 12 pins over; worst e2_data[344]_reg/SE 0.3286 ns (at most 0.32)

That net (``net5718``, driven by the repair's ``wire5719``, BUFx24, 71 SE
pins and 97 fF) was sized on a Steiner estimate, and its routed wires read
14% more slew. The flow's extraction read the same 328.6 ps as sign-off. At
a 25% margin the repair found 103 nets and added 101 buffers.

2. Markers
==========

The route after the repair ended, as in R27, after 60 passes with 36
markers. 24 were spacing markers of the clock nets with the tree's
non-default rule against the rails or a neighbour, every one with a gap of
at least the layer's own spacing (18 nm on M1 and M2). The other 12 were
real: an M2 short between ``net5763`` (``scan_en``) and a hold buffer's net
at the SE and SI pins of ``u_drain.incoming[110]_reg``, with ``hold9885``
placed under it, two more shorts on M3 and M4, and cut-spacing markers on
V5. R27's report had the same short, which its final stage carried over.

The stage now counts the non-default-rule markers apart
(``ndr_spacing_markers``, which a made-up marker of 10 nm failed), and takes
the wires of every signal net at a remaining marker, the marker's own and
those of every standard cell within 0.6 um across and 0.3 um along the rows,
and routes them again. Run in the session of the first route, two such
rounds kept all 36 markers (``part31``). In a new session from the saved
database the same 89 nets routed to 0 markers in 13 minutes, and the
non-default-rule markers were gone too. ``eco_finish.tcl`` therefore runs the
round, the extraction and the timing in a session of its own.

3. Results
==========

The following table gives the figures of R27 and of the two rebuilds that
reached sign-off.

=============================  ======================  ======================  ======================
Figure                         R27                     part31                  part32
=============================  ======================  ======================  ======================
ECO cells, nets                31, 64                  45, 88                  140, 274
route markers, then round      25 (all rule)           36, then 0              196, then 0
setup, SS (sign-off)           +11.7 ps                +12.4 ps                +11.7 ps
hold, FF (sign-off)            +3.3 ps                 +4.1 ps                 +5.3 ps
signal slew                    0.338 ns, 13 pins SS    0.3286 ns, 12 pins FF   0.3227 ns, 2 pins FF
verdict                        OPEN, 27 passed         OPEN, 28 passed         OPEN, 28 passed
=============================  ======================  ======================  ======================

In ``part32`` the route stopped twice on DRT-1231, at the SI pins of two
scan flops beside new buffers (``gen_slice[5].u_slice.scaled_beat[4]_reg``
and ``merged[14]_reg``), and each restart took about 20 minutes. It ended
with 196 markers, and the finish session took the wires of 585 nets at them
and routed them to 0 markers. The rerouted nets left the scan enable of two
gate copies of ``u_beat_gate`` just over the limit::

    fail slew/func/FF: 2 pins over; worst u_beat_gate.u_icg_clone33/SE 0.3227 ns (at most 0.32),
      u_beat_gate.u_icg_clone32/SE 0.3216 ns (at most 0.32)

The finish step's own count with ``scan_en`` free warned of the same two
pins (322.7 and 321.6 ps).

4. Second pass
==============

The stage was run a second time on ``part32``'s result (``part33``): its
``5_eco.odb`` was copied as ``5_route.odb`` into a new build folder and the
three sessions of the stage, the final stage, the GDS and the views were run
on it with the same flow. The repair found 12 slew violations and added 7
buffers (7 cells, 14 nets), the route ended with 0 markers, and the finish
step counted no pin over a limit with ``scan_en`` free. Sign-off passed
every check but ``electrical``, which failed only because its pending row
had nothing left to cover. With the row removed, ``signoff run
signoff/rebuild_partition.toml -j 8 --record`` passed::

    SIGNOFF PASS rebuild_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are given in the following table.

=============================  ======================
Figure                         part33
=============================  ======================
setup, SS (sign-off)           +11.8 ps
hold, FF (sign-off)            +4.3 ps
signal slew                    passes
flow's final stage, setup SS   +11.4 ps
=============================  ======================

``make`` runs the stage once. The second pass was started by hand as
above, and the flow does not yet repeat the stage by itself.

In every rebuild the flow's own extraction had read -4.7 ps of setup at SS
after the ECO route (``part31``),
against +12.4 ps in sign-off. Its input budgets took their
reference register at the mean clock arrival while the SDC was read without
parasitics. The final stage now reads the SDC again after the SPEF (R31),
and read +11.2 ps in ``part32`` against sign-off's +11.7 ps.

5. Not checked
==============

- The made-up marker test of ``ndr_spacing_markers`` was run once by hand;
  no test in the repository repeats it.
- ``part30`` stopped at the stage's marker check and was not signed off.
- Every DRT-1231 stop so far was on an SE or SI pin of a scan flop beside a
  cell that the repair added. Taking the wires of the nets on such
  neighbours before the first route may avoid the restarts; it was not
  tried.
