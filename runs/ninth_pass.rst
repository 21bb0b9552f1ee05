.. ==========================================================================
.. ninth_pass.rst
.. Ninth pass: the release commit rebuilt from an empty build folder
.. ==========================================================================

===========
Ninth Pass
===========

1. The Release 1.1 Commit Rebuilt from Empty
============================================

``make signoff SIGNOFF_ARGS=--record`` of ``52c984d`` (release 1.1) was
run in a fresh clone with an empty build folder, from 21:43:36 UTC on 27
December to 03:10:46 UTC on 28 December (5 h 27 min). It ended
``signoff: 1 passed, 2 failed``. Its build folder is not on this machine;
the figures below are those that the run printed.

- Slice: SIGNOFF PASS, 28 checks, every figure equal to the record (setup
  +61.752 ps, hold +7.115 ps, die 22,738 um2).
- Top: SIGNOFF FAIL, 27 checks pass. ``slack`` fails on hold at FF,
  -14.218 ps in ``func`` and ``shift``, from
  ``u_low_fifo/buffer_word[36]$_DFF_P_/QN`` to
  ``u_low_fifo/g_bank[1].u_bank/u_macro/wd_in[36]`` (2 of 17,240
  endpoints), and ``record`` fails on ``hold_slack_ns`` (-0.014218 against
  the recorded 0.010324). Setup at SS +14.9 ps (``core_rst_n`` into S3),
  output setup +23.4 ps, worst slew 311.7 of 320 ps, drop 1.492% on
  ``VDD`` and 1.409% on ``VSS``; DRC, LVS, grid, routing and goals pass.
- ``make checks``: 10 of 12. Flat hold at FF fails in both modes at
  -14.22 ps on the same endpoint, and at -9.40 ps into bank 0 of the low
  FIFO. Flat ``func`` setup at SS +22.55 ps, clock report pass (insertion
  519.4 ps, block skew 87.6 ps, pin spread 11.8 ps), SLVT 11.78%,
  utilization 53.11%, idle power 6.4%, scan shift and four-state pass.
- Time: slice to GDS 31 min, top synthesis done at 34 min, top detailed
  route at 1 h 37 min, the ECO, hold and setup rounds at 3 h 07 min, the
  final round at 3 h 49 min, GDS at 3 h 55 min, then the top's sign-off
  1 h 32 min beside ``make checks``.

The top's flow did not repeat the release 1.0 rebuild of ``c47e7a1``
(*Seventh Pass*, section 4), whose stages up to the setup round have the
same inputs. Setup at SS and hold at FF in ps, failing endpoints in brackets:

=============================  ====================  ====================
Stage                          1.0 rebuild           1.1 rebuild
=============================  ====================  ====================
global route                   -19.5 (8) / -1.2 (1)  -2.9 (2) / -4.3 (2)
detailed route                 -17.7 (4) / -11.9     -19.2 (5) / -14.9
                               (40)                  (52)
ECO round, rerouted            -37.3 (2) / -7.7 (3)  -38.8 (2) / -7.7 (5)
hold round, rerouted           -73.2 (5) / +10.3     -73.2 (4) / -14.5 (2)
setup round                    -0.3 (1) / +10.3      +10.7 / -14.5 (2)
final round, final             +16.2 / +10.3         +14.9 / -14.2 (2)
=============================  ====================  ====================

The hold round inserted 7,858 hold buffers (RSZ-0064: not all within
margin); the final round resized 67 cells and moved none for slew.

Release 1.1 therefore does not rebuild to SIGNOFF PASS. The pending rows
name this run.

2. Repeatability of the Top's Flow
==================================

The top was built a second time on this machine from the release 1.0
rebuild's slice (copied whole, so that ``make`` kept it) in a build folder
of its own, at the same 12 threads, and each stage's database was compared
byte for byte with the rebuild's. Synthesis, the floorplan, macro and pin
placement, the grid, the scan swap, global placement and detailed
placement wrote identical databases. The tree stage (``4_cts``) did not.
Its log agreed with the rebuild's up to the mirroring step::

    [INFO DPL-0020] Mirrored 21851 instances      (1.0 rebuild)
    [INFO DPL-0020] Mirrored 21850 instances      (second build)

and its register latencies then differed by 0.1 ps.

Two more runs of the tree stage from the rebuild's ``3_place.odb``, with a
database written after each of its commands, were identical up to and
including the detailed placement after timing repair, and differed after
``optimize_mirroring`` in the orientation of eight cells and nothing else:
the stacked trunk pads ``trunk_pad_sw_direct_2`` to ``_4`` and
``trunk_pad_se_direct_2`` to ``_6``, each a column of buffers at one x that
drive one another. Run alone on the saved database from before the step,
the mirroring gave the same result in four runs at 12 and 1 threads, so
the order in which it visits these cells depends on the session's memory
layout rather than on the database. With the trunk's cells held in place
(``FIRM``) during the step, three runs gave the same result.

The tree stage now holds the trunk's cells during mirroring. The trunk is
planned and balanced as placed, so its orientation was never the
mirroring's to change. The slice's tree stage also mirrors, and its
rebuild has repeated exactly; it is left as it is.

With that change, two more runs of the tree stage and of global route,
each from the 1.0 rebuild's ``3_place.odb`` at 12 threads, wrote identical
``4_cts.odb`` and identical ``5_1_grt.odb`` (global route at SS -20.3 ps on
13 endpoints, hold at FF +5.7 ps, both runs). Detailed route and the ECO
rounds were not run twice, so their repeatability is not shown. The
rebuild of ``52c984d`` already differed at global route, which a
different mirroring of the trunk pads in its tree stage explains; whether
it also differed later for another reason is not known.

3. The Failing Endpoints
========================

The rebuild's two misses are SRAM data pins of the low FIFO at FF. The
same endpoint of the release build (``5_4_eco``, +30.85 ps there) shows
why this class of pin sits at the edge of hold::

    282.22 ^ u_low_fifo/buffer_word[36]$_DFF_P_/CLK   (buffer gate's tree)
    339.78 v u_low_fifo/buffer_word[36]$_DFF_P_/QN
    368.24 v u_low_fifo/hold18820/Y (BUFx2_ASAP7_75t_R)
    396.24 ^ u_low_fifo/g_bank[1].u_bank/u_macro/wd_in[36]
    340.08 ^ u_low_fifo/g_bank[1].u_bank/u_macro/clk  (FIFO gate's tree)
     50.00   library hold time
    -32.69   clock reconvergence pessimism

The write registers hang on the low FIFO's buffer gate and the banks on
its FIFO gate and a bank buffer of their own, so the bank's clock comes
58 ps later at FF. The view is typical only, so its 50 ps hold applies at
every corner. The release's worst hold endpoint at FF (+10.32 ps) is
``wd_in[212]`` of the same bank. Setup at these pins has 466 to 560 ps
of slack at SS, so delay in front of them costs nothing.

These pins can be repaired. A probe on the release's ``5_2_route``
database with 40 ps more hold asked at the four SRAM clock pins met it
with 72 buffers::

    [INFO RSZ-0046] Found 728 endpoints with hold violations.
        final |  0 |  72 |  0 | +0.1% |  0.011 |  0.000 | .../wd_in[162]
    [INFO RSZ-0032] Inserted 72 hold buffers.

What the rebuild lacked was a repair after the last reroute: the hold
round left these two endpoints outside its margin (RSZ-0064), and the
setup round and the final round do not repair hold. They need no margin
of their own at the check, only a stage that repairs them late. The
closing round below does, with delay cells right in front of the pin.

4. Closing Round
================

Stage ``5_6_close`` (``flow/rockjumper/eco_close.tcl``) follows the supply
pins and is the last to change the layout. On parasitics extracted from
the saved database each round first swaps thresholds, which moves no pin:
faster on setup paths within 10 ps whose outputs keep 20 ps of hold,
slower on hold paths within 10 ps whose outputs keep 40 ps of setup,
faster at drivers over the slew limit. It then puts a chain of
``BUFx2_ASAP7_75t_R`` in front of every endpoint still under 10 ps of
hold at either corner, one cell for each 10 ps missing at FF or 30 ps at
SS and at most four, as long as the endpoint's setup slack keeps 40 ps.
The nets of new cells, and the other nets of the registers that they feed
(clock aside), lose their wires and are routed again, and every other wire
stays. The round repeats on the new parasitics, at most three times, and
a last pass of swaps follows the routes. Two checks, one for each mode
(``flow/rockjumper/close_check.tcl``), then read the stage as sign-off
does, with the mode's own SDC, and stop the build unless setup and hold keep 5 ps at SS and FF and no pin breaks
its slew or capacitance limit. The flow's extracted report has read
within 1 ps of sign-off's at the top (+16.5 against +16.2 ps of setup and
+10.3 against +10.3 ps of hold on the release, -14.2 against -14.22 ps
on the rebuild), and flat timing's hold about 3 ps under it, so 5 ps
covers both.

The check was run once on a bad input, the release's ``5_2_route``
database before any ECO round, and stopped with::

    Error: close_check.tcl, 55 closing check func: setup at slow -17.73 ps
    (axis_low_tdata[25]); hold at slow -36.41 ps (u_slice0/rx_word[49]);
    hold at fast -11.94 ps (u_readout_collector/bus_data_q[1059]$_DFF_P_/D);
    21 slew violations

Writing the round met six tool behaviours, each seen here:

- The final round marks registers, clock gates and clock cells
  ``dont_touch``, and ``insert_buffer`` then refuses every load pin on a
  register (RSZ-3017) and every net that drives one (RSZ-3003). The round
  clears the marks and keeps them on the clock network only.
- ``insert_buffer`` puts the new cell in its load's module and appends a
  number to its name, and on an empty load list it only warns (RSZ-3015).
  A chain built by the given names lost 44 of its links so. Each link is
  now found as the driver of the pin behind it, and a missing one stops
  the stage.
- ``extract_parasitics`` rewrites the wires of the database that it reads
  and drops the router's patches. The first trial's ``5_6_close``
  database, extracted in the stage's own session, had no ``RECT`` patch in
  its DEF against 65,568 in ``5_5_pins``, and an incremental route after
  such an extraction stood at 659,378 markers at 30% of its first pass
  (stopped). Extraction now runs in a session of its own on the saved
  database (``flow/extract_spef.tcl``).
- Rerouting a register's ``D`` net with the register's other wires kept
  can leave its ``SE`` pin unreachable, and the route stops when it needs
  that pin::

      [ERROR DRT-1231] Pin u_readout_collector/bus_data_q\[928\]$_DFF_P_/SE
      does not have access point

  Section 6 traces it. Each earlier DRT-1231 whose pin the records name
  was on an ``SE`` pin too. The round therefore reroutes every non-clock
  net of a register that a new cell feeds. On the raw route of section 6
  the error still came, on a register that shares a rerouted ``SE`` net,
  so the rule narrows the problem but does not solve it. The fallback
  that was tried there, the nets of every cell within 1 um of a new one
  routed again, stopped on the same pin. Since ``6a964c3`` the round
  falls back instead to routing every signal net again on its
  kept guides, as the ECO rounds do, which has never met the error; that
  fallback has not run in this stage yet.
- An incremental detailed route sweeps the whole die in its first two
  iterations, however few nets it routes: 36 nets took 14 minutes for
  the first pass at 10 threads beside other runs, where the final round's
  reroute of every net on its kept guides took 10.5 and 11.7 minutes for
  its first two. Routing only the changed nets keeps every other wire, but
  saves little time.
- The router flags markers in a layout that sign-off's DRC passes.
  ``drt::check_drc`` on the release's ``5_4_eco`` gave 460 in 699 s (317
  ``Lef58EolKeepOut``, 76 ``Metal Spacing``, 28 ``Lef58SpacingEndOfLine``,
  26 ``Corner Spacing``, 13 ``Min Width``), and an incremental route cannot
  clear them all. The round therefore fails only on a marker that involves
  a rerouted net, ends its route after six iterations, and leaves the rest
  to sign-off's DRC.

5. Trial on the Release Layout
==============================

The closing round and the hand-off and flat-timing changes were tried in
a copy of the release 1.0 rebuild's build folder, at ``70e7a1c`` with
``764bdd3`` applied (this pass's work up to then, less the tree stage's
change), so
that ``make`` kept every stage up to ``5_5_pins`` and ran only the closing
round, the final stage, the GDS, the hand-off views, the top's sign-off
and ``make checks`` (04:32 to 05:50 UTC, beside other runs). It is a
trial, not a rebuild. On this layout the round inserted nothing and
swapped nothing, so its later changes (the padding and the order of the
swaps) do not act here. Its mode checks read::

    func setup slow: 16.16 ps at axis_high_tdata[46]
    func hold fast: 10.32 ps at u_low_fifo/g_bank[1].u_bank/u_macro/wd_in[212]
    CLOSING CHECK PASS func
    shift setup slow: 27.72 ps at u_slice3/core_rst_n
    shift hold fast: 24.63 ps at u_frame_sequencer/cfg_angle_a[2]$_SDFF_PP0_/SI
    CLOSING CHECK PASS shift

The first try of the same trial, with extraction still in the round's own
session, was stopped once the patches were seen missing (section 4).

===================================  ==================================
Run                                  Result
===================================  ==================================
``signoff``, ``rockjumper``          SIGNOFF FAIL, 28 passed; ``slack``
                                     and ``record`` fail only on the
                                     pending rows of section 1, under
                                     which nothing fails here
``signoff``, ``rockjumper_slice``    SIGNOFF PASS, 29 passed
``make checks``                      12 of 12 pass
===================================  ==================================

Every figure equals the release 1.1 record: setup at SS +16.155 ps
(``axis_high_tdata[46]``), hold at FF +10.324 ps (``wd_in[212]``), worst
slew 317 of 320 ps, drop 1.4924% on ``VDD`` and 1.4086% on ``VSS``, flat
``func`` setup +15.46 ps at SS and hold +7.24 ps at FF, with flat timing
reading the whole hand-off SDC. ``make handoff`` in the same folder,
with the new tree-path check against undriven flat arrivals at SS, TT and
FF, gave ``HANDOFF PASS`` for both levels.

6. Closing Round on a Raw Route
===============================

To see the round repair, it was run on the release 1.0 rebuild's
``5_2_route`` database, the first detailed route before any ECO round
(setup at SS -17.7 ps on 4 endpoints, hold -36.4 ps at SS and -11.9 ps on
40 endpoints at FF, 21 slew pins over), as the round stood at
``7a58cc6`` (swaps after the routes, two sites of padding beside each new
cell, only the new cells' nets rerouted). It put 384 delay cells in front of 339 endpoints (287 register ``D`` pins,
37 ``SI`` pins, rx pins of the slices and one SRAM data pin) and rerouted
their 721 nets. The route stopped 60% into its first pass::

    [ERROR DRT-1231] Pin u_readout_collector/bus_data_q\[928\]$_DFF_P_/SE
    does not have access point

Its fallback rerouted the nets of every cell within 1 um of a new one as
well (5,510 nets). That route read 5,889 markers after its first pass and
1,467 after its second, and stopped in its third on another register::

    [ERROR DRT-1231] Pin u_low_fifo/out_word\[0\]\[40\]$_DFFE_PP_/SE
    does not have access point
    Error: eco_close.tcl, 400 DRT-1231

So the stage failed and the build would stop there, as it must, but the
round did not close this input. An earlier try with the threshold swaps
first (110 swaps, 367 cells) and no padding stopped on the same pin, and
its fallback, over 10,441 nets, was killed for memory beside the trial's
sign-off.

One delay cell is enough to bring the error back. In front of
``bus_data_q[928]/D`` alone, with the same padding, it was legalized into
the row above the register, over its pins (cell at x 534.816 to 535.086
um, register 534.438 to 535.788 um, its ``SE`` pin 534.649 to 535.688
um), and the route stopped on the same ``SE`` pin 60% into its first
pass. Asked for a place in the register's own row, the cell went 0.432 um
east of it (536.220 to 536.490 um), touching nothing, and the route still
stopped on that pin at the same point. So the cell's place is not the
cause: rerouting the register's ``D`` net alone, with the register's other
wires kept, leaves its ``SE`` pin unreachable once the router needs it.
The padding that the round then had therefore does not prevent the
error. With every net of the register but its clock rerouted as well
(``D``, ``SI``, ``SE`` and ``QN``), the same single cell passed that point
and ended the route's first pass without the error (241 markers, nearly
all of the kind that the untouched layout shows); the run was then
stopped to free the machine for the rerun below. The round takes that
rule since ``983c161``.

The raw route was then closed again with that rule (110 swaps, 367 delay
cells, 1,358 nets rerouted, 06:59 UTC). The route passed the point where
the first try had stopped and ended its first pass with 2,471 markers,
but stopped in its third on the register of the first try's fallback::

    [ERROR DRT-1231] Pin u_low_fifo/out_word\[0\]\[40\]$_DFFE_PP_/SE
    does not have access point

No new cell feeds that register. Its ``SE`` net is shared with registers
whose nets the rule rerouted, so the router had to reconnect its pin.
The cause is therefore not a register beside a new cell as such: in an
incremental route, an ``SDFHx1`` pin that keeps its old wire and has to
be reconnected can be left with no access point, and that was not solved
here. The fallback then rerouted the nets of every cell within 1 um of
a new one as well (5,235 nets) and stopped in its third pass on the same
pin (``Error: eco_close.tcl, 414 DRT-1231``, 07:48 UTC), so the stage
failed.

7. Open Items
=============

- A rebuild of this commit from an empty build folder has not been run.
  It is the release record that is missing, and it should start the next
  session: the 1.0 rebuild took 5 h 35 min and the rebuild of
  ``52c984d`` 5 h 27 min with sign-off, and the closing round adds about
  8 minutes when it changes nothing and, by the runs above, 40 minutes or
  more for each round that routes. The pending rows of section 1 stay
  until that run decides them.
- The hold round's 30 ps more at the FIFO banks' data pins has not run
  in a full build; its effect rests on the probe of section 3.
- The repeatability of detailed route and of the ECO rounds after it was
  not tested (about 50 minutes a run at 12 threads).
- The closing round's incremental route stops on DRT-1231 at an
  ``SE`` pin of an untouched scan register when it must reconnect that
  pin (section 6). With one delay cell and the rule it passed its first
  pass (the run was stopped there), with hundreds it did not. The cause
  inside the router's pin access was not found. The round now falls back
  to a full reroute on kept guides, as the ECO rounds do, which has never
  met it; that fallback is untried in this stage and costs 27 to 50
  minutes, and should it fail, the stage stops the build.
- The closing round's incremental route costs two full router passes.
  Routing only the changed nets keeps every other wire, but it does not
  shorten the ECO rounds, which still route every net again on their kept
  guides; they were not changed.
- The hold round's margins (25 ps, 20 ps more on the rx inputs) are those
  of the record, which has not been measured at lower margins, so its
  7,834 hold buffers stay.
- The closing round's walk along a timing path repeats the setup round's
  (``eco_setup.tcl``), since moving it into the shared file would change
  the inputs of the ECO rounds.
