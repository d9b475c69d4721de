.. ==========================================================================
.. r41_worst_paths.rst: worst paths and the cluster clock target
.. ==========================================================================

r41: worst paths of release 1.4 and the cluster clock target
=============================================================

r41 reads the final layouts of both grades and their sign-off reports as
r39 (release 1.4, commit dcfa5ba) left them. They were copied to a build
folder of this run, and no layout was built again. The scripts are those of
commit 849cd62. The following commands ran, each for both grades where a
grade is named:

- ``make GRADE=G check-port-clocks`` and ``make check-cluster-clock``, whose
  port clock tables equal r39's line for line,
- ``make GRADE=G worst-paths WORST_RUN=r39``, which sets sign-off's timing
  reports beside the flow's timer on the finish stage's own extraction of
  the final layout, in one session for each mode and corner as sign-off
  runs it,
- ``make GRADE=vcp_1g25 setup-floor-whatif`` with ``WHATIF_STAGE=7_route``
  and ``8_eco``, which repeats the ECO's setup repair in the timer alone,
- ``report_checks`` of the two worst endpoints in the flow's timer, in a
  session of both corners on the route, ECO and final databases with their
  SPEF, and in a session of SS alone on the final layout.

1 Worst paths
-------------

All 21,911 endpoints of each mode and corner were found in both sources at
both grades. The ten worst setup endpoints of ``vcp_1g25`` in functional
mode at SS are given in the following table (ps). The flow's rank is that
of the same endpoint among the flow's own endpoints.

===========  ==========================================================  ========  ======  =========
Rank,        Endpoint                                                    Sign-off  Flow    Flow less
sign-off                                                                                   sign-off
and flow
===========  ==========================================================  ========  ======  =========
1, 2         ``u_regfile.g_entry[0].u_gate.u_cell/ENA``                  19.4      21.4    +2.0
2, 1         ``u_regfile.g_entry[1].u_gate.u_cell/ENA``                  19.9      21.0    +1.0
3, 12        ``g_queue[1].u_queue.g_core[2].head_value[24]``             29.1      27.8    -1.3
4, 7         ``u_counters.g_counter[0].value[31]``                       30.9      27.0    -4.0
5, 5         ``g_queue[1].u_queue.g_core[1].head_value[31]``             32.2      26.6    -5.6
6, 9         ``g_queue[1].u_queue.g_core[1].head_value[27]``             33.2      27.5    -5.7
7, 18        ``u_counters.g_counter[10].value[31]``                      34.6      30.5    -4.2
8, 16        ``u_counters.g_counter[9].value[31]``                       34.8      30.2    -4.5
9, 11        ``g_queue[1].u_queue.g_core[1].head_value[9]``              35.6      27.7    -7.9
10, 54       ``g_queue[1].u_queue.g_core[2].head_value[9]``              36.4      35.0    -1.4
===========  ==========================================================  ========  ======  =========

The flow's own third to tenth endpoints are lane adders and results
(``g_lane[9].u_lane.result[7]`` at 24.5 ps), which sign-off reads 10 to
15 ps higher. The ten worst of ``vcp`` are given in the following table.

===========  ==========================================================  ========  ======  =========
Rank,        Endpoint                                                    Sign-off  Flow    Flow less
sign-off                                                                                   sign-off
and flow
===========  ==========================================================  ========  ======  =========
1, 1         ``g_lane[10].u_lane.ex1_sum[14]``                           41.5      29.1    -12.4
2, 12        ``u_regfile.g_entry[0].u_gate.u_cell/ENA``                  44.0      41.9    -2.1
3, 2         ``g_lane[7].u_lane.ex1_sum[17]``                            45.9      34.2    -11.7
4, 4         ``g_lane[12].u_lane.ex1_sum[13]``                           47.1      37.8    -9.2
5, 8         ``g_lane[4].u_lane.result[10]``                             47.3      40.9    -6.5
6, 3         ``g_lane[12].u_lane.ex1_sum[16]``                           47.7      37.2    -10.5
7, 6         ``g_lane[12].u_lane.ex1_sum[10]``                           50.0      40.2    -9.8
8, 15        ``g_lane[2].u_lane.result[0]``                              50.1      42.1    -8.0
9, 5         ``g_lane[10].u_lane.ex1_sum[13]``                           50.8      39.9    -10.8
10, 9        ``g_lane[8].u_lane.result[14]``                             50.8      41.5    -9.3
===========  ==========================================================  ========  ======  =========

The ten worst hold endpoints in functional mode at FF are given in the
following table, ``vcp_1g25`` on the left and ``vcp`` on the right. Each
figure pair is sign-off's slack, then the flow's.

====  =======================================  ===========  =======================================  ===========
Rank  ``vcp_1g25`` endpoint                    Slack (ps)   ``vcp`` endpoint                         Slack (ps)
====  =======================================  ===========  =======================================  ===========
1     ``g_lane[10].u_lane.bc_a[6]``            9.9, 12.4    ``g_core[2].u_port.back[24]``            11.0, 12.6
2     ``g_lane[8].u_lane.bc_a[1]``             10.1, 12.8   ``u_operand.bc_element[13]``             11.0, 12.4
3     ``g_lane[8].u_lane.bc_a[15]``            10.4, 12.3   ``u_issue.ra_head[46]``                  11.1, 12.9
4     ``g_queue[0]`` macro ``raddr_in[1]``     10.6, 12.6   ``g_core[2].u_port.back[16]``            11.4, 12.4
5     ``g_lane[9].u_lane.bc_a[1]``             10.6, 12.4   ``u_regfile.g_entry[0].tag[3]``          11.6, 13.3
6     ``g_lane[8].u_lane.bc_a[10]``            10.7, 13.1   ``g_core[2].u_port.back[26]``            11.6, 12.8
7     ``g_core[1].u_port.back[26]``            10.8, 12.3   ``g_core[1].u_port.back[7]``             11.7, 12.5
8     ``g_lane[8].u_lane.bc_a[6]``             10.8, 12.8   ``g_lane[2].u_lane.bc_a[12]``            11.7, 12.3
9     ``g_core[0].u_port.back[43]``            10.9, 12.6   ``g_core[2].u_port.back[19]``            11.7, 12.7
10    ``g_core[1].u_port.back[39]``            10.9, 12.3   ``g_core[2].u_port.back[15]``            11.8, 13.0
====  =======================================  ===========  =======================================  ===========

Over all endpoints the flow reads setup at SS 5.7 ps (``vcp_1g25``) and
6.3 ps (``vcp``) lower than sign-off on average, and hold at FF within
0.7 ps of it. It reads the ten worst hold endpoints 0.6 to 2.7 ps higher,
so the ECO's hold margin of 12 ps came out as 9.9 and 11.0 ps at sign-off.
In shift mode setup at SS has at least 4,497 ps to spare at both grades,
and the worst hold at FF equals that of functional mode (9.9 and
11.0 ps). The full tables of all four runs are written to
``build/checks/GRADE/worst_paths/worst_paths.rst``.

2 Setup of ``vcp_1g25`` under the ECO's floor
----------------------------------------------

2.1 The path
~~~~~~~~~~~~

Both worst endpoints are the enables of the clock gates of the register
file's load entries, reached from the ``ld_core`` inputs. Record r37 had
found them to be the endpoints that the flow reads highest against
sign-off. The input delay of
320 ps counts from the late arrival of the register nearest the ``clk``
mean, 320 to 323 ps after the port edge at SS, while the gates stand near
the root of the tree and are clocked 145 ps after the edge. The path is
SLVT from the port buffer on, and it travels from the south edge up to
the enable logic at y = 119 um and back down 61 um to the gates at y = 53
and 58 um. Sign-off's report of the worst path reads as follows.

.. code-block:: text

   Startpoint: ld_core[2] (input port clocked by clk)
   Endpoint: u_regfile.g_entry[0].u_gate.u_cell
             (rising clock gating-check end-point clocked by clk)
                      0.0276    0.0004    0.3225 ^ g_core[0].u_port.back[33]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                0.3200    0.6425 ^ input external delay
        2   10.2471    0.0278    0.0283    0.8443 ^ _056543_/Y (AND2x6_ASAP7_75t_SL)
                      0.0327    0.0064    0.8507 ^ u_regfile.g_entry[0].u_gate.u_cell/ENA (ICGx1_ASAP7_75t_L)
                      0.0238    0.0024    0.9454 ^ u_regfile.g_entry[0].u_gate.u_cell/CLK (ICGx1_ASAP7_75t_L)
                               -0.0483    0.8701   library setup time
                                          0.0194   slack (MET)

2.2 From the floor to sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO never reached its floor of 24 ps. From the route stage its setup
repair took the worst endpoint from 16.9 to 21.1 ps with seven threshold
voltage swaps and then stopped at the two gate enables, on which it found
no step worth its cost. The ECO has no check of the floor after its
repairs, and the finish stage's report of 19.6 ps stopped nothing. The
ECO's log reads as follows.

.. code-block:: text

           0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |   16.978 |      -21.0 |     10 | g_lane\[5\].u_lane.result\[6\]$_DFF_P_/D
       final |       0 |       7 |        0 |      0 |     0 |    +0.0% |   21.052 |        0.0 |      0 | u_regfile.g_entry\[1\].u_gate.u_cell/ENA
   [INFO RSZ-0051] Resized 7 instances: 0 up, 0 up match, 0 down, 7 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.

The two enables in each view from the ECO to sign-off are given in the
following table. A session of both corners is the ECO's and the finish
stage's, and takes as the port reference the register nearest the mean at
both corners. Sign-off and ``make worst-paths`` time one corner a session.

=========================================  ===============================================  ========  ========
View                                       Port reference register, late                    Entry 0   Entry 1
                                           arrival at SS                                    (ps)      (ps)
=========================================  ===============================================  ========  ========
ECO's aim                                                                                   24.0      24.0
ECO's repair on the route stage's SPEF     ``g_lane[3].u_lane.ex1_sum[2]``, 320.2 ps        21.5      21.1
After the ECO's route, its own extraction  ``u_counters.g_counter[2].value[18]``, 321.6 ps  20.2      19.7
Final layout, both corners                 ``u_counters.g_counter[2].value[18]``, 321.7 ps  20.1      19.6
Final layout, one corner                   ``u_regfile.g_entry[0].data[39]``, 320.4 ps      21.4      21.0
Sign-off                                   ``g_core[0].u_port.back[33]``, 322.5 ps          19.4      19.9
=========================================  ===============================================  ========  ========

The loss of 1.4 ps across the ECO's route comes from the port reference,
not from the path: another register became the one nearest the mean, and
its late arrival is 1.4 ps later, while the path's cells, wires and the
gate's clock moved by less than 0.1 ps. The fill took 0.07 ps. Between the
flow's one-corner session and sign-off the 2.0 ps at entry 0 divide as
follows: the reference arrives 2.2 ps later, the gate's clock 2.6 ps later,
the data path takes 2.0 ps more, and the gate's setup time is 0.5 ps
longer. Timed from ``ld_core[2]``, sign-off's start, the flow reads the
data path 2.2 ps shorter (206.0 against 208.2 ps), 1.8 ps of it on the last
wire, from the AND2x6 to the gate 61 um away. Sign-off's extraction gives
that net 9.45 fF against the flow's 9.03 fF. Both read the same 5 %
derates from the same constraints. On the lane adders the difference runs
the other way, because the flow's extraction gives their nets 3 to 6 %
more capacitance (the load of ``g_lane[10].u_lane.bc_one[5]``, 10.58
against 10.28 fF in ``vcp``).

The cause is therefore the ECO's repair, which left the floor unmet at two
SLVT paths with a long enable wire and did not say so. The port reference
and the extraction each moved the result by up to 2.2 ps either way, and
together took the ECO's 21.5 and 21.1 ps to 19.4 and 19.9 ps at sign-off.

2.3 A change to the ECO
~~~~~~~~~~~~~~~~~~~~~~~

The repair never changes a clock gate. In the trial on the ECO's database
(``make GRADE=vcp_1g25 setup-floor-whatif``) the two enables stayed at 20.2
and 19.7 ps as the ECO repairs, and at 20.4 and 19.9 ps with the sizing
area limit lifted and the cells west of the bank column held. Each of the
two gates as ``ICGx1_ASAP7_75t_SL``, which has the same footprint and
pins, took them to 29.6 and 29.8 ps in the timer, with the worst setup
24.6 ps at ``g_lane[9].u_lane.result[7]`` (38.9 ps at sign-off) and the
worst hold 11.8 ps against 11.9 ps. The gates' faster clock and shorter
setup time give the enables about 9 ps, and the registers behind them are
clocked about 7.7 ps earlier at SS and 2.5 ps at FF. ``vcp`` has no gate
under the floor. The proposed change, which flow/eco.tcl does not yet have,
follows.

- After the first setup repair, each clock gate whose enable has less
  setup slack at SS than the floor is given its SLVT variant. This comes
  before the hold repair, so that hold is repaired on the new clock
  arrivals.
- After the ECO's own extraction of its final wires, setup at SS is timed
  in both modes, and the ECO stops below 21 ps, the sign-off goal of 20 ps
  plus the 0.8 ps by which this view read the worst endpoint above sign-off
  in r39. On r39's layout that stop would have read 19.7 ps.

With the gates swapped, the endpoints next in sign-off's order
(``g_queue[1]`` head registers at 29.1 ps and above) would bound sign-off's
setup, by this trial about 29 ps against the goal of at least 20 ps.

3 Cluster clock target
----------------------

``make check-cluster-clock`` takes each level's port windows from its port
clock tables and turns each window into the range of the cluster
register's arrival, midway between early and late, over which both port
slacks stay positive. The cluster register is assumed to spread between
early and late as the level's reference register does. The ranges common
to every port group of both grades, and the target, are given in the
following table.

======  ========================  ==========  ===============================================
Corner  Common range (ps after    Target      Groups that bound the range
        the clock's port edge)    (ps)
======  ========================  ==========  ===============================================
SS      259.5 to 302.6            290         ``vcp_1g25`` core inputs, ``vcp`` load inputs
FF      168.1 to 188.4            178         ``vcp_1g25`` core inputs, ``vcp`` store outputs
======  ========================  ==========  ===============================================

The target holds for ``clk`` and ``axi_clk`` alike. At it all 32 windows
are positive, the smallest margins being 9.9 ps (``vcp_1g25`` core inputs,
FF), 10.4 ps (``vcp`` store outputs, FF) and 12.6 ps (``vcp`` load inputs,
SS). The FF target is 0.61 of the SS target, as the two grades' own mean
arrivals are (0.60 and 0.61). A cluster tree that scales otherwise between
the corners must stay within both ranges by its own figures.

4 Not checked
-------------

- The proposed gate swap and stop were tried in the timer alone on r39's
  ECO database, with no routing, sign-off, skew, bank lead or clock slew
  check. The registers behind the two gates were timed once in a session
  of one corner on the final layout.
- The flow's timer was not run on sign-off's parasitics. Of sign-off's
  extraction only the two nets named above were read.
- The cluster target rests on two levels. ``vcp_compact`` has no layout
  yet, and its tree is expected to be shorter. The cluster's own tree and
  its early and late spread are not known to the block.
- ``make check-cases`` was not run as a whole. The three new cases
  (``case-cluster-clock``, ``case-cluster-clock-missing``,
  ``case-worst-paths``) each failed on its bad input as they must.
- Shift mode was read but not traced.
