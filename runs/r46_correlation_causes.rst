=====================================================================
R46: where estimated and extracted slack part, on R45 and R43
=====================================================================

No stage ran for this record. It reads two routed databases with the
flow's own scripts and with own sessions, to find why ``check-correlation``
fails at both levels, and whether a layer fit can close it:

* the partition of R45 (``6_final.odb`` of the clean ``make signoff`` at
  ``7a7ca1f``), with ``make check-correlation BLOCK=rebuild_partition``
  run in R45's clone into a scratch folder;
* the top of R43 (``5_route.odb`` and its ``5_route.spef``, estimated with
  the top's own fit of ``d10a6dd``), with the same target pointed at that
  database (``ESTIMATE_DB``, ``EXTRACTED_DB``, ``EXTRACTED_SPEF``);
* the nets of R41's final top that ``make fit-rc`` had extracted for the
  top's fit (12,291 nets of 20 um or more), grouped by kind and length in an
  own session.

1. Partition
============

The check on R45's final partition::

    FAIL  correlation window     2 of 1000 endpoints outside +-30 ps, largest -37.2 ps at out_data[1]
    PASS  correlation offset     mean -3.0 ps, limit under 10 ps

Both endpoints outside are output ports whose estimate reads less slack
than the extraction. The paths were reported with each set of parasitics:

=================  =======================================  ==========  ==========  ===============
Endpoint           Net and route                            Estimated   Extracted   Slack est./ext.
=================  =======================================  ==========  ==========  ===============
``out_data[1]``    ``net1714``, ``INVx1`` to the output     6.26 fF     about 3.3   +103.0 / +140.2
                   buffer, 34.2 um of M2 (global route),    wire, slew  fF, slew
                   33.1 um (detailed), along the south      107.5 ps    62.7 ps
                   edge at y = 1 to 2 um
``out_data[228]``  ``_01632_``, ``SDFHx1`` output, 26.8 um  12.13 fF    about 8.6   +60.7 / +93.3
                   of M5 and 38.8 um of M6 (global),        wire        fF
                   24.1 and 38.3 um (detailed)
=================  =======================================  ==========  ==========  ===============

The routed lengths agree with the global routes; the extracted capacitance
per um does not. The M2 wire along the die edge extracts at about 0.10
fF/um against the fit's 0.179, since it has neighbours on one side only.

Two other sets of layer values were tried on the same database and its
global routes, in an own session that loads it as ``scripts/endpoint_slack.tcl``
does and then sources the other values before estimating:

=========================================  ===========  =======  ===================
Layer values                               Outside 30   Mean     Largest
=========================================  ===========  =======  ===================
fit of R20, in the set-up                  2 of 1,000   -3.0 ps  -37.2 ps
fit of R41 (8,707 nets, R44)               4 of 1,000   -3.1 ps  -35.5 ps
=========================================  ===========  =======  ===================

A fit on R45's own final partition (``scripts/layer_rc_data.tcl`` and
``scripts/fit_layer_rc.py`` run by hand into a scratch file, 8,179 nets)
moved no layer's C by more than 2.3% from the fit of R20 (M2 0.1762 against
0.1793 fF/um) and estimates the typical net at 1.00 of its extraction, with
the 10th and 90th percentiles at 0.86 and 1.20. That spread comes from each
wire's neighbours, which one value per layer cannot follow.

2. Top
======

The check on R43's routed top, before its ECO stage::

    FAIL  correlation window     93 of 1000 endpoints outside +-30 ps, largest +94.0 ps at u_ingress.table_lost[15]_reg/D
    PASS  correlation offset     mean +7.2 ps, limit under 10 ps

All 93 read more slack with the estimate than with the extraction: 35
egress output registers (``rebuilt_data``), 24 enables of the ingress's
broadcast gate copies, 14 ``u_ingress.table_lost`` registers, the egress
skid gate and its four copies, 13 other ingress registers, ``rebuilt_job[4]``
and one egress skid register.

The paths of the 93 endpoints were reported with each set of parasitics and
split into clock and data parts. The mean difference of +45.5 ps splits
into +5.0 ps of clock latency (launch against capture, with the
reconvergence credit) and +29.6 ps of data path; where the worst path to an
endpoint starts elsewhere under the two parasitics, the split is that of
two different paths.

Clock nets. The long wires of the top's own clock trunk, which carry the
clock rule's double spacing, extract well below the per-layer value:

==========================================  ======  ==============  ======
Net (R41 final)                             Length  Extracted C     Ratio
                                                    / estimated C
==========================================  ======  ==============  ======
``core_clk_root``                           123 um  14.9 / 24.2 fF  0.62
``core_clk_east0_registers_wire0``          87 um   7.1 / 14.0 fF   0.51
``core_clk_west3_registers_wire0``          118 um  15.3 / 20.0 fF  0.77
``ctrl_clk_top_wire1``                      90 um   9.4 / 15.1 fF   0.62
==========================================  ======  ==============  ======

Over R41's nets the extracted over estimated C is:

===========  ===========  =====  ==============================
Kind         Length       Nets   Median (10th to 90th pct.)
===========  ===========  =====  ==============================
clock        20 to 50 um  917    0.99 (0.80 to 1.11)
clock        50 to 100    88     0.71 (0.55 to 1.03)
clock        100 and up   25     0.68 (0.62 to 0.91)
signal       20 to 50 um  5,559  1.01 (0.83 to 1.13)
signal       50 to 100    4,013  1.01 (0.84 to 1.15)
signal       100 and up   1,689  0.98 (0.78 to 1.14)
===========  ===========  =====  ==============================

Resistance agrees to within 1% in every group. The estimate uses one C per
layer for every net and takes no account of the clock rule's spacing, so
the trunk's latencies read about 20 to 40 ps high at SS; that cancels
where launch and capture share the trunk and not where they do not, as
from ``ctrl_clk`` registers to ``core_clk`` registers in the ingress.

Data nets. The signal nets' total C and R agree, but the delay to one sink
of a long net with many sinks does not:

======================================================  =========  =========
Arc (R43)                                               Estimated  Extracted
======================================================  =========  =========
``place9662/Y`` to ``_65998_/A``, 69 sinks, 75 fF        52.5 ps    83.7 ps
``load_slew9853/Y`` to ``wire9852/A``, 8 sinks, 130 um   31.9 ps    43.8 ps
``wire9851/Y`` to ``_48986_/A1``, 5 sinks, 152 um        39.9 ps    49.3 ps
======================================================  =========  =========

For ``net9852`` the global route holds 73.5 um of M2, 50.2 um of M3 and
13.1 um of M4 and the detailed route 63.5, 47.4 and 19.0 um: the lengths
agree, and the path from the driver to the far sink is what differs. A
layer value cannot correct this either.

3. Decision
===========

No layer fit closes the correlation target at either level: the
partition's misses come from wires whose neighbours differ from the
typical net's, the top's from the clock rule's spacing and from the sink
paths of long nets with many sinks. Three set-ups have now missed it at
each level (partition: the fit of R20, the refit of R41, the final
database as the estimated side; top: the platform's values, its own fit,
the final database as the estimated side), and it stays open in
``signoff/pending`` with its best figures, partition 2 of 1,000 (R45) and
top 79 of 1,000 (R41).

The clock part was tried on R43's database in an own session: the
estimate was written twice with ``estimate_parasitics -global_routing
-spef_file``, once with the set-up's values and once with every layer's C
at 0.65 of them, the 123 clock nets that carry the clock rule were taken
from the second file into the first, and the merged file was read back
before and after the SDC (``read_spef`` of a file that holds only some nets
leaves the others without parasitics, so a merged file is needed). The
trunk then estimated as it extracts (``core_clk_root`` 15.9 fF against
14.9), and the check read 91 of 1,000 outside with a mean of +14.3 ps
(largest +86.9 ps at ``u_ingress.table_lost[15]_reg/D``), against 93 and
+7.2 ps without it: the trunk's high estimate had offset part of the data
paths' low one. That correction was therefore not built into the flow.
