.. ==========================================================================
.. r22_ci.rst: CI in parallel lanes, routed netlist proved
.. ==========================================================================

r22: CI in parallel lanes, with the routed netlist proved
=========================================================

CI builds the layout at full size through routing, the ECO and the final
views, and runs the function sign-off, the layout sign-off, the early
sign-off, the floorplan check and the equivalence proofs. Until 96a5272 these
ran one after the other, and the equivalence step proved only the
synthesized netlist.

Changes
-------

``scripts/ci.sh`` now runs three lanes. The function sign-off (3 cores) runs
beside the layout flow (8 threads). Once the design is placed, the floorplan
check, the early sign-off (2 cores) and the synthesized-netlist proof run
beside routing and the ECO. On the final layout the constrained check starts
first in a sign-off run of its own (6 cores), and the routed-netlist proof,
the bad-input case (4 threads each) and the other layout checks (7 cores)
follow it. Each step writes ``build/ci/STEP.log``, and the summary gives
every step's result, time and start, the load at start and end, and
"N passed, N failed". A step that did not run counts as failed.

``make equivalence-final`` proves ``9_final.v``, the routed netlist after the
ECO and fill, equal to the RTL, with ``scan_en`` held at 0 and ``scan_out``
taken off both sides. Fill, tap and decap cells are dropped from the copy
that is proved. ``make case-equivalence`` turns one XOR gate of that netlist
into XNOR (``tests/cases/equivalence_gate_swapped.sed``) and passes only
when the proof fails with a difference.

Results
-------

Both dry runs ran ``.ci/run`` from a fresh clone with an empty HOME and an
emptied build folder. Every step passed in both.

.. code-block:: text

   equivalence synth: PASS equivalent, 10 s, 1_synth.v against the RTL
   equivalence final: PASS equivalent, 11 s, 9_final.v against the RTL
   case-equivalence: PASS fails as it must: equivalence case: FAIL not equivalent, 102 s
   PASS  constrained  19 of 19 items passed, 1314 s
   PASS  slack        36 of 36 items passed, 257 s
   figures: die_area_um2=38329 core_area_um2=37896 cell_area_um2=8540.8 wire_length_um=7.7446e+05 period_ns=0.9 setup_slack_ns=0.035449 hold_slack_ns=0.00374
   wall time +30:11, load 4.39, 6.45, 9.51 at start and 4.59, 4.22, 5.97 at the end
   11 passed, 0 failed

The table gives each step's time and start. Dry run 1 (aec3ef1) started
the two final-layout sign-off runs together. Dry run 2 (cd2a784) started
the constrained run first and the layout sign-off after the equivalence
steps.

==================  ==========  ==========  ==========  ==========
Step                Run 1 (s)   Run 1 at    Run 2 (s)   Run 2 at
==================  ==========  ==========  ==========  ==========
function            280         +0:00       228         +0:00
place               33          +0:00       26          +0:00
floorplan           18          +0:33       14          +0:26
early               361         +0:51       303         +0:40
equivalence-synth   12          +6:52       11          +5:43
route               328         +0:33       239         +0:26
finish              307         +6:01       230         +4:25
constrained         1373        +11:08      1316        +8:15
equivalence-final   17          +11:08      11          +8:15
equivalence-case    185         +11:25      102         +8:26
layout-signoff      606         +11:08      300         +10:08
wall time           34:01                   30:11
load at start       7.5                     4.4
highest load        22.1                    13.8
==================  ==========  ==========  ==========  ==========

Other jobs shared the machine in both runs, so the load above is not
CI's alone. Memory in use on the machine peaked at 32 GB in run 1 and 21 GB
in run 2.

The constrained check on the final layout sets the wall time. It runs six
timing runs (about 4 minutes) and then one audit thread a mode for about 17
minutes, so CI cannot end sooner than about 22 minutes after the final
views. In one sign-off run of all these groups at ``-j 11`` on the layout
of r19 it took 1499 s of 25 minutes. The serial script of 96a5272 was
not timed again.

Floorplan check
---------------

``make check-floorplan`` ignored ``CHECK_DEF`` and always read the placed
layout, so ``make signoff`` never checked the final one. It now takes
``CHECK_DEF`` from the command line. On the final layout of the worktree
build it gave 14 passed, 0 failed, at 64.8 % utilization.

Failed or unchecked
-------------------

- The lock check was N/A in both dry runs, because a clone in /tmp has no
  lock to compare with, so it went unchecked there.
- The equivalence proofs hold scan off. Scan mode, the chains and the
  lockup latches are not proved, and glitches and clock crossings are not
  looked for, since the checker's control rule is off with two clocks.
- The floorplan check and the pictures still run on OpenROAD. The router
  failed both (``tools/README.rst``, section 3).
- Run 2 met about 30 minutes at a load of 4 to 14. Run 1, at a load of up to
  22, took 34 minutes.
