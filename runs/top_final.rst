.. ==========================================================================
.. top_final.rst
.. Final top: ECO, fill, GDS and the project's own checks
.. ==========================================================================

=====================
Top: Final Database
=====================

1. Final Stage
==============

The top's ECO stage (``runs/top_route.rst``, section 6, with resized
cells unlocked for legalization) ran 39 minutes on 8 threads and ended
with no router violation and no antenna violation; the supply step then
freed the 37 trunk cells and left no supply pin off its net. The final
stage added fill, wrote the database, netlist, DEF and SPEF, and the GDS
was streamed with the slice's GDS merged in (``make top_gds``). The
flow's extracted timing of the final top:

==============  ======================
Figure          Final top, extracted
==============  ======================
Setup WNS, SS   -36.8 ps (14 endpoints)
Setup WNS, FF   +157.2 ps
Hold WNS, SS    -48.8 ps (14 endpoints)
Hold WNS, FF    -57.6 ps (50 endpoints)
==============  ======================

The picture ``runs/rockjumper_top_final.png`` (``make top_picture``)
shows the final top's outline, slices and FIFO banks; its M2 wiring
covers the top's logic area.

2. Own Checks on the Final Top
==============================

The project's own checks were run on the final netlists and SPEF of both
levels (commands as in ``make checks``):

======================  ===================================================
Check                   Result
======================  ===================================================
Flat timing, func, SS   FAIL: setup -36.83 ps (23 endpoints; worst the
                        collector's ``slot_valid_q[2]`` to a pair
                        register, then ``axis_low_tready`` to a bank's
                        address), hold -7.05 ps (5, ``axis_high_tready`` to
                        a bank's address)
Flat timing, func, FF   FAIL: setup +154.94 ps, hold -58.94 ps (282
                        endpoints, ``axis_*_tready`` to the banks first)
Flat timing, shift, SS  FAIL: setup -104.16 ps (198 endpoints, all from
                        ``core_rst_n`` into the accumulator of S3 and
                        other slice registers), hold -7.05 ps
Flat timing, shift, FF  FAIL: setup +198.52 ps, hold -58.94 ps (282)
Clock report            FAIL: insertion 592.3 ps at SS (limit 595, pass),
                        skew across the block 162.2 ps at SS and 126.2 ps
                        at FF (limit 100), slice pins spread 28.3 ps at SS
                        (limit 25), skew within each slice 45.5 ps (limit
                        80, pass)
Scan shift, top         PASS: 22 chains, 28,131 flops (the slices' chains
                        run through the top's), longest 7,306, 7,562
                        cycles, Verilator, 165 s
SLVT share              PASS: 12.03% of 179,073 cells (slice 13.77%, top
                        6.81%; limit 25%)
Idle power              PASS: idle standard-cell power 6.5% of the
                        workload's (4.208 of 64.723 mW at TT; each slice
                        2.2%, the top 15.8%; limit 15% for the block)
Utilization             FAIL: slice 52.10% against 53%; widest pair
                        channel 11.988 um (limit 12 um, pass)
======================  ===================================================

The flat shift-mode setup failure is not seen by either level's sign-off:
the top times ``core_rst_n`` only to the slice's pin, and the slice times
its reset from its own pin. In flat timing, with the shift mode's
constraints, the reset reaches the slice registers later than the
slice's budget allows. Its cause was not analysed in this pass.

The top's registers in the clock report arrive between 430.1 and
592.3 ps at SS (mean 527.1 ps) and the slice flops between 502.8 and
576.5 ps (mean 534.2 ps); the block skew comes from the top's own
groups, whose spread (162 ps) the pads per region do not close.
