==========================================================
R28: top port-register skew at the coefficient SRAM column
==========================================================

Sign-off of R26 failed the top's port-register skew on one register at SS
and two at FF::

    port_skew/func/SS/core_clk  0.0651 ns (at most 0.04715), partition_rst_n[1]_reg/CLK at 0.3915, mean 0.3264; 1 of 2143 port registers over
    port_skew/func/FF/core_clk  0.068589 ns (at most 0.04715), partition_rst_n[1]_reg/CLK at 0.3026, mean 0.234; 2 of 2143 port registers over

The mean is that of every ``core_clk`` register clock pin (8,347 pins), and
the figure is the largest distance of a port register from it. The R26
database was read again in an analysis session with sign-off's SS and FF
parasitics, which gave the same figures, and the tree stage was then run
again on the R26 placement with the change below.

1. Cause
========

``partition_rst_n[1]_reg`` stands at (10.7, 225.0) um, west of the three
coefficient SRAMs, which form one column at x = 17.0 to 25.4 um from
y = 146.9 to 274.8 um with gaps of 0.96 um. Its clock path at SS on
sign-off's parasitics is given in the following table (arrival at each
cell's output, ps).

=============================================  ===============  ======  ======
Stage                                          Place (um)       SS      FF
=============================================  ===============  ======  ======
``core_clk_root_buffer``                       136.8, 1.8       25.1    14.7
``core_clk_repeater_buffer``                   142.4, 121.1     61.1    42.2
``core_clk_top_feed_buffer`` (hub)             142.4, 211.0     112.0   83.4
three delay buffers of ``west2_registers``     143.4, 212.4     182.5   129.3
feed and two repeaters                         27.1, 254.5      253.4   181.3
``clkbuf_0_core_clk_west2_registers``          27.1, 254.7      272.5   192.8
``clkbuf_3_2_0_core_clk_west2_registers``, in  15.5, 235.8      354.0   278.8
``clkbuf_3_2_0_core_clk_west2_registers``      15.5, 235.8      388.2   299.0
``partition_rst_n[1]_reg/CLK``                 10.7, 225.0      391.5   302.6
=============================================  ===============  ======  ======

Up to the tree builder's root the path is an ordinary tap, balanced to the
others. The excess lies in one net. The register tile ``west2`` took the
71 registers between the middle and the upper channel on both sides of the
SRAM column, and the tree builder put its root at their mean point, just
east of ``u_ram0``. Its net ``clknet_0_core_clk_west2_registers`` drives 14
buffers (8 of the tree builder and 6 copies of split leaves) over a box of
34 x 81 um. M4 is blocked over the SRAMs and M5 is vertical, so the router took
the net round the north end of the column (186 um of wire, 78 um on M4 and
108 um on M5, against a half-perimeter of 115.5 um). The leaves east of the
column were reached 10 ps after the root's output and those west of it
61 to 86 ps after, so the tile spread from 305.6 to 393.0 ps at SS. The
placement estimate runs the same net straight over the SRAMs and saw 4.5 to
26.2 ps, so the tree stage found the tile within 331.3 to 357.3 ps and the
port registers within 25.5 ps of the mean. The global route of R26 already
clocked a register below this net 113.6 ps after the flop mean (``5_grt_clock.rpt``),
but no check reads the port registers there.

Of the 1,607 clock nets with two or more loads, only three gained more than
6.4 ps of wire delay from placement to extraction: this net (59.9 ps), the
gate tile's ``clknet_0_core_clk_west2_gates`` (19.3 ps, 51 ps in all) and
``clknet_0_ctrl_clk_west0_registers`` (6.4 ps).

The port registers nearest the limit on both sides at R26's sign-off
parasitics are listed in the following table (distance from the mean, ps).

=====================================  ======  ======
Register                               SS      FF
=====================================  ======  ======
``partition_rst_n[1]_reg``             +65.1   +68.6
``partition_rst_n[0]_reg`` (west2)     +44.7   +47.3
``u_ingress.used_select[20]_reg``      +30.9   --
``u_ingress.slot_select[35]_reg``      +30.9   --
``u_ingress.entry_data[771]_reg``      --      +26.6
``u_ingress.slot_select[48]_reg``      -34.4   -27.7
``rebuilt_data[31]_reg``               -29.2   -24.3
``rebuilt_data[4]_reg``                -29.1   -24.1
``rebuilt_data[14]_reg``               -29.1   -24.1
``u_ingress.slot_select[16]_reg``      -27.5   --
=====================================  ======  ======

``slot_select[48]`` hangs below a head-gate copy of the ``south0_gates`` tap
and ``rebuilt_data`` below the egress output gate, and neither path changes
with the fix below. The ``ctrl_clk`` port registers stay within 16.8 ps.

2. Fix
======

A register or gate tap whose sinks lie on both sides of an SRAM column,
within the column's height, is cut there (``clock_far_sinks`` in
``flow/lib/clock_crossings.tcl``, called from the top's ``clock_tree.tcl``).
The part beyond the column gets a tap of its own, fed from the hub to a
point 2 um beside the column at the gap or end nearest to its sinks, and
from there across the column to its mean point, so that the wire crosses
the column once, between two hand-placed buffers, and no net of the tree
builder spans it. The balance treats the crossing as a parent tap.
On the R26 placement the stage cut four taps::

    FLOW-CLOCK core_clk_west1_registers: 115 sinks beyond the SRAM column, crossing at 27.4 189.4
    FLOW-CLOCK core_clk_west2_registers: 36 sinks beyond the SRAM column, crossing at 27.4 232.4
    FLOW-CLOCK core_clk_west2_gates: 24 sinks beyond the SRAM column, crossing at 27.4 232.4
    FLOW-CLOCK core_clk_west1_gates: 61 sinks beyond the SRAM column, crossing at 27.4 189.4

3. Results
==========

``tree`` and ``cts`` were run on R26's ``3_place.odb`` at 3 threads with
the flow of this commit, and the port registers were read from
``4_cts.odb`` with placement parasitics and the clock wires on M5, as
``cts.tcl`` sets them. The same was read from R26's ``4_cts.odb``, as given
in the following table.

=============================================  ===============  ===============
Figure after ``cts``, placement parasitics     R26              R28
=============================================  ===============  ===============
``core_clk`` port registers from the mean, SS  -24.8, +25.5     -26.8, +26.6
``core_clk`` port registers from the mean, FF  -22.6, +18.7     -21.4, +20.3
``ctrl_clk`` port registers from the mean, SS  -10.9, +15.3     -11.2, +14.9
``partition_rst_n[1]_reg``, SS and FF          +0.0, +1.4       -1.4, -5.5
largest wire delay of a west root net, SS      31.6             13.0
setup WNS at SS, before and after repair       -30.4, -1.4      -30.2, +7.3
hold WNS at FF, before and after repair        -41.9, -4.3      -50.5, +9.9
hold buffers                                   2,464 (179.6     2,711 (197.6
                                               um2)             um2)
cells                                          51,834           52,111
=============================================  ===============  ===============

The port registers west of the column now hang from trees that stay on
their side of it. ``partition_rst_n[1]_reg`` is reached through the crossing
at the gap between ``u_ram0`` and ``u_ram1``, whose wire from
(74.5, 211.0) to (27.5, 232.6) um and on across the gap to (10.2, 242.9) um
has a buffer at both ends, and the root net of its tree spans 60 um with
six loads, all west of the column. Hold before repair read 8.6 ps worse at
FF, which was not traced, and the repair met it with 247 more buffers.

Because the placement estimate cannot show the fault, R28's ``4_cts.odb``
was also routed globally in a scratch session with the flow's limits (5
congestion iterations, no repair) and read on global-route parasitics, as
given in the following table (ps from the mean).

=============================================  ==============  ==============
Figure at global route, before repair          SS              FF
=============================================  ==============  ==============
``core_clk`` port registers from the mean      -34.5, +31.7    -27.6, +23.9
``partition_rst_n[1]_reg``                     +0.2            -4.0
``partition_rst_n[0]_reg``                     +0.7            -4.0
``ctrl_clk`` port registers from the mean      -13.6, +16.1    -14.2, +14.5
largest wire delay of a west root net          19.9            --
=============================================  ==============  ==============

The latest port registers are now ``u_ingress.used_select[20]_reg`` and
``slot_select[35]_reg`` (+31.7 ps), and the earliest ``rebuilt_data[31]``,
``[4]`` and ``[14]_reg`` below the egress output gate (-34.5 ps), whose
path the fix does not touch and which sign-off read at -29.2 ps in R26.
Setup read -53.9 ps and hold -32.0 ps there before repair, where R26's
global route read -96.8 and -77.4 ps before its repair.

4. Not run
==========

The flow's global route with repair, detailed route, extraction and sign-off of the rebuilt top
were not run, so the extracted port-register figure of R28 is not known.
The figures at the tree stage cannot show the fault, because the placement
estimate missed it in R26 too. A global route of R28's ``4_cts.odb`` with
the flow's limits was stopped after 34 of its 50 congestion iterations at
3 threads, where R26's first global route had taken 13. Run again with 5
iterations and the congestion left, it ended with 20 overflows on M6, all
on ``in_tag[0]`` at the west pins of ``u_partition0`` (x = 41.6 to 51.3 um,
y = 272 um), and none at the SRAM column.

Whether the router takes the crossing wires, which carry the double-spacing
rule of the tap wires, through the gaps or round an end of the column was
not seen. Both cost one strongly driven wire with a single load, not a
spread inside a tile.

The setup and hold figures come from a run at 3 threads, where R26 ran at
10, on R26's placement. No scripted fix of the routed database was written,
since the tree change removes the net that caused the miss. Flat timing and
``check-insertion`` were not run.
