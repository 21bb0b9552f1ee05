.. ==========================================================================
.. top_second_pass.rst
.. Second full pass of the top: causes, fixes and sign-off
.. ==========================================================================

======================
Top: Second Full Pass
======================

1. Changes from the First Pass
==============================

The sign-off run of the first pass's final top (``runs/top_signoff.rst``)
and the flat timing of both levels (``runs/top_final.rst``) gave the
causes below. Each fix went into one rebuild of the top from synthesis
(commits ``07f45a0`` and ``d252edf``); the slice was not rebuilt.

=====================================  =====================================
Cause in the first pass                Fix
=====================================  =====================================
``axis_*_tready`` reached the FIFO     The stream FIFO holds three output
banks' address and enables. Between    registers and issues a read while
setup at SS and the banks' 50 ps hold  fewer than three beats are held or
at FF the window was narrower than     in flight, from registers only
the clock's spread between corners     (``rtl/stream_fifo.sv``)
(hold -56.5 ps at FF)
One ``slot_valid_q`` register drove    Eight copies of each pair's select,
384 merge bits across the die (setup   one for every 48 bits
-36.8 ps at SS)                        (``rtl/readout_collector.sv``)
48 nm port pins, an even multiple of   Every port pin 24 nm wide on its
the 24 nm minimum width (M4.W.3 616,   track (``flow/rockjumper/pin_place.tcl``)
M5.W.3 146 markers)
M5 straps stopped one rail short of    Slice grid halo 0.81 um north and
the slice halo, so four rails were     south (``flow/rockjumper/pdn.tcl``)
fed only at their ends (VDD 18.98%)
A slice's current enters at the        M7 strap every 5.4 um per net
middle of its M6 pins, up to 6 um      (945 VDD and 876 VSS feed points)
from an M7 strap (VSS 3.11%)
``out_select[4]`` left on a branch     Registers on branch nets move to the
net of the FIFO tree (233 ps clock     nearest leaf; each bank gets a leaf
slew at TT)                            buffer of its own
                                       (``flow/rockjumper/clock_tree.tcl``)
Hold buffers on long nets after slew   Slew and capacitance repair with
repair (35 slew pins at SS)            margins, again after hold repair
                                       (``flow/rockjumper/eco_route.tcl``)
Each level's 1000 ps budget for        700 ps from ``core_rst_n`` to the
``core_rst_n`` let the flat shift      slice pins, of which the slice's view
path take 1080 ps                      takes 326 ps at SS
                                       (``constraints/rockjumper.interface.sdc``)
=====================================  =====================================

2. Flow
=======

The top ran from the grid stage to GDS in 1 h 53 min on 8 threads. The
flow's own figures at each stage:

=====================  ==========  ==========  ==========  =========  =====
Stage                  Setup SS    Hold SS     Hold FF     Overflow   DRC
=====================  ==========  ==========  ==========  =========  =====
Tree, after repair     +0.8 ps     +15.3 ps    +12.7 ps    ..         ..
Global route           -40.2 ps    -2.0 ps     -4.8 ps     0          ..
Detailed route         +29.6 ps    -18.3 ps    -32.6 ps    ..         0
ECO, rerouted          +0.9 ps     -41.5 ps    -17.8 ps    ..         0
=====================  ==========  ==========  ==========  =========  =====

At global route the worst setup path was the new budget of ``core_rst_n``
to S0 (413.7 ps against 373.5 ps); after detailed route it met with
53.8 ps to spare. The detailed route ended with no violation (the first
pass had 110 markers at the link pins of S3). The ECO stage inserted 970
hold buffers and 33 repair buffers and resized 12 cells. Its full
reroute then moved the wire delays of the link nets of S0 and S1 by up
to 40 ps, which left hold misses at SS that the repair had closed.

3. Sign-off of the Second-Pass Final Top
=========================================

``signoff run signoff/rockjumper.toml --record -j 8`` ran on the final
top of section 2 from 05:14 until 06:23. The routing, levels and record
checks had not ended when it was stopped, because the hold round of
section 4 needed its memory (the router was killed twice by the kernel
for lack of memory while the sign-off run held 23 GB).

===========  ==================================  ===========================
Check        First pass                          Second pass
===========  ==================================  ===========================
slack        setup -36.8 ps SS, hold -48.8 ps    setup met at every corner
             SS, -56.5 ps FF                     and mode; hold -41.5 ps SS
                                                 (8 endpoints, link inputs of
                                                 S0), -9.2 ps TT (3),
                                                 -17.8 ps FF (29, collector
                                                 words)
electrical   35 slew pins at SS, 1 capacitance   9 slew pins at SS (worst
             pin                                 367.5 ps), capacitance met
clocks       clock slew 233 ps TT (3 pins),      clock slew 86.9 ps TT (22
             port skew 54.0 ps TT, 58.4 ps FF    pins, worst
                                                 ``u_frame_sequencer/slot_clock_enable[1]``),
                                                 port skew 59.1 ps SS (485 of
                                                 1,600; the FIFO output
                                                 registers at 470 ps, mean
                                                 529 ps)
drc          M4.W.3 616, M5.W.3 146, M5.AUX.3 2  M5.AUX.3 2 at 291.41, 214.65
                                                 um (S1's ``core_clk`` pin,
                                                 where the trunk's M5 wire
                                                 meets the 48 nm pin)
ir           VDD 18.98%, VSS 3.11%               VDD 1.98%, VSS 1.93%
lvs, grid    pass                                pass
routing      not reported                        not reported; the tiles
                                                 checked before the stop held
                                                 38 markers (25 M2
                                                 end-of-line keep-out, 6
                                                 spacing, 4 end-of-line
                                                 spacing, 2 minimum width, 1
                                                 corner spacing), not
                                                 analysed
===========  ==================================  ===========================

Every other check passed: lock, size, structure, design, equiv, bench,
coverage, rtl, crossings, gatesim, placement, mutants, power, parasitics,
corners, macros, exceptions, constrained and sdc.

Own checks on the same final netlists (``make checks``):

======================  ====================================================
Check                   Result
======================  ====================================================
Scan shift              PASS at both levels (top: 22 chains, 28,685 flops,
                        longest 7,860)
Four-state reset        PASS at both levels
Flat timing, func, SS   FAIL: setup -15.36 ps (3 endpoints,
                        ``axis_low_tready`` to the lane selects of the low
                        FIFO), hold +0.79 ps
Flat timing, func, FF   FAIL: hold -17.81 ps (collector words)
Flat timing, shift, SS  setup +45.61 ps (the ``core_rst_n`` miss of -104.16
                        ps is gone), hold +0.79 ps
Flat timing, shift, FF  FAIL: hold -17.81 ps
Clock report            FAIL: insertion 636.9 ps at SS (limit 595), block
                        skew 222.4 ps SS and 147.6 ps FF (limit 100), slice
                        pins spread 32.1 ps (limit 25), each slice 45.5 ps
                        (pass)
SLVT share              PASS: 12.03% of 176,599 cells
Utilization             FAIL: slice 52.10% (target 53%), widest pair channel
                        11.988 um (limit 12)
Idle power              PASS: 6.5% (4.179 of 64.776 mW)
======================  ====================================================

The clock report shows where the block skew comes from: the FIFOs'
write-buffer registers (``buffer_word``, 388 flops) arrive at 400 to 440
ps at SS and the stream output registers at 440 to 480 ps, while the
collector's ``word_data`` and the splitter's ``low_data`` behind the
north-west readout gate arrive up to 637 ps. The tree stage aligns the
mean of each region's gated and direct groups to the slice flops, not
each gated tree, so a shallow tree (the write buffer's) and a deep one
(the north-west readout tree) stay apart.

4. Hold Round
=============

A hold and slew round on the rerouted ECO database was added to the ECO
stage (``flow/rockjumper/eco_hold.tcl``): repair on the rerouted
parasitics with a 10 ps hold margin and a 20 ps slew margin, then every
signal wire routed again on the kept guides.

The round inserted 648 hold buffers and 101 repair buffers, and its
detailed route on the kept guides ended with no violation and no antenna
violation (12 threads, about 30 minutes). It ran on the ECO database
outside make, in a folder of its own while the sign-off run held the
machine's memory, and was taken into the build with the stage's stamp
made anew from the committed scripts; the final stage and the GDS then
ran under make. The flow's extracted timing before and after the round:

==============  ==================  ==================
Figure          Before the round    After the round
==============  ==================  ==================
Setup WNS, SS   +0.9 ps             -12.0 ps (2)
Setup WNS, FF   +151.2 ps           +154.8 ps
Hold WNS, SS    -41.5 ps (8)        +15.1 ps
Hold WNS, FF    -17.8 ps (29)       +3.4 ps
Slew pins, SS   8                   1 (368 ps)
==============  ==================  ==================

5. RTL Checks
=============

The two RTL changes were checked with ``signoff run
signoff/rockjumper.toml --only lock,design,structure,bench,coverage,
rtl,crossings,mutants`` before synthesis: the bench (12 runs), coverage
(99.5% of lines, 99.4% of branches) and mutants (27 of 30, control 18 of
20) passed, and the rtl check failed only because the old final netlist
was compared with the new RTL. The top synthesized to 28,316 cells
(27,197 before). The full sign-off of section 3 then passed equiv, rtl,
bench, coverage, gatesim and mutants on the new netlists.

Of the five surviving mutants, 94 (``run_add`` stuck at 0 in the control
of S3) is caught by a longer ``stall`` run, which now reads out windows
that lost every frame at L = 32 and L = 16 (control draw 19 of 20). For
20, 21 and 24 a port monitor recorded identical output traces to the real
RTL in all 12 runs, and each has an argument for equivalence at the
ports: 20 only holds slot 2's clock gate open for up to 32 more rx cycles
while the link is idle, 21 (as netlisted) loses only the core-side hold
during an APB reset, which no pending request can reach, and 24 changes a
bit that close-only descriptors never read. These arguments were not
proved formally. Mutant 108 (band release of chip B at its first read)
changes a frame-accept decision only when a frame starts in one cycle of
the window that the specification leaves open ("about 150 cycles"), so no
check written from the specification can catch it; it stays a survivor.

The same study found a weakness in the APB bridge: after an APB reset,
the first request and the end of the core side's hold cross through two
separate synchronizers from the same ``apb_clk`` edge. If they resolve a
core cycle apart, the core takes the request during its hold and the
transfer ends with ``apb_pslverr``, where the interface document says it
completes normally. RTL simulation cannot show this, and it is not fixed.

6. Own Checks after the Hold Round
==================================

``make checks`` on the final netlists after the hold round:

======================  ====================================================
Check                   Result
======================  ====================================================
Scan shift              PASS at both levels (top: 22 chains, 28,685 flops)
Four-state reset        PASS at both levels
Flat timing, func, SS   FAIL: setup -12.01 ps (``slot_valid_q[2]`` to a pair
                        register, then ``axis_low_tready`` to lane selects
                        of the low FIFO at -11.32 ps), hold +18.37 ps
Flat timing, func, FF   FAIL: hold -1.14 ps (S3's readout data into the
                        collector's bus registers)
Flat timing, shift, SS  FAIL: setup +44.96 ps and hold +18.37 ps, but the
                        700 ps budget's pins ``u_slice*/core_rst_n`` are
                        hierarchical in the flat netlist (four warnings
                        1551, counted as problems)
Flat timing, shift, FF  FAIL: hold -1.14 ps
Clock report            FAIL: insertion 635.9 ps, block skew 221.4 ps (SS),
                        slice pins 31.6 ps, each slice 45.5 ps (pass)
SLVT share              PASS: 11.99% of 177,348 cells
Utilization             FAIL: slice 52.10%, widest pair channel 11.988 um
Idle power              PASS: 6.5%
======================  ====================================================

The flat setup miss names ``slot_valid_q[2]``: the eight copies of each
pair's select were merged with ``slot_valid_q`` in synthesis, because the
``keep`` attribute on a two-dimensional packed array was not carried to
the registers (the stream FIFO's one-dimensional ``out_select`` kept its
24 copies). A one-dimensional vector is the fix for the next pass. The
budget line for ``core_rst_n`` must apply only where the slice is a
hardened block, so that flat timing does not read it.

7. Open Items for the Next Pass
===============================

- Clock tree: pad each gated tree, not each region's mean, to the slice
  flops (block skew, insertion, port skew of the FIFO output registers),
  and keep the register clusters of the direct trees small: the worst of
  the 22 pins with 86.9 ps of clock slew at TT hangs with eight others on
  ``clknet_1_1_0_trunk_bnw_4_out_regs``, which drives registers only.
- Collector pair-select copies as a one-dimensional kept vector.
- The trunk's last M5 segment to S1's ``core_clk`` straight onto the pin
  (M5.AUX.3).
- The routing check's markers on the final database.

8. Sign-off after the Hold Round
================================

``signoff run signoff/rockjumper.toml --record -j 8`` on the final top
after the hold round, started 07:06:

===========  ===============================================================
Check        Result
===========  ===============================================================
slack        setup -12.0 ps at SS in func mode (2 endpoints, the collector's
             pair registers behind ``slot_valid_q[2]``); every other mode
             and corner met; hold met everywhere
electrical   one pin over the slew limit at SS
             (``u_readout_collector/wire15473/A``, 367.8 ps)
clocks       clock slew 87.9 ps at TT on 22 pins, port skew 59.6 ps at SS
             (480 of 1,600 port registers)
ir           VDD 1.98%, VSS 1.93% (limit 2%)
drc          M5.AUX.3, 2 markers at 291.41, 214.65 um (553 of 2,765
             windows); no other judged rule
lvs, grid    pass
===========  ===============================================================

The routing check passed (4,743 s): the markers of the stopped run in
section 3 do not stand on the final database. The run ended with SIGNOFF
FAIL: besides the open items above, levels failed because the slice's
sign-off report predates the two RTL changes, which the slice's bench
reads, and the pending rows for routing and the record had nothing left
under them. The run wrote the top's figures to ``runs/signoff.csv``
(setup slack -12.0 ps, hold slack +3.4 ps, 28,308 synthesized cells,
237.0 mW).

Lock, size, structure, design, equiv, bench, coverage, rtl, crossings,
gatesim, placement, mutants, power, parasitics, corners, constrained,
exceptions and sdc pass as well.
