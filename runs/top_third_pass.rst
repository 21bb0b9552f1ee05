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

The top ran from synthesis to GDS under make on 8 threads, 08:49 to 11:28,
with the ECO stage's setup round run separately afterwards (below). The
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
RSZ-0074 on a net that the hold round had changed: the saved database
holds no global route for those nets. The round was rewritten to change
threshold voltages only (``flow/rockjumper/eco_setup.tcl``): 21 cells on
the six paths within 10 ps and 3 drivers of slew pins moved one threshold
down, which keeps every pin and wire. Setup went from -9.3 to +6.0 ps at
SS, and hold did not change. This round ran on the hold round's database
outside make, as the fourth step of the ECO stage; the stage stamp was then
made anew from the committed scripts, and the final stage and GDS ran
under make.

The four slot pins' last M5 runs were drawn 48 nm wide from their via to
the pin, and the merged M5 of each pin and run in the final GDS is one
rectangle (checked with KLayout on ``build/rockjumper/6_final.gds``).
