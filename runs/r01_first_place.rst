.. ==========================================================================
.. r01_first_place.rst: first placement of the full netlist
.. ==========================================================================

r01: first placement at 900 ps
==============================

The first netlist of the whole RTL (45,166 cells, 9,545 registers) was placed
in the L of W 185.8 um by H 205.2 um at 61.8 % over the L, with scan flops,
port buffers and electrical repair, and timed at SS with ideal clocks and
placement parasitics.

.. code-block:: text

   place slow: setup WNS -73.3 ps TNS -2873.3 ps, hold WNS -50.6 ps
   u_issue.ra_core[1] -> u_issue.reserve[7][5]   -73.32 (VIOLATED), 21 cells

The worst paths were the issue pick loop (-73 ps, 21 cells from the RA
register through the reservation update), the counters (-20 ps), the core
port occupancy (-20 ps) and the scoreboard (-8 ps). They were handed to the
RTL, which shortened the pick loop and the port paths (r03 onwards).

The load pins had been squeezed into the 16 um under the channel, because the
pin script skipped every stretch of the south edge beside a macro. Macros
block M1 to M4 only, so pins on M5 and M7 may stand under them: the script now
skips macro stretches on the west edge alone, and the load pins spread under
the whole column.

Nothing was routed in this run.
