.. ==========================================================================
.. r17_hold_eco.rst: pin-edge reserve, hold ECO and final timing
.. ==========================================================================

r17: routed with the pin-edge reserve, hold ECO, final views
============================================================

r17 is the flow of r16 with a global-route reserve along the pin edge of
every bank (a strip of 3 um into the channel, 60 % of the capacity of M3,
M4 and M5 taken away), and with a new ECO stage between routing and the
final views. The whole flow ran from the floorplan to the merged GDS.

Detailed routing ended with no violation, against 87 in r16. Global routing of the
repaired design still reports 14,167 congested gcell edges against its
reserves, which the detailed router absorbs.

The final report of r14 extracted the wires but never passed them to the
timer, which sees extracted parasitics only through a SPEF: its final
slacks (hold -28.5 ps at SS and -43.8 ps at FF) were taken without wire
load. The route stage now writes ``7_route.spef`` after its database, since
extraction drops the router's patches, and both the route and the final
stage read the SPEF once for each corner. On that SPEF the routed layout
already met hold, by 2.6 ps at FF.

``flow/eco.tcl`` reads the routed database and its SPEF, repairs slew and
load, then hold at both corners with a margin of 5 ps, and setup where it
misses. Only new and resized cells are legalized (the others are locked for
the step), the wires of every net whose cells or pins changed are removed,
and the incremental global route and a detailed route wire them again. The
scan enable tree is constant under case analysis in both modes, so the
timer gave it no slew and repair passed it by, while sign-off found 51 pins
over the 320 ps limit on it in r14 (``rebuffer5035/A`` 401 ps). The ECO
lifts that case for its electrical repair alone: four drivers were resized
and one buffer added, and no slew or load violation is left with the case
lifted.

.. code-block:: text

   eco_before slow: setup WNS 16.9 ps TNS 0.0 ps, hold WNS 10.4 ps TNS 0.0 ps
   eco_before fast: setup WNS 198.2 ps TNS 0.0 ps, hold WNS 2.6 ps TNS 0.0 ps
   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0032] Inserted 1514 hold buffers.
   eco: 1590 new or resized cells, 3106 nets routed again
   eco detailed route: 0 violations
   final slow: setup WNS 16.9 ps TNS 0.0 ps, hold WNS 21.0 ps TNS 0.0 ps
   final fast: setup WNS 198.2 ps TNS 0.0 ps, hold WNS 5.4 ps TNS 0.0 ps
   final: 56966 standard cells, 8474.6 um2, SLVT 4.5 %

No end missed hold before the ECO (worst +2.6 ps at FF). The repair
reported 8 ends against its margin and inserted 1,514 buffers, which lift
the ends under 5 ps to the margin; why it took that many buffers for so
few reported ends was not examined. The clock skew check on
the final DEF passes at both corners, with the banks at the early edge of
the window:

.. code-block:: text

   clk               9459 sinks (9445 register, 12 macro, 2 latch): insertion 233.6 to 287.0 ps, skew 53.4 ps
   axi_clk            175 sinks (175 register): insertion 245.3 to 248.3 ps, skew 3.0 ps
                        12 macro pins alone: insertion 234.1 to 253.8 ps
   clock_skew slow: PASS 53.4 ps in clk, 53.4 ps across clk and axi_clk (limit 60 ps, 9634 sinks, 128 clock gate pins left out)
   clock_skew fast: PASS 35.5 ps in clk, 35.5 ps across clk and axi_clk (limit 60 ps, 9634 sinks, 128 clock gate pins left out)

The table compares the routed layouts. Slacks are from extracted parasitics
read for each corner, except those of r14 (no wire load, see above) and
r16 (extracted with its 87 shorts allowed).

==========================  ==========  ==========  ==========  ==========  ==========  ========
Figure                      r14         r16         r17 routed  r17 final   limit       unit
==========================  ==========  ==========  ==========  ==========  ==========  ========
setup WNS, SS               +21.9       +40.9       +16.9       +16.9       0           ps
hold WNS, SS                -28.5       +15.4       +10.4       +21.0       0           ps
hold WNS, FF                -43.8       +3.2        +2.6        +5.4        0           ps
skew over both clocks, SS   75.8        55.8 [2]_   -           53.4        60          ps
skew over both clocks, FF   45.0        -           -           35.5        60          ps
router violations           0           87          0           0           0
standard cells              57,710      55,384      55,451      56,966      -
==========================  ==========  ==========  ==========  ==========  ==========  ========

.. [2] From the arrivals at every sink of the routed database, the same
   measure as the skew check, not from the check itself.

The final layout passes the floorplan check (14 items, utilization 64.6 %
of the L with the hold buffers) and is shown in ``r17_final.png``.

The router's own tree repair (tools/README.rst, section 4), aimed at 40 ps
of skew, was tried on the routed tree at the start of the ECO, on a copy of
this build. By its own measure (early and
late derates together) the skew of ``clk`` went from 71.8 to 69.6 ps in its
one round, but hold fell to -3.8 ps, so the round was undone. It is not in
the flow.

Sign-off was run on the final views for slack and electrical alone
(``--only slack,electrical``). Slack passes all 36 items, with a setup
slack of 18.4 ps and a hold slack of 3.6 ps, 1.8 ps under the flow's own
figure at FF. Every slew item passes, and the electrical group fails only
because ``signoff/pending`` still lists the slew miss of r14:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 195 s
           fail pending/slew/*: nothing fails under the pending row vcp:electrical:slew/*: remove the row
   PASS  slack        36 of 36 items passed, 196 s
   figures: period_ns=0.9 setup_slack_ns=0.018433 hold_slack_ns=0.003626

Not run here: the other groups of sign-off, the other checks of
``make checks``, and the equivalence check of the final netlist. The latest registers at SS (287.0 ps) are
gated registers of the queues and core ports, so the window keeps only
6.6 ps of the limit. Setup at SS keeps 16.9 ps.
