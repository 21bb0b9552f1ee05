.. ==========================================================================
.. thirteenth_pass.rst
.. Thirteenth pass: a shorter flow after detailed route, and its trial
.. ==========================================================================

================
Thirteenth Pass
================

1. Flow Changes
===============

*Twelfth Pass*, section 8, found the flow after detailed route too long
for a from-empty build on this machine: the top's ECO, hold and final
rounds each routed every signal net again, and the slice's ECO stage
routed every net again after three threshold swaps. This pass changes
the flow as follows.

- Slice ECO (``flow/eco_route.tcl``): when the repair changes only
  threshold voltages (same cell after the ``_ASAP7_75t_R``, ``_L`` or
  ``_SL`` suffix is taken off, and no cell added, removed or moved), the
  stage lists the swaps and applies them in a second OpenROAD session on
  the routed database with ``replace_cell``, outside any global route,
  so every wire is kept. Any other change routes every signal net again,
  as before. This avoids the incremental global route that dropped the
  swapped cells' wires in the twelfth pass's probe (section 7 there).
- Top ECO round (``flow/rockjumper/eco_route.tcl``): the hold round is
  merged into it. One session repairs slew (20 ps margin), setup (20 ps
  margin, the stream outputs against a budget 25 ps tighter), hold with
  the hold round's margins (25 ps; the rx clocks' hold uncertainty 28 ps
  and the FIFO banks' clock pins 38 ps during the repair) and slew again,
  and then routes every signal net once on the kept guides.
  ``flow/rockjumper/eco_hold.tcl`` is removed.
- Setup round (``flow/rockjumper/eco_setup.tcl``): threshold swaps only,
  with the stream outputs held to the tighter budget during the swaps.
- Slew round (``flow/rockjumper/eco_final.tcl``, formerly the final
  round): moves single-load buffers over the slew limit and upsizes their
  drivers, and routes only the nets of changed cells; with nothing to
  change it passes the database through.
- Straps: the ``VDD`` and ``VSS`` M7 straps over each slice's middle are
  drawn in the top's power grid stage (``flow/rockjumper/pdn.tcl``),
  before placement, instead of in the final round after routing.
- ``reroute_changed_nets`` moved from the closing round's script into
  ``flow/rockjumper/eco_common.tcl`` and counts moved cells as changed.

2. Trial Build
==============

A clone of ``afe7955`` with these changes was built with ``make
top_route`` from an empty build folder from 04:56 UTC on 30 December
(previous session), then, in this session, in the same folder, ``make
top_close``, ``make top_gds signoff/rockjumper.power.toml`` and the
top's sign-off with its own ``--out``. The build folder was reused
across the two sessions and the slice's sign-off ran at ``-j 4`` beside
the top's flow, so this is a trial, not a sign-off. The machine is a
15-core Intel Xeon at 2.0 GHz under KVM; every stage ran at 12 threads.

Stage end times (UTC, 30 December):

====================================  ========  =====================
Stage                                 End       Stage time
====================================  ========  =====================
Slice synthesis                       04:57     1 min
Slice placement                       05:04     7 min
Slice tree                            05:06     2 min
Slice global route                    05:12     6 min
Slice detailed route                  05:55     43 min
Slice ECO (swap-only path)            05:58     3 min
Slice final                           06:00     2 min
Top synthesis                         06:05     about 5 min
Top floorplan to scan stitch          06:06     1 min
Top global placement                  06:15     9 min
Top placement                         06:24     9 min
Top tree                              06:29     5 min
Top global route                      06:54     25 min
Top detailed route                    08:10     76 min
Top ECO round, with supply and setup  16:33     84 min (from 15:10)
Top slew round and supply pins        16:38     4 min
Top closing round                     17:54     76 min
Top final and GDS, feed points        19:51     7 min (from 19:44)
====================================  ========  =====================

The top's rounds were started at 15:10 on the ``5_2_route.odb`` that the
previous session had written; between 17:54 and 19:44 nothing ran.

2.1 Slice
---------

The slice's ECO found three cells to swap
(``u_accumulator/_09594_``, ``_09606_`` and ``_09615_``, ``AND3x1`` from
RVT to SLVT), took the swap-only path and wrote ``5_3_eco.odb`` with 0
router violations. The flow's extracted estimate went from setup -34.5 ps
at SS to +13.2 ps, hold +5.5 ps at FF and +21.8 ps at SS.

The slice's sign-off of this layout (``signoff run
signoff/rockjumper_slice.toml -j 4`` with its own ``--out``, 07:55 to
09:20 UTC beside the top's detailed route) passed 28 checks and failed
``record`` only, since ``runs/signoff.csv`` holds release 1.2's figures:
setup +13.2 ps (shift, SS), +65.6 ps (func, SS), hold +5.5 ps at FF,
power 45.75 mW, wire length 227,214 um against 222,500 um recorded,
utilization 53.41%, IR drop 0.71%, DRC 0 and LVS pass.

2.2 Top
-------

Slack from the flow's reports (setup at SS, hold at SS and FF, in ps,
failing endpoints in brackets):

===============================  ============  ============  ============
Point                            Setup SS      Hold SS       Hold FF
===============================  ============  ============  ============
After the tree stage             +1.0          +15.8         +13.8
Global route, after repair       -39.7 (150)   -51.3         -12.3
Detailed route, extracted        -24.3 (2)     -52.2 (17)    -7.8 (33)
ECO round, extracted             +12.3         +7.5          +9.6
Setup round                      +28.7         +7.5          +9.6
Slew round                       +28.7         +7.5          +9.6
Closing round, extracted         +27.4         +10.4         +10.9
===============================  ============  ============  ============

- ECO round: 195 slew violations (150 buffers, 31 resized), 223 setup
  endpoints (406 cells resized, 250 of them threshold swaps, 8 cloned,
  setup not fully repaired to its margin), 7,771 endpoints under the hold
  margins (9,725 hold buffers, not all repaired to the margin), then 75
  slew violations; 10,218 cells added or resized. Its detailed route on
  the kept guides left 13,836, 1,373, 718, 5, 2, 1, 1 and 0 violations.
- Setup round: 45 and 0 cells swapped in two rounds, 4 swaps on ready
  inputs, 1 for slew; 50 swaps to a lower threshold.
- Slew round: no pin over the limit; database passed through.
- Closing round: 2 threshold swaps and one delay cell in front of
  ``u_readout_collector/word_data[30]$_SDFF_PN0_/SI`` (9.6 ps at FF);
  5 nets rerouted. Its incremental detailed route took 65 min (235, 183,
  183 and 0 violations; the first two iterations about 29 min each, since
  each visits the whole die), no DRT-1231, 0 markers on rerouted nets.
  Its check passed in both modes: func setup and hold at SS and FF above
  5 ps (hold 10.43 ps at SS on ``u_slice0/rx_word[17]``, 10.88 ps at FF);
  shift setup 47.75 ps at SS on ``u_slice3/core_rst_n``, hold 22.52 ps at
  FF; no slew or capacitance violation.
- The feed-point file written from this grid equals the committed
  ``signoff/rockjumper.power.toml``.
- ``runs/rockjumper_top_thirteenth_trial.png`` is the trial's final top,
  made by ``make top_picture`` in the trial's checkout (the generator is
  ``scripts/layout_picture.py``) and copied under this name.

The ECO round's one reroute left every check of the flow's reports met,
so no second full reroute was needed.

The top's global route is worse than the mended RTL's earlier build
(-39.7 ps on 150 endpoints against -13.6 ps on 6, *Eleventh Pass*), the
worst on ``u_high_fifo/out_select[0]`` into ``axis_high_tdata[20]``.
The cause was not isolated: the slice views, the straps now present at
placement, and placement itself all changed.

The top's sign-off of this layout started at 19:51 UTC with ``-j 12``;
its result is in section 4 if it ended before this record was written.

3. Probe: Hold Repair at Global Route with the ECO's Margins
=============================================================

To move the hold buffers before detailed route, a copy of the top's
global route stage repaired hold with the ECO round's margins (25 ps,
rx uncertainty 28 ps, bank clock pins 38 ps) on the trial's
``4_cts.odb``, at 3 threads beside the trial. It found 7,726 endpoints
(worst -85.1 ps at ``u_slice1/rx_word[62]``) and had not finished its
first iteration after 65 min, so it was stopped at 17:07 UTC. The flow is
unchanged; the slow repair on global-route parasitics repeats the
earlier finding in ``runs/top_route.rst``.

4. Top Sign-off of the Trial
============================

Not ended when this record was written.

5. Build Time against the Session
=================================

From the trial's stage times, a from-empty ``make signoff`` of this flow
would take about 3 h 15 min to the top's detailed route, 2 h 50 min of
rounds, final and GDS, and then the top's sign-off, whose time on this
machine has not been measured. The largest remaining parts are the top's
detailed route (76 min), the ECO round's reroute (about 60 min) and the
closing round's incremental route (65 min for 5 nets). A from-empty
build with its records still does not fit the six hours in which a
session's work must land on this machine.

6. Open Items
=============

- The mended RTL is not signed off; no from-empty build of this flow has
  run.
- The closing round's incremental route visits the whole die in each
  iteration: 65 min for one delay cell here.
- The top's global route setup (-39.7 ps) is worse than in the earlier
  build of the mended RTL; cause not isolated.
- The ECO round's hold repair reports ``Unable to repair all hold checks
  within margin`` and its setup repair ``Unable to repair all setup
  violations`` (to the 20 ps margin); the extracted results after it are
  met.
- The other open items of *Twelfth Pass*, section 8, stand.
