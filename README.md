# Rockjumper-FPP

Rockjumper-FPP is the four-slice frame preprocessor of a photon-counting
X-ray detector concentrator. It takes the counter data of eight 32 x 32-pixel
readout chips over four 64-bit links, rotates each chip tile by 0, 90, 180
or 270 degrees through skewed SRAM banks, accumulates frames or concatenates
low and high readouts in place, and sends the low-threshold and
high-threshold images to the DMA over two 256-bit AXI4-Stream outputs. It is
built in ASAP7 for a 1.0 GHz core clock, as one slice hardened once and
placed four times in an L-shaped top, with 48 SRAM macros.

![Final slice](runs/rockjumper_slice_final.png)
![Final top, sixth pass](runs/rockjumper_top_final.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review record is `doc/design_review.rst`, and the
notes for chip integration are in `doc/integration.rst`.

## Status

The design is **not signed off**. The slice, rebuilt with its
``core_rst_n`` paths held to 600 ps (`runs/sixth_pass.rst`, section 5),
passes `signoff` (SIGNOFF PASS, 28 checks; setup +61.8 ps, hold +7.1 ps,
53.11% routed on the 53% outline). The top has not passed `signoff` on the
53% outline. Its sixth pass (`runs/sixth_pass.rst`, section 6), built on
the fifth pass's slice with a reworked clock tree stage, meets the clock
targets in flat timing for the first time (insertion 522.0 ps, block skew
94.1 ps, slice pins 13.7 ps at SS) and passes every own check but flat
setup at SS, which misses by 6.78 ps on one stream output. Its flow still
reports the reset path to S3 that the new slice's view removes (-32.4 ps),
that output (-7.75 ps) and one rx input's hold at SS (-8.2 ps). The
sign-off command has not run on it in full: a partial run passed
placement, grid, LVS, parasitics, electrical and corners and failed slack
on those three endpoints only; DRC and idle power did not finish before
landing. The next top build takes the
new slice. Each open miss of the own checks is a row of `signoff/pending`.

RTL freeze is declared at the commit that adds this paragraph. The
measured slice outline is 186.30 x 124.20 um (23,138 um2), its routed
utilization 52.10%, and the die outline that they give is an L in a
789.264 x 348.840 um box with a 394.632 x 174.420 um notch, 206,495 um2 in
all (`runs/utilization.rst`). Later RTL changes need a reason from a
report, a review or a failing test. Two have been made since, each on the
first pass's sign-off reports (`runs/top_second_pass.rst`, section 1): the
stream FIFO's third output register and the collector's pair-select
copies. The copies were merged by synthesis, so the third pass made each
a register module of its own (`runs/top_third_pass.rst`, section 1). The
slice's RTL is unchanged.

The targets of the requirements are listed below against what has been
measured. Each row names the run or record that gave it. Slice figures
come from the slice with the reset budget (sign-off at commit `4804f91`,
the same slice flow as `ec030ee` on main); top figures from the sixth
pass's final top (flow at commit `85e0054`, own checks by `make checks`
in its build folder) where it was measured, and otherwise from the fourth
pass's signed-off top on the old outline, by the run named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, slice | WNS >= 0 | +61.8 ps, every mode and corner (sign-off) | `runs/sixth_pass.rst` |
| Core clock, setup at SS with 5% OCV, top | WNS >= 0 | sixth pass, flow: -32.4 ps (reset path to S3 against the fifth pass's slice view; +125 ps against the new view by the same arrival) and -7.75 ps (one stream output); not yet run through `signoff`. Fourth pass, old outline: +4.5 ps, sign-off | `runs/sixth_pass.rst`, `runs/top_fourth_pass.rst` |
| Hold at SS and FF, slice | >= 0 | +7.1 ps (FF, sign-off) | `runs/sixth_pass.rst` |
| Hold at SS and FF, top | >= 0 | sixth pass, flow: -8.2 ps at SS on one rx input into S1, +9.0 ps at FF; flat timing +1.95 ps at FF. Fourth pass, old outline: +2.8 ps, sign-off | `runs/sixth_pass.rst`, `runs/top_fourth_pass.rst` |
| Slew, capacitance, fanout, slice | Liberty and SDC limits | pass (sign-off) | `runs/sixth_pass.rst` |
| Slew, capacitance, fanout, top | Liberty and SDC limits | sixth pass, flow: no pin over its limit; fourth pass: pass, sign-off | `runs/sixth_pass.rst`, `runs/top_fourth_pass.rst` |
| Sustained workload, words lost | 0 | 0 | bench `test=workload` |
| Readout, beats per 1000 cycles | >= 1000 | 1000 | bench `test=workload` |
| Testbench | every run passes | 12 of 12 on RTL and final netlists | `runs/top_third_pass.rst` |
| Coverage, lines / branches | 90% / 90% | top 99.5% / 99.4%, slice 99.1% / 99.3% | `runs/top_signoff.rst`, `runs/slice_signoff.rst` |
| Mutants (all / control) | 85% / 70% | top 90% / 95% (25 proved equivalent at the ports; 107 survives, seen only in timing that the documents leave open; 22 survived that run and now fails the bench's APB access phase check, not yet rerun there; 21 unsettled), slice 90% / 95% | `runs/mutants.rst`, `runs/slice_signoff.rst` |
| Accumulator forwarding | proved | k-induction passes at 16 and 8 adders; fails with forwarding cut | `make formal` |
| Stream FIFO registered pop | same ports and bank accesses as before | proved, 2-induction on z3 | `make formal_fifo` |
| Mutant 25 of the top (run angle bit) | equal at the slice's ports | proved: control 1-induction on z3, reader by EQY; bit 0 fails both | `make formal_mutants` |
| Cells | slice 50,000, top 30,000 (synthesized) | slice 29,053, top 29,166 | `runs/top_third_pass.rst`, `runs/slice_signoff.rst` |
| Slice utilization | 53% routed | 53.11% (slice with the reset budget); 53.04% (the slice in the sixth-pass top) | `runs/sixth_pass.rst` |
| Channels between slices | <= 12 um | 10.152 um (S0-S1), 11.880 um (S2-S3) | `runs/sixth_pass.rst` |
| Die outline | L with a quarter notch, box <= 273,400 um2 | 782.784 x 346.680 um box (271,375 um2), 391.392 x 173.340 um notch, 203,532 um2 | `runs/sixth_pass.rst` |
| SLVT share | <= 25% of cells | 12.00% of 180,950 cells (sixth-pass final top and its slice) | `runs/sixth_pass.rst` |
| Insertion delay, pin to flop | <= 595 ps | 522.0 ps at SS, 335.7 ps at FF, flat on the sixth-pass final top | `runs/sixth_pass.rst`, `doc/clock_report.rst` |
| Skew: block / slice / slice pins | 100 / 80 / 25 ps | sixth-pass final top, flat: block 94.1 ps at SS and 71.7 ps at FF, each slice 60.9 ps, slice pins 13.7 ps at SS and 13.5 ps at FF | `runs/sixth_pass.rst`, `doc/clock_report.rst` |
| Top registers against slice flops | aligned | 427.9 to 522.0 ps at SS against the slice flops' 432.6 to 507.0 ps (flat, sixth-pass final top) | `runs/sixth_pass.rst` |
| Idle standard-cell power | <= 15% of full load | 6.7% (4.390 of 65.154 mW, final netlists of both levels) | `runs/top_fourth_pass.rst` |
| Static IR drop | slice 1.0%, top 2.0% | slice: the ir check passes (slice with the reset budget); top: VDD 1.98%, VSS 1.93% on the third pass's final top, the fourth's ir check passed; not yet run on the 53% outline | `runs/sixth_pass.rst`, `runs/top_third_pass.rst`, `runs/top_fourth_pass.rst` |
| DRC, LVS, antennas | clean | slice (with the reset budget): DRC and LVS pass, sign-off; top: DRC and LVS pass on the fourth pass (old outline), 0 router violations on the sixth pass, sign-off not yet run on the 53% outline | `runs/sixth_pass.rst`, `runs/top_fourth_pass.rst` |
| Flat timing, SS and FF, both modes | >= 0 | sixth-pass final top: func setup -6.78 ps at SS on one output (miss); func hold +1.95 ps at FF; shift setup +10.80 ps at SS, hold +1.95 ps at FF | `runs/sixth_pass.rst` |
| Scan shift through every chain | all chains pass | sixth-pass final slice and top pass (5 and 22 chains, 5,185 and 28,717 flops) | `runs/sixth_pass.rst` |
| Four-state reset, control outputs | no X | pass at both levels | `runs/sixth_pass.rst` |

The project's own checks stand in for the targets that `signoff` does not
measure. They run on the final netlists through `make checks`; each row
names the record of its run.
Clock-pin slew is not checked by an own script because no SDC limits slew
on clock paths.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench (twelve sign-off runs and an idle run) |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/cases/` | expected images per run, generated by `model/make_cases.py` |
| `formal/` | SBY refinement proof of the accumulator, equivalence proofs of the stream FIFO and of a surviving mutant |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `scripts/` | floorplan check, the project's own sign-off checks and build helpers |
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
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level and `make checks`; the slice's sign-off runs beside the top's flow and the checks beside the top's sign-off, each logged under `build/logs` |
| `make checks` | the project's own checks on the final databases: scan shift, four-state reset, flat timing in both modes at SS and FF, the clock report, SLVT share, utilization and channels, idle power |
| `make slice_gds slice_views` | the slice to GDS and its views for the top (LEF, Liberty per corner in a session each, register latency) |
| `make top_gds` | the top to GDS on the slice's views |
| `make handoff` | the hand-off views of both levels under `build/handoff` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode), each read back and checked |
| `make formal` | the accumulator proof, and the run that must fail with forwarding cut |
| `make formal_fifo` | the stream FIFO against its module from before the registered pop |
| `make formal_mutants` | surviving mutants of the top against the real RTL, with the runs that must fail |
| `make cases` | regenerates `tests/cases/` from the model |

Every stage is remade when the content of its inputs changes, not their
dates, so a checkout laid anew over an existing build folder redoes only
what changed.
