#!/usr/bin/env python3
# ============================================================================
# clock_report.py
# Planned and measured core clock arrivals
# ============================================================================

import argparse
import csv
import glob
import os
import re
import sys

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ("SS", "FF")


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Clock report from the func-mode flat timing runs at SS and FF. The limit options "
                    "exist to show the report failing, e.g. --pin-spread-limit 0.")
    parser.add_argument("--ss", required=True, help="results.tsv of flat_timing.py, func mode, SS")
    parser.add_argument("--ff", required=True, help="results.tsv of flat_timing.py, func mode, FF")
    parser.add_argument("--plan", required=True, help="CSV with point,planned_ss_ps,planned_ff_ps")
    parser.add_argument("--out", required=True, help="text report to write")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--slices", nargs="*", default=["u_slice%d" % i for i in range(4)],
                        help="slice instances; none for a slice timed alone")
    parser.add_argument("--slot-gates", nargs="*", default=["u_slot_gate%d" % i for i in range(4)])
    parser.add_argument("--sdc", nargs="*",
                        default=sorted(glob.glob(os.path.join(PROJECT_DIR, "constraints", "*.sdc"))))
    parser.add_argument("--insertion-limit", type=float, default=595.0)
    parser.add_argument("--block-skew-limit", type=float, default=100.0)
    parser.add_argument("--slice-skew-limit", type=float, default=80.0)
    parser.add_argument("--pin-spread-limit", type=float, default=25.0)
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Measured arrivals
# ----------------------------------------------------------------------------
def read_arrivals(path, clock, failures):
    arrivals = {"register": {}, "macro_clock": {}, "gate_clock": {}, "gate_output": {}, "block_clock": {},
                "clock_port_load": {}}
    missing = set()
    if not os.path.isfile(path):
        failures.append("missing input %s" % path)
        return arrivals, missing
    rows = [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]
    if not rows or rows[-1][0] != "end":
        failures.append("%s is incomplete" % path)
    for row in rows:
        kind = row[0]
        if kind == "missing_block_clock":
            missing.add(row[1])
        if kind not in arrivals:
            continue
        if len(row) < 5:
            failures.append("%s: short row %s" % (path, " ".join(row)))
            continue
        pin, clocks, early, late = row[1:5]
        label = row[5] if len(row) > 5 else ""
        if clock not in clocks.split(","):
            if kind == "block_clock":
                missing.add(label)
            continue
        try:
            mean = (float(early) + float(late)) / 2
        except ValueError:
            if kind == "block_clock":
                missing.add(label)
            continue
        arrivals[kind][pin] = (mean, label)
    return arrivals, missing


def spread(values):
    return max(values) - min(values) if values else None


def measure(arrivals, missing, clock, slices, slot_gates):
    registers = arrivals["register"]
    figures = {"points": {}, "gates": {}, "groups": {}}
    all_flops = [mean for mean, _ in registers.values()]
    figures["all"] = all_flops

    top_flops = [mean for pin, (mean, _) in registers.items()
                 if not any(pin.startswith(path + "/") for path in slices)]
    if slices:
        figures["groups"]["top_flops"] = top_flops
        inside = []
        for index, path in enumerate(slices):
            flops = [mean for pin, (mean, _) in registers.items() if pin.startswith(path + "/")]
            figures["groups"]["slice_flops%d" % index] = flops
            inside += flops
        figures["groups"]["slice_flops"] = inside
    else:
        figures["groups"]["slice_flops"] = all_flops

    for name, values in figures["groups"].items():
        if values:
            figures["points"][name] = sum(values) / len(values)

    for index, path in enumerate(slices):
        label = "%s/%s" % (path, clock)
        loads = [mean for mean, tag in arrivals["block_clock"].values() if tag == label]
        if loads and label not in missing:
            figures["points"]["slot_pin%d" % index] = sum(loads) / len(loads)

    # A clock_gate wrapper holds its ICG as u_icg, which is dropped from the
    # name; a wrapper with several ICGs keeps each one's own name.
    for kind, side in (("gate_clock", "clock"), ("gate_output", "output")):
        for pin, (mean, _) in sorted(arrivals[kind].items()):
            instance = re.sub(r"/u_icg$", "", pin.rsplit("/", 1)[0])
            figures["gates"].setdefault(instance, {})[side] = mean
    for index, gate in enumerate(slot_gates):
        if "clock" in figures["gates"].get(gate, {}):
            figures["points"]["slot_gate%d" % index] = figures["gates"][gate]["clock"]
        if "output" in figures["gates"].get(gate, {}):
            figures["points"]["slot_gate_out%d" % index] = figures["gates"][gate]["output"]
    for gate, pins in figures["gates"].items():
        if gate in slot_gates or any(gate.startswith(path + "/") for path in slices):
            continue
        for side, mean in pins.items():
            figures["points"]["%s %s" % (gate, side)] = mean

    figures["macros"] = [mean for mean, _ in arrivals["macro_clock"].values()]
    loads = [mean for mean, _ in arrivals["clock_port_load"].values()]
    if loads:
        figures["port_loads"] = sum(loads) / len(loads)
    return figures


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
def read_plan(path, failures):
    plan = {}
    if not os.path.isfile(path):
        failures.append("missing plan %s" % path)
        return plan
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None or not {"point", "planned_ss_ps", "planned_ff_ps"} <= set(reader.fieldnames):
            failures.append("%s lacks the columns point, planned_ss_ps, planned_ff_ps" % path)
            return plan
        for row in reader:
            try:
                plan[row["point"].strip()] = {"SS": float(row["planned_ss_ps"]), "FF": float(row["planned_ff_ps"])}
            except (TypeError, ValueError):
                failures.append("%s: unreadable row %s" % (path, row))
    return plan


def clock_slew_limited(sdc_files, failures):
    limited = []
    for path in sdc_files:
        if not os.path.isfile(path):
            failures.append("missing SDC %s" % path)
            continue
        for number, line in enumerate(open(path), 1):
            if re.match(r"\s*set_max_transition\b", line) and "-clock_path" in line:
                limited.append("%s:%d" % (os.path.relpath(path, PROJECT_DIR), number))
    return limited


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def cell(value):
    return "%.1f" % value if value is not None else "-"


def count(failures):
    return "%d problem%s" % (len(failures), "" if len(failures) == 1 else "s")


def main():
    arguments = parse_arguments()
    failures = []
    slices = arguments.slices
    slot_gates = arguments.slot_gates if slices else []

    figures = {}
    for corner, path in zip(CORNERS, (arguments.ss, arguments.ff)):
        arrivals, missing = read_arrivals(path, arguments.clock, failures)
        figures[corner] = measure(arrivals, missing, arguments.clock, slices, slot_gates)
    plan = read_plan(arguments.plan, failures)

    if slices:
        expected = []
        for index in range(len(slices)):
            if index < len(slot_gates):
                expected += ["slot_gate%d" % index, "slot_gate_out%d" % index]
            expected += ["slot_pin%d" % index, "slice_flops%d" % index]
        expected += ["top_flops", "slice_flops"]
        planned_needed = (["slot_gate%d" % i for i in range(len(slot_gates))] +
                          ["slot_pin%d" % i for i in range(len(slices))] + ["top_flops"])
    else:
        expected = ["slice_flops"]
        planned_needed = ["slice_flops"]

    lines = ["Clock report of %s, func mode" % arguments.clock, ""]
    lines.append("Arrivals are the mean of the early and late arrival of the rising edge (5% OCV derates),")
    lines.append("in ps from the clock edge at the %s port, and include the SDC's driving cell at the port." %
                 arguments.clock)
    lines.append("Planned arrivals from %s." % os.path.relpath(os.path.abspath(arguments.plan), PROJECT_DIR))
    lines.append("")

    # Planned against measured
    header = "%-34s %10s %10s %8s %10s %10s %8s" % ("Point", "Plan SS", "SS", "Delta", "Plan FF", "FF", "Delta")
    lines += [header, "-" * len(header)]
    rows = list(expected)
    for corner in CORNERS:
        rows += [name for name in sorted(figures[corner]["points"]) if name not in rows]
    rows += [name for name in plan if name not in rows]
    for name in rows:
        fields = []
        for corner in CORNERS:
            planned = plan.get(name, {}).get(corner)
            measured = figures[corner]["points"].get(name)
            delta = measured - planned if planned is not None and measured is not None else None
            fields += [cell(planned), cell(measured), cell(delta)]
            if measured is None and (name in expected or name in plan):
                failures.append("%s: no measured arrival of %s" % (corner, name))
        lines.append("%-34s %10s %10s %8s %10s %10s %8s" % tuple([name] + fields))
    for name in planned_needed:
        if name not in plan:
            failures.append("plan has no row %s" % name)
    lines.append("")
    if slices:
        lines.append("Slot gate points are the gate's clock input (slot_gateN) and output (slot_gate_outN).")
        lines.append("A slot pin stands for the leaf clock inputs right behind the slice's %s pin." % arguments.clock)
        lines.append("")

    # Flop groups
    header = "%-34s %8s %10s %10s %10s %10s" % ("Flops", "Corner", "Count", "Min", "Mean", "Max")
    lines += [header, "-" * len(header)]
    for corner in CORNERS:
        for name, values in sorted(figures[corner]["groups"].items()):
            if not values:
                failures.append("%s: no %s flops in %s" % (corner, arguments.clock, name))
                lines.append("%-34s %8s %10d %10s %10s %10s" % (name, corner, 0, "-", "-", "-"))
                continue
            lines.append("%-34s %8s %10d %10.1f %10.1f %10.1f" % (name, corner, len(values), min(values),
                                                                  sum(values) / len(values), max(values)))
        macros = figures[corner]["macros"]
        if macros:
            lines.append("%-34s %8s %10d %10.1f %10.1f %10.1f" % ("SRAM clock pins (no limit)", corner, len(macros),
                                                                  min(macros), sum(macros) / len(macros), max(macros)))
        if "port_loads" in figures[corner]:
            lines.append("%-34s %8s %10s %10s %10.1f %10s" % ("port to first buffers", corner, "", "",
                                                              figures[corner]["port_loads"], ""))
    lines.append("")

    # Targets
    targets = [("Insertion delay, pin to flop", arguments.insertion_limit,
                {c: max(figures[c]["all"]) if figures[c]["all"] else None for c in CORNERS}),
               ("Skew across the block", arguments.block_skew_limit,
                {c: spread(figures[c]["all"]) for c in CORNERS})]
    group_names = ["slice_flops%d" % i for i in range(len(slices))] if slices else ["slice_flops"]
    for index, name in enumerate(group_names):
        title = "Skew within %s" % (slices[index] if slices else "the slice")
        targets.append((title, arguments.slice_skew_limit,
                        {c: spread(figures[c]["groups"].get(name, [])) for c in CORNERS}))
    if slices:
        targets.append(("Spread of the slice clock pins", arguments.pin_spread_limit,
                        {c: spread([figures[c]["points"][p] for p in figures[c]["points"]
                                    if re.match(r"slot_pin\d+$", p)])
                         if all("slot_pin%d" % i in figures[c]["points"] for i in range(len(slices))) else None
                         for c in CORNERS}))
    header = "%-34s %10s %10s %10s %8s" % ("Target", "Limit", "SS", "FF", "Result")
    lines += [header, "-" * len(header)]
    worst = {}
    for title, limit, values in targets:
        over = [c for c in CORNERS if values[c] is None or values[c] > limit]
        result = "fail" if over else "pass"
        for corner in over:
            failures.append("%s: %s %s ps, limit %.0f ps" % (corner, title.lower(), cell(values[corner]), limit))
        known = [v for v in values.values() if v is not None]
        worst[title] = max(known) if known else None
        lines.append("%-34s %10.0f %10s %10s %8s" % (title, limit, cell(values["SS"]), cell(values["FF"]), result))
    lines.append("")

    limited = clock_slew_limited(arguments.sdc, failures)
    if limited:
        failures.append("the SDC limits clock-path slew (%s), which this report does not measure"
                        % ", ".join(limited))
    else:
        lines.append("No SDC limits the slew on clock paths, so clock-pin slew is not reported.")
        lines.append("")

    for failure in failures:
        lines.append("  " + failure)
    figure = "insertion %s ps, block skew %s ps" % (cell(worst["Insertion delay, pin to flop"]),
                                                   cell(worst["Skew across the block"]))
    if slices:
        figure += ", pin spread %s ps" % cell(worst["Spread of the slice clock pins"])
    verdict = ("FAIL clock_report: %s, %s" % (figure, count(failures)) if failures
               else "PASS clock_report: %s" % figure)
    lines.append(verdict)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
