.. ==========================================================================
.. r06_channel_region.rst: operand selection held in the bank channel
.. ==========================================================================

r06 to r09: a placement region in the bank channel
==================================================

A placement region over the 14 um of rows between the bank pairs was given
first the 1,420 operand and load buffer registers (r06), then also the logic
cones of four levels in front of them and in front of the bank write-data
pins (r07, 5,823 cells, 768 um2). r08 is the same flow without the region.
The probe routes the placed design globally, before the clock tree.

The registers alone made things worse: the region keeps all other cells out,
so the selection logic was pushed past the east banks and its outputs came
back across them (WNS -302.9 ps). With the cones inside, the bank outputs no
longer crossed the column (1,168 nets cross the east banks, against 1,801
without the region), but the demand moved to the channel itself:

.. code-block:: text

   region       west banks   channel    east banks   (overflow, probe route)
   r07          15256 H      22101 V    19667 H
   r08             113 H      2391 V    47718 H

Every operand bit gathers eight bank outputs from four bank rows, so each of
the 768 selections runs vertically over the whole column. Held in a 14 um
channel with 675 vertical tracks after reserves, they overflow it. With the
clock tree built, r09 (the r07 placement) routed globally to an overflow of
70,495 tracks, against 5,342 in r05, with a setup WNS of -493 ps.

===========  =========  ==========  ====================  ==================
Run          WNS (ps)   TNS (ps)    first routes (probe)  overflow
===========  =========  ==========  ====================  ==================
r06          -302.9     -29565.8    not kept              262,304 (probe)
r07          -64.8      -155.0      317,124               75,755 (probe)
r08          -29.5      -39.1       190,548               73,351 (probe)
r09 (r07)    -493.4     -94307.1    after the tree        70,495 (route stage)
===========  =========  ==========  ====================  ==================

The probe stops after about ten rounds when it sees no progress, and it routes
the clock nets before their trees, so its final figures rank placements only
roughly. The region was taken out of the flow.
