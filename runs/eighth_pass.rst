.. ==========================================================================
.. eighth_pass.rst
.. Eighth pass: final round on the routed top
.. ==========================================================================

============
Eighth Pass
============

1. Causes
=========

The release rebuild of ``c47e7a1`` missed the top's sign-off on three
items and flat timing on one (*Seventh Pass*, sections 5 and 6). Each was
read again on that build's databases before this pass's change.

- Output setup at SS (-1.03 ps on ``axis_high_tdata[42]``): the high
  FIFO's output mux drives a long wire through one small repeater to the
  port's inverter. The setup round changes only thresholds, and these
  cells are already SLVT.
- Slew on ``hold28507/A`` (415 ps against 320 ps): ``hold28507`` feeds
  S2's ``scan_in[4]``, which lies at the slice's north-east corner, but
  it was placed 47 um west of that pin, north of the slice. Its driver
  ``hold21706`` (``BUFx2``) sits south of the slice, and the routed net
  runs 285 um around the slice's east edge.
- Static drop on ``VDD`` (2.0014% at S3): sign-off draws each slice's
  current at the middle of each M6 supply pin. The grid's nearest ``VDD``
  M7 straps lie 2.02 um and 3.38 um from S3's middle, and the current
  report of sign-off's run shows 3.18 mA on the 2.02 um stretch of M6
  (1.32 ohm/um), which is 8.5 mV of the 14.0 mV::

      M6,688.5000,101.6070,M6,690.5200,101.6070,3.183e-03
      M6,685.1200,101.6070,M6,688.5000,101.6070,2.210e-03

- Flat timing (-21.16 ps on the high stream outputs): 20.9 ps of it is
  the budget reference, which moves when the slices' flip-flops join the
  mean clock arrival (*Seventh Pass*, section 6).

2. Changes
==========

The top gets one more stage after the hold and setup rounds,
``5_4_eco`` (``flow/rockjumper/eco_final.tcl``), and the final stage
reads it. The RTL, the slice and every earlier stage are unchanged.

==============================  ============================================
Change                          Reason
==============================  ============================================
One VDD and one VSS M7 strap    the M6 stretch from the middle of each
over each slice's middle, with  slice pin to the nearest strap of its net
the grid's V6 array at each     carried most of the drop; the straps lie
pin of the net                  0.04 to 0.96 um from the middle
Sizing round on the routed top  the stream outputs behind small repeaters;
against stream budgets 25 ps    the 25 ps were set for the flat budget
tighter (sizes and thresholds,  reference (section 1), which the flat check
no new cells)                   no longer moves (section 6), and the
                                reroute took 14 ps of them (section 4);
                                registers, clock gates and clock buffers
                                keep their masters
A buffer on a slew pin's input  ``repair_design`` cannot run on the hold
moves halfway between its       round's nets (RSZ-0074); the halfway point
driver and load, pushed out of  fell inside S2 and went to its east
any block, and its driver is    channel
upsized
Every signal net routed again   an incremental route of the changed nets
on its kept guides              did not converge (section 3)
Feed points from ``5_4_eco``    the new straps cross the chip's M8 straps
==============================  ============================================

3. Routing Trials
=================

The round was developed in build folders of its own on the release
rebuild's ``5_3_eco`` database, at 12 threads. The sizing gave the same
result in every trial: 55 endpoints, 118 cells resized (52 up, 65
threshold), worst output from -25.3 ps to +5.3 ps against the tightened
budget on estimated wires, that is +30.3 ps against the real one. The
moved buffer went to (586.280, 101.161) um and its driver to
``BUFx3_ASAP7_75t_SL``.

==========  ====================================  ==============================
Trial       Route                                 Result
==========  ====================================  ==============================
1           nets of the 92 changed cells and of   DRT-1231 on
            every cell within 2 um (5,912 nets)   ``u_register_file/bus_rdata[26]``
                                                  SE, an untouched flop
2           as 1, a neighbour's clock or wide     the same DRT-1231; with the
            net kept (5,773 nets), and on         206 nets around the flop
            DRT-1231 the nets around that cell    also removed the route ran,
                                                  and ended with 709
                                                  violations, 279 of them shorts
3           as 2, then the nets in each           709 again, the same count
            violation and around it (16,123)      from the third iteration on
4           every signal net on its kept guides   section 4
==========  ====================================  ==============================

Trial 2's database read +9.3 ps of setup at SS once extracted (hold +37.6
ps at SS and +10.3 ps at FF, no slew pin over), so the sizing kept about
9 of its 30 ps through the route of the changed nets. Its 709 violations
lay in the FIFOs' output area west of x = 160 um and at the port pins of
the west edge. The router's own check of the release's unchanged
``5_3_eco`` database gives 485 violations, none at the same place, which
sign-off's DRC does not report, so the router's count alone does not
judge a layout. The 279 shorts of trial 2 are new.

An own estimate of the static drop (OpenROAD's solver on the top's grid
with only the four slices' currents, 45.5 mW each, fed at the same M7 and
M8 crossings as sign-off's) read 14.0 mV (2.00%) on the release database,
as sign-off did, and 10.4 mV (1.49%) with the middle straps.

4. Final Round
==============

Trial 4 is the round as committed (``0d4de44``). It ran in 29.7 minutes
at 12 threads on the release rebuild's ``5_3_eco`` database, 26.7 of them
in the detailed route (peak 27.1 GB), whose violations fell from 13,137
after the first iteration to 0 after the seventh. Its database and
parasitics were copied into the release build folder as the stage's
output (section 5). The flow's report, with both corners loaded and the
extracted parasitics, is listed below against the release.

==========================  ==========  ==========  ==========  ==========
Database                    Setup SS    Setup FF    Hold SS     Hold FF
==========================  ==========  ==========  ==========  ==========
Release, setup round        -0.3 (1)    +153.9      +37.3       +10.3
Final round, rerouted       +16.5       +153.4      +37.8       +10.3
==========================  ==========  ==========  ==========  ==========

The full reroute took 14 of the 30 ps that the sizing had found on
estimated wires, and no pin is over the slew limit. The moved buffer's
scan path to S2 now has 168.9 ps of hold slack at FF and 1,286.6 ps of
setup slack at SS::

     41.29  136.17 ^ hold28506/Y (BUFx2_ASAP7_75t_R)
     27.22  163.38 ^ hold21706/Y (BUFx3_ASAP7_75t_SL)
     79.99  243.37 ^ hold28507/Y (BUFx2_ASAP7_75t_R)
     10.56  253.93 ^ u_slice2/scan_in[4] (rockjumper_slice)

5. Sign-off
===========

The recording run used the release rebuild's build folder, checked out
at commit ``7b179b3``. Every stage is remade when the content of its
inputs changes, so the slice and the top up to the setup round were kept
as the release rebuild made them, and the final round's database and
parasitics from section 4 were copied in with the stage stamp that
``make`` writes for that commit, since the round had run from the same
script at the same thread count. ``make signoff SIGNOFF_ARGS=--record``
then ran the final stage, the GDS, the feed points, both sign-offs and
``make checks``, from 18:30:40 UTC. This is not a rebuild from an empty
build folder.

The run ended at 19:48:41 UTC with ``signoff: 3 passed, 0 failed``. The
verdicts are listed below.

===============  ==================  ===========================================
Level            Verdict             Checks
===============  ==================  ===========================================
Slice            SIGNOFF PASS        28 passed, figures as in the release
Top              SIGNOFF PASS        29 passed (not applicable: frozen,
                                     antenna, rebuilt, faults, record)
===============  ==================  ===========================================

The top's items that failed in the release read as below::

    pass output_setup/func/SS: 0.016155 ns (at least 0), u_high_fifo/popped_lane[1]$_DFF_P_/QN to axis_high_tdata[46]
    pass slew/func/SS: 0 pins over; worst u_readout_collector/_15376_/A2 0.317 ns (at most 0.32)
    pass drop/VDD: 1.4924 % (at most 2), 10.4 mV at u_slice1 (288.9, 274.947)
    pass drop/VSS: 1.4086 % (at most 2), 9.86 mV at u_slice2 (491.94, 101.223)

The drop on ``VDD`` equals the own estimate of section 3 (10.4 mV). Hold
is +37.8 ps at SS and +10.3 ps at FF, and DRC, LVS and the grid pass with
the new straps. The gate-level simulation ran the testbench with the APB
access phase check for the first time, and passed. ``make handoff`` then
wrote and read back every view of both levels (``HANDOFF PASS``), and
``make clock_report`` and ``make measured_figures`` wrote the clock report
and section 9 of the integration notes from this build.

The middle straps help only where the chip's M8 straps feed them. The own
estimate of section 3 on the final database, with only the slices'
currents, reads 10.4 mV (1.49%) with their 12 feed points on ``VDD`` and
14.0 mV (2.00%) without them. The round adds them as special wires, not
as pins, so the hand-off LEF lists 144 M7 pins of each net, as before, and
a chip that joins only the LEF's pins would not feed them. Making every M7
strap a pin in the hand-off session alone was tried, and the hand-off check
failed it (``FAIL pin VDD differs between the layout and the LEF``), since
the LEF must match the layout's pins. The straps became pins of the layout in
a stage of their own, and the top was signed off again (section 8).

6. Own Checks
=============

``make checks`` passed all twelve checks (``checks: 12 passed, 0
failed``). The figures are listed below.

=======================================  ======================================
Check                                    Result
=======================================  ======================================
Scan shift, slice and top                pass (5 and 22 chains)
Four-state reset, both levels            pass
Flat timing, ``func``, SS                setup +15.46 ps, hold +17.22 ps
Flat timing, ``func``, FF                setup +153.48 ps, hold +7.24 ps
Flat timing, ``shift``, SS               setup +69.60 ps, hold +17.22 ps
Flat timing, ``shift``, FF               setup +403.20 ps, hold +7.24 ps
Clock report                             pass: insertion 518.1 ps, block skew
                                         86.6 ps at SS and 57.2 ps at FF, slice
                                         skew 51.0 ps, slice pins 12.1 ps
SLVT share                               11.79% of 182,565 cells
Utilization                              53.11%, widest channel 11.880 um
Idle power                               6.4% of full load (4.129 of 64.613 mW)
=======================================  ======================================

Flat timing now takes every port delay from the top's hand-off SDC of
the mode and the rest of the constraints from the source SDC. The
hand-off SDC names the top's own registers as the budget reference
(``u_readout_collector/bus_data_q[298]`` for ``core_clk``), as sign-off
measures the budget. On the release build this change alone moved flat
``func`` setup at SS from -21.16 ps to -0.29 ps, against the flow's
-0.3 ps, so the 20.9 ps gap of the seventh pass was the reference and
nothing else. The check fails on a hand-off SDC without port delays and
on one that gives a clock two reference pins (both tried).

Flat timing was also tried with the whole hand-off SDC in place of the
source SDC. On the release build it read -171.18 ps at SS inside every
slice (``u_accumulator`` bank data inputs and the accumulator gate's
enable), paths that pass with the source SDC. Which of the written
constraints differs for the slices' paths was not found, and only the
port delays are taken from the hand-off.

7. Open Items
=============

- The top's Liberty at FF, and at TT above its lower end, gives
  ``core_clk`` tree paths far below that corner's register latency
  (*Seventh Pass*, section 8). Not looked into.
- The worst slew pin at SS is 317 ps against 320 ps.
- Why the incremental route of section 3 lost the access of an untouched
  flop's SE pin, and why its shorts never cleared, was not found.
- Which constraint of the whole hand-off SDC breaks the slices' paths in
  flat timing (section 6) was not found.
- A rebuild of ``7b179b3`` from an empty build folder was not run in this
  pass. The release 1.0 rebuild took 5 h 35 min, and the final round adds
  about 30 minutes.

8. Supply Pins and Second Recording Run
=======================================

Stage ``5_5_pins`` (``flow/rockjumper/supply_pins.tcl``, commit
``fb6bdc9``) makes each M7 strap of a supply net that no pin covers a pin
on the net's terminal: the four middle straps of each net, 148 pins of
each in all. The final stage reads it. The routing is that of the final
round, and the final stage's report is unchanged (setup +16.2 ps at SS,
hold +37.8 ps at SS and +10.3 ps at FF).

``make signoff SIGNOFF_ARGS=--record`` of ``fb6bdc9`` ran in the same
build folder from 20:04:16 to 21:19:29 UTC. Only the new stage and the
stages after it ran. The results are listed below.

===================================  ==============  =========================
Run                                  Verdict         Failing
===================================  ==============  =========================
``signoff``, ``rockjumper_slice``    SIGNOFF PASS    none (28 checks pass)
``signoff``, ``rockjumper``          SIGNOFF PASS    none (29 checks pass)
``make checks``                      12 of 12 pass   none
``make handoff``                     pass            none (148 M7 pins of each
                                                     supply net in the LEF)
===================================  ==============  =========================

The top's figures equal those of section 5 (output setup +16.2 ps at SS,
hold +10.3 ps at FF, drop 1.492% on ``VDD`` and 1.409% on ``VSS``), and
``runs/signoff.csv`` was written with the same values. ``.ci/run`` passed
on ``fb6bdc9`` in a fresh clone with an empty ``HOME`` (``ci: 6 passed, 0
failed``), as it had on ``7b179b3``. The clock report and the integration
figures come from this run.
