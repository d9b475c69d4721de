.. ==========================================================================
.. r46_release.rst: release run of release 1.5, three levels
.. ==========================================================================

r46 and r47: release 1.5
========================

r46 is a clean ``make -j3 signoff SIGNOFF_FLAGS=--record RECORD_RUN=r46
SIGNOFF_PARALLEL=3 SIGNOFF_JOBS=3`` at commit c697849 in a fresh clone with
an empty build folder, started at 23:56 and ended after 123 minutes. It
laid out ``vcp``, ``vcp_1g25`` and ``vcp_compact`` side by side with the
flow changes of record r45, wrote their hand-off views, ran the three
sign-off runs side by side with ``--record`` and then each level's own
checks and the comparisons between levels. Sign-off passed ``vcp`` and
``vcp_1g25``. At ``vcp_compact`` it left the power goal open, and the own
clock slew check failed at SS at one bank's clock buffer (section 4).

The ECO's trim was mended for that failure in commit 9137f77. Run again on
r46's routed databases, the mended trim chose the same buffer for every
bank of ``vcp`` and ``vcp_1g25`` as in r46, and new ones for banks 4 and 7
of ``vcp_compact``. Run r47 therefore rebuilt ``vcp_compact`` alone at
9137f77, from r46's routed database, the last stage before the change,
with ``make GRADE=vcp_compact signoff-grade SIGNOFF_FLAGS=--record``
(started at 01:25). The layouts of ``vcp`` and ``vcp_1g25`` were not built
again at 9137f77. ``signoff run --release`` then ran on each configuration
of these builds, each into a folder of its own (section 6).

An earlier start of the release run at commit 939096e was stopped two
minutes in, during placement, to leave the machine to the trials of r45,
whose results changed the flow before the run that counts.

1 Sign-off
----------

Sign-off gave the following groups and verdicts (shortened).

.. code-block:: text

   vcp (r46)
   PASS  electrical   13 of 13 items passed, 802 s
   PASS  slack        36 of 36 items passed, 803 s
   PASS  power        4 of 4 items passed, 1368 s
   PASS  ir           2 of 2 items passed, 1587 s
   PASS  drc          3 of 3 items passed, 2242 s
   PASS  mutants      2 of 2 items passed, 2320 s
   PASS  constrained  19 of 19 items passed, 2464 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS vcp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   vcp_1g25 (r46)
   PASS  power        4 of 4 items passed, 833 s
   PASS  electrical   13 of 13 items passed, 901 s
   PASS  slack        36 of 36 items passed, 903 s
   PASS  ir           2 of 2 items passed, 987 s
   PASS  drc          3 of 3 items passed, 2215 s
   PASS  mutants      2 of 2 items passed, 2308 s
   PASS  constrained  19 of 19 items passed, 6323 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS vcp_1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   vcp_compact (r46)
   PASS  constrained  19 of 19 items passed, 2959 s
           fail standard_cell_power_mw: 25.725 (at most 25.1) [open: ...]
   SIGNOFF OPEN vcp_compact (not signed off): 27 passed; open: goals; not applicable: ...

   vcp_compact (r47)
   PASS  electrical   13 of 13 items passed, 677 s
   PASS  slack        36 of 36 items passed, 678 s
   PASS  power        4 of 4 items passed, 849 s
   PASS  ir           2 of 2 items passed, 1067 s
   PASS  drc          3 of 3 items passed, 1818 s
   PASS  mutants      2 of 2 items passed, 1905 s
   PASS  constrained  19 of 19 items passed, 2240 s
           fail standard_cell_power_mw: 25.743 (at most 25.1) [open: ...]
   SIGNOFF OPEN vcp_compact (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's slack by mode and corner is given in ps in the following table.

=========  ======  ==========  ==========  ==========  ==========  ==========  ==========
Mode       Corner  ``vcp``     ``vcp``     vcp_1g25    vcp_1g25    compact     compact
                   setup       hold        setup       hold        setup       hold
=========  ======  ==========  ==========  ==========  ==========  ==========  ==========
func       SS      +33.8       +27.8       +25.1       +31.2       +30.4       +28.2
func       FF      +220.6      +13.0       +181.0      +12.0       +181.6      +11.8
shift      SS      +4,495.3    +28.0       +4,542.1    +34.9       +4,490.1    +27.8
shift      FF      +4,701.4    +13.9       +4,710.8    +14.1       +4,696.3    +12.8
=========  ======  ==========  ==========  ==========  ==========  ==========  ==========

2 Figures against the targets
-----------------------------

The release's targets and the measured figures are given in the following
table. Sign-off gives the figures marked S, and the own checks the others.
The figures of ``vcp_compact`` are those of r47.

==========================================  ==========================  ===============  ===============  ===============
Figure                                      Target                      ``vcp``          ``vcp_1g25``     ``vcp_compact``
==========================================  ==========================  ===============  ===============  ===============
Sign-off (S)                                SIGNOFF PASS                PASS, 10 of 10   PASS, 9 of 9     OPEN on goals,
                                                                        goals            goals            8 of 9
Setup at SS, hold at FF, both modes (S)     at least +20 and +8 ps      +33.8, +13.0 ps  +25.1, +12.0 ps  +30.4, +11.8 ps
Skew from the ports, SS and FF              at most 50 ps               38.6, 27.9 ps    39.3, 24.7 ps    42.5, 31.4 ps
Clock slew, SS and FF                       at most 72 ps               68.7, 50.9 ps    68.6, 58.5 ps    70.0, 46.5 ps
Clock slew at TT (S)                        at most 60 ps               36.3 ps          37.3 ps          38.2 ps
Bank lead at SS                             18 to 35 ps (vcp_1g25 30)   20.6 to 27.4 ps  22.9 to 27.1 ps  20.0 to 27.9 ps
Bank lead at FF                             9.6 to 35 ps                10.6 to 18.2 ps  12.2 to 15.5 ps  11.2 to 18.5 ps
``axi_clk`` offset from the ``clk`` mean,   within 10 ps                +0.4, +0.2 ps    +3.7, +2.0 ps    -0.5, +1.1 ps
SS and FF
Stall slack at SS and FF                    positive                    +86.8, +452.1    +60.7, +383.8    +114.2, +431.1
                                                                        ps               ps               ps
Broadcast slack at SS and FF                positive                    +102.3, +487.7   +98.9, +422.8    +104.4, +488.4
                                                                        ps               ps               ps
SLVT share                                  at most 32 %                2.8 %            6.8 %            3.8 %
Static IR drop, VDD and VSS (S)             at most 3 %                 2.42, 1.90 %     2.71, 2.14 %     1.41, 0.92 %
Standard-cell power at TT (S)               28.11, 31.70, 25.10 mW      25.06 mW         29.70 mW         25.74 mW
                                                                                                          (missed)
Standard-cell leakage at TT (SS)            30.05 uW for vcp and        25.2 uW          50.3 uW          31.1 uW
                                            vcp_compact                 (229.5 uW)       (reported)       (missed)
Hold cells                                  vcp at most 1,000           1,026 (missed)   1,174            959
                                                                                         (reported)       (reported)
First global-route overflow                 below 1,521 tracks          761              848              811
Router violations (S)                       0                           0                0                0
Workload and free-choice throughput (S)     99.86 and 77.31 %           99.86, 77.31 %   99.86, 77.31 %   99.86, 77.31 %
Line and branch coverage, mutants (S)       no lower than r39           99.81, 99.59 %;  the same         the same
                                                                        30 of 30, 19 of
                                                                        20
Utilization over the L                      vcp 62 %, compact 70 % or   63.7 % (final)   64.1 % (final)   70.1 % at the
                                            more                                                          floorplan,
                                                                                                          72.2 % final
Bounding box (S)                            38,330 and 34,475 um2       38,329.2 um2     38,329.2 um2     34,461.5 um2
==========================================  ==========================  ===============  ===============  ===============

Three figures miss their goals, as signoff/pending lists. The standard-cell
power of ``vcp_compact`` is 0.64 mW over the goal of 25.10 mW: its tree
takes 973 clock buffers and 4.42 mW against 810 buffers and 4.10 mW in
``vcp``. The placement of r46 spread its registers again, as at the
density of 0.52, where the best trial of r45 at the same settings had
clustered them (814 buffers, 25.107 mW), because the scan stage stitches
the chains on a placement of its own at the new density and so gives the
placer another netlist. Its leakage at TT is 31.1 uW against 30.05 uW, from
SLVT cells that the repairs put on its longer paths (16.2 uW of it). The
hold cells of ``vcp`` are 1,026, 370 hold buffers and 656 port delay
cells, against 1,000. The skew of ``vcp_compact`` (57.7 ps in r44) and the
FF lead of bank 2 of ``vcp_1g25`` (9.2 ps in r43) now meet their goals.

3 Own checks
------------

The result lines of the own checks follow, from the make output of each
level's sign-off, shortened.

.. code-block:: text

   vcp (r46)
   PASS utilization: 63.7 % of the L (target 62 % less 1, placement may add 6)
   lef_top: PASS 1084 pins routed, 0 violations
   compare_views ss: PASS 37 figures within 1.0 ps of STA, every port but 7 has arcs
   compare_views ff: PASS 37 figures within 1.0 ps of STA, every port but 7 has arcs
   slvt_share: PASS 2.8 % SLVT of 54271 standard cells (limit 32 %)
   clock_skew slow: PASS 38.6 ps in clk, 38.6 ps across clk and axi_clk (limit 50 ps, 9633 sinks, 144 clock gate pins left out)
   clock_skew fast: PASS 27.9 ps in clk, 27.9 ps across clk and axi_clk (limit 50 ps, 9633 sinks, 144 clock gate pins left out)
   stall_broadcast slow: PASS stall setup slack 86.8 ps, broadcast setup slack 102.3 ps, hold 165.7 and 166.5 ps
   stall_broadcast fast: PASS stall setup slack 452.1 ps, broadcast setup slack 487.7 ps, hold 68.4 and 72.5 ps
   clock_slew: PASS slow func, worst 68.7 ps at bank_clock6253/Y (buffer, limit 72 ps), 0 of 11543 clock pins over
   clock_slew: PASS fast func, worst 50.9 ps at clkbuf_leaf_3__011762_/A (buffer, limit 72 ps), 0 of 11543 clock pins over
   port_clocks: PASS 8 port groups at SS and FF, narrowest window 123.5 ps (ld_in, SS); scan_en settles in 1040.7 ps and holds 223.4 ps
   power_grid: PASS VDD connected, VSS connected, 0 failed vias, 20 of 20 macro supplies reached (8 banks, 2 queue macros)
   route_overflow: PASS 761 tracks of overflow, below 1521
   routed: PASS macros, nets and slack of build/vcp/9_final.def
   power_breakdown: FAIL 1026 hold cells over 1000
   worst_paths: PASS 4 runs of vcp matched, sign-off worst func setup 33.8 ps, shift setup 4495.3 ps, func hold 13.0 ps, shift hold 13.9 ps
   scan_shift: PASS 16 chains of 601 to 602 flops shift 730 bits each, in order and with the traced inversion

   vcp_1g25 (r46)
   PASS utilization: 64.1 % of the L (target 62 % less 1, placement may add 6)
   lef_top: PASS 1084 pins routed, 0 violations
   compare_views ss: PASS 37 figures within 1.0 ps of STA, every port but 7 has arcs
   compare_views ff: PASS 37 figures within 1.0 ps of STA, every port but 7 has arcs
   slvt_share: PASS 6.8 % SLVT of 55184 standard cells (limit 32 %)
   clock_skew fast: PASS 24.7 ps in clk, 24.7 ps across clk and axi_clk (limit 50 ps, 9633 sinks, 144 clock gate pins left out)
   clock_skew slow: PASS 39.3 ps in clk, 39.3 ps across clk and axi_clk (limit 50 ps, 9633 sinks, 144 clock gate pins left out)
   stall_broadcast slow: PASS stall setup slack 60.7 ps, broadcast setup slack 98.9 ps, hold 175.2 and 154.5 ps
   stall_broadcast fast: PASS stall setup slack 383.8 ps, broadcast setup slack 422.8 ps, hold 63.1 and 74.1 ps
   clock_slew: PASS slow func, worst 68.6 ps at bank_clock6780/Y (buffer, limit 72 ps), 0 of 11673 clock pins over
   clock_slew: PASS fast func, worst 58.5 ps at clkbuf_1_0_0_clk/A (buffer, limit 72 ps), 0 of 11673 clock pins over
   port_clocks: PASS 8 port groups at SS and FF, narrowest window 113.9 ps (core_in, SS); scan_en settles in 1054.7 ps and holds 228.6 ps
   power_grid: PASS VDD connected, VSS connected, 0 failed vias, 20 of 20 macro supplies reached (8 banks, 2 queue macros)
   route_overflow: PASS 848 tracks of overflow, below 1521
   routed: PASS macros, nets and slack of build/vcp_1g25/9_final.def
   power_breakdown: 29.702 mW of standard cells, 0.0503 mW leakage (no limit, reported), 1174 hold cells (no limit), 0 cells unattributed
   worst_paths: PASS 4 runs of vcp_1g25 matched, sign-off worst func setup 25.1 ps, shift setup 4542.1 ps, func hold 12.0 ps, shift hold 14.1 ps
   scan_shift: PASS 16 chains of 601 to 602 flops shift 730 bits each, in order and with the traced inversion

   vcp_compact (r46)
   clock_slew: FAIL slow func, worst 82.1 ps at bank_clock6240/Y (buffer, limit 72 ps), 2 of 11869 clock pins over
   power_breakdown: FAIL standard-cell leakage 31.13 uW over 30.05 uW

   vcp_compact (r47)
   PASS utilization: 72.2 % of the L (target 70 % less 0, placement may add 6)
   lef_top: PASS 1084 pins routed, 0 violations
   compare_views ss: PASS 37 figures within 1.0 ps of STA, every port but 7 has arcs
   compare_views ff: PASS 37 figures within 1.0 ps of STA, every port but 7 has arcs
   slvt_share: PASS 3.8 % SLVT of 54471 standard cells (limit 32 %)
   clock_skew slow: PASS 42.5 ps in clk, 42.5 ps across clk and axi_clk (limit 50 ps, 9633 sinks, 144 clock gate pins left out)
   clock_skew fast: PASS 31.4 ps in clk, 31.4 ps across clk and axi_clk (limit 50 ps, 9633 sinks, 144 clock gate pins left out)
   stall_broadcast slow: PASS stall setup slack 114.2 ps, broadcast setup slack 104.4 ps, hold 166.9 and 180.2 ps
   stall_broadcast fast: PASS stall setup slack 431.1 ps, broadcast setup slack 488.4 ps, hold 82.0 and 84.1 ps
   clock_slew: PASS slow func, worst 70.0 ps at bank_clock6236/Y (buffer, limit 72 ps), 0 of 11869 clock pins over
   clock_slew: PASS fast func, worst 46.5 ps at clkbuf_1_0__f_clk/A (buffer, limit 72 ps), 0 of 11869 clock pins over
   port_clocks: PASS 8 port groups at SS and FF, narrowest window 107.9 ps (ld_in, SS); scan_en settles in 1048.4 ps and holds 200.6 ps
   power_grid: PASS VDD connected, VSS connected, 0 failed vias, 20 of 20 macro supplies reached (8 banks, 2 queue macros)
   route_overflow: PASS 811 tracks of overflow, below 1521
   routed: PASS macros, nets and slack of build/vcp_compact/9_final.def
   power_breakdown: FAIL standard-cell leakage 31.10 uW over 30.05 uW
   worst_paths: PASS 4 runs of vcp_compact matched, sign-off worst func setup 30.4 ps, shift setup 4490.1 ps, func hold 11.8 ps, shift hold 12.8 ps
   scan_shift: PASS 16 chains of 601 to 602 flops shift 730 bits each, in order and with the traced inversion

   between levels (r46, and again with r47's vcp_compact)
   compare_footprints: PASS build/vcp_1g25/views/vcp.lef against build/vcp/views/vcp.lef: ... 1086 pins equal ...
   compare_footprints order: PASS build/vcp_compact/views/vcp.lef against build/vcp/views/vcp.lef: 1086 pins equal in name, direction and use ...
   compare_designs: PASS designs/vcp_1g25.json equals design.json but for the clock periods ...
   compare_designs: PASS designs/vcp_compact.json equals design.json but for the clock periods ...
   cluster_clock: PASS target 290.0 ps at SS and 178.0 ps at FF after the port edge, levels vcp vcp_1g25 vcp_compact: 48 windows positive, smallest margin 3.6 ps (vcp ld_* inputs SS)

The lanes8, reset, scan chain and scan enable checks passed at every level
as in r43. ``make check-cases`` ran on each level's build after sign-off.
Its results are given in the following table.

===============  ============  ==========================================================
Level            Cases         Failed
===============  ============  ==========================================================
``vcp``          34 of 34      none
``vcp_1g25``     34 of 34      none
``vcp_compact``  33 of 34      ``case-skew-goal``: the leaf that it weakened, that of the
                               latest register of r33, left r47's skew at 42.5 ps. The
                               case now weakens the leaf of the latest register that the
                               final layout's check names (commit c640a98) and failed as
                               it must at 63.4 ps, as it did on ``vcp`` (63.8 ps) and
                               ``vcp_1g25`` (71.8 ps) when run alone
===============  ============  ==========================================================

The four cases whose bad inputs were written for ``vcp``'s floorplan have
their own at ``vcp_compact`` since commits 95d78f8 to d3bc277, and fail as
they must at every level.

4 The bank clock buffers
------------------------

The trim of record r45 offers the ECO the x4f and x6f sizes, and the tree
stage, which takes its sizes from the same list, hung banks on them too.
The tree stage times no slew, and the trim judged only the sizes it
changed to, so bank 4 of ``vcp_compact`` kept the x4f of the tree. The
ECO's wires gave its bank pin a slew under the limit, while the skew
check's extraction read 82.1 ps at SS at the buffer's output. The trim now
judges the tree's size like any other and passes by every size whose
output slew exceeds the clock path's limit of 72 ps. On r46's routed
databases it changed banks 4 (x4f to x16f) and 7 of ``vcp_compact`` and
no bank of the two grades. The worst clock slew of every level now lies at
an x6f bank buffer, 68.6 to 70.0 ps at SS.

5 The compact derivative against vcp
------------------------------------

The figures of the release's targets are given for ``vcp`` in r39
(release 1.4, from record r43) beside ``vcp_compact`` in r47 in the
following table.

==========================================  ========================  ========================
Figure                                      ``vcp``, r39              ``vcp_compact``, r47
==========================================  ========================  ========================
Bounding box                                38,329.2 um2              34,461.5 um2 (-10.1 %)
Utilization over the L, final               63.8 %                    72.2 %
Setup at SS, hold at FF (sign-off)          +41.5, +11.0 ps           +30.4, +11.8 ps
Skew from the ports, SS and FF              32.2, 20.8 ps             42.5, 31.4 ps
Clock slew, SS and FF                       59.3, 48.4 ps             70.0, 46.5 ps
Bank lead at SS, at FF                      15.0 to 21.1, 7.0 to      20.0 to 27.9, 11.2 to
                                            11.1 ps                   18.5 ps
``axi_clk`` offset, SS and FF               +1.0, +0.7 ps             -0.5, +1.1 ps
Stall slack, SS and FF                      +128.7, +458.8 ps         +114.2, +431.1 ps
Broadcast slack, SS and FF                  +106.2, +493.4 ps         +104.4, +488.4 ps
SLVT share                                  3.3 %                     3.8 %
Static IR drop, VDD and VSS                 2.42, 1.90 %              1.41, 0.92 %
Standard-cell power at TT                   25.10 mW                  25.74 mW
Standard-cell leakage at TT (SS)            29.1 uW (253.8 uW)        31.1 uW (268.7 uW)
Hold cells                                  903                       959
First global-route overflow                 626 tracks                811 tracks
Router violations                           0                         0
Workload, free choice throughput            99.86, 77.31 %            99.86, 77.31 %
Coverage, mutants                           99.81, 99.59 %; 30 of     the same
                                            30, 19 of 20
==========================================  ========================  ========================

6 Release mode
--------------

``signoff run --release`` ran on each configuration of these builds with
``-j 3``, each into a folder of its own.

.. code-block:: text

   vcp (r46), started at 01:25
   PASS  constrained  19 of 19 items passed, 2568 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vcp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   vcp_1g25 (r46), started at 01:50
   PASS  constrained  19 of 19 items passed, 6068 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vcp_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   vcp_compact (r47), started at 02:11
   PASS  constrained  19 of 19 items passed, 3316 s
   FAIL  goals        8 of 9 items passed, 0 s
           fail standard_cell_power_mw: 25.743 (at most 25.1) [open: ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL vcp_compact (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

In release mode the pending list excuses nothing, so the compact level's
open goal fails it, as the release's rule expects of a level that is not
signed off. Every other group passed at every level, and the record check
found each level's figures equal to runs/signoff.csv.

7 Continuous integration
------------------------

``.ci/run`` ran in a clean clone at 9137f77 with an empty ``HOME``, beside
the release mode runs of ``vcp_1g25`` and ``vcp_compact`` (load 10 to 19
on 15 cores). It passed 29 of 29 steps in 11.0 minutes: the function
sign-off of every level, each level's flow through the ECO with its stops,
early sign-off, the floorplan, power grid and routed checks and the proof
of the final netlist. Later commits change checks and documents only; the
case of the skew goal (commit c640a98) is not among CI's steps.

8 Not run
---------

* The layouts of ``vcp`` and ``vcp_1g25`` at 9137f77; the trim at that
  commit was run on their routed databases and chose the same sizes.
* A further attempt on the leakage of ``vcp_compact``, which r46 found
  over its goal for the first time in this release (28.5 uW in r44).
