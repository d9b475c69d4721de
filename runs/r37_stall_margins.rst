.. ==========================================================================
.. r37_stall_margins.rst: stall and broadcast timing, ECO margins
.. ==========================================================================

r37: stall and broadcast timing, and the ECO margins
====================================================

r37 traces two findings of the review of release 1.3 on layouts of this
release. Two trial layouts of ``vcp`` were built at commit 65d0120. The
first is ``make THREADS=4 GRADE=vcp finish`` from an empty build folder
(9 minutes 51 seconds), and its final DEF is identical to r33's (SHA-256
``2ce17804...``), so its figures are those of release 1.3. For the second,
the stages up to routing were copied from the first and the ECO and finish
stages ran again with ``RECOVER_POWER=0``. The two layouts therefore share
placement, clock tree and routes, and differ only in what the ECO did. The
800 ps trial of ``vcp_1g25``, built at the same commit in the main checkout,
and its sign-off slack reports (t1) were read as they stand.

On each layout the stall and broadcast report
(``scripts/stall_broadcast.tcl``) ran at SS and FF, with a trace on top of
it that reads the clock arrival of every clock gate that the stall reaches,
the worst end of each lane and of the pick loop, and the full paths.
Sign-off ran ``--only slack`` on each 900 ps trial, with the build folder
of ``vcp`` pointing at each in turn. Its reports of the default layout
equal r33's line for line. The final database and SPEF of
each layout were timed with ``read_modes`` of ``flow/load.tcl``, and the
worst setup and hold slack of every end was compared with sign-off's.

1 Stall and broadcast
---------------------

1.1 Figures
~~~~~~~~~~~

The report's figures at SS are given in the following table, with r26
(release 1.1) for reference. The 800 ps trial stands for both columns of
its grade, because its ECO's recovery resized no cell (section 1.7).
Arrivals count from the launching ``clk`` edge at the port and include the
clock tree.

==========================================  ===========  ===========  ===========  ===========
Figure at SS (ps)                           r26          900 ps, no   900 ps,      800 ps
                                                         recovery     recovery     trial
==========================================  ===========  ===========  ===========  ===========
Stall, worst setup slack                    +140.1       +95.8        +90.6        +83.6
Stall, worst end                            pick loop    pick loop    pick loop    credits of
                                                                                   core 7
Stall, pick loop slack                      +140.1       +95.8        +90.6        +104.6
Stall, pick loop latest arrival             985.4        1005.7       1011.1       892.5
Stall, worst slack at a lane gate           not read     +147.7       +104.2       +110.2
Stall, farthest lane and distance           4, 122.4 um  9, 150.9 um  9, 150.9 um  6, 187.5 um
Stall, slack at the farthest lane           +182.9       +196.2       +155.9       +125.0
Stall, latest arrival, farthest lane        860.4        816.5        855.6        770.9
Stall, worst hold slack                     +147.4       +187.6       +186.2       +160.8
Broadcast, worst setup slack                +194.4       +139.0       +121.6       +107.5
Broadcast, farthest lane and distance       14, 85.6 um  14, 77.5 um  14, 77.5 um  4, 76.0 um
Broadcast, slack at the farthest lane       +205.0       +141.0       +131.1       +123.7
Broadcast, latest arrival, farthest lane    905.9        973.1        982.4        885.9
Broadcast, worst hold slack                 +182.7       +167.8       +180.8       +144.0
==========================================  ===========  ===========  ===========  ===========

The figures at FF follow.

==========================================  ===========  ===========  ===========  ===========
Figure at FF (ps)                           r26          900 ps, no   900 ps,      800 ps
                                                         recovery     recovery     trial
==========================================  ===========  ===========  ===========  ===========
Stall, worst setup slack                    +464.7       +467.4       +454.8       +403.2
Stall, pick loop slack                      +473.6       +467.4       +465.1       +415.3
Stall, worst slack at a lane gate           not read     +473.0       +454.8       +404.5
Stall, slack at the farthest lane           +512.6       +501.1       +485.0       +417.1
Stall, latest arrival, farthest lane        477.3        464.2        481.6        440.3
Stall, worst hold slack                     +49.0        +68.9        +66.0        +61.4
Broadcast, worst setup slack                +535.8       +509.1       +493.6       +411.8
Broadcast, slack at the farthest lane       +540.4       +509.1       +493.6       +426.9
Broadcast, latest arrival, farthest lane    483.8        503.4        519.0        479.3
Broadcast, worst hold slack                 +86.6        +77.6        +80.7        +60.1
==========================================  ===========  ===========  ===========  ===========

Every figure is positive, and the report found no timing exception on the
nets in any layout.

1.2 Where the stall ends
~~~~~~~~~~~~~~~~~~~~~~~~

At 900 ps the worst stall end at SS is the pick loop register
``u_issue.age[19]``, as the pick loop was in r26. The r33 record lists
+132.6 ps (r27) and +90.6 ps as the stall slack at the farthest lane, but
both are the worst stall slack, at the pick loop, and r33's farthest lane
reads +155.9 ps. The broadcast row of that table likewise
holds the worst broadcast slack. The drop from r26 to r33 at the pick loop
is therefore 49.5 ps (+140.1 to +90.6 ps).

The farthest lane of r33 is lane 9, not r26's lane 4, because the stall's
driver moved from (67.9, 87.9) to (56.5, 103.5) um. The two far-lane
arrivals of 860.4 and 855.6 ps therefore belong to different lanes. At
lane 4 the stall now arrives at 929.7 ps with the recovery and 871.6 ps
without, against 860.4 ps in r26. At 800 ps the worst stall end is the
credit counter of core 7 (``g_core[7].u_port.credits[2]``), 21.0 ps under
the pick loop.

1.3 Clock arrival at the lane gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stall is captured at the ENA pin of each stage clock gate of the lanes,
checked against the gate's own CLK pin. A gate stands above the leaf
buffers of its stage, so its clock comes early, and the skew check leaves
the 144 gate pins out. The late rising arrivals at the gates are given in
the following table against the mean late arrival of the 9,445 ``clk``
registers, with the report's own extraction. Each lane has three stage
gates, of which the first two come at the same level of the tree.

============================  ==========  ==================  ==================  ==========  ==========
Layout and corner             Register    Stage gates 0, 1    Stage gate 2        Issue       EX1
                              mean (ps)   (32), from mean     (16), from mean     gate        gate
============================  ==========  ==================  ==================  ==========  ==========
900 ps, recovery, SS          297.1       -97.8 to -84.8      -69.0 to -51.1      -93.1       -93.3
900 ps, no recovery, SS       296.6       -97.7 to -85.0      -68.6 to -51.4      -93.5       -93.7
800 ps trial, SS              283.2       -102.1 to -88.9     -60.0 to -47.6      -105.9      -103.5
900 ps, recovery, FF          174.4       -53.9 to -44.7      -38.0 to -25.7      -51.8       -52.0
900 ps, no recovery, FF       174.0       -53.9 to -44.8      -37.8 to -25.9      -52.0       -52.2
800 ps trial, FF              169.4       -57.5 to -45.7      -34.3 to -23.8      -61.2       -59.2
============================  ==========  ==================  ==================  ==========  ==========

At SS the gates of the first two stages capture 85 to 98 ps ahead of the
register mean and those of the third stage 51 to 69 ps ahead. The ENA setup
of the ICGx1 is 49 to 60 ps at SS, against 17 to 42 ps at the registers that
the stall reaches, so a lane end needs its data about 115 ps (first two
stages) or 85 ps (third stage) before a register clocked at the mean would.
This follows from where a clock gate stands in the tree, and the recovery
does not move it. The recovery leaves the clock network alone, and the
arrivals with and without it agree within 1.2 ps. The capture side at the
gates therefore accounts for none of the change that the recovery made.
Run r26 recorded no gate arrivals, so the gates could not be compared with
release 1.1.

1.4 Recovery
~~~~~~~~~~~~

The recovery of the default layout gave 3,306 cells a smaller size or
another threshold voltage (1,599 down, 1,707 by threshold voltage) on
paths with more than 30 ps of setup slack in the flow. The same ends and
paths at SS with and without it are given in the following table.

==================================================  ==========  ==========  ==========
End or path at SS (ps)                              No          Recovery    Change
                                                    recovery
==================================================  ==========  ==========  ==========
Stall, pick loop ``u_issue.age[19]``, slack         +95.8       +90.6       -5.2
Stall, pick loop, arrival                           1005.7      1011.1      +5.4
Stall, pick loop, required time                     1101.5      1101.8      +0.3
Stall, worst lane gate, slack                       +147.7      +104.2      -43.5
Stall, lane 1 stage gate 2, arrival                 869.1       927.2       +58.1
Stall, lane 9, arrival                              816.5       855.6       +39.1
Stall, lane 9, required time                        1012.7      1011.5      -1.2
Broadcast, worst slack                              +139.0      +121.6      -17.4
Broadcast, lane 14, latest arrival                  973.1       982.4       +9.3
Broadcast, path B to lane 14 (section 1.6)          869.4       982.4       +113.0
Broadcast, path A to lane 14 (section 1.6)          973.1       967.9       -5.2
==================================================  ==========  ==========  ==========

The recovery may slow any path that keeps more than 30 ps, so paths with
much slack could lose the most. The stall's lane ends lost 39 to 58 ps, all
of it in arrival, and one broadcast path lost 113 ps,
while the pick loop lost 5.2 ps and the broadcast's worst end 17.4 ps.
The recovery thus explains the far-lane figures of the stall, but only
5.2 ps of its worst slack.

1.5 Against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

Without the recovery the layout of release 1.3 already reads the pick loop
at +95.8 ps (r26: +140.1 ps) and the broadcast at lane 14 at 973.1 ps
(r26: 905.9 ps). Of the 49.5 ps that the stall lost at the pick loop, the
recovery took 5.2 ps, and of the 76.5 ps that the broadcast gained at
lane 14 it added 9.3 ps. The rest belongs to the layout of release 1.3, its
netlist of the folded and gated RTL, its placement and its tree. At the
pick loop the arrival is 20.3 ps later than in r26 and the required time
24.0 ps earlier. The capture register ``u_issue.age[19]``, an RVT scan
flop with 31.6 ps of setup, is clocked at 289.5 ps, 7.6 ps ahead of the
register mean, and the launching ``u_writeback.wb[15]`` at 299.0 ps. The layout of r26 is not kept, so these paths could
not be traced stage by stage against it.

1.6 Broadcast drop
~~~~~~~~~~~~~~~~~~

The latest broadcast path at lane 14 runs from an operand slice register
through the element select into the broadcast driver, which drives eight
lanes and a buffer for the other eight, and on into the Booth recoding of
lane 14. Path B (``u_operand.g_operand[1].g_slice[3].value[45]`` to
``g_lane[14].u_lane.bc_one[7]``) is the latest with the recovery. Its
stages at SS are given in the following table without and with the
recovery. Wire is the delay of the net into the cell's input, cell the
delay through the cell, and load the fanout and capacitance that the cell
drives without the recovery (within 0.8 fF with it).

===============================  ======================  ====================  =====  =====  ==========  ======  ======
Stage (path B)                   Cell without recovery   Cell with recovery    Wire   Wire   Load        Cell    Cell
                                                                               no     with   (pins, fF)  no      with
===============================  ======================  ====================  =====  =====  ==========  ======  ======
Operand slice register           SDFHx1 RVT              SDFHx1 RVT            0.4    0.4    3, 8.5      142.4   145.6
Element select                   OA332x1 SLVT            OA332x1 RVT           3.2    3.0    1, 1.2      54.0    89.5
Element select                   AND4x2 SLVT             AND4x1 RVT            0.1    0.2    1, 3.7      41.8    72.8
Element select                   AO32x1 SLVT             AO32x1 LVT            0.7    0.6    1, 0.6      22.3    30.7
Broadcast driver                 OA21x2 SLVT             OA21x2 LVT            0.0    0.0    9, 16.4     56.3    67.8
Buffer for lanes 8 to 15         BUFx2 SLVT              BUFx2 LVT             1.3    1.2    8, 15.2     56.6    70.9
Lane 14 recoding                 OA21x2 RVT              OA21x2 RVT            8.3    7.2    5, 6.2      70.0    70.3
Lane 14 recoding                 INVx1 RVT               INVx1 RVT             2.1    2.0    3, 1.7      29.9    29.4
Lane 14 recoding                 AND2x2 LVT              AND2x2 RVT            0.0    0.0    3, 2.1      32.3    41.5
Lane 14 recoding                 AO32x1 RVT              AO32x1 RVT            0.0    0.0    1, 0.6      48.3    49.6
Arrival at ``bc_one[7]``                                                                                 869.4   982.4
===============================  ======================  ====================  =====  =====  ==========  ======  ======

The recovery took the element select and the broadcast driver from SLVT to
LVT and RVT and the AND4 down to x1, which added 113.0 ps. Without the
recovery the latest path at lane 14 is path A (``value[60]`` to
``bc_one[6]``, 973.1 ps), whose element select was already RVT and LVT.
The recovery changed one of its cells (AND4x2 RVT to AND4x1 LVT) and left it
5.2 ps faster. Wires take at most 14 ps a stage on either path. The
broadcast driver and its buffer are x2 cells that drive eight or nine lane
loads with 87 to 119 ps of slew, and the first recoding cell of the lane
then takes 70 to 75 ps.

At 800 ps the worst broadcast path at the farthest lane (lane 4, +123.7 ps)
starts at the element index register and reaches the select through a
BUFx2 LVT that drives 17 pins. Its stages at SS are given below.

===============================  ======================  =====  ==========  ======
Stage (800 ps, lane 4)           Cell                    Wire   Load        Cell
                                                                (pins, fF)
===============================  ======================  =====  ==========  ======
``u_operand.bc_element[14]``     SDFHx1 RVT              0.5    1, 0.5      80.6
Index buffer                     BUFx2 LVT               0.0    17, 15.4    62.8
Element select                   OA332x1 RVT             2.8    1, 5.8      104.7
Element select                   AND4x1 SLVT             2.1    1, 1.6      41.3
Element select                   AO32x1 SLVT             0.2    1, 0.6      23.3
Broadcast driver                 OA21x2 SLVT             0.0    6, 5.8      33.0
Lane 4 recoding                  OA21x2 RVT              1.1    5, 13.8     83.1
Lane 4 recoding                  INVx1 RVT               7.7    3, 1.9      43.9
Lane 4 recoding                  AND2x2 RVT              0.1    2, 1.2      45.7
Lane 4 recoding                  OR3x1 RVT               0.0    1, 0.7      44.3
Lane 4 recoding                  INVx1 RVT               0.0    1, 0.7      15.5
Arrival at ``bc_one[3]``                                                    874.9
===============================  ======================  =====  ==========  ======

The clock reaches the launching register at 282.7 ps. The latest arrival at
lane 4, 885.9 ps, ends at another of its recoding registers.

1.7 At 800 ps
~~~~~~~~~~~~~

The recovery of the 800 ps trial resized no cell. Its own table starts at
+24.1 ps, under its 30 ps margin, and ends with no change, so the trial's
figures are those of its grade with and without recovery. The stall reads
+83.6 ps at SS and +403.2 ps at FF, and the broadcast +107.5 and +411.8 ps.
Neither is among the first paths to close at 800 ps. At sign-off
1,083 ends read less setup slack at SS than the stall's worst end does in
the report, and 2,239 less than the broadcast's, and the worst reads
+29.9 ps.

2 Crossing paths and ECO margins
--------------------------------

2.1 Crossing paths
~~~~~~~~~~~~~~~~~~

The 34 ends from ``clk`` to ``axi_clk`` are the AXI read data and
``u_axi.core_running``. The 55 ends from ``axi_clk`` to ``clk`` are the
``clk`` copies of ENABLE and WEIGHT, the sampled clear and select bits of
the counters, and ``scan_out[15]``. Each crossing end's worst path in each
direction was timed in the flow and compared with sign-off's worst path at
the same end, which runs from the other clock at every end but 9 setup ends
of ``axi_clk`` to ``clk``. The worst sign-off slack and the per-end
difference (flow less sign-off, positive where the flow is optimistic) are
given in the following table for the three layouts.

================  =========  ======  ======================  ======================  ======================
Crossing          Check,     Ends    900 ps, recovery        900 ps, no recovery     800 ps trial
                  corner             sign-off, difference    sign-off, difference    sign-off, difference
================  =========  ======  ======================  ======================  ======================
clk to axi_clk    setup SS   34      +97.2, -12.2 to +0.5    +147.4, -12.4 to +2.8   +193.2, -6.0 to +10.8
clk to axi_clk    setup FF   34      +231.3, -3.7 to +1.5    +250.3, -3.8 to +3.8    +251.0, +0.0 to +7.3
clk to axi_clk    hold SS    34      +98.2, -20.9 to +0.8    +87.3, -20.9 to -0.5    +63.9, -25.2 to -4.5
clk to axi_clk    hold FF    34      +27.6, -11.9 to -0.9    +24.5, -11.8 to -1.3    +20.1, -17.4 to -4.0
axi_clk to clk    setup SS   46      +98.7, -49.3 to -4.1    +96.7, -50.3 to -3.9    +97.2, -52.6 to -7.4
axi_clk to clk    setup FF   46      +248.4, -27.6 to -2.9   +246.5, -27.3 to -2.7   +215.6, -30.0 to -5.5
axi_clk to clk    hold SS    55      +104.3, -40.9 to +9.2   +104.0, -41.5 to +8.3   +100.4, -35.5 to +13.1
axi_clk to clk    hold FF    55      +21.5, -22.3 to +5.2    +21.6, -22.0 to +4.9    +18.6, -19.8 to +8.3
================  =========  ======  ======================  ======================  ======================

Hold from ``axi_clk`` to ``clk`` at FF is the case that design review P5
raised. The flow reads it up to 5.2 ps (900 ps) and 8.3 ps (800 ps) better
than sign-off, at the ``clk`` copies of ENABLE and WEIGHT
(``u_counters.enable[7]`` at +21.5 ps and ``u_counters.weight[25]`` at
+18.6 ps at sign-off, +25.1 and +25.6 ps in the flow). A path of this
class repaired to +12.0 ps in the flow would read +6.8 and +3.7 ps at
sign-off, as P5 estimated (+6.0 ps), under the release's +8 ps hold goal.
None failed, because no crossing end came near the margin in these
layouts. From ``clk`` to ``axi_clk`` the flow reads hold 0.9 to 17.4 ps
worse than sign-off. Setup is read worse in the flow at most crossing ends,
and at most 3.8 ps better at 900 ps and 10.8 ps better at 800 ps, at ends
with more than 95 ps to spare.

The difference comes from the parasitics. Timed on sign-off's own SPEF, the
flow's timer reads every ``axi_clk`` to ``clk`` end at FF within 0.1 ps of
sign-off. The skew check, run on both SPEFs at FF, puts the ``clk``
registers' mean 1.6 ps (900 ps) and 3.4 ps (800 ps) later with sign-off's
parasitics and the ``axi_clk`` registers 2.1 and 4.0 ps earlier against that
mean (offset -2.4 against -4.5 ps, and -4.0 against -8.0 ps). The ``clk`` to
``axi_clk`` hold ends stay up to 10 ps worse at FF and 20 ps at SS in the
flow even on sign-off's SPEF. A session of the FF corner alone on the same
SPEF reads ``u_axi.axi_rdata[8]`` at +27.6 ps, as sign-off does, where the
flow's session of both corners and modes reads +17.8 ps, with the AO332x1 in
front of the register 9.7 ps faster. That error lies on the safe side and
was not traced further.

2.2 Ends near the margins
~~~~~~~~~~~~~~~~~~~~~~~~~

All 21,911 timed ends of each mode, corner and check were found in both
timers on each layout. The margins were judged at the ends that either
timer puts near them, under 20 ps of hold at FF and under 50 ps of setup at
SS. The largest amount by which the flow read an end better than sign-off
is given in the following table, with the 99th percentile and the median
of the difference over those ends.

==================================  ======  =========  =======  =======  ================================================
Layout, mode and check              Ends    Largest    99th     Median   End of the largest difference
==================================  ======  =========  =======  =======  ================================================
900 ps, recovery, func hold FF      416     +4.6       +4.1     +0.7     queue 1 macro ``wdata_in[42]``
900 ps, recovery, shift hold FF     405     +4.6       +4.1     +0.7     queue 1 macro ``wdata_in[42]``
900 ps, no recovery, func hold FF   414     +4.0       +3.7     +0.5     queue 1 macro ``wdata_in[44]``
900 ps, no recovery, shift hold FF  413     +4.0       +3.7     +0.6     queue 1 macro ``wdata_in[44]``
800 ps trial, func hold FF          384     +7.0       +4.9     +0.5     ``u_counters.weight[25]``, from ``axi_clk``
800 ps trial, shift hold FF         370     +4.8       +4.5     +0.5     ``g_core[3].u_port.back[11]``
900 ps, recovery, func setup SS     378     +0.6       -2.2     -10.1    ``u_regfile.g_entry[0]`` gate enable
900 ps, no recovery, func setup SS  137     +1.1       +1.1     -9.5     ``u_regfile.g_entry[0]`` gate enable
800 ps trial, func setup SS         341     -1.0       -3.0     -9.7     ``u_regfile.g_entry[1]`` gate enable
==================================  ======  =========  =======  =======  ================================================

Over the three layouts 2,402 hold ends and 856 setup ends were compared.
Within one clock the largest hold difference was +5.3 ps (800 ps, func).
Timed on sign-off's SPEF, the flow's timer read no near-critical end more
than 0.8 ps better than sign-off, on the default 900 ps layout and at
800 ps, so the flow's own extraction accounts for the difference.

2.3 Hold after the ECO
~~~~~~~~~~~~~~~~~~~~~~

The ECO repairs hold to its margin and, with the recovery, again after the
recovery. Its last lines on the default layout follow, with the finish
stage's report on its extraction of the final wires.

.. code-block:: text

   [INFO RSZ-0046] Found 57 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 53 hold buffers.
   [INFO RSZ-0051] Resized 3306 instances: 0 up, 0 up match, 1599 down, 1707 VT
   [INFO RSZ-0033] No hold violations found.
   eco: 166 scan_en leaf drivers taken to BUFx6f
   eco: 3403 new or resized cells, 8557 nets routed again
   eco detailed route: 0 violations
   final fast: setup WNS 220.6 ps TNS 0.0 ps, hold WNS 11.0 ps TNS 0.0 ps
   final shift fast: setup WNS 4698.4 ps TNS 0.0 ps, hold WNS 11.0 ps TNS 0.0 ps

The ECO reports no timing after its last hold repair. The electrical repair
with the case on ``scan_en`` lifted, the BUFx6f drivers, the legalization
and the new routes that follow it took the worst end from the margin of
12 ps to 11.0 ps in the flow (``u_regfile.g_entry[0].data[170]`` from
``ld_data[170]``, +10.1 ps at sign-off). The hold at FF at each step is
given in the following table.

==================================  ============  ============  ============
Hold at FF (ps)                     900 ps,       900 ps, no    800 ps
                                    recovery      recovery      trial
==================================  ============  ============  ============
End of the ECO's last repair        12.0 or more  +12.2         12.0 or more
Nets routed again after it          8,557         351           316
Flow, after the ECO's last change   +11.0         +12.2         +12.2
Sign-off                            +10.0         +11.0         +10.6
==================================  ============  ============  ============

2.4 Derived margins
~~~~~~~~~~~~~~~~~~~

The hold margin of the ECO must cover the sign-off goal, the largest amount
by which the flow reads a near-critical end better than sign-off, and what
the ECO's own changes after its last hold repair take: 8 + 7.0 + 1.0 = 16.0
ps. The 7.0 ps was read on the 800 ps layout, at a crossing from ``axi_clk``
to ``clk``, and the vcp layouts read 4.6 and 4.0 ps at the near-critical
ends and up to 5.2 ps at crossing ends further from the margin. Hold at FF
does not depend on the clock period, and the grades share the netlist, the
floorplan and the flow, so the margin need not differ between them. The
configuration of ``vcp_1g25`` sets no hold goal beyond the specification's 0
ps, for which 8 ps would do, but 16 ps in both grades keeps release 1.3's +8
ps at sign-off for both. In the flow 72, 78 and 88 ends at FF in functional
mode of the three layouts lie under 16 ps today (41, 48 and 59 under 15 ps),
which bounds the added repair.

The setup floor and the recovery margin must cover the +20 ps setup goal
of ``vcp`` and the flow's largest optimism at a near-critical setup end,
1.1 ps, so at least 21.1 ps. The present 24 and 30 ps lie above it. Sign-off
read +31.5 ps with the recovery and +32.7 ps without it, and at 800 ps the
recovery did not act. The recommended values are given in the following
table. The settings themselves were not changed.

========================  =======  ==============  ==============  ==============================
Setting                   Now      ``vcp``         ``vcp_1g25``    Basis
========================  =======  ==============  ==============  ==============================
``ECO_HOLD_MARGIN``       12       16              16              8 + 7.0 + 1.0 ps
``ECO_SETUP_FLOOR``       24       24              24              at least 20 + 1.1 ps
``RECOVER_SETUP_MARGIN``  30       30              30              at least 20 + 1.1 ps
========================  =======  ==============  ==============  ==============================

An ECO timed on sign-off's parasitics would need only 8 + 0.8 + 1.0 ps,
about 10 ps. The bank lead of the Design Specification,
section 8.2, rests on the 12 ps margin. With 16 ps the banks need 9.6 ps
of lead at FF instead of 5.6 ps, where r33's banks led by 6.3 to 13.3 ps.

3 Not checked
-------------

- The layout of r26 is not kept, so its gate arrivals and its stall and
  broadcast paths could not be traced. The comparison with release 1.1
  rests on the end figures of its record.
- No 800 ps layout without the recovery was built. The recovery changed no
  cell of the 800 ps trial, so that trial stands for both cases.
- The trace uses the report's own extraction, not sign-off's parasitics.
  Sign-off gives no stall or broadcast figure of its own.
- The margins rest on three layouts, one of them at 800 ps, and the ECO's
  loss after its last hold repair was seen on one of them.
- No layout was built with the recommended margins, so their cost in hold
  cells and setup is bounded only by the count of ends under them.
- The pessimism of the flow's session on ``clk`` to ``axi_clk`` hold was
  traced to one cell's delay and no further.
- Sign-off ran its slack group alone.
