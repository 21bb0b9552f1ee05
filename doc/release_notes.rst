.. ==========================================================================
.. release_notes.rst
.. Releases of the block
.. ==========================================================================

========================
Release Notes
========================

1. Changes after Release 1.2
============================

The RTL after release 1.2 mends five faults of its function, listed
below, and no release has been signed off on it yet (*Eleventh Pass*).
Release 1.2's layout and figures belong to the faulty RTL. The first
mend at first let a second ``APPLY`` sent within about 9 cycles of the
leading slice's start of the first target window give that window two
configurations. Release 1.2 did not have that fault, and the entry below
states the mended rule (*Fourteenth Pass*, section 1).

==  ======================================  ==========================================
#   Fault of release 1.2                    Behaviour after the mend
==  ======================================  ==========================================
1   A second ``APPLY`` before the first     The second replaces the first until a
    target window did not replace it        present slice starts the window ahead of
                                            the target, and after that waits until
                                            every present slice has started the
                                            target window, so each window has one
                                            configuration in all slices
2   Frames that fit the ring were dropped   Four closed windows wait for readout, one
    while four buffers waited for readout   for each buffer, so frames are held
3   After an ``ENABLE`` change, an image    No image starts between an enable and the
    of dropped windows could start          restart that it causes
4   A full tile accepted over unread short  A full tile starts over unread positions
    frames could overwrite them             only if they all belong to the frame being
                                            read and the reader cannot stop before it
                                            has read them
5   The APB read response could change      The response changes only with its
    under a core reset before it was        acknowledge toggle
    sampled
==  ======================================  ==========================================

The slice's ECO stage also repairs setup on extracted parasitics, since
the mended slice's core reset path missed its 600 ps budget by 34.5 ps
after detailed route.

The flow routes less after detailed route (*Thirteenth Pass*):

==============================  ==============================================
Change                          Effect
==============================  ==============================================
Top ECO round takes in the      slew, setup and hold with the hold round's
hold round                      margins are repaired in one session, and every
                                signal net is routed again once on its kept
                                guides; release 1.2's flow did so in the ECO,
                                hold and final rounds
Top final round becomes the     it moves hold buffers over the slew limit and
slew round                      upsizes their drivers, and routes only the
                                nets that it changed; it no longer resizes
                                the stream outputs' paths (the ECO and setup
                                rounds repair them against a budget 25 ps
                                tighter)
Straps over the slices drawn    the ``VDD`` and ``VSS`` M7 straps over each
with the power grid             slice's middle exist from the power grid
                                stage on, so placement and every route see
                                them
Slice ECO keeps its wires       when the repair changes only threshold
after threshold swaps           voltages, the stage swaps the cells on the
                                routed database and routes nothing
==============================  ==============================================

Mutant 99 of the top's draw, which leaves the closed-window entries'
``bad_config`` flag unreset, is proved equal at the top's ports by
``make formal_mutants`` (*Twelfth Pass*, section 1).

The top's tree stage brings registers on port paths that arrive early by
more than 25 ps to the core clock's mean (*Seventeenth Pass*, section 1).
A scan chain end outside that window trades places with a flop of its
chain inside it, and any other early port register gets clock buffers
of its own. A from-empty build of ``67f9090`` failed sign-off's port
skew at every corner on the APB reset synchronizer's second stage, which
ended chain 20 (101.7 ps ahead of the mean at SS, limit 50 ps). On a
trial here the farthest port register lay 40.5 ps from the mean at SS
after detailed route, and every port skew item passed after the ECO
round (*Eighteenth Pass*, section 2.1).

The tree stage also splits a register clock net by place when a clock
pin's slew at SS, with placement parasitics, passes 50 ps. On the trial
one leaf net, whose buffer stood 40 um from its 14 sequencer registers,
failed sign-off's clock-pin slew at TT (62.1 ps after the ECO round,
limit 60 ps); with the rule its pins read 40.3 ps in the tree stage. The
rule has been run through detailed route only, where setup read -41.2
ps against +1.1 ps without it (*Eighteenth Pass*, section 2.3).

A detailed route of the top's ECO rounds that stops on DRT-0218, a
global-route guide apart from its net's pins, runs again on a fresh
global route of the whole top. The trial's ECO round needed it. The
trial then stopped at the closing round's check on three pins over the
320 ps slew limit at SS (*Eighteenth Pass*, section 1.3). The slew round
now gives the next drive to the buffer or inverter that drives any pin
over the limit, and the closing round's hold swap leaves a cell whose
net already reads more than 240 ps; neither has been through a route
(section 1.4 there). No final layout of the flow after release 1.2 has
been made or signed off.

``make ci`` runs the bench's twelve runs at 16 accumulate adders per
slice as well, the only runs that reach the accumulator's code for that
count (*Seventeenth Pass*, section 4).

2. Release 1.2
==============

Release 1.2 of Rockjumper-FPP is signed off by one ``make signoff
SIGNOFF_ARGS=--record`` of commit ``f6debbb``, run in a fresh clone with
an empty build folder and nothing beside the checkout, from 14:56:35 to
19:27:41 UTC on 28 December (4 h 31 min, 12 threads; *Tenth Pass*,
section 3).
It ended ``signoff: 3 passed, 0 failed``: SIGNOFF PASS for
``rockjumper_slice`` (28 checks) and for ``rockjumper`` (29 checks), and
``make checks`` 12 of 12. ``make handoff`` ran in the same build folder
once the layout was complete, beside the top's sign-off (18:23 to 18:34
UTC), and passed at both levels. The release commit differs from
``f6debbb`` in documents, run records and ``scripts/views_table.py``,
which writes a table of the integration notes; among the records are the
files that the run wrote or that were generated from it: the sign-off
record (``runs/signoff.csv``), the clock report, section 9 of the
integration notes and the layout picture. The flow reads none of them.

This is the first release whose record is a rebuild from an empty build
folder. The layout differs from release 1.1's: the top's tree stage now
repeats, and the stages after it follow from that tree.

3. Changes from Release 1.1
===========================

The RTL, the constraints' intent and the slice are those of release 1.1.

==============================  ==============================================
Change                          Effect
==============================  ==============================================
Closing round ``5_6_close``     the last layout change repairs hold with delay
and its mode checks             cells, setup, slew and hold with threshold
                                swaps, reroutes only the nets that it changed,
                                and the build stops unless both modes keep
                                5 ps of setup and hold at SS and FF; in the
                                release build it put in 2 delay cells and
                                took hold at FF from +6.7 to +10.8 ps
Hold round: FIFO bank data      30 ps more hold margin at the SRAM data pins
pins                            that the rebuild of ``52c984d`` missed
                                (-14.22 ps at FF)
Tree stage holds the trunk      the stage that first differed between two
through mirroring               builds from one database now repeats, and so
                                does global route after it
Top Liberty tree paths          FF ``core_clk`` 262.0 to 351.3 ps against
                                registers at 262.6 to 352.7 ps (release 1.1:
                                140.1 to 171.6 ps, rising edge); ``make
                                handoff`` holds every view of both levels to
                                flat arrivals within 25 ps
Flat timing reads the whole     the slices' nets are read once (the hand-off
hand-off SDC                    SDC read flat gave -171.18 ps from nets at
                                twice their capacitance); the net sample
                                leaves out top nets that reach a slice pin
Specification sections 8, 9     the final outline and trunk lengths
==============================  ==============================================

The records are *Ninth Pass*, *Tenth Pass*, *Hand-off Clock Tree Paths*
and *Hand-off SDC, Read Flat*.

4. Sign-off Results of Release 1.2
==================================

===================================  ==============  =========================
Run                                  Verdict         Failing
===================================  ==============  =========================
``signoff``, ``rockjumper_slice``    SIGNOFF PASS    none (28 checks pass)
``signoff``, ``rockjumper``          SIGNOFF PASS    none (29 checks pass)
``make checks``                      12 of 12 pass   none
``make handoff``                     pass            none
===================================  ==============  =========================

The main figures are those of *Rockjumper-FPP Integration Notes*, section
9, which is generated from this run. ``signoff/pending`` is empty.

5. Known Weaknesses of Release 1.2
==================================

The weaknesses below are known. None is a sign-off item.

- The worst slew pin at SS is 318 ps against the 320 ps limit
  (``hold30522/A``, the input of a hold buffer).
- The skew across the block is 94.1 ps at SS against the 100 ps limit.
- Flat timing at FF holds +5.27 ps from ``u_slice3/u_readout/readout_data[348]``
  into ``u_readout_collector/bus_data_q[1500]``, a path that sign-off
  times through the slice's view, where the top's worst hold at FF is
  +10.8 ps.
- The hold round adds 9,943 hold buffers (7,858 in the rebuild of
  ``52c984d``). Whether less margin away from the FIFO banks' data pins
  would hold at FF after the final reroute was not tried.
- The top's ``rx_clk[0]`` and ``rx_clk[1]`` Liberty models are early by
  up to 18.5 ps and 12.6 ps at SS, within the check's 25 ps, because the
  slice's arcs are single values for an ideal edge at its pin. Only the
  rising-edge arcs are checked.
- When the closing round must put in hundreds of delay cells, its
  incremental route stops on DRT-1231 at an untouched register's ``SE``
  pin; the cause is not found (*Tenth Pass*, sections 4 and 6). The
  release build needed two delay cells.
- Mutants 21 and 107 of the top survive, each observable only in
  behaviour that the documents leave open (``runs/mutants.rst``).

6. Not Run for Release 1.2
==========================

- Antenna checks, because the kit has no antenna rules.
- Glitch power, because the activity comes from a simulation without cell
  delays. The macros' power and IR figures rest on given macro power and on
  typical-only SRAM views, and are estimates.
- An ATPG run. The scan chains are only shifted through by the scan shift
  check.
- The closing round's full-reroute fallback, taken on DRT-1231, has not
  run to its end in this stage (*Tenth Pass*, section 4).

7. Release 1.1
==============

Release 1.1 of Rockjumper-FPP is the commit tagged ``v1.1``. Both levels
pass ``signoff`` and every own check in one ``make signoff
SIGNOFF_ARGS=--record`` of commit ``fb6bdc9``, run from 20:04:16 to
21:19:29 UTC (*Eighth Pass*, section 8). The release commit differs from
that commit in documents and run records, among them the files that the
run wrote or that were generated from it: the sign-off record
(``runs/signoff.csv``), the supply feed points
(``signoff/rockjumper.power.toml``), the clock report, section 9 of the
integration notes and the layout picture. The flow reads none of them.

That run was not a rebuild from an empty build folder. It used the build
folder of the release 1.0 rebuild (commit ``c47e7a1``), whose slice and
top stages up to the setup round have unchanged inputs at ``fb6bdc9`` and
were kept. The top's final round, new in this release, ran from the same
script at the same thread count in a folder of its own and was copied in
with the stage stamp that ``make`` writes.

Release 1.1 does not rebuild to SIGNOFF PASS. ``make signoff
SIGNOFF_ARGS=--record`` of ``52c984d`` from an empty build folder, run from
21:43:36 UTC on 27 December to 03:10:46 UTC on 28 December, passed the
slice with every figure equal to the record, and failed the top on
``slack`` and ``record``: hold at FF -14.218 ps in both modes from
``u_low_fifo/buffer_word[36]`` into the data pin of the low FIFO's bank 1
SRAM. ``make checks`` passed 10 of 12, failing flat hold at FF in both
modes on the same endpoints (*Ninth Pass*, section 1). The top's layout
differed from the 1.0 rebuild's from global route on, with the same
inputs.

8. Changes from Release 1.0
===========================

The RTL, the constraints, the slice and the top's flow up to its setup
round are those of release 1.0. The changes are listed below.

==============================  ==============================================
Change                          Effect
==============================  ==============================================
Final round ``5_4_eco`` on the  output setup at SS from -1.03 ps to +16.2 ps,
routed top                      no slew pin over the limit, ``VDD`` drop from
                                2.0014% to 1.492%
Flat timing takes the port      flat ``func`` setup at SS from -21.16 ps to
budgets from the hand-off SDC   +15.46 ps, reading the budget from the same
                                reference register as sign-off
Testbench check of every APB    the top's mutants at 93.3%, with mutant 22
access phase                    caught; the gate-level runs pass it
Stage ``5_5_pins``: the final   the hand-off LEF offers the chip the feed
round's straps are supply pins  points that sign-off's drop assumes (148 M7
                                pins of each net, was 144)
==============================  ==============================================

9. Sign-off Results of Release 1.1
==================================

The verdict of each sign-off run and of the project's own checks is listed
below.

===================================  ==============  =========================
Run                                  Verdict         Failing
===================================  ==============  =========================
``signoff``, ``rockjumper_slice``    SIGNOFF PASS    none (28 checks pass)
``signoff``, ``rockjumper``          SIGNOFF PASS    none (29 checks pass)
``make checks``                      12 of 12 pass   none
``make handoff``                     pass            none
===================================  ==============  =========================

The main figures are those of *Rockjumper-FPP Integration Notes*, section
9, which is generated from this run. ``signoff/pending`` is empty.

10. Known Weaknesses of Release 1.1
===================================

The weaknesses below are known. None is a sign-off item.

- The top's Liberty view at FF gives ``core_clk`` clock tree paths well
  below the mean register latency of that corner (at most 171.6 ps against
  302.6 ps), and the TT view's range also ends below its mean (193.6 ps
  against 363.4 ps), while the SS view matches its corner. The cause was
  not looked into, so only the SS view's tree paths are to be used.
- The worst slew pin at SS is 317 ps against the 320 ps limit
  (``u_readout_collector/_15376_/A2``).
- The hold round adds 7,834 hold buffers, most of them on scan inputs.
- Mutants 21 and 107 of the top survive, each observable only in
  behaviour that the documents leave open (``runs/mutants.rst``).

11. Not Run for Release 1.1
===========================

The items below were not run for this release, or run only in part.

- A rebuild of the release commit from an empty build folder that passes
  (section 7).
- Antenna checks, because the kit has no antenna rules.
- Glitch power, because the activity comes from a simulation without cell
  delays. The macros' power and IR figures rest on given macro power and on
  typical-only SRAM views, and are estimates.
- An ATPG run. The scan chains are only shifted through by the scan shift
  check.

12. Release 1.0
===============

Release 1.0 of Rockjumper-FPP is the commit tagged ``v1.0``. Its figures
come from one ``make signoff SIGNOFF_ARGS=--record`` of commit ``c47e7a1``
in an empty build folder, started at 09:23:36 UTC and ended at 14:58:40
UTC (*Seventh Pass*, section 3). The release commit differs from the
rebuilt commit in documents, run records, the pending list, and the two
files that the rebuild wrote: the sign-off record (``runs/signoff.csv``)
and the supply feed points (``signoff/rockjumper.power.toml``), which its
sign-off runs read as written. The flow reads none of them.

The release is **not signed off**. The slice passes ``signoff``. The top
misses three of its items by small amounts, and the project's flat timing
check misses on 22 stream outputs (section 12.3). The hand-off views are
those of this layout.

12.1 Contents
-------------

The release contains the items below. The hand-off views are built from
the release commit by ``make signoff`` followed by ``make handoff``, and are
not committed.

==============================  ==============================================
Item                            Where
==============================  ==============================================
RTL, one module per file        ``rtl/``
Testbench and reference model   ``tb/``, ``model/``, ``tests/cases/``
Constraints by level and mode   ``constraints/``
Flow of both levels             ``flow/``, ``Makefile``
Own checks                      ``scripts/``
Sign-off configuration          ``signoff/``
Specification, interfaces,      ``doc/``
integration notes, clock
report
Run records and pictures        ``runs/``
Hand-off views of both levels   ``build/handoff/`` after ``make handoff``
==============================  ==============================================

12.2 Sign-off Results
---------------------

The verdict of each sign-off run and of the project's own checks is listed
below.

===================================  ==============  =========================
Run                                  Verdict         Failing
===================================  ==============  =========================
``signoff``, ``rockjumper_slice``    SIGNOFF PASS    none (28 checks pass)
``signoff``, ``rockjumper``          SIGNOFF FAIL    slack, electrical, ir
``make checks``                      11 of 12 pass   flat timing, ``func``, SS
``make handoff``                     pass            none
===================================  ==============  =========================

The main figures are those of *Rockjumper-FPP Integration Notes*, section
9, which is generated from this run.

12.3 Listed Misses
------------------

Each miss below is a row of ``signoff/pending``, with its cause in
*Seventh Pass*.

==========================  =========================  =======================
Miss                        Figure                     Cause
==========================  =========================  =======================
Output setup at SS          -1.03 ps on                a BUFx2 repeater on a
                            ``axis_high_tdata[42]``    27.5 fF wire between
                                                       the high FIFO's output
                                                       mux and the port
Slew                        ``hold28507/A``, 415 ps    a hold buffer at the
                            against 320 ps             end of a long net
Static drop on ``VDD``      2.0014% against 2.0%       S3's east end, with the
                                                       feed points of the 53%
                                                       grid
Flat timing, ``func``, SS   -21.16 ps on 22 outputs    the flat mean arrival
                                                       takes in the slices'
                                                       flip-flops and moves
                                                       the budget reference
                                                       by 20.9 ps
==========================  =========================  =======================

The sizing round that should clear the first two is in
``runs/eco_final_trial.patch``. On this layout it resized 118 cells and
reached +5.3 ps on estimated wires, but its incremental detailed route
stopped on a pin without an access point (DRT-1231), so it gives no routed
figures (*Seventh Pass*, section 7).

The weaknesses below are known and not rows of the pending list.

- The top's Liberty views at TT and FF give ``core_clk`` clock tree paths
  well below the mean register latencies of those corners (at most 193.7
  ps against 363.2 ps at TT), while the SS view matches its corner. The
  cause was not looked into, so only the SS view's tree paths are to be
  used.
- The hold round adds 7,834 hold buffers, most of them on scan inputs.
- Mutants 21 and 107 of the top survive, each observable only in
  behaviour that the documents leave open (``runs/mutants.rst``).

12.4 Not Run
------------

The items below were not run for this release, or run only in part.

- A full ``signoff`` run of a layout with the sizing round.
- Antenna checks, because the kit has no antenna rules.
- Glitch power, because the activity comes from a simulation without cell
  delays. The macros' power and IR figures rest on given macro power and on
  typical-only SRAM views, and are estimates.
- An ATPG run. The scan chains are only shifted through by the scan shift
  check.
- The bench check of the APB access phase (section 12.5) was run by
  ``signoff``'s bench, coverage and mutants checks only, not by its
  gate-level simulation.

12.5 After the Release
----------------------

The testbench check of every APB access phase against *Rockjumper-FPP
Interfaces*, section 5, landed after the release commit. ``signoff run
--only lock,design,bench,coverage,mutants`` passed on it at both levels
(the top's mutants 93.3% and 95%, with mutant 22 caught), and the release
rebuild did not run it.
