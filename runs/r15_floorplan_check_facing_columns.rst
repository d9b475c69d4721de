.. ==========================================================================
.. r15_floorplan_check_facing_columns.rst: floorplan check on the new plan
.. ==========================================================================

r15: the floorplan and scan check on the facing bank columns
============================================================

``scripts/check_floorplan.tcl`` still held the single bank column of r05 to
r10 (H at least 205 um, 16 um channels, 6 um corridors, queue macros on the
west edge), so it failed on every layout since r11. It now holds the facing
columns: the even banks form the west column in MY and the odd banks the east
column in R0, both west of the notch line and facing one channel, each column
aligned, rows level, and stacked banks at least ``BANK_GAP`` apart. The queue
macros stand in MY in the middle of the channel at 0.75 H and 0.25 H. Pins are
held both to the pin order and to fixed sides by name: core ports west, load
and store south, AXI4-Lite, clocks and resets north and west of the notch,
scan east and below the notch. The traced chains are compared with
``scan_chains.txt`` (length, lockup latches, first and last flop), and the
signal and clock layer settings must lie within M1 to M7.

The placed DEF of the current flow (outline 196.56 x 195.00 um) passes all
fourteen items:

.. code-block:: text

   PASS utilization: 63.0 % of the L (target 62 %, placement may add 6)
   PASS bank_columns: west MY, east R0, channel x 38.27 to 93.97 (55.70 um), gaps 0.960 0.960 0.960 um
   PASS queue_macros: in the channel middle at 0.75 H and 0.25 H
   PASS pin_rules: 1084 ports: core west, load and store south, AXI, clocks and resets north west of the notch, scan east below it
   PASS scan_chain_list: 16 chains in scan_chains.txt match length, lockups, first and last flop
   floorplan check: 14 passed, 0 failed

A copy of that DEF was then damaged by a script outside the repository: bank
2 turned from MY to R0, bank 3 lowered by the gap onto row 0, queue macro 0
moved 10 um west, ``scan_in[3]`` moved to the north edge and one buffer
moved into the notch; a copy of the chain list had chain 5 one flop short.
The check fails seven items and exits 1:

.. code-block:: text

   FAIL notch_empty: 1 objects in the notch {cell rebuffer595}
   FAIL bank_columns: ... {u_regfile.g_bank\[2\].u_bank.u_macro R0 not MY} {east rows 0 and 1 0.000 um apart} {bank row 1 not level}
   FAIL queue_macros: ... {g_queue\[0\].u_queue.u_body.u_macro -10.01 um off the channel middle}
   FAIL keep_out: 779 cells within 1.0 um of a macro
   FAIL pin_sides: ... {scan_in[3] not on the east edge} {scan_in[3] at 194.98 outside 2.0 to 114.91} {scan_out[3] out of order}
   FAIL pin_rules: ... {scan_in[3] at 59.97 194.97, not east below_notch}
   FAIL scan_chain_list: ... {chain 5 traced as {601 0 ...}, listed as {600 0 ...}}
   floorplan check: 7 passed, 7 failed

With ``SIGNAL_LAYERS=M2-M8`` on the clean DEF, ``routing_layers`` fails
alone.

The wire items had never run on a routed DEF, and on the final DEF of r17
they stopped the script, since this build's wire object has no list of
shapes. The script now walks the wire paths. The final DEF passes all
fourteen items (62,122 routed nets, utilization 64.6 % of the L with the
hold buffers). A copy with one M8 segment added to net ``_000001_`` at
x 170 to 180 um, y 180 um fails as it must:

.. code-block:: text

   FAIL notch_empty: 1 objects in the notch {wire _000001_}
   FAIL routing_layers: signals M2-M7, clocks M4-M7, 62122 routed nets, supply on M1 M2 M3 M5 M6 M8 M9 {net _000001_ on M8}
   floorplan check: 12 passed, 2 failed

The damaged copies are not kept. The outline and notch size items were not
tried on a bad input (r10 did not try them either). ``make check-floorplan``
runs on the placed DEF only.

``flow/reports.tcl`` names the regions of the new plan: the west edge, the
west column, the channel, the east column and the strip east of the banks
below the notch.
