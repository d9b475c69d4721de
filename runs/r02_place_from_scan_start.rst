.. ==========================================================================
.. r02_place_from_scan_start.rst: placement that started from the scan placement
.. ==========================================================================

r02: timing-driven placement from the scan placement
=====================================================

The placement stage first started from the cells' places of the scan stage
(``-skip_initial_place``) with routability on. The same netlist as r01 then
read:

.. code-block:: text

   place slow: setup WNS -483.3 ps TNS -7508.7 ps
   g_lane[2].u_lane.bc_a[0] (fanout 14, 15.4 fF, 181 ps) -> four FAx1 with
   up to 7.7 fF each (330 ps) -> g_lane[2].u_lane.ex1_sum[11]

The placer had loosened the scan placement and spread the lanes: HPWL rose from
486,570 um (scan placement) to 640,343 um, with cells swollen for routes that
were not yet known. Placing afresh with timing weights gave the table below,
so the stage places from scratch; the chains keep their order, as they are
stitched before it.

==========================  ===========  ===========
Run                         WNS (ps)     TNS (ps)
==========================  ===========  ===========
r02 from the scan places    -483.3       -7508.7
r03 placed afresh           -79.3        -953.4
==========================  ===========  ===========
