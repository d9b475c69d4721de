.. ==========================================================================
.. r35_overflow.rst: global-route overflow traced to its cause
.. ==========================================================================

r35: global-route overflow from its cause
=========================================

r35 traces the overflow of the route stage's first global route in release
1.3 (run r33) to its cause and closes the goal of release 1.4, below 1,521
tracks on both speed grades. The analysis ran ``make route-demand`` on a copy
of r33's tree database, route guides and congestion report. The trials ran
from the synthesized netlists of both grades at commit d732305 (vcp's equals
r33's netlist byte for byte), with the switches of commits 6afa6e2, d69c55b
and a8c376e set on make's command line, each placer seed alone on two
threads, through the tree stage and the route stage's global route and its
repair (``make groute``), in folders of their own. Trials of the routing
reserves ran the route stage again on a trial's tree database, since the
reserves act only there. The final layouts are ``make finish GRADE=vcp`` and
``GRADE=vcp_1g25`` at commit 430a738 from empty build folders, with the
placement trials from seeds 1 to 3 alone (tools/README.rst, section 4) and
four threads, one after the other.

1 Cause
-------

The first global route of r33 ended with 2,098 tracks of overflow, 1,673 on
horizontal gcell edges and 425 on vertical ones. ``make route-demand``
measures the router's capacity of a region by cutting the region out and
reading what the resources lose, and counts the demand from the route guides,
which give each layer's demand within 0.6 % of the router's own report. Two
regions are read: the neck below bank 5's pin edge (x 80.0 to 100.0 um,
y 90.2 to 114.2 um) and the widened south channel (x 38.3 to 162.2 um,
y 2.7 to 90.2 um). Their demand and capacity on r33 are given below.

=====  ========  ======  =====  ========  =======  =======
Layer  Neck      Neck    Neck   Channel   Channel  Channel
       capacity  demand  use    capacity  demand   use
=====  ========  ======  =====  ========  =======  =======
M2     5,930     4,219   71 %   161,010   96,101   60 %
M3     11,304    10,749  95 %   360,209   181,609  50 %
M4     8,638     6,785   79 %   274,406   187,408  68 %
M5     10,590    10,401  98 %   265,988   138,375  52 %
M6     7,706     6,294   82 %   189,002   139,220  74 %
M7     8,304     8,398   101 %  196,880   113,097  57 %
=====  ========  ======  =====  ========  =======  =======

Averaged over a region neither is full. The overflow lies in two narrow
places, the gcell columns of the power grid's M5 straps in the channel and the
reserve strip along bank 5's pin edge at the neck.

1.1 Strap columns
~~~~~~~~~~~~~~~~~

Of the channel's 1,496 tracks of horizontal overflow, 687 lie in the ten
columns, 1.1 um wide, that hold the M5 strap pairs (one pair every 10.8 um),
and 5 in ten columns of the same width midway between them. Both sets carry
the same horizontal demand, but the strap columns keep 57 % of the M4
capacity and 71 % of the M6 capacity, as the following table shows.

======  ============  ============  ======  ============  ============  ======
Layer   Capacity,     Capacity,     Ratio   Demand,       Demand,       Ratio
        strap         between               strap         between
        columns                             columns
======  ============  ============  ======  ============  ============  ======
M2      6,045         7,552         0.80    10,005        8,042         1.24
M4      7,772         13,570        0.57    16,510        16,676        0.99
M6      6,234         8,839         0.71    12,490        12,021        1.04
======  ============  ============  ======  ============  ============  ======

Every rail meets the M5 strap of its net through a stack of vias from M2 to
M5, every 0.54 um along each strap, and the stack's M4 pad stood on the rail,
off the M4 tracks. The stacks from M5 to the M8 straps
land a 0.21 by 0.52 um pad on M6 every 5.4 um along a pair. Every wire that
crosses the channel from west to east passes each strap column, so the
horizontal overflow collects there. The nets through the channel's
overflowed edges are load and store paths (32 %), operand buses (30 %), lane
nets (18 %) and the strip banks' data (11 %).

1.2 Neck
~~~~~~~~

Of the 425 vertical tracks, 272 lie at the neck, 198 of them in the 3 um
strip along bank 5's pin edge, where the flow keeps 60 % of M3 to M5 for the
pins, and 165 in the strip's lowest 3.5 um (y 98.0 to 101.5 um). An edge
there has 13 tracks of vertical capacity, against 19 to 24 just below the
bank's corner (30 of its 35 edges have 13), and carries 14 to 27. The wires that run down the strip are
operand buses (43 % of the nets through the neck's overflowed edges) and lane
nets (47 %) between the upper channel and the lanes below.

1.3 Net groups
~~~~~~~~~~~~~~

The route stage's demand in tracks is split by net group below, horizontal
(H, M2, M4 and M6) and vertical (V, M3, M5 and M7), with each group's share
of the nets through the overflowed edges of each region. A net is put in the
first group that it fits, in the order clock, scan (only scan inputs and
enables as loads), delay cells (a port delay cell or hold buffer on the
net), strip bank data (a pin of bank 1 or 3), operand buses (from or to an
operand register), lanes (from a lane register), and load and store paths
(from the load port or buffer, or to the store buffer or port).

===============================  ======  ======  =========  =========  ========  ========
Net group                        Neck H  Neck V  Channel H  Channel V  Neck      Channel
                                 demand  demand  demand     demand     overflow  overflow
===============================  ======  ======  =========  =========  ========  ========
Strip bank data (banks 1 and 3)  35      0       101,286    45,502     0 %       11 %
Load and store paths             2,921   3,779   68,427     80,332     6 %       32 %
Operand buses                    6,909   9,808   131,255    145,163    43 %      30 %
Lanes                            3,797   11,802  84,056     108,395    47 %      18 %
Scan                             593     190     6,769      9,070      1 %       1 %
Clock                            110     141     6,385      6,920      0 %       1 %
Delay cells                      0       0       162        6,594      0 %       0 %
Other                            2,933   3,828   24,389     31,105     3 %       7 %
===============================  ======  ======  =========  =========  ========  ========

No group dominates the strap columns or the neck. The operand buses and the
lanes cross both places, and the strip banks' data adds a tenth in the
channel. Scan, clock and delay cells are too few to matter.

1.4 Macro grid of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Record r28 found 141 more tracks with the macro grid of release 1.3 and did
not trace them. r33's tree database was given the queue macro grid of
release 1.1 again (the grid script of commit e7b415a, with its own M8 straps
and 0.120 um M5 pairs, at the macro's present place), and the route stage's
first global route was repeated. The overflow by layer of these routes is
given below, with routes of the same tree whose capacity was changed by
small steps.

=============================================  =====  ====  ====  ====  ====  ====  ====
Route of r33's tree database                   Total  M2    M3    M4    M5    M6    M7
=============================================  =====  ====  ====  ====  ====  ====  ====
Release 1.3 grid (r33)                         2,098  660   163   541   141   472   121
Release 1.3 grid, laid again on the tree       2,098  660   163   541   141   472   121
Release 1.3 grid, with ``-allow_congestion``   2,098  660   163   541   141   472   121
Release 1.1 queue macro grid                   1,949  631   144   499   107   500   68
Release 1.3 grid with 0.120 um M5 pairs        2,398  717   208   604   147   605   117
Reserve of M5 0.26 instead of 0.25             2,736  793   282   674   228   584   175
Reserve of M3 0.26 instead of 0.25             2,629  771   266   624   193   604   171
=============================================  =====  ====  ====  ====  ====  ====  ====

The grid of release 1.3 adds 149 tracks on this tree, 106 of them vertical
(42 at the neck), and its wider M5 pairs take 710 tracks of M5 capacity over
the two queue macros. A reserve one hundredth higher on M3 or M5 alone moves
the same route by 531 and 638 tracks, so the grid's share is of the size by
which any small change of capacity moves this router. The grid is therefore
not the cause that the attempts aim at. The spread of one flow over placer
seeds is as large (2,098 to 2,270 tracks on vcp, 2,071 to 2,476 on
vcp_1g25), and every attempt is judged over three seeds.

2 Attempts
----------

Each attempt was run over placer seeds 1, 2 and 3. The following table gives
the first global route's overflow in tracks and the worst setup slack at SS
after the repair on global routes, the last figure of a trial's route log.

=======================================  ===================  ===================  ===================  ===================
Flow                                     vcp, overflow        vcp, setup (ps)      vcp_1g25, overflow   vcp_1g25, setup (ps)
=======================================  ===================  ===================  ===================  ===================
Release 1.3                              2,098 2,156 2,270    11.4 15.1 9.2        2,476 2,071 2,179    -0.5 9.9 8.0
1. Stack pads on the M4 tracks           1,891 1,547 1,776    9.8 18.9 14.4        1,799 2,048 1,836    9.9 16.1 12.1
2. Routability-driven placement, 0.8     1,399 1,363 882      8.1 8.9 12.4         not run              not run
3. Partial blockage at the neck, 30 %    2,509 1,708 1,786    11.0 11.3 18.0       not run              not run
4. Reserve of M6 and M7 at 0.20          1,262 1,283 1,239    13.7 8.7 6.7         1,331 1,221 827      3.7 7.0 14.8
1 and 4                                  545 568 571          9.3 17.0 11.9        683 660 486          12.0 8.8 10.9
1 and 2, chosen                          1,123 734 1,361      9.2 5.7 16.0         919 1,334 1,311      -3.4 9.1 4.4
=======================================  ===================  ===================  ===================  ===================

Attempt 1 aims at the strap columns. The power grid puts the pads of the
rail-to-strap stacks on the M4 tracks (``PDN_RAIL_VIA_ONGRID``), which
leaves the strap columns 16 % more M4 capacity (9,053 tracks on the final
vcp layout against 7,772 on r33). The stacks keep their cuts, and
the power grid check passes on both grades (20 of 20 macro supplies reached,
no failed via), while its bad input with the rail under the south queue
macro still fails as it must. M4's overflow fell from 541 to 549 tracks to
323 to 337 on vcp. On r33's own tree the route read 1,509 tracks. The pads
of the M5 to M8 stacks on the M6 and M7 tracks as well freed 6 tracks of M6
capacity and read 1,710, so they were left out.

Attempt 2 aims at both places through the placer, which swells cells where
its own global routes are congested. At the placer's default target of 1.0
it changed nothing: the three placements equalled release 1.3's byte for
byte. At 0.8 the swelling acts, and the global-route wire grew from 942,000
to 956,000 um to 993,000 to 1,009,000 um. Attempt 3 holds global placement to
30 % in a 10 by 12 um blockage west of the lower corner of bank 5's pin edge.
The vertical overflow fell on seeds 2 and 3 (503 to 265 and 553 to 319
tracks) and rose on seed 1, and the total did not move beyond the spread.
The pin-edge reserve narrowed to 2 um or lowered to 0.40, tried on r33's
tree, read 2,213 and 2,252 tracks.

Attempt 4 weighs the reserves against the overflow per layer. In r33,
detailed routing laid 3 % less wire on M6 and 13 % less on M7 than the first
global route had planned, and 12 % more on M2 and 16 % more on M5. M6 and M7
at 0.20 keep 7 tracks of a gcell edge instead of 6. M2 at 0.40 read 1,626,
1,400 and 1,573 tracks, and the reserve of M4 and M6 moved to M5 and M7
(0.15 and 0.35) read 2,436 on r33's tree. Attempt 4 meets the goal alone, but
it changes the scale on which the goal and release 1.1's 1,883 tracks were
read, and it is not taken.

Attempts 1 and 2 together met the goal on all six trials at release 1.3's
reserves, and they are the change of release 1.4 (commit 430a738).

3 Trial pick
------------

The placement trials now keep the trial whose probe global route, on the
route stage's reserves before the tree is built, reads the lowest overflow.
The following table sets the seed picked by the probe and by the placer's
estimate against the route stage's figures of each set of trials.

=======================================  ===================  ===================  ==============  ==============
Set of three seeds                       Route stage          Probe                Probe picks     Estimate picks
=======================================  ===================  ===================  ==============  ==============
vcp, release 1.3                         2,098 2,156 2,270    1,676 1,555 1,383    2,270           2,098
vcp, attempt 1                           1,891 1,547 1,776    1,304 872 760        1,776           1,891
vcp, attempt 2                           1,399 1,363 882      1,028 767 716        882             882
vcp, attempt 3                           2,509 1,708 1,786    1,679 1,320 1,135    1,786           1,786
vcp, attempts 1 and 2                    1,123 734 1,361      720 463 524          734             1,361
vcp_1g25, release 1.3                    2,476 2,071 2,179    1,868 1,476 1,333    2,179           2,071
vcp_1g25, attempt 1                      1,799 2,048 1,836    1,394 1,393 1,369    1,836           2,048
vcp_1g25, attempts 1 and 2               919 1,334 1,311      556 804 716          919             919
=======================================  ===================  ===================  ==============  ==============

The probe picked the lowest figure of the route stage in three of eight sets
and the highest in one. Its picks average 1,548 tracks, against 1,632 for the
estimate's, 1,691 for the mean of each set and 1,470 for the best. The tree,
the timing repair and the clock nets come after the probe and move the route
as much as the seed does, so neither pick foretells the route stage well.

4 Final layouts
---------------

The final layouts of both grades are compared with r33 in the following
table. The flow's figures come from each build's logs.

==========================================  =======================  ====================  ====================
Figure                                      r33, vcp                 r35, vcp              r35, vcp_1g25
==========================================  =======================  ====================  ====================
First global route, tracks                  2,098                    734                   919
By layer, M2 M3 M4 M5 M6 M7                 660 163 541 141 472 121  132 99 141 66 271 25  162 106 88 83 427 53
Horizontal, vertical                        1,673, 425               544, 190              677, 242
Strap columns, horizontal                   687                      111                   not read
Neck, vertical                              272                      147                   not read
Tightest area, share of the die over 100 %  107 %, 0.9 %             103 %, 0.2 %          105 %, 0.1 %
Congested gcell edges after repair          1,305                    538                   602
Seed kept                                   1, by estimate           2, by probe (463)     1, by probe (556)
Setup at SS after repair on global routes   +11.4 ps                 +5.7 ps               -3.4 ps
Setup at SS after detailed routing          +15.2 ps                 +27.3 ps              +12.7 ps
Router violations, route and ECO            0, 0                     0, 0                  0, 0
Final setup at SS, hold at FF (flow)        +18.5, +11.0 ps          +22.4, +11.8 ps       +21.3, +11.4 ps
Global-route wire                           947,605 um               994,195 um            1,071,411 um
Detailed-route wire                         806,476 um               853,039 um            929,195 um
Standard cells, area                        54,071, 8,229.5 um2      54,033, 8,199.2 um2   54,876, 8,357.0 um2
==========================================  =======================  ====================  ====================

``make check-overflow`` passes on both grades:

.. code-block:: text

   route_overflow: PASS 734 tracks of overflow, below 1521
   route_overflow: PASS 919 tracks of overflow, below 1521

The floorplan check passes 14 of 14 on the placed and the final layout of
both grades, and the power grid check passes on both. On vcp_1g25 the repair
on global routes left -3.4 ps at SS, where release 1.3's flow left -0.5 to
+9.9 ps over three seeds, and detailed routing ended at +12.7 ps.

5 Not checked
-------------

- Sign-off was not run on r35's layouts. Timing, power, static IR drop, DRC
  and LVS are unchecked on them. The stacks keep their cuts, so the grid's
  resistance is unchanged, but the moved pads were not checked by sign-off's
  DRC.
- Routability-driven placement lengthened the detailed-route wire by 5.8 %
  on vcp. The standard-cell power, a goal of both grades (at most 31.70 mW on
  vcp_1g25), was not measured.
- The final builds ran the placement trials from seeds 1 to 3, not the
  flow's four, to stay within six threads. Seed 4 was not tried in any set.
- The route figure of one tree moves by hundreds of tracks with small
  changes of capacity (section 1.4), so each figure above is one sample. The
  chosen flow's highest figure over six trials was 1,361 tracks.
- Attempts 2 and 3 were run on vcp alone.
- The own checks other than the overflow, floorplan and power grid checks
  were not run on r35's layouts.
