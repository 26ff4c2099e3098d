===========================================================================
R44: the partition with a refit of layer R and C and the top's clock driver
===========================================================================

Three ``make signoff`` runs from clean checkouts (``NUM_THREADS=8``, empty
HOME) built the partition with two changes to its set-up, and each was
stopped after the partition's global route. The runs took the flow of the
commit named in each row; the second run's clone was brought from
``d0cebdb`` to ``093ce07`` during the partition's global placement, before
its place stage, which is the first stage that ``093ce07`` changed.

* the layer R and C refitted on R41's final partition (8,707 nets; C moved
  by at most 5% and R by at most 0.6% against the fit of R20);
* ``set_driving_cell -lib_cell BUFx16f_ASAP7_75t_SL`` on ``core_clk`` in
  both partition SDCs, the cell of the top's trunk buffer below each
  partition pin, in place of the ``BUFx4_ASAP7_75t_R`` of every other input.

1. Figures
==========

Setup at SS and hold at FF from each stage's summary (ps).

=========  ==============================================  ======  =====  =====================  =====================
Commit     Change against the one before                   Placed  Tree   Global route, before   Global route, after
                                                                          repair: setup / hold   repair: setup / hold
=========  ==============================================  ======  =====  =====================  =====================
d10a6dd    both changes above                              +87.5   +40.8  -39.5 / -34.6          -34.4 / -0.5
093ce07    ``scan_in`` setup false in ``func``             +85.2   +39.5  -79.1 / -104.4         -217.0 / -24.0
c872474    shift-mode hold repair keeps 9,057 ps of setup  +85.2   +39.5  -79.1 / -104.4         -217.0 / -24.0
=========  ==============================================  ======  =====  =====================  =====================

R41, with neither change, read +85.5, +42.2, -30.4 / -34.0 and +0.3 / +5.7.

2. What was read
================

* ``d10a6dd``: the worst path after the global route ran from
  ``scan_in[3]`` through six hold buffers (``hold9340``, ``hold8933``, ``hold9341``, ``hold6021``,
  ``hold8934`` and ``hold6022``,
  about 29 ps each at SS) to ``u_drain.incoming[76]_reg/SI``. Its chain
  head was clocked 56 ps after the SDC's reference register at FF and 10 ps
  before it at SS. This led to the false path of ``d0cebdb`` (Imber-ECR
  constraints, section 6).
* ``093ce07``: before the repair, ``clkbuf_leaf_6_core_clk`` read 150.9 ps
  at FF, with 367.1 ps of slew at its input (the stage's electrical report:
  ``clkbuf_leaf_6_core_clk/A 320.0 367.1 -47.1``), where the same buffer
  read 36.2 ps in the saved global-route database. It drives 20 clock-gate
  copies spread over 66 um. The functional hold repair stopped at -40.9 ps
  with 33 buffers (``RSZ-0064``), and the shift-mode repair fixed its 107
  endpoints with 50. After the repair the worst setup path ran from
  ``out_ready`` through five hold buffers (``hold10403``, ``hold10232``,
  ``hold10233``, ``hold10234``, ``hold10479``, 29 to 96 ps each at SS) to
  the enable of ``u_drain.u_skid_gate.u_icg_clone24``: -217.0 ps.
* A global route of the same clock-tree database in an own session, at 2
  threads, gave ``clknet_1_1_0_core_clk`` 46.2 fF of wire and
  ``clknet_leaf_6_core_clk`` 25.1 fF; which parasitics the stage's first
  estimate gave that net was not found.
* ``c872474`` gave the same figures to the tenth of a ps, so the shift-mode
  repair's new margin changed nothing in this stage.

3. Decision
===========

The partition kept its signed-off set-up at ``1d7078f``: the SDC's ``BUFx4``
on the clock port and the fit of R20. The partition alone is timed with the
top's trunk cell on its clock port inside ``check-insertion`` instead, which
reads 230.0 ps at SS and 179.2 ps at FF on R41's routed partition. Which of
the two set-up changes produced the tree of ``093ce07`` was not separated.

A fourth ``make signoff`` from a clean checkout at ``1d7078f`` still had the
false path on ``scan_in``. Its timing-driven global placement read +31.2 ps
where R41's read +1.9 ps (the ``scan_in`` paths no longer counted), its
place stage +85.9 ps, and its tree stage stopped::

    FLOW-ERROR no clock net within 30 um of early_capture_0

The false path, its check (``check-scan-inputs``) and its bad case were
therefore dropped as well, and the partition's SDCs are again those of R41.
The shift-mode hold margin stays.
