.. =============================================================================
.. integration.rst: notes for placing the vcp macro in the SoC
.. =============================================================================

=============================
Samatan-VCP Integration Notes
=============================

1 Design
========

Samatan-VCP is the vector multiply-add coprocessor of one media cluster, shared
by its eight scalar cores. It is delivered as a flat hard macro named ``vcp`` in
ASAP7, closed at 900 ps at SS, 0.63 V and 100 C. The camera and video SoC has
four clusters, so it carries four instances of the same macro. Each instance
connects to one cluster only and shares nothing with the others.

The ports, transfers, registers and the cluster's obligations are given in the
Samatan-VCP Interface Specification. The floorplan and clocking are given in the
Samatan-VCP Design Specification.

2 Outline and pins
==================

The outline is an L, a bounding box W x H with its north-east corner of 0.35 W
by 0.40 H left out for the cluster's DMA engine. H is set by the two columns of
register banks, and W follows from the netlist at 62% utilization over the L
(Design Specification, section 11.1). The figures below are those of run r14,
the first routed layout. They are not signed off. The outline is fixed at RTL
freeze from the frozen netlist and is then given by the LEF.

============================  ===========================  ======================
Item                          Value (r14)                  Status
============================  ===========================  ======================
Bounding box W x H            196.56 um x 195.0 um         H fixed, W until
                                                           RTL freeze
Notch                         x 127.76 to 196.56 um,       follows W
                              y 116.91 to 195.0 um
Area of the L                 32,956.9 um2                 follows W
Utilization over the L        61.8%                        at most 62%
Signal pins                   1,084                        fixed by the ports
============================  ===========================  ======================

The notch holds no cell, pin, wire or power grid of the block, so the DMA
engine and its wiring may use it on all layers. Over the L the block uses
all layers from M1 to M9, so the SoC routes no signal across it.

Below the notch, the strip east of the banks (x 128.2 to 196.56 um, y 0 to
116.91 um in r14) holds no logic. Its cells would reach the rest of the block
only across the banks, so it is kept free, and it holds the scan pins, the
buffers behind them, tap cells and decoupling fill under the block's power
grid. The strip is part of the macro, and the SoC places and routes nothing in
it.

The pins lie on the edges given in the following table, with the extents of
r14. The order of the pins along each edge is given in the pin order file of
the flow (``flow/pin_order.txt``), which the placement of the cluster in the SoC
can follow.

=====================================  =====  ======================================
Pins                                   Edge   Layers and extent
=====================================  =====  ======================================
``core_*``                             west   M4 and M6, y 194 down to 1 um, core 0
                                              at the north, each core's pins
                                              together
``axi_*``, ``clk``, ``axi_clk``,       north  M5 and M7, x 39.3 to 66.1 um, west of
``rst_n``, ``axi_rst_n``                      the notch
``ld_*``                               south  M5 and M7, x 39.3 to 65.1 um
``st_*``                               south  M5 and M7, x 67.1 to 93.0 um, east of
                                              the load pins
``scan_*``                             east   M4 and M6, y 2.0 to 114.9 um, below
                                              the notch
``VDD``, ``VSS``                       top    M9 straps over the whole L
=====================================  =====  ======================================

The cores sit a tile away from the west edge, and the shared memory abuts the
south edge. The port budgets of the Design Specification, section 13, assume
these distances.

3 Clocks
========

``clk`` has a period of 900 ps and ``axi_clk`` one of 1800 ps. Both come from
one root, and ``axi_clk`` is divided by two so that it rises with every other
rising edge of ``clk``. The two domains are timed as synchronous and the block
has no synchronizer between them. The cluster must therefore keep each edge of
``axi_clk`` within 30 ps of the matching edge of ``clk`` at the ports of each
instance. The block's constraints add that offset to the clock uncertainty of
every path between the two clocks, in both directions.

The clock insertion delays of both clocks are given by the Liberty views. In
shift mode both clock ports carry the 100 MHz scan clock.

4 Resets
========

``rst_n`` belongs to ``clk`` and ``axi_rst_n`` to ``axi_clk``. Both are
synchronous and active low, and the cluster synchronizes them to their clocks
before the ports. Each must be held for at least its minimum length, given in
the Design Specification, section 9, with its clock running.

The cluster resets each core's retire buffer, owed credits and outstanding
operations, and cancels the block's outstanding loads and untaken stores, with
the same ``rst_n``. ``axi_rst_n`` alone sets the enables of all cores, so it is
applied alone only when no disabled core still holds entries in its retire
buffer. The full contract is in the Interface Specification, section 9.

5 Power
=======

The block's supply pins are its M9 straps, ``VDD`` and ``VSS``, over the whole
L. The SoC connects its grid to them from above. The ten SRAM macros take about
30 mW at full rate (estimate from typical-only views). The power of the whole
block comes from the workload's activity after the first placement and is not
known yet.

Static IR drop inside the block is held to 3% per rail, measured from its M9
straps as ideal sources. The drop in the SoC grid down to those straps adds to
it, so the SoC's budget for the path to the block must leave room for the
block's share.

6 Test
======

The macro has sixteen scan chains of SDFH flops, stitched by location, with
``scan_in[i]`` and ``scan_out[i]`` at the ends of chain i. ``scan_en`` selects
shift and also enables all clock gates, and it must be 0 in functional
operation. The chain length follows from the first synthesis. The SRAM macros
are not on the chains.

7 Hand-off views
================

``make views`` builds the views below into ``build/vcp/views`` from the final
database, and ``make signoff`` builds them too. Each view, the make target
and script that produce it, and the run that checked it are listed in the
following table.

==================  ======================  ==============================  =====
View                File                    Produced by                     Run
==================  ======================  ==============================  =====
GDS                 ``vcp.gds``             ``make views``, a copy of the   r21
                                            merged ``9_final.gds``
LEF abstract        ``vcp.lef``             ``make views``,                 r21
                                            ``flow/views.tcl``
Netlist             ``vcp.v``               ``make views``,                 r21
                                            ``flow/views.tcl``
Liberty, SS         ``vcp_ss.lib``          ``make views``,                 r21
                                            ``flow/views_corner.tcl``
Liberty, FF         ``vcp_ff.lib``          ``make views``,                 r21
                                            ``flow/views_corner.tcl``
SPEF, SS and FF     ``vcp_ss.spef``,        ``make views``,                 r21
                    ``vcp_ff.spef``         ``flow/views_corner.tcl``
SDC, func           ``vcp_func.sdc``        ``make views``,                 r21
                                            ``flow/views_sdc.tcl``
SDC, shift          ``vcp_shift.sdc``       ``make views``,                 r21
                                            ``flow/views_sdc.tcl``
Pin order           ``pin_order.txt``       ``make views``, a copy of       r21
                                            ``flow/pin_order.txt``
==================  ======================  ==============================  =====

``make compare-views`` compares each Liberty model with STA of the hand-off
netlist and SPEF at that corner, and ``make compare-views-case`` shows that
the comparison fails on the wrong corner's model. The views are built
outside the repository and are never committed.

The LEF gives the bounding box as its size and pins on the edges of section
2. Every layer the block uses, M1 to M9 among them, is blocked over the L,
and the notch carries no obstruction. The technology LEF defines no overlap
layer that could state the L, so a placer that takes a macro's whole size as
occupied must be told that the notch is free. The supply pins are the M9
straps, and they also hold the ends of the M5 straps at the north and south
edges. The SoC connects its grid to the M9 straps only.

The netlist holds the scan chains and the clock tree, and leaves out fill,
decap and tap cells. The SPEF of both corners comes from the kit's single
set of extraction rules.

Each Liberty model is written with only its corner loaded, in functional
mode, from the functional constraints without their driving cells, so that
no port driver delay is counted into its arcs. It gives setup and hold at
every input and clock-to-output at every output, on ``clk`` or ``axi_clk``,
with the insertion delays of both clock trees. Seven ports carry no arc:
the two clock ports, ``scan_en``, held at 0, and the unread byte-offset bits
``axi_araddr[1:0]`` and ``axi_awaddr[1:0]``. The setup and hold arcs include
the block's on-chip variation derates. The clock-to-output arcs do not, so
the top's cell derate applies to them.

Each SDC is written with resolved values and reads with the netlist and the
kit's libraries alone. Its port budgets refer to the clock pin of one
register near the mean arrival of its clock at both corners.

The kit's SRAM macros have typical-only timing views, so each figure of a
path through a macro is an estimate taken with a 10% derate. The kit has no
layout for them either, so the GDS holds them as empty cells under their
names, and the SoC's GDS merge must accept that.
