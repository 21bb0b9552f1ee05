.. ==========================================================================
.. seventh_pass.rst
.. Seventh pass: ECO margins and the clean rebuild
.. ==========================================================================

=============
Seventh Pass
=============

1. Causes of the Sixth Pass's Misses
====================================

The sixth-pass top missed in three places in its flow and in one in flat
timing (*Sixth Pass*, section 6). The reset path to S3 came from the
fifth pass's slice view, and the slice rebuilt with its 600 ps budget
removes it. The other two were read on the sixth pass's final database,
with both corners loaded and its SPEF:

- ``axis_high_tdata[137]`` (-7.8 ps at SS): the path from
  ``u_high_fifo/popped_lane[4]`` crosses a 28-way buffer into the output
  mux and then four wire repeaters (``BUFx2``) to the port, 170 ps in all
  from the mux to the port's inverter. Every cell on it was already SLVT,
  so the setup round, which only lowers thresholds, could do nothing. The
  ECO's first round had repaired it before the two full reroutes, which
  move wire delays by up to 25 ps.
- ``rx_word[83]`` into ``u_slice1/rx_word[19]`` (hold -8.2 ps at SS): the
  input buffer (``BUFx2``) drives 26.8 fF along the rx channel, the pin
  sees a 304 ps slew, and the slice's view turns that slew into a 156.7 ps
  hold requirement. The hold round had put the path at its 25 ps margin
  before its own reroute::

      1   26.8  132.9   33.1  160.8 v input765/Y (BUFx2_ASAP7_75t_L)
                304.3   88.3  249.1 v u_slice1/rx_word[19] (rockjumper_slice)
                       156.7  257.2   library hold time
                               -8.2   slack (VIOLATED)

2. Changes
==========

The changes below were made for this pass. The RTL and the slice's flow
are unchanged.

==============================  ============================================
Change                          Reason
==============================  ============================================
ECO round: setup repaired with  the later rounds' reroutes move setup by up
a 20 ps margin                  to 25 ps, and the setup round cannot resize
Hold round: 20 ps more hold     the rx channel's long nets move hold by up
margin on the rx clocks only    to 33 ps in the round's reroute; the core
                                clock's scan paths keep 25 ps, so the
                                buffer count does not grow with it
Flow threads 8 to 12            the rebuild and both sign-offs must fit one
                                working day
``make signoff`` passes         the rebuild that is to become the record
``SIGNOFF_ARGS`` to both        writes ``runs/signoff.csv`` itself
sign-off runs
ORFS runs with ``-j1``          under ``make signoff``'s ``-j3`` the top's
                                synthesis ran Yosys twice at once (below)
==============================  ============================================

3. Clean Rebuild
================

The first attempt (commit ``5ce3052``, started 08:35 UTC) stopped in the
top's synthesis. ORFS inherited the ``-j3`` of ``make signoff``, ran its
two synthesis targets at once, and one Yosys run read the memory list that
the other was writing::

    json.decoder.JSONDecodeError: Expecting property name enclosed in double quotes: line 15462 column 1 (char 508262)
    make[1]: *** [Makefile:289: build/rockjumper/1_synth.v] Error 2

The slice had finished and its sign-off was running. With ORFS serial, the
rebuild was started again from an empty build folder.

The second attempt built commit ``c47e7a1`` from an empty build folder
with ``make signoff SIGNOFF_ARGS=--record``, started at 09:23:36 UTC. Its
stages took the times below (file times of the stage logs).

=======================================  ============  ==========
Stage                                    Ended (UTC)   Minutes
=======================================  ============  ==========
Slice: synthesis to views                09:58         35
Top: synthesis to detailed placement     10:14         16
Top: tree                                10:17         3
Top: global route                        10:33         16
Top: detailed route                      11:21         48
Top: ECO round, supply check             12:09         48
Top: hold round                          12:59         50
Top: setup round, final, GDS             13:06         7
=======================================  ============  ==========

The top's sign-off and ``make checks`` followed, and the rebuild ended at
14:58:40 UTC, 5 h 35 min after its start, with::

    STEP FAILED: signoff_top (build/logs/signoff_top.log)
    STEP FAILED: checks (build/logs/checks.log)
    signoff: 1 passed, 2 failed

``.ci/run`` passed on the same commit in a fresh clone with an empty
``HOME`` (``ci: 6 passed, 0 failed``), run beside the rebuild. ``make
handoff`` then wrote and read back every view of both levels (``HANDOFF
PASS``), and ``make clock_report`` and ``make measured_figures`` wrote
``doc/clock_report.rst`` and section 9 of ``doc/integration.rst`` from
this build.

The slice's sign-off ran beside the top's flow and ended SIGNOFF PASS
(28 checks) with every figure equal to the record of the slice built at 8
threads (setup +61.8 ps, hold +7.1 ps, 22,738 um2), so the thread count
did not change its result.

4. Top Flow
===========

The top's timing at each stage of the flow is listed below (both corners
loaded, extracted parasitics from the detailed route on).

==========================  ==========  ==========  ==========  ==========
Stage                       Setup SS    Setup FF    Hold SS     Hold FF
==========================  ==========  ==========  ==========  ==========
Global route                -19.5 (8)   +115.9      -4.2 (1)    -1.2 (1)
Detailed route              -17.7 (4)   +147.7      -36.4 (10)  -11.9 (40)
ECO round, rerouted         -37.3 (2)   +133.3      -56.9 (14)  -7.7 (3)
Hold round, rerouted        -73.2 (5)   +142.6      +37.3       +10.3
Setup round and final       -0.3 (1)    +153.9      +37.3       +10.3
==========================  ==========  ==========  ==========  ==========

The rx hold margin worked: hold at SS ended at +37.3 ps, against -8.2 ps
on the sixth pass, and the reset path to S3 now has +26.3 ps on the new
slice view. The setup margin did not survive the reroutes. The ECO round
repaired 28 endpoints to its 20 ps margin (46 cells resized) on estimated
wires, and its reroute left ``axis_high_tdata[112]`` at -44.7 ps. The hold
round's slew repair then rebuffered that net and the reroute moved the
worst output to -73.2 ps, and the setup round's threshold swaps (32 cells)
brought it back to -0.3 ps on ``axis_high_tdata[42]``::

     1   27.5  121.3   46.0  787.7 v u_high_fifo/wire21428/Y (BUFx2_ASAP7_75t_SL)
     1    3.0   70.3  110.6  898.3 ^ u_high_fifo/_5141_/Y (INVx2_ASAP7_75t_SL)
     1    5.4   33.5   36.9  935.2 ^ output1030/Y (BUFx2_ASAP7_75t_SL)
                                      -0.3   slack (VIOLATED)

Every failing output of the high stream has the same shape: the FIFO's
output mux drives a long wire through one small repeater to the inverter
beside the port. The hold round also left one pin over the slew limit,
``hold28507/A`` at 415 ps against 320 ps at SS, a hold buffer at the far
end of a long net.

5. Sign-off
===========

``signoff run`` at each level, with ``--record``, gave the results below.
The top's run took 1 h 50 min beside ``make checks``.

===============  ==================  ===========================================
Level            Verdict             Failing checks
===============  ==================  ===========================================
Slice            SIGNOFF PASS        none (28 passed)
Top              SIGNOFF FAIL        slack, electrical, ir (26 passed)
===============  ==================  ===========================================

The top's three misses are listed below from its log::

    fail output_setup/func/SS: -0.001029 ns (at least 0), u_high_fifo/popped_lane[1]$_DFF_P_/QN to axis_high_tdata[42]; 1 of 570 endpoints miss, by 0.001029 ns in all
    fail slew/func/SS: 1 pins over; worst hold28507/A 0.415 ns (at most 0.32)
    fail drop/VDD: 2.0014 % (at most 2), 14 mV at u_slice3 (688.5, 101.607)

The setup and slew misses are the flow's own (section 4). The drop is
new to this run's feed points. ``signoff/rockjumper.power.toml`` is made
from the top's power grid by ``scripts/power_sources.py``, and the
committed copy still came from the fourth pass's wider outline: it fed
points in the notch and east of the present die, 21 in all. The rebuild
wrote it again from the 53% grid, and with the true points ``VDD`` reads
2.0014% at S3's east end, where the third pass read 1.98% on the old
outline. DRC, LVS, the grid, power and every other check pass on the 53%
outline for the first time.

6. Own Checks
=============

``make checks`` ran beside the top's sign-off. Eleven of twelve checks
pass. The figures are listed below.

=======================================  ======================================
Check                                    Result
=======================================  ======================================
Scan shift, slice and top                pass (5 and 22 chains)
Four-state reset, both levels            pass
Flat timing, ``func``, SS                setup -21.16 ps (22 endpoints, every
                                         one a high stream output), hold
                                         +17.22 ps
Flat timing, ``func``, FF                setup +147.76 ps, hold +7.24 ps
Flat timing, ``shift``, SS and FF        setup +68.36 ps, hold +7.24 ps
Clock report                             pass: insertion 517.7 ps, block skew
                                         85.5 ps at SS and 56.2 ps at FF, slice
                                         skew 51.0 ps, slice pins 11.1 ps
SLVT share                               11.76% of 182,565 cells
Utilization                              53.11%, widest channel 11.880 um
Idle power                               6.4% of full load (4.128 of 64.604 mW)
=======================================  ======================================

Flat timing reads the same outputs 20.9 ps worse than the flow and
sign-off do, for a reason in the constraints and not in the layout. The
port budgets count from the register nearest the mean arrival of their
clock (``at_mean_arrival``). With the slices as timing views, the mean is
that of the top's own registers, and the reference is
``u_readout_collector/bus_data_q[298]`` at 515.6 ps. Timed flat, the
slices' 20,756 flip-flops join the mean, which moves the reference to
``u_low_fifo/out_word[0][397]`` at 494.7 ps. The integration notes state
the budget against the top's own registers, as sign-off measures it, so
the flat check is the stricter of the two on every output. The sixth
pass showed no such gap because its top and slice means lay 4.3 ps
apart (472.7 against 458.8 ps on this pass). The setup round already
allows for the gap on the ready inputs (30 ps); the outputs get no such
margin.

7. Sizing Round on the Routed Top (Trial)
=========================================

A sizing round on the rebuilt top's routed database
(``runs/eco_final_trial.patch``, run in a build folder of its own with the
rebuild's ``5_3_eco`` database) resized cells in place against the stream
budget tightened by 25 ps, upsized the slew pin's driver, and rerouted only
the nets on changed cells:

- ``repair_timing`` with sizing and threshold moves only: 55 endpoints,
  118 cells resized (52 up, 65 threshold), worst from -25.3 ps to +5.3 ps
  on estimated wires.
- ``repair_design`` stopped with RSZ-0074 (no global route for
  ``wire20460/Y``, one of the nets that the hold round rebuilt), so the
  slew pin's driver was upsized by name instead (``hold21706``, BUFx2 to
  BUFx5 in three steps).
- The incremental detailed route of the 218 changed nets stopped on
  DRT-1231, a pin of an untouched cell without an access point
  (``u_register_file/bus_rdata[26]``, SE). In the first trial, beside the
  top's sign-off, the error was only logged and the route went on with 152
  violations at 10%, and it was stopped there for memory (19.6 GB, with 5
  GB left). Run again alone, the same error ended the script.
- A third trial also rerouted the nets of every standard cell within 2 um
  of a changed one (6,122 nets, clock nets aside). The router stopped on
  the same pin, so the pin's loss of access is not a matter of its own
  net's wires.

The trials give no routed figures. The patch holds the script as last run.
A full reroute on the kept guides, as the hold round does, avoids the
error but takes about 50 minutes and moves timing by tens of picoseconds
(section 4), so the next step is to find why that pin loses its access
points in an incremental route.

8. Open Items
=============

- Setup at SS on ``axis_high_tdata[42]`` misses by 1.0 ps in sign-off and
  by 21.2 ps in flat timing (22 high stream outputs), behind small
  repeaters on long wires from the high FIFO's output mux. The sizing
  round of section 7 reaches +5.3 ps on estimated wires, and its
  incremental route still stops on DRT-1231.
- One pin over the slew limit (``hold28507/A``, 415 ps against 320 ps),
  which the same round fixes by its driver.
- Static drop on ``VDD`` 2.0014% against 2.0% at S3's east end, with the
  feed points of the 53% grid. The top's grid needs a little more metal
  there (the M7 strap pitch or width over the south-east arm).
- The flat check's budget reference differs from sign-off's (section 6).
  The check should name the reference registers of the hierarchical
  analysis.
- The top's Liberty views at TT and FF give ``core_clk`` clock tree paths
  of 162.0 to 193.7 ps and 140.6 to 171.7 ps, well below the mean
  register latencies of those corners (363.2 and 302.5 ps), while the SS
  view's 200.9 to 522.3 ps matches its corner. The cause was not looked
  into, so the TT and FF tree paths of the hand-off are not to be used.
- The hold round's 7,834 hold buffers are mostly scan inputs (as on the
  sixth pass).
