.. ==========================================================================
.. twelfth_pass.rst
.. Twelfth pass: release build of the mended RTL
.. ==========================================================================

=============
Twelfth Pass
=============

1. Mutant 99 Proved
===================

Mutant 99 of the top's draw leaves the reset of the closed-window
entries' ``closed_bad_config`` inactive. It was argued equivalent in the
eleventh pass. ``make formal_mutants`` now proves it equal at the top's
ports, in two 1-inductions on z3: the slice control against its mutated
copy, with the flag allowed to differ only while ``status_closed`` is
low, and the sequencer, which reads the flag only with ``status_closed``
set. Both must-fail tasks fail. The harness and the figures are in
*Mutant Survivors of the Top*, section 7.

2. Top Hold after Detailed Route
================================

The eleventh pass's rebuild of ``0d6e479`` read hold at SS of -72.3 ps
(25 endpoints) after the top's detailed route, against -36.4 ps in
release 1.2's build, and the misses were not read. They were read here
from that build's ``5_2_route.odb`` and its SPEF, with the flow's SDC and
both corners loaded as the ECO stage loads them.

- At SS, 24 of the 25 misses are ``rx_word`` inputs of slices 0 and 1,
  from the top's input port to the slice pin. The worst,
  ``u_slice0/rx_word[53]``, arrives with 183 ps of slew behind a 25 fF
  wire, and the slice view's hold time at SS for that slew is 176 ps.
  The 25th is ``u_readout_collector/pair_data_q[201]/SI`` (-2.0 ps).
- At FF, the misses are the collector's ``bus_data_q`` registers, behind
  the slices' ``readout_data`` outputs (worst -30.0 ps at
  ``bus_data_q[764]/D`` from ``u_slice1/readout_data[380]``, whose
  clock-to-output in the slice's FF view is 194.7 ps) and on their scan
  inputs from the collector's own ``slot_data_q`` (worst -26.0 ps).

Both kinds are the hold round's normal work: it buffers short paths at
both corners. Why the rx wires into slices 0 and 1 are longer, or their
slew higher, than in release 1.2's build was not compared.

3. Release Build of ``5fef11c``, Stopped
========================================

``make signoff SIGNOFF_ARGS=--record`` of ``5fef11c`` was started in a
fresh clone, with an empty build folder and nothing beside the checkout
but the CI run of section 5, at 22:07:43 UTC on 29 December, at the
flow's 12 threads. Its RTL and flow are those of ``0d6e479``.

It repeated the eleventh pass's rebuild of ``0d6e479`` exactly. Every
stage database of the slice, from ``1_synth.odb`` to ``6_final.odb``, and
every slice view (LEF, Liberty at SS, TT and FF, register latency) was
byte-identical between the two build folders; the slice's SPEF and GDS
files were not compared beyond their sums, which differ (their date
stamps differ). The top's databases from ``1_synth.odb`` to
``3_1_global_place.odb`` were byte-identical too. The slice's sign-off
passed at 00:46 UTC with the eleventh pass's figures: 28 checks, setup
+16.329 ps, hold +6.675 ps, power 45.75 mW, 23,404 timed endpoints.

The build was stopped at 00:55 UTC, during the top's detailed placement,
because it could not end within the session (section 4). It is no
sign-off.

Stage times, against the tenth pass's release build of ``f6debbb``:

=====================================  ===============  =====================
Step                                   ``f6debbb``      ``0d6e479``, repeated
=====================================  ===============  =====================
Start to top synthesis done            27 min           2 h 11 min
Slice detailed route stage             not recorded     48 min
Slice ECO stage                        not recorded     50 min
Top synthesis done to placement done   10 min           31 min
Top global route stage                 11 min           31 min
Top detailed route stage               27 min           82 min
=====================================  ===============  =====================

The last three rows of the right column are the eleventh pass's rebuild,
which this build repeated up to the point where it was stopped; its top
global placement alone took 24 min here.

4. Build Time against the Session
=================================

A from-empty ``make signoff`` must end within one session, since a stop
ends every run. The stages that could be compared took about three times
as long as in the tenth pass's release build. Up to the end of the top's
detailed route, the mended RTL's build takes 4 h 23 min here. After it,
the top's ECO, hold and setup rounds, the final round and the closing
round each route every signal net again, and the top's sign-off follows.
Those took 3 h 14 min in the ``f6debbb`` build. At that pace the build
would have ended at about 05:45 UTC, too late to write its records within
the session; at the pace measured here, it would have ended hours after
the session.

The ``.ci/run`` steps, which are the same work apart from five more bench
runs, took 21 min for ``f6debbb`` and 65 min for ``fa1c089`` (section 5),
each beside a release build. The cause of the slower pace, whether the
machine or the mended design, was not isolated: no run of ``f6debbb``'s
flow was made on this machine.

5. Continuous Integration
=========================

``.ci/run`` of ``fa1c089`` (the mutant 99 proof of section 1 on top of
``5fef11c``), in a fresh clone with an empty build folder and an empty
``HOME`` under ``env -i``, ran from 22:56:26 UTC on 29 December to
00:01:39 UTC on 30 December at the lowest priority beside the release
build, and ended ``ci: 6 passed, 0 failed``. The top's bench passed 20
of 20 items and the slice's 16 of 16; coverage and mutants passed at
both levels.

6. Trial of the Top's Rounds
============================

The eleventh pass's build folder holds the top routed to
``5_2_route.odb``, and section 3 showed that a from-empty build repeats
it. Its checkout was moved to ``fa1c089``, whose flow, constraints and
RTL equal ``0d6e479``'s, and ``make signoff`` was started there at
00:54 UTC on 30 December, so that the top's ECO, hold, setup, final and
closing rounds and its sign-off run on the mended RTL's layout. Every
earlier stage kept its database, since no input changed; the slice's
sign-off ran again beside the rounds, as ``make signoff`` always runs it.
This is a trial in a reused folder, not a sign-off.

The ECO round (``5_3_eco``) repaired slew, setup and hold on the
extracted parasitics of the detailed route (800 cells added or resized,
716 of them hold buffers) and routed every signal net again from a new
global route. Its detailed route took 2 h 4 min (14 h 36 min of CPU
time; first pass 38 min 38 s with 13,889 violations, against 30 min 49 s
and 12,296 for the top's first detailed route) and ended with no
violation. The stage ran from 00:54 to 03:11 UTC. After it, extracted
(setup at SS, hold at SS and FF, in ps, failing endpoints in brackets),
against release 1.2's build after the same round (*Tenth Pass*,
section 3):

==================  ============  ============  ============
Build               Setup SS      Hold SS       Hold FF
==================  ============  ============  ============
Release 1.2         -11.3 (1)     -56.9 (13)    -7.7 (23)
Trial               -7.1 (5)      -48.8 (8)     -4.3 (2)
==================  ============  ============  ============

Forty-three pins were over the slew limit, the worst 419 ps at
``u_readout_collector/wire14950/A``; the hold round that follows repairs
slew, hold and then slew again. In the trial it found 7,429 endpoints
under its margins and put in 9,271 hold buffers (9,943 in release 1.2's
build), and 9,494 cells were added or resized in all. At the time of this
record it was routing every signal net again, and the trial cannot reach
the top's sign-off before the session ends.

7. Slice ECO without the Reroute, a Probe
=========================================

The slice's ECO stage routes every signal net again once any cell has
changed (50 min here). In the build of section 3 its only changes were
three threshold swaps, and the kit's three threshold libraries hold the
same cell outlines and pins (their LEF macros differ only in the implant
layers, compared here for all 212 cells). A copy of the stage that keeps
the wires after threshold-only swaps was run on that build's
``5_2_route.odb`` in a folder of its own:

==========================  ==================  ==================
Figure, flow's estimate     Stage as it is      Wires kept
==========================  ==================  ==================
Setup at SS                 +16.3 ps            +59.2 ps
Hold at FF                  +6.7 ps             +5.5 ps
Stage time                  50 min              10 min
==========================  ==================  ==================

The slice's sign-off of that layout failed ``parasitics`` and ``lvs``:
nine nets were open, the nets of the three swapped cells. The
incremental global route that the stage ends drops their wires. A second
copy routed those nine nets with ``detailed_route``, which reads the whole
slice: pin access took 2 min 44 s, the router held 17 GB and reported
about 250 violations during its first pass. It was stopped at 40% of that
pass, because beside the top's trial (28 GB) the machine had 2 GB free.
A third copy made the threshold swaps first, with ``repair_timing -setup
-sequence vt_swap`` ahead of ``global_route -start_incremental``, so that
the incremental global route would not see them. OpenROAD stopped on
signal 11 at the first swap, in ``grt::GlobalRouter::addDirtyNet`` called
from ``odb::dbInst::swapMaster``: the global router's database callback
is active although no global route exists in that session. The flow is
unchanged. Keeping the wires still needs the nets' wires saved and put
back around the incremental global route, which was not written.

8. Open Items
=============

- The mended RTL is not signed off. A from-empty ``make signoff`` of the
  current flow takes longer on this machine than a session allows
  (section 4). Either a faster machine or a shorter flow is needed. Each
  of the top's ECO, hold, setup and final rounds routes every signal net
  again, and section 6 shows that such a reroute takes at least as long
  as the first detailed route (2 h 4 min against 82 min here). Fewer rounds, each repairing more,
  and the slice ECO's reroute (section 7) are the largest parts that the
  flow could shorten; each change alters the layout and needs its own
  trial to the top's sign-off.
- In the trial of section 6, the slice's sign-off ran again beside the
  rounds without ``--record`` and failed only ``record``, since the
  checkout's ``runs/signoff.csv`` holds release 1.2's figures; its 28
  other checks passed.
- The other open items of *Eleventh Pass*, section 5, stand, except
  mutant 99 (section 1).
