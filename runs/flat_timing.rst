.. ==========================================================================
.. flat_timing.rst
.. Flat timing across the top and its slices
.. ==========================================================================

=====================
Flat Timing
=====================

1. Method
=========

The top's sign-off times each slice by its Liberty view, so paths inside a
slice and the slice's real clock tree are not seen together with the top.
``scripts/flat_timing.py`` therefore times the whole block flat in one
OpenSTA session per mode and corner. The slice's final netlist is read
once, the top's netlist links it four times (``u_slice0`` to ``u_slice3``),
the top's SPEF is read, and then the slice's SPEF once per copy with
``read_spef -path u_sliceN``. The libraries are the ASAP7 SS or FF views of
all three thresholds and the three fakeram views.

The session follows sign-off's own timing run: parasitics, the budget
procedures, ``::clock_tree_built``, the mode's SDC from the project root,
propagated clocks, on-chip variation with recovery, removal and clock
gating checks, and the parasitics read again after the SDC, with timing
updated just before that read (*Hand-off SDC, Read Flat*). The ICG's
``GCLK`` arcs carry a ``when`` condition on ``ENA`` and ``SE``, which makes
OpenSTA pass no clock through a gate whose test enable is held at 1 in
shift mode. The script writes a copy of the sequential library without
that condition into its run folder, as sign-off does. The copy is
identical, byte for byte, to sign-off's own.

The order of the SPEF files matters. Read top first, OpenSTA joins each
slice's network to the top's at the slice pins, and the net behind
``u_slice0/core_clk`` carries 20.1 fF of wire, the top's 12.5 fF plus the
slice's 7.6 fF. Read after the slices, the top's SPEF replaces the joined
networks: the same net keeps only the top's wire, and a net driven from
inside the slice (``readout_data[9]``) is left with no wire at all. The
script reads top first and proves the join on every slice's clock pin.

A run fails on a missing input, a tool error or time-out, a warning, an
unlinked instance, a loaded driver without parasitics, a partially
annotated net, a slice clock pin that was not joined, an endpoint that no
path reaches, or negative setup or hold slack. Two warnings are expected
and pass: a slice port left open at the top (``readout_last``), and a
black box, which the session counts as unlinked, or as physical only when
none of its pins is connected. ``check_setup`` also counts an endpoint
reached only from an unclocked port under ``set_max_delay`` as
unconstrained (the reset bypass of shift mode, ``u_link_fifo/wr_in_reset``
and the APB bridge's reset-state flops), so such endpoints are reported,
and only those with no path at all fail the run.

2. Commands
===========

The final run is one command per mode and corner, which can run two at a
time on two threads each::

    python3 scripts/flat_timing.py --mode func --corner SS \
        --netlist build/rockjumper/6_final.v --spef build/rockjumper/6_final.spef \
        --block rockjumper_slice --block-netlist build/rockjumper_slice/6_final.v \
        --block-spef build/rockjumper_slice/6_final.spef \
        --instances u_slice0 u_slice1 u_slice2 u_slice3

The same for ``--mode shift`` and ``--corner FF``. Sign-off's exports
(``build/signoff/NAME/layout/final.v`` and ``parasitics/CORNER.spef``) serve
as well. Each run writes ``results.tsv``, ``summary.txt``, ``setup.rpt``,
``hold.rpt`` and ``check_setup.rpt`` to
``build/flatsta/rockjumper_MODE_CORNER/`` and prints ``PASS flat_timing``
or ``FAIL flat_timing`` last.

3. Routed Slice Alone
=====================

The reading, linking and annotation were first developed on the routed
slice alone (``build/rockjumper_slice/5_2_route.odb`` of 14:35, netlist
written with ``write_verilog``, and its ``5_2_route.spef``), with the
slice's own SDC. The results are compared below with sign-off's timing run
of the same database. Each run took 30 to 40 s on one thread.

=====  ======  ===============  ===============  ===============  ===============
Mode   Corner  Setup (script)   Setup (signoff)  Hold (script)    Hold (signoff)
=====  ======  ===============  ===============  ===============  ===============
func   SS      +17.69 ps        +17.686 ps       +16.56 ps        +16.537 ps
func   FF      +282.76 ps       +282.782 ps      +4.99 ps         +4.990 ps
shift  SS      +305.91 ps       +305.909 ps      +16.56 ps        +16.537 ps
shift  FF      +396.80 ps       +396.795 ps      +4.99 ps         +4.990 ps
=====  ======  ===============  ===============  ===============  ===============

The slice was routed again at 15:48, and its final netlist and SPEF
(``6_final.v`` and ``6_final.spef``, 16:09) give the same figures. The results of
the final slice are listed below against sign-off's run of its
``6_final.odb``, which extracts its own parasitics. Every run passes.

=====  ======  ==========  ===============  ==========  ===============
Mode   Corner  Setup       Setup (signoff)  Hold        Hold (signoff)
=====  ======  ==========  ===============  ==========  ===============
func   SS      +24.19 ps   +24.186 ps       +17.08 ps   +17.197 ps
func   FF      +282.98 ps  +282.903 ps      +4.93 ps    +4.929 ps
shift  SS      +302.69 ps  +302.693 ps      +17.08 ps   +17.197 ps
shift  FF      +395.07 ps  +395.068 ps      +4.93 ps    +4.929 ps
=====  ======  ==========  ===============  ==========  ===============

Sign-off's own export of the final slice (``layout/final.v`` and
``parasitics/SS.spef``) was read too. Its SPEF names the hierarchy divider
``|``, and the first version of the script set OpenSTA's path divider to
the file's, as sign-off does in OpenROAD. With a Verilog netlist that
broke every name holding a ``/``::

    Warning 1650: .../parasitics/SS.spef line 402995, net u_readout/net3711 not found.

The run failed with 401,620 such warnings and 28,154 unannotated drivers.
OpenSTA's SPEF reader already maps the file's divider onto the netlist's,
so the script now leaves the path divider alone, and sign-off's export
gives +24.19 ps and +17.08 ps (func SS) and +282.98 ps and +4.93 ps (func
FF), the same as the flow's files.

The final netlist holds 3,488 tap cells, which have no view and no
connection and are counted as physical only. Every loaded driver is
annotated. The 566 drivers that ``report_parasitic_annotation`` lists are
the tree's dummy loads, tie cells and unused SRAM outputs, which drive
nothing.

4. Placed Top
=============

The top has only a placed database so far (``build/rockjumper/3_place.odb``
of 15:47, no clock tree). Its netlist was written with ``write_verilog``
(tap cells removed) and its parasitics estimated from placement
(``estimate_parasitics -placement -spef_file``), both into
``build/flatsta/dev/``, and the routed slice of 15:48 was linked in. The
session linked 164,709 leaf instances with none unlinked, annotated every
loaded driver, found no endpoint without a path, and joined every slice's
clock pin::

    joined  u_slice0/core_clk   19.794   29.790   (fF, top alone and joined)
    joined  u_slice1/core_clk    0.000    9.712
    joined  u_slice2/core_clk    1.013   11.009
    joined  u_slice3/core_clk   34.436   44.432

A run took 155 s on two threads and 2.6 GB. The slack itself means nothing
yet, because ``core_clk`` still reaches the top's 7,288 flops as one
unbuffered net (setup -42.0 ns, hold -42.2 ns at SS), so these runs fail as
they must.

5. Top with Clock Tree
======================

The top's tree arrived at 17:56 (``build/rockjumper/4_cts.odb``, not
routed). Its netlist was written as above and its parasitics estimated
from placement with the flow's clock wire setting (``set_wire_rc -clock
-layer M6``), then linked with the final slice (``6_final.v`` and
``6_final.spef``). The results are listed below. Every run linked 187,999
leaf instances (13,952 of them the slices' tap cells), annotated every
loaded driver and joined every slice clock pin, and each took about 2 min
on two threads.

=====  ======  ==========  ==============  =========  =============
Mode   Corner  Setup (ps)  Setup TNS (ps)  Hold (ps)  Hold TNS (ps)
=====  ======  ==========  ==============  =========  =============
func   SS      -78.87      -1,489          +18.63     0
func   FF      +119.70     0               -10.35     -100
shift  SS      -215.34     -55,970         +18.63     0
shift  FF      +101.56     0               -10.35     -100
=====  ======  ==========  ==============  =========  =============

These figures rest on estimated parasitics at the top, so they show where
the top stands rather than sign it off. The flow's own report of the same
stage, which times the slices by their views, read -15.7 ps of hold at FF
with 25 endpoints failing, against -10.35 ps and 22 here. The misses are
as follows.

* Setup at SS in func mode: the scan inputs of ``u_slice0`` (``scan_in[1]``
  into ``u_control/frame_in_window[11]``, -78.9 ps) and the stream
  ``tready`` inputs into the FIFO macros (-38 ps).
* Setup at SS in shift mode: ``core_rst_n`` through the slices' reset
  bypass into the accumulator registers of ``u_slice3``, bounded by the
  1000 ps ``set_max_delay``. The top's reset net takes 654 ps to the
  slice's input buffer. This path runs through both levels and only the
  flat run sees it whole.
* Hold at FF: the ``tready`` inputs into the FIFO macros' address pins and
  scan paths in the readout collector (-10.4 to -4.6 ps).

6. Failures Seen
================

The script was run on broken inputs, and failed each time, as listed below.

=========================================  ============================================================
Input                                      Result
=========================================  ============================================================
Top SPEF path that does not exist          ``FAIL flat_timing func SS: 1 problem with the inputs``
Top without the slice netlist              ``unlinked_count 4`` (``u_slice0`` to ``u_slice3`` black boxes),
                                           780 partially annotated nets, 1,556 endpoints without a path
Slice netlist older than its SPEF          77,200 SPEF warnings (``net ... not found``), 1,760
                                           unannotated loaded drivers
SPEF with divider ``|``, path divider set  401,620 SPEF warnings, 28,154 unannotated drivers
``u_slice2/core_clk`` left open            ``missing_block_clock``, 9,209 endpoints without a path
Placed top without a clock tree            setup -42.0 ns, hold -42.2 ns
=========================================  ============================================================

The third case happened by itself: the slice was routed again while a run
read the older netlist with the new SPEF. The missing-SPEF case is::

    python3 scripts/flat_timing.py --mode func --corner SS \
        --netlist build/flatsta/dev/rockjumper_place.v --spef build/flatsta/dev/no_such_top.spef \
        --block rockjumper_slice --block-netlist build/flatsta/dev/rockjumper_slice_route.v \
        --block-spef build/flatsta/dev/rockjumper_slice_route.spef \
        --instances u_slice0 u_slice1 u_slice2 u_slice3

7. Not Checked
==============

Slew, capacitance and fanout are judged per level by sign-off and are not
repeated here. The top's SDC bounds the crossings from ``rx_clk0`` to
``rx_clk3`` and ``apb_clk`` into ``core_clk`` and from ``core_clk`` to
``apb_clk``, but not ``core_clk`` into ``rx_clkN``. Those crossings exist
only inside the slices (the link FIFO read pointer, the core reset state and
the slice enable), which the top's own sign-off never sees, so the flat run
times them as synchronous paths with hold checks. On the placed top, for
example, ``u_slice0/u_link_fifo/read_gray[4]`` into
``g_sync_read[4].u_sync/capture`` is timed from the ``core_clk`` edge at
1000 ps to the ``rx_clk0`` edge at 2000 ps. The top's SDC needs the slice's
``set_max_delay 1000 -ignore_clock_latency`` and ``set_false_path -hold``
from ``core_clk`` to each ``rx_clkN``.
