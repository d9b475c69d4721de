.. ==========================================================================
.. r18_power_grid.rst: power grid rebuilt for VSS, IR drop and rules
.. ==========================================================================

r18: the power grid from the rails to the M9 pins
=================================================

The first full sign-off of the r14 layout found the VSS grid cut off from its
M9 pins, 10.6 % of static drop on VDD at queue macro 0, and 33 rule markers
in the grid stack (M6.W.2 and V7.M7.EN.1). All three came from the M5 to M8
stacks.

Cause
-----

Every VSS M8 strap (y 3.74 to 5.34 um, repeating at 21.6 um) overlapped a
VDD M6 strap (y 3.48 to 3.768 um) by 28 nm, at the same pitch. The grid
generator therefore dropped every VSS stack: ``3_pdn.odb`` held 138 VDD
stacks and no VSS stack, and ``check_power_grid`` reported the whole VSS
mesh as one part with no cell pin. The 1.6 um M8 straps also made each M6
landing pad 1.6 um tall, over the 0.64 um that M6.W.2 allows.

The drop at the queue macros followed from the supply of a small block. The
workload gives each queue macro 6.1 mW from Liberty, to which the 1 mW of
the requirement is added, so about 10 mA enters one M4 pin. Only one VDD M5
strap crossed it, 10 um from the nearest M8 stack. In the channel the
0.12 um M5 straps ran 21.6 um between stacks, which cost 20 to 25 mV.

Changes
-------

``flow/pdn.tcl`` and the grid settings now build:

* M8 straps of 0.544 um every 5.4 um, the nets alternating, so that each
  landing pad stays under the M6 width rule, and M6 straps midway between
  them, so that no pad touches a strap of either net;
* M9 pin straps of 1.6 um every 5.4 um (17 VDD and 18 VSS pin shapes), one
  pair straddling the middle of the channel over the queue macros;
* M5 pairs of 0.216 um at 10.8 um, laid symmetrically about the channel
  middle as found from the bank positions, so that the outer pairs stand
  about 6 um from the bank pins;
* a grid of its own for each queue macro: three M5 pairs over its M4 pins
  and M8 straps every 1.6 um, tied to the M9 pair above.

``PDN_STRAP_PITCH`` stays 10.8 and ``PDN_MESH_PITCH`` goes from 21.6 to
10.8 um.

Results
-------

The layout was rebuilt from the floorplan with ``make finish THREADS=6``.
Detailed routing left 54 violations, so the route stage stopped, and the
final views were then written from that routed database (``make -o
build/vcp/7_route.odb finish``). Extraction refused the shorted nets, so
``6_final.gds`` was merged by the command of the Makefile. Sign-off was run
with ``--only grid,power,ir,drc,routing``:

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  power        4 of 4 items passed
   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 3.1451 % (at most 3), 22 mV at input4457 (50.031, 0.81)
   FAIL  routing      4 of 13 items passed
         fail rules/Short/M6: 30 ... _009623_ and _018842_ at 38.348 94.992 um ...
   FAIL  drc          3 of 5 items passed
         fail rule/M4.S.2: 2 ... at (93.83, 80.22) in vcp, (93.84, 80.22) in vcp
         fail rule/M6.S.2: 2 ... at (93.83, 79.50) in vcp, (93.80, 79.50) in vcp
         note: the deck ran on 80 of the die's 400 windows; --seed draws others

The table compares it with the r14 layout.

.. list-table::
   :header-rows: 1

   * - Item
     - r14
     - r18
   * - grid, VSS
     - 2000 pins cut off
     - connected
   * - IR drop VDD
     - 10.63 % (74.4 mV, queue macro 0)
     - 3.15 % (22 mV, south edge)
   * - IR drop VSS
     - not judged
     - 13.1 mV (1.9 %)
   * - drop at the queue macros (VDD, VSS)
     - 74.4 mV, not judged
     - 8.6 mV, 8.6 mV
   * - drop at the banks (VDD)
     - 8.5 to 11.6 mV
     - 4.4 to 5.1 mV
   * - drop in the channel
     - 20 to 25 mV
     - 4 to 10 mV
   * - power
     - 96.5 mW
     - 96.6 mW
   * - drc markers in the grid stack (M6.W.2, V7.M7.EN.1)
     - 33
     - 0
   * - other drc markers
     - none listed
     - 4 (M4.S.2, M6.S.2 on signal nets at 93.8, 80.2 um)
   * - router violations
     - 0
     - 54 (signal nets only)

The worst VDD drop is now a cluster of load-port input buffers on the
bottom row at x 49 to 50 um, 7 um below the first VDD M8 strap (the first
VSS strap lies 1.7 um from it, and VSS there drops 13 mV). Moving the M8
offset from 2.0 to 0.4 um brings both nets' first straps closer to that
row. The drop solver of the layout tool, run on this placement at the slow
corner with default activity (which does not show the cluster), lowered the
worst bottom-row drop from 10.4 to 8.2 mV with that offset. The change has
not been through the flow or sign-off.

Open
----

* Every router violation lies on a signal net at the pin edges of banks 2,
  3 and 4 (x 38.0 to 38.5 um and 93.8 um, y 60 to 105 um), mostly M6 shorts.
  No supply shape lies there, and r14 had its tightest global-route area at
  the same bank edge. Three earlier grids tried in this run failed there
  too: two in detailed routing (M5 pairs every 9.6 um, and 0.12 um pairs
  about the channel middle) and one in global routing (pairs every 5.4 um,
  one of them 0.8 um from the bank pins). The route at those edges stays
  open and this layout has no extracted
  timing. At repaired global route, slow setup WNS was -22.0 ps (r14 build:
  -12.4 ps) and fast hold WNS -3.8 ps (r14 build: 4.6 ps).
* VDD misses its limit by 1 mV.
* The deck ran on 80 of 400 windows, so the grid stack was not checked
  over the whole die.

Merged into the main flow
-------------------------

This run was made from a flow that did not yet hold the routing reserve along
the bank pin edges of r16 and r17. With that reserve, the same grid routed
with no violation in the main flow (run r19), so the open route above
belonged to the missing reserve rather than to the grid.
