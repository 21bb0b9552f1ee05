.. ==========================================================================
.. sixteenth_pass.rst
.. Fifteenth and sixteenth passes: two from-empty builds of 22ffe8f
.. ==========================================================================

================================
Fifteenth and Sixteenth Passes
================================

Both passes ran ``make signoff SIGNOFF_ARGS=--record`` of commit
``22ffe8f`` (RTL, constraints and flow equal to ``460c6a3``) in a fresh
clone with an empty build folder, at the flow's 12 threads, on a 15-core
Intel Xeon at 2.0 GHz under KVM with 47 GB. Nothing else ran beside
either build. ``signoff help closing`` (version 1.6d) was read again
before the first: the flow already writes each level's timing views in
one session a corner (``flow/rockjumper_slice/write_views.tcl`` with
``VIEW_CORNER``, ``flow/handoff.tcl`` with ``HANDOFF_CORNER``), and
``signoff/pending`` is empty, so no ``tool:`` row was there to try again.

1. Fifteenth Pass: Build of 31 December
=======================================

The build started at 22:31:42 UTC on 31 December. The session that ran it
ended while the top's detailed route was running, and every run stopped
with it. The stage end times below (UTC) were read from the build
folder's stage files during that session; the folder did not survive it.

====================================  ==========  ==============
Stage                                 End         Stage time
====================================  ==========  ==============
Slice synthesis                       22:33:09    1 min
Slice placement                       22:42:49    10 min
Slice tree                            22:45:15    2 min
Slice global route                    22:52:08    7 min
Slice detailed route                  23:39:20    47 min
Slice ECO (swap-only path)            23:42:59    4 min
Slice final                           23:44:51    2 min
Top synthesis                         23:49:57    about 5 min
Top floorplan to scan stitch          23:51:54    2 min
Top global placement                  00:14:28    23 min
Top placement                         00:24:06    10 min
Top tree                              00:30:05    6 min
Top global route                      01:04:05    34 min
Top detailed route                    not ended   stopped with the
                                                  session
====================================  ==========  ==============

The slice's sign-off ran beside the top's placement and ended ``SIGNOFF
PASS rockjumper_slice: 28 passed`` (not applicable: frozen, antenna,
rebuilt, levels, faults, record), with setup +13.206 ps, hold +5.506 ps,
power 45.751 mW, 29,610 synthesized cells, 227,210 um of wire and 23,404
timed endpoints. The top's global route gave setup -16.6 ps at SS, as in
the fourteenth pass's trial.

2. Sixteenth Pass: Build of 1 January
=====================================

The build started at 01:34:22 UTC on 1 January. Stage end times (UTC)
are listed below.

====================================  ==========  ==============
Stage                                 End         Stage time
====================================  ==========  ==============
Slice synthesis                       01:35:52    2 min
Slice floorplan to scan swap          01:37:42    2 min
Slice placement                       01:43:36    6 min
Slice tree                            01:45:37    2 min
Slice global route                    01:51:07    6 min
Slice detailed route                  02:30:39    40 min
Slice ECO (swap-only path)            02:33:24    3 min
Slice final, GDS and views            02:38:16    5 min
Slice sign-off                        03:07:18    29 min
Top synthesis                         02:40:10    2 min
Top floorplan to scan swap            02:42:23    2 min
Top global placement                  03:03:22    21 min
Top placement                         03:13:09    10 min
Top tree                              03:17:55    5 min
Top global route                      03:39:04    21 min
Top detailed route                    04:53:18    74 min
Top ECO round, with supply and setup  06:29:10    94 min
Top slew round                        not ended   see section 2.2
====================================  ==========  ==============

2.1 Slice
---------

The slice repeated the fifteenth pass's and the fourteenth pass's trial:
the ECO swapped three cells to SLVT and took the swap-only path, and its
sign-off (02:38 to 03:07 UTC, at the command's default core count beside
the top's flow) ended ``SIGNOFF PASS rockjumper_slice: 28 passed`` with
the same figures as in section 1. Its ``bench`` (16 items), ``coverage``
(lines 98.4%, branches 99.0% by the design's own bench), ``mutants``
(all 90.0%, survivors 7, 11 and 25; control 95.0%, survivor 92) and
``drc`` (0 violations) passed, and ``record`` wrote its 16 figures to the
clone's ``runs/signoff.csv``, which is not committed, since the top has
not signed off.

2.2 Top
-------

Slack from the flow's reports (setup at SS, hold at SS and FF, in ps,
failing endpoints in brackets):

============================  ============  ============  ============
Point                         Setup SS      Hold SS       Hold FF
============================  ============  ============  ============
Global route, after repair    -16.6 (8)     -68.9 (6)     -9.6 (6)
Detailed route, extracted     -23.2 (3)     -68.7 (16)    -9.9 (6)
ECO round, extracted          -8.1 (1)      +14.5         +2.0
Setup round                   +21.1         +14.5         +2.0
============================  ============  ============  ============

The global route and the detailed route repeat the fourteenth pass's
trial to the figure. The detailed route ended with 0 violations after
71 min of routing (first iteration 29 min with 11,951 violations, second
33 min with 908; peak 25.5 GB).

- ECO round (04:55 to 06:26 UTC): 219 slew violations (159 buffers, 43
  resized); setup repair resized 181 cells (104 threshold swaps), cloned
  2 and swapped pins on 36, and ended ``Unable to repair all setup
  violations`` to its 20 ps margin; 7,900 endpoints under the hold
  margins (worst -88.7 ps at ``u_slice0/rx_word[43]``) took 10,378 hold
  buffers and ended ``Unable to repair all hold checks within margin``;
  then 71 slew violations. 10,733 cells were added or resized. The
  reroute of every signal net on the kept guides took 82.6 min (13,047,
  956, 504, 5, 4, 4 and 0 violations; the first two iterations 28.7 and
  38.4 min).
- Setup round: 42, 7, 3 and 0 cells swapped in four rounds, 6 for slew;
  58 swaps to a lower threshold.
- Slew round (from 06:29 UTC): three pins over the 320 ps limit
  (``u_readout_collector/wire15083/A`` at 335.4 ps,
  ``u_readout_collector/wire15024/A`` at 331.9 ps and ``hold31445/A`` at
  322.9 ps). It moved the three buffers and upsized their drivers, and
  started the incremental detailed route of the changed nets at 06:34
  UTC. Its first iteration visited the whole die in 31.7 min and left
  408 violations; the second was running at 07:16 UTC, when this record
  was written.
- Hold at FF stands at +2.0 ps after the setup round, under the closing
  round's 10 ps, so the closing round is to put in delay cells and route
  again. In the thirteenth pass's trial that round's incremental route
  took 65 min for 5 nets.

3. Build Time against the Session
=================================

The sixteenth pass's build reached the end of the top's detailed route
in 3 h 19 min and the end of the ECO round in 4 h 55 min. The stages
still to run are the slew round and the closing round, each with an
incremental detailed route whose first two iterations visit the whole
die (about 29 min each in the thirteenth pass's trial, 31.7 min for the
slew round's first here), the final stage
and GDS (about 10 min) and the top's sign-off, whose time on this
machine has not been measured. From these figures a from-empty ``make
signoff`` of this flow takes about 7 h 20 min before the top's sign-off
starts, against a session of 8 h in which work must land within 6 h.
The build therefore does not end within a session on this machine.

Figures that bear on a shorter build, read from these builds and not
tried:

- The top's global placement took 21 min here and 23 min in the
  fifteenth pass, with the slice's sign-off beside it at the command's
  default core count, against 9 min alone in the thirteenth pass's
  trial. The Makefile's 12 threads are meant to leave three cores to
  that sign-off, which ``signoff run -j 3`` would keep to.
- After the ECO round, routing runs twice more in this build (slew round
  and closing round). Making the slew round's changes in the closing
  round's session, before its one incremental route, would leave one.
- The ECO round's reroute of every signal net (82.6 min) remains because
  incremental routes stopped on DRT-1231 earlier (*Eighth Pass*; *Ninth
  Pass*, section 6), whose cause is not found.

With the first two, this build would have reached the top's sign-off
after about 6 h, so it would still not land within 6 h on this machine.

4. Open Items
=============

- The mended RTL is not signed off. The delivered databases and figures
  are release 1.2's (``f6debbb``), which carry its five faults.
- The sixteenth pass's build was still in the top's slew round when this
  record was written, and the session ends before it can end.
- After the ECO round, hold at FF is +2.0 ps (under the closing round's
  10 ps), against +9.6 ps in the thirteenth pass's trial.
- The top's sign-off time on this machine has not been measured.
- The open items of *Thirteenth Pass*, section 6, and *Fourteenth Pass*,
  section 5, stand.
