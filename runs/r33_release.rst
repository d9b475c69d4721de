.. ==========================================================================
.. r33_release.rst: release run of release 1.3
.. ==========================================================================

r33: release 1.3
================

r33 is a clean ``make -j3 signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in a
fresh clone of commit b84d099, with an empty build folder and an empty HOME.
It built the layout from synthesis, ran sign-off with ``--record``, and ran
the own checks, the floorplan check, the view comparison, the LEF check and
the power breakdown on the final layout. It took 43 minutes. ``signoff run
signoff/vcp.toml --release`` then ran on the same build. ``.ci/run`` ran on a
clone of the same commit beside it.

The run before it, r32 at commit 4e8b435, was the first clean candidate. It
gave SIGNOFF PASS with 28 groups, but its branch coverage fell to 99.19 %: the
``if (push)`` that release 1.3 had kept inside the newly gated block of the
load order entries could never be false there. The statement now takes the
gate's enable as its write enable (commit d44350a), which leaves release
1.2's single uncovered point. r32's view comparison also stopped the other
own checks, which now run with ``make -k``.

1 Results
---------

Sign-off passed with 28 groups, all ten goals of ``signoff/vcp.toml`` among
them, and recorded 17 figures in ``runs/signoff.csv``.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 308 s
   PASS  slack        36 of 36 items passed, 308 s
   PASS  power        4 of 4 items passed, 631 s
   PASS  ir           2 of 2 items passed, 714 s
   PASS  mutants      2 of 2 items passed, 922 s
   PASS  constrained  19 of 19 items passed, 1811 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS vcp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` exited 2, on the overflow check alone, which
``signoff/pending`` lists. The result line of every own check that it ran
follows, from the build's logs (``build/checks``, ``build/power``, and the
floorplan check, view comparison and LEF check in ``build/vcp``) and, for
the 8-lane runs, from the output of make.

.. code-block:: text

   clock_skew slow: PASS 32.7 ps in clk, 32.7 ps across clk and axi_clk (limit 50 ps, 9633 sinks, 144 clock gate pins left out)
   clock_skew fast: PASS 22.1 ps in clk, 22.1 ps across clk and axi_clk (limit 50 ps, 9633 sinks, 144 clock gate pins left out)
   slvt_share: PASS 2.5 % SLVT of 54212 standard cells (limit 32 %)
   stall_broadcast slow: PASS stall setup slack 90.6 ps, broadcast setup slack 121.6 ps, hold 186.2 and 180.8 ps
   stall_broadcast fast: PASS stall setup slack 454.8 ps, broadcast setup slack 493.6 ps, hold 66.0 and 80.7 ps
   scan_chains: PASS 16 chains traced in build/checks/scan/vcp.v, 601 to 602 flops, 1 lockup latches, 12 inverting, as in build/vcp/scan_chains.txt
   scan_shift: PASS 16 chains of 601 to 602 flops shift 730 bits each, in order and with the traced inversion
   reset_x rtl: PASS 0 of 416 cycles after both resets with an unknown control output (4 retires, 1 stores, 1 load beats, AXI write and read done)
   reset_x netlist: PASS 0 of 416 cycles after both resets with an unknown control output (4 retires, 1 stores, 1 load beats, AXI write and read done)
   clock_slew: PASS slow func, worst 58.6 ps at clkbuf_0__011767_/A (buffer, limit 72 ps), 0 of 11903 clock pins over
   clock_slew: PASS slow shift, worst 58.6 ps at clkbuf_0__011767_/A (buffer, limit 72 ps), 0 of 11903 clock pins over
   clock_slew: PASS fast func, worst 36.8 ps at clkbuf_1_0_0_clk/A (buffer, limit 72 ps), 0 of 11903 clock pins over
   clock_slew: PASS fast shift, worst 36.8 ps at clkbuf_1_0_0_clk/A (buffer, limit 72 ps), 0 of 11903 clock pins over
   port_clocks slow: PASS 8 port groups, reference clk 280.8 ps, axi_clk 281.0 ps after the port edge
   port_clocks fast: PASS 8 port groups, reference clk 167.5 ps, axi_clk 166.7 ps after the port edge
   scan_enable slow: PASS settling 1467.8 ps before the capture edge, held 156.8 ps after it, limit 5000.0 ps each, 9620 scan flop and 144 clock gate SE pins
   scan_enable fast: PASS settling 726.6 ps before the capture edge, held 118.9 ps after it, limit 5000.0 ps each, 9620 scan flop and 144 clock gate SE pins
   port_clocks: PASS 8 port groups at SS and FF, narrowest window 98.0 ps (ld_in, SS); scan_en settles in 1467.8 ps and holds 156.8 ps
   power_grid: PASS VDD connected, VSS connected, 0 failed vias, 20 of 20 macro supplies reached (8 banks, 2 queue macros)
   lanes8 +test=arith+seed=2: PASS
   lanes8 +test=banks+seed=3: PASS
   lanes8 +test=stall+seed=7: PASS
   route_overflow: FAIL 2098 tracks of overflow, limit below 1521
   floorplan check: 14 passed, 0 failed
   compare_views ss: PASS 37 figures within 1.0 ps of STA, every port but 7 has arcs
   compare_views ff: PASS 37 figures within 1.0 ps of STA, every port but 7 has arcs
   lef_top: PASS 1084 pins routed, 0 violations
   power_breakdown: 25.362 mW of standard cells, 0.0245 mW leakage, 0 cells unattributed
   power_leakage: SS corner, 0.2294 mW over 54212 standard cells

The skew check of release 1.3 held the mean bank lead alone. Held bank by bank
to the bounds of the design specification, section 8.2 (10 to 20 ps at SS, 5.6
to 35 ps at FF), as the check of release 1.4 does on the same layout, banks 3
and 7 lead by 20.3 and 20.2 ps at SS and lie outside, while all eight pass at
FF.

The targets of release 1.3 are given below against release 1.2 (r27).

=============================================  ======================  =================  ======================  ==========
Figure                                         Release 1.2 (r27)       Target             Release 1.3 (r33)       Result
=============================================  ======================  =================  ======================  ==========
Standard-cell power, workload, TT              29.59 mW                at most 28.11 mW   25.36 mW (-14.3 %)      met
Standard-cell leakage, TT                      42.93 uW                at most 30.05 uW   24.51 uW (-42.9 %)      met
Standard-cell leakage, SS                      350.1 uW                reported           229.4 uW (-34.5 %)      reported
Hold buffers and delay cells                   1,828 (release 1.1)     at most 1,000      936 (280 and 656)       met
Global-route overflow, first route             1,883 tracks (1.1)      below 1,521        2,098 tracks            missed
Bank lead at SS, mean                          23.1 ps, router option  15 +- 5 ps         17.3 ps, OpenROAD       met
axi_clk offset from the clk mean               +10.3 to +11.4 ps SS    within 10 ps       +0.3 to +1.2 ps SS,     met
                                                                                          +0.5 to +1.2 ps FF
Sign-off setup at SS, both modes               +36.5 ps                at least +20 ps    +31.5 ps                met
Sign-off hold at FF, both modes                +10.2 ps                at least +8 ps     +10.0 ps                met
Skew at SS, both clocks, from the ports        43.0 ps                 at most 50 ps      32.7 ps (22.1 ps FF)    met
Clock slew, own check, SS and FF               56.9 / 47.7 ps          within 72 ps       58.6 / 36.8 ps          met
Free choice and workload throughput            77.31 / 99.86 %         no lower           77.31 / 99.86 %         met
Accumulate chain, seeds 1 to 6                 92.99 % (seed 2)        reported           94.12, 92.99, 92.35,    reported
                                                                                          91.63, 86.87, 92.87 %
Standard-cell area (``cell_area_um2``)         8,428.1 um2             no higher          8,235.6 um2             met
Stall, farthest lane, SS and FF                +132.6 / +460.3 ps      positive           +90.6 / +454.8 ps       met
Broadcast, farthest lane, SS and FF            +194.4 / +535.8 ps      positive           +121.6 / +493.6 ps      met
Coverage, lines and branches                   99.81 / 99.60 %         no lower           99.81 / 99.59 %         see below
Mutants, all and control                       30 of 30, 19 of 20      no lower           30 of 30, 19 of 20      met
Router                                         0 violations            0 violations       0 violations            met
=============================================  ======================  =================  ======================  ==========

Coverage leaves one point uncovered, the same as in release 1.2 (the
default of the counters' read case). The percentages moved only because
the number of points did: 536 lines and 246 branches against 537 and 248
(99.8134 against 99.8138 % and 99.5935 against 99.5968 %). The accumulate
figures come from the bench at 16 lanes in Verilator outside sign-off, with
``+test=arith`` and seeds 1 to 6 at commit fdc7b8a, whose RTL differs from
r33's only in the write enable of the load order entries. Every run ended
BENCH PASS, and the RTL of release 1.1 with the same testbench gave 86.92 to
92.76 %.

The specification's targets all hold: SLVT 2.5 % of 54,212 cells (limit
32 %), static IR drop 2.41 % on VDD (16.9 mV) and 1.90 % on VSS (13.3 mV)
(limit 3 %), skew 32.7 ps (limit 60 ps), the outline and its area goal. The
IR drop is higher than release 1.2's 1.23 % because the north queue macro
is fed through a single VDD M8 strap of the new macro grid (record r28).

The release run on the same build passed with 29 groups:

.. code-block:: text

   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vcp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2 Power
-------

Sign-off's power on the workload at TT is given below for both releases,
with the breakdown of ``make power-breakdown``.

=======================================  ===========  ===========
Figure (TT, workload)                    r27          r33
=======================================  ===========  ===========
Total (``power_mw``)                     98.73 mW     94.50 mW
Macros (``macro_power_mw``)              69.15 mW     69.14 mW
Standard cells                           29.59 mW     25.36 mW
Clock network (``clock_power_mw``)       7.25 mW      4.45 mW
Registers (``sequential_power_mw``)      10.03 mW     8.95 mW
Logic (``combinational_power_mw``)       12.31 mW     11.96 mW
Leakage of the standard cells            42.93 uW     24.51 uW
=======================================  ===========  ===========

The standard-cell power by unit is given below.

=====================  =========  =========
Unit (mW)              r27        r33
=====================  =========  =========
Lanes                  10.357     10.257
Operand stage          3.204      3.163
Register file          3.673      3.193
Issue and scoreboard   1.447      0.871
Queues                 1.297      1.229
Write-back             1.276      1.170
AXI and counters       0.406      0.398
Core ports             0.440      0.442
Reset tree             0.008      0.008
Clock network          7.247      4.445
Hold buffers           0.092      0.018
Port delay cells       0.141      0.168
All                    29.587     25.362
=====================  =========  =========

The clock network of r33 has 990 buffers (963 on ``clk``) and 144 clock gates,
against 1,468 (1,440 on ``clk``) and 128 in r27. By threshold voltage the
cells are 6,400 LVT (6.49 mW, 8.94 uW of leakage), 46,481 RVT (18.20 mW,
6.00 uW) and 1,331 SLVT (0.67 mW, 9.57 uW), against 7,185, 45,458 and 2,772 in
r27 (26.51 uW of SLVT leakage). The registers behind a clock gate are 92.2 %
of 9,621, against 82.9 %, and the gates of the scoreboard rows and load order
entries open in 19.3 and 0.3 % of the workload's cycles.

The steps of the recovery plan (Design Specification, section 17.7) could not
be measured one at a time on one placement, because the clock tree of each
layout follows its placement. The runs that separate them are given below.

==============================================================  ============  ======================
Build                                                           Standard      Clock network
                                                                cells (mW)    (mW)
==============================================================  ============  ======================
r27, release 1.2                                                29.59         7.25
Trial of the folded RTL, hold changes, no recovery (r31 rec.)   27.98         5.76
Trial with the recovery in the ECO (record r31)                 28.76         6.67
r29, recovery, before the clock gates                           28.07         not read
Trial of the clock gates (branch ``gating``, 1df4e44)           25.80         4.81
r31, clock gates, bank lead and placement trials                25.09         4.27
r33, release                                                    25.36         4.45
==============================================================  ============  ======================

The recovery cut the logic's power from 12.15 to 12.01 mW and the SLVT cells
from 2.2 to 1.8 % on one placement. The trial of the clock gates took 2.18 mW
less than the first trial without them (25.80 against 27.98 mW): 1.11 mW in
the registers (10.07 to 8.96 mW), 0.95 mW in the clock network and 0.11 mW in
the logic. The two trials also differed in the scan order and the placement
density, so the 2.18 mW is not the saving of the clock gates alone, and no
build measured the gates by themselves. The clock network moved by up to
0.9 mW between placements of one netlist at the same settings, which is as
large as any step of the layout.

3 Layout
--------

Every one of the 656 data inputs had under 40 ps of hold slack at FF on the
tree without a delay cell, so each got one (413 HB4xp67, 148 HB3xp67, 68
HB2xp67, 27 HB1xp67). The hold repair then added 280 buffers: 254 at register
D pins, 6 at scan inputs, 19 at the inputs of other cells (8 of them port
buffers) and 1 at a write data input of a queue macro (``make hold-buffers``
on ``8_eco.odb``), against 1,270 in release 1.1 (845 at scan inputs). The
worst slack of each input group, with the hand-off parasitics of each corner,
is given below beside r26's.

==================  ==============  ==============  ==============  ==============
Inputs              Setup, SS, r26  Setup, SS, r33  Hold, FF, r26   Hold, FF, r33
==================  ==============  ==============  ==============  ==============
``core_op_data``    101.7           83.8            12.3            16.4
``ld_data``         216.7           196.5           12.5            10.8
``axi_wdata``       714.7           715.7           28.9            28.0
``ld_core``         35.3            31.4            13.7            13.7
==================  ==============  ==============  ==============  ==============

The eight banks lead the mean arrival of the ``clk`` registers by 14.2 to
20.3 ps at SS (mean 17.3 ps) and 6.3 to 13.3 ps at FF (mean 10.5 ps), each
hung on the tree through a buffer of its own. The 175 ``axi_clk`` registers
come 0.3 to 1.2 ps after the ``clk`` mean at SS and 0.5 to 1.2 ps after it
at FF, from 13 delay cells at the ``axi_clk`` root (10 BUFx2 SLVT, 2 BUFx4
LVT, 1 BUFx2 LVT). The ECO took the drivers of 166 ``scan_en`` leaves to
BUFx6f. The narrowest port window is 98.0 ps at SS on the ``ld_*`` inputs
(Integration Notes, section 3.1).

The first global route of the route stage ended with 2,098 tracks of
overflow (M2 660, M3 163, M4 541, M5 141, M6 472, M7 121) and 1,305
congested gcell edges after its repair. The tightest area is (82.1, 98.0) to
(84.4, 100.3) um at 107 % of what detailed routing can fill, with 0.9 % of
the die above 100 %: the lower corner of the pin edge of bank 5, where the
wires of the upper channel turn into the widened south channel. The
horizontal overflow covers the widened south channel, whose wires run to
the strip banks and the lanes past the south queue macro, and the vertical
overflow the neck between the west bank column and bank 5. Detailed routing
ended with no violation. Three attempts missed the goal (record r31, section
4), and the item stays in ``signoff/pending``.

4 Not checked
-------------

- The figures of the steps in section 2 come from trial layouts and
  integration runs, not from release runs, and each moved the clock tree.
- The accumulate figures over seeds ran outside sign-off, at commit fdc7b8a.
