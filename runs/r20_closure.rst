.. ==========================================================================
.. r20_closure.rst: slew, hold ECO, shift-mode reports and skew
.. ==========================================================================

r20: slew, hold ECO, shift mode and skew at the frozen outline
==============================================================

r20 is the flow of r19 with four changes: the ECO repairs slew with a margin
and may swap a scan flop to another threshold voltage, its hold repair no
longer pads ends that already meet its margin, the stages from the clock tree
on report shift mode beside functional mode and the ECO repairs both, and the
ECO and the final stage read the extracted parasitics ahead of the
constraints. The flow ran from synthesis to the
merged GDS. Synthesis, placement, the clock tree and the repair on global
routes gave the same databases as r19 (``1_synth.v``, ``4_scan.odb``,
``5_place.odb``, ``6_cts.odb`` and ``7_groute.odb`` compared byte for byte).
The detailed route came out slightly apart (SS setup +19.6 ps against
+22.8 ps after routing, FF hold -0.5 against -0.8 ps), and the rest of the
changes below come from the ECO. The final layout is in
``/var/cache/vcp-closure/vcp`` and its copy in
``/var/cache/vcp-closure/best_r20``.

1 Slew
------

Both pins over the 320 ps limit at SS in r19 sit on one net. The scan flop
``g_queue[1].u_queue.second[10]`` was placed in the rows west of the west bank
column, and its QN drives logic in the channel. The routed net is 127 um long
(bounding box 2.8 to 56.3 um in x, 100.3 to 128.5 um in y), since it climbs
over the banks and detours on M6. The ECO's repair saw it on extracted wires
but could not mend it: the flop may not be resized (``SDF*`` is barred), the
rows west of the bank column are full, and the buffer it added was legalized
at the far end (``wire11708`` at x = 39.4 um). The estimate on global routes,
where the route stage repairs, reads the net at 160 ps against sign-off's
341 ps, so no earlier stage saw it either. The r19 ECO log shows the miss:

.. code-block:: text

   [WARNING RSZ-9430] The slew limit, less the margin, is still not met at 1 driver(s) or their loads,
   such as g_queue\[1\].u_queue.second\[10\]$_DFF_P_/QN.

The ECO may now swap a scan flop to the LVT or SLVT cell of the same size,
which keeps its place, and it repairs with a slew margin of 5 %. On the r19
layout the flow's extraction read slew at SS at most 4.4 % lower than
sign-off's at the 1,327 pins over 200 ps (99th percentile 2.4 %), and 11 %
higher at the failing net (378 against 341 ps), because its wire capacitance
is higher (22.5 against 20.1 fF on that net). The repair swapped the flop to
``SDFHx1_ASAP7_75t_L`` and buffered the channel end.

A first try freed the larger scan flops (``SDFHx2`` to ``SDFHx4``) instead.
The repair sized the flop up, and the legalizer moved it 38 um east across the
bank column, since no site was free where it stood. Input and hold buffers
that the repair grew in the same rows moved the same way, and the ECO's
detailed route ended with 60 violations at the east edge of the column. The
ECO now also keeps the area of every cell that it sizes
(``set_opt_config -limit_sizing_area 1.0``).

The table compares the slew at SS from sign-off (``--only slack,electrical``).

===================================  ==========  ==========  ==========  ======
Figure                               r19         r20         limit       unit
===================================  ==========  ==========  ==========  ======
``second[10]`` QN                    331.0       265.2 [1]_  320         ps
load of that net                     341.4       277.7 [1]_  320         ps
worst pin, func and shift            341.4       304.1       320         ps
pins over the limit, func and shift  2 and 2     0 and 0     0
===================================  ==========  ==========  ==========  ======

.. [1] Timed on the r20 layout with sign-off's SS parasitics in the router's
   timer, since sign-off reports the worst pin alone.

The worst pin of r20 is ``u_writeback.st_data[213]$_DFF_P_/D``. The pending
row of the slew item is removed.

2 Hold
------

The r19 ECO found 63 ends under its 5 ps margin and inserted 1,702 buffers.
Each buffer was traced to the first end it reaches, and that end's hold
slack at FF before the ECO was read from the routed SPEF. The repair's
default pads ends that already meet the margin as well, and 1,622 of the
buffers went to ends that met it by 5 to 30 ps, most of them scan inputs.
With the router's option for missed ends alone (tools/README.rst, section
4) it pads only the ends under the margin. The count
by path class follows.

=============================  ==========  ==============  ==========
End of the buffered path       r19 ECO     of these, met   r20 ECO
                                           5 ps before
=============================  ==========  ==============  ==========
scan input (SI)                1,402       1,399           1
register D                     260         223             31
input of a logic or buffer     40          not read        2
total                          1,702                       34
=============================  ==========  ==============  ==========

All r19 ECO buffers were for FF, since every end met the margin at SS (worst
5.1 ps). The r20 ECO times both modes and found 36 ends under its margin at
FF. Its 34 buffers all sit on port paths: 26 end at core port registers, six
at load data registers of ``u_regfile`` and two at input buffers. The stages
before the ECO are unchanged. The tree stage inserted 2,681 hold buffers and
the route stage 589. Of the tree stage's buffers 1,349 end at a register D,
1,099 of them at core port registers, which are the latest sinks of the tree
(section 4).

The ECO's margin comes from the r19 layout timed with the flow's own
extraction and method against sign-off's parasitics. At the ends that
sign-off put within 10 ps of a miss (276 in func, 343 in shift) the flow read
hold at FF at most 3.6 ps better than sign-off (99th percentile 3.1 ps), so
``ECO_HOLD_MARGIN`` is 4 ps. Over all 11,000 ends within 40 ps the largest gap
was 6.4 ps, at ends with 15 ps or more to spare. ``HOLD_MARGIN`` stays at 5 ps
for the tree and the global routes: there the estimate read hold at most 5 ps
better than sign-off at 97.8 % of those ends, and the ECO takes the rest.

.. code-block:: text

   eco_before fast: setup WNS 221.0 ps TNS 0.0 ps, hold WNS -0.3 ps TNS -0.3 ps
   eco_before shift fast: setup WNS 4682.5 ps TNS 0.0 ps, hold WNS -0.4 ps TNS -0.4 ps
   [INFO RSZ-0046] Found 36 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 34 hold buffers.
   eco: 66 new or resized cells, 122 nets routed again
   eco detailed route: 0 violations

The table gives the hold slack at FF. r19 had no flow figure for shift mode.

=============================  ==========  ==========  ======
Figure                         r19         r20         unit
=============================  ==========  ==========  ======
ECO hold buffers               1,702       34
flow, func FF                  +4.1        +3.9        ps
flow, shift FF                 -           +3.8        ps
sign-off, func FF              +4.70       +3.06       ps
sign-off, shift FF             +3.74       +2.74       ps
standard cells (final)         57,132      55,470
cell area (final)              8,534.7     8,409.4     um2
=============================  ==========  ==========  ======

The worst end at sign-off is ``g_core[6].u_port.ingress_data[4]$_DFF_P_/D``
from ``core_op_data[280]``, in both modes, 1.1 ps under the flow's worst
figure.

Two tries with a margin of 6.5 ps (the largest gap over all ends) failed. The
rows west of the bank column are full, so the ECO put 102 of its 118 buffers
for the port registers there east of the column, and each crosses the banks
twice. Its detailed route ended with 46 violations at the east edge of the
column (M6 shorts). Raising the hold margin on global routes to 8 ps to move
that work ahead of the full route cost setup: 911 buffers at that stage, and
-32.3 ps at SS after detailed routing.

3 Shift mode
------------

``report_stage`` now reports every timing scene: functional mode at ``slow``
and ``fast``, and from the clock tree on shift mode (``constraints/vcp_shift.sdc``)
at ``shift_slow`` and ``shift_fast``. It adds the slew count, hold at FF into
the scan inputs and into and out of the two lockup latches, and shift setup at
SS. The tree stage and the repair on global routes time shift mode only after
their repairs. In a try that timed it in the tree stage's repair, with the
port references also picked on estimated wires, the hold buffers packed the
west rows (RSZ-9481) and global routing stopped with GRT-0116. In a try that
timed it in the repair on global routes in the same way, setup repair undid
its moves and left -98 ps at SS. The ECO repairs both modes. Parasitics are read before the
constraints in the ECO and the final stage, because the port delays take
their reference register from the clock arrivals that the constraints see.

.. code-block:: text

   cts shift fast: setup WNS 4679.2 ps TNS 0.0 ps, hold WNS 5.1 ps TNS 0.0 ps
   routed shift fast: setup WNS 4679.6 ps TNS 0.0 ps, hold WNS 2.0 ps TNS 0.0 ps
   final shift slow: setup WNS 4500.6 ps TNS 0.0 ps, hold WNS 11.7 ps TNS 0.0 ps
   final shift fast: setup WNS 4682.1 ps TNS 0.0 ps, hold WNS 3.8 ps TNS 0.0 ps
   scan_lockup_15/D (DLLx1_ASAP7_75t_L)  166.22  209.79   43.57 (MET)
   scan_lockup_14/D (DLLx1_ASAP7_75t_L)  167.96  226.12   58.16 (MET)

The worst chain hold at FF in the final report is
``g_core[5].u_port.back[2]$_DFF_P_/SI`` at +4.5 ps. Paths out of the lockup
latches keep half a cycle. The table gives sign-off's shift-mode slacks.

====================  ==========  ==========  ======
Figure                r19         r20         unit
====================  ==========  ==========  ======
setup, SS             4,495.9     4,498.3     ps
hold, SS              15.5        11.5        ps
setup, FF             4,679.7     4,680.0     ps
hold, FF              3.74        2.74        ps
====================  ==========  ==========  ======

4 Skew
------

The clock tree is that of r19, and the skew check on the final DEF passes at
both corners:

.. code-block:: text

   clk               9459 sinks (9445 register, 12 macro, 2 latch): insertion 254.8 to 308.9 ps, skew 54.1 ps
                     earliest u_regfile.g_bank[6].u_bank.u_macro/clk (macro), latest g_core[2].u_port.ingress_data[31]$_DFF_P_/CLK (register)
                        12 macro pins alone: insertion 254.8 to 271.2 ps
   clock_skew slow: PASS 54.1 ps in clk, 54.1 ps across clk and axi_clk (limit 60 ps, 9634 sinks, 128 clock gate pins left out)
   clock_skew fast: PASS 30.6 ps in clk, 30.6 ps across clk and axi_clk (limit 60 ps, 9634 sinks, 128 clock gate pins left out)

The table lists the sinks that set the window.

============  ==========  ==========================================  ======================================
Corner        skew        earliest sink                               latest sink
============  ==========  ==========================================  ======================================
SS, r19       54.0 ps     ``scan_lockup_15/CLK`` (254.7 ps)           ``g_core[2].u_port.ingress_data[31]``
SS, r20       54.1 ps     ``u_regfile.g_bank[6]`` clock (254.8 ps)    ``g_core[2].u_port.ingress_data[31]``
FF, r20       30.6 ps     ``u_scoreboard.busy[289]`` (151.1 ps)       ``g_core[2].u_port.ingress_data[31]``
============  ==========  ==========================================  ======================================

The late edge is set by the core port registers. They stand in the rows west
of the west bank column behind their port clock gates, with two buffer levels
after each gate (about 70 ps at SS). The early edge is
set by the bank clock pins, which the tree builder puts early on purpose, and
by the lockup latches. The window moves if the port registers' branches
change: a rebuilt or differently placed gated branch there, or an ECO that
moves these registers, shifts the late edge by tens of picoseconds. A
change that brings the banks earlier than 254 ps widens it from below. The
same late branches make the core inputs need up to about 35 ps of hold at
FF, which is where most of the tree stage's hold buffers go.

5 Checks and sign-off
---------------------

Sign-off was run on the final views for slack and electrical alone, first
with the old pending row (``build/signoff/closure-1``), then without it
(``closure-2``):

.. code-block:: text

   closure-1:
   FAIL  electrical   13 of 14 items passed, 412 s
           fail pending/slew/*: nothing fails under the pending row vcp:electrical:slew/*: remove the row
   closure-2:
   PASS  electrical   13 of 13 items passed, 412 s
   PASS  slack        36 of 36 items passed, 413 s
   figures: period_ns=0.9 setup_slack_ns=0.038605 hold_slack_ns=0.002744

``make checks`` passed on the final layout (exit 0), and so did the floorplan
check on ``9_final.def``:

.. code-block:: text

   clock_skew slow: PASS 54.1 ps in clk, 54.1 ps across clk and axi_clk (limit 60 ps, 9634 sinks, 128 clock gate pins left out)
   clock_skew fast: PASS 30.6 ps in clk, 30.6 ps across clk and axi_clk (limit 60 ps, 9634 sinks, 128 clock gate pins left out)
   slvt_share: PASS 5.6 % SLVT of 55611 standard cells (limit 32 %)
   stall_broadcast slow: PASS stall setup slack 112.5 ps, broadcast setup slack 134.0 ps, hold 161.4 and 187.9 ps
   stall_broadcast fast: PASS stall setup slack 449.1 ps, broadcast setup slack 510.1 ps, hold 74.1 and 82.7 ps
   scan_shift: PASS 16 chains of 601 to 602 flops shift 730 bits each, in order and with the traced inversion
   reset_x netlist: PASS 0 of 416 cycles after both resets with an unknown control output (4 retires, 1 stores, 1 load beats, AXI write and read done)
   clock_slew: PASS no set_max_transition -clock_path in constraints/*.sdc, so nothing to measure
   PASS utilization: 64.4 % of the L (target 62 %, placement may add 6)
   floorplan check: 14 passed, 0 failed

6 Open and unchecked
--------------------

- The rest of sign-off and the equivalence check of the final netlist were
  not run on r20.
- The rows west of the west bank column are full from the clock tree on. Any
  cell that the ECO adds or grows for an end there is placed across the bank
  column, which is what failed the tries above. The cause is the late clock of
  the core port registers, which was not changed.
- The repair on global routes now reads -53.3 ps at SS in its report, where
  r19 read -36.9 ps on the same database. A fresh global route of that
  database reads -30.0 ps with and without shift mode, so the difference was
  not explained. The routed and final figures are not affected.
- The router's extraction and sign-off's differ (22.5 against 20.1 fF on the
  net of section 1). The margins above cover the measured gap, not its cause.
- The margins were measured on the r19 layout. The sign-off hold of r20
  (+2.74 ps) is 1.1 ps under the flow's worst figure (+3.8 ps), within them.
- After the run, only comments of the flow scripts were edited before the
  commit.
