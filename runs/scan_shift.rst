.. ==========================================================================
.. scan_shift.rst
.. Scan shift simulation of the slice and the top
.. ==========================================================================

======================
Scan Shift Simulation
======================

1. Method
=========

``scripts/scan_shift.py`` shifts a known pattern through every chain of a
level on its gate netlist and checks that each ``scan_out`` shows the
pattern after exactly the chain's length. The slice has five chains
(``scan_in[4:0]``), the top 22, of which 20 pass through the four slice
instances. At the top the slice netlist is read as its own module and
instanced four times, as in the layout.

The length of each chain is found by tracing the netlist back from
``scan_out[i]`` to ``scan_in[i]`` through buffers, inverters, the ``QN`` to
``SI`` links of the SDFH flops and, at the top, the slice's own chains. An
SDFH flop has only ``QN``, so every stage inverts, and the trace keeps the
parity of flops and inverters. The trace fails on a net with no driver or
two, on a cell that is not a scan element, on a chain that starts at the
wrong ``scan_in``, and on a scan flop that lies on no chain or on two. It
also follows each flop's clock pin through buffers and clock gates to a
port, and fails if a chain holds a flop of another clock than its own
(``core_clk`` for core chains, ``rx_clk`` or ``rx_clk[k]`` for rx chains,
``apb_clk`` for chain 21).

The simulation holds ``scan_en`` at 1 and the resets released, drives every
functional input low and runs every clock pin from one 10 ns clock. A
pseudo-random bit is applied to each ``scan_in`` after each falling edge,
and ``scan_out`` is sampled just before. The bit applied in cycle ``n`` must
appear, inverted for an odd parity, in cycle ``n + L``. The run lasts for the
longest chain plus 256 cycles, so every chain is compared on at least 256
bits after it has been flushed. The script also searches for the delay
and polarity at which each output does match and prints it, which names the
fault when a chain is wrong.

The cell models are written for each run by yosys from the Liberty
functions of the TT libraries (``read_liberty`` without ``-lib``). The ICG
cells, which Liberty describes by a state table, get a latch model in
which ``SE`` opens the gate. The fakeram macros get stubs with their outputs
at 0, since no chain passes through them, and the tap cells empty modules.
Verilator 5.046 (2-state, 2 build jobs) is the default simulator; Icarus 13
(4-state) can be chosen with ``--simulator icarus``.

2. Results
==========

The runs are listed below. The slice netlist was written from
``build/rockjumper_slice/5_2_route.odb`` with ``write_verilog``, the top
netlist from ``build/rockjumper/3_place.odb``, in which the slices are
black boxes and chains 20 and 21 are stitched. The probe netlist is the
sign-off export of the routed slice, ``build/probe/slice_full/layout/final.v``.

======================================  ==========  ======  =========  ========
Netlist                                 Simulator   Chains  Flops      Time
======================================  ==========  ======  =========  ========
Slice, routed                           Verilator   5       5,185      67 s
Slice, routed                           Icarus      5       5,185      53 s
Slice, sign-off probe export            Verilator   5       5,185      69 s
Slice, final (``6_final.v``)            Verilator   5       5,185      54 s
Top, placed, with the routed slice      Verilator   22      28,111     226 s
======================================  ==========  ======  =========  ========

Every run passed. The times include the Verilator build, which a second
run on an unchanged netlist reuses from the work folder (4 to 7 s in all).
The chain lengths found by the trace are listed below, and the simulation
measured the same delay on every chain. They equal the figures that the
stitching step printed. Note that the slice chains have no
inverter, so the parity is the length's.

=========  ==========  ========  ======  ===================
Level      Chains      Length    Parity  Bits compared
=========  ==========  ========  ======  ===================
slice      0, 2        1,016     even    359
slice      1, 3        1,017     odd     358
slice      4 (rx)      1,119     odd     256
top        5k + j      as slice  same    6,423 to 6,526
top        20          7,286     even    256
top        21 (apb)    85        odd     7,457
=========  ==========  ========  ======  ===================

The run on the top ends with::

    20        7286       256       0 7286
    21          85      7457       0 85 inverted
    PASS scan_shift rockjumper 22 chains, 28111 flops, longest 7286, 7542 cycles, verilator, 226 s

3. Broken Netlists
==================

``--break skip`` writes a copy of the level netlist in which the flop after
the middle of the first chain of the level's own flops takes its ``SI`` from
the middle flop's ``SI`` net, so that the middle flop drops out of the
chain. ``--break enable`` ties the ``SE`` pin of the middle flop to 0, which
the trace cannot see. The copy is simulated against the good netlist's chains,
and the trace of the copy is reported too. The results are listed below.

=======================  ============================================================
Broken input             Result
=======================  ============================================================
slice, ``skip``          FAIL: chain 0 measured ``1015 inverted`` against 1,016; trace:
                         ``1 scan flops are on no chain``
slice, ``enable``        FAIL: chain 0, 186 of 359 bits wrong, no delay matches
top, ``enable``          FAIL: chain 20, 121 of 256 bits wrong, no delay matches
=======================  ============================================================

4. Commands
===========

The two netlists were written in one OpenROAD session each
(``openroad -no_init -no_splash -threads 2 -exit``) with these commands::

    read_db build/rockjumper_slice/5_2_route.odb
    write_verilog build/simcheck/slice_route.v

    read_db build/rockjumper/3_place.odb
    write_verilog build/simcheck/top_place.v

The runs above were made as follows. The work folder is
``build/simcheck/scan_LEVEL`` unless ``--work`` is given::

    python3 scripts/scan_shift.py rockjumper_slice build/simcheck/slice_route.v
    python3 scripts/scan_shift.py rockjumper_slice build/simcheck/slice_route.v --simulator icarus \
        --work build/simcheck/scan_slice_icarus
    python3 scripts/scan_shift.py rockjumper_slice build/probe/slice_full/layout/final.v \
        --work build/simcheck/scan_slice_probe
    python3 scripts/scan_shift.py rockjumper build/simcheck/top_place.v build/simcheck/slice_route.v
    python3 scripts/scan_shift.py rockjumper_slice build/simcheck/slice_route.v --break skip \
        --work build/simcheck/scan_break_skip
    python3 scripts/scan_shift.py rockjumper_slice build/simcheck/slice_route.v --break enable \
        --work build/simcheck/scan_break_enable
    python3 scripts/scan_shift.py rockjumper build/simcheck/top_place.v build/simcheck/slice_route.v \
        --break enable --work build/simcheck/scan_top_break

On the final databases the commands are::

    python3 scripts/scan_shift.py rockjumper_slice build/rockjumper_slice/6_final.v
    python3 scripts/scan_shift.py rockjumper build/rockjumper/6_final.v build/rockjumper_slice/6_final.v

5. Limits
=========

The simulation has zero delay, so it proves the connections, the scan
enables, the clock paths and the gates' test enables, but not shift timing,
which the shift-mode STA judges. All clocks run in phase from one source.
Verilator is 2-state and removes the functional logic behind the ``D``
inputs, because ``scan_en`` is a constant; the Icarus run on the slice is
4-state and shows no unknown on ``scan_out`` after each chain has been
flushed. The top was simulated on its placed netlist, without a clock tree
and before the top's final repair; the final netlists have not been run yet.
Capture, the reset synchronizer flops (not scanned) and the fakeram
contents are outside this check.
