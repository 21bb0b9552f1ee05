.. ==========================================================================
.. utilization.rst
.. Routed slice utilization, slice channels and die outline
.. ==========================================================================

=================================
Utilization, Channels and Outline
=================================

1. Method
=========

``scripts/utilization.py`` reads the slice database and the top database in
OpenROAD. Utilization is counted as in the specification: standard cells,
tie cells, taps and macros over the core area, by master size. Fill and
decap cells (LEF class CORE SPACER) are left out. The requirement gives the
routed slice as 53% to the whole percent, so the check passes when the
routed slice reads 53% after rounding, from 52.5% up to but not including
53.5%.

The channels are measured between the instance boxes of the
``rockjumper_slice`` masters of the top. The gaps between S0 and S1 and
between S2 and S3 must lie between 0 and 12 um. The rx channels are
reported without a limit and fail only when negative. They are the channel
between S1 and the notch's west edge, the channel over S0 and S1 up to the
die's north edge, and the channel over S2 and S3 up to the notch's south
edge. The die outline must be an L with the notch at the northeast corner,
and its box, notch and area are printed. The command for the final
databases is::

    openroad -python -no_init -no_splash -exit scripts/utilization.py \
        --slice build/rockjumper_slice/6_final.odb --top build/rockjumper/6_final.odb

2. Results
==========

The routed slice (``build/rockjumper_slice/5_2_route.odb``, before fill)
and the placed top (``build/rockjumper/3_place.odb``) give the figures
below, in under 2 s. The slice's areas over its core of 183.060 x
122.040 um are listed first.

===================  ==========  =======
Kind                 um2         Core
===================  ==========  =======
Standard cells       4,515.2     20.21%
Taps                 101.7       0.46%
Macros               7,022.4     31.43%
Utilization          11,639.3    52.10%
===================  ==========  =======

The channels and the outline of the top are listed below.

=====================================  =========================
Figure                                 Value
=====================================  =========================
S0 to S1 channel                       10.260 um
S2 to S3 channel                       11.988 um
S1 east edge to notch west edge        10.044 um
S0 and S1 north edges to die edge      9.990 um
S2 and S3 north edges to notch edge    9.990 um
Bounding box                           789.264 x 348.840 um
Notch (northeast)                      394.632 x 174.420 um
L area                                 206,495.1 um2
=====================================  =========================

The channels pass. The slice fails, because it reads 52.10%::

    FAIL slice utilization 52.10% does not read 53%
    FAIL utilization slice 52.10% (target 53%), widest pair channel 11.988 um (limit 12.000 um), 1 problems

The outline was sized from the synthesized area plus 30%, and the routed
cells came to 4,515 um2 against the 4,773 um2 planned. At the same cell
area a core of about 181.5 x 121.0 um would read 53%. The outline is fixed
at RTL freeze, and the check is run again on the final slice then.

3. Failure on a Bad Input
=========================

The channel limit can be lowered with ``--max-channel``. On the same
databases ``--max-channel 10`` adds::

    FAIL channel S0 to S1 is 10.260 um, outside 0 to 10.000 um
    FAIL channel S2 to S3 is 11.988 um, outside 0 to 10.000 um

with exit status 1. A missing file, a database of the wrong block, a top
without four slices and an outline that is not an L fail as well.

4. Not Checked
==============

The final databases of both levels. Fill added after routing does not count,
so the figure of the final slice is expected to stay near 52.1% unless the
outline changes.
