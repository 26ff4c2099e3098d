===============================================================
R43: the top with its own layer fit, on the flow of ``d10a6dd``
===============================================================

A scratch clone of ``d10a6dd`` built the top from R40's scratch global
placement with the top's own layer R and C (``flow/tech/layer_rc_imber_ecr.tcl``,
fitted on R41's final top), at 6 threads, on the partition views and GDS of
R33 (the partition of R41's sign-off). Its global placement was taken from
the scratch of R40 that had the same fit; the place, tree, clock-tree and
global-route stages ran from the committed stage scripts of ``d10a6dd``. A
second clone ran the place stage of ``093ce07`` on the same global placement
at 2 threads.

1. Figures
==========

Setup at SS and hold at FF from each stage's summary (ps).

=============================  ===========  ===========  ===============================================
Stage                          Setup (SS)   Hold (FF)    Note
=============================  ===========  ===========  ===============================================
place, ``d10a6dd``             +75.5        --           ``u_partition0`` to the grant copies of slices
                                                         12 to 16 and 0 (``gen_slice[12].grant[0]_reg``)
place, ``093ce07``             +85.5        --           one more pass after the mirroring
tree and clock tree            +40.2        +10.0        on the +75.5 placement; ``check_setup`` clean
global route, before repair    -56.3        -63.6
global route                   +0.8         +3.2         5 extra iterations, no overflow, 1,056,325 um
=============================  ===========  ===========  ===============================================

2. What was read
================

* The place stage of ``d10a6dd`` ended at +75.5 ps, although its second
  setup pass had ended at +85.475 ps and a third pass (a scratch setting of
  ``repair(setup_passes)`` 3) found no endpoint under +85 ps. The stage
  mirrors cells after its last pass (``optimize_mirroring``, 15,234 cells).
  A repair on the saved database in an own session found the six grant
  copies at +75.476 ps and brought them to +101.6 ps with three buffers, and
  the stage's WNS to +86.4 ps. ``093ce07`` adds that pass to the stage when
  it is short of its margin after the mirroring.
* In the scratch of R40 with the same fit, the clock-tree stage had stopped
  on ``check_setup``, with ``u_job_table.gen_entry[50].u_gate.u_icg_clone6``
  unclocked. Here, with the clock-gate copies kept off each other's points
  (``d10a6dd``), the clock-tree stage's ``check_setup`` was clean.
* The global route's repair took the top from -56.3 ps to +0.8 ps of setup
  and from -63.6 ps to +3.2 ps of hold at FF. R40, with the platform's
  layer values, read -79.7 ps and -29.0 ps before that repair and +0.5 ps
  after it.

3. Detailed route and ECO stage
===============================

The detailed route of the global-route database ran at 6 threads in 1 h
31 min and ended with 0 violations. Extracted by OpenRCX, the routed top
read -38.0 ps of setup at SS and -15.8 ps of hold at FF before the ECO
stage (R40, with the platform's values: -5.4 ps and -1.1 ps).

The ECO stage of ``d10a6dd`` stopped in its first setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place9175/Y'
    and net 'net9174' at grid (248235, 52155): found route to 1 pins, expected 2

With ``7a7ca1f`` the stage caught the error and ran the repair again
without rebuffering; the repair then read +10.7 ps of setup, the hold
repair +5.2 ps at FF with 195 hold buffers and the shift-mode hold repair
+1.7 ps, and 920 cells changed, whose 1,704 nets were routed again. That
route stopped in its second optimization iteration on DRT-1231 at
``u_ingress.copy_decode[2175]_reg/D``, an untouched flop, and its restart
was stopped by hand at its first iteration to free the cores, so R43 has no
ECO result on extracted wires.
