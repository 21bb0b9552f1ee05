.. ==========================================================================
.. slice_placement.rst
.. Scan, placement and placed timing of the slice
.. ==========================================================================

=================
Slice: Placement
=================

Every DFFHQN of the netlist became an SDFH of the same drive and threshold
by an odb swap, with SE on ``scan_en``. The four flops of the two reset
synchronizers (DFFASRHQN) have no scan twin with an asynchronous clear and
stay out of the chains. Placement buffers the ports, runs timing- and
routability-driven global placement at a density of 0.60, stitches the
chains, repairs slew and capacitance, legalizes, repairs setup and
legalizes again. The flow reads the functional SDC with ``scan_en`` free.

The chains are stitched by location within each clock domain: four core
chains of 1,016 or 1,017 flops and one rx chain of 1,119. Each runs out
from its pins' edge through the west half of its strip and back through the
east half. No chain ends on a synchronizer's first stage.

The placed timing is read at the slow corner with the sign-off functional
SDC (``scan_en`` at 0, 5% OCV, 10% on the fakeram views, 30 ps and 60 ps
setup uncertainty) and ideal clocks. The figures of the last run are listed
below.

==========================  =================
Figure                      Placed slice
==========================  =================
core_clk WNS                +125.0 ps
rx_clk WNS                  +451.7 ps
rx_active bound             +291.0 ps
TNS                         0
Hold, fast (ideal clocks)   -10.2 ps
Utilization                 49.8%
Standard cells              31,854
SLVT cells                  13.9%
==========================  =================

Setup repair found nothing to do (``RSZ-0098 No setup violations found``):
global placement read +130.5 ps with ``scan_en`` free, and detailed
placement +124.6 ps.

The worst path runs from the read crossbar into the accumulator's first
stage::

    125.0     13    816.1  u_reader/_12961_/QN -> u_accumulator/s1_counters[11]$_DFFE_PP_/D

The hold misses are the write data registers into bank 3's ``wd_in`` pins,
one cell away, which hold repair after the clock tree must pad.

In the picture of the placed slice (``rockjumper_slice_placed.png``) the
pin channel of banks 0, 1, 4 and 5 stays nearly empty. The placer puts
those banks' registers in the second channel and the middle zone, so the
first channel carries mostly wires. A narrower first channel would give the
middle zone room; it was not tried.

The floorplan check was run once on a copy of the placed slice with bank 1
turned to MY, and failed as it should::

    FAIL u_banks/g_bank\[1\].u_sram/u_macro x = 14.590 is off the site grid
    FAIL rotation bank u_banks/g_bank\[0\].u_sram/u_macro faces no mirrored partner across a channel
    FAIL rotation bank u_banks/g_bank\[1\].u_sram/u_macro faces no mirrored partner across a channel
    FLOORPLAN CHECK FAILED: 8 problems

On the placed slice it passes. The early sign-off run on the placed slice
passed ``lock``, ``placement`` (taps), ``constrained`` and ``exceptions``.
Its ``sdc`` check failed only because the slice's sign-off configuration
gives no ``[[timing.port]]`` entries for the slice's own budgets.

Not checked here: hold after the tree, global routing and its overflow, and
the shift mode, whose open clock gates OpenSTA does not time.
