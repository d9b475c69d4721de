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

Each finding is listed in the following table with its failing case, its
severity, the fix or the reason for none, and the test or run that covers it.
Testbench runs are named as in the Design Specification, section 14.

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
     - The west strip narrows to 25 um, the register file column moves to
       x 25 to 108 um, and the lanes take x 110 um to the east edge below the
       notch, about 55% at the start.
     - first placement, with utilization per region
   * - B2
     - The locked cell count of 160,000 is twice the planned 80,000, and the
       size check allows 1.5 times it.
     - serious
     - No change. The key stays a ceiling at twice the estimate, because
       synthesis settings alone move the count by half. The size is steered
       by the measured count against the 80,000 estimate.
     - first synthesis, cell count
   * - B3
     - About 1,060 nets must cross the 33 um east bank column from the channel
       to the lanes, with only M6 above M4 running east, against about 1,200
       usable M6 tracks below the notch.
     - serious
     - The two lower gaps between bank rows are corridors at least 6 um high,
       and H is at least 205 um.
     - global-route congestion map at the first routed floorplan
   * - B4, M6
     - The queue macros have ``rclk`` and ``wclk``, so there are twelve macro
       clock pins, and a clock gate's pin arrives early by the gate's delay. A
       skew figure over registers alone misses both.
     - minor
     - Skew is measured over register, latch and all twelve macro clock pins.
       Clock gate enables are held by the clock-gating checks.
     - skew script after the tree
   * - B5
     - The 60 ps skew target is not among the locked limits.
     - minor
     - No change. The sign-off figure counts registers alone, so the project's
       script measures skew with the macro pins.
     - skew script
   * - B6
     - The load port's pins (274 with the eight ready bits) do not fit along
       the 16 um channel.
     - minor
     - The load pins spread under the whole register file column on M5 and M7.
     - floorplan check script, pin sides
   * - B7
     - Hold at the 2,112 bank inputs needs 50 ps at FF in the typical-only
       view, and no budget covers it.
     - minor
     - The banks are clocked early within the skew window, and the remaining
       hold buffers are counted in the cell estimate and channel area.
     - hold repair at FF after the tree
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
     - skew script across both clocks
   * - M8
     - The offset between the ``clk`` and ``axi_clk`` ports is not budgeted.
     - minor
     - The cluster keeps it within 30 ps, the constraints model it as source
       latency on ``axi_clk``, and crossing signals are registered in the
       receiving domain.
     - timing at SS and FF with the offset applied both ways
   * - R1
     - A load to bank 3 has waited 16 cycles and blocks issue in cycle t. The
       operation picked in cycle t-5 writes bank 3 at the edge ending cycle
       t+1, so the bank is not free at the one edge that the block cleared,
       and the load waits again without bound.
     - serious
     - An aged load takes an issue cycle and reserves the write slot that an
       operation picked then would use, for the load's bank. It is written at
       that edge, which no earlier operation can reserve.
     - loads, with the bound of 32 cycles asserted
   * - R2
     - Core 0's head reads bank 2, and the other cores keep picking operations
       whose writes to bank 2 fall on each edge at which it could read.
       Round-robin passes over a head that is not ready, so it does not issue.
     - serious
     - Each head counts its cycles held by a bank conflict. At 32 it is
       starved, and while any head is starved only starved heads are picked.
       The reservations drain within 10 cycles.
     - banks, with the starvation bound asserted and CONFLICT read
   * - R3
     - Core 5 stops returning credits and is disabled, and its queue drains
       with its count at zero. When it is enabled again, its next retire finds
       no credit and the stall holds every core.
     - serious
     - The count is held at four while the core is disabled, and its credits
       are ignored. Software enables a core again only after STATUS shows it
       idle and its retire buffer is empty.
     - credits
   * - R4
     - The plan's issue section made readiness require the core's enable,
       while its unit section let a disabled core's queue drain. Under the
       first, core 5's queued LOAD does not issue, STATUS does not show it
       idle, and software cannot enable the core again.
     - serious
     - Readiness does not look at the enable. Queued operations of a disabled
       core issue, execute and retire.
     - credits

2 Status
========

No covering test or run has been made at this revision. A finding is closed
when its run has passed, and the run's record names it. Later changes to the
architecture are reviewed in the same way and added to the table.
