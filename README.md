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
![Final top](runs/rockjumper_top_final.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review record is `doc/design_review.rst`, and the
notes for chip integration are in `doc/integration.rst`.

## Status

The design is **not signed off**. The slice, rebuilt on the 53% outline
of the specification (184.68 x 123.12 um, 53.04% routed), passes
`signoff` (SIGNOFF PASS, 28 checks, `runs/fifth_pass.rst`). The top's
fifth pass, on the smaller L and with a new clock tree stage, a stream
FIFO whose ready input ends in its pop registers and an APB bridge fix, is
recorded in `runs/fifth_pass.rst` as far as it has run; until it reaches
its sign-off, the top's last signed figures are the fourth pass's
(`runs/top_fourth_pass.rst`): 29 checks passed, with SIGNOFF FAIL only on
a stale pending row, on the old outline. The project's own checks last ran
on the fourth pass and missed flat setup at SS (-16.27 ps), the clock
targets (insertion 661.2 ps, block skew 165.0 ps, slice pins 25.6 ps at
FF) and the slice's utilization (52.10%). Each miss is a row of
`signoff/pending`.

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
come from the fifth pass's slice on the 53% outline (its flow at commit
`2730ad5`, sign-off at commit `719924c`); top figures from the fourth
pass's final top (`make signoff` at commit `893cff9`) on the old outline,
by the run named, until the fifth pass's top reaches them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, slice | WNS >= 0 | +79.7 ps, every mode and corner | `runs/fifth_pass.rst` |
| Core clock, setup at SS with 5% OCV, top | WNS >= 0 | met in every mode and corner, +4.5 ps, sign-off of the final top (flow: +6.0 ps at SS) | `runs/top_fourth_pass.rst` |
| Hold at SS and FF, slice | >= 0 | +1.9 ps (FF) | `runs/fifth_pass.rst` |
| Hold at SS and FF, top | >= 0 | met in every mode and corner, +2.8 ps, sign-off of the final top (flow: +13.6 ps at SS, +2.8 ps at FF); flat timing +2.83 ps at FF | `runs/top_fourth_pass.rst` |
| Slew, capacitance, fanout, slice | Liberty and SDC limits | pass | `runs/fifth_pass.rst` |
| Slew, capacitance, fanout, top | Liberty and SDC limits | pass, sign-off of the final top | `runs/top_fourth_pass.rst` |
| Sustained workload, words lost | 0 | 0 | bench `test=workload` |
| Readout, beats per 1000 cycles | >= 1000 | 1000 | bench `test=workload` |
| Testbench | every run passes | 12 of 12 on RTL and final netlists | `runs/top_third_pass.rst` |
| Coverage, lines / branches | 90% / 90% | top 99.5% / 99.4%, slice 99.1% / 99.3% | `runs/top_signoff.rst`, `runs/slice_signoff.rst` |
| Mutants (all / control) | 85% / 70% | top 90% / 95% (25 proved equivalent at the ports; 22 and 107 survive, each seen only in timing that the documents leave open; 21 unsettled), slice 90% / 95% | `runs/mutants.rst`, `runs/slice_signoff.rst` |
| Accumulator forwarding | proved | k-induction passes at 16 and 8 adders; fails with forwarding cut | `make formal` |
| Stream FIFO registered pop | same ports and bank accesses as before | proved, 2-induction on z3 | `make formal_fifo` |
| Mutant 25 of the top (run angle bit) | equal at the slice's ports | proved: control 1-induction on z3, reader by EQY; bit 0 fails both | `make formal_mutants` |
| Cells | slice 50,000, top 30,000 (synthesized) | slice 29,053, top 29,166 | `runs/top_third_pass.rst`, `runs/slice_signoff.rst` |
| Slice utilization | 53% routed | 53.04% (4,516.2 + 101.1 + 7,022.4 um2 over 21,947 um2 of core) | `runs/fifth_pass.rst` |
| Channels between slices | <= 12 um | 10.26 um (S0-S1), 11.99 um (S2-S3) | `runs/utilization.rst` |
| Die outline | L with a quarter notch | 789.264 x 348.840 um box, 394.632 x 174.420 um notch, 206,495 um2 | `runs/utilization.rst` |
| SLVT share | <= 25% of cells | 11.96% of 177,193 cells (final slice and final top) | `runs/top_fourth_pass.rst` |
| Insertion delay, pin to flop | <= 595 ps | 661.2 ps at SS, flat on the final top (miss; a few collector registers behind a long leaf wire) | `runs/top_fourth_pass.rst`, `runs/top_third_pass.rst` |
| Skew: block / slice / slice pins | 100 / 80 / 25 ps | final top, flat: block 165.0 ps at SS, 124.6 ps at FF (miss), each slice 45.5 ps, slice pins 23.1 ps at SS and 25.6 ps at FF (miss) | `runs/top_fourth_pass.rst` |
| Top registers against slice flops | aligned | each gated tree and ungated region within -12 and +39 ps of the slice flops' mean at SS (tree stage) | `runs/top_third_pass.rst` |
| Idle standard-cell power | <= 15% of full load | 6.7% (4.390 of 65.154 mW, final netlists of both levels) | `runs/top_fourth_pass.rst` |
| Static IR drop | slice 1.0%, top 2.0% | slice 0.554%; top VDD 1.98%, VSS 1.93% (sign-off of the third pass's final top; the fourth's ir check passed) | `runs/slice_signoff.rst`, `runs/top_third_pass.rst`, `runs/top_fourth_pass.rst` |
| DRC, LVS, antennas | clean | slice: DRC and LVS pass; top: DRC and LVS pass, 0 router and antenna violations, and every measured item of the routing check passes (the check still failed on the pending row that it then asked to remove) | `runs/slice_signoff.rst`, `runs/top_fourth_pass.rst` |
| Flat timing, SS and FF, both modes | >= 0 | final top: func setup -16.27 ps at SS (miss); func hold +2.83 ps (FF); shift met | `runs/top_fourth_pass.rst` |
| Scan shift through every chain | all chains pass | final slice passes; final top passes (22 chains, 28,701 flops) | `runs/scan_shift.rst`, `runs/top_fourth_pass.rst` |
| Four-state reset, control outputs | no X | pass at both levels (RTL) | `runs/fourstate.rst` |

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
