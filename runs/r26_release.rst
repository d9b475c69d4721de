.. ==========================================================================
.. r26_release.rst: clean rebuild, sign-off and release 1.1
.. ==========================================================================

r26: release 1.1, the strip arrangement and the tree plan
=========================================================

r26 is ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` on a fresh
clone at commit 6e8dc54 with an empty build folder and no ``HOME``
settings. Release 1.1 is the default build from that commit on. The command
rebuilt synthesis, the layout, the ECO, the final views and the hand-off
views, ran the whole sign-off (SIGNOFF PASS after 1,330 s), the project's
own checks, the floorplan check on the final layout, the comparison of the
timing models and the LEF check, and exited 0 after 3,166 s. The release
run, ``signoff run signoff/vcp.toml -j 8 --release``, ran on the same build
once sign-off had ended, beside the last own checks.

Three earlier clean runs of release 1.1 did not pass, and the faults that
they found were fixed before r26:

- At commit 733030a, sign-off failed the IR check: 255 mV (36.5%) of static
  drop on ``VSS`` at the south queue macro, which stood in the middle of the
  widened south channel under one M9 strap, of ``VDD``. The macro now stands
  between two neighbouring M9 straps, 1.74 um west of the middle, and the
  floorplan check requires every queue macro under both supplies' straps
  (design review S2). The run was stopped after the IR check.
- At commit b26522f, sign-off passed (SIGNOFF PASS, 28 groups), and the own
  scan chain check then failed: the repair had put a clock inverter
  (``CKINVDCx20``) on the path from the last flop of chain 11 to
  ``scan_out[11]``, and the check's trace took only cells named ``INV`` for
  inverters. The trace now takes both.
- At commit 1966432, sign-off passed (28 groups) and the view comparison
  then failed; a release run on the same build passed (29 groups, record 18
  of 18). The comparison had read the models' clock-to-output at the
  constraints' external load of 4 fF, while the timer adds the output pin's
  own capacitance (0.873 fF on ``ld_ready[3]``), at which the model's tables
  start. It found four arcs at SS up to 2.52 ps short of STA and one at FF
  1.04 ps short. Read as the timer reads them, the same models come within
  0.90 ps (design review S5).

The final DEF files of the last two runs and of r26 are identical (SHA-256
``b04b0d43...``).

The comparison runs of the strip arrangements and the trials of the tree
plan are recorded in r25. Every figure below comes from r26 unless another
run is named. Figures of r24 come from its record and logs.

1 Goals of release 1.1
----------------------

The goals, r24's figures and the figures of r26 are given in the following
table.

=====================================  ======================  ===========  ======================  =======
Figure                                 r24                     Goal         r26                     Result
=====================================  ======================  ===========  ======================  =======
Overflow of the final congestion       25,703 tracks           0            1,883 tracks            missed
report of global routing, r24's
layer reserves
Hold buffers, tree, route and ECO      2,681, 589 and 34:      at most      315, 367 and 588:       met
                                       3,304                   2,000        1,270
Hold buffers at core port registers    1,099 of the tree and   none         149 of 1,270 in the
                                       route; 1,271 of 4,972   stated       final layout
                                       cells in the final
                                       layout
Sign-off hold at FF, both modes        +2.7 ps (shift),        at least     +10.5 ps (shift and     met
                                       +3.1 ps (func)          +8 ps        func)
Skew at SS, both clocks, own check     54.1 ps                 at most      42.9 ps across both     met
                                                               50 ps        clocks, 38.9 ps in clk
Sign-off setup at SS, both modes       +38.6 ps (func)         at least     +37.5 ps (func),        met
                                                               +20 ps       +4,497.4 ps (shift)
Clock slew                             59.2 ps of 60 at TT     within the   57.0 ps SS, 47.6 ps FF  met
                                       (sign-off)              limit at SS  of 72 (own check, both
                                                               and FF       modes); 26.5 ps of 60
                                                                            at TT (sign-off)
=====================================  ======================  ===========  ======================  =======

The goal counts hold buffers alone. The delay cells that stand in place
of the port buffers of 558 data inputs also serve hold, and with them the
cells for hold number 1,828 (section 8). r24's hold buffers are the
insertions that its stage logs count. Its repair built chains of buffers,
so its final layout holds 4,972 cells named as hold buffers for 3,304
insertions. Release 1.1 repairs with the kit's
delay cells, one cell an insertion, and ``make hold-buffers`` counts 1,270
cells, as its stage logs do. The skew of r24 was 54.1 ps in its own run and
reads 54.0 ps with the present check on the same layout. The present check
counts each sink from its clock's port (design review S3); counted from the
first pin behind each port, as up to r24, the r26 layout reads 50.6 ps across
both clocks at SS, since the wire from the ``clk`` port to its root buffer
takes 8.9 ps there (19.9 ps on the r25 candidate) and that of ``axi_clk``
1.2 ps.

The overflow goal is missed. Three attempts recorded in r25 missed it: the
strip arrangement itself (1,938 tracks), a placement density of 0.60 and
0.52 (1,688 and 1,785), and the south queue macro moved into the widened
south channel (1,699, and 1,521 on the candidate). Moving that macro 1.74 um
west to reach both supplies raised the figure to 1,883. In r26, 0.6% of the
die lies above what detailed routing can fill, and the tightest area is
(83.2, 103.7) to (85.5, 106.0) um at 106%, the lower corner of the pin edge
of bank 5, where the wires of the upper channel turn into the widened south
channel. The horizontal layers carry most of it (M2 549, M4 513 and M6 480
tracks). Detailed routing ends with no violation, after the route stage and
after the ECO. After the repair on global routes 1,114 gcell edges stay
congested (15,482 in r24), the figure of the ``congested_edges`` column of
``runs.csv``.

2 Sign-off
----------

The report of r26 follows, one line per group.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  grid         7 of 7 items passed, 43 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  bench        16 of 16 items passed, 104 s
   PASS  crossings    2 of 2 items passed, 107 s
   PASS  equiv        6 of 6 items passed, 212 s
   PASS  lvs          7 of 7 items passed, 244 s
   PASS  rtl          6 of 6 items passed, 257 s
   PASS  parasitics   3 of 3 items passed, 264 s
   PASS  electrical   13 of 13 items passed, 265 s
   PASS  slack        36 of 36 items passed, 266 s
   PASS  corners      11 of 11 items passed, 266 s
   PASS  macros       11 of 11 items passed, 289 s
   PASS  routing      6 of 6 items passed, 583 s
   PASS  coverage     3 of 3 items passed, 592 s
   PASS  power        4 of 4 items passed, 705 s
   PASS  gatesim      24 of 24 items passed, 860 s
   PASS  ir           2 of 2 items passed, 866 s
   PASS  drc          3 of 3 items passed, 1042 s
   PASS  mutants      2 of 2 items passed, 1095 s
   PASS  exceptions   3 of 3 items passed, 1329 s
   PASS  clocks       13 of 13 items passed, 1329 s
   PASS  constrained  19 of 19 items passed, 1329 s
   PASS  sdc          21 of 21 items passed, 1330 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_throughput_pct=99.86 bench_random_throughput_pct=75 bench_cycles=24163
     bench_accumulate_throughput_pct=86.92 synth_cells=46714 die_area_um2=38329 core_area_um2=37896
     cell_area_um2=8394.1 wire_length_um=8.0394e+05 power_mw=98.406 period_ns=0.9
     setup_slack_ns=0.037543 hold_slack_ns=0.010535 timed_endpoints=43790 exceptions=2
     excepted_endpoints=0
   SIGNOFF PASS vcp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

No item failed. The items that stand closest to their limits follow, as
report.json gives them.

.. code-block:: text

   slack       pass setup/func/SS | 0.037543 ns (at least 0), ld_core[1] to u_regfile.g_entry[1].u_gate.u_cell/ENA
   slack       pass hold/func/FF | 0.010535 ns (at least 0), u_writeback.spare_data[81]$_DFF_P_/QN to u_writeback.st_data[62]$_DFF_P_/SI
   slack       pass hold/shift/FF | 0.010535 ns (at least 0), u_writeback.spare_data[81]$_DFF_P_/QN to u_writeback.st_data[62]$_DFF_P_/SI
   electrical  pass slew/func/SS | 0 pins over; worst rebuffer275/A 0.2867 ns (at most 0.32)
   clocks      pass slew/func/TT | 26.512 ps (at most 60), g_queue[0].u_queue.g_core[0].head_value[65]$_DFF_P_/CLK; 0 of 9621 pins over
   clocks      pass port_skew/func/SS/clk | 0.01013 ns (at most 0.045), 0 of 1647 port registers over
   ir          pass drop/VDD | 1.2333 % (at most 3), 8.63 mV at g_queue[1].u_queue.u_body.u_macro (98.512, 48.912)
   ir          pass drop/VSS | 1.2196 % (at most 3), 8.54 mV at g_queue[1].u_queue.u_body.u_macro (98.512, 48.144)
   mutants     pass control | 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The worst hold ends are now scan shift paths in write-back, no longer the
core port inputs. The power and IR figures rest on the SRAM estimates of the
specification, and the paths into the macros on their typical-only views,
as sign-off notes. Sign-off's electrical check applies Liberty's and the
SDC's data slew limit of 320 ps but not the clock-path limit of 72 ps: on
the r24 layout, read with the 72 ps limit in its constraints, it passed
while the own clock slew check found 25 clock pins over it at SS (up to
77.5 ps). The own check stands in for that limit.

3 Own checks
------------

``make signoff`` ran the project's checks on the final layout after
sign-off. Their summary lines follow.

.. code-block:: text

   clock_skew slow: PASS 38.9 ps in clk, 42.9 ps across clk and axi_clk (limit 60 ps, 9633 sinks, 128 clock gate pins left out)
   clock_skew fast: PASS 25.6 ps in clk, 25.6 ps across clk and axi_clk (limit 60 ps, 9633 sinks, 128 clock gate pins left out)
   slvt_share: PASS 4.8 % SLVT of 55144 standard cells (limit 32 %)
   stall_broadcast slow: PASS stall setup slack 140.1 ps, broadcast setup slack 194.4 ps, hold 147.4 and 182.7 ps
   stall_broadcast fast: PASS stall setup slack 464.7 ps, broadcast setup slack 535.8 ps, hold 49.0 and 86.6 ps
   scan_chains: PASS 16 chains traced in build/checks/scan/vcp.v, 601 to 602 flops, 1 lockup latches, 12 inverting, as in build/vcp/scan_chains.txt
   scan_shift: PASS 16 chains of 601 to 602 flops shift 730 bits each, in order and with the traced inversion
   reset_x rtl: PASS 0 of 416 cycles after both resets with an unknown control output
   reset_x netlist: PASS 0 of 416 cycles after both resets with an unknown control output
   clock_slew: PASS slow func, worst 57.0 ps at clkbuf_2_3__f_clk/A (buffer, limit 72 ps), 0 of 12827 clock pins over
   clock_slew: PASS slow shift, worst 57.0 ps at clkbuf_2_3__f_clk/A (buffer, limit 72 ps), 0 of 12827 clock pins over
   clock_slew: PASS fast func, worst 47.6 ps at clkbuf_1_0_0_clk/A (buffer, limit 72 ps), 0 of 12827 clock pins over
   clock_slew: PASS fast shift, worst 47.6 ps at clkbuf_1_0_0_clk/A (buffer, limit 72 ps), 0 of 12827 clock pins over
   port_clocks: PASS 8 port groups at SS and FF, narrowest window 116.0 ps (ld_in, SS); scan_en settles in 1169.4 ps and holds 215.9 ps
   PASS utilization: 64.3 % of the L (target 62 %, placement may add 6)
   floorplan check: 14 passed, 0 failed
   compare_views ss: PASS 37 figures within 1.0 ps of STA, every port but 7 has arcs
   compare_views ff: PASS 37 figures within 1.0 ps of STA, every port but 7 has arcs
   lef_top: PASS 1084 pins routed, 0 violations

The stall and broadcast report carries no timing exception on those nets.
Its figures at the farthest lane are given in the following table, with
r24's.

=================================  ==========  ==========  ==========  ==========
Figure (ps)                        SS, r26     FF, r26     SS, r24     FF, r24
=================================  ==========  ==========  ==========  ==========
stall, worst setup slack           +140.1      +464.7      +112.5      +449.1
stall, latest arrival, far lane    860.4       477.3       843.2       469.1
broadcast, worst setup slack       +194.4      +535.8      +134.0      +510.1
broadcast, latest arrival, far     905.9       483.8       950.0       495.1
stall and broadcast, worst hold    +147.4      +49.0       +161.4      +74.1
=================================  ==========  ==========  ==========  ==========

``make check-cases``, at commit b26522f on a build whose final DEF is
identical to r26's, ran every bad input, and each check failed as it must,
the clock slew check among them: with a 40 ps clock-path limit it finds 71
of 12,827 clock pins over at SS. The floorplan check fails the queue macro
item on the layout of commit 733030a (south queue macro under one M9
strap).

4 Clock tree
------------

The insertion delay of each sink group at SS and FF, r24 against r26, is
given in the Design Specification, section 8.2, and the Integration Notes,
section 3. In short, at SS:

=================================  ======================  ======================
Sinks (ps, range and mean)         r24                     r26
=================================  ======================  ======================
8 bank clock pins                  261.9 to 279.6, 269.4   271.9 to 287.9, 280.3
4 queue macro clock pins           265.8 to 271.1, 268.9   290.4 to 293.2, 291.7
840 core port registers            265.8 to 315.8, 287.2   293.4 to 305.7, 300.2
all 9,445 registers of ``clk``     264.5 to 315.8          293.4 to 310.8
175 registers of ``axi_clk``       276.2 to 277.6, 276.9   313.7 to 314.8, 314.2
=================================  ======================  ======================

At SS the banks come ahead of every register, 23.1 ps before the mean
register arrival against the 30 ps planned. The core port registers no longer
come last, and the register window narrowed from 51.3 to 17.4 ps. The
``axi_clk`` registers come 10.3 to 11.4 ps after the mean ``clk`` register
arrival at SS; the tree stage balances the two trees on placement estimates,
which price the ``clk`` tree's wires but hardly the delay cells at the
``axi_clk`` root. Section 8 gives both figures at FF.

5 Layout
--------

.. image:: r26_final.png
   :width: 480
   :alt: final layout of r26

The picture (``make build/vcp/9_final.png``) shows the west column, banks 5
and 7 at the notch line, banks 1 and 3 at the east edge of the strip, the
channel widened below the notch between them, and the M9 straps. Cell
figures: 55,003 standard cells in the flow's count (53,965 on the r25
candidate, 55,470 in r24), 55,144 with tie cells, 8,394.1 um2 of cell area
in sign-off's count, 64.3% of the L in the final layout (63.1% placed), 4.8%
SLVT. The cells spread over the regions as follows after the repair on
global routes: west edge 26.5%, channel south of the notch 49.9%, north
47.4%, east column 46.0%, strip 29.3% (r24: west strip 68.5%, columns and
channel 70.2%, strip 0.5%). 306 of the 840 core port registers stand in the
west edge (754 in r24).

6 Release run
-------------

``signoff run signoff/vcp.toml -j 8 --release`` on the same build took
2,321 s and ended as follows.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vcp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every group that passed in the record run passed again, and the record
check found the figures within 2% of those that r26 wrote to
``runs/signoff.csv``, which equal those of the run at 1966432. The items
closest to their limits, quoted in section 2, read the same in its
report.json.

7 Continuous integration
------------------------

``.ci/run`` on a fresh clone with an empty ``HOME`` passed at b26522f in
29 minutes, while a clean ``make signoff`` shared the machine for its last
15 minutes, and at f4df734, whose only difference from r26's commit is the
view comparison that CI does not run, in 25 minutes (24:42), with the
constrained check the longest step (1,305 s).

8 Figures read from the build
-----------------------------

The figures of this section were read after the run from its build folder,
whose final DEF, SPEF, databases, logs and reports the run left unchanged.
Timing was read with OpenROAD 26Q2 on the final DEF and the functional
constraints at 2 threads, and the hold buffer report ran on the router as
``make hold-buffers`` does. Arrivals and slacks use the clock skew check's
own extraction unless the hand-off parasitics are named. The skew check,
run again on the same layout (``make check-skew`` with ``CHECK_DEF`` on the
r26 DEF), printed the lines of section 3 and every group figure of the
Design Specification, section 8.2, to the digit.

Hold buffers and port delay cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make hold-buffers`` on the ECO database of r26 counts 1,270 hold buffers,
149 of them at core port registers and none on a bank input net. The stage
logs give 315 at the tree (4 and 311), 367 on global routes and 588 in the
ECO. The placement stage replaced the port buffer of each of the 656 data
inputs with a delay cell. Its electrical repair, in the same stage, then
resized 108 cells, among them 98 of the port delay cells, which became
buffers. The placed, tree, routed, ECO and final databases each hold 558
delay cells at the ports, as the following table gives by port group.

==================  ======  ===========================  ======================
Port group          Bits    Delay cell at the port       Resized at placement
==================  ======  ===========================  ======================
``core_op_data``    368     332                          36
``ld_data``         256     194                          62
``axi_wdata``       32      32                           0
All                 656     558                          98
==================  ======  ===========================  ======================

The delay cells take the place of port buffers, so they add no cell to the
55,003. The hold repair pads the 98 resized bits where they miss. The
lines behind these counts follow.

.. code-block:: text

   5_place.log   place: 656 data inputs buffered by HB4xp67_ASAP7_75t_R
   5_place.log   [INFO RSZ-0039] Resized 108 instances.
   6_cts.log     [INFO RSZ-0032] Inserted 4 hold buffers.
   6_cts.log     [INFO RSZ-0032] Inserted 311 hold buffers.
   7_route.log   [INFO RSZ-0032] Inserted 38 hold buffers.
   7_route.log   [INFO RSZ-0032] Inserted 21 hold buffers.
   7_route.log   [INFO RSZ-0032] Inserted 116 hold buffers.
   7_route.log   [INFO RSZ-0032] Inserted 192 hold buffers.
   8_eco.log     [INFO RSZ-0032] Inserted 588 hold buffers.
   hold_buffers.log  hold_buffers: 1270 hold buffers, 149 of them at core port registers

Data inputs
~~~~~~~~~~~

The worst slack from each group of inputs, with the hand-off parasitics of
each corner, is given in the following table.

==================  ==============  ==============
Inputs              Setup, SS (ps)  Hold, FF (ps)
==================  ==============  ==============
``core_op_data``    101.7           12.3
``ld_data``         216.7           12.5
``axi_wdata``       714.7           28.9
``ld_core``         35.3            13.7
==================  ==============  ==============

A delay cell on ``ld_data`` takes 103 to 176 ps at SS (mean 135 ps, late
arrival from its input to its output) and 46 to 79 ps at FF, and its bit
gives up that much setup slack. The window of the load inputs at SS,
116.0 ps (Integration Notes, section 3.1), is bounded on both sides by
``ld_core``, which has no delay cell: 35.3 ps of setup into the clock gate
of a load buffer entry and 32.9 ps of hold into ``fresh_core``. The worst
``ld_data`` hold at FF is that of ``ld_data[127]``, one of the resized bits.

Bank lead and ``axi_clk`` offset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lead of the banks, the ``axi_clk`` offset and the hold slack at the bank
inputs are given in the Design Specification, section 8.2. On the means of
the check's arrivals, the banks lead the ``clk`` registers by 23.1 ps at SS
and 13.2 ps at FF, and the ``axi_clk`` registers lie 10.8 ps after them at
SS and 0.3 ps before them at FF. The worst hold slack at a bank input is
21.2 ps at FF. The tree stage's loop ended after nine delay cells on the
``axi_clk`` root with ``axi_clk`` late on its own estimates:

.. code-block:: text

   6_cts.log     axi_clk: 9 delay cells, latency midpoint 301.4 ps against 291.1 ps of clk

Core port registers
~~~~~~~~~~~~~~~~~~~

Of the 840 core port registers, 306 stand at the west edge, west of the
west bank column (x below 5.02 um), and 534 in the channel (x 38.3 to
70.6 um), by the centre of each cell in the final DEF. They are given by
core in the following table.

======  ===========  ==========
Core    West edge    Channel
======  ===========  ==========
0       0            105
1       8            97
2       69           36
3       60           45
4       77           28
5       92           13
6       0            105
7       0            105
======  ===========  ==========

Row of ``runs.csv``
~~~~~~~~~~~~~~~~~~~

The r26 row of ``runs/runs.csv`` is read from the logs and reports of the
build, as follows. Its values are those that the row held before, and
``overflow_tracks`` is the figure of section 1.

===================  ==========  ====================================================
Column               Value       Source in ``build/vcp``
===================  ==========  ====================================================
``wns_ps``           35.5        ``logs/9_finish.log``, final slow setup WNS
``tns_ps``           0.0         ``logs/9_finish.log``, final slow setup TNS
``hold_ps``          12.1        ``logs/9_finish.log``, final fast and final shift
                                 fast hold WNS
``overflow_tracks``  1883        ``logs/7_route.log``, total overflow of the
                                 first global route, before its repair
``congested_edges``  1114        ``logs/7_route.log``, congested gcell edges after
                                 the repair, the entries of
                                 ``reports/congestion_repair.rpt``
``drc``              0           ``logs/7_route.log`` and ``logs/8_eco.log``,
                                 detailed route violations; ``reports/route_drc.rpt``
                                 and ``reports/eco_drc.rpt`` are empty
``area_um2``         8387.9      ``logs/9_finish.log``, final standard cell area
``cells``            55003       ``logs/9_finish.log``, final standard cells
===================  ==========  ====================================================

.. code-block:: text

   9_finish.log  final slow: setup WNS 35.5 ps TNS 0.0 ps, hold WNS 28.9 ps TNS 0.0 ps
   9_finish.log  final fast: setup WNS 236.9 ps TNS 0.0 ps, hold WNS 12.1 ps TNS 0.0 ps
   9_finish.log  final shift fast: setup WNS 4702.4 ps TNS 0.0 ps, hold WNS 12.1 ps TNS 0.0 ps
   9_finish.log  final: 55003 standard cells, 8387.9 um2, SLVT 4.8 %
   7_route.log   global route: 1114 congested gcell edges after repair
   7_route.log   detailed route: 0 violations
   8_eco.log     eco detailed route: 0 violations

9 Not done
----------

- Global-route overflow of 0, missed as section 1 gives.
- The ``axi_clk`` registers lie 10.3 to 11.4 ps after the mean ``clk``
  register arrival at SS, beyond the 10 ps of the tree plan, because the
  tree stage's loop stops on a late gap of any size.
- The banks lead the mean register arrival by 23.1 ps at SS and 13.2 ps at
  FF, short of the planned lead.
- Sign-off does not judge the clock-path slew limit; the own check does.
- The comparison of the port clock windows with sign-off's own extraction,
  made on the 1.0 layout, was not repeated.
