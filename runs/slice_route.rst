.. ==========================================================================
.. slice_route.rst
.. Global and detailed route of the slice
.. ==========================================================================

=================
Slice: Routing
=================

The slice with its clock tree is routed on M2 to M6, clocks on M4 to M6,
with a layer adjustment of 0.25. The functional SDC is read before global
routing, because the router takes its clock nets from the SDC's clocks.
Global routing found 647 clock nets and ended with no overflow on any
layer, in 6 s::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              418654        110524           26.40%             0 /  0 /  0
    M3              550163        144538           26.27%             0 /  0 /  0
    M4              428548         38330            8.94%             0 /  0 /  0
    M5              483801         32015            6.62%             0 /  0 /  0
    M6              374868         49482           13.20%             0 /  0 /  0
    Total          2256034        374889           16.62%             0 /  0 /  0

No congestion report was written, since no iteration left overflow. The
stage runs no repair and times the slice on global-route parasitics only.
No slew or capacitance violator was reported.

Detailed routing ran on 8 threads for 19 min 43 s (peak 15.1 GB). The
violations fell from 8,267 after the first pass to 944, 557, 14 and 0. The
routed slice has 216,208 um of wire and 320,621 vias, and
``check_antennas`` found no net or pin violation. Parasitics were then
extracted with the platform's RCX rules and read for each corner.

Slack at each stage is compared below (flow SDC with ``scan_en`` free, both
corners in one session, propagated clocks). The last column is the routed
and extracted slice.

=================  ================  ================  ================
Figure             Tree, repaired    Global route      Detailed route
=================  ================  ================  ================
Setup WNS, SS      +102.9 ps         +70.6 ps          +84.0 ps
Setup WNS, FF      +325.1 ps         +322.8 ps         +323.6 ps
Setup TNS          0                 0                 0
Hold WNS, SS       +19.2 ps          +14.9 ps          -8.5 ps
Hold WNS, FF       +7.5 ps           +0.2 ps           -13.6 ps
Hold TNS, FF       0                 0                 -13.6 ps
Overflow           n/a               0                 n/a
DRC violations     n/a               n/a               0
=================  ================  ================  ================

The register clock latency on the routed slice is listed below, midway
between early and late. The insertion delay is about 30 ps shorter than
the tree stage estimated with the M5 wire figure, and the skew is
unchanged.

==========  ======  =========  =========  =========  =========
Clock       Corner  Min (ps)   Mean (ps)  Max (ps)   Skew (ps)
==========  ======  =========  =========  =========  =========
core_clk    SS      230.9      246.7      270.9      40.1
core_clk    FF      135.6      146.6      160.8      25.2
rx_clk      SS      232.9      236.2      242.1      9.1
rx_clk      FF      131.2      134.3      142.9      11.7
==========  ======  =========  =========  =========  =========

One hold check fails on the routed slice, the scan input of chain 4 into
its first register::

    -13.6  (FF)  scan_in[4] -> scan_in_buffer_4 -> u_link_input/wr_data[6]$_DFFE_PP_/SI

The input's minimum delay of 0 counts from the register nearest the mean
arrival of ``rx_clk``, which is a link FIFO storage flop
(``u_link_fifo/g_slot[3].word[55]``) on the slot trees behind two clock
gates. The capturing register is on the rx register tree, which leaves the
slot trees at the clock port, so no common path is credited and the 5%
early and late derates of both branches of about 140 ps count in full. The
data path is only the port buffer (14 ps). The check read +5.7 ps at global
route and -13.6 ps once routed and extracted. Every other hold endpoint
passes, the closest being the write data of accumulator bank 1 (+2.3 ps at
FF), whose clock pin hangs on a leaf of the ``acc_clk`` tree.

An incremental hold repair on the routed slice was tried once in a scratch
session, outside the flow: ``global_route -start_incremental``,
``repair_timing -hold -hold_margin 5`` (9 buffers, the worst endpoint at
+5.1 ps), legalization of the new buffers only and ``global_route
-end_incremental``. The detailed router then read 364,170 violations at
30% of its first pass, and the run was stopped. The miss needs either that
round made to work (the wires of the split nets were not destroyed, as no
touched net reported a wire) or more hold margin on the port paths of
chain 4 before routing.

Not checked here: sign-off (``signoff run``) on the routed slice, filler
and decap insertion, the shift mode with ``scan_en`` held at 1, and
utilization against the 53% target (52% before fill). The hold miss is
not repaired in the flow.

Hold margin of 25 ps (failed)
=============================

To cover the 21 ps that routing took from the worst hold path, the tree
stage was run once more with ``repair_timing -hold -hold_margin 25`` in
place of 10. The margin applies to every endpoint, so 5,352 endpoints fell
under it, and the repair stopped on the buffer limit::

    [INFO RSZ-0046] Found 5352 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 6586 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The margin was set back to 10 ps. The miss is one port path, so the next
attempt is aimed at it alone: a hold margin on the scan-in port paths, or
buffers placed on that path before routing, followed by the sign-off of the
routed slice.

Sign-off timing of the routed slice
===================================

``signoff run signoff/rockjumper_slice.toml --only timing -D
stage=5_2_route`` timed the routed slice with its own extraction, in both
modes at SS, TT and FF. The results are listed below.

==============  =========================================================
Check           Result
==============  =========================================================
slack           setup +84.0 ps (every mode and corner); hold -13.6 ps
                at FF, -12.2 ps at TT and -8.5 ps at SS, one endpoint
                in each mode (``scan_in[4]`` to
                ``u_link_input/wr_data[6]``, the SI pin)
electrical      26 to 39 pins over the 320 ps slew limit, in the
                accumulator (worst 345.5 ps at FF)
clocks          pass (16 of 16)
corners,        pass
parasitics
sdc,            pass
constrained,
exceptions
==============  =========================================================

The sign-off hold figure equals the flow's own, so the flow's timing of
the routed slice can be trusted to the picosecond here. The slew misses
are new: the flow's tree stage ran ``repair_design`` only before the tree,
and no stage repairs slew on routed parasitics yet. Both misses are for the
next pass, together with fill, GDS and the rest of the sign-off run.

Repair at global route
======================

The global-route stage now repairs on the router's own wires before the
detailed route: ``repair_design``, then ``repair_timing -hold -hold_margin
15``, inside an incremental global route. With 1,140 endpoints under the
margin it inserted 1,163 hold buffers (area +1.0%) and changed no cell for
slew::

    [INFO RSZ-0046] Found 1140 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1163 hold buffers.

Detailed routing then converged to no violation again (8,778, 886, 410, 7,
2, 2, 0). Sign-off timing of the routed slice, before and after, is
listed below.

=====================  ======================  ======================
Figure                 Without repair at GRT   With repair at GRT
=====================  ======================  ======================
Setup WNS (worst)      +84.0 ps                +17.7 ps
Hold WNS (worst)       -13.6 ps (FF)           +5.0 ps
Slack check            fail (1 endpoint)       pass (42 of 42 items)
Slew misses            26 to 39 pins, worst    47 to 52 pins, worst
                       345.5 ps                399.2 ps
Router violations      0                       0
=====================  ======================  ======================

Setup and hold now pass in both modes at SS, TT and FF. The hold buffers
took 66 ps of setup margin. The slew misses grew, and ``repair_design``
reported nothing to fix on global-route parasitics, so the next pass needs a
slew repair on extracted parasitics after the detailed route (an ECO
stage), with the accumulator's high-fanout nets read first.

Slew margin at global route and the router's patches
====================================================

The accumulator's slew misses sat on wide select nets (58 loads on one
``BUFx10``, about 120 um of M2 and M3) whose extracted wire resistance came
out well above the global-route estimate, and on one hold buffer
(``HB4xp67``) placed 41 um from its load. ``repair_design`` at global route
had run only before the hold buffers. It now runs before and after them,
with a slew margin of 25% and a capacitance margin of 10%::

    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
    [INFO RSZ-0032] Inserted 1163 hold buffers.

The full sign-off probe of the earlier routed database also showed 2,346
corner-spacing markers on M2 to M5 that the router had not reported. The
detailed-route stage wrote its database after ``extract_parasitics``, which
drops the router's patches. The database is now written right after
detailed routing and the antenna check.

The rerun of global and detailed routing (8 threads, 16 min) is compared
below with the run before, both timed by the flow on extracted parasitics.

=====================  ====================  ====================
Figure                 Before                After
=====================  ====================  ====================
Setup WNS, SS          +17.7 ps              +24.2 ps
Hold WNS, FF           +5.0 ps               +4.9 ps
Slew violators         47 to 52              0
Router violations      0                     0
Antenna violations     0                     0
=====================  ====================  ====================

The ECO stage (``flow/eco_route.tcl``) then found no slew, capacitance or
hold violation on the extracted slice and left it unchanged. Its first
version repaired hold with a 5 ps margin. It added one buffer, and the
router stopped on a flop beside it whose scan-enable pin had lost its
access point::

    [ERROR DRT-1231] Pin u_link_fifo/g_slot\[13\].word\[54\]$_DFF_P_/SE does not have access point

The stage now repairs only real violations, and takes the wires off every
net of the cells beside a new or resized cell as well as off the nets whose
pins changed.
