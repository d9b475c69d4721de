.. ==========================================================================
.. r36_scan_en.rst: the scan_en tree sized once and kept in the ECO
.. ==========================================================================

r36: scan_en tree in the ECO
============================

r36 lays out the RTL of release 1.3 at both speed grades with the ECO of
commit 8757d39. Each grade was first built from synthesis to the final
layout by ``make THREADS=4 finish`` at commit d732305, the flow before the
change (called *before* below). At 1.11 GHz that build gives a final DEF
identical to r33's, with 166 ``scan_en`` leaf drivers upsized.
The ECO and finish stages then ran again on the same routed database of each
grade by ``make THREADS=4 finish -o build/GRADE/7_route.odb`` at commit
8757d39 (*r36*). A third layout at 1.11 GHz (*trial*) ran the ECO of
d732305 without the upsizing by count, on the same routed database, and
wrote out the slew of every SE pin after its last repair. Sign-off
ran only its electrical check, ``signoff run signoff/vcp.toml --only
electrical -j 2`` (``vcp_1g25.toml`` for the second grade), once on each of
the five layouts and one run at a time.

1 Cause
-------

Case analysis holds ``scan_en`` at 0 in func and at 1 in shift, so the
timer gives its tree no slew, and only a repair with the case lifted sees
it. In the ECO of d732305 the first electrical repair, with the case lifted,
sized the tree on the wires of the route stage's SPEF, and the worst SE pin
of the trial read 285.1 ps after it. The setup, hold and recovery repairs
that follow see no path through the tree. They changed 318 of its 478
cells, 308 of them to a smaller size (94 ``BUFx3`` to ``BUFx2``, 75
``INVx4`` to ``INVx3`` and 52 ``BUFx5`` to ``BUFx3`` among them). Under
incremental global routing a repair also removes the detailed wires of some
of the nets that it changes, and the timer then reads such a net without
any wire until it is routed again. At the ECO's last repair 23 of the 479
tree nets, with 587 SE pins, read 0 fF of wire capacitance, 11 of them
behind a resized driver. That repair therefore read the worst SE pin of the
tree at 207.1 ps, under its 272 ps target, and changed nothing. The router
wired those nets again, and on the extracted wires one leaf (``net254``, a
``BUFx2`` of RVT that drives 19 SE pins through 22.4 fF of wire, as at the
first repair) read 322.5 ps.

The step from the flow's figure to sign-off's is split below at the pin
that sign-off reads worst on the trial layout,
``u_writeback.u_spare_gate.u_cell/SE``. Each row changes one thing against
the row above. Sign-off's timer is OpenROAD with the case analysis kept,
and with sign-off's own SPEF it gives exactly the figure of sign-off's
report.

=====================================================  ==========  =========
Timing of the pin                                      Slew (ps)   Change
=====================================================  ==========  =========
Flow at the ECO's last repair                          139.2
Flow, wires extracted after the ECO                    322.5       +183.3
Sign-off's timer on the same extraction                322.8       +0.3
Sign-off's timer and extraction (sign-off's report)    309.8       -13.0
=====================================================  ==========  =========

At the last repair ``net254`` had no wire and its driver an input slew of
131.9 ps. On the extracted wires it had 22.4 fF of wire, and the input slew
of its driver was 204.6 ps, since the net before it had lost its wire too.

The wire that the last repair did not see explains the gap. The driver
model does not: on one extraction the two timers differ by -1.1 to
+0.8 ps at all 9,764 SE pins. Nor does the input slew at the port: both
timers give the tree's first buffers 45.1 and 45.2 ps from the SDC's
``BUFx4`` driver, and with a ``BUFx2`` driver in its place (87.6 ps) the pin
above moved by under 0.1 ps. Sign-off's extraction reads 0.96 to 1.00 of
the flow's (median 0.98) at the 612 SE pins over 200 ps, so the flow's own
figure errs on the safe side. Trial N of record r31 (under 272 ps in the
flow, 321.9 ps at sign-off) was not built again. The trial of this record
shows a gap of the same kind, 207.1 ps in the flow against 309.8 ps at
sign-off for the worst SE pin of the tree (50 %).

2 Fix
-----

The ECO sizes the tree once, in its first electrical repair with the case
lifted, on the wires of the route stage, and then marks the tree's buffers
and inverters ``dont_touch``, so that the setup, hold and recovery repairs
leave them. That repair keeps a 15 % slew margin (``ECO_SLEW_MARGIN``),
where the flow keeps 5 % elsewhere. With 5 %, trial runs of this ECO read
the worst SE pin at 285.1 ps (1.11 GHz) and 302.2 ps (1.25 GHz) after the
repair, and at 289.0 and 305.2 ps on the extracted wires. With 15 % the
repair resized 5 cells and buffered 2 nets at 1.11 GHz, and resized 5 cells
and buffered 1 net at 1.25 GHz. With 5 % it resized 3 and 2 cells and
buffered 1 net at each grade.

The repair with the case lifted after the recovery and the upsizing of the
leaf drivers by count are gone. The electrical repair after the recovery
runs with ``scan_en`` held and changed nothing at either grade. The hold
repair holds the cells west of the west bank column while it runs, and used
to free all of them afterwards, among them the port delay cells that the
tree stage marks ``dont_touch`` (368 at 1.11 GHz). It now frees only the
cells that it held.

After its detailed route the ECO extracts the wires, reads the slew at every
pin that the tree drives (SE pins, clock gate test enables and the inputs of
the tree's own cells) with the case lifted, and stops if one is over its
limit. The check costs about 12 s. A copy of the ECO of commit c2dcbd0,
which has the check, was run on the trial's routed database without the
upsizing by count, and stopped with this error, as it must:

.. code-block:: text

   eco_extracted scan_en: 478 cells, 9764 load pins, worst slew 322.3 ps at u_writeback.u_spare_gate.u_cell/SE, 19 load pins over the slew limit
   19 scan_en load pins over the slew limit on the extracted wires

Commit 8757d39 added the inputs of the tree's own cells to the check, since
sign-off's worst pin on the 1.25 GHz layout before the change was one of
them (``rebuffer612/A``).

3 Results
---------

The worst slew of the ``scan_en`` tree at SS on each layout is given in the
following table. The flow's figure at the repair is the ECO's last repair of
the tree. The flow's figure on the extracted wires is the ECO's own report
for r36, and for the other layouts the same report read afterwards from the
finish stage's SPEF. The trial's figure at the repair covers the SE pins
alone, and the others every pin that the tree drives. Sign-off's figure is
its worst pin at SS in func and shift, which on every layout is a pin of the
tree. The limit is 320 ps.

======================================  =============  =============  =============  ================
Layout                                  Flow, repair   Flow,          Sign-off       Sign-off
                                                       extracted                     electrical
======================================  =============  =============  =============  ================
1.11 GHz before (166 drivers upsized)   not reported   284.3          276.8          PASS, 13 of 13
1.11 GHz trial (none upsized)           207.1          322.5 (19      309.8          PASS, 13 of 13
                                                       pins over)
1.11 GHz r36                            266.6          259.8          254.8          PASS, 13 of 13
1.25 GHz before (62 drivers upsized)    not reported   284.9          276.6          PASS, 13 of 13
1.25 GHz r36                            269.3          269.3          263.3          PASS, 13 of 13
======================================  =============  =============  =============  ================

The ECO of d732305 reported the five pins of all nets nearest their limits
after its last repair, which were clock pins, and named no SE pin. The ECO
of r36 reported the following.

.. code-block:: text

   1.11 GHz
   eco_scan_en scan_en: 479 cells, 10243 load pins, worst slew 266.6 ps at rebuffer6311/A, 0 load pins over the slew limit
   eco_extracted scan_en: 479 cells, 10243 load pins, worst slew 259.8 ps at rebuffer6311/A, 0 load pins over the slew limit
   1.25 GHz
   eco_scan_en scan_en: 481 cells, 10245 load pins, worst slew 269.3 ps at u_operand.g_operand[0].g_slice[1].value[3]$_DFF_P_/SE, 0 load pins over the slew limit
   eco_extracted scan_en: 481 cells, 10245 load pins, worst slew 269.3 ps at u_operand.g_operand[0].g_slice[1].value[3]$_DFF_P_/SE, 0 load pins over the slew limit

Sign-off's electrical check gave the following lines at SS.

.. code-block:: text

   1.11 GHz before  slew/func/SS 0 pins over; worst g_lane[10].u_lane.g_stage_gate[0].u_gate.u_cell/SE 0.2768 ns (at most 0.32)
   1.11 GHz trial   slew/func/SS 0 pins over; worst u_writeback.u_spare_gate.u_cell/SE 0.3098 ns (at most 0.32)
   1.11 GHz r36     slew/func/SS 0 pins over; worst rebuffer6311/A 0.2548 ns (at most 0.32)
   1.25 GHz before  slew/func/SS 0 pins over; worst rebuffer612/A 0.2766 ns (at most 0.32)
   1.25 GHz r36     slew/func/SS 0 pins over; worst g_queue[0].u_queue.g_core[2].head_value[120]$_DFF_P_/SE 0.2633 ns (at most 0.32)

4 Timing at the ECO
-------------------

The flow's final report on the extracted wires is compared below. Hold is
the same in func and shift at each corner.

=========================================  ==============  ==============  ==============  ==============
Figure                                     1.11 GHz        1.11 GHz r36    1.25 GHz        1.25 GHz r36
                                           before                          before
=========================================  ==============  ==============  ==============  ==============
Setup WNS at SS, func                      +18.5 ps        +23.6 ps        +23.9 ps        +23.9 ps
Hold WNS at SS                             +21.1 ps        +21.6 ps        +31.5 ps        +31.5 ps
Hold WNS at FF                             +11.0 ps        +11.6 ps        +12.2 ps        +12.2 ps
Hold buffers added by the ECO              53              53              39              39
Cells resized by the recovery (down, VT)   3,306           2,961           none            none
                                           (1,599, 1,707)  (1,255, 1,706)
New or resized cells, nets routed again    3,403, 8,557    3,035, 8,209    140, 316        80, 203
Standard cells                             54,071          54,072          54,437          54,437
Standard-cell area                         8,229.5 um2     8,227.6 um2     8,292.4 um2     8,288.8 um2
=========================================  ==============  ==============  ==============  ==============

At 1.11 GHz the recovery no longer shrinks the tree (344 fewer cells taken
down), and the ECO changes 3,035 cells against 3,403. At 1.25 GHz the
recovery resized no cell in either build, so the two differ only in the 62
upsized drivers and in the wider margin of the first repair.

5 Not run or not checked
------------------------

- Sign-off ran only its electrical check. Its slack, power and the other
  groups were not run on r36, so setup and hold above are the flow's
  figures and the power of the larger tree is not measured.
- The own checks (``make checks``) were not run, the ``scan_en`` settling
  check among them, and neither were the proofs of the routed netlists.
- The routed databases were not built again at commit 8757d39. Only the ECO
  and finish stages ran on the routed databases of d732305, whose earlier
  stages the change does not touch.
- The tree is not repaired after the ECO's detailed route. A pin that the
  reroute takes over its limit stops the flow, which no layout here did.
