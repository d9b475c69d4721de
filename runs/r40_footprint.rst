.. ==========================================================================
.. r40_footprint.rst: equal abstracts of both grades from the placed pins
.. ==========================================================================

r40: abstracts of both grades from the placed pins
==================================================

r40 wrote the LEF abstract and netlist of both grades again, with
``flow/views.tcl`` of commit 1056dbe, from the final databases of the
release run r39 (``9_final.odb`` of ``vcp`` and ``vcp_1g25``, commit dcfa5ba),
and ran the LEF check, the footprint comparison and the bad inputs of the
footprint checks on them. Nothing was placed or routed again. The checks ran
at commit d441dde, each grade's views and LEF check on 2 threads, and took
32 s in all.

1 Cause and fix
---------------

In r39 the abstract added to each pin the pieces of its own routed wire
inside the pin's access window, and kept the wire of other nets there as
obstructions. The two grades route those stubs differently, so 344 of 1,086
pins and the obstructions of M4 to M7 differed, and a top wire that ends on
a stub of one grade can miss the pin of the other.

Each pin is now written as the floorplan placed it, and each window is
obstructed from the pins alone, so the abstract no longer depends on the
routing. Only the pin's lane stays open inside its window: the pin, the
layer's minimum spacing to either side and one track past its inner end.
The rest of the window is obstructed with the layer's minimum width as the
design rule width of the obstruction. The views script stops where the
block's metal in a window would break this, that is a shape under the
obstruction wider than the layer's minimum width, metal of another net in a
lane, or a pin's own wire off its track in the lane. The route stage was not
changed, since the layouts of r39 hold no such shape.

The abstracts of both grades are equal byte for byte, and the netlists equal
those of r39.

.. code-block:: text

   views: 1084 access windows on M4, M5, M6, M7, obstructed less their pins' lanes in 2720 rectangles
   views: 698 block shapes inside the windows under their obstructions, 2345 of the pins' own nets in their lanes
   views: 3529 obstructions, none in the notch, 1084 signal pin shapes, the placed pins, at the spacing of their layer or more from them, supply pins on M9 alone

``vcp_1g25`` held 656 shapes under the window obstructions and 2,274 in the
lanes.

2 LEF check and comparison
--------------------------

``make check-lef`` passed at both grades with the same lines.

.. code-block:: text

   lef_top: west   400 pins on M4,M6    0 blocked by the abstract,  400 routed
   lef_top: north  110 pins on M5,M7    0 blocked by the abstract,  110 routed
   lef_top: south  541 pins on M5,M7    0 blocked by the abstract,  541 routed
   lef_top: east    33 pins on M4,M6    0 blocked by the abstract,   33 routed
   lef_top: 0 router violations (build/vcp_1g25/views_check/lef_top_drc.rpt), 0 nets unrouted, 1 s
   lef_top: PASS 1084 pins routed, 0 violations

The same abstract of ``vcp`` with the design rule width taken off the window
obstructions gave 2,157 violations in the LEF check (2,154 of metal spacing),
because the router then spaces a wire on the pin's track from the
obstruction as from wide metal.

``make compare-footprints`` now also compares the area obstructed inside
every access window of both abstracts, and fails on any difference there.

.. code-block:: text

   FIGURE footprint_pins_differing 0
   FIGURE footprint_windows 1084
   FIGURE footprint_windows_differing 0
   compare_footprints: PASS build/vcp_1g25/views/vcp.lef against build/vcp/views/vcp.lef: SIZE 196.56 BY 195, FOREIGN vcp 0 0, ORIGIN none and CLASS BLOCK equal; 1086 pins equal in direction, use, layers and 1119 shapes; obstructions equal in 1084 access windows; every obstruction shape equal on 24 layers

The same comparison of the two abstracts that r39 handed off fails:

.. code-block:: text

   FIGURE footprint_pins_differing 344
   FIGURE footprint_windows_differing 268
   compare_footprints: FAIL build/vcp_1g25/r39_views/vcp.lef against build/vcp/r39_views/vcp.lef: 344 of 1086 pins differ (...); obstructions differ in 268 of 2054 access windows (...)

The comparison of pin names, directions, sides and order for the compact
level (``make compare-pin-order``) has no compact abstract yet and fails for
that. Given the abstract of ``vcp_1g25`` or of ``vcp`` as the other, it
passes with 400, 110, 541 and 33 pins on the west, north, south and east
edges.

The comparison opens a window at every pin shape on the die edge, so the
count of r39 includes the windows of routed stubs that reach the edge. The
following table compares the abstracts of r39 with those of r40.

=========================================  ==================  ==================
Figure                                     r39                 r40
=========================================  ==================  ==================
Pins differing between the grades          344 of 1,086        0 of 1,086
Access windows differing                   268 of 2,054        0 of 1,084
Obstruction layers differing               4 (M4 to M7)        0
LEF check, both grades                     PASS, 0 violations  PASS, 0 violations
=========================================  ==================  ==================

3 Bad inputs
------------

Each footprint check failed on its bad input at both grades. The lines of
``vcp`` follow, and those of ``vcp_1g25`` differ only in the file names.

.. code-block:: text

   case-footprints: PASS fails as it must: compare_footprints: FAIL build/checks/grades/lef_pin_moved.lef against build/vcp/views/vcp.lef: 1 of 1086 pins differ (axi_araddr[0])
   case-footprints-window: PASS fails as it must: compare_footprints: FAIL build/checks/grades/vcp_lef_window_opened.lef against build/vcp/views/vcp.lef: obstructions differ in 1 of 1084 access windows (ld_ready[7])
   case-pin-order: PASS fails as it must: compare_footprints order: FAIL build/checks/grades/vcp_lef_pin_order_changed.lef against build/vcp/views/vcp.lef: 1 of 1084 pins on another side (scan_out[0]); order differs on the south side from ld_ready[7]
   case-views-window: PASS fails as it must: ... views: 2 block shapes in the access windows that the abstract would not stand for: {VSS M7 39.424 0.09 39.456 0.13 in the lane of pin ld_ready[7]} {VSS M5 39.216 0.1 39.264 0.17 wider than the layer's minimum width}
   case-lef: PASS fails as it must: lef_top: FAIL 1084 pins under or beside an obstruction

4 Not checked
-------------

The LEF check routes each top net straight onto its own pin. It does not
route other nets of the top past the windows, so the claim that no wire of
another net fits into a lane rests on the layer's spacing rules, not on a
route. The other views (GDS, Liberty, SPEF, SDC) were not written again,
sign-off did not run, and ``make check-cases`` was not run as a whole. A new
layout can put metal into a lane that r39's layouts leave free, and the
views script then stops rather than write the abstract.
