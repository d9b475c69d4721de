.. ==========================================================================
.. r34_timing_800.rst: release 1.3's final layout timed at 800 ps
.. ==========================================================================

r34: the layout of release 1.3 at 800 ps
========================================

r34 times the final layout of run r33 (release 1.3, records at commit
243f4d3, layout built at b84d099) with the constraints of the 1.25 GHz grade
``vcp_1g25``: ``clk`` at 800 ps, ``axi_clk`` at 1.6 ns, and 400, 320 and
720 ps outside the block on the core, load and store, and AXI4-Lite ports.
Nothing was built again. ``build/vcp_1g25/`` holds links to r33's final
database, DEF, GDS, netlist and synthesized netlist, and ``views/`` there
links r33's hand-off parasitics of SS and FF. The runs, at commit 88601f9,
were:

* ``make -o build/vcp_1g25/9_final.def GRADE=vcp_1g25
  SIGNOFF_TIMING=build/signoff/r33_at_800/timing timing-groups
  timing-whatif``, 4 threads. The ``-o`` keeps make from writing r33's DEF
  again from its database.
* ``make check-stall-slow check-stall-fast`` with the same grade and
  ``CHECK_SPEF`` set to the hand-off parasitics of each corner.
* ``signoff run signoff/vcp_1g25.toml --only slack -j 2 --out
  build/signoff/r33_at_800``, which extracts its own parasitics (826 s).

1 Results
---------

Only setup at SS in functional mode fails. Sign-off's figure is r33's
+31.5 ps at 900 ps less the 100 ps taken from the cycle, and hold is
unchanged, since no hold check depends on the period. The worst slack of
each mode and corner is given in the following table, from the flow's timer
on the hand-off parasitics and from sign-off.

===============  ========================================  ========================================
Check            Flow                                      Sign-off
===============  ========================================  ========================================
func, SS setup   -81.5 ps, TNS -55,255 ps, 1,787 ends      -68.5 ps, TNS -37,590 ps, 1,453 ends
func, FF setup   +164.5 ps                                 +173.8 ps
func, SS hold    +20.8 ps                                  +20.7 ps
func, FF hold    +10.8 ps                                  +10.1 ps
shift, SS setup  +4,480.3 ps                               +4,486.1 ps
shift, FF hold   +10.5 ps                                  +10.0 ps
===============  ========================================  ========================================

Sign-off times the paths to output ports as items of their own. Its output
setup at SS in functional mode reads +15.4 ps at ``scan_out[11]``, where
the flow reads -17.2 ps at three ``scan_out`` bits. The TT corner of
sign-off gives +101.8 ps of setup and +16.9 ps of hold. Sign-off printed:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 826 s
           fail setup/func/SS: -0.068471 ns (at least 0), g_lane[0].u_lane.ex1_carry[1]$_DFF_P_/QN to g_lane[0].u_lane.result[10]$_DFF_P_/D; 1453 of 21564 endpoints miss, by 37.59 ns in all
   figures: period_ns=0.8 setup_slack_ns=-0.068471 hold_slack_ns=0.010045

2 Setup at SS by group
----------------------

Each endpoint is counted once, in the group of its worst path: an output
port, then an input port, then a macro pin it ends or starts at, then a
clock gate enable, else the unit of the endpoint register by its
hierarchical name. The following table gives the groups that fail or come
within 50 ps, and the others that the following sections name. Slack and
TNS are in ps, and the endpoint count is the flow's. Sign-off's worst paths
put a few endpoints in another group.

==============================  ========  ========  ========  ========  ========  ========  ========
Group                           Ends      Fail      WNS       TNS       Fail      WNS       TNS
                                          flow      flow      flow      sign-off  sign-off  sign-off
==============================  ========  ========  ========  ========  ========  ========  ========
registers, lanes                4,525     779       -81.5     -30,449   727       -68.5     -22,918
out of the queue macros         1,450     381       -67.2     -9,801    306       -61.7     -6,344
registers, counters             1,294     40        -66.3     -1,101    33        -60.7     -903
registers, issue                442       147       -66.0     -5,293    135       -54.3     -3,519
into the queue macros           116       70        -62.1     -1,546    40        -47.8     -744
gate enables, queues            24        22        -61.1     -928      22        -49.6     -642
gate enables, core ports        6         4         -58.9     -127      3         -43.2     -81
registers, register file        1,561     27        -58.7     -806      21        -48.6     -474
into the banks                  2,112     106       -55.8     -1,591    47        -40.0     -464
registers, core ports           940       28        -55.5     -686      23        -42.6     -377
gate enables, scoreboard        8         8         -52.6     -234      7         -41.5     -149
registers, queues               3,083     38        -46.8     -708      21        -27.0     -284
registers, scoreboard           1,023     120       -45.7     -1,754    60        -26.5     -616
inputs, ld\_ and st\_           538       3         -28.2     -55       2         -28.4     -54
stall enable, lane stage gates  48        10        -19.9     -145      6         -5.7      -20
outputs, scan and reset         16        3         -17.2     -20       0         +15.4     0
gate enables, counters          17        1         -12.6     -13       0         +2.3      0
gate enables, operand stage     14        0         +31.9     0         0         +44.7     0
registers, operand stage        1,913     0         +33.5     0         0         +66.4     0
outputs, ld\_ and st\_          274       0         +33.9     0         0         +74.6     0
inputs, core\_                  746       0         +34.1     0         0         +35.1     0
gate enables, write-back        5         0         +40.1     0         0         +56.2     0
inputs, scan and reset          18        0         +42.8     0         0         +54.3     0
outputs, core\_                 16        0         +44.0     0         0         +89.9     0
registers, AXI4-Lite            293       0         +46.0     0         0         +47.2     0
gate enables, register file     8         0         +49.2     0         0         +55.8     0
registers, write-back           1,258     0         +75.9     0         0         +93.8     0
out of the banks                54        0         +198.7    0         0         +206.7    0
inputs, axi\_                   53        0         +362.7    0         0         +371.3    0
outputs, axi\_                  41        0         +573.4    0         0         +577.7    0
==============================  ========  ========  ========  ========  ========  ========  ========

The views below cut across the groups (flow, SS):

.. code-block:: text

   view out of the banks                   max   WNS    189.0 ps  TNS        0.0 ps  failing     0 of   768
   view out of the queue macros            max   WNS    -67.2 ps  TNS    -9851.8 ps  failing   388 of  2128
   view issue loop                         max   WNS    -66.0 ps  TNS    -7276.5 ps  failing   275 of  1453
   view operand BC to lane BC              max   WNS     -3.5 ps  TNS       -6.8 ps  failing     2 of   640

The issue loop runs from the issue, scoreboard and queue head registers to
the issue and scoreboard registers and gates. The stall and broadcast
report reads, at SS and FF:

.. code-block:: text

   stall: 1 net(s) _013428_, driven from (56.5, 103.5) um, 937 endpoints, 937 timed
     farthest lane 9, 150.9 um away: worst setup slack 31.3 ps, latest arrival 882.9 ps
     pick loop, 104 endpoints in u_issue: worst setup slack -29.0 ps, latest arrival 1037.9 ps
   broadcast: 16 net(s) _040750_ _040768_ _040782_ _040795_, driven from (108.1, 52.1) um, 640 endpoints, 640 timed
     farthest lane 14, 77.5 um away: worst setup slack 6.4 ps, latest arrival 1011.4 ps
   stall_broadcast slow: FAIL stall setup slack -29.0 ps, broadcast setup slack 2.7 ps, hold 185.7 and 186.1 ps (stall slack at the pick loop; stall: negative setup slack)
   stall_broadcast fast: PASS stall setup slack 337.5 ps, broadcast setup slack 375.7 ps, hold 68.9 and 83.1 ps

The stall misses at the lane stage gates too, by 19.9 ps in lane 1, from
``u_writeback.wb[15]`` through five SLVT cells that form and buffer the
stall and four LVT gates and buffers. The gate's clock pin is reached
99.9 ps before the launching register's, by the depth of the gated tree
below it. This path, the one into bank 1 below and the load input path of
section 6 were read with ``report_checks`` in a session of
``scripts/load_corner.tcl`` on the same inputs.

3 Banks
-------

The lead of each bank over the mean late arrival of the 9,446 ``clk``
registers, and the slack of its paths as built and with the lead taken out,
are given below in ps (hand-off parasitics, SS for setup and FF for hold).

====  ==========  ==========  ===============  ==============  ===============  ===============
Bank  Lead, SS    Lead, FF    Setup in, SS     Hold in, FF     Read setup, SS   Read hold, FF
====  ==========  ==========  ===============  ==============  ===============  ===============
0     16.9        10.8        -20.5 / -3.6     25.9 / 15.0     269.0 / 252.2    209.7 / 220.6
1     14.1        7.9         -55.8 / -41.7    38.8 / 30.9     282.2 / 268.0    203.3 / 211.2
2     14.5        9.5         10.3 / 24.8      27.5 / 18.0     280.7 / 266.2    198.0 / 207.5
3     21.1        11.0        -32.4 / -11.3    44.9 / 33.9     301.7 / 280.6    188.4 / 199.4
4     15.3        6.4         -9.0 / 6.4       32.3 / 25.9     257.2 / 241.9    217.5 / 223.9
5     21.1        12.5        -17.8 / 3.3      37.6 / 25.1     322.9 / 301.8    195.3 / 207.7
6     21.9        14.3        -29.1 / -7.2     58.3 / 44.0     189.0 / 167.1    221.6 / 235.9
7     22.0        13.3        -39.0 / -17.0    42.8 / 29.5     270.3 / 248.4    201.0 / 214.3
====  ==========  ==========  ===============  ==============  ===============  ===============

The worst path into bank 1 is its write data (``wd_in[196]``) from
``u_writeback.wb[8]``: the select fans out through four buffers to 61, 21,
22 and 32 loads, and an ``AO332x1`` of RVT (142.4 ps) and two inverters
(63.4 and 84.0 ps) drive 6.5 fF of wire to the strip bank. Its chip enable
misses by 46.3 ps. The read path keeps 167 ps or more.

4 Worst path classes
--------------------

A class is a path from one launching stage to one register or pin, every
index taken as any. The worst path of each of the ten worst classes at SS
is given below, slack and data path in ps. Cells count the launching
register, and the wire share is the wires' own delay over the data path. The drivers carry the wires'
capacitance in their delay, so the share of wire in the nets' load is
given as well. Sign-off's slack is that of the same endpoint.

==  ============================================  =====  ========  ========  =====  =====  ====
#   Class                                         Flow   Sign-off  Cells     Data   Wire   Wire
                                                                   (L/SL/R)  path   delay  load
==  ============================================  =====  ========  ========  =====  =====  ====
1   lane ``ex1_*`` to ``result`` (EX2)            -81.5  -66.4     4/4/10    785.9  0.2 %  22 %
2   lane ``bc_*`` to ``ex1_sum`` (EX1)            -69.7  -48.3     0/1/8     772.3  0.6 %  16 %
3   queue macro read to ``head_value``            -67.2  -61.6     6/4/2     774.4  5.1 %  61 %
4   counter ``value`` to ``value`` (increment)    -66.3  -60.7     15/10/0   797.2  0.5 %  14 %
5   ``head_valid`` to ``u_issue.ra_head`` (pick)  -66.0  -51.8     6/10/3    777.8  1.9 %  39 %
6   ``body_count`` to queue macro ``wdata_in``    -62.1  -47.8     5/6/4     741.8  1.9 %  39 %
7   ``head_valid`` to the third-entry gates       -61.1  -49.6     5/12/0    679.3  2.7 %  44 %
8   ``head_value`` to ``u_issue.reserve``         -59.0  -48.7     4/11/4    776.4  1.9 %  46 %
9   ``body_count`` to the core port front gates   -58.9  -43.2     6/4/4     683.8  1.5 %  44 %
10  ``fresh_core`` to load buffer ``register``    -58.7  -46.3     7/0/6     804.3  3.0 %  58 %
==  ============================================  =====  ========  ========  =====  =====  ====

The lanes are logic alone: their wires add 2 to 5 ps, and 8 to 10 of their
cells are RVT. The counters and the queue gates are already LVT and SLVT.
The queue, pick and load buffer paths cross the channel, and wire is 39 to
61 % of the load on their nets. The cells of each path stand in
``build/checks/timing_groups/worst_func_slow_max.rpt``.

5 Flow against sign-off
-----------------------

The flow's timer on the hand-off parasitics is the more pessimistic at SS,
by 7.0 ps on average over all 21,911 endpoints (from -49.6 to +9.2 ps), and
its worst slack is 13.0 ps lower. 20,413 endpoints have the same worst
startpoint in both. At FF setup the flow reads 2.6 ps lower on average, and
hold agrees within 0.6 ps on average (flow +10.8 ps against +10.1 ps at FF).
On sign-off's worst path (lane 0, ``ex1_carry[1]`` to ``result[10]``) the
difference builds up cell by cell: the flow's arrival is 7.5 ps later over
18 cells, with the required time within 0.3 ps. The largest gaps are on paths to output ports (the flow reads
``scan_out`` 32.6 ps and the core outputs 45.9 ps lower) and into the banks
(15.8 ps). The cause of the output gap was not traced.

6 Threshold voltage trials
--------------------------

``make timing-whatif`` swaps threshold voltages in the timer alone, on
r33's database with the hand-off parasitics of SS for both corners. A swap
keeps every footprint and pin, so the parasitics stay those of the layout.
Each step starts from the one before:

.. code-block:: text

   whatif layout     setup WNS   -81.5 ps, TNS   -55252.3 ps,  1785 endpoints failing; hold WNS   11.0 ps; cells LVT 6400, SLVT 1331, RVT 46481, SLVT 2.5 %
   whatif lvt        setup WNS   -61.8 ps, TNS   -10195.9 ps,   500 endpoints failing; hold WNS   -0.2 ps; cells LVT 51982, SLVT 1331, RVT 899, SLVT 2.5 %
   whatif slvt       setup WNS   -11.8 ps, TNS      -28.5 ps,     3 endpoints failing; hold WNS   -3.3 ps; cells LVT 50108, SLVT 3205, RVT 899, SLVT 5.9 %
   whatif slvt_floor setup WNS   -11.8 ps, TNS      -22.2 ps,     2 endpoints failing; hold WNS   -3.7 ps; cells LVT 49391, SLVT 3922, RVT 899, SLVT 7.2 %

``lvt`` takes every RVT cell but the delay cells to LVT (45,582 cells).
``slvt`` then takes the cells on the worst path of each failing endpoint to
SLVT, in four rounds, and ``slvt_floor`` those of every path under the
ECO's setup floor of 24 ps. The slack of the groups at each step is given
below (flow, SS, ps).

================================  ========  ========  ========  ==========
Group                             Layout    LVT       SLVT      SLVT, 24
================================  ========  ========  ========  ==========
registers, lanes                  -81.5     -38.3     +0.3      +24.8
out of the queue macros           -67.2     -51.8     +0.7      +15.9
registers, counters               -66.3     -58.7     +6.6      +24.9
registers, issue                  -66.0     -52.1     +8.3      +33.4
into the queue macros             -62.1     +10.6     +10.4     +50.1
gate enables, queues              -61.1     -61.8     -6.3      +3.1
registers, register file          -58.7     -28.2     +47.2     +47.2
into the banks                    -55.8     -34.5     +5.1      +19.4
registers, core ports             -55.5     -44.1     +23.4     +32.8
registers, scoreboard             -45.7     -21.4     +20.2     +44.6
inputs, ld\_ and st\_             -27.9     -28.4     -11.8     -11.8
stall enable, lane stage gates    -19.9     -20.4     +25.0     +24.9
outputs, scan and reset           -16.9     +4.0      +5.6      +35.6
================================  ========  ========  ========  ==========

Two endpoints stay failing after every swap: the enables of the load buffer
entry gates from ``ld_core[1]`` (-11.8 and -10.5 ps). That path is SLVT
already. It starts 320 ps after the register mean, passes a hold cell
(``hold7920``, ``HB1xp67``, 41.5 ps) that the hold repair put on the input
for the registers behind it, and ends at a gate whose clock pin is reached
158.0 ps before the register mean. Hold falls to -3.7 ps at FF after the swaps, on the
queue head to ``u_issue.ra_head`` paths, and would be repaired.

7 Not checked
-------------

- The layout was not built again at 800 ps. Every figure is that of r33's
  layout, whose repair aimed at 900 ps.
- Sign-off ran its slack group alone. Its electrical, clock and other
  checks were not run at 800 ps.
- The threshold voltage trials change cells in the timer only, with one
  SPEF for both corners. No legalization, routing or hold repair followed,
  and their leakage was not measured. Sizing and buffering were not tried.
- The flow's lead and slack at zero lead count from the mean late arrival,
  while hold checks use the early one, as in Design Specification section
  8.2.
- The gap between the flow and sign-off on output paths was not traced.
- The TT corner of sign-off is not part of the specification's targets
  and was not compared with the flow.
