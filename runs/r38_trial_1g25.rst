.. ==========================================================================
.. r38_trial_1g25.rst: first trial layout of the 1.25 GHz grade
.. ==========================================================================

r38: first trial layout of the 1.25 GHz grade
=============================================

r38 is the first layout of the speed grade ``vcp_1g25`` (``clk`` at
800 ps), built from synthesis to the final layout with ``GRADE=vcp_1g25``
and the flow and constraints of commit 3957f28. These are release 1.3's
flow and settings unchanged, with the constraints of the grade. Synthesis
ran at 800 ps with LVT, SLVT and RVT cells available, as for release 1.3.
The layout was then checked by:

* ``signoff run signoff/vcp_1g25.toml --only slack,electrical,clocks``,
  which extracts its own parasitics (output ``build/signoff/t1``).
* The project's checks on the final layout (``make checks``): skew with the
  bank leads, SLVT share, stall and broadcast at SS and FF, scan chains and
  shift, reset X on the RTL and the synthesized netlist, clock slew, port
  clocks and ``scan_en`` settling, the power grid, the 8-lane short run and
  the global-route overflow, then ``make hold-buffers``.

1 Results
---------

Setup and hold are met at sign-off at 800 ps in both modes, with release
1.3's flow and no step of the grade's plan (Design Specification, section
18). Synthesis at 800 ps met the period by its own estimate of the layout
with 2 ps to spare, and put more LVT and SLVT cells on the critical paths
than synthesis at 900 ps did for release 1.3 (3,639 LVT and 1,430 SLVT of
47,160 standard cells, against 1,691 and 746 of 47,076). The repair of
the tree stage swapped the threshold voltage of 18,509 cells and sized
2,170 up.

The flow's own reports of each stage give the following slack, worst over
both modes, in the flow's timer.

========================  =========  ========  ==========================================
Stage                     Setup, SS  Hold, FF  Note
========================  =========  ========  ==========================================
Synthesis                 -104.0 ps            by ideal clocks, 47,170 cells
Clock tree, after repair  +17.6 ps   +3.4 ps   18,509 threshold swaps, 2,170 sized up
Global route              -26.7 ps   -14.7 ps  first overflow 2,071 tracks
Global route, repaired    +9.9 ps    +4.6 ps   SLVT 7.3 %
Detailed route            +9.7 ps    -5.7 ps   0 router violations
Final, after the ECO      +23.9 ps   +12.2 ps  54,437 cells, 8,292.4 um2
========================  =========  ========  ==========================================

Sign-off printed (shortened):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 610 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 611 s
           note: paths that touch fakeram7_64x256, fakeregfile_32x46 are estimates: the timing views are typical only
   PASS  clocks       13 of 13 items passed, 3571 s
   figures: period_ns=0.8 setup_slack_ns=0.02991 hold_slack_ns=0.010577
   SIGNOFF PARTIAL vcp_1g25 (not signed off): 3 passed; not run: lock, design, bench, ...

The worst paths are the counter increment at SS (``g_counter[9].value[0]``
to ``value[29]``, +29.9 ps) and, for hold at FF, the operand stage into
lane 12 (``u_operand`` to ``g_lane[12].u_lane.bc_a[14]``, +10.6 ps). The
worst slack of each mode and corner is given in the following table, from
the flow's final report and from sign-off.

==========================================  ===========  ===========
Check                                       Flow         Sign-off
==========================================  ===========  ===========
func, SS setup                              +23.9 ps     +29.9 ps
func, FF setup                              +183.9 ps    +185.4 ps
func, SS hold                               +31.5 ps     +31.0 ps
func, FF hold                               +12.2 ps     +10.6 ps
shift, SS setup                             +4,534.2 ps  +4,538.9 ps
shift, FF hold                              +12.2 ps     +10.6 ps
Output setup, func SS (``scan_out[15]``)    not read     +97.2 ps
==========================================  ===========  ===========

Sign-off's clock group reads 30.9 ps of skew, 40.4 ps of clock slew at TT
and 13.0 ps of port clock skew at SS, and the electrical group no slew or
capacitance over its limit.

2 Own checks
------------

The project's checks gave the following on the final layout.

========================  ======  ==============================================================
Check                     Result  Figures
========================  ======  ==============================================================
Clock skew                PASS    37.1 ps at SS, 22.0 ps at FF over 9,633 sinks (goal 50 ps)
Bank lead                 PASS    mean 14.3 ps at SS within 10 to 20 ps, 5.8 to 21.3 ps a bank
``axi_clk`` offset        PASS    -2.1 to -0.8 ps at SS, -2.5 to -0.6 ps at FF (limit 10 ps)
SLVT share                PASS    7.3 % of 54,578 cells (limit 32 %)
Stall and broadcast, SS   PASS    stall +83.6 ps, pick loop +104.6 ps, broadcast +107.5 ps
Stall and broadcast, FF   PASS    stall +403.2 ps, broadcast +411.8 ps, hold +61.4 and +60.1 ps
Scan                      PASS    16 chains of 601 to 602 flops, 1 lockup latch, shift passes
Reset X                   PASS    0 of 416 cycles with an unknown control output, RTL and netlist
Clock slew                PASS    64.3 ps at SS, 55.4 ps at FF (limit 72 ps), both modes
Port clocks               PASS    8 port groups at SS and FF, narrowest window 122.1 ps
``scan_en`` settling      PASS    1,469.6 ps at SS, held 205.3 ps (limit 5,000 ps each)
Power grid                PASS    both nets connected, 20 of 20 macro supplies reached
8-lane short run          PASS    arith, banks and stall runs
Global-route overflow     FAIL    2,071 tracks against release 1.3's limit of 1,521
========================  ======  ==============================================================

The stall and broadcast report printed at SS:

.. code-block:: text

   stall: 1 net(s) _012350_, driven from (75.0, 151.1) um, 937 endpoints, 937 timed
     farthest lane 6, 187.5 um away: worst setup slack 125.0 ps, latest arrival 770.9 ps
     pick loop, 104 endpoints in u_issue: worst setup slack 104.6 ps, latest arrival 892.5 ps
   broadcast: 16 net(s) _040782_ _040795_ _040809_ _040822_, driven from (113.7, 44.2) um, 640 endpoints, 640 timed
     farthest lane 4, 76.0 um away: worst setup slack 123.7 ps, latest arrival 885.9 ps
   constraints as read: 0 path exceptions or disabled arcs, none allowed on these nets

``make hold-buffers`` counted 411 hold buffers on the ECO database,
against 280 in r33, and 667 port buffers of the final netlist are delay
cells (666 in r33). With the delay cells the layout holds about 1,070 hold
cells, above release 1.3's goal of 1,000, which release 1.4 does not set
for this grade. The hold buffers are given by the sink that they delay in
the following table.

===============================================================  =====
Sink                                                             Count
===============================================================  =====
Register D pins, core ports                                      188
Register D pins, counters                                        88
Register D pins, AXI4-Lite                                       43
Register D pins, lanes, register file, reset and operand stage   21
Ahead of input port buffers                                      48
Other cell inputs                                                10
Scan inputs                                                      12
Queue macro inputs                                               1
Bank macro inputs                                                0
All                                                              411
===============================================================  =====

3 Against release 1.3 at 800 ps
-------------------------------

The layout of release 1.3 timed at 800 ps (run r34) and r38 are compared in
the following table.

=================================  ====================  ====================
Figure                             r33 at 800 ps (r34)   r38
=================================  ====================  ====================
Sign-off setup, func SS            -68.5 ps              +29.9 ps
Sign-off hold, func FF             +10.1 ps              +10.6 ps
Flow setup, func SS                -81.5 ps              +23.9 ps
Stall report, pick loop at SS      -29.0 ps              +104.6 ps
Load inputs to the entry gates     -28.4 ps              +46.6 ps
``scan_out``, func SS (sign-off)   +15.4 ps              +97.2 ps
SLVT / LVT / RVT                   2.5 / 11.8 / 85.7 %   7.3 / 17.1 / 75.6 %
Hold buffers                       280                   411
Standard cells                     54,212                54,437 (flow)
Cell area                          8,235.6 um2           8,292.4 um2
First global-route overflow        2,098 tracks          2,071 tracks
=================================  ====================  ====================

4 Not checked
-------------

- Sign-off ran its slack, electrical and clock groups alone. A whole
  sign-off run of r38 had not finished when this record was written, so
  its function, equivalence, placement, routing, antenna, power, IR drop,
  DRC and LVS groups were not read. The standard-cell power against the
  grade's goal of 31.70 mW, the leakage and the IR drop with 3.94 mW a bank
  and 1.13 mW a queue macro are therefore not known.
- The per-bank leads of the final layout were not read, only their range.
  The per-bank figures of section 18.4 of the Design Specification take out
  the tree stage's estimate of each lead.
- ``make timing-groups`` was not run on r38, so the flow's slack by class
  is known only for the classes that the flow's final report names. The
  classes at sign-off were grouped by endpoint name from sign-off's
  endpoint list.
- The gap between the flow and sign-off on ``scan_out`` seen in r34 was
  not traced. Both timers read the same output constraint on it.
- ``make checks`` exited 2 on its overflow check alone, which holds the
  first global route to release 1.3's goal of 1,521 tracks: r38 has 2,071
  tracks (M2 576, M3 184, M4 494, M5 125, M6 593, M7 99). Release 1.4 sets
  the grade no overflow goal, and the overflow of release 1.3 stays listed
  in ``signoff/pending``. Its other checks passed, the 8-lane short run
  among them.
