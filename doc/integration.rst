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
by 0.40 H left out for the cluster's DMA engine. The figures below are the
plan's estimates. The final outline is fixed at RTL freeze from the frozen
netlist at 62% utilization and is then given by the LEF.

============================  ===========================  ==================
Item                          Value                        Status
============================  ===========================  ==================
Bounding box W x H            195 um x 205 um              estimate
Notch                         x 127 to 195 um,             estimate
                              y 123 to 205 um
Area of the L                 34,400 um2                   estimate
Signal pins                   1,084                        fixed by the ports
============================  ===========================  ==================

The notch holds no cell, pin, wire or power grid of the block, so the DMA
engine and its wiring may use it on all layers. Over the L the block uses
all layers from M1 to M9, so the SoC routes no signal across it.

The pins lie on the edges given in the following table. The order of the pins
along each edge is given in the pin order file of the flow (``flow/pin_order.txt``),
which the placement of the cluster in the SoC can follow.

=====================================  =====  ======================================
Pins                                   Edge   Layers and extent
=====================================  =====  ======================================
``core_*``                             west   M4 and M6, core 0 at the north, each
                                              core's pins together
``axi_*``, ``clk``, ``axi_clk``,       north  M5 and M7, west of the notch
``rst_n``, ``axi_rst_n``
``ld_*``                               south  M5 and M7, under the register file
``st_*``                               south  M5 and M7, under the lanes, east of
                                              the load pins
``scan_*``                             east   M4 and M6, below the notch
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
instance. The block's constraints model that offset as source latency on
``axi_clk``, both early and late.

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

The Makefile builds the following views from a clean checkout. None of them has
been built at this revision.

=================  ===========================================================
View               Content
=================  ===========================================================
GDS                the merged layout of the final database
LEF                abstract with pins, obstructions over the L and the notch
                   left open
Netlist            final Verilog netlist with scan flops and clock tree
Liberty (SS)       timing model at SS, 0.63 V, 100 C
Liberty (FF)       timing model at FF
SPEF               parasitics extracted from the final layout, one per corner
SDC                constraints of the functional and shift modes
Pin order          ``flow/pin_order.txt``, the pin order along each edge
=================  ===========================================================

Each Liberty view is written with only its corner loaded, from
constraints that set no driving cell, so that no port driver delay is counted
into its arcs. The kit's SRAM macros have typical-only timing views, so each
figure of a path through a macro is an estimate taken with a 10% derate. The
kit has no layout for them either, so the GDS holds them as empty cells under
their names, and the SoC's GDS merge must accept that.
