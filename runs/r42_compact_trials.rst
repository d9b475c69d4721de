.. ==========================================================================
.. r42_compact_trials.rst: floorplan trials of the compact derivative
.. ==========================================================================

r42: floorplan trials of the compact derivative
===============================================

r42 chose the bank arrangement and the queue macros' places of
``vcp_compact`` (Design Specification, section 19) by the placement trials'
probe, the placer's own global route of the placed design before the tree
(``flow/probe_route.tcl``), as record r35 judged ``vcp``'s. Each trial ran
synthesis, floorplan, grid, scan and placement with ``GRADE=vcp_compact``
in a build folder of its own (``build/cx1`` to ``build/cx9``), with the
settings below given on make's command line, three or four placer seeds at
2 threads each. Two trials went on through the route stage. The flow was
that of commits 1bba5c9 to 4ca1119 with the working changes that became
9b33a62 and c4bfb18; the hold margin, bank lead and ECO of release 1.5 were
not yet in it.

1 Trials
--------

The probe overflow of each seed is given in tracks in the following table.
Four and four is the arrangement with four banks in each column and the
east column at the east edge below the notch (outline 126.468 x 272.49
um), five and three the chosen one with bank 7 on the west column (142.344
x 242.1 um). Density 0.52 is the least that the placer accepts, to which
it raised every lower setting (0.45 and 0.50 gave the same placement).

=====  ==============  ===================================  ========  =========================
Trial  Arrangement     Queue macros, other settings          Density   Probe overflow, seeds 1-4
=====  ==============  ===================================  ========  =========================
first  four and four   0.75 H (cap) and 0.25 H (channel)     0.60      3,731, 3,733, 3,410, 3,123
cx1    four and four   both in the cap, 0.86 and 0.78 H      0.60      3,175, 4,168, 3,463
cx2    four and four   as cx1, west column at the core edge  0.60      4,330, 5,357, 3,526
cx3    four and four   as cx1                                0.52      2,755, 2,945, 2,829
cx5    five and three  0.75 and 0.25 H                       0.60      2,204, 2,549, 1,409
cx4    five and three  0.75 and 0.25 H                       0.52      1,204, 1,508, 1,939
cx8    five and three  as cx4                                0.52      seed 4: 1,373
cx6    five and three  both in the upper channel, 0.86 and   0.52      1,487, 1,270, 1,432
                       0.76 H
cx9    five and three  as cx6                                0.52      1,487, 1,270, 1,432, 1,303
=====  ==============  ===================================  ========  =========================

With four banks in each column the channel is 53.9 um wide for 192 um,
and the probe read 49.7 % of the capacity used against 42.1 % on ``vcp``
(r39, seed 1), with the channel's mean demand on M5 to M7 about 40 % above
``vcp``'s. The tightest gcells lay at the corners of the south queue macro
in the channel's middle. Moving both queue macros above the columns (cx1)
changed little, and taking the west strip into the channel (cx2) made it
worse, because the core port cells then moved into the channel. The
least density took 300 to 1,200 tracks off.

Five banks west and three east widen the main channel to 69.7 um beside
rows 0 to 2, and every probe fell by about half. With the south queue
macro in the main channel's middle (cx4, cx8) the tightest gcell lay at
its west or north-east corner on seeds 1 and 2, and the seeds spread from
1,204 to 1,939. With both macros in the upper channel (cx9) all four seeds
lay between 1,270 and 1,487, below the goal of 1,521 before the tree.

.. code-block:: text

   cx4 seed 1: [INFO GRT-9011] Tightest area (76.4, 67.3) (78.7, 69.5) um: 106% of what detailed routing can fill; 1.5% of the die is above 100%.
   cx4 seed 2: [INFO GRT-9011] Tightest area (73.0, 58.1) (75.2, 60.4) um: 114% of what detailed routing can fill; 1.4% of the die is above 100%.
   cx4 seed 3: [INFO GRT-9011] Tightest area (65.0, 164.2) (67.3, 166.4) um: 110% of what detailed routing can fill; 2.6% of the die is above 100%.

2 Route stage
-------------

cx3 (seed 1) and cx4 (seed 1) went on through the tree and the route
stage. The route stage's first global route, which ``make check-overflow``
judges, read the following.

=====  ================  ==================  =====  ==================================
Trial  Probe (tracks)    First global route  Ratio  Detailed route
=====  ================  ==================  =====  ==================================
cx3    2,755             3,127               1.13   stopped, arrangement rejected
cx4    1,204             1,349               1.12   0 violations, setup +22.5 ps, hold
                                                    +3.4 ps at FF before the ECO
=====  ================  ==================  =====  ==================================

On r39 the ratio was 1.35 for ``vcp`` and 2.0 for ``vcp_1g25``. cx4's
tightest area at the route stage again lay at the south queue macro's
west edge (70.7, 58.1 um).

3 Decision
----------

The derivative takes five banks west and three east, with both queue macros
in the upper channel at 0.86 and 0.76 H and a uniform density of 0.52
(commits 9b33a62 and c4bfb18). The flow keeps the lowest of four seeds.
The scaled copy of ``vcp`` (section 19.1 of the specification) was not
placed, and cx9 was not routed before the release flow took its settings.
