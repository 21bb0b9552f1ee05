.. ==========================================================================
.. fourstate.rst
.. Four-state reset simulation of the top and the slice
.. ==========================================================================

=========================
Four-State Reset Check
=========================

1. Method
=========

``scripts/fourstate.py`` compiles a level's RTL with Icarus 13
(``iverilog -g2012``), in the order of its file list (``design.json`` for the
top, ``designs/rockjumper_slice.json`` for the slice), together with the
kit's fakeram models and a latch model of the ICG cell. Every flip-flop
starts unknown. Every input is driven to a known value from time 0: the
stream ``tready`` inputs high, every other data and control input low,
``scan_en`` low. Each clock runs at its own period with its own phase, so no
reset release meets an edge.

All resets are asserted at time 0 and each is released after exactly its
minimum length, which the script reads from the reset table of the
specification (section 5.3): 50 ns for ``core_rst_n`` and ``apb_rst_n``, 20 ns
for each bit of ``rx_rst_n``. From the last release on, every output is
sampled every 250 ps for 300 cycles of the slowest clock (3.0 us at the top,
which is 3,000 core cycles, 1,500 cycles of each link clock and 300 APB
cycles; 600 ns at the slice). At the top the testbench then writes
``ENABLE`` = 0xF and reads ``ID``, ``ENABLE`` and ``IMAGE``, so that
``apb_pready`` and ``apb_pslverr`` depend on the bridge's state and not only
on an idle bus. The check fails if a control output is X or Z in any
sample, if an APB transfer gets no response within 64 cycles, or if the
simulation does not reach its end.

2. Outputs Checked
==================

The outputs are classed from the interface description as listed below.
Data outputs are sampled and reported, but an unknown there is legal,
because they are only read with their valid signal.

=================  ========================================================  =========
Level              Outputs                                                   Class
=================  ========================================================  =========
top                ``axis_low_tvalid``, ``axis_low_tlast``,                  control
                   ``axis_low_tuser`` and the same of ``axis_high``
top                ``apb_pready``, ``apb_pslverr``, ``scan_out[21:0]``       control
top                ``axis_low_tdata``, ``axis_high_tdata``, ``apb_prdata``   data
slice              ``rx_active``, every ``status_`` output,                  control
                   ``readout_valid``, ``readout_last``, ``scan_out[4:0]``
slice              ``readout_data``                                          data
=================  ========================================================  =========

The top has no interrupt output. The ``status_`` buses of the slice
(window numbers and length) are classed as control, although they are
qualified by ``status_closed``, and they are known after reset.

3. Results
==========

The runs are listed below, with the bad inputs that the option
``--skip-reset`` makes by never asserting one reset.

==========================================  ======  =======================================================
Run                                         Time    Result
==========================================  ======  =======================================================
top, every reset                            1 s     PASS: 9 control outputs known for 3000 ns
slice, every reset                          0.4 s   PASS: 14 control outputs known for 600 ns
top, ``--skip-reset core_rst_n``            3 s     FAIL: ``tvalid``, ``tlast``, ``tuser`` of both streams
                                                    unknown from 50 ns on
slice, ``--skip-reset rx_rst_n``            0.4 s   FAIL: ``rx_active`` unknown from 50 ns on
top, ``--skip-reset apb_rst_n``             1 s     PASS: every transfer completes with ``apb_pslverr``
top, ``--skip-reset rx_rst_n``              1 s     PASS: no top output shows the rx domains
==========================================  ======  =======================================================

In the good run of the top the four transfers completed without error and
``ID`` read 0x524A4650. ``axis_low_tdata`` and ``axis_high_tdata`` stay
unknown in 254 of 256 bits, because the FIFO banks are never written, and
``apb_prdata`` is known. The failing run ends with::

    axis_low_tvalid        control  12000      50.00        x
    FAIL fourstate rockjumper without core_rst_n: control outputs unknown after reset:
    axis_low_tvalid axis_low_tlast axis_low_tuser axis_high_tvalid axis_high_tlast axis_high_tuser (3 s)

Without ``apb_rst_n`` the APB outputs stay known only through the
simulator's optimism: the unknown state of the bridge takes the ``default``
branch of its ``case`` and goes idle, and the unknown transfer start is
taken as false, so every transfer ends in the error state. Hardware would
not be bound to that. Without ``rx_rst_n`` the unknown rx state does not
reach a top output in an idle run, so that reset is judged at the slice,
where ``rx_active`` shows it.

4. Commands
===========

The runs above were made as follows::

    python3 scripts/fourstate.py rockjumper
    python3 scripts/fourstate.py rockjumper_slice
    python3 scripts/fourstate.py rockjumper --skip-reset core_rst_n --work build/simcheck/fourstate_skip_core
    python3 scripts/fourstate.py rockjumper_slice --skip-reset rx_rst_n --work build/simcheck/fourstate_skip_rx

5. Tool Notes
=============

Icarus compiles the RTL without error. It prints a ``sorry`` note for
constant part-selects in ``always_comb`` blocks, whose sensitivity it then
widens to the whole vector. That costs speed only. The places are listed
below.

==========================  ===================  ======================================
File                        Lines                Signals
==========================  ===================  ======================================
``register_file.sv``        141 to 144           ``overrun``
``rotation_reader.sv``      265, 268, 287,       ``done``, ``ahead``, ``step``,
                            292 to 294, 298,     ``cursor``, ``group``
                            303
``slice_control.sv``        299, 301, 302        ``frame_start_length``, ``next_quarter``
``readout_collector.sv``    none given           ``tag`` (declared at line 112)
==========================  ===================  ======================================

The kit's fakeram models are copied into the work folder with their
``specify`` blocks removed, because Icarus cannot parse the edge-sensitive
path ``(posedge clk *> rd_out)`` in them. The 256x32 model also ORs a write
into the old word, and the copy writes the word as given.

6. Limits
=========

The run is idle apart from the four register accesses. No link word and no
image moves, so the check covers the reset state and the first cycles after
it, not state that only traffic creates. RTL simulation is optimistic about
an unknown ``if`` condition or ``case`` selector, as the APB case above
shows, so a pass here does not prove that the netlist has no unknown. The clock gate is a behavioral
latch model, and the fakeram read data is unknown until a word is written.
The netlists are not run here. Scan mode is not run, and ``scan_out`` is
tied low in the RTL.
