#!/usr/bin/env python3
# ============================================================================
# clock_report.py
# Planned and measured clock arrivals
# ============================================================================

import argparse
import csv
import glob
import os
import re
import sys
import textwrap

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ("SS", "FF")
KINDS = ("register", "macro_clock", "gate_clock", "gate_output", "block_clock", "clock_port_load")
GATE_PINS = (("gate_clock", "CLK"), ("gate_output", "GCLK"))


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Clock report from the func-mode flat timing runs at SS and FF. The limit options "
                    "exist to show the report failing, e.g. --pin-spread-limit 0.")
    parser.add_argument("--ss", required=True, help="results.tsv of flat_timing.py, func mode, SS")
    parser.add_argument("--ff", required=True, help="results.tsv of flat_timing.py, func mode, FF")
    parser.add_argument("--plan", required=True, help="CSV with point,planned_ss_ps,planned_ff_ps")
    parser.add_argument("--out", required=True, help="text report to write")
    parser.add_argument("--rst", help="reStructuredText report to write as well")
    parser.add_argument("--run", help="name of the run that the results come from, for --rst")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--slices", nargs="*", default=["u_slice%d" % i for i in range(4)],
                        help="slice instances; none for a slice timed alone")
    parser.add_argument("--slot-gates", nargs="*", default=["u_slot_gate%d" % i for i in range(4)])
    parser.add_argument("--rx-clocks", nargs="*", default=["rx_clk%d" % i for i in range(4)])
    parser.add_argument("--apb-clocks", nargs="*", default=["apb_clk"])
    parser.add_argument("--sdc", nargs="*",
                        default=sorted(glob.glob(os.path.join(PROJECT_DIR, "constraints", "*.sdc"))))
    parser.add_argument("--insertion-limit", type=float, default=595.0)
    parser.add_argument("--block-skew-limit", type=float, default=100.0)
    parser.add_argument("--slice-skew-limit", type=float, default=80.0)
    parser.add_argument("--pin-spread-limit", type=float, default=25.0)
    arguments = parser.parse_args()
    if arguments.rst and not arguments.run:
        parser.error("--rst needs --run with the name of the run")
    return arguments


# ----------------------------------------------------------------------------
# Measured arrivals
# ----------------------------------------------------------------------------
# Every arrival row of every clock is kept with its clock list; the core
# clock's figures take their own clock's rows only.
def read_arrivals(path, failures):
    arrivals = {kind: {} for kind in KINDS}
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
        try:
            mean = (float(early) + float(late)) / 2
        except ValueError:
            if kind == "block_clock":
                missing.add(label)
            continue
        arrivals[kind][pin] = (mean, label, clocks.split(","))
    return arrivals, missing


def of_clock(arrivals, missing, clock):
    selected = {kind: {} for kind in KINDS}
    missing = set(missing)
    for kind, pins in arrivals.items():
        for pin, (mean, label, clocks) in pins.items():
            if clock in clocks:
                selected[kind][pin] = (mean, label)
            elif kind == "block_clock":
                missing.add(label)
    return selected, missing


def spread(values):
    return max(values) - min(values) if values else None


def inside(pin, slices):
    return any(pin.startswith(path + "/") for path in slices)


def measure(arrivals, missing, clock, slices, slot_gates):
    registers = arrivals["register"]
    figures = {"points": {}, "gates": {}, "groups": {}}
    all_flops = [mean for mean, _ in registers.values()]
    figures["all"] = all_flops

    top_flops = [mean for pin, (mean, _) in registers.items() if not inside(pin, slices)]
    if slices:
        figures["groups"]["top_flops"] = top_flops
        slice_flops = []
        for index, path in enumerate(slices):
            flops = [mean for pin, (mean, _) in registers.items() if pin.startswith(path + "/")]
            figures["groups"]["slice_flops%d" % index] = flops
            slice_flops += flops
        figures["groups"]["slice_flops"] = slice_flops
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

    # Slot gates by their wrapper, every other top gate by its pins
    for kind, side in GATE_PINS:
        for pin, (mean, _) in sorted(arrivals[kind].items()):
            instance = pin.rsplit("/", 1)[0]
            wrapper = re.sub(r"/u_icg$", "", instance)
            if wrapper in slot_gates:
                index = slot_gates.index(wrapper)
                figures["points"][("slot_gate%d" if side == "CLK" else "slot_gate_out%d") % index] = mean
            elif not inside(pin, slices):
                figures["gates"]["%s/%s" % (instance, side)] = mean
    figures["points"].update(figures["gates"])

    figures["macros"] = [mean for mean, _ in arrivals["macro_clock"].values()]
    loads = [mean for mean, _ in arrivals["clock_port_load"].values()]
    if loads:
        figures["port_loads"] = sum(loads) / len(loads)
    return figures


# The slices' gates are summarized by kind: the path inside the slice with
# indices and the wrapper's u_icg dropped.
def slice_gates(arrivals, slices):
    groups = {}
    for kind, side in GATE_PINS:
        for pin, (mean, _, clocks) in arrivals[kind].items():
            for index, path in enumerate(slices):
                if not pin.startswith(path + "/"):
                    continue
                instance = pin[len(path) + 1:].rsplit("/", 1)[0]
                gate = re.sub(r"\[\d+\]", "[*]", re.sub(r"/u_icg$", "", instance))
                key = (index, gate, side, ",".join(clocks))
                groups.setdefault(key, []).append(mean)
    return groups


def clock_registers(arrivals, clock):
    return [mean for mean, _, clocks in arrivals["register"].values() if clock in clocks]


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
            except (TypeError, ValueError, AttributeError):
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
# Formatting
# ----------------------------------------------------------------------------
def cell(value):
    return "%.1f" % value if value is not None else "-"


def count(failures):
    return "%d problem%s" % (len(failures), "" if len(failures) == 1 else "s")


def text_table(headers, rows, first_width=34):
    widths = [max([first_width] + [len(row[0]) for row in rows])] + [
        max([8, len(header)] + [len(row[column]) for row in rows]) for column, header in enumerate(headers) if column]
    line = lambda fields: " ".join(("%-*s" if column == 0 else "%*s") % (widths[column], field)
                                   for column, field in enumerate(fields)).rstrip()
    header = line(headers)
    return [header, "-" * len(header)] + [line(row) for row in rows]


# A blank first column continues the row above in a simple table, so it
# always holds a name. A lone "-" would start a bullet list, so a missing
# figure is left blank instead.
def rst_table(headers, rows):
    rows = [[row[0]] + ["" if field == "-" else field for field in row[1:]] for row in rows]
    widths = [max([len(header)] + [len(row[column]) for row in rows]) for column, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda fields: "  ".join(field.ljust(width) for field, width in zip(fields, widths)).rstrip()
    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule]


def rst_name(name):
    return "``%s``" % name if " " not in name and re.search(r"[/_\[\]*]", name) else name


def paragraph(text):
    return textwrap.wrap(text, 78) + [""]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    arguments = parse_arguments()
    failures = []
    slices = arguments.slices
    slot_gates = arguments.slot_gates if slices else []

    figures = {}
    gates = {}
    others = {}
    other_clocks = [(clock, arguments.slice_skew_limit, "within a slice") for clock in arguments.rx_clocks]
    other_clocks += [(clock, arguments.block_skew_limit, "across the block") for clock in arguments.apb_clocks]
    for corner, path in zip(CORNERS, (arguments.ss, arguments.ff)):
        arrivals, missing = read_arrivals(path, failures)
        selected, missing = of_clock(arrivals, missing, arguments.clock)
        figures[corner] = measure(selected, missing, arguments.clock, slices, slot_gates)
        gates[corner] = slice_gates(arrivals, slices)
        others[corner] = {clock: clock_registers(arrivals, clock) for clock, _, _ in other_clocks}
    plan = read_plan(arguments.plan, failures)

    # Points that must be measured and planned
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
    top_gates = sorted(set(figures["SS"]["gates"]) | set(figures["FF"]["gates"]))
    expected += top_gates
    planned_needed += [name for name in top_gates if name.endswith("/CLK")]

    # Planned against measured
    point_rows = []
    names = list(expected)
    for corner in CORNERS:
        names += [name for name in sorted(figures[corner]["points"]) if name not in names]
    names += [name for name in plan if name not in names]
    for name in names:
        fields = [name]
        for corner in CORNERS:
            planned = plan.get(name, {}).get(corner)
            measured = figures[corner]["points"].get(name)
            delta = measured - planned if planned is not None and measured is not None else None
            fields += [cell(planned), cell(measured), cell(delta)]
            if measured is None and (name in expected or name in plan):
                failures.append("%s: no measured arrival of %s" % (corner, name))
        point_rows.append(fields)
    for name in planned_needed:
        if name not in plan:
            failures.append("plan has no row %s" % name)

    # Gates inside the slices
    gate_rows = []
    for index, path in enumerate(slices):
        for corner in CORNERS:
            if not [key for key in gates[corner] if key[0] == index and arguments.clock in key[3].split(",")]:
                failures.append("%s: no %s clock gates in %s" % (corner, arguments.clock, path))
        keys = sorted(set(key for corner in CORNERS for key in gates[corner] if key[0] == index))
        for key in keys:
            _, gate, side, clocks = key
            fields = ["%s/%s/%s" % (path, gate, side), clocks]
            counts = set()
            for corner in CORNERS:
                values = gates[corner].get(key, [])
                counts.add(len(values))
                fields += ([cell(min(values)), cell(sum(values) / len(values)), cell(max(values))] if values
                           else ["-", "-", "-"])
            fields.insert(2, "%d" % max(counts))
            gate_rows.append(fields)

    # Flop groups
    flop_rows = []
    for corner in CORNERS:
        for name, values in sorted(figures[corner]["groups"].items()):
            if not values:
                failures.append("%s: no %s flops in %s" % (corner, arguments.clock, name))
                flop_rows.append([name, corner, "0", "-", "-", "-"])
                continue
            flop_rows.append([name, corner, "%d" % len(values), cell(min(values)),
                              cell(sum(values) / len(values)), cell(max(values))])
        macros = figures[corner]["macros"]
        if macros:
            flop_rows.append(["SRAM clock pins (no limit)", corner, "%d" % len(macros), cell(min(macros)),
                              cell(sum(macros) / len(macros)), cell(max(macros))])
        if "port_loads" in figures[corner]:
            flop_rows.append(["port to first buffers", corner, "", "", cell(figures[corner]["port_loads"]), ""])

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
    target_rows = []
    worst = {}
    for title, limit, values in targets:
        over = [c for c in CORNERS if values[c] is None or values[c] > limit]
        for corner in over:
            failures.append("%s: %s %s ps, limit %.0f ps" % (corner, title.lower(), cell(values[corner]), limit))
        known = [v for v in values.values() if v is not None]
        worst[title] = max(known) if known else None
        target_rows.append([title, "%.0f" % limit, cell(values["SS"]), cell(values["FF"]),
                            "fail" if over else "pass"])

    # Other clocks, read against the skew figures as information only. A
    # clock without registers still fails, because its tree went unmeasured.
    other_rows = []
    for clock, limit, scope in other_clocks:
        for corner in CORNERS:
            values = others[corner][clock]
            if not values:
                failures.append("%s: no %s registers" % (corner, clock))
                other_rows.append([clock, corner, "0", "-", "-", "-", "-", "%.0f" % limit, "-"])
                continue
            skew = spread(values)
            other_rows.append([clock, corner, "%d" % len(values), cell(min(values)), cell(sum(values) / len(values)),
                               cell(max(values)), cell(skew), "%.0f" % limit, "over" if skew > limit else "within"])

    limited = clock_slew_limited(arguments.sdc, failures)
    if limited:
        failures.append("the SDC limits clock-path slew (%s), which this report does not measure"
                        % ", ".join(limited))

    figure = "insertion %s ps, block skew %s ps" % (cell(worst["Insertion delay, pin to flop"]),
                                                   cell(worst["Skew across the block"]))
    if slices:
        figure += ", pin spread %s ps" % cell(worst["Spread of the slice clock pins"])
    verdict = ("FAIL clock_report: %s, %s" % (figure, count(failures)) if failures
               else "PASS clock_report: %s" % figure)

    plan_name = os.path.relpath(os.path.abspath(arguments.plan), PROJECT_DIR)
    tables = {"points": point_rows, "gates": gate_rows, "flops": flop_rows, "targets": target_rows,
              "others": other_rows}
    lines = text_report(arguments, plan_name, tables, slices, limited, failures, verdict)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if arguments.rst:
        document = rst_report(arguments, plan_name, tables, slices, limited, failures, verdict)
        os.makedirs(os.path.dirname(os.path.abspath(arguments.rst)), exist_ok=True)
        with open(arguments.rst, "w") as handle:
            handle.write("\n".join(document) + "\n")
    return 1 if failures else 0


# ----------------------------------------------------------------------------
# Text
# ----------------------------------------------------------------------------
def text_report(arguments, plan_name, tables, slices, limited, failures, verdict):
    clock = arguments.clock
    lines = ["Clock report of %s, func mode" % clock, ""]
    lines.append("Arrivals are the mean of the early and late arrival of the rising edge (5% OCV derates),")
    lines.append("in ps from the clock edge at each clock's port, and include the SDC's driving cell at the port.")
    lines.append("Planned arrivals from %s." % plan_name)
    lines.append("")

    lines += text_table(["Point", "Plan SS", "SS", "Delta", "Plan FF", "FF", "Delta"], tables["points"], 40)
    lines.append("")
    if slices:
        lines.append("Slot gate points are the gate's clock input (slot_gateN) and output (slot_gate_outN).")
        lines.append("A slot pin stands for the leaf clock inputs right behind the slice's %s pin." % clock)
        lines.append("A top gate is planned at its region's tap; pads ahead of its CLK pin are not planned.")
        lines.append("")
        lines += text_table(["Gates inside the slices", "Clock", "Count", "Min SS", "Mean SS", "Max SS",
                             "Min FF", "Mean FF", "Max FF"], tables["gates"], 40)
        lines.append("")

    lines += text_table(["Flops", "Corner", "Count", "Min", "Mean", "Max"], tables["flops"])
    lines.append("")
    lines += text_table(["Target", "Limit", "SS", "FF", "Result"], tables["targets"])
    lines.append("")

    lines.append("Other clocks, information only (not counted in the result):")
    lines += text_table(["Clock", "Corner", "Count", "Earliest", "Mean", "Latest", "Skew", "Limit", "Reading"],
                        tables["others"], 10)
    lines.append("")

    if not limited:
        lines.append("No SDC limits the slew on clock paths, so clock-pin slew is not reported.")
        lines.append("")
    for failure in failures:
        lines.append("  " + failure)
    lines.append(verdict)
    return lines


# ----------------------------------------------------------------------------
# reStructuredText
# ----------------------------------------------------------------------------
def rst_report(arguments, plan_name, tables, slices, limited, failures, verdict):
    clock = arguments.clock
    named = lambda rows: [[rst_name(row[0])] + row[1:] for row in rows]
    lines = [".. Generated by scripts/clock_report.py from the run %s" % arguments.run,
             ".. " + "=" * 74,
             ".. " + os.path.basename(arguments.rst),
             ".. Planned and measured clock arrivals",
             ".. " + "=" * 74,
             "",
             "============",
             "Clock Report",
             "============",
             ""]
    lines += paragraph(
        "``%s`` enters at the south edge and runs over the planned trunk to a slot clock gate just south "
        "of each slice's clock pin, and to three regional taps for the top's own registers. The figures "
        "below come from the flat timing of the routed design in ``func`` mode at SS and FF, with every "
        "slice linked in, from the run %s." % (clock, arguments.run))
    lines += paragraph(
        "Every arrival is the mean of the early and late arrival of the rising edge (5%% OCV derates), "
        "counted from the edge at the clock's own port. It includes the SDC's driving cell at the port. "
        "Planned arrivals are those of ``%s``." % plan_name)

    lines += ["1. Core Clock Arrivals", "======================", ""]
    lines += paragraph(
        "The planned and measured arrivals of ``%s`` at the slot gates, the slice clock pins, the top's "
        "clock gates and the mean of each register group are listed below, in ps." % clock)
    lines += rst_table(["Point", "Plan SS", "SS", "Delta", "Plan FF", "FF", "Delta"], named(tables["points"]))
    lines.append("")
    lines += paragraph(
        "A slot gate is given at its clock input (``slot_gateN``) and output (``slot_gate_outN``). The "
        "slice clock pin is a hierarchical pin without a timing node, so the leaf clock inputs right "
        "behind it stand for it (``slot_pinN``). A top gate is planned at the arrival of its region's "
        "tap. The pads that the tree stage adds ahead of its ``CLK`` pin, to align its registers with "
        "the slice flops, are not planned and show as a later arrival.")

    if slices:
        lines += ["2. Clock Gates inside the Slices", "================================", ""]
        lines += paragraph(
            "The clock gates inside each slice are summarized below by kind and pin, with their clock, "
            "in ps. An index in the name is written as ``[*]``.")
        lines += rst_table(["Gate", "Clock", "Count", "Earliest SS", "Mean SS", "Latest SS",
                            "Earliest FF", "Mean FF", "Latest FF"], named(tables["gates"]))
        lines.append("")

    lines += ["3. Registers", "============", ""]
    lines += paragraph(
        "The arrival of ``%s`` at each register group is listed below, in ps. SRAM clock pins are held "
        "to no limit." % clock)
    lines += rst_table(["Group", "Corner", "Count", "Earliest", "Mean", "Latest"], named(tables["flops"]))
    lines.append("")

    lines += ["4. Targets", "==========", ""]
    lines += paragraph(
        "The clock targets of the specification (section Clock Structure) are checked below at SS and "
        "FF, in ps.")
    lines += rst_table(["Target", "Limit", "SS", "FF", "Result"], named(tables["targets"]))
    lines.append("")
    if not limited:
        lines += paragraph("No SDC limits the slew on clock paths, so clock-pin slew is not reported.")

    lines += ["5. Other Clocks", "===============", ""]
    lines += paragraph(
        "The skew limits of the requirements name no clock. The register arrivals of the rx clocks and "
        "of ``apb_clk`` are listed below in ps. Each rx clock is read against the 80 ps within a slice "
        "and ``apb_clk`` against the 100 ps across the block. These readings are information and are "
        "not counted in the result.")
    lines += rst_table(["Clock", "Corner", "Count", "Earliest", "Mean", "Latest", "Skew", "Limit", "Reading"],
                       named(tables["others"]))
    lines.append("")

    lines += ["6. Result", "=========", ""]
    if failures:
        lines += paragraph("The report found the problems listed below.")
        lines += ["* %s" % failure for failure in failures]
        lines.append("")
    lines += ["The result line reads::", "", "    " + verdict]
    return lines


if __name__ == "__main__":
    sys.exit(main())
