.. ==========================================================================
.. r10_floorplan_check_bad_input.rst: floorplan check on a damaged layout
.. ==========================================================================

r10: the floorplan and scan check on a bad input
================================================

``scripts/check_floorplan.tcl`` was run on the placed DEF of r07 as written by
the flow, and then on a copy with three faults put in by hand: the west bank
of row 0 turned from MY to R0, one placed cell moved into the notch, and the
SI pin of one flop of chain 0 cut from its net.

The clean DEF passes all thirteen items. The damaged copy fails the three
items that those faults touch, and the script exits 1:

.. code-block:: text

   FAIL notch_empty: 1 objects in the notch {cell _050780_}
   FAIL bank_column: channels 16.00 16.00 16.00 16.00 um, corridors 6.24 6.24 um {u_regfile.g_bank\[0\].u_bank.u_macro R0 not MY}
   FAIL scan_chains: 16 chains of 151 601 602 flops, 451 flops in none, 1 lockup latches {chain 0 forks or stops after 151 flops (0 loads)}
   floorplan check: 10 passed, 3 failed

The damaged copies were made outside the repository and are not kept. Pin
sides, keep-outs and routing layers were not tried on a bad input.
