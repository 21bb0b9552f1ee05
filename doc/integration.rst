.. ==========================================================================
.. integration.rst
.. Chip integration notes for the top level
.. ==========================================================================

================================
Rockjumper-FPP Integration Notes
================================

1. Block
========

Rockjumper-FPP is delivered to the chip as one hard macro, ``rockjumper``,
built in ASAP7 for a 1.0 GHz core clock. It contains the four hardened
slices (``rockjumper_slice``, placed as ``u_slice0`` to ``u_slice3``) and
the top's own logic and FIFO macros. The chip places the macro R0, puts the
link PHY in its notch, and feeds it from its own M8 supply straps. The
function and the registers are given in *Rockjumper-FPP Specification* and
*Rockjumper-FPP Interfaces*.

The views below are written by ``make handoff`` from the final database of
each level into ``build/handoff/rockjumper`` and
``build/handoff/rockjumper_slice``. The slice's views are needed only for
flat analysis, since the top's GDS, netlist and Liberty already contain or
model the slices. The design is not signed off yet, so these are the views
of the best routed databases.

2. Hand-off Views
=================

The files of each level are listed below, with ``LEVEL`` standing for
``rockjumper`` or ``rockjumper_slice``.

=========================  ====================================================
File                       Contents
=========================  ====================================================
``LEVEL.gds``              final layout, the top's with the slice's layout
                           merged in
``LEVEL.lef``              abstract: size, signal pins, ``VDD`` and ``VSS``
                           pins, obstructions
``LEVEL_slow.lib``         timing model at SS (0.63 V, 100 C)
``LEVEL_typical.lib``      timing model at TT (0.70 V, 25 C)
``LEVEL_fast.lib``         timing model at FF (0.77 V, 0 C)
``LEVEL.v``                final netlist, without fill and supply pins
``LEVEL.spef``             parasitics of the final layout, for every corner
``LEVEL.func.sdc``         constraints of functional mode
``LEVEL.shift.sdc``        constraints of scan shift mode
=========================  ====================================================

The PDK's extraction rules hold a single RC model, so one SPEF is written
and serves all three corners.

Each Liberty model is written by OpenSTA's ``write_timing_model`` in a
session that loads only that corner's libraries, because with several
corners loaded every model takes the slow corner's clock-to-output. The
model is made on the routed database with propagated clocks and the
extracted parasitics, so each clock pin carries the latency of the tree
behind it as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
(section 5.3). It is made from the functional SDC with ``scan_en`` left
free, so that one model serves both modes, and without the SDC's input
driving cells, which the model would otherwise count into every arc. The
top's session reads the slice's model of the same corner for each slot.
``write_timing_model`` leaves the slice's own clock tree out of the top's
arcs, so that session measures the arcs of every clock that reaches a
slice again and replaces them. All other arcs are the tool's. ``VDD`` and
``VSS`` appear in the models as input pins without timing, not as
``pg_pin`` groups.

The SDC files are written by ``write_sdc`` after the mode's constraints are
read as the final stage reads them, with both corners, the extracted
parasitics and propagated clocks. Each budget of a clock with registers
at the level therefore names the register clock pin (``-reference_pin``)
whose arrival is nearest the mean of that clock's registers.

The top's SDC is written with the slices as their timing views, and one of
its constraints holds only there. The slice reset budget
(``set_max_delay -ignore_clock_latency 700`` from ``core_rst_n`` to
``u_slice0/core_rst_n`` to ``u_slice3/core_rst_n``) limits the top's part
of the reset path, so that it and the part inside the slice's timing view
stay within the 1.0 ns of section 6 together. In an analysis that reads the slices' netlists
these pins are hierarchical and no endpoint, so the command is rejected
with a warning, and the whole reset path is held to the 1.0 ns instead. A
chip that times the block flat must leave this one command out.

The project's flat timing reads the top's hand-off SDC of each mode whole,
less the slice reset budget, together with the slices' crossings of
section 8, on the final netlists and SPEF of both levels at SS and FF. The
check fails when the slice reset budget is not found in the SDC exactly
once. Its figures are those of section 9.

The slice's LEF and Liberty are the views on which the top was built and
judged by sign-off. Its abstract covers the occupied area with one obstruction a
layer, up to M6.

3. Outline and Pins
===================

3.1 Outline
-----------

The outline is an L. Its box is ``W x H`` and the northeast quarter
(``W/2 x H/2``) is the notch for the link PHY. The sizes are derived in
*Rockjumper-FPP Specification*, section 8.2, and the values of the current
layout are given in section 9. The LEF gives the box as the macro's
``SIZE``. The PDK's technology LEF has no OVERLAP layer, so the
obstructions alone show the notch. On every layer up to M7 they cover the
L and leave the notch free. No layer above M7 is obstructed, so the chip's
M8 and M9 may cross the whole macro. The GDS draws the outline as an L
polygon on DIEAREA (235/0) and has no other shape in the notch.

3.2 Pins
--------

Every signal pin is 24 nm wide, the wire width of its layer, and lies on
a routing track at the die edge. The pin groups are listed below in the
order in which they stand along each edge.

===================  ============================  =====  ========  ===========================================
Group                Edge                          Layer  Pitch     Order
===================  ============================  =====  ========  ===========================================
Link 0               notch west edge, north part   M4     1.152 um  from the north: ``rx_clk[0]``,
                                                                    ``rx_rst_n[0]``, ``rx_valid[0]``,
                                                                    ``rx_word[0]`` to ``rx_word[63]``
Link 1               notch west edge, south part   M4     1.152 um  from the north, as link 0 with index 1 and
                                                                    ``rx_word[64]`` to ``rx_word[127]``
Links 2 and 3        notch south edge              M5     as the    each pin straight north of the slice pin
                                                          slice's   that it feeds (link 2 over S2, link 3 over
                                                                    S3), in the slice's pin order
High stream          west edge, north of the       M4     0.288 um  northward: ``tvalid``, ``tready``,
                     FIFO row's middle line                         ``tlast``, ``tuser``, ``tdata[0]`` to
                                                                    ``tdata[255]``
Low stream           west edge, south of the       M4     0.288 um  southward, in the same order
                     FIFO row's middle line
APB, resets, scan    south edge, west of           M5     0.96 um   eastward: ``apb_clk``, ``apb_rst_n``,
                     ``core_clk``                                   ``core_rst_n``, ``scan_en``, the APB
                                                                    ports, ``scan_in[0]``, ``scan_out[0]``
                                                                    to ``scan_in[21]``, ``scan_out[21]``
Core clock           south edge, at ``x = W/2``    M5               ``core_clk`` alone
===================  ============================  =====  ========  ===========================================

The exact positions are those of the LEF. The link PHY should face the
link pins with its own, since links 2 and 3 run straight south into the
slices and links 0 and 1 run north beside S1 and then west over S0 and S1.
The DMA should lie to the west, and the APB master, the clock root and the
reset sources to the south.

4. Power
========

4.1 Supply pins
---------------

``VDD`` and ``VSS`` are vertical M7 straps, 0.544 um wide, one of each net
every 5.4 um, over the whole L. They stop about 1.1 um short of the north
and south edges and of the notch. The chip connects to them from its M8
straps with V7 vias. The straps join the slices' M6 supply pins, so the
slices are fed only through them.

4.2 Feed points and IR drop
---------------------------

Static IR drop was analysed with the chip's M8 straps running east-west,
one of each net every 40 um (``VDD`` at ``y = 20 + 40k`` um and ``VSS``
at ``y = 40 + 40k`` um), and a feed point at each crossing with an M7
strap of the same net. The chip must feed the block at least this densely.
The 3% drop allowed on each rail is shared between the levels, because
their drops add. The shares are listed below.

=========  ===========  ====================================================
Level      Share        Carries
=========  ===========  ====================================================
Slice      1.0%         its own cells and macros, from its M6 supply pins
Top        2.0%         the top's cells and FIFO macros, and every slice's
                        current on the M7 straps
=========  ===========  ====================================================

4.3 Macro power
---------------

The drop analysis takes a fixed power for each macro from the
specification's limits. These figures are given, not measured, so every
drop figure that rests on them is an estimate. They are listed below.

====================  =====  ==========  =============================
Macro                 Count  Power       Use
====================  =====  ==========  =============================
``fakeram7_256x32``   32     1.5 mW      rotation banks, 8 per slice
``fakeram_256x128``   12     4 mW        accumulator, 3 per slice
``fakeram7_256x256``  4      7 mW        stream FIFOs, at the top
====================  =====  ==========  =============================

5. Timing
=========

5.1 Clocks and modes
--------------------

The clocks are asynchronous to each other. Their periods in each mode are
listed below. The uncertainties are those of *Rockjumper-FPP
Specification*, section 5.1, in both modes.

=============  ==================  ===========  ===========
Clock          Port                ``func``     ``shift``
=============  ==================  ===========  ===========
``core_clk``   ``core_clk``        1.0 ns       10 ns
``rx_clk0-3``  ``rx_clk[3:0]``     2.0 ns       10 ns
``apb_clk``    ``apb_clk``         10 ns        10 ns
=============  ==================  ===========  ===========

In ``func`` mode ``scan_en`` is held at 0, and in ``shift`` mode at 1
(*Rockjumper-FPP Specification*, section 5.2).

5.2 Port budgets
----------------

The budgets on ``core_clk`` and ``apb_clk`` count from the mean arrival of
their clock at the top's own registers, not from the clock pin, and each
SDC names the register clock pin that stands for that mean. The chip's
side of these interfaces must therefore be timed against the block's clock
latency (section 5.3). The top has no register on ``rx_clk``, so the link
budgets and those of the rx scan chains count from the clock edge at the
``rx_clk`` pin. The slices' own link budgets allow for the top's routes
behind these pins. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and
every output loaded with 5 fF. Timing includes 5% OCV, and a 10% derate on
the macros' typical-only views. The budgets outside the block are listed
below.

=============================  =============  ======================  ======================
Ports                          Clock          ``func``                ``shift``
=============================  =============  ======================  ======================
``rx_word``, ``rx_valid``      ``rx_clkN``    input 100 to 900 ps     as ``func``
``axis_*_tready``              ``core_clk``   input 0 to 550 ps       as ``func``
``axis_*`` outputs             ``core_clk``   output 0 to 550 ps      as ``func``
``apb_p*`` inputs              ``apb_clk``    input 0 to 4.0 ns       as ``func``
``apb_p*`` outputs             ``apb_clk``    output 0 to 4.0 ns      as ``func``
``scan_in``, ``scan_out``      own chain's    10% of the period       40% of the period
                                              each way                (4.0 ns) each way
=============================  =============  ======================  ======================

The scan ports keep 10% of the functional period in ``func`` mode
(100 ps on ``core_clk``), because the tester holds them still there and
the chains of S0 and S1 cross half the die.

5.3 Clock latency
-----------------

The mean latency from the ``core_clk`` pin to the top's registers is the
latency that the chip's clock tree must match at the DMA's registers, so
that the 550 ps stream budgets hold as given. Any difference between the
chip's arrival at the DMA and this mean is taken from the stream budgets.
The top's registers are balanced to the slices' flip-flops by the block's
own tree. The same holds for ``apb_clk`` against the APB master. The
measured mean latencies are listed in section 9.

The Liberty models carry the tree behind each clock pin as its clock tree
path arcs at each corner, which a chip clock tree tool reads as the pin's
insertion delay. The ``min_clock_tree_path`` arc is the latency to the
earliest register clock pin and ``max_clock_tree_path`` to the latest,
flip-flops and SRAM macros alike. Both are nominal, without the OCV
derates, and count from an undriven edge at the pin, so the chip's driver
comes on top. At the top, a register inside a slice is reached through the
slice's clock pin and the arcs of the slice's own model. The rx clocks
reach only slice registers.

``make handoff`` holds the rising-edge arcs of every model of both levels
to flat timing of the same corner, run with undriven inputs. The flat
early and late arrivals are divided by the derates of 0.95 and 1.05, and
each model's min and max arc must lie within 25 ps of the earliest and
latest register clock pin. The tolerance comes from the slices' models.
Their arcs are single values, written for an ideal edge at the slice pin,
but the top's routes bring a ramp to each slice pin that slows the
slice's first clock buffers. At SS the top's models were therefore early
by up to 6.7 ps on ``core_clk`` (41 ps ramp at the slice pins), 12.4 ps on
``rx_clk[1]`` (43 ps) and 21.6 ps on ``rx_clk[0]`` (92 ps, the longest
route) in the run of *Hand-off Clock Tree Paths*, section 3, and by less
at TT and FF. In the release build they are early by up to 6.7 ps,
12.6 ps and 18.5 ps on those pins (the table below). Where the model and
flat timing read the same netlist, at the slice and for the top's
``apb_clk``, they agree to 0.1 ps. The 25 ps cover the largest ramp
effect seen, 21.6 ps, with 3 ps to spare. A
layout with slower ramps at the slice pins fails the check, because its
slice models no longer describe the slices behind the top's routes.

The arcs at the rising edge and the flat arrivals they are held to are
listed below, in ps, from ``make handoff`` on the release build of
``f6debbb`` (*Tenth Pass*, section 3). ``scripts/views_table.py`` wrote
the table from that run's check logs.

====================  ===============  ===========  ===========  ===========  ===========  ===========  ===========
Level                 Pin              SS model     SS flat      TT model     TT flat      FF model     FF flat
====================  ===============  ===========  ===========  ===========  ===========  ===========  ===========
``rockjumper``        ``apb_clk``      59.8-70.8    59.8-70.8    45.7-55.0    45.7-55.0    37.7-46.2    37.7-46.2
``rockjumper``        ``core_clk``     397.7-533.3  404.4-533.3  310.8-416.6  313.2-416.6  262.0-351.3  262.6-352.7
``rockjumper``        ``rx_clk[0]``    292.9-322.2  309.4-340.7  226.5-246.6  239.3-261.0  189.2-204.9  199.2-216.6
``rockjumper``        ``rx_clk[1]``    272.3-301.3  283.6-313.9  209.9-229.7  218.8-239.6  175.0-190.3  182.1-198.5
``rockjumper``        ``rx_clk[2]``    212.1-240.1  212.6-240.7  155.3-174.3  155.8-174.8  123.1-137.6  123.5-138.2
``rockjumper``        ``rx_clk[3]``    212.1-240.1  212.6-240.7  155.3-174.3  155.7-174.8  123.1-137.6  123.5-138.2
``rockjumper_slice``  ``core_clk``     196.8-280.3  196.7-280.3  148.7-215.7  148.7-215.7  121.1-179.0  121.1-179.0
``rockjumper_slice``  ``rx_clk``       211.5-239.4  211.5-239.4  154.6-173.6  154.6-173.6  122.4-136.9  122.4-136.9
====================  ===============  ===========  ===========  ===========  ===========  ===========  ===========

In the run of *Hand-off Clock Tree Paths*, section 3, with the SDC's
``BUFx4_ASAP7_75t_R`` at each clock pin, flat timing put the registers
later at SS than undriven, by 9 to 11 ps on ``core_clk``,
18 to 20 ps on ``rx_clk[2:3]`` and ``apb_clk``, and 32 to 36 ps on
``rx_clk[0]`` and ``rx_clk[1]``, whose pins drive long routes to their
first buffer. The chip's timing adds its own driver's delay into the
pin's capacitance. How much of these figures that covers was not
measured.

6. Resets
=========

The resets are active low, asserted asynchronously and released through a
two-stage synchronizer in each domain at each level. Each can be applied
alone, with the effects given in *Rockjumper-FPP Specification*, section
5.3. The minimum lengths are listed below.

=================  ========  =================================================
Reset              Minimum   Timing at the pin
=================  ========  =================================================
``core_rst_n``     50 ns     asynchronous, 1.0 ns to the synchronizers, no
                             hold relation
``rx_rst_n[3:0]``  20 ns     asynchronous, 1.0 ns to the slice's
                             synchronizers, no hold relation, and
                             ``rx_clk[i]`` must run while ``rx_rst_n[i]``
                             is low, for at least the minimum length
``apb_rst_n``      50 ns     asynchronous, 1.0 ns to the synchronizer, no
                             hold relation
=================  ========  =================================================

In ``shift`` mode the synchronizers pass the resets straight on, and the
tester must hold them still while it shifts.

7. Scan
=======

The block has 22 scan chains, each within one clock domain. They are
listed below.

==============  ===================  =================  ===========
Chain           Registers            Clock              Count
==============  ===================  =================  ===========
``5i + j``      core chain ``j`` of  ``core_clk``       16
(``j`` = 0-3)   slice ``i``
``5i + 4``      rx chain of slice    ``rx_clk[i]``      4
                ``i``
20              top core registers   ``core_clk``       1
21              top APB registers    ``apb_clk``        1
==============  ===================  =================  ===========

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. Shift runs at 100
MHz on every clock pin with ``scan_en`` at 1, which opens every clock gate
through its test enable. The scan flip-flop (SDFH) has only an inverted
output, so the polarity at ``scan_out`` follows the parity of the flip-
flops and inverters on the chain, which the tester takes from the netlist.
The chains are stitched in the layout, so they are absent from the RTL,
whose ``scan_out`` are tied low.

8. Clock Crossings
==================

Every crossing lies inside the block and passes a two-stage synchronizer
(``sync_cell`` or ``reset_sync``). Each is bounded by
``set_max_delay -ignore_clock_latency`` of 1.0 ns with no hold relation,
in the SDC of both levels. The chip needs no timing relation between the
block's clocks. The crossings are listed below.

==========================================  ================  ====================================
Crossing                                    Level             Scheme
==========================================  ================  ====================================
Link FIFO write pointer, rx to core         slice             Gray code, two-stage synchronizer,
                                                              data read behind it
Link FIFO read pointer, core to rx          slice             Gray code, two-stage synchronizer
Core reset state and slice enable to rx     slice             two-stage synchronizer
rx reset state to core                      slice             two-stage synchronizer
Link activity (``rx_active``) to the        top               two-stage synchronizer
slot gate enable
APB request and acknowledge                 top               toggles through two-stage
                                                              synchronizers, address and data
                                                              held and sampled behind them
APB and core reset states, each to the      top               two-stage synchronizer
other side
Reset inputs                                both              asynchronous assertion, release
                                                              through ``reset_sync``
==========================================  ================  ====================================

For flat timing of both levels together, the slices' crossings appear
between the top's clock names and need the same bounds. The hand-off SDC
does not carry them, because the slices' timing views hide these paths.
The constraints folder holds them in the top's flat SDC, which is read
after the mode's hand-off SDC.

9. Measured Figures
===================

.. begin measured figures: written by scripts/measured_figures.py from release build of f6debbb

The figures below come from release build of f6debbb. Sign-off gave
``rockjumper`` PASS and ``rockjumper_slice`` PASS. Every slack, drop and power
figure and the Liberty models' clock tree paths include the macros, whose
views are typical only or whose power is given, and the top's figures also
rest on the slices' views. Those figures are estimates, marked (e).

====================================  ===========================================================  =======================================
Figure                                Value                                                        Source
====================================  ===========================================================  =======================================
Outline box ``W x H``                 782.784 x 346.680 um                                         sign-off of ``rockjumper`` (PASS)
Notch ``W/2 x H/2``                   391.392 x 173.340 um                                         sign-off of ``rockjumper`` (PASS)
Area of the box, of the L             271376 um2, 203532 um2                                       sign-off of ``rockjumper`` (PASS)
Supply straps on M7                   148 ``VDD``, 148 ``VSS``                                     hand-off LEF
``core_clk`` mean register latency    474.9 ps at SS, 365.1 ps at TT, 304.3 ps at FF               sign-off of ``rockjumper`` (PASS)
``apb_clk`` mean register latency     84.7 ps at SS, 61.8 ps at TT, 49.3 ps at FF                  sign-off of ``rockjumper`` (PASS)
``core_clk`` clock tree path, SS (e)  397.7 to 533.3 ps                                            hand-off Liberty
``core_clk`` clock tree path, TT (e)  310.8 to 416.6 ps                                            hand-off Liberty
``core_clk`` clock tree path, FF (e)  262.0 to 351.3 ps                                            hand-off Liberty
Insertion delay, latest flip-flop     526.4 ps at SS, 344.4 ps at FF (limit 595 ps, pass)          flat clock report
Skew across the block                 94.1 ps at SS, 63.1 ps at FF (limit 100 ps, pass)            flat clock report
Skew within a slice (S0)              51.0 ps at SS, 34.0 ps at FF (limit 80 ps, pass)             flat clock report
Slice clock pin spread                14.0 ps at SS, 11.1 ps at FF (limit 25 ps, pass)             flat clock report
Setup slack, sign-off (e)             +24.9 ps (worst of both modes at SS and FF)                  sign-off of ``rockjumper`` (PASS)
Hold slack, sign-off (e)              +10.8 ps (worst of both modes at SS and FF)                  sign-off of ``rockjumper`` (PASS)
Flat timing, ``func``, SS (e)         setup 25.10 ps, hold 17.83 ps (PASS)                         own check
Flat timing, ``func``, FF (e)         setup 164.58 ps, hold 5.27 ps (PASS)                         own check
Flat timing, ``shift``, SS (e)        setup 83.52 ps, hold 17.83 ps (PASS)                         own check
Flat timing, ``shift``, FF (e)        setup 356.99 ps, hold 5.27 ps (PASS)                         own check
IR drop, slice (e)                    0.437% ``VDD``, 0.435% ``VSS``                               sign-off of ``rockjumper_slice`` (PASS)
IR drop, top (e)                      1.492% ``VDD``, 1.409% ``VSS``                               sign-off of ``rockjumper`` (PASS)
Power, top sign-off workload (e)      237.01 mW                                                    sign-off of ``rockjumper`` (PASS)
Power, slice sign-off workload (e)    45.53 mW (35.16 mW in macros)                                sign-off of ``rockjumper_slice`` (PASS)
Standard-cell idle power              idle/workload 0.064 (4.139 of 64.863 mW, limit 0.15) (PASS)  own check
====================================  ===========================================================  =======================================

.. end measured figures
