.. ==========================================================================
.. clock_report.rst
.. Core clock arrivals, planned and measured
.. ==========================================================================

=====================
Clock Report
=====================

1. Method
=========

The clock report is part of the hand-off. ``scripts/clock_report.py``
reads the arrivals that the flat timing runs of ``func`` mode write at SS
and FF (``results.tsv``, see the flat timing record) and the planned
arrivals of the physical design (``flow/rockjumper/clock_plan.csv``, with
the columns ``point``, ``planned_ss_ps`` and ``planned_ff_ps``). It writes a
text table and fails if a limit is broken or an expected point is missing
from the measurement or from the plan.

Every arrival is the mean of the early and the late arrival of the rising
edge (5% OCV derates), counted from the edge at the ``core_clk`` port. It
includes the SDC's driving cell at the port, which the port's net carries
(5.4 ps at SS to the top's root buffer), so the insertion delay is
slightly pessimistic. The points and limits are
listed below.

=====================  ======================================================  ========
Point or figure        Measured at                                             Limit
=====================  ======================================================  ========
slot_gateN             clock input of ``u_slot_gateN`` (end of the trunk)
slot_gate_outN         output of ``u_slot_gateN``
slot_pinN              leaf clock inputs right behind ``u_sliceN/core_clk``
top_flops              mean of the top's ``core_clk`` flops
slice_flopsN           mean of the flops of ``u_sliceN``
other gates            clock input and output of every other top gate
                       (``u_readout_gate``, the FIFO gates)
insertion delay        latest ``core_clk`` flop, top and slices                595 ps
block skew             latest less earliest ``core_clk`` flop                  100 ps
slice skew             the same within each slice                              80 ps
slice pin spread       latest less earliest slot pin                           25 ps
=====================  ======================================================  ========

A slice clock pin is a hierarchical pin, which has no timing node of its
own, so the leaf inputs right behind it stand for it. They are the same two
buffers in every copy, so the spread between the four pins is exact. SRAM
clock pins are listed apart and are held to no limit. No SDC of either
level sets ``set_max_transition -clock_path``, so clock-pin slew is not
reported. The script checks this in the SDCs and fails if such a limit
appears.

2. Command
==========

After the two ``func`` runs of the flat timing::

    python3 scripts/clock_report.py \
        --ss build/flatsta/rockjumper_func_SS/results.tsv \
        --ff build/flatsta/rockjumper_func_FF/results.tsv \
        --plan flow/rockjumper/clock_plan.csv --out build/flatsta/clock_report.txt

3. Routed Slice Alone
=====================

With no top tree yet, the report was developed on the routed slice alone
(``--slices`` with no instance), whose flops are counted from the slice's
own ``core_clk`` port. A provisional plan with the slice tree's 271 ps (SS)
stood in for the physical design's file. The figures of the final slice
(``build/rockjumper_slice/6_final.v`` and ``6_final.spef`` of 16:09, the
same as the route of 15:48) are listed below. On the route of 14:35,
sign-off's own run gave a mean of 247.35 ps and a skew of 42.35 ps at SS,
against 247.4 ps and 42.3 ps from this script.

==============================  =========  =========  ==========
Figure                          SS (ps)    FF (ps)    Limit (ps)
==============================  =========  =========  ==========
Flops (4,068), earliest         230.7      136.1
Flops, mean                     247.4      146.7
Flops, latest                   276.5      164.9      595
Skew within the slice           45.8       28.9       80
SRAM clock pins (11), earliest  231.9      133.4
SRAM clock pins, latest         296.9      184.4
Port to the first buffers       22.8       12.6
==============================  =========  =========  ==========

4. Placed Top
=============

On the placed top (no tree, see the flat timing record) every point was
found: the four slot gates at both pins, the four slot pins, the five
other top gates (``u_readout_gate``, ``u_low_fifo/u_gate``,
``u_low_fifo/u_buffer_gate`` and the two of ``u_high_fifo``), 7,288 top
flops, 4,068 flops in each slice and 48 SRAM clock pins. Without a tree
the figures are in nanoseconds and the report fails on insertion, block
skew and pin spread, while the skew inside each slice (45.5 ps at SS) is
the slice's own.

5. Top with Clock Tree
======================

On the top's tree (``4_cts.odb`` of 17:56, placement parasitics with the
flow's M6 clock wire, the final slice linked in; see the flat timing
record) the report fails on insertion delay and block skew. The main
figures are listed below, against the provisional plan.

==========================  =========  =========  =========  =========  ==========
Point or figure             Plan SS    SS (ps)    Plan FF    FF (ps)    Limit (ps)
==========================  =========  =========  =========  =========  ==========
slot_gate0                  170        234.6      100        167.5
slot_gate_out0                         322.0                 203.5
slot_pin0                   215        331.7      127        213.4
slot_gate1                  170        233.5      100        167.7
slot_gate_out1                         320.3                 203.5
slot_pin1                   215        329.8      127        213.2
slot_gate2                  170        231.6      100        163.8
slot_gate_out2                         318.3                 199.5
slot_pin2                   215        327.8      127        209.2
slot_gate3                  170        230.6      100        163.7
slot_gate_out3                         317.2                 199.4
slot_pin3                   215        326.7      127        209.1
top_flops (7,308), mean     500        540.3      295        340.4
slice flops (16,272), mean  500        571.2      295        351.3
Insertion delay                        603.0                 376.2      595
Block skew                             181.9                 107.6      100
Skew within each slice                 45.5                  28.4       80
Slice clock pin spread                 5.0                   4.3        25
==========================  =========  =========  =========  =========  ==========

The slot gates' clock inputs agree with the flow's own figures to 0.1 ps
(234.6, 233.5, 231.6 and 230.6 ps at SS), and the slot pins read 2 ps
later than the flow's, since they stand for the buffers behind the pin.
The trunk takes about 63 ps more than planned, and the slot gate stage
97 ps (87 ps in the ICG and 10 ps on the joined pin net) against the 45 ps
planned. The four slot pins are within 5 ps of each other.

The block skew comes from 214 top flops that arrive before 470 ps, 202 of
them in ``u_high_fifo`` and 12 in ``u_low_fifo`` (earliest
``u_low_fifo/level[1]`` at 421.1 ps), against the latest slice flop at
603.0 ps in ``u_slice0``. That slice flop also sets the insertion delay, 8
ps over the limit. From the slot pin to the slice's flops takes 242 ps
(mean, SS) in the flat run against 225 ps from the first buffers in the
slice alone, probably because the slot gate (ICGx1) drives the joined pin
net with a slower edge than the slice's own SDC assumes (BUFx4). The
flow's estimate of the slice flops (546.8 ps mean at SS, from the slice
view's latency) is therefore about 24 ps early.

6. Failures Seen
================

The report on the slice with ``--slice-skew-limit 40`` fails, as it must::

    Skew within the slice                      40       45.8       28.9     fail
      SS: skew within the slice 45.8 ps, limit 40 ps
    FAIL clock_report: insertion 276.5 ps, block skew 45.8 ps, 1 problem

The command is::

    python3 scripts/clock_report.py --slices --slice-skew-limit 40 \
        --ss build/flatsta/slice_final_func_SS/results.tsv \
        --ff build/flatsta/slice_final_func_FF/results.tsv \
        --plan build/flatsta/dev/clock_plan_slice.csv --out build/flatsta/dev/clock_report_tight.txt

The placed top with the clock pin of ``u_slice2`` detached (its
``.core_clk`` connection emptied in a copy of the netlist) fails too. The
flat timing run reports ``missing_block_clock u_slice2/core_clk`` and 9,209
endpoints without a path, and the report misses the slot pin and the
slice's flops::

    SS: no measured arrival of slot_pin2
    SS: no core_clk flops in slice_flops2
    SS: spread of the slice clock pins - ps, limit 25 ps

7. Hand-off Report
==================

The report now covers every clock gate and the other clocks, and can be
written as the hand-off document (``make clock_report RUN=NAME`` writes
``doc/clock_report.rst`` with ``--rst`` and ``--run``). Each top gate is
listed at its ``CLK`` and ``GCLK`` pins, and the plan holds a row for
every top gate's ``CLK`` pin at its region's tap (280 ps at SS, 195 ps at
FF), so a later arrival shows the pads that the tree stage added. The
gates inside the slices are summarized per slice and kind. The rx and APB
trees are given as register insertion and skew, read against 80 ps and
100 ps respectively, and are not counted in the result, because the
requirements name no clock for their skew limits.

On the fourth pass's flat results the core clock figures and the verdict
are unchanged (4 problems). The other clocks read as listed below.

=========  ==============  ==============  ==========
Clock      Skew SS (ps)    Skew FF (ps)    Read at
=========  ==============  ==============  ==========
rx_clk0    13.8            11.0            80 ps
rx_clk1    14.0            10.8            80 ps
rx_clk2    13.9            10.7            80 ps
rx_clk3    13.8            10.7            80 ps
apb_clk    2.8             2.4             100 ps
=========  ==============  ==============  ==========

Each new part failed once on a bad input in a scratch copy: flat results
with the ``rx_clk2`` registers removed (``SS: no rx_clk2 registers``), with
the ``apb_clk`` registers removed, with the gates of ``u_slice1`` removed
(``FF: no core_clk clock gates in u_slice1``), with the low FIFO's gate
removed (``SS: no measured arrival of u_low_fifo/u_gate/u_icg/CLK``), and
a plan without the row of ``u_readout_gate/u_icg_nw/CLK`` (``plan has no
row u_readout_gate/u_icg_nw/CLK``). ``--rst`` without ``--run`` is
refused.

8. Not Checked
==============

The plan used so far is provisional (``build/flatsta/clock_plan.csv``:
trunk 170 ps and slot gate 45 ps at SS, flops 500 ps, FF scaled by the
slice tree's ratio of 0.59), because the physical design's file is not yet
written. Gates are found by their cell (every ``ICG*`` instance outside the
slices), so a clock gate of another cell would be missed. Shift mode is not
reported, because its clock arrivals are those of ``func`` mode. The top's
figures rest on placement parasitics until the top is routed.
