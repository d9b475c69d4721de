.. ==========================================================================
.. r39_release.rst: release run of release 1.4, both speed grades
.. ==========================================================================

r39: release 1.4
================

r39 is a clean ``make -j3 signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` at
commit dcfa5ba from an empty build folder. It synthesized and laid out both
grades side by side, wrote their hand-off views, ran sign-off of
``signoff/vcp.toml`` and ``signoff/vcp_1g25.toml`` side by side with
``--record``, then each grade's own checks, floorplan check, view comparison,
LEF check and power breakdown, and last the comparison of the two grades'
footprints and design files. It took 93 minutes, from 12:42 to 14:15, with a
run of ``.ci/run`` beside it for its first 25 minutes (section 6).
``signoff run --release`` then ran on both configurations of the same build,
each into a folder of its own, and ``make check-cases`` on both grades.

The layouts equal those of the candidate built just before from the same
flow, which had been timed and checked in parts; the trim of the bank leads
in the ECO was changed once after that candidate (commit dcfa5ba), because
one bank of ``vcp_1g25`` read 9.9 ps of lead at SS in the skew check.

1 Sign-off
----------

Sign-off passed with 28 groups at each grade, all ten goals of
``signoff/vcp.toml`` and all seven of ``signoff/vcp_1g25.toml`` among them,
and recorded 17 figures of each grade in ``runs/signoff.csv``.

.. code-block:: text

   vcp
   PASS  electrical   13 of 13 items passed, 1189 s
   PASS  slack        36 of 36 items passed, 1196 s
   PASS  power        4 of 4 items passed, 1716 s
   PASS  ir           2 of 2 items passed, 1855 s
   PASS  mutants      2 of 2 items passed, 3099 s
   PASS  constrained  19 of 19 items passed, 3308 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS vcp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   vcp_1g25
   PASS  electrical   13 of 13 items passed, 1331 s
   PASS  slack        36 of 36 items passed, 1334 s
   PASS  power        4 of 4 items passed, 1658 s
   PASS  ir           2 of 2 items passed, 1880 s
   PASS  mutants      2 of 2 items passed, 3236 s
   PASS  constrained  19 of 19 items passed, 4078 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS vcp_1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's slack by mode and corner is given in ps in the following table.

=========  ======  =========  =========  =========  =========
Mode       Corner  ``vcp``    ``vcp``    vcp_1g25   vcp_1g25
                   setup      hold       setup      hold
=========  ======  =========  =========  =========  =========
func       SS      +41.5      +20.6      +19.4      +29.1
func       FF      +230.6     +11.0      +188.2     +9.9
shift      SS      +4,497.7   +20.9      +4,537.3   +29.1
shift      FF      +4,707.3   +11.0      +4,710.1   +9.9
=========  ======  =========  =========  =========  =========

The release runs are given in section 5.

2 Own checks
------------

``make signoff`` exited 2 on ``make compare-footprints`` alone (section 3).
The result line of every own check of each grade follows, from the make
output of r39 (``build/signoff_GRADE.log``).

.. code-block:: text

   vcp
   PASS utilization: 63.8 % of the L (target 62 %, placement may add 6)
   floorplan check: 14 passed, 0 failed
   clock_skew slow: PASS 32.2 ps in clk, 32.2 ps across clk and axi_clk (limit 50 ps, 9633 sinks, 144 clock gate pins left out)
   clock_skew fast: PASS 20.8 ps in clk, 20.8 ps across clk and axi_clk (limit 50 ps, 9633 sinks, 144 clock gate pins left out)
   clock_slew: PASS slow func, worst 59.3 ps at clkbuf_leaf_3__011762_/A (buffer, limit 72 ps), 0 of 11543 clock pins over
   clock_slew: PASS fast func, worst 48.4 ps at clkbuf_leaf_3__011762_/A (buffer, limit 72 ps), 0 of 11543 clock pins over
   slvt_share: PASS 3.3 % SLVT of 54126 standard cells (limit 32 %)
   stall_broadcast slow: PASS stall setup slack 128.7 ps, broadcast setup slack 106.2 ps, hold 156.0 and 178.0 ps
   stall_broadcast fast: PASS stall setup slack 458.8 ps, broadcast setup slack 493.4 ps, hold 59.8 and 77.2 ps
   scan_chains: PASS 16 chains traced in build/checks/vcp/scan/vcp.v, 601 to 602 flops, 1 lockup latches, 12 inverting
   scan_shift: PASS 16 chains of 601 to 602 flops shift 730 bits each, in order and with the traced inversion
   reset_x rtl: PASS 0 of 416 cycles after both resets with an unknown control output
   reset_x netlist: PASS 0 of 416 cycles after both resets with an unknown control output
   port_clocks: PASS 8 port groups at SS and FF, narrowest window 109.4 ps (ld_in, SS); scan_en settles in 1048.9 ps and holds 214.1 ps
   scan_enable slow: PASS settling 1048.9 ps before the capture edge, held 214.1 ps after it, limit 5000.0 ps each
   power_grid: PASS VDD connected, VSS connected, 0 failed vias, 20 of 20 macro supplies reached (8 banks, 2 queue macros)
   lanes8 +test=arith+seed=2: PASS
   lanes8 +test=banks+seed=3: PASS
   lanes8 +test=stall+seed=7: PASS
   route_overflow: PASS 626 tracks of overflow, below 1521
   compare_views ss: PASS 37 figures within 1.0 ps of STA, every port but 7 has arcs
   compare_views ff: PASS 37 figures within 1.0 ps of STA, every port but 7 has arcs
   lef_top: PASS 1084 pins routed, 0 violations
   power_breakdown: 25.097 mW of standard cells, 0.0291 mW leakage (limit 30.05 uW), 903 hold cells (limit 1000), 0 cells unattributed
   power_leakage: SS corner, 0.2538 mW over 54126 standard cells

   vcp_1g25
   PASS utilization: 64.2 % of the L (target 62 %, placement may add 6)
   floorplan check: 14 passed, 0 failed
   clock_skew slow: PASS 33.9 ps in clk, 33.9 ps across clk and axi_clk (limit 50 ps, 9633 sinks, 144 clock gate pins left out)
   clock_skew fast: PASS 21.8 ps in clk, 21.8 ps across clk and axi_clk (limit 50 ps, 9633 sinks, 144 clock gate pins left out)
   clock_slew: PASS slow func, worst 59.8 ps at clkbuf_1_0_0_clk/A (buffer, limit 72 ps), 0 of 11679 clock pins over
   clock_slew: PASS fast func, worst 55.1 ps at clkbuf_1_0_0_clk/A (buffer, limit 72 ps), 0 of 11679 clock pins over
   slvt_share: PASS 11.9 % SLVT of 55056 standard cells (limit 32 %)
   stall_broadcast slow: PASS stall setup slack 95.3 ps, broadcast setup slack 117.6 ps, hold 158.4 and 148.6 ps
   stall_broadcast fast: PASS stall setup slack 397.6 ps, broadcast setup slack 426.5 ps, hold 55.9 and 69.1 ps
   scan_chains: PASS 16 chains traced in build/checks/vcp_1g25/scan/vcp.v, 601 to 602 flops, 1 lockup latches, 12 inverting
   scan_shift: PASS 16 chains of 601 to 602 flops shift 730 bits each, in order and with the traced inversion
   reset_x rtl: PASS 0 of 416 cycles after both resets with an unknown control output
   reset_x netlist: PASS 0 of 416 cycles after both resets with an unknown control output
   port_clocks: PASS 8 port groups at SS and FF, narrowest window 111.7 ps (ld_in, SS); scan_en settles in 1479.1 ps and holds 233.0 ps
   scan_enable slow: PASS settling 1479.1 ps before the capture edge, held 233.0 ps after it, limit 5000.0 ps each
   power_grid: PASS VDD connected, VSS connected, 0 failed vias, 20 of 20 macro supplies reached (8 banks, 2 queue macros)
   lanes8 +test=arith+seed=2: PASS
   lanes8 +test=banks+seed=3: PASS
   lanes8 +test=stall+seed=7: PASS
   route_overflow: PASS 1126 tracks of overflow, below 1521
   compare_views ss: PASS 37 figures within 1.0 ps of STA, every port but 7 has arcs
   compare_views ff: PASS 37 figures within 1.0 ps of STA, every port but 7 has arcs
   lef_top: PASS 1084 pins routed, 0 violations
   power_breakdown: 30.279 mW of standard cells, 0.0839 mW leakage (no limit, reported), 976 hold cells (no limit), 0 cells unattributed
   power_leakage: SS corner, 0.6036 mW over 55056 standard cells

   both grades
   compare_designs: PASS designs/vcp_1g25.json equals design.json but for the clock periods, which match constraints/vcp_func.sdc
   compare_footprints: FAIL build/vcp_1g25/views/vcp.lef against build/vcp/views/vcp.lef: 344 of 1086 pins differ

The lead of each bank on the mean register arrival, from the skew check, is
given in ps in the following table. The bounds are 10 to 30 ps at SS and
5.6 to 35 ps at FF (Design Specification, section 8.2).

====  =========  =========  ==========  ==========
Bank  ``vcp``    ``vcp``    vcp_1g25    vcp_1g25
      SS         FF         SS          FF
====  =========  =========  ==========  ==========
0     16.3       9.6        20.9        10.6
1     15.0       8.2        15.6        10.3
2     17.2       11.1       16.7        13.4
3     16.8       9.7        15.0        8.7
4     15.7       7.0        16.4        11.6
5     18.0       10.0       15.5        10.8
6     20.0       8.9        15.5        9.2
7     21.1       9.8        18.1        10.8
====  =========  =========  ==========  ==========

The ``axi_clk`` registers lie +1.0 and +0.7 ps from the ``clk`` register mean
at SS and FF in ``vcp``, and +7.4 and +3.4 ps in ``vcp_1g25``.

3 Footprint comparison
----------------------

The hand-off abstracts of the two grades have the same size (196.56 by
195 um), origin and class, and the same 1,086 pins with the same names,
directions and layers. Every pin keeps at least one shape in common. 344
pins differ in the pieces of their own routed wire that ``flow/views.tcl``
adds to the pin inside its access window, so that a top wire of another net
cannot pass over them. The deepest of the differing shapes reaches 0.198 um
in from the die edge. The two grades route these stubs differently, so the
comparison fails, and a top wire that ends on a stub of one grade's pin may
miss the other grade's pin. This was measured with a short script on the
two LEFs of r39, not with a check of the project. ``signoff/pending`` lists
the failure. The obstructions differ on M4 to M7 as well, which the
comparison reports and does not judge.

.. code-block:: text

   pin axi_araddr[3]: 1 shapes only in the reference (M5 RECT 55.488 194.82 55.512 195), 0 only in the other ()
   pin core_op_data[106]: 2 shapes only in the reference (M6 RECT 0 128.576 0.076 128.608, M6 RECT 0.037 128.576 0.083 128.608), 1 only in the other (M6 RECT 0 128.576 0.198 128.608)
   FIGURE footprint_pins 1086
   FIGURE footprint_pins_differing 344
   note: obstructions differ on 4 of 20 layers (M4, M5, M6, M7)

4 Release 1.4 against release 1.3
---------------------------------

The figures of release 1.4 are compared with release 1.3's (run r33) in the
following table.

=============================================  ===================  ===================  ===================
Figure                                         r33, ``vcp``         r39, ``vcp``         r39, vcp_1g25
=============================================  ===================  ===================  ===================
Setup at SS, sign-off                          +31.5 ps             +41.5 ps             +19.4 ps
Hold at FF, sign-off                           +10.0 ps             +11.0 ps             +9.9 ps
Skew from the ports, SS and FF                 32.7, 22.1 ps        32.2, 20.8 ps        33.9, 21.8 ps
Clock slew, SS and FF                          58.6, 36.8 ps        59.3, 48.4 ps        59.8, 55.1 ps
Bank lead at SS, range                         14.2 to 20.3 ps      15.0 to 21.1 ps      15.0 to 20.9 ps
Bank lead at FF, range                         not checked          7.0 to 11.1 ps       8.7 to 13.4 ps
Stall, SS and FF                               +90.6, +454.8 ps     +128.7, +458.8 ps    +95.3, +397.6 ps
Broadcast, SS and FF                           +121.6, +493.6 ps    +106.2, +493.4 ps    +117.6, +426.5 ps
SLVT share                                     2.5 %                3.3 %                11.9 %
Static IR drop, VDD and VSS                    2.41, 1.90 %         2.42, 1.90 %         2.71, 2.14 %
Standard-cell power on the workload, TT        25.36 mW             25.10 mW             30.28 mW
Whole block, workload, TT (estimate)           94.50 mW             94.30 mW             108.11 mW
Standard-cell leakage, TT and SS               24.51, 229.4 uW      29.1, 253.8 uW       83.9, 603.6 uW
Hold buffers and port delay cells              936                  903                  976
First global-route overflow                    2,098 tracks         626 tracks           1,126 tracks
Router violations                              0                    0                    0
Cell area (sign-off)                           8,235.6 um2          8,234.7 um2          8,364.5 um2
Standard cells, synthesis and final            47,076, 54,212       47,076, 54,126       47,160, 55,056
Utilization over the L                         63.8 %               63.8 %               64.2 %
Workload and free choice throughput            99.86, 77.31 %       99.86, 77.31 %       99.86, 77.31 %
Coverage, lines and branches                   99.81, 99.59 %       99.81, 99.59 %       99.81, 99.59 %
Mutants, all and control                       30/30, 19/20         30/30, 19/20         30/30, 19/20
Narrowest port window, SS                      98.0 ps              109.4 ps             111.7 ps
=============================================  ===================  ===================  ===================

The 1.25 GHz grade meets its power goal of 31.70 mW with 1.42 mW to spare,
and its leakage is 2.9 times that of ``vcp`` at TT, from 11.9 % SLVT against
3.3 %. The ECO's power recovery of ``vcp`` was taken back whole by the
router's repair, because it cost slack, so ``vcp`` ends with 111 changed cells
in its ECO, against 3,403 in r33, and keeps 29.1 uW of leakage against its
goal of 30.05 uW.

The layout pictures are ``r39_final_vcp.png`` and ``r39_final_vcp_1g25.png``
in this folder.

5 Release runs and bad inputs
-----------------------------

``signoff run --release`` ran on the build of r39 for each configuration,
into ``build/signoff/vcp-release`` and ``build/signoff/vcp_1g25-release``,
side by side with each other and with the second CI run of section 6.

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vcp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vcp_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make check-cases`` ran on the final layout of each grade. Every own check
failed on its bad input, as it must, at both grades.

.. code-block:: text

   case-skew-goal: PASS fails as it must: clock_skew slow: FAIL 51.4 ps in clk, 51.4 ps across clk and axi_clk (limit 50 ps, ...)
   case-power-leakage: PASS fails as it must: power_breakdown: FAIL standard-cell leakage 39.08 uW over 30.05 uW
   case-footprints: PASS fails as it must: compare_footprints: FAIL build/checks/grades/lef_pin_moved.lef against build/vcp/views/vcp.lef: 1 of ...
   check-cases: 21 passed, 0 failed
   (vcp_1g25)
   case-stall: PASS fails as it must: stall_broadcast slow: FAIL stall setup slack -86.2 ps, broadcast setup slack 46.5 ps, ...
   case-skew-goal: PASS fails as it must: clock_skew slow: FAIL 55.2 ps in clk, 55.2 ps across clk and axi_clk (limit 50 ps, ...)
   check-cases: 21 passed, 0 failed

6 Continuous integration
------------------------

``.ci/run`` ran at commit 18c6077 in a fresh clone with an empty HOME beside
r39's sign-off. Its first 17 minutes passed 16 steps: both grades' placement,
floorplan, power grid, early sign-off, synthesized-netlist proof, routing,
finish and routed-netlist proof, the proof's bad input, and the function
sign-off of both design files. Its four final sign-off runs, at 3 and 4 jobs,
then took the machine with r39's two sign-off runs to all of its 48 GB, and
the CI run was stopped to keep r39 whole. The final lanes now run at 2 jobs
each (commit 4045eab), and ``.ci/run`` ran again at that commit in a fresh
clone with an empty HOME, beside the release runs and ``make check-cases``,
with the machine's memory at 22 to 35 GB.

.. code-block:: text

   constrained-vcp              PASS      2970   +10:33  build/ci/constrained-vcp.log
   layout-signoff-vcp           PASS       896   +12:13  build/ci/layout-signoff-vcp.log
   constrained-vcp_1g25         PASS      4337   +11:16  build/ci/constrained-vcp_1g25.log
   layout-signoff-vcp_1g25      PASS       964   +11:29  build/ci/layout-signoff-vcp_1g25.log
   wall time +83:33, load 13.91, 12.97, 10.88 at start and 1.00, 1.01, 1.72 at the end
   24 passed, 0 failed

All 24 steps passed in 83.5 minutes. The longest were the constrained checks,
whose two single-threaded audits a grade ran one after the other at 2 jobs
(49.5 and 72.3 minutes under the load of the release runs). Beside nothing
else CI is expected to take less, but no such run was made.

7 Not checked
-------------

The footprint comparison fails, as section 3 says. The power recovery of
``vcp`` did nothing in r39, as section 4 says. The flow and sign-off were not
compared path by path on r39, beyond the port windows and the view
comparison. The stubs' effect on a real top route was not tried.
