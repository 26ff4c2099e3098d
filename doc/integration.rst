==============================
Imber-ECR integration notes
==============================

1. Design
=========

Imber-ECR is handed to chip integration as one hard block, ``imber_ecr``, of
254 x 356 um. It holds four instances of the hardened partition
``rebuild_partition`` and 67 memory macros (``fakeregfile_64x64`` and
``fakeram7_256x32``). The fragment input faces west toward the data mover, the
rebuilt output faces east toward the host DMA, and AXI4-Lite, clocks, resets and
scan enter on the south edge. Its ports and behaviour are given in the
Imber-ECR interface and its design in the Imber-ECR specification.

2. Hand-off views
=================

The views of each level are listed in the following table. The chip uses only
the views of the top, and the partition's views are used when the top is built.

=============  =========================================  ==========================================
View           Top ``imber_ecr``                          Partition ``rebuild_partition``
=============  =========================================  ==========================================
GDS            full layout, partitions and macros merged  full layout
LEF            abstract of the die                        abstract, supply pins on M6
Liberty        one file for each corner                   one file for each corner
netlist        Verilog after scan insertion               Verilog after scan insertion
SPEF           one file for each corner                   one file for each corner
SDC            ``func`` and ``shift``                     ``func`` and ``shift``
=============  =========================================  ==========================================

The corners are listed in the following table. The memory macros have a
typical view only, which is used at every corner with a derate of 10%, so every
arc through a memory is an estimate.

========  =======  ===========  ===================================
Corner    Voltage  Temperature  Use
========  =======  ===========  ===================================
slow      0.63 V   100 C        setup and hold
typical   0.70 V   25 C         power and static drop
fast      0.77 V   0 C          hold and setup
========  =======  ===========  ===================================

3. Clocks and resets
====================

The chip must provide the clocks and resets in the following table.

================  ===============================================================================
Port              Requirement
================  ===============================================================================
``core_clk``      943 ps (1.06 GHz) in func, 10 ns in shift
``ctrl_clk``      1,886 ps from the chip divider of the same source as ``core_clk``, rising edges
                  aligned with every second rising edge of ``core_clk``, 10 ns in shift
``core_rst_n``    active low, synchronous to ``core_clk``, at least 3 ``core_clk`` cycles
``ctrl_rst_n``    active low, synchronous to ``ctrl_clk``, at least 3 ``ctrl_clk`` cycles
================  ===============================================================================

Both clocks must run while either reset is applied, because no flop in the
block has an asynchronous reset. The resets can be asserted and released in any
order, and both must be applied at power-up. The insertion delay inside the
block is at most 595 ps to every flop and macro. The data mover and the host DMA
exchange the streams with the block without retiming, so their own clock trees
must be balanced to that insertion delay.

4. Port timing
==============

The port budgets are listed in the following table. A budget is the delay that
the outside takes before an input or after an output, counted from the mean
clock arrival at the block's registers. Every port is timed with a
``BUFx4_ASAP7_75t_R`` driver and a load of 4 fF. The budgets of the partition
and their derivation are given in the Imber-ECR constraints.

===============  =====  =============  ======  ==================================
Group            Edge   Clock          Budget  Ports
===============  =====  =============  ======  ==================================
fragment input   west   ``core_clk``   377 ps  ``frag_*``
rebuilt output   east   ``core_clk``   470 ps  ``rebuilt_*``
AXI4-Lite        south  ``ctrl_clk``   943 ps  ``s_axi_*``, ``irq``
resets           south  own clock      377 ps  ``core_rst_n``, ``ctrl_rst_n``
===============  =====  =============  ======  ==================================

In the shift mode every port, the scan ports included, has a budget of 4,000 ps
(Imber-ECR constraints, section 4).

``frag_ready`` and ``rebuilt_valid`` are driven from registers, and so are the
AXI4-Lite ready, valid and response outputs and ``irq``.

5. Power
========

The block has one supply, ``VDD``, and one ground, ``VSS``. Its grid ends in a
mesh on M8 and M9, fed at bump positions on M9 that are fixed in the top
floorplan. Signals use M1 to M7 and the mesh M8 and M9, so no layer over the
block is free for chip routing. The partitions' supply pins are on M6 and are
joined inside the block by M7 straps.

The static drop inside the block is at most 3% of the supply, of which 2.0% is
in the top and 1.0% in the partitions. The drop of the chip's grid up to the
bumps comes on top of that. The memory macros are taken at 4 mW for each
``fakeregfile_64x64`` and 2 mW for each ``fakeram7_256x32``, 262 mW in all
(estimate). The power of the cells is measured on the testbench workload at the
typical corner.

6. Scan
=======

The scan ports are listed in the following table.

====================  ===  =====  ===================================================
Port                  Dir  Width  Function
====================  ===  =====  ===================================================
``scan_en``           in   1      shift enable, low in func, high in shift
``scan_in``           in   20     chain inputs
``scan_out``          out  20     chain outputs
====================  ===  =====  ===================================================

Chains 0 to 15 run through the partitions, four in each, chains 16 and 17
through the top's ``core_clk`` flops and chains 18 and 19 through its
``ctrl_clk`` flops. Each chain stays within one clock domain. The kit's scan
flop has only an inverting output, so a chain may invert its data, and the
length and polarity of each chain are those of the hand-off netlist. Every
clock gate is enabled by ``scan_en``, so all flops shift.
