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
data is sampled or driven on the rising edge of the clock named. The Reset
column gives the value of an output while the reset of its clock domain is
asserted, from the first edge of that clock on (X where the output is not
reset).

======================  =====  =====  ============  =====  ===========================
Port                    Dir    Width  Clock         Reset  Description
======================  =====  =====  ============  =====  ===========================
core_clk                in     1                           core clock, 1.0 GHz
core_rst_n              in     1      async                core reset, active low
rx_clk                  in     4                           link clocks, 500 MHz
rx_rst_n                in     4      async                link resets, active low
rx_valid                in     4      rx_clk[i]            word valid of link i
rx_word                 in     256    rx_clk[i]            link i on [64i+63:64i]
axis_low_tdata          out    256    core_clk      X      low-threshold image beat
axis_low_tvalid         out    1      core_clk      0
axis_low_tready         in     1      core_clk
axis_low_tlast          out    1      core_clk      0      last beat of an image
axis_low_tuser          out    1      core_clk      0      first beat of an image
axis_high_tdata         out    256    core_clk      X      high-threshold image beat
axis_high_tvalid        out    1      core_clk      0
axis_high_tready        in     1      core_clk
axis_high_tlast         out    1      core_clk      0
axis_high_tuser         out    1      core_clk      0
apb_clk                 in     1                           APB clock, 100 MHz
apb_rst_n               in     1      async                APB reset, active low
apb_paddr               in     12     apb_clk              byte address
apb_psel                in     1      apb_clk
apb_penable             in     1      apb_clk
apb_pwrite              in     1      apb_clk
apb_pwdata              in     32     apb_clk
apb_prdata              out    32     apb_clk       0
apb_pready              out    1      apb_clk       0
apb_pslverr             out    1      apb_clk       0
scan_en                 in     1                           scan shift enable
scan_in                 in     22     own chain            chain inputs
scan_out                out    22     own chain     X      chain outputs
======================  =====  =====  ============  =====  ===========================

``axis_*_tvalid``, ``apb_pready`` and ``apb_pslverr`` fall as soon as the
reset is asserted, without waiting for a clock edge.

Scan chain ``5i + j`` (``j`` = 0 to 3) is core chain ``j`` of slice ``i``, chain
``5i + 4`` is the rx chain of slice ``i``, chain 20 is the top's core chain
and chain 21 its apb chain. The chains are stitched in the layout flow, so
every scan output is tied low in the RTL.

2. Slice Ports
==============

The slice ports are listed below. The ``cfg_``, ``seq_``, ``status_`` and
``readout_`` groups are on ``core_clk``, and registered at the slice edge
on both sides unless stated. The Reset column gives the value of an output
while the reset of its domain is asserted (``rx_rst_n`` for ``rx_active``
and ``core_rst_n`` for the others), from the first edge of its clock on.

==========================  =====  =====  =====  ====================================
Port                        Dir    Width  Reset  Description
==========================  =====  =====  =====  ====================================
core_clk                    in     1             slice clock from the slot gate
core_rst_n                  in     1             core reset, active low, async
rx_clk                      in     1             link clock
rx_rst_n                    in     1             link reset, active low, async
rx_valid                    in     1             word valid
rx_word                     in     64            link word
rx_active                   out    1      1      rx domain level: a valid word in
                                                 the last 64 rx cycles, or rx reset
cfg_enable                  in     1             slice enable
cfg_mode                    in     1             staged mode
cfg_length                  in     7             staged ``L - 1``
cfg_frames                  in     12            staged ``N - 1``
cfg_angle_a                 in     2             staged angle code of chip A
cfg_angle_b                 in     2             staged angle code of chip B
cfg_apply                   in     1             one-cycle pulse: take the ``cfg_``
                                                 values of this cycle and commit
                                                 them at window
                                                 ``cfg_apply_window``; a later
                                                 pulse before that window starts
                                                 replaces it
cfg_apply_window            in     16            target window
seq_restart                 in     1             one-cycle pulse: restart alignment
seq_read_start              in     1             one-cycle pulse: read the oldest
                                                 closed window
status_busy                 out    1      1      work in flight or state to clear
status_restart              out    1      0      one-cycle pulse: own restart
status_rx_reset             out    1      0      rx domain in reset, as seen in core
status_next_window          out    16     0      number of the next window to start
status_closed               out    1      0      a closed window awaits readout
status_closed_window        out    16     0      number of the oldest closed window
status_closed_length        out    7      0      its ``L - 1``
status_incomplete           out    1      0      it lost a frame
status_bad_config           out    1      0      90 or 270 degrees with a short frame
status_overrun              out    1      0      one-cycle pulse: a frame dropped
readout_ready               in     1             request one word
readout_valid               out    1      0      a word is on ``readout_data``
readout_data                out    384    X      accumulator word
readout_last                out    1      0      last word of the window
scan_en                     in     1             scan shift enable
scan_in                     in     5             chains 0 to 3 core, 4 rx
scan_out                    out    5      X
==========================  =====  =====  =====  ====================================

The slice's clock must run for at least 8 cycles after each ``cfg_apply``,
``seq_restart`` or ``seq_read_start`` pulse, and may stop only while
``rx_active`` and ``status_busy`` are low.

2.1 Readout handshake
---------------------

``seq_read_start`` selects the oldest closed window for readout. The pulse
is ignored while a readout is in progress or while no window is closed. From
the first cycle after the pulse, the slice answers each cycle with
``readout_ready`` high by reading one word. The top sends its first request
in the fourth cycle after the pulse. The word appears with ``readout_valid``
exactly 10 cycles after the cycle in which ``readout_ready`` was high at the
slice pin, counting every register at the slice edge. Requests may come back
to back. The word of request ``2L - 1`` carries ``readout_last``, and the
slice ignores requests after it and requests before ``seq_read_start``. A
window with no accepted frame is answered with ``2L`` words of zeros. While
a window is read, the next window accumulates in another buffer where its
length leaves more than one (``L`` of 64 or less), and otherwise its frames
wait in the ring. The buffer that is read is freed once its last word has
been read from the banks.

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
a stall on one stream stops it alone until its FIFO holds at least 500
beats, and the collector then stops both.

5. APB Port
===========

The port is an APB3 completer. Every transfer is carried into the core
domain by a request toggle and answered by an acknowledge toggle, so
``apb_pready`` stays low for several cycles of the access phase. With the
clocks at their specified periods, the access phase lasts as listed below,
and ``apb_pready`` is high for one cycle at its end. Read data is valid with
``apb_pready``.

======================================  ===============  =============
Transfer                                Access cycles    apb_pslverr
======================================  ===============  =============
mapped, word-aligned address            5                0
unmapped or unaligned address           5                1
any address while the core domain       3                1
is in reset
======================================  ===============  =============

The core reset reaches the APB side through a synchronizer. A transfer
whose access phase begins before the third rising edge of ``apb_clk`` after
``core_rst_n`` rises can therefore still be refused, and a later one is
taken.

While ``apb_rst_n`` is low the port drives ``apb_pready`` and
``apb_pslverr`` low and takes no transfer. After the release the port takes
no transfer before the fourth rising edge of ``apb_clk`` at which
``apb_rst_n`` is high, so that the core side sees the release first. A
transfer whose access phase begins earlier waits and ends four cycles after
that edge, and then completes normally. A transfer set up in the cycle that
starts at the first such edge therefore has an access phase of 6 cycles.

6. Registers
============

The registers are reached through the APB port with a 12-bit byte address
and 32-bit data. Only the word-aligned offsets 0x000 to 0x030 are mapped.
An access to any other address, and any access while the core domain is in
reset, completes with ``apb_pslverr`` set, has no effect and reads 0. A
write to a read-only field completes without error and has no effect. Bits
that are not listed read 0 and ignore writes. Every register is cleared to
its reset value by ``core_rst_n``.

The fields are listed below, with slice ``i`` from 0 to 3.

=======  ========  ===========  ======  ==========  ================================
Offset   Register  Bits         Access  Reset       Field
=======  ========  ===========  ======  ==========  ================================
0x000    ID        [31:0]       RO      0x524A4650  block identifier
0x004    ENABLE    [i]          RW      0           enable of slice ``i``
0x008    CONFIG    [0]          RW      0           mode (0 accumulate,
                                                    1 concatenate), staged
0x008    CONFIG    [14:8]       RW      0x7F        frame length ``L - 1``, staged
0x008    CONFIG    [27:16]      RW      0x000       window length ``N - 1``, staged
0x00C    ANGLE     [4i+1:4i]    RW      0           angle code of slice ``i``,
                                                    chip A, staged
0x00C    ANGLE     [4i+3:4i+2]  RW      0           angle code of slice ``i``,
                                                    chip B, staged
0x010    APPLY     [0]          W                   write 1: apply the staged
                                                    configuration
0x010    APPLY     [0]          RO      0           apply pending, as ``APPLIED[16]``
0x014    APPLIED   [15:0]       RO      0x0000      window from which the last
                                                    apply is in force
0x014    APPLIED   [16]         RO      0           apply pending
0x018    IMAGE     [15:0]       RO      0x0000      window of the last image
0x018    IMAGE     [19:16]      RO      0x0         incomplete, one bit per slice
0x018    IMAGE     [23:20]      RO      0x0         absent, one bit per slice
0x018    IMAGE     [24]         RO      0           bad_config
0x01C    IMAGES    [31:0]       RO      0           images sent, wraps
0x020    OVERRUN0  [15:0]       RW      0x0000      frames dropped by slice 0,
                                                    saturating, any write clears
0x024    OVERRUN1  [15:0]       RW      0x0000      as ``OVERRUN0``, slice 1
0x028    OVERRUN2  [15:0]       RW      0x0000      as ``OVERRUN0``, slice 2
0x02C    OVERRUN3  [15:0]       RW      0x0000      as ``OVERRUN0``, slice 3
0x030    EVENTS    [i]          W1C     0           overrun seen in slice ``i``
0x030    EVENTS    [4+i]        W1C     0           restart requested by slice ``i``
=======  ========  ===========  ======  ==========  ================================

The angle codes 0 to 3 stand for 0, 90, 180 and 270 degrees, with the
direction given in *Rockjumper-FPP Specification* (section 2.2).

``CONFIG`` and ``ANGLE`` are staged and take effect only through ``APPLY``.
Until the first ``APPLY`` after a core reset, the reset values of
``CONFIG`` and ``ANGLE`` are in force. The sequencer sends the staged
values with a target window to every slice, and ``APPLIED`` holds that
window, with the pending bit set until every present slice has started it.
A slice is present while it is enabled and its rx domain is out of reset.
With no slice present the bit stays set until the next restart.

Changing an ``ENABLE`` bit from 0 to 1 restarts every slice, and so does
the release of the rx reset of an enabled slice. A write that sets no new
bit restarts nothing. A restart commits a pending configuration from
window 0 and clears ``APPLIED``.

``IMAGE`` and ``IMAGES`` change when the last word of an image leaves the
readout collector. The beat then still has to pass the stream FIFOs, so on
a stalled stream the count can lead the ``tlast`` transfer. The
incomplete bit of a slice is set when the slice dropped a frame of the
window, and is 0 for a slice that was absent when the image started. The
absent bit is set when the slice's words were replaced by zeros.
``bad_config`` is set when a present slice had a 90 or 270 degree angle
with ``L`` below 128.

An ``OVERRUN`` register counts one for every frame that its slice drops and
stops at 0xFFFF. The matching bit of ``EVENTS`` is set with each count, and
the restart bits are set when a slice reports its own restart. The
release of ``core_rst_n`` sets none. ``EVENTS`` bits stay set until a 1
is written to them.

7. Ordering Rules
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
Second ``APPLY`` before any slice has  The second replaces the first, with a
started the window ahead of the first  new target.
target window
Second ``APPLY`` once a slice has      The second waits until every present
started the window ahead of the first  slice has started the first target
target window                          window, and is then sent with a new
                                       target.
Core reset after a read's              The read completes either with the
acknowledge                            register's value or with
                                       ``apb_pslverr`` and 0.
Readout against held frames            Frames of the next window stay in the
                                       ring while their buffer waits for
                                       readout, and are read once the
                                       readout frees it. Frames that do not
                                       fit are dropped whole at their start.
Slice disabled during a readout        The collector fills the slice's
                                       remaining words with zeros and sets
                                       its ``IMAGE.absent`` bit.
rx reset of slice ``i``                The slice is absent until release;
                                       on release, if slice ``i`` is
                                       enabled, all slices restart.
Enable of one slice while others run   All slices restart.
``OVERRUN`` write in the cycle of a    The drop is kept, so the count restarts
dropped frame                          at 1.
``EVENTS`` write of 1 in the cycle of  The new event wins and the bit stays
a new event on that bit                set.
=====================================  ========================================
