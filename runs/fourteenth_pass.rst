.. ==========================================================================
.. fourteenth_pass.rst
.. Fourteenth pass: the APPLY race mend and a trial of its layout
.. ==========================================================================

=================
Fourteenth Pass
=================

1. A Second APPLY against the Leading Slice's Start of Window t
===============================================================

The mend of release 1.2's first fault (``0d6e479``) lets a second
``APPLY`` replace the first until a present slice has started the target
window ``t``. A slice that has committed the first configuration at the
boundary ahead of ``t`` withdraws it when the replacement arrives, but
only until it starts window ``t``. The sequencer learns of a slice's
window start 3 cycles late, and the apply pulse takes 5 more cycles to
reach the slices. A second ``APPLY`` sent in that interval around the
leading slice's start of window ``t`` went out as a replacement that the
leading slice could no longer take, while the later slices took it, so
window ``t`` had two configurations.

The new bench run ``apply_race`` spreads the links by 100 ns and steps the
second ``APPLY``'s setup edge from 150 ns before to 80 ns after the
leading link's first word of window 2 (the first target), over 116 points
with angles changed and 47 points with N changed as well. On the RTL of
``5703fc0`` it failed at 7 points:

.. code-block:: text

   target 3, window 2 A B A A     (link 1 leading, -12 to -4 ns, 5 points)
   target 3, window 2 A A B A     (link 2 leading, N changed, -10 and -5 ns)

The sequencer (``rtl/frame_sequencer.sv``) now holds a second ``APPLY``
once any present slice has started window ``t - 1``, until every present
slice has started window ``t``. Because window starts are at least 12
cycles apart and status and pulse take 8 cycles together, a replacing
pulse reaches every slice before any of them starts window ``t``. The
slice's RTL is unchanged. Specification section 4.4, the ordering table
of the interfaces (section 7) and the release notes' entry for the first
fault state the new point.

``apply_replace`` checked the earlier rule (a second ``APPLY`` written in
window ``t - 1`` replaced the first, and window ``t`` kept the
configuration in force before both), so it failed on the mended
sequencer. It now checks the mended rule in two parts: both writes in
window 0, with three lengths, and 81 restarts that step the second
``APPLY`` from 50 ns before to 30 ns after the start of window ``t - 1``,
where window 2 must have one configuration in every slice. A monitor
bound to ``slice_control`` counts withdrawn commits and fails the run if
there are none. The bench runs on the RTL, in the simulator of the
bench's own build, gave the following results.

==================  ====================  ======================  ===============
Run                 RTL of ``5703fc0``    Mended RTL              Release 1.2 RTL
==================  ====================  ======================  ===============
``apply_race``      fail, 7 of 163        pass, 163 points,       not run
                    points mixed          window 2 B (target 4)
``apply_replace``   not run               pass, window 2 C at     fail from
                                          47 points, B at 34,     -1 ns (window
                                          6 withdrawn commits     2 mixed)
``apply``           not run               pass                    not run
==================  ====================  ======================  ===============

The withdraw path is still reached: a slice commits one cycle after it
starts the last frame of window ``t - 1``, so a replacement sent between
3 cycles before and 2 cycles after that start arrives after the commit.
The slice then commits the replacement in the next cycle, so the values
that the withdraw restores are never used. Mutant 26 of the top's draw
(``prior_length`` loaded in every cycle but the commit), which
``apply_replace`` caught before, now survives for that reason
(*Mutant Survivors of the Top*, section 8).

2. Continuous Integration
=========================

``.ci/run`` of ``460c6a3`` (the mend with both bench runs), in a fresh
clone with an empty build folder and an empty ``HOME`` under ``env -i``,
ran from 08:31 to 09:39 UTC at the lowest priority beside the trial
below, and ended ``ci: 6 passed, 0 failed``. The figures of its function
checks are listed below.

================  =======================  =======================
Check             Top                      Slice
================  =======================  =======================
bench             20 of 20 items, 586 s    16 of 16 items, 572 s
coverage          lines 99.1%,             lines 98.4%,
                  branches 99.2%           branches 99.0%
mutants           all 27 of 30, survivors  survivors 7, 11, 25
                  21, 25, 26; control      (all) and 92 (control),
                  survivors 99, 108        1229 s
================  =======================  =======================

3. Trial Build
==============

A clone of ``5703fc0`` with the mended ``rtl/frame_sequencer.sv`` was
built with ``make signoff`` from an empty build folder from 06:32 UTC on
31 December, at the flow's 12 threads. Its RTL, constraints and flow
scripts equal those of ``460c6a3``, so its databases are those that a
from-empty build of that commit would write. Its bench and sign-off
configurations are the earlier ones, so its sign-off results for bench
runs are not those of ``460c6a3``. This is a trial, not a sign-off: the
session ends before the build can.

Stage end times (UTC, 31 December) are listed below.

====================================  ========  =====================
Stage                                 End       Stage time
====================================  ========  =====================
Slice synthesis                       06:34     2 min
Slice placement                       06:42     8 min
Slice tree                            06:44     2 min
Slice global route                    06:49     5 min
Slice detailed route                  07:27     38 min
Slice ECO (swap-only path)            07:30     3 min
Slice final                           07:32     2 min
Slice sign-off                        08:03     28 min
Top synthesis                         07:37     5 min
Top floorplan to scan stitch          07:40     3 min
Top global placement                  08:03     23 min
Top placement                         08:13     10 min
Top tree                              08:18     5 min
Top global route                      08:42     24 min
Top detailed route                    10:04     79 min
====================================  ========  =====================

The top's global placement took 23 min against 9 min in the thirteenth
pass's trial, with the slice's sign-off running beside it at the
command's default core count.

3.1 Slice
---------

The slice's RTL and flow are those of the thirteenth pass's trial, and
its results repeat: the ECO swapped three cells to SLVT and took setup at
SS from -34.5 ps to +13.2 ps, hold +5.5 ps at FF. Its sign-off passed 26
checks, among them DRC, LVS, timing, power and IR drop, and failed
``coverage`` and ``mutants`` on the earlier ``apply_replace``, which
fails on the mended sequencer by design (``register 0x014 reads
0x00010002, expected 0x00010003``), and ``record`` on release 1.2's
figures. Both function checks passed for ``460c6a3`` in section 2.

3.2 Top
-------

Slack from the flow's reports (setup at SS, hold at SS and FF, in ps,
failing endpoints in brackets) is listed below against the thirteenth
pass's trial.

============================  ============  ============  ============
Point                         Setup SS      Hold SS       Hold FF
============================  ============  ============  ============
After the tree stage          -0.2 (1)      +17.1         +13.1
Global route, after repair    -16.6 (8)     -68.9 (6)     -9.6 (6)
Same, thirteenth pass         -39.7 (150)   -51.3         -12.3
Detailed route, extracted     -23.2 (3)     -68.7 (16)    -9.9 (6)
Same, thirteenth pass         -24.3 (2)     -52.2 (17)    -7.8 (33)
============================  ============  ============  ============

The detailed route ended with 0 violations in 1 h 19 min (peak 24.5 GB).

4. Build Time against the Session
=================================

Up to the top's detailed route, this build took 3 h 32 min. The
thirteenth pass measured 2 h 44 min of rounds after it, and the top's
sign-off follows. The slice's sign-off took 28 min at the command's
default core count. On this machine the stages take about three times as
long as in release 1.2's build (*Twelfth Pass*, section 4), and a
from-empty ``make signoff`` does not end within the six hours in which a
session's work must land.

5. Open Items
=============

- The mended RTL is not laid out to the end or signed off. The delivered
  databases and figures are release 1.2's (``f6debbb``), which carry its
  five faults.
- Mutant 26 of the top's draw survives, since a withdrawn commit is
  followed by the commit of the replacement in the next cycle. No proof
  of its equivalence was run.
- The top's ECO round of this trial had not ended when this record was
  written.
- The open items of *Thirteenth Pass*, section 6, stand, except the APPLY
  race, which is mended.
