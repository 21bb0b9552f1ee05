.. ==========================================================================
.. top_fourth_pass.rst
.. Fourth pass of the top: slot pins drawn at wire width
.. ==========================================================================

=====================
Top: Fourth Pass
=====================

1. Changes from the Third Pass
==============================

The third pass's sign-off failed only its routing check, on 36 M5 markers
at the four slot clock pins (``runs/top_third_pass.rst``, section 5). The
slice's abstract presents ``core_clk`` as the 24 nm strip on the pin's
centre line, while its layout kept the 48 nm pin, and the top's ECO drew
the last M5 run 48 nm wide to match the layout. The run then stepped into
the abstract's obstruction and crowded the routing obstructions beside it.

The fix puts the narrowing into the slice's layout. A stage after the
slice's ECO (``flow/rockjumper_slice/pin_shapes.tcl``, ``5_4_pins``)
draws every signal pin at its layer's wire width, which only narrows
``core_clk`` to 24 nm on its own centre track. No wire or cell of the
slice moved. The slice's LEF, the three Liberty files and the register
latencies came out byte for byte as before, and its netlist too, so the
top's synthesis, floorplan, placement, tree and routes stood. The top's
ECO no longer widens the runs (``flow/rockjumper/eco_common.tcl``), so
abstract, layout and GDS agree at 24 nm.

The tree stage still places the M5 obstructions beside each slot pin, and
its comment still names the widening. They leave 24 nm of space to the
24 nm run. Removing them reruns the tree stage; the trial of a new tree
stage (``runs/top_tree_trial.rst``) drops them.

``make signoff`` now runs the slice's sign-off beside the top's flow, and
the own checks beside the top's sign-off, each with its log under
``build/logs``.

2. Flow
=======

``make signoff`` ran in the checkout of commit ``893cff9`` from 16:49 on
26 December. The slice's stamps up to its ECO and the top's up to its
detailed route matched their inputs' content, so make began with the
slice's pin stage (run earlier in the same session, 14:14) and the top's
ECO. The top's ECO, hold and setup rounds, final stage and GDS ran under
make on 8 threads, 16:50 to 18:17; the slice's sign-off ran beside them.
No step ran outside make.

The ECO reproduced the third pass's figures at every step. The hold
round inserted the same 1,572 hold buffers, and the setup round swapped
the same 24 cells:

=====================  ==========  ==========  ==========  =====
Step                   Setup SS    Hold SS     Hold FF     DRC
=====================  ==========  ==========  ==========  =====
Detailed route         -20.6 ps    -7.3 ps     -26.6 ps    0
ECO, rerouted          -24.7 ps    -53.1 ps    -24.8 ps    0
Hold round             -9.5 ps     +13.6 ps    +2.8 ps     0
Setup round, final     +6.0 ps     +13.6 ps    +2.8 ps     ..
=====================  ==========  ==========  ==========  =====

The final top has 110,180 um2 of cells (40% of the core), as before. Its
layout picture (``runs/rockjumper_top_final.png``, ``make top_picture``)
came out byte for byte as the third pass's.

3. Sign-off
===========

``signoff run signoff/rockjumper.toml`` ran from ``make signoff`` on the
fourth-pass final top, 18:17 to 19:33 (``build/logs/signoff_top.log``).
It ended with SIGNOFF FAIL on one item only:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 4424 s
           fail pending/*: nothing fails under the pending row rockjumper:routing: remove the row
   SIGNOFF FAIL rockjumper (not signed off): 29 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults

Every measured item of the routing check passed: the database's DRC
finds no marker at the slot pins or anywhere else. The failed item is the
bookkeeping of the pending row that the third pass had left for those
markers. The row was removed after the run, as the check asks. The whole
run was not repeated before this record; ``signoff run --only routing``
was started on the same database with the row removed (below).

The other 29 checks passed, among them slack (setup +4.5 ps and hold
+2.8 ps, the worst of every mode and corner), electrical, clocks, DRC,
LVS, grid, IR, levels and record. Its figures line:

.. code-block:: text

   setup_slack_ns=0.004514 hold_slack_ns=0.002834 timed_endpoints=35588
   power_mw=237.32 wire_length_um=8.2296e+05 synth_cells=29158

``signoff run signoff/rockjumper.toml --only routing --out
build/signoff_routing_only`` started at 19:34 on the same database; it
had not finished when this record was written.

4. Own Checks
=============

``make checks`` ran from ``make signoff`` beside the top's sign-off,
18:17 to 18:44 (``build/logs/checks.log``), on the final netlists,
databases and parasitics of both levels. Every figure is the third pass's:

======================  ====================================================
Check                   Result
======================  ====================================================
Scan shift              PASS at both levels (top: 22 chains, 28,701 flops,
                        longest 7,876)
Four-state reset        PASS at both levels
Flat timing, func, SS   FAIL: setup -16.27 ps (``axis_low_tready`` to the
                        low FIFO's lane selects), hold +22.31 ps
Flat timing, func, FF   PASS: setup +162.41 ps, hold +2.83 ps
Flat timing, shift      PASS: setup +69.05 ps at SS, +377.77 ps at FF;
                        hold +22.31 ps at SS, +2.83 ps at FF
Clock report            FAIL: insertion 661.2 ps at SS, block skew
                        165.0 ps at SS, slice pins 25.6 ps at FF
SLVT share              PASS: 11.96% of 177,193 cells
Utilization             FAIL: slice 52.10% (target 53%), widest pair
                        channel 11.988 um (limit 12)
Idle power              PASS: 6.7% (4.390 of 65.154 mW)
======================  ====================================================

The summary line reads ``checks: 9 passed, 3 failed``. The tree stage
trial (``runs/top_tree_trial.rst``) is aimed at the clock report and the
flat setup miss, and did not reach a final database.

5. Slot Pin Spread
==================

The slice clock pins spread 23.1 ps at SS and 25.6 ps at FF (limit 25).
The planned trunk balances them within 5 ps in the tree stage's estimate,
and the spread comes from its routed wires. A read of the third pass's
final database, whose timing this pass repeats (arrival at each trunk
stage at SS and FF with the extracted parasitics, and each stage's routed
wire by layer), gave:

=========  ================  ==========================  ==============
Branch     Gate input SS/FF  Routed layers, stages 0-4   Last stage, FF
=========  ================  ==========================  ==============
S0         209.3 / 160.2 ps  M5, M5, M6, M4, M4-M7       17.3 ps
S1         198.5 / 148.9 ps  M5, M6, M6, M5, M5          14.8 ps
S2         189.0 / 136.0 ps  M6, M6, M6, M6, M5-M6       9.2 ps
S3         208.3 / 151.6 ps  M6 throughout               13.0 ps
=========  ================  ==========================  ==============

S0 has the most wire on M4 and M5 (its fourth stage's 81 um on M4 take
28 vias) and arrives latest, and S2, almost all on M6, arrives earliest.
S1 also has three stages mostly on M5 and still arrives 11 ps before S0,
so the layers explain part of the spread, not all of it. The router
chooses each trunk net's layers among the clock layers (M5 to M7).
Holding the trunk to M6 and M7 needs a rule that the tree stage does not
have yet; it was not tried.

6. Hand-off Views
=================

``make handoff`` wrote the hand-off views of both levels from copies of
the fourth pass's final top and of the final slice, in a build folder of
their own. The final databases, GDS and slice views were taken as made
(``make -o`` on each), so that no earlier stage ran. The run took 9.5
minutes on 4 threads, one OpenROAD session at a time. Run directly, each
session on the top used 2.5 GB (LEF) to 3.6 GB (SDC with both corners).

The top's plain ``write_abstract_lef`` covered the whole 789.264 x 348.840
um box, notch included, with one obstruction on every layer from the
implants to Pad. The notch's blockages made M8, M9 and Pad count as
occupied. The hand-off LEF keeps the obstructions up to M7, each as the
two rectangles of the L, and drops the three layers above. The slice's
Liberty at FF, written once by the hand-off script run directly, came out
byte for byte as its view, so the slice's LEF and Liberty are copied from
its views.

The outline is a 789.264 x 348.840 um box with a 394.632 x 174.420 um
notch, 206,495 um2 in all. The read-back check
(``scripts/check_handoff.py``) passed at both levels. Its lines for the
top's LEF:

.. code-block:: text

   LEF rockjumper: 789.264 x 348.840 um, 920 pins
   outline [(0, 0), (0, 348840), (394632, 348840), (394632, 174420), (789264, 174420), (789264, 0), (0, 0)], obstructions on Active Gate LVTN LVTP M1 M2 M3 M4 M5 M6 M7 RVTN RVTP SLVTN SLVTP nwell pwell
   VDD: POWER, 145 shapes on M7
   VSS: GROUND, 146 shapes on M7
   HANDOFF PASS rockjumper

The top's Liberty models and the mean latency of its own registers (slice
flip-flops and macros left out) are listed below. The models' figures
rest on the slices' views and the macros' typical-only views, so they are
estimates.

=========  ===================  =========================  ===========================
Corner     Worst clock-to-      ``core_clk`` clock tree    Mean register latency,
           output               path, min to max           ``core_clk`` / ``apb_clk``
=========  ===================  =========================  ===========================
SS         1329.5 ps            256.1 to 719.3 ps          522.2 / 80.6 ps
TT         986.8 ps             195.7 to 552.6 ps          401.3 / 61.0 ps
FF         802.9 ps             162.6 to 460.3 ps          333.4 / 50.0 ps
=========  ===================  =========================  ===========================

Every output's clock-to-output is lower at TT than at SS and lower at FF
than at TT. The ``rx_clk`` pins' clock tree paths (0.7 to 94.4 ps) reach
only the slices' pins and the top's wires, and keep no order between
corners. Both SDC files of each level read back onto the level's netlist
in OpenSTA without a warning. In the top's GDS, KLayout found no shape
inside the notch; the outline is drawn as an L polygon on DIEAREA (235/0).

The check failed, as it must, on three bad inputs: the top's plain
abstract (obstructions on M8, M9 and Pad, and 3,215 grid cells outside
the outline on each of M1 to M7), the slice's SS model renamed and put in
place of FF (``clock-to-output of readout_data[0] is 576.7 ps at fast,
not below 405.1 ps at typical``), and the slice's ``func`` SDC with one
port misspelled (``Warning 366 ... port 'cfg_aply' not found``).

Not checked: the Liberty models against flat timing, and the GDS beyond
its being the sign-off file. The SDC files are written from the checkout's
constraints, whose slice SDC now names an ICGx4 as ``core_clk``'s driver;
the fourth pass's slice was built and signed off with the BUFx4 of every
input. ``VDD`` and ``VSS`` stand in the Liberty models as input pins
without timing, as ``write_timing_model`` writes them, not as ``pg_pin``
groups.
