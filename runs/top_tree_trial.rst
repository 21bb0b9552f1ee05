.. ==========================================================================
.. top_tree_trial.rst
.. Trial of a new tree stage and setup round on the top
.. ==========================================================================

=====================
Top: Tree Stage Trial
=====================

1. Changes
==========

The trial took the third pass's placement (``runs/top_third_pass.rst``)
through a changed tree stage and ECO. Its scripts are commits ``5e5edc5``
and ``8fc1cfc`` on the branch ``tree-groups``, and its database stays in a
build folder of its own. They were not merged, because the ECO stage
failed (section 3). ``runs/top_tree_trial.patch`` holds the change, made
by ``git diff fe0b0c2 8fc1cfc -- flow``.

=====================================  =====================================
Cause in the third pass                Change in the trial
=====================================  =====================================
The far groups of two wide readout     A far group of a gated tree moves to
nets hung on a buffer at the end of    the nearest leaf of the same gate
a long wire and arrived at up to       within 20 um, and other groups keep
661.2 ps at SS (insertion limit 595,   a buffer of their own
block skew 165.0 ps)
The ungated north-west and south-east  The first round adds 60% of the pads
groups overshot by 33 and 39 ps, one   that 20 ps each would take, and later
round of 20 ps steps                   rounds use the group's own measured
                                       delay per pad, held to 15 to 30 ps
The setup round's walk began at the    The walk starts behind the endpoint,
endpoint's own pin and stopped at its  and cells with under 20 ps of hold
register, so it changed cells only on  slack keep their threshold
paths to output ports
Flat setup -16.27 ps from              Paths from the two ready inputs take
``axis_low_tready``                    the swap within 30 ps
=====================================  =====================================

The trial also left out the M5 obstructions beside the slot pins, which
the slice's narrowed pin makes needless.

2. Tree Stage and Route
=======================

Thirteen far groups of six wide nets moved to leaves of their own gate,
2.8 to 18.2 um from the group's centre. The two ungated nets of the
north-west region have no other leaf of their region and were buffered
as before. The rounds of pads left every group within -12.4 and +21.5 ps
of the slice flops' mean at SS (third pass -12 and +39 ps): the ungated
north-west and south-east groups came to -11.3 and -7.6 ps, and the
north-west readout gate, whose measured pad delay gave six pads against
five, to +21.5 ps.

The first form of the pad rounds used the measured delay without bounds.
The south-east readout gate's first pad measured 5.8 ps beside the seven
pads of its region's direct tree, which unload the tap that feeds the
gate. Six more pads then put the gate 100 ps late, and timing repair
stopped with RSZ-0060 (maximum buffer count). The bounds of 15 to 30 ps
were added before the run below.

The flow's figures, against the third pass:

=====================  ===================  ===================  ========
Stage                  Setup SS             Hold SS / FF         Overflow
=====================  ===================  ===================  ========
Tree, after repair     -0.4 ps (+0.5)       +14.4 / +13.6 ps     ..
Global route           -18.9 ps (-44.5)     -13.8 / -5.7 ps      0
Detailed route         -33.0 ps (-20.6)     -24.9 / -16.8 ps     0 DRC
ECO, rerouted          -26.0 ps (-24.7)     -39.1 / -16.1 ps     0 DRC
Hold round             -139.8 ps (-9.5)     -38.9 / +2.7 ps      0 DRC
=====================  ===================  ===================  ========

3. Failure in the ECO
=====================

The hold round (1,932 hold buffers, third pass 1,572) broke setup on the
high FIFO's ready path. Its worst path after the round:

.. code-block:: text

   Startpoint: axis_high_tready (input port clocked by core_clk)
   Endpoint: u_high_fifo/popped$_SDFF_PP0_
     579.1  579.1   clock network delay (propagated)
     550.0 1129.1 ^ input external delay
      87.7 1252.5 ^ u_high_fifo/hold25160/Y (BUFx2_ASAP7_75t_R)
      76.6 1329.0 ^ u_high_fifo/hold24473/Y (BUFx2_ASAP7_75t_R)
      48.9 1440.1 ^ u_high_fifo/hold24474/Y (BUFx2_ASAP7_75t_R)
      50.7 1490.7 ^ u_high_fifo/hold25155/Y (BUFx2_ASAP7_75t_R)
      62.4 1604.8 ^ hold24475/Y (BUFx2_ASAP7_75t_R)
     534.2 1534.2   clock network delay (propagated)
    -139.8   slack (VIOLATED)

The round put five buffers into the stem of ``axis_high_tready``, which
feeds the FIFO's output control registers. Those arrive from 492 ps at SS
(``out_valid[2]``), 87 ps before the port's reference register
(579.1 ps), so the stem has less setup room than in the third pass, where
these paths met. The hold round's repair runs without wire parasitics
(EST-0027 in its log, in the third pass as well). Which hold endpoints
called for the buffers was not traced.

The setup round then stopped with an abort (signal 6, a failed bounds
check in a vertex table lookup) after six cell swaps. It was run again
outside make on a copy of the hold round's database, and aborted at the
same swap. The round had read each path's pins after the swaps on the
paths before it, and the hold slack query between swaps updates timing.
With every path read before the first swap (commit ``8fc1cfc`` on the
branch), the round ran to its end on the same copy: 160 cells swapped,
145 of them in two rounds within 10 ps and 12 on the ready inputs' paths
(hold slack kept at least 20 ps on each). Its figures:

=====================  ==========  ==========  ==========
Database copy          Setup SS    Hold SS     Hold FF
=====================  ==========  ==========  ==========
After the hold round   -139.8 ps   -38.9 ps    +2.7 ps
After the setup round  -2.9 ps     -38.9 ps    +2.7 ps
=====================  ==========  ==========  ==========

Three of the high FIFO's ``out_valid`` registers stay within 3 ps of
setup, and ``u_slice1/rx_word[63]`` misses hold by 38.9 ps at SS after the
hold round's reroute. Neither the final stage nor sign-off ran on this
copy.

4. Next Steps
=============

- Trace the hold endpoints behind the ready inputs, and keep the FIFO's
  output control registers near the port reference (a tree group of
  their own), or the hold buffers off the shared stem.
- Find why ``u_slice1/rx_word[63]`` loses hold in the hold round's
  reroute, and why that round's repair reports no parasitics (EST-0027).
- The trial's tree changes reached global route with less setup and hold
  violation than the third pass and no overflow, and they stay the
  starting point for the clock targets (block skew, insertion).
