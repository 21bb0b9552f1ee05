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
`doc/interface.rst`, and the review record is `doc/design_review.rst`.

## Status

The design is **not signed off**. The slice is: `signoff run` on its final
layout ends with SIGNOFF PASS (27 checks, `runs/slice_signoff.rst`). The
top has been through two full passes to GDS. The second
(`runs/top_second_pass.rst`) took its fixes from the first pass's
reports: the stream FIFO's read issue no longer sees `axis_*_tready`, the
collector's pair select was given a copy for every 48 bits (synthesis
merged them again, so that path is unchanged), every port pin is
24 nm wide, the grid reaches the rails beside the slices and has an M7
strap every 5.4 um, and a hold round follows the ECO's reroute. Sign-off
of its final top passes hold in every mode and corner, setup in every
case but one (-12.0 ps at SS on two collector registers), IR (VDD 1.98%,
VSS 1.93%), LVS and the grid. One slew pin, clock
slew and port skew and two DRC markers at S1's clock pin remain open,
the routing check passes, and the slice's sign-off must run again on the
new top RTL that its bench reads, as do the block's skew and insertion in the project's
clock report. Every open item is in `signoff/pending`.

RTL freeze is declared at the commit that adds this paragraph. The
measured slice outline is 186.30 x 124.20 um (23,138 um2), its routed
utilization 52.10%, and the die outline that they give is an L in a
789.264 x 348.840 um box with a 394.632 x 174.420 um notch, 206,495 um2 in
all (`runs/utilization.rst`). Later RTL changes need a reason from a
report, a review or a failing test. Two have been made since, each on the
first pass's sign-off reports (`runs/top_second_pass.rst`, section 1): the
stream FIFO's third output register and the collector's pair-select
copies. The slice's RTL is unchanged.

The targets of the requirements are listed below against what has been
measured. Each row names the run or record that gave it. Slice figures
come from the final slice of commit `4cf0147`, judged again on the RTL of
commit `c25c4f6`; top figures from the second pass's final top (flow of
commit `559a796`), by the run named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, slice | WNS >= 0 | +24.2 ps, every mode and corner | `runs/slice_signoff.rst` |
| Core clock, setup at SS with 5% OCV, top | WNS >= 0 | -12.0 ps at SS in func mode (2 endpoints, the collector's pair registers), sign-off of the final top (miss); every other mode and corner met | `runs/top_second_pass.rst` |
| Hold at SS and FF, slice | >= 0 | +4.9 ps (FF) | `runs/slice_signoff.rst` |
| Hold at SS and FF, top | >= 0 | met in every mode and corner, sign-off of the final top (flow: +15.1 ps at SS, +3.4 ps at FF); flat timing reads -1.14 ps at FF (miss) | `runs/top_second_pass.rst` |
| Slew, capacitance, fanout, slice | Liberty and SDC limits | pass | `runs/slice_signoff.rst` |
| Slew, capacitance, fanout, top | Liberty and SDC limits | one pin at 367.8 ps against 320 ps at SS (miss) | `runs/top_second_pass.rst` |
| Sustained workload, words lost | 0 | 0 | bench `test=workload` |
| Readout, beats per 1000 cycles | >= 1000 | 1000 | bench `test=workload` |
| Testbench | every run passes | 12 of 12 on RTL and final netlists | `runs/top_second_pass.rst` |
| Coverage, lines / branches | 90% / 90% | top 99.5% / 99.4%, slice 99.1% / 99.3% | `runs/top_signoff.rst`, `runs/slice_signoff.rst` |
| Mutants (all / control) | 85% / 70% | top 90% / 95% (108 survives; 20, 21, 24 argued equivalent), slice 90% / 95% | `runs/top_second_pass.rst`, `runs/slice_signoff.rst` |
| Accumulator forwarding | proved | k-induction passes at 16 and 8 adders; fails with forwarding cut | `make formal` |
| Cells | slice 50,000, top 30,000 (synthesized) | slice 29,053, top 28,316 | `runs/top_second_pass.rst`, `runs/slice_signoff.rst` |
| Slice utilization | 53% routed | 52.10% (miss) | `runs/utilization.rst` |
| Channels between slices | <= 12 um | 10.26 um (S0-S1), 11.99 um (S2-S3) | `runs/utilization.rst` |
| Die outline | L with a quarter notch | 789.264 x 348.840 um box, 394.632 x 174.420 um notch, 206,495 um2 | `runs/utilization.rst` |
| SLVT share | <= 25% of cells | 11.99% of 177,348 cells (final slice and final top) | `runs/top_second_pass.rst` |
| Insertion delay, pin to flop | <= 595 ps | 635.9 ps at SS, flat on the final top (miss) | `runs/top_second_pass.rst` |
| Skew: block / slice / slice pins | 100 / 80 / 25 ps | final top, flat, SS: block 221.4 ps (miss), each slice 45.5 ps, slice pins 31.6 ps (miss) | `runs/top_second_pass.rst` |
| Top registers against slice flops | aligned | every group's mean within 21 ps at SS, 23 ps at FF (tree stage) | `runs/top_second_pass.rst` |
| Idle standard-cell power | <= 15% of full load | 6.5% (4.179 of 64.776 mW, final netlists of both levels) | `runs/top_second_pass.rst` |
| Static IR drop | slice 1.0%, top 2.0% | slice 0.554%; top VDD 1.98%, VSS 1.93% (sign-off of the final top) | `runs/slice_signoff.rst`, `runs/top_second_pass.rst` |
| DRC, LVS, antennas | clean | slice: DRC and LVS pass; top: LVS passes, DRC 2 M5.AUX.3 markers at S1's clock pin, 0 router and antenna violations, sign-off's routing check passes (miss on DRC) | `runs/slice_signoff.rst`, `runs/top_second_pass.rst` |
| Flat timing, SS and FF, both modes | >= 0 | final top: func setup -12.01 ps (SS), hold -1.14 ps (FF); shift setup +44.96 ps (SS) (miss) | `runs/top_second_pass.rst` |
| Scan shift through every chain | all chains pass | final slice passes; final top passes (22 chains, 28,685 flops) | `runs/scan_shift.rst`, `runs/top_second_pass.rst` |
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
| `formal/` | SBY refinement proof of the accumulator |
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
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level, then `make checks` |
| `make checks` | the project's own checks on the final databases: scan shift, four-state reset, flat timing in both modes at SS and FF, the clock report, SLVT share, utilization and channels, idle power |
| `make slice_gds slice_views` | the slice to GDS and its views for the top (LEF, Liberty per corner in a session each, register latency) |
| `make top_gds` | the top to GDS on the slice's views |
| `make formal` | the accumulator proof, and the run that must fail with forwarding cut |
| `make cases` | regenerates `tests/cases/` from the model |

Every stage is remade when the content of its inputs changes, not their
dates, so a checkout laid anew over an existing build folder redoes only
what changed.
