.. ==========================================================================
.. r31_integration.rst: integration runs r29 and r31 of release 1.3
.. ==========================================================================

r29 and r31: integration of release 1.3
=======================================

r29 and r31 are two builds of main from synthesis to the final layout with
``make finish views`` and a full ``signoff run signoff/vcp.toml -j 8``
(without ``--record``), in the working build folder and not from a clean
checkout. r29 ran at commit 3058c8b (release 1.2's RTL, scan chains ordered
along the tree inside each chain, delay cells chosen on the tree, power
recovery in the ECO stage). r31 ran at commit 7de5042, which adds the clock
gates of the quiet registers, the bank lead and ``axi_clk`` balance of r30,
the placement trials over four seeds and a placement density of 0.70. The
trial builds named below ran the flow alone in folders of their own, from
the same synthesized netlist, and only their named sign-off checks.

1 Sign-off
----------

Both runs passed sign-off's goals of release 1.3 (10 of 10) and failed the
electrical check and the record check, which needs ``--record``.

.. code-block:: text

   r29  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 39 pins over; worst u_regfile.g_entry[1].u_gate.u_cell/SE 0.3827 ns (at most 0.32)
   r29  figures: cell_area_um2=8255.6 power_mw=97.2 setup_slack_ns=0.030333 hold_slack_ns=0.009766 standard_cell_power_mw=28.067
   r31  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 26 pins over; worst u_regfile.g_entry[1].u_gate.u_cell/SE 0.3577 ns (at most 0.32)
   r31  figures: cell_area_um2=8212.8 power_mw=94.212 setup_slack_ns=0.03144 hold_slack_ns=0.010983 standard_cell_power_mw=25.091

The pins over the limit are scan enable pins of clock gates and flops. The
timer sees no path through ``scan_en`` under its case analysis, so the power
recovery of the ECO stage (r29) and then its hold repair (r31) shrank the
buffers of the ``scan_en`` tree. The ECO now runs its electrical repair
last, with the case lifted and a 15 % slew margin. On the placement of trial
N (below) two SE pins of a 28-pin leaf still read 321.9 ps, where the flow
read under 272 ps, so the drivers of the leaves with more than 16 SE pins
are taken to ``BUFx6f`` after that repair (146 on trial N). Sign-off's
electrical check then passed 13 of 13 on trial N, with setup at +26.8 ps and
hold at +10.1 ps (``--only electrical,slack``).

2 Power
-------

Sign-off's standard-cell power on the workload (``power_mw`` less
``macro_power_mw``) is given below.

=====================================================  =========
Build                                                  Power
=====================================================  =========
r27, release 1.2                                       29.59 mW
r29, recovery and hold changes, no new gates           28.07 mW
Trial of the gated RTL (branch ``gating``, 1df4e44)    25.80 mW
r31, gated RTL with the r30 tree                       25.09 mW
=====================================================  =========

The clock network alone took 7.25 mW in r27, 5.76 and 6.67 mW on two trial
layouts of one RTL whose trees the tree builder made of 365 and 625
``BUFx12f`` leaves, and 4.81 mW on the gated trial. The number of tree
buffers moved from 1,468 in r27's final layout (1,440 of them on ``clk``) to
881 to 935 with the placement alone, at
the same settings, so the saving of the tree is not a step that the flow
controls. Tree settings tried on one placement (the router's own slew
limits of the tree at 50 and 60 ps and of its sinks at 55 ps, which
tools/README.rst lists in section 4, ``-sink_buffer_max_cap_derate`` 0.1 to
1.0, a ``BUFx4``, ``BUFx6f`` or ``BUFx8`` leaf buffer, clusters of 16 and
40) changed the clock power estimate at SS by -21 to +19 %, and the one
that saved most left 85.3 ps of slew at a register. Sizing the leaf buffers
down after the tree saved up to 18 % of the estimate but widened the
arrival spread from 32.3 to 49.7 ps, and held to the latest arrival it saved
1.3 %. None of these is used.

3 Hold cells
------------

The flow's hold buffers, counted from the final DEF by the sink that each
chain of them ends at, are given below with the port delay cells.

==========================================================  ======  =====  ==========
Build                                                       Scan    D      Hold
                                                            inputs  pins   buffers
==========================================================  ======  =====  ==========
Folded RTL, release 1.1 flow (bands of 4 ps)                808     336    1,205
Tree order inside each chain                                20      428    518
Tree order, delay cells sized on the tree to 40 ps          19      171    216
Chains shared out along the tree (trial E)                  10      140    188
Trial N (r31's flow at density 0.60, gated RTL)             7       176    206
==========================================================  ======  =====  ==========

Each build also has 656 port delay cells, one at each data input, but the
first, whose 656 cells were placed before the tree and partly sized back to
buffers by later repair.

Every one of the 656 data inputs had under 12 ps of hold slack at FF on the
tree without a delay cell. Sized to reach only 12 ps, the cells left 1,047
register inputs to the hold repair, because routing took back up to 25 ps of
the placement estimates.

4 Global-route overflow
-----------------------

The overflow of the first global route of the route stage (its final
congestion report) is given below for the builds that decided the settings.
All used one synthesized netlist of release 1.2's RTL, but r31 and trial N,
which used the gated RTL.

=========================================================  ==========  ==========
Build                                                      Density     Overflow
                                                                       (tracks)
=========================================================  ==========  ==========
Folded RTL, release 1.1 flow                               0.60        1,927
Tree order inside each chain                               0.60        2,253
r29, queue macro in the channel middle                     0.60        2,434
Chains shared out along the tree (trial E)                 0.60        2,121
Trial E, branches nearest first in bands of 5 ps           0.60        2,082
Trial E, branches nearest first in bands of 10 ps          0.60        2,235
Tree order inside each chain (B)                           0.55        3,655
Tree order inside each chain (C)                           0.65        2,207
Trial E at higher density (F)                              0.65        2,946
Trial E at higher density (G)                              0.70        1,773
Trial G with branches in bands of 5 ps (K)                 0.70        2,143
Trial E at higher density (L)                              0.75        2,718
r31, gated RTL, seed trials (seed 4 kept)                  0.70        2,951
Trial N, r31's flow at 0.60 (seed 1 kept)                  0.60        2,298
=========================================================  ==========  ==========

The placer's routing estimate (top 5 % horizontal) was 1.21, 1.09, 1.19,
1.07 and 1.14 at densities 0.55 to 0.75, lowest at 0.70, but over three
builds the overflow at 0.70 ranged from 1,773 to 2,951 tracks with small
changes of the tree, the scan order or the RTL, where 0.60 stayed within
2,082 to 2,298. The density is back at 0.60. Four seeds of the
placer gave top 5 % estimates from 1.06 to 1.18 on one netlist, and the
trials keep the lowest. In r31 the tightest area was (80.9, 98.0) to (83.2,
100.3) um at 107 % of what detailed routing can fill, the lower corner of
the pin edge of bank 5, where the wires of the upper channel turn into the
widened south channel, with 1.1 % of the die above 100 %. The overflow lies
on the horizontal layers over the whole widened south channel (M2 925, M4
718, M6 619 tracks in r31) and on the vertical layers at the neck between
the west bank column and bank 5 (x 90 to 100 um, y 90 to 110 um).

5 Not checked
-------------

- r29 and r31 are not clean runs: their build folder held the stages of
  the earlier builds, and make rebuilt what changed.
- The trials ran the flow and at most the named sign-off checks.
- The clock tree power estimates at SS used a switching activity of 0.1 at
  the inputs, not the workload.
