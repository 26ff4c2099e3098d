=============================================
R17: clock-gate enables of the top from flops
=============================================

After the tree stage of R15 the top missed setup by 110.1 ps at SS on the
enable of ``u_ingress.u_head_gate``. The enable carried the consume decision
of the head beat, which waits for the job lookups and the credit check, and
it then had to reach nine ICGx4 copies along the west strip through three
long-wire buffers, at a gate clocked about 40 ps ahead of its registers::

    442.5  u_ingress.head[116]_reg/CLK
   1116.2  _61864_/Y (OR3x4_ASAP7_75t_SL)
   1318.4  clone_1_u_ingress.u_head_gate.u_icg_clone4/ENA     data arrival
   1208.4  data required (gate clock 1265.8, setup -48.0)      -110.1 slack

The R15 tree database (``4_cts.odb``, commit ``69f8841``) was timed again at
SS with propagated clocks and placement parasitics, and the worst slack was
read at the enable of every gate copy. Five more gates of the top had the same
shape, an enable from a port or from a late decision spread over many copies,
and fell below the 40 ps margin of the tree stage or just above it.

====================================  ======  ==================  ===================
Gate                                  Copies  Slack at ENA (ps)   Enable from
====================================  ======  ==================  ===================
``u_ingress.u_head_gate``             9       -110.1              consume decision
``u_ingress.gen_entry[1].u_gate``     34      -21.1               ``frag_valid``
``u_egress_arbiter.u_output_gate``    36      +10.8               ``rebuilt_ready``
``u_ingress.gen_entry[0].u_gate``     34      +23.8               ``frag_valid``
``u_ingress.u_second_gate``           9       +23.8               ``frag_valid``
``u_egress_arbiter.u_skid_gate``      36      +44.4               ``out_valid``
====================================  ======  ==================  ===================

1. Change
=========

The RTL change (commits ``8b9fce9`` and ``808216f``) takes every one of these
enables from flops. The head tags now move on at every edge at which no stall
from flops holds the head beat, whether or not the beat is consumed. A first
beat that finds no credit moves into a pending opener register with its
lookups and waits there, while the head follows the beat behind it. The beat
keeps its E0 entry, and it keeps its coefficient macros claimed and read at
its own address, through a held address in the coefficient store, so the
occupancy, ``frag_ready``, the writes and the bubbles fall in the same cycles
as before. The head load then depends on the occupancy, the pending flag and
the stalls alone, and ``head_open`` registers it a cycle ahead from their next
state. The coefficient store gives the next cycle's bubble request for it.

The two data entries and the second entry are written in every cycle in which
``frag_ready`` is high, from a kept copy of that register, since the entry at
the write pointer is free whenever the port is ready. The egress output
register opens its gate on the skid flag or any grant and holds through a term
of its own in its AND-OR, so ``rebuilt_ready`` reaches the data selects but no
gate. The skid gate opens on any grant, because no drain is granted while the
skid register is full.

2. Results
==========

The top was synthesized with ``make synth BLOCK=imber_ecr`` (1 thread) and
timed without wires at SS, beside the R15 synthesis netlist of the frozen RTL.
The depth counts the logic cells between the last flop and the gate enable,
buffers of the reset tree included.

======================================  ==================  ==================
Figure                                  87b5fe0 (R15)       808216f
======================================  ==================  ==================
cells, macros and partitions included   41,172              42,859
flops                                   11,503              11,571
head gate enable                        14 cells, +225.3    5 cells, +632.6
entry gate 0 enable                     2 cells, +411.7     5 cells, +601.2
second gate enable                      1 cell, +442.3      5 cells, +632.4
output gate enable (egress)             3 cells, +312.5     4 cells, +643.3
skid gate enable (egress)               3 cells, +565.7     4 cells, +643.7
worst setup slack, no wires             +115.3              +124.0
coefficient macro address               +141.3              +124.0
output register data (egress)           +576.9              +134.4
======================================  ==================  ==================

Every new enable is at most two logic cells after a flop, besides the buffers
of the ``core_reset`` tree. The output register data now carries
``rebuilt_ready`` and has the required time of a flop instead of the gate's,
which is about 90 ps later after the tree. The macro address path ends in the
same two cells as before, and its 17 ps lies in the slot decode ahead of them.
The 1,687 further cells were not broken down by unit. They include the
pending opener's 65 flops and selects and one more AND-OR input for each of
the output register's 561 bits.

``signoff run signoff/imber_ecr.toml --only bench,coverage,mutants`` (2
cores) passed on commit ``808216f``. The bench passed its twelve runs (16 of
16 items), coverage reached 99.8% of lines and 99.5% of branches, and the
mutants 28 of 30 and 18 of 20, with the four survivors of R11 and two mutants
proved equivalent::

    PASS  bench        16 of 16 items passed, 166 s
    PASS  coverage     3 of 3 items passed, 178 s
    PASS  mutants      2 of 2 items passed, 948 s

The assertions ``head_load_ahead`` and ``parked_gate_ahead`` hold the two
registered enables to the combinational load in every run. To show that the behaviour at the
ports is unchanged, a copy of the testbench outside the repository folded
every output of the top into a digest at each core edge. The digests of
87b5fe0 and 808216f are equal at every edge in the twelve bench runs and in
220 further runs (seeds 3 to 22 of eleven tests, with random start states).
Those runs took a first beat into the pending opener 368 times, which opened
344 sets and dropped 55 beats, with 11 bubbles and 22 coefficient writes while
a beat was pending. The first trial of the egress change held the output
register through a reset, where the old gate loaded it, and the digest of
three bench runs differed while ``rebuilt_valid`` was low. The hold term now
follows the reset as the gate did.

3. Not run
==========

The new RTL has not been placed or taken through the tree, so the slack after
the tree is still to be measured. Equivalence against 87b5fe0 was not run,
since the registers differ. Seed 3 of the ``reset_ctrl`` test fails with both
RTL versions (no rebuilt beat left during the ctrl reset) and is not one of
the bench's runs.
