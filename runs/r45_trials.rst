.. ==========================================================================
.. r45_trials.rst: trials on the open items of release 1.5
.. ==========================================================================

r45: trials on the open items of release 1.5
============================================

r44 left four goals of release 1.5 open: the standard-cell power and the
skew of ``vcp_compact``, the hold cells of ``vcp`` and the FF lead of bank 2
of ``vcp_1g25``. r45 traced each on the databases of r43 and r44 and tried
its fix from their placement or tree, each level in a build folder of its
own, with the settings named below on make's command line and 3 to 7
threads a run. The flow was that of 105f0c8 with the working changes that
became d34144d, 6b3d5b6 and 939096e, except where a trial names other
settings. Power is sign-off's own figure (``signoff run --only power``), the
power of the design less that of the macros, on the workload at TT. Skew,
bank lead and overflow come from ``make check-skew`` and
``make check-overflow`` on each trial's final layout.

1 Bank lead trim
----------------

The ECO sizes each bank's clock buffer on the extracted wires (Design
Specification, section 8.2). On r43's and r44's routed databases every size
was tried for the bank that missed. The leads of bank 2 are given in ps in
the following table, at SS and FF.

=====================  ================  ================
Buffer                 vcp_1g25 (r43)    vcp_compact (r44)
=====================  ================  ================
BUFx8, RVT             22.2, 10.5        25.1, 11.1
BUFx12, RVT            28.7, 13.0        31.7, 13.6
BUFx10, RVT            30.2, 14.4        32.5, 14.5
BUFx8, LVT             39.1, 17.7        38.1, 15.8
=====================  ================  ================

The guarded bounds are 20 to 28 ps at SS and at least 11.6 ps at FF for
``vcp_1g25``. No size lies inside both, and the trim then took the size
nearest the aim (x8, 10.5 ps at FF), which the check read as 9.2 ps. The
x12 misses the SS bound by 0.7 ps and meets FF. For ``vcp_compact`` the
trim took x12 (31.7 ps), although the skew check measures from the earliest
bank to the latest register, which lay 23 ps after the register mean, so
the skew read 57.7 ps at SS.

The trim now bounds the SS lead by the skew goal less the latest register's
distance from the mean and a guard of its own, and where no size is inside
every bound it takes the size that leaves the bank least outside them. On
r43's and r44's trees the ECO then gave the following, read by the skew
check on each final layout.

=============  ===============  ===============  ==================
Level          Skew SS / FF     Lead SS          Least lead FF
=============  ===============  ===============  ==================
vcp            39.7 / 28.5 ps   20.9 to 29.2 ps  11.0 ps
vcp_1g25       42.5 / 23.8 ps   19.6 to 27.8 ps  12.5 ps (r43: 9.2)
vcp_compact    50.4 ps / \-     21.2 to 26.8 ps  \- (r44: 57.7 ps SS)
=============  ===============  ===============  ==================

The FF check of ``vcp_compact`` did not run, because make stopped at the
SS failure. The compact level still missed by 0.4 ps at SS. Its bank 3 had no size under x8
(28.1 ps against a bound of 26.3 ps), and the check read the latest
register 1.9 ps later and a bank 0.5 ps earlier than the ECO. Sizes x4f
and x6f were added and the skew bound takes a guard of 4 ps. These two
changes were first built in the density trials of section 4.

2 Setup repair on global routes
-------------------------------

In r44 the route stage of ``vcp_compact`` found one end 10.2 ps short on
the global routes (a clock gate enable of a core port) and resized 9,952
cells for it: 1,512 larger and 7,912 to another threshold voltage. The
repair sizes all cells together where any end fails, while
``vcp``, with no failing end there, changed none. The trial repaired the
failing paths alone (``tools/route_repair.tcl``).

================  ===============  ===============  ===============  =================
Level             Cells changed    Setup, routed    ECO setup        Standard cells
================  ===============  ===============  ===============  =================
vcp_compact r44   9,952            13.3 ps          26.5 ps          25.886 mW
vcp_compact r45   14               20.5 ps          24.2 ps          25.825 mW
vcp_1g25 r43      8,979            12.1 ps          26.7 ps          30.12 mW
vcp_1g25 r45      79               10.3 ps          24.2 ps          29.704 mW
vcp r45           0 (no failing)   \-               28.4 ps          25.068 mW
================  ===============  ===============  ===============  =================

The ECO's recovery had taken back most of the route stage's changes, so
the compact level gained 0.06 mW. The change stays, because it keeps the
route stage from changing cells on paths that met.

3 Clock tree settings
---------------------

The compact level's tree had 922 clk buffers with 791 leaves against 783
and 633 in ``vcp``, and its leaves drove 9 to 12 registers where ``vcp``'s
drove 16. The tree builder sizes a leaf by the slew at its registers, so
the leaves' reach follows the registers' spacing. Eight settings of the
builder were tried on r44's placement, with the clock power of the report
at SS on default activity.

=====================  =======  =================  ====  ========
Setting                Buffers  Latency, ps        Skew  Clock mW
=====================  =======  =================  ====  ========
24 sinks, 40 um (r44)  931      285.3 to 311.5     26.2  3.24
24 sinks, 60 um        893      257.2 to 283.0     25.8  3.11
24 sinks, 80 um        807      272.6 to 295.9     23.3  3.26
24 sinks, 120 um       784      253.1 to 290.5     37.4  3.07
20 sinks, 80 um        1,048    277.7 to 300.8     23.2  3.38
28 sinks, 80 um        774      263.9 to 292.2     28.3  3.16
32 sinks, 60 um        683      269.4 to 287.0     17.5  3.32
RVT buffers            1,000    348.9 to 378.3     29.4  3.31
x8 and x12f only       912      265.7 to 289.9     24.2  3.53
=====================  =======  =================  ====  ========

Fewer leaves came with larger ones, and the best setting saved 0.13 mW
(4 %) of the estimate while moving the latency 28 ps earlier, which would
narrow the cluster's port windows at the common clock target. None went
on.

4 Placement density of the compact level
----------------------------------------

r42 chose a density of 0.52 for the compact level by the probe overflow
before the tree. The registers then spread over the whole free area, which
set the short leaves of section 3. The trials below ran the flow from
r44's scan database at higher densities, each from four placer seeds, the
one of lowest probe overflow kept.

The overflow of the probe is given for seeds 1 to 4, and that of the
route stage's first global route, which the overflow goal reads, for the
seed kept. The 0.52 row is the trial of sections 1 and 2 on r44's
placement, with the trim before the x4f and x6f sizes and the skew guard,
and with hold padding at 5 ps before the ECO.

=======  ==========================  ========  =======  ===========  =====  =========  ==========  =============
Density  Probe overflow, seeds 1-4   Overflow  Buffers  Latency, ps  Setup  Hold bufs  Std. cells  Skew SS / FF
=======  ==========================  ========  =======  ===========  =====  =========  ==========  =============
0.52     1,643 1,654 1,247 1,847     1,417     922      285 to 312   24.2   427        25.825 mW   50.4 / \-
0.56     1,914 1,310 1,685 1,361     1,148     807      263 to 293   25.1   355        25.574 mW   46.8 / 32.0
0.60     1,742 2,072 1,426 1,700     869       814      263 to 284   26.7   355        25.180 mW   40.3 / 29.0
0.64     2,031 1,357 1,145 1,763     1,322     919      270 to 300   30.4   383        25.748 mW   45.3 / 36.6
0.68     1,507 1,267 3,784 3,997     1,543     830      260 to 289   28.2   362        25.767 mW   45.1 / 29.0
=======  ==========================  ========  =======  ===========  =====  =========  ==========  =============

The scan stage stitches the chains on a global placement at the same
density, and these trials took r44's scan database, stitched at 0.52, so a
build at 0.60 from synthesis places a different netlist (run r46).

Buffers and latency are the clk tree's at the tree stage, setup the ECO's
on its extracted wires, and the figures in ps. Every trial met the setup
floor, and every one but 0.68 the overflow goal of 1,521 tracks. The probe
before the tree did not rank the densities as the route stage did: 0.60
read the most probe overflow of the three lower densities and the least at
the route stage. Power does not follow density in one direction either.
From seed to seed and density to density the standard cells moved by up
to 0.6 mW, with 0.60 the lowest, 0.08 mW over the goal of 25.10 mW. Its
clock network took 4.14 mW against 4.46 mW at 0.52, and its combinational
logic 12.13 mW against 12.41 mW.

The ECO's power recovery changed no cell in the 0.60 trial. Its first row
read 18 ends under the recovery margin of 40 ps, and its finishing pass
resized none, where in the 0.64 trial it resized 3,466 cells from 12 ends
under the margin.

5 Power recovery margin
-----------------------

The ECO's power recovery (``RECOVER_SETUP_MARGIN`` of 40 ps) changed no
cell in the 0.60 trial. It was run again from that trial's routed database
at other margins. The recovery takes back all it did when its last pass
leaves an end under the margin, and does nothing where ends already lie
under it. At 30 ps it again changed nothing, and at 24 ps its last pass
resized 3,454 cells and reached 23.9 ps, so all was taken back. At 26 ps it
resized 3,410 cells (1,522 smaller, 1,888 to a higher threshold voltage),
the route of the recovered cells left 13.3 ps of setup, and the ECO's setup
round on the extracted wires brought it back to 24.1 ps with 9 cells.

The ECO now runs the recovery again where it changed nothing, at margins
0.5 ps apart from 0.5 ps under the setup slack down to the setup floor. On
the 0.60 trial that took the first margin, 26.1 ps, and resized 3,413 cells.
A fixed margin of 25 ps and a rebuild at 8 threads of the 26 ps trial from
the scan database (which repeated it exactly) are given beside it.

=============================  ==========  ==========  ==========  ==========
Recovery                       None        26 ps       26.1 ps     25 ps
=============================  ==========  ==========  ==========  ==========
Standard cells                 25.180 mW   25.111 mW   25.107 mW   25.108 mW
Clock network                  4.140 mW    4.147 mW    4.145 mW    4.148 mW
Combinational logic            12.134 mW   12.066 mW   12.064 mW   12.064 mW
Setup after the route          26.7 ps     13.3 ps     5.2 ps      -5.9 ps
ECO setup, extracted           26.7 ps     24.1 ps     24.2 ps     24.1 ps
=============================  ==========  ==========  ==========  ==========

The recovery saves about 0.07 mW and no more at any margin, which leaves
the compact level 0.007 mW over its goal on this placement. A tree built
with 28 sinks and 80 um per cluster on the same placement, with the
recovery at 26 ps, read 25.245 mW: its 769 buffers took 4.215 mW against
814 taking 4.140 mW.

6 Hold padding before the ECO
-----------------------------

``vcp`` used 1,071 hold cells in r43, 415 hold buffers and 656 port delay
cells, against the goal of 1,000. Of the 339 ends behind its hold buffers,
60 stood 30 ps or more over hold at FF at the end, padded at the tree and
on the global routes (``HOLD_MARGIN`` of 5 ps) on estimates that routing
did not bear out. Three trials ran from r43's placement of ``vcp``.

==============================================  ============  =========
Hold padding before the ECO                     Hold buffers  ECO setup
==============================================  ============  =========
To 5 ps (release 1.5 as built in r43)           422           28.4 ps
Only ends over 10 ps short (``HOLD_MARGIN`` -10)  369           24.7 ps
None                                            368           31.5 ps
==============================================  ============  =========

With the 656 port delay cells, which every data input keeps, the best
trial holds about 1,025 cells. The largest group left is 112 buffers at the
core ports' back registers, which take ``core_op_data`` straight from the
port delay cell. Their clock arrives 165.6 to 175.4 ps at FF against a
register mean of 168.8 ps, and the inputs change at that mean with a
minimum delay of 0, so with the hold uncertainty of 8 ps and the margin of
16 ps even the largest delay cell, ``HB4xp67`` in RVT, leaves part of them
short. A margin of its own for the ends fed from ports was weighed and not
run. On r43's routed layouts the flow read the hold of those ends at most
3.4 to 5.6 ps better than sign-off, against 6.5 to 7.3 ps for ends fed from
registers, which gives 8 + 5.6 + 1.0 = 15 ps, and on r43's routed database
of ``vcp`` 136 port-fed ends lay under 15 ps against 151 under 16 ps, so
it would save about 15 cells.

7 Changes to the flow
---------------------

The following went into the flow for the release run r46.

* The trim's bounds, least-outside choice, x4f and x6f sizes and skew guard
  (section 1).
* Setup repair of the failing paths alone on the global routes (section 2).
* Hold padding before the ECO only for ends over 10 ps short (section 6).
* A placement density of 0.60 at every level (section 4), and the power
  recovery run again at lower margins where it changed nothing (section 5).

Not run: sign-off's other groups on any trial, the FF skew check of the
first compact trial, and every trial of ``vcp`` and ``vcp_1g25`` with the
changes of sections 4 and 6 together; the release run r46 is the first.
