=======================================
Imber-ECR correlation and margin record
=======================================

This record holds, for each level, the estimated against extracted setup
slack on the 1,000 worst setup endpoints, the setup margin of each stage,
and the per-layer R and C that the estimates use. The requirements name it
as a deliverable, taken from the sign-off run of a release. No release has
been made yet: the figures below come from R41, the clean ``make signoff``
at ``9c5571c``, whose own checks produced them (``check-correlation``,
``check-margins``), and from R45, the clean ``make signoff`` at
``7a7ca1f``, as each row says. They are taken again at release 1.0.

1. Estimated against extracted slack
=====================================

``check-correlation`` times the final database (``6_final.odb``) of a
run twice at the slow corner, with the SDC of the functional mode, so that
both sides read one netlist:

* estimated: parasitics estimated from the database's global routes with
  the layer R and C of the technology set-up, as the flow's stages
  estimate (the ECO stage routes each net that it changes globally again,
  so these are the routes of the final netlist);
* extracted: its OpenRCX SPEF (``6_final.slow.spef``).

The 1,000 endpoints are the worst by extracted slack. Targets: every one
within 30 ps, mean offset under 10 ps (specification, section on
correlation).

Until R41 the estimated side was the global-route database
(``5_grt.odb``), ahead of the ECO stage, so that the stage's changes to the
worst paths counted as differences. Both figures of R41 are listed; the
second row of each level comes from the check's two scripts
(``scripts/endpoint_slack.tcl``, ``scripts/correlation.py``) run by hand
on R41's final database, as the check now runs them.

=================  ===========  ===========  =======  =========================================================  =======
Level              Estimated    Outside 30   Mean     Largest (estimated - extracted)                            Verdict
=================  ===========  ===========  =======  =========================================================  =======
rebuild_partition  ``5_grt``    13 of 1,000  -3.4 ps  -80.6 ps, ``gen_slice[6].u_slice.scaled_beat[0]_reg/D``    FAIL
rebuild_partition  ``6_final``  3 of 1,000   -3.0 ps  +39.7 ps, ``gen_slice[6].u_slice.scaled_beat[30]_reg/D``   FAIL
imber_ecr          ``5_grt``    92 of 1,000  +9.4 ps  +54.5 ps, ``rebuilt_data[258]_reg/D``                      FAIL
imber_ecr          ``6_final``  79 of 1,000  +9.9 ps  +54.5 ps, ``rebuilt_data[258]_reg/D``                      FAIL
=================  ===========  ===========  =======  =========================================================  =======

On R45's final partition, with ``make check-correlation`` run by hand in
the run's clone, the partition read 2 of 1,000 outside with a mean of
-3.0 ps (largest -37.2 ps at ``out_data[1]``), and on R43's routed top,
the first built with the top's own fit, the same target pointed at
``5_route.odb`` and its extraction read 93 of 1,000 outside with a mean of
+7.2 ps (largest +94.0 ps at ``u_ingress.table_lost[15]_reg/D``). Both
fail. Run R46 traced the differences to wires whose neighbours differ from
the typical net's, to the clock rule's double spacing on the top's trunk,
whose wires extract at 0.51 to 0.79 of the layer value, and to the sink
paths of long nets with many sinks, whose total R and C agree with the
estimate. One C per layer cannot follow any of the three: a refit of the
partition read 4 outside, and the clock-rule nets estimated with C of
their own read 91 outside on the top with a mean of +14.3 ps.

Timed against the routed database before the ECO stage with that
database's own extraction (``5_route.spef``), in an own session of the
same check, the top read 83 of 1,000 outside with a mean of +12.0 ps
(largest +52.6 ps, ``rebuilt_data[258]_reg/D``) and the partition 7 outside
with a mean of -2.1 ps (largest +42.2 ps). The top's worst differences are
egress bits, whose estimate reads about 50 ps more slack than their routed
wires give.

2. Stage margins
================

``check-margins`` reads each stage's setup WNS at SS from its summary; the
final stage names its parasitics.

==================  ===============  ====================  =====================  =======
Level               Placed (+85)     After the tree (+40)  Final, OpenRCX (0)     Verdict
==================  ===============  ====================  =====================  =======
rebuild_partition   +85.5 ps         +42.2 ps              +11.4 ps               PASS
imber_ecr           +75.6 ps         +35.6 ps              +2.6 ps                FAIL
==================  ===============  ====================  =====================  =======

In R45 the partition read +85.5, +42.2 and +16.6 ps (PASS) and the top
+85.0 ps placed and +38.0 ps after the tree, where its hold buffers and
their legalization took 2.3 ps after a repair that had closed at +40.3 ps;
the tree stage has repaired once more in that case since ``2520079``,
which read +40.1 ps on a copy of R45's tree database.

The flow of ``b942a36`` places each egress bit's two gates at its register
and reads +85.0 ps placed and +40.2 ps after the tree on the top (R40, not
a clean run).

3. Layer R and C of the estimates
=================================

Each level estimates with a fit of its own OpenRCX extraction, written by
``make fit-rc RC_BLOCK=...`` (``scripts/fit_layer_rc.py``) into
``flow/tech/layer_rc_<level>.tcl`` and read by the technology set-up
(Imber-ECR specification, section 13.3). M1 has no routed wire and keeps
the platform's value at both levels; M7 keeps it in the partition, which
routes nothing on it.

========  ============================  ============================
Layer     Partition, fit of R20         Top, fit of R41
          R (kOhm/um) / C (fF/um)       R (kOhm/um) / C (fF/um)
========  ============================  ============================
M2        0.03062 / 0.1793              0.03041 / 0.1778
M3        0.03178 / 0.1658              0.03167 / 0.1784
M4        0.01822 / 0.1715              0.01823 / 0.1602
M5        0.01908 / 0.1876              0.01906 / 0.1930
M6        0.01196 / 0.1774              0.01205 / 0.1694
M7        0.01253 / 0.1470 (platform)   0.01255 / 0.1995
========  ============================  ============================

The partition's fit comes from its final database of R20 (7,650 routed
nets of 5 um or more), the top's from its final database of R41 (25,646
nets, 869,141 um of wire), both extracted with the kit's
``rcx_patterns.rules``. A refit of the partition on R41 moved C by at most
5% and was not taken (R44); one on R45 moved it by at most 2.3% (R46).
