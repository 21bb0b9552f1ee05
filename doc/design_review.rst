.. ==========================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ==========================================================================

====================
Design Review Record
====================

1. Scope
========

The plan was reviewed before design work by reviews that were given only
the requirements and the plan. Each review worked concrete cases through
the plan and reported faults that it could show. A second review of the
plan later added six cases. The faults, their fixes and the test or run
that covers each are listed below. Runs are named by the testbench's
plusargs (``test=...``) or by the flow stage that measures them.

2. First Review
===============

The twelve findings of the first review are listed below.

==  =====================================  ========  ======================================  =================================
No  Failing case                           Severity  Fix                                     Covered by
==  =====================================  ========  ======================================  =================================
1   N = 1, full tiles: S3's close slipped  high      Load operations are write-only at one   ``test=workload`` (N = 1, 0 and
    about 10 cycles a window and frames              per cycle, a ring position is free      90 degrees, over 20 windows,
    were dropped after about 50 windows              only once read, and the hold budget     ``rx_words_lost`` = 0)
                                                     is stated (specification 5.5)
2   A link 300 cycles ahead of the others  high      Frame starts must lie within 256        ``test=workload`` (spread just
    made every other frame drop                      cycles; beyond it a frame is dropped    inside) and ``test=spread``
                                                     whole and counted (specification 5.5)   (just beyond)
3   Short frames overran the ring during   high      Short frames are written at advancing   ``test=short`` (L = 64) and
    every readout                                    ring positions (specification 3.3)      ``test=short_l1`` (L = 1)
4   Per-slice frame counting mixed         high      Frames are numbered on arrival, accept  ``test=stall`` (concatenate and
    frames across slices and swapped                 or drop; membership follows the         accumulate, long tready stall)
    concatenate pairs after a drop                   number (specification 2.3)
5   Short-frame images carried stale       medium    The readout reads only the 2L words     ``test=short`` (short frame after
    words                                            of the frame length                     a full tile, tlast at beat 8L)
6   rx reset alone or slice disable        high      Each side learns of the other's clear   ``test=rx_reset`` (rx reset
    corrupted the link FIFO pointers                 through a synchronizer and leaves       alone) and ``test=disable``
    and the alignment                                clear only after it (interface 3)
7   APB reset alone made the core repeat   medium    Both sides cleared while either is in   ``test=apb_reset`` and
                                                                                             ``test=core_reset`` (each reset
                                                                                             after an
    the last held transfer                           reset; the core ignores requests for    odd and an even number of
                                                     one synchronizer latency                transfers)
8   A frame-length write 1 us after a      medium    Staged configuration, committed by      ``test=config`` (writes and APPLY
    window end misaligned later frames               every slice at one target window        at random times)
                                                     (specification 4.4)
9   Idle power 25 to 50% of full load      high      Slot gates open on activity; the rx     ``scripts/idle_power.py``: idle at
                                                     domain gates the FIFO storage; the      0.067 of the workload on the
                                                     top gates its readout path              final netlists of both levels
                                                                                             (``runs/top_third_pass.rst``)
10  Top registers about 250 ps early       high      Top registers fed from trunk taps,      tree stage: each gated tree and
    against slice flip-flops                         with pads to the slice flops' arrival   ungated region within -12 and
                                                                                             +39 ps of the slice flops at SS;
                                                                                             flat on the final top the block
                                                                                             skew is 165 ps, a listed miss
                                                                                             (``runs/top_third_pass.rst``)
11  IR split left the top too little       medium    1.0% for the slice, 2.0% for the top,   ``signoff`` ir: slice 0.554%
                                                     fed at the chip's M8 crossings          (``runs/slice_signoff.rst``), top
                                                                                             VDD 1.98% and VSS 1.93% at the
                                                                                             1,821 feed points of
                                                                                             ``signoff/rockjumper.power.toml``
                                                                                             (``runs/top_third_pass.rst``)
12  Outline sized before scan and repair;  medium    Outline sized from the routed cell      floorplan check in CI;
    FIFO stack too tall                              area; FIFO banks in one row             ``scripts/utilization.py``: final
                                                                                             slice 52.10% against 53%, a
                                                                                             listed miss
                                                                                             (``runs/utilization.rst``)
==  =====================================  ========  ======================================  =================================

3. Second Review
================

The six cases of the second review are listed below. Each held for the
plan as written.

==  =====================================  ========  ======================================  =================================
No  Failing case                           Severity  Fix                                     Covered by
==  =====================================  ========  ======================================  =================================
1   A restart of one slice renumbered its  high      Any slice restart restarts all slices;  ``test=rx_reset`` (rx reset of one
    frames, so its windows never lined               the links resume at word 0 on a         link, then aligned images)
    up with the others again                         common trigger (specification 5.4)
2   A configuration change near a window   high      ``APPLY`` with a target window that no  ``test=config``
    boundary took effect in different                slice has started (specification 4.4)
    windows per slice
3   The slot gate closed on disable        high      The slot gate stays open for 32 cycles  ``test=disable`` (disable after
    before the slice could clear its                 after an enable change and during any   301 words)
    FIFO side and alignment                          reset; the slice stays busy until
                                                     cleared (specification 9)
4   A disabled slice or a link in reset    high      Absent slices are not waited for and    ``test=disable`` (disable during
    stopped both streams mid-image                   are read as zeros, with                 readout and before the close)
                                                     ``IMAGE.absent`` set (specification
                                                     4.2)
5   A window whose first frame was         high      The first accepted frame of a window    ``test=stall`` (N = 2, and
    dropped carried the previous                     loads; a high readout with no low       concatenate with the low frame
    window's data                                    loads zero low bits; an empty window    dropped)
                                                     reads zeros (specification 2.3)
6   Single-frame windows at L = 1 could    medium    Four accumulator buffers for L up to    ``test=short_l1`` (L = 1, N = 1 at
    not be sustained at full link rate               32 and two up to 64, and readout as     full link rate)
                                                     soon as every present
                                                     slice has closed (specification 6.2)
==  =====================================  ========  ======================================  =================================
