.. =============================================================================
.. releases.rst: record of releases 1.0 to 1.4 of the vcp macro
.. =============================================================================

==========================
Samatan-VCP Release Record
==========================

1 Design
========

Samatan-VCP is the vector multiply-add coprocessor shared by the eight scalar
cores of a media-processor cluster, delivered as the flat hard macro ``vcp``
in ASAP7. Releases 1.0 to 1.4 were built at 1.11 GHz (900 ps at SS, 0.63 V,
100 C) in one outline of 196.56 um by 195.0 um, fixed at RTL freeze.
Release 1.4 adds the speed grade ``vcp_1g25`` at 1.25 GHz (800 ps) in the
same outline. Each release keeps the function of the one before it unless
its section says otherwise.

The releases are listed in the following table with the run and commit that
signed each off and the commit from which each is rebuilt (section 6).

=======  ====  =======  ==========  =============================================
Release  Run   Commit   Rebuilt at  Change
=======  ====  =======  ==========  =============================================
1.0      r24   eb57e4e  eb57e4e     first release at the frozen outline
1.1      r26   6e8dc54  e7b415a     floorplan, clock tree and hold repair
1.2      r27   e3dd170  e7b415a     one read of a register named in two source
                                    fields, an ECO on the layout of release 1.1
1.3      r33   b84d099  243f4d3     power of the standard cells, clock gates on
                                    two groups of quiet registers
1.4      r39   dcfa5ba  dcfa5ba     the 1.25 GHz grade ``vcp_1g25`` beside
                                    ``vcp``, the overflow goal met (section 2)
=======  ====  =======  ==========  =============================================

2 Release 1.4
=============

2.1 Changes
-----------

Release 1.4 adds the speed grade ``vcp_1g25`` at 1.25 GHz beside ``vcp`` at
1.11 GHz. Both grades are built from one checkout and one RTL, and they have
the same function, cycle behaviour, outline and pin order, so the cluster
can place either grade in one floorplan. Their LEF footprints were to be
equal as well, but they differ in routed stubs inside the pins' access
windows (section 2.4). The grades differ in their clock periods, port
budgets and SRAM power estimates, as the following table gives, and each
has its own build folder and sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - ``vcp``
     - ``vcp_1g25``
   * - ``clk`` period at SS, 0.63 V, 100 C
     - 900 ps (1.11 GHz)
     - 800 ps (1.25 GHz)
   * - ``axi_clk`` period
     - 1.8 ns
     - 1.6 ns
   * - Port budgets outside the block (core, load and store, AXI4-Lite)
     - 450, 360 and 810 ps
     - 400, 320 and 720 ps
   * - Port budget in scan shift (100 MHz)
     - 5 ns
     - 5 ns
   * - SRAM power estimates at full rate (bank, queue macro)
     - 3.5 and 1.0 mW
     - 3.94 and 1.13 mW
   * - Workload at 99.86 % of one operation per cycle
     - 1.110 G operations/s
     - 1.248 G operations/s
   * - Build folder
     - ``build/vcp/``
     - ``build/vcp_1g25/``
   * - Sign-off configuration
     - ``signoff/vcp.toml``
     - ``signoff/vcp_1g25.toml``

The plan of the grade (Design Specification, section 18) was reviewed
before the layout changed (design review G1 to G8). It starts from the
final layout of release 1.3 timed at 800 ps, which missed setup at SS by
68.5 ps at sign-off (record r34). A first trial layout of the grade with
release 1.3's flow unchanged met setup and hold at sign-off, with +29.9 ps
at SS and +10.6 ps at FF, but its global-route overflow of 2,071 tracks was
above release 1.3's goal (record r38). The layout flow of both grades
changed as follows:

* Global-route overflow. The power grid puts the M4 pads of its
  rail-to-strap via stacks on the M4 tracks, which leaves the columns of the
  M5 straps 16 % more M4 capacity, and placement is routability-driven at a
  target of 0.8. Together the two kept the overflow below 1,521 tracks on
  all six trials, three placer seeds at each grade, at release 1.3's layer
  reserves (record r35).
* Placement trials. The flow keeps the trial whose probe global route,
  on the route stage's reserves before the tree is built, reads the lowest
  overflow (record r35, section 3).
* ``scan_en`` tree. The ECO sizes the tree once, in its first electrical
  repair with the case analysis lifted, on the wires of the route stage and
  with a slew margin of 15 %. The tree's buffers and inverters are then kept
  from the setup, hold and recovery repairs. After its detailed route the
  ECO reads the slew of every pin that the tree drives on the extracted
  wires and stops when one is over its limit. The leaf drivers are no longer
  taken to BUFx6f by count (record r36).
* Bank leads. The lead of every bank is checked at SS and FF, against 10 to
  30 ps and 5.6 to 35 ps (Design Specification, section 8.2), and is trimmed
  in the ECO on the extracted wires of the route stage. The trim was changed
  at commit dcfa5ba, after the candidate layout built just before r39,
  because the skew check read 9.9 ps of lead at SS at one bank of
  ``vcp_1g25`` there (record r39).
* Stall, broadcast and ECO margins. The loss of stall slack since release
  1.1 was traced. The power recovery took 5.2 ps of the 49.5 ps lost at the
  pick loop, and the rest belongs to the layout of release 1.3. The margins
  of the ECO were derived from the flow's optimism against sign-off: 16 ps of
  hold, and at least 21.1 ps for the setup floor and the recovery margin,
  which the present 24 and 30 ps meet (record r37). The hold margin stays at
  12 ps in release 1.4 (section 2.6).
* Own checks. Every own check has a bad input on which it must fail
  (``make check-cases``), and the footprints and design files of the two
  grades are compared.
* Tools. The router's own options stand in ``tools/`` alone.

The layout pictures of r39 are ``runs/r39_final_vcp.png`` and
``runs/r39_final_vcp_1g25.png``.

2.2 Targets
-----------

Release 1.4 was signed off by run r39, a clean ``make -j3 signoff
SIGNOFF_FLAGS=--record`` from an empty build folder at commit dcfa5ba, with
``signoff run --release`` on both configurations of the same build (record
r39). Sign-off gave SIGNOFF PASS with 28 groups at each grade, every goal of
each configuration among them. The release runs gave SIGNOFF PASS with 29
groups and the record check 19 of 19 at each grade. Every own check of each
grade passed on its final layout, and each failed on its bad input (21 of 21
at each grade). ``make signoff`` exited 2 on the footprint comparison alone
(section 2.4). The figures of section 2 are r39's unless another run is
named.

The specification's targets are compared with r39 in the following table.
Each grade is held to them at its own period, port budgets and SRAM
estimates.

.. list-table::
   :header-rows: 1
   :widths: 20 18 20 20 22

   * - Target
     - Specification
     - ``vcp`` (r39)
     - ``vcp_1g25`` (r39)
     - Source
   * - Setup, both modes, SS and FF
     - slack >= 0
     - +41.5 ps (functional, SS)
     - +19.4 ps (functional, SS)
     - sign-off
   * - Hold, both modes, SS and FF
     - slack >= 0
     - +11.0 ps (FF)
     - +9.9 ps (FF)
     - sign-off
   * - Clock skew over both clocks, from the ports
     - <= 60 ps
     - 32.2 ps SS, 20.8 ps FF
     - 33.9 ps SS, 21.8 ps FF
     - own skew check
   * - Clock transition
     - <= 72 ps at SS and FF, <= 60 ps at TT
     - 59.3 / 48.4 ps, 36.3 ps TT
     - 59.8 / 55.1 ps, 36.7 ps TT
     - own clock slew check, sign-off
   * - SLVT share of cells
     - <= 32 %
     - 3.3 % of 54,126
     - 11.9 % of 55,056
     - own SLVT check
   * - Static IR drop per rail
     - <= 3 %
     - VDD 2.42 %, VSS 1.90 %
     - VDD 2.71 %, VSS 2.14 %
     - sign-off, on the SRAM estimates
   * - Workload throughput
     - >= 75 %
     - 99.86 %
     - 99.86 %
     - bench in sign-off
   * - Stall slack at SS and FF, no exception
     - > 0
     - +128.7 / +458.8 ps
     - +95.3 / +397.6 ps
     - own stall and broadcast report
   * - Broadcast slack at SS and FF, no exception
     - > 0
     - +106.2 / +493.4 ps
     - +117.6 / +426.5 ps
     - own stall and broadcast report
   * - Outline
     - L in 196.56 x 195.0 um, at most 38,330 um2
     - 38,329 um2
     - 38,329 um2
     - sign-off goals
   * - Utilization over the L
     - 62 % at RTL freeze, placement may add 6
     - 63.8 %
     - 64.2 %
     - own floorplan check
   * - Slew, capacitance, router, DRC, LVS
     - limits, clean
     - 0 over, 0 violations, pass
     - 0 over, 0 violations, pass
     - sign-off
   * - Hand-off views
     - GDS, LEF, netlist, Liberty and SPEF at SS and FF, SDC, pin order
     - models within 1.0 ps of STA, LEF routes all 1,084 pins
     - the same
     - own view and LEF checks

2.3 Goals
---------

The goals of release 1.4 against release 1.3 (run r33) are given in the
following table. Where sign-off gives the figure it is a goal in the
grade's configuration. The others are own checks.

.. list-table::
   :header-rows: 1
   :widths: 18 16 17 16 21 12

   * - Figure
     - Release 1.3 (r33, ``vcp``)
     - Goal
     - ``vcp`` (r39)
     - ``vcp_1g25`` (r39)
     - Result
   * - Sign-off
     - PASS
     - PASS
     - PASS, 10 of 10 goals
     - PASS, 7 of 7 goals
     - met
   * - Sign-off setup at SS / hold at FF
     - +31.5 / +10.0 ps
     - ``vcp`` at least +20 / +8 ps
     - +41.5 / +11.0 ps
     - +19.4 / +9.9 ps
     - met
   * - Standard-cell power on the workload at TT
     - 25.36 mW
     - ``vcp`` at most 28.11 mW, ``vcp_1g25`` at most 31.70 mW
     - 25.10 mW
     - 30.28 mW
     - met
   * - Standard-cell leakage at TT (SS)
     - 24.51 uW (229.4 uW)
     - ``vcp`` at most 30.05 uW, ``vcp_1g25`` reported
     - 29.1 uW (253.8 uW)
     - 83.9 uW (603.6 uW)
     - met, reported
   * - Hold buffers and port delay cells
     - 936
     - ``vcp`` at most 1,000
     - 903
     - 976
     - met, reported
   * - Bank lead, every bank, SS / FF
     - 14.2 to 20.3 ps at SS, FF not checked
     - 10 to 30 / 5.6 to 35 ps
     - 15.0 to 21.1 / 7.0 to 11.1 ps
     - 15.0 to 20.9 / 8.7 to 13.4 ps
     - met
   * - ``axi_clk`` offset from the ``clk`` mean, SS / FF
     - +0.3 to +1.2 / +0.5 to +1.2 ps
     - within 10 ps
     - +1.0 / +0.7 ps
     - +7.4 / +3.4 ps
     - met
   * - First global-route overflow
     - 2,098 tracks
     - below 1,521 tracks
     - 626 tracks
     - 1,126 tracks
     - met
   * - Standard-cell area, ``cell_area_um2``
     - 8,235.6 um2
     - ``vcp`` at most 8,428.1 um2
     - 8,234.7 um2
     - 8,364.5 um2
     - met
   * - Free choice and workload throughput
     - 77.31 and 99.86 %
     - no lower
     - 77.31 and 99.86 %
     - 77.31 and 99.86 %
     - met
   * - Footprint against ``vcp``
     - none
     - equal
     - reference
     - size, origin, pins and layers equal, 344 pins differ in routed stubs
     - missed, listed
   * - Coverage, mutants
     - 99.81 / 99.59 %, 30 of 30, 19 of 20
     - no lower
     - 99.81 / 99.59 %, 30 of 30, 19 of 20
     - the same
     - met

``vcp_1g25`` meets its power goal with 1.42 mW to spare. With the SRAM
estimates the whole block takes 94.30 mW on the workload at TT in ``vcp``
and 108.11 mW in ``vcp_1g25``, against 94.50 mW in r33. The accumulate chain
(vd = vc) measures 92.99 % at the bench's seed at both grades. Full rate
needs the distinct sources of each operation in different banks, as the
register allocation rule of the Interface Specification asks. Synthesis
gives 47,076 standard cells at 900 ps and 47,160 at 800 ps, against about
80,000 planned placed cells, and the final layouts hold 54,126 and 55,056.

2.4 Footprint comparison
------------------------

The footprint goal is missed. The hand-off abstracts of the two grades in
r39 have the same size (196.56 by 195 um), origin and class, and the same
1,086 pins with the same names, directions and layers, and every pin keeps
at least one shape in common. The views script added to each pin the
pieces of its own routed wire inside the pin's access window, so that a top
wire of another net cannot pass over them. The two grades route these stubs
differently, so 344 pins differ, by shapes that reach at most 0.198 um in
from the die edge, and the obstructions differ on M4 to M7. A top wire that
ends on a stub of one grade's pin may miss the other grade's pin. ``make
signoff`` exited 2 on this comparison alone, and ``signoff/pending`` listed
it.

Release 1.5 corrects the failure by writing the abstracts from the placed
pins alone (record r40). Each pin is written as the floorplan placed it,
and each access window is obstructed from the pins, so the abstract no
longer depends on the routing. Written again in this way from the final
databases of r39, with nothing placed or routed again, the abstracts of
both grades are equal byte for byte. The comparison of the abstracts of r39
and of r40 is given in the following table. The abstracts handed off with
release 1.4 are those of r39.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - r39
     - r40
   * - Pins differing between the grades
     - 344 of 1,086
     - 0 of 1,086
   * - Access windows differing
     - 268 of 2,054
     - 0 of 1,084
   * - Obstruction layers differing
     - 4 (M4 to M7)
     - 0
   * - LEF check, both grades
     - PASS, 0 violations
     - PASS, 0 violations

The comparison of r40 opens a window at every pin shape on the die edge,
so the count of r39 includes the windows of the stubs that reach the edge.

2.5 Checks and continuous integration
-------------------------------------

``make ci`` is the test command (``.ci/run``), in 24 steps. The function
sign-off and the flows of both grades at full size through detailed
routing, with their layout checks and proofs, run side by side. A first
run at commit 18c6077 passed 16 steps in 17 minutes. Its four final
sign-off runs, at 3 and 4 jobs, then took the machine with r39's two
sign-off runs to all of its 48 GB, and the CI run was stopped to keep r39
whole. The
final lanes run at 2 jobs each from commit 4045eab, at which all 24 steps
passed in 83.5 minutes beside the release runs of r39 (record r39, section
6). The constrained checks were the longest steps, 49.5 and 72.3 minutes
under that load.

``make signoff`` lays out both grades and writes their views, runs sign-off
of ``signoff/vcp.toml`` and ``signoff/vcp_1g25.toml`` side by side, then
each grade's own checks, floorplan check, view comparison, LEF check and
power breakdown, and last the comparison of the two grades' footprints and
design files. ``SIGNOFF_FLAGS=--record`` or ``--release`` is passed on.

The own checks of release 1.4 and the limits that they hold are listed in
the following table. ``make checks`` and ``make power-breakdown`` work on
the grade in ``GRADE``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Command
     - Checks
   * - ``make checks``
     - clock skew with the release's goals (50 ps, the lead of every bank at
       10 to 30 ps at SS and 5.6 to 35 ps at FF, ``axi_clk`` within 10 ps
       of the ``clk`` mean), clock slew, clock arrival at the ports,
       ``scan_en`` settling, SLVT share, stall and broadcast report, scan
       chains and shift, reset X check, the power grid, the 8-lane short
       run and the global-route overflow against 1,521 tracks
   * - ``make power-breakdown``
     - sign-off's power split by unit, clock network, hold cells, threshold
       voltage and clock gate, held to at most 30.05 uW of standard-cell
       leakage and 1,000 hold cells in ``vcp`` and reported in
       ``vcp_1g25``
   * - ``make compare-footprints``
     - the hand-off LEFs of both grades, whose size, origin and every pin's
       layers and shapes must be equal
   * - ``make check-designs``
     - ``designs/vcp_1g25.json`` against ``design.json``, which must be
       equal but for the clock periods
   * - ``make check-cases``
     - each own check on its bad input, which it must fail

``make timing-groups`` (every endpoint's worst path on the hand-off
parasitics, summed by group) and ``make timing-whatif`` (threshold voltage
trials in the timer alone) give reports and hold no limit.

2.6 Weaknesses
--------------

Release 1.4 met the overflow goal that release 1.3 missed (record r35),
replaced the upsizing of the ``scan_en`` leaf drivers by count with a tree
that is sized once and checked on the extracted wires (record r36), and
traced the loss of stall slack and the margins of the ECO (record r37). The
footprint comparison stays open (section 2.4). The following weaknesses of
release 1.4 are listed:

* The ECO's hold margin stays at 12 ps, where record r37 derives 16 ps from
  the flow's worst optimism on hold against sign-off (7.0 ps). Sign-off's
  own hold goal judges each layout of ``vcp``, but ``vcp_1g25`` has only
  hold >= 0.
* The router's repair can take back the whole power recovery when it costs
  slack, and the result follows small changes of the layout. The ECO of
  ``vcp`` changed 111 cells in r39, against 3,403 in r33.
* The clock network's power follows the placement, and no option of the
  tree builder steadied it.
* The ``scan_en`` tree is not repaired after routing, so a pin that the
  reroute takes over the limit stops the flow.
* The bank leads are trimmed within 2 ps of the checked bounds on the
  extracted wires of the route stage, and the final check reads up to
  1.8 ps less.
* The overflow moves by several hundred tracks with the placer's seed (734
  to 1,361 over three seeds of ``vcp`` in r35), and the probe pick of the
  placement trials gains little over a random one.
* The placement trials use the router's own seed option.
* The north queue macro is fed through one VDD M8 strap, which sets the
  worst IR drop (2.71 % in ``vcp_1g25``).
* ``vcp_1g25`` leaks 2.9 times more than ``vcp`` at TT, for its 11.9 % of
  SLVT cells, and holds no leakage or hold-cell goal.
* The accumulate figure depends on the bench's random draw.
* Sign-off's electrical check does not apply the clock-path transition
  limit, and the own clock slew check stands in.
* Power, IR drop and the paths into the SRAMs rest on estimates.
* The equivalence proofs hold scan off.
* The power grid check computes no drop and reads a missing failed-via
  report as no failed via.
* The locked testbench checks the 8-lane starvation probe and CONFLICT
  count loosely and sets no minimum share of repeated source fields
  (section 4.4).
* The flow and sign-off were not compared path by path on r39, beyond the
  port windows and the view comparison.
* CI took 83.5 minutes beside the release runs, and no run of it alone was
  made.

3 Release 1.3
=============

3.1 Changes
-----------

Release 1.3 keeps the function and the cycle behaviour of release 1.2 and
lowers the power of the standard cells. It lays the block out again in the
frozen outline, with the same pin order and constraints, and removes the
listed weaknesses of the layout of release 1.1. The power analysis of
release 1.2 (record r27_power_analysis, Design Specification section 17)
came first, and one review round of the changed plan (design review P1 to
P5) before the release run. The changes are the following:

* Clock gates on quiet registers. Each core's row of scoreboard busy bits is
  clocked only in reset and in cycles that set or clear one of its bits, and
  each core's load order entries only when a load of the core issues. The
  power analysis of release 1.2 found these registers changing in under 1 %
  of the workload's cycles while their ungated clock pins took 0.70 and
  0.52 mW. This is the only RTL change, and the locked testbench passes on
  it.
* Power recovery. After the ECO's repair, ``repair_timing -recover_power``
  gives the setup slack beyond 30 ps at SS to smaller cells and higher
  threshold voltages. The electrical repair of the ``scan_en`` tree runs
  last, with its case analysis lifted, since the timer cannot see that net.
* Hold cells. The scan chains are shared out again along the clock tree once
  it stands, each chain one stretch of it, so that a shift path mostly joins
  two flops of one leaf net. Each data input whose hold slack at FF is under
  40 ps on the tree gets a delay cell as its port buffer, which later repair
  keeps.
* Macro grid. Every macro's supply pins reach the M9 straps of both
  supplies wherever the macro stands, and the south queue macro is back in
  the middle of the widened south channel.
* Clock tree. The bank lead of 15 ps at SS is derived from the paths into
  and out of the banks (Design Specification section 8.2) and built with
  OpenROAD's commands, by hanging each bank clock pin on the tree through a
  buffer of its own. The ``axi_clk`` delay chain is balanced in either sign
  at SS and FF, in the tree stage and again in the ECO. The port clock
  check, the skew check and the integration notes count from the clock's
  edge at its own port.
* Placement runs from four seeds of the placer and keeps the trial with the
  lowest routing estimate.

3.2 Targets
-----------

The targets of release 1.3 against release 1.2 are given in the following
table, from r33 (record r33). Where sign-off gives the figure it is a goal in
``signoff/vcp.toml``. The others are own checks (``make checks``, ``make
power-breakdown``).

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 28 12

   * - Figure
     - Release 1.2 (r27)
     - Target
     - Release 1.3 (r33)
     - Result
   * - Standard-cell power on the workload at TT (``power_mw`` less
       ``macro_power_mw``)
     - 29.59 mW
     - at least 5 % lower (28.11 mW)
     - 25.36 mW, 14.3 % lower
     - met
   * - Standard-cell leakage at TT
     - 42.93 uW
     - at least 30 % lower (30.05 uW)
     - 24.51 uW, 42.9 % lower. SS 229.4 uW against 350.1 uW
     - met
   * - Hold cells, buffers and delay cells
     - 1,828 (release 1.1)
     - at most 1,000
     - 936 (280 hold buffers and 656 delay cells)
     - met
   * - Global-route overflow
     - 1,883 tracks (release 1.1)
     - below 1,521 tracks
     - 2,098 tracks
     - missed, listed
   * - Bank lead at SS
     - 23.1 ps, router-only option
     - mean within 5 ps of the derived 15 ps, by OpenROAD's commands
     - mean 17.3 ps, bank clock pins hung on the tree; banks 3 and 7 lead by
       20.3 and 20.2 ps, outside 10 to 20 ps
     - mean met, two banks outside
   * - ``axi_clk`` offset from the ``clk`` mean
     - +10.3 to +11.4 ps SS
     - within 10 ps, SS and FF
     - +0.3 to +1.2 ps SS, +0.5 to +1.2 ps FF
     - met
   * - Sign-off setup at SS, both modes
     - +36.5 ps
     - at least +20 ps
     - +31.5 ps
     - met
   * - Sign-off hold at FF, both modes
     - +10.2 ps
     - at least +8 ps
     - +10.0 ps
     - met
   * - Skew at SS, both clocks, from the ports
     - 43.0 ps
     - at most 50 ps
     - 32.7 ps
     - met
   * - Clock slew, own check
     - 56.9 / 47.7 ps
     - within 72 ps at SS and FF, both modes
     - 58.6 / 36.8 ps
     - met
   * - Free choice and workload throughput
     - 77.31 % and 99.86 %
     - no lower
     - 77.31 % and 99.86 %
     - met
   * - Accumulate chain
     - 92.99 %
     - reported, with seeds 1 to 6
     - 94.12, 92.99, 92.35, 91.63, 86.87 and 92.87 %
     - reported
   * - Standard-cell area, ``cell_area_um2``
     - 8,428.1 um2
     - no higher
     - 8,235.6 um2
     - met
   * - Stall and broadcast, farthest lane
     - +132.6 / +460.3 and +194.4 / +535.8 ps
     - positive at SS and FF
     - +90.6 / +454.8 and +121.6 / +493.6 ps
     - met
   * - Coverage, mutants
     - 99.81 / 99.60 %, 30 of 30, control 19 of 20
     - no lower
     - 99.81 / 99.59 %, the same single point uncovered, 30 of 30, 19 of 20
     - met in points, see below
   * - Router
     - 0 violations
     - 0 violations
     - 0 violations
     - met

Coverage leaves the same single point uncovered as release 1.2, but the
percentages are 0.0004 and 0.003 points lower, since the change removed one
line and two branches from the count (536 lines and 246 branches, against
537 and 248).

3.3 Power
---------

The standard-cell power fell by 4.23 mW: the clock network from 7.25 to
4.45 mW, the registers from 10.03 to 8.95 mW and the logic from 12.31 to
11.96 mW. The steps could not be measured one at a time on one placement,
because the clock tree follows each placement. On one netlist at the same
settings the tree took 5.76 and 6.67 mW. The trial with the clock gates
took 2.18 mW less than the first trial without them, but the two trials
also differed in scan order and placement density, so the saving of the
gates alone was not measured. The recovery took 0.14 mW of logic on one
placement (record r33, section 2).

3.4 Global-route overflow
-------------------------

The global-route overflow goal is missed after three attempts (record r31,
section 4): the scan chains shared out along the tree (2,434 to 2,121 tracks
on one netlist), placement densities of 0.55 to 0.75 (1,773 to 3,655 tracks,
unstable above 0.60), and the best of four placer seeds by its routing
estimate. The best figure of the trials was 1,773 tracks. The tightest
gcells lie at the lower corner of the pin edge of bank 5, where the wires of
the upper channel turn into the widened south channel, at 107 % of what
detailed routing can fill, with 0.9 % of the die above 100 %. The overflow
moves by several hundred tracks with small changes of one netlist's
placement, scan order or tree. Detailed routing ends with no violation.

3.5 Checks and continuous integration
-------------------------------------

``make ci`` is the test command (``.ci/run``), in 13 steps. The function
sign-off (lock, design, bench, coverage, mutants) and the 8-lane short run
run beside the layout flow at full size through detailed routing, hold ECO
and GDS. The floorplan and scan check, the power grid check, the early
sign-off and the proof of the synthesized netlist run beside routing. Then
come the constrained check, the layout and slack checks of sign-off, and the
proof of the routed netlist and its bad-input case. At commit b84d099 (run
r33's) all 13 passed in 38 minutes beside the release run on the same
machine, and at 4e8b435 in 31 minutes beside a clean ``make signoff``. The
constrained check is the longest step (33 minutes under that load).

``make signoff`` builds the views and runs the whole sign-off run, the
project's own checks (kept going past a failure), the floorplan check on the
final layout, the comparison of the timing models with the block's own
timing, the LEF check, and the power breakdown and leakage at SS of
sign-off's power run. ``SIGNOFF_FLAGS=--record`` or ``--release`` is passed
on.

The own checks of release 1.3 and the limits that they hold are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Command
     - Checks
   * - ``make checks``
     - clock skew with the release's goals (50 ps, bank lead at SS 10 to
       20 ps, ``axi_clk`` within 10 ps of the ``clk`` mean), SLVT share,
       stall and broadcast report, scan shift, reset X check, clock slew
       against the constraints' clock-path limit, clock arrival at the
       ports, scan_en settling against half the shift period, the power grid
       after its stage, the 8-lane short run of the arith, banks and stall
       runs (``make check-lanes8``) and the global-route overflow against
       1,521 tracks (``make check-overflow``)
   * - ``make power-breakdown``
     - sign-off's power split by unit, clock network, hold cells, threshold
       voltage and clock gate, held to at most 30.05 uW of standard-cell
       leakage and 1,000 hold cells. ``make power-leakage-ss`` gives the
       leakage at SS

3.6 Weaknesses
--------------

Release 1.3 closed the weaknesses of release 1.1's layout on the
``axi_clk`` offset, the bank lead and its router-only option, the delay
cells chosen by port name, the south queue macro off the channel's middle
and the port clock reference (section 5.4), and the power analysis and
recovery plan. The overflow goal stays open, listed in ``signoff/pending``.
The following weaknesses of release 1.3 are listed:

* The clock network's power depends on the placement: the trials of this
  release had 881 to 935 tree buffers at the same settings (record r31,
  section 2) and r33 has 990 clock buffers, against 1,468 in r27 (1,440 of
  them on ``clk``), and none of the tree builder's options lowered the clock
  power reliably.
* The power recovery is judged in the flow's timer. Its margins (30 ps of
  setup, a setup floor of 24 ps, 12 ps of hold) rest on the correlation of
  the flow with sign-off in r27 and r30 (design review P5). The crossing
  paths were not compared on their own.
* The timer cannot see ``scan_en`` under its case analysis, so the ECO takes
  the drivers of the ``scan_en`` leaves with more than 16 pins to BUFx6f by
  count (166 in r33), after a trial read 321.9 ps of slew there at sign-off
  where the flow read under 272 ps.
* The placement trials use the router's own seed option (``tools/README.rst``,
  section 4).
* The stall slack at SS fell from +132.6 to +90.6 ps and the setup of the
  ``core_op_data`` and ``ld_data`` inputs by 18 and 20 ps against r26. The
  causes were not traced.
* Static IR drop on VDD rose from 1.23 to 2.41 %, since the north queue
  macro is fed through one VDD M8 strap of the macro grid (record r28).
* The accumulate figure depends on the bench's random draw: seed 5 gives
  86.87 %.

4 Release 1.2
=============

4.1 Change
----------

Release 1.2 reads a source register once, however many of the fields
``va``, ``vb`` and ``vc`` name it, and only distinct registers in one bank
serialize. Release 1.1 read a register once for each field that named it, so
an operation that named one register twice held issue for a cycle that it
did not need. The Interface Specification (section 4.1) gives the outcome of
every pattern of sources in both releases, and the Design Specification
(section 16) describes the change and how release 1.2 was built. The release
was built as follows:

* The change lies in the decode of a queue head (``decode_head`` in
  ``rtl/vcp_pkg.sv``). The testbench of release 1.2 adds 136 directed cases
  to the banks run, each checking retire times and the CONFLICT counter. The
  directed run fails on the RTL of release 1.1, as it must: 46 of the cases
  at 16 and at 8 lanes, with the log lines in record r27, section 6.
* Release 1.2 was signed off as a functional ECO on the final layout of
  release 1.1 (run r27, commit e3dd170). The build patched a copy of the
  sources and synthesized it, and a generator compared that netlist with the
  final netlist of release 1.1 by simulation on random words and wrote the
  edit list: 192 head register inputs change, 483 cells are added and 212
  removed. The list was committed, and the build stopped when a list derived
  again differed.
* The ECO stage placed the new cells next to their loads with every cell of
  release 1.1 locked and routed the 978 nets with new or changed pins again.
  Its setup repair then resized cells on the changed paths, and the
  legalization that followed moved 28 of the 101 resized cells of release
  1.1, by up to 3.78 um. The router also rerouted 981 nets whose pins did
  not change. Fill and extraction came last. The ECO netlist was proved
  equal to the patched RTL, and sign-off's equiv and rtl checks passed
  against the patched copy's synthesis.
* The sign-off configuration of the ECO (``vcp-eco``) included the locked
  limits, froze ports, pins, pin order, outline and clock tree against the
  final layout of release 1.1, and held the ECO's targets as goals. Its
  frozen table left placement out, giving as reason that the ECO removes
  cells, although the table's ``except`` list could have named the 212
  removed and the 28 moved cells.

4.2 Targets
-----------

The targets of the ECO against release 1.1 are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 18 16 28 12

   * - Figure
     - Release 1.1 (r26)
     - Target
     - Release 1.2 (r27)
     - Result
   * - Free choice, ``bench_random_throughput_pct``
     - 75.00 %
     - at least 77.0 %
     - 77.31 %
     - met
   * - Workload, ``bench_throughput_pct``
     - 99.86 %
     - no lower
     - 99.86 %
     - met
   * - Accumulate chain
     - 86.92 %
     - no lower
     - 92.99 %
     - met
   * - Sign-off setup at SS, both modes
     - +37.5 ps
     - at least +20 ps
     - +36.5 ps
     - met
   * - Sign-off hold at FF, both modes
     - +10.5 ps
     - at least +8 ps
     - +10.2 ps
     - met
   * - Skew at SS, both clocks, from the ports
     - 42.9 ps
     - at most 50 ps
     - 43.0 ps
     - met
   * - Clock slew, own check
     - 57.0 / 47.6 ps
     - within 72 ps at SS and FF
     - 56.9 / 47.7 ps
     - met
   * - Frozen items
     - none
     - pass
     - 5 of 5 (ports, pins, pin order, outline, clock tree)
     - met
   * - ECO size
     - none
     - reported
     - 483 cells added, 212 removed, 101 resized, 28 moved. 1,959 nets
       routed again by the stage's count, 2,171 by sign-off's
     - reported
   * - Router
     - 0 violations
     - 0 violations
     - 0 violations
     - met

The ECO took 7 minutes 49 seconds of layout in r27 (derivation of the edit
list 2 minutes 43 seconds beside it). Each added cell is logic of the
change, since the ECO's repair resized cells and added no buffer or delay
cell. The accumulate figure rose because the earlier phases of the arith run
issue differently and so leave other accumulators. In bench runs outside
sign-off with seeds 1 to 6, it ranged from 86.9 to 94.1 % in release 1.2 and
from 86.9 to 92.8 % in release 1.1, and seed 5 gave 86.87 % in release 1.2,
under the 86.92 % of release 1.1, so the target holds at the configured seed
only.

4.3 Weaknesses of the ECO
-------------------------

The following weaknesses of the ECO stay listed with release 1.2:

* Only the placement step held the cells of release 1.1. The repair's
  legalization then moved 28 resized cells, the router rerouted 981 nets
  whose pins did not change (22 of them clock nets), and the frozen table
  did not check placement with an ``except`` list for the removed and moved
  cells.
* The start layout was not pinned to r26's by a hash. The ECO took the
  final DEF found in the build, and r27 compared its SHA-256 with r26's by
  hand.
* The setup goal of +20 ps let the ECO give up to 17.5 ps of release 1.1's
  +37.5 ps on paths that it did not change, since its repair worked only on
  the paths through changed nets. In r27 the worst path lost 1.0 ps.
* The proof of the ECO netlist against the patched RTL ran only after the
  ECO's layout, so a wrong edit list showed there and not before. CI's
  sign-off runs of the ECO left out equiv and rtl, which ran only in
  ``make signoff``.
* The allowance of gate levels by which a reused net may lie deeper than in
  synthesis (2) came from the environment and is not written in the edit
  list's header.
* A changed net with no load only gave a warning. No such net occurred in
  r27.
* The edit list of the ECO rested on simulation with random words. A change
  point that no word showed, or a net reused on a chance match of words,
  would have been found only by the proof of the ECO netlist against the
  patched RTL. The generator's early versions missed up to 16 of the 192
  changed registers on one seed (design review E1).
* The ECO's setup repair sized one cell at a time, on one thread, and took
  about 6 of the stage's 8 minutes.
* The accumulate figure depends on the bench's random draw, and one of six
  seeds gave 86.87 % in release 1.2, under release 1.1's 86.92 %.

4.4 Weaknesses of the testbench
-------------------------------

The testbench of release 1.2 is locked until release 1.3 and has the
following known weaknesses:

* At 8 lanes the starvation probe looks for a retire of the other cores in
  every second cycle only, from the starved head's free retire slot, and
  asserts nothing of the cycles between.
* At 8 lanes the CONFLICT count expected after the probe is the head's
  waited cycles halved and rounded up, so waits of 65 cycles (as in the
  banks run of ``make check-lanes8``) and 66 cycles both expect 33, and a
  one-cycle error there passes.
* The random run counts the operations that name one register in two or
  three source fields (1,881 of 4,410 at its sign-off seed on the RTL of
  release 1.2) but checks no minimum share. It also counts equal fields
  that the opcode does not read.

5 Release 1.1
=============

5.1 Changes
-----------

Release 1.1 is the design of commit 6e8dc54, built and signed off by run
r26 from an empty build folder. Its RTL and layout scripts are unchanged up
to commit e7b415a, and run r27 rebuilt it at commit e3dd170 with the same
final layout and sign-off figures. It keeps the RTL and the outline of
release 1.0 and changes the floorplan, the clock tree and the hold repair:

* Banks 1 and 3 stand in the strip east of the banks, 0.54 um inside the
  core edge, and the channel widens below the notch to them. The south queue
  macro stands in the widened channel between two M9 straps.
* The banks are clocked ahead of the registers by a latency that the tree
  builds as skew, 23.1 ps at SS and 13.2 ps at FF on the mean register
  arrival. Of the 656 data inputs, 558 pass a delay cell at the port. The
  scan chains are ordered by clock arrival after the tree, and hold repair
  pads only the ends that miss.
* The constraints limit the clock-network transition to 72 ps (Design
  Specification, section 8.1), and the tree meets it at SS and FF.
* The LEF opens an access window at every signal pin, with supply pins on
  M9 only, and ``make check-lef`` routes a top floorplan to all 1,084 signal
  pins. The integration notes give the clock arrival that the cluster must
  give its registers on each port group and the settling time of
  ``scan_en``.
* The layout scripts keep to OpenROAD's commands. The router's own options
  stand in ``tools/``.

5.2 Goals
---------

The goals of the release against release 1.0 (r24) are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 24 22 16 28 10

   * - Figure
     - r24
     - Goal
     - r26
     - Result
   * - Overflow of the final congestion report of global routing, at r24's
       layer reserves
     - 25,703 tracks
     - 0
     - 1,883 tracks
     - missed
   * - Hold buffers, tree, route and ECO
     - 3,304 (1,099 at core port registers), no port delay cells
     - at most 2,000
     - 1,270 hold buffers (315, 367 and 588; 149 at core port registers) and
       558 delay cells at data input ports, 1,828 in all
     - met
   * - Sign-off hold at FF, both modes
     - +2.7 ps
     - at least +8 ps
     - +10.5 ps
     - met
   * - Skew at SS, both clocks
     - 54.1 ps
     - at most 50 ps
     - 42.9 ps counted from the clock ports (50.6 ps counted from the first
       pin behind each port, as r24's check did. r24 reads 54.0 ps both
       ways)
     - met
   * - Sign-off setup at SS, both modes
     - +38.6 ps
     - at least +20 ps
     - +37.5 ps
     - met
   * - Clock slew
     - 59.2 of 60 ps at TT
     - within 72 ps at SS and FF, both modes
     - 57.0 ps SS, 47.6 ps FF, 26.5 ps at TT
     - met

5.3 Global-route overflow
-------------------------

The overflow goal is missed after three attempts: the strip arrangement
(1,938 tracks), lower placement density (1,688 and 1,785) and the south
queue macro in the widened channel (1,521 on the candidate, 1,883 once it
moved 1.74 um to reach both supplies). The tightest gcells lie at the lower
corner of bank 5's pin edge, where the upper channel's wires turn into the
widened south channel, at 106 % of what detailed routing can fill, and 0.6 %
of the die is above 100 %. Detailed routing ends with no violation (runs r25
and r26).

5.4 Weaknesses
--------------

The following weaknesses were listed with releases 1.1 and 1.2, whose
layout keeps release 1.1's but for the ECO's cells. Release 1.3 removes the
``axi_clk`` offset, the router-only bank lead and its shortfall, the delay
cells chosen by port name, the south queue macro off the channel's middle
and the unsettled port clock reference. The others still hold:

* On release 1.1's testbench the 8-lane banks run fails 16 checks of its
  starvation probe, which expected one retire in each cycle. The testbench
  of release 1.2 mends the probe, and its 8-lane short run passes on the
  RTL of release 1.2 (``make check-lanes8``). No 8-lane run of release 1.1
  passed.
* The port clock check, and with it the clock windows of the integration
  notes, counts each clock from the first pin behind its port, where the
  skew check counts from the port. The windows therefore start later by the
  wire from the port (8.9 ps on ``clk`` at SS). Which reference the cluster
  should use is not settled.
* Sign-off's electrical check does not apply the clock-path transition
  limit of the constraints: on the r24 layout, with the limit in its
  constraints, it passed where the own clock slew check found 25 clock pins
  over 72 ps at SS. The own check stands in (``make check-clock-slew``).
* The ``axi_clk`` registers lie 10.3 to 11.4 ps after the mean arrival of
  the ``clk`` registers at SS (mean 10.8 ps), beyond the 10 ps that the tree
  plan allows (Design Specification, section 8.2), and -0.8 to +0.2 ps from
  it at FF. The tree stage balances the trees on placement estimates, and
  its loop adds delay cells only while ``axi_clk`` is early, so it stops on
  a late gap of any size (10.3 ps on its estimates in r26). A loop that
  stops within 10 ps on either side is left for a later release.
* The banks lead the mean register arrival by 23.1 ps at SS and 13.2 ps at
  FF, short of the 30 ps that the specification plans, and at FF the latest
  bank is clocked 1.1 ps after the earliest register. The bank inputs keep
  21.2 ps of hold slack at FF, with no hold buffer on a bank input net.
* The bank lead is built by an option that only the router has.
  ``tools/README.rst`` (section 4) lists it and gives no equivalent in
  OpenROAD's commands, so the tree plan depends on the router.
* Each of the 656 data input bits gets a delay cell at placement, chosen by
  port name and not by its hold slack at FF. The electrical repair resized
  98 of them to buffers, and 558 remain. Each costs its bit the delay of the
  cell in setup slack, which the cluster's input window gives up: 103 to
  176 ps at SS on ``ld_data``. The ``ld_data`` bits keep 216.7 ps at SS, and
  the 116.0 ps window of the load inputs at SS is set by ``ld_core``, which
  has no delay cell (record r26, section 8).
* The south queue macro stands 1.74 um west of the middle of the widened
  south channel, between two M9 straps, so that it lies under both
  supplies. The move raised the global-route overflow from 1,521 tracks
  (r25 candidate) to 1,883. A macro grid that reaches both supplies at any
  place would let the macro stay in the middle.
* Power, IR drop and the paths into the SRAMs rest on estimates, since the
  SRAM views are typical only and their power is the specification's
  estimate.
* The equivalence proofs hold scan off. The chains are checked by the scan
  shift simulation instead.
* The power grid check judges the grid's connections after its stage and
  computes no drop, which only sign-off measures. It reads a missing
  failed-via report as no failed via, because the grid generator writes the
  report only when a via fails.

6 Rebuilding
============

Each release is rebuilt in a clean checkout of its commit with the tools of
``tools/README.rst``, as follows:

* Release 1.4: ``make -j3 signoff SIGNOFF_FLAGS=--record`` in a clean
  checkout of commit dcfa5ba lays out both grades side by side, each in
  ``build/GRADE/``, runs their sign-off and own checks side by side, and
  writes the hand-off views in ``build/GRADE/views/``. Run r39 took
  93 minutes with ``-j3`` and ``SIGNOFF_JOBS=4``, and the command exits 2 on
  the footprint comparison (section 2.4). ``GRADE=vcp_1g25`` selects the
  1.25 GHz grade for the targets that work on one grade (``GRADE`` defaults
  to ``vcp``). ``build/`` may be a link to a cache folder, and the flow
  starts from an empty one.
* Release 1.3: ``make -j3 signoff SIGNOFF_FLAGS=--record`` lays out the RTL,
  runs sign-off and the own checks, and writes the hand-off views in
  ``build/vcp/views/``. Run r33 took 43 minutes with ``-j3``, the flow's 8
  threads and ``SIGNOFF_JOBS=8``, at commit b84d099. Later commits up to
  243f4d3 change only documents, records and the pending list.
* Releases 1.2 and 1.1: run ``git checkout e7b415a`` and ``make -j3
  signoff`` in a clean checkout. It builds and signs off release 1.1 in
  ``build/vcp/`` and then release 1.2, the ECO on it, in ``build/vcp_eco/``,
  each with its views (85 minutes in r27). At that commit ``make
  signoff-1.1`` alone rebuilds release 1.1, whose layout equals that of its
  sign-off commit 6e8dc54.
* Release 1.0: check out commit eb57e4e and run ``make signoff`` (50 minutes
  in r24).
