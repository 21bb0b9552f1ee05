# Rockjumper-FPP

Rockjumper-FPP is the four-slice frame preprocessor of a photon-counting
X-ray detector concentrator. It takes the counter data of eight 32 x 32-pixel
readout chips over four 64-bit links, rotates each chip tile by 0, 90, 180
or 270 degrees through skewed SRAM banks, accumulates frames or concatenates
low and high readouts in place, and sends the low-threshold and
high-threshold images to the DMA over two 256-bit AXI4-Stream outputs. It is
built in ASAP7 for a 1.0 GHz core clock, as one slice hardened once and
placed four times in an L-shaped top, with 48 SRAM macros.

![Placed slice](runs/rockjumper_slice_placed.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the review record is `doc/design_review.rst`.

## Status

The design is **not signed off**. This is the trial netlist: RTL, reference
model, testbench, accumulator proof, constraints for both modes, and both
levels taken through placement. The slice has also had a first clock tree
and route. The top's clock trunk and routing, GDS and the full sign-off run
come next.

The targets of the requirements are listed below against what has been
measured so far. The figures come from the RTL of commit `abba731`, the
testbench of commit `72ff2f0`, the flow through placement of commit
`59f607e`, and the slice's clock tree and route of the commit that adds
"Repair at global route" to `runs/slice_route.rst`. Each
row names the run or record that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, slice | 1.0 GHz, WNS >= 0 (trial: >= -50 ps) | +125.0 ps at placement, ideal clocks | `runs/slice_placement.rst` |
| Core clock, setup at SS with 5% OCV, top | 1.0 GHz, WNS >= 0 (trial: >= -50 ps) | -39.1 ps at placement (TNS -1,060 ps, `axis_high_tready` into the FIFO head), ideal clocks | `runs/top_placement.rst` |
| Core clock, setup, routed slice | WNS >= 0 | +17.7 ps in both modes at every corner (`signoff --only timing` on the routed database) | `runs/slice_route.rst` |
| Hold at SS and FF | >= 0 | routed slice, `signoff` timing: +5.0 ps (all modes and corners pass) | `runs/slice_route.rst` |
| Slew, capacitance, fanout | Liberty and SDC limits | routed slice, `signoff` timing: 47 to 52 accumulator pins over the 320 ps slew limit (worst 399 ps) | `runs/slice_route.rst` |
| Sustained workload, words lost | 0 | 0 | bench `test=workload` |
| Readout, beats per 1000 cycles | >= 1000 | 1000 | bench `test=workload` |
| Testbench | every run passes | 12 of 12 pass, 14 to 19 s in all | `signoff run --only bench` |
| Coverage, lines / branches | 90% / 90% | top 99.5% / 99.4%, slice 99.1% / 99.3% | `signoff run --only coverage` |
| Mutants (all / control) | 26 of 30 / 14 of 20 | top 27 / 18, slice 27 / 19 | `signoff run --only mutants` |
| Accumulator forwarding | proved | k-induction passes at 16 and 8 adders; fails with forwarding cut | `make formal` |
| Cells per slice, first synthesis | about 25,000 | 34,082; 29,064 with `ACC_ADDERS` = 8 | `runs/slice_synthesis.rst` |
| Cells at the top, first synthesis | about 15,000 | 27,186 | `runs/top_synthesis.rst` |
| Slice utilization | 53% routed | 49.8% at placement, 52% after the tree and hold buffers, before fill (outline 186.30 x 124.20 um) | `runs/slice_floorplan.rst`, `runs/slice_cts.rst` |
| Channels between slices | <= 12 um | 10.26 um (S0-S1), 11.99 um (S2-S3) | `runs/top_floorplan.rst` |
| Die outline | L with a quarter notch | 789.264 x 348.840 um box, 394.632 x 174.420 um notch | `runs/top_floorplan.rst` |
| SLVT share | <= 25% of cells | slice 13.9%, top 8.0% at placement | `runs/slice_placement.rst`, `runs/top_placement.rst` |
| Layers | slice M1-M6, top M1-M7 | set in the flow; held by `scripts/check_floorplan.py` | `make slice_check` |
| Insertion delay, pin to flop | <= 595 ps | slice alone: 270.9 ps at SS (routed); the top's trunk is not built | `runs/slice_route.rst` |
| Skew: block / slice / slice pins | 100 / 80 / 25 ps | slice 40.1 ps at SS, 25.2 ps at FF; block and slice pins not measured | `runs/slice_route.rst` |
| Idle standard-cell power | <= 15% of full load | not measured | |
| Static IR drop | slice 1.0%, top 2.0% | not measured | |
| DRC, LVS, antennas | clean | routed slice: 0 router violations, 0 antenna violations; kit DRC and LVS not run | `runs/slice_route.rst` |

Closed: specification, reference model, RTL, testbench with every run
passing, the accumulator proof, constraints for both modes, and placement
of both levels within 50 ps of the period, and setup and hold of the
routed slice. Open: the routed slice's slew misses, the top's `tready` path, the planned trunk and the top's clock
tree, the top's routing, GDS, the hand-off views, the full `signoff` run of
each level, flat timing, and the project's own scripts for clock, power
and scan (listed in `signoff/pending` once the full run exists).

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/cases/` | expected images per run, generated by `model/make_cases.py` |
| `formal/` | SBY refinement proof of the accumulator |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `scripts/` | floorplan check and build helpers |
| `signoff/` | sign-off configuration per level, with the locked limits |
| `runs/` | table of runs, run records and layout pictures |

## Tools

The project needs the installed OpenROAD, OpenROAD-flow-scripts (in
`$FLOW_HOME`), Yosys with its slang front end, Verilator, SBY with Z3, and
the `signoff` command, which is the project's sign-off: only its SIGNOFF
PASS counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks at both levels, the slice flow through placement with its floorplan and constraint checks, and `signoff run --early` at both levels |
| `make formal` | the accumulator proof, and the run that must fail with forwarding cut |
| `make slice` | the slice from synthesis through placement and its timing report |
| `make slice_route` | the slice's clock tree, global route and detailed route |
| `make top` | the top from synthesis through placement, on the placed slice's views |
| `make cases` | regenerates `tests/cases/` from the model |
