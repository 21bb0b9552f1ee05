.. ==========================================================================
.. sixth_pass.rst
.. Sixth pass: the fifth pass's top finished and measured, tree and budget
.. fixes from its reports
.. ==========================================================================

===========
Sixth Pass
===========

1. The Fifth Pass's Top, Finished
=================================

The fifth pass's top (commit ``f2f8518``, build folder of the worktree
``tree-work``) had written its detailed-route database (0 violations,
813,123 um of wire) when the previous session stopped, but not yet the
stage's SPEF, which the ECO stage reads. The stage's own extraction lines
(``define_process_corner``, ``extract_parasitics``, ``write_spef``) were
run once more on the written database by a one-off script, and ``make
top_gds`` then went on from the ECO stage with the landed scripts. Timing
of the routed database before the ECO (extracted): setup -35.7 ps at SS (7
endpoints), hold -53.0 ps at SS and -9.9 ps at FF. The ECO added or
resized 261 cells, and its hold round 1,960.

The final top's own figures (flow, extracted, both corners loaded):

=======================  ==================================================
Check                    Final top, fifth pass
=======================  ==================================================
Setup at SS              -43.8 ps, one endpoint: ``core_rst_n`` to
                         ``u_slice3/core_rst_n`` against the 700 ps
                         ``set_max_delay`` (section 3)
Setup at FF              +141.1 ps
Hold at SS / FF          +15.5 / +3.7 ps
Slew                     one pin over: ``u_readout_collector/wire14788/A``,
                         388.9 ps against 320 ps at SS
=======================  ==================================================

The project's own checks were run on it (flat timing in both modes at SS
and FF, the clock report, utilization; ``make checks``'s commands, by
hand, in that build folder):

=========================  ==============================================
Check                      Result
=========================  ==============================================
Flat timing, func, SS      PASS: setup +0.99 ps (``axis_high_tdata``
                           outputs), hold +9.36 ps
Flat timing, func, FF      FAIL: hold -2.38 ps, collector bus registers
                           behind S3's readout data
Flat timing, shift, SS     FAIL: setup -10.74 ps, ``core_rst_n`` through
                           S3's reset bypass into
                           ``u_control/status_closed_window``
Flat timing, shift, FF     FAIL: hold -2.38 ps, as in func
Clock report               FAIL: insertion 538.5 ps at SS (pass), block
                           skew 106.0 ps at SS (limit 100) and 90.0 ps at
                           FF, slice skew 60.9 / 41.2 ps, slice pins 14.4 /
                           13.7 ps (pass)
Utilization                PASS: slice 53.04%, widest pair channel 11.88
                           um
=========================  ==============================================

The flat setup at SS in func mode, -16.27 ps on the fourth pass from
``axis_low_tready`` into the FIFO's lane selects, is met: the ready input
now ends in the pop registers. The sign-off command was not run on this
top: the machine's memory went to the sixth pass's run (section 5), and
this top has the setup and slew misses above.

2. Clock Tree: Causes
=====================

Arrivals of ``core_clk`` at the top's registers on the routed database of
the fifth pass, before the ECO (extracted, SS), by the gate or tap whose
tree drives them; the slice clock pins came at 232.8, 231.7, 223.8 and
244.8 ps, and the slice flops' mean latency behind the pin is 222.1 ps:

======================================  ======  ======  ======  ======
Group                                   Flops   Min     Mean    Max
======================================  ======  ======  ======  ======
ungated, behind ``trunk_root_out``      848     456.1   475.2   520.3
``u_high_fifo/u_gate``                  845     452.0   474.7   501.0
``u_high_fifo/u_buffer_gate``           202     471.0   472.7   474.1
``u_low_fifo/u_gate``                   845     475.3   500.5   551.9
``u_low_fifo/u_buffer_gate``            202     480.6   482.0   483.2
``u_readout_gate/u_icg`` (south-west)   1,158   464.3   475.0   512.0
``u_readout_gate/u_icg_nw``             1,909   467.2   476.4   485.4
``u_readout_gate/u_icg_se``             1,885   472.7   483.5   499.1
======================================  ======  ======  ======  ======

The latest registers were the low FIFO's. The tree builder places its
branch buffers on the points of a regular tree over the sinks' bounding
box, which in the FIFO quarter lie over the banks, and legalization puts
them in the channel beside the banks: ``clkbuf_3_5__f`` stood at (54.4,
108.8) um, 92 um from the centre of its fifteen leaf buffers below the
banks, and its net took their inputs to 495 ps against 446 ps on the other
branches of the same gate. Its 180 registers arrived at 520 to 552 ps.
Next came the FIFO's fill level and busy registers (11), placed by the
readout logic about 230 um from the FIFO's other registers and reached
through two repeaters (539 ps routed, 609.6 ps at global route), and the
frame sequencer's registers on the south-east tap (520 ps), behind eight
pads and a 119 um wire.

3. Reset Budget
===============

``core_rst_n`` is asynchronous, with 1000 ps from the top's port. The
top's constraints give it 700 ps to each slice pin, where the slice's
timing view adds its own check, written on the assumption of 326 ps at SS
(the fourth pass's view). The 53% slice's view put 415 and 434.6 ps on the
pin: its own budget was the whole 1000 ps, so its flow left the path
through the reset bypass of shift mode (which drives the synchronous
resets of ``u_control``'s status registers through a 50-load buffer) at
660.5 ps with 315 ps to spare, where the fourth pass's slice had about 550
ps. With the top's 309 ps to S3's pin, flat timing gave -10.7 ps and the
top's own check -43.8 ps.

The slice's constraints now hold its ``core_rst_n`` paths to 600 ps (the
top keeps up to 400 ps for the farthest slot), so that its flow optimizes
them; the top's 700 ps to the pin then leave it about 350 ps. This is a
slice rebuild (section 4).

4. Changes
==========

===========================  ===============================================
Item                         Change
===========================  ===============================================
Branch buffers               each branch buffer of the top's trees that
                             drives two or more clock buffers moves to the
                             centre of those buffers, deepest level first,
                             before legalization
Gate copies                  registers of a gate more than 150 um from the
                             median of its other registers get a copy of
                             the gate beside them (same tap, enable and
                             test enable); one copy on this pass,
                             ``u_low_fifo/u_gate/u_icg_far0`` (11
                             registers)
Gate pads                    a gate whose registers a round of pads left
                             later than half a pad behind the slice flops
                             loses the pad next to it (the north-west
                             readout gate went from 23.3 ps early to 21.4
                             ps late in one round)
Clock plan                   top gates at this pass's tree-stage arrivals,
                             with the far copy
Top hold round               25 ps margin (was 15)
Slice reset budget           600 ps from ``core_rst_n`` (was 1000 ps)
===========================  ===============================================

The tree changes were judged at global route on the fifth pass's
placement (each run: tree stage and global route, placement parasitics
for the pads; the global-route estimate reads 50 to 70 ps later than the
extracted route on the long clock wires, so only its differences count):

=========================================  ========  ========  ========
Global route, SS, top registers            Min       Max       Low FIFO
                                                               max
=========================================  ========  ========  ========
Fifth pass                                 498.8     607.9     607.9
Branch buffers centred                     480.5     609.6     609.6
Centred, gate copies                       481.9     597.1     531.2
Centred, copies, pad removal (this pass)   480.0     595.7     530.7
=========================================  ========  ========  ========

With the branch buffers centred, the low FIFO's bulk came in (mean 550.9
to 543.4 ps) but its far registers still set the maximum; with the copy
they arrive with the rest (502.1 ps). The latest registers at global route
are now the south-west readout gate's collector registers behind the
split buffer of ``clknet_leaf_77_readout_clk`` (597.1 ps; 512.0 ps on the
routed fifth pass).

5. Slice with the Reset Budget
==============================

The slice was rebuilt from synthesis with the 600 ps budget (commit
``4804f91`` on its own branch, ``ec030ee`` on main; build folder of its
own, 4 threads, 04:30 to 05:40), its constraints otherwise unchanged:

==========================  ==================  ==================
Figure                      Fifth pass          With the budget
==========================  ==================  ==================
``core_rst_n`` setup arc    415.3 / 434.6 ps    276.7 / 269.6 ps
in the SS view (rise/fall)
Setup at SS (flow, final)   +79.7 ps            +61.8 ps
Hold at FF (flow, final)    +1.9 ps             +7.1 ps
Utilization (own check)     53.04%              53.11%
Mean clock latency (SS)     222.1 ps            221.1 ps
==========================  ==================  ==================

With the new view the top's 700 ps to the pin leave it 423 ps, against
the 309 ps that it takes to S3. The top of section 6 was built on the
fifth pass's slice and does not have this change; the next top build
takes it.

6. Sixth-Pass Top
=================

The top was taken from the tree stage to GDS with the changes of section
4, on the fifth pass's placement and slice (branch ``tree-centre``, commits
``c5bfa89`` to ``85e0054``; tree stage and global route at 8 threads from
03:50, detailed route from 04:11, final at 07:09). It does not have the
slice's new reset budget of section 5.

Detailed route ended with 0 violations after four iterations (11,760 at
the first). Arrivals on the routed database before the ECO (extracted,
SS), against the fifth pass's of section 2; the slice clock pins came at
233.2, 231.8, 223.8 and 236.8 ps (13.0 ps apart, against 21.0 ps):

======================================  ======  ======  ======  ======
Group                                   Flops   Min     Mean    Max
======================================  ======  ======  ======  ======
ungated, behind ``trunk_root_out``      848     454.9   461.8   500.5
``u_high_fifo/u_gate``                  845     428.9   449.4   468.7
``u_high_fifo/u_buffer_gate``           202     463.8   465.1   467.0
``u_low_fifo/u_gate``                   834     446.0   451.7   468.1
``u_low_fifo/u_gate`` far copy          11      458.3   458.7   459.1
``u_low_fifo/u_buffer_gate``            202     464.1   465.7   466.8
``u_readout_gate/u_icg`` (south-west)   1,158   462.2   473.8   514.0
``u_readout_gate/u_icg_nw``             1,909   455.2   466.0   477.2
``u_readout_gate/u_icg_se``             1,885   441.7   468.7   497.3
======================================  ======  ======  ======  ======

The top's registers spread 85.1 ps (428.9 to 514.0 ps) against 99.9 ps on
the fifth pass, and the low FIFO's latest register came in from 551.9 to
468.1 ps.

The ECO changed 99 cells and routed every signal net again. Its hold
round, at the new 25 ps margin, found 6,887 endpoints under the margin
and inserted 7,162 hold buffers (1,960 cells on the fifth pass at 15 ps),
most of them on scan inputs, which the flow times at the core clock; the
reroute then took the worst endpoints down again. The setup round swapped
44 cells to a lower threshold. Final figures of the flow (extracted):

=======================  ==================================================
Check                    Final top, sixth pass
=======================  ==================================================
Setup at SS              -32.4 ps, ``core_rst_n`` to ``u_slice3/core_rst_n``
                         (297.8 ps against the 265.4 ps that the fifth
                         pass's slice view leaves; section 3); -7.75 ps on
                         ``axis_high_tdata[137]`` (output budget)
Setup at FF              +138.6 ps
Hold at SS               -8.2 ps, one endpoint: ``rx_word[83]`` into
                         ``u_slice1`` (an 88 ps wire to the pin against the
                         slice view's 156.7 ps hold)
Hold at FF               +9.0 ps (+3.7 ps on the fifth pass)
Slew, capacitance        no pin over its limit
Cell area                108,810 um2
=======================  ==================================================

The project's own checks (``make checks`` in that build folder, 07:15 to
07:45):

=========================  ==============================================
Check                      Result
=========================  ==============================================
Scan shift                 PASS: slice 5 chains (5,185 flops), top 22
                           chains (28,717 flops)
Four-state reset           PASS at both levels
Flat timing, func, SS      FAIL: setup -6.78 ps, one output
                           (``axis_high_tdata[137]`` from
                           ``u_high_fifo/popped_lane[4]``); hold +18.55 ps
Flat timing, func, FF      PASS: setup +139.52 ps, hold +1.95 ps
Flat timing, shift, SS     PASS: setup +10.80 ps, hold +18.55 ps
Flat timing, shift, FF     PASS: setup +346.53 ps, hold +1.95 ps
Clock report               PASS: insertion 522.0 / 335.7 ps, block skew
                           94.1 / 71.7 ps, slice skew 60.9 / 41.2 ps, slice
                           pins 13.7 / 13.5 ps (SS / FF)
SLVT share                 PASS: 12.00% of 180,950 cells
Utilization                PASS: slice 53.04%, widest pair channel 11.88 um
=========================  ==============================================

The clock targets are met for the first time: the top's registers arrive
from 427.9 to 522.0 ps at SS and the slice flops from 432.6 to 507.0 ps.
The hand-off clock report of this run is ``doc/clock_report.rst``, and the
layout picture ``runs/rockjumper_top_final.png`` is this top's. Flat
hold at FF rose from -2.38 to +1.95 ps with the 25 ps margin, and the
shift-mode reset path from -10.74 to +10.80 ps (the top's path to S3's
pin came to 297.8 ps), although the top's own check of its 700 ps to the
pin still misses with the fifth pass's slice view.

The sign-off command was not run in full on this top: a full top sign-off
takes about 75 minutes and would not have ended before this session's
landing. A run of its layout and timing checks alone (``--only
placement,drc,lvs,grid,slack,corners,electrical,parasitics``, own output
folder, ``-j 10``) was started at 07:16 and stopped at 08:01 for the
landing, with ``drc`` not finished; the idle power check of ``make
checks`` was stopped at the same time, unfinished, and has no result for
this top. The partial run reported:

=============  ==========================================================
Check          Result (partial sign-off, sixth-pass final top)
=============  ==========================================================
placement      PASS, 4 of 4
grid           PASS, 7 of 7
lvs            PASS, 7 of 7 (metal and vias traced to the cells' pins;
               the slice traced to its pins)
parasitics     PASS, 3 of 3
electrical     PASS, 13 of 13
corners        PASS, 11 of 11
slack          FAIL, 37 of 42: setup at SS in both modes -32.4 ps
               (``core_rst_n`` to ``u_slice3/core_rst_n``), output setup
               at SS -7.4 ps (``axis_high_tdata[137]``), hold at SS in
               both modes -8.2 ps (``rx_word[83]`` to
               ``u_slice1/rx_word[19]``); one endpoint each
drc            not finished
=============  ==========================================================

The three slack misses are the flow's own (above).

7. Open Items and Next Steps
============================

- The top has no sign-off on the 53% outline. The next top build takes the
  slice with the reset budget (section 5), which should clear the flow's
  -32.4 ps on ``u_slice3/core_rst_n``; it needs ``make signoff`` of one
  commit from an empty build folder, which has not run.
- Flat setup at SS misses by 6.78 ps on ``axis_high_tdata[137]`` (one
  output of ``u_high_fifo/popped_lane[4]``'s fan-out). The setup round of
  the ECO only swaps thresholds; sizing or buffering that net on the
  routed database is the next step (``signoff/pending``, ``flat_timing``).
- The flow's hold at SS misses by 8.2 ps on ``rx_word[83]`` into S1 after
  the hold round's reroute (flat timing of that mode and corner passes,
  +18.55 ps, since the slice is then its netlist and not its view's 156.7
  ps hold); sign-off judges the view, so the top must meet it.
- The 25 ps hold margin cost 7,162 buffers, most on scan inputs that the
  flow times at the core clock. Flat hold at FF came to +1.95 ps; a margin
  only on the paths from the slices' outputs would serve with fewer.
- The hand-off documents (``doc/integration.rst``) still carry the fourth
  pass's figures, and the release notes and the clean rebuild
  are not done.
