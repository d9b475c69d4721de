.. ==========================================================================
.. r24_release.rst: clean rebuild, sign-off and release 1.0
.. ==========================================================================

r24: clean rebuild at the frozen outline, SIGNOFF PASS and release 1.0
======================================================================

r24 is ``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` on a fresh
clone at commit eb57e4e with an empty build folder. It rebuilt synthesis, the
layout, the ECO, the final views and the hand-off views, ran the whole
sign-off, the project's own checks, the floorplan check on the final layout
and the comparison of the timing models, and exited 0 after 2,995 s. The
release run, ``signoff run signoff/vcp.toml -j 6 --release``, then ran on the
same build.

r23 was the same command without ``--record`` on a fresh clone at b09283e.
Its final DEF, SPEF and netlist are byte-identical to r24's (DEF SHA-256
``666dc237...``), and every check and figure agrees. Its sign-off ended
SIGNOFF FAIL on one item: the record check found the new figure
``bench_accumulate_throughput_pct`` missing from ``runs/signoff.csv``. r24
wrote the file with ``--record``, and it is committed with this record.

1 Sign-off
----------

The report of r24 follows, one line per group.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  grid         7 of 7 items passed, 36 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  crossings    2 of 2 items passed, 99 s
   PASS  lvs          7 of 7 items passed, 185 s
   PASS  equiv        6 of 6 items passed, 313 s
   PASS  macros       11 of 11 items passed, 364 s
   PASS  electrical   13 of 13 items passed, 434 s
   PASS  parasitics   3 of 3 items passed, 438 s
   PASS  slack        36 of 36 items passed, 440 s
   PASS  corners      11 of 11 items passed, 440 s
   PASS  bench        16 of 16 items passed, 599 s
   PASS  coverage     3 of 3 items passed, 601 s
   PASS  power        4 of 4 items passed, 841 s
   PASS  rtl          6 of 6 items passed, 872 s
   PASS  routing      6 of 6 items passed, 952 s
   PASS  ir           2 of 2 items passed, 1063 s
   PASS  gatesim      24 of 24 items passed, 1244 s
   PASS  drc          3 of 3 items passed, 1584 s
   PASS  mutants      2 of 2 items passed, 1656 s
   PASS  exceptions   3 of 3 items passed, 1691 s
   PASS  clocks       13 of 13 items passed, 1692 s
   PASS  constrained  19 of 19 items passed, 1692 s
   PASS  sdc          21 of 21 items passed, 1693 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_throughput_pct=99.86 bench_random_throughput_pct=75 bench_cycles=24163
     bench_accumulate_throughput_pct=86.92 synth_cells=46714 die_area_um2=38329 core_area_um2=37896
     cell_area_um2=8415.6 wire_length_um=7.7054e+05 power_mw=97.26 period_ns=0.9
     setup_slack_ns=0.038605 hold_slack_ns=0.002744 timed_endpoints=43792 exceptions=2
     excepted_endpoints=0
   SIGNOFF PASS vcp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

No item failed. The items that stand closest to their limits follow, as
report.json gives them.

.. code-block:: text

   slack       pass setup/func/SS | 0.038605 ns (at least 0), ld_core[2] to u_regfile.g_entry[1].u_gate.u_cell/ENA
   slack       pass hold/func/FF | 0.003055 ns (at least 0), core_op_data[280] to g_core[6].u_port.ingress_data[4]$_DFF_P_/D
   slack       pass hold/shift/FF | 0.002744 ns (at least 0), core_op_data[280] to g_core[6].u_port.ingress_data[4]$_DFF_P_/D
   electrical  pass slew/func/SS | 0 pins over; worst u_writeback.st_data[213]$_DFF_P_/D 0.3041 ns (at most 0.32)
   clocks      pass slew/func/TT | 59.225 ps (at most 60), g_core[2].u_port.ingress_data[31]$_DFF_P_/CLK; 0 of 9622 pins over
   ir          pass drop/VDD | 2.5661 % (at most 3), 18 mV at input4212 (50.949, 0.81)
   ir          pass drop/VSS | 1.4324 % (at most 3), 10 mV at hold9318 (60.453, 1.08)
   mutants     pass control | 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   mutants     note: survivor 90 (control): rtl/vcp_issue.sv:146: u_issue.age[34] inverted in 'age[c] + 6'd1'

The surviving control mutant is equivalent. ``make proof-age-mutant`` proves
it, and the design review gives the argument (row V1). The power and IR
figures rest on the SRAM estimates of the specification, and the paths into
the macros on their typical-only views, as sign-off notes.

2 Own checks
------------

``make signoff`` ran the project's checks on the final layout after sign-off.
Their summary lines follow.

.. code-block:: text

   clock_skew slow: PASS 54.1 ps in clk, 54.1 ps across clk and axi_clk (limit 60 ps, 9634 sinks, 128 clock gate pins left out)
   clock_skew fast: PASS 30.6 ps in clk, 30.6 ps across clk and axi_clk (limit 60 ps, 9634 sinks, 128 clock gate pins left out)
   slvt_share: PASS 5.6 % SLVT of 55611 standard cells (limit 32 %)
   stall_broadcast slow: PASS stall setup slack 112.5 ps, broadcast setup slack 134.0 ps, hold 161.4 and 187.9 ps
   stall_broadcast fast: PASS stall setup slack 449.1 ps, broadcast setup slack 510.1 ps, hold 74.1 and 82.7 ps
   scan_shift: PASS 16 chains of 601 to 602 flops shift 730 bits each, in order and with the traced inversion
   reset_x rtl: PASS 0 of 416 cycles after both resets with an unknown control output
   reset_x netlist: PASS 0 of 416 cycles after both resets with an unknown control output
   clock_slew: PASS no set_max_transition -clock_path in constraints/*.sdc, so nothing to measure
   PASS utilization: 64.4 % of the L (target 62 %, placement may add 6)
   floorplan check: 14 passed, 0 failed
   compare_views ss: PASS 37 figures within 1.0 ps of STA, every port but 7 has arcs
   compare_views ff: PASS 37 figures within 1.0 ps of STA, every port but 7 has arcs

The stall and broadcast report carries no timing exception on those nets. Its
figures at the farthest lane are given in the following table.

=================================  ==========  ==========
Figure (ps)                        SS          FF
=================================  ==========  ==========
stall, worst setup slack           +112.5      +449.1
stall, latest arrival, far lane    843.2       469.1
broadcast, worst setup slack       +134.0      +510.1
broadcast, latest arrival, far     950.0       495.1
stall and broadcast, worst hold    +161.4      +74.1
=================================  ==========  ==========

3 Violations by class
---------------------

The causes and fixes are recorded in r20. The tables compare r19, the last
layout before them, with r24.

The slew at SS follows. r19's two pins sat on one net from a scan flop west
of the west bank column that crosses the banks.

==================================  ==========  ==========  ======
Figure                              r19         r24         limit
==================================  ==========  ==========  ======
pins over 320 ps, func and shift    2 and 2     0 and 0     0
worst pin, sign-off (ps)            341.4       304.1       320
worst pin, flow final stage (ps)    not read    304.9       320
pending row                         slew        none
==================================  ==========  ==========  ======

Hold at FF follows. The ECO now pads only ends under its 4 ps margin, which
was derived from the gap between the flow's and sign-off's hold on r19.

==================================  ==========  ==========
Figure                              r19         r24
==================================  ==========  ==========
ECO hold buffers                    1,702       34
sign-off hold, func FF (ps)         +4.70       +3.06
sign-off hold, shift FF (ps)        +3.74       +2.74
flow final hold, func FF (ps)       +4.1        +3.9
flow final hold, shift FF (ps)      not read    +3.8
placed standard cells               57,132      55,470
==================================  ==========  ==========

The flow reports shift mode from the clock tree on. The final stage of r24
reports the following lines, which r19 did not have.

.. code-block:: text

   final slow: setup WNS 15.5 ps TNS 0.0 ps, hold WNS 11.8 ps TNS 0.0 ps
   final fast: setup WNS 220.1 ps TNS 0.0 ps, hold WNS 3.9 ps TNS 0.0 ps
   final shift slow: setup WNS 4500.6 ps TNS 0.0 ps, hold WNS 11.7 ps TNS 0.0 ps
   final shift fast: setup WNS 4682.1 ps TNS 0.0 ps, hold WNS 3.8 ps TNS 0.0 ps
   final: 0 pins over the slew limit

The skew over the register, latch and macro clock pins of both clocks
follows.

==================================  ==========  ==========  ======
Figure                              r19         r24         limit
==================================  ==========  ==========  ======
skew at SS (ps)                     54.0        54.1        60
skew at FF (ps)                     30.5        30.6        60
==================================  ==========  ==========  ======

At SS the window runs from the clock pin of bank 6
(``u_regfile.g_bank[6].u_bank.u_macro/clk``, 254.8 ps) to the core port
register ``g_core[2].u_port.ingress_data[31]`` (308.9 ps). At FF it runs from
``u_scoreboard.busy[289]`` to the same port register. The core port
registers sit behind their port clock gates in the full rows west of the west
bank column and are the latest sinks at both corners. A change that pushes
the window over 60 ps is moved back by clocking those registers earlier (the
gated branches of the core ports) or the bank macros later.

4 Cell counts
-------------

The README of r19 gave 57,273 placed cells and the run table 57,132. The first
counts the 141 tie cells (class CORE TIEHIGH and TIELOW), which the SLVT check
divides by, and the second only cells of class CORE. The final DEF of r24
holds 121,182 components: 10 macros, 55,470 standard cells, 141 tie cells,
5,022 tap cells and 60,539 fill and decoupling cells. Synthesis gives 46,714
standard cells.

5 Release run
-------------

``signoff run signoff/vcp.toml -j 6 --release --out build/signoff/release``
ran on the r24 build with the ``runs/signoff.csv`` that r24 wrote, and exited
0 after 1,871 s. Its report.json gives the verdict PASS with the release bars
applied and no check left out. Its record check passed its 18 items against
that file, and every other group passed as in r24.

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vcp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

6 CI
----

A dry run of ``.ci/run`` from a fresh clone at 31d7efb, with an empty HOME
and an empty build folder, ran beside the release run and passed.

.. code-block:: text

   +7:15 constrained: start signoff run signoff/vcp.toml -j 6 --only constrained --out build/signoff/ci-constrained
   +15:59 layout-signoff: PASS (389 s)
   +32:44 constrained: PASS (1529 s)
   wall time +32:44, load 6.82, 5.73, 5.73 at start and 9.41, 6.64, 7.92 at the end
   11 passed, 0 failed

7 Not run and open
------------------

* The LEF has not been read by a top-level floorplan or router, so pin access
  under its obstructions is untested.
* The equivalence proofs hold ``scan_en`` at 0. Scan mode, the chains and the
  lockup latches are checked by the scan shift simulation, not by proof.
* Hold at FF keeps 2.7 ps in shift mode and 3.1 ps in functional mode. The
  rows west of the west bank column are about 99 % full from the clock tree
  on, so more hold repair there has to cross the bank column (r20).
* The clock slew at TT is 59.2 ps against the 60 ps of sign-off's clock check,
  at the latest core port register.
* The flow's extraction and sign-off's still differ. The slew and hold margins
  cover the gap measured on r19, not its cause.
