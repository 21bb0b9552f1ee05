.. ==========================================================================
.. top_floorplan.rst
.. Top outline, slots, FIFO banks, pins and power grid
.. ==========================================================================

===============
Top: Floorplan
===============

The top is an L: a W x H box with the link PHY's northeast quarter cut out.
A quarter holds two slices with a 12 um channel between them and a 10 um rx
channel, over a 40 um band of top logic, so W/2 = 2w + 22 um and H/2 = h +
50 um, rounded up to the site grid and to two rows. OpenROAD takes the L as
a polygon die and builds rows only inside it, and the notch carries a
routing obstruction on M1 to M7. The figures of the placed top are listed
below.

====================  ======================
Figure                Value
====================  ======================
Slice (w x h)         186.30 x 124.20 um
Box (W x H)           789.264 x 348.840 um
Notch (W/2 x H/2)     394.632 x 174.420 um
S0 to S1 channel      10.260 um
S2 to S3 channel      11.988 um
S1 to notch           10.044 um
====================  ======================

The slices stand R0 on a 0.432 um grid, which both the sites (0.054 um) and
the M5 tracks (0.048 um) divide, so the slices' M5 pins meet the top's
tracks. S0 and S3 stand flush with the core. The four FIFO banks form one
row near the west edge of the southwest quarter, low stream first; each
stream's even bank is mirrored to face its odd bank across a 19.98 um pin
channel.

The rx pins of links 0 and 1 are on the notch's west edge (link 0 to the
north), and those of links 2 and 3 on its south edge, each straight above
the slice pin that it feeds. The streams are on the west edge of the
southwest quarter, and APB, resets and scan on the south edge west of
``core_clk``, which is at the middle of the south edge.

Three attempts failed before this one:

* ``place_pins`` stopped on the polygon die with
  ``vector::_M_range_check: __n (which is 24054) >= this->size()``. Every
  top pin is now placed by ``place_pin`` in rows, on tracks.
* With the core equal to the die, pdngen made supply pins on M1, M2 and M6
  wherever a rail or strap met the outline, and the floorplan check failed::

      FAIL supply pin VDD on ['M1', 'M2', 'M6', 'M7'], not M7

  The core now keeps 4 rows north and south and 1.728 um east and west.
* With a 1.62 um margin, S0 stood 0.108 um inside the core and pdngen
  stopped with ``[ERROR PDN-0179] Unable to repair all channels``. The
  east and west margin is now a step of the slot grid, so S0 and S3 are
  flush with the core.

Not checked here: IR drop of the M7 straps (10.8 um pitch, 0.544 um wide),
and routing of the rx buses through the 10 um channels.
