.. ==========================================================================
.. eleventh_pass.rst
.. Eleventh pass: function mends, their runs and the rebuild
.. ==========================================================================

==============
Eleventh Pass
==============

1. Function Faults of Release 1.2
=================================

Five faults were found in release 1.2's function, four in the slice and
the sequencer and one in the APB crossing. All five are mended in one RTL
change, ``0d6e479``, so that both levels are laid out once.

==  ===========================================  ================================================
#   Fault                                        Cause and mend
==  ===========================================  ================================================
1   A second ``APPLY`` written before the first  A slice commits at the window boundary ahead of
    target window started did not replace it:    the target window. The sequencer still counted
    window 2 was rotated with the cancelled      the apply as pending and gave the second one the
    angles.                                      next window, so the slice only overwrote its
                                                 pending registers. A new apply now withdraws an
                                                 early commit whose target window has not started,
                                                 from copies of the configuration in force before
                                                 it (``prior_*``). Once a present slice has started
                                                 the target window, the sequencer holds a second
                                                 apply until every present slice has started it.
2   With four buffers (L <= 32), frames that     The closed-window list had two entries. A third
    fit the ring were dropped while the          close waited in the reader and stopped every later
    readout waited (L = 32, N = 4: frames        operation. The list now has four entries, one for
    16 to 19 dropped).                           each buffer.
3   ENABLE 0x3 followed by 0xC sent an image of  ``present`` follows ENABLE at once, while the
    the windows that slices 2 and 3 kept while   restart that an enable causes reaches the
    disabled.                                    sequencer some cycles later. The sequencer now
                                                 starts no image from an enable, or from the end
                                                 of an enabled slice's rx reset, until that
                                                 restart has arrived.
4   A full tile accepted over unread short       The second accept clause assumed that the unread
    frames overwrote them: the unread count      positions were the later bands of the previous
    reached 189 against a ring of 128, and       tile and that the reader could not stop. It now
    slice 0's share of window 33 was wrong       also needs an empty descriptor FIFO and at most
    without an incomplete flag.                  one close queued in the reader, with a
                                                 closed-window entry free for it
                                                 (``closes_queued``).
5   The APB read response changed under a core   During a hold the core side wrote the error
    reset before the APB side sampled it.        response in every cycle. It now writes it only
                                                 together with an acknowledge toggle.
==  ===========================================  ================================================

Specification sections 3.4, 3.8, 4.4, 5.4 and 5.6 and the ordering rules
of the interfaces state the rules as built.

The bench's main list holds the twelve runs that the bench check allows, so
each fault has a run in an extra bench of both sign-off configurations,
which the coverage and mutants checks simulate on the RTL. The runs were
written from the specification and the fault reports, and each was run on
the RTL of ``d7573a4`` and on the mended RTL, in Verilator as the bench
builds it:

==================  ===========================================================  ======  ========
Run                 Before the mend                                              After   Wall
==================  ===========================================================  ======  ========
``apply_replace``   image 2 (1024 beats) matches no expected window from epoch   pass    0.5 s
                    0 window 2 on
``ring_hold``       L = 32, N = 4: slice 0 dropped 4 of 28 frames while the      pass    1.0 s
                    readout waited (slices 1 and 2 the same)
``enable_restart``  image started within 2000 ns of the enable write with the    pass    0.5 s
                    links idle (512 and 512 beats)
``full_tile``       image 6 (256 beats) matches no expected window, in all four  pass    1.7 s
                    epochs
``apb_read_reset``  APB response changed from pslverr 0 data 0x524a4650 to 1     pass    0.7 s
                    0x00000000 1.000 ns after the acknowledge, before the APB
                    side sampled it (25 such changes)
==================  ===========================================================  ======  ========

``ring_hold`` sends 28 frames at N = 4 and 10 at N = 1, since the stream
FIFOs take two images of L = 32 before the slices must hold. Its N = 1
epoch failed on the old RTL too (5 of 10 frames dropped), but only after
the N = 4 epoch had failed, so it was not seen to fail on its own.
``full_tile`` reaches the hazard with a shorter input than the report's.
On the mended RTL its full tiles are dropped and flagged, so it does not
exercise an accept over unread positions, which the main bench's
``angles`` and ``workload`` runs do.

On the mended RTL, ``signoff run signoff/rockjumper.toml --only
lock,design,bench`` passed (twelve runs), and ``--only coverage,mutants``
passed in 56 min at 3 threads: lines 99.1% and branches 99.2% by the main
bench alone, mutants 90% of all and 90% of control. Its survivors are
listed in *Mutant Survivors of the Top*, section 7. ``make formal_mutants``
passed with both bit-0 runs failing as required.

A weakness remains in fault 1's mend. The sequencer sees a slice start a
window about 4 cycles late, and an apply reaches the slices about 5
cycles after it is sent. A second ``APPLY`` sent within that interval of
the leading slice's start of the first target window leaves that window
with the first configuration in the slices that had started it and the
earlier one in the others. No run reaches that interval.

2. Slice Setup after Detailed Route
===================================

A trial build of the mended slice in a reused folder (``make slice_final``
from the trial's placement) placed at +51.2 ps and ended the final stage
at -34.5 ps at SS, two endpoints, both on the core reset's 600 ps budget:

::

    Startpoint: core_rst_n (input port)
    Endpoint: u_accumulator/s1_counters[3]$_DFFE_PP_
      ^ u_core_reset/_5_/Y (AO21x2_ASAP7_75t_SL)        58.3
      ^ u_accumulator/place3172/Y (BUFx5_ASAP7_75t_L)  292.1
      ^ u_accumulator/_09606_/Y (AND3x1_ASAP7_75t_R)   522.3   19.2 fF, slew 303.9
                                                       608.9   arrival
                             -34.5   slack (VIOLATED)

The slice flow repairs setup only at the tree stage (+27.6 ps there).
Global route's hold and slew repair left -13.6 ps, and detailed route
-34.5 ps. The slice's ECO stage now runs ``repair_timing -setup
-setup_margin 10`` on the routed database's extracted parasitics before
its hold repair. Run on the trial's ``5_2_route`` database, it swapped
three cells to a faster threshold (estimated +13.2 ps) and routed every
signal net again on the kept guides.

The release build of ``0d6e479`` (section 3) repeated the trial's global
and detailed route databases byte for byte, so its ECO stage starts from
the database on which the repair above was run.

3. Rebuild of the Mended RTL from Empty
=======================================

``make signoff SIGNOFF_ARGS=--record`` of ``0d6e479`` was started in a
fresh clone, with an empty build folder and nothing beside the checkout,
at 16:34:04 UTC on 29 December, at the flow's 12 threads.

The slice repeated the trial: its global and detailed route databases
were byte-identical to the trial's, and its ECO stage swapped three cells
to a faster threshold and routed every signal net again (no DRC
violation), which took it from -34.5 ps to +16.3 ps at SS. Its sign-off
ran beside the top's flow and ended SIGNOFF PASS with 28 checks, at 19:11
UTC:

====================  ===================  ===================
Figure                Release 1.2          ``0d6e479``
====================  ===================  ===================
Synthesized cells     29,053               29,610
Setup at SS           +61.752 ps           +16.329 ps
Hold                  +7.115 ps            +6.675 ps
Power                 45.53 mW             45.75 mW
Wire                  222,499 um           227,200 um
====================  ===================  ===================

Times (UTC): slice synthesis 16:35, placement 16:47, tree 16:50, global
route 16:57, detailed route 17:38, ECO 18:21 (43 min, most of it the
reroute), final 18:23; top placement 19:00, tree 19:04, global route
19:35.

The top's global route stage ended as below (setup at SS and hold at SS
and FF, in ps, failing endpoints in brackets), against release 1.2's
build at the same stage:

==================  ============  ============  ============
Build               Setup SS      Hold SS       Hold FF
==================  ============  ============  ============
Release 1.2         -20.3 (13)    -4.2          +5.7
``0d6e479``         -13.6 (6)     -65.7 (8)     -14.5 (34)
==================  ============  ============  ============

Its worst setup path is ``apb_psel`` into
``u_apb_bridge/request_wdata[6]``; the hold misses were not read. Its
detailed route took 1 h 22 min (19:35 to 20:57 UTC, against 26 min in
release 1.2's build) and ended with no violation (9,062 at 30% of the
first pass, then 972, 83, 6 and 0), at 25 GB. After it, extracted:

==================  ============  ============  ============
Build               Setup SS      Hold SS       Hold FF
==================  ============  ============  ============
Release 1.2         -10.1 (4)     -36.4         -7.9
``0d6e479``         +1.2          -72.3 (25)    -41.4 (360)
==================  ============  ============  ============

The hold round that follows repairs hold. The rebuild could not reach
the end of the top's ECO, final and closing rounds and its sign-off (2 h
40 min and 1 h 15 min in release 1.2's build) within the session, so it
did not end, and the mended RTL is not signed off. The next rebuild from
empty of the current commit is the release candidate.

4. Continuous Integration
=========================

``.ci/run`` of ``265e3dc``, in a fresh clone with an empty build folder and
an empty ``HOME`` under ``env -i``, ran from 18:18:54 to 19:13:44 UTC at the
lowest priority beside the release build, and ended ``ci: 6 passed, 0
failed``. Both configurations' bench, coverage and mutants checks passed
with the extra bench of section 1, and the top's mutants check no longer
lists mutant 26.

On ``7704e17`` alone, ``signoff run signoff/rockjumper.toml --only
lock,design,bench,coverage,mutants`` passed the bench (20 of 20 items)
and coverage (99.1% of lines, 99.2% of branches) and was stopped during
mutants, to free its three cores for the release build.

5. Open Items
=============

- The mended RTL is not signed off: the top has not been built past
  its detailed route with it (section 3). The slice's sign-off of section 3
  belongs to a run that did not end, so it is no sign-off either.
- The five fault runs are in an extra bench, which the coverage and
  mutants checks simulate on the RTL only. They do not run on the final
  netlists, and they do not count at a release.
- Fault 1's mend leaves the interval of section 1, in which a second
  ``APPLY`` can give one window different configurations in different
  slices.
- Mutant 99 is argued equivalent, not proved (proved since, in
  *Mutant Survivors of the Top*, section 7).
- The top's hold at global route is worse than in release 1.2's build
  (-65.7 ps at SS), and its cause was not read.
- The open items of *Tenth Pass*, section 6, stand.
