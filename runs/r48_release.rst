.. ==========================================================================
.. r48_release.rst: release run of release 1.5 at commit 6cb4c0f
.. ==========================================================================

r48: release 1.5 at commit 6cb4c0f
==================================

r48 is a clean ``make -j3 signoff SIGNOFF_FLAGS=--record RECORD_RUN=r48
SIGNOFF_PARALLEL=3 SIGNOFF_JOBS=3`` at commit 6cb4c0f in a fresh clone with
an empty build folder, on a machine of the same kind as that of r46 but
another host. It started at 13:50 and ended after 123 minutes. It laid out
the three levels side by side, wrote their hand-off views, ran the three
sign-off runs side by side with ``--record``, then each level's own checks,
the comparisons between levels and the record's run and commit columns.

A first start at 13:49 with the default of two sign-off runs at a time was
stopped one minute in, during synthesis, and started again with the
settings that the README gives for the release.

1 What changed since r46 and r47
--------------------------------

Two faults were mended before the run.

* At 8 lanes the count enable of CONFLICT and the head age in
  ``vcp_issue`` was the pick window, which the block counter closes both in
  the spacing cycle after a pick and in the n - 1 cycles of same-bank
  serialization. Design Specification section 6.6 counts the
  serialization-held cycles (commit 226fa25). The testbench's prediction of
  CONFLICT at 8 lanes counts a held cycle from the end of the spacing. With
  that testbench, ``make check-lanes8`` on the previous RTL gave:

  .. code-block:: text

     lanes8 +test=arith+seed=2: PASS
     lanes8 +test=banks+seed=3: FAIL
       ERROR cycle 10207 banks: core 4 va, vb, vc QMADD bsrc 0: CONFLICT[4] rose by 2, expected 4
       ERROR cycle 10347 banks: core 6 va, vb, vc QMADD bsrc 2: CONFLICT[6] rose by 2, expected 4
       ERROR cycle 10487 banks: core 0 va, vb, vc MADDW bsrc 0: CONFLICT[0] rose by 2, expected 4
       ERROR cycle 10627 banks: core 2 va, vb, vc MADDW bsrc 2: CONFLICT[2] rose by 2, expected 4
     lanes8 +test=stall+seed=7: PASS

  and all three runs pass on the mended RTL, as they did in each level's
  own checks of r48. The 16-lane branch, which every laid-out level builds,
  is unchanged.

* The sign-off record of release 1.5 (commit d398a35) labelled the rows of
  ``vcp`` and ``vcp_1g25`` r46 at c697849 while every value was r43's
  (``vcp`` setup_slack_ns 0.038614 against r46's 0.033843, cell_area_um2
  8213.58 against 8210.41, and four more rows of ``vcp`` alike):
  ``scripts/signoff_runs.py`` had given the new run to every row of the
  named levels without reading the run. It now takes a row for a run only
  where the record has the three columns that sign-off's ``--record``
  writes and the row equals the figure of that level's report.json from a
  run whose record check wrote the figures (commit 6cb4c0f). The previous
  script printed PASS on both bad inputs of the new case
  ``case-signoff-runs``.

2 Sign-off
----------

Sign-off gave the following groups and verdicts (shortened; every other
group passed or was not applicable).

.. code-block:: text

   vcp
   PASS  slack        36 of 36 items passed, 774 s
   PASS  power        4 of 4 items passed, 937 s
   PASS  ir           2 of 2 items passed, 1172 s
   PASS  drc          3 of 3 items passed, 2415 s
   PASS  mutants      2 of 2 items passed, 2499 s
   PASS  constrained  19 of 19 items passed, 2500 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS vcp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   vcp_1g25
   PASS  slack        36 of 36 items passed, 1041 s
   PASS  power        4 of 4 items passed, 1187 s
   PASS  ir           2 of 2 items passed, 1422 s
   PASS  drc          3 of 3 items passed, 2248 s
   PASS  mutants      2 of 2 items passed, 2332 s
   PASS  constrained  19 of 19 items passed, 6043 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS vcp_1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   vcp_compact
   PASS  slack        36 of 36 items passed, 999 s
   PASS  power        4 of 4 items passed, 1251 s
   PASS  ir           2 of 2 items passed, 1365 s
   PASS  drc          3 of 3 items passed, 2211 s
   PASS  mutants      2 of 2 items passed, 2294 s
   PASS  constrained  19 of 19 items passed, 3394 s
   OPEN  goals        8 of 9 items passed, 0 s
           fail standard_cell_power_mw: 25.743 (at most 25.1) [open: ...]
   SIGNOFF OPEN vcp_compact (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's slack by mode and corner is given in ps in the following table.

=========  ======  ==========  ==========  ==========  ==========  ==========  ==========
Mode       Corner  ``vcp``     ``vcp``     vcp_1g25    vcp_1g25    compact     compact
                   setup       hold        setup       hold        setup       hold
=========  ======  ==========  ==========  ==========  ==========  ==========  ==========
func       SS      +33.8       +27.8       +25.1       +31.2       +30.4       +28.2
func       FF      +220.6      +13.0       +181.0      +12.0       +181.6      +11.8
shift      SS      +4,495.3    +28.0       +4,542.1    +34.9       +4,490.1    +27.8
shift      FF      +4,701.4    +13.9       +4,710.8    +14.1       +4,696.3    +12.8
=========  ======  ==========  ==========  ==========  ==========  ==========  ==========

Every sign-off figure that the README of r46 and r47 gives, every row of
``vcp_compact`` in the previous record (r47's own), and every result line
of the own checks that record r46 lists, equals that of r46 for
``vcp`` and ``vcp_1g25`` and that of r47 for ``vcp_compact`` (compared line
by line), and the layout pictures are equal byte for byte. The 16-lane
netlists did not change, and the flow repeats at its fixed thread counts.
The figures of the release's targets and goals are those of the README's
tables, and section 2 of record r46 gives them with the same values.

3 Equivalence and own checks
----------------------------

``make equivalence-final`` proved each level's final netlist equal to the
RTL of 6cb4c0f with scan held off (13, 14 and 17 s). The lanes8, reset,
scan chain, scan shift, scan enable, skew, clock slew, port clock, stall
and broadcast, SLVT, power grid, overflow, routed, floorplan, view and LEF
checks passed at every level with r46's and r47's figures. The power
breakdown failed where signoff/pending lists it:

.. code-block:: text

   vcp           power_breakdown: FAIL 1026 hold cells over 1000
   vcp_1g25      power_breakdown: 29.702 mW of standard cells, 0.0503 mW leakage (no limit, reported), 1174 hold cells (no limit), 0 cells unattributed
   vcp_compact   power_breakdown: FAIL standard-cell leakage 31.10 uW over 30.05 uW

so ``make signoff`` ended with exit 1, as in r46. Between levels:

.. code-block:: text

   compare_footprints: PASS build/vcp_1g25/views/vcp.lef against build/vcp/views/vcp.lef: ... 1086 pins equal ...
   compare_footprints order: PASS build/vcp_compact/views/vcp.lef against build/vcp/views/vcp.lef: 1086 pins equal in name, direction and use ...
   compare_designs: PASS designs/vcp_1g25.json equals design.json but for the clock periods ...
   compare_designs: PASS designs/vcp_compact.json equals design.json but for the clock periods ...
   cluster_clock: PASS target 290.0 ps at SS and 178.0 ps at FF after the port edge, levels vcp vcp_1g25 vcp_compact: 48 windows positive, smallest margin 3.6 ps (vcp ld_* inputs SS)

``make check-cases`` ran on each level's build after sign-off and passed
35 of 35 cases at every level, the skew goal case and the new
``case-signoff-runs`` among them.

4 The record
------------

The last step of ``make signoff`` took every row of the three levels from
their reports and printed:

.. code-block:: text

   signoff_runs: PASS 67 rows of vcp vcp-eco vcp_1g25 vcp_compact, 51 from r48 at 6cb4c0f-dirty, each equal to its report in build/signoff

The tree was marked dirty because ``doc/integration.rst`` had been
regenerated in the clone (``make integration-figures FIGURES_RUN=r48``)
while ``vcp_1g25``'s sign-off was still running; that file is not among the
inputs that the reports list, and the build's inputs were those of
6cb4c0f. With that file restored, the run and commit columns were taken off
the record, which gives back the three columns that sign-off wrote, and the
same script wrote them again: ``signoff_runs: PASS 67 rows ..., 51 from r48
at 6cb4c0f, each equal to its report in build/signoff``. The values did not
change. The rows of ``vcp-eco`` keep run r27.

5 Release mode
--------------

``signoff run --release`` ran on each configuration of these builds with
``-j 3``, each into a folder of its own, against the record above.

.. code-block:: text

   vcp, started at 15:01
   PASS  constrained  19 of 19 items passed, 2548 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vcp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   vcp_1g25, started at 15:45
   PASS  constrained  19 of 19 items passed, 6930 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vcp_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   vcp_compact, started at 15:17
   PASS  constrained  19 of 19 items passed, 3260 s
   FAIL  goals        8 of 9 items passed, 0 s
           fail standard_cell_power_mw: 25.743 (at most 25.1) [open: ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL vcp_compact (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

In release mode the pending list excuses nothing, so the compact level's
open goal fails it. Every other group passed, and the record check found
each level's figures equal to r48's record.

6 Continuous integration
------------------------

``.ci/run`` ran in a clean clone at a065ef3 (this run's commit and the
specification text of the next commit) with an empty ``HOME``, beside the
three sign-off runs of r48 (load 4.9 at the start, 16.6 over the last five
minutes). It passed 29 of 29 steps in 14.2 minutes: the function sign-off
of every level, the 8-lane runs, each level's flow through the ECO with
its stops, early sign-off, the floorplan, power grid and routed checks and
the proof of the final netlist.

7 Not run
---------

* No attempt on the three open goals of signoff/pending; the figures are
  those of r46 and r47.
* The 8-lane build is simulated (``make check-lanes8``, three short runs)
  and is neither synthesized nor laid out.
