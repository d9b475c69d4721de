.. ==========================================================================
.. r25_strip.rst: strip arrangement, tree plan and hold repair of 1.1
.. ==========================================================================

Run r25: strip arrangement, tree plan and hold repair
=====================================================

1. Cause
--------

Run r24 left the strip east of the banks below the notch empty (55 cells in
8,106 um2), packed the core port registers into the 5 um of rows west of the
west bank column, and went into detailed routing with 25,703 tracks of
overflow in the final congestion report of global routing (the first global
route after the tree; the ``congested_edges`` column of ``runs.csv`` counts
the congested gcell edges of ``congestion_repair.rpt``, after the repair on
global routes, 15,482 for r24). The tree and route stages inserted 3,270 hold buffers,
1,099 of them at core port registers, and hold at FF ended at +2.7 ps.

Release 1.1 is developed behind ``RELEASE=1.1``; the default stays 1.0 until
a clean ``make signoff`` passes on the new layout. Every figure below comes
from the flow of this commit's parent scripts, run from the frozen netlist
(RTL 99b76ae); r24's figures come from its own logs.

2. Arrangements
---------------

Three arrangements that use the strip were placed and routed globally with
the 1.0 tree and repair settings (4 threads), and compared with r24. A1 puts
the lower two east banks into the strip at its east edge, pins facing the
channel, so the channel widens to them below the notch. A2 puts the same two
banks at the notch line. B is A1 with the west column moved 5 um off the
west edge to give the core port registers rows.

The comparison table gives the placed setup WNS at SS, the final
global-route overflow, the region densities at the tree stage, the hold
buffers of the tree stage and the skew at the tree stage (own skew check on
placement estimates, SS).

=========================  ========  ========  ========  ========
Figure                     r24       A1        A2        B
=========================  ========  ========  ========  ========
Placed WNS at SS (ps)      -250.9    +16.2     +27.7     +20.6
Global-route overflow      25,703    1,938     1,981     2,749
West edge density          68.4 %    12.9 %    21.9 %    30.3 %
Channel density            72.3 %    52 / 49   54 / 60   53 / 51
East column density        12.0 %    49.5 %    51.1 %    48.9 %
Strip density              0.5 %     23.5 %    10.6 %    24.1 %
Hold buffers at the tree   2,681     1,830     2,379     2,716
Skew at the tree (ps)      33.7      37.0      32.3      28.6
=========================  ========  ========  ========  ========

The channel densities are south and north of the notch height. A1 was taken
on: it has the fewest tree hold buffers and spreads the logic over the
widened south channel and the strip. With room in the channel, the placer
moves most core port registers east of the west column in every
arrangement, so the west edge is no longer full.

3. Tree and hold repair
-----------------------

The hold buffers left in A1 sat at the input registers (core port, load
entries and AXI) and on scan inputs. Input hold is set by sign-off's port
model: the input changes at the reference register's early clock arrival,
with no pessimism removal against the capturing register's late arrival.
Four changes were tried at 8 threads on A1 and kept where they paid:

- Input registers clocked 15 to 25 ps early by latency built as skew. The
  builder delayed the rest of the tree instead (insertion up to 343 ps at
  SS), skew rose to 53.5 to 62.0 ps at SS, and sign-off's port skew item
  allows 45 ps at port registers. Dropped.
- The data inputs (``core_op_data``, ``ld_data``, ``axi_wdata``, 656 bits,
  at least 153 ps of setup slack at SS) buffered at the port by the kit's
  delay cell ``HB4xp67``. Kept; these 656 port buffers are not counted as
  hold buffers.
- Scan chains ordered again after the tree by bands of 4 ps of clock
  arrival, latest first. Kept: scan-input hold buffers fell from about 1,000
  to under 200. Ordering by leaf net instead cut more buffers but raised the
  overflow to 3,575.
- Hold repair only on ends under the margin at every stage, with the kit's
  delay cells freed for it, ECO margin 12 ps and an 18 ps setup floor in the
  ECO. Kept.

The banks keep 15 ps of latency on purpose. At 25 ps the skew at SS was
52.9 ps against 43.4 ps at 15 ps.

4. Result of the candidate
--------------------------

The candidate (``RELEASE=1.1`` at this commit, 8 threads) routes with no
router violation before and after the ECO. Its figures against r24 are
given below; sign-off figures come from a full sign-off run on an earlier
build of the same arrangement (run L1 below), whose queue macros were cut
off from the grid (see 5).

================================  ==============  =================
Figure                            r24             1.1 candidate
================================  ==============  =================
Global-route overflow             25,703          1,521
Hold buffers, tree/route/ECO      2,681/589/34    160/261/461
Setup at SS, flow (ps)            +15.5           +18.3
Hold at FF, flow (ps)             +3.8            +12.1
Skew at SS / FF, own check (ps)   54.1 / 30.6     47.2 / 29.6
Clock slew at SS / FF (ps)        not measured    62.3 / 43.7 (*)
================================  ==============  =================

(*) Measured on the same tree before the ECO's setup floor was added.

Run L1 (same flow without the inset of 5 and the ECO setup floor) gave at
sign-off: setup +30.0 ps at SS, hold +10.8 ps at FF, clock slew 26.9 ps at
TT against 60, port skew 14.2 ps, power 97.43 mW, 24 checks passing. It
failed grid, macros, LVS and IR on the queue macros' supply, and the record
check on the wire length.

5. Queue macro supply
---------------------

With the strip banks flush with the core's east edge, the router's grid
generator removed all 132 M4 to M5 vias of both queue macros, far from the
strip, and their supply pins were cut off. The grid around the queue macros
was otherwise the same shape for shape. A second placement blockage did not
help; the strip banks 0.54 um inside the core edge, within their halo, keep
the vias (0 removed). The log excerpt is kept in ``tools/``.

6. Not done
-----------

- No clean ``make signoff`` of ``RELEASE=1.1`` has run, so the default stays
  1.0 and the 1.1 figures above are not signed off.
- Global-route overflow is not 0. Three attempts missed it: the strip
  arrangement (1,938), placement density 0.60 and 0.52 (1,688 and 1,785),
  and the south queue macro moved into the widened channel (1,699; 1,521
  on the candidate). Before the move the tightest gcells lay just north of
  the south queue macro in the channel middle; after it they lie at the
  lower corner of the upper east banks' pin edge, at 103 to 107 % of what
  detailed routing can fill. Detailed routing is clean in every run.
- The clock-path transition limit (72 ps at SS, derived from sign-off's
  60 ps clock check at TT and the kit's SS/TT slew ratio of 1.42 to 1.55)
  and the check that reads every clock pin are not in the constraints yet:
  the limit changes the 1.0 tree, and the 1.0 layout has 25 clock pins over
  it at SS.
