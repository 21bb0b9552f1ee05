.. ==========================================================================
.. interface_read.rst
.. Interface document checked against the RTL
.. ==========================================================================

===========================
Interface Document Check
===========================

1. Scope
========

*Rockjumper-FPP Interfaces* was read once in full (sections 1 to 6 as they
stood: top ports, slice ports with the readout handshake, link input,
output streams, APB port and ordering rules). Every port was compared for
name, width, direction, clock, reset value and protocol, and every register
for offset, field, bit positions, access, reset value and side effect. The
document names the registers without defining them, so the register map of
*Rockjumper-FPP Specification* (section 7) was read with it, together with
the sections that it relies on (2.2 angle codes, 3.6 buffers, 4.2 readout,
4.4 configuration apply, 5.3 resets and 5.4 alignment restart).

The RTL read is listed below.

=============================  ==================================================
File                           Compared for
=============================  ==================================================
``rtl/rockjumper.sv``          top ports, slot wiring, scan tie-off
``rtl/rockjumper_slice.sv``    slice ports, scan tie-off
``rtl/apb_bridge.sv``          APB handshake, reset behaviour, latency
``rtl/register_file.sv``       decode, fields, reset values, side effects
``rtl/frame_sequencer.sv``     ``ANGLE`` mapping, apply target, ``APPLIED``,
                               ``EVENTS`` sources, presence
``rtl/readout_collector.sv``   request timing, zero fill, ``IMAGE`` update,
                               credit limit
``rtl/readout_port.sv``        readout latency, ``readout_last``, zero windows
``rtl/slice_control.sv``       slice-edge registers, readout start, status
                               outputs and their reset values
``rtl/link_input.sv``          ``rx_active``
``rtl/link_fifo.sv``           words discarded in reset or while disabled
``rtl/stream_fifo.sv``         ``tvalid`` in reset, stability, clash rule
``rtl/threshold_splitter.sv``  lane format
``rtl/rotation_banks.sv``      write and read in one cycle
``rtl/reset_sync.sv``          reset assertion and release
``rtl/sync_cell.sv``           synchronizer reset values
=============================  ==================================================

The clock figures that the document states (1.0 GHz, 500 MHz, 100 MHz)
were compared with ``constraints/rockjumper.func.sdc`` and
``constraints/rockjumper_slice.func.sdc``, and the slice-edge register
rule and the scan chain numbering with ``constraints/rockjumper.interface.sdc``
and ``constraints/rockjumper_slice.interface.sdc``. All of them agree.

The APB latencies were measured in a scratch Icarus bench outside the
repository, built from ``apb_bridge``, ``register_file`` and the two reset
synchronizers, with ``core_clk`` at 1.0 ns and ``apb_clk`` at 10 ns::

    write ENABLE                 access cycles 5 pslverr 0 prdata 00000000
    read unmapped                access cycles 5 pslverr 1 prdata 00000000
    read unaligned               access cycles 5 pslverr 1 prdata 00000000
    read CONFIG                  access cycles 5 pslverr 0 prdata 00007f00
    read ID in core reset        access cycles 3 pslverr 1 prdata 00000000
    write after apb reset        access cycles 6 pslverr 0 prdata 00000000

A sweep of the ``core_rst_n`` release over 20 phases against ``apb_clk``
refused a transfer whose access phase began at the second edge after the
release only for releases 7.6 to 9.6 ns after an edge, and took every
transfer that began at the third edge or later.

2. Differences
==============

No port or register of the RTL disagrees with the requirements, so the RTL
is unchanged and no testbench case was added. The differences between the
documents and the RTL are listed below with what was done.

===  ==============================  ==============================  ===================
No.  Document                        RTL                             Action
===  ==============================  ==============================  ===================
1    registers named in the          register map kept only in the   map moved into the
     interface document but          specification                   interface document
     defined only in the                                             (section 6), the
     specification                                                   specification now
                                                                     refers to it
2    no reset values for most        every output has a defined      Reset column added
     outputs                         reset value or none (X)         to both port tables
3    only the top's own scan         every scan output is tied low,  sentence corrected
     outputs tied low in the RTL     the slices' as well
4    slice serves readout requests   requests are taken from the     corrected, and the
     from the fourth cycle after     first cycle after the pulse     fourth cycle given
     ``seq_read_start``              (registered pulse and           as the top's first
                                     ``readout_ready``)              request
5    not stated                      ``seq_read_start`` is lost      added
                                     while a readout runs or no
                                     window is closed
6    empty window "answered with     ``2L`` words of zeros           reworded
     zero words"
7    next window accumulates in      a second buffer exists only     corrected
     "the other buffer" during a     for ``L`` of 64 or less, else
     readout                         frames wait in the ring
8    a stalled stream runs until     the collector stops at a        "nearly full"
     its FIFO is full                credit limit of 504 beats
9    a transfer takes "at least      5 cycles, 3 in core reset, the  latency table and
     three" access cycles, the       first after an APB reset        rules added
     reset windows given as "the     starts at the fourth edge, a
     synchronizer latency"           core reset release is seen by
                                     the third edge
10   ``OVERRUN`` clear and           a drop in the cycle of the      ordering rows added
     ``EVENTS`` clear against a      write is kept, a new event
     new event not stated            wins over a clear
11   ``IMAGE`` incomplete bit "0     0 only for a slice absent when  corrected
     for an absent slice"            the image starts
12   side effects of ``ENABLE``,     enable and rx release restart   stated in section 6
     restart on ``APPLIED``, and     every slice, a restart clears
     ``IMAGES`` against ``tlast``    ``APPLIED``, ``IMAGES`` counts
     not stated                      before the FIFOs drain
===  ==============================  ==============================  ===================

Difference 9 also gives the length that *Mutant Survivors of the Top*
(section 3) asks for. Its mutant 22 shortens the first transfer after an
APB reset to 5 cycles, which the testbench does not yet check.

3. Not Covered
==============

The internals behind the ordering rules (accumulator forwarding,
``rotation_reader``, ``rotation_writer``, ``deinterleave``) were not read
beyond the lines that the rules name, and the Python model was not read.
The shift-mode constraints of the slice and the integration notes were not
compared. The readout timing of differences 4 and 5 was derived from the
RTL and not simulated, and the full testbench was not run on the changed
documents, which change no source that it reads.
