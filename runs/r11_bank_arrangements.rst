.. ==========================================================================
.. r11_bank_arrangements.rst: bank arrangements without an M6 crossing
.. ==========================================================================

r11 to r13: bank arrangements that keep the buses off M6 over the banks
=======================================================================

In r05 to r09 every operand, the result and the operation fields crossed the
east bank column on M6, the only horizontal signal layer over a bank. Three
arrangements that avoid this crossing were placed from one netlist (46,373
cells before scan, 7,570 um2 with scan flops, macros 12,653 um2) and routed
globally by the probe, which leaves out the clock nets. The outline keeps the
notch at 0.35 W by 0.40 H and 62 % utilization over the L in every run.

r11 put the banks along the south as two facing pairs back to back, two rows
high, with 22 um channels and all other logic north of the banks (H 170.1 um,
W 225.45 um). The channels overflowed vertically and the M6 over the banks
beside them horizontally, because each channel carries the selection outputs
of its lower row and the write and load data of both rows, about 1,500 nets,
against some 1,060 tracks. The placer also pulled lanes 8 to 11 and the store
buffer east of the banks, toward the store pins, so lane trees crossed a bank
(WNS -359.7 ps in lane 7). r12 held the lanes in a field north of the banks;
that filled the north field and pushed the rest into the channels, and the
overflow rose to 101,242.

r13 stands both bank columns west of the notch line and faces them across one
57.9 um channel (H 191.7 um, W 199.9 um, columns at x 5.0 and 96.1 um). The
selection, the operand registers, the lanes, write-back and the queues all
sit in the channel, so only the core ports cross the west banks on M6. The
strip east of the banks, below the notch, has a soft placement blockage and
holds only the scan pins.

.. code-block:: text

   r13 probe route (GRT-0096)
   M2   313228   100637   32.13%   4 / 0 / 1365
   M6   579189   220470   38.07%   3 / 0 /  902
   Total         1252222  34.72%   9 / 6 / 4318
   place region west_strip  x   0.0-  5.0:   587.8 um2 of cells in   962.7 um2 free, 61.1 %
   place region bank_column x   5.0-129.4:  7475.3 um2 of cells in 11187.1 um2 free, 66.8 %
   place region lane_field  x 129.4-199.9:    41.6 um2 of cells in  8111.7 um2 free,  0.5 %

The table compares the runs with the placements of the bank column (r07,
r08), whose probe figures were made in the same way.

===========================  =========  ==========  ================  ===========
Run                          WNS (ps)   TNS (ps)    probe overflow    GRT usage
===========================  =========  ==========  ================  ===========
r07 column, channel region   -64.8      -155.0      75,755            -
r08 column, no region        -29.5      -39.1       73,351            -
r11 south pairs              -359.7     -3475.3     37,290            48.8 %
r12 south pairs, lane field  -89.4      -3310.9     101,242           52.7 %
r13 facing columns           -216.1     -3473.5     4,318             34.7 %
===========================  =========  ==========  ================  ===========

The remaining r13 overflow lies in the channel: horizontal at x 50 to 90 um,
y 60 to 100 um, and along x 60 um beside the queue macros in the channel
middle, and vertical near the west bank pins at y 60 to 90 um. Lanes 0 and 1
sit at the south end of the channel, and some of lane 1 west of the west
banks, so the lane trees are long: the worst placed path is a carry-save
chain of FAx1 cells in lane 0 driving 8 to 9 fF (WNS -216.1 ps). Placement
has no timing repair, so these figures are before the tree and its repair.

Not done: the clock tree, the route stage and its overflow, and timing after
repair were not run on r13. The floorplan check still holds the old column
rules (H at least 205 um, corridors, queues on the west edge) and fails on
r11 to r13. The strip east of the banks (8,100 um2) is empty in r13.
