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
