.. ==========================================================================
.. handoff_sdc.rst
.. The top's hand-off SDC read whole in flat timing
.. ==========================================================================

=========================
Hand-off SDC, Read Flat
=========================

1. Cause
========

Flat timing took only the port delays from the top's hand-off SDC, because
the whole file, read on the flat netlist, gave -171.18 ps at SS inside
every slice (*Eighth Pass*, section 6). The release build's final netlists
and SPEF of both levels and its hand-off SDC of each mode were copied into
this work's own build folder and read there. The worst path is the same in
every slice::

    Endpoint: u_slice0/u_accumulator/g_bank[2].u_bank/u_macro (fakeram_256x128)
      Cap    Slew   Delay    Time   Description
    33.51  525.39  270.92 1498.71 ^ u_slice0/u_accumulator/_08013_/Y (NAND2x1_ASAP7_75t_R)
                             -171.18   slack (VIOLATED)

Read with the source SDC, the same path passes with +88.92 ps, and the
same NAND2 drives 17.05 fF with 273.63 ps of slew. ``report_net`` on its
net gives 16.46 fF of wire with the source SDC and 32.92 fF with the
hand-off SDC, and the slice's SPEF gives the net 0.0164595 pF::

    *D_NET *5214 0.0164595

The hand-off SDC was then split by kind (clocks with their uncertainty,
propagated clocks, derates, case analysis, drives and loads, port delays,
exceptions) and each part read over the source SDC, one after another in
one session, with the parasitics read again and timing updated after
each. No part changed the net or the path (``bisect1``)::

    PROBE source SDC      wire 16.46 fF  endpoint slack 88.92 ps  worst 4.98 ps
    PROBE + design        wire 16.46 fF  endpoint slack 88.92 ps  worst 4.98 ps
    PROBE + clocks        wire 16.46 fF  endpoint slack 88.92 ps  worst 4.98 ps
    PROBE + propagated    wire 16.46 fF  endpoint slack 88.92 ps  worst 4.98 ps
    PROBE + derates       wire 16.46 fF  endpoint slack 88.92 ps  worst 4.98 ps
    PROBE + case          wire 16.46 fF  endpoint slack 88.92 ps  worst 4.98 ps
    PROBE + drives_loads  wire 16.46 fF  endpoint slack 88.92 ps  worst 4.98 ps
    PROBE + port_delays   wire 16.46 fF  endpoint slack 88.92 ps  worst 15.46 ps
    PROBE + exceptions    wire 16.46 fF  endpoint slack 88.92 ps  worst 15.46 ps

The worst slack changes only where the hand-off port delays replace the
source SDC's, whose reference register differs when read flat (*Eighth
Pass*, section 6).

No written command causes the loss, so the flat session's own order
(parasitics, SDC, parasitics again, timing) was run with different SDC
files, each in a session of its own (``var_none``, ``var_clocks``,
``var_all``, ``var_all_timed``)::

    (no SDC)                             wire 32.92 fF
    clocks only                          wire 32.92 fF  endpoint slack -104.91 ps
    whole hand-off SDC                   wire 32.92 fF  endpoint slack -171.18 ps
    whole hand-off SDC, timing updated   wire 16.46 fF  endpoint slack 88.92 ps  worst 15.46 ps
      before the second read

The flat session reads the parasitics twice, once before the SDC and again
after it, in sign-off's order. The OpenSTA here (``sta`` 3.1.0) adds the
second read of each slice's SPEF (``read_spef -path u_sliceN``) onto the
first, and so doubles the wire capacitance of every slice net, unless
timing was updated between the two reads. A query of one net's
capacitance between the reads avoided it too (``readprobe``). The top's
own nets, read without ``-path``, are replaced as they should be
(``trunk_root`` drives 17.95 fF in every run), and sign-off reads one
SPEF without ``-path``. The source SDC calls ``at_mean_arrival``, which updates
timing, so the release's flat runs were right. The hand-off SDC names its
budget reference pins and updates nothing, so every slice net was read
twice. The flat read differed from sign-off's, and the written constraints
were not at fault.

One written command is wrong for the flat netlist, although it does not
cause the -171 ps. The slice reset budget, a ``set_max_delay 700`` from
``core_rst_n`` to ``u_sliceN/core_rst_n``, is written whole, whereas the
source SDC gives it only where the slice is a Liberty cell. Read flat,
OpenSTA rejects it::

    Warning 1551: .../rockjumper.func.sdc line 1860, 'u_slice0/core_rst_n' is not a valid endpoint.

2. Fix
======

``scripts/flat_timing.tcl`` updates timing before the second read of the
parasitics. It then reads back a sample of each SPEF's internal nets (60
of the top's and 60 of the slice's in each of the four instances) and
compares each with its ``*D_NET`` total, and ``scripts/flat_timing.py``
fails the run on a net that is off by more than 0.01 fF and 0.1%. The
largest difference in the runs below is 0.0001 fF.

``scripts/flat_timing.py`` takes ``--handoff``, the hand-off SDC of the
mode, read whole in place of the source SDC and followed by the top's flat
SDC, and ``--view-only NAME``, which removes one named constraint from it.
The only name is ``slice_reset_budget``, and the run fails unless exactly
one command matches it. ``--sdc`` and ``--references`` work as before.
``make checks`` now runs flat timing with ``--handoff`` and
``--view-only slice_reset_budget`` in both modes at SS and FF.

Neither ``flow/handoff.tcl`` nor the constraints changed, so the hand-off
SDC of the release build is the one read below. The slice reset budget
stays in the hand-off SDC, because the top's sign-off and any analysis
with the slices' views need it, and it is named in *Rockjumper-FPP
Integration Notes*, section 2.

3. Results
==========

The runs below read the release build's final netlists, SPEF and hand-off
SDC, copied into this work's build folder. The release check is
``make checks`` of the recording run of ``fb6bdc9`` (*Eighth Pass*,
section 8). ``whole_func_SS`` read the whole hand-off SDC and the top's
flat SDC through ``--sdc`` with the old read, and ``handoff_final`` is the
four flat steps of ``make checks`` at ``8dcca3d``. Setup and hold slack in
ps:

===========  ====================  =================  ====================
Mode/corner  Release check         ``whole_func_SS``  ``handoff_final``
             (source SDC, hand-                       (whole hand-off
             off port delays)                         SDC)
===========  ====================  =================  ====================
func SS      +15.46 / +17.22       -171.18 / +17.77   +15.46 / +17.22
func FF      +153.48 / +7.24       not run            +153.48 / +7.24
shift SS     +69.60 / +17.22       not run            +69.60 / +17.22
shift FF     +403.20 / +7.24       not run            +403.20 / +7.24
===========  ====================  =================  ====================

Each ``handoff_final`` run passes with no warning other than the expected
open ``readout_last`` port and tap-cell black box, no endpoint without a
path, and every sampled net within 0.0001 fF of its
SPEF. The figures equal the release check's, so the hand-off budgets and
the rest of the hand-off SDC time the block as the source SDC did. The old
form of the check (``--references`` with the source SDC) with the new read
gives the same +15.46 / +17.22 at func SS (``references_func_SS``). The
clock report step of ``make checks``, run on the ``handoff_final``
results, writes a report identical to the release's. Each flat run took
107 to 119 s on two threads.

4. Failures Seen
================

The check was run on bad inputs, and failed each time, as listed below.

==========================================  =======================================================
Input                                       Result
==========================================  =======================================================
Whole hand-off SDC, second read without     setup -171.18 ps, 11 problems, among them
the timing update (the old read order)      ``net u_slice0/u_accumulator/_02902_ reads 9.918 fF,``
                                            ``SPEF 4.959 fF``
Hand-off SDC without the slice reset        ``0 commands match slice_reset_budget, expected 1``,
budget                                      1 problem with the hand-off SDC, no session
An unknown name for ``--view-only``         ``invalid choice: 'reset_budget'``, exit code 2
==========================================  =======================================================

The whole hand-off SDC without ``--view-only`` gives the same slack but
fails on the slice reset budget (``demo_no_view_only``, new read)::

    warning: Warning 1551: .../handoff.sdc line 1854, 'u_slice0/core_rst_n' is not a valid endpoint.
    FAIL flat_timing func SS: setup 15.46 ps, hold 17.22 ps, 4 problems

5. Not Run
==========

- The hand-off SDC was not written again, since its writer did not
  change. ``make handoff`` and ``make checks`` were not run as a whole;
  the four flat steps were run by hand in the same form as ``make
  checks`` runs them.
- Why this OpenSTA adds a second ``-path`` read onto the first, and why a
  timing update prevents it, was not looked up in its source. The fix
  rests on the runs above, and the sampled-net check guards it.
- The measured figures of *Rockjumper-FPP Integration Notes*, section 9,
  were not written again. The flat figures of this fix equal those
  listed there.
- The hand-off SDC does not carry the slices' crossings of the top's flat
  SDC, which a chip that times the block flat must add.
