# Rockjumper-FPP

Rockjumper-FPP is the four-slice frame preprocessor of a photon-counting
X-ray detector concentrator. It takes the counter data of eight 32 x 32-pixel
readout chips over four 64-bit links, rotates each chip tile by 0, 90, 180
or 270 degrees through skewed SRAM banks, accumulates frames or concatenates
low and high readouts in place, and sends the low-threshold and
high-threshold images to the DMA over two 256-bit AXI4-Stream outputs. It is
built in ASAP7 for a 1.0 GHz core clock, as one slice hardened once and
placed four times in an L-shaped top, with 48 SRAM macros.

![Final top, release build of f6debbb](runs/rockjumper_top_final.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review record is `doc/design_review.rst`, the
notes for chip integration are in `doc/integration.rst`, the clock report
is `doc/clock_report.rst`, and the release notes are
`doc/release_notes.rst`.

## Status

The RTL at this commit mends five faults of release 1.2's function
(`runs/eleventh_pass.rst`, section 1) and a race of the first mend, in
which a second `APPLY` near the leading slice's start of the first target
window gave that window two configurations (`runs/fourteenth_pass.rst`,
section 1). It is not signed off: no from-empty `make signoff` of it has
ended.

A from-empty `make signoff` of commit `67f9090`, whose RTL and
constraints are this commit's, ran on two other machines and reached the
top's sign-off, which failed port skew at SS, TT and FF and two record
figures (`runs/seventeenth_pass.rst`). This commit's flow differs from
that one in five steps, none of them yet through a from-empty build:

- The tree stage brings early port registers to their clock's mean
  (`flow/rockjumper/port_registers.tcl`): a scan chain's end trades
  places with a flop near the mean, and other early port registers get
  clock buffers of their own.
- The tree stage also splits a register clock net whose clock pins see
  more than 50 ps of slew at SS with placement parasitics
  (`flow/rockjumper/clock_tree.tcl`).
- A detailed route of the top's ECO rounds that stops on DRT-0218 (a
  guide apart from its net's pins) runs again on a fresh global route of
  the whole top (`flow/rockjumper/eco_common.tcl`).
- The slew round and the closing round take the two changes for slew
  named below.

A trial here took the head's flow, without the split rule, from detailed
route towards the final layout (`runs/eighteenth_pass.rst`):

- Its ECO round stopped on DRT-0218 and ended through the fallback.
- Sign-off's `clocks` check on the ECO round's database passed every
  port skew item at SS, TT and FF. It failed clock-pin slew at TT: 62.1
  ps against 60 ps on 7 sequencer registers of one leaf net, whose
  buffer stands 40 um from them. The split rule answers this: on the
  trial's placement it brought the worst register clock pin to 40.3 ps
  at SS in the tree stage. It has been run only through detailed
  route, where setup read -41.2 ps against +1.1 ps without it (cause
  not isolated).
- The trial stopped at the closing round's check, with setup +20.0 ps at
  SS and hold +10.3 ps at FF, on three pins over the 320 ps slew limit
  at SS (382.4, 344.7 and 326.2 ps). The slew round now gives the next
  drive to the drivers of the two pins that it left
  (`flow/rockjumper/eco_final.tcl`), and the closing round's hold swap no
  longer slows a driver whose net is already near the limit, which made
  the third (`flow/rockjumper/eco_close.tcl`). Copies of the two rounds
  on the trial's databases made those changes; neither has been through
  a route.

The record figures, 3,036 excepted endpoints against release 1.2's 3,020
(the restart mend's eight new registers under `core_rst_n`'s two
exceptions in shift mode) and 824,070 um of wire against 806,174 um, are
rows of `signoff/pending`. `runs/signoff.csv` holds release 1.2's figures
until a from-empty `make signoff SIGNOFF_ARGS=--record` of one commit,
run with those rows removed, renews them. `make ci` also runs the bench
at 16 accumulate adders per slice, the only runs that reach the
accumulator's code for that count.

On this machine a from-empty build reaches the end of the top's closing
round only after about 7 h, before the final stage, the GDS and
the top's sign-off (`runs/eighteenth_pass.rst`, section 4), so it does not
end within a session here.
The last layout that finished and was signed off is release 1.2's, of
commit `f6debbb`. The delivered databases and every figure below are that
layout's, and its RTL carries the five faults listed in the release notes.
The post-route scripts of that layout that the current flow no longer
runs, its hold round and its final round, are kept in
`flow/release_1.2/`, outside the build and CI; they run in the flow of
commit `f6debbb`.

Release 1.2 is signed off. One `make signoff SIGNOFF_ARGS=--record` of
commit `f6debbb`, in a fresh clone with an empty build folder and nothing
beside the checkout, ran from 14:56 to 19:27 UTC on 28 December (4 h 31 min
at 12 threads) and ended `signoff: 3 passed, 0 failed`: SIGNOFF PASS for
the slice (28 checks) and for the top (29 checks), and `make checks` 12
of 12 (`runs/tenth_pass.rst`, section 3). `make handoff` ran in the same
build folder once the layout was complete, beside the top's sign-off
(18:23 to 18:34 UTC), and wrote, read back and checked every view of
both levels: HANDOFF PASS at both. The release commit differs from
`f6debbb` only in documents, run records and `scripts/views_table.py`,
which writes a table of the integration notes; among the records are the
files that the run wrote or that were generated from it
(`runs/signoff.csv`, the clock report, section 9 of the integration
notes and the layout picture). The flow reads none of them.
Its `signoff/pending` was empty. The target of about 115,000 placed cells
is not met (table below).

The rebuild repeated, database for database, the from-empty rebuild of
`5f3f3fb` run earlier that day: every stage database of both levels, from
synthesis to `6_final.odb`, was byte-identical between the two builds,
and the final GDS and SPEF differed only in their date stamps
(`runs/tenth_pass.rst`, section 3). That earlier rebuild also passed
sign-off at both levels, but `make checks` failed 8 of 12 on a fault of
flat timing's net sample, which `f6debbb` fixes (section 2 there).

Release 1.1 did not rebuild to SIGNOFF PASS: its commit `52c984d`, rebuilt
from empty, failed the top on hold at FF (-14.22 ps, a low FIFO register
into its SRAM's data pin; `runs/ninth_pass.rst`, section 1), since its
record came from a build folder carried over from the 1.0 rebuild. The
changes of release 1.2 make the flow end clean and repeat:

- Stage `5_6_close` (`flow/rockjumper/eco_close.tcl`) is the last to
  change the layout. It repairs hold with delay cells in front of the
  endpoints still under 10 ps, setup, slew and hold with threshold swaps,
  and routes again only the nets of new cells and of the registers that
  they feed. A check of each mode's own SDC at SS and FF
  (`flow/rockjumper/close_check.tcl`) then stops the build unless setup
  and hold keep 5 ps and no pin breaks a slew or capacitance limit. In
  the release build it put in two delay cells and took hold at FF from
  +6.7 ps to +10.8 ps.
- The hold round gives the FIFO banks' data pins 30 ps more hold margin.
  Two of them were the 1.1 rebuild's only misses: their view is typical
  only, their clock comes 58 ps after the write registers', and setup
  there has 466 ps or more to spare.
- The tree stage holds the trunk's cells through `optimize_mirroring`,
  which set eight stacked trunk pads differently in two builds from one
  database. With them held, the whole flow repeats.
- The top's hand-off Liberty views carry clock tree paths that include
  the slices' own trees, and `make handoff` holds every view of both
  levels to flat arrivals (`runs/handoff_views.rst`).
- Flat timing reads the top's hand-off SDC of each mode whole, and reads
  each slice's parasitics once (`runs/handoff_sdc.rst`).

Open: when the closing round must put in hundreds of delay cells, its
incremental route stops on DRT-1231 at an untouched register's `SE` pin;
its fallback, a full reroute, starts but has not been seen to end in the
stage (`runs/tenth_pass.rst`, sections 4 and 6). The release build
needed two delay cells and met no such error.

The flow after release 1.2 routes the top's signal nets again once after
detailed route instead of three times, and the slice's not at all when
its repair only swaps thresholds (`runs/thirteenth_pass.rst`):

- The top's ECO round (`flow/rockjumper/eco_route.tcl`) repairs slew,
  setup with a 20 ps margin, hold with the hold round's margins (25 ps,
  20 ps more on the rx clocks and 30 ps more on the FIFO banks' data
  pins) and slew again, and then routes every signal net on its kept
  guides. The separate hold round, which routed the whole top a second
  time, is gone.
- The setup round (`flow/rockjumper/eco_setup.tcl`) swaps thresholds
  only. The slew round (`flow/rockjumper/eco_final.tcl`) moves hold
  buffers over the slew limit and upsizes their drivers, and routes only
  the nets that it changed; with nothing to change it passes the layout
  through.
- The `VDD` and `VSS` M7 straps over each slice's middle are drawn with
  the top's power grid (`flow/rockjumper/pdn.tcl`), before placement,
  instead of in the final round after routing. Stage `5_5_pins` makes
  them supply pins of the layout, so that the hand-off LEF offers the
  chip the feed points that sign-off's drop assumes.
- The slice's ECO stage (`flow/eco_route.tcl`) keeps every wire when its
  repair changes only threshold voltages (the kit's threshold variants
  share outlines and pins), and routes every signal net again otherwise.

Flat timing counts its budgets from the same reference register as
sign-off, and leaves out the slices' reset budget, which holds only for
the slice's timing view (`runs/handoff_sdc.rst`).

RTL freeze was declared before the first full pass, and later RTL changes
need a reason from a report, a review or a failing test. Four were made.
Two came from the first pass's sign-off reports (`runs/top_second_pass.rst`,
section 1): the stream FIFO's third output register and the collector's
pair-select copies, each a register module of its own since the third
pass (`runs/top_third_pass.rst`, section 1). The third mends five faults
of release 1.2's function in the slice, the sequencer and the APB bridge
(`runs/eleventh_pass.rst`, section 1), and the fourth a race of the first
of those mends in the sequencer (`runs/fourteenth_pass.rst`, section 1),
each with a bench run that failed before the mend. The mended RTL is laid
out again by the regular flow, and every layout change is a stage of the
flow.

The targets of the requirements are listed below against what was
measured. Unless a row names another run, every figure comes from the
release build of `f6debbb`: its sign-off reports at both levels and its
`make checks` (`runs/tenth_pass.rst`, section 3).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, slice | WNS >= 0 | +61.8 ps, every mode and corner (sign-off) | release build |
| Core clock, setup at SS with 5% OCV, top | WNS >= 0 | +24.9 ps on `axis_high_tdata[149]`, every mode and corner (sign-off) | release build |
| Hold at SS and FF, slice | >= 0 | +7.1 ps at FF (sign-off) | release build |
| Hold at SS and FF, top | >= 0 | +38.2 ps at SS, +10.8 ps at FF (sign-off) | release build |
| Slew, capacitance, fanout, slice | Liberty and SDC limits | pass (sign-off) | release build |
| Slew, capacitance, fanout, top | Liberty and SDC limits | pass (sign-off); worst slew 318 ps against 320 ps at SS | release build |
| Sustained workload, words lost | 0 | 0 | bench `test=workload` |
| Readout, beats per 1000 cycles | >= 1000 | 1000 | bench `test=workload` |
| Testbench | every run passes | every run on RTL and on the final netlists (bench and gatesim checks, both levels) | release build |
| Coverage, lines / branches | 90% / 90% | top 99.5% / 99.4%, slice 99.1% / 99.3% | release build |
| Mutants (all / control) | 85% / 70% | top 93.3% / 95%, slice 90% / 95%; the top's survivors are argued in `runs/mutants.rst` (25 proved equivalent at the ports, 21 and 107 seen only in behaviour that the documents leave open) | release build, `runs/mutants.rst` |
| Accumulator forwarding | proved | k-induction passes at 16 and 8 adders; fails with forwarding cut | `make formal` |
| Stream FIFO registered pop | same ports and bank accesses as before | proved, 2-induction on z3 | `make formal_fifo` |
| Mutant 25 of the top (run angle bit) | equal at the slice's ports | proved: control 1-induction on z3, reader by EQY; bit 0 fails both | `make formal_mutants` |
| Mutant 99 of the top (closed-entry flag reset) | equal at the top's ports | proved: slice control and sequencer, 1-induction on z3 each; both must-fail tasks fail | `make formal_mutants` |
| Cells | slice 50,000, top 30,000 (synthesized) | slice 29,053, top 29,392 (608 cells or 2.0% under its cap) | release build |
| Placed cells | about 115,000 | not met: 184,677 (61% over), counting the four slices and the top without fill, tap and decap cells | release build |
| Slice utilization | 53% routed | 53.11% | release build |
| Channels between slices | <= 12 um | 11.880 um (widest pair) | release build |
| Die outline | L with a quarter notch, box <= 273,400 um2 | 782.784 x 346.680 um box (271,376 um2), 391.392 x 173.340 um notch | release build |
| SLVT share | <= 25% of cells | 11.64% of 184,677 cells | release build |
| Insertion delay, pin to flop | <= 595 ps | 526.4 ps at SS, 344.4 ps at FF (flat) | release build, `doc/clock_report.rst` |
| Skew: block / slice / slice pins | 100 / 80 / 25 ps | block 94.1 ps at SS and 63.1 ps at FF, each slice 51.0 ps at SS, slice pins 14.0 ps at SS and 11.1 ps at FF (flat) | release build, `doc/clock_report.rst` |
| Idle standard-cell power | <= 15% of full load | 6.4% (4.139 of 64.863 mW) | release build |
| Static IR drop | slice 1.0%, top 2.0% | slice 0.437%; top `VDD` 1.492%, `VSS` 1.409% | release build |
| DRC, LVS, antennas | clean | DRC and LVS pass at both levels; the kit has no antenna rules | release build |
| Flat timing, SS and FF, both modes | >= 0 | func setup +25.10 ps at SS, hold +5.27 ps at FF; shift setup +83.52 ps at SS, hold +5.27 ps at FF | release build |
| Scan shift through every chain | all chains pass | 5 and 22 chains, 5,185 and 28,717 flops | release build |
| Four-state reset, control outputs | no X | pass at both levels | release build |

The project's own checks stand in for the targets that `signoff` does not
measure, and run on the final netlists through `make checks`. Clock-pin
slew is not checked by an own script, because no SDC limits slew on clock
paths; sign-off's clocks check limits it at 60 ps and passes.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench (twelve runs of the main bench, an idle run, and directed runs of the extra benches) |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/cases/` | expected images per run, generated by `model/make_cases.py` |
| `formal/` | SBY refinement proof of the accumulator, equivalence proofs of the stream FIFO and of two surviving mutants |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages; `flow/release_1.2/` holds release 1.2's post-route rounds that the current flow no longer runs |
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
| `make ci` | the test command: lock, design, bench, coverage and mutant checks at both levels, the bench's runs at 16 accumulate adders per slice (`make bench_adders16`), the slice flow through placement with its floorplan and constraint checks, and `signoff run --early` at both levels |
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
