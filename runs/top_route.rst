.. ==========================================================================
.. top_route.rst
.. Global route of the top and the detailed-route blocker
.. ==========================================================================

=================
Top: Routing
=================

1. Global Route
===============

The top with its clock trunk and register trees (``runs/top_clock.rst``)
was routed globally on M2 to M7, clocks on M5 to M7, with a layer
adjustment of 0.25. It ended with no overflow on any layer and 873,144 um
of wire::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2851565        429679           15.07%             0 /  0 /  0
    M3             3617521        344723            9.53%             0 /  0 /  0
    M4             2767271        320248           11.57%             0 /  0 /  0
    M5             2790775         86572            3.10%             0 /  0 /  0
    M6             1881308        221756           11.79%             0 /  0 /  0
    M7             1888314           541            0.03%             0 /  0 /  0

The globally routed top is pictured in ``runs/rockjumper_top_global_route.png``
(S0 and S1 north-west, S2 and S3 under the notch, the FIFO banks in the
south-west quarter, the power grid in red).

Unlike the slice, the top lost setup on the router's wires: the worst
path, from a collector register near S2 to a pair register in the
southwest quarter, read -134 ps against -2 ps at the tree stage. The
top's global-route stage (``flow/rockjumper/global_route.tcl``) therefore
repairs setup as well as slew and hold. The flow's timing before and
after that repair is listed below.

==============  =====================  =====================
Figure          Before repair          After repair
==============  =====================  =====================
Setup WNS, SS   -134.4 ps (232)        -20.3 ps (56)
Setup WNS, FF   +76.9 ps               +129.6 ps
Hold WNS, SS    -44.4 ps (36)          -12.9 ps (3)
Hold WNS, FF    -43.4 ps (425)         -49.2 ps (41)
==============  =====================  =====================

The repair found 1,041 slew violators at the 25% margin (1,367 buffers)
and 201 setup endpoints. Hold repair ran for 28 minutes on 1,804 endpoints
and inserted one buffer::

    [INFO RSZ-0046] Found 1804 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 1 hold buffers.

The worst hold endpoints are the link inputs of S0 (``u_slice0/rx_word``):
the top times them from the rx clock pin, where no top register sits,
while the slice captures them behind its own rx tree (about 136 ps at FF).

2. Detailed Route
=================

Detailed routing stopped in pin access::

    [ERROR DRT-0073] No access point for u_slice2/core_clk (rockjumper_slice).
    [ERROR DRT-0073] No access point for u_slice0/core_clk (rockjumper_slice).

The same two pins fail in ``pin_access`` alone on every database from the
pins stage on, while S1 and S3, with the same view, pass. The attempts,
each on a copy of a database, are listed below. None changed the result.

========================================================  ==============
Attempt                                                   Database
========================================================  ==============
Slot gate of S0 moved 5.4 um east and 2.7 um south        5_1_grt
Clock layers M4 to M7 in place of M5 to M7                5_1_grt
Every slot shifted by one M5 track (48 nm)                5_1_grt
Every slot shifted by nine M5 tracks (432 nm)             5_1_grt
S0 and S2 shifted by 144 nm, to S1's offset on M4 to M7   2_3_pins
Via-in-pin layers M5 and M6                               5_1_grt
At least one access point (``-min_access_points 1``)      5_1_grt
Via access layer M6                                       5_1_grt
Every cell within 6 um of the two pins removed            5_1_grt
Top power grid removed                                    5_1_grt
The two pins taken off their nets for the route           5_1_grt
========================================================  ==============

The last attempt shows that the router needs an access point on every
pin of a block, connected or not. The slice's abstract covers M5 and M6 of
the whole slice with one obstruction (``-bloat_occupied_layers``), which
leaves the pin reachable only from below on its own track. Why that holds
for S1 and S3 and not for S0 and S2 is not known. With the same bloated
abstract, the pins-stage database read back from DEF fails the same way.
An abstract with exact obstructions (``write_abstract_lef`` without
``-bloat_occupied_layers``, 47,405 shapes) was tried on that DEF; its pin
access was stopped by the run's 20-minute time-out before it finished,
and a second run on 12 threads was stopped after 30 minutes, still in the
same step, so the result is not known.
That abstract is the next attempt, with the top rebuilt from synthesis on
it.


3. Cause of the Pin-Access Failure
==================================

A reduced test settled it: a DEF of the pins-stage top with the four
slices alone and their nets, run through ``pin_access`` with the slice's
abstract, takes seconds. In it S0 and S2 fail as in the full top; with S1
alone in the DEF, S1 fails too; with every slot shifted by 16 nm, S1 and S3
fail and S0 and S2 pass. So the failure is the pin's, not the slot's, and
which copies fail follows only the order in which the router computes its
classes of instances.

The slice places ``core_clk`` with a pin of 48 x 576 nm on M5, twice the
layer's wire width, and every other signal pin at 24 nm. Under the
abstract's one M5 obstruction, the router finds no legal access point on the
wide pin. With the pin's rectangle in a copy of the abstract cut to the
24 nm strip on its centre line (its M5 track), the same test passes for all
four slices, and so does the full top read back from DEF with that copy.

The slice's view writer (``flow/rockjumper_slice/write_views.tcl``) now
presents every signal pin wider than its layer's wire as the wire-wide
strip on its centre line, inside the drawn shape; the layout keeps the full
pin. Only ``core_clk`` is affected. The three timing views came out
byte-identical. The top is rebuilt on that abstract from synthesis on.

Not done for the top because of this: detailed route, the ECO, fill, GDS,
extraction, the full ``signoff run``, flat timing, the clock report on the
routed top, and the own checks on its final netlist.


4. Bank Clocks and the tready Window
====================================

The rebuilt top's tree stage was run twice on the same placed database.
The first run gave each FIFO bank's clock pin a chain of three light
buffers from the net that feeds its nearest leaf, in place of the leaf
itself, so that the bank clock would scale with the corner like the
register tree. The chain's first buffer hangs on that net's 70 um of wire
from its driver and took 114 ps at FF: after the tree stage hold read
-53.7 ps at FF (40 endpoints, all bank inputs), and at global route,
before repair, -138.1 ps, against -43.4 ps with the bank pin on the leaf.
Its hold repair made no progress in 15 minutes and was stopped. The
second run, with the bank pins on their nearest leaf as before, gave
setup +0.1 ps and hold -39.1 ps at FF (59 endpoints) after the tree
stage's repair, and was kept.

Variants measured on the first run's database with placement parasitics
(the bank pin on the feeding net itself, after one, two or three chain
buffers) moved the bank inputs' worst hold at FF between -14.5 and
-45.4 ps and their worst setup at SS between -55.3 and -10.5 ps in the
opposite sense; none met both. The bank address, chip enable and write
enable depend on ``axis_*_tready`` through the read-issue logic
(``rtl/stream_fifo.sv``, "Read issue"), and the port's budget (550 ps
outside, 0 ps minimum) leaves these paths a window narrower than the
clock's spread between corners: at the tree stage 37 of the 59 hold
paths at FF start at ``axis_low_tready`` or ``axis_high_tready``,
three at the FIFOs' read pointers and 19 on scan shift paths. Closing
the window needs a third output register, so that tready enters no
bank input; that is an RTL change, not made in this pass.


5. Detailed Route of the Rebuilt Top
====================================

On the abstract with the narrowed clock pin, pin access found a point on
every pin, and detailed routing of the top took 41 minutes on 8 threads.
The first pass left 12,101 markers; after 64 passes 110 remained, all on
M5 in one strip at the notch's south edge (x 694.3 to 697.0 um, y 174.18
to 174.42 um) between the link pins of S3: 44 metal spacing and 66
rect-only markers. Those pins are 48 nm wide and stand two tracks apart,
so a wire on the track between two of them is 12 nm from each. No
antenna violations were found. Extracted timing of the routed top:

==============  ===========================
Figure          Detailed route, extracted
==============  ===========================
Setup WNS, SS   -66.1 ps (34 endpoints)
Setup WNS, FF   +143.6 ps
Hold WNS, SS    -61.3 ps (27 endpoints)
Hold WNS, FF    -49.5 ps (415 endpoints)
==============  ===========================

The worst setup endpoints are the high FIFO's read-issue registers
(``buffer_bank``, ``read_pointer``, ``out_valid``), reached from
``axis_high_tready``, and the collector's pair registers.

The slice's ECO stage, run on this database, stopped after 4 minutes of
routing with DRT-1231 on ``u_readout_collector/slot_data_q[474]``, a cell
that the repair had not touched. The top now has an ECO stage of its own
(``flow/rockjumper/eco_route.tcl``). It repairs slew, then setup (23
endpoints, -66.1 ps to +1.0 ps on the flow's figures), then hold (423
endpoints at the start, 196 buffers, -61.3 ps to -39.5 ps: what is left
starts at ``axis_*_tready``, section 4). It cuts each port pin that has
another port pin within two tracks to the wire-wide strip on its centre
line: 134 pins, the links of S2 and S3. The pin stage still places the
link pins 48 nm wide; the next rebuild should place them narrow there.

Its first version rerouted the changed nets and their neighbours
incrementally. The router stopped again with DRT-1231 on the same
collector flop; with the wires of the nets around that flop removed, the
second attempt ran 50 minutes and then stopped in post-processing with
``checkConnectivity`` on ``apb_clk`` (DRT-0206), after its third pass
had left 2,684 markers. The stage now routes every signal net again from
a fresh global route after the repair, as the detailed-route stage does.


6. ECO of the Routed Top
========================

The top's ECO stage, with the full reroute, ran 52 minutes on 8 threads.
It repaired slew, setup and hold on the routed parasitics, cut the 134
crowded link pins, and routed the top again: the router ended with no
violation and no antenna violation. Its extracted timing, against the
routed top before it::

    Routed, before the ECO
    check  corner        WNS          TNS  failing
    setup  slow        -66.1      -1095.0       34
    hold   slow        -61.3       -276.0       27
    hold   fast        -49.5      -5090.8      415

    After the ECO, extracted
    check  corner        WNS          TNS  failing
    setup  slow        -53.5       -226.8       15
    hold   slow        -48.8       -332.5       19
    hold   fast        -67.1      -1609.4       56

Hold at FF got worse in the end because the full reroute came after the
hold repair. The final stage then stopped in its placement check on six
overlaps: the setup repair had resized cells that the stage keeps locked
during legalization, and a grown cell overlapped its neighbour. Resized
cells are now unlocked for the legalization as well, and the stage was
run again.
