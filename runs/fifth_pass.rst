.. ==========================================================================
.. fifth_pass.rst
.. Fifth pass: 53% outline, ready path, APB fix, top tree
.. ==========================================================================

===========
Fifth Pass
===========

1. Changes
==========

The specification's outline goals (slice at most 22,940 um2, top box at
most 273,400 um2) joined the locked limits, and the fourth pass missed
both (23,138 and 275,327 um2) as well as the slice's 53% utilization
(52.10%). The pass rebuilt both levels with these changes.

==========================  ================================================
Item                        Change
==========================  ================================================
Slice outline               sized from the routed area that the fourth pass
                            measured (cells, taps and macros, 11,639 um2)
                            at 53% on the nearest row pair: 184.68 x
                            123.12 um (was 186.30 x 124.20 um)
Slice ``core_clk`` driver   ICGx4 (LVT), the top's slot gate, in the
                            slice's constraints and port entries (BUFx4)
Slice ECO                   every signal wire routed again on the kept
                            guides when a cell changed (section 2)
Stream FIFO                 ``tready`` ends in the pop registers, with a
                            one-cycle lookahead (section 3)
APB bridge                  no transfer starts in the cycle in which the
                            APB reset state falls (section 3)
Top tree                    gated-group moves and measured pads of the tree
                            trial, ICGx4 slot gates, trunk at double width
                            and spacing, top gates beside their roots and
                            clocked from their taps (section 4)
==========================  ================================================

2. Slice at 53%
===============

The slice ran through ``make slice_views slice_gds`` in a build folder of
its own. Its stages, at SS with 5% OCV (hold at FF):

=================  ==========  ==========  =========  =====
Stage              Setup SS    Hold SS     Hold FF    DRC
=================  ==========  ==========  =========  =====
Tree               +116.3 ps   +20.7 ps    +7.8 ps    ..
Global route       +73.5 ps    +26.2 ps    -3.4 ps    ..
Detailed route     +71.6 ps    -4.3 ps     -10.6 ps   0
ECO, extracted     +79.7 ps    +15.6 ps    +1.9 ps    0
=================  ==========  ==========  =========  =====

The ECO's first form rerouted only the nets whose pins changed and the
nets of the cells beside each new one. With two hold buffers it stopped in
the second repair iteration of the detailed router on a pin that no change
touched::

    [ERROR DRT-1231] Pin u_readout/tag_valid\[5\]$_SDFF_PP0_/SE does not have access point

The stage now routes every signal wire again on the kept guides whenever
a cell changed, as the top's ECO does, and it ran clean in about 25
minutes. The routed slice reads 53.04% (standard cells 4,516.2 um2, taps
101.1 um2, macros 7,022.4 um2 over a core of 181.44 x 120.96 um), and its
die area is 22,738 um2.

The slice's sign-off first failed its ``sdc`` check, because the first
``[[timing.port]]`` entry that matches a port binds, and the default entry
(BUFx4) stood ahead of ``core_clk``'s. With the entry moved ahead it
passed, and a full run with ``--record`` gave SIGNOFF PASS, 28 checks
(``build/logs/signoff_slice_record.log``), setup +79.7 ps and hold +1.9
ps. The hold figure is below the fourth pass's +4.9 ps. In that pass's
flat timing the slices' own worst hold was no worse than alone (+5.0 ps),
so the slice was not rerun with a hold margin.

3. RTL Changes
==============

Stream FIFO ready path
----------------------
Flat timing of the fourth pass failed by 16.27 ps at SS on the low FIFO's
lane select registers from ``axis_low_tready``, while the top's own
sign-off passed. The two disagree because the port budgets count from the
register nearest the mean clock arrival: timed flat, with the slice flops
among the registers, that reference stands 23.6 ps later than where the
slices are timing views. The 550 ps input budget ended in about 32
register enables, reached through hold buffers, with no room for that
difference.

``rtl/stream_fifo.sv`` now registers the transfer (``popped``, with a copy
for each 32-bit lane), and the pointer, valid bits and lane selects apply
it one cycle late, while the head is read through the pop register.
``tready`` reaches only the D inputs of the nine pop registers, through
one gate. The port behaviour is cycle for cycle unchanged: ``make
formal_fifo`` proves the new module equal to the old one at every port and
bank input (k-induction on z3, depth 2, with the banks cut out and the
clock gates open), and failed at step 5 on a copy with the rotation
reversed. Bench, coverage and mutants passed on the new RTL.

APB bridge after an APB reset
-----------------------------
A new bench run (``test=apb_first_cycle``) resets the APB side eight
times in mid-traffic and starts a write in the first ``apb_clk`` cycle
after each release. Plain RTL simulation passed. With the bench option
that shows each change of the bridge's request and APB reset synchronizers
at once or one core cycle late (``+sync_skew=SEED``), the first transfer
ended with ``apb_pslverr`` and lost its write in 82 of 320 resets over
seeds 1 to 40::

    ERROR 4244.500 ns (core cycle 4245): apb reset 5: first transfer (write of 0x00690801 to CONFIG) ended with apb_pslverr 1

The request toggle and the APB reset state changed on the same
``apb_clk`` edge, and through their separate synchronizers the core side
could see the request during its reset hold. The bridge now starts no
transfer in the cycle in which its reset state falls. With the change,
``signoff run --only lock,design,bench,coverage,mutants`` passed: bench
20 of 20, coverage with the seeded runs (seeds 1, 2 and 6) passing, and
mutants 27 of 30 and 19 of 20.

4. Top Tree
===========

The tree stage took the tree trial's changes (``runs/top_tree_trial.rst``):
far groups of wide gated nets move to a leaf of their own gate, and the
pad rounds use measured delays. The M5 obstructions beside the slot pins
and their comment are gone. New in this pass:

- The slot gates are ICGx4 (LVT). At the tree stage the gate stage took
  38 ps at SS (85 ps with ICGx1 on the fourth pass).
- Every trunk net except the three region taps is routed at twice the
  width and spacing (``create_ndr``, ``assign_ndr``).
- The tree is legalized before anything else moves. The tree builder had
  placed the low FIFO's root buffer and its gate side by side over a FIFO
  bank, and legalization put them 69 um apart: the gate's ICGx1 took 116
  ps into that wire at SS, and the FIFO's registers came 152 ps after the
  slice flops. Each top gate now moves beside its legalized root buffer
  and is fixed there.
- A third try clocked each top gate straight from its region's tap,
  ahead of the tap's own tree, whose levels had put the FIFO and readout
  trees 34 to 46 ps behind the slice flops at the tree stage. Global route
  undid it (below), and the gates stay on their taps' trees.

The tree stage was run three times on the same placement, each time
stopped after reading its report or its global route. Arrivals at SS
with placement parasitics (clock wires at M6's resistance), against the
slice flops' mean of 459.3 ps:

====================================  ==========  ==========  ==========
Tree stage                            Top min     Top mean    Top max
====================================  ==========  ==========  ==========
Trial changes, ICGx4, NDR             430.8 ps    480.6 ps    663.0 ps
Gates beside their roots              439.6 ps    471.7 ps    554.8 ps
Gates clocked from the taps           432.1 ps    465.5 ps    546.4 ps
====================================  ==========  ==========  ==========

The slot pins spread 2.8 ps at SS and 2.4 ps at FF in that estimate.

Global route moved the top's trees later than the estimate. With
global-route parasitics the slot pins spread 9.0 ps at SS and 9.6 ps at FF
(fourth pass, final: 23.1 and 25.6 ps), and the slice flops' mean came to
467.1 ps, but the top's registers came to a mean of 496.5 ps and a latest
of 616.0 ps. By group (SS, with the gate or tap that drives it):

====================================  ======  ========  ========  ========
Group                                 Flops   Min       Mean      Max
====================================  ======  ========  ========  ========
north-west tap, direct                47      463.5     472.4     498.1
south-east tap, direct                39      462.1     471.9     504.0
south-west tap, direct                762     471.1     485.6     507.1
readout gate, south-west              1,158   478.6     493.2     550.3
readout gate, north-west              1,909   465.3     475.0     484.4
readout gate, south-east              1,885   482.8     492.0     506.6
high FIFO, buffer gate                202     508.1     509.7     510.7
high FIFO, main gate                  845     483.7     505.8     537.9
low FIFO, buffer gate                 202     496.4     497.8     499.2
low FIFO, main gate                   845     535.5     559.5     616.0
====================================  ======  ========  ========  ========

The FIFO trees gained 50 to 60 ps from the estimate, the others 15 to 30
ps. The low FIFO's main tree is both late and wide (80 ps from its first
to its last register), and it alone breaks the insertion limit (595 ps)
in this estimate. The pads are sized at the tree stage on placement
parasitics, so a group that global route slows keeps every pad that it
was given.

Those figures are from the third try. The long tap wires caused most of
it: the south-west tap's last trunk inverter drove 75 fF, and its wire to
the low FIFO's gate, 230 um away and routed as a leaf net on the signal
layers, took 170 ps at SS. A leaf buffer of the same tree took 115 ps into
its scattered registers. The second try, with the gates beside their root
buffers on the taps' trees, was then taken through global route in a build
folder of its own (4 threads), with these results against the third:

==============================  ============  ============
Global route, SS                Third try     Second try
==============================  ============  ============
Setup after repair              -34.0 ps      -19.3 ps
Hold after repair, SS / FF      -69.6 / -16.4 -36.0 / -2.8
Top registers, min              462.1 ps      455.3 ps
Top registers, mean             496.5 ps      491.1 ps
Top registers, max              616.0 ps      584.2 ps
Slice flops, mean               467.1 ps      467.0 ps
Slot pin spread, SS / FF        9.0 / 9.6 ps  9.0 / 9.6 ps
==============================  ============  ============

The third try's detailed route was stopped, and the pass went on from the
second try's global route: its tree and global-route databases and logs
(4 threads) were copied into the pass's build folder with the stage
stamps that ``make`` computes for the committed scripts, so ``make``
continued at detailed route. That detailed route is the subject of
section 5, after which the top was rebuilt from the tree stage by
``make`` at 8 threads.

5. Trunk Rule and Detailed Route
================================

Detailed route of the second try did not converge. After 14 optimization
iterations it still held 146 violations, nearly all of one kind::

    Viol/Layer          M4     M5
    Metal Spacing        1      1
    Rect Only           18    126

The fourth pass, with the trunk at the default rule, routed clean in five
iterations, and the CTS root nets, which carry a double-spacing rule,
raise no such marker. The double width of the trunk rule is the cause:
wide M4 and M5 wires with jogs form shapes that are not rectangles. The
run was stopped, the trunk rule was cut to twice the spacing alone
(``flow/rockjumper/trunk.tcl``), and ``make`` restarted the top at the
tree stage with 8 threads, from the same placement. A form that put the
trunk back at the default rule in the ECO was committed and reverted
before use, because it would have left the tree stage's rule in place.

6. Top at Twice the Spacing
===========================

The rebuild from the tree stage gave, against the second try (whose
trunk had twice the width as well):

==============================  ===============  ===============
Stage, SS                       Width and space  Space only
==============================  ===============  ===============
Tree: slot gate inputs          196.7-199.1 ps   229.6-233.5 ps
Tree: slice flops, mean         459.3 ps         494.9 ps
Tree: top registers, max        554.8 ps         566.8 ps
Global route: slot pin spread   9.0 / 9.6 ps     18.3 / 18.2 ps
Global route: setup             -19.3 ps         -23.2 ps
Global route: hold SS / FF      -36.0 / -2.8 ps  -36.0 / -6.9 ps
Global route: slice flops, mean 467.0 ps         509.5 ps
Global route: top registers     455.3-584.2 ps   498.8-607.9 ps
==============================  ===============  ===============

At the default width the trunk is about 35 ps slower to the slot gates,
and its branches about twice as far apart, so the whole tree comes later
and the top's latest registers pass the 595 ps insertion limit at global
route. Every routing layer from M2 to M7 carries the RECTONLY rule in the
kit's technology LEF, so a wider trunk needs another form (stronger trunk
stages, or fewer of them), not a wider wire. The run went on to detailed
route and the ECO; its figures follow when it ends.

7. Open Items and Next Steps
============================

- Clock targets. At global route the slot pins spread 18 ps (limit 25),
  but the top's registers reach 607.9 ps (insertion limit 595) and spread
  109 ps, with the low FIFO's main tree latest and widest. The pads are
  sized on placement parasitics, while global route slows the FIFO trees
  by 50 to 60 ps and the others by 15 to 30 ps. The next step measures the
  groups on global-route parasitics in the global-route stage and removes
  or adds pads there, speeds up the trunk with stronger stages rather than
  wider wires, and gives the low FIFO's main tree a shallower structure.
- Flat timing, the clock report, utilization and sign-off of the top have
  not run on this pass; the rows of ``signoff/pending`` still hold the
  fourth pass's figures.
- Mutant 21 of the top is unsettled, and 22 and 107 survive
  (``runs/mutants.rst``).
