.. ==========================================================================
.. r14_first_signoff.rst: first routed layout and its full sign-off run
.. ==========================================================================

r14: first routed layout and first full sign-off
================================================

The facing bank columns floorplan (r13) was given a gap of 0.96 um, twenty M4
tracks, between stacked banks and an outline of 195.0 um by 196.56 um. The
twelve router markers of the first trial, all where a wire to the lowest pin
of one bank met the obstruction of the bank below, were gone. Global routing
still reported 9,673 congested edges after repair with its 50 % and 25 %
reserves, yet detailed routing ended with no violation, so the route stage now
judges the router's own violations and no longer stops on the global figure.
Fill needed cells of all three threshold flavours (DPL-0050 without them), and
the GDS merge had to drop unused library cells that stood as extra top cells.

The flow's own extracted timing of the final database:

.. code-block:: text

   cts slow:    setup WNS  10.6 ps TNS 0.0 ps, hold WNS 13.9 ps
   groute_repaired slow: setup WNS -106.0 ps TNS -279.7 ps, hold WNS 9.0 ps
   final slow:  setup WNS  21.9 ps TNS 0.0 ps, hold WNS -28.5 ps TNS -1312.0 ps
   final fast:  setup WNS 255.5 ps TNS 0.0 ps, hold WNS -43.8 ps TNS -15051.3 ps
   final: 57710 standard cells, 8539.2 um2, SLVT 5.7 %

The whole sign-off run on that GDS took 29 minutes with 8 cores. Its own
extraction and timing put setup at +14.9 ps and hold at +1.5 ps in the worst
mode and corner, so the hold misses of the flow's report did not appear there.
The verdict lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 25 s
   PASS  size         2 of 2 items passed, 32 s
   FAIL  grid         6 of 7 items passed, 37 s
           fail connected/VSS: 2000 pins and shapes are cut off: PHY_EDGE_ROW_0_Left_714/VSS, PHY_EDGE_ROW_1_Left_715/VSS, PHY_EDGE_ROW_2_Left_716/VSS, PHY_EDGE_ROW_3_Left_717/VSS, PHY_EDGE_ROW_4_1_Left_1431/VSS and 1995 more
   FAIL  structure    6 of 7 items passed, 42 s
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
   PASS  design       14 of 14 items passed, 53 s
   PASS  crossings    2 of 2 items passed, 99 s
   PASS  equiv        6 of 6 items passed, 196 s
   PASS  rtl          6 of 6 items passed, 199 s
   PASS  lvs          7 of 7 items passed, 224 s
   PASS  coverage     3 of 3 items passed, 285 s
   PASS  macros       11 of 11 items passed, 327 s
   FAIL  electrical   11 of 13 items passed, 420 s
           fail slew/func/SS: 51 pins over; worst rebuffer5035/A 0.4013 ns (at most 0.32), rebuffer5036/A 0.4013 ns (at most 0.32)
           fail slew/shift/SS: 51 pins over; worst rebuffer5035/A 0.4013 ns (at most 0.32), rebuffer5036/A 0.4013 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 421 s
   PASS  slack        36 of 36 items passed, 422 s
   PASS  corners      11 of 11 items passed, 422 s
   PASS  bench        16 of 16 items passed, 492 s
   PASS  routing      6 of 6 items passed, 538 s
   PASS  gatesim      24 of 24 items passed, 775 s
   PASS  power        4 of 4 items passed, 856 s
   FAIL  ir           0 of 2 items passed, 897 s
           fail drop/VDD: 10.627 % (at most 3), 74.4 mV at g_queue[0].u_queue.u_body.u_macro (66.112, 146.4)
           error drop/VSS: VSS is not in one piece; see the check grid
   FAIL  drc          3 of 5 items passed, 993 s
           fail rule/M6.W.2: 26 of 'Max. vertical width of M6 : 640nm' at (45.34, 71.94) in vcp, (77.74, 50.34) in vcp, (45.34, 115.14) in vcp and 23 more; stock blocks have none
           fail rule/V7.M7.EN.1: 7 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (56.14, 135.96) in vcp, (77.74, 29.52) in vcp, (56.14, 29.52) in vcp and 4 more; stock blocks have none
   PASS  mutants      2 of 2 items passed, 1060 s
   PASS  exceptions   3 of 3 items passed, 1717 s
   PASS  clocks       13 of 13 items passed, 1718 s
   PASS  constrained  19 of 19 items passed, 1718 s
   PASS  sdc          21 of 21 items passed, 1719 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for vcp: run once with --record, and commit it
   figures: bench_throughput_pct=99.81 bench_random_throughput_pct=74.91 bench_cycles=24181 synth_cells=46714 die_area_um2=38329 core_area_um2=37896 cell_area_um2=8545.4 wire_length_um=7.4894e+05 power_mw=96.479 period_ns=0.9 setup_slack_ns=0.014942 hold_slack_ns=0.00146 timed_endpoints=43792 exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL vcp (not signed off): 23 passed; failed: structure, grid, ir, drc, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Open after this run, each with its next step:

======================  ===================================================
Check                   Cause and next step
======================  ===================================================
structure               byte-offset bits of the AXI addresses are unread;
                        listed under [[allow]] with the reason
grid                    VSS rails of some row segments reach no strap
ir                      10.6 % on VDD at a queue macro in the channel, so
                        the grid over the channel must be strengthened
drc                     M6 strap width and V7 enclosure in the grid stack
electrical              51 pins over the 320 ps slew limit at SS, to be
                        mended by post-route repair in the ECO stage
record                  runs/signoff.csv is written by a run with --record
======================  ===================================================

Not run on this layout: the project's own skew, stall and broadcast, SLVT and
scan shift checks (they ran on an earlier routed database of the old
floorplan, and run again on the final one).
