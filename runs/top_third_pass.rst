.. ==========================================================================
.. top_third_pass.rst
.. Third full pass of the top: causes, fixes and sign-off
.. ==========================================================================

=====================
Top: Third Full Pass
=====================

1. Changes from the Second Pass
===============================

The sign-off of the second pass's final top (``runs/top_second_pass.rst``,
section 8) and its clock report gave the causes below. Each fix went into
one rebuild of the top from synthesis (commits ``fb9552a`` and
``284ae5a``); the slice was not rebuilt. A per-gate breakdown of the
second pass's final database (clock arrival of every top register at SS,
with the extracted parasitics) corrected one reading of the second-pass
record: the registers that arrived latest (551 to 636 ps) hang behind the
south-west copy of the readout gate, ``u_readout_gate/u_icg``, not behind
the north-west copy (530 to 554 ps).

=====================================  =====================================
Cause in the second pass               Fix
=====================================  =====================================
The collector's pair-select copies     Each copy is a register module of
were merged with ``slot_valid_q`` in   its own (``collector_select_copy``),
synthesis: ``keep`` on a packed array  which synthesis keeps as a level of
reached the wire, not the registers    hierarchy; the top netlist holds the
(setup -12.0 ps at SS)                 16 copies
                                       (``rtl/readout_collector.sv``)
One pad chain ahead of all of a        Pads per clock gate, ahead of its
region's gates: the FIFO trees         ``CLK`` pin, and per region for the
arrived at 414 to 506 ps, the          ungated trees
south-west readout tree up to 636 ps   (``flow/rockjumper/clock_tree.tcl``)
(block skew 221.4 ps, port skew
59.6 ps)
Registers of the north-west direct     Registers of a clock net that spans
tree on nets spanning 84 and 174 um    over 60 um are split into 25 um
(clock slew 87.9 ps at TT, 22 pins)    squares, each on a buffer of its own
The 24 nm trunk wire meets the 48 nm   The M5 tracks beside each slot pin
``core_clk`` pin of each slice with a  are kept free, and the last M5 run is
step (M5.AUX.3 at S1; S0, S2 and S3    drawn 48 nm wide up to the pin
had the same step, by the database's   (``flow/rockjumper/trunk.tcl``,
wires)                                 ``flow/rockjumper/eco_common.tcl``)
The hold round kept 10 ps: +3.4 ps at  15 ps margin, and slew repair after
FF in the flow, -1.14 ps flat; one     the hold buffers
slew pin at 368 ps behind a hold       (``flow/rockjumper/eco_hold.tcl``)
buffer
The ``core_rst_n`` budget to the       The budget applies only where the
slice pins named hierarchical pins     slice is its timing view
in flat timing (four warnings)         (``constraints/rockjumper.interface.sdc``)
=====================================  =====================================

A trial of the new tree stage on the second pass's placement (same
script, run in a folder of its own) put every gated tree's mean within
30 ps of the slice flops at SS, with all top registers between 525 and
610 ps in the stage's estimate, where the second pass's tree stage had
given 442 to 639 ps.

2. RTL Checks
=============

``signoff run signoff/rockjumper.toml --only lock,design,structure,bench,
coverage,rtl,crossings,mutants`` ran on the new RTL before the layout
(folder ``build/signoff/rockjumper_rtl3``): all eight checks passed,
``rtl`` on the second pass's final netlist, whose merged select register
is equivalent at the ports. The slice's sign-off, whose bench reads the
top's RTL, passed again on its unchanged layout (``runs/slice_signoff.rst``).
Top synthesis gave 29,166 cells (28,316 in the second pass): the 16 copies
and, in the merge behind them, one inverter for each of the 768 merge bits,
which ABC maps now that the select no longer comes from ``slot_valid_q``.

3. Flow
=======

The top ran from synthesis to GDS under make on 8 threads, 08:49 to 11:37,
with the ECO stage's setup round run separately afterwards (below) and the
final stage and GDS under make again (11:44 to 11:55). The
flow's own figures (extracted from detailed route on):

=====================  ==========  ==========  ==========  =========  =====
Stage                  Setup SS    Hold SS     Hold FF     Overflow   DRC
=====================  ==========  ==========  ==========  =========  =====
Placement              +2.4 ps     ..          ..          ..         ..
Tree, after repair     +0.5 ps     +14.4 ps    +12.0 ps    ..         ..
Global route           -44.5 ps    -33.2 ps    -7.5 ps     0          ..
Detailed route         -20.6 ps    -7.3 ps     -26.6 ps    ..         0
ECO, rerouted          -24.7 ps    -53.1 ps    -24.8 ps    ..         0
Hold round             -9.5 ps     +13.6 ps    +2.8 ps     ..         0
Setup round, final     +6.0 ps     +13.6 ps    +2.8 ps     ..         ..
=====================  ==========  ==========  ==========  =========  =====

The tree stage split seven register nets that spanned 61 to 179 um, and
padded each gate: 2 to 8 pads for the FIFO and readout gates, 9 to 12 for
the three ungated regions. At its end every group's mean stood within
-12 and +39 ps of the slice flops' mean at SS (the ungated north-west and
south-east groups, 23 and 37 registers, overshot by 33 and 39 ps, because
their first pad drives the whole group and is slower than the 20 ps that
the stage assumes).

The worst setup path from global route on is the low FIFO's output: a lane
select through the output mux to ``axis_low_tdata``, with the port's
550 ps budget. The FIFO trees now arrive with the other registers instead
of 60 ps early, which was the margin that these paths had had. The ECO's
repair brought it to +0.6 ps, and its full reroute from a fresh global
route to -24.7 ps. The hold round (margin 15 ps, 1,572 hold buffers, then
slew repair) ended at -9.5 ps, hold +13.6 ps at SS and +2.8 ps at FF.

A setup round with new cells (``repair_timing -setup``) stopped with
RSZ-0074 ("found route to 2 pins, expected 3") on a net that the hold
round had changed: the global route that the saved database gives that
net predates the change. The round was rewritten to change
threshold voltages only (``flow/rockjumper/eco_setup.tcl``): 21 cells on
the six paths within 10 ps and 3 drivers of slew pins moved one threshold
down, which keeps every pin and wire. Setup went from -9.3 to +6.0 ps at
SS, and hold did not change. This round ran on the hold round's database
outside make, as the fourth step of the ECO stage; the stage stamp was then
made anew from the committed scripts, and the final stage and GDS ran
under make. The hold round's script was restructured after its run, into
procedures that the setup round shares (``flow/rockjumper/eco_common.tcl``),
with its commands in the same order; it was not run again in that form.

The four slot pins' last M5 runs were drawn 48 nm wide from their via to
the pin, and the merged M5 of each pin and run in the final GDS is one
rectangle (checked with KLayout on ``build/rockjumper/6_final.gds``).

4. Own Checks on the Third-Pass Final Top
=========================================

``make checks`` on the final netlists, databases and parasitics of both
levels (12:04 to 12:40):

======================  ====================================================
Check                   Result
======================  ====================================================
Scan shift              PASS at both levels (top: 22 chains, 28,701 flops,
                        longest 7,876)
Four-state reset        PASS at both levels
Flat timing, func, SS   FAIL: setup -16.27 ps (6 endpoints,
                        ``axis_low_tready`` through its two hold buffers to
                        the low FIFO's lane selects), hold +22.31 ps
Flat timing, func, FF   PASS: setup +162.41 ps, hold +2.83 ps (-1.14 ps in
                        the second pass)
Flat timing, shift, SS  PASS: setup +69.05 ps, hold +22.31 ps; no warning
                        from the ``core_rst_n`` budget
Flat timing, shift, FF  PASS: setup +377.77 ps, hold +2.83 ps
Clock report            FAIL: insertion 661.2 ps at SS (limit 595), block
                        skew 165.0 ps at SS and 124.6 ps at FF (limit 100;
                        221.4 and 146.5 ps in the second pass), slice pins
                        spread 23.1 ps at SS (pass) and 25.6 ps at FF
                        (limit 25), each slice 45.5 ps (pass)
SLVT share              PASS: 11.96% of 177,193 cells
Utilization             FAIL: slice 52.10% (target 53%), widest pair channel
                        11.988 um (limit 12)
Idle power              PASS: 6.7% (4.390 of 65.154 mW)
======================  ====================================================

The flat ``tready`` paths are timed in the flow too, where they met (the
final's worst setup slack in the flow is +6.0 ps). The difference is the
port budget's reference: flat timing hangs the 550 ps input delay on a
slice flop's clock arrival (``u_slice3/u_accumulator/s1_counters[168]``,
599.2 ps at SS, in flat timing's setup report), the flow
on a top register's (``u_low_fifo/buffer_word[225]``, 575.6 ps), 23.6 ps
earlier.

The FIFOs' output registers arrive at 496 to 547 ps at SS in flat timing,
against a mean of 535 ps over every core register (470 ps against 529 ps
in the second pass). The late end of the block's spread is a handful of
the collector's registers: ``pair_data_q[646]`` arrives at 609 ps early
and 714 ps late (661 ps as the report's mean of the two). Its tree net,
``clknet_leaf_58_readout_clk_se``, held five registers over 179 um; the
tree stage's split gave the far group a buffer of its own, but that
buffer still hangs on the leaf's long wire (102.7 ps from the leaf
buffer's output to the split buffer's output at SS). Moving such a group
to the nearest leaf of the same gated tree, as the stage already does for
registers on branch nets, is the fix that the next pass should take.

5. Sign-off of the Third-Pass Final Top
========================================

``signoff run signoff/rockjumper.toml --record -j 8`` ran on the final top
of section 3 from 12:11 to 13:38. It ended with SIGNOFF FAIL: 28 checks
passed and routing failed, which had no pending row when the run began
(it has one now). Its figures are in ``runs/signoff.csv``.

===========  ===============================  ===============================
Check        Second pass                      Third pass
===========  ===============================  ===============================
slack        setup -12.0 ps at SS in func     met in every mode and corner:
             mode (2 endpoints); hold met     setup +4.5 ps, hold +2.8 ps
electrical   1 slew pin at SS (367.8 ps)      0 pins over; worst slew
                                              318.5 ps at SS (limit 320)
clocks       clock slew 87.9 ps at TT (22     pass: clock slew 55.5 ps at TT
             pins), port skew 59.6 ps at SS   (0 of 7,965 pins over 60), port
                                              skew 36.0 ps at SS, 33.8 ps at
                                              TT, 32.3 ps at FF (0 of 1,600
                                              port registers over 50)
drc          M5.AUX.3 2 at S1's clock pin     pass (258 rules; the 216,370
                                              markers of 17 rules that stock
                                              blocks break too are not
                                              judged)
ir           VDD 1.98%, VSS 1.93%             VDD 1.98%, VSS 1.93%
levels       slice report older than the RTL  pass
routing      pass                             FAIL: 36 markers on M5 at the
                                              four slot clock pins (below)
===========  ===============================  ===============================

Every other check passed: lock, size, structure, design, equiv, rtl,
bench, coverage, crossings, gatesim, placement, mutants (27 of 30, control
19 of 20), parasitics, corners, lvs, grid, macros, constrained,
exceptions, sdc, power (237.3 mW) and goals.

The routing check reads the database with the slice's abstract, where
``core_clk`` is the 24 nm centre strip of the drawn 48 nm pin (the
abstract is narrowed so that the router finds an access point,
``runs/top_route.rst``). The run that the ECO draws at 48 nm to make run
and pin one rectangle in the GDS therefore meets the abstract with a
step, enters the slice's obstruction by 22 nm (8 Short, 12 Rect_Only),
and stands 12 nm from the routing obstructions that kept the tracks beside
it free (8 Metal_Spacing, 8 end-of-line keep-out). The GDS deck passes at
the same places. The trade between the two views cannot be settled at the
top: the slice's ``core_clk`` pin must be drawn at the wire's 24 nm, so
that abstract and layout agree and no run needs widening.

6. Open Items and Next Steps
============================

Open, each in ``signoff/pending``: the routing check at the four slot
pins (section 5); flat setup -16.27 ps at SS (section 4); insertion
661.2 ps, block skew 165.0 ps at SS and 124.6 ps at FF, and slice pins
25.6 ps at FF (section 4); the slice's routed utilization 52.10% against
53% (``runs/utilization.rst``).

Next steps, in the order that the reports give them:

- Slice: draw ``core_clk`` at 24 nm, rebuild the slice and its views, and
  take the widening and its obstructions out of the top's flow; the
  slice's outline can then be tightened to 53% in the same rebuild.
- Tree stage: move a far group of a wide register net to the nearest
  leaf of its own gated tree instead of a buffer on the long wire, and
  add the pads of each round in smaller steps (the small ungated groups
  overshot by 33 and 39 ps).
- Port budgets: the low FIFO's ``tready`` path to its lane selects takes
  two hold buffers from the port's zero minimum delay; flat timing puts
  its budget on a slice flop 23.6 ps later than the flow does. The flow
  should time the port budgets against the same reference as flat timing,
  or keep that much margin on these paths.
- The ECO stage's first round reroutes from a fresh global route and
  moves wire delays by up to 25 ps; the later rounds reroute on kept
  guides, but their database keeps no global route for the nets that
  they change, which rules out a repair with new cells after them
  (RSZ-0074).
