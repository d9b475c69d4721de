.. ==========================================================================
.. r30_clock_tree.rst: bank lead, axi_clk balance and port clock reference
.. ==========================================================================

r30: clock tree of release 1.3
==============================

r30 is the layout of the release 1.2 RTL built from synthesis to the final
database with the flow of commit d5da6c5 (branch ``clock``; one comment of
``flow/cts.tcl`` was reworded after the build) by ``make finish``, followed by ``make check-skew check-clock-slew
check-port-clocks``, ``make hold-buffers``, the bad-input cases of the two
clock checks and ``signoff run signoff/vcp.toml -j 6 --only
slack,clocks,electrical``. The tree stage and routing ran twice on the same
placement: the first build (r30a) aimed ``axi_clk`` at -8 ps and let the
bank buffers go down to BUFx6f, and was checked on its routed layout only.
The second (r30) went on to the final layout and is the one recorded below.
Every figure comes from r30's final layout unless r30a is named.

1 Bank lead
-----------

Release 1.1 set a latency of -15 ps on the bank clock pins and built it
with an option of the router's tree builder that OpenROAD lacks
(tools/README.rst, section 4). The tree builder ignores a latency on a pin
without it, so the tree stage now
takes the eight bank clock pins off ``clk`` before the tree is built and
hangs each afterwards through a buffer of its own. Of the upright tree nets
within 40 um and six buffer sizes, it keeps the pair that comes nearest to
15 ps ahead of the register mean at SS and the same share at FF. The 15 ps
are derived in section 8.2 of the Design Specification from hold at the bank
inputs at FF (6.4 ps at zero lead on r27's layout and 8.2 ps on r30's).

The tree stage reported the following.

.. code-block:: text

   tree plan: clk registers at 275.7 ps at SS and 168.8 ps at FF, banks aimed at 260.7 and 159.6 ps, 124 upright tree nets
   tree plan: u_regfile.g_bank\[4\].u_bank.u_macro on clknet_leaf_14_clk through bank_clock6406 (BUFx8_ASAP7_75t_R), lead 12.2 ps at SS and 7.0 ps at FF (12 nets tried)
   tree plan: u_regfile.g_bank\[5\].u_bank.u_macro on clknet_4_5__f_clk through bank_clock6408 (BUFx12f_ASAP7_75t_L), lead 15.8 ps at SS and 3.9 ps at FF (9 nets tried)

In r30a a BUFx6f of RVT drove bank 4 and gave 69.9 ps of transition at SS
at its output on the routed layout, 2.1 ps under the limit, so BUFx8 is now
the least size.

2 axi_clk balance
-----------------

The loop of release 1.1 added BUFx4 cells at the ``axi_clk`` root while
``axi_clk`` was early, and ended on a late gap of any size (+10.8 ps at SS
in r26). The LVT buffers are 0.55 to 0.58 times as fast at FF as at SS and
the ``clk`` tree 0.61 times, so a chain of them cannot meet both corners.
The new step, ``balance_axi_clock`` in ``flow/axi_balance.tcl``, plans the
count of BUFx2 and BUFx4 of LVT and SLVT from the delay that one more of
each adds at both corners, and then adds, removes or resizes one cell at a
time while the larger offset falls. It runs twice in the tree stage, before
and after legalization.

.. code-block:: text

   axi_clk balance: 0 delay cells, offset -205.1 ps at SS, -126.8 ps at FF
   axi_clk balance: 9 delay cells (5 BUFx4_ASAP7_75t_SL, 1 BUFx2_ASAP7_75t_SL, 3 BUFx4_ASAP7_75t_L), registers' mean -4.3 ps at SS and -3.1 ps at FF from clk's (276.7, 169.3 ps), aimed at -3.0 ps, within the 10 ps bound

The offset that routing leaves is not the estimate's. In the flow's
extraction of the routed layout it moved by -1.3 ps (r30a) and +3.8 ps
(r30), and the skew check read ``axi_clk`` 5.6 ps (r30a) and 2.4 to
2.9 ps (r30) later against ``clk`` than the flow's extraction does. r30a,
aimed at -8 ps, ended at -2.8 ps at SS in the check and -8.4 ps in the
flow's extraction, so r30 aims at -3 ps.

The same step was run once on r30a's routed database with its SPEF read,
as the ECO stage would run it (``balance_axi_clock spef 0``). It moved the
offset in the flow's extraction from -8.4/-8.1 to -1.2/-0.6 ps at SS/FF in
12 s, by replacing three of the eleven cells, and left the new nets
unrouted. That database was not routed again.

3 Port clock reference
----------------------

The port clock check counted each clock from the first pin behind its port,
the skew check from the port. Both now count from the clock's edge at its
own port, which is time zero of the timer (the port's driving cell and the
wire to the first pin, 6.0 ps on ``clk`` at SS in r30, lie inside the
arrivals). The integration notes say so, and their tables come from r30.
The bad inputs still fail:

.. code-block:: text

   case-port-clocks: PASS fails as it must: port_clocks slow: FAIL no clock tree: clk drives 1609 pins and axi_clk 175 straight from the port
   case-skew: PASS fails as it must:                  earliest u_regfile.g_bank[0].u_bank.u_macro/clk (macro), latest u_scoreboard.busy[500]$_DFF_P_/CLK (register)
   case-scan-enable: PASS fails as it must: scan_enable slow: FAIL settling 1188.8 ps before the capture edge, ...

4 Results
---------

The figures of r30 are given beside those of release 1.1 (r26) and
release 1.2 (r27) in the following table. Lead, offset and skew come from
the skew check, slew from the clock slew check, and slack from sign-off.

=========================================  ======================  ======================  ===================
Figure                                     r26 / r27               r30                     Target
=========================================  ======================  ======================  ===================
Bank lead at SS, mean (range)              23.1 (15.5 to 31.6)     16.6 (14.4 to 19.9)     15 +/- 5 ps
Bank lead at FF, mean (range)              13.2 (7.5 to 19.8)      8.8 (4.1 to 12.2)
``axi_clk`` offset at SS (registers)       +10.3 to +11.4          +0.7 to +3.0            within 10 ps
``axi_clk`` offset at FF (registers)       -0.8 to +0.2            +1.8 to +3.8            within 10 ps
Skew at SS / FF, both clocks               42.9 / 25.6             32.1 / 20.5             at most 50 ps at SS
Clock slew at SS / FF, own check           56.9 / 47.7             57.9 / 46.8             within 72 ps
Clock slew at TT, sign-off                 26.5                    38.2                    60 ps
Sign-off setup at SS, both modes           +36.5 (r27)             +21.9 (func)            at least +20 ps
Sign-off hold at FF, both modes            +10.2 (r27)             +8.5 (func and shift)   at least +8 ps
Hold buffers, tree, route and ECO          1,270 (r27)             8, 345, 566: 919
Worst hold at a bank input at FF           21.2                    16.4
=========================================  ======================  ======================  ===================

The worst setup path at sign-off runs inside lane 3 (``ex1_sum`` to
``result``, +21.9 ps), and the worst hold path ends at the write data of
the queue macro of queue 0 (``wdata_in[7]``, +8.5 ps), from a core 2 port
register. Neither touches a bank, and no hold buffer stands on a bank input
net. The flow's own final report read +18.3 ps of setup at SS on the same
lane path.

5 Not run or not met
--------------------

- The whole sign-off was not run, only its slack, clocks and electrical
  checks (all PASS). Equivalence, the floorplan check and the other own
  checks were not run on r30.
- Sign-off setup (+21.9 ps) and hold (+8.5 ps) meet the release targets by
  1.9 and 0.5 ps. Their worst paths are in a lane and at a queue macro,
  which this work did not change on purpose, and the cause was not traced.
- The ECO stage does not call ``balance_axi_clock``; the call on a routed
  database was tried once and not routed through.
- The make rule of the tree stage does not list ``flow/axi_balance.tcl`` as
  an input, so a change to it alone does not rebuild the tree.
- The per-group insertion table of the Design Specification, section 8.2,
  still holds r24 and r26 alone.
