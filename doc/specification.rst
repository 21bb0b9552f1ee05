.. ==========================================================================
.. specification.rst
.. Rockjumper-FPP block specification
.. ==========================================================================

=============================
Rockjumper-FPP Specification
=============================

1. Function
===========

Rockjumper-FPP is the data path of a photon-counting X-ray detector
concentrator. It receives the counter data of eight 32 x 32-pixel readout
chips over four links, rotates each chip tile into the common image
orientation, accumulates or concatenates frames in place, and sends the
low-threshold and high-threshold images to the DMA over two 256-bit
AXI4-Stream outputs. The block is built in ASAP7 for a core clock of
1.0 GHz.

The block has two levels. The slice (``rockjumper_slice``) serves one link
and two chips (A and B). It is hardened once and placed four times, as
``u_slice0`` to ``u_slice3`` in slots S0 to S3. The top (``rockjumper``)
holds the four slices, the frame sequencer, the APB3 register port, the
readout collector, the threshold splitter and the two output FIFOs. The
block contains 48 SRAM macros: eight 256x32 and three 256x128 in each slice,
and four 256x256 at the top.

2. Data Formats
===============

2.1 Link words and groups
-------------------------

Each pixel has two 12-bit counters, one for the low threshold and one for
the high threshold. Eight consecutive pixels of one row of one chip form a
group. A group is carried by three consecutive link words of that chip,
which hold its sixteen counters densely packed. With the three words
concatenated as ``{word2, word1, word0}`` into 192 bits, pixel ``c``
(0 to 7, left to right) occupies bits ``24c+23`` to ``24c``, with the
low-threshold counter in the lower 12 bits and the high-threshold counter
in the upper 12 bits.

Valid link words alternate between the chips, starting with chip A at
each frame start. Word ``w`` of a frame (counting valid words only) belongs
to chip ``w mod 2``, is word ``(w/2) mod 3`` of its group, and belongs to
group ``w/6``. A frame of ``L`` groups per chip is therefore ``6L`` valid
words. Gaps in ``rx_valid`` pause the count.

A tile is 128 groups: group ``g`` covers row ``g/4`` and columns
``8(g mod 4)`` to ``8(g mod 4)+7``. A frame can be shorter than a tile,
from ``L`` = 1 to 128 groups per chip. A short frame holds the first ``L``
groups of the tile.

The formats used inside the block are listed below.

==================  =======  ===============================================
Item                Width    Contents
==================  =======  ===============================================
Link word           64       one third of a group of one chip
Pixel               24       low counter [11:0], high counter [23:12]
Group               192      8 pixels of one row, pixel c at [24c+23:24c]
Bank word           32       one pixel in [23:0], bits [31:24] written as 0
Accumulator word    384      pixel c: low sum [48c+23:48c],
                             high sum [48c+47:48c+24]
Output beat         256      lane c at [32c+31:32c], sum in [23:0],
                             bits [31:24] zero
==================  =======  ===============================================

2.2 Rotation
------------

Each chip has its own rotation angle, set in the ``ANGLE`` register. With
output pixel ``(R, C)`` and input pixel ``(r, c)`` of a 32 x 32 tile, the
angles are defined as follows.

=======  ======  ======================================
Code     Angle   Output pixel ``(R, C)`` takes input
=======  ======  ======================================
0        0       ``(R, C)``
1        90      ``(31 - C, R)`` (clockwise)
2        180     ``(31 - R, 31 - C)``
3        270     ``(C, 31 - R)`` (counterclockwise)
=======  ======  ======================================

Angles of 90 and 270 degrees need full tiles (``L`` = 128). A short frame
at 180 degrees is reversed within its own length: output group ``k`` is
input group ``L-1-k`` with its pixel order reversed. A short frame at 90
or 270 degrees is processed as if at 0 degrees, and the image is flagged in
``IMAGE.bad_config`` (not in ``IMAGE.incomplete``).

2.3 Frames and windows
----------------------

Frames are numbered in arrival order from the last alignment restart
(section 5.4), whether they are accepted or dropped. A window is a set of
consecutive frames that produces one image.

* Accumulate mode: a window is ``N`` frames (``N`` = 1 to 4096). Each sum is
  the 24-bit sum of the window's accepted counter values, which cannot
  overflow because 4096 x 4095 < 2^24.
* Concatenate mode: a window is two frames. The first is the low readout
  of the chips' 24-bit counters and gives bits [11:0] of each sum, the
  second is the high readout and gives bits [23:12].

Window membership is counted by frame number: the window counter and the
frame-in-window counter advance at every frame start, accepted or
dropped. All four slices restart their numbering together, so they always
place a frame of the common frame trigger in the same window.

The first accepted frame of a window loads the accumulator word; later
frames add (accumulate) or merge their high bits (concatenate). A high
readout whose low readout was dropped is loaded with zero low bits. A
window in which every frame was dropped is read out as zeros. Any dropped
frame marks the window incomplete in the slice's bit of ``IMAGE``.

2.4 Output images
-----------------

Each window gives one image on each stream. The image order is slice S0 to
S3, then chip A and chip B, then output groups in rotated raster order.
Each accumulator word gives one beat on each stream: the low sums on
``axis_low`` and the high sums on ``axis_high``. An image is therefore
``8L`` beats on each stream (1024 for full tiles). ``tuser`` is set on the
first beat of an image and ``tlast`` on its last.

3. Slice
========

3.1 Pipeline
------------

The slice units are listed below in data-flow order. All units after the
link FIFO run on ``core_clk``.

=================  ==========================================================
Unit               Function
=================  ==========================================================
link_input         registers ``rx_word`` and ``rx_valid`` on ``rx_clk``,
                   writes the link FIFO, drives ``rx_active``
link_fifo          asynchronous FIFO, 16 x 64 bits in flip-flops, Gray
                   pointers, storage clock gated by the registered valid
deinterleave       counts words, splits the chips, packs three words into a
                   group, marks frame starts
rotation_writer    ring position, row-skewed bank mapping, registered 8x8
                   write crossbar
rotation_banks     eight single-port 256x32 banks, a ring of 128 groups per
                   chip
rotation_reader    bank addresses for each rotated group, 8:1 read crossbar
                   per lane into a register in the same cycle
accumulator        read-modify-write of 384-bit words in three 256x128
                   banks, ``ACC_ADDERS`` adders, forwarding of in-flight sums
readout_port       reads the ``2L`` words of a closed window in address order
slice_control      configuration commit, frame and window counters, frame
                   accept decision, ring and buffer state, clock-gate
                   enables, status
=================  ==========================================================

3.2 Rates
---------

A link delivers at most one 64-bit word per ``rx_clk`` cycle (2.0 ns), which
is one word per two core cycles. A full frame is 768 words per link, or
1536 core cycles. Each chip completes one group every 12 core cycles, so the
slice writes one group and reads one rotated group per 6 core cycles on
average. The link FIFO is read at up to one word per core cycle, so it
drains faster than the link fills it.

3.3 Ring
--------

The eight rotation banks hold a ring of 128 positions per chip. Ring
position ``p`` of chip ``X`` is at bank address ``128X + p``. Within the
position, pixel column ``c`` of the group (0 to 7) is stored in bank
``(p/4 + c) mod 8``. Because the bank index advances with ``p/4``, the eight
pixels of a group and the eight pixels of one column across eight
consecutive rows each lie in eight different banks, so both a row segment
and a column segment are read in one cycle.

A frame of length ``L`` is written at the ``L`` positions that follow the
previous accepted frame, modulo 128, for both chips. Group ``g`` of a frame
that starts at position ``q`` is written at position ``(q + g) mod 128``.
The ring therefore holds 1536 core cycles of link data at every frame
length, up to the descriptor limit of 32 frames (section 3.5).

The rotation reader reads input in the order in which it is written. At 0
and 180 degrees it reads each group once it is written and sends it to
output group ``g`` or ``L-1-g``. At 90 and 270 degrees it waits for each
band of eight rows (32 groups) to be complete and then reads the 32 output
groups whose input columns lie in that band. A ring position is free again
only once the reader has read it (at 90 and 270 degrees, once its band has
been read).

Writes have priority on the single-port banks. A read is made in a cycle
with no write, so the reader can issue up to one read per cycle between
writes.

3.4 Frame accept decision
-------------------------

At each frame start the slice decides, once for the whole frame, whether it
is accepted. Let ``U`` be the number of written but unread positions per
chip. The frame is accepted if ``U + L <= 128``, or if ``L`` is 128,
``U <= 96`` and the reader cannot stop before it has read every unread
position. That holds when the reader is not held (section 3.6), no
accepted frame waits in the descriptor FIFO, so that every unread position
belongs to the frame being read, and at most one window close is queued in
the reader, with a closed-window entry free for it (section 3.8). The
writer reaches the first unread position no sooner than 32 groups (384
cycles) after the frame start, while the reader frees a band in about 160
cycles, so it stays ahead. The descriptor FIFO must also have two free
entries for a frame that is not the last of its window, so that one entry
stays free for a close-only descriptor. Otherwise the frame is dropped
whole: none of its words are written and it counts as an overrun for its
window. A dropped frame still advances the frame and window numbering.

3.5 Frame descriptors
---------------------

An accepted frame pushes a descriptor into a 32-entry FIFO that the reader
pops when it starts the frame. The descriptor holds the start position,
the length, both angles, the accumulator operation, the buffer, and
whether the frame is the last of its window. When the last frame of a
window is dropped, a close-only descriptor is pushed so that the reader
closes the window in order. If the FIFO is full at that moment, the close
waits in a counter and enters the FIFO as soon as there is room, and every
frame that starts meanwhile is dropped, so windows still close in order.
The descriptor FIFO limits the ring to 32 frames.

3.6 Accumulator and buffers
---------------------------

The accumulator word address is ``128X + B + k`` for chip ``X``, output
group ``k`` and buffer base ``B``. Each chip's 128 words are shared between
buffers according to the window's length, as listed below, and the windows
take the buffers in turn. A window accumulates while earlier windows wait
for readout, and a window that needs a buffer that is still waiting holds
its first frame in the ring.

=================  =======  ========================
Length ``L``       Buffers  Base ``B``
=================  =======  ========================
1 to 32            4        0, 32, 64, 96 in turn
33 to 64           2        0, 64 in turn
65 to 128          1        0 (all 128 words)
=================  =======  ========================

Four buffers are needed at ``L`` = 1. There a window lasts 12 cycles, while
a buffer takes about 36 cycles from the start of its readout to the close
of the next window that uses it (readout request, read, release, ring
read, accumulate, write-back and status), so two buffers would let the
images fall behind the links.

The operations are listed below. The read-modify-write operations issue at
most once every 2 cycles, because each needs a read and a write cycle of
the single-port banks. Write-only operations issue at up to one per cycle.

===========  ==========  ===================================================
Operation    Kind        Result per sum
===========  ==========  ===================================================
load         write       ``{12'b0, counter}`` (accumulate first frame and
                         concatenate low readout)
add          read-write  ``sum + counter``
merge high   read-write  ``{counter, sum[11:0]}``
load high    write       ``{counter, 12'b0}`` (high readout with no low)
===========  ==========  ===================================================

A word is written back at most 6 cycles after its read. The reader holds a
frame that opens a window until that window's buffer is free; this is the
hold of section 6.2.

3.7 Accumulator revisit
-----------------------

The accumulator pipeline is listed below for an operation accepted in
cycle ``t``.

==================  =============  ==================  ==================  ============
Operation           ``t``          ``t + 1``           ``t + 2``           ``t + 3``
==================  =============  ==================  ==================  ============
add, merge high     bank read      read data captured  first add pass      second add
                                                                           pass (fewer
                                                                           than 16
                                                                           adders),
                                                                           bank write
load, load high     operands       bank write
==================  =============  ==================  ==================  ============

A read-modify-write word is therefore written back 3 cycles after its
read, inside the 6-cycle limit. Short frames queued in the ring drain back
to back. With ``L`` = 1 the operations alternate between the two chips'
words, so a word is revisited after 2 operations, which is 4 cycles for
read-modify-write operations (sequence A0, B0, A0). The second A0 reads the
bank in cycle ``t + 4``, after the first A0 was written in ``t + 3``, so it
sees the new word. The only closer revisit is a read-modify-write issued 2
cycles after one on the same word, which the traffic does not produce but
the accumulator still handles: the young operation takes the older one's
sum through a multiplexer in front of the read-data capture register in
place of the stale bank word. A read-modify-write 3 cycles after another
is not issued, because its read would fall in the other's write cycle. A
write-only operation issued one cycle after a read-modify-write of the
same word cancels that write-back. Readout reads are scheduled 4 cycles
after their request, and operation issue is held off in the cycles whose
read or write would meet them, so the readout latency stays fixed. The
pipeline is proved to equal a model that performs one operation at a
time (section 10.3).

3.8 Window close and readout
----------------------------

A window closes when the reader has processed its last descriptor and
every operation of the window has been written back. The closed buffer
waits for readout with its incomplete and empty flags. On request the
readout port reads the ``2L`` words of the buffer in address order (chip A
then chip B), one per cycle while the top requests, and frees the buffer
after the last word. A window with no accepted frame is read as zeros.
Up to four closed windows wait for readout, in order, which covers one for
each buffer. A further close waits in the reader, and the operations
behind it wait with it.

4. Top
======

4.1 Units
---------

The top units are listed below.

==================  =========================================================
Unit                Function
==================  =========================================================
apb_bridge          APB3 slave on ``apb_clk``, toggle handshake into the core
                    domain
register_file       staged configuration and status registers
frame_sequencer     apply targets, restarts, readout start and order, image
                    status
readout_collector   word requests and credits to the slots, zero fill for
                    absent slices, ``tuser`` and ``tlast``
threshold_splitter  low sums to the low stream, high sums to the high stream
stream_fifo (two)   512 beats in two 256x256 banks (even and odd beats),
                    three output registers, AXI4-Stream master
clock_gate (four)   slot clock gates on the core clock trunk
==================  =========================================================

4.2 Readout
-----------

A slice is present while it is enabled and its rx domain is out of reset.
Readout of a window starts when every present slice has closed it. The
collector then takes ``2L`` words from each slice in the order S0 to S3. It
requests one word per cycle with ``readout_ready`` and issues a request only
while both stream FIFOs have room for every word requested and not yet
received. A slice that is absent when the image starts, or becomes absent
during it, is replaced by zero words for the rest of its share, so every
image keeps ``8L`` beats and its ``tlast``. The slice's bit in
``IMAGE.absent`` is then set.

4.3 Stream FIFOs
----------------

Each stream FIFO holds 512 beats in two single-port 256x256 banks. Even
beats go to one bank and odd beats to the other, so a write and a read in
the same cycle normally use different banks. When both want the same bank,
the read wins and the write waits in a one-beat write buffer, which is
written to its bank in the next cycle, which is always free for it. A
two-entry skid buffer at the output keeps one beat per cycle with
``tready`` high. With ``tready`` held high and the collector supplying a
beat per cycle, each stream sustains one beat per cycle.

4.4 Configuration apply
-----------------------

``CONFIG`` and ``ANGLE`` are staged. A write of 1 to ``APPLY`` asks the
sequencer to apply them. The sequencer chooses the window ``t = M + 1``,
where ``M`` is the highest next-window number reported by an enabled slice,
and sends the whole configuration with ``t`` to all slices. Each slice
commits it at the start of window ``t``, so all slices change at the same
window and frame membership is counted from there. The leading slice can
start at most one window during the few cycles of status latency, because
frames are at least 12 cycles apart, so no slice has started window ``t``
when the apply arrives. If no slice is enabled, the configuration is
committed at the next restart and applies from window 0. ``APPLIED`` gives
the target window and whether the apply is still pending.

A second ``APPLY`` replaces the first while no present slice has started
window ``t - 1``. It is sent with a target chosen in the same way, which is
``t`` again unless the enabled slices have changed. A slice commits at the
window boundary ahead of its target, so a slice that has already committed
the first configuration returns to the earlier one when the second apply
arrives, and then commits the second. Once a present slice has started
window ``t - 1``, a second ``APPLY`` waits until every present slice has
started window ``t``, and is then sent with a new target. The sequencer
sees a slice start a window about 4 cycles late, and its apply reaches the
slices about 5 cycles after that. Because frames are at least 12 cycles
apart, a second ``APPLY`` that replaces the first reaches every slice
before any of them starts window ``t``, so every window has one
configuration in all slices.

5. Clocks, Resets and Modes
===========================

5.1 Clocks
----------

The clocks are listed below. Each is asynchronous to every other.

===========  ===============  ========  ============  ============
SDC name     Port             Period    Setup unc.    Hold unc.
===========  ===============  ========  ============  ============
core_clk     core_clk         1.0 ns    30 ps         8 ps
rx_clk0..3   rx_clk[3:0]      2.0 ns    60 ps         8 ps
apb_clk      apb_clk          10.0 ns   300 ps        8 ps
===========  ===============  ========  ============  ============

5.2 Modes
---------

In ``func`` mode the clocks run as above with ``scan_en`` at 0. In ``shift``
mode every clock pin runs at 10 ns, ``scan_en`` is 1, every clock gate is
open through its test enable, and each chain holds registers of one clock
domain only. The slice has four core chains and one rx chain. The top has
one core chain and one apb chain of its own and passes the twenty slice
chains to its ports.

5.3 Resets
----------

The resets are ``core_rst_n``, ``rx_rst_n[3:0]`` and ``apb_rst_n``, active
low, asserted asynchronously and released through a two-stage reset
synchronizer in each domain at each level. Flip-flops behind the
synchronizers use synchronous reset. Each reset can be applied alone, and
while a domain is in reset its ports accept nothing.

==============  ==========  ==================================================
Reset           Minimum     What it does alone
==============  ==========  ==================================================
core_rst_n      50 ns       clears every core register of the top and the
                            slices, including configuration; the APB port
                            answers with ``apb_pslverr``; the streams hold
                            ``tvalid`` low; the rx sides clear their FIFO
                            pointers; on release all slices restart
rx_rst_n[i]     20 ns       clears slice i's rx domain; the core side drops
                            the frame in progress, clears the FIFO and
                            treats the slice as absent; on release, if
                            slice i is enabled, all slices restart
                            (section 5.4); ``rx_clk[i]`` must run while
                            ``rx_rst_n[i]`` is low, for at least the
                            minimum length
apb_rst_n       50 ns       clears the APB side of the bridge; the core side
                            abandons a held request and ignores requests
                            until the APB side has been out of reset for one
                            synchronizer latency
==============  ==========  ==================================================

The minimum lengths cover the other domains' synchronizers. The 50 ns of
``core_rst_n`` and ``apb_rst_n`` are five ``apb_clk`` cycles, so the APB side
sees the core reset, and the core side sees the APB reset, through two
stages with margin. The 20 ns of ``rx_rst_n`` are about ten ``rx_clk``
cycles, and the core side needs three core cycles to see it. The
slot clock gates are open during any reset, so the slices' synchronous
resets receive clock edges.

5.4 Alignment restart
---------------------

Alignment is by word count. A slice restarts its alignment when its core
domain leaves reset, when its rx domain leaves reset, when it is enabled,
and when the sequencer signals a restart. The sequencer signals a restart
to all slices whenever any slice reports one of the first three events.
A restart drops the frame in progress, clears the link FIFO's core side
view, the word count, the frame and window numbering, the descriptors and
the closed windows, and commits any pending configuration. A readout in
progress completes with its windows' data. From the enable of a slice, or
the end of an enabled slice's rx reset, until the restart that it causes
reaches the sequencer, the sequencer starts no image, so no image holds
windows that the restart drops.

After a restart the first valid word on each link is word 0 of frame 0.
The links must therefore be idle from the reset release, or from the start
of the APB transfer that enables a slice (the restart can come before that
transfer completes), until at least 64 core cycles after the transfer
completes, and then resume at word 0 on a common frame trigger. A link that resumes mid-frame is misaligned until the next
restart.

5.5 Link frame-start limit
--------------------------

The four links' frame starts must lie within 256 core cycles of each
other. For full tiles at ``N`` = 1, slot S3 is read last. It holds its next
frame from its own close until its readout ends, which takes the spread of
the frame starts, plus 1024 cycles of readout, plus the close latency of
at most about 150 cycles at 90 degrees. That must end before the new frame
reaches the held frame's band 0, 1536 cycles after the held frame started,
which leaves 1536 - 1024 - 150 = 362 cycles for the spread and the
pipelines. Beyond the limit a slice is still held at its next frame start,
drops that frame whole, counts the overrun and reports the window as
incomplete (or empty). No data is corrupted.

5.6 Crossings
-------------

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of 1.0
ns with ``set_false_path -hold``. The crossings are the link FIFO pointers
(rx to core and back, Gray coded, two-stage synchronizers, data qualified
by the synchronized write pointer), the core reset state and the slice
enable into each rx domain, the rx reset state into the core domain, the
link activity level ``rx_active`` into the top's slot-gate enable, the APB
request and acknowledge toggles with held address and data, each APB
side's reset state into the other, and the reset inputs.
The APB side starts no transfer in the cycle in which its reset state
falls, so the request toggle and the reset state never change on the same
``apb_clk`` edge. Through their separate synchronizers they could otherwise
arrive a core cycle apart (section 10.4). The core side's held response
changes only together with its acknowledge toggle, a core reset included,
so the APB side samples it stable.

6. Rates and Limits
===================

6.1 Sustained workload
----------------------

With all four links at one valid word per rx cycle, rx periods of 2.000 ns
and slightly longer, frame starts within 256 cycles, full tiles, any
angle, any ``N`` and ``tready`` high, no frame is dropped and each stream
sends one beat per cycle during an image.

6.2 Hold and short frames
-------------------------

For ``L`` of 64 or less, a window accumulates in one buffer while earlier
ones wait for readout (section 3.6), and the sequencer starts the next
readout as soon as every present slice has closed its next window. The
image takes ``8L + 4`` cycles and a window at ``N`` = 1 takes ``12L`` cycles of
link data, so short frames are sustained at full link rate. The 32-frame
descriptor limit covers the 256-cycle frame-start spread at ``L`` = 1 (22
frames).

7. Register Map
===============

The APB3 port has a 12-bit byte address and 32-bit data, and its thirteen
registers occupy the word-aligned offsets 0x000 to 0x030. Their fields,
reset values and side effects are given in *Rockjumper-FPP Interfaces*
(section 6), and the port's timing and ordering rules in sections 5 and 7
of that document.

8. Floorplan
============

8.1 Slice
---------

The slice is a 3:2 rectangle ``w x h``, placed R0 in all four slots with its
link edge north and its top edge south, because a FinFET layout keeps one
gate direction. Utilization is counted as standard cells, taps and macros
over the core area, and the final routed slice must read 53%. The outline
is sized from a measured routed area and not from the synthesized netlist,
whose growth through scan, the clock tree, repair and hold buffers is not
known before routing. Synthesis plus 30%, the estimate of the first four
passes, left the fourth pass's routed slice at 52.10%. The area used is
that slice's, standard cells, taps and macros before fill, and
``flow/rockjumper_slice/floorplan.tcl`` holds it. The macros take
8 x 8.36 x 42.0 + 3 x 16.72 x 84.0 = 7,022 um2. The core keeps 4 rows
(1.08 um) from the north and south edges and 1.5 times that (1.62 um) from
the east and west edges. The die height is rounded to the nearest two rows
(0.54 um), which puts the 3:2 width on the site grid. The outline is
derived below.

==================================  ====================================
Quantity                            Value
==================================  ====================================
Routed cells and taps               4,617 um2
Macros                              7,022 um2
Routed area                         11,639 um2
Core area at 53%                    21,960 um2
Core height at 3:2                  121.00 um
Die height with the margins         123.16 um
Die height on two-row steps         123.12 um
Die, 3:2                            184.68 x 123.12 um
Core of that die                    181.44 x 120.96 um (21,947 um2)
Utilization at the routed area      53.03%
==================================  ====================================

Since RTL freeze the slice's die may cover at most 22,940 um2, and the die
above covers 22,738 um2. The routed slice of the final-round build of
fb6bdc9 reads 53.11% (11,655 um2 over the same core).

Inside the slice the link pins, the rx domain and the link FIFO sit on the
north edge. The rotation banks take the west part as two rows of four, in
mirrored pairs that face shared pin channels with the crossbars in them.
The accumulator banks take the east part, A0 and A1 as a mirrored pair
and A2 beside them, with the adders in their pin channel. The readout
register and the top-side pins sit on the south edge, with the core clock
pin at the middle of the south edge. Signal nets are routed on M2 to M6,
and M1 carries only the cells' own pins.

8.2 Top
-------

The die is an L with bounding box ``W x H``, and the link PHY takes the
northeast quarter (``W/2 x H/2``). The slots are listed below.

=======  ===========================================  ==========================
Slot     Place                                        Link route
=======  ===========================================  ==========================
S0, S1   northwest quarter along the north edge,      notch west edge, then
         S1 next to the notch                         north beside S1 and west
                                                      over the slices
S2, S3   southeast quarter under the notch            notch south edge, straight
                                                      into the slices
top      southwest quarter and the bands under both   readout buses south, then
         slice pairs                                  west to the FIFOs
=======  ===========================================  ==========================

The gap between the two slices of a pair is at most 12 um. Then
``W/2 = 2w + 12 + 10`` um and ``H/2 = h + 10 + 40`` um (rx channel and top
band). ``W/2`` is rounded up to the site grid (0.054 um) and ``H/2`` to two
rows (0.54 um), so that the rows and the notch line up. With the slice of
section 8.1 this gives the outline below.

==================================  ====================================
Quantity                            Value
==================================  ====================================
``W/2 = 2w + 12 + 10``              391.36 um
``W/2`` on the site grid            391.392 um
``H/2 = h + 10 + 40``               173.12 um
``H/2`` on two-row steps            173.34 um
Box ``W x H``                       782.784 x 346.680 um (271,376 um2)
Notch ``W/2 x H/2``                 391.392 x 173.340 um
Area of the L                       203,532 um2
==================================  ====================================

Since RTL freeze the box may cover at most 273,400 um2. The core keeps 4
rows (1.08 um) from the north and south edges of the L and 1.728 um from
its east and west edges. The slices' west edges stand on a 0.432 um grid,
common to the sites and the M5 tracks, and their south edges on whole
rows. Their places in the final-round build of fb6bdc9 are listed below
(lower-left corners).

=======  =====================  =============================================
Slot     Corner (um)            Channels
=======  =====================  =============================================
S0       1.728, 213.570         10.152 um to S1, 9.990 um to the north edge
S1       196.560, 213.570       10.152 um to the notch, 9.990 um to the
                                north edge
S2       399.600, 40.230        11.880 um to S3, 9.990 um to the notch
S3       596.160, 40.230        9.990 um to the notch
=======  =====================  =============================================

The bands of top logic under the two pairs are 40.23 um high. The four
FIFO banks sit in one row of 174.03 x 84.00 um near the west edge of the
southwest quarter, starting 19.98 um from the west edge, at the middle
of the quarter's height. Each stream's even and odd banks are mirrored to
face a shared pin channel of 19.98 um, which holds the FIFO's write buffer
and skid registers, and the two pairs stand back to back. Signal nets are
routed on M2 to M7, and M1 carries only the cells' own pins.

9. Clock Structure
==================

``core_clk`` enters at the middle of the south edge. A planned trunk, placed
by the project's script, runs from a root buffer at the pin to a split
inverter in the south band, and from there over seven branches of five
inverters each. Four branches end at the slot clock gates, and three at
taps for the top's own registers. The slot branches have nearly equal wire
length from their first inverter to the slot gate, so that the slot
arrivals track at both corners. In the final-round build of fb6bdc9 they
were planned at 397.7 to 405.6 um and routed at 399.3 to 404.5 um.
The short branches to S1 and S2 carry an out-and-back detour to match the
long ones to S0 and S3. Each branch starts with an inverter beside the
split, so that the split drives seven equal stubs and no shared wire.

Every trunk net except the three taps is routed at twice the default
spacing, so that the four slot branches keep their balance whatever
layers the router gives them. Twice the width as well would leave Rect
Only markers that detailed routing cannot clear, since every routing
layer of the kit is Rect Only.

A slot clock gate sits on the trunk just south of each slice's clock pin.
It is an ICGx4 (LVT), sized for the slice's clock pin and first buffers,
and the slice's constraints drive ``core_clk`` with the same cell. It is
open while any of the following holds: the slice's synchronized
``rx_active``, its ``status_busy``, a readout request or restart from the
sequencer, a change of its enable in the last 32 cycles, or a core reset
in progress.

Inside the slice, clock gates ahead of the rotation banks and of the
accumulator close while those units have no work. The rx domain gates the
link FIFO storage with the registered valid. The top's registers fall in
three regions: the band under S0 and S1, the band under S2 and S3, and the
southwest quarter with the FIFOs. Each region has its own trunk tap. The
readout path's registers lie beside every slot's readout pins, so the
readout gate has a copy at each region's tap, all with the same enable.
Each stream FIFO gates the free-running clock itself, and no clock gate
stands behind another. A gate's registers placed more than 150 um from
the median of its other registers get a copy of the gate beside them, on
the same tap and enable (the low FIFO's fill level and busy flag, placed
near the readout logic). Each top gate stands beside the root buffer of
its own tree, and each branch buffer of a tree stands at the centre of
the buffers that it drives. The registers of one clock net that spans
more than 60 um, or whose clock pins see more than 50 ps of slew at SS
with placement parasitics, are grouped by 25 um squares; each group moves
to a leaf buffer of the same gate within 20 um of it or gets a buffer of
its own at its centre, which keeps clock-pin slew under sign-off's 60 ps
at TT.
Each region's direct and gated registers get a chain of clock buffers
after the tap, so that they arrive with the slice flip-flops at SS.
Port budgets count from each clock's mean register arrival, so every
register on a port path must arrive within 5% of its clock's period of
that mean at every corner. Once the trees are built, the tree stage
brings every such register that arrives early by more than half of that
(25 ps for ``core_clk``) at SS or FF, with placement parasitics, near the
mean. A scan chain's first and last flip-flops are port registers, and
stitching picks them by place before there is a tree, so an end outside
the window trades places on its chain with the nearest flip-flop inside
it; the last end takes no first stage of a synchronizer. Any other early
port register gets clock buffers of its own ahead of its clock pin, as
many as bring it nearest the mean at SS by the delay that its first
buffer measured. The core reset synchronizer's two flip-flops, whose
reset pins take ``core_rst_n``, are the only ones on this tree; the
stream FIFOs' output registers arrive up to about 31 ps after the mean
there and are left as they are.

The insertion budget is shared as follows. The trunk takes about 205 ps
at SS (137 ps at FF) up to the slot gate, the slot gate and its wire to
the pin about 40 ps (23 ps), and the slice's own tree about 222 ps (139
ps) to its mean register. The slice flip-flops thus arrive at about 467
ps at SS and 299 ps at FF, and the top's registers are padded to the same
mean. That leaves about 128 ps of the 595 ps limit at SS for the spread
of the slice flops and of the top's trees around their mean. The trunk
and slot gate figures are those of the global route of the fifth pass,
and the slice's are from the timing views of the fifth pass's slice. The
views of the final slice give 221.1 ps at SS and 137.9 ps at FF
(final-round build of fb6bdc9). Each top gate is planned at the arrival
that the tree stage of the sixth pass gives it once its pads are sized
(245 to 414 ps at SS, with placement parasitics), because the pads, not
the plan, set where its registers land. ``flow/rockjumper/clock_plan.csv``
holds the plan for both corners, and *Clock Report* compares it with the
arrivals of the final-round build of fb6bdc9.

The clock targets are an insertion delay from the ``core_clk`` pin to any
flip-flop of at most 595 ps, skew of at most 100 ps across the block and 80
ps within a slice, and the four slice clock pins within 25 ps of each
other.

10. Verification
================

10.1 Reference model
--------------------

``model/`` holds a Python model of the block that takes the configuration
writes and the link word streams with their arrival times and gives both
output streams and the status registers.

10.2 Testbench
--------------

The top-level testbench is self-checking and runs at most twelve runs,
together under 40 seconds. The sustained workload prints
``FIGURE rx_words_lost`` and ``FIGURE readout_beats_per_kcycle`` and gives
the activity for power.

The slice is built with 8 accumulate adders, and the twelve runs also run
on the RTL with 16 adders per slice, the planned count, since only that
count reaches the accumulator's code for no late lanes. The bench may not
override a parameter, so that run takes a copy of the slice's source with
the default changed (``make bench_adders16``, part of ``make ci``). Counts
from 9 to 15 are accepted by the RTL and run in no test.

10.3 Accumulator proof
----------------------

The accumulator pipeline is proved with SBY to refine a model that
performs one operation at a time, by the assume-guarantee method of
Demopoulos, *An example on how to use Reactive Modules and
Assume-Guarantee Reasoning* (section "Verification of three-stage
pipeline"): the one-at-a-time memory is the witness module, and each
forwarding path is checked against an abstraction that reads the witness.

10.4 Synchronizer skew
----------------------

RTL simulation resolves every two-stage synchronizer in the same
destination cycle, so two crossings launched from one edge always arrive
together. In silicon either one can arrive a cycle later. The testbench
option ``+sync_skew=SEED`` shows each change of the APB bridge's request
and APB reset synchronizers into ``core_clk`` at once or one core cycle
late, chosen at random per change and per synchronizer. The option forces
signals inside the design, so it runs on the RTL alone, as an extra bench
of the top's sign-off configuration with ``test=apb_first_cycle``. That run
resets the APB side eight times in mid-traffic and starts a write in the
first ``apb_clk`` cycle after each release, with the ``apb_clk`` edge
stepped by 0.3 ns against ``core_clk`` from one reset to the next.

Before the bridge held back that cycle, the option showed the fault: when
the request arrived a core cycle before the reset release, the core side
took it during its hold, and the first transfer ended with
``apb_pslverr`` and lost its write (82 of 320 resets over seeds 1 to 40).
The extra bench's seeded runs (seeds 1, 2 and 6) pass since the change.
