.. ==========================================================================
.. slice_cts.rst
.. Clock tree and timing repair of the slice
.. ==========================================================================

=====================
Slice: Clock Tree
=====================

The clock tree is built on the placed slice with BUFx12 (LVT) as root and
leaf buffer and clock wires estimated on M5 (``set_wire_rc -clock -layer
M5``). The tree builder found 24 clock nets: the register trees of
``core_clk`` (2,973 sinks) and ``rx_clk`` (97), the gated nets ``acc_clk``
(1,031), ``u_banks/bank_clk`` (the eight rotation banks),
``u_link_fifo/output_clk`` (64), ``u_link_fifo/storage_clk`` (the 16 slot
gates) and the 16 slot clocks of 64 flops each. Every gated net got a tree
of its own. The clock gates' CLK pins were put on a short macro tree ahead
of the registers, which is what the gated trees below them need.

The three accumulator banks share ``acc_clk`` with the accumulator's
registers. Their clock pins were disconnected before the tree and connected
afterwards to the nearest leaf net of the ``acc_clk`` register tree, 30 to
34 um away. The rotation banks are the only loads of ``bank_clk`` behind
``u_bank_gate`` and stay on it, because no register tree runs behind that
gate and moving them elsewhere would bypass it.

Once the tree was built, ``::clock_tree_built`` was set and the functional
SDC read again (``scan_en`` left free), so every port budget now counts from
the register nearest the mean arrival. Setup repair found nothing to do and
hold repair (10 ps margin, both corners loaded) inserted 2,956 buffers::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 1865 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2956 hold buffers.

Of those buffers, 1,275 drive a scan-in pin directly and about 340 drive
the write data and address pins of the SRAMs. The scan paths are Q to SI
with no logic, so every picosecond of skew between neighbours in a chain
shows as a hold miss. Cell area rose from 11,129 um2 to 11,521 um2 (52%).

The clock latency of every register is listed below, from the clock pin of
the slice, midway between early and late, with placement parasitics.

==========  ======  =====  =========  =========  =========  ========
Clock       Corner  Sinks  Min (ps)   Mean (ps)  Max (ps)   Skew (ps)
==========  ======  =====  =========  =========  =========  ========
core_clk    SS      4,068  263.8      279.0      301.9      38.1
core_clk    FF      4,068  151.8      162.0      175.4      23.6
rx_clk      SS      1,121  243.9      246.6      252.4      8.5
rx_clk      FF      1,121  136.4      138.6      145.7      9.3
==========  ======  =====  =========  =========  =========  ========

Insertion delay is at most 302 ps against the 595 ps limit, and the spread
within the slice is at most 38 ps against 80 ps. The SRAM clock pins are
not registers and are listed apart. The rotation banks arrive at 257 to
296 ps (SS), inside the register range. The accumulator banks arrive at 317
to 325 ps (SS) and 189 to 196 ps (FF), 15 to 23 ps after the latest
register, because each hangs on a 30 um branch at the end of a loaded leaf.

Slack before and after timing repair is compared below (flow SDC, both
corners in one session, placement parasitics). The placed column has ideal
clocks and is the last placement record.

=================  ============  ================  ================
Figure             Placed        Tree, no repair   Tree, repaired
=================  ============  ================  ================
Setup WNS, SS      +125.0 ps     +100.9 ps         +102.9 ps
Setup WNS, FF      n/a           +332.7 ps         +325.1 ps
Setup TNS          0             0                 0
Hold WNS, SS       n/a           -43.0 ps          +19.2 ps
Hold WNS, FF       -10.2 ps      -32.2 ps          +7.5 ps
Hold TNS, FF       n/a           -7,917 ps         0
Cell area          11,129 um2    11,129 um2        11,521 um2
=================  ============  ================  ================

The worst setup path is still the read crossbar into the accumulator's first
stage, and it gains from the gated ``acc_clk`` tree, whose registers sit
further down the tree than ``u_reader``'s::

    102.9  u_reader/_12961_/CLK (290.4) -> u_accumulator/s1_counters[11]$_DFFE_PP_/D (1269.5)

``report_clock_skew`` reads 217 ps (core_clk) and 260 ps (rx_clk). Both are
the enable paths into the clock gates, whose CLK pins sit on the early
macro tree at about 110 ps (SS), some 170 ps ahead of the registers, and
not register skew. Gating checks pass with the setup figures above.

The option ``-balance_levels`` is obsolete in this OpenROAD
(``CTS-0132``) and had no effect. Not checked here: the shift mode with
``scan_en`` held at 1 (its open gates are untimed by OpenSTA), sign-off's
clock slew and port skew checks, and the rotation banks' early arrival
against their write registers at the top.
