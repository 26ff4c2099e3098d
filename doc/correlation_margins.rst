=======================================
Imber-ECR correlation and margin record
=======================================

This record holds, for each level, the estimated against extracted setup
slack on the 1,000 worst setup endpoints, the setup margin of each stage,
and the per-layer R and C that the estimates use. The requirements name it
as a deliverable, taken from the sign-off run of a release. No release has
been made yet: the figures below come from R50, the clean build of both
levels at ``0ad6c2e`` whose layouts are signed off, and its own checks
(``check-correlation``, ``check-margins``). They are taken again at release
1.0.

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

=================  ===========  =======  ========================================================================  =======
Level              Outside 30   Mean     Largest (estimated - extracted)                                           Verdict
=================  ===========  =======  ========================================================================  =======
rebuild_partition  19 of 1,000  -2.7 ps  +38.7 ps, ``gen_slice[3].u_slice.scaled_beat[36]_reg/D``                  FAIL
imber_ecr          55 of 1,000  +4.5 ps  +46.0 ps, ``u_ingress.gen_broadcast[0].u_gate.u_icg_clone25/ENA``         FAIL
=================  ===========  =======  ========================================================================  =======

Both levels pass the mean offset and miss the window. Run R46 traced the
differences to wires whose neighbours differ from the typical net's, to the
clock rule's double spacing on the top's trunk, whose wires extract at 0.51
to 0.79 of the layer value, and to the sink paths of long nets with many
sinks, whose total R and C agree with the estimate. One C per layer cannot
follow any of the three: a refit of the partition read 4 outside, and the
clock-rule nets estimated with C of their own read 91 outside on the top
with a mean of +14.3 ps (R46). The top's largest differences in R50 are the
enables of the clock-gate copies of the ingress broadcast, whose estimate
reads up to 46 ps more slack than their routed wires give.

2. Stage margins
================

``check-margins`` reads each stage's setup WNS at SS from its summary; the
final stage names its parasitics.

==================  ===============  ====================  =====================  =======
Level               Placed (+85)     After the tree (+40)  Final, OpenRCX (0)     Verdict
==================  ===============  ====================  =====================  =======
rebuild_partition   +85.5 ps         +42.2 ps              +21.1 ps               PASS
imber_ecr           +86.0 ps         +40.4 ps              +1.4 ps                PASS
==================  ===============  ====================  =====================  =======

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
