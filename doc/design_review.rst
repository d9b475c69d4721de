.. =============================================================================
.. design_review.rst: faults found in the plan and their cover
.. =============================================================================

==========================
Samatan-VCP Design Review
==========================

1 Findings
==========

The plan of Samatan-VCP was reviewed against the requirements before any design
work, by reviewers who had no part in it and worked concrete cases through it.
The first round looked for faults in ordinary operation (O), in limits, errors
and mode changes (M) and in budgets (B). Findings that several reviewers
reported under separate numbers share one row. The second round worked the
issue rules of the amended plan, and its cases are numbered R1 to R4. The fixes
are part of the Samatan-VCP Design Specification and the Samatan-VCP Interface
Specification.

The floorplan was later changed from the plan's single bank column to two bank
columns that face one channel (Design Specification, section 11). The change
was reviewed by working concrete cases through the routed layout of run r14,
and its cases are numbered F1 to F5. The fixes of B1, B3 and B6 belonged to the
replaced floorplan and are superseded. Their rows keep the failing case and say
what took the place of the fix.

Release 1.1 moved two banks into the strip east of the banks and planned the
clock tree (Design Specification, sections 8.2 and 11). The faults that its
runs r25 and r26 and the continuous integration of its flow found are
numbered S1 to S5, each with the run that found it.

Release 1.2 reads a register once however many source fields name it. It
was signed off as a functional ECO on the layout of release 1.1, and the
change is now part of the RTL (Design Specification, section 16). Before
the RTL change, its plan and the plans of release 1.1
(strip arrangement, tree plan, hold repair and port delay cells) were
reviewed by a reviewer who had no part in either and got only the
requirements and the plans. Its cases are numbered E1 to E10.

Release 1.3 implements the RTL of release 1.2 again in the frozen outline,
to lower the standard-cell power and to remove the weaknesses of the
release 1.1 layout. Its plan (power analysis and recovery plan, tree plan,
delay cells at the data inputs and scan order, Design Specification
sections 8.2, 10 and 17) was reviewed as it stood at commit 44cfeb8, by a
reviewer who had no part in the changes and got only the requirements and
the plan, with the kit's macro LEF and Liberty files to check its figures
against. Its cases are numbered P1 to P5. The reviewer found no fault in the
power tables, the release targets, the threshold voltage ratios, the
transition and arrival tables, the port budgets, the outline, the reach of
the macro grid, the IR figures, the load bound or the throughput figures.
The plan's statement that the VT swap cannot lower hold slack was found not
exact, with no failing case, and section 17.7 now says how it can.

Release 1.4 adds the speed grade ``vcp_1g25`` at 800 ps (Design
Specification, section 18). Its plan was written from run r34, which timed
the final layout of release 1.3 at 800 ps, and was reviewed as committed at
137e3cc by a reviewer who had no part in it and got only the requirements
and the plan. Its cases are numbered G1 to G8, and the section numbers in
their failing cases are those of that plan, which the revised section 18
keeps. The reviewer found no fault in the port budgets of the grade, which
keep the shares of the 900 ps grade and leave 373 ps inside the block on
the core ports, 453 ps on the load and store ports and 853 ps on the
AXI4-Lite ports, in the core inputs (80.2 ps of setup slack in r26 become
about 30.2 ps), in the arithmetic of sections 18.1 and 18.2, or in section
18.6 against section 7. The first trial layout of the grade (run r38),
built with the flow of release 1.3 unchanged and given in section 18.7 by
the flow's figures alone, was later timed by sign-off and checked by the
project's checks, and these cover most rows.

Release 1.5 adds the compact derivative ``vcp_compact`` (Design
Specification, section 19). Its plan was reviewed as committed at 4ca1119,
before the layout, by a reviewer who had no part in it and got only the
requirements and the plan. Its cases are numbered C1 to C10. The reviewer
recomputed the outline (H 242.07 um, W 142.344 um, a bounding box of
34,461.5 um2, a notch of 68.850 by 78.210 um and an L of 29,076.7 um2 at
70.06 %), the channel tracks (3,360 in the main channel, 1,671 in the
upper one, 2,683 at the neck of ``vcp``), the pin pitch on every edge
(0.242 um a pin for the load pins at the least), the port paths from the
moved pins against section 13, bank 7's read path and the distance from
``clk`` to the farthest register (314 um against 327 um), and found no
fault there. The plan was then revised as the table gives.

Each finding is listed in the following table with its failing case, its
severity, the fix or the reason for none, and the test or run that covers it.
Testbench runs are named as in the Design Specification, section 14, and
layout runs by their names in the run records.

.. list-table::
   :header-rows: 1
   :widths: 8 38 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - O1
     - Core 2 runs LOAD r9, STORE r9 and LOAD r9, and both beats arrive early
       tagged (2, 9). The second beat can be written first, the store sends it,
       and the second load then waits without end.
     - serious
     - A beat fills the oldest issued load of its core, in order. Only the load
       write clears the busy bit, and ``ld_ready`` has one bit per core.
     - loads
   * - O2, M1
     - In a stalled cycle the pick sets ``vd`` busy and pops core 2's head,
       while the frozen issue register keeps the older operation. The picked
       operation is lost and ``vd`` stays busy. A load buffer pop under a
       forced-low chip enable and the same-bank block fail in the same way.
     - serious
     - Issue is the pick gated by the stall. The stall also freezes busy-bit
       set and clear, head pops, arbitration state, the same-bank block and
       the load buffer, while pushes, load arrivals and credits go on.
     - stall
   * - O3
     - With seven cores streaming, each write slot holds an operation's write,
       so a load on the eighth core finds a free slot about once in 1,000
       cycles and its core stops.
     - serious
     - A load is written at any edge where its bank is neither read nor
       written. A load that has waited 16 cycles takes an issue cycle (as
       amended in R1).
     - loads, with the bound of 32 cycles asserted
   * - O4, M2
     - Data that arrives before its load issues, for a disabled core or for no
       pending load, fills both load buffer entries. ``ld_ready`` stays low and
       each core stops at its next load.
     - serious
     - ``ld_ready[c]`` is high only while core c has an issued load without
       data and an entry is free. Entries drain in any order, and a disabled
       core's queue still drains.
     - credits, loads, with an assertion that no beat exceeds a core's
       outstanding loads
   * - O5, M3
     - A QMADD with ``va``, ``vb`` and ``vc`` in bank 1 needs three read
       cycles, and the operation picked two cycles later overwrites its third
       read address. At 8 lanes two sources in one bank collide with the next
       operation's second pass.
     - serious
     - n reads from one bank block issue for n - 1 cycles beyond the normal
       spacing and move the write slot n - 1 cycles later. The reservations
       cover 10 cycles.
     - banks, 8-lane short run
   * - M4
     - Core 5 is halted with operations queued. Its credits reach zero, the
       stall holds all eight cores, and clearing its enable does not help.
     - serious
     - The credit term of the stall counts only for enabled cores, and a
       disabled core's retires need no credit.
     - credits
   * - M5
     - Credits owed from before a ``rst_n`` arrive after it and raise a core's
       count above four. An operation pushed just before the reset is dropped
       without a retire.
     - serious
     - ``rst_n`` discards queued and in-flight operations without retires, sets
       credits to four and ignores credits while low. The cluster resets each
       core's retire state with the same reset, and a credit above four is
       ignored.
     - reset_core
   * - B1
     - The lanes are about two thirds of the cells (about 5,800 um2). They
       start the 70 um by 120 um south-east leg at 71% and end near 85% after
       the tree and repair, while the west strip sits near 20%.
     - serious
     - Superseded. The lanes no longer sit in the south-east leg. They are
       placed in the channel between the two bank columns, and the strip east
       of the banks is kept empty (F1).
     - r24, utilization per region
   * - B2
     - The locked cell count of 160,000 is twice the planned 80,000, and the
       size check allows 1.5 times it.
     - serious
     - No change. The key stays a ceiling at twice the estimate, because
       synthesis settings alone move the count by half. The planned size is
       now the measured one, 46,714 synthesized and 55,470 placed standard
       cells in run r24. The 80,000 cells were estimated before the RTL existed, and
       nothing was added or left out to meet either figure.
     - synthesis and final layout, run r24
   * - B3
     - About 1,060 nets must cross the 33 um east bank column from the channel
       to the lanes, with only M6 above M4 running east, against about 1,200
       usable M6 tracks below the notch.
     - serious
     - Superseded. The bank column did not route in r05 to r09, which
       overflowed by 5,342 to 262,304 tracks. The facing bank columns carry
       no bus across a bank, and the limit on H is dropped (H is 195.0 um).
     - r05 to r09 (failed), r13 probe route (4,318), r14 (no router
       violation)
   * - B4, M6
     - The queue macros have ``rclk`` and ``wclk``, so there are twelve macro
       clock pins, and a clock gate's pin arrives early by the gate's delay. A
       skew figure over registers alone misses both.
     - minor
     - Skew is measured over register, latch and all twelve macro clock pins.
       Clock gate enables are held by the clock-gating checks.
     - skew script on the final layout, run r24
   * - B5
     - The 60 ps skew target is not among the locked limits.
     - minor
     - No change. The sign-off figure counts registers alone, so the project's
       script measures skew with the macro pins.
     - skew script on the final layout, run r24
   * - B6
     - The load port's pins (274 with the eight ready bits) do not fit along
       the 16 um channel.
     - minor
     - Superseded. The load pins take the west half of the 55.70 um channel,
       25.85 um of edge at 0.189 um on each of M5 and M7, and the store pins
       the east half.
     - floorplan check of pin sides, run r24
   * - B7
     - Hold at the 2,112 bank inputs needs 50 ps at FF in the typical-only
       view, and no budget covers it.
     - minor
     - The banks are clocked early within the skew window, and the remaining
       hold buffers are counted in the cell estimate and channel area.
     - hold ECO and sign-off hold at FF, run r24
   * - O6, B8, M7
     - At 8 lanes the workload reaches at most 50%, below the 75% target.
     - minor
     - The block is built and signed off at 16 lanes. The 8-lane build keeps a
       short run.
     - workload, 8-lane short run
   * - B9
     - The ``axi_clk`` tree is far shorter than the ``clk`` tree, which puts
       about 200 ps of skew on each crossing.
     - minor
     - The ``axi_clk`` tree is built to the insertion delay of the ``clk``
       tree.
     - skew script across both clocks, run r24
   * - M8
     - The offset between the ``clk`` and ``axi_clk`` ports is not budgeted.
     - minor
     - The cluster keeps it within 30 ps. The constraints add it to the clock
       uncertainty of every path between the two clocks, in both directions,
       and crossing signals are registered in the receiving domain.
     - sign-off slack at SS and FF with the offset applied both ways, run
       r24
   * - R1
     - A load to bank 3 has waited 16 cycles and blocks issue in cycle t. The
       operation picked in cycle t-5 writes bank 3 at the edge ending cycle
       t+1, so the bank is not free at the one edge that the block cleared,
       and the load waits again without bound.
     - serious
     - Fixed. An aged load takes an issue cycle and reserves the write slot
       that an operation picked then would use, for the load's bank. It is
       written at that edge, which no earlier operation can reserve.
     - loads, with the bound of 32 cycles asserted
   * - R2
     - Core 0's head reads bank 2, and the other cores keep picking operations
       whose writes to bank 2 fall on each edge at which it could read.
       Round-robin passes over a head that is not ready, so it does not issue.
     - serious
     - Fixed. Each head counts its cycles held by a bank conflict. At 32 it
       is starved, and while any head is starved only starved heads are
       picked. The reservations drain within 10 cycles.
     - banks, with the starvation bound asserted and CONFLICT read
   * - R3
     - Core 5 stops returning credits and is disabled, and its queue drains
       with its count at zero. When it is enabled again, its next retire finds
       no credit and the stall holds every core.
     - serious
     - Fixed. The count is held at four while the core is disabled, and its
       credits are ignored. Software enables a core again only after STATUS
       shows it idle and its retire buffer is empty.
     - credits
   * - R4
     - The plan's issue section made readiness require the core's enable,
       while its unit section let a disabled core's queue drain. Under the
       first, core 5's queued LOAD does not issue, STATUS does not show it
       idle, and software cannot enable the core again.
     - serious
     - Fixed. Readiness does not look at the enable. Queued operations of a
       disabled core issue, execute and retire.
     - credits

   * - F1
     - The strip east of the banks (8,106 um2, 40% of the area that the
       macros leave free) is kept empty, so the cells of the 62% outline fill
       the columns and channel at 67.2% after placement and 71.6% after
       repair in r14. The placer warns that its density target of 0.70 is too
       low for the free area, and 11% of the die asks for more than detailed
       routing can fill, up to 131% over bank 2 beside its read data pins
       (x 35.3, y 55.9 um). The hold repair for -43.8 ps at FF is still to be placed,
       in the channel alone.
     - serious
     - No change of outline, which the 62% rule fixes. The strip stays empty
       because a cell there reaches the channel over the east banks (r05,
       r11). Utilization is reported per region at each stage, and the hold
       repair must fit the 3,175 um2 that the channel has left after repair.
     - r17 (hold ECO on the routed layout), r24 (routed clean at the frozen
       outline)
   * - F2
     - The 400 core port nets reach the channel only over the west banks, on
       M6. A core's 50 pins share 24.1 um of edge, where M6 has 283 tracks
       after the reserve. A core port register placed in the channel would
       put 33 um of M6 wire and the buffers of the west strip into the 423 ps
       that a core input has inside the block.
     - minor
     - Release 1.0 keeps the core port registers in the west strip. In r14
       each ``core_op_data`` bit reaches its first register within 20 um of
       its pin (median 4.4 um), so the crossing is a register-to-register
       path. Release 1.1 leaves them to the placer, which puts 534 of the 840
       in the channel (x 38.3 to 70.6 um) and 306 at the west edge in r26.
       The 534 take the crossing on the port path, and the core inputs keep
       80.2 ps of setup slack at SS (Integration Notes, section 3.1).
     - r14 final timing, sign-off slack of r24 and r26, port clock check of
       r26
   * - F3
     - Each queue macro with its halo blocks M1 to M4 over 8.08 um by 18.8 um
       in the middle of the channel, where the operand selection runs
       vertically. The probe route of r13 overflowed along x 60 um beside
       them, and their write data comes from the west strip over the west
       banks.
     - minor
     - None yet. They stand beside their cores' pin groups at 0.25 H and
       0.75 H with their pins facing east, and r14 routes with them in place.
       They move to the channel edge if the hold repair cannot route beside
       them.
     - r14 detailed route, sign-off slack of r24
   * - F4
     - The lanes fill the south of the channel (y 0 to 128 um), while the
       write-back valid register that forms the stall sits at y 172 um. In
       r14 it lies 202 um (Manhattan) from the clock gate of lane 2 at
       (28.9, 0.5) um, as far as in the replaced floorplan. Lanes 0, 2 and 5
       have 49 cells in the west strip, beyond the west banks, and the
       broadcast registers lie up to 113 um from lane 2's operand registers.
       The stall must reach every lane gate in the cycle in which it is
       formed.
     - serious
     - No change of floorplan. The stall drives only clock gate enables (48
       in the lanes) and the pick loop, and repair buffers it. The worst path
       of r14 at SS (21.9 ps) lies inside lane 9, not on the stall.
     - stall and broadcast report, run r24
   * - F5
     - The load and store data pins lie under the channel beside their
       registers (``st_data`` a median 8 um away, the load buffer entries a
       median 77 um). The control registers follow the issue and write-back
       logic to the north end of the channel instead. In r14 ``ld_ready[3]``
       lies 183 um from its pin, ``st_valid`` 187 um, the first cell after
       ``st_ready`` 184 um and ``core_ret_valid[7]`` 147 um, against an inside
       budget of 513 ps for load and store ports and 423 ps for core ports.
     - minor
     - No change while the port paths keep their slack. In r14 every port
       path meets at SS, with at least 130.4 ps at an input and 134.1 ps at
       an output. If a later run loses it, the port registers are placed by
       their pins.
     - r14 final timing, sign-off slack of r24 from inputs and to outputs
   * - S1
     - With banks 1 and 3 flush with the core's east edge, the router's grid
       generator removed all 132 M4 to M5 vias of both queue macros, far from
       the strip, and sign-off's grid, macros, LVS and IR checks failed on
       their supply pins (run r25, build L1).
     - serious
     - The strip banks end 0.54 um inside the core edge, within their halo
       (``BANK_STRIP_INSET``), and the grid keeps every via. The floorplan
       check requires the inset, and the power grid check after the grid
       stage requires both nets connected, an empty failed-via report and a
       via on every macro supply pin. OpenROAD's grid generator removes the
       same 132 vias from that floorplan, and the macro grid of release 1.3,
       with wider M5 straps, keeps them with the banks flush too.
     - floorplan check, power grid check, sign-off grid, macros, LVS and IR
       of run r26; both generators on the flush floorplan in run r28
   * - S2
     - In the middle of the widened south channel, the south queue macro lay
       under one M9 strap, of ``VDD``. Its ``VSS`` reached the grid only the
       long way round, and sign-off read 255 mV (36.5%) of static drop there
       (clean run at commit 733030a, record r26).
     - serious
     - Release 1.1 centred the macro between two neighbouring M9 straps,
       1.74 um west of the middle. In release 1.3 each queue macro stacks its
       own M5 straps onto the core M8 straps, which run on over it to M9
       straps of both nets, and the macro stands in the middle. The power
       grid check requires every supply pin of each bank and queue macro to
       reach an M9 strap of its net within 5.4 um of the macro, and fails
       the grid of release 1.1 with the macro centred.
     - power grid check, its bad inputs and the position sweep of run r28,
       sign-off IR of runs r26 and r28
   * - S3
     - The clock skew check counted each clock from the first pin behind its
       port. On the 1.1 candidate of run r25 the wire from the ``clk`` port
       to its root buffer takes 19.9 ps at SS and that of ``axi_clk``
       1.2 ps, so the check put the ``axi_clk`` registers 18 ps late against
       ``clk`` and read 50.9 ps across both clocks, where the timer, counting
       from the ports, has them inside the ``clk`` window. On r26 (8.9 ps)
       it would read 50.6 ps, against 42.9 ps from the ports.
     - minor
     - The check counts every arrival from its clock's port, where the
       cluster aligns the clocks, and prints the first-pin arrivals. The 1.0
       layout reads 54.0 ps as before.
     - skew check on the final layouts of r24 and r26
   * - S4
     - The tree stage of release 1.1 stitches the chains again and rewrites
       the chain list, so the floorplan check of the placed layout, which
       continuous integration runs, found the list at odds with the placed
       chains.
     - minor
     - The list of the chains as stitched is kept beside the final one, and
       the placed layout is judged against it.
     - floorplan check of the placed layout in continuous integration
   * - S5
     - The view comparison read a model's clock-to-output at the external
       load of the constraints, while the timer adds the output pin's own
       capacitance, at which the model's tables start (0.873 fF on
       ``ld_ready[3]``). On the release 1.1 views it found four arcs at SS up
       to 2.52 ps short of STA (clean run at commit 1966432, record r26).
     - minor
     - The comparison reads the tables at the load plus the pin's own
       capacitance. The same views then come within 0.90 ps.
     - view comparison of run r26
   * - E1
     - The plan finds the changed registers, and the nets of the layout that the
       new logic may reuse, by random simulation. ``read_third`` of bank k
       differs between the releases only when all three fields are read, lie
       in bank k and two of them name one register (QMADD with ``va`` r8,
       ``vb`` r16, ``vc`` r8), on 704 of the 2^24 decoded inputs. On 65,536
       uniform words all 64 such registers are found in 1.5% of draws, and
       the old and new D nets of the rest look equal.
     - serious
     - The words are drawn in segments in which a bit is 1 with probability
       1/32 to 7/8, so that register fields often agree. A nearly constant
       net is never reused. Three seeds are compared, and a change point that
       the first seed misses joins the next round. Equal words remained
       evidence only, and the ECO netlist was proved equal to the patched
       RTL after its layout.
     - edit list generator (three rounds, 187, 191 and 192 change points),
       ECO equivalence, sign-off equiv and rtl of run r27
   * - E2
     - The bench checks data, and the data of release 1.1 and 1.2 are equal
       in every case. Core 0 issues QMADD ``va`` r0, ``vb`` r0, ``vc`` r1 in
       cycle t with core 1 ready: release 1.1 blocks core 1 in t+1 and writes
       r2 at the edge ending t+7, release 1.2 issues core 1 in t+1 and writes
       at t+6. A mutant that restores the 1.1 rule survives a data-only
       bench, and the specification still describes 1.1.
     - serious
     - The banks run adds 136 directed cases (every pattern of repeated and
       same-bank sources with ``bsrc`` 0 to 3, STORE and LOAD), each checking
       retire times and the change of CONFLICT against a prediction, and the
       results against the reference model. On the RTL of release 1.1 46 of
       them fail at 16 and 8 lanes (record r27, section 6). Interface
       Specification section 4.1 and Design Specification sections 1.1, 5,
       6.3 and 6.4 describe release 1.2.
     - banks run on the RTL of release 1.2; the same run on the 1.1 RTL
       fails
   * - E3
     - Sections 11.2 and 13 say that each core port is registered within a
       few cells of its pin and that the nets over the west banks are
       register outputs. In the release 1.1 layout of r26, 534 of the 840 core
       port registers stand in the channel, so at least 430 input registers
       sit behind 33 um of M6 over the banks, inside the 423 ps that a core
       input has in the block.
     - minor
     - No layout change, since the core inputs keep 80.2 ps of setup slack at
       SS in r26. The sections state where the registers stand in each
       release.
     - sign-off port budgets of r26 and r27
   * - E4
     - At 8 lanes an operation with three distinct registers in one bank
       writes at the edge that ends cycle t+9, 10 cycles after issue, above
       the bound of 9 cycles that section 5 gave without saying it holds only
       without contention. Section 6.4 gave 10 reservation edges where the
       RTL keeps 8 (9 at 8 lanes).
     - minor
     - The bound of requirement 10 holds without contention (7 cycles at 16
       lanes, 8 at 8). Section 5 gives the latency with same-bank
       serialization, and that the scoreboard clears a busy bit at the write
       itself and holds at any latency. Section 6.4 gives the depth of the
       RTL. Release 1.2 lowers n for some operations and raises it for none.
     - banks run at 16 and 8 lanes
   * - E5
     - The ECO steps place new cells at free sites of a layout that fill
       covers, and the detailed router of an ECO can move neighbouring wires,
       clock wires among them, which the frozen keep list of the clock tree
       does not compare.
     - minor
     - The ECO stage removed fill before placement and filled again at the
       end. Skew and clock slew were measured again on the ECO layout by the
       own checks. In r27 the router rerouted 981 nets whose pins did not
       change, 22 of them clock nets, and skew and clock slew moved by
       0.1 ps.
     - ECO stage and own checks of run r27
   * - E6
     - Interface Specification section 5 said that CONFLICT[c] counts the
       cycles that add to the head's age. The age stops at 32 while CONFLICT
       goes on counting, so a head held for 40 cycles adds 32 to its age and
       40 to CONFLICT.
     - minor
     - The sections say that the counter goes on counting once the age has
       reached 32.
     - banks run (starvation probe)
   * - E7
     - The ECO plan said that CONFLICT counts unstalled cycles. At 8 lanes
       the RTL counts only the cycles in which the spacing allows a pick.
     - minor
     - Interface Specification section 5 states the 8-lane rule.
     - banks run at 8 lanes
   * - E8
     - Section 8.1 derives the clock-path limit from two thirds of a
       transition without saying at which corner. Read at SS, a pin at 72 ps
       at SS would be 63.4 ps at TT, over the sign-off limit of 60 ps.
     - minor
     - The derivation reads the share at TT, where sign-off checks it.
       Sign-off measured 26.5 ps at TT in r26.
     - sign-off clock slew of r26 and r27
   * - E9
     - The bank lead was given as 30 ps (plan), 15 ps (setting) and 23 ps
       (built at SS). At FF the latest bank is 1.3 ps ahead of the earliest
       issue register only, and at SS the early clock takes up to 38.9 ps
       from the setup of the paths into the banks. Section 8's r24 figures
       disagreed with the table of section 8.2.
     - minor
     - The plan gives the planned lead once and the built lead at SS and FF
       with the hold slack at the bank inputs at FF (21.2 ps in r26). The
       bank input paths met setup with the worst slack of the design at
       +37.5 ps in r26.
     - sign-off slack of r26 and r27
   * - E10
     - Section 11.4 gave the 36.5% drop of the clean run at commit 733030a
       as run r26's, section 15 still named an empty strip east of the banks,
       sections 10 and the Integration Notes section 6 said the chains are
       stitched by location, where release 1.1 stitches them again by clock
       arrival, and section 7.1 gave the figures of r24.
     - minor
     - The sections are corrected.
     - none needed (documents)
   * - V1
     - A mutant that inverts bit 4 of a head's age at the input of its adder
       in the issue unit survives every testbench run. The age then runs 0,
       17, 2, 19 and so on, which looked as if a head held by bank conflicts
       could starve early.
     - minor
     - None needed, because the mutant is equivalent. The age is read only
       through bit 5, which marks the head as starved. Under the mutant the
       age takes each value from 0 to 31 once (0, 17, 2, 19, ... 31, 16, 1,
       18, ... 15) and reaches 32 at the 32nd conflict cycle, as without it,
       and it then holds. All 64 states of the mutated step were enumerated,
       and a proof on a copy of the age update (``make proof-age-mutant``)
       shows the starved bit equal to the design's in every cycle after a
       reset. The same bit inverted at the adder's output instead starves a
       head after 16 cycles: the proof fails on it at step 17
       (``make proof-age-mutant-output``), and the banks run fails on it.
       The banks run checks the exact starvation cycle, which cannot catch
       the mutant at the input.
     - ``make proof-age-mutant``, banks run, mutants of the sign-off run
   * - P1
     - Section 17.7 expects 1.18 mW from its steps (tree 1.0, VT swap 0.1,
       hold cells 0.03, downsizing 0.05 mW), which leaves 28.41 mW against
       the limit of 28.11 mW, 5 % under the 29.59 mW of r27. Only the
       better tree trial (1.52 mW) closes the gap, and it leaves out the
       energy per edge of the heavier leaves, so it is an upper bound. The
       gates for the quiet registers (2.72 mW) were held in reserve by a
       plan that kept the RTL.
     - serious
     - Fixed in the RTL. The power analysis of r27 found the scoreboard's
       busy bits and the load order entries changing in under 1 % of the
       workload's cycles, while their clock pins took 0.70 and 0.52 mW.
       Each core's row of busy bits is clocked through a gate enabled in
       reset and in the cycles that set or clear one of its bits, and each
       core's load order entries through a gate enabled when a load of the
       core issues. The gates take ``scan_en`` as test enable like every
       other gate. The cycle behaviour is unchanged, and the locked
       testbench passes on the gated RTL (sign-off's bench 16 of 16,
       coverage and mutants). On a trial layout of the gated RTL, not a
       release run, sign-off's power check read 25.80 mW of standard cells
       against 29.59 mW in r27 (Design Specification, sections 17.7 and
       17.8).
     - release run r33, standard-cell power goal of
       ``signoff/vcp.toml`` (at most 28.11 mW)
   * - P2
     - A data input got a delay cell only under 12 ps of hold slack at FF
       on placement estimates, while the 40 ps target rests on routing
       taking back up to 25 ps, so an input at 13 to 36 ps got none and
       could route to 13 - 25 = -12 ps. Nothing kept the cells from later
       repair. In r27 the place stage gave all 656 data inputs an
       ``HB4xp67``, yet 95 of them had no delay cell as their first cell
       in the final layout, and 83 hold buffers stood ahead of input port
       buffers, 77 of them on ``ld_data`` and ``core_op_data``.
     - minor
     - Fixed. Every data input under the 40 ps target on the tree gets a
       delay cell (all 656 did on the folded RTL), and each cell is set
       dont_touch, so that later repair keeps it.
     - count of port delay cells in the power breakdown of the final
       layout (``make power-breakdown``), release run r33
   * - P3
     - Chains ordered by the tree, latest branch first, would put the
       ``axi_clk`` flops first, since at SS in r26 they came after every
       ``clk`` register (313.7 to 314.8 against at most 310.8 ps). A chain
       would then pass from ``axi_clk`` to ``clk``, where a lockup latch on
       ``clk`` does nothing. At FF such a shift path reads -33 ps of hold
       (data at 204 ps from a launch at 165.0 ps, against a capture at
       189.0 ps with 10.7 ps of scan input hold and 38 ps of uncertainty).
       The plan named no corner for the order, which turns round at FF
       (``axi_clk`` at -0.3 ps).
     - minor
     - None in the implementation. The tree order is formed for each
       domain on its own. The ``clk`` flops are shared out along the tree,
       and the ``axi_clk`` flops stay behind the lockup latch at the end
       of their chain, which takes the clock of the ``clk`` flop before
       it. A chain with ``axi_clk`` flops therefore passes from ``clk`` to
       ``axi_clk`` once, through the latch, at every corner. The plan did
       not say so clearly, and sections 8.2 and 10 now do.
     - ``make check-scan`` (16 chains, 1 lockup latch, shift through every
       chain) and sign-off hold in shift mode, release run r33
   * - P4
     - The tree stage added one delay cell at a time at the ``axi_clk``
       root while ``axi_clk`` was early. In r26 the ninth cell moved the
       gap from at least 10 ps early to 10.3 ps late, a step of at least
       20.3 ps, wider than the window of 10 ps either side, so the loop
       could end up to the step less 10 ps late. The final layout of r26
       read +10.3 to +11.4 ps at SS, outside the bound, and the hand-off
       parasitics moved the offset by a further -6.6 ps at SS and -6.0 ps
       at FF.
     - minor
     - Fixed by the balance step of ``flow/axi_balance.tcl``. It plans the
       chain from LVT and SLVT buffers of two sizes at SS and FF, then
       adds, removes or resizes one cell at a time in either sign while
       the larger of the two offsets falls. The ECO stage runs it again on
       the extracted wires of the routed layout.
     - ``axi_clk`` offset of the skew check at SS and FF, release run r33.
       Run r30 read +0.7 to +3.0 ps at SS and +1.8 to +3.8 ps at FF
   * - P5
     - The VT swap runs setup slack down to +20 ps at SS and the hold
       repair works to 12 ps at FF in the flow's timer, while the targets
       (+20 ps setup, +8 ps hold) are judged by sign-off. The two
       extractions of r26 put the ``axi_clk`` offset 6.6 ps apart at SS,
       so a ``clk`` to ``axi_clk`` path swapped to +20.0 ps would read
       about +13.4 ps at sign-off, and an ``axi_clk`` to ``clk`` path
       repaired to +12.0 ps about +6.0 ps.
     - minor
     - No change of margins. The recovery is judged in the flow's timer,
       and its margins rest on the measured correlation of the flow's final
       report with sign-off. In r27 the flow read 35.5 ps of setup against
       sign-off's 37.5 ps, and 12.1 ps of hold against 10.5 ps. In r30,
       built without the recovery, it read 18.3 ps against 21.9 ps and
       12.1 ps against 8.5 ps, 0.5 ps over the hold goal. The recovery
       stops at 30 ps of setup slack at SS, the ECO's setup floor is 24 ps
       and its hold margin 12 ps. The crossing paths were not compared
       between the two timers on their own.
     - sign-off setup and hold goals (+20 and +8 ps, both modes), release
       run r33
   * - G1
     - On r33's layout at 800 ps the stall misses by 29.0 ps at the head
       ages of the pick loop (r34). Section 18.5 expects about 45 ps from
       SLVT on the stall and its tree, which gives -29.0 + 45 = +16.0 ps,
       under the ECO's setup floor of 24 ps, yet it says that both stall
       paths end above +24.9 ps, and table 18.8 expects +33.4 ps from the
       issue group, which is not this path. The trials measured the stall
       at the lane gates alone, sign-off's figure for the pick loop was
       not read, and the first trial did not run the stall and broadcast
       report.
     - serious
     - Sections 18.5 and 18.8 give the pick loop its own figure, +16.0 ps
       expected from the stall tree on r33's layout, below the floor. The
       stall steps become a reserve, together with placing the stall's
       sources nearer the far lanes (r33's farthest lane lies 150.9 um
       from them against 122.4 um in r26). The stall and broadcast report
       was run on the first trial at SS and FF.
     - stall and broadcast report of r38, with no stall step taken: pick
       loop +104.6 ps at SS and +415.3 ps at FF, farthest lane (lane 6,
       187.5 um) +125.0 ps and +417.1 ps, broadcast +107.5 ps and
       +411.8 ps
   * - G2
     - In table 18.2 hold at FF goes from +11.0 to -0.2, -3.3 and
       -3.7 ps, a loss of 14.7 ps, where the text gives 3.7 ps. The hold
       repair must then add 15.7 ps at the worst endpoint to reach the
       ECO's 12 ps, and the plan counts neither the endpoints concerned nor
       the cells, nor states release 1.3's goal of at most 1,000 hold cells
       (r27 had 1,270 hold buffers and 561 port delay cells). An
       ``HB1xp67`` takes 41.5 ps of setup at SS, so an endpoint repaired
       with less than 24 + 41.5 = 65.5 ps of setup falls under the floor,
       as the load inputs of section 18.5 did.
     - serious
     - Section 18.2 gives the loss as 14.7 ps and the repair needed as
       15.7 ps, and states release 1.3's goal and count (936 cells, 280
       hold buffers and 656 delay cells, r33). Release 1.4 sets the grade
       no goal on hold cells, so the count is reported beside release
       1.3's. The endpoints under 12 ps at FF after the swaps of r34 were
       not counted, because the trial layout gives the count that the
       grade needs.
     - r38, 411 hold buffers in the final netlist against 280 in r33, and
       667 port buffers that are delay cells, about 1,070 hold cells in
       all, over release 1.3's 1,000. Sign-off of r38 reads hold +10.6 ps
       at FF and setup +29.9 ps at SS
   * - G3
     - Section 18.4 says that the aim of 15 ps lands at 10 to 20 ps, while
       the first trial built 7.2 to 17.1 ps. At 7.2 ps the lead at FF is
       7.2 x 0.58 = 4.2 ps, which leaves 6.4 + 4.2 = 10.6 ps of hold at
       r27's zero-lead figure, short of 12 ps. The ratio of 0.6 is r33's
       0.58 rounded up, and with r30's 0.53 the least lead at SS is
       5.6 / 0.53 = 10.6 ps, not 9.3 ps. The trial's figures give at least
       59.2 + 7.2 = 66.4 ps into the banks at zero lead, not 71 ps. Bank 2
       may lead by up to 0.8 ps, so not every other bank must lag.
     - minor
     - Section 18.4 states the least lead at FF (5.6 ps at r27's hold),
       converts it with the worst ratio measured, 0.47 (bank 1 in r38's
       tree stage), to 11.9 ps at SS, and gives the band that r38 built.
       The ratio spreads from 0.47 to 0.89 over the banks, so no aim at SS
       secures every bank, and each bank's hold at FF and setup at SS are
       read on the layout, built and with the lead taken out.
     - skew check of r38, bank lead 5.8 to 21.3 ps at SS and 3.8 to
       12.2 ps at FF. Sign-off of r38 at the bank inputs, hold 17.2 to
       36.5 ps at FF, setup 69.4 to 93.8 ps at SS, 81.5 to 107.2 ps with
       the tree stage's lead taken out
   * - G4
     - Section 18.2 says that with 7.2 % SLVT every path but the two load
       input endpoints stays above the floor of 24 ps, while sections 18.3
       and 18.8 give +3.1 ps for the queue gates and +15.9 ps for the reads
       out of the queue macros after the same steps.
     - minor
     - Section 18.2 names the four classes that stay under the floor
       after the trials: the queue gates, the reads out of the queue
       macros, the paths into the banks (+19.4 ps) and the load inputs.
     - none needed (document)
   * - G5
     - The load inputs end at the enables of the load buffer entry gates,
       not at a port register as section 13 says. The gates' clock pins
       are reached 158.0 ps before the register mean, so the path has
       800 - 320 - 158.0 - 27 = 295 ps inside the block, less the gate's
       setup and the derate. The fix of section 18.5 (-11.8 + 41.5 =
       +29.7 ps) holds only while no later hold repair puts a cell back on
       the shared stem, which nothing enforces. The flow read this class
       0.2 ps higher than sign-off (-28.2 against -28.4 ps), against
       section 18.1's statement that the flow's figures are the safer
       side.
     - minor
     - Section 13 lists the inputs that end at gate enables (``ld_core``,
       ``core_op_valid`` and ``st_ready``) and gives the time inside at the
       load buffer entry gates at both grades (355 ps and 295 ps at r33's
       early gate clock). Section 18.1 says that the flow reads lower on
       average and at the worst but not on every class. The branch split
       is not needed on r38 and stays in reserve, with the gate branch set
       dont_touch when it is taken.
     - sign-off of r38 at SS, with no step taken: ``ld_core[2]`` to the
       load buffer entry gates +46.6 ps, ``core_op_valid`` to the core
       port gates +48.4 ps, ``st_ready`` to the write-back gates +62.2 ps
   * - G6
     - No budget of the scan ports is stated: section 13 has no scan row,
       and the 5 ns of shift mode appears nowhere. On ``scan_out`` in
       functional mode the flow and sign-off differ by 32.6 ps in r34
       (-17.2 against +15.4 ps), against 7.0 ps on average. Table 18.8
       expects 52.8 ps from LVT, but LVT saves about 23 % of an RVT cell's
       delay (RVT is 1.3 times as slow), so that gain needs at least
       229 ps of RVT cell delay, on a path that section 18.1 says the
       output buffer and wire limit.
     - minor
     - Section 13 gives the scan and reset ports a row at both grades: the
       core budget in functional mode (450 ps at 900 ps and 400 ps at
       800 ps) and 5 ns in shift mode. Both timers read one constraint on
       ``scan_out`` (400 ps, 4 fF, from a register at the mean arrival, in
       r38's hand-off SDC and in sign-off's), so the gap does not come
       from the SDC, and it stays untraced. Table 18.8 no longer expects a
       gain from LVT alone. It gives the trials' figure (+35.6 ps after
       LVT and SLVT) and r38's.
     - sign-off of r38, ``scan_out`` in functional mode +97.2 ps at SS
       (``scan_out[15]``)
   * - G7
     - With 7.2 % SLVT the standard cells leak about 110 uW at TT
       (estimate), against 24.51 uW in r33 and release 1.3's goal of
       30.05 uW, and about 110 x 8.2 = 0.9 mW at SS. The plan sets the
       grade no leakage goal and measures none.
     - minor
     - Release 1.4 sets the grade no leakage goal. Section 18.9 says so,
       reports the leakage at TT and SS as figures, and estimates r38's at
       47 to 57 uW at TT from its cells by threshold voltage.
     - release run of release 1.4 (sign-off power at TT, ``make
       power-leakage-ss``)
   * - G8
     - With every current 1.125 times higher, the drop of section 12
       becomes 2.42 x 1.125 = 2.72 % (19.0 mV) on VDD and 1.90 x 1.125 =
       2.14 % on VSS, so 3 % holds unless the current at the north queue
       macro grows by more than 3 / 2.42 = 1.24 times. The estimate of
       29.3 mW of standard cells may be low: the LVT penalty is applied to
       the logic alone (the registers would add about 8.96 x 1.125 x 0.06
       = 0.6 mW), SLVT cells take 20 % more internal energy than RVT, and
       the trial sized up 2,170 cells. Sign-off's Liberty gives 69.15 mW
       for the macros, where the drop assumes 30 mW.
     - minor
     - Section 18.9 gives the scaled drop and the macro power of the
       grade's limits (3.94 mW a bank, 1.13 mW a queue macro) and says
       what the power estimate leaves out. Sign-off's IR and power checks
       measure both.
     - release run of release 1.4 (sign-off IR drop and power at 800 ps)
   * - C1
     - The notch is 68.85 / 142.344 = 48.4 % of W by 78.21 / 242.1 =
       32.3 % of H, and utilization starts at 70.06 %, where the outline
       rules of ``vcp`` ask for 35 % by 40 % and 62 %. The floorplan check
       of ``vcp`` would fail the level, and the 70 % floor leaves 0.06 %
       (16 um2) on the RTL freeze's netlist.
     - serious
     - The release sets the derivative's outline, and the level has its
       own locked limits with the bounding box of 34,475 um2. Section 19.1
       states where it departs from ``vcp`` and on which netlist the floor
       is measured (the one being built: 70.1 % at the floorplan). The
       floorplan check holds the level to its notch in um and to 70 % or
       more, with no tolerance below.
     - floorplan check of the release run
   * - C2
     - The plan's bound of a probe of 1,346 tracks meets the goal on one
       seed of cx4 in three (1,204, 1,508, 1,939), and its factor of 1.13
       rests on cx3 alone. The main channel's 3,360 tracks are set against
       the neck of ``vcp``, while the groups it now holds ran in the
       123.96 um south channel of ``vcp`` (5,972 tracks), and horizontal
       demand is not counted.
     - serious
     - cx4 was routed to the route stage's first global route (1,349
       tracks, 1.12 times its probe). Section 19.3 compares the main
       channel with ``vcp``'s south channel. Trial cx9 moved both queue
       macros out of the main channel, whose middle held the tightest
       area on two seeds in three, and its four seeds all probe below
       1,521 (1,270 to 1,487). The flow keeps the lowest of four seeds,
       and every seed's probe is recorded.
     - route stage of the release run (``make check-overflow``)
   * - C3
     - The broadcast is compared with the stall's farthest lanes (122.4
       and 150.9 um). The broadcast's farthest lanes in ``vcp`` were
       76.0 to 85.6 um, so about 100 um in the derivative is longer.
     - minor
     - Section 19.9 corrected.
     - stall and broadcast report of the release run
   * - C4
     - The stall estimate of above +100 ps rests on r39 alone, while the
       pick loop read +90.6 to +140.1 ps at SS over three releases, and
       the stall's sources span 240 um.
     - minor
     - Section 19.9 gives a range from the spread of ``vcp``'s figures and
       the added wire, +50 to +110 ps at SS (estimate).
     - stall and broadcast report of the release run
   * - C5
     - The pick loop spans 121.1 um between the head groups at 0.75 H and
       0.25 H, against 97.5 um in ``vcp``, and had +45.7 ps at sign-off in
       r33. Its own timing is not given.
     - cannot be checked from the plan
     - Both queue macros stand together in the upper channel (section
       19.2), so the heads and the pick stand within about 24 um.
     - sign-off setup of the release run, worst paths report
   * - C6
     - The paths into bank 7 and the lead bounds are carried over without
       a tree. Setup into the banks at zero lead was 61.1 ps in r30, and a
       far bank read 66.5 ps less than a near one in r34.
     - cannot be checked from the plan
     - The lead of every bank is checked at SS and FF on the final layout,
       and the ECO trims each bank's buffer on the extracted wires.
     - skew check and sign-off setup and hold of the release run
   * - C7
     - The drop is scaled by the L's area ratio (1.13), while the cells'
       current follows their local density, 1.16 times beside the north
       queue macro, which gives 2.80 %, and the west edge doubles in
       density with no figure of ``vcp`` given.
     - minor
     - Section 19.5 scales by the local density (2.8 %, estimate).
     - sign-off's IR check of the release run
   * - C8
     - The scan wire is said to grow with H, by a height of 70 um that is
       47.1 um, while chains ordered along the tree follow the spacing of
       their flops, which falls, and shorter wires give less hold slack.
     - minor
     - Section 19.7 corrected.
     - sign-off hold in shift mode of the release run
   * - C9
     - No hold plan is given: ``vcp`` used 936 of the 1,000 hold cells of
       release 1.3's goals, and the denser placement shortens data and
       scan paths. Whether the cap binds the derivative is not said.
     - cannot be checked from the plan
     - The derivative reports its hold cells beside ``vcp``'s with no cap,
       as the release asks, and hold is repaired to the margin of 16 ps.
     - ``make power-breakdown GRADE=vcp_compact`` of the release run
   * - C10
     - Bank 6 faces the upper channel with 28.9 of its 46.8 um, not half.
       The scaled copy's channel below the notch is 104.2 um, not 104.7.
       The AXI pins' rule as written would move the pins of ``vcp``.
     - minor
     - Sections 19.1, 19.3 and 19.4 corrected. The pin order takes the
       smaller of the channel's middle and the notch line less 1 um.
     - floorplan log of ``vcp``, unchanged from r39

2 Status
========

All twelve testbench runs pass on the RTL in the sign-off run of r24, in
Verilator, and on the synthesized and the final netlist from three random
start states and from all ones. The workload measures 99.86% of peak, its
free-choice phase 75.00% and the accumulate chain of the arith run 86.92%
(Design Specification, section 1.1). Over all runs the coverage is 99.8% of
lines and 99.6% of branches. The one line not reached is the default branch of
the register read in the counter unit. Of the mutants, 30 of 30 are caught
over the whole design and 19 of 20 in the control logic. The survivor is an
equivalent mutant, as row V1 shows. The short run of the 8-lane build has no
record yet, so no figure is given for it.

The layout figures come from run r24, a clean ``make signoff`` from an empty
build at commit eb57e4e, and from its sign-off run. Run r23 ran the same from
an empty build at commit b09283e and gave the same final layout (the final DEF
files are identical). The sign-off run of r23 passed every group but the
record check, which failed because the accumulate figure was not yet in
``runs/signoff.csv``, so its verdict was SIGNOFF FAIL. The sign-off run of
r24 ran with ``--record``, wrote its 16 figures to ``runs/signoff.csv`` and gave
SIGNOFF PASS, with all 28 groups passing and the same items and figures as
r23. The project's skew, SLVT, stall and broadcast, scan shift and reset X
checks passed on the final layout of r23, and its floorplan check passed on the
placed layout with 63.0% of the L. In r24 the same checks passed with the same
figures, the floorplan check ran on the final layout and passed with 64.4% of
the L, and both timing models came within 1.0 ps of STA.

Release 1.2, the functional ECO of section 16 of the Design Specification,
was signed off by run r27 (record ``runs/r27_release.rst``), which rebuilt
release 1.1 with its r26 layout and sign-off figures. On the patched copy,
whose RTL and testbench are now those of the repository, all
twelve testbench runs pass in the sign-off run of ``vcp-eco``, with 99.8% of
lines and 99.6% of branches and the mutants at 30 of 30 and 19 of 20, the
survivor again being V1's. The workload measures 99.86%, the free choice
77.31% and the accumulate chain 92.99%, and the 8-lane build's arith, banks
and stall runs pass.

Release 1.1 was signed off by run r26, a clean ``make signoff`` with
``--record`` from an empty build at commit 6e8dc54, and its release run on
the same build (record ``runs/r26_release.rst``). All testbench, coverage and
mutant figures are those of r24. The layout rows below give the figures of
r26, and those of r24 where the row was closed on release 1.0.

Release 1.3 was signed off by the release run r33 (record
``runs/r33_release.rst``), which closes its findings P1 to P5.

The findings G1 to G8 of the 1.25 GHz grade's plan are covered, where a
trial can show them, by the first trial layout r38 (record
``runs/r38_trial_1g25.rst``), which ran sign-off's slack, electrical and
clock groups and the project's checks. Power, leakage and IR drop need
sign-off's power and IR groups, which were not read on r38. The release run
r39 of release 1.4 (record ``runs/r39_release.rst``) covers G7 and G8: the
drop of 2.71 % on VDD lies within 0.01 % of the scaled estimate, and the
leakage of the grade is reported with no goal.

The state of each finding is given in the following table. A finding is closed
when its run has passed.

.. list-table::
   :header-rows: 1
   :widths: 12 30 42 16

   * - Finding
     - Testbench run (RTL)
     - Layout run
     - State
   * - O1
     - loads passes
     - none
     - closed
   * - O2, M1
     - stall passes
     - none
     - closed
   * - O3
     - loads passes, with the wait bound asserted
     - none
     - closed
   * - O4, M2
     - credits and loads pass
     - none
     - closed
   * - O5, M3
     - banks passes at 16 lanes, the 8-lane run has no record
     - none
     - closed at 16 lanes
   * - M4
     - credits passes
     - none
     - closed
   * - M5
     - reset_core passes
     - none
     - closed
   * - B1
     - none
     - r23 and r24 (same placement), 63.0% of the L after placement and
       64.4% in the final layout of r24
     - superseded by F1
   * - B2
     - none
     - r24, 46,714 synthesized and 55,470 placed standard cells (r26,
       55,144), against the original estimate of 80,000
     - closed
   * - B3
     - none
     - r05 to r09 failed, r24 routes with no violation
     - superseded
   * - B4, M6
     - none
     - r24 skew 54.1 ps at SS and 30.6 ps at FF over 9,634 sinks, the twelve
       macro clock pins and two lockup latches included; r26 42.9 and
       25.6 ps over 9,633 sinks
     - closed
   * - B5
     - none
     - r24 skew script, as for B4
     - closed
   * - B6
     - none
     - r24 floorplan check, 1,084 of 1,084 pins on their sides by the pin
       order
     - closed
   * - B7
     - none
     - r24 sign-off hold at FF +3.1 ps in func and +2.7 ps in shift after
       34 ECO hold buffers, bank clock pins at 254.8 to 271.2 ps against
       registers at 257.3 to 308.9 ps at SS; r26 +10.5 ps in both modes,
       the banks 23.1 ps ahead of the mean register arrival at SS and
       13.2 ps at FF, and at least 21.2 ps of hold at the bank inputs at FF
       with no hold buffer there (Design Specification, section 8.2)
     - closed
   * - O6, B8, M7
     - workload passes with 99.86% at 16 lanes (r24)
     - none
     - closed
   * - B9
     - none
     - r24 ``axi_clk`` sinks at 275.0 to 276.4 ps within the ``clk`` sinks at
       254.8 to 308.9 ps at SS, skew across both clocks 54.1 ps; r26
       ``axi_clk`` registers 10.3 to 11.4 ps after the mean ``clk`` register
       arrival at SS and -0.8 to +0.2 ps from it at FF, against the 10 ps of
       the tree plan, skew across both clocks 42.9 ps
     - closed
   * - M8
     - none
     - r24 sign-off slack at SS and FF in both modes, setup +38.6 ps and hold
       +2.7 ps worst; r26 +37.5 ps and +10.5 ps
     - closed
   * - R1
     - loads passes
     - none
     - closed
   * - R2
     - banks passes, each core's starved head retiring 37 cycles after its
       free retire slot (r24)
     - none
     - closed
   * - R3
     - credits passes
     - none
     - closed
   * - R4
     - credits passes
     - none
     - closed
   * - F1
     - none
     - r17 placed the hold ECO in the channel, and r24 routes clean at the
       frozen outline with 63.0% of the L after placement (r23 check) and
       64.4% in the final layout. Release 1.1 uses the strip (S1, S2), and
       r26 routes clean with 63.1% and 64.3%
     - closed
   * - F2
     - none
     - r24 sign-off slack passes, worst hold +3.1 ps in func and +2.7 ps in
       shift from ``core_op_data[280]`` into the core port at FF. In r26, 534
       of the 840 core port registers stand in the channel, and sign-off
       slack passes with +37.5 ps setup and +10.5 ps hold, neither at a core
       port
     - met in r24 and r26
   * - F3
     - none
     - r24 sign-off slack passes with the queue macros in place; r26 with
       the south one in the widened south channel
     - met in r24 and r26
   * - F4
     - stall passes
     - r24 stall +112.5 ps at SS and +449.1 ps at FF, broadcast +134.0 ps and
       +510.1 ps; r26 +140.1, +464.7, +194.4 and +535.8 ps
     - closed
   * - F5
     - none
     - r24 worst input setup +38.6 ps (``ld_core[2]`` to a load buffer clock
       gate at SS), worst output setup +132.7 ps (to ``scan_out[14]``),
       against 130.4 ps at an input in r14; r26 worst setup +37.5 ps, from
       ``ld_core[1]`` to a load buffer clock gate (its worst output path was
       not read)
     - met in r24 and r26
   * - S1
     - none
     - r26 sign-off grid, macros, LVS and IR pass; floorplan check passes;
       power grid check passes on the grid of r26 and fails on that grid
       rebuilt with the strip banks flush (132 failed vias)
     - closed
   * - S2
     - none
     - r26 IR drop 1.22% on ``VSS`` and 1.23% on ``VDD``; the floorplan check
       passes on r26 and fails the layout of commit 733030a; the power grid
       check passes on r26 and fails on its grid rebuilt with the south
       queue macro in the middle of its channel
     - closed
   * - S3
     - none
     - skew check on r24 (54.0 ps, as before) and r26 (42.9 ps)
     - closed
   * - S4
     - none
     - floorplan check of the placed layout passes in the run of ``.ci/run``
       at commit b26522f
     - closed
   * - S5
     - none
     - r26 view comparison, 37 figures a corner within 1.0 ps
     - closed
   * - E1
     - none
     - the edit list derived in three rounds (187, 191, 192 change points)
       and the ECO netlist proved equal to the patched RTL; sign-off equiv
       and rtl of ``vcp-eco`` pass in r27
     - closed
   * - E2
     - banks run passes on the RTL of release 1.2 at 16 and 8 lanes; its
       directed cases fail on the RTL of release 1.1 (46 of 136)
     - none
     - closed
   * - E3, E8, E9, E10
     - none
     - documents corrected; r27 sign-off of both releases passes
     - closed
   * - E4
     - banks run at 16 and 8 lanes passes on the RTL of release 1.2
     - none
     - closed
   * - E5
     - none
     - the ECO stage removed fill first; frozen clock tree, skew (43.0 ps)
       and clock slew (56.9 ps) pass on the r27 ECO layout
     - closed
   * - E6, E7
     - banks run (starvation probe) passes at 16 and 8 lanes. At 8 lanes
       the probe checks the other cores' retires in every second cycle only,
       and its CONFLICT expectation rounds the waited cycles up, so a
       one-cycle error there passes
     - none
     - closed
   * - V1
     - banks run checks the exact starvation cycle, proof passes outside
       ``make checks``
     - none
     - equivalent mutant, proved
   * - P1
     - bench 16 of 16, coverage and mutants pass on the gated RTL
     - r33, standard-cell power 25.36 mW against the goal of 28.11 mW
       (29.59 mW in r27)
     - closed
   * - P2
     - none
     - r33, 656 of 656 data inputs with a delay cell on the final layout
       (``make power-breakdown``), 6 hold buffers behind them
     - closed
   * - P3
     - none
     - r33, ``make check-scan`` shifts through the 16 chains with 1 lockup
       latch, sign-off hold in shift mode +10.0 ps at FF
     - closed, no fault
   * - P4
     - none
     - r33, ``axi_clk`` offset +0.3 to +1.2 ps at SS and +0.5 to +1.2 ps at
       FF (skew check)
     - closed
   * - P5
     - none
     - r33, sign-off setup +31.5 ps and hold +10.0 ps against the flow's
       final report of +18.5 and +11.0 ps
     - closed
   * - G1
     - none
     - r38 stall and broadcast report, pick loop +104.6 ps at SS and
       +415.3 ps at FF; released layout r43, worst stall end +93.4 ps at
       SS and +396.1 ps at FF, broadcast +103.2 and +421.1 ps; r46, stall
       +60.7 and +383.8 ps, broadcast +98.9 and +422.8 ps
     - met in r38, r43 and r46
   * - G2
     - none
     - r38, 411 hold buffers and about 1,070 hold cells; r43, 1,210 hold
       cells with the margin of 16 ps (no goal for the grade), sign-off
       hold +13.5 ps at FF and setup +26.7 ps at SS; r46, 1,174 hold cells,
       sign-off hold +12.0 ps and setup +25.1 ps
     - counted in r43 and r46
   * - G3
     - none
     - r38 did not meet the bounds then checked: its lead was 5.8 to
       21.3 ps at SS and 3.8 to 12.2 ps at FF, under 10 and 5.6 ps at the
       least. r43, 19.0 to 24.8 ps at SS and 9.2 to 14.9 ps at FF against
       18 to 30 ps and 9.6 to 35 ps: bank 2 missed by 0.4 ps at FF. With
       the trim of record r45, r46 reads 22.9 to 27.1 ps at SS and 12.2 to
       15.5 ps at FF, every bank within its bounds
     - met in r46
   * - G4
     - none
     - none needed (document)
     - closed
   * - G5
     - none
     - r38 sign-off, ``ld_core`` to the entry gates +46.6 ps at SS; r43,
       the entry gates, SLVT since the ECO of release 1.5, are sign-off's
       worst setup end at +26.7 ps; r46, sign-off setup +25.1 ps
     - met in r38, r43 and r46
   * - G6
     - none
     - r38 sign-off, ``scan_out`` in functional mode +97.2 ps at SS; r43,
       every functional end at +26.7 ps or more, r46 at +25.1 ps or more
     - met in r38, r43 and r46
   * - G7
     - none
     - r39, standard-cell leakage 83.9 uW at TT and 603.6 uW at SS at
       11.9 % SLVT (no goal), ``vcp`` 29.1 uW; r43, 75.3 uW at TT at
       10.1 % SLVT; r46, 50.3 uW at TT and 397.2 uW at SS at 6.8 % SLVT
     - reported in r39, r43 and r46
   * - G8
     - none
     - r39 sign-off, IR drop 2.71 % on VDD and 2.14 % on VSS at 800 ps,
       standard-cell power 30.28 mW; r43, 2.71 and 2.14 %, 30.12 mW; r46,
       2.71 and 2.14 %, 29.70 mW
     - met in r39, r43 and r46
   * - C1
     - none
     - floorplan check of r44: notch 68.850 by 78.210 um (at least 68.80 by 78.09), 70.1 % over the L at the floorplan stage and 72.3 % in the final layout, 14 of 14 items passed; r47, 70.1 % and 72.2 %
     - closed
   * - C2
     - none
     - r44, probes of 1,643, 1,654, 1,247 and 1,847 tracks, seed 3 kept,
       first global route 1,417 tracks, below 1,521; at the density of
       0.60, r46 probes of 696, 687, 625 and 1,500 tracks, first global
       route 811 tracks
     - met in r44 and r46
   * - C3, C4
     - none
     - stall and broadcast report of r44: stall +68.6 ps at SS and +430.1 ps at FF, broadcast +95.2 and +481.6 ps, inside and below the estimates of section 19.9; r47, stall +114.2 and +431.1 ps, broadcast +104.4 and +488.4 ps
     - met in r44 and r47
   * - C5
     - none
     - sign-off setup of r44 +26.2 ps, its worst end a core port back gate; the issue register ``ra_head`` is tenth at +39.2 ps; r47, sign-off setup +30.4 ps
     - met in r44 and r47
   * - C6
     - none
     - skew check of r44, lead 21.1 to 34.2 ps at SS and 11.7 to 18.2 ps at FF, every bank within its bounds; sign-off setup +26.2 ps and hold +13.4 ps; r47, lead 20.0 to 27.9 ps at SS and 11.2 to 18.5 ps at FF, skew 42.5 ps at SS, sign-off hold +11.8 ps
     - met in r44 and r47
   * - C7
     - none
     - r43 sign-off read 3.18 % on VSS at both queue macros, above the
       estimate of 2.8 %, with one VSS M8 strap across each; with the mesh
       at 8.1 um r44 read 1.41 % on VDD and 0.92 % on VSS, as did r47
     - met in r44 and r47
   * - C8, C9
     - none
     - r44, 1,088 hold cells (no cap), sign-off hold +13.4 ps in both modes;
       r47, 959 hold cells, sign-off hold +11.8 ps
     - counted in r44 and r47
   * - C10
     - none
     - floorplan logs of ``vcp`` in r43 and r39 give the same pins, and
       the floorplan check's pin order passes
     - closed

Later changes to the architecture are reviewed in the same way and added to the
table.
