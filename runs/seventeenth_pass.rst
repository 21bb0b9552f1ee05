.. ==========================================================================
.. seventeenth_pass.rst
.. Seventeenth pass: port registers, the record and the bench at 16 adders
.. ==========================================================================

=================
Seventeenth Pass
=================

A from-empty ``make signoff`` of commit ``67f9090`` ran on two other
machines and reached the top's sign-off. Besides what ``signoff/pending``
held (nothing), it failed these items:

============================================  ================================
Item                                          Figure
============================================  ================================
``rockjumper:clocks:port_skew/func/SS/...``   101.68 ps (limit 50):
                                              ``u_apb_bridge/u_apb_reset_seen/q``
                                              at 359.4 ps, mean 461.1 ps; 2 of
                                              1,616 port registers over
``.../func/TT/core_clk``                      75.03 ps (the same register)
``.../func/FF/core_clk``                      59.80 ps (the same register)
``rockjumper:record:excepted_endpoints``      3,036 against the recorded 3,020
``rockjumper:record:wire_length_um``          824,070 um against 806,174 um
                                              (2% allowed)
============================================  ================================

A one-line fault also passed every CI test: removing line 272 of
``rtl/accumulator.sv`` (``assign rmw_word = early_sum;``, the only driver
of that word at 16 accumulate adders per slice), which no test built. This pass answers the three. Everything below ran on this machine
(15 cores, Intel Xeon at 2.0 GHz, 47 GB) on 2 January, at the flow's 12
threads unless stated. No RTL or constraint changed.

1. Registers on Port Paths
==========================

1.1 Cause
---------

The slice was built in this session's build folder from an empty one
(03:32 to 04:27 UTC, views included), and the top from synthesis (04:31)
to placement (04:54) on it. ``place.tcl``'s stitching reported::

    Scan chain 20 on core_clk   7900 flops, ends at u_apb_bridge/u_apb_reset_seen/q$_DFF_P_

The stitch keeps a first stage of a synchronizer off a chain's end, but a
second stage may end it, and that flop is the APB reset synchronizer's
second stage in the core domain. Through ``scan_out[20]`` it is a register
on a port path, which it is not otherwise. At the tree stage it arrived
95.0 ps ahead of the ``core_clk`` mean at SS (placement parasitics),
against the other builds' 101.7 ps at SS after extraction.

A one-off diagnostic session (not kept) on the tree stage's database (scan_en held at 0,
every input's first registers and every output's start registers) found
1,617 ``core_clk`` port registers, against sign-off's 1,616. Besides the
chain end, two lay far from the mean: the core reset synchronizer's
``capture`` and ``settled`` flops, whose reset pins take ``core_rst_n``,
86.5 ps early at SS. The rest lay within 31 ps, the latest being the
stream FIFOs' output registers. Which register was the other builds'
second one over the limit is not known here; sign-off names only the
worst.

1.2 Change
----------

``flow/rockjumper/port_registers.tcl``, sourced by the tree stage after
its pad rounds, takes a window of 2.5% of each clock's period (25 ps on
``core_clk``) at SS and FF:

- A chain end outside the window trades places with the nearest flop of
  its chain inside it; the last end takes no first stage. The walk along
  a chain follows the buffers that timing repair put on its links and
  must end at the chain's ``scan_out`` buffer.
- Any other port register early by more than the window gets clock
  buffers of its own ahead of its clock pin: one first, legalized and
  measured, then as many as bring it nearest the mean at SS by that
  buffer's delay. Late ones are reported.

Two earlier versions ran first. The first stopped: its walk from
``scan_in_buffer_20`` ended at a link that timing repair had buffered.
The second sized the buffers by a 15 ps guess and measured them before
legalization, which moved them apart; the pair ended 48.6 ps late at SS.

1.3 Trial
---------

The top was taken from this session's placement through the tree
stage, global route and detailed route in a second build folder, from
05:45 UTC. Its tree stage ran the code of ``5d5e761``; the committed
code, whose pad procedures were then shared with the gate pads, gave a
byte-identical tree-stage database from the same placement (rerun from
06:20 to 06:28 UTC). The tree stage's log::

    Chain 20 last flop u_apb_bridge/u_apb_reset_seen/q$_DFF_P_: 95.0 ps from the core_clk mean;
        u_readout_collector/pair_data_q[404]$_DFF_P_ (1.4 ps, 109.5 um away) takes its place
    Chain 20: 7900 flops, first flop u_low_fifo/out_word[0][447]$_DFFE_PP_ 17.5 ps from the core_clk mean
    Chain 21 first flop u_apb_bridge/apb_prdata[23]$_SDFFE_PP0P_: 2.5 ps from the apb_clk mean, kept
    Chain 21 last flop u_apb_bridge/request_wdata[2]$_SDFFE_PP0P_: 0.3 ps from the apb_clk mean, kept
    Round 1: port register u_core_reset_sync/capture$_DFF_PN0_ 62.7 ps ahead of the core_clk mean at SS,
        23.7 ps a buffer, +3 clock buffers
    Port registers after their clock's mean by more than the window: 103,
        latest u_high_fifo/out_word[0][135]$_DFFE_PP_ 31.2 ps; left as they are
    Port register u_core_reset_sync/capture$_DFF_PN0_: 4 clock buffers, +4.3 ps at SS and +3.0 ps at FF
    Port register u_core_reset_sync/settled$_DFF_PN0_: 4 clock buffers, +4.4 ps at SS and +3.0 ps at FF

=====================  ==========  ==========  ==========  ==========
Stage (flow's report)  Setup SS    Hold SS     Hold FF     Overflow
=====================  ==========  ==========  ==========  ==========
Tree, after repair     -0.2 ps     +17.1 ps    +13.1 ps    --
Global route           -8.8 ps     -68.8 ps    -3.7 ps     0
=====================  ==========  ==========  ==========  ==========

The sixteenth pass's build of ``22ffe8f`` read -16.6, -68.9 and -9.6 ps at
global route; hold is left to the ECO round after detailed route in both.

Detailed route ran from 06:19 to 07:25 UTC (66 min), with 11,190, 876,
377, 2 and 0 violations after its five iterations. The flow's extracted
timing read setup +1.1 ps at SS, hold -81.3 ps at SS and -18.2 ps at FF
(the sixteenth pass: -23.2, -68.7 and -9.9 ps); hold is the ECO round's.

On that database, ``signoff run signoff/rockjumper.toml --only clocks -D
stage=5_2_route`` (own ``--out``, 07:34 to 07:42 UTC) passed every port
skew item, in both modes at SS, TT and FF:

==========  ==================  ==============================================
Corner      ``core_clk``        Farthest register
==========  ==================  ==============================================
SS          40.5 ps, 0 of 1616  ``u_high_fifo/out_word[0][400]``, 499.0 ps
                                against a mean of 458.5 ps
TT          31.2 ps, 0 of 1616  the same
FF          25.5 ps, 0 of 1616  the same
==========  ==================  ==============================================

``apb_clk`` lay within 2.7 ps of its mean (0 of 80). ``scripts/scan_shift.py``
on a netlist written from that database (with the slice's final netlist)
ended ``PASS scan_shift rockjumper 22 chains, 29089 flops, longest 7900``:
chain 20 shifts through its swapped end. The check failed on
one other item: clock-pin slew at TT, 66.7 ps against 60 ps on 11 pins,
all ``u_frame_sequencer`` registers on ``clknet_2_3__leaf_trunk_bnw_4_out_regs``
(15 loads, 54.8 um). The tree stage of ``67f9090``'s flow, rerun on the
same placement in a third build folder (07:45 to 07:52 UTC), gives that net
the same loads, the same places and the same estimated slews, and gives
the same slack after timing repair (setup -0.2 ps, hold +17.1 ps at SS and
+13.1 ps at FF), so the change did not bring it. In the other builds
``67f9090``'s final layout did not fail that item. This database is from
before the ECO round, and whether this layout's final layout passes it
was not seen: the trial stopped here, since the ECO round and what
follows take about 3 h 30 min on this machine.

2. Record: Excepted Endpoints
=============================

``signoff run signoff/rockjumper.toml --early build/rockjumper/1_synth.v``
ran on each commit's synthesised top (slice views from the placed slice,
as in CI): 3,018 excepted endpoints for ``f6debbb`` (release 1.2) and
3,034 for ``67f9090``, with 19,690 and 19,706 timed endpoints. The
exceptions' coverage in its audit differs in shift mode only: the
``set_max_delay`` and ``set_false_path -hold`` from ``core_rst_n`` each
cover 1,244 endpoints instead of 1,236. The eight are the D pins of the
sequencer's ``restart_due[3:0]`` and ``rx_reset_last_q[3:0]``, which the
enable-restart mend added with a core reset; in shift mode the core reset
synchronizer passes ``core_rst_n`` straight to them. The record's 3,036
against 3,020 is that widening; both final figures lie 2 above their
synthesised tops'. It stands as a pending row until a ``--record``
build of one commit renews ``runs/signoff.csv``.

3. Record: Wire Length
======================

824,070 um against release 1.2's 806,174 um is 2.2% more, over the 2%
that the record allows. The trial of section 1.3 had 822,519 um after
detailed route, before the ECO round. The cause was not looked into:
this machine has no routed final top of either commit. It stands as a pending row for the
same record build.

4. The Bench at 16 Adders
=========================

The slice is built with ``ACC_ADDERS = 8``, and the bench may not
override a parameter, so only a copy of the slice's source with the
default changed reaches the accumulator's code for 16 adders.
``make bench_adders16`` (``scripts/bench_variant.py``) makes that copy
under ``build/``, checks that it differs in that one line, builds
``design.json``'s bench with Verilator and runs its twelve runs; it is a
step of ``make ci``.

- On this commit's RTL: 12 of 12 runs pass.
- With line 272 of ``rtl/accumulator.sv`` removed, in a copy of the tree:
  7 of 12 fail (``angles``, ``short``, ``short_l1``, ``stall``,
  ``core_reset``, ``resets_together``, ``apply``); the first error is
  ``angles``'s image 0 at core cycle 7308, which matches no expected
  window. ``workload``, ``spread``, ``rx_reset``, ``apb_reset`` and
  ``disable`` pass on it.

Counts from 9 to 15 adders are accepted by the RTL and run in no test.

5. CI
=====

``.ci/run`` ran in a fresh clone of ``811d1fe`` with an empty ``HOME`` and
an empty build folder, at ``nice 19`` beside the trial's detailed route,
from 06:19 to 07:26 UTC: ``ci: 7 passed, 0 failed``, ``make
bench_adders16`` among them (12 of 12 runs). The commits after it change
the top's tree stage, which CI does not run, and documents.

6. Not Done
===========

- No from-empty ``make signoff`` of this commit ran: on this machine one
  reaches the top's sign-off only after about 7 h 20 min
  (``runs/sixteenth_pass.rst``, section 3), past the six hours in which a
  session's work lands. The port-register change has therefore been
  through sign-off's ``clocks`` check only on the trial's routed
  database before the ECO round, not on a final layout, and the clock
  slew item there is open.
- The other builds' second port register over the limit is not known
  here.
- ``runs/signoff.csv`` still holds release 1.2's figures.
