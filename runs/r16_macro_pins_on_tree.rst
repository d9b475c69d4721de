.. ==========================================================================
.. r16_macro_pins_on_tree.rst: macro clock pins balanced by the tree
.. ==========================================================================

r16: the twelve macro clock pins on the clock tree
==================================================

The clock skew check on the routed layout of r14 measured 75.8 ps over the
register, latch and macro clock pins of ``clk`` at SS, against the limit of
60 ps. The registers alone spread over 50 ps (233.3 to 283.8 ps), but the
macro pins came last, from 261.1 to 306.4 ps, where the plan wants the banks
at the early edge of the window:

.. code-block:: text

   r14 clock_skew slow (extracted)
   clk     9459 sinks (9445 register, 12 macro, 2 latch): insertion 230.6 to 306.4 ps, skew 75.8 ps
           earliest scan_lockup_15/CLK (latch), latest u_regfile.g_bank[1].u_bank.u_macro/clk (macro)
           12 macro pins alone: insertion 261.1 to 306.4 ps
   axi_clk  175 sinks (175 register): insertion 270.7 to 271.6 ps, skew 1.0 ps

The macro pins had been taken off the tree while it was built and hung back
on a buffer of their own, fed from the net that feeds the nearest leaf
buffer. In the facing columns that leaf lay up to 74 um away (bank 1), so
the wire and the extra buffer made the banks late. The tree builder, given
the macro pins as ordinary sinks, balances them with the registers. Tried
on the placed design with estimated wires at SS (skew bound 30 ps, an
option of the router, tools/README.rst section 4):

=====================================  ====================  ==================
Macro clock pins                       registers (ps)        macro pins (ps)
=====================================  ====================  ==================
hung by hand beside the nearest leaf   207.2 to 298.6 [1]_   up to 298.6
on the tree, skew bound 30 ps          249.4 to 275.2        248.1 to 256.5
on the tree, skew bound 20 ps          261.9 to 281.8        263.7 to 281.4
=====================================  ====================  ==================

.. [1] From ``report_clock_latency`` in the tree stage of r14, which counts
   the macro pins with the registers.

``flow/cts.tcl`` now leaves the macro pins on the tree at a skew bound of
30 ps.
The delay cells at the ``axi_clk`` root are set dont_touch once wired, so
that no later repair removes them. The router's own tree repair on the
placed tree was tried too and changed nothing (clk 39.4 to 39.2 ps by its own measure).

After routing, the registers of ``clk`` spread from 239.7 to 295.5 ps and
the macro pins from 245.4 to 266.7 ps at SS (extracted, late arrivals with
the 5 % derate), a window of 55.8 ps over both clocks. The latest registers
are gated ones of the core ports and queue 0 beside the west bank column.

Detailed routing of r16 did not close: 87 violations stayed, all within
0.2 um of the pin edge of the west bank in row 1 (bank 2), on the nets of
its write-data and read-data pins and the selection cells that drive them.
A second ``detailed_route`` call went on from these wires and left 48. The
bank's pins stand on every M4 track of its edge and leave through M3 to M5
right beside it, and nets that pass along the edge took those tracks. Run
r17 keeps a global-route reserve in a strip along every bank pin edge.

Not done: the skew check at FF on r16, and sign-off on it. Figures taken
with ``-allow_connection_faults`` in the extraction, since the 87 shorts
stop it otherwise: setup SS +40.9 ps, hold SS +15.4 ps, hold FF +3.2 ps.
