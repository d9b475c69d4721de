.. ==========================================================================
.. r21_views.rst: hand-off views built and checked
.. ==========================================================================

r21: hand-off views of the final layout
=======================================

r21 built the hand-off views with ``make views`` from the final database of
the r19 flow and compared the two timing models with STA of the extracted
layout. The views come from ``9_final.odb`` and ``9_final.gds`` of the flow
at 96a5272, and are written by the scripts of commit f5286c9. Four sessions
of the router write them, each with the libraries it needs.

The views build took 27 s (``build/vcp/logs/make_views.out``, with one log
per session beside it). The first ``make views`` in a new checkout rebuilt
the whole flow from synthesis, because the checked-out sources were newer
than the copied build. That rebuild gave the same ``1_synth.v``,
``9_final.v``, ``9_final.def``, ``9_final.spef`` and scan chain file as r19
(equal SHA-256), and a GDS whose records differ only in the date fields. Its
final report reads as r19 did:

.. code-block:: text

   final slow: setup WNS 16.9 ps TNS 0.0 ps, hold WNS 15.8 ps TNS 0.0 ps
   final fast: setup WNS 219.8 ps TNS 0.0 ps, hold WNS 4.1 ps TNS 0.0 ps

1 Views and their checks
------------------------

The views in ``build/vcp/views`` and what was checked on each are listed
below.

==================  =================  ===============================================
View                File               Checked in r21
==================  =================  ===============================================
GDS                 ``vcp.gds``        copy of ``9_final.gds``, not read again
LEF                 ``vcp.lef``        size, pins and obstructions (section 2), read by
                                       OpenROAD (1,086 pins, 40 obstructions)
Netlist             ``vcp.v``          16 chains traced (section 3), read and linked
                                       for STA
Liberty SS, FF      ``vcp_ss.lib``,    arcs at every port and comparison with STA
                    ``vcp_ff.lib``     (sections 4 and 5), read by OpenROAD
SPEF SS, FF         ``vcp_ss.spef``,   read onto the hand-off netlist, same worst slack
                    ``vcp_ff.spef``    as the database
SDC func, shift     ``vcp_func.sdc``,  no ``source``, read onto the hand-off netlist
                    ``vcp_shift.sdc``  with nothing but the kit's libraries
Pin order           ``pin_order.txt``  copy of ``flow/pin_order.txt``
==================  =================  ===============================================

2 LEF of the L
--------------

The abstract is written with every occupied layer blocked. The writer
blocks each layer over the bounding box of the die, 196.56 um by 195.0 um,
so the notch (x from 127.764 um, y from 116.91 um) was closed on all 20
layers. ``flow/views.tcl`` cuts each obstruction back to the two rectangles
of the L and then fails if any obstruction or pin shape still reaches into
the notch. Run on the uncut abstract, that test stops the script:

.. code-block:: text

   views: 0 obstructions cut back to the L, 1168 pin shapes outside the notch
   views: obstruction 0 0 196.56 195 lies in the notch

On the final LEF it reads:

.. code-block:: text

   views: L of 196.560 by 195.000 um, notch from x 127.764 and y 116.910
   views: 20 obstructions cut back to the L, 1168 pin shapes outside the notch
   views: 40 obstructions, none in the notch

The obstructions cover M1 to M9, the threshold implants, the wells, Gate,
Active and Pad. The pins lie on their planned edges and layers. The shapes
of each group are counted below.

=====================  =====  ========  ======
Pins                   Edge   Layers    Shapes
=====================  =====  ========  ======
``core_*``             west   M4, M6    400
``axi_*``, clocks,     north  M5, M7    110
resets
``ld_*``               south  M5, M7    274
``st_*``               south  M5, M7    267
``scan_*``             east   M4, M6    33
``VDD``, ``VSS``       top    M9        35
``VDD``, ``VSS``       north  M5        49
and south
=====================  =====  ========  ======

The supply pins also carry the ends of the M5 straps at the north and south
edges, 0.216 um by 0.024 um each. They are pin shapes in the database, so
the LEF keeps them. The SoC must connect its grid on M9 only.

The LEF SIZE is the bounding box, since the kit's technology LEF defines no
OVERLAP layer that could state the L. A placer that treats a macro's whole
SIZE as taken must be told that the notch is free.

3 Netlist
---------

The netlist leaves out fill, decap and tap cells (``9_final.v`` keeps them).
It holds 870 clock tree buffers, 128 clock gates, 9,620 scan flops, 2 lockup
latches and the 10 macros. The project's chain tracer reads it as it reads
the flow's netlist:

.. code-block:: text

   scan_chains: PASS 16 chains traced in build/vcp/views/vcp.v, 601 to 602 flops, 2 lockup latches, 12 inverting, as in build/vcp/scan_chains.txt

4 SDC, SPEF and timing models
-----------------------------

Each SDC is written in a session with both corners loaded, so that every
port budget refers to the register nearest the mean clock arrival at both
corners, as the sign-off constraints choose it. The 737 driving cells lose
the library name that the writer gives them, so that they resolve at either
corner. The SDC reads onto the hand-off netlist and SPEF with nothing else
but the kit's libraries, and gives these worst slacks:

=============  =============  ===========  ==========
Mode, corner   Driving cells  Setup (ps)   Hold (ps)
=============  =============  ===========  ==========
func, SS       no             16.95        13.14
func, FF       no             221.75       2.61
shift, SS      yes            4500.75      15.24
shift, FF      yes            4684.65      1.66
=============  =============  ===========  ==========

The kit's extraction rules hold one process corner, so the SS and FF SPEF
are two extractions with the same rules. The FF file equals
``9_final.spef``, and the SS file differs from it in the sixth digit of
about 370 coupling values.

Each model comes from a session with only its corner's libraries and the
functional constraints without their ``set_driving_cell`` lines. Every
input has setup and hold arcs, and every output clock-to-output arcs, except
seven ports:

* ``clk`` and ``axi_clk``, the clock ports, which carry the tree's insertion
  delays and the pulse width (and at ``clk`` the minimum period, 883.1 ps at
  SS and 582.5 ps at FF);
* ``scan_en``, held at 0 in functional mode;
* ``axi_araddr[1:0]`` and ``axi_awaddr[1:0]``, the byte offsets, which are
  not read.

668 inputs and 304 outputs are on ``clk``, 62 inputs and 43 outputs on
``axi_clk``. The clock insertion delays in the models are 234.6 to 297.9 ps
for ``clk`` and 253.8 to 262.9 ps for ``axi_clk`` at SS (rising edge), and
145.4 to 180.5 ps and 148.9 to 153.8 ps at FF.

Note that the clock-to-output arcs are written without the 5% late derate,
while the setup and hold arcs include the block's derates. The top's own
cell derate restores the first, so the comparison multiplies the model's
clock-to-output by the late derate of the SDC (1.05).

5 Models against STA
--------------------

``make compare-views`` reads the hand-off netlist, the corner's SPEF and the
functional SDC without driving cells, and takes each figure at a port from
the clock edge at the clock port: an input's setup is its data delay to the
register less the capture clock latency plus the setup time, and its hold
is the latency less the shortest data delay plus the hold time. Each figure
is the largest over up to 200 ends. The model's figures are read at zero
slew and, for outputs, at the load of the SDC (10 fF at ``core_*``, 4 fF at
the others). The check fails where the two differ by more than 1 ps. The
last column gives STA under the sign-off constraints, which drive every
input, the clocks included, from a BUFx4 cell. Fed the FF model against SS
STA (``make compare-views-case``), it fails:

.. code-block:: text

   compare-views-case: PASS fails as it must: compare_views ff: FAIL 36 differences, first: core_op_valid[0] hold on clk: model 115.02 ps, STA 168.83 ps

The inputs at SS, in ps, are given in the table below.

======================  =======  ===========  =======  ============  ==========  ======  ============
Port                    Clock    Setup model      STA  Sign-off SDC  Hold model     STA  Sign-off SDC
======================  =======  ===========  =======  ============  ==========  ======  ============
``core_op_valid[0]``    clk            38.55    38.55         32.53      168.83  168.83        177.74
``core_op_data[0]``     clk           -91.56   -91.56        -96.42      190.74  190.74        198.63
``core_op_data[367]``   clk           -81.17   -81.17        -86.07      181.02  181.02        188.95
``core_ret_credit[7]``  clk           -46.82   -46.82        -52.59      141.27  141.27        149.80
``ld_valid``            clk           184.32   184.32        179.49      109.82  109.82        117.87
``ld_core[2]``          clk           185.92   185.92        179.85      179.09  179.09        187.58
``ld_data[0]``          clk           -56.18   -56.18        -61.05      160.07  160.07        167.90
``ld_data[255]``        clk           -54.72   -54.72        -59.77      205.60  205.60        213.45
``st_ready``            clk           133.05   133.05        135.00      179.96  179.96        181.87
``axi_awvalid``         axi_clk        87.42    87.41         87.91      194.39  193.45        194.07
``axi_wdata[31]``       axi_clk      -100.83  -100.83       -100.14      201.40  201.40        201.97
``axi_araddr[11]``      axi_clk        69.86    69.85         70.49      174.94  174.94        175.68
``axi_rready``          axi_clk       -77.39   -77.39        -76.71      200.00  200.00        200.72
======================  =======  ===========  =======  ============  ==========  ======  ============

The same inputs at FF, in ps, are given in the table below.

======================  =======  ===========  ======  ============  ==========  ======  ============
Port                    Clock    Setup model     STA  Sign-off SDC  Hold model     STA  Sign-off SDC
======================  =======  ===========  ======  ============  ==========  ======  ============
``core_op_valid[0]``    clk             4.71    4.71          1.35      115.02  115.02        119.34
``core_op_data[0]``     clk           -79.71  -79.71        -82.37      131.21  131.21        135.00
``core_op_data[367]``   clk           -74.67  -74.67        -77.35      128.01  128.01        131.82
``core_ret_credit[7]``  clk           -44.74  -44.74        -47.90       95.44   95.44         99.63
``ld_valid``            clk           115.71  115.71        113.20       69.62   69.62         73.56
``ld_core[2]``          clk           112.67  112.67        109.93      109.50  109.50        113.58
``ld_data[0]``          clk           -56.87  -56.87        -59.50      114.32  114.32        118.09
``ld_data[255]``        clk           -46.15  -46.15        -48.82      121.19  121.19        124.99
``st_ready``            clk            85.43   85.43         85.16       98.97   98.97        101.00
``axi_awvalid``         axi_clk        14.29   14.28         14.25      125.17  124.76        125.18
``axi_wdata[31]``       axi_clk       -74.35  -74.35        -74.36      128.42  128.42        128.82
``axi_araddr[11]``      axi_clk         4.14    4.13          4.30      111.56  111.56        112.17
``axi_rready``          axi_clk       -63.81  -63.81        -63.62      123.42  123.42        124.01
======================  =======  ===========  ======  ============  ==========  ======  ============

The outputs' clock-to-output at both corners, in ps, with the model's
figure times 1.05, are given in the table below.

=====================  =======  ========  ======  ============  ========  ======  ============
Port                   Clock    SS model     STA  Sign-off SDC  FF model     STA  Sign-off SDC
=====================  =======  ========  ======  ============  ========  ======  ============
``core_op_ready[0]``   clk        454.56  454.92        466.81    249.33  249.34        255.06
``core_ret_valid[7]``  clk        524.04  523.99        535.88    294.78  294.50        300.22
``ld_ready[3]``        clk        633.61  633.73        645.61    356.01  356.02        361.74
``st_valid``           clk        650.57  650.37        662.26    360.24  360.09        365.81
``st_reg[5]``          clk        612.88  612.67        624.56    324.60  324.49        330.21
``st_data[0]``         clk        459.51  459.60        471.49    254.43  254.63        260.35
``st_data[255]``       clk        619.47  619.51        631.40    326.59  326.63        332.34
``axi_awready``        axi_clk    570.99  571.43        576.00    297.66  297.67        299.99
``axi_bvalid``         axi_clk    446.13  446.17        450.74    239.75  239.60        241.93
``axi_rvalid``         axi_clk    447.36  447.49        452.06    240.11  240.00        242.33
``axi_rdata[0]``       axi_clk    460.74  461.22        465.79    245.06  245.11        247.43
=====================  =======  ========  ======  ============  ========  ======  ============

All 37 figures at each corner lie within 1 ps of STA. The setup and hold
figures agree within 0.01 ps, except one. The clock-to-output figures differ by up
to 0.48 ps, because the model's load index has no point between 5.76 and
23.04 fF and is read by linear interpolation. The hold of ``axi_awvalid`` is 0.94 ps
above STA at SS and 0.41 ps at FF, and that cause was not found. Under the
sign-off constraints every input, the clocks included, has a driver. At SS
on ``clk`` that lowers setup by up to 6 ps and raises hold by up to 9 ps and
clock-to-output by about 12 ps, and on ``axi_clk`` each changes by less than
5 ps. Because the top drives the clock ports with its own tree, the models
leave the drivers out.

6 Not checked
-------------

* No top-level layout read the LEF, and no router was run against it. The
  access to pins that lie under the obstructions of their own layer is
  therefore untested.
* The copied GDS was not read again, and ``make signoff`` was not run
  through its ``views`` prerequisite in r21. A sign-off run of the same
  database was started by mistake with ``make -n signoff``, because a dry
  run of make executes a recipe line that calls make, and the project's own
  checks of that target were only listed. It ended as r19 did, with the two
  slew pins of ``signoff/pending`` as the only open items:

  .. code-block:: text

     fail slew/func/SS: 2 pins over; worst wire11708/A 0.3414 ns (at most 0.32), g_queue[1].u_queue.second[10]$_DFF_P_/QN 0.331 ns (at most 0.32)
     SIGNOFF OPEN vcp (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults
* The SS and FF models were compared at 24 of the 1,084 ports. The other
  ports were checked only for the presence of their arcs.
* The block's own hold slack at FF depends on the slew at its clock ports:
  4.1 ps with the BUFx4 driver of the sign-off constraints and 2.61 ps with
  the ideal edge that the models assume. The slew of the top's clock at the
  ports was not checked against it.
