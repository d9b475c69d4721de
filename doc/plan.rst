.. =============================================================================
.. plan.rst: design specification of the vcp macro
.. =============================================================================

================================
Samatan-VCP Design Specification
================================

1 Design
========

Samatan-VCP is a vector multiply-add coprocessor shared by the eight scalar
cores of one media cluster. It is a flat hard macro named ``vcp`` in ASAP7,
closed at 900 ps (1.11 GHz) at SS, 0.63 V and 100 C. It holds ten SRAM macros
and, at 16 lanes, 46,714 synthesized and 55,470 placed standard cells in run
r24 (section 1.2). A camera and video SoC carries one instance for each of its
four clusters.

Each core pushes 46-bit decoded operations into a queue of eight entries. An
issue scheduler picks at most one operation per cycle from the eight queue
heads. The picked operation reads up to three 256-bit registers from a
banked register file, sixteen lanes compute the sixteen signed 16-bit elements
of its result, and the result is written back to the register file or sent out
on the store port. Load data arrives on a separate port and is written into
the register file when its bank is free. An AXI4-Lite slave on a second clock
holds the per-core enables, the arbitration weights and the event counters.

The ports, their transfers and the register map are specified in the
Samatan-VCP Interface Specification.

1.1 Sizing
----------

The lane count ``LANES`` is the sizing parameter, set by the build define
``VCP_LANES`` (default 16). Throughput is counted against one 16-element
operation per cycle for any lane count. At 8 lanes each operation occupies the
lanes for two cycles, so the block cannot exceed 50% of peak, while the workload
must sustain 75%. The block is therefore implemented and signed off with 16
lanes. The 8-lane build stays buildable and has a short simulation run. It is
about a third smaller in cells (estimate).

The throughput target applies to the workload, which models eight cores that
run a filter compiled with the register allocation rule of the Samatan-VCP
Interface Specification, section 4.1. It is defined as follows:

* Each of the eight cores pushes an endless stream of QMADD operations with
  ``vd`` equal to ``vc``.
* In each group of eight operations of a core, the fourth takes b from the
  scalar and the eighth from a random element of ``vb``. The other six take
  the vector ``vb``.
* ``va`` is drawn from all 64 registers of the core. ``vc`` is drawn from a bank
  other than that of ``va``, and ``vb`` from a bank other than those of ``va``
  and ``vc``, each at a random row. The three sources of each operation
  therefore lie in three different banks.
* The store port is always ready, and each core returns a credit four cycles
  after each retire.
* The figure is the number of retired operations per cycle, in percent of one
  operation per cycle, over 10,000 cycles that follow the first 1,000.

A second phase runs the same streams with ``va``, ``vb`` and ``vc`` drawn freely
from the 64 registers. The arith run ends with an accumulate chain, in which
each core streams multiply-adds into one accumulator (``vd`` equal to ``vc``
across the stream), as a filter would. The figures of both are for information
and are not targets. The results are given in the following table.

==================================  ==========  ==========  ====================
Run                                 Target      Measured    Source
==================================  ==========  ==========  ====================
workload (sources in three banks)   75 %        99.86 %     bench, run r24
free register choice                none        75.00 %     bench, run r24
accumulate chain                    none        86.92 %     bench, run r24
==================================  ==========  ==========  ====================

With free choice the sources often share a bank, and each extra register
read from one bank holds issue for a cycle (section 6.3). A register is read
once however many fields name it. The seven operations in eight that read
three sources then lose 0.31 of a cycle on average (two distinct registers in
one bank in 147 of 512, three in one bank in 1 of 64), and the scalar
operations, which read two, lose 7/64. The mean cost is 0.29 cycles per
operation, which alone limits the free choice to about 77.7 % (estimate). Release 1.1 read a register once for each field that named it,
which cost 0.33 cycles and limited the free choice to 75.2 % (75.00 %
measured in run r26). The workload does not gain from the change, since its
sources never share a bank.

In the accumulate chain each operation of a core reads the accumulator that the
previous one writes, so it can issue only 7 cycles after it (section 5). The
eight cores then offer eight operations in every seven cycles, and when a
reserved bank write holds one of them back, no other core has an operation
ready and the issue slot is lost. The figure is set by the issue to register
write time under the scoreboard and by bank write conflicts. Nothing in the
frozen architecture removes it, since the pipeline has no bypass and the banks
have one port.

1.2 Size estimate
-----------------

The planned size is that of the design at 16 lanes, the largest lane count,
with every function of this specification. Synthesis of the frozen RTL gives
46,714 standard cells with 9,620 registers, and the final layout of run r24
holds 55,470 placed standard cells after scan, the clock tree, repair and the
hold ECO. Nothing is added to reach a size and no function is left out.

The sizes are given in the following table. The count of placed standard cells
is that of the final stage's report, which leaves out the tie, tap, fill and
decoupling cells. The final DEF of r24 holds 121,182 components: the 10
macros, 55,470 standard cells, 141 tie cells, 5,022 tap cells and 60,539 fill
and decoupling cells. With the tie cells the count is 55,611, which is the
figure that the SLVT check divides by and that sign-off reports as placed.

=============================  ============  ====================================
Item                           Size          Source
=============================  ============  ====================================
Plan estimate                  80,000        estimate before the RTL existed
Synthesized standard cells     46,714        synthesis of the frozen RTL, run r24
Placed standard cells          55,470        final layout, run r24
Standard-cell area             8,409.4 um2   final layout, run r24
Bank macros                    12,449 um2    8 x 33.25 um x 46.8 um (LEF)
Queue macros                   204 um2       2 x 6.08 um x 16.8 um (LEF)
=============================  ============  ====================================

The estimate of 80,000 cells and 8,700 um2 was made from the plan before any
RTL was written, with the lanes at about two thirds of the cells. The
synthesized design came out smaller, and the estimate is kept only as the
starting point of the floorplan. The outline is derived from the netlist with
scan flops (section 11.1), not from the estimate.

The sign-off run fits one level of up to about 110,000 synthesized cells on
ASAP7, so the design uses less than half of it. Had synthesis exceeded it, the
lane count would have been the parameter to reduce.

2 Units
=======

The RTL holds one module per file. The units and their storage are listed in
the following table.

==================  ======  ===================================================
Module              Count   Contents
==================  ======  ===================================================
``vcp``             1       top level, port registers, wiring
``vcp_reset_tree``  2       port register and fan-out tree of each reset
``vcp_core_port``   8       ingress register, ready, retire pulse, credit
                            counter
``vcp_queue``       2       four queue heads in flops, body in one queue
                            macro, write arbitration among four cores
``vcp_queue_ram``   2       wrapper of ``fakeregfile_32x46`` (1R1W)
``vcp_issue``       1       readiness, weighted round-robin pick, write
                            reservations, aged loads, head ages
``vcp_scoreboard``  1       8 x 64 busy bits, a clock gate for each
                            core's row
``vcp_regfile``     1       eight banks, address and write-data selection,
                            load buffer, load order of each core's issued
                            loads behind a clock gate of its own
``vcp_bank_ram``    8       wrapper of ``fakeram7_64x256`` (single port)
``vcp_operand``     1       bank-to-operand selection, scalar and element
                            broadcast
``vcp_lane``        LANES   multiplier, carry-save addition, rounding,
                            saturation, result selection
``vcp_writeback``   1       result register, store buffer, retire, global
                            stall
``vcp_axi``         1       AXI4-Lite slave, ENABLE and WEIGHT (axi_clk)
``vcp_counters``    1       CONFLICT, STALL and LDERR counters, ``clk``
                            copies of ENABLE and WEIGHT, STATUS
``vcp_clock_gate``  many    wrapper of the LVT integrated clock gate, test
                            enable on ``scan_en``
``vcp_pkg``         1       sizes, encodings, operation layout
==================  ======  ===================================================

The kit ships no usable behavioural model of either macro, so the project keeps
behavioural models of both for simulation. A bank does nothing while its chip
enable is low. A write takes place at an edge where chip enable and write enable are high.
A read takes place at an edge where chip enable is high and write enable is low,
and its data holds on ``rd_out`` until the next read. A queue macro writes with
its mask at ``wclk`` and reads at ``rclk`` when ``ren_in`` is high. Its read
data holds otherwise, and a read of a row written at the same edge returns the
old contents.

3 Operations and arithmetic
===========================

The bit fields of the 46-bit operation (``opcode``, ``bsrc``, ``vd``, ``va``,
``vc``, ``vb`` and ``scalar``) are laid out in the Samatan-VCP Interface
Specification, section 4. A vector register holds sixteen signed 16-bit
elements, element i in bits 16i+15 to 16i. Lane i computes element i. In the
tables, a is element i of ``va``, c is element i of ``vc`` and b is element i
of operand b.

3.1 Opcodes
-----------

The opcodes and their results are given in the following table.

======  ========  ========================================  ==============  ======
Code    Name      Result element                            Reads           Writes
======  ========  ========================================  ==============  ======
0       QMADD     sat16(rne(a*b + c*2^15))                  va, b, vc       vd
1       QMUL      sat16(rne(a*b))                           va, b           vd
2       ADDS      sat16(a + b)                              va, b           vd
3       SUBS      sat16(a - b)                              va, b           vd
4       MADDW     (a*b + c) mod 2^16                        va, b, vc       vd
5       LOAD      data of the load port                     none            vd
6       STORE     ``va`` sent on the store port             va              none
7-15    reserved  no operation                              none            none
======  ========  ========================================  ==============  ======

Products and sums are formed on signed integers wide enough to be exact. For
QMADD the sum lies within 32 signed bits. sat16 limits its argument to the range
-32768 to 32767. MADDW keeps the low 16 bits of the exact result, which are the
same for a signed or an unsigned product.

rne(x) divides x by 2^15 and rounds to nearest with ties to even. With q the
floor of x / 2^15 (an arithmetic shift right by 15) and r the low 15 bits of x,
the result is q + 1 when r is above 0x4000, or when r equals 0x4000 and q is
odd, and q otherwise. Saturation follows the rounding.

A LOAD marks ``vd`` busy when it issues. The load port supplies its data, which
is written to ``vd`` and clears the busy bit (section 6.5). The load operation
itself passes the pipeline, retires at the last stage and leaves ``vd`` busy.
A STORE reads ``va`` and sends it on the store port tagged with its core and
the number of ``va``. A reserved code reads and writes no register, passes the
pipeline and retires like any other operation.

3.2 Operand b
-------------

Operand b is selected by ``bsrc`` as follows. It applies to opcodes 0 to 4.

====  ===================================================  ==========
bsrc  Operand b in every lane i                            Reads vb
====  ===================================================  ==========
0     element i of ``vb``                                  yes
1     ``scalar`` (bits 15 to 0), broadcast                 no
2     element ``scalar[3:0]`` of ``vb``, broadcast         yes
3     zero                                                 no
====  ===================================================  ==========

3.3 Worked results
------------------

The following results, in hexadecimal, fix the rounding and saturation corners.
They were computed from the rule in section 3.1.

======  ======  ======  ======  ============  ======  =================================
Op      a       b       c       x (32 bits)   Result  Case
======  ======  ======  ======  ============  ======  =================================
QMUL    4000    4000    ..      10000000      2000    0.5 x 0.5
QMUL    8000    8000    ..      40000000      7FFF    -1 x -1 saturates
QMUL    0001    4000    ..      00004000      0000    tie, q = 0 even, kept
QMUL    0003    4000    ..      0000C000      0002    tie, q = 1 odd, rounded up
QMUL    FFFF    4000    ..      FFFFC000      0000    tie, q = -1 odd, rounded up
QMUL    FFFD    4000    ..      FFFF4000      FFFE    tie, q = -2 even, kept
QMUL    0001    4001    ..      00004001      0001    above the tie
QMADD   0001    4000    0001    0000C000      0002    tie with c, q = 1 odd
QMADD   7FFF    7FFF    7FFF    7FFE8001      7FFF    positive saturation
QMADD   8000    7FFF    8000    80008000      8000    negative saturation
ADDS    7FFF    0001    ..      ..            7FFF    positive saturation
ADDS    8000    FFFF    ..      ..            8000    negative saturation
SUBS    8000    0001    ..      ..            8000    negative saturation
SUBS    7FFF    FFFF    ..      ..            7FFF    positive saturation
MADDW   7FFF    7FFF    0002    ..            0003    wraps
MADDW   8000    8000    FFFF    ..            FFFF    wraps
======  ======  ======  ======  ============  ======  =================================

4 Register file and queues
==========================

Each core owns 64 vector registers. They are spread over eight single-port banks
of 64 rows by 256 bits (``fakeram7_64x256``), so that consecutive register
numbers fall in different banks. The mapping is given below.

==================  ====================  =========================================
Item                Value                 Note
==================  ====================  =========================================
Bank of r           r[2:0]                eight banks
Row of r, core c    {c, r[5:3]}           each core owns eight rows of each bank
Bank access         one read or one       single port
                    write per edge
Contents at reset   not cleared
==================  ====================  =========================================

Two sources of one operation in the same bank must be read at different edges
(section 6.3). The register file is not cleared by either reset, so software
writes a register (by a load or an operation) before it reads it.

The register file keeps the ``vd`` of each core's issued loads in a load
order queue of eight entries (``LOAD_FIFO_DEPTH``), oldest first, so that
load data fills the oldest of them (section 6.5). The entries, 384
registers in all, are written as a load of the core leaves the issue
register, in the first unstalled cycle after it issues, and an entry leaves
the queue at the edge after its beat is taken. Each core's entries are clocked through a clock gate enabled by that write alone. The power analysis of release 1.2
(run r27) found these entries changing in under 1 % of the workload's
cycles, while their clock pins, then clocked in every cycle, took 0.52 mW
(section 17.6). The counts and pointers of the queues are reset and are not
gated.

The operation queues hold eight entries per core, the head included. Each head
sits in flops, together with its sources decoded into one-hot bank and register
masks. The bodies of cores 0 to 3 sit in one ``fakeregfile_32x46`` and those of
cores 4 to 7 in the other, at row {core[1:0], slot[2:0]}. Both macro clocks are
on ``clk`` and the write mask is all ones. A macro has one write port, so the
pushes of its four cores are written in turn.

5 Pipeline
==========

An operation moves through seven stages, one clock cycle each, when nothing
stalls. The stages are listed in the following table, with cycle 0 the cycle
in which the operation is picked.

=====  =====  =================================================================
Stage  Cycle  Work
=====  =====  =================================================================
IS     0      pick, scoreboard set, read and write slots reserved, head pop
RA     1      bank addresses and chip enables from the issue register, banks
              read at the end of the cycle
RD     2      bank data (240 ps, estimate), eight-to-one selection into a, b
              and c
BC     3      scalar or element broadcast of b, multiplier recoding, operands
              into each lane
EX1    4      partial products, carry-save tree with c * 2^15 and the
              rounding constant
EX2    5      carry-propagate addition, ties-to-even rounding, saturation,
              result selection
WB     6      result register drives the bank write or the store buffer,
              retire
=====  =====  =================================================================

An operation picked in cycle t reads its banks at the edge that ends cycle t+1
and writes ``vd`` at the edge that ends cycle t+6. Its busy bit clears at that
edge, so an operation that reads ``vd`` can be picked in cycle t+7. Issue to
register write therefore takes 7 cycles at 16 lanes, within the bound of 9
cycles without contention. There is no bypass.

At 8 lanes the low eight elements pass BC to EX2 one cycle ahead of the high
eight, and the scheduler picks at most every other cycle. The bank has no write
mask, so the write waits for both halves, and issue to register write takes 8
cycles.

Same-bank serialization (section 6.3) moves the write n - 1 cycles later, so
with three distinct source registers in one bank issue to register write takes
9 cycles at 16 lanes and 10 at 8 lanes. The scoreboard clears a busy bit at
the register write itself, so it holds at any of these latencies, and the
change of release 1.2 lowers n for some operations and raises it for none.

6 Issue
=======

6.1 Readiness
-------------

A queue head is ready in a cycle when all of the following hold:

* the head is valid
* no register that it reads, and not ``vd`` when it writes one, is busy
* each bank that it reads is free at each of its read edges
* the bank of ``vd`` is free at its write edge (its write slot)
* issue is not blocked by same-bank serialization (section 6.3) or by an aged
  load (section 6.5)
* no head is starved, or this head is starved (section 6.6)
* for a LOAD, its core's load order queue holds at most six entries

The core enable takes no part in readiness (section 6.7). A bank is not free at
an edge when a reserved write (of an operation or an aged load) falls there.
Because of the head masks and the reservations, readiness, pick and update form
one register-to-register loop of one cycle.

The scoreboard holds a busy bit for each of the 64 registers of each core. A
bit is set when an operation that writes the register issues, and cleared at
its register write, or at the edge after its load write (sections 5 and 6.5).
Each core's row is clocked through a clock gate of its own, enabled in reset
and in the cycles that set or clear one of its bits. The set comes from the
pick of the same cycle, so the gate's enable lies on the pick loop and is
timed by the clock-gating check. The power analysis of release 1.2 (run r27) found the
busy bits changing in under 1 % of the workload's cycles, while their clock
pins, then clocked in every cycle, took 0.70 mW (section 17.6). The gate
adds no cycle, and readiness sees the same busy bits as without it.

6.2 Pick
--------

In a cycle where the scheduler may issue, an aged load takes precedence over
all heads (section 6.5). Otherwise a ready head is picked by weighted
round-robin over the cores in the order 0 to 7. The arbitration state is the
core last picked (g) and the number of its consecutive picks (k). It changes
only when an operation is picked, and it is not moved by a stalled cycle or an
aged-load cycle. ``rst_n`` sets g to 7 and k above every weight, so the first
pick goes to the first ready core in the order 0 to 7.

If core g is ready and k is at most WEIGHT[g], core g is picked again and k
increases by one. Otherwise the first ready core in the order g+1, g+2 and so on,
ending with g itself, is picked and k becomes 1. With all weights at zero this
is plain round-robin. While a head is starved, the same rule applies to the
starved heads alone.

6.3 Same-bank serialization
---------------------------

A source register is read once, however many fields name it, and every operand
that names it is captured from that read. An operation whose sources include
n distinct registers in one bank (n = 2 or 3) reads that bank at n successive
edges, each register at the edge of the first field that names it, in the
order ``va``, ``vb``, ``vc``. It blocks issue for n - 1 cycles beyond the normal
spacing of the build (one cycle at 16 lanes, two at 8), and its write slot
moves n - 1 cycles later. Release 1.1 counted the fields, so a register named
twice was read twice. The outcome of every pattern of sources is given in the
Samatan-VCP Interface Specification, section 4.1. The write reservations
therefore reach 8 edges ahead at 16 lanes and 9 at 8 lanes (the write slot
with three registers in one bank).

6.4 Write reservations
----------------------

The write reservations are a shift register of one-hot bank masks, one for each
of the next 8 edges (9 at 8 lanes). An operation issued in cycle t reserves the
bank of ``vd`` at the edge that ends cycle t+6+(n-1), or t+7+(n-1) at 8 lanes,
where n is the largest number of its distinct source registers in one bank (1
when none share). Loads
and stores reserve no slot. A later head whose read edge meets a reserved write
to the same bank, or whose write slot is already reserved, is not ready.

6.5 Load writes and aged loads
------------------------------

Accepted load data waits in a two-entry load buffer, written in any order
between cores. An entry is written to its bank at the first unstalled edge,
from the second after its beat, at which that bank is neither read nor written
by an operation, one entry an edge, a reserved entry first and otherwise the
older. The busy bit of its register clears at the edge after the load write,
also when that edge ends a stalled cycle. The data of core c fills the oldest
load of core c that has issued and has no data yet, and the write goes to that
load's ``vd`` whatever the tag ``ld_reg`` holds.

A load entry that has waited 16 unstalled cycles is aged. In the next cycle in
which the scheduler could issue, it picks no operation. It reserves instead the
write slot that an operation picked in that cycle would take (the edge ending
cycle t+6, or t+7 at 8 lanes) for the load's bank, and the load is written at
that edge at the latest. An aged entry can be written before its reserved
edge, which then stays reserved. At 8 lanes the aged load's cycle counts as a
pick for the spacing. Later heads avoid that bank there like any reserved
write. A cycle in which issue is blocked by same-bank serialization cannot issue, so the slot
reserved for the load is always free.

This bounds the wait of a load. At 16 lanes an entry ages after 16 cycles,
waits at most two blocked cycles and one cycle behind the other entry, and is
written 6 edges later, 25 cycles in all. At 8 lanes the figures are 16, 4, 2 and
7, or 29. The specified bound is therefore that load data is written within 32
unstalled cycles of its acceptance at either lane count.

6.6 Head starvation
-------------------

Each head has an age. It counts the unstalled cycles in which the head is
valid, its scoreboard check passes (second item of section 6.1), and a bank that
it reads is not free at one of its read edges or its write slot is taken. At 8
lanes only the cycles in which the spacing allows a pick are counted. The age
starts at zero when the operation becomes head and clears when it issues. At an
age of 32 the head is starved. While any head is starved, only starved heads
may be picked.
No new reservation is then made but by starved heads and aged loads, and the
reservations drain within 10 cycles, so each starved head issues.

With up to eight starved heads served in turn, each waiting at most 10 cycles
for the reservations to drain and one for its pick, and with aged loads taking
one cycle in 16, a starved head issues within 100 unstalled cycles at 16
lanes. At 8 lanes, where picks fall at most every other cycle, the bound is 200.

The CONFLICT counter of core c counts the same cycles as the age of core c's
head, and goes on counting once the age has reached 32 (Samatan-VCP Interface
Specification, section 5).

6.7 Core enable
---------------

ENABLE[c] gates only the pushes of core c (``core_op_ready[c]`` low) and the
credit term of the stall. Operations of a disabled core that are already queued
still issue, execute and retire. While core c is disabled its credit counter is
held at four, its credit returns are ignored and its retires need no credit.
This lets software recover from a core that has stopped returning credits.

7 Global stall
==============

The global stall holds the pipeline when the operation in WB cannot leave. It
is asserted in a cycle when WB holds a valid operation and either of the
following is true:

* the operation is a store and both entries of the store buffer are full
* the operation's core is enabled and its credit count is zero

Both terms come from registers (the store buffer occupancy, which follows the
registered ``st_ready``, and the credit counters), so the stall is formed within
one cycle and no path runs from a port to it. A store leaves through a two-entry
store buffer because the stall acts one cycle after ``st_ready`` is sampled.

At the edge that ends a cycle in which the stall is asserted, the stall
freezes the following:

* the pipeline registers from IS to WB and the 8-lane half-pass state
* the pick, so that no busy bit is set, no head pops and the arbitration state
  does not move
* busy-bit clears of operations, the write reservations, the same-bank block,
  the head ages and the load wait counts
* the load buffer, whose entries are not written
* the banks, whose chip enables are held low

While the stall is asserted, pushes into the queues, load arrivals into free
buffer entries, credit returns, the store buffer and its port, the AXI4-Lite
slave and the STALL counters go on.

The stall drives the enables of the stage clock gates (one per lane and stage,
and one per operand slice) and of the load order gates, and the pick loop, not
the flops themselves, which keeps its load to a few hundred pins. Each core
starts with four retire credits. The stall net and the broadcast of operand b
carry no timing exception.

7.1 Stall and broadcast timing
------------------------------

The stall reaches every lane in the cycle in which it is formed, and the
broadcast of b reaches every lane in the BC cycle, so both are timed as
ordinary single-cycle paths. The project's stall and broadcast report (``make
checks``) reads the final layout at each corner with extracted parasitics and
propagated clocks. It confirms that the constraints hold no path exception or
disabled arc on these nets, and it fails on negative slack or on an endpoint
that the timer does not reach. It fails on the constraint case
``tests/cases/stall_false_path.sdc``, which puts a false path on the stall.

In run r26 (release 1.1) the stall is one net driven from (67.9, 87.9) um to
864 timed endpoints, and the farthest lane is lane 4, 122.4 um away
(Manhattan, to the centre of its stage clock gates). The broadcast is 16 nets
driven from (105.7, 47.5) um to 640 timed endpoints, the BC registers of the
lanes, and the farthest lane is lane 14, 85.6 um away. The figures of the
final layout are given in the following table. Arrivals count from the
launching ``clk`` edge at the port and include the clock tree, so they can
exceed the period.

===========================================  ============  ============
Figure (run r26)                             SS            FF
===========================================  ============  ============
Stall, worst setup slack                     140.1 ps      464.7 ps
Stall, worst hold slack                      147.4 ps      49.0 ps
Stall, setup slack at lane 4                 182.9 ps      512.6 ps
Stall, latest arrival at lane 4              860.4 ps      477.3 ps
Stall, setup slack at the pick loop          140.1 ps      473.6 ps
Stall, latest arrival at the pick loop       985.4 ps      559.0 ps
Broadcast, worst setup slack                 194.4 ps      535.8 ps
Broadcast, worst hold slack                  182.7 ps      86.6 ps
Broadcast, setup slack at lane 14            205.0 ps      540.4 ps
Broadcast, latest arrival at lane 14         905.9 ps      483.8 ps
===========================================  ============  ============

Every figure is positive at both corners. The worst stall path ends in the
pick loop of the issue unit at SS, not in a lane. The figures of release 1.0
are those of run r24, in its run record.

In release 1.3 (run r37, on a layout identical to that of r33) the worst stall
end is still the pick loop, at +90.6 ps at SS, and the farthest lane is lane 9,
150.9 um from the driver, at +155.9 ps. The lane ends are captured at the stage
clock gates, whose clock pins come 51 to 98 ps ahead of the register mean at SS
and whose enables need 49 to 60 ps of setup, with or without the power
recovery. The recovery costs the pick loop 5.2 ps, the lane ends 39 to 58 ps
and the broadcast's worst end 17.4 ps. Without it the layout of release 1.3
already reads the pick loop 44.3 ps under r26 and the broadcast 67.2 ps later
at lane 14, so most of the change against release 1.1 comes from the layout. In
the 800 ps trial of ``vcp_1g25`` the stall reads +83.6 ps at SS and +403.2 ps
at FF and the broadcast +107.5 and +411.8 ps, and more than 1,000 ends have
less setup slack at SS.

8 Clocks
========

The two clocks are listed below.

=========  =======  ==========================================================
Clock      Period   Definition
=========  =======  ==========================================================
clk        900 ps   primary clock at the ``clk`` port
axi_clk    1800 ps  generated from ``clk`` at the ``axi_clk`` port, divided by
                    two, rising with every other rising edge of ``clk``
=========  =======  ==========================================================

The cluster divides both from one root and keeps each edge of ``axi_clk`` within
30 ps of the matching edge of ``clk`` at the ports. The constraints add that
offset to the clock uncertainty of every path between the two clocks, in both
directions (57 ps for setup and 38 ps for hold), because a source latency on a
generated clock would replace its measured tree latency. The paths between the
domains are timed as synchronous and no synchronizer is used. A signal that
crosses is registered in the receiving domain before it is used. ENABLE and
WEIGHT therefore reach the pick from ``clk`` registers.

The ``clk`` tree covers the flops, the lockup latches, the clock gates and the
twelve macro clock pins (eight banks, and ``rclk`` and ``wclk`` of each queue
macro). Skew must be at most 60 ps over all register clock pins, lockup latches
and macro clock pins of both clocks, because the stall enable reaches all lanes.
The ``axi_clk`` tree is built to the insertion delay of the ``clk`` tree within
that window. Clock gate pins arrive early by the delay of the gate and are held
by the clock-gating checks on their enables instead.

The banks are clocked 15 ps ahead of the mean register arrival at SS, as
section 8.2 derives from the paths into and out of them. This eases hold at
their 2,112 inputs, which need 50 ps at FF in the typical-only view. The hold
buffers that remain are counted in the cell estimate and the channel area.

In the final layout of release 1.0 (run r24) the twelve macro clock pins
arrived at 261.9 to 279.6 ps at SS and the 9,445 registers of ``clk`` at
264.5 to 315.8 ps, counted from the ``clk`` port as in section 8.2, so the
banks sat in the early third of the window rather than ahead of it. The skew
check of r24 itself counted from the first pin behind the port and read the
window as 254.8 to 308.9 ps. Release 1.1 planned a lead of 30 ps and built
23.1 ps at SS and 13.2 ps at FF (run r26). Release 1.3 plans the tree as
section 8.2 gives, and in run r30 the banks lead by 16.6 ps at SS and 8.8 ps
at FF.

8.1 Clock transition
--------------------

The sign-off command holds every register and latch clock pin to a transition
of 60 ps at TT, while the layout is built and timed at SS and FF. The
constraints therefore limit the transition on every clock path at every corner,
at a value taken from the output transition of the tree's cells in the kit's
NLDM Liberty at TT and SS. The following table gives the rise transition, which
is the larger of the two at every point, for an input transition of 40 ps at TT
and 60 ps at SS. The loads stand for a leaf of about a dozen flop clock pins
(0.48 fF each) with its wire, a branch or the root of the tree, and a clock
gate on a short net.

=========  ===========  ========  ========  ========  ======
Cell       Use          Load      TT        SS        SS/TT
=========  ===========  ========  ========  ========  ======
BUFx4      leaf         23.0 fF   49.1 ps   74.8 ps   1.52
BUFx8      leaf         46.1 fF   51.7 ps   77.3 ps   1.49
BUFx12f    branch       46.1 fF   37.4 ps   54.5 ps   1.46
BUFx16f    branch       23.0 fF   19.1 ps   27.3 ps   1.43
BUFx16f    root         92.2 fF   59.0 ps   83.9 ps   1.42
ICGx1      clock gate   5.8 fF    45.7 ps   71.0 ps   1.55
=========  ===========  ========  ========  ========  ======

The cells are 1.42 to 1.55 times slower at SS than at TT. A clock pin at the
end of a wire gets part of its transition from the wire itself, which the kit's
single set of RC rules gives alike at every corner, so the ratio at a pin lies
between 1 and that of its driver. The limit is set at 1.2 times the sign-off
figure, 60 ps x 1.2 = 72 ps. A pin within 72 ps at SS is then within 60 ps at
TT as long as its own ratio is at least 1.2. With driver and wire transitions
added in quadrature (estimate), that holds behind the slowest-scaling cell while
the driver gives at least two thirds of the pin's transition at TT, the corner
at which sign-off checks the pin. The ratio is then at least 1.205. The
driver's share of the same pin is larger at SS (0.79), so two thirds read at
SS would not be enough: a pin at 72 ps at SS would then reach 63.4 ps at TT.
In run r26 sign-off measured at most 26.5 ps at TT.

The limit of 72 ps applies at SS and FF alike. The cells reach only 0.71 to
0.79 times their TT transition at FF, so the limit is looser there in effect.
The clock slew script (section 15) reads the limit from the constraints and
measures it, in both modes, at the clock ports, at the inputs and outputs of
every buffer, inverter, clock gate and other cell on the clock network, and at
every register, latch and macro clock pin.

8.2 Tree plan
-------------

Release 1.0 built the ``clk`` tree in one call of the tree builder, bounded
only in skew. The core port registers came last in its window (up to
308.9 ps at SS), behind their port clock gates at the west edge, while their
inputs arrive from the mean register arrival with a minimum delay of 0. Hold
repair paid for that: 1,271 of the 4,972 hold buffer cells of the r24 layout
delay a core port register's D input. Release 1.1 planned the tree from the
data flow, and release 1.3 builds the banks' lead and the ``axi_clk``
balance anew, as follows (``TREE_PLAN``).

* Banks. The tree builder ignores a latency set on a pin, so the eight bank
  clock pins are taken off ``clk`` before the tree is built, and the tree
  balances the registers and queue macros alone. Each bank then gets a clock
  buffer of its own beside its pin, because the pin loads as much as 50
  register clock pins. Of the upright nets of the ``clk`` tree within 40 um
  of the pin (``CTS_BANK_REACH``) and six buffer sizes (BUFx8, BUFx12f and
  BUFx16f, LVT and RVT), the tree stage keeps the pair that brings the bank
  nearest to 15 ps ahead of the mean register arrival at SS
  (``TREE_BANK_LEAD``) and to the same share of the mean at FF, each pair
  timed on placement estimates. The lead is derived below. Release 1.1 set
  a latency of -15 ps on the pins, which an option of the router alone
  built as skew (23.1 ps at SS in r26).
* Queue macros. Their ``rclk`` and ``wclk`` pins are balanced with the
  registers, with no latency of their own.
* Core port registers and port clock gates. They get no latency on purpose.
  With the channel widened below the notch, the placer puts 534 of the 840
  port registers in the channel and the gates of cores 0, 1, 6 and 7 with
  them (x 39 to 45 um). Those of cores 2 to 5 stay at the west edge. Input
  registers clocked 15 to 25 ps early were tried in run r25 and dropped: the
  tree builder delayed the rest of the tree instead, and the skew at SS
  reached 53.5 to 62.0 ps, where sign-off allows 45 ps of port skew at the
  port registers. Hold at the inputs is met at the ports instead. Once the
  tree stands, each of the 656 data inputs (``core_op_data``, ``ld_data``,
  ``axi_wdata``, named in ``DELAY_INPUTS``) whose hold slack at FF on
  placement estimates is under 40 ps (``DELAY_INPUT_TARGET``) gets a delay
  cell as its port buffer, the smallest of ``HB1xp67`` to ``HB4xp67`` that
  brings the slack to 40 ps. On the folded RTL all 656 were under the
  target. The target lies above the ECO's hold margin of 12 ps because
  routing took back up to 25 ps of what the estimates gave: sized to the
  margin itself, the cells left 1,047 register inputs for the hold repair.
  Each delay cell is set dont_touch, so that no later repair sizes it
  again. In r27 the repair had left 95 of the 656 data inputs without a
  delay cell as their first cell (section 17.4). Release 1.1 gave every
  data input an ``HB4xp67`` at placement, before any clock arrival was
  known.
* ``axi_clk``. The mean arrival of its registers must lie within 10 ps of
  that of the ``clk`` registers at SS and at FF (``CTS_AXI_TOLERANCE``). A
  chain of delay cells at the ``axi_clk`` root makes up the difference of
  about 205 ps at SS and 127 ps at FF. The delay of the ``clk`` tree at FF
  is 0.61 times that at SS, that of an LVT buffer 0.55 to 0.58 times and
  that of an SLVT one 0.60 to 0.65 times, so no chain of one cell meets
  both corners. The
  balance step (``flow/axi_balance.tcl``) therefore plans how many of each
  of four cells (BUFx2 and BUFx4, LVT and SLVT) the chain holds, from the
  delay that one more of each adds at SS and FF, and then adds, removes or
  resizes one cell at a time while the larger of the two offsets falls. A
  late ``axi_clk`` loses cells, an early one gains them. The tree stage
  aims at -3 ps on placement estimates (``CTS_AXI_AIM``). In two builds of
  run r30 routing moved the offset by -1.3 to +3.8 ps in the flow's
  extraction, and the project's skew check read ``axi_clk`` 2.4 to 5.6 ps
  later against ``clk`` than the flow's extraction of the same routed
  layout. The ECO stage runs the same step again on the routed layout with
  its extracted parasitics, ahead of its repair.
* Scan chains. After the tree the ``clk`` flops of all chains are shared
  out again along the tree (``SCAN_ORDER_BY_TREE``), each chain taking the
  next stretch of it and keeping its length: branch by branch, the branch
  with the latest register first, and within the lowest branch leaf net by
  leaf net from nearest to nearest. Each clock is ordered on its own. The
  ``axi_clk`` flops stay at the end of their chain, behind its lockup latch
  and in the order of their own tree, and the latch takes the clock net of
  the ``clk`` flop before it. A chain therefore passes from ``clk`` to
  ``axi_clk`` at most once, through a latch on the launching clock, and
  never back, whichever clock is later at a corner. Two flops on one leaf
  net share their whole clock path, so the timer takes no derate between
  them, and a step to another leaf net takes the derate of two or three
  tree levels at most. Release 1.1 stitched the chains in bands of 4 ps of
  arrival, where most shift paths joined flops of different branches and
  lost the derate of the unshared clock path (about 10 % of it at FF, early
  against late), and 808 of its hold buffers stood at scan inputs on the
  folded RTL. A first tree order, which kept each chain's own flops, left
  20 there.
* The rest is balanced by the tree builder within the skew bound.

The bank lead follows from the worst slack of the paths into and out of the
banks with each bank clocked at the mean register arrival, which the
following table gives. The figures were read from the slack of each bank's
paths with the flow's extraction, with each bank's own lead taken out, on
the release 1.1 layout of run r27 and the release 1.3 layout of run r30.
Into the banks are the address, write data and enable inputs from their
registers, and out of them is the read path into the operand stage.

==========================================  ======  =========  =========
Worst slack at zero lead (ps)               Corner  r27        r30
==========================================  ======  =========  =========
Setup into the banks                        SS      119.8      61.1
Hold into the banks                         FF      6.4        8.2
Setup of the read path                      SS      306.1      255.5
Hold of the read path                       FF      206.2      202.9
==========================================  ======  =========  =========

The read path gains setup from a lead but needs none, and its hold leaves
room for far more lead than any other bound does. The lead is set by hold at
the bank inputs, whose shortest paths meet the macro's hold time of 50 ps
(55 ps with the 10 % derate) at FF with 6.4 and 8.2 ps to spare at zero
lead. The ECO repairs hold to 12 ps (``ECO_HOLD_MARGIN``), so the banks need
5.6 ps of lead at FF. A lead built in the tree is 0.53 to 0.57 times as long
at FF as at SS (runs r26 and r30), which asks for about 10 ps at SS. Each
bank's lead lands within about 5 ps of the aim, because the tree offers few
nets near a bank, and the lead is set 5 ps higher, at 15 ps, so that every
bank meets the need. More lead would cost setup into the banks, 61.1 ps at zero lead
in r30, and skew: the latest register comes 12.2 ps after the mean in r30,
and the 50 ps skew goal of the release leaves at most about 35 ps of lead.

The ECO's margins were derived again in run r37 on three layouts of release
1.4, the ``vcp`` trial with and without the power recovery and a trial of
``vcp_1g25``, at the 2,402 hold ends that the flow or sign-off puts under 20 ps
at FF and the 856 setup ends under 50 ps at SS. The flow read hold at most 7.0
ps better than sign-off, at a crossing from ``axi_clk`` to ``clk`` at 800 ps,
and setup at most 1.1 ps better. Timed on sign-off's parasitics the flow's
timer agrees within 0.8 ps, so the difference lies in the flow's extraction.
The ECO's changes after its last hold repair took 1.0 ps more. Sign-off's +8 ps
of hold therefore needs a hold margin of 8 + 7.0 + 1.0 = 16 ps in both grades,
since hold at FF does not depend on the period, and the setup floor
(``ECO_SETUP_FLOOR``, 24 ps) and the recovery margin (30 ps) need at least 21.1
ps for +20 ps of setup, which they have. With a hold margin of 16 ps the banks
need 9.6 ps of lead at FF instead of 5.6 ps, and the lead above is to be
derived again.

Release 1.4 keeps the hold margin at 12 ps. The derived 16 ps holds for the
worst flow optimism seen at any near-critical end, while sign-off read hold
of +10.0 to +11.0 ps on the same three layouts with the 12 ps margin, and
sign-off's own hold figure is a goal of the ``vcp`` configuration, so a
layout that falls under +8 ps fails there and is not released. A 16 ps
margin would add the repair of the 72 to 88 ends per layout that lie under
16 ps, against the 1,000 hold cells of release 1.3's goals with 936 used,
and the lead above would move to 9.6 ps at FF. This is listed as a weakness.

Release 1.5 takes the derived margin of 16 ps at every level. The banks then
need 9.6 ps of lead at FF, which is 18 ps at SS at the least ratio of the
tree (0.53), and the tree and the ECO aim at 24 ps at SS, midway in the
window of 20 to 28 ps that the trim's guard of 2 ps leaves inside the
bounds of ``vcp_1g25``. On a trial of ``vcp_compact`` one bank kept 32.8 ps
at SS on the extracted wires with the slowest buffer of the trim, so the
levels at 900 ps take the skew bound of 35 ps at SS as their upper bound.
An aim of 22 ps was tried and left one bank of ``vcp`` at 17.5 ps at SS in
the skew check and two of ``vcp_compact`` under 9.6 ps at FF, for which the
tree offered no net early enough. At 800 ps setup into the banks keeps
about 57.5 - 24 = 33.5 ps at SS before repair, above the setup floor of
24 ps.

In release 1.4 the lead is built in two steps. The tree stage hangs each bank
on a tree net of its own through its own buffer, as above, because three bank
buffers on one leaf net took the routed net to 73.2 ps of slew at a buffer
input in a trial of ``vcp_1g25``, over the 72 ps of the clock paths. The ECO
then trims each lead on the extracted wires by the size and threshold voltage
of the bank's buffer (x8, x10, x12, x12f and x16f in LVT, RVT and SLVT), as it
balances ``axi_clk``, because routing moved single banks by up to 6 ps from
the tree's estimate. The trim keeps each bank 2 ps inside the bounds that the
skew check holds, which are the following for both grades:

* at FF at least 5.6 ps, the need above (9.6 ps from release 1.5 on), and
  at most 35 ps, which the 50 ps skew goal leaves;
* at SS at least 10 ps, the need at FF at the ratio of the tree (18 ps from
  release 1.5 on), and at most 30 ps (35 ps from release 1.5 on for the
  levels at 900 ps, where setup into the banks leaves 100 ps more and the
  skew bound binds), below the 33.5 ps that setup into the banks leaves at 800 ps (57.5 ps
  at zero lead on trial r38, less the setup floor of 24 ps) and below the skew
  bound.

The skew check measures from the earliest sink to the latest, so a bank's
lead adds to the distance of the latest register from the mean. From
release 1.5 on (record r45) the trim also keeps each bank's SS lead under
the skew goal less that distance, measured on the ECO's extracted wires,
and less a guard of 4 ps, because the check read the latest register 1.9 ps
later and a bank 0.5 ps earlier than the ECO on a trial of
``vcp_compact``. Where no size lies inside every bound, the trim takes the
size that leaves the bank least outside them instead of the one nearest the
aim, and x4f and x6f join the sizes, since x8 was the least one bank could
take and still led by 28.1 ps against a bound of 26.3 ps. In r44 the aim
had chosen 10.5 ps at FF for bank 2 of ``vcp_1g25``, under the guarded
bound, where x12 met FF and missed the SS bound by 0.7 ps, and a lead of
31.7 ps for bank 2 of ``vcp_compact``, which took the skew to 57.7 ps.

The insertion delay of each sink group of ``clk`` and ``axi_clk`` is given
below for both releases, from the clock skew check on the final layouts of
runs r24 and r26 (the check's own extraction of the routed wires, late
rising arrival counted from the clock's port, with the constraints' late
derate of 1.05). Each range is from the earliest to the latest sink of the
group, with its mean. Section 3.1 of the Samatan-VCP Integration Notes gives
the mean arrivals that the port budgets use, from the hand-off parasitics
and midway between early and late arrival, which lie 8 to 22 ps earlier.

.. list-table::
   :header-rows: 1

   * - Sink group
     - Sinks
     - SS, r24 (ps)
     - SS, r26 (ps)
     - FF, r24 (ps)
     - FF, r26 (ps)
   * - banks (``clk``)
     - 8
     - 261.9 to 279.6, 269.4
     - 271.9 to 287.9, 280.3
     - 155.8 to 165.6, 160.7
     - 163.4 to 175.6, 169.9
   * - queue macros, ``rclk`` and ``wclk``
     - 4
     - 265.8 to 271.1, 268.9
     - 290.4 to 293.2, 291.7
     - 162.2 to 163.3, 162.7
     - 176.4 to 179.3, 177.4
   * - core port registers
     - 840
     - 265.8 to 315.8, 287.2
     - 293.4 to 305.7, 300.2
     - 159.6 to 185.5, 170.0
     - 174.5 to 185.4, 180.5
   * - queue registers
     - 2,280
     - 272.4 to 306.0, 283.6
     - 296.1 to 308.8, 304.3
     - 157.7 to 182.0, 167.1
     - 177.4 to 187.1, 182.7
   * - issue
     - 225
     - 266.8 to 291.6, 282.4
     - 294.1 to 308.3, 303.7
     - 156.8 to 170.6, 166.9
     - 176.9 to 186.7, 183.7
   * - scoreboard
     - 512
     - 264.5 to 287.4, 279.1
     - 299.5 to 305.6, 302.2
     - 155.1 to 168.4, 164.7
     - 182.0 to 187.8, 184.5
   * - register file (load buffer, entries)
     - 1,049
     - 266.1 to 299.2, 280.4
     - 298.4 to 309.3, 302.8
     - 156.4 to 180.8, 165.7
     - 179.5 to 186.4, 182.2
   * - operand registers
     - 984
     - 264.9 to 293.3, 285.2
     - 302.4 to 309.7, 305.6
     - 155.4 to 176.0, 169.8
     - 182.3 to 188.8, 185.3
   * - lanes
     - 2,272
     - 273.1 to 290.5, 282.7
     - 299.9 to 310.8, 304.2
     - 159.7 to 175.0, 169.9
     - 179.5 to 189.0, 184.6
   * - write-back and store
     - 630
     - 270.2 to 294.8, 282.7
     - 300.4 to 309.0, 304.5
     - 160.8 to 176.5, 170.4
     - 181.5 to 187.2, 184.1
   * - counters
     - 648
     - 267.5 to 287.0, 280.3
     - 293.6 to 305.4, 299.3
     - 158.1 to 170.1, 166.7
     - 175.4 to 182.7, 179.2
   * - reset tree (``clk``)
     - 5
     - 269.1 to 283.9, 275.6
     - 294.6 to 303.9, 300.1
     - 159.4 to 168.5, 163.7
     - 177.0 to 182.8, 180.9
   * - lockup latches
     - 2, 1
     - 261.8 to 262.0, 261.9
     - 296.7
     - 155.6 to 155.8, 155.7
     - 178.5
   * - AXI4-Lite and its reset (``axi_clk``)
     - 175
     - 276.2 to 277.6, 276.9
     - 313.7 to 314.8, 314.2
     - 160.1 to 161.2, 160.6
     - 182.4 to 183.3, 182.8

In r26 the core port registers lie inside the register window. The window
of the registers of ``clk`` narrowed from 51.3 to 17.4 ps at SS, while the
whole tree is about 20 ps later than in r24.

The lead of the banks and the offset of ``axi_clk`` in the final layouts of
r26 and r30 are given in the following table, from the project's skew check
(its own extraction, late rising arrival from the clock's port). A lead
counts from a bank clock pin to the mean arrival of the 9,445 registers of
``clk``, and an offset from that mean to a register of ``axi_clk``. The
hold slack is that of the functional constraints, with the same extraction,
at the 2,112 bank inputs.

========================================  =====================  =====================  =====================  =====================
Figure (ps)                               SS, r26                FF, r26                SS, r30                FF, r30
========================================  =====================  =====================  =====================  =====================
``clk`` registers, range and mean         293.4 to 310.8, 303.4  174.5 to 189.0, 183.2  253.1 to 277.0, 264.8  152.7 to 167.5, 159.2
Bank lead, mean                           23.1                   13.2                   16.6                   8.8
Bank lead, latest to earliest bank        15.5 to 31.6           7.5 to 19.8            14.4 to 19.9           4.1 to 12.2
Earliest register after the latest bank   5.5                    -1.1                   2.7                    -2.4
``axi_clk`` offset, mean                  +10.8                  -0.3                   +2.3                   +3.0
``axi_clk`` offset, registers             +10.3 to +11.4         -0.8 to +0.2           +0.7 to +3.0           +1.8 to +3.8
Worst hold slack at a bank input          95.9                   21.2                   100.7                  16.4
========================================  =====================  =====================  =====================  =====================

In r30 the banks lead by 16.6 ps at SS, 1.6 ps over the 15 ps derived
above, and by 8.8 ps at FF. At FF the latest bank (bank 5, 4.1 ps ahead of
the mean) is clocked 2.4 ps after the earliest register, and the worst bank
input is the address of bank 2 (``addr_in[4]``) with 16.4 ps of hold slack.
No hold buffer stands on a bank input net (``make hold-buffers``). The
``axi_clk`` registers lie within 3.8 ps of the ``clk`` mean at both corners,
inside the 10 ps bound. Both clocks stay within the 60 ps skew bound, and
the crossings are timed with the offset included.

In r26 the banks led by 23.1 ps at SS and 13.2 ps at FF, short of the
30 ps then planned, and the worst bank input at FF was the write enable of
bank 2 (``we_in``). The ``axi_clk`` registers lay 10.3 to 11.4 ps after the
``clk`` mean at SS, beyond the bound, because the tree stage's loop added
cells only while ``axi_clk`` was early and ended on a late gap of any size.

The hand-off parasitics of each corner include the via resistance that the
check's extraction leaves out, and they put the ``clk`` tree later. With
them r26 had a lead of 24.3 ps at SS and 13.9 ps at FF, an ``axi_clk``
offset of +4.2 ps at SS (+3.5 to +4.9) and -6.3 ps at FF (-7.2 to -5.7),
and 25.1 ps of hold slack at the worst bank input at FF. The flow's own
extraction of the final layout gives those r26 figures within 0.1 ps, and
for r30 a lead of 17.2 ps at SS and 9.0 ps at FF and an ``axi_clk`` offset
of -0.5 ps at SS and +0.6 ps at FF.

9 Resets
========

Both resets are synchronous, active low and synchronized to their clocks by the
cluster. Each passes two registers at its port in ``vcp_reset_tree`` and then
fans out to four leaves in the ``clk`` domain and one in the ``axi_clk``
domain. The tree delays both edges of a reset by two cycles of its clock and
keeps its length, so a reset of L cycles holds every register of its domain in
reset for L edges. The edges at which each port responds are given in the
Samatan-VCP Interface Specification, section 9.

The minimum lengths are given in the following table.

=============  =======  ================  =====================================
Reset          Clock    Minimum length    Set by
=============  =======  ================  =====================================
``rst_n``      clk      3 ``clk`` cycles  ready of the ``clk`` ports, which
                                          falls at edge A+2 and must be low
                                          at edge R
``axi_rst_n``  axi_clk  2 ``axi_clk``     ready of the AXI4-Lite channels,
                        cycles            which falls at edge X+1 and must be
                                          low at edge Y
=============  =======  ================  =====================================

The lengths follow from the frozen RTL as follows:

* The ready signals of the ports are formed from the reset after the two
  registers of the tree, so they fall only after edge A+2 (X+1 for the AXI4-Lite
  channels). An access may be presented at the first edge that samples the
  reset high again (R or Y). After a ``rst_n`` of two cycles, R is A+2, and a
  push presented there is taken and then discarded by the reset. After an
  ``axi_rst_n`` of one cycle, Y is X+1, and a read presented there is taken
  and cleared at X+2 with no response. One more cycle of each reset keeps the
  ready signals low at R and Y. The testbench repeats both losses when its
  reset runs are given ``+release_rst_cycles=2`` and
  ``+release_axi_rst_cycles=1``.
* Every control register of the ``clk`` domain, including the valid flag of
  each pipeline stage, has a synchronous reset and is cleared at the first
  reset edge. The discarded operations therefore need no cycles to drain.
* The counters and the scoreboard rows are clocked through gates that open
  while the reset is low, and the two registers that turn the ``axi_clk``
  CLEAR pulse into one ``clk`` cycle are reset directly. All are cleared at
  the first edge.
* The write reservations are clocked through a gate that the global stall
  closes, so a stall in the cycle before the first reset edge keeps them at
  that edge. The first edge empties the last stage and ends the stall, and
  the second edge clears the reservations.
* The AXI4-Lite slave registers the core reset on ``axi_clk`` before it stops
  its channels. Only a ``rst_n`` of two ``clk`` cycles is sure to include an
  ``axi_clk`` edge.
* Every register of the ``axi_clk`` domain has a synchronous reset on a clock
  without a gate and is cleared at the first reset edge. The ``clk`` copies of
  ENABLE, WEIGHT and the read select have no reset and follow the ``axi_clk``
  registers at the next ``clk`` edge.

A reset of one domain alone leaves the other domain running. What each reset
clears is specified in the Samatan-VCP Interface Specification, section 9. No
memory is cleared.

10 Scan
=======

All flops are scan flops (ASAP7 SDFH). The RTL ties ``scan_out`` to zero and
leaves ``scan_in`` unread. The layout flow swaps the flops after the floorplan
and stitches sixteen chains by location after the first global placement,
which sets the length of each chain. The chains differ in length by one flop
at most. A lockup latch is placed where a chain passes from the ``clk``
domain to the ``axi_clk`` domain, clocked by ``clk``.

Once the clock tree stands, the ``clk`` flops of all chains are shared out
again along the tree, each chain taking one stretch of it with its length
kept (section 8.2). The ``axi_clk`` flops stay behind the lockup latch at the
end of their chain, so a chain passes from ``clk`` to ``axi_clk`` at most
once, through the latch, and never back. On the folded RTL the scan check
counts one lockup latch, so the flops of ``axi_clk`` end one chain.

The two modes are listed below.

=======  =============================  =========================================
Mode     Clocks                         ``scan_en``
=======  =============================  =========================================
func     ``clk`` 900 ps,                0
         ``axi_clk`` 1800 ps
shift    both ports carry the 100 MHz   1, by case analysis
         scan clock
=======  =============================  =========================================

``scan_en`` also drives the test enable of all clock gates. The macros are
not on the chains. Its buffer tree is built by the electrical repair of
placement and sized again in the ECO on the extracted wires, with the case
analysis lifted and a 15 % slew margin, and later repair leaves it alone.
The ECO then reads the slew at every pin of the tree on wires extracted
after its last edit and stops if one is over its limit (record r36).

11 Floorplan
============

11.1 Outline
------------

The outline is an L. It is the bounding box W x H with the north-east corner of
0.35 W by 0.40 H removed for the cluster's DMA engine, so the L has an area of
0.86 W x H. Utilization is the area of standard cells, taps and macros over the
area of the L, and it is set to 62%. The core area stays 0.54 um (ten sites, two rows)
inside the die on every edge.

The bank columns set the height. Each column stacks four banks of 46.8 um with
a gap of 0.96 um between them, 190.08 um in all. The lowest bank starts at
y 2.688 um, so the column ends at y 192.77 um, and with the macro halo of
1.0 um and the core margin above it the column needs 194.31 um. H is therefore
195.0 um. H is kept at this minimum because every micron added to H narrows
the channel by about 0.65 um (W falls by about one micron and the notch line
moves west by 0.65 of that, section 11.2).

The width follows from the netlist. The floorplan stage adds the cell area of
the netlist with scan flops, the macro area and an estimate of the tap cells,
divides by 62% and by 0.86 H, and rounds W up to the site grid. Its tap
estimate counts full rows (7,220 taps) where the macros leave fewer, so the L
comes out slightly large. The outline as the floorplan stage of run r24
derives it is given in the following table.

==================================  ===============  ==============================
Item                                Value (r24)      Basis
==================================  ===============  ==============================
Cells with scan flops               7,570.5 um2      netlist before placement
Macros                              12,653.1 um2     8 banks and 2 queue macros
Taps as placed                      146.5 um2        tap cells every 25 um
Bounding box W x H                  196.56 x 195.0   W from 62%, rounded to sites
Notch                               x from 127.76,   0.35 W by 0.40 H, on the site
                                    y from 116.91    and row grids
Area of the L                       32,956.9 um2     W x H less the notch
Utilization over the L              61.8%            20,370.1 um2 of 32,956.9 um2
==================================  ===============  ==============================

The outline is fixed at RTL freeze. Until then the floorplan stage derived W
from each new netlist while H stayed at 195.0 um. RTL freeze is declared at
commit 99b76ae, the last change under rtl/ before the decode change of
release 1.2 (section 16). Its netlist with scan flops gives
W = 196.56 um at 62%, so the frozen outline is 196.56 um by 195.0 um, a
bounding box of 38,329.2 um2 and an L of 32,956.9 um2. That width is now a
fixed setting of the floorplan stage. The clock tree,
repair and hold buffers that come later are placed inside that outline.

11.2 Bank columns and channel
-----------------------------

The eight banks stand in two columns of four that face each other across one
channel. The west column holds banks 0, 2, 4 and 6, mirrored (MY), at x 5.02 to
38.27 um. The east column holds banks 1, 3, 5 and 7 as drawn (R0), at x 93.97
to 127.22 um. Banks 2k and 2k+1 form row k, counted from the south, at
y = 2.688 + 47.76 k um. Every bank pin therefore faces the channel and is
reached on M4 in its preferred direction. The gap of 0.96 um between stacked
banks is twenty M4 tracks, so that a wire to the lowest pin of a bank clears
the obstruction of the bank below and every pin stays on the track grid.

In release 1.1 (``FLOORPLAN=strip``) banks 1 and 3, the lower two of the east
column, stand in the strip east of the banks instead, as drawn (R0) at
x 162.23 to 195.48 um, with their pins facing west across the widened
channel. They end 0.54 um inside the core's east edge (``BANK_STRIP_INSET``),
within their halo: flush with the edge, the router's grid generator removed
all M4 to M5 vias of both queue macros (run r25). Banks 5 and 7 keep their
place. The channel is then 55.70 um wide above y 98.21 um (rows 2 and 3) and
123.96 um wide (x 38.27 to 162.23 um) below, where the lanes and the store
path sit. Runs r25 and r26 compare this arrangement with two others and
with release 1.0.

The east column ends at the notch line. The column is 190.08 um tall, more than
the 116.91 um below the notch, so it must stand west of the line. Placed with
its east edge on the line less the core margin (127.76 - 0.54 = 127.22 um), it
leaves the channel all the width that the L allows. The channel is then
127.22 - 33.25 - 38.27 = 55.70 um wide, or about 0.65 W - 72 um.

The channel holds the operand selection and registers, the load buffer, the
sixteen lanes, write-back and the store buffer, the queue macros and heads, the
issue logic, the scoreboard, the counters and the AXI4-Lite slave. No bus
crosses a bank. Each operand bit selects among eight bank outputs spread over
four rows, so the 768 selections run vertically along the channel. Across
55.70 um the channel offers 1,547 M3, 1,160 M5 and 870 M7 tracks, or 2,683
after the 25% reserve of the global router, against 675 in the 14 um between
the bank pairs of the replaced floorplan (section 11.5).

The west strip, 5.02 um wide between the west edge and the west column, holds
the port buffers of the core pins, and in release 1.1 their delay cells. In
release 1.0 it also holds the core port registers (754 of the 840 in run r24),
so the core port nets reach the channel over the west banks on M6 as register
outputs and the crossing has a full cycle. Release 1.1 leaves these registers
to the placer, which in run r26 puts 534 of them in the channel (x 38.3 to 70.6
um) and 306 at the west edge. At least 430 input registers (``back`` and
``ingress_data``) then sit behind 33 um of M6 over the west banks, and the
crossing falls within the 423 ps that a core input has inside the block
(section 13). The core inputs keep 80.2 ps of setup slack at SS in r26
(Integration Notes, section 3.1).

No unit is fenced in the channel. The final layout of run r24 arranges the
units as listed in the following table. Each range holds the middle 90% of the
unit's registers, found by their instance names, and the full range is given
where it reaches much further.

==========================  ================================  =======================
Units                       Place in r24 (um)                 Near
==========================  ================================  =======================
core port registers         754 of 840 in the west strip      core pins
                            (x below 5.0), the rest in the
                            channel up to x 48
queue heads                 x 40 to 84, y 95 to 170, above    queue macros
                            and beside their macros
issue                       x 46 to 67, y 107 to 173          queue heads
scoreboard                  x 78 to 91, y 130 to 171          queue heads
counters, AXI               north end of the channel,         AXI pins
                            y 177 to 194
operand registers           x 50 to 83, y 23 to 123           bank read data pins
load buffer                 x 42 to 64, y 60 to 129           bank write data pins
lanes                       x 40 to 89, y 6 to 122, not in    store pins
                            element order
store data registers        y 1 to 64, median y 3.2           store pins
==========================  ================================  =======================

11.3 Regions and area
---------------------

The regions of the L are given in the following table with the share of their
free area that the cells of run r24 take after placement and after the repair
on global routes, as the flow's region report gives it. Free area is the
region less its macros.

==========================  ==============  ============  ==========  ===========  ===========
Region                      x (um)          y (um)        Free (um2)  Placement    After repair
==========================  ==============  ============  ==========  ===========  ===========
West strip                  0 to 5.0        0 to 195.0    979         55.6%        68.5%
Bank columns and channel    5.0 to 127.2    0 to 195.0    11,176      67.2%        70.2%
Strip east of the banks     127.2 to 196.6  0 to 116.9    8,106       0.5%         0.5%
Strip by the notch          127.2 to 127.8  116.9 to      42          not          not
                                            195.0                     reported     reported
Notch                       127.8 to 196.6  116.9 to      none        none         none
                                            195.0
==========================  ==============  ============  ==========  ===========  ===========

The strip east of the banks is kept free of cells by a soft placement blockage.
A cell there would reach the channel across the east banks, where M6 is the
only horizontal layer. That crossing made the bank column fail in runs r05 to
r09. In run r11 the placer pulled lanes 8 to 11 east of the banks, and the lane
trees that crossed a bank ended at a setup slack of -359.7 ps (section 11.5).
The blockage is soft, so that its taps stay legal. The strip holds the scan
pins, the buffers and inverters behind them (55 cells in the final layout of
r24), taps and decoupling fill. The strip by the notch holds no logic cell in
that layout.

In release 1.1 the strip holds banks 1 and 3 and no placement blockage, and
the cells spread over the widened channel. The flow's region report of run
r26 gives the following densities (share of the free area taken by cells,
after placement and after the repair on global routes). Its channel and east
column regions are split at the notch height, and the east column region
below row 2 is part of the widened channel.

==============================  ============================  ===========  ============
Region of the report            x and y (um)                  Placement    After repair
==============================  ============================  ===========  ============
West edge                       0 to 5.0, 0 to 195.0          23.5%        26.5%
West column                     5.0 to 38.3, 0 to 195.0       0.0%         0.0%
Channel, south                  38.3 to 94.0, 0 to 116.9      47.7%        49.9%
Channel, north                  38.3 to 94.0, 116.9 to 195.0  44.9%        47.4%
East column                     94.0 to 127.2, 0 to 195.0     45.0%        46.0%
East strip                      127.2 to 196.6, 0 to 116.9    28.7%        29.3%
==============================  ============================  ===========  ============

In release 1.0 the empty strip cost density in the rest of the L. The macros leave
20,304 um2 of the L free, and the cells with taps take 7,717 um2 of it at 62%,
or 38%. The strip is 8,106 um2 of the free area, so the cells are placed in the
12,198 um2 west of it. There they start at 67.2% and reach 70.2% after the
clock tree and the repair on global routes in r24, while the L stays at 62%. The hold repair of the ECO
stage adds to the channel alone.

11.4 Macros and pins
--------------------

The queue macros stand in the middle of their channel, mirrored (MY) so that
their pins face east, each beside the pin group of its cores. The macro of
cores 0 to 3 is centred at 0.75 H (y 137.86 to 154.66 um) between the bank
columns, at x 63.07 to 69.15 um. That of cores 4 to 7 is centred at 0.25 H
(y 40.37 to 57.17 um). In the strip arrangement (``QUEUE_SOUTH_WIDE``) it
stands in the middle of the widened south channel (x 38.27 to 162.23 um), at
x 97.20 to 103.28 um. The floorplan takes each channel's edges from the
banks beside the macro's rows and centres the macro between them on the site
grid, 0.011 um west of the exact middle. Each queue macro reaches the M9
straps of both supplies wherever it stands (section 12). Release 1.1 had the
south macro 1.74 um west of the middle, between two M9 straps, because its
grid then reached only the straps right above it. Centred, it lay under a
``VDD`` strap alone, and sign-off read 36.5% of static drop on its ``VSS``
(clean run at commit 733030a).

The pins keep the edges that the requirements give and are placed from the
pin order file of the flow, as given below.

=====================================  =====  ========  ==============================
Pins                                   Count  Edge      Placement
=====================================  =====  ========  ==============================
``core_*``                             400    west      M4 and M6, y 194 down to 1 um,
                                                        core 0 at the north, each
                                                        core's pins together
``axi_*``, ``clk``, ``axi_clk``,       110    north     M5 and M7, over the west half
``rst_n``, ``axi_rst_n``                                of the channel
                                                        (x 39.3 to 66.1 um)
``ld_*``                               274    south     M5 and M7, under the west half
                                                        of the channel
                                                        (x 39.3 to 65.1 um)
``st_*``                               267    south     M5 and M7, under the east half
                                                        of the channel
                                                        (x 67.1 to 93.0 um), lane 0
                                                        to the west
``scan_*``                             33     east      M4 and M6, below the notch
                                                        (y 2.0 to 114.9 um in 1.0,
                                                        98.5 to 114.6 um above the
                                                        strip banks in 1.1), chain 0
                                                        at the south
power                                         over L    M9 straps
=====================================  =====  ========  ==============================

The load pins take 25.85 um of edge, a pitch of 0.189 um on each of M5 and M7,
and the store pins the same. Signals route on M1 to M7, and M8 and M9 carry
only power. The notch stays empty.

The stall and the broadcast of operand b are buffered trees built by repair.
Their drivers, their farthest lanes and their slack in the final layout are
given in section 7.1.

11.5 Replaced bank-column floorplan
-----------------------------------

The first plan placed the banks in one column of four rows of facing pairs with
a 16 um channel, the lanes in the south-east leg east of the column, and two
corridors at least 6 um high between bank rows, which set H to at least 205 um.
Every operand bit selects among eight bank outputs spread over four rows, and
the operands, the result and the operation fields then had to cross the east
bank column on M6, the only horizontal layer above the banks. That floorplan
did not route and was replaced by the facing columns of section 11.2. The runs
that decided it are listed in the following table.

=====  ==============================================  ==================  =================
Run    Floorplan                                       Overflow            Outcome
=====  ==============================================  ==================  =================
r05    bank column, selection east of the east banks   5,342 (route)       5,006 over the
                                                                           east banks
r06    column, operand registers held in the channel   262,304 (probe)     WNS -302.9 ps
r07    column, selection held in the channel           75,755 (probe)      channel overflows
r08    column, no region                               73,351 (probe)      east banks
                                                                           overflow
r09    r07 with its clock tree                         70,495 (route)      WNS -493.4 ps
r11    banks along the south, facing pairs             37,290 (probe)      lanes pulled east
                                                                           of a bank
r12    r11 with a lane field north of the banks        101,242 (probe)     north field full
r13    two facing columns, one 57.9 um channel         4,318 (probe)       kept
r14    facing columns, H 195.0 um, gap 0.96 um         9,673 congested     no router
                                                       edges (route)       violation
=====  ==============================================  ==================  =================

Run r14 is the first routed layout. Its extracted timing at SS meets setup with
21.9 ps, while hold at FF is -43.8 ps before the hold repair of the ECO stage.
These figures are not signed off.

12 Power grid
=============

The grid covers the whole L and nothing of the notch. Its layers are given
below.

=========  ===================================================================
Layers     Use
=========  ===================================================================
M1, M2     rails along the cell rows
M5         pairs of 0.216 um straps every 10.8 um, one pair on the middle of
           the channel between the bank columns, and three pairs over each
           queue macro
M6         straps every 21.6 um, midway between M8 straps
M7         only where it lands the stack from M5 to M8
M8         0.544 um straps every 5.4 um, the nets alternating, across the L
           and over every macro
M9         1.6 um straps every 5.4 um, the nets alternating, the block's power
           pins
=========  ===================================================================

Each rail meets every M5 strap of its net through a stack of vias, one every
0.54 um along a strap. The stacks' M4 pads stand on the M4 routing tracks,
because every horizontal wire across the widened south channel passes the
gcell columns of the M5 straps. Off the tracks they left those columns 57 %
of the M4 capacity of the columns between them (record r35).

Each macro has a grid of its own that joins its M4 supply pins to the core
mesh. The grid script picks it by the macro's width, read from the design,
so that a macro's supply does not depend on where it stands. The macro grids
are listed below.

==========  ========================  ==============================  ===================
Grid        Macros                    Own straps                      Connections
==========  ========================  ==============================  ===================
wide        banks (33.25 um wide)     none                            M4 to M5
narrow      queue macros (6.08 um)    three M5 pairs 1.6 um apart,    M4 to M5, M5 to M8
                                      centred on the macro
==========  ========================  ==============================  ===================

A macro at least one M5 pitch and one pair wide (11.3 um) always lies under a
core M5 pair, which joins its pins, and the core grid runs over it
unchanged. A narrower macro gets pairs of its own. Over it the core M5 to M7
stop at its outline, while the core M8 and M9 straps run on. Each net has an
M8 strap every 10.8 um, so at least one crosses the 16.8 um tall queue macro,
and along that strap an M9 strap of the same net lies within 5.4 um of any
point. The narrow grid has no M8 of its own, because that would cut the core
M8 straps at the macro's edges and leave the macro only the M9 straps right
above it, as in release 1.1 (section 11.4). The vias from M5 to M8 and from
M8 to M9 take the cut pitches that the kit's spacing rules need, 0.078 um
and 0.114 um.

The power grid check requires, after the grid stage, both nets connected, no
failed via, and every supply pin shape of each macro with a via to M5 and
joined to an M9 strap of its net through the net's shapes from M4 up, within
half a mesh pitch (5.4 um) of the macro's outline. With the south queue
macro moved to 252 positions over one mesh pitch across and 5.3 um along
its channel, every pin reached both nets' straps (run r28).

Static IR drop must be at most 3% on each rail (VDD and VSS) at the workload's
power. The ten macros add 8 x 3.5 + 2 x 1 = 30 mW at full rate. These macro
figures are estimates, because the macros have typical-only views. The power of
the standard cells comes from the workload's activity and is not known before
the first placement.

A queue macro's drop now includes the M8 strap from its stacks to the
nearest M9 strap of the net, up to about 5 um at 0.74 ohm per um. The
following table gives sign-off's static drop on the final layouts of run
r28, built from the same RTL with the macro grid of release 1.1 and with
that of release 1.3, both with the macro power estimated above.

=======  =================================  =================================
Rail     Release 1.1 grid                   Release 1.3 grid
=======  =================================  =================================
VDD      1.23% (8.63 mV), south queue       2.42% (16.9 mV), north queue
         macro                              macro
VSS      1.22% (8.54 mV), south queue       1.90% (13.3 mV), south queue
         macro                              macro
=======  =================================  =================================

The worst drop on VDD lies at the north queue macro, which one VDD M8 strap
crosses, where the grid of release 1.1 gave it five M8 straps of its own
under the M9 strap above it.

13 Timing budgets
=================

The timing limits are the specification's. The port budgets outside the block,
each way, and what they leave inside after the setup uncertainty are given in
ps in the following table for both speed grades in functional mode.

========================  =======  ========  ========  ========  ========  ===========  =====
Ports                     Clock    Outside,  Inside,   Outside,  Inside,   Driver       Load
                                   900 ps    900 ps    800 ps    800 ps
========================  =======  ========  ========  ========  ========  ===========  =====
``core_*``                clk      450       423       400       373       BUFx4 (LVT)  10 fF
``ld_*``, ``st_*``        clk      360       513       320       453       BUFx4 (LVT)  4 fF
``axi_*``                 axi_clk  810       963       720       853       BUFx4 (LVT)  4 fF
``rst_n``, ``scan_*``     clk      450       423       400       373       BUFx4 (LVT)  4 fF
========================  =======  ========  ========  ========  ========  ===========  =====

The reset and scan ports take the core budget in functional mode. In scan
shift mode every port but the clocks has 5 ns outside the block on the 10 ns
shift clock, which leaves 4,973 ps inside at both grades.

Each port is registered within a few cells of its pin, with two exceptions.
In release 1.1 most core inputs cross the west banks before their register
(section 11.2). Three control inputs end at clock gate enables in the cycle
in which they arrive: ``ld_core`` at the load buffer entry gates,
``core_op_valid`` at the core port gates and ``st_ready`` at the write-back
gates. A gate's clock pin is reached early by the depth of the gated tree
below it, and that time comes off the time inside. At the load buffer entry
gates it was 158.0 ps before the register mean in r33, which leaves
900 - 360 - 158.0 - 27 = 355 ps at 900 ps and 800 - 320 - 158.0 - 27 =
295 ps at 800 ps, less the gate's setup and the derate. These paths carry no
timing exception.

The budgets count from the mean clock arrival at the registers. Setup
uncertainty is 27 ps and hold uncertainty 8 ps. The on-chip variation derate is
5% on cells and nets, early and late, and 10% on the SRAM macros, whose views
are typical only.

The constraints hold no false path, multicycle path or delay bound. The two
exceptions that sign-off records for each level (``exceptions`` in
``runs/signoff.csv``) are the case analysis on ``scan_en``, 0 in functional
mode and 1 in scan shift, because its exceptions check counts case analysis
among the exceptions. ``excepted_endpoints`` is 0, since no endpoint is
covered by a path exception. In r39 both exceptions had their written reason
and matched paths at both grades.

The bank read path is the tightest macro path. The typical clock-to-output of
218 ps becomes 240 ps with the derate (estimate), which leaves 900 - 27 - 240 =
633 ps at 900 ps and 533 ps at 800 ps for the wire into the channel, the
eight-to-one selection and the flop setup. Bank outputs therefore feed only
the operand selection in the read cycle. Bank inputs need 55 ps of setup with the derate (estimate).

14 Verification
===============

14.1 Testbench runs
-------------------

The specification and a SystemVerilog reference model come before the RTL. The
self-checking testbench ``vcp_tb`` is written from the specification,
independently of the RTL, and runs in Verilator and in the simulator. Each run
checks that each accepted operation retires once and only once, in program
order for its core, and that each store carries the model's data. The loads and
banks runs check the bounds of sections 6.5 and 6.6 at the ports, through the
store or retire of a dependent operation, allowing for the pipeline depth and
the arbitration. A run is selected by the plusarg ``+test=NAME`` and passes when
it ends with ``BENCH PASS``. The runs are listed below.

================  =============================================================
Run               Content
================  =============================================================
workload          the workload of section 1.1. Prints ``FIGURE throughput_pct
                  N``, then, with registers drawn freely, ``FIGURE
                  random_throughput_pct N`` for information
arith             all opcodes and ``bsrc`` codes at the rounding and saturation
                  corners of section 3.3, reserved codes, random operands,
                  then an accumulate chain for information, in which each
                  core streams multiply-adds into one accumulator (vd = vc
                  across the stream). Prints ``FIGURE
                  accumulate_throughput_pct N``
banks             two and three sources in one bank between other operations,
                  136 directed cases of repeated and same-bank sources that
                  check retire times and CONFLICT against a prediction, a head
                  held by bank writes until it starves (bound of section 6.6),
                  CONFLICT counts
loads             repeated loads to one register with early and late data and a
                  store between them, seven streaming cores with loads on the
                  eighth, aged loads, wrong tags and LDERR
backpressure      random ``st_ready`` and load timing, store buffer full
credits           credits exhausted, a core that stops returning credits and is
                  then disabled, its queued loads, stores and operations
                  draining, and its re-enabling after STATUS shows it idle
stall             the stall raised in each pipeline cycle while heads are ready
                  and loads are pending, STALL counts
axi               all registers, strobes, unmapped and read-only addresses,
                  reads and writes that meet on one address, clears while
                  counting, enable and weight changes with operations in flight
reset_core        ``rst_n`` alone at minimum length in mid-traffic, an access in
                  the first cycle after it
reset_axi         ``axi_rst_n`` alone at minimum length in mid-transaction and in
                  each cycle of a write's passage into the ``clk`` domain, an
                  access in the first cycle after it
reset_both        both resets together and overlapping, at minimum length
random            random opcodes, fields (each operation with a 40% chance of
                  one register in two or three source fields), enables,
                  weights, back-pressure and credit timing
================  =============================================================

The 8-lane build (``VCP_LANES=8``) has a short run of the arith, banks and
stall content in Verilator (``make check-lanes8``).

14.2 Other simulations and checks
---------------------------------

The following runs complete the plan.

====================  ========================================================
Run                   Content
====================  ========================================================
Gate-level runs       all testbench runs on the synthesized and the final
                      netlist, from random start states and from all ones
Scan shift            a pattern shifted through each chain of the final
                      netlist in shift mode, checked at each ``scan_out``
Four-state reset      a short run of the simulator from an all-X start in
                      which no control output is unknown after the reset
Reset start states    the reset runs repeated from random two-state starts
Coverage and mutants  line, branch and mutant scores of the sign-off command
                      over all testbench runs
====================  ========================================================

The run that covers each finding of the design review is named in the
Samatan-VCP Design Review.

15 Sign-off
===========

The design is signed off when one run of the installed sign-off command on the
configuration of ``vcp`` gives SIGNOFF PASS and the project's scripts pass
on the same build. The command judges function, logic, timing in both modes at
SS and FF, layout, DRC, LVS, IR drop and the throughput goal. The
project's scripts cover the targets that it does not measure. They are
listed below.

=========================  ====================================================
Script                     Check
=========================  ====================================================
Clock skew                 the limit of section 8 over register, latch and
                           macro clock pins of both clocks, at SS and FF
Clock slew                 the limit of section 8.1 at every pin of the clock
                           network, in both modes, at SS and FF
SLVT share                 SLVT cells at most 32% of all cells, LVT unlimited,
                           RVT allowed
Utilization over the L     the area ratio of section 11.1, and per region
Floorplan and scan         pin sides, keep-outs, empty notch, macro orientation
                           and columns (in release 1.1 banks 1 and 3 at the
                           strip's east edge, with no placement blockage in
                           the strip), queue macros within 1 um of their
                           channel's middle, routing layers, sixteen balanced
                           chains
Power grid                 after the grid stage, once its log shows that it
                           ran to its end: ``VDD`` and ``VSS`` connected,
                           no failed via, and every supply pin of each bank
                           and queue macro with a via to M5 and joined to a
                           nearby M9 strap of its net (section 12)
Routed layout              every macro placed, not rotated, inside the
                           outline and apart, every net of two pins or more
                           routed, and the finish stage's setup and hold
                           slack not negative unless the pending list names
                           the level's slack
Stall and broadcast        worst slack and latest arrival at the farthest lane
                           and at the pick loop, at SS and FF, positive
Scan shift                 the simulation of section 14.2
Reset X check              the four-state simulation of section 14.2
=========================  ====================================================

There is one flat level, so no script for flat timing across a hierarchy is
needed. Until sign-off passes, each miss is listed with its figure in the
pending list of the sign-off configuration. The tools that run each step are
named in the tools folder's README.

16 Release 1.2
==============

Release 1.2 reads a source register once, however many fields name it
(section 6.3). It was signed off as a functional ECO on the layout of
release 1.1 (run r27), and the change has since become part of the RTL.

16.1 Change
-----------

The change lies in the decode of a queue head, which is evaluated when an
operation becomes head and held in the head register. Two fields that name
one register share its read cycle, and only distinct registers of one bank
take further cycles. The read cycles of the three operands, the bank masks of
each read edge and the number of read edges change, for 192 head register bits
of the eight cores. The register file already forms a bank's row from the
fields read at an edge, and the operand stage captures each operand on its own
read cycle, so both serve shared reads unchanged. The decode is the function
``decode_head`` of ``rtl/vcp_pkg.sv``. The banks run checks every pattern of
repeated sources (section 14.1), and 46 of its 136 directed cases fail on the
RTL of release 1.1.

16.2 Layout
-----------

The layout of release 1.2 is the final layout of release 1.1 with a
gate-level edit, and it is rebuilt from commit e7b415a. No tool computes a
functional patch, so the edit list was derived. The synthesized netlist of
the patched RTL and the final netlist of release 1.1 were simulated on the
same random words, and each register or macro input whose word differed
became a change point. Each change point was driven from a copy of the new
logic behind it, cut at every net that the final netlist already carried
with the same word, at most two gate levels deeper than in synthesis. Gates
that then drove nothing were removed. The list adds 483 cells, removes 212
and reconnects 192 register inputs. It carried the new word at every
register and macro input on three seeds, and the ECO netlist was proved
equal to the patched RTL once the layout was done.

The ECO stage placed the new cells with every cell of release 1.1 locked
and routed the changed nets again. Setup was repaired to 25 ps at SS on the
paths through the changed nets, first by sizing and then by the timer's
repair, and the legalization after it moved 28 of the resized cells. No
delay cell was needed for the hold margin of 12 ps at FF. Clock tree, pins,
outline, power grid and scan chains are those of release 1.1.

16.3 Targets
------------

Release 1.2 kept every target of the specification, and added the following
ones, held as goals in the ECO's sign-off configuration ``vcp-eco`` or by the
own checks. The release 1.1 figures come from run r26, and run r27 met every
target.

=============================================  =============  ==================
Figure                                         Release 1.1    Release 1.2 target
=============================================  =============  ==================
Free choice (``bench_random_throughput_pct``)  75.00 %        at least 77.0 %
Workload (``bench_throughput_pct``)            99.86 %        no lower
Accumulate chain                               86.92 %        no lower
Setup at SS, both modes                        +37.5 ps       at least +20 ps
Hold at FF, both modes                         +10.5 ps       at least +8 ps
Skew at SS, both clocks, from the ports        42.9 ps        at most 50 ps
Clock slew, own check, SS and FF               57.0, 47.6 ps  at most 72 ps
Frozen ports, pins, pin order, outline, tree   none           pass
Router violations                              0              0
=============================================  =============  ==================

17 Power
========

Power is measured by the sign-off command on the final netlist at TT, with
extracted parasitics and the activity of the workload run (section 1.1) at
the signed-off period. The SRAM figures are estimates (section 12), so the
standard cells are the part of the block's power that the layout decides.
Unless another run is named, every figure in this section comes from run r27
(release 1.2), read from its sign-off output by the project's power scripts
(``make power-breakdown``, ``power-leakage-ss``, ``power-leakage-tt`` and
``power-vt-swap``) and recorded in runs/r27_power_analysis.rst.

17.1 Release 1.2
----------------

The sign-off figures of release 1.2 are given in the following table. The
standard-cell power is the total less the macros. The leakage figure of
sign-off includes the leakage that the macros' Liberty states.

=======================================  ==========
Figure (r27, TT, workload)               Power
=======================================  ==========
Total (``power_mw``)                     98.73 mW
Macros (``macro_power_mw``)              69.15 mW
Standard cells                           29.59 mW
Clock network (``clock_power_mw``)       7.25 mW
Registers (``sequential_power_mw``)      10.03 mW
Logic (``combinational_power_mw``)       12.31 mW
Leakage (``leakage_power_mw``)           1.332 mW
Leakage of the macros                    1.289 mW
Leakage of the standard cells            42.93 uW
=======================================  ==========

17.2 Units
----------

A cell whose instance name keeps its place in the hierarchy belongs to that
unit. This holds for the registers, clock gates, macros and some tie cells,
9,897 instances in all. Every other cell takes the unit of the named cells
that its output reaches through the fewest cells, and where several units are
equally near, the unit with the most pins at that depth, then the first in the
table below. Cells whose output reaches no named cell (the output port
buffers) take the unit of their nearest named drivers by the same rule. In r27
43,392 cells were attributed by their fan-out and 668 by their fan-in, and no
cell was left unattributed. The clock network, the hold buffers and the port
delay cells are counted in rows of their own.

The standard-cell power of each unit is given in the following table. Register
power includes the clock pins of the registers.

=====================  ======  =========  =========  =========  ======  =========
Unit                   Cells   Registers  Registers  Total      Share   Leakage
                                          (mW)       (mW)               (uW)
=====================  ======  =========  =========  =========  ======  =========
Lanes                  17,145  2,272      4.531      10.357     35.0 %  8.41
Operand stage          4,600   984        1.897      3.204      10.8 %  1.03
Register file          8,102   1,049      0.883      3.673      12.4 %  6.33
Issue and scoreboard   4,400   737        1.086      1.447      4.9 %   6.85
Queues                 9,173   2,280      0.670      1.297      4.4 %   9.19
Write-back             2,401   630        0.300      1.276      4.3 %   0.51
AXI and counters       3,616   822        0.367      0.406      1.4 %   3.86
Core ports             2,539   840        0.285      0.440      1.5 %   1.24
Reset tree             12      7          0.008      0.008      0.0 %   0.01
Clock network          1,596   none       none       7.247      24.5 %  5.43
Hold buffers           1,270   none       none       0.092      0.3 %   0.06
Port delay cells       561     none       none       0.141      0.5 %   0.01
All                    55,415  9,621      10.029     29.587     100 %   42.93
=====================  ======  =========  =========  =========  ======  =========

17.3 Clock network
------------------

The clock network is traced from the ``clk`` and ``axi_clk`` ports through
buffers and clock gates to the register, latch and macro clock pins. Its parts
are given in the following table. The clock pins of the registers are part of
the register power and are given for information. Their energy per clock edge
is read from the 696 registers whose data pins and output never toggle on the
workload, in which the clock pin alone takes internal power (0.61 fJ for
``SDFHx1`` in RVT), and applied to every register at its own clock rate.

===============================================  =======  =========  ========  =========
Part (r27)                                       Cells    Power      Internal  Leakage
===============================================  =======  =========  ========  =========
``clk`` buffers ahead of the gates and sinks     351      3.412 mW   1.922 mW  1.18 uW
``clk`` buffers behind the clock gates           1,089    3.522 mW   2.022 mW  3.84 uW
``axi_clk`` buffers and its 9 delay cells        28       0.096 mW   0.057 mW  0.07 uW
Clock gates (``ICGx1``)                          128      0.217 mW   0.126 mW  0.34 uW
Clock network                                    1,596    7.247 mW   4.127 mW  5.43 uW
Register clock pins, for information             9,597    6.607 mW
===============================================  =======  =========  ========  =========

The tree and the clock pins together take 13.85 mW, 47 % of the standard-cell
power. Every tree buffer is LVT. The leaves of ``clk`` drive 8.3 clock pins on
average (9,458 sinks on 1,144 leaves), where the tree stage allows 24
(``CTS_CLUSTER_SIZE``). Each of the 109 trees behind a clock gate starts with
a ``BUFx16f``, the root buffer of the tree stage, and these take 0.72 mW.

17.4 Hold cells
---------------

The hold repair of the layout names each buffer that it inserts ``hold<N>``
(tree, route and ECO stages, ``flow/hold.tcl``). The place stage turns the
port buffer (``input<N>``) of each data input named in ``DELAY_INPUTS`` into a
delay cell (``HB4xp67``), and the electrical repair may size it again. A port
delay cell is counted as the first cell behind a data input, past any hold
buffers, where that cell is a delay cell. Each hold buffer is followed through
the hold buffers behind it to the pins that its chain ends at. The counts by
kind of endpoint are given in the following table.

=========================================  =======  ========
Cells (r27)                                Count    Power
=========================================  =======  ========
Hold buffers at scan inputs                845      32.4 uW
Hold buffers at register D pins            336      34.6 uW
Hold buffers ahead of input port buffers   83       23.6 uW
Hold buffers at queue macro inputs         2        1.0 uW
Hold buffers at logic inputs               4        0.0 uW
Hold buffers at bank macro inputs          0
Hold buffers at output ports               0
Port delay cells at data inputs            561      140.7 uW
Hold buffers and port delay cells          1,831    232.3 uW
=========================================  =======  ========

The hold buffers ahead of an input port buffer serve the register D pins
behind it, on ``ld_data`` (60), ``core_op_data`` (17), ``ld_reg`` (5) and
``ld_core`` (1).

Of the 561 port delay cells, 558 are the ``HB4xp67`` of the place stage and 3
are ``HB1xp67``, which a later repair sized, so the count of 1,828 that the
release 1.2 records give (558 delay cells) is 3 short of this one. The repair
also sized 12 port buffers of other inputs to delay cells, which are not
counted here. The hold cells take 0.8 % of the standard-cell power. A port
delay cell is the port buffer of its input, so removing it leaves a ``BUFx2``
in its place. On ``ld_data`` the internal power of a delay cell was 0.16 uW
and that of a ``BUFx2`` port buffer 0.30 uW at the same toggle rate.

17.5 Threshold voltage and leakage
----------------------------------

Leakage is given at TT by sign-off and at SS (0.63 V, 100 C) by the power
script on the final layout, with sign-off's parasitics and the workload's duty
cycles. The script's own TT figure, 42.90 uW, is within 0.1 % of sign-off's.
The power and leakage by threshold voltage are given in the following table.

======  ======  =========  ======  ===========  ===========
VT      Cells   Power      Share   Leakage TT   Leakage SS
======  ======  =========  ======  ===========  ===========
LVT     7,185   9.230 mW   31.2 %  10.56 uW     108.2 uW
RVT     45,458  19.191 mW  64.9 %  5.87 uW      78.4 uW
SLVT    2,772   1.166 mW   3.9 %   26.51 uW     163.5 uW
All     55,415  29.587 mW  100 %   42.93 uW     350.1 uW
======  ======  =========  ======  ===========  ===========

The 2,772 SLVT cells, 5.0 % of the cells, carry 61.7 % of the leakage at TT.
At TT an LVT cell leaks about ten times as much as the RVT cell of the same
function and size, and an SLVT cell ten times as much as the LVT one.

17.6 Clock gating
-----------------

Of the 9,621 registers and latches, 7,977 (82.9 %) are clocked through one of
the 128 clock gates. A gate is open in a cycle when its gated clock pulses, so
its open fraction is the toggle rate that the workload gives its ``GCLK`` pin
over that of its ``CLK`` pin. The registers behind a gate change in at least
as many cycles as the most active of them and in at most the sum of theirs,
which bounds the open cycles in which nothing behind the gate changes. The
gate groups are given in the following table, with the power of the tree
behind them and of their registers' clock pins.

=========================================  =====  =========  ============  ==========  ========
Gate group (r27)                           Gates  Registers  Open          Idle open   Clock
                                                             cycles        cycles      power
=========================================  =====  =========  ============  ==========  ========
Lane stages                                48     2,272      85.5 %        0 to 42 %   4.58 mW
Operand slices                             12     768        71 to 86 %    0 to 39 %   1.48 mW
Operand read (``u_rd_gate``)               1      153        98.0 %        0 to 31 %   0.37 mW
Operand broadcast (``u_bc_gate``)          1      57         87.6 %        0 to 20 %   0.19 mW
Issue (``u_issue_gate``)                   1      83         87.6 %        0 to 20 %   0.16 mW
Write reservations (``u_reserve_gate``)    1      64         100 %         0 to 82 %   0.17 mW
Queue heads, second and third entries      24     2,152      11 %          0 to 5 %    0.57 mW
Load buffer entries                        2      530        1.1 %         0 %         0.01 mW
Write-back stages                          3      71         87.6 %        0 to 46 %   0.20 mW
Store port and spare store entry           2      546        4.2 and 0 %   0 %         0.03 mW
Counters                                   17     545        0 to 28 %     0 %         0.18 mW
Core port front and back                   16     736        10.9, 0.1 %   0 to 5 %    0.10 mW
=========================================  =====  =========  ============  ==========  ========

Every enable but one is the load or valid condition of the registers behind
the gate, and the activity shows no gate open in 5 % of the cycles or more
with nothing to capture. The gate of the write reservations is enabled by the
stall alone and opens in every cycle of the workload. The reservations must
shift at every unstalled edge while one is in flight, which at the workload's
rate is nearly every edge, and at most 0.17 mW stands behind the gate.

The registers without a gate are a larger cost. Of the 1,644 registers clocked
in every cycle, 1,386 change in fewer than 1 % of the cycles, and their clock
pins and the 106 leaf buffers that clock only them take 2.72 mW. The largest
groups are the scoreboard's busy bits (512 registers, 0.70 mW of clock pins),
the load order queues of the register file (384, 0.52 mW) and the AXI4-Lite
registers and their ``clk`` copies (277, 0.26 mW). Release 1.3 clocks the
first two groups through gates of their own, eight for the scoreboard rows
and eight for the load order queues (sections 4 and 6.1).

17.7 Recovery plan
------------------

Release 1.3 must lower the standard-cell power by at least 5 % against r27, to
at most 28.11 mW (1.48 mW less), and the standard-cell leakage at TT by at
least 30 %, to at most 30.05 uW (12.88 uW less), with the leakage at SS
reported beside it. The steps below were planned on the layout, with the RTL
of release 1.2 kept. They are listed in the following table with the saving
expected at TT and the basis of each estimate.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Step
     - Expected saving
     - Basis
   * - Leaner clock tree, with leaves of up to 32 or 40 sinks
       (``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``)
     - 1.0 mW
     - Trials of the tree build on r27's placed layout with a cluster size
       of 32 and 40 (diameter 50 and 60 um) gave 837 and 743 buffers in
       place of 1,459, with a tree skew of 30.8 and 27.6 ps (31.9 ps) and
       at most 48.6 and 45.6 ps of slew at a register (36.6 ps). At r27's
       mean internal power per buffer of each kind and place, the buffers
       lose 1.52 and 1.13 mW of internal power. The heavier leaves take
       more energy per edge, which this leaves out, and the switching power
       is taken as unchanged.
   * - VT swap by slack to RVT after the last repair (``repair_timing
       -recover_power``)
     - 0.1 mW, and 17.5 to 28.3 uW of leakage
     - 5,494 LVT and SLVT cells outside the clock network and hold cells
       have more than 100 ps of setup slack at SS, and 8,003 more than
       60 ps. A swap to RVT saves 17.5 and 28.3 uW of their leakage at TT
       (40.8 and 66.0 %), from the Liberty leakage of the RVT cell. RVT
       cells also take about 6 % less internal energy than LVT and 20 %
       less than SLVT (Liberty at TT), 0.06 to 0.09 mW of these cells'
       internal power.
   * - Fewer hold cells, with delay cells at the inputs only where hold at
       FF needs one, and scan chains ordered so that fewer scan inputs
       need padding
     - 0.03 mW
     - Hold buffers take 0.072 uW each on average, 91.6 uW in all. A port
       delay cell that goes leaves a port buffer of about the same or
       higher power, so only the hold buffers count, and those at scan
       inputs (845, 32.4 uW) are the largest group.
   * - Gates left open with nothing to capture
     - none
     - No gate is shown open with nothing to capture in 5 % of the cycles
       (section 17.6). The quiet registers without a gate (2.72 mW) need
       gates in the RTL, or in synthesis where the RTL holds an enable, and
       stay a reserve.
   * - Downsizing after repair (``repair_timing -recover_power``)
     - 0.05 mW
     - The 4,979 buffers and inverters of the repair with more than 100 ps
       of slack at SS take 2.80 mW. Taken to ``BUFx2`` or ``INVx1`` they
       would shed at most 0.12 mW of internal power.

The steps are expected to save about 1.2 mW (4 %) together, which leaves
28.41 mW, 0.30 mW over the target. Only a tree near the better trial (1.5 mW)
would close the gap, and that trial leaves out the energy per edge of the
heavier leaves, so its figure is an upper bound. The layout steps alone are
therefore not expected to meet the target, and release 1.3 also gates the two
largest groups of quiet registers in the RTL (section 17.8). The VT swap alone
meets the leakage target from the 100 ps class on. A first build of the RTL of
release 1.2 with the layout flow of release 1.1, not signed off, uses 1,167
SLVT cells against r27's 2,772 and leaks 39.8 % less at TT with every pin high
half the time (record r27_power_analysis), so the swap may be needed only in
part.

At SS each RVT cell is about 1.3 times as slow as the LVT cell and 1.6 times
as slow as the SLVT cell of the same function and size, 5 to 40 ps a cell at
the middle of the kit's delay tables. The classes of the table count each
cell's own slack, and a path through several swapped cells loses their sum, so
the swap is run by the timer, which retimes after each move, with a setup
margin that keeps sign-off's +20 ps at SS. The swap leaves the clock network
alone and mostly slows data paths, which adds hold slack. It can still take a
little hold slack, because a register of another threshold voltage has
another scan input hold time and a resized cell loads the cell before it
differently, so hold is repaired again after the swap. RVT
tree buffers would cut the tree's 5.1 uW of leakage by nine tenths, but with
leaves of 32 sinks a trial needed 1,264 of them and about 90 ps more insertion
delay than with LVT buffers, so the tree stays LVT.

The estimates start from r27's layout. Release 1.3 is implemented again, so
its cells and their slack differ, and each figure is measured again on its
sign-off run with the same scripts.

17.8 Steps taken
----------------

Release 1.3 takes the following steps. The saving that each one gives is
measured on the release run r33 and given in its run record.

* Leaner clock tree. Leaves of more sinks and the tree builder's own
  options of slew, load and leaf buffer were tried and did not lower the
  clock power reliably (record r31), so the tree keeps leaves of up to 24
  sinks within 40 um. The number of tree buffers follows the placement: 881
  to 935 in the trials of release 1.3 at the same settings, against 1,468
  clock buffers in the final layout of r27 (1,440 of them on ``clk``).
* Power recovery. In the ECO stage, after the repair, ``repair_timing
  -recover_power`` gives the setup slack beyond 30 ps at SS
  (``RECOVER_SETUP_MARGIN``) to smaller cells and higher threshold voltages.
  It serves as both the VT swap and the downsizing of section 17.7. The
  recovery and the hold repair after it also shrink the buffers of
  ``scan_en``, which the timer does not see under the case analysis, so the
  electrical repair runs last with that case lifted and a 15 % slew margin
  (``ECO_LAST_SLEW_MARGIN``), and the drivers of the ``scan_en`` leaves with
  more than 16 scan enable pins are then taken to ``BUFx6f``
  (``SCAN_EN_LEAF_LOADS``, record r31).
* Clock gates on quiet registers. Each core's row of scoreboard busy bits
  and each core's load order queue is clocked through a gate of its own
  (sections 4 and 6.1). Their registers took 0.70 and 0.52 mW of clock pin
  power in r27, and this is the step that closes the gap that the layout
  steps leave.
* Delay cells and hold cells. Every data input under 40 ps of hold slack at
  FF on the tree gets a delay cell, which later repair keeps, and the scan
  chains are stitched again along the tree, so that shift paths mostly
  join flops of one leaf net (sections 8.2 and 10).
* Threshold voltage. Cells go to higher threshold voltages through the
  recovery alone, and the tree stays LVT. The ``axi_clk`` delay chain mixes
  LVT and SLVT buffers to meet both corners (section 8.2).

The power of a trial layout of the gated RTL, not a release run, is given
beside that of release 1.2 in the following table, from sign-off's power
check at TT on the workload. The integration run r29 of the ungated RTL,
with the recovery, gave 28.07 mW of standard cells.

=======================================  ==========  ==============
Figure (TT, workload)                    r27         Trial, gated
=======================================  ==========  ==============
Standard cells                           29.59 mW    25.80 mW
Clock network (``clock_power_mw``)       7.25 mW     4.81 mW
Registers (``sequential_power_mw``)      10.03 mW    8.96 mW
Logic (``combinational_power_mw``)       12.31 mW    12.04 mW
=======================================  ==========  ==============

18 Speed grade of 1.25 GHz
==========================

Release 1.4 adds a second speed grade, ``vcp_1g25``, with ``clk`` at 800 ps
and ``axi_clk`` at 1.6 ns at SS. The RTL, the outline, the pins and the LEF
footprint are those of the 900 ps grade. The port budgets keep their share
of the cycle (section 13). The constraints take the grade from ``GRADE``,
and each grade is built in a folder of its own.

The grade is built with the synthesis, layout flow and settings of release
1.3 unchanged. Its first trial layout, run r38, meets setup and hold at
sign-off at 800 ps in both modes (section 18.7). Synthesis at 800 ps
already puts LVT and SLVT cells on the critical paths, and the repair of
the layout, aimed at 800 ps from placement on, takes the rest, so r38
ends with 17.1 % LVT and 7.3 % SLVT, where release 1.3's layout,
synthesized and repaired at 900 ps, has 85.7 % RVT. The plan of this
section was made from release 1.3's layout timed at 800 ps (run r34). Its
sizing, placement, stall and hold cell steps (sections 18.3 and 18.5) are
not needed on r38 and are kept as a reserve for a layout of the grade
that misses.

Release 1.5 builds the grade with the flow of every level of that release,
which differs from release 1.3's in the ECO and the tree plan. The ECO
repairs hold to 16 ps instead of 12 ps and recovers power down to 40 ps of
setup instead of 30 ps. A clock gate whose enable stays under the setup
floor takes its SLVT variant, setup is repaired once more on the routed
and extracted wires when the route of the recovered cells leaves it under
the floor, the port delays take their reference register again on those
wires, and the flow stops when setup there is under 20 ps. The tree plan
aims each bank's lead at 24 ps at SS within 18 to 30 ps, and 9.6 to 35 ps
at FF (section 8.2). After the trials of record r45 the ECO's trim also
keeps each bank's SS lead under the skew goal beside the latest register,
the route stage repairs setup on its failing paths alone, hold is padded
before the ECO only at ends more than 10 ps short, and the ECO runs its
power recovery again at lower margins where it changed nothing. The grade
now holds sign-off's setup and hold goals of ``vcp``, +20 ps and +8 ps. Record r41 traces why r39 read +19.4 ps at
sign-off against the ECO's floor of 24 ps: the ECO's setup repair stopped
at 21.1 ps on two load entry gates and nothing checked the floor.

18.1 Starting point
-------------------

At 800 ps release 1.3's layout fails setup at SS in functional mode alone.
Sign-off reads -68.5 ps over 1,453 endpoints, which is its +31.5 ps at
900 ps less the 100 ps taken from the cycle. Hold is unchanged at +10.0 ps,
because no hold check depends on the period, and shift mode passes. The
flow's timer on the hand-off parasitics reads 7.0 ps lower than sign-off
on average and 13.0 ps lower at the worst (-81.5 ps), but not on every
class, so its figures are the safer side on most classes only. The classes
of failing path are given in the following table, with their worst slack
at SS in ps and what limits them.

================================  ====  =====  ========  ===============================
Class                             Ends  Flow   Sign-off  Limited by
================================  ====  =====  ========  ===============================
Lanes, EX1 and EX2                779   -81.5  -68.5     RVT cells, 8 to 10 a path
Queue macro reads into the heads  381   -67.2  -61.7     wire, 61 % of the load
Counters, increment               40    -66.3  -60.7     32-bit carry, LVT and SLVT
Issue registers, pick loop        147   -66.0  -54.3     heads to pick, 39 % wire load
Queue writes and gate enables     92    -62.1  -49.6     wire, 39 to 44 % of the load
Load buffer entries               27    -58.7  -48.6     wire, 58 % of the load
Into the banks                    106   -55.8  -40.0     write data to the strip banks
Core ports and their gates        32    -58.9  -43.2     queue counts across the channel
Scoreboard and its gates          128   -52.6  -41.5     pick to row gates
Load inputs to the entry gates    3     -28.2  -28.4     hold cell, early gate clock
Stall at the lane gates           10    -19.9  -5.7      early gate clock
Stall at the pick loop                  -29.0  not read  stall into the head ages
``scan_out`` in functional mode   3     -17.2  +15.4     not traced
================================  ====  =====  ========  ===============================

The lanes are logic alone, with wires of 0.2 to 0.6 % of the path's delay,
so only faster cells help there. The queue, pick and load buffer paths cross
the channel and carry most of their load in wire. Several classes end at a
clock gate, whose clock pin is reached early by the depth of the gated tree
below it, 99.9 ps before the launching register at the lane gates and
158.0 ps before the register mean at the load buffer entry gates. The issue
loop as a whole (issue, scoreboard and queue head registers into the issue
and scoreboard registers and gates) misses at 275 endpoints by up to
66.0 ps. The load inputs read 0.2 ps higher in the flow than at sign-off,
and ``scan_out`` 32.6 ps lower, a gap that was not traced (section 13).

18.2 Threshold voltage
----------------------

The specification limits SLVT to 32 % of the cells and leaves LVT free.
Synthesis maps to LVT, SLVT and RVT, the repair of the layout swaps
threshold voltages on the paths that miss, and the power recovery of the
ECO stage takes back only the setup slack beyond 30 ps at SS (section
17.8). Release 1.3's layout, with synthesis and repair aimed at 900 ps,
leaves 85.7 % of its cells RVT.

The gain of a swap alone was measured on r33's layout in the timer (r34),
with footprints, pins and parasitics unchanged and no legalization,
routing or hold repair after it. Its figures are therefore an upper bound
of what swapping alone gives on that layout. The results are given in the
following table, each step on the one before.

===========================  =========  ==========  =====  ========  =====
Step                         Setup, SS  TNS         Ends   Hold, FF  SLVT
===========================  =========  ==========  =====  ========  =====
r33 at 800 ps                -81.5 ps   -55,252 ps  1,785  +11.0 ps  2.5 %
Every RVT cell to LVT        -61.8 ps   -10,196 ps  500    -0.2 ps   2.5 %
SLVT on the failing paths    -11.8 ps   -28.5 ps    3      -3.3 ps   5.9 %
SLVT up to a slack of 24 ps  -11.8 ps   -22.2 ps    2      -3.7 ps   7.2 %
===========================  =========  ==========  =====  ========  =====

LVT alone removes 82 % of the sum of negative slack but only 19.7 ps of
the worst path, because the counters, the queue gates and the stall are LVT
and SLVT already. SLVT on the failing paths leaves three endpoints failing,
the two load inputs of section 18.5 and one queue gate enable. SLVT on
every path under the ECO's setup floor of 24 ps brings every class but the
load inputs above zero, while four classes stay under the floor: the queue
gate enables (+3.1 ps), the reads out of the queue macros (+15.9 ps), the
paths into the banks (+19.4 ps) and the load inputs (-11.8 ps).

The swaps cost 14.7 ps of hold at FF (+11.0 to -3.7 ps), so the hold
repair after them must add 15.7 ps at the worst endpoint to reach the ECO's
hold margin of 12 ps. The endpoints under 12 ps after the swaps were not
counted. Every hold cell costs setup, 41.5 ps at SS for an ``HB1xp67``, so
an endpoint repaired with less than 24 + 41.5 = 65.5 ps of setup falls
under the floor. Release 1.3 held its hold cells to at most 1,000 and used
936 (280 hold buffers and 656 port delay cells, r33). Release 1.4 sets the
grade no goal on hold cells, and their count is reported beside release
1.3's.

The threshold voltages of both layouts are given in the following table,
counted over the standard cells of each netlist.

=============================  ======  =====  ======  ======  =====
Netlist                        Cells   LVT    SLVT    RVT     RVT
=============================  ======  =====  ======  ======  =====
r33, synthesized at 900 ps     47,076  1,691  746     44,639  94.8 %
r33, final layout              54,212  6,400  1,331   46,481  85.7 %
r38, synthesized at 800 ps     47,160  3,639  1,430   42,091  89.3 %
r38, final layout              54,578  9,337  3,963   41,278  75.6 %
=============================  ======  =====  ======  ======  =====

Synthesis at 800 ps about doubles the LVT and SLVT cells of synthesis at
900 ps and places them on the critical paths. The worst EX2 path of r38 at
sign-off (lane 14, ``ex1_carry[1]`` to ``result[0]``, +34.8 ps) counts
17 cells with its register. It left synthesis with 7 SLVT and 2 LVT cells
and ends with 7 LVT, 3 SLVT and 7 RVT, where r33's worst EX2 path has 4
LVT, 4 SLVT and 10 RVT cells (r34). The repair of the
tree stage gave 18,509 cells another threshold voltage and sized 2,170 up.
The final layout of r38 holds 411 hold buffers and 667 port buffers that
are delay cells (666 in r33, where the power breakdown counted 656 port
delay cells), so about 1,070 hold cells in all, above release 1.3's 1,000.

18.3 Sizing and placement
-------------------------

This step is a reserve, not used on r38. It serves the classes whose load
is mostly wire: the queue macro reads into the heads, the queue writes and
their gate enables, the load buffer entries and the write data into the
banks. After the swaps of r34 the queue gates keep +3.1 ps and the reads
out of the queue macros +15.9 ps, short of the floor by 20.9 and 8.1 ps.
The heads, the body counters and their gates would stand beside their
queue macro, in a placement region if the placer does not put them there,
and the repair would size and buffer their nets on the placement and on
the global routes. On r38 sign-off reads +45.7 ps out of the queue macros
and +65.2 ps at the queue gates without it.

The far lanes and the operand stage keep their placement. The lanes' own
paths gain nothing from placement. On r33's layout at 800 ps the broadcast
of b reaches the farthest lane (lane 14, 77.5 um from its drivers) with
+6.4 ps at SS, and on r38 (lane 4, 76.0 um) with +123.7 ps.

18.4 Bank lead
--------------

Section 8.2 derives a lead of 15 ps at SS at 900 ps from hold into the banks
at FF, with the read path needing none. At 800 ps the read path keeps at
least 167.1 ps of setup at SS with no lead and 199.4 ps of hold at FF on
r33's layout, so it bounds nothing. Hold into the banks does not depend on
the period and still sets the least lead. Setup into the banks, 100 ps
shorter, now sets the most.

With h the worst hold slack at a bank's inputs at FF and s its worst setup
slack at SS, both with the bank's own lead taken out, the lead L must meet
the ECO's hold margin of 12 ps and its setup floor of 24 ps, so
12 - h <= L(FF) and L(SS) <= s - 24. The bounds per bank on r33's layout at
800 ps are given in ps in the following table.

====  =========  ==========  =========  ==========
Bank  Hold in,   Least lead  Setup in,  Most lead
      FF         at FF       SS         at SS
====  =========  ==========  =========  ==========
0     15.0       -3.0        -3.6       -27.6
1     30.9       -18.9       -41.7      -65.7
2     18.0       -6.0        24.8       0.8
3     33.9       -21.9       -11.3      -35.3
4     25.9       -13.9       6.4        -17.6
5     25.1       -13.1       3.3        -20.7
6     44.0       -32.0       -7.2       -31.2
7     29.5       -17.5       -17.0      -41.0
====  =========  ==========  =========  ==========

A lead built in the tree is shorter at FF than at SS. The ratio was 0.53 to
0.58 on average on r26, r30 and r33, and 0.47 to 0.89 on the eight banks of
r38 in the tree stage's estimate. At ratios of 0.47 to 0.6 no lead meets
both bounds for banks 0, 1 and 7 on r33's layout, and higher ratios rule
out more banks. Bank 2 may lead by at most 0.8 ps, and the others would
have to lag the registers. On that layout the paths into the banks had to
be repaired, not the lead moved. Their worst paths were the write data from
``u_writeback`` to the strip banks 1 and 3 and the chip enables, with an
RVT ``AO332x1`` and two inverters driving the wire to the far bank.

The least lead at FF is 5.6 ps when hold into a bank at zero lead falls to
the 6.4 ps of r27, the lowest of the layouts built before the grade. With
the worst ratio measured (0.47) this is 11.9 ps at SS. The grade keeps the
aim of 15 ps at SS (``TREE_BANK_LEAD``). Because the ratio differs from bank
to bank, no aim at SS secures the least lead on every bank, so the hold of
each bank's inputs at FF is read on every layout. On r38 the tree stage
estimated leads of 7.2 to 17.1 ps at SS and 3.8 to 11.9 ps at FF, and the
skew check reads 5.8 to 21.3 ps and 3.8 to 12.2 ps on the final layout
(mean 14.3 and 9.5 ps). The slack of each bank's inputs on r38 is given in
ps in the following table, from sign-off, as built and with the tree
stage's estimate of the bank's lead taken out, since the skew check gives
the range of the final leads and not each bank's.

====  ========  ========  ========  =========  =========  =========
Bank  Lead, SS  Lead, FF  Hold in,  Hold in,   Setup in,  Setup in,
                          FF        FF, no     SS         SS, no
                                    lead                  lead
====  ========  ========  ========  =========  =========  =========
0     13.5      8.1       20.6      12.5       71.8       85.3
1     17.1      8.0       36.5      28.5       73.1       90.2
2     12.2      7.0       24.3      17.3       70.3       82.5
3     7.2       3.8       23.7      19.9       92.8       100.0
4     15.2      10.5      27.0      16.5       86.1       101.3
5     13.4      11.9      17.2      5.3        93.8       107.2
6     12.1      8.9       34.2      25.3       69.4       81.5
7     10.8      7.4       30.6      23.2       73.3       84.1
====  ========  ========  ========  =========  =========  =========

Every bank of r38 meets both bounds. The least lead at FF is at most
6.7 ps (bank 5, whose hold at zero lead, 5.3 ps, is under r27's), and the
most lead at SS at least 57.5 ps (bank 6), so the leads built lie well
inside them.

18.5 Stall enable and clock gates
---------------------------------

The stall is formed from ``u_writeback.wb`` and the credit counters and
reaches 48 lane stage gates and the pick loop. On r33's layout at 800 ps it
misses by 19.9 ps at the gates of lane 1 and by 29.0 ps at the head ages of
the pick loop (r34). Its cells are LVT and SLVT already, and the lane
gates' clock pins are reached 99.9 ps before the launching register. SLVT
on the cells that form the stall and on its buffer tree gained about 45 ps
at the lane gates in the r34 trials (-19.9 to +24.9 ps). The trials did
not time the pick loop, where the same gain would give -29.0 + 45 =
+16.0 ps, under the floor of 24 ps.

On r38 the stall meets with margin and none of these steps is taken. The
stall and broadcast report (section 7.1) reads the figures of the
following table on the final layout with its own extraction.

==============================================  ============  ============
Figure (run r38)                                SS            FF
==============================================  ============  ============
Stall, worst setup slack                        83.6 ps       403.2 ps
Stall, worst hold slack                         160.8 ps      61.4 ps
Stall, setup slack at the pick loop             104.6 ps      415.3 ps
Stall, latest arrival at the pick loop          892.5 ps      488.1 ps
Stall, setup slack at lane 6 (187.5 um)         125.0 ps      417.1 ps
Stall, latest arrival at lane 6                 770.9 ps      440.3 ps
Broadcast, worst setup slack                    107.5 ps      411.8 ps
Broadcast, worst hold slack                     144.0 ps      60.1 ps
Broadcast, setup slack at lane 4 (76.0 um)      123.7 ps      426.9 ps
Broadcast, latest arrival at lane 4             885.9 ps      479.3 ps
==============================================  ============  ============

The stall is one net driven from (75.0, 151.1) um to 937 timed endpoints,
and its farthest lane lies further away than on r33 (150.9 um), so the
distance alone does not limit it. Should a layout of the grade miss here,
the reserve is SLVT on the stall and its tree, then its sources placed
nearer the far lanes, then lane gates with shallower trees below them,
which take more gates.

The load inputs (``ld_core``) reach the enables of the load buffer entry
gates, an exception to the port registers of section 13. On r33's layout
their paths are SLVT already and keep -11.8 ps after every swap, because
they pass a hold cell of 41.5 ps (``HB1xp67``) that the hold repair put on
``ld_core`` for the registers behind it, and end at a gate reached
158.0 ps before the register mean. The reserve places the hold cell on the
register branches alone and sets the gate branch, driven from the port
buffer, dont_touch, so that no later repair loads it again. That gives
about -11.8 + 41.5 = +29.7 ps (estimate, from the cell's delay). On r38
the path meets with +46.6 ps at sign-off (``ld_core[2]``) without it.

18.6 RTL
--------

No RTL change is made. Every class closes on r38 with the RTL and the flow
of release 1.3. The changes that would shorten the worst classes in RTL
change the cycle behaviour, which one RTL for both grades and the locked
testbench do not allow. A register inside the EX2 addition would make
issue to register write 8 cycles. A carry register in the counters would
let an AXI4-Lite read see the halves of a count one cycle apart. A
registered stall would act two cycles after ``st_ready`` is sampled, which
the store buffer of two entries does not cover.

18.7 First trial layout
-----------------------

The first trial layout of the grade, run r38, was built from synthesis to
the final layout with ``GRADE=vcp_1g25`` and the flow and constraints of
commit 3957f28, which are release 1.3's with the constraints of the grade,
among them the bank lead of 15 ps and the ECO's setup floor of 24 ps.
Synthesis at 800 ps gave 47,170 cells, 9,620 of them registers. The flow's
own reports of each stage give the following slack, worst over both modes,
in the flow's timer.

========================  =========  ========  ==================================================
Stage                     Setup, SS  Hold, FF  Note
========================  =========  ========  ==================================================
Synthesis                 -104.0 ps            by ideal clocks, met by its own estimate with 2 ps
Clock tree, after repair  +17.6 ps   +3.4 ps   18,509 threshold swaps, 2,170 cells sized up
Global route              -26.7 ps   -14.7 ps  first overflow 2,071 tracks
Global route, repaired    +9.9 ps    +4.6 ps   SLVT 7.3 %
Detailed route            +9.7 ps    -5.7 ps   0 router violations
Final, after the ECO      +23.9 ps   +12.2 ps  54,437 cells, 8,292.4 um2
========================  =========  ========  ==================================================

The final layout meets the ECO's floor of 24 ps within 0.1 ps in the flow,
with the lanes (+23.9 ps) the tightest. The counters read +26.1 ps, the
issue registers +37.1 ps, the queue macro reads +40.7 ps and the paths
into the banks +59.2 ps. The first overflow of global routing, 2,071 tracks
(M2 576, M4 494, M6 593), is about that of r33 (2,098).

Sign-off's slack, electrical and clock groups pass on r38 at 800 ps (36,
13 and 13 items). Its worst slack in each mode and corner is given beside
the flow's in the following table.

=====================  ===========  ===========
Check                  Flow         Sign-off
=====================  ===========  ===========
func, SS setup         +23.9 ps     +29.9 ps
func, FF setup         +183.9 ps    +185.4 ps
func, SS hold          +31.5 ps     +31.0 ps
func, FF hold          +12.2 ps     +10.6 ps
shift, SS setup        +4,534.2 ps  +4,538.9 ps
shift, FF hold         +12.2 ps     +10.6 ps
=====================  ===========  ===========

Sign-off's clock skew is 30.9 ps, within the grade's goal of 50 ps, its
clock slew 40.4 ps at TT and its port clock skew 13.0 ps at SS. The
project's checks on the final layout read a skew of 37.1 ps at SS and
22.0 ps at FF with the macro clock pins, the ``axi_clk`` registers 1.5 ps
before the ``clk`` mean at SS, 7.3 % SLVT, at most 64.3 ps of clock slew
against 72 ps, and a scan shift through all 16 chains. The record of r38
lists what was not run, among it sign-off's power, IR drop, DRC and LVS.

18.8 Result by class
--------------------

The worst setup slack at SS of each class is given in the following table,
in ps, for r33's layout at 800 ps (r34) in the flow, after the swaps of the
r34 trials, and on r38 at sign-off, with the endpoints grouped by name.

================================  =========  ===========  =============
Class                             r34, flow  r34 trials   r38, sign-off
================================  =========  ===========  =============
Lanes, EX1 and EX2                -81.5      +24.8        +33.5
Queue macro reads into the heads  -67.2      +15.9        +45.7
Counters, increment               -66.3      +24.9        +29.9
Issue registers, pick loop        -66.0      +33.4        +44.5
Queue writes and gate enables     -62.1      +3.1         +65.2
Load buffer entries               -58.7      +47.2        +53.7
Into the banks                    -55.8      +19.4        +69.4
Core ports and their gates        -58.9      +32.8        +60.0
Core inputs                       +34.1      not listed   +38.7
Scoreboard and its gates          -52.6      +27.6        +55.2
Load inputs to the entry gates    -28.2      -11.8        +46.6
Stall at the lane gates           -19.9      +24.9        +100.8
Stall at the pick loop            -29.0      not timed    +104.6
``scan_out`` in functional mode   -17.2      +35.6        +97.2
================================  =========  ===========  =============

Every class of r38 meets the floor of 24 ps at sign-off, the counters
(+29.9 ps) and the lanes (+33.5 ps) the nearest. The figure of the lane
gates is that of every path to their enables, and that of the pick loop
comes from the stall and broadcast report. The SLVT share is 7.3 % of the
cells, against the limit of 32 %.

18.9 Power, leakage and IR drop
-------------------------------

Release 1.4 sets the grade a goal on the standard-cell power on the
workload at TT, at most 31.70 mW, 1.25 times the 25.36 mW of r33, and none
on leakage. The power of r33 scales to 28.5 mW at 1.25 GHz, and LVT cells
take about 6 % more internal energy than RVT ones, about 0.7 mW on the
logic, so about 29.3 mW is expected (estimate). The estimate leaves out
the same penalty on registers that are swapped (about 8.96 x 1.125 x 0.06
= 0.6 mW if all were), the 20 % more internal energy of SLVT cells than
RVT ones, and the cells that the repair sized up (2,170 in r38).

The leakage of the standard cells is reported with no goal, at TT by
sign-off and at SS by ``make power-leakage-ss``. At the leakage per cell of
section 17.5 (1.47 nW for LVT, 9.56 nW for SLVT and 0.13 nW for RVT at
TT), the cells of r38 leak about 57 uW at TT, and about 47 uW at r33's
leakage per cell (estimates), against 24.51 uW in r33. The last step of
the r34 trials would have leaked about 110 uW.

Static IR drop must stay within 3 % on each rail. The grade's limits
assume 3.94 mW per bank and 1.13 mW per queue macro, 33.8 mW for the ten
macros against the 30 mW of section 12. With every current 1.125 times
that of r28's release 1.3 grid, the drop becomes about 2.42 x 1.125 =
2.72 % (19.0 mV) on VDD and 1.90 x 1.125 = 2.14 % (15.0 mV) on VSS
(estimates), so 3 % holds unless the current at the north queue macro
grows by more than 3 / 2.42 = 1.24 times. Sign-off's IR and power checks
measure the drop and the power of the grade, with the workload at 800 ps.

The release run r39 measured the figures of this section as the following
table gives. The standard-cell power lies 1.0 mW above the estimate, and the
leakage above it, because the final layout holds 11.9 % SLVT where r38
held 7.3 %.

=========================================  ==============  ==============
Figure (run r39)                           ``vcp``         ``vcp_1g25``
=========================================  ==============  ==============
Standard-cell power on the workload, TT    25.10 mW        30.28 mW
Standard-cell leakage, TT                  29.1 uW         83.9 uW
Standard-cell leakage, SS                  253.8 uW        603.6 uW
Static IR drop, VDD and VSS                2.42, 1.90 %    2.71, 2.14 %
SLVT share                                 3.3 %           11.9 %
=========================================  ==============  ==============

19 Compact derivative
=====================

Release 1.5 adds a third level, ``vcp_compact``, for a later SoC of the
camera line that asks for area. It has the RTL, testbench, clocks, port
budgets, pin names, pin sides and pin order of ``vcp`` at 900 ps, and a
smaller L whose north-east notch keeps the DMA engine's size. Its limits
are those of ``vcp`` with the bounding box held to 34,475 um2. It is built
in ``build/vcp_compact`` with the flow of ``vcp``, and only the floorplan
settings differ (``GRADE=vcp_compact``).

19.1 Outline
------------

The derivative is sized from the netlist of the RTL freeze, whose cells,
taps and macros take 20,370.1 um2 (section 11.1). At 70 % over the L the L
is 29,100.1 um2 at most. The notch stays 68.80 um wide and 78.09 um tall,
the notch of ``vcp``, so the bounding box is at most 29,100.1 + 68.80 x
78.09 = 34,472.7 um2. That is 10.1 % below the 38,329.2 um2 of ``vcp``. The
notch is no longer a share of the outline, because the DMA engine keeps its
size. The floorplan rounds its corner outward to the site and row grids,
so that the notch is never smaller than 68.80 um by 78.09 um.

The derivative therefore departs from the outline rules of ``vcp`` in two
figures. Its notch is 48.4 % of W by 32.3 % of H, not 35 % by 40 %, and
it starts at 70 % and not 62 % over the L. Its own limits hold the bounding
box to 34,475 um2, and its floorplan check holds the notch to at least
68.80 um by 78.09 um and the utilization over the L to at least 70 % on
the netlist being built, at the floorplan and after placement.

Only the region west of the notch and the region below it hold macros, so
the notch decides how the banks can stand. A bank is 33.25 um wide and
46.8 um tall and has all 521 signal pins on one long edge on M4. The bank
must therefore face the logic with that edge, which rules out any rotation.
Two columns facing one channel keep every bank pin on that channel, as in
``vcp`` (section 11.2). The arrangements that fit the area are given in the
following table, with the channel they leave and the probe overflow of the
placement trials, the placer's own global route of the placed design
before the clock tree (``make probe-route``), over three placer seeds at
the least density that the placer accepts.

=======================================  ===============  ==================  ==========================
Arrangement                              Outline (um)     Channel (um)        Probe overflow (tracks)
=======================================  ===============  ==================  ==========================
``vcp`` scaled: H 195 um, banks 1 and    176.8 x 195.0    35.9 above the      not placed
3 in the strip east of the banks                          notch, 104.2 below
Four and four, the east column below     126.5 x 272.5    53.9, full height   2,755, 2,829, 2,945
the notch (trial cx3)
Five and three, queue macros at 0.75 H   142.3 x 242.1    69.7 beside rows 0  1,204, 1,508, 1,939,
and 0.25 H (trials cx4 and cx8)                           to 2, 34.7 above    1,373
                                                          the notch
Five and three, both queue macros in     142.3 x 242.1    as above            1,487, 1,270, 1,432,
the upper channel (trial cx9, chosen)                                         1,303
=======================================  ===============  ==================  ==========================

The route stage's first global route read 1,349 tracks on trial cx4 (seed
1), 1.12 times its probe, and 3,127 on trial cx3, 1.13 times. On ``vcp`` the
ratio was 1.35 and on ``vcp_1g25`` 2.0 in r39, where the tree and the
repair changed more of the placement.

The scaled copy of ``vcp`` was not placed. Its channel above the notch is
35.9 um wide, 64 % of the 55.7 um where ``vcp`` already had its worst
overflow at the neck below bank 5 (record r35), and all four upper banks
would feed the lanes through it. Four banks in each column need the east
column's 194.31 um under the notch, so H is at least 272.5 um and W at most
126.5 um. The channel then runs 192 um between eight pin edges, and the
lanes, operand selection and write data share it. Its probe overflow stays
above 2,700 tracks on every seed, about five times that of ``vcp`` (463 to
720 in r39), and neither the queue macros moved out of the channel (3,175
to 4,168) nor the west strip taken into the channel (3,526 to 5,357)
helped.

The derivative keeps three banks in the east column and stacks the fifth
row on the west column. The west column then needs 2.688 + 5 x 46.8 + 4 x
0.96 + 1.0 + 0.54 = 242.07 um, so H is 242.1 um, and the east column's
rows 0 to 2 end at 146.0 um with their halo, 17.9 um below the notch. W is
34,475 / 242.1 = 142.40 um at most, taken as 142.344 um (2,636 sites). The
outline as the floorplan stage gives it for the present netlist is given
below.

==================================  ===============  ==============================
Item                                Value            Basis
==================================  ===============  ==============================
Bounding box W x H                  142.344 x 242.1  H from the west column of five
Bounding box area                   34,461.5 um2     limit 34,475 um2
Notch                               x from 73.494,   68.850 um by 78.210 um, rounded
                                    y from 163.89    out to the site and row grids
Area of the L                       29,076.7 um2     W x H less the notch
Cells with scan flops               7,608.0 um2      netlist of release 1.4
Macros and taps                     12,788.3 um2     8 banks, 2 queue macros, taps
Utilization over the L              70.1 %           70.06 % for the RTL freeze's
                                                     20,370.1 um2
==================================  ===============  ==============================

19.2 Macros
-----------

The west column holds banks 0, 2, 4 and 6 in rows 0 to 3 and bank 7 in
row 4, mirrored (MY) at x 5.022 to 38.272 um, as in ``vcp``. The east column
holds banks 1, 3 and 5 in rows 0 to 2, as drawn (R0), at the east edge of
the core less 0.54 um (x 108.014 to 141.264 um), as the strip banks of
``vcp`` stand. Row k starts at y = 2.688 + 47.76 k um. Every pin of banks
0 to 5 faces the main channel, x 38.272 to 108.014 um (69.74 um) and y 0
to 146.0 um. Above the east column the channel reaches the east edge up to
the notch (y 146.0 to 163.9 um). Above the notch line it narrows to the
upper channel, x 38.272 to 72.954 um (34.68 um), where bank 6's upper half
and bank 7 face it.

Bank 7 is the one bank away from the main channel. Its read data reach the
operand registers after up to about 150 um of wire, against up to about
120 um from the upper banks of ``vcp`` (section 11.2). The read path kept
255.5 ps of setup at SS at zero lead in run r30 (section 8.2), so the
added wire fits.

Both queue macros stand in the middle of the upper channel, mirrored (MY)
with their pins to the east, the macro of cores 0 to 3 at 0.86 H (y 199.8
to 216.6 um) and that of cores 4 to 7 at 0.76 H (y 175.6 to 192.4 um). The
middle of a channel is the only place clear of bank pins. In the main
channel's middle, at 0.25 H, the south macro held the tightest area of the
probe on two seeds of three, and with both macros in the upper channel
every seed of the probe stayed below 1,521 tracks (section 19.1). The heads
of all eight cores and the pick then stand together, so the one-cycle pick
loop (section 6.1) spans the 24 um of the two macros and not the 121 um
between 0.75 H and 0.25 H. The data of cores 4 to 7 reach their macro from
the ingress registers in a full cycle, up to about 190 um, where the core
inputs have 423 ps from the pin to the ingress register (section 13).

19.3 Channels and route demand
------------------------------

The demand by net group of ``vcp``'s route stage (record r35, section 1.3)
sets the channel widths. The operand buses and the lanes make 51 % of the
channel's vertical demand and run between the bank pins and the lanes, the
load and store paths 19 %, and the data of the banks in the strip 11 %. In
the derivative every one of these groups runs in the main channel, because
the lanes sit there beside banks 0 to 5. The main channel offers 1,937 M3,
1,453 M5 and 1,090 M7 tracks across its 69.74 um, or 3,360 after the global
router's 25 % reserve, against 2,683 across the 55.7 um above the notch of
``vcp``. Its horizontal load at the bank pin edges is that of ``vcp``'s
upper rows, 521 pins on 975 M4 tracks of each bank's height on each side.

The upper channel carries bank 7's pins and the upper 28.9 um of bank 6's
(about 321 of its 521), both queue macros and the logic that the placer
puts beside them. Its 34.68 um offer 1,670 vertical tracks after the
reserve, for about 842 bank pins, against four banks' data through the
55.7 um neck of ``vcp``.

The total free area is smaller. The macros leave 16,423.6 um2 of the L free,
against 20,304 um2 in ``vcp``, so the cells and taps (7,743 um2) take 47.1 %
of it, where they took 38 % in ``vcp``. The probe's total demand is that of
``vcp`` (about 1.34 M tracks on trial cx4 against 1.47 M on r39's first seed),
and the capacity is 2.95 M against 3.50 M tracks. The overflow goal of the
release, below 1,521 tracks at the route stage's first global route, is
therefore tight. The groups that ran in the 123.96 um south channel of
``vcp`` (5,972 vertical tracks after the reserve) now share the 69.74 um
main channel, 56 % of that. The route stage read 12 to 13 % more overflow
than the probe on the trials, so a probe of about 1,350 tracks is the most
that meets the goal, and the flow keeps the lowest of four placer seeds.

19.4 Pins
---------

The pin order file of ``vcp`` places the pins of every level, by marks that
follow each level's banks, channel and notch. Core ports run down the west
edge from 1 um below the top to 1 um above the bottom (241.1 to 1.0 um),
load pins under the west half of the main channel (x 39.27 to 72.14 um) and
store pins under its east half (x 74.14 to 107.01 um), on M5 and M7. The
AXI4-Lite pins, clocks and resets run along the north edge from 39.27 um to
the smaller of the channel's middle and the notch line less 1 um, which is
72.49 um in the derivative and the channel's middle (66.12 um) in ``vcp``,
so the pins of ``vcp`` are unchanged. The scan pins stand on the east edge between
the east column's top and the notch (y 146.0 to 161.9 um), on M4 and M6.
Where the macros leave an edge less than 0.2 um a pin, the pins take only
the layers above the macros' obstruction (M1 to M4), over the macros.
Neither ``vcp`` nor the derivative needs that.

The load and store pins stand within 34 um of the channel's middle, so the
port paths keep the lengths of ``vcp``. The core pins of cores 0 to 3 run
beside banks 4, 6 and 7 and reach the channels across them on M6 (33 um),
as in ``vcp``.

19.5 Power grid
---------------

The grid of section 12 is built with one change. Its M5 pair on the
middle of the channel now stands on the middle of the main channel. The M8
and M9 straps of each net repeat every 8.1 um instead of 10.8 um, so that
two M8 straps of each net cross every queue macro (16.8 um tall, which
allows at most 8.128 um). With the pitch of ``vcp`` one M8 strap of VSS
crossed each queue macro where they stand in the upper channel, and
sign-off read 3.18 % of static drop on VSS at both macros in run r43,
against at most 0.84 % anywhere else. The ten macros take the same 30 mW, and
the standard cells took 25.10 mW in ``vcp`` (r39) at TT, so the same power
is drawn over 12 % less area. Every cell and macro stays within half a mesh
pitch of an M9 strap of each net. The macros' current does not grow, and
the cells' current near a strap follows the local cell density. Beside the
north queue macro that density rises from 44.9 % (``vcp``, r26) to about
52 % (the upper channel on the trials), 1.16 times, which gives about 2.42 x
1.16 = 2.8 % on VDD (estimate), within the 3 % of the specification. At
the west edge the density doubles (23.5 to 48.8 %), where ``vcp``'s drop was
not reported. Sign-off's IR check measures the whole grid.

19.6 Clock tree and bank lead
-----------------------------

The tree is built by the flow of ``vcp`` (section 8.2). The ``clk`` port
stands at the north edge 72 um from the west edge and 242 um above the
south edge, so its farthest register lies about 314 um away along the
axes, against about 327 um in ``vcp``. The insertion delay is therefore
expected within a few ps of ``vcp``'s (260.7 ps at SS in r39), which lets
one cluster clock target serve every level (Integration Notes). The bank
lead keeps its bounds, 10 to 30 ps at SS and 5.6 to 35 ps at FF, built by
each bank's own clock buffer and trimmed by the ECO. Bank 7 is the
farthest bank from the tree's centre, and its buffer is chosen by the same
rule.

19.7 Scan
---------

The sixteen chains are stitched by location after the first global
placement and ordered along the clock tree, as in ``vcp``. A chain's wire
follows the spacing of its flops, which falls with the free area (16,424
against 20,304 um2), so the chains are expected about 0.9 times as long
(estimate). Shorter scan wires give less hold slack at FF in shift, which
the ECO repairs with the other hold ends, and the shift mode has 5 ns of
port budget.

19.8 Utilization by region
--------------------------

The flow's region report of trial cx4 gives the following share of each
region's free area that the placed cells take.

==============================  ============================  ===========
Region of the report            x and y (um)                  Placement
==============================  ============================  ===========
West edge                       0 to 5.0, 0 to 163.9          48.8 %
Main channel                    38.3 to 108.0, 0 to 163.9     49.9 %
East column and above it        108.0 to 142.3, 0 to 163.9    50.8 %
North field (upper channel)     0 to 73.5, 163.9 to 242.1     51.9 %
==============================  ============================  ===========

The floorplan stage's utilization over the L is held at 70 % or more by the
floorplan check, and the placed layout at 70 to 76 %.

19.9 Stall and broadcast
------------------------

The stall is formed from the registered ``st_ready`` at the south edge, the
store buffer, the last stage and the credit counters beside the core
ports, and drives the gates of every lane and the pick loop. Its sources
now span about 240 um, from ``st_ready`` at the south edge to the credit
counters of cores 0 and 1 beside their pins near the north edge, and the
pick loop stands with both queue macros at about 184 to 208 um, some 85 um
further north than the middle of ``vcp``'s two head groups. The worst stall
end of ``vcp`` was the pick loop at +90.6 ps (r33), +128.7 ps (r39) and
+140.1 ps (r26) at SS, and about 85 um of buffered wire costs roughly 30 to
40 ps at SS, so the stall is expected between +50 and +110 ps at SS
(estimate). The broadcast of operand b reaches the lanes within the main
channel, up to about 100 um from the operand registers, against 76 to 86 um
in ``vcp`` (r26, r33, r38), where it kept +106 ps or more at SS. The stall
and broadcast report measures both at SS and FF on the final layout.

19.10 Result
------------

Run r44 built the derivative from an empty build folder and signed it off
(record r43, section 4). The trials of record r45 then moved its placement
density from 0.52 to 0.60, that of ``vcp``: spread evenly at 0.52, its
registers gave the tree 922 buffers against 814 at 0.60 on one placement,
and the route stage read 869 tracks of overflow against 1,417. The release
run built it again at 0.60 (run r46, and r47 from r46's routed database
after the bank trim was mended, record r46). Its figures against the plan
are given in the following table.

==========================================  ========================  ========================  ========================
Figure                                      Plan                      r44                       r47
==========================================  ========================  ========================  ========================
Utilization over the L at the floorplan     70.1 %                    70.1 %                    70.1 %
First global-route overflow                 at most about 1,350       1,417 tracks              811 tracks
                                            tracks
Static IR drop, VDD and VSS                 about 2.8 % (estimate)    1.41 %, 0.92 %            1.41 %, 0.92 %
Stall slack at SS                           +50 to +110 ps            +68.6 ps                  +114.2 ps
                                            (estimate)
Broadcast slack at SS                       +106 ps or more in        +95.2 ps                  +104.4 ps
                                            ``vcp``
Mean ``clk`` register arrival at SS         within a few ps of        284.9 ps                  276.9 ps
                                            ``vcp`` (261.1 ps, r46)
Sign-off setup and hold                     at least +20 and +8 ps    +26.2 ps, +13.4 ps        +30.4 ps, +11.8 ps
Standard-cell power at TT                   25.10 mW (goal)           25.89 mW                  25.74 mW
==========================================  ========================  ========================  ========================

The mean arrival is that of the reference register of the port clock
check. The overflow of r44 lay above the plan's bound, because the finer
mesh of section 19.5 takes M6 and M7 tracks at the stacks of every M8
strap. In the trials at 0.56 to 0.64 the route stage's first global route
read less overflow than at 0.52, though the probe before the tree read
more.
The power stays over its goal. With the registers clustered, one trial of
r45 read 25.107 mW, and the release's placement, whose scan chains were
stitched at the new density, spread them again (973 clock buffers, 25.74
mW), so the figure moves by about 0.6 mW with the placement.
