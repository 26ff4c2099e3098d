=====================================================================
R39: the egress merge in pairs, and the top's placement made to hold
=====================================================================

R37 found that the top's global route did not converge on any grid once the
current flow placed it, and that the overflow sat where the east strip's
vertical nets cross the middle of the column. This run found the cause in
the egress arbiter's merge, changed the RTL there (``02652c0``), and then
fixed the three placement faults that the new placement showed
(``9c5571c``). The top was built from synthesis in scratch checkouts with the
views and GDS of the signed-off partition (R30, the same files as R35 and
R38), on the R36 grid, at 8 threads except where a stage says 6.

1. Cause: two nets a bit across the middle
==========================================

Each of the 561 bits of the egress output takes one of four drains. The
partitions stand in one column, 0 at the north, so two drains of every bit
lie north of the middle of the column and two south of it. With one
four-way merge, wherever the merge of a bit stands, two of its four inputs
cross the middle. Synthesis had made each merge an ``AO222`` of partitions
1 to 3 and an ``AO21`` with partition 0.

The nets whose pins all lie east of x = 235 um and span a horizontal cut of
the east strip were counted on the placed databases (own session,
``cuts.tcl`` in the scratch folder, not committed):

====================================  ========  ========  ========
Database                              y = 130   y = 210   y = 220
====================================  ========  ========  ========
R32 (R26's global placement)          959       1,192     1,161
R37 flow, global placement            1,032     1,224     1,227
R37 flow, after the tree              1,094     1,239     1,244
pairs, global placement (density .4)  788       652       634
pairs, final flow, after the tree     895       721       730
====================================  ========  ========  ========

R32 routed at 1,192 and R37 did not at 1,224: the strip was at its limit, and
the placement's spread between runs decided it.

2. RTL change
=============

The granted drain of each slice is now the OR of two kept pair terms, one
of partitions 0 and 1 and one of partitions 2 and 3 (``rtl/egress_arbiter.sv``,
specification sections 7.3 and 14). A pair's gates can stand between its
own two partitions' pins, and only one net a bit crosses the middle.

* ``make check-rtl-equiv`` (``scripts/rtl_equiv.sh``, Yosys ``equiv_make``,
  ``equiv_simple -seq 2``, ``equiv_induct -seq 2``) proves the module equal
  to its version at ``299ec95``: 6,383 ``$equiv`` cells proven, 0 unproven.
  Its bad case, partition 3's beat taken under partition 2's grant, leaves
  1,122 unproven and fails (``make check-rtl-equiv-bad``).
* ``signoff run signoff/imber_ecr.toml --only lock,design,bench,coverage,mutants``
  on the change: all five pass (bench 16 of 16, coverage 3 of 3, mutants
  2 of 2).
* Synthesis: 45,293 cells at the floorplan against 44,642.

3. Placement
============

The first build with the pairs (R39a, the flow of ``299ec95`` otherwise)
routed: its global route converged after 4 extra iterations with no
overflow on the R36 grid and 960,439 um of wire. It placed at -9.5 ps,
read -72.6 ps after the tree and -123.5 ps on the global route's
parasitics before its repair, and was stopped. Three faults showed in its
placement and the next, each fixed in the flow:

* **Ingress spilt into the south strip.** At the flow's default density
  (0.40, a fifth of the way from the uniform 0.25 to full) the west and
  south strips were filled to the cap over their whole length, and 1,293
  ingress cells stood in the south strip after placement. The used-select reduction of the
  ingress table ran from (13, 126) in the west strip to an ``AND5x2`` at
  (85, 20) in the south strip and back to (12, 163): -9.5 ps at
  ``u_ingress.state[38][1]_reg/D``, and 442 ingress endpoints under the
  85 ps margin. The top's ``place_density`` is now 0.55: 126 ingress cells
  are left in the south strip at global placement, and no ingress endpoint
  is under the margin after placement.
* **Scan-input buffers in the east strip.** At 0.55 global placement put the
  port buffers of ``u_partition0``'s first four chains at x = 251 to 269 um,
  130 um east of their ports, and the wire to the partition's pins ran up the
  east strip: -70.6 ps at ``u_partition0/scan_in[0]``, with a 1.19 ns slew
  at the pin. The place stage now puts each scan-input port buffer at its
  port and spreads any repeaters between it and the pin along the straight
  route, as it did for the scan outputs (16 buffers).
* **Egress load muxes at the port.** Global placement drew all 17 load muxes
  of ``rebuilt_ready`` (the ``AO21`` of each slice that picks the load term)
  to within 110 um of the port at y = 207.7 um, and each mux reached its 64
  bit muxes, up to 150 um away, through 190 ps of buffers: +9.0 ps at
  ``rebuilt_data[4]_reg/D``, 255 endpoints under the margin. A block may now
  name such ports (``place(select_ports)``); each gate that the port reaches
  through buffers and that drives 16 loads or more moves with its buffers to
  the median of its loads (17 gates, 57 buffers).

The partition's placed database is byte-identical with the new
``place.tcl`` (SHA-256 ``2ef6bf39...``, the same as R38's), since its block
has no partitions and names no select ports.

====================================  ==========  ====================================
Stage, SS                             Setup       Worst endpoint
====================================  ==========  ====================================
placed, density 0.40 (R39a)           -9.5 ps     ``u_ingress.state[38][1]_reg/D``
placed, 0.55                          -70.6 ps    ``u_partition0/scan_in[0]``
placed, 0.55, scan inputs anchored    +9.0 ps     ``rebuilt_data[4]_reg/D``
placed, final flow                    +75.6 ps    ``rebuilt_data[4]_reg/D`` (4 under 85)
after the tree                        +35.6 ps    ``rebuilt_data[10]_reg/D``, hold +9.9 ps at FF
global route, before its repair       -33.6 ps
global route                          -9.1 ps     ``u_ingress.crc_data_2[17]_reg/D``, hold +4.1 ps at FF
====================================  ==========  ====================================

The global route of the final flow converged after 4 extra iterations with
no overflow, 1,035,077 um of wire (R37 on R32's grid: 1,162,068 um, not
converged). The clean ``make signoff`` started at ``9c5571c`` reran only the
partition's place stage and placed the top at +75.6 ps as well.

4. Detailed route and ECO stage
===============================

The detailed route of the final flow ended with 0 violations (19:43, 52
minutes at 8 threads). Extracted with OpenRCX before the ECO stage's repair,
setup read -31.4 ps at SS (TNS -69.3 ps, 8 endpoints, on the ingress CRC and
table paths) and hold -1.0 ps at FF; the shift mode met setup and read
-4.5 ps of hold at FF.

The first ECO pass repaired setup first to +5.3 ps on its estimates (10
cells resized, 1 buffer), split 9 slow wires and changed 583 cells in all,
whose 1,044 nets it routed again. The route stopped three times on pins of
untouched scan flops without an access point, as R32's did, the third time
also on ``in_data[1848]_reg/SE``::

    [ERROR DRT-1231] Pin u_job_table.entry_k\[9\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin u_ingress.crc_state\[1\]\[94\]_reg/SI does not have access point
    [ERROR DRT-1231] Pin u_ingress.head\[27\]_reg/SI does not have access point

Each time the stage took the wires of the pin's net and routed again. The
fourth route ended after 64 iterations with 616 markers, and the finish
step's marker round took the wires of 1,682 nets and routed them to 0
violations. Extracted again, the pass read **+3.2 ps of setup at SS and
+2.8 ps of hold at FF** (+17.3 ps at SS), with 0 markers, and
``scripts/eco_open.py`` found nothing open, so no second pass ran (22:55).
Final, GDS and sign-off were still running when this record was written,
so the layout has no sign-off yet. The clean ``make signoff`` at
``9c5571c`` reached the same stage, where its first route stopped on
``u_ingress.head[27]_reg/SI``.

5. Open
=======

* The placed margin (+75.6 against +85) and the tree margin (+35.6 against
  +40) are missed, both on ``rebuilt_ready`` to the egress registers.
* The global route's parasitics read 69 ps worse than the tree stage's
  placement estimate, on the ingress CRC and table paths.
* Each DRT-1231 stop costs the ECO stage a full route of 20 minutes or more;
  the cause, scan pins of flops beside the changed cells, is not fixed.
* The top on this flow has not been signed off, so its static drop on the
  R36 grid, slew, clocks and correlation are not measured.
