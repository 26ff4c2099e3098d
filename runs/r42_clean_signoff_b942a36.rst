====================================================================
R42: ``make signoff`` from the clean checkout of R41 at ``435bb56``
====================================================================

The clone of R41 was brought to ``435bb56`` (the bit gates of ``b942a36``,
the running marks of the ECO and final stages, the pending rows and the
top's record of R41) and ``make signoff`` was started again at 02:16 on 27
December with ``NUM_THREADS=8`` and an empty HOME. The top's ECO mark
(``build/imber_ecr/eco.running``) was set by hand before make started, so
that the top's ECO stage would show the mark's message when make reached
it.

1. What ran
===========

* The partition's place stage ran again, since ``place.tcl`` changed, and
  make kept every later partition stage. Its views, GDS and sign-off ran
  again: **SIGNOFF PASS**, 29 checks.
* The top's synthesis was kept; its floorplan, global placement, place,
  tree and clock tree stages ran again, since the top's setup changed. The
  top was placed at **+85.0 ps** and read **+40.2 ps** after the tree at SS,
  the figures of R40.

2. Stop
=======

The run was stopped by hand at 03:20 in the top's global route. R40 had by
then shown the same placed and tree figures and was further on, and a fit
of layer R and C to the top's own extraction, which the specification asks
for and R42's flow does not have, was found to cut the top's placed margin
(R40, section 5), so the flow that R42 would sign off is not the one to
release. The top's ECO mark was therefore not
seen at work. The stamps of the partition stay, so a later ``make signoff``
in the same folder goes on from the top's global route while the top's
inputs stay as they are at ``435bb56``.
