.. ==========================================================================
.. slice_floorplan.rst
.. Slice outline, macros, pins and power grid
.. ==========================================================================

=================
Slice: Floorplan
=================

The slice outline is sized for the routed slice at 53% utilization. The
routed cell area is taken as the synthesized standard-cell area plus 10% for
scan and 20% for the clock tree, repair and hold buffers, and the macros
count at 7,022 um2. The core is a 3:2 rectangle inside a 3:2 die, with four
rows of margin north and south and 1.62 um east and west.

The first floorplan used the first synthesis (4,297.5 um2) as a fixed
figure. The RTL then shrank by 13%, and the placed slice read 46.8%, which
would have left the routed slice near 50%. The floorplan now measures the
synthesized netlist that it reads, so the outline follows the RTL. The two
floorplans are compared below; the second column is the last run.

=========================  ====================  ====================
Figure                     Fixed first figure    Measured netlist
=========================  ====================  ====================
Synthesized cell area      4,297.5 um2           3,671.7 um2
Outline (die)              192.78 x 128.52 um    186.30 x 124.20 um
Core area                  23,950 um2            22,341 um2
Utilization at placement   46.8%                 49.8%
=========================  ====================  ====================

The macros are placed by query, in instance-name order. The eight rotation
banks take the west part in two rows of four, rows 4.4 um apart. In each
row the west bank of a pair is mirrored (MY), so both face a 12.96 um pin
channel, and the pairs stand back to back. The accumulator banks take the
east part: A1 at the east edge facing west, A0 mirrored to face it across a
19.98 um adder channel, and A2 back to back with A0, facing the middle
zone of about 51 um. ``place_macro`` puts each macro on the site grid in x and its
M4 pins on tracks in y. Rows end 1.08 um from every macro edge.

The link pins (``rx_*`` but ``rx_active``, and scan chain 4) are on the
north edge in M5. The readout pins are on the south edge east of the middle
with the data bits in order, and the control, status, reset, ``rx_active``
and core scan pins west of it. ``core_clk`` is at the middle of the south
edge. ``rx_active`` is south because its only load is the top's slot-gate
logic under the slice.

The grid has M1 and M2 rails, M5 and M6 straps at 5.4 um over the whole
slice, and M6 supply pins. The banks' M4 supply bars are joined to the M5
straps by a macro grid.

The first power-grid stage ran ``check_power_grid`` and stopped on 64
unconnected instances::

    [WARNING PSM-0039] Unconnected instance u_banks/g_bank\[5\].u_sram/u_macro_99/VDD ...
    [ERROR PSM-0069] Check connectivity failed on VDD.

They were the tie cells of the banks' unused data bits (bits 31 to 24),
which are not placed before placement. The grid check now runs at the end
of placement, where it passes.

Not checked here: IR drop, and whether the channels route (global routing
comes later).
