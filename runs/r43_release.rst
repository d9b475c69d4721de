.. ==========================================================================
.. r43_release.rst: release run of release 1.5, three levels
.. ==========================================================================

r43: release 1.5
================

r43 is a clean ``make -j3 signoff SIGNOFF_FLAGS=--record RECORD_RUN=r43
SIGNOFF_PARALLEL=3 SIGNOFF_JOBS=3`` at commit 98aca96 in a fresh clone with
an empty build folder, started at 18:46. It laid out ``vcp``, ``vcp_1g25``
and ``vcp_compact`` side by side, wrote their hand-off views, ran the three
sign-off runs side by side with ``--record`` and then each level's own
checks. Sign-off passed ``vcp`` and ``vcp_1g25``. It failed ``vcp_compact``
in two groups, whose causes were mended in the flow, and that level was
built and signed off again from an empty build folder as run r44 (section
4). ``signoff run --release`` then ran on each configuration of the same
builds, each into a folder of its own (section 6).

Two runs before r43 at commits d5df8e2 and 498bdc8 were stopped within
their first minutes. In the first, ``make signoff`` laid out
``vcp_compact`` with the bank arrangement of ``vcp``, because a make of
one level started from a make of another kept the parent's settings
through the environment (fixed in 498bdc8). In the second, the grid
generator dropped three vias at ``vcp_compact``'s lower queue macro,
which the power grid check of CI found (fixed in e072e9d).

1 Sign-off
----------

Sign-off gave the following groups and verdicts (shortened). The compact
level's lines are those of r44.

.. code-block:: text

   vcp (r43)
   PASS  electrical   13 of 13 items passed, 1000 s
   PASS  slack        36 of 36 items passed, 1001 s
   PASS  power        4 of 4 items passed, 1070 s
   PASS  ir           2 of 2 items passed, 1354 s
   PASS  drc          3 of 3 items passed, 2297 s
   PASS  mutants      2 of 2 items passed, 2367 s
   PASS  constrained  19 of 19 items passed, 3432 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS vcp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   vcp_1g25 (r43)
   PASS  electrical   13 of 13 items passed, 914 s
   PASS  slack        36 of 36 items passed, 915 s
   PASS  power        4 of 4 items passed, 1092 s
   PASS  ir           2 of 2 items passed, 1209 s
   PASS  drc          3 of 3 items passed, 2225 s
   PASS  mutants      2 of 2 items passed, 2329 s
   PASS  constrained  19 of 19 items passed, 4533 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS vcp_1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   vcp_compact (r43, stopped)
   FAIL  electrical   12 of 13 items passed, 970 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: core_op_valid[7]
   FAIL  ir           1 of 2 items passed, 1220 s
           fail drop/VSS: 3.1844 % (at most 3), 22.3 mV at g_queue[1].u_queue.u_body.u_macro (55.636, 184.56)

   vcp_compact (r44)
   PASS  electrical   13 of 13 items passed, 568 s
   PASS  slack        36 of 36 items passed, 568 s
   PASS  power        4 of 4 items passed, 893 s
   PASS  ir           2 of 2 items passed, 1150 s
   PASS  constrained  19 of 19 items passed, 1789 s
   PASS  drc          3 of 3 items passed, 1822 s
   PASS  mutants      2 of 2 items passed, 1889 s
   FAIL  goals        8 of 9 items passed, 0 s
           fail standard_cell_power_mw: 25.886 (at most 25.1)
   SIGNOFF FAIL vcp_compact (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's slack by mode and corner is given in ps in the following table.

=========  ======  ==========  ==========  ==========  ==========  ==========  ==========
Mode       Corner  ``vcp``     ``vcp``     vcp_1g25    vcp_1g25    compact     compact
                   setup       hold        setup       hold        setup       hold
=========  ======  ==========  ==========  ==========  ==========  ==========  ==========
func       SS      +38.6       +33.7       +26.7       +36.4       +26.2       +35.6
func       FF      +221.8      +14.4       +173.6      +13.5       +185.9      +13.4
shift      SS      +4,464.8    +32.9       +4,504.3    +36.6       +4,471.4    +35.5
shift      FF      +4,698.6    +14.4       +4,710.0    +13.5       +4,697.4    +13.4
=========  ======  ==========  ==========  ==========  ==========  ==========  ==========

2 Figures against the targets
-----------------------------

The release's targets and the measured figures are given in the following
table. Sign-off gives the figures marked S, and the own checks the others.
The figures of ``vcp_compact`` are those of r44.

==========================================  ==========================  ===============  ===============  ===============
Figure                                      Target                      ``vcp``          ``vcp_1g25``     ``vcp_compact``
==========================================  ==========================  ===============  ===============  ===============
Sign-off (S)                                SIGNOFF PASS                PASS, 10 of 10   PASS, 9 of 9     FAIL on goals,
                                                                        goals            goals            8 of 9
Setup at SS, hold at FF, both modes (S)     at least +20 and +8 ps      +38.6, +14.4 ps  +26.7, +13.5 ps  +26.2, +13.4 ps
Skew from the ports, SS and FF              at most 50 ps               42.1, 27.9 ps    39.4, 23.8 ps    57.7, 33.9 ps
                                                                                                          (missed at SS)
Clock slew, SS and FF                       at most 72 ps               59.8, 48.7 ps    61.8, 57.3 ps    61.9, 55.5 ps
Clock slew at TT (S)                        at most 60 ps               36.7 ps          36.8 ps          39.9 ps
Bank lead at SS                             18 to 35 ps (vcp_1g25 30)   20.5 to 29.5 ps  19.0 to 24.8 ps  21.1 to 34.2 ps
Bank lead at FF                             9.6 to 35 ps                10.9 to 19.0 ps  9.2 to 14.9 ps   11.7 to 18.2 ps
                                                                                         (missed)
``axi_clk`` offset from the ``clk`` mean,   within 10 ps                +2.4, +0.8 ps    +3.0, +1.0 ps    +4.4, +2.3 ps
SS and FF
Stall slack at SS and FF                    positive                    +74.3, +442.3    +93.4, +396.1    +68.6, +430.1
                                                                        ps               ps
Broadcast slack at SS and FF                positive                    +122.4, +497.7   +103.2, +421.1   +95.2, +481.6
                                                                        ps               ps
SLVT share                                  at most 32 %                2.9 %            10.1 %           3.3 %
Static IR drop, VDD and VSS (S)             at most 3 %                 2.42, 1.90 %     2.71, 2.14 %     1.41, 0.92 %
Standard-cell power at TT (S)               28.11, 31.70, 25.10 mW      25.08 mW         30.12 mW         25.89 mW
                                                                                                          (missed)
Standard-cell leakage at TT (SS)            30.05 uW for vcp and        25.9 uW          75.3 uW          28.5 uW
                                            vcp_compact                 (234.5 uW)       (reported)
Hold cells                                  vcp at most 1,000           1,071 (missed)   1,210            1,088
                                                                                         (reported)       (reported)
First global-route overflow                 below 1,521 tracks          715              877              1,417
Router violations (S)                       0                           0                0                0
Workload and free-choice throughput (S)     99.86 and 77.31 %           99.86, 77.31 %   99.86, 77.31 %   99.86, 77.31 %
Line and branch coverage, mutants (S)       no lower than r39           99.81, 99.59 %;  the same         the same
                                                                        30 of 30, 19 of
                                                                        20
Utilization over the L                      vcp 62 %, compact 70 % or   63.7 % (final)   64.2 % (final)   70.1 % at the
                                            more                                                          floorplan,
                                                                                                          72.3 % final
Bounding box (S)                            38,330 and 34,475 um2       38,329.2 um2     38,329.2 um2     34,461.5 um2
==========================================  ==========================  ===============  ===============  ===============

Four figures miss their goals, as signoff/pending lists. The standard-cell
power of ``vcp_compact`` is 0.79 mW over the goal of 25.10 mW (``vcp`` in
r39; ``vcp`` reads 25.08 mW in r43): its clock network takes 4.47 mW
against 4.10 mW in ``vcp``, over the 242 um tall L, and its logic 0.44 mW
more. Its skew at SS is 57.7 ps against the goal of 50 ps, within the
specification's 60 ps: its registers spread from 282.7 to 325.9 ps and bank
2 leads their mean by 34.2 ps, within its bound. The hold cells of
``vcp`` grew from 903 in r39 to 1,071, 415 hold buffers and 656 port delay
cells, because the ECO now repairs hold to the margin of 16 ps derived in
record r37. Bank 2 of ``vcp_1g25`` reads 9.2 ps of lead at FF in the skew
check, where the ECO's trim read 10.5 ps on its own extraction and no
buffer size kept it inside the guard at FF, so it took the one nearest the
aim. Sign-off reads hold at +13.5 ps in that grade, with the hold cells
that the ECO added at the bank's inputs.

3 Own checks
------------

The result lines of the own checks follow, from the make output of each
level's sign-off (``build/signoff_LEVEL.log``), shortened.

.. code-block:: text

   vcp (r43)
   PASS utilization: 63.7 % of the L (target 62 % less 1, placement may add 6)
   lef_top: PASS 1084 pins routed, 0 violations
   compare_views ff: PASS 37 figures within 1.0 ps of STA, every port but 7 has arcs
   compare_views ss: PASS 37 figures within 1.0 ps of STA, every port but 7 has arcs
   slvt_share: PASS 2.9 % SLVT of 54373 standard cells (limit 32 %)
   clock_skew slow: PASS 42.1 ps in clk, 42.1 ps across clk and axi_clk (limit 50 ps, 9633 sinks, 144 clock gate pins left out)
   clock_skew fast: PASS 27.9 ps in clk, 27.9 ps across clk and axi_clk (limit 50 ps, 9633 sinks, 144 clock gate pins left out)
   scan_chains: PASS 16 chains traced in build/checks/vcp/scan/vcp.v, 601 to 602 flops, 1 lockup latches, 12 inverting, as in build/vcp/scan_chains.txt
   reset_x rtl: PASS 0 of 416 cycles after both resets with an unknown control output (4 retires, 1 stores, 1 load beats, AXI write and read done)
   reset_x netlist: PASS 0 of 416 cycles after both resets with an unknown control output (4 retires, 1 stores, 1 load beats, AXI write and read done)
   stall_broadcast slow: PASS stall setup slack 74.3 ps, broadcast setup slack 122.4 ps, hold 169.8 and 167.3 ps
   clock_slew: PASS slow func, worst 59.8 ps at clkbuf_leaf_3__011762_/A (buffer, limit 72 ps), 0 of 11547 clock pins over
   clock_slew: PASS slow shift, worst 59.8 ps at clkbuf_leaf_3__011762_/A (buffer, limit 72 ps), 0 of 11547 clock pins over
   stall_broadcast fast: PASS stall setup slack 442.3 ps, broadcast setup slack 497.7 ps, hold 66.8 and 71.4 ps
   port_clocks slow: PASS 8 port groups, reference clk 261.1 ps, axi_clk 264.2 ps after the port edge
   clock_slew: PASS fast shift, worst 48.7 ps at clkbuf_leaf_3__011762_/A (buffer, limit 72 ps), 0 of 11547 clock pins over
   clock_slew: PASS fast func, worst 48.7 ps at clkbuf_leaf_3__011762_/A (buffer, limit 72 ps), 0 of 11547 clock pins over
   port_clocks fast: PASS 8 port groups, reference clk 156.9 ps, axi_clk 157.3 ps after the port edge
   power_grid: PASS VDD connected, VSS connected, 0 failed vias, 20 of 20 macro supplies reached (8 banks, 2 queue macros)
   scan_enable slow: PASS settling 1048.2 ps before the capture edge, held 223.1 ps after it, limit 5000.0 ps each, 9620 scan flop and 144 clock gate ...
   route_overflow: PASS 715 tracks of overflow, below 1521
   routed: PASS macros, nets and slack of build/vcp/9_final.def
   scan_enable fast: PASS settling 525.2 ps before the capture edge, held 139.2 ps after it, limit 5000.0 ps each, 9620 scan flop and 144 clock gate S...
   power_breakdown: FAIL 1071 hold cells over 1000
   worst_paths: PASS 4 runs of vcp matched, sign-off worst func setup 38.6 ps, shift setup 4464.8 ps, func hold 14.4 ps, shift hold 14.4 ps
   power_leakage: SS corner, 0.2345 mW over 54373 standard cells
   port_clocks: PASS 8 port groups at SS and FF, narrowest window 117.1 ps (ld_in, SS); scan_en settles in 1048.2 ps and holds 223.1 ps
   lanes8 +test=arith+seed=2: PASS
   lanes8 +test=banks+seed=3: PASS
   lanes8 +test=stall+seed=7: PASS
   scan_shift: PASS 16 chains of 601 to 602 flops shift 730 bits each, in order and with the traced inversion

   vcp_1g25 (r43)
   PASS utilization: 64.2 % of the L (target 62 % less 1, placement may add 6)
   lef_top: PASS 1084 pins routed, 0 violations
   compare_views ss: PASS 37 figures within 1.0 ps of STA, every port but 7 has arcs
   compare_views ff: PASS 37 figures within 1.0 ps of STA, every port but 7 has arcs
   slvt_share: PASS 10.1 % SLVT of 55436 standard cells (limit 32 %)
   clock_skew fast: FAIL 23.8 ps in clk, 23.8 ps across clk and axi_clk (limit 50 ps, 9633 sinks, 144 clock gate pins left out) over: bank lead outsid...
   clock_skew slow: PASS 39.4 ps in clk, 39.4 ps across clk and axi_clk (limit 50 ps, 9633 sinks, 144 clock gate pins left out)
   scan_chains: PASS 16 chains traced in build/checks/vcp_1g25/scan/vcp.v, 601 to 602 flops, 1 lockup latches, 12 inverting, as in build/vcp_1g25/scan...
   reset_x rtl: PASS 0 of 416 cycles after both resets with an unknown control output (4 retires, 1 stores, 1 load beats, AXI write and read done)
   reset_x netlist: PASS 0 of 416 cycles after both resets with an unknown control output (4 retires, 1 stores, 1 load beats, AXI write and read done)
   stall_broadcast slow: PASS stall setup slack 93.4 ps, broadcast setup slack 103.2 ps, hold 150.9 and 152.8 ps
   stall_broadcast fast: PASS stall setup slack 396.1 ps, broadcast setup slack 421.1 ps, hold 59.9 and 72.2 ps
   clock_slew: PASS slow func, worst 61.8 ps at clkbuf_1_0_0_clk/A (buffer, limit 72 ps), 0 of 11675 clock pins over
   clock_slew: PASS slow shift, worst 61.8 ps at clkbuf_1_0_0_clk/A (buffer, limit 72 ps), 0 of 11675 clock pins over
   port_clocks slow: PASS 8 port groups, reference clk 295.9 ps, axi_clk 298.5 ps after the port edge
   clock_slew: PASS fast shift, worst 57.3 ps at clkbuf_1_0_0_clk/A (buffer, limit 72 ps), 0 of 11675 clock pins over
   clock_slew: PASS fast func, worst 57.3 ps at clkbuf_1_0_0_clk/A (buffer, limit 72 ps), 0 of 11675 clock pins over
   port_clocks fast: PASS 8 port groups, reference clk 179.8 ps, axi_clk 179.1 ps after the port edge
   power_grid: PASS VDD connected, VSS connected, 0 failed vias, 20 of 20 macro supplies reached (8 banks, 2 queue macros)
   scan_enable slow: PASS settling 1044.4 ps before the capture edge, held 224.7 ps after it, limit 5000.0 ps each, 9620 scan flop and 144 clock gate ...
   route_overflow: PASS 877 tracks of overflow, below 1521
   routed: PASS macros, nets and slack of build/vcp_1g25/9_final.def
   scan_enable fast: PASS settling 520.9 ps before the capture edge, held 146.5 ps after it, limit 5000.0 ps each, 9620 scan flop and 144 clock gate S...
   power_breakdown: 30.118 mW of standard cells, 0.0753 mW leakage (no limit, reported), 1210 hold cells (no limit), 0 cells unattributed
   worst_paths: PASS 4 runs of vcp_1g25 matched, sign-off worst func setup 26.7 ps, shift setup 4504.3 ps, func hold 13.5 ps, shift hold 13.5 ps
   port_clocks: PASS 8 port groups at SS and FF, narrowest window 109.6 ps (ld_in, SS); scan_en settles in 1044.4 ps and holds 224.7 ps
   lanes8 +test=arith+seed=2: PASS
   lanes8 +test=banks+seed=3: PASS
   lanes8 +test=stall+seed=7: PASS
   power_leakage: SS corner, 0.5508 mW over 55436 standard cells

   vcp_compact (r44)
   clock_skew slow: FAIL 57.7 ps in clk, 57.7 ps across clk and axi_clk (limit 50 ps, 9633 sinks, 144 clock gate pins left out) over: clk skew 57.7 ps...
   clock_skew fast: PASS 33.9 ps in clk, 33.9 ps across clk and axi_clk (limit 50 ps, 9633 sinks, 144 clock gate pins left out)
   slvt_share: PASS 3.3 % SLVT of 54647 standard cells (limit 32 %)
   stall_broadcast slow: PASS stall setup slack 68.6 ps, broadcast setup slack 95.2 ps, hold 170.1 and 219.6 ps
   stall_broadcast fast: PASS stall setup slack 430.1 ps, broadcast setup slack 481.6 ps, hold 82.2 and 98.7 ps
   scan_chains: PASS 16 chains traced in build/checks/vcp_compact/scan/vcp.v, 601 to 602 flops, 1 lockup latches, 12 inverting, as in build/vcp_compac...
   scan_shift: PASS 16 chains of 601 to 602 flops shift 730 bits each, in order and with the traced inversion
   reset_x rtl: PASS 0 of 416 cycles after both resets with an unknown control output (4 retires, 1 stores, 1 load beats, AXI write and read done)
   reset_x netlist: PASS 0 of 416 cycles after both resets with an unknown control output (4 retires, 1 stores, 1 load beats, AXI write and read done)
   clock_slew: PASS slow func, worst 61.9 ps at clkbuf_leaf_2__011762_/A (buffer, limit 72 ps), 0 of 11827 clock pins over
   clock_slew: PASS slow shift, worst 61.9 ps at clkbuf_leaf_2__011762_/A (buffer, limit 72 ps), 0 of 11827 clock pins over
   clock_slew: PASS fast func, worst 55.5 ps at clkbuf_1_0__f_clk/A (buffer, limit 72 ps), 0 of 11827 clock pins over
   clock_slew: PASS fast shift, worst 55.5 ps at clkbuf_1_0__f_clk/A (buffer, limit 72 ps), 0 of 11827 clock pins over
   port_clocks slow: PASS 8 port groups, reference clk 284.9 ps, axi_clk 290.1 ps after the port edge
   port_clocks fast: PASS 8 port groups, reference clk 171.7 ps, axi_clk 173.7 ps after the port edge
   scan_enable slow: PASS settling 1207.1 ps before the capture edge, held 216.1 ps after it, limit 5000.0 ps each, 9620 scan flop and 144 clock gate ...
   scan_enable fast: PASS settling 597.5 ps before the capture edge, held 136.8 ps after it, limit 5000.0 ps each, 9620 scan flop and 144 clock gate S...
   port_clocks: PASS 8 port groups at SS and FF, narrowest window 122.2 ps (ld_in, SS); scan_en settles in 1207.1 ps and holds 216.1 ps
   power_grid: PASS VDD connected, VSS connected, 0 failed vias, 20 of 20 macro supplies reached (8 banks, 2 queue macros)
   lanes8 +test=arith+seed=2: PASS
   lanes8 +test=banks+seed=3: PASS
   lanes8 +test=stall+seed=7: PASS
   route_overflow: PASS 1417 tracks of overflow, below 1521
   routed: PASS macros, nets and slack of build/vcp_compact/9_final.def
   PASS utilization: 72.3 % of the L (target 70 % less 0, placement may add 6)
   compare_views ss: PASS 37 figures within 1.0 ps of STA, every port but 7 has arcs
   compare_views ff: PASS 37 figures within 1.0 ps of STA, every port but 7 has arcs
   lef_top: PASS 1084 pins routed, 0 violations
   power_breakdown: 25.886 mW of standard cells, 0.0285 mW leakage (limit 30.05 uW), 1088 hold cells (no limit), 0 cells unattributed
   power_leakage: SS corner, 0.2537 mW over 54647 standard cells
   worst_paths: PASS 4 runs of vcp_compact matched, sign-off worst func setup 26.2 ps, shift setup 4471.4 ps, func hold 13.4 ps, shift hold 13.4 ps

4 The compact derivative
------------------------

In r43 ``vcp_compact`` failed sign-off's electrical group on one port and
its IR group on VSS. The tree stage's repair had removed the port buffer of
``core_op_valid[7]``, an input of a critical path to core 7's back gate
(917 buffers removed in that repair), and sign-off asks for a buffer at
every port that switches. Both queue macros read 22.2 and 22.3 mV of drop
on VSS, 3.18 %, where no other cell read more than 5.9 mV. At the mesh
pitch of 10.8 um one VSS M8 strap crossed each macro, so each had three
M5 to M8 stacks of VSS against six of VDD (the DEF of r43). The ECO now
gives an input whose buffer was removed a buffer again (commit 540c531),
which changes nothing in ``vcp`` and ``vcp_1g25``, whose inputs all kept
theirs, and the derivative's M8 and M9 straps repeat every 8.1 um, so that
two straps of each net cross each queue macro (commit f0ca888). The ECO of
r43's routed database was run once with the first change alone, and
``core_op_valid[7]`` got its buffer with setup unchanged at +30.5 ps in
the flow; that layout was not signed off, since the grid had to change.

Run r44 built ``vcp_compact`` at commit f0ca888 from an empty build folder
with ``make GRADE=vcp_compact signoff-grade SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=4``, beside r43's release runs. The plan of the Design
Specification, section 19, against r44 is given in the following table.

==========================================  ========================  ========================
Figure                                      Plan (section 19)         r44
==========================================  ========================  ========================
Bounding box, L, utilization at the         34,461.5 um2, 29,076.7    34,461.5 um2, 29,076.7 um2, 70.1 %
floorplan                                   um2, 70.1 %
Probe overflow of the four seeds            1,270 to 1,487 (trial     1,643, 1,654, 1,247,
                                            cx9, mesh of 10.8 um)     1,847
First global-route overflow                 at most about 1,350 from  1,417
                                            the probe's 1.12
Static IR drop                              about 2.8 % (estimate)    1.41, 0.92 %
Stall slack at SS                           +50 to +110 ps            +68.6 ps
                                            (estimate)
Broadcast slack at SS                       above +100 ps (vcp's      +95.2 ps
                                            +106 ps or more)
Clock insertion, clk register mean at SS    within a few ps of        284.9 ps (reference register)
                                            vcp's (261.1 ps in r43)
Hold cells                                  reported                  1,088
==========================================  ========================  ========================

The finer mesh takes M6 and M7 tracks at the stacks of each M8 strap, and
the probe of every seed rose (1,247 to 1,847 against 1,269 to 1,630 at
10.8 um in r43). The flow kept seed 3, whose first global route read 1,417
tracks, below the goal of 1,521.

5 Worst paths
-------------

``make worst-paths`` of each level lists sign-off's ten worst endpoints of
each mode beside the flow's slack on the finish stage's own extraction.
Its tables of functional setup at SS and hold at FF follow (generated by
``scripts/worst_paths.py``, run r43 and r44).

vcp, func mode, setup at SS, run r43
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 10 worst endpoints of sign-off, then any of the flow's 10 worst that sign-off ranks lower, with the slack of each source (ps).

========  ====  =============================================  =========================================  ========  ====  =========
Sign-off  Flow  Endpoint                                       Startpoint (sign-off)                      Sign-off  Flow  Flow less
========  ====  =============================================  =========================================  ========  ====  =========
1         5     g_lane[11].u_lane.result[3]$_DFF_P_/D          g_lane[11].u_lane.ex1_carry[4]$_DFF_P_/QN  38.6      32.2  -6.4
2         9     g_lane[11].u_lane.result[1]$_DFF_P_/D          g_lane[11].u_lane.ex1_carry[4]$_DFF_P_/QN  39.4      33.3  -6.1
3         25    u_regfile.g_entry[0].u_gate.u_cell/ENA         ld_core[2]                                 40.6      39.1  -1.5
4         3     g_lane[3].u_lane.result[12]$_DFF_P_/D          g_lane[3].u_lane.ex1_carry[9]$_DFF_P_/QN   42.2      31.8  -10.4
5         1     u_regfile.g_bank[6].u_bank.u_macro/wd_in[135]  g_lane[8].u_lane.result[7]$_DFF_P_/QN      42.6      24.1  -18.5
6         11    g_lane[3].u_lane.result[10]$_DFF_P_/D          g_lane[3].u_lane.ex1_carry[9]$_DFF_P_/QN   42.7      34.5  -8.2
7         17    g_lane[5].u_lane.result[13]$_DFF_P_/D          g_lane[5].u_lane.ex1_carry[7]$_DFF_P_/QN   42.8      36.8  -6.1
8         7     u_regfile.g_bank[4].u_bank.u_macro/wd_in[234]  g_lane[14].u_lane.result[10]$_DFF_P_/QN    42.9      32.9  -10.0
9         4     g_lane[3].u_lane.result[3]$_DFF_P_/D           g_lane[3].u_lane.ex1_carry[9]$_DFF_P_/QN   43.0      32.1  -10.9
10        6     g_lane[3].u_lane.result[8]$_DFF_P_/D           g_lane[3].u_lane.ex1_carry[9]$_DFF_P_/QN   43.0      32.3  -10.7
130       2     u_regfile.g_bank[4].u_bank.u_macro/wd_in[135]  g_lane[8].u_lane.result[7]$_DFF_P_/QN      56.5      30.9  -25.6
15        8     g_lane[3].u_lane.result[1]$_DFF_P_/D           g_lane[3].u_lane.ex1_carry[9]$_DFF_P_/QN   44.1      33.1  -11.0
14        10    g_lane[3].u_lane.result[14]$_DFF_P_/D          g_lane[3].u_lane.ex1_carry[9]$_DFF_P_/QN   43.6      33.6  -10.0
========  ====  =============================================  =========================================  ========  ====  =========

21911 of 21911 sign-off endpoints in the flow's 21911; flow less sign-off -6.88 ps on average, -52.7 to +12.5 ps.

vcp, func mode, hold at FF, run r43
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 10 worst endpoints of sign-off, then any of the flow's 10 worst that sign-off ranks lower, with the slack of each source (ps).

========  ====  ===========================================  =======================================================  ========  ====  =========
Sign-off  Flow  Endpoint                                     Startpoint (sign-off)                                    Sign-off  Flow  Flow less
========  ====  ===========================================  =======================================================  ========  ====  =========
1         5     u_operand.bc_element[2]$_DFF_P_/D            u_operand.rd_element[2]$_DFF_P_/QN                       14.4      15.6  +1.2
2         17    u_issue.ra_head[181]$_DFF_P_/D               g_queue[1].u_queue.g_core[2].head_value[181]$_DFF_P_/QN  14.5      16.3  +1.8
3         1     u_regfile.g_entry[0].data[254]$_DFF_P_/D     ld_data[254]                                             14.6      14.2  -0.3
4         37    u_writeback.spare_register[0]$_DFF_P_/D      u_writeback.wb[2]$_DFF_P_/QN                             14.6      17.0  +2.4
5         6     g_lane[12].u_lane.bc_a[5]$_DFF_P_/D          u_operand.g_operand[0].g_slice[3].value[5]$_DFF_P_/QN    15.0      15.8  +0.8
6         85    u_issue.ra_head[156]$_DFF_P_/D               g_queue[1].u_queue.g_core[1].head_value[156]$_DFF_P_/QN  15.2      18.0  +2.8
7         3     u_regfile.g_entry[0].data[245]$_DFF_P_/D     ld_data[245]                                             15.2      14.9  -0.3
8         11    u_issue.reserve[4][0]$_DFF_P_/SI             u_issue.reserve[3][6]$_DFF_P_/QN                         15.3      16.1  +0.8
9         24    g_core[1].u_port.back[5]$_DFF_P_/D           core_op_data[51]                                         15.3      16.7  +1.4
10        145   u_operand.bc_va[5]$_DFF_P_/D                 u_operand.rd_va[5]$_DFF_P_/QN                            15.3      19.0  +3.6
34        2     u_regfile.g_entry[1].data[250]$_DFF_P_/D     ld_data[250]                                             16.1      14.7  -1.4
285       4     g_lane[2].u_lane.bc_a[8]$_DFF_P_/SI          scan_in[14]                                              19.7      15.2  -4.5
5278      7     u_axi.axi_rdata[21]$_DFFE_PP_/D              u_counters.read_data[21]$_DFF_P_/QN                      26.9      15.9  -11.1
16        8     u_counters.g_counter[5].value[1]$_DFF_P_/SI  u_counters.g_counter[3].value[0]$_DFF_P_/QN              15.5      16.0  +0.5
14        9     u_issue.reserve[2][3]$_DFF_P_/SI             u_issue.reserve[1][5]$_DFF_P_/QN                         15.5      16.0  +0.6
5818      10    u_axi.axi_rdata[1]$_DFFE_PP_/D               u_counters.read_data[1]$_DFF_P_/QN                       27.6      16.1  -11.6
========  ====  ===========================================  =======================================================  ========  ====  =========

21911 of 21911 sign-off endpoints in the flow's 21911; flow less sign-off +0.13 ps on average, -22.9 to +10.1 ps.

vcp_1g25, func mode, setup at SS, run r43
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 10 worst endpoints of sign-off, then any of the flow's 10 worst that sign-off ranks lower, with the slack of each source (ps).

========  ====  ====================================================  ===============================================================================================  ========  ====  =========
Sign-off  Flow  Endpoint                                              Startpoint (sign-off)                                                                            Sign-off  Flow  Flow less
========  ====  ====================================================  ===============================================================================================  ========  ====  =========
1         46    u_regfile.g_entry[0].u_gate.u_cell/ENA                ld_valid (flow: ld_core[0])                                                                      26.7      30.6  +3.9
2         3     g_core[5].u_port.u_front_gate.u_cell/ENA              core_op_valid[5]                                                                                 27.0      24.3  -2.7
3         36    u_regfile.ld_ready[1]$_DFF_P_/D                       ld_valid                                                                                         27.7      29.3  +1.6
4         41    u_regfile.g_entry[1].u_gate.u_cell/ENA                ld_valid (flow: ld_core[0])                                                                      27.9      30.0  +2.0
5         40    u_regfile.ld_ready[6]$_DFF_P_/D                       ld_valid                                                                                         28.5      30.0  +1.4
6         47    u_regfile.ld_ready[5]$_DFF_P_/D                       ld_valid                                                                                         28.8      30.7  +1.9
7         9     u_counters.g_counter[0].value[31]$_DFF_P_/D           u_counters.g_counter[0].value[0]$_DFF_P_/QN (flow: u_counters.g_counter[0].value[1]$_DFF_P_/QN)  29.4      25.7  -3.7
8         54    u_regfile.ld_ready[3]$_DFF_P_/D                       ld_valid                                                                                         29.4      31.2  +1.7
9         6     u_counters.g_counter[9].value[31]$_DFF_P_/D           u_counters.g_counter[9].value[0]$_DFF_P_/QN                                                      29.7      24.8  -4.9
10        62    u_regfile.ld_ready[7]$_DFF_P_/D                       ld_valid                                                                                         29.9      31.8  +2.0
51        1     g_lane[14].u_lane.result[0]$_DFF_P_/D                 g_lane[14].u_lane.ex1_carry[12]$_DFF_P_/QN                                                       40.2      24.1  -16.1
43        2     g_queue[0].u_queue.g_core[2].head_value[9]$_DFF_P_/D  g_queue[0].u_queue.u_body.u_macro/rdata_out[28]                                                  39.1      24.3  -14.8
60        4     g_lane[11].u_lane.result[3]$_DFF_P_/D                 g_lane[11].u_lane.ex1_carry[2]$_DFF_P_/QN (flow: g_lane[11].u_lane.ex1_sum[2]$_DFF_P_/QN)        41.1      24.5  -16.6
33        5     g_lane[8].u_lane.ex1_sum[19]$_DFF_P_/D                g_lane[8].u_lane.bc_one[7]$_DFF_P_/QN                                                            36.6      24.6  -12.0
18        7     g_lane[4].u_lane.ex1_sum[13]$_DFF_P_/D                g_lane[4].u_lane.bc_one[1]$_DFF_P_/QN                                                            32.6      24.9  -7.8
12        8     u_counters.g_counter[15].value[31]$_DFF_P_/D          u_counters.g_counter[15].value[1]$_DFF_P_/QN                                                     30.4      25.1  -5.3
13        10    u_counters.g_counter[16].value[31]$_DFF_P_/D          u_counters.g_counter[16].value[0]$_DFF_P_/QN                                                     30.5      25.7  -4.8
========  ====  ====================================================  ===============================================================================================  ========  ====  =========

21911 of 21911 sign-off endpoints in the flow's 21911; flow less sign-off -5.63 ps on average, -48.8 to +14.5 ps.

vcp_1g25, func mode, hold at FF, run r43
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 10 worst endpoints of sign-off, then any of the flow's 10 worst that sign-off ranks lower, with the slack of each source (ps).

========  ====  =============================================  ======================================================  ========  ====  =========
Sign-off  Flow  Endpoint                                       Startpoint (sign-off)                                   Sign-off  Flow  Flow less
========  ====  =============================================  ======================================================  ========  ====  =========
1         18    g_lane[10].u_lane.bc_a[10]$_DFF_P_/D           u_operand.g_operand[0].g_slice[2].value[42]$_DFF_P_/QN  13.5      16.7  +3.2
2         12    g_queue[0].u_queue.u_body.u_macro/waddr_in[1]  g_queue[0].u_queue.body_write[1]$_DFF_P_/QN             14.1      16.5  +2.4
3         25    g_lane[9].u_lane.bc_a[8]$_DFF_P_/D             u_operand.g_operand[0].g_slice[2].value[24]$_DFF_P_/QN  14.3      16.8  +2.5
4         34    g_lane[15].u_lane.bc_a[4]$_DFF_P_/D            u_operand.g_operand[0].g_slice[3].value[52]$_DFF_P_/QN  14.3      17.1  +2.7
5         62    g_lane[13].u_lane.bc_a[14]$_DFF_P_/D           u_operand.g_operand[0].g_slice[3].value[30]$_DFF_P_/QN  14.4      17.6  +3.2
6         38    g_lane[13].u_lane.bc_a[0]$_DFF_P_/D            u_operand.g_operand[0].g_slice[3].value[16]$_DFF_P_/QN  14.4      17.1  +2.7
7         14    g_lane[9].u_lane.bc_a[11]$_DFF_P_/D            u_operand.g_operand[0].g_slice[2].value[27]$_DFF_P_/QN  14.4      16.6  +2.2
8         54    u_operand.bc_element[14]$_DFF_P_/D             u_operand.rd_element[14]$_DFF_P_/QN                     14.7      17.4  +2.6
9         36    g_lane[10].u_lane.bc_a[0]$_DFF_P_/D            u_operand.g_operand[0].g_slice[2].value[32]$_DFF_P_/QN  14.9      17.1  +2.2
10        79    g_lane[15].u_lane.bc_a[7]$_DFF_P_/D            u_operand.g_operand[0].g_slice[3].value[55]$_DFF_P_/QN  15.0      17.9  +3.0
18        1     g_core[7].u_port.back[12]$_DFF_P_/D            core_op_data[334]                                       15.6      16.1  +0.5
38        2     g_core[6].u_port.ingress_valid$_DFF_P_/SI      g_core[6].u_port.back_valid$_DFF_P_/QN                  16.1      16.1  +0.0
21        3     g_core[7].u_port.back[13]$_DFF_P_/D            core_op_data[335]                                       15.7      16.2  +0.4
25        4     g_lane[12].u_lane.bc_a[2]$_DFF_P_/D            u_operand.g_operand[0].g_slice[3].value[2]$_DFF_P_/QN   15.8      16.2  +0.3
6574      5     u_axi.axi_rdata[20]$_DFFE_PP_/D                u_counters.read_data[20]$_DFF_P_/QN                     28.7      16.2  -12.5
31        6     g_core[7].u_port.back[29]$_DFF_P_/D            core_op_data[351]                                       16.0      16.2  +0.2
11        7     g_core[6].u_port.ingress_data[39]$_DFF_P_/D    core_op_data[315]                                       15.0      16.3  +1.2
24        8     g_core[3].u_port.ingress_data[32]$_DFF_P_/SI   g_core[3].u_port.back[32]$_DFF_P_/QN                    15.8      16.3  +0.5
35        9     g_lane[11].u_lane.ex1_carry[3]$_DFF_P_/SI      g_lane[6].u_lane.bc_addend[3]$_DFF_P_/QN                16.1      16.3  +0.2
30        10    g_core[7].u_port.back[14]$_DFF_P_/D            core_op_data[336]                                       16.0      16.3  +0.3
========  ====  =============================================  ======================================================  ========  ====  =========

21911 of 21911 sign-off endpoints in the flow's 21911; flow less sign-off -0.46 ps on average, -26.8 to +10.3 ps.

vcp_compact, func mode, setup at SS, run r44
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 10 worst endpoints of sign-off, then any of the flow's 10 worst that sign-off ranks lower, with the slack of each source (ps).

========  ====  =========================================  =======================================================================================  ========  ====  =========
Sign-off  Flow  Endpoint                                   Startpoint (sign-off)                                                                    Sign-off  Flow  Flow less
========  ====  =========================================  =======================================================================================  ========  ====  =========
1         14    g_core[5].u_port.u_back_gate.u_cell/ENA    core_op_valid[5]                                                                         26.2      36.1  +10.0
2         58    g_core[6].u_port.op_ready$_DFF_P_/D        core_op_valid[6]                                                                         27.9      42.1  +14.2
3         34    g_core[6].u_port.u_front_gate.u_cell/ENA   core_op_valid[6]                                                                         28.1      40.1  +12.0
4         28    u_regfile.g_entry[0].u_gate.u_cell/ENA     ld_valid                                                                                 35.6      39.5  +3.9
5         36    u_regfile.g_entry[1].u_gate.u_cell/ENA     ld_valid                                                                                 35.7      40.3  +4.6
6         2     g_lane[10].u_lane.result[10]$_DFF_P_/D     g_lane[10].u_lane.ex1_carry[4]$_DFF_P_/QN                                                36.1      29.0  -7.1
7         486   u_axi.address_held$_DFFE_PP_/SI            scan_lockup_15/Q                                                                         36.1      60.2  +24.0
8         3     g_lane[1].u_lane.result[10]$_DFF_P_/D      g_lane[1].u_lane.ex1_sum[2]$_DFF_P_/QN (flow: g_lane[1].u_lane.ex1_carry[3]$_DFF_P_/QN)  36.3      30.7  -5.5
9         1     g_lane[4].u_lane.result[0]$_DFF_P_/D       g_lane[4].u_lane.ex1_sum[2]$_DFF_P_/QN                                                   37.2      26.4  -10.8
10        8     u_issue.ra_head[156]$_DFF_P_/D             g_queue[1].u_queue.head_valid[3]$_DFF_P_/QN (flow: u_issue.reserve[2][2]$_DFF_P_/QN)     39.2      33.6  -5.6
13        4     g_core[1].u_port.occupancy[3]$_DFFE_PP_/D  core_op_valid[1]                                                                         40.1      30.8  -9.3
23        5     g_lane[8].u_lane.result[10]$_DFF_P_/D      g_lane[8].u_lane.ex1_carry[3]$_DFF_P_/QN                                                 44.0      31.0  -13.0
14        6     g_lane[3].u_lane.result[0]$_DFF_P_/D       g_lane[3].u_lane.ex1_carry[1]$_DFF_P_/QN                                                 40.7      31.7  -9.0
30        7     g_lane[1].u_lane.ex1_sum[13]$_DFF_P_/D     g_lane[1].u_lane.bc_a[0]$_DFF_P_/QN                                                      46.9      32.9  -13.9
18        9     g_lane[9].u_lane.result[0]$_DFF_P_/D       g_lane[9].u_lane.ex1_sum[3]$_DFF_P_/QN                                                   42.4      34.6  -7.8
38        10    g_lane[6].u_lane.result[5]$_DFF_P_/D       g_lane[6].u_lane.ex1_sum[2]$_DFF_P_/QN                                                   48.4      35.4  -13.0
========  ====  =========================================  =======================================================================================  ========  ====  =========

21911 of 21911 sign-off endpoints in the flow's 21911; flow less sign-off -6.85 ps on average, -55.7 to +24.0 ps.

vcp_compact, func mode, hold at FF, run r44
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 10 worst endpoints of sign-off, then any of the flow's 10 worst that sign-off ranks lower, with the slack of each source (ps).

========  ====  =============================================  ===========================================  ========  ====  =========
Sign-off  Flow  Endpoint                                       Startpoint (sign-off)                        Sign-off  Flow  Flow less
========  ====  =============================================  ===========================================  ========  ====  =========
1         87    u_writeback.spare_data[29]$_DFF_P_/D           g_lane[1].u_lane.result[13]$_DFF_P_/QN       13.4      17.8  +4.4
2         103   u_writeback.spare_data[19]$_DFF_P_/D           g_lane[1].u_lane.result[3]$_DFF_P_/QN        13.6      18.0  +4.4
3         20    u_operand.rd_computes$_DFF_P_/D                u_issue.ra_head[136]$_DFF_P_/QN              13.7      16.7  +3.0
4         3     g_core[3].u_port.back[43]$_DFF_P_/D            core_op_data[181]                            14.0      15.5  +1.4
5         29    u_operand.rd_va[1]$_DFF_P_/D                   u_issue.ra_head[166]$_DFF_P_/QN              14.2      16.8  +2.6
6         144   u_writeback.spare_data[27]$_DFF_P_/D           g_lane[1].u_lane.result[11]$_DFF_P_/QN       14.5      18.5  +4.0
7         131   u_writeback.port_owner[5]$_DFF_P_/D            u_writeback.wb[19]$_DFF_P_/QN                14.6      18.4  +3.8
8         8     g_queue[0].u_queue.u_body.u_macro/raddr_in[1]  g_queue[0].u_queue.body_read[10]$_DFF_P_/QN  14.8      16.3  +1.5
9         9     g_core[3].u_port.back[44]$_DFF_P_/D            core_op_data[182]                            14.9      16.4  +1.5
10        38    g_core[0].u_port.back[31]$_DFF_P_/D            core_op_data[31]                             15.0      17.0  +2.0
62        1     u_regfile.g_entry[0].data[160]$_DFF_P_/D       ld_data[160]                                 17.1      14.1  -3.0
53        2     u_regfile.g_entry[1].data[143]$_DFF_P_/D       ld_data[143]                                 16.8      14.9  -2.0
60        4     u_regfile.g_entry[0].data[217]$_DFF_P_/D       ld_data[217]                                 17.0      15.6  -1.4
14        5     g_queue[0].u_queue.third[177]$_DFF_P_/SI       g_queue[0].u_queue.second[27]$_DFF_P_/QN     15.3      16.0  +0.7
6450      6     u_axi.axi_rdata[17]$_DFFE_PP_/D                u_counters.read_data[17]$_DFF_P_/QN          28.6      16.3  -12.3
20        7     g_core[7].u_port.ingress_data[10]$_DFF_P_/SI   g_core[5].u_port.back[4]$_DFF_P_/QN          15.6      16.3  +0.7
12        10    g_queue[0].u_queue.u_body.u_macro/raddr_in[2]  g_queue[0].u_queue.body_read[11]$_DFF_P_/QN  15.2      16.4  +1.1
========  ====  =============================================  ===========================================  ========  ====  =========

21911 of 21911 sign-off endpoints in the flow's 21911; flow less sign-off -0.16 ps on average, -21.3 to +12.4 ps.

On every level the flow reads setup 5 to 7 ps below sign-off on average
and hold within 0.5 ps, and the same endpoints lead both lists. The worst
setup ends are the lanes' result registers and, at 800 ps, the load entry
gates fed from ``ld_core``, whose gates the ECO gave SLVT. Sign-off read
``vcp_1g25`` at +26.7 ps against the floor of 24 ps, where r39 read +19.4
ps (record r41).

6 Release runs
--------------

RELEASE_PLACEHOLDER

7 Continuous integration
------------------------

``.ci/run`` ran at commit 98aca96 in a fresh clone with an empty HOME,
beside the first 13 minutes of r43, whose layout stages then ran. It
passed 29 of 29 steps in 12 minutes 33 seconds, the function sign-off the
longest (431 s), and the three levels' routes 382 to 469 s.

.. code-block:: text

   function                       PASS       431    +0:00  build/ci/function.log
   route-vcp_1g25                 PASS       469    +2:14  build/ci/route-vcp_1g25.log
   early-vcp_compact              PASS       413    +2:06  build/ci/early-vcp_compact.log
   finish-vcp_1g25                PASS       137   +10:03  build/ci/finish-vcp_1g25.log
   equivalence-final-vcp_1g25     PASS        11   +12:22  build/ci/equivalence-final-vcp_1g25.log
   wall time +12:33, load 27.53, 26.13, 16.17 at start and 11.68, 24.16, 22.68 at the end
   29 passed, 0 failed

8 Not checked
-------------

The following was not run or not checked:

* ``signoff run --release`` on ``vcp_compact``, whose power goal is open
  and would fail the release bars.
* The layouts of ``vcp`` and ``vcp_1g25`` at commit f0ca888, which r44
  built for ``vcp_compact`` alone. The changes after 98aca96 are the ECO's
  port buffer step, which found no input without its buffer on either
  grade in r43 (their routed and final databases were searched), the
  derivative's mesh pitch, and documents and checks.
* A second attempt at any of the four misses of signoff/pending. The
  power goal of ``vcp_compact`` had one measured attempt (a recovery
  margin of 30 ps: 25.86 mW against 25.89 mW, sign-off's power group
  alone on the ECO run again at r44's routed database).
* ``make check-cases`` of ``vcp_compact`` ran in r44's build folder, which
  holds none of the other levels' views and tables, so the cases that
  compare levels could not run there (section 3).
* CI on an idle machine: the run of section 7 shared the machine with the
  layout stages of r43.
* The stubs of the release 1.4 abstracts against a real top route, and a
  top route past the access windows of the new abstracts.
