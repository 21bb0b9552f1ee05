.. ==========================================================================
.. top_signoff.rst
.. Full sign-off run of the top at global route
.. ==========================================================================

==================
Top: Sign-off
==================

The top has no final database, because detailed routing stops on the
clock pins of S0 and S2 (``runs/top_route.rst``). To list every remaining
failure, ``signoff run signoff/rockjumper.toml -D stage=5_1_grt`` judged
the global-route database (``build/rockjumper/5_1_grt.odb``, from the flow
of commit ``22a21e0``) with the final slice's views. It took 9 minutes on
6 cores and ended with::

    SIGNOFF FAIL rockjumper (not signed off): 14 passed; failed: grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels, record; not applicable: frozen, antenna, rebuilt, faults

The checks are listed below by result.

===========  ========================================================
Result       Checks
===========  ========================================================
Pass         lock, placement, size, structure, design, crossings,
             equiv, bench, coverage, rtl, macros, gatesim, mutants,
             goals
Fail         routing (45,255 of 45,471 signal nets open, no routed
             net, one VDD to VSS short on V1 beside ``u_slot_gate0``),
             grid (74 trunk supply pins on no net, ``u_slot_gate0``
             rails cut off), levels (the slice's run predates the
             stream FIFO change), record (no row for the top)
Error        parasitics, slack, clocks, electrical, sdc, exceptions,
             constrained, corners, power, ir (no routed net to
             extract); drc, lvs (no GDS)
===========  ========================================================

The main figures that the run did give are listed below.

=========================  ===============================================
Figure                     Value
=========================  ===============================================
Cells, synthesized         27,197 (24,362 logic cells; limit 30,000)
Cells, all levels          130,250 logic cells
Cells, placed              42,851
Utilization                40.4%
Registers                  7,395
Crossings                  94, every one listed
Coverage                   99.5% lines, 99.4% branches
Mutants                    90% of 30, 90% of 20 in control logic
=========================  ===============================================

Three mutants survived, as in the trial netlist: 20 (a constant bit of
the idle timer's reset value in ``link_input``), 21 (the APB reset held
low) and 24 (a run angle bit of S3 stuck at 0). The checks that need the
layout were also run with ``signoff run --early`` on the same database
and passed: placement, sdc, constrained and exceptions (27 and 19 items).

Two of the failures are faults of the flow that the run exposed and that
a routed top would still show. The trunk's inverters are marked
do-not-touch, which ``global_connect`` skips (ODB-0383); the top's ECO
stage now frees and connects them (``flow/rockjumper/supply.tcl``), but
it was not reached. The slot gate of S0 is placed by the trunk script
without legalization, and its rails disagree with the row: the next run
must take the row's own orientation.

The configured run, ``signoff run signoff/rockjumper.toml`` on the final
database that does not exist yet, ends with every failure on the pending
list::

    SIGNOFF OPEN rockjumper (not signed off): 7 passed; open: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels, record; not applicable: frozen, rebuilt, faults

The checks that pass there are lock, size, design, bench, coverage,
mutants and goals.

Routed Top, Before the ECO
==========================

With the narrowed clock pin in the slice's abstract the top was rebuilt
and detailed-routed (``runs/top_route.rst``, sections 3 to 5).
``signoff run signoff/rockjumper.toml -D stage=5_2_route -j 6`` judged
the routed database ``build/rockjumper/5_2_route.odb`` (flow of commit
``e157d11``) before the ECO, with no GDS yet. It took 21 minutes, most
of it in routing::

    SIGNOFF FAIL rockjumper (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, antenna, power, corners, parasitics, sdc, constrained, exceptions, levels; open: grid, routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, rebuilt, faults

Every check listed as failed there failed only on its own pending row:
nothing failed under it any more, so the rows were removed. The open
items, with the figures of this run:

===========  ==============================================================
Check        Finding
===========  ==============================================================
slack        setup -66.5 ps at SS (34 endpoints; worst ``axis_high_tready``
             to ``u_high_fifo/buffer_bank[0]``); hold -61.3 ps at SS (27;
             ``rx_word[120]`` to ``u_slice1/rx_word[56]``), -32.9 ps at TT
             (187), -49.2 ps at FF (415; worst ``axis_low_tready`` to a
             bank's ``we_in``); both modes alike
electrical   slew over 320 ps on 63 pins at SS (worst 468 ps at a
             collector pair register's D), one pin 0.5 fF over its
             capacitance limit
clocks       port skew 67.8 ps on ``u_high_fifo/out_select[4]`` (limit
             50 ps); clock slew 102 ps at TT on 12 pins (limit 60 ps)
routing      110 M5 markers between the link pins of S3 (44 spacing,
             66 rect-only), as the router reported
grid, ir     74 supply pins of the trunk cells on no net (the ECO stage
             connects them); no VDD to VSS short any more
drc, lvs     no GDS at this stage
record       no row for the top
===========  ==============================================================

Figures: 33,308 timed endpoints, 825,740 um of wire, 236.8 mW in all
(each slice with the 45.52 mW of its own run), cell area 5,996 um2 at
the top. Gate simulation, equivalence, crossings, structure, macros,
power, bench, coverage and mutants (90% and 90%, the same survivors)
pass.

Final Top
=========

``signoff run signoff/rockjumper.toml --record -j 8`` was started on the
final top (``build/rockjumper/6_final.odb`` and ``6_final.gds``, flow of
commit ``d8987ba``) at 01:42. The checks that had reported when this
section was written, 37 minutes into the run:

===========  ==============================================================
Check        Result
===========  ==============================================================
pass         lock, size, design, structure, equiv, bench, coverage, rtl,
             crossings, gatesim, placement, mutants
lvs          passes on the GDS (metal and vias traced to the cells' and
             the slices' pins; ASAP7 has no device-level deck); its
             pending row was removed
grid         passes: the trunk cells' supply pins are connected and no
             rail is cut off; its pending row was removed
===========  ==============================================================

DRC, routing, parasitics, slack, clocks, electrical, power, IR, corners,
the constraint checks, levels and the record had not reported; DRC was
then in its 206th window.

Reported later in the same run, at 37 to 43 minutes:

===========  ==============================================================
Check        Result
===========  ==============================================================
parasitics,  pass
corners,
power,
macros
slack        setup -36.8 ps at SS (11 of 16,081 endpoints; worst the
             collector's ``slot_valid_q[2]`` to ``pair_data_q[390]``);
             stream output setup -22.8 ps (3 of 570, ``axis_high_tdata``);
             hold -48.8 ps at SS (14; ``rx_word[2]`` into S0), -44.0 ps
             at TT (32) and -56.5 ps at FF (47; ``axis_high_tready`` to a
             bank address); shift mode alike
electrical   slew over 320 ps on 35 pins at SS (worst 440 ps at
             ``u_threshold_splitter/_394_/A``), 1 at TT and FF; one pin
             over its capacitance limit at each corner (23.1 to 23.2 fF
             against 23.04 fF)
===========  ==============================================================

At 51 minutes: constrained, exceptions and sdc pass; clocks is open with
a clock slew of 233 ps at TT on ``u_high_fifo/out_select[4]/CLK`` (3
pins over 60 ps) and a port skew of 54.0 ps at TT and 58.4 ps at FF on
the stream output registers (71 and 107 of 1,076 over 50 ps). DRC was
then in its 485th window; routing, IR, levels and the record had not
reported.

At 57 minutes: DRC is open on the 553 of the die's 2,765 windows that the
deck ran: M4.W.3 (616 markers) and M5.W.3 (146) where the top's port pins,
48 nm wide, are an even multiple of the 24 nm minimum width (west and
south edges), and M5.AUX.3 (2, a bent M5 shape at 291.41 214.65 um);
166,357 markers in 18 rules that stock blocks break too are not judged.
The ECO cut only the crowded link pins; every port pin must be placed at
wire width by the pin stage. IR is open: 18.98% static drop on VDD (133
mV at ``place15410``, 305.4 339.9 um, by the north edge) and 3.11% on VSS
(at ``u_slice0``), against 2%; the cause of the VDD drop was not
analysed. Routing, levels and the record had not reported.
