=====================================================
R31: the ECO stage on the routed top of R26
=====================================================

The routed top of R26 (commit ``a742450``, ``5_route.odb``) was taken
through the ECO stage of commit ``6d22a12`` at 6 threads, with the
partition views of R27. The final stage, the GDS and sign-off then used the
partition views and GDS of R30's first rebuild (``part31``), whose LEF is the
same as R27's. The flow's repair therefore saw the R27 partition, and
sign-off the R30 one.

1. Repair
=========

Before R31 the stage stopped in its setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_ingress.slot_select\[0\]_reg/QN' and net '_06694_' at grid (13395, 92625):
    found route to 2 pins, expected 4

No parasitics estimate had been made in the session, so the resizer built
the trees of the nets it rebuffers from the stored global-route guides,
which the routed top does not hold for every pin. With ``estimate_parasitics
-placement`` ahead of the SPEF the rebuffered nets take Steiner trees and
every other net keeps its extracted parasitics. The repair then ran through:

=======================================  ===========================================================================
Step                                     Result
=======================================  ===========================================================================
slew and capacitance, ``scan_en`` free   165 slew violations, 152 buffers in 146 nets, 19 resized
setup, 5 ps margin                       7 buffers, 8 resized, 1 pin swap, WNS +6.2 ps on estimates
hold, functional and shift               75 and 16 hold buffers
changed                                  277 cells, 540 nets routed again
=======================================  ===========================================================================

2. Route
========

The incremental route went from 6,104 markers in its first pass to 93 in
its third, then stopped on a scan enable that it had not changed::

    [ERROR DRT-1231] Pin in_data\[637\]_reg/SE does not have access point

The stage took the wires of that net (``net12512``) away and routed again.
The second route ended after 60 passes with 23 markers: 13 shorts and
spacing markers of ``net9607`` against a VDD strap on M3 at x = 35.06 um,
and 10 cut-spacing markers on V5 of new buffer nets. Each route took about
35 minutes.

The marker round of the later ``eco_finish.tcl`` was run on the saved
database in a session of its own, with the same code. It took the wires of
141 nets at the markers and routed them again in 36 minutes, to 0 markers.

3. Sign-off
===========

``signoff run signoff/imber_ecr.toml -j 6 --only placement,macros,grid,
routing,antenna,power,ir,lvs,parasitics,slack,clocks,electrical`` read the
following. DRC was not run.

===============================  ===========================  ===========================
Check                            R26                          R31
===============================  ===========================  ===========================
setup, SS                        -40.8 ps, 114 endpoints      -24.0 ps, 67 endpoints
hold, FF                         -3.9 ps, 4 endpoints         +3.7 ps
signal slew                      0.438 ns, 70 pins at SS      passes
port-register skew, SS           65.1 ps, 1 register          60.6 ps, 1 register
routing, LVS, IR drop            pass                         pass (VDD and VSS 1.65%)
cells                            53,136                       53,386
===============================  ===========================  ===========================

The worst setup path is the ``rebuilt_ready`` budget into the egress output
register (``rebuilt_data[13]_reg``). Its capture register sits on a gate copy
of the south strip clocked about 69 ps before the mean arrival from which
the budget counts, and the AO21x2 of the slice select drives its load in
116 ps. The repair left that path at +6.2 ps on Steiner estimates, and the
routed wires took 30 ps of it. The port-register skew is that of R26's tree,
which the ECO does not change (R28 has the fix in the tree stage).

4. Timing reference in the flow
===============================

The finish session first read -40.1 ps on the same path. The port budgets
take their reference register at the mean clock arrival when the SDC is
read (``at_mean_arrival``), and the session had read the SDC before the
SPEF, so the reference came from unwired clock nets and stood 16 ps later.
The finish and final stages now read the SDC again after the SPEF, and the
final stage then read -21.4 ps against sign-off's -24.0 ps.

5. Not checked
==============

- DRC was not run on this GDS.
- The flow's repair timed the top against the R27 partition views and
  sign-off against the R30 ones, so the levels check was not run.
- The ECO stage needs a second round on the top to close the remaining
  setup, which was not run.
