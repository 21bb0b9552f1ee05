.. ==========================================================================
.. interface.rst
.. Ports, registers and ordering rules
.. ==========================================================================

=========================
Rockjumper-FPP Interfaces
=========================

1. Top Ports
============

The top-level ports are listed below. Every input and output that carries
data is sampled or driven on the rising edge of the clock named.

======================  =====  =====  ============  ===========================
Port                    Dir    Width  Clock         Description
======================  =====  =====  ============  ===========================
core_clk                in     1                    core clock, 1.0 GHz
core_rst_n              in     1      async         core reset, active low
rx_clk                  in     4                    link clocks, 500 MHz
rx_rst_n                in     4      async         link resets, active low
rx_valid                in     4      rx_clk[i]     word valid of link i
rx_word                 in     256    rx_clk[i]     link i on [64i+63:64i]
axis_low_tdata          out    256    core_clk      low-threshold image beat
axis_low_tvalid         out    1      core_clk
axis_low_tready         in     1      core_clk
axis_low_tlast          out    1      core_clk      last beat of an image
axis_low_tuser          out    1      core_clk      first beat of an image
axis_high_tdata         out    256    core_clk      high-threshold image beat
axis_high_tvalid        out    1      core_clk
axis_high_tready        in     1      core_clk
axis_high_tlast         out    1      core_clk
axis_high_tuser         out    1      core_clk
apb_clk                 in     1                    APB clock, 100 MHz
apb_rst_n               in     1      async         APB reset, active low
apb_paddr               in     12     apb_clk       byte address
apb_psel                in     1      apb_clk
apb_penable             in     1      apb_clk
apb_pwrite              in     1      apb_clk
apb_pwdata              in     32     apb_clk
apb_prdata              out    32     apb_clk
apb_pready              out    1      apb_clk
apb_pslverr             out    1      apb_clk
scan_en                 in     1                    scan shift enable
scan_in                 in     22     own chain     chain inputs
scan_out                out    22     own chain     chain outputs
======================  =====  =====  ============  ===========================

Scan chain ``5i + j`` (``j`` = 0 to 3) is core chain ``j`` of slice ``i``, chain
``5i + 4`` is the rx chain of slice ``i``, chain 20 is the top's core chain
and chain 21 its apb chain. In the RTL the top's own scan outputs are tied
low; the chains are stitched in the layout flow.

2. Slice Ports
==============

The slice ports are listed below. The ``cfg_``, ``seq_``, ``status_`` and
``readout_`` groups are on ``core_clk``, and registered at the slice edge
on both sides unless stated.

==========================  =====  =====  ====================================
Port                        Dir    Width  Description
==========================  =====  =====  ====================================
core_clk                    in     1      slice clock from the slot gate
core_rst_n                  in     1      core reset, active low, async
rx_clk                      in     1      link clock
rx_rst_n                    in     1      link reset, active low, async
rx_valid                    in     1      word valid
rx_word                     in     64     link word
rx_active                   out    1      rx domain level: a valid word in
                                          the last 64 rx cycles, or rx reset
cfg_enable                  in     1      slice enable
cfg_mode                    in     1      staged mode
cfg_length                  in     7      staged ``L - 1``
cfg_frames                  in     12     staged ``N - 1``
cfg_angle_a                 in     2      staged angle code of chip A
cfg_angle_b                 in     2      staged angle code of chip B
cfg_apply                   in     1      one-cycle pulse: commit the
                                          ``cfg_`` values at window
                                          ``cfg_apply_window``
cfg_apply_window            in     16     target window
seq_restart                 in     1      one-cycle pulse: restart alignment
seq_read_start              in     1      one-cycle pulse: read the oldest
                                          closed window
status_busy                 out    1      work in flight or state to clear
status_restart              out    1      one-cycle pulse: own restart
status_rx_reset             out    1      rx domain in reset, as seen in core
status_next_window          out    16     number of the next window to start
status_closed               out    1      a closed window awaits readout
status_closed_window        out    16     number of that window
status_closed_length        out    7      its ``L - 1``
status_incomplete           out    1      it lost a frame
status_bad_config           out    1      90 or 270 degrees with a short frame
status_overrun              out    1      one-cycle pulse: a frame dropped
readout_ready               in     1      request one word
readout_valid               out    1      a word is on ``readout_data``
readout_data                out    384    accumulator word
readout_last                out    1      last word of the window
scan_en                     in     1      scan shift enable
scan_in                     in     5      chains 0 to 3 core, 4 rx
scan_out                    out    5
==========================  =====  =====  ====================================

2.1 Readout handshake
---------------------

``seq_read_start`` selects the oldest closed window for readout. From the
fourth cycle after it, the slice answers each cycle with ``readout_ready``
high by reading one word. The word appears with ``readout_valid`` exactly
10 cycles after the cycle in which ``readout_ready`` was high at the slice
pin, counting every register at the slice edge. Requests may come back to
back. The word of request ``2L - 1`` carries ``readout_last``, and the slice
ignores requests after it and requests before ``seq_read_start``. A window
with no accepted frame is answered with zero words. The accumulator goes on
with the next window in the other buffer during the readout, and the
buffer that is read is freed once its last word has been read from the
banks.

3. Link Input
=============

``rx_word`` and ``rx_valid`` are sampled on every rising edge of ``rx_clk``.
There is no back-pressure. Words that arrive while the rx domain or the
core domain is in reset, or while the slice is disabled, are discarded.
``rx_valid`` may be low in any cycle; gaps pause the word count.

4. Output Streams
=================

Both streams follow AXI4-Stream. ``tvalid`` stays high until the beat is
accepted, and ``tdata``, ``tlast`` and ``tuser`` are stable while it waits.
The two streams carry the same image at the same time but are independent:
a stall on one stream stops it alone until its FIFO is full, and the
collector then stops both. During core reset ``tvalid`` is low.

5. APB Port
===========

The port is an APB3 completer. Every transfer takes at least three
``apb_clk`` cycles in the access phase, because the request crosses into
the core domain and the acknowledge crosses back. ``apb_pready`` rises for
one cycle at the end of each transfer. Read data is valid with
``apb_pready``. ``apb_pslverr`` is set with ``apb_pready`` for an unmapped
or unaligned address and for any transfer while the core domain is in
reset or has been out of reset for less than the synchronizer latency.
While ``apb_rst_n`` is low the port drives ``apb_pready`` and
``apb_pslverr`` low and takes no transfer. A transfer that starts in the
first cycle after ``apb_rst_n`` is released waits until the core side has
seen the release, and then completes normally.

6. Ordering Rules
=================

The outcome wherever two requests can meet on one address or resource is
listed below.

=====================================  ========================================
Case                                   Outcome
=====================================  ========================================
Accumulator word revisited while its   The new operation takes the youngest
earlier sum is in flight               in-flight sum of that word, never the
                                       bank's stale word. The result equals
                                       one operation at a time in issue order.
Rotation bank asked to write and read  The write is made; the read waits for
in one cycle                           the next cycle with no write.
Stream FIFO write and read of the      The read is made; the write waits one
same bank (even/odd clash)             cycle in the write buffer, which never
                                       holds more than one beat.
Readout read and accumulator           Cannot meet: operation issue is held
operation on one bank port             off in the cycles whose read or write
                                       would fall on a scheduled readout
                                       read, so the readout latency stays
                                       fixed.
APB access during core reset           Completes with ``apb_pslverr``, no
                                       effect, read data 0.
APB access right after APB reset       Waits until the core side has seen
                                       the release, then completes normally.
APB reset during a transfer            The transfer is abandoned on both
                                       sides; the core side performs no
                                       access that it has not begun.
Core reset during a transfer           The APB side completes the transfer
                                       with ``apb_pslverr``.
Configuration write against a window   A write to ``CONFIG`` or ``ANGLE`` only
commit                                 changes the staged value. ``APPLY``
                                       takes the staged values of the cycle
                                       in which it is performed in the core
                                       domain; the slices commit them at
                                       the target window, all at the same
                                       window.
Two ``APPLY`` writes before the first  The second replaces the first, with a
target window                          new target.
Readout against held frames            Frames of the next window stay in the
                                       ring while their buffer waits for
                                       readout, and are read once the
                                       readout frees it. Frames that do not
                                       fit are dropped whole at their start.
Slice disabled during a readout        The collector fills the slice's
                                       remaining words with zeros and sets
                                       its ``IMAGE.absent`` bit.
rx reset of one slice                  The slice is absent until release;
                                       on release all slices restart.
Enable of one slice while others run   All slices restart.
=====================================  ========================================
