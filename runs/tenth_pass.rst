.. ==========================================================================
.. tenth_pass.rst
.. Tenth pass: the closing-round commit rebuilt from an empty build folder
.. ==========================================================================

===========
Tenth Pass
===========

1. The Commit Rebuilt from Empty
================================

``make signoff SIGNOFF_ARGS=--record`` of ``5f3f3fb`` was run in a fresh
clone, with an empty build folder and nothing beside the checkout, from
08:24:09 to 12:57 UTC on 28 December (4 h 33 min), at the flow's 12
threads. It ended ``signoff: 2 passed, 1 failed``:

- Slice: SIGNOFF PASS, 28 checks, every recorded figure equal to the
  record (no line of ``runs/signoff.csv`` changed for the slice). The
  slice repeats, as in *Ninth Pass*, section 1.
- Top: SIGNOFF PASS, 29 checks. Sign-off's own lines: setup at SS
  +24.872 ps (``output_setup/func/SS``, ``u_high_fifo/popped_lane[4]`` to
  ``axis_high_tdata[149]``), hold at FF +10.806 ps and at SS +38.164 ps,
  worst slew 318 ps against 320 ps at SS (``hold30522/A``), drop 1.492%
  on ``VDD`` and 1.409% on ``VSS``, DRC, LVS, grid and routing clean,
  wire 806,174 um, power 237.0 mW.
- ``make checks``: 8 of 12. All four flat timing runs failed on one line
  each, ``net net16049 reads 0.875 fF, SPEF 0.711 fF``, while their timing
  passed (func: setup +25.10 ps at SS, hold +5.27 ps at FF; shift: setup
  +83.52 ps at SS, hold +5.27 ps at FF). Section 2 gives the cause, a
  fault of the check's net sample. The other eight passed: clock report
  (insertion 526.4 ps, block skew 94.1 ps, pin spread 14.0 ps), SLVT
  11.64% of 184,677 cells, slice utilization 53.11% with an 11.880 um
  widest channel, idle power 6.4% (4.139 of 64.863 mW), scan shift at
  both levels and four-state at both levels.

Stage by stage (``stage_slack`` blocks of the top's logs; setup at SS,
hold at SS and at FF, in ps, failing endpoints in brackets):

==========================  ===============  ===========  ===========
Stage                       setup SS         hold SS      hold FF
==========================  ===============  ===========  ===========
tree, after repair          -1.6             +14.6        +13.8
global route                -20.3 / -49.4    -4.2         +5.7
detailed route, extracted   -10.1 (4)        -36.4 (10)   -7.9 (8)
ECO round                   -11.3 (1)        -56.9 (13)   -7.7 (23)
hold round                  -28.3 (3)        +33.5        +5.9
setup round                 +11.7            +33.5        +5.9
final round (5_4_eco)       +25.0            +35.0        +6.7
closing round, before       +24.7            +35.0        +6.7
closing round, after        +25.1            +38.2        +10.8
==========================  ===============  ===========  ===========

- The tree stage and global route gave the same figures as the ninth
  pass's run with the trunk held (*Ninth Pass*, section 3): those stages
  repeat. The ninth pass's run stopped after global route, and the
  earlier full builds had a different tree (the trunk not held) and so a
  different global route. This is therefore the first detailed route of
  this global route; section 3 shows that it repeats.
- The hold round put in 9,943 hold buffers (RSZ-0064), against 7,858 in
  the rebuild of ``52c984d``; the 30 ps of added margin on the FIFO
  banks' data pins accounts for part of the difference, and the rest was
  not split out.
- The closing round (``5_6_close``) read hold at FF +6.7 ps, under its
  10 ps target, made no threshold swap, put one delay cell in front of
  each of ``u_frame_sequencer/stage_angle[0]$_SDFF_PP0_/SI`` (6.7 ps) and
  ``u_readout_collector/word_data[215]$_SDFF_PN0_/SI`` (9.3 ps), and
  rerouted 10 nets. Its incremental detailed route ran five iterations
  (260, 197, 197, 2, 0 violations) in 22 min 3 s, without DRT-1231. Its
  own check then passed in both modes: func setup +25.10 ps at SS, hold
  +10.81 ps at FF; shift setup +86.57 ps at SS, hold +24.05 ps at FF; no
  slew or capacitance violation.
- Times: slice to views 09:02 (38 min with its sign-off beside it), top
  synthesis 08:51, placement 09:04, tree 09:06, global route 09:16,
  detailed route 09:42, ECO round 10:44, final round 11:14, closing round
  11:41, final 11:43; then the top's sign-off (1 h 13 min) beside
  ``make checks`` (done 12:31).

This is the first time a commit has rebuilt from empty to SIGNOFF PASS at
both levels. It is not the release's sign-off, since ``make checks``
failed.

2. Flat Timing's Net Sample
===========================

Flat timing (``scripts/flat_timing.py``) holds 60 nets of each SPEF to
their totals, to catch a second parasitics read that adds onto the first
(*Hand-off SDC, Read Flat*, sections 1 and 2). It sampled every internal net of the
top's SPEF, taking as internal any net without a port of the top among
its connections. ``net16049`` has none, but it drives the slice pin
``u_slice0/rx_word[24]``::

    *D_NET *33058 0.000710735
    *CONN
    *I *80813:rx_word[24] I *D rockjumper_slice
    *I *99404:Y O *D BUFx2_ASAP7_75t_R

Read flat, the top's net is joined at that pin to the slice's net behind
it, so its wire capacitance includes the slice's side: 0.875 fF against
the top's own 0.711 fF. The reading was right and the sample was wrong;
earlier layouts' samples happened to hold no such net. The sample now
leaves out every top net with a connection to a pin of the hardened
block (``f6debbb``); the block's own nets, which catch a doubled read,
are sampled as before. With that script, the four runs on the rebuild's
layout of section 1 (run by hand in the form that ``make checks`` runs
them, with the script of ``f6debbb``, on the rebuild's build folder) passed with the same figures:
``PASS flat_timing func SS: setup 25.10 ps, hold 17.83 ps``,
``PASS flat_timing func FF: setup 164.58 ps, hold 5.27 ps``,
``PASS flat_timing shift SS: setup 83.52 ps, hold 17.83 ps`` and
``PASS flat_timing shift FF: setup 356.99 ps, hold 5.27 ps``. The check's
failure on this layout is the one seen on a bad sample; its failure on a
doubled read was seen when it was written (*Hand-off SDC, Read Flat*,
section 4).

3. The Release Commit Rebuilt from Empty
========================================

``make signoff SIGNOFF_ARGS=--record`` of ``f6debbb`` was run in a fresh
clone, with an empty build folder and nothing beside the checkout, from
14:56:35 to 19:27:41 UTC on 28 December (4 h 31 min 6 s), at the flow's 12
threads. It ended ``signoff: 3 passed, 0 failed``:

- Slice: ``SIGNOFF PASS rockjumper_slice: 28 passed``, every recorded
  figure equal to the record.
- Top: ``SIGNOFF PASS rockjumper: 29 passed``, with the figures of
  section 1: setup at SS +24.872 ps (``u_high_fifo/popped_lane[4]`` to
  ``axis_high_tdata[149]``), hold at FF +10.806 ps, worst slew 318 ps
  against 320 ps, drop 1.492% on ``VDD`` and 1.409% on ``VSS``, wire
  806,174 um, power 237.0 mW.
- ``make checks``: ``checks: 12 passed, 0 failed``. Flat timing passed in
  both modes at SS and FF with the whole hand-off SDC of each mode and
  only the slice reset budget removed (func setup +25.10 ps at SS, hold
  +5.27 ps at FF; shift setup +83.52 ps at SS, hold +5.27 ps at FF);
  clock report insertion 526.4 ps, block skew 94.1 ps, pin spread
  14.0 ps; SLVT 11.64%; utilization 53.11%; idle power 0.064; scan shift
  and four-state at both levels.
- Times: top synthesis done at 15:23, placement 15:33, tree 15:35,
  global route 15:46, detailed route 16:13, ECO, hold and setup rounds 17:16, final round 17:46, closing
  round 18:12, final 18:14; then the top's sign-off beside ``make
  checks`` (12 of 12 at 19:10) until 19:27.

The build repeated the rebuild of ``5f3f3fb`` (section 1) exactly. Every
stage database of both levels, from ``1_synth.odb`` to ``6_final.odb``,
has the same MD5 sum in the two build folders; the final SPEF files
differ only in their ``*DATE`` line, and the final GDS files only in the
date fields of their library and structure records (compared with those
fields set to zero). Every ``slack_summary`` block of the top's stage logs
is equal, so the table of section 1 holds for this build too. The two
builds ran from commits that differ only in ``scripts/flat_timing.py``,
which no stage reads. With the trunk held in the tree stage
(*Ninth Pass*, section 3), the whole flow repeats at 12 threads, detailed
route and the ECO, hold, setup, final and closing rounds included, and
both builds wrote the same ``runs/signoff.csv``. The earlier rebuilds
differed from global route on, after a tree whose trunk pads the
mirroring had set differently; these two builds show no other source of
difference.

``make handoff`` was run in the same build folder after the top's
hand-off SDC had been written by ``make checks``, beside the top's
sign-off, from 18:23 to 18:34 UTC. It ended ``HANDOFF PASS
rockjumper_slice`` and ``HANDOFF PASS rockjumper``: every view written and
read back, both SDC files read back onto the netlist, and every Liberty
model's rising-edge clock tree paths within 25 ps of the undriven flat
arrivals at its corner (the table of *Rockjumper-FPP Integration Notes*,
section 5.3). The top's FF model gives ``core_clk`` 262.0 to 351.3 ps
against flat 262.6 to 352.7 ps; ``rx_clk[0]`` is the farthest, 16.5 to
18.5 ps early at SS (292.9 to 322.2 ps against 309.4 to 340.7 ps).

``.ci/run``, in a fresh clone with an empty ``HOME`` and an empty
environment, ended ``ci: 6 passed, 0 failed`` for ``f6debbb`` (15:01 to
15:22 UTC) and for ``031311c``, the commit of this release's records
(19:38 to 19:57 UTC).

4. The Closing Round's Fallback on the Raw Route
================================================

The closing round (``flow/rockjumper/eco_close.tcl``) falls back to a
full reroute on kept guides when its incremental detailed route stops on
DRT-1231 (*Ninth Pass*, section 6). Before this pass that branch had not
run. It was run here on the release 1.0 rebuild's first detailed route
(``5_2_route.odb`` of the rebuild of ``c47e7a1``, read as the stage's
input), with the stage script of ``5f3f3fb``, at 8 threads, beside the
rebuild of section 1, from 08:25 to 09:06 UTC on 28 December.

- Before the round: setup at SS -17.7 ps (4 endpoints), hold at SS
  -36.4 ps (10) and at FF -11.9 ps (40), as in *Ninth Pass*, section 6.
- Round 1: 110 threshold swaps, 367 delay cells, 1,358 nets rerouted
  (the nets of the new cells and every other non-clock net of the
  registers that they feed).
- Incremental detailed route: iteration 0 took 16 min 33 s and left
  2,471 violations, iteration 1 took 16 min 36 s and left 379; 1 min into
  iteration 2 the router stopped with
  ``[ERROR DRT-1231] Pin u_low_fifo/out_word\[0\]\[40\]$_DFFE_PP_/SE does
  not have access point``, the same pin as the ninth pass's run with the
  same rule. The error therefore repeats, and it comes in a routing
  iteration, after pin access and track assignment have passed.
- The fallback caught the error, removed the wires of all 42,518 signal
  nets and started the detailed route again in the same session: pin
  access and track assignment ran, and iteration 0 had begun when the run
  was stopped, at 09:06, so that its 25 GB did not meet the rebuild's
  detailed route.

So the branch is reached and the router starts again after the error in
one session. Whether the full reroute ends clean in this stage, and what
slack it leaves, was not seen. The ECO rounds' full reroutes on kept
guides, which use the same commands, ended with 0 violations in every
build of the release 1.0 rebuild and later.

Each iteration of the incremental route took as long as an iteration of
a full route (the router visits the whole die), so an incremental route
that needs three iterations costs more than the full reroute of the ECO
rounds (about 20 to 27 min at 12 threads).

5. Sign-off's Guidance Read Again
=================================

``signoff help closing`` (signoff 1.6d) was read again at the start of
this pass. Two of its lines bear on the hand-off views:

- a block's timing views are written one corner to a session, since with
  several corners loaded the fast view gets the slow clock-to-output;
- ``write_timing_model`` counts the clock port's driving cell into every
  arc, so views are written from an SDC without ``set_driving_cell``.

Both already hold: ``flow/rockjumper_slice/write_views.tcl`` and
``flow/handoff.tcl`` each read one corner's Liberty in a session of
their own (one make step per corner) and drop ``set_driving_cell`` while
they read the constraints. The guidance's advice on DRT-1231 (remove the
wires of the nets at the failing pin too, and route again) is what the
register rule of the closing round does; section 2 shows it is not
enough on a route that needs hundreds of delay cells. The project has
no pending row whose reason starts with ``tool:``.

6. Open Items
=============

- DRT-1231 in the closing round's incremental route: the cause is not
  found. It repeats at the same pin (``u_low_fifo/out_word[0][40]``'s
  ``SE``) when the round puts in hundreds of delay cells (section 4),
  and did not occur with two (section 1).
- The fallback's full reroute was not seen to end in this stage
  (section 4).
- The ECO, hold and final rounds still route every signal net again on
  its kept guides; with the closing round they took 2 h of the release
  build's 4 h 31 min (16:13 to 18:12 UTC, section 3).
- The hold round put in 9,943 hold buffers (section 1). Whether a lower
  margin away from the FIFO banks' data pins would hold at FF after the
  final reroute was not tried.
- Margins that the rebuild of section 1 left small: worst slew 318 ps
  against 320 ps at SS (``hold30522/A``, a hold buffer's input), block
  skew 94.1 ps against 100 ps, and hold at FF +5.27 ps in flat timing
  from ``u_slice3/u_readout/readout_data[348]`` into
  ``u_readout_collector/bus_data_q[1500]``, a path that sign-off times
  through the slice's view, where the top's worst hold at FF is
  +10.8 ps.
- The top's ``rx_clk[0]`` and ``rx_clk[1]`` Liberty arcs are 12 to 22 ps
  early at SS, within the 25 ps tolerance, and the falling-edge arcs are
  not checked (*Hand-off Clock Tree Paths*, section 5).
