.. ==========================================================================
.. idle_power.rst
.. Idle against workload standard-cell power
.. ==========================================================================

====================
Idle Power Estimate
====================

1. Method
=========

The requirement limits the standard-cell power with the links idle and
every clock running to 15% of the power of the sustained workload.
``scripts/idle_power.py`` simulates both runs of the testbench on the
netlists, records the activity of every pin over a window of each run, and
takes the standard-cell power of both levels at the typical corner with
OpenSTA (``scripts/idle_power.tcl``).

The runs are the testbench's ``+test=workload`` and ``+test=idle``. The idle
run configures the block as the workload does and enables all four slices,
then holds every link without a valid word for 20 us with all clocks
running, and checks that no stream beat leaves and that the status
registers show no image and no overrun. Its window starts 1 us after the
enable, when the slot gates have closed. The workload's window starts 5 us
after the first link word and ends with the last one, so it holds the
steady link traffic and image readout of both rotation angles. Both runs
are first simulated on the RTL, where both must pass and where the windows
are found.

The netlist runs use Verilator, with the hardened levels taken from their
netlists and the rest of the design from RTL. The cell models are made from
the typical Liberty files by Yosys, with a latch-and-gate model for the
clock gates. The fakeram models take a plain write. Each netlist run must
move exactly the stream beats and link words of the RTL run in its window.
Activity is written as SAIF from the start of the window to its end.

OpenSTA reads the Liberty files of all three threshold flavours at the
typical corner, the netlist, the SDC of the functional mode and the
extracted parasitics of each level. The slice is analysed once per
instance, each with its own activity, and the top with the slices as
Liberty views. Power is the sum over all instances less the SRAM macros
and, at the top, the slice views. The SDC's clocks are removed after the
SDC is read, because OpenSTA gives every clock pin its clock's full rate
even behind a closed clock gate. The simulation runs the SDC's periods, so
the clock pins take their measured activity instead.

OpenSTA's SAIF reader does not accept "/" in a name, so the script
simulates and analyses copies of the netlists and parasitics in which "/"
inside a name is written "__". A merge of two names by this change fails
the check.

2. Commands
===========

The final levels are checked with::

    python3 scripts/idle_power.py \
        --slice-netlist build/rockjumper_slice/6_final.v --slice-spef build/rockjumper_slice/6_final.spef \
        --top-netlist build/rockjumper/6_final.v --top-spef build/rockjumper/6_final.spef

Until the final netlists exist, the slice netlist is written from the routed
database with the OpenROAD commands ``read_db
build/rockjumper_slice/5_2_route.odb`` and ``write_verilog
build/ownchecks/netlist/rockjumper_slice_5_2_route.v``, and the top is its
synthesized netlist ``build/rockjumper/1_synth.v`` without parasitics.
Everything the script writes goes to ``build/ownchecks/idle_power/``.

3. Results
==========

The run on the routed slice (with ``5_2_route.spef``) and the synthesized
top gives the figures below. All values are standard-cell power in mW.

=========  ========  =====  =====  ============================
Part       Workload  Idle   Ratio  Pins with activity
=========  ========  =====  =====  ============================
u_slice0   11.070    0.237  0.021  117,782 of 117,782
u_slice1   11.039    0.237  0.022  117,782 of 117,782
u_slice2   11.003    0.237  0.022  117,782 of 117,782
u_slice3   10.969    0.237  0.022  117,782 of 117,782
Top        31.601    2.787  0.088  86,785 of 86,793
Block      75.682    3.736  0.049  100.0%
=========  ========  =====  =====  ============================

::

    workload +test=workload  window 5876.2 to 67338.1 ns, 81732 beats, 122361 link words
    idle     +test=idle      window 1773.0 to 21773.0 ns, 0 beats, 0 link words
    PASS idle_power idle/workload 0.049 (3.736 of 75.682 mW, limit 0.15)

At idle the slices' core clocks stop at the slot gates, and a slice keeps
its rx clock tree, its rx input registers and leakage. Of the top's 2.787
mW, 2.7 mW is the internal power of its free-running registers. The only
pins without activity are the supply pins of the four slice views.

The first analysis kept the SDC's clocks. The workload then read 11.095 mW
per slice and the idle run 7.557 mW, a ratio of 0.68, because every
register behind a closed slot gate was charged its full clock rate. With
the clocks removed the workload moved by 0.2% and the idle run fell to
0.237 mW. The kit's behavioural cell models were tried first and dropped:
their UDP flip-flops took a neighbour's new value in Verilator, and the
images of the netlist run did not match the model. With the Liberty models the netlist runs
match the RTL runs.

A run from scratch takes about 20 minutes: 2.5 for the RTL build, 10 for
the netlist build, 7 for both netlist runs together with tracing and 1.5 for
the analysis. With the builds in place it takes about 8 minutes.

4. Failure on a Bad Input
=========================

Exchanging the runs with ``--workload-run idle --idle-run workload`` gives::

    FAIL the idle run +test=workload moved data in its window
    FAIL idle_power idle/workload 20.258 (75.682 of 3.736 mW, limit 0.15)

``--limit`` lowers the limit. A missing file, a run that fails or has no
window, a netlist run that differs from the RTL run, a SAIF or OpenSTA
error, a share of pins with activity under 95% and a time-out fail as
well.

5. Not Checked
==============

The top is its synthesized netlist: it has no scan, no clock trunk, no
repair buffers and no parasitics, so its power is low in both runs and the
trunk, which runs at idle, is missing. The slice is the routed database
before the final stage. Glitches are not counted, because the netlist runs
have no delays. Every signal that is high when the window opens counts one
extra toggle, which is one in 20,000 cycles at most. The fakeram macros are
left out, as the requirement asks, and their Liberty power is typical
only.
