#!/usr/bin/env python3
# ============================================================================
# measured_figures.py
# Measured figures of the integration notes
# ============================================================================

import argparse
import json
import re
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BEGIN = ".. begin measured figures"
END = ".. end measured figures"


def fail(message):
    print("FAIL measured_figures %s" % message)
    sys.exit(1)


def read_text(path):
    if not path.is_file():
        fail("missing %s" % path)
    return path.read_text()


def read_report(path):
    report = json.loads(read_text(path))
    for key in ("verdict", "figures", "checks"):
        if key not in report:
            fail("%s has no %s" % (path, key))
    return report


def figure(report, key):
    if key not in report["figures"]:
        fail("%s: no figure %s" % (report["name"], key))
    return report["figures"][key]


def item_text(report, check, name):
    for item in report["checks"].get(check, {}).get("items", []):
        if item["name"] == name:
            return item["text"]
    fail("%s: no item %s/%s" % (report["name"], check, name))


def leading_number(text, what):
    match = re.match(r"\s*(-?[0-9.]+)", text)
    if not match:
        fail("unparsed %s: %s" % (what, text))
    return float(match.group(1))


# Own checks: the summary line of each, from the log of make checks
def check_line(log, pattern, what):
    lines = [line for line in log.splitlines() if re.match(pattern, line)]
    if len(lines) != 1:
        fail("%d summary lines for %s in the checks log" % (len(lines), what))
    return lines[0]


def clock_row(text, label):
    match = re.search(r"^%s\s+(\d+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(pass|FAIL)" % re.escape(label),
                      text, re.M)
    if not match:
        fail("clock report has no row '%s'" % label)
    return match.groups()


# Liberty: the earliest and latest rising clock tree path of a clock pin
def tree_paths(path, pin):
    text = read_text(path)
    start = text.find('pin("%s")' % pin)
    if start < 0:
        fail("%s has no pin %s" % (path, pin))
    end = text.find("pin(", start + 5)
    body = text[start:end if end > 0 else len(text)]
    paths = {}
    for kind in ("min", "max"):
        match = re.search(r"timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*"
                          r'values\("([0-9.]+)"\)' % kind, body)
        if not match:
            fail("%s: no %s_clock_tree_path on %s" % (path, kind, pin))
        paths[kind] = float(match.group(1))
    return paths


# LEF: rectangles of a supply pin on a layer
def pin_shapes(path, pin, layer):
    text = read_text(path)
    match = re.search(r"PIN %s\b(.*?)END %s\b" % (pin, pin), text, re.S)
    if not match:
        fail("%s has no pin %s" % (path, pin))
    count = 0
    current = None
    for line in match.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            current = words[1]
        elif words[:1] == ["RECT"] and current == layer:
            count += 1
    return count


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(3)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the run that the build folder holds")
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--doc", default=str(ROOT / "doc" / "integration.rst"))
    args = parser.parse_args()
    build = Path(args.build)

    top = read_report(build / "signoff" / "rockjumper" / "report.json")
    slice_ = read_report(build / "signoff" / "rockjumper_slice" / "report.json")
    checks = read_text(build / "logs" / "checks.log")
    clock = read_text(build / "flatsta" / "clock_report.txt")
    handoff = build / "handoff" / "rockjumper"
    lef = handoff / "rockjumper.lef"

    width = figure(top, "die_width_um")
    height = figure(top, "die_height_um")
    box = figure(top, "die_area_um2")
    source = "sign-off of ``rockjumper`` (%s)" % top["verdict"]
    slice_source = "sign-off of ``rockjumper_slice`` (%s)" % slice_["verdict"]

    def latency(clock_name):
        values = [figure(top, "clock_arrival_%s_func_%s_ns" % (clock_name, corner)) * 1000
                  for corner in ("SS", "TT", "FF")]
        return "%.1f ps at SS, %.1f ps at TT, %.1f ps at FF" % tuple(values)

    rows = [("Figure", "Value", "Source")]
    rows.append(("Outline box ``W x H``", "%.3f x %.3f um" % (width, height), source))
    rows.append(("Notch ``W/2 x H/2``", "%.3f x %.3f um" % (width / 2, height / 2), source))
    rows.append(("Area of the box, of the L", "%.0f um2, %.0f um2" % (box, box * 0.75), source))
    rows.append(("Supply straps on M7", "%d ``VDD``, %d ``VSS``"
                 % (pin_shapes(lef, "VDD", "M7"), pin_shapes(lef, "VSS", "M7")), "hand-off LEF"))
    rows.append(("``core_clk`` mean register latency", latency("core_clk"), source))
    rows.append(("``apb_clk`` mean register latency", latency("apb_clk"), source))
    for corner, name in (("SS", "slow"), ("TT", "typical"), ("FF", "fast")):
        paths = tree_paths(handoff / ("rockjumper_%s.lib" % name), "core_clk")
        rows.append(("``core_clk`` clock tree path, %s (e)" % corner,
                     "%.1f to %.1f ps" % (paths["min"], paths["max"]), "hand-off Liberty"))

    for label, name in (("Insertion delay, pin to flop", "Insertion delay, latest flip-flop"),
                        ("Skew across the block", "Skew across the block"),
                        ("Skew within u_slice0", "Skew within a slice (S0)"),
                        ("Spread of the slice clock pins", "Slice clock pin spread")):
        limit, ss, ff, verdict = clock_row(clock, label)
        rows.append((name, "%s ps at SS, %s ps at FF (limit %s ps, %s)" % (ss, ff, limit, verdict),
                     "flat clock report"))

    for kind in ("setup", "hold"):
        values = []
        for mode in ("func", "shift"):
            for corner in ("SS", "FF"):
                values.append(figure(top, "%s_slack_%s_%s_ns" % (kind, mode, corner)) * 1000)
        rows.append(("%s slack, sign-off (e)" % kind.capitalize(),
                     "%+.1f ps (worst of both modes at SS and FF)" % min(values), source))

    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            line = check_line(checks, r"(PASS|FAIL) flat_timing %s %s:" % (mode, corner),
                              "flat timing %s %s" % (mode, corner))
            verdict, rest = line.split(" ", 1)
            rest = rest.split(":", 1)[1].strip()
            rows.append(("Flat timing, ``%s``, %s (e)" % (mode, corner), "%s (%s)" % (rest, verdict),
                         "own check"))

    for check, name in (("ir", "IR drop, slice (e)"),):
        drops = ["%.3f%% ``%s``" % (leading_number(item_text(slice_, check, "drop/" + net), "drop"), net)
                 for net in ("VDD", "VSS")]
        rows.append((name, ", ".join(drops), slice_source))
    drops = ["%.3f%% ``%s``" % (leading_number(item_text(top, "ir", "drop/" + net), "drop"), net)
             for net in ("VDD", "VSS")]
    rows.append(("IR drop, top (e)", ", ".join(drops), source))
    rows.append(("Power, top sign-off workload (e)", "%.2f mW" % figure(top, "power_mw"), source))
    rows.append(("Power, slice sign-off workload (e)", "%.2f mW (%.2f mW in macros)"
                 % (figure(slice_, "power_mw"), figure(slice_, "macro_power_mw")), slice_source))

    idle = check_line(checks, r"(PASS|FAIL) idle_power", "idle power")
    rows.append(("Standard-cell idle power", idle.split(" ", 2)[2] + " (%s)" % idle.split(" ")[0],
                 "own check"))

    text = "\n".join([
        BEGIN + ": written by scripts/measured_figures.py from " + args.run,
        "",
        textwrap.fill(
            "The figures below come from %s. Sign-off gave ``rockjumper`` %s and "
            "``rockjumper_slice`` %s. Every slack, drop and power figure and the Liberty "
            "models' clock tree paths include the macros, whose views are typical only or "
            "whose power is given, and the top's figures also rest on the slices' views. "
            "Those figures are estimates, marked (e)."
            % (args.run, top["verdict"], slice_["verdict"]), width=78),
        "",
        table(rows),
        "",
        END,
    ])

    doc = Path(args.doc)
    current = read_text(doc)
    start = current.find(BEGIN)
    stop = current.find(END)
    if start < 0 or stop < start:
        fail("%s has no measured figures markers" % doc)
    doc.write_text(current[:start] + text + current[stop + len(END):])
    print("measured_figures: %d figures from %s written into %s" % (len(rows) - 1, args.run, doc))


if __name__ == "__main__":
    main()
