.. =============================================================================
.. integration.rst: notes for placing the vcp macro in the SoC
.. =============================================================================

=============================
Samatan-VCP Integration Notes
=============================

1 Design
========

Samatan-VCP is the vector multiply-add coprocessor of one media cluster, shared
by its eight scalar cores. It is delivered as a flat hard macro in ASAP7 in two
speed grades, ``vcp`` closed at 900 ps (1.11 GHz) and ``vcp_1g25`` at 800 ps
(1.25 GHz), both at SS, 0.63 V and 100 C. The grades are built from one RTL and
have equal footprints, with the same outline, pin order and LEF abstract, and
one floorplan of the cluster takes either of them. A third level,
``vcp_compact``, has the function, clocks, budgets and pin order of ``vcp``
in an outline 10.1 % smaller, for a later SoC that asks for area (section
2.1). Its footprint differs from that of the grades. The camera and video SoC has
four clusters, so it carries four instances of the same macro. Each instance
connects to one cluster only and shares nothing with the others.

The clock periods of each grade and its port budgets outside the block, each
way, are given in the following table (Design Specification, sections 13 and
18). The reset and scan ports take the core budget in functional mode.

==========================================  ===============  ===================  ======================
Figure                                      ``vcp``          ``vcp_1g25``         ``vcp_compact``
==========================================  ===============  ===================  ======================
``clk`` period at SS                        900 ps           800 ps               900 ps
``axi_clk`` period at SS                    1,800 ps         1,600 ps             1,800 ps
Core ports (``core_*``)                     450 ps           400 ps               450 ps
Load and store ports (``ld_*``, ``st_*``)   360 ps           320 ps               360 ps
AXI4-Lite ports (``axi_*``)                 810 ps           720 ps               810 ps
Every port in scan shift, 100 MHz           5,000 ps         5,000 ps             5,000 ps
Build folder                                ``build/vcp/``   ``build/vcp_1g25/``  ``build/vcp_compact/``
==========================================  ===============  ===================  ======================

Each measured figure in these notes names its run. The generated tables of
sections 3.1 and 6.1 and the port windows come from the release run of
release 1.5, r48, for every level. The
insertion delays by sink group, the bank leads and the ``axi_clk`` offsets
of section 3 are those of run r39, the release run of release 1.4, whose
floorplan and flow the grades keep but for the ECO's margins (Design
Specification, section 8.2); record r48 gives those of release 1.5. The
other measured figures are given in the records of runs r39 and r48 and
in the repository's README.

The ports, transfers, registers and the cluster's obligations are given in the
Samatan-VCP Interface Specification. The floorplan and clocking are given in the
Samatan-VCP Design Specification.

2 Outline and pins
==================

The outline is an L, a bounding box W x H with its north-east corner of 0.35 W
by 0.40 H left out for the cluster's DMA engine. H is set by the two columns of
register banks, and W follows from the netlist at 62% utilization over the L
(Design Specification, section 11.1). The outline is fixed since RTL freeze.
Its figures are given in the following table.

============================  ============================  ======================
Item                          Value                         Source
============================  ============================  ======================
Bounding box W x H            196.56 um x 195.0 um          frozen outline
Notch                         x 127.764 to 196.56 um,       frozen outline
                              y 116.91 to 195.0 um
Area of the L                 32,956.9 um2                  frozen outline
Utilization over the L,       61.9% from the netlist,       floorplan stage and
``vcp``                       63.2% placed, 63.8% in the    floorplan check,
                              final layout                  run r39
Signal pins                   1,084                         ports
============================  ============================  ======================

The utilization of ``vcp_1g25`` in run r39 is 61.9% from the netlist, 63.3%
placed and 64.2% in the final layout.

The notch holds no cell, pin, wire or power grid of the block, so the DMA
engine and its wiring may use it on all layers. Over the L the block uses
all layers from M1 to M9, so the SoC routes no signal across it.

Below the notch, the strip east of the banks (x 127.22 to 196.56 um, y 0 to
116.91 um) holds two of the eight register banks at its east edge (x 162.23
to 195.48 um) and logic of the widened channel west of them, under the
block's power grid. The strip is part of the macro, and the SoC places and
routes nothing in it.

The pins lie on the edges given in the following table. The extents are those
of the pin centres in the final layouts of both grades in run r39, which give
the same figures as each other and as run r26. The order of the pins along
each edge is given in the pin order file of the flow (``flow/pin_order.txt``),
which both grades are built with and the placement of the cluster in the SoC
can follow. Section 7 gives the check that compares the pins of the two
grades.

=====================================  =====  =====  ======================================
Pins                                   Count  Edge   Layers and extent
=====================================  =====  =====  ======================================
``core_*``                             400    west   M4 and M6, y 193.74 down to 1.23 um,
                                                     core 0 at the north, each core's pins
                                                     together
``axi_*``, ``clk``, ``axi_clk``,       110    north  M5 and M7, x 39.37 to 66.00 um, west
``rst_n``, ``axi_rst_n``                             of the notch
``ld_*``                               274    south  M5 and M7, x 39.32 to 65.10 um
``st_*``                               267    south  M5 and M7, x 67.16 to 92.94 um, east
                                                     of the load pins
``scan_*``                             33     east   M4 and M6, y 98.51 to 114.64 um, below
                                                     the notch and above the banks there
``VDD``, ``VSS``                       35     top    M9 straps over the whole L, 17 of
                                                     ``VDD`` and 18 of ``VSS``
=====================================  =====  =====  ======================================

The cores sit a tile away from the west edge, and the shared memory abuts the
south edge. The port budgets of the Design Specification, section 13, assume
these distances.

2.1 Outline of ``vcp_compact``
------------------------------

``vcp_compact`` keeps the DMA engine's notch at its size in ``vcp`` and
fits the same netlist into an L at 70 % utilization (Design Specification,
section 19). Its notch is therefore no longer 0.35 W by 0.40 H. The west
column holds five of the eight banks and sets H, and the other three stand
at the east edge below the notch. Its outline is given in the following
table.

============================  ============================  ======================
Item                          Value                         Source
============================  ============================  ======================
Bounding box W x H            142.344 um x 242.1 um         floorplan settings
Notch                         x 73.494 to 142.344 um,       68.850 um x 78.210 um,
                              y 163.89 to 242.1 um          at least 68.80 x 78.09
Area of the L                 29,076.7 um2                  floorplan stage
Bounding box area             34,461.5 um2                  limit 34,475 um2
============================  ============================  ======================

The pins keep the names, sides and order of ``vcp``, from the same pin order
file, at positions that follow the new edges, as the following table gives
from the final layout. ``make compare-pin-order`` compares the two
abstracts' pin names, directions, sides and order.

=====================================  =====  =====  ======================================
Pins                                   Count  Edge   Layers and extent
=====================================  =====  =====  ======================================
``core_*``                             400    west   M4 and M6, y 240.78 down to 1.30 um,
                                                     core 0 at the north
``axi_*``, ``clk``, ``axi_clk``,       110    north  M5 and M7, x 39.42 to 72.34 um, west
``rst_n``, ``axi_rst_n``                             of the notch
``ld_*``                               274    south  M5 and M7, x 39.32 to 72.08 um
``st_*``                               267    south  M5 and M7, x 74.22 to 106.96 um
``scan_*``                             33     east   M4 and M6, y 146.27 to 161.63 um,
                                                     between the east banks and the notch
``VDD``, ``VSS``                       26     top    M9 straps over the whole L, 13 of
                                                     each
=====================================  =====  =====  ======================================

Below the notch the strip east of the main channel holds three banks at
the east edge (x 108.014 to 141.264 um, y 2.688 to 145.008 um). The notch
holds no cell, pin, wire or power grid of the block.

3 Clocks
========

``clk`` has the period of the grade (section 1), and ``axi_clk`` twice that
period. Both come from one root, and ``axi_clk`` is divided by two so that it
rises with every other rising edge of ``clk``. The two domains are timed as
synchronous and the block has no synchronizer between them. The cluster must therefore keep each edge of
``axi_clk`` within 30 ps of the matching edge of ``clk`` at the ports of each
instance. The block's constraints (``constraints/vcp_func.sdc``) add that
offset to the clock uncertainty of every path between the two clocks, in both
directions, which gives 57 ps for setup and 38 ps for hold at both grades.

The insertion delays from each clock port to the sinks of the final layouts
of run r39 are given in the following table, by sink group and grade. They
were measured by the project's clock skew check, with the check's own
extraction of the routed wires and propagated clocks, late rising arrivals
counted from the clock's port, and the constraints' late derate of 1.05. Each
range runs from the earliest to the latest sink, and the mean follows. Clock
gate pins are left out, since they arrive early by design.

.. list-table::
   :header-rows: 1

   * - Sinks
     - ``vcp``, SS (ps)
     - ``vcp``, FF (ps)
     - ``vcp_1g25``, SS (ps)
     - ``vcp_1g25``, FF (ps)
   * - ``clk``, 8 bank clock pins
     - 255.5 to 261.5, 259.1
     - 152.4 to 156.4, 154.2
     - 292.7 to 298.7, 296.9
     - 173.6 to 178.3, 176.3
   * - ``clk``, 4 queue macro clock pins
     - 259.5 to 263.5, 261.4
     - 156.5 to 157.4, 156.9
     - 299.1 to 320.2, 309.7
     - 183.8 to 190.1, 187.0
   * - ``clk``, 840 core port registers
     - 254.8 to 286.9, 277.7
     - 152.7 to 169.7, 163.8
     - 291.9 to 324.1, 312.4
     - 178.2 to 193.4, 187.2
   * - ``clk``, 8,605 other registers
     - 257.3 to 286.0, 276.4
     - 151.3 to 172.1, 163.4
     - 293.6 to 325.8, 313.7
     - 178.4 to 195.4, 187.0
   * - ``clk``, 1 lockup latch
     - 280.3
     - 162.0
     - 312.7
     - 187.8
   * - ``axi_clk``, 175 registers
     - 277.1 to 278.2, 277.5
     - 163.7 to 165.1, 164.2
     - 320.7 to 321.4, 321.0
     - 190.1 to 191.0, 190.5
   * - Skew over both clocks
     - 32.2
     - 20.8
     - 33.9
     - 21.8

The banks are clocked ahead of the registers on purpose. On the mean arrival
of the ``clk`` registers they lead by 15.0 to 21.1 ps at SS and 7.0 to
11.1 ps at FF in ``vcp``, and by 15.0 to 20.9 ps and 8.7 to 13.4 ps in
``vcp_1g25`` (run r39). The Design Specification, section 8.2, gives the plan,
the figures of each register group and the hold slack at the bank inputs.

The ``axi_clk`` tree is built to the insertion delay of the ``clk`` tree
within 10 ps at SS and FF (Design Specification, section 8.2). In run r39 the
``axi_clk`` registers come 1.0 ps after the mean arrival of the ``clk``
registers at SS (0.6 to 1.7 ps) and 0.7 ps after it at FF (0.2 to 1.7 ps) in
``vcp``, and 7.4 ps (7.1 to 7.8 ps) and 3.4 ps (3.0 to 3.9 ps) after it in
``vcp_1g25``. The block's timing of the crossings includes that offset. The
cluster's 30 ps at the ports comes on top of it, within the clock uncertainty
of the constraints. In shift mode both clock ports carry the 100 MHz scan
clock.

Every clock arrival in this document counts from the clock's edge at the
block's own port of that clock, where the cluster aligns the two clocks. The
port's driving cell and the wire up to the first pin behind the port lie
inside the arrivals (4.5 ps on each clock at SS in ``vcp``, run r39). The
project's skew check and port clock check count from the same edge. Up to
release 1.2 the figures of section 3.1 counted from the first pin behind each
port instead, 8.3 ps after the ``clk`` port and 1.0 ps after the ``axi_clk``
port at SS in r26.

3.1 Clock arrival at the cluster's registers
--------------------------------------------

The port budgets of each grade (section 1) count from the clock arrival at
the block's registers. The constraints take the mean arrival of each clock
over its registers, each register midway between its early and late arrival,
with macros and clock gates left out. Every input and output delay of that
clock then refers to the register nearest the mean, whose late arrival the
timer uses on setup paths and whose early arrival it uses on hold paths. The
cluster gets the budgets in full only if it clocks its own registers on these
paths near that reference. The times below count from the clock's edge at
the block's port, ``clk`` for the core, load and store ports and ``axi_clk``
for the AXI4-Lite ports.

The references of the final layout of ``vcp`` are given in the following
table.

.. begin generated table clock-reference: scripts/port_clocks_table.py, run r48

==================  ======  ================  ==========================
Clock (run r48)     Corner  Mean arrival      Reference register, early
                            (ps)              and late (ps)
==================  ======  ================  ==========================
``clk``             SS      261.1             238.5 to 283.6
                    FF      156.9             144.7 to 169.0
``axi_clk``         SS      262.1             244.3 to 279.8
                    FF      156.5             146.5 to 166.4
==================  ======  ================  ==========================

.. end generated table clock-reference

The references of the final layout of ``vcp_1g25`` are given in the
following table.

.. begin generated table clock-reference-vcp_1g25: scripts/port_clocks_table.py, run r48

==================  ======  ================  ==========================
Clock (run r48)     Corner  Mean arrival      Reference register, early
                            (ps)              and late (ps)
==================  ======  ================  ==========================
``clk``             SS      296.7             272.6 to 320.7
                    FF      180.5             166.9 to 194.1
``axi_clk``         SS      299.8             280.1 to 319.5
                    FF      180.5             169.3 to 191.7
==================  ======  ================  ==========================

.. end generated table clock-reference-vcp_1g25

The references of the final layout of ``vcp_compact`` are given in the
following table.

.. begin generated table clock-reference-vcp_compact: scripts/port_clocks_table.py, run r48

==================  ======  ================  ==========================
Clock (run r48)     Corner  Mean arrival      Reference register, early
                            (ps)              and late (ps)
==================  ======  ================  ==========================
``clk``             SS      276.9             254.6 to 299.3
                    FF      166.6             154.1 to 179.1
``axi_clk``         SS      276.6             256.6 to 296.5
                    FF      166.6             155.6 to 177.7
==================  ======  ================  ==========================

.. end generated table clock-reference-vcp_compact

The cluster should clock its launching and capturing registers on these paths
at the mean arrival. They may depart from it only by the block's own slack on
the paths of their port group, timed with the constraints' maximum and minimum
port delays. The launching register of an input lies between the reference's
early arrival less the group's worst hold slack and its late arrival plus the
group's worst setup slack. The capturing register of an output lies between
the late arrival less the worst setup slack and the early arrival plus the
worst hold slack. The lower bound holds the cluster register's early arrival
and the upper bound its late arrival, at each corner.

The windows of ``vcp`` are given in the following table, beside the range of
clock arrival at the block's registers behind each group.

.. begin generated table port-clocks: scripts/port_clocks_table.py, run r48

==================  ======  ===============  =============  ================
Ports (run r48)     Corner  Port registers   Slack, setup   Cluster
                            (ps)             and hold (ps)  register (ps)
==================  ======  ===============  =============  ================
``core_*`` inputs   SS      247.2 to 271.4   54.4, 52.9     185.7 to 337.9
                    FF      150.3 to 162.5   225.4, 15.5    129.2 to 394.4
``core_*`` outputs  SS      245.2 to 265.8   129.7, 154.2   153.8 to 392.7
                    FF      150.3 to 156.3   293.8, 66.9    -124.8 to 211.7
``ld_*`` inputs     SS      248.1 to 268.8   32.5, 46.0     192.6 to 316.1
                    FF      147.7 to 162.0   241.1, 20.3    124.4 to 410.1
``ld_*`` outputs    SS      261.9 to 262.1   126.9, 275.4   156.6 to 513.9
                    FF      153.5 to 153.8   338.6, 127.0   -169.6 to 271.7
``st_*`` inputs     SS      249.0 to 249.5   71.7, 84.4     154.2 to 355.3
                    FF      150.4 to 151.0   277.5, 36.2    108.5 to 446.5
``st_*`` outputs    SS      245.6 to 263.0   138.2, 125.7   145.3 to 364.3
                    FF      150.4 to 160.7   337.6, 56.5    -168.6 to 201.2
``axi_*`` inputs    SS      261.5 to 262.7   511.1, 56.6    187.7 to 790.9
                    FF      155.7 to 157.3   744.0, 21.0    125.5 to 910.5
``axi_*`` outputs   SS      261.4 to 263.1   667.9, 121.5   -388.1 to 365.7
                    FF      155.7 to 157.7   823.7, 54.4    -657.3 to 200.9
==================  ======  ===============  =============  ================

.. end generated table port-clocks

The windows of ``vcp_1g25`` are given in the following table, in the same
form.

.. begin generated table port-clocks-vcp_1g25: scripts/port_clocks_table.py, run r48

==================  ======  ===============  =============  ================
Ports (run r48)     Corner  Port registers   Slack, setup   Cluster
                            (ps)             and hold (ps)  register (ps)
==================  ======  ===============  =============  ================
``core_*`` inputs   SS      282.3 to 305.7   26.7, 39.1     233.5 to 347.4
                    FF      176.4 to 189.6   179.1, 16.7    150.2 to 373.2
``core_*`` outputs  SS      282.1 to 303.5   119.7, 137.3   201.0 to 409.9
                    FF      176.4 to 182.5   240.3, 66.3    -46.2 to 233.3
``ld_*`` inputs     SS      286.5 to 307.4   26.4, 45.7     227.0 to 347.1
                    FF      173.2 to 187.0   193.7, 17.7    149.3 to 387.9
``ld_*`` outputs    SS      300.6 to 306.0   114.0, 232.1   206.7 to 504.7
                    FF      182.3 to 185.1   279.9, 121.5   -85.8 to 288.4
``st_*`` inputs     SS      287.8 to 289.9   40.2, 67.6     205.0 to 360.9
                    FF      179.9 to 180.4   217.1, 25.5    141.5 to 411.2
``st_*`` outputs    SS      287.8 to 300.2   133.4, 120.8   187.3 to 393.4
                    FF      179.3 to 185.3   286.1, 53.6    -91.9 to 220.6
``axi_*`` inputs    SS      299.4 to 300.1   419.1, 62.2    218.0 to 738.6
                    FF      180.0 to 180.8   643.5, 21.8    147.5 to 835.2
``axi_*`` outputs   SS      299.4 to 300.1   564.0, 122.4   -244.5 to 402.5
                    FF      180.0 to 180.8   718.6, 54.5    -526.9 to 223.8
==================  ======  ===============  =============  ================

.. end generated table port-clocks-vcp_1g25

The windows of ``vcp_compact`` are given in the following table, in the same
form.

.. begin generated table port-clocks-vcp_compact: scripts/port_clocks_table.py, run r48

==================  ======  ===============  =============  ================
Ports (run r48)     Corner  Port registers   Slack, setup   Cluster
                            (ps)             and hold (ps)  register (ps)
==================  ======  ===============  =============  ================
``core_*`` inputs   SS      262.9 to 289.3   45.7, 41.7     212.9 to 345.0
                    FF      161.3 to 175.5   207.1, 14.6    139.5 to 386.2
``core_*`` outputs  SS      262.8 to 277.6   101.0, 140.4   198.2 to 395.0
                    FF      162.1 to 170.8   245.9, 63.8    -66.8 to 217.9
``ld_*`` inputs     SS      262.3 to 286.5   32.9, 30.4     224.2 to 332.1
                    FF      159.0 to 171.9   239.5, 13.9    140.2 to 418.7
``ld_*`` outputs    SS      272.3 to 278.9   98.0, 299.5    201.3 to 554.1
                    FF      164.0 to 166.5   320.9, 144.9   -141.8 to 299.0
``st_*`` inputs     SS      272.1 to 272.1   89.0, 77.4     177.2 to 388.3
                    FF      163.9 to 163.9   277.2, 33.6    120.5 to 456.3
``st_*`` outputs    SS      272.1 to 284.9   124.9, 118.2   174.4 to 372.8
                    FF      163.9 to 169.7   318.5, 52.7    -139.4 to 206.8
``axi_*`` inputs    SS      276.0 to 277.2   502.4, 51.5    205.1 to 798.9
                    FF      165.7 to 167.2   740.2, 17.5    138.1 to 917.9
``axi_*`` outputs   SS      276.2 to 277.2   631.7, 121.1   -335.2 to 377.7
                    FF      165.8 to 167.3   805.7, 54.2    -628.0 to 209.8
==================  ======  ===============  =============  ================

.. end generated table port-clocks-vcp_compact

The narrowest windows lie at SS, at the load inputs of ``vcp`` and
``vcp_compact`` and at the core inputs of ``vcp_1g25``, as the following
table gives from run r48. In release 1.0 (run
r24) the hold slack at the core and load inputs at FF was 4.5 and 5.4 ps,
because its core port registers were clocked late, behind their port clock
gates at the west edge.

===============  ==================  ======  ==========  ==========
Level            Narrowest window    Width   Setup       Hold
                 (SS)                (ps)    slack       slack
===============  ==================  ======  ==========  ==========
``vcp``          192.6 to 316.1 ps   123.5   32.5 ps     46.0 ps
``vcp_1g25``     233.5 to 347.4 ps   113.9   26.7 ps     39.1 ps
``vcp_compact``  224.2 to 332.1 ps   107.9   32.9 ps     30.4 ps
===============  ==================  ======  ==========  ==========

One clock target serves the cluster's registers on these paths for every
level: 290 ps at SS and 178 ps at FF after the edge at the block's clock
port, for ``clk`` and ``axi_clk`` alike. At that target every window of
the three levels holds, 48 in all, the nearest with 3.6 ps to spare
(``vcp``, ``ld_*`` inputs at SS, run r48), so one cluster
floorplan and clock serve either grade and the derivative. The mean
register arrivals at SS differ by more than that margin (261.1, 296.7 and
276.9 ps for ``clk``),
and the target takes the windows' overlap rather than any one level's
mean. ``make check-cluster-clock`` reads each level's tables and fails
where a window misses the target. It assumes that the cluster's registers
spread between early and late arrival as the block's reference register
does, and a cluster tree that scales between SS and FF otherwise than 0.61
needs its own pair of values inside the ranges of the levels.

These figures use the hand-off SPEF of each corner, with which the cluster
times the block. On the release 1.0 layout, sign-off's own extraction gave
windows up to 3.6 ps narrower on one side. That comparison was not repeated
on the release 1.1 layout.

``make check-port-clocks GRADE=G`` measures these figures on the final
layout of grade G at SS and FF. ``make integration-figures FIGURES_RUN=rNN
GRADE=G`` writes that grade's tables into this document, those of ``vcp``
into the tables without a suffix and those of ``vcp_1g25`` into the tables
whose names end in ``-vcp_1g25``. Each table names the run that made it.

4 Resets
========

``rst_n`` belongs to ``clk`` and ``axi_rst_n`` to ``axi_clk``. Both are
synchronous and active low, and the cluster synchronizes them to their clocks
before the ports. The reset contract is as follows:

* ``rst_n`` must be held low for at least 3 ``clk`` cycles, and ``axi_rst_n``
  for at least 2 ``axi_clk`` cycles, each with its clock running (Design
  Specification, section 9).
* Each reset takes effect two cycles of its clock after the port and ends
  two cycles after its release. The edge at which each port responds is given
  in the Interface Specification, section 9.
* The cluster resets each core's retire buffer, owed credits and outstanding
  operations, and cancels the block's outstanding loads and untaken stores,
  with the same ``rst_n``.
* ``axi_rst_n`` alone sets the enables of all cores, so it is applied alone
  only when no disabled core still holds entries in its retire buffer. The
  AXI4-Lite master is reset with it.

5 Power
=======

The block's supply pins are its M9 straps, ``VDD`` and ``VSS``, over the whole
L. The SoC connects its grid to them from above. The final layouts of both
grades in run r39 have 17 ``VDD`` and 18 ``VSS`` strap shapes on M9. Its DEF also
marks the ends of the M5 straps as supply pin shapes (0.216 um wide), at the
south edge and, west of the notch, at the north edge (25 for ``VDD`` and 24
for ``VSS``). The IR drop analysis does not use them as sources. The LEF
leaves them out (section 7).

The power figures of each grade are given in the following table. The power
comes from the sign-off run on the final layout, with the activity of the
workload at TT in functional mode at the grade's clock. It leaves out glitch
power, since the activity comes from a run without cell delays. The ten SRAM
macros have typical-only views, so their share is counted as what their
Liberty views give plus the SRAM estimates of the grade at full rate. Every
figure that includes them is therefore an estimate.

================================  ========================  ========================
Item                              ``vcp``                   ``vcp_1g25``
================================  ========================  ========================
SRAM estimate, each bank          3.5 mW                    3.94 mW
SRAM estimate, each queue macro   1.0 mW                    1.13 mW
SRAM estimates alone              30.0 mW                   33.78 mW
                                  (8 x 3.5 + 2 x 1.0)       (8 x 3.94 + 2 x 1.13)
Whole block, workload             94.30 mW (estimate),      108.11 mW (estimate),
                                  sign-off, run r39         sign-off, run r39
SRAM macros, Liberty and          69.20 mW (estimate),      77.83 mW (estimate),
estimates                         sign-off, run r39         sign-off, run r39
Standard cells                    25.10 mW, sign-off,       30.28 mW, sign-off,
                                  run r39                   run r39
================================  ========================  ========================

In release 1.5 sign-off gives 25.06 mW of standard cells for ``vcp`` and
29.70 mW for ``vcp_1g25`` and 25.74 mW for ``vcp_compact`` (run r48),
and the worst static drop on VDD and VSS is 2.42 and 1.90 %, 2.71
and 2.14 %, and 1.41 and 0.92 %. ``vcp_compact``'s M8 and M9 straps repeat
every 8.1 um instead of 10.8 um (Design Specification, section 19.5).

Static IR drop inside the block is held to 3% per rail at every level. It is
measured from the block's M9 straps, taken as ideal sources, at the
workload's power. The drop of the SoC grid down to those straps adds to it,
so the SoC's budget for the path to each instance must leave the block its
3%. The worst drops of each grade are given in the following table.

======  ============================  ============================
Rail    ``vcp``, sign-off, run r39    ``vcp_1g25``, sign-off, run r39
======  ============================  ============================
VDD     16.9 mV, 2.42% of 0.7 V       19.0 mV, 2.71%
VSS     13.3 mV, 1.90%                15.0 mV, 2.14%
======  ============================  ============================

The records give no place for the worst drops. In run r28, whose macro grid
release 1.4 keeps, the worst ``VDD`` drop lay at the north queue macro
(66.11, 146.40 um), which is fed through a single ``VDD`` M8 strap, and the
worst ``VSS`` drop at the south queue macro (100.24, 48.14 um). The drops
of ``vcp_1g25`` are 1.12 and 1.13 times those of ``vcp``, close to the ratio
of the two clock periods (Design Specification, section 18.9).

6 Test
======

The macro has sixteen scan chains of SDFH flops, with ``scan_in[i]`` and
``scan_out[i]`` at the ends of chain i. The chains are stitched by location
after placement. Once the clock tree stands, each chain keeps its flops and is
stitched again in bands of 4 ps of clock arrival, the latest band first.
``scan_en`` selects shift and also enables all clock gates, and it must be 0 in
functional operation. In shift mode both clock ports carry the 100 MHz scan
clock. The SRAM macros are not on the chains.

The chains of ``vcp`` in run r26 are given in the following table. Chain 15
holds the one lockup latch of that run. A lockup latch lies where a chain
passes from the ``clk`` domain to the ``axi_clk`` domain. An inverting chain
delivers at ``scan_out[i]`` the complement of the bit shifted in at
``scan_in[i]``. The flow writes the chains of each grade, with their first
and last flops, to ``build/GRADE/scan_chains.txt``, and the scan shift
simulation of the final netlist of ``vcp`` passed on all sixteen (run r26).
The chains of ``vcp_1g25`` are given in the record of run r39.

==========  ==============  ==============  ==========
Chains      Flops each      Lockup latches  Inverting
==========  ==============  ==============  ==========
0 to 3      602             none            no
4 to 14     601             none            yes
15          601             one             yes
==========  ==============  ==============  ==========

6.1 Settling of ``scan_en``
---------------------------

Case analysis holds ``scan_en`` in both modes, at 1 in shift and at 0 in
functional operation, so sign-off does not time its net. It was therefore
timed on the final layout in shift mode with the case analysis lifted, from a
change at its port to the SE pin of each of the 9,620 scan flops and the test
enable of each clock gate (144 in ``vcp``, run r33). The lockup latches have
no test enable. The figures below count from the change at the port, driven
as the constraints assume, to the tester's clock edge at the ``clk`` or
``axi_clk`` port. They include the 27 ps setup and 8 ps hold uncertainty and
the 5% derate. The figures of ``vcp`` are given in the following table.

.. begin generated table scan-enable: scripts/port_clocks_table.py, run r48

========================================  ==========  ==========
Figure, run r48 (ps)                      SS          FF
========================================  ==========  ==========
Port to SE pin, latest                    1185.1      597.4
Port to SE pin, earliest                  81.6        45.1
SE setup time at the limiting pin         80.0        36.6
Settling before the capture edge          1040.7      517.8
Hold after the capture edge               223.4       139.1
========================================  ==========  ==========

.. end generated table scan-enable

The figures of ``vcp_1g25`` are given in the following table.

.. begin generated table scan-enable-vcp_1g25: scripts/port_clocks_table.py, run r48

========================================  ==========  ==========
Figure, run r48 (ps)                      SS          FF
========================================  ==========  ==========
Port to SE pin, latest                    1169.4      589.3
Port to SE pin, earliest                  104.6       58.0
SE setup time at the limiting pin         62.7        31.2
Settling before the capture edge          1054.7      522.0
Hold after the capture edge               228.6       150.9
========================================  ==========  ==========

.. end generated table scan-enable-vcp_1g25

The same figures of ``vcp_compact`` are given in the following table.

.. begin generated table scan-enable-vcp_compact: scripts/port_clocks_table.py, run r48

========================================  ==========  ==========
Figure, run r48 (ps)                      SS          FF
========================================  ==========  ==========
Port to SE pin, latest                    1135.4      588.7
Port to SE pin, earliest                  109.1       54.9
SE setup time at the limiting pin         61.7        31.6
Settling before the capture edge          1048.4      527.3
Hold after the capture edge               200.6       136.1
========================================  ==========  ==========

.. end generated table scan-enable-vcp_compact

The tester must therefore change ``scan_en`` no sooner than the hold time
after the preceding clock edge and at least the settling time before the next
capture edge, each taken as the larger of its SS and FF figures. A capture at
the functional rate must follow the change of ``scan_en`` by the settling
time rounded up to whole ``clk`` periods. These bounds are given in the
following table for each grade.

========================================  =====================  =====================
Bound                                     ``vcp``, run r39       ``vcp_1g25``, run r39
========================================  =====================  =====================
Change after the preceding clock edge     at least 214.1 ps      at least 233.0 ps
Change before the next capture edge       at least 1,048.9 ps    at least 1,479.1 ps
Functional capture after the change       2 ``clk`` cycles or    2 ``clk`` cycles or
                                          more, at 900 ps        more, at 800 ps
========================================  =====================  =====================

In run r28 the latest SE pin was the test enable of a core 4 port clock gate
at the west edge, farthest from the ``scan_en`` pin on the east edge.

The tester changes ``scan_en`` at the middle of the shift cycle, 5,000 ps
after a rising edge of the scan clock at the block's clock ports, as it
changes every other input in shift mode. The shift constraints give each
input 5 ns of the 10 ns period outside the block, and the middle of the cycle
keeps the change half a period away from the capture edges on both sides.
With the shift period T of 10,000 ps, ``scan_en`` must therefore settle
within T - T/2 = 5,000 ps before the next capture edge, and its hold after
the preceding capture edge may not exceed T/2 = 5,000 ps.

The shift clock and this limit are the same at both grades. The settling
times of run r39 at SS (1,048.9 ps in ``vcp`` and 1,479.1 ps in
``vcp_1g25``) leave 3,951 and 3,521 ps of the limit for the skew between
``scan_en`` and the scan clock that the SoC adds on the way from the tester
to the ports. ``make check-port-clocks`` fails where either figure
exceeds half the period of the shift clock in the constraints, at SS or FF.
``make case-scan-enable`` shows it failing on shift constraints with a 2 ns
period, whose limit of 1,000 ps is below the settling time of both grades at SS
in run r39.

7 Hand-off views
================

Each grade has its own hand-off views, built from the final database of
that grade by ``make views GRADE=G`` into ``build/G/views/``. ``make views``
alone builds those of ``vcp``, since ``GRADE`` defaults to it, and
``make signoff`` builds the views of every level. The folders hold the same
file names, and the macro is named ``vcp`` in each, so a top reads the views
of one level only. Each level's constraints are resolved for its own period
and budgets, and its Liberty models and SPEF come from its own layout. The
folders of the levels are given in the following table, with the release
runs that built them.

===============  ================================  =============================  ==================
Level            Command                           Folder                         Release runs
===============  ================================  =============================  ==================
``vcp``          ``make views``                    ``build/vcp/views/``           r33 (release 1.3),
                                                                                  r39 (release 1.4),
                                                                                  r48 (release 1.5)
``vcp_1g25``     ``make views GRADE=vcp_1g25``     ``build/vcp_1g25/views/``      r39 (release 1.4),
                                                                                  r48 (release 1.5)
``vcp_compact``  ``make views GRADE=vcp_compact``  ``build/vcp_compact/views/``   r48 (release 1.5)
===============  ================================  =============================  ==================

The tables of sections 3.1 and 6.1 come from run r48, counted
from the clock ports. The views of releases 1.2 and 1.1 are rebuilt at
commit e7b415a, which writes them into ``build/vcp_eco/views`` and
``build/vcp/views``. The narrowest port window of ``vcp`` is 109.4 ps at SS
in release 1.4 (run r39, ``ld_*`` inputs), against 98.0 ps in release 1.3
(run r33) and 115.5 ps in release 1.2 (run r27).

The LEF abstracts of the two grades are equal. Each pin is written as the
floorplan placed it, and each access window is obstructed from the pins
alone, so neither depends on a grade's routing. Written from the final
layouts of run r39, the two abstracts are equal byte for byte (run r40). The
abstracts that r39 handed off were written from each grade's routed wire in
the windows and differ in 344 of 1,086 pins and in the obstructions of M4
to M7. ``make compare-footprints`` compares the two hand-off abstracts
(``build/vcp/views/vcp.lef`` and ``build/vcp_1g25/views/vcp.lef``) and fails
on any difference in size, origin or class, in a pin's name, direction, use,
layer or shape, or in the area obstructed inside an access window.
``make signoff`` runs it once the views of both grades stand.
``make case-footprints`` and ``make case-footprints-window`` show it failing
on an abstract with one pin moved along its edge and on one with the
obstruction beside one pin narrowed.

``make views GRADE=G`` builds the views below from the final database of
grade G. Each view, the make target and script that produce it, and the
runs that checked the views of ``vcp`` are listed in the following table.
The same targets and scripts build the views of ``vcp_1g25``, whose checks
are given in the record of run r39.

==================  ======================  ==============================  ==========
View                File                    Produced by                     ``vcp``
                                                                            runs
==================  ======================  ==============================  ==========
GDS                 ``vcp.gds``             ``make views``, a copy of the   r21, r26
                                            merged ``9_final.gds``
LEF abstract        ``vcp.lef``             ``make views``,                 r21, r26,
                                            ``flow/views.tcl``              r40
Netlist             ``vcp.v``               ``make views``,                 r21, r26
                                            ``flow/views.tcl``
Liberty, SS         ``vcp_ss.lib``          ``make views``,                 r21, r26
                                            ``flow/views_corner.tcl``
Liberty, FF         ``vcp_ff.lib``          ``make views``,                 r21, r26
                                            ``flow/views_corner.tcl``
SPEF, SS and FF     ``vcp_ss.spef``,        ``make views``,                 r21, r26
                    ``vcp_ff.spef``         ``flow/views_corner.tcl``
SDC, func           ``vcp_func.sdc``        ``make views``,                 r21, r26
                                            ``flow/views_sdc.tcl``
SDC, shift          ``vcp_shift.sdc``       ``make views``,                 r21, r26
                                            ``flow/views_sdc.tcl``
Pin order           ``pin_order.txt``       ``make views``, a copy of       r21, r26
                                            ``flow/pin_order.txt``
==================  ======================  ==============================  ==========

Run r26 built every view of ``vcp`` in its ``make signoff`` and ran
``make compare-views`` on them. Each model came within 1.0 ps of STA at 37 figures
of its corner (worst 0.90 ps, on the clock-to-output of ``ld_ready[3]`` at
SS), and every port but the seven listed below has arcs. A timer adds an
output pin's own capacitance to the load that the pin drives, and the model's
clock-to-output tables start at that capacitance (0.873 fF on
``ld_ready[3]``), so a top that reads the models as they are reads them as
the comparison does.

``make compare-views`` compares each Liberty model of a grade with STA of
that grade's hand-off netlist and SPEF at the same corner, and
``make signoff`` runs it on both grades. ``make case-compare-views`` shows
that the comparison fails on the wrong corner's model. The views are built
outside the repository and are never committed.

The LEF gives the bounding box as its size and pins on the edges of section
2. Every layer the block uses, M1 to M9 among them, is obstructed over the
L, and the notch carries no obstruction. The technology LEF defines no
overlap layer that could state the L, so a placer that takes a macro's whole
size as occupied must be told that the notch is free.

Each signal pin has an access window on its own layer, from the die edge to
two tracks past the inner end of the pin and two tracks to either side of it
(0.18 um deep on M4 and M5, 0.198 um on M6 and M7). Inside the window only
the pin's lane is open: the pin, the layer's minimum spacing to either side
of it and one track past its inner end, so a wire of the SoC comes in on the
pin's own track. The rest of the window is obstructed, whatever the block's
routing holds there, with the layer's minimum width as the obstruction's
design rule width (``DESIGNRULEWIDTH``), so that the SoC's wire may pass it
at the minimum spacing. Without that width the router of the LEF check
spaces the wire from the obstruction as from wide metal, and the abstract of
``vcp`` gave 2,157 violations (run r40). Outside the windows M1 to M8 are
obstructed over the whole L, and M9 between its straps.

The lane holds no metal but the pin's own wire, on its track and at most one
track past the pin, where a wire of another net has no room between the pin
and the obstruction. The views script stops on a block shape under a window
obstruction wider than the layer's minimum width, on metal of another net in
a lane and on a pin's own wire off its track in the lane, and
``make case-views-window`` shows it stopping. In run r40 the windows of
``vcp`` held 698 block shapes under their obstructions and 2,345 shapes of
the pins' own nets in their lanes, and those of ``vcp_1g25`` 656 and 2,274.

The supply pins ``VDD`` and ``VSS`` are the M9 straps alone, 17 and 18
shapes. The ends of the M5 straps at the north and south edges are supply
pin shapes in the block's database and DEF, but the LEF leaves them out, so
the SoC connects its grid to the M9 straps only.

``make check-lef``, which ``make signoff`` runs after the views of each
grade, reads the LEF in a top floorplan of 215.76 um by 214.2 um with the
technology and cell LEFs. One instance stands 9.6 um inside the die, and
nothing of the top lies in the notch. Each signal pin of the block is joined
to a top pin on the facing edge of the top die, on the same layer and track,
and the nets are routed globally and in detail on M2 to M7. The check fails
on a router violation, on a net that does not reach both of its pins, on a
pin that is missing against the hand-off netlist, on a pin shape under an
obstruction of its layer or closer to one than the layer's spacing, on a
layer from M1 to M9 that is open inside the L, on a supply pin off M9, and on
anything in the notch. The router lands on a pin at the die edge even where
an obstruction of its layer covers the pin, so the check reads the
obstructions itself.

The abstracts of both grades written in run r40 gave the result in the
following table, as the abstract of ``vcp`` in release 1.1 had (run r26).
The check took 1 s on 2 threads.

=======  ====  ======  ============================  ======
Edge     Pins  Layers  Blocked by an obstruction     Routed
=======  ====  ======  ============================  ======
West     400   M4, M6  0                             400
North    110   M5, M7  0                             110
South    541   M5, M7  0                             541
East     33    M4, M6  0                             33
=======  ====  ======  ============================  ======

All 1,084 nets were routed with no router violation. The abstract that
release 1.0 handed off, with the L obstructed over every pin and the M5
strap ends among the supply pins, fails the check. Its 1,084 pins route with
no violation, but all of them lie under an obstruction, and both supply pins
have shapes on M5. ``make case-lef`` puts the obstructions of release 1.0
back on M4 to M7, and the check must fail there on all 1,084 pins.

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

Each SDC is written with the resolved values of its grade and reads with the
netlist and the kit's libraries alone. Its port budgets are those of the
grade (section 1) and refer to the clock pin of one register near the mean
arrival of its clock at both corners.

The kit's SRAM macros have typical-only timing views, so each figure of a
path through a macro is an estimate taken with a 10% derate. The kit has no
layout for them either, so the GDS holds them as empty cells under their
names, and the SoC's GDS merge must accept that.
