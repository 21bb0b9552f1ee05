# Rockjumper-FPP

Rockjumper-FPP is the four-slice frame preprocessor of a photon-counting
X-ray detector concentrator. It takes the counter data of eight 32 x 32-pixel
readout chips over four 64-bit links, rotates each chip tile by 0, 90, 180
or 270 degrees through skewed SRAM banks, accumulates frames or concatenates
low and high readouts in place, and sends the low-threshold and
high-threshold images to the DMA over two 256-bit AXI4-Stream outputs. It is
built in ASAP7 for a 1.0 GHz core clock, as one slice hardened once and
placed four times in an L-shaped top, with 48 SRAM macros.

![Final top, final-round build of fb6bdc9](runs/rockjumper_top_final.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review record is `doc/design_review.rst`, the
notes for chip integration are in `doc/integration.rst`, the clock report
is `doc/clock_report.rst`, and the release notes are
`doc/release_notes.rst`.

## Status

Release 1.1 **does not rebuild to SIGNOFF PASS**. One `make signoff
SIGNOFF_ARGS=--record` of its commit `52c984d` from an empty build folder
(27 December 21:43 to 28 December 03:10 UTC) gave SIGNOFF PASS for the
slice, with every figure equal to the record, but SIGNOFF FAIL for the top
on `slack` and `record`: hold at FF -14.22 ps in both modes on two
endpoints, a low FIFO register into its SRAM's data pin, and `make checks`
10 of 12 on the same endpoints (`runs/ninth_pass.rst`, section 1). The
top's layout did not repeat, from global route on, the build that
release 1.1's record came from. `signoff/pending` listed these misses
until `5f3f3fb`, whose rebuild from empty passed both levels (below).

The work since release 1.1 is aimed at a flow that ends clean whatever
route it takes, and that repeats (`runs/ninth_pass.rst`):

- Stage `5_6_close` (`flow/rockjumper/eco_close.tcl`) is the last to
  change the layout. It repairs hold with delay cells in front of the
  endpoints still under 10 ps, setup, slew and hold with threshold swaps,
  and routes again only the nets of new cells and of the registers that
  they feed. A check of each mode's own
  SDC at SS and FF (`flow/rockjumper/close_check.tcl`) then stops the
  build unless setup and hold keep 5 ps and no pin breaks a slew or
  capacitance limit.
- The hold round gives the FIFO banks' data pins 30 ps more hold margin.
  Two of them were the rebuild's only misses: their view is typical only,
  their clock comes 58 ps after the write registers', and setup there has
  466 ps or more to spare.
- The tree stage holds the trunk's cells through `optimize_mirroring`,
  which set eight stacked trunk pads differently in two builds from one
  database. With them held, the tree stage and global route repeat.
- The top's hand-off Liberty views carry clock tree paths that include
  the slices' own trees, and `make handoff` holds every view of both
  levels to flat arrivals (`runs/handoff_views.rst`).
- Flat timing reads the top's hand-off SDC of each mode whole, and reads
  each slice's parasitics once (`runs/handoff_sdc.rst`).

One `make signoff SIGNOFF_ARGS=--record` of commit `5f3f3fb` from an
empty build folder (28 December, 08:24 to 12:57 UTC) gave SIGNOFF PASS
for the slice (28 checks, every figure equal to the record) and for the
top (29 checks: setup +24.9 ps at SS, hold +10.8 ps at FF), the first
from-empty rebuild to pass both levels. Its closing round put in two
delay cells and its incremental route ended clean. `make checks` passed
8 of 12: the four flat timing runs passed their timing but failed on a
sampled net that the flat read rightly joins to a slice net, a fault of
the check that `f6debbb` fixes (`runs/tenth_pass.rst`, sections 1 and
2). That run is therefore not a release. The rebuild of `f6debbb` from
an empty build folder was started at 14:56 UTC on 28 December and is the
candidate for release 1.2.

The figures below are those of release 1.1's record. One `make signoff
SIGNOFF_ARGS=--record` of commit `fb6bdc9` gave SIGNOFF PASS for the slice
(28 checks) and for the top (29 checks), and `make checks` passed all
twelve of the project's own checks (`runs/eighth_pass.rst`, sections 5, 6
and 8). That run used the release 1.0 rebuild's build folder: the slice and
the top up to the setup round were kept as the rebuild of `c47e7a1` had
made them, since their inputs are unchanged, and the top's final round,
which had run from the same script at the same thread count, was copied
in. Only the stages after it ran. It is therefore a trial, not a sign-off
of the release.

The final round (`flow/rockjumper/eco_final.tcl`) is the stage that
closed the release's three misses: it resizes cells on the stream outputs'
paths, moves one hold buffer that broke the slew limit, adds a `VDD` and a
`VSS` M7 strap over each slice's middle, and routes every signal net again
on its kept guides (`runs/eighth_pass.rst`, sections 1 to 4). Flat timing
counts its budgets from the same reference register as sign-off, and
leaves out the slices' reset budget, which holds only for the slice's
timing view (`runs/handoff_sdc.rst`).

Stage `5_5_pins` makes the final round's straps supply pins of the
layout, so that the hand-off LEF offers the chip the feed points that
sign-off's drop assumes.

RTL freeze was declared before the first full pass, and later RTL changes
need a reason from a report, a review or a failing test. Two were made,
each on the first pass's sign-off reports (`runs/top_second_pass.rst`,
section 1): the stream FIFO's third output register and the collector's
pair-select copies, each a register module of its own since the third
pass (`runs/top_third_pass.rst`, section 1). The slice's RTL is unchanged.

The targets of the requirements are listed below against what was
measured. Unless a row names another run, every figure comes from the
final-round build of commit `fb6bdc9`: its sign-off reports at both levels
and its `make checks` (`runs/eighth_pass.rst`, sections 5, 6 and 8). The
slice's figures are those of the release rebuild of `c47e7a1`, which this
run signed off again unchanged.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, slice | WNS >= 0 | +61.8 ps, every mode and corner (sign-off) | final-round build |
| Core clock, setup at SS with 5% OCV, top | WNS >= 0 | +16.2 ps on `axis_high_tdata[46]`, every mode and corner (sign-off) | final-round build |
| Hold at SS and FF, slice | >= 0 | +7.1 ps at FF (sign-off) | final-round build |
| Hold at SS and FF, top | >= 0 | +37.8 ps at SS, +10.3 ps at FF (sign-off) | final-round build |
| Slew, capacitance, fanout, slice | Liberty and SDC limits | pass (sign-off) | final-round build |
| Slew, capacitance, fanout, top | Liberty and SDC limits | pass (sign-off); worst slew 317 ps against 320 ps at SS | final-round build |
| Sustained workload, words lost | 0 | 0 | bench `test=workload` |
| Readout, beats per 1000 cycles | >= 1000 | 1000 | bench `test=workload` |
| Testbench | every run passes | every run on RTL and on the final netlists (bench and gatesim checks, both levels) | final-round build |
| Coverage, lines / branches | 90% / 90% | top 99.5% / 99.4%, slice 99.1% / 99.3% | final-round build |
| Mutants (all / control) | 85% / 70% | top 93.3% / 95%, slice 90% / 95%; the top's survivors are argued in `runs/mutants.rst` (25 proved equivalent at the ports, 21 and 107 seen only in behaviour that the documents leave open) | final-round build, `runs/mutants.rst` |
| Accumulator forwarding | proved | k-induction passes at 16 and 8 adders; fails with forwarding cut | `make formal` |
| Stream FIFO registered pop | same ports and bank accesses as before | proved, 2-induction on z3 | `make formal_fifo` |
| Mutant 25 of the top (run angle bit) | equal at the slice's ports | proved: control 1-induction on z3, reader by EQY; bit 0 fails both | `make formal_mutants` |
| Cells | slice 50,000, top 30,000 (synthesized) | slice 29,053, top 29,392 | final-round build |
| Slice utilization | 53% routed | 53.11% | final-round build |
| Channels between slices | <= 12 um | 11.880 um (widest pair) | final-round build |
| Die outline | L with a quarter notch, box <= 273,400 um2 | 782.784 x 346.680 um box (271,376 um2), 391.392 x 173.340 um notch | final-round build |
| SLVT share | <= 25% of cells | 11.79% of 182,565 cells | final-round build |
| Insertion delay, pin to flop | <= 595 ps | 518.1 ps at SS, 337.5 ps at FF (flat) | final-round build, `doc/clock_report.rst` |
| Skew: block / slice / slice pins | 100 / 80 / 25 ps | block 86.6 ps at SS and 57.2 ps at FF, each slice 51.0 ps, slice pins 12.1 ps at SS and 11.3 ps at FF (flat) | final-round build, `doc/clock_report.rst` |
| Idle standard-cell power | <= 15% of full load | 6.4% (4.129 of 64.613 mW) | final-round build |
| Static IR drop | slice 1.0%, top 2.0% | slice 0.437%; top `VDD` 1.492%, `VSS` 1.409% | final-round build |
| DRC, LVS, antennas | clean | DRC and LVS pass at both levels; the kit has no antenna rules | final-round build |
| Flat timing, SS and FF, both modes | >= 0 | func setup +15.46 ps at SS, hold +7.24 ps at FF; shift setup +69.60 ps at SS, hold +7.24 ps at FF | final-round build |
| Scan shift through every chain | all chains pass | 5 and 22 chains, 5,185 and 28,717 flops | final-round build |
| Four-state reset, control outputs | no X | pass at both levels | final-round build |

The project's own checks stand in for the targets that `signoff` does not
measure, and run on the final netlists through `make checks`. Clock-pin
slew is not checked by an own script, because no SDC limits slew on clock
paths; sign-off's clocks check limits it at 60 ps and passes.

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
| `make signoff SIGNOFF_ARGS=--record` | the same, with both sign-off runs writing their figures to `runs/signoff.csv`, for a rebuild whose figures become the record |
| `make checks` | the project's own checks on the final databases: scan shift, four-state reset, flat timing in both modes at SS and FF, the clock report, SLVT share, utilization and channels, idle power |
| `make slice_gds slice_views` | the slice to GDS and its views for the top (LEF, Liberty per corner in a session each, register latency) |
| `make top_gds` | the top to GDS on the slice's views, through the closing round and its check of each mode (`make top_close`) |
| `make handoff` | the hand-off views of both levels under `build/handoff` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode), each read back and checked, with every Liberty view's clock tree paths held to undriven flat arrivals at its corner |
| `make formal` | the accumulator proof, and the run that must fail with forwarding cut |
| `make formal_fifo` | the stream FIFO against its module from before the registered pop |
| `make formal_mutants` | surviving mutants of the top against the real RTL, with the runs that must fail |
| `make cases` | regenerates `tests/cases/` from the model |

Every stage is remade when the content of its inputs changes, not their
dates, so a checkout laid anew over an existing build folder redoes only
what changed.
