.. ==========================================================================
.. r05_full_rtl_route.rst: first clock tree and global route
.. ==========================================================================

r05: clock tree and global route of the full RTL
================================================

The netlist of the RTL with shortened issue and port paths (46,373 cells,
9,548 registers) was placed, given its clock tree and repaired, then routed
globally with reserves of 50 % on M2 and 25 % on M3 to M7.

.. code-block:: text

   place slow:  setup WNS -107.7 ps TNS -597.0 ps
   cts slow:    setup WNS    9.4 ps TNS    0.0 ps, hold WNS 10.0 ps
   groute slow: setup WNS -183.3 ps TNS -15526.9 ps
   M6   578395   260064   44.96%   3 / 0 / 3658
   Total                  36.72%  12 / 3 / 5342
   Tightest area (74.1, 12.5) (76.4, 14.8) um: 130% of what detailed routing can fill

Of the 5,342 overflowing tracks, 5,006 were horizontal over the east bank
column, most of them below y = 60 um and along the south edge under the
banks. The 2,048 bank outputs were read by the eight-to-one selection east of
the east banks (6,144 loads, all at x 100 to 120 um), so every bank output
crossed the east banks on M6, the only horizontal layer there. Detailed
routing was started and stopped, since the overflow could not close in it.

The fix tried next (r06, r07) held the operand registers, the load buffer and
their selection logic in the channel between the bank pairs. The route stage
now refuses to start detailed routing while global routes overflow.
