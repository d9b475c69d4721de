.. =============================================================================
.. interface.rst: ports, transfers and registers of the vcp macro
.. =============================================================================

===================================
Samatan-VCP Interface Specification
===================================

1 Design
========

Samatan-VCP connects to its cluster through five interfaces. Each of the eight
cores has an operation port, on which it pushes decoded vector operations, and
a retire port, on which the block reports each finished operation and the core
returns retire credits. The cluster's shared memory delivers load data on a
256-bit load port and takes stored registers from a 256-bit store port. An
AXI4-Lite slave holds the per-core enables, the arbitration weights, a status
word and event counters. Scan ports serve manufacturing test.

All ports but the AXI4-Lite slave and ``axi_rst_n`` belong to ``clk``. The
AXI4-Lite slave and ``axi_rst_n`` belong to ``axi_clk``, which runs at half the
rate and is timed as synchronous to ``clk``. The arithmetic, the issue rules and
the clock and reset structure are given in the Samatan-VCP Design Specification.

2 Ports
=======

The ports are listed in the following table. Clock names the clock at whose
rising edge an input is sampled or an output changes. Edge names the side of
the outline on which the pins lie.

=====================  ===  =====  =======  =====  ==============================================
Port                   Dir  Width  Clock    Edge   Meaning
=====================  ===  =====  =======  =====  ==============================================
``clk``                in   1      ..       north  core clock, 900 ps
``axi_clk``            in   1      ..       north  AXI4-Lite clock, 1800 ps, divided from the
                                                   root of ``clk``
``rst_n``              in   1      clk      north  reset of the ``clk`` domain, synchronous,
                                                   active low
``axi_rst_n``          in   1      axi_clk  north  reset of the ``axi_clk`` domain, synchronous,
                                                   active low
``core_op_valid``      in   8      clk      west   bit c: core c presents an operation
``core_op_ready``      out  8      clk      west   bit c: the block can take an operation of
                                                   core c
``core_op_data``       in   368    clk      west   operation of core c in bits 46c+45 to 46c
``core_ret_valid``     out  8      clk      west   bit c: one operation of core c retires
``core_ret_credit``    in   8      clk      west   bit c: core c returns one retire credit
``ld_valid``           in   1      clk      south  a load beat is presented
``ld_ready``           out  8      clk      south  bit c: a beat for core c is accepted
``ld_core``            in   3      clk      south  core of the beat
``ld_reg``             in   6      clk      south  register tag of the beat
``ld_data``            in   256    clk      south  load data, element i in bits 16i+15 to 16i
``st_valid``           out  1      clk      south  a store beat is presented
``st_ready``           in   1      clk      south  the memory takes the store beat
``st_core``            out  3      clk      south  core of the store
``st_reg``             out  6      clk      south  register stored (the ``va`` field)
``st_data``            out  256    clk      south  contents of that register
``axi_awvalid``        in   1      axi_clk  north  write address valid
``axi_awready``        out  1      axi_clk  north  write address ready
``axi_awaddr``         in   12     axi_clk  north  write byte address
``axi_wvalid``         in   1      axi_clk  north  write data valid
``axi_wready``         out  1      axi_clk  north  write data ready
``axi_wdata``          in   32     axi_clk  north  write data
``axi_wstrb``          in   4      axi_clk  north  byte strobes of the write data
``axi_bvalid``         out  1      axi_clk  north  write response valid
``axi_bready``         in   1      axi_clk  north  write response ready
``axi_bresp``          out  2      axi_clk  north  write response, OKAY or SLVERR
``axi_arvalid``        in   1      axi_clk  north  read address valid
``axi_arready``        out  1      axi_clk  north  read address ready
``axi_araddr``         in   12     axi_clk  north  read byte address
``axi_rvalid``         out  1      axi_clk  north  read data valid
``axi_rready``         in   1      axi_clk  north  read data ready
``axi_rdata``          out  32     axi_clk  north  read data
``axi_rresp``          out  2      axi_clk  north  read response, OKAY or SLVERR
``scan_en``            in   1      ..       east   scan shift enable, 0 in functional operation
``scan_in``            in   16     clk      east   scan chain inputs (shift mode)
``scan_out``           out  16     clk      east   scan chain outputs (shift mode)
=====================  ===  =====  =======  =====  ==============================================

The RTL ties ``scan_out`` to zero and does not read ``scan_in``. The chains
exist only in the netlist after placement. In shift mode both clock ports carry
the scan clock.

3 Transfers
===========

3.1 Valid and ready
-------------------

A transfer takes place at a rising edge of its clock where valid and ready are
both high. The side that drives valid does not wait for ready before raising
it. Once valid is high, it stays high and its data stays unchanged until the
transfer. This holds for the operation port, the store port and the five
AXI4-Lite channels, in both directions. The load port differs (section 3.4).
The exceptions at reset are given in section 9.

3.2 Operation port
------------------

Core c presents an operation on ``core_op_data[46c+45:46c]`` with
``core_op_valid[c]``, and it is taken at an edge where ``core_op_ready[c]`` is
high. The eight cores are independent, and all eight can push at the same edge.

``core_op_ready[c]`` is driven from a register. It is high only while ENABLE[c]
is set, ``rst_n`` has ended, and fewer than eight operations of core c are held
between acceptance and issue. It may be low for a few cycles while the pushes of
the four cores that share a queue macro are written in turn. While ENABLE[c] is
set and fewer than eight operations of core c are held, it is low for at most
four consecutive cycles.

Each accepted operation is executed and retires once, in the order in which
core c pushed it, unless ``rst_n`` discards it (section 9). Operations of
different cores issue in an order set by the scheduler, which is free. An
operation taken at edge E can be picked at the earliest in the cycle that ends
at edge E+2. When it passes the queue macro it reaches its head later, by a
time that is free.

3.3 Retire and credits
----------------------

``core_ret_valid[c]`` is driven from a register and is high for one cycle for
each retired operation of core c. High in consecutive cycles means consecutive
retires. At most one bit of ``core_ret_valid`` is high in a cycle. An operation
retires when it leaves the last pipeline stage. A store can therefore retire
before its transfer on the store port, and a load retires before its data is
written. Software that needs all effects of core c to be complete reads STATUS
(section 5).

The block holds a credit count for each core. It is four after ``rst_n``. While
ENABLE[c] is set, each retire of core c takes one credit, and a retire waits in
the last stage (stalling the whole pipeline) while the count is zero. Each cycle
in which ``core_ret_credit[c]`` is high returns one credit. A retire and a
credit in the same cycle leave the count unchanged. A credit that would raise
the count above four is ignored. Credits are ignored while ``rst_n`` is low.

While ENABLE[c] is clear, the count of core c is held at four, its credits are
ignored and its retires take no credit.

3.4 Load port
-------------

The memory system presents one load beat at a time with ``ld_valid``, naming
its core on ``ld_core`` and its register on ``ld_reg``. The beat is taken at an
edge where ``ld_valid`` and ``ld_ready[ld_core]`` are both high. A beat
presented while ``ld_ready[ld_core]`` is low is not taken and has no effect, and
``ld_valid`` may then fall without a transfer.

``ld_ready[c]`` is driven from a register. It is high only while core c has a
LOAD that has issued and has not yet been given data, and the load buffer has a
free entry. A beat for core c presented in a cycle where ``ld_ready[c]`` is high
is always taken. The block therefore takes no more beats for a core than it
has loads waiting, and load data does not wait inside the block for its
operation. A buffer entry is written to the register file within 32 unstalled
cycles of its acceptance (Samatan-VCP Design Specification, section 6.5).

A beat of core c fills the oldest LOAD of core c that has issued without data.
The data is written to that LOAD's ``vd``. When ``ld_reg`` differs from that
``vd``, LDERR counts the beat and the data is still written to ``vd``. Beats of
different cores may be written in any order.

3.5 Store port
--------------

A STORE sends the contents of its ``va`` on ``st_data``, with its core on
``st_core`` and the number of ``va`` on ``st_reg``. The data is the value of
``va`` at the STORE's place in its core's program. Stores leave in the order in
which they issued, so the stores of one core leave in program order and the
order between cores is free.

``st_valid`` and the store fields come from a two-entry store buffer. While
``st_ready`` is low the buffer fills, and then the global stall holds the
pipeline (Samatan-VCP Design Specification, section 7). Pushes, load beats,
credits and AXI4-Lite accesses go on while the pipeline is stalled.

4 Operation format
==================

The 46-bit operation is laid out as follows. The opcodes, the operand b
selection and the arithmetic are given in the Samatan-VCP Design Specification,
section 3.

=======  =========  ==========================================================
Bits     Field      Meaning
=======  =========  ==========================================================
45:42    opcode     0 QMADD, 1 QMUL, 2 ADDS, 3 SUBS, 4 MADDW, 5 LOAD,
                    6 STORE, 7 to 15 reserved (no operation)
41:40    bsrc       0 vector ``vb``, 1 scalar, 2 element of ``vb``, 3 zero
39:34    vd         destination register
33:28    va         source a, and the register that a STORE sends
27:22    vc         source c (QMADD and MADDW)
21:16    vb         source b when ``bsrc`` is 0 or 2
15:0     scalar     broadcast value when ``bsrc`` is 1, element index in bits
                    3:0 when ``bsrc`` is 2
=======  =========  ==========================================================

A field that an opcode does not use is ignored. Register numbers are those of
the pushing core, which owns 64 registers.

4.1 Register allocation
-----------------------

Register r of a core lies in bank r mod 8, and each bank has one port. The
sources of an operation are ``va``, ``vc`` where the opcode reads it, and
``vb`` where ``bsrc`` is 0 or 2. A source register is read once, however many
of these fields name it, and the one read feeds every operand that names it.
An operation may have two or three distinct source registers in one bank. Such
an operation is legal and gives the same result, but it reads that bank at
successive edges and holds issue for one cycle for each extra register
(Samatan-VCP Design Specification, section 6.3). Release 1.1 read a register
once for each field that named it, so a register named twice held issue as
two registers of one bank do.

The outcome of each pattern of sources is given in the following table for
release 1.2 and, for comparison, release 1.1. X, Y and V are distinct
registers of one bank, and Z and W registers of two other banks. The extra
cycles are those by which the operation holds issue beyond the spacing of the
build, and its write slot moves by the same number (Samatan-VCP Design
Specification, section 6.4). Where ``vb`` is not read (``bsrc`` 1 or 3), the
row holds for any value of ``vb``.

=================  =====  ======  ======  ========  ==========  ==========
Opcode             bsrc   va      vb      vc        Extra 1.2   Extra 1.1
=================  =====  ======  ======  ========  ==========  ==========
QMADD, MADDW       0, 2   X       X       Z         0           1
QMADD, MADDW       0, 2   X       Z       X         0           1
QMADD, MADDW       0, 2   Z       X       X         0           1
QMADD, MADDW       0, 2   X       X       X         0           2
QMADD, MADDW       0, 2   X       X       Y         1           2
QMADD, MADDW       0, 2   X       Y       X         1           2
QMADD, MADDW       0, 2   Y       X       X         1           2
QMADD, MADDW       0, 2   X       Y       Z         1           1
QMADD, MADDW       0, 2   X       Y       V         2           2
QMADD, MADDW       0, 2   X       Z       W         0           0
QMADD, MADDW       1, 3   X       any     X         0           1
QMADD, MADDW       1, 3   X       any     Y         1           1
QMADD, MADDW       1, 3   X       any     Z         0           0
QMUL, ADDS, SUBS   0, 2   X       X       unread    0           1
QMUL, ADDS, SUBS   0, 2   X       Y       unread    1           1
QMUL, ADDS, SUBS   1, 3   X       any     unread    0           0
STORE              any    X       any     unread    0           0
LOAD               any    none    none    none      0           0
=================  =====  ======  ======  ========  ==========  ==========

In the row with ``va`` equal to ``vc`` and ``vb`` another register of their
bank, ``vc`` is read with ``va`` at the first edge and ``vb`` at the second.
Where ``vb`` equals ``vc`` and ``va`` is another register of their bank, ``va``
is read first and ``vb`` and ``vc`` together at the second edge.

Programs must place the distinct sources of each operation in different banks
to reach the full rate of one operation per cycle. Naming one register in
several fields costs nothing. The rate that the workload reaches with and
without this rule is given in the Samatan-VCP Design Specification,
section 1.1.

5 Registers
===========

The AXI4-Lite slave decodes a 12-bit byte address on bits 11 to 2 and ignores
bits 1 and 0. All registers are 32 bits wide. The register map is given in the
following table.

=============  ============  ==========  ============  ===============================================
Address        Name          Access      Reset         Meaning
=============  ============  ==========  ============  ===============================================
0x000          ENABLE        RW          0x000000FF    bit c enables the pushes of core c, bits 31:8
                                                       read 0
0x004          WEIGHT        RW          0x00000000    bits 4c+3:4c hold the weight of core c
0x008          STATUS        RO          ..            bit c: core c is idle, bit 8: the global stall
                                                       is asserted, bits 31:9 read 0
0x00C          CLEAR         WO          ..            bit c clears CONFLICT[c] and STALL[c], bit 8
                                                       clears LDERR, reads 0
0x040 + 4c     CONFLICT[c]   RO          0             cycles in which the head of core c was held by
                                                       a bank conflict
0x060 + 4c     STALL[c]      RO          0             cycles of global stall with an operation of
                                                       core c in the last stage
0x080          LDERR         RO          0             load beats whose ``ld_reg`` differed from the
                                                       ``vd`` of the load they filled
=============  ============  ==========  ============  ===============================================

The register fields are defined as follows:

* A core keeps the round-robin grant for up to WEIGHT[c] + 1 consecutive picks
  while it stays ready. The pick rule is given in the Samatan-VCP Design
  Specification, section 6.2.
* Core c is idle when all accepted operations of core c have retired, all its
  stores have been taken by the store port, and all its LOADs have had their
  data written.
* CONFLICT[c] counts the unstalled cycles in which the head of core c was
  valid and its scoreboard check passed, but a bank that it reads was not free
  at one of its read edges or its write slot was taken. At 8 lanes only the
  cycles in which the spacing allows a pick count. These are the cycles that
  add to the head's age, and the counter goes on counting after the age has
  reached 32 (Samatan-VCP Design Specification, section 6.6). A register named
  in two or three fields adds no read edge, so it causes no such cycle.
* STALL[c] counts the cycles in which the global stall is asserted while the
  last stage holds an operation of core c.
* LDERR counts a load beat whose ``ld_reg`` differed from the ``vd`` of its
  load. A beat taken at edge b is counted at edge b+3.
* The counters are 32 bits wide and wrap. They belong to ``clk`` and are reset
  by ``rst_n``.
* Bits 7:0 of STATUS follow the block through two ``clk`` registers. A push
  of core c taken at ``clk`` edge E clears bit c at edge E+2, and a core that
  has become idle shows as idle two edges later in the same way. Bit 8 passes
  one register, because the stall is formed within the cycle from registers,
  so a read with its AR transfer at ``clk`` edge Q (section 6) shows the
  stall of the cycle that ends at edge Q+2, the last cycle that the STALL
  counters of the same read include.

6 AXI4-Lite transfers
=====================

The slave takes one write and one read at a time. The two run independently of
each other.

A write needs an address transfer (AW) and a data transfer (W), which may come
in either order or at the same edge. The write is accepted at the edge of the
later of the two. The register is written at the next ``axi_clk`` edge, its
value takes effect in the ``clk`` domain one ``clk`` edge later, and
``axi_bvalid`` rises at the second ``axi_clk`` edge after the acceptance. A
CLEAR accepted at ``clk`` edge T zeroes its counters at edge T+4, the edge at
which ``axi_bvalid`` rises, so an event of the cycle that ends at T+4 is
cleared and a later one counts.
``axi_awready`` and ``axi_wready`` stay low for a transfer already made until
the response has been taken. A read is accepted at its AR transfer, and
``axi_rvalid`` rises with the data at the second ``axi_clk`` edge after it.
``axi_arready`` stays low until the read data has been taken.

The responses are OKAY (0b00) and SLVERR (0b10). The following rules apply to
the access kinds:

* ENABLE and WEIGHT honour ``axi_wstrb``, so a byte whose strobe is low keeps
  its value. CLEAR also honours the strobes, and a byte whose strobe is low
  clears nothing.
* A write to a read-only register has no effect and returns OKAY.
* An address outside the map returns SLVERR. A write there has no effect, and a
  read there returns 0.
* ENABLE and WEIGHT are read as they stand in the ``axi_clk`` domain after the
  edge of the AR transfer. STATUS and the counters are read as they stand after
  the second ``clk`` edge after the AR transfer (edge Q+2 for a transfer at
  ``clk`` edge Q). A STATUS read therefore shows every push taken at or before
  edge Q.

7 Obligations of the cluster
============================

The block works as specified only while the cluster keeps to the following
rules:

* The memory system returns the load beats of each core in the order of that
  core's LOAD operations.
* A beat for core c counts as delivered only at an edge where ``ld_ready[c]`` is
  high. A beat presented while it is low is ignored (section 3.4) and must be
  presented again.
* ``st_ready`` does not depend on the load port, because the block stops
  issuing while a store cannot leave, and a load that waits on a store would
  then not be issued.
* Each core returns one credit for each retire that it has taken out of its
  retire buffer, and no more credits than retires.
* Each core accepts a retire pulse in any cycle while its enable is clear,
  because such retires are sent without credit.
* Software sets ENABLE[c] again only after STATUS shows core c idle and core
  c's retire buffer is empty. This applies to ``axi_rst_n`` alone too, because
  it sets all bits of ENABLE.
* ``rst_n`` is held low for at least its minimum length (Samatan-VCP Design
  Specification, section 9), with ``clk`` running. The cluster resets each
  core's retire buffer, owed credits and outstanding operations, and cancels
  the block's outstanding loads and untaken stores, with the same reset.
* ``axi_rst_n`` is held low for at least its minimum length, with ``axi_clk``
  running. The AXI4-Lite master is reset with it, since a transfer in progress
  is dropped.
* Each edge of ``axi_clk`` lies within 30 ps of the matching edge of ``clk`` at
  the ports, and ``axi_clk`` rises with every other rising edge of ``clk``.
* ``scan_en`` is 0 in functional operation.

8 Requests that meet
====================

Where two requests meet on one register, buffer, counter or port, the outcome
is given in the following table. Where the table says that the order is free,
a testbench accepts either order.

==========================================  ====================================================
Case                                        Outcome
==========================================  ====================================================
Several cores push at one edge              each push is taken by the queue of its core, the
                                            pushes of one queue macro are written in turn, none
                                            is lost
Operations of different cores               issue, retire and store in an order set by the
                                            scheduler, which is free
A LOAD and a later operation that reads     the reader waits until the load data is written and
its ``vd``                                  reads that data
An operation and a later LOAD of the same   the LOAD issues after the earlier write, so the load
``vd``                                      data is the last value
A LOAD and a later STORE of its ``vd``      the STORE waits for the load data and sends it
An operation and a later operation or       the earlier operation reads the value before that
LOAD that writes a register it reads        write
Load data and its LOAD                      the beat fills the oldest LOAD of its core that has
                                            issued without data, whatever its tag
Load beats of different cores               written in any order
Two load buffer entries aged in one cycle   the older is written first
An aged load and a ready head               the aged load takes the cycle
A store in the last stage and a full        the global stall holds the whole pipeline until a
store buffer                                buffer entry frees
A load beat or a push during the stall      taken while its ready is high, and executed after
                                            the stall
A credit during the stall                   counted, and it can end the stall
A credit and a retire of one core in one    both count, so the credit count is unchanged
cycle
A credit at a count of four, while the      ignored
core is disabled, or while ``rst_n`` is
low
AXI write and read of one address           the read returns the value before the write
accepted at the same edge
AXI read of ENABLE or WEIGHT accepted       the read returns the new value
after a write to it was accepted
A CLEAR and an event of the same counter    the clear wins and the counter reads 0 afterwards
in one ``clk`` cycle
A CLEAR in progress and a read of the       the read returns the count before or after the clear,
counter in progress                         which is free, and a read accepted after the CLEAR's
                                            response returns only later events
A counter at 0xFFFFFFFF and an event        the counter wraps to 0
ENABLE[c] cleared with operations of        from the cycle in which ``axi_bvalid`` rises no push
core c queued or in flight                  of core c is taken. The held operations issue,
                                            execute and retire without credit, its loads still
                                            take data and its stores still leave. Its count is
                                            held at four
A push of core c at the edge at which the   the push is executed normally if it was taken
clear of ENABLE[c] takes effect
ENABLE[c] set again                         pushes of core c are taken from the cycle in which
                                            ``axi_bvalid`` rises, with a credit count of four.
                                            Before that, software must see core c idle and its
                                            retire buffer empty, otherwise retires may overrun
                                            that buffer
WEIGHT written while a core holds the       the new weight applies from the first pick after the
grant                                       write takes effect, no later than the rise of
                                            ``axi_bvalid``
==========================================  ====================================================

9 Resets
========

Either reset may be applied alone or together with the other, and their times
may overlap in any way. The effect of each reset alone is given in the
following table. When both are applied, both columns apply.

=============================  ==================================  ==================================
Item                           ``rst_n`` alone                     ``axi_rst_n`` alone
=============================  ==================================  ==================================
Queued and in-flight           discarded without retire pulses     kept, and they go on
operations
Load buffer, store buffer      emptied, and a store not taken by   kept
                               edge A+2 (section 9.2) is dropped
Credit counts                  set to four, credits ignored        kept
                               while low
CONFLICT, STALL, LDERR         cleared                             kept
ENABLE, WEIGHT                 kept                                set to reset values, and the
                                                                   ``clk`` copies follow
AXI4-Lite transfer in          completed with its response         dropped without a response,
progress                                                           except as given in section 9.3
Vector registers and queue     not cleared, but a register that    not touched
macros                         a discarded operation or load
                               would write is unknown
Other clock domain             runs on                             runs on
=============================  ==================================  ==================================

No port takes a transfer while the logic behind it is in reset. An access may
be presented in the first cycle after a reset ends. It is held until its ready
rises and is then executed normally. The minimum length of each reset is given
in the Samatan-VCP Design Specification, section 9.

9.1 Reset edges
---------------

Each reset is counted in edges of its own clock. Edge A is the first ``clk``
edge that samples ``rst_n`` low, and edge R is the first ``clk`` edge that
samples it high again. Edges X and Y are defined in the same way for
``axi_rst_n`` and ``axi_clk``, and X+1 is the next ``axi_clk`` edge. Every
``axi_clk`` edge is also a ``clk`` edge.

Each reset passes two registers before it reaches the logic. The ``clk``
domain is therefore held in reset at edges A+2 to R+1, and the ``axi_clk``
domain at edges X+2 to Y+1. Before edge A+2, or X+2, every port works as in
normal operation.

In the tables below a signal that falls at edge N is low after N, so a
transfer can still take place at N. A signal that rises at edge N is high
after N, so the first transfer can take place at the next edge of its clock.

9.2 Ports at ``rst_n``
----------------------

The ports change at the edges given in the following table.

======================================  ======================================  =======================================
Port or register                        Assertion                               Release
======================================  ======================================  =======================================
``core_op_ready[c]``                    falls at A+2                            rises at R+2 while ENABLE[c] is set
``ld_ready[c]``                         falls at A+2                            low until core c has an issued LOAD
                                                                                without data (section 3.4)
``core_ret_valid[c]``                   low from A+2                            pulses at the first retire after the
                                                                                reset
``st_valid``                            falls at A+2                            low until a STORE reaches the last
                                                                                stage
``core_ret_credit[c]``                  ignored from A+1                        counted from R+2, above four ignored
``axi_awready``, ``axi_wready``,        fall at the first ``axi_clk`` edge      rise at the first ``axi_clk`` edge
``axi_arready``                         at or after A+2                         at or after R+2, unless
                                                                                ``axi_rst_n`` is in effect
``axi_bvalid``, ``axi_rvalid``          not affected                            not affected
STATUS                                  reads 0 from A+2                        reads 0x0FF from R+2
CONFLICT, STALL, LDERR                  0 from A+2                              count the events from R+2
======================================  ======================================  =======================================

Pushes and load beats taken at edges A to A+2 are discarded with the other
operations, and a retire due at A+2 is discarded too. Operations that leave the
last stage at A and A+1 retire normally, with their pulses on
``core_ret_valid``, and a store can still be taken at A, A+1 and A+2. A credit
returned at A still counts at A+1. A credit returned later is lost, and it
would have no effect anyway, because the count is set to four at A+2 and stays
at four until the first retire after the reset.

An AXI4-Lite transfer that has been made completes with its response. A write
whose AW or W transfer is still missing waits for it until the ready signals
rise again. A read of a counter or of STATUS with its AR transfer at ``clk``
edge Q returns the register as it stands after edge Q+2 (section 6). The read
data register has no reset and is loaded at every ``clk`` edge, so the outcome
is fixed as follows:

* Q before A returns the value from before the reset, with the events counted
  up to edge Q+2.
* Q from A to R-1 returns 0, for STATUS as for the counters.
* Q at R or later returns the value after the reset (STATUS 0x0FF while no
  push has been taken).

Reads and writes of ENABLE and WEIGHT are not affected by ``rst_n``.

9.3 Ports at ``axi_rst_n``
--------------------------

The ports change at the edges given in the following table.

======================================  ======================================  =======================================
Port or register                        Assertion                               Release
======================================  ======================================  =======================================
``axi_awready``, ``axi_wready``,        fall at X+1                             rise at Y+1, unless ``rst_n`` is in
``axi_arready``                                                                 effect
``axi_bvalid``, ``axi_rvalid``          fall at X+2                             as in normal operation
ENABLE, WEIGHT                          set to their reset values at X+2,       ..
                                        ``clk`` copies at the next ``clk``
                                        edge
``core_op_ready[c]`` of a disabled      rises at the second ``clk`` edge        ..
core                                    after X+2, if its queue has room
======================================  ======================================  =======================================

The slave works normally at X and X+1. An AW, W or AR transfer can therefore
still be taken at X+1, the second ``axi_clk`` edge after ``axi_rst_n`` falls,
and it is then dropped at X+2. A response that is valid before X+2 can still
be taken at X+2. In detail:

* A write accepted at edge T writes its register at T+1. When T is X or
  earlier the register is written, so a CLEAR then clears its counters. Its
  response is given only when T is X-1 or earlier, and it can be taken up to
  X+2.
* A read with its AR transfer at X-1 or earlier gives its response, which can
  be taken up to X+2. A read taken at X or X+1 is dropped.

After ``axi_rst_n`` alone, all bits of ENABLE are set, so a core that was
disabled is enabled again with a credit count of four.
