.. ==========================================================================
.. eighteenth_pass.rst
.. Eighteenth pass: the head's flow after detailed route, the ECO round's
.. route and the clock-pin slew
.. ==========================================================================

=================
Eighteenth Pass
=================

The seventeenth pass left a trial of the head's flow at the top's
detailed route, with sign-off's ``clocks`` check failing clock-pin slew
at TT there. This pass took that trial's database through the rounds
after detailed route, on this machine (15 cores, Intel Xeon at 2.0 GHz,
47 GB) on 2 January 2027, at the flow's 12 threads unless stated. It is
a trial in a reused build folder, not a sign-off. The build folder holds
the seventeenth pass's slice (built there from an empty folder, 03:32 to
04:27 UTC) and its top up to ``5_2_route.odb``, whose tree stage is
byte-identical to the committed code's. No RTL or constraint changed.

1. ECO Round: DRT-0218
======================

1.1 What Stopped
----------------

``flow/rockjumper/eco_route.tcl`` ran from 11:31 UTC (the slice's GDS
was streamed first, 11:29 to 11:31). Its repair added or
resized 10,459 cells in about 6 minutes. Its route of every signal net
on the kept guides then stopped before the first iteration::

    [ERROR DRT-0218] Guide is not connected to design for net u_readout_collector/_02626_

That net joins ``u_readout_collector/slot_data_q[1132]``'s ``QN`` to
``u_readout_collector/_12558_/A`` and to ``hold27915/A``, a buffer that
the hold repair added. The guides that the incremental global route
wrote (``write_guides`` in a copy of the stage, not kept) hold M1 boxes
at the two global-route cells of the pins. The net's M2 and M3 boxes,
however, begin one cell east of the cell that holds the driver and the
new buffer, so the guide does not join those pins. Taking every pin of the 10,459 changed cells off its net
and back on before the incremental global route ended gave the same
stop on the same net (a second copy of the stage, 11:43 to 11:51 UTC).
The root cause inside the global router was not found. The flow repeats
at its 12 threads, so a from-empty build of the flow without the tree
stage's split rule (section 2.3) reaches the same database and would
stop there too.

1.2 Change
----------

``flow/rockjumper/eco_common.tcl``: when a detailed route of the ECO
rounds stops on DRT-0218, every signal wire is removed, the whole top is
routed globally again with the global route stage's settings (layer
adjustment 0.25, 30 congestion iterations), and every signal net is
routed on the new guides. The ECO round's full reroute and the slew and
closing rounds' incremental routes take this path; the incremental
routes' DRT-1231 fallback takes it too if its own route stops on
DRT-0218. Where no route stops, the flow is unchanged.

1.3 Trial
---------

The ECO stage ran again from 11:54 UTC with the change. It stopped on
DRT-0218 at the same net, routed the top globally again (overflow 0,
923,211 um), and routed every signal net in detail in 72.5 min (five
iterations: 11,249, 926, 340, 9 and 0 violations; peak 28.5 GB). The
stage ended at 13:20 UTC, and the supply and setup rounds at 13:23.

=============================  ==========  ==========  ==========
Point (flow's reports, ps)     Setup SS    Hold SS     Hold FF
=============================  ==========  ==========  ==========
ECO round, extracted           +14.8       -14.9 (2)   -10.8 (1)
Setup round (86 swaps)         +21.1       -14.9 (2)   -10.8 (1)
Slew round, extracted          +21.1       -14.9 (2)   -10.9 (1)
=============================  ==========  ==========  ==========

The sixteenth pass's ECO round on ``22ffe8f``, whose reroute used the
kept guides, ended at hold +14.5 ps at SS and +2.0 ps at FF. The fresh
global route moves the untouched nets' wires as well, and the round's
repair, made on the detailed route's parasitics, does not see that.

- The setup round reported two pins over the 320 ps slew limit at SS:
  ``u_high_fifo/buffer_word[98]``'s ``D`` at 344.7 ps (net
  ``high_data[98]``, driven by an INVx1 of the lowest threshold in the
  splitter, with two loads) and ``place14543/A`` at 326.2 ps (a BUFx3
  that drives ``cfg_apply_window[1]`` of S2 and S3, the only load of
  another BUFx3 of the lowest threshold). Neither was among the three
  pins that the sixteenth pass's slew round listed.
- The slew round (13:23 to 14:31 UTC) mends only the input of a buffer
  with one load, so it took neither pin. It moved three of the
  collector's wire buffers, rerouted 11 nets (586, 210, 210 and 0
  violations) and left the two pins as they were.
- The closing round (14:32 to 15:36 UTC) made 6 threshold swaps and put
  in 6 delay cells in its first round, and rerouted 16 nets (312, 152,
  148 and 0 violations, no marker on a rerouted net). Extracted, setup
  read +20.1 ps at SS and hold +14.6 ps at SS and +10.3 ps at FF. Its
  second round and last pass made 3 and 2 threshold swaps.
- Its check of func mode (``flow/rockjumper/close_check.tcl``) then
  stopped the build::

      func setup slow: 19.98 ps at axis_high_tdata[130]
      func hold slow: 14.60 ps at u_slice1/rx_word[25]
      func hold fast: 10.27 ps at u_readout_collector/pair_data_q[98]$_DFF_P_/SI
      func slew violations: 3
      input583/Y                            320.00  382.44  -62.44 (VIOLATED)
      u_high_fifo/buffer_word[98]$_DFF_P_/D  320.00  344.73  -24.73 (VIOLATED)
      place14543/A                          320.00  326.19   -6.19 (VIOLATED)

``input583`` is the input buffer of ``rx_word[14]``, a BUFx3 of low
threshold at 305.4 ps in the slew round's database. The failed check
removes the closing round's database, so the round's first swaps were
repeated in a copy of the stage on the slew round's database (3 cores,
15:55 to 15:58 UTC): its hold swap, which looks at setup slack but not
at slew, took ``input583`` to regular threshold, and the pin to 382.4 ps.
The closing round's swap for slew only takes a driver to a lower
threshold, and the other two drivers were already at the lowest.

So the trial ended without a final layout, at the closing round's check.

1.4 Changes for the Three Pins
------------------------------

- ``flow/rockjumper/eco_final.tcl``: the slew round also gives the next
  drive, once, to the buffer or inverter that drives any other pin over
  the limit (clock nets excepted). A copy of the round on the ECO
  round's database, stopped before its route (15:46 to 15:49 UTC), took
  ``u_threshold_splitter/_485_`` from INVx1 to INVx3 and ``place14544``
  from BUFx3 to BUFx4; with the old wires, the two pins then read under
  the limit, and only a buffer that the round moves stayed over it
  before its route.
- ``flow/rockjumper/eco_close.tcl``: a hold swap leaves a cell whose net
  already reads more than 240 ps at SS on a standard cell's pin. The
  same copy of the closing round's first swaps with this rule (15:52 to
  15:55 UTC) made 5 swaps instead of 6 and left ``input583`` at low
  threshold and 305.4 ps.

Neither change has been through a route or the closing round's check.

2. Clock-Pin Slew
=================

2.1 After the ECO Round
-----------------------

``signoff run signoff/rockjumper.toml --only clocks -D stage=5_3_eco``
(own ``--out``, 13:28 to 13:46 UTC, ``-j 3``) passed every port skew
item and failed slew again::

    fail slew/func/TT: 62.094 ps (at most 60), u_frame_sequencer/slot_hold_q[8]$_SDFFE_PP1P_/CLK; 7 of 7989 pins over

The rounds after the ECO round route only the nets that they change and
do not touch clock nets, so a final layout of this tree would keep that
miss. On the detailed route it was 66.7 ps on 11 pins.

2.2 Cause
---------

All the pins over the limit hang on
``clknet_2_3__leaf_trunk_bnw_4_out_regs``: 14 sequencer registers driven
by a BUFx12 about 40 um west of them. A listing of every register clock
net of the tree stage's database, with placement parasitics at SS
(a diagnostic script, not kept), gave 61.7 to 65.6 ps on that net's
pins, and 40.3 ps or less on every other register net. The tree stage
splits a register net by place only when its span passes 60 um, and this
one spans 54.8 um.

2.3 Change
----------

``flow/rockjumper/clock_tree.tcl``: a register net is also split when a
register's clock pin reads more than 50 ps of slew at SS with placement
parasitics. The tree stage, run with it on the trial's placement at 2
threads beside the trial (11:34 to 11:41 UTC), split that net into two
groups with a buffer each and no other net that the span rule did not
already split. The worst register clock pin then read 40.3 ps. The
stage's slack after repair was the same as without the change (setup
-0.2 ps at SS, hold +17.1 ps at SS and +13.1 ps at FF), and its port
register step made the same chain swap and put four clock buffers on
each of the core reset synchronizer's flops, as in the seventeenth pass.

The global route stage ran on that database at 3 threads beside the
trial (13:53 to 14:27 UTC): overflow 0, 881,375 um. After repair, setup
read -30.3 ps at SS (31 endpoints), and hold -68.5 ps at SS and -6.9 ps
at FF. The trial without the change read -8.8, -68.8 and -3.7 ps there.
The sequencer path into ``u_frame_sequencer/image_length[6]`` is among
the worst in both (-8.1 ps without the rule, -30.3 ps with it). With the
rule its launch clock arrives 69 ps after its capture clock, and its
data passes a hold buffer of 161 ps that the stage's hold repair put in.
The cause of the difference was not isolated, since both the rule and
the thread count differ.

The detailed route stage then ran on that global route at 12 threads
(15:45 to 17:12 UTC): 11,450, 978, 445, 13 and 0 violations. Extracted,
setup read -41.2 ps at SS (11 endpoints, all inside the sequencer, the
worst again ``image_length[6]``), and hold -54.7 ps at SS and -4.7 ps at
FF; the trial without the rule read +1.1, -81.3 and -18.2 ps there.
Sign-off's ``clocks`` check was not run on this database (the script
meant to start it when the route ended waited on its own command line),
nor were the ECO round and what follows.

3. Top Sign-off Checks on the Trial
===================================

``signoff run signoff/rockjumper.toml --only
lock,design,bench,coverage,mutants,size -j 3`` (own ``--out``, 11:31 to
12:46 UTC, beside the trial) ran the checks that read only the RTL, the
bench and the synthesised netlist. All six passed:

- ``bench``: 20 of 20 runs, among them the six of section 1 of the
  release notes' fault list (3,065 s).
- ``coverage``: lines 99.5%, branches 99.4% (99.1% and 99.2% by the
  design's own bench alone).
- ``mutants``: all 90.0%, survivors 21, 25 and 26; control 90.0%,
  survivors 99 and 108 (4,464 s).
- ``size``: 29,323 cells synthesised.

Survivors 26 (``rtl/slice_control.sv`` line 226, ``commit`` inverted in
the condition that sets ``prior_length``) and 108
(``rtl/rotation_reader.sv`` line 285, the compare ``step[4:0] ==
5'd31`` inverted where ``request_release`` is set in band mode) are not
among those that ``runs/mutants.rst`` argues. Neither was examined here,
and no test was added for them.

4. Build Time against the Session
=================================

Stage times of this trial at 12 threads, with the RTL-side sign-off
checks beside it on 3 cores until 12:46 and the global route stage of
section 2.3 on 3 cores from 13:53 to 14:27:

======================================  ==============
Stage                                   Time
======================================  ==============
ECO round, with the DRT-0218 fallback   86 min
Supply and setup rounds                 3 min
Slew round (11 nets rerouted)           67 min
Closing round (16 nets rerouted)        64 min
Closing check, func mode                2 min
Total                                   3 h 42 min
======================================  ==============

With the sixteenth pass's 3 h 19 min from an empty folder to the end of
the top's detailed route, a from-empty build of this flow reaches the
end of the closing round after about 7 h (3 h 19 min and the 3 h 42 min
above), before the final stage, the GDS and the top's sign-off. The
top's RTL-side sign-off checks alone took 75 min at 3 cores. The build does not end within a
session of eight hours on this machine, and no part of it can be carried
from one session to the next into a sign-off.

5. Not Done and Open
====================

- No from-empty ``make signoff`` of the head ran; section 4 gives the
  reason. No final layout of the head's flow exists.
- The trial stopped at the closing round's check on three pins over the
  slew limit (section 1.3). The changes of section 1.4 answer them, but
  have been run only up to the point where they change cells.
- The ECO round's fallback routes the top globally again. On this trial
  the round ended with hold at -14.9 ps at SS, which the closing round
  mended, and with the two slew misses above; the sixteenth pass's ECO
  round, on the kept guides and another tree, ended at +14.5 ps. Why the incremental global route left ``_02626_``'s guide apart
  from its pins was not found.
- The split rule of section 2.3 ran through detailed route only, its
  tree and global route at 2 and 3 threads rather than 12, with setup
  -41.2 ps after detailed route against +1.1 ps without it; the cause is
  not isolated, and its clock slew on a route was not seen.
- Mutant survivors 26 and 108 of the top (section 3) are not examined
  and have no new test.
- The record's two pending rows (excepted endpoints, wire length) stand;
  ``runs/signoff.csv`` holds release 1.2's figures.
