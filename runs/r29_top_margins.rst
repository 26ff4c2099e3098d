=====================================================
R29: setup margins of the top after placement
=====================================================

The top of R26 (commit ``a742450``, partition views of R20) was placed
again with a changed place stage, at 3 threads in a scratch build, and taken
through the tree stage (``tree``, ``cts``) with ``ABSTRACT_SOURCE`` set to
``6_final``, as ``make`` sets it. Global placement run again from the R26
floorplan database gave a database identical to that of R26, and the final
place stage ran from it. Nothing was routed.

1. Worst paths of R26
=====================

The 20 worst setup endpoints of R26 after placement (SS, placement
parasitics) fall into the classes of the following table.

=========================  =====  ==========  ===================================================
Class                      Paths  Worst (ps)  Cause
=========================  =====  ==========  ===================================================
scan output, cross-strip   1      +63.3       repeaters of ``u_partition0/scan_out[0]`` in the
wire                                          east strip, 480 um of wire against 372 um straight
``rebuilt_ready`` port     9      +69.5       hold multiplexer select behind a ``BUFx2`` with 14
                                              loads (150 ps of slew), never sized by the repair
CRC logic depth            5      +69.7       ten XOR levels behind an x1 scan flop with seven
                                              loads (``in_data[631]_reg``, 178 ps of slew)
``frag_job`` port          3      +73.4       slot decode in the west strip into ``slot_select``
                                              registers in the south strip
ingress to control         1      +73.3       14 gates from ``run_job[3]_reg`` in the south strip
                                              to ``command_refused_reg`` in the west strip
``core_rst_n`` port,       1      +77.1       reset tree up the west strip and back across a
cross-strip wire                              channel to the east strip, 550 um against 300 um
=========================  =====  ==========  ===================================================

The SDC budgets agree with the specification and with section 4 of the
constraints document, and no port path missed because of its budget alone.
The path from ``u_partition0/scan_out[0]`` read::

    92.4   92.4 v u_partition0/scan_out[0] (rebuild_partition)
   117.0  209.5 v place11512/Y (BUFx3_ASAP7_75t_SL)
   125.8  335.3 v place11511/Y (BUFx3_ASAP7_75t_SL)
   102.1  437.4 v place11510/Y (BUFx3_ASAP7_75t_SL)

with the three repeaters at (266.0, 278.4), (265.6, 122.8) and (232.7, 2.4)
um. Global placement had already put them there, since it cannot place a
cell over a partition. The first setup repair of R26 stayed on
``u_ingress.slot_select[10]_reg/D`` at +29.2 ps from iteration 460 to its end
at 1,200 and left the ``rebuilt_ready`` and CRC paths untouched. In R29 the
same endpoint read +148.7 ps once the repair had ended.

After the tree the 20 worst endpoints of R26 were all input paths: 8 of
``core_rst_n`` into the egress (-1.4 to +10.2 ps), 4 of ``frag_job`` and 8 of
``rebuilt_ready``. Their capturing registers were clocked 69 to 80 ps ahead
of the mean arrival, 397.7 ps at SS, from which the budgets count after the
tree.

2. Changes
==========

The changes are in ``flow/stages/place.tcl`` and the top's
``flow/blocks/imber_ecr/setup.tcl``. The partition's placement is unchanged,
because it has no partition pins and no reset loads east of a partition and
sets neither new setting.

* The repeaters of each partition scan output are spread evenly along the
  straight route, down from the pin and along the south strip to the port
  buffer, and one that falls over a partition moves into the nearest
  channel (22 repeaters).
* The loads of ``core_rst_n`` east of the partitions, and of its inverse,
  get a branch of their own from the port buffer, with a buffer in the
  south-east corner, one halfway up the east strip and an inverter beside
  the loads (8 loads and 1 of the inverse, 2 cells removed).
* Scan cells are barred from the resizer, so an x1 scan flop with four or
  more loads and less than 85 ps at its output takes its x3 twin
  (``scan(loaded_drive) 3``, 183 flops).
* The setup repair runs a second pass from parasitics estimated afresh
  (``repair(setup_passes) 2``). A second pass on the first trial placement,
  without the reset branch, took the worst slack from +69.5 to +79.4 ps and
  then stayed on ``u_egress_arbiter.last_grant[0]_reg``, a load of the reset.
  With the branch it took it from +69.5 to +85.0 ps in 49 resizes and 8
  buffers. Sizing ``place8102`` of the ``rebuilt_ready`` path alone from
  ``BUFx2`` to ``BUFx4f`` had taken that endpoint from +69.5 to +105.5 ps.

A limit of 100 um on unbuffered wire (``repair_design -max_wire_length``) was
tried with the first three changes and left out. It added 2,441 buffers, the
resizer warned that wire below 151 um increases its delays (RSZ-0065), and
the stage read +68.4 ps against +69.5 ps without it.

3. Results
==========

The stage figures at SS (setup) and FF (hold) are given in the following
table.

=================================  ==========  ==========
Figure                             R26         R29
=================================  ==========  ==========
placed setup                       +63.3       +86.5
placed cells                       47,328      47,290
tree, setup before repair          -30.4       -8.2
tree, setup                        -1.4        +11.7
tree, hold at FF                   -4.3        +9.9
tree, hold buffers                 2,464       2,483
insertion, latest flop at SS       408.8       408.8
=================================  ==========  ==========

The placed stage now meets its 85 ps. The worst placed endpoints are
``rebuilt_data[13]_reg`` from ``rebuilt_ready`` (+86.5 ps) and two CRC
registers (+86.6 and +86.9 ps). ``scan_out[0]`` reads +117.5 ps.

After the tree the top still misses the 40 ps of the tree stage. Its 20
worst endpoints are input paths of ``rebuilt_ready`` (+11.7 ps at
``rebuilt_data[13]_reg``) and ``frag_job`` (+22.2 ps at
``u_ingress.slot_select[8]_reg``), and the worst path of ``core_rst_n`` reads
+36.0 ps. The tree is built as in R26 (target 351.3 ps, latest flop at
408.8 ps), and the capturing registers stand 69 to 80 ps ahead of the mean
arrival (``rebuilt_valid_reg`` at 317.3 ps, ``egress_reset_early_reg`` at
319.0 ps, ``rebuilt_data[13]_reg`` at 328.4 ps, against 397.7 ps). That
offset, not the placement, takes these paths under the margin, and it must
be closed in the tree. The hold repair after the tree reached its 10 ps
margin at FF (+9.9 ps), where in R26 it had stopped at -4.3 ps on
``partition_rst_n[3]_reg``, a load of ``core_rst_n``.

The script of ``make check-margins`` (``scripts/stage_margins.py``) on the
stage reports of R29 read::

    PASS  stage_margins 3_place  setup WNS +86.5 ps at SS, margin +85 ps
    FAIL  stage_margins 4_cts    setup WNS +11.7 ps at SS, margin +40 ps
    FAIL  stage_margins 6_final  could not run: no build/imber_ecr/reports/6_final_summary.rpt

4. Not run
==========

Global route, routing and sign-off were not run on the new placement, and
the partition's flow was not run again. Hold was read only after the tree.
No RTL change was needed, and no budget was changed. A first tree run
without ``ABSTRACT_SOURCE`` took the partition's 250 ps share in place of the
clock path of its views and is not reported.
