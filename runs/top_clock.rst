.. ==========================================================================
.. top_clock.rst
.. Planned core clock trunk and the top's register trees
.. ==========================================================================

==================
Top: Clock Tree
==================

The top's clock stage (``flow/rockjumper/clock_tree.tcl`` with
``flow/rockjumper/trunk.tcl``) places the core clock trunk by script, builds
the top's register trees under it, and aligns the top's registers with the
slice flops. It reads the placed top and the final slice's views. Arrivals
below are the flow's own, with placement parasitics and M6 wire RC for
clocks, midway between early and late, from the ``core_clk`` pin.

1. Trunk
========

A root buffer (``BUFx16f``) stands at the pin and a split inverter
(``INVx13``) in the south band. Seven branches of five ``INVx11`` each leave
the split, every branch starting beside it. The plan printed by the stage
is listed below.

======  ===========  ==================================================
Branch  Length (um)  Ends at
======  ===========  ==================================================
0       408.5        slot gate of S0 (north, then west)
1       405.5        slot gate of S1, with a 98 um out-and-back detour
2       403.6        slot gate of S2, with a 86 um detour along the edge
3       400.6        slot gate of S3 (east)
nw      257.3        tap of the band under S0 and S1
se      288.2        tap of the band under S2 and S3
sw      92.1         tap of the southwest quarter
======  ===========  ==================================================

The arrivals at the slots are listed below.

=========================  ==========  ==========
Point                      SS (ps)     FF (ps)
=========================  ==========  ==========
Slot gate CLK, S0 to S3    230.6-234.6 163.7-167.7
Slice clock pin, S0 to S3  324.7-329.7 206.3-210.6
Spread of the slice pins   5.0         4.3
=========================  ==========  ==========

2. Register Trees
=================

The top's registers are grouped by region, and within a region by whether
a clock gate lies ahead of them. Each group's mean arrival after the
stage's pad chains is listed below against the slice flops (slot pin
plus the slice's own mean register latency from its views).

===========  =============  =============
Group        SS (ps)        FF (ps)
===========  =============  =============
sw direct    562.7          349.9
nw direct    578.8          369.7
se direct    565.0          362.1
sw gated     534.9          338.6
nw gated     543.0          341.1
se gated     535.5          337.6
Slice flops  546.8          345.6
===========  =============  =============

The pads took 10, 11 and 12 buffers ahead of the direct trees and 3, 5
and 2 ahead of the gated ones. Timing repair then inserted 257 hold
buffers. The stage ended at setup -2.1 ps (5 endpoints) and hold -15.7 ps
at FF (25 endpoints), which the global-route stage repairs further.

3. Attempts
===========

Four attempts failed before this one, each on a copy of the placed top:

* A buffer trunk (``BUFx12``, four stages a branch) reached the slot gates
  at 324 ps. The split drove one Steiner tree to all branches, which put
  17 ps between them. Inverters and a stub per branch at the split gave
  the figures above. With 100 um segments the slot gates' clock slew was
  81 to 87 ps against the 60 ps limit, so the branches keep five stages.
* One tap for all of the top's registers gave the readout gate a tree of
  4,936 registers over 650 x 210 um, 470 ps deep, and the readout
  registers arrived at 813 ps. The readout gate now has a copy at each
  region's tap.
* The stream FIFOs' gates sat behind the readout gate, and the write-buffer
  gates behind the FIFO gates. Their registers arrived at 720 to 1,050 ps.
  Moving the nested gates onto their parents' outputs loaded the gate
  cells and made it worse. The RTL now gives every top gate the
  free-running clock (commit "Top: no clock gate behind another").
* The tree builder cloned the low FIFO's gate and its first list named
  only the original's net, so 548 registers had no tree. Tree nets now get
  flat names before the build, and the stage prints how many core
  registers see a clock (7,308 of 7,308).

Not checked at this stage: the slot gates' arrival after routing and
extraction, insertion to the latest top register (628 ps late arrival at
SS on one sequencer flop in the skew report), and flat timing.
