.. ==========================================================================
.. handoff_views.rst
.. Hand-off clock tree paths: cause, fix and check
.. ==========================================================================

=========================
Hand-off Clock Tree Paths
=========================

1. Cause
========

The top's hand-off Liberty of release 1.1 gave ``core_clk`` clock tree
paths of 140.1 to 171.6 ps at FF and 161.5 to 193.6 ps at TT (rising
edge), about where the slot pins are, and every ``rx_clk`` arc was the
wire from the port to a slice pin (0.7 ps for ``rx_clk[2]`` and
``rx_clk[3]``). The writer was run again by hand on copies of the release's
final databases (final-round build of fb6bdc9), one corner a session as
``make handoff`` runs it, and gave the release's FF model byte for byte.

Each session reads only its corner's libraries and the slice's model of
the same corner, so no corner leaks into another as in the case that
``signoff help closing`` describes. In the FF session the slot instances
link to ``rockjumper_slice_fast/rockjumper_slice``. The slice's own models
are right. Flat timing of the slice alone, undriven and with the derates
divided out, gives the same earliest and latest register at every corner
to 0.1 ps (section 4).

The fault is in ``write_timing_model`` at the top, which has the slices
as cells with their own clock tree path arcs. In the FF session
``report_clock_latency -clock core_clk`` (derated, 5% OCV) reads::

    rise -> rise
        min     max
     133.11         network latency u_slice2/core_clk
             360.54 network latency u_frame_sequencer/busy_q[1]$_SDFF_PP0_/CLK

and with ``-include_internal_latency`` it adds ``121.06 0.00 internal
clock latency`` for the slice pin. Without the derates the latest
arrival at ``u_slice0/core_clk`` is 171.58406 ps, the model's
``max_clock_tree_path`` to the last digit, and the earliest at
``u_slice2/core_clk`` is 140.11 ps, the model's ``min_clock_tree_path``.
The tool picks the latest register with the slice's own arc added
(derated), and then writes the arc of that register without it. The
written value of every corner and edge follows from this rule, as listed
below in ps (derated arrivals, ``busy_q[1]`` being the top's latest
register).

=================  =========================  ==============  ===========  =======
Corner, edge       Slice pin + slice's arc    ``busy_q[1]``   Chosen       Written
=================  =========================  ==============  ===========  =======
FF, rise           180.16 + 187.96 = 368.12   360.54          slice pin    171.58
FF, fall           181.06 + 193.18 = 374.24   372.74          slice pin    172.44
TT, rise           203.31 + 226.53 = 429.84   428.00          slice pin    193.63
TT, fall           205.94 + 234.93 = 440.87   453.72          ``busy_q``   432.12
SS, rise           249.65 + 294.34 = 543.99   548.93          ``busy_q``   522.79
=================  =========================  ==============  ===========  =======

So the SS max arc was right only because a top register is the latest
there. The min arcs were wrong at every corner, the SS one included
(200.3 ps against 403.7 ps), because a slice register is always the
earliest, and the rx clocks reach slice pins only. The tool's source is not on
this machine, so the rule is inferred from its output, and it reproduces
all five written values above.

2. Fix
======

``flow/handoff.tcl``, Liberty section (``7d380fc``): after
``write_timing_model`` the session removes the derates, takes at every
register clock pin (flip-flops, SRAM macros and slice pins) the arrival
of each edge from each clock pin, adds the slice model's own min or max
arc at a slice pin, and replaces the four arcs of every clock that reaches
a slice. The arcs of a clock that reaches no slice (``apb_clk``) must
agree with the tool's to 0.05 ps and are left as written, which checks
the measurement against the tool in every session.

The slice's views (``build/rockjumper_slice/views/*.lib``) do not change,
so neither the top's flow nor its sign-off sees a new input. Only the
top's hand-off Liberty changes, and in it only the clock tree path groups
of ``core_clk`` and ``rx_clk[0]`` to ``rx_clk[3]``, 10 of 2,183 timing
groups a corner. The written order of the timing groups of ``scan_en``
differs between runs of ``write_timing_model`` (a later FF run of the
release's writer put them in another order). Their content does not.

3. Check and Runs
=================

``scripts/check_handoff.py`` now holds every model of both levels at all
three corners to flat timing. ``scripts/flat_timing.py`` got ``--corner
TT`` and ``--no-drivers``, which reads the SDC without input driving
cells as the views are written. ``make handoff`` runs it for each level
at SS, TT and FF into ``build/flatsta/views``. The check divides the
flat early and late arrivals by the SDC's derates and requires each
rising min and max arc within 25 ps of the earliest and latest register
clock pin of the same clock. The tolerance is derived in *Rockjumper-FPP
Integration Notes*, section 5.3. A missing or incomplete flat run fails
the check.

The run of 28 December on copies of the release's final databases and
slice views, each step by hand as the make rules run it:

- Liberty sessions of the top at SS, TT and FF with ``7d380fc``, about
  75 s and 3.2 GB each. The LEF session gave the release's LEF byte for
  byte. The SDC files and the slice's hand-off files are the release's,
  since their writers did not change.
- Undriven flat runs, ``func`` mode: the slice 27 s a corner, the top
  about 2.5 min a corner. Each ended PASS.
- The check on the release's top views::

      FAIL min clock tree path of core_clk at fast is 140.1 ps, flat timing 261.8 ps (-121.7 ps)
      FAIL max clock tree path of core_clk at fast is 171.6 ps, flat timing 352.0 ps (-180.4 ps)
      FAIL min clock tree path of rx_clk[2] at fast is 0.7 ps, flat timing 123.5 ps (-122.8 ps)
      HANDOFF FAIL rockjumper: 29 problems

  Only the SS max arc of ``core_clk`` and the ``apb_clk`` arcs passed.
- The check with the TT flat run of the slice moved away::

      FAIL .../flatsta/views/rockjumper_slice/TT/results.tsv is missing or incomplete
      HANDOFF FAIL rockjumper_slice: 1 problems

- The check on the rewritten top views and the slice's views:
  ``HANDOFF PASS rockjumper`` and ``HANDOFF PASS rockjumper_slice``.

*Rockjumper-FPP Integration Notes*, section 9, was written again by
``scripts/measured_figures.py`` from the release's sign-off records, checks
log and clock report with the rewritten views. Only its three clock tree
path rows changed.

4. Before and After
===================

The rising-edge arcs of each model and the undriven flat arrivals (derates
divided out) are listed below in ps, min to max.

========================  ======  ============  ============  ============
Pin                       Corner  Release       Rewritten     Flat
========================  ======  ============  ============  ============
top ``core_clk``          SS      200.3-522.8   397.0-522.8   403.7-524.4
top ``core_clk``          TT      161.5-193.6   310.1-409.4   312.5-412.3
top ``core_clk``          FF      140.1-171.6   261.2-350.6   261.8-352.0
top ``rx_clk[0]``         SS      87.3-88.7     298.8-328.2   318.8-349.8
top ``rx_clk[0]``         TT      77.8-79.0     232.5-252.6   247.8-269.3
top ``rx_clk[0]``         FF      72.8-73.9     195.2-210.8   207.0-224.2
top ``rx_clk[1]``         SS      60.5-61.5     272.0-301.0   283.2-313.4
top ``rx_clk[1]``         TT      54.9-55.8     209.6-229.4   218.4-239.2
top ``rx_clk[1]``         FF      52.3-53.1     174.7-190.0   181.7-198.2
top ``rx_clk[2:3]``       SS      0.7-0.7       212.1-240.1   212.6-240.7
top ``rx_clk[2:3]``       TT      0.7-0.7       155.3-174.3   155.7-174.8
top ``rx_clk[2:3]``       FF      0.7-0.7       123.1-137.6   123.5-138.2
top ``apb_clk``           SS      59.5-70.3     59.5-70.3     59.5-70.3
top ``apb_clk``           TT      45.4-54.5     45.4-54.5     45.4-54.5
top ``apb_clk``           FF      37.3-45.7     37.3-45.7     37.3-45.7
slice ``core_clk``        SS      196.8-280.3   unchanged     196.7-280.3
slice ``core_clk``        TT      148.7-215.7   unchanged     148.7-215.7
slice ``core_clk``        FF      121.1-179.0   unchanged     121.1-179.0
slice ``rx_clk``          SS      211.5-239.4   unchanged     211.5-239.4
slice ``rx_clk``          TT      154.6-173.6   unchanged     154.6-173.6
slice ``rx_clk``          FF      122.4-136.9   unchanged     122.4-136.9
========================  ======  ============  ============  ============

The flat clock report's figures (280.3 to 337.5 ps at FF) are means of the
derated early and late arrivals of the flip-flops with the SDC's driver
at the pin, so they differ from these columns by the driver and by the
min and max delay of each path.

5. Open Points
==============

- The top's models are early behind long routes to a slice pin, by up to
  21.6 ps on ``rx_clk[0]`` at SS, because the slice's arcs are single
  values for an ideal edge at its pin. A slice session at SS with the
  91.5 ps ramp that ``u_slice0/rx_clk`` sees in the top moves the slice's
  rx registers 21.6 to 21.7 ps later, which is the whole gap. A 40.9 ps
  ramp on ``core_clk`` moves its registers 10.4 to 11.3 ps, but the top's
  ``core_clk`` models are early by only 1.6 to 6.7 ps, so some other
  effect offsets part of it. That was not looked into. The 25 ps
  tolerance covers ``rx_clk[0]`` and is loose for ``core_clk``. Tree arcs
  indexed by the input ramp in the slice's views would close the gap, but
  they would change the slice's views and so every input of the top.
- Only the rising-edge arcs are checked, because flat timing reports the
  rising edge at each register.
- ``make handoff`` was not run as a whole, because the build folder holds
  copies of the final databases without the stages before them. Each of
  its steps was run by hand, and ``make -n`` shows the new rules' commands.
  The undriven flat runs add about 9 min to ``make handoff``.
- The SDC views were not written again in this run.
