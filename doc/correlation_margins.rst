=======================================
Imber-ECR correlation and margin record
=======================================

This record holds, for each level, the estimated against extracted setup
slack on the 1,000 worst setup endpoints, the setup margin of each stage,
and the per-layer R and C that the estimates use. The requirements name it
as a deliverable, taken from the sign-off run of a release. No release has
been made yet: the figures below come from R41, the clean ``make signoff``
at ``9c5571c``, whose own checks produced them (``check-correlation``,
``check-margins``), and they are taken again at release 1.0.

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

The flow of ``b942a36`` places each egress bit's two gates at its register
and reads +85.0 ps placed and +40.2 ps after the tree on the top (R40, not
a clean run).

3. Layer R and C of the estimates
=================================

The partition estimates with ``flow/tech/layer_rc.tcl``, written by ``make
fit-rc`` (``scripts/fit_layer_rc.py``) from the partition's final database
of run R20 on 7,650 routed nets extracted with the kit's
``rcx_patterns.rules``; M1 and M7 had no routed wire there and keep the
platform's values. The top keeps the platform's values (the technology
set-up takes them from the platform's ``setRC.tcl``): it has no fit of its
own, which the requirements ask for, and this stays open.

An own session ran the two scripts of ``make fit-rc`` on R41's final top
database, from the platform's values, and wrote the fit to a scratch file
only (25,646 nets of 5 um or more, 869,141 um of wire). The platform's
values estimate the top's nets at 0.95 of their extracted C and 1.14 of
their R (median over every net); the largest layer offsets are M7, whose
extracted C is 1.30 times the platform's 0.147 fF/um (fit 0.1995 fF/um),
and M3 and M5, at 1.11 and 1.12 times. The top's estimates therefore read
its long M5 and M7 nets fast, as the egress bits of section 1 show. The fit
is not yet in the set-up, where it would change the placed and tree
margins of the top.

========  ================  ===============
Layer     R (kOhm/um)       C (fF/um)
========  ================  ===============
M2        3.06183E-02       1.79325E-01
M3        3.17764E-02       1.65770E-01
M4        1.82218E-02       1.71476E-01
M5        1.90757E-02       1.87623E-01
M6        1.19608E-02       1.77395E-01
========  ================  ===============

(partition fit of R20, from ``flow/tech/layer_rc.tcl``)

After R41 the top's fit of R41 went into the set-up as
``flow/tech/layer_rc_imber_ecr.tcl``, and the partition's fit of R20 became
``flow/tech/layer_rc_rebuild_partition.tcl`` (Imber-ECR specification,
section 13.3). No run built with them is in this record yet.
