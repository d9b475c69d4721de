.. ==========================================================================
.. r04_early_signoff_sdc.rst: early sign-off of the constraints
.. ==========================================================================

r04: early sign-off of the placed design
========================================

``signoff run signoff/vcp.toml --early build/vcp/5_place.def`` first failed
its sdc item on two points:

.. code-block:: text

   fail no_help/func: axi_clk: a source latency on a generated clock replaces the measured one
   fail derate/func: fakeram7_64x256 -early -cell_check, fakeregfile_32x46 -early -cell_check: the derate helps, by 10%

The 30 ps offset between the clock ports had been written as a source latency
of axi_clk, early -30 ps and late +30 ps. On a generated clock that latency
takes the place of the tree's measured one. The offset is now added to the
clock uncertainty of every crossing in both directions (setup 27 + 30 ps, hold
8 + 30 ps), which keeps the measured trees.

The SRAM check derate was 0.90 early. An early derate on a check shortens the
hold time, so both check derates are now 1.10.

After the change the same run gave:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   SIGNOFF PARTIAL vcp (not signed off): 5 passed

SIGNOFF PARTIAL is the best verdict of an early run: slack, placement
legality and clock latencies are judged only by a whole run.
