.. ==========================================================================
.. slice_signoff.rst
.. Full sign-off run of the final slice
.. ==========================================================================

==================
Slice: Sign-off
==================

``signoff run signoff/rockjumper_slice.toml --record`` judged the final
slice (``build/rockjumper_slice/6_final.odb`` and ``6_final.gds``, from the
flow of the commit that adds this record) and ended with::

    SIGNOFF PASS rockjumper_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run took 19 minutes on 4 cores. Its main figures are listed below and
stand in ``runs/signoff.csv``.

===========================  =============================================
Figure                       Value
===========================  =============================================
Setup slack, worst           +24.2 ps (func, SS)
Hold slack, worst            +4.9 ps (func and shift, FF)
Setup slack, shift mode      +302.7 ps (SS)
Clock latency, core_clk      247.4 ps at SS, 146.7 ps at FF (mean)
Clock skew                   45.8 ps
Clock slew                   45.7 ps (limit 60 ps at TT)
Outline                      186.30 x 124.20 um, 23,138 um2
Utilization                  52.1% (cells, taps and macros over the core)
Cells                        29,053 synthesized, 33,551 placed
Power, sustained workload    45.5 mW (macros 35.2 mW, clock 4.1 mW)
Static IR drop               0.554% (limit 1.0%)
DRC                          0 violations (15,800 stock markers, allowed)
Router violations            0
Coverage                     99.1% lines, 99.3% branches
Mutants                      90% of 30, 95% of 20 in control logic
===========================  =============================================

The earlier probe of the routed slice (before the crossings were listed,
the scan insertion declared and the routing stage corrected) failed grid,
equiv, crossings, electrical, routing and rtl. The run before this one
failed only crossings, on a shift-mode entry that matched nothing because
the shift mode is not searched, and record, which had no row yet. Both are
mended here.

Not covered by this run: flat timing with the top, the slice's views
against its layout (the top reads them as given), and the shift mode's
crossings.

The slice's bench reads the top's RTL around the slice, so the run was
repeated on the same layout after the stream FIFO change (commit
``c25c4f6``). It passed all 27 checks again, with the same figures, which
the top's ``levels`` check needs.

It was repeated once more, on the same layout, after the two RTL changes
of the top's second and third passes (the stream FIFO's output registers
and the collector's select copies, commit ``fb9552a``): ``signoff run
signoff/rockjumper_slice.toml --record -j 6``, 08:49 to 09:02 on
26 December, ended with SIGNOFF PASS (27 passed; not applicable: frozen,
antenna, rebuilt, levels, goals, faults, record), with the same figures
(setup +24.2 ps, hold +4.9 ps, 45.5 mW).

The slice's pins were then narrowed to their wire width in the layout, in
a stage after its ECO (``runs/top_fourth_pass.rst``, section 1), which
moved no wire or cell. ``make signoff`` ran the slice's sign-off on that
layout, 16:50 to 17:00 on 26 December (``build/logs/signoff_slice.log``):
SIGNOFF PASS (28 passed, record among them; not applicable: frozen,
antenna, rebuilt, levels, goals, faults), with the same figures (setup
+24.2 ps, hold +4.9 ps, 45.5 mW).
