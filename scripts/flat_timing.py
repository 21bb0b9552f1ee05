#!/usr/bin/env python3
# ============================================================================
# flat_timing.py
# Flat setup and hold across the hierarchy
# ============================================================================

import argparse
import gzip
import os
import re
import subprocess
import sys
import time

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
NLDM_DIR = os.path.join(PLATFORM_DIR, "lib", "NLDM")

CELL_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = ["RVT", "LVT", "SLVT"]
MACROS = ["fakeram7_256x32", "fakeram_256x128", "fakeram7_256x256"]
GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'
GATE_ARCS_PER_LIBRARY = 10
NET_SAMPLES = 60

# Hand-off constraints that are right only while the slice is a timing view.
# Each is named in *Rockjumper-FPP Integration Notes*, section 2.
VIEW_ONLY = {
    "slice_reset_budget": re.compile(
        r"^set_max_delay -ignore_clock_latency -from \[get_ports \{core_rst_n\}\] "
        r"-to \[list( \[get_pins \{u_slice\d+/core_rst_n\}\])+\] [0-9.]+$"),
}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Flat timing of a level with its hardened blocks")
    parser.add_argument("--mode", required=True, choices=["func", "shift"])
    parser.add_argument("--corner", required=True, choices=["SS", "TT", "FF"])
    parser.add_argument("--top", default="rockjumper")
    parser.add_argument("--netlist", required=True, help="final netlist of the top")
    parser.add_argument("--spef", required=True, help="SPEF of the top at this corner")
    parser.add_argument("--block", default="", help="module name of the hardened block")
    parser.add_argument("--block-netlist", default="")
    parser.add_argument("--block-spef", default="")
    parser.add_argument("--instances", nargs="*", default=[], help="block instances, each read with -path")
    parser.add_argument("--block-clock", default="core_clk")
    parser.add_argument("--sdc", default="", help="default constraints/TOP.MODE.sdc")
    parser.add_argument("--references", default="",
                        help="hand-off SDC of the mode, whose port delays the flat run takes")
    parser.add_argument("--handoff", default="", help="hand-off SDC of the mode, read whole in place of --sdc")
    parser.add_argument("--view-only", nargs="*", default=[], choices=sorted(VIEW_ONLY),
                        help="hand-off constraints that hold only for a block's timing view, removed by name")
    parser.add_argument("--out", default="", help="default build/flatsta/TOP_MODE_CORNER")
    parser.add_argument("--no-drivers", action="store_true",
                        help="inputs without the SDC's driving cells, as the hand-off timing views are written")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Liberty for one corner
# ----------------------------------------------------------------------------
# OpenSTA drops a timing arc whose when condition is false under case
# analysis. The ICG's GCLK arcs carry one on ENA and SE, so in shift mode
# (SE at 1) the gated registers would go untimed. Those arcs are read here
# without the condition, as sign-off reads them.
def prepare_liberty(corner, out_dir, failures):
    files = []
    library_dir = os.path.join(out_dir, "liberty")
    os.makedirs(library_dir, exist_ok=True)
    for group in CELL_GROUPS:
        for threshold in THRESHOLDS:
            prefix = "asap7sc7p5t_%s_%s_%s_nldm_" % (group, threshold, corner)
            found = sorted(name for name in os.listdir(NLDM_DIR) if name.startswith(prefix))
            if not found:
                failures.append("no Liberty %s*" % prefix)
                continue
            path = os.path.join(NLDM_DIR, found[0])
            if group == "SEQ":
                path = strip_gate_conditions(path, library_dir, failures)
            files.append(path)
    for macro in MACROS:
        path = os.path.join(NLDM_DIR, macro + ".lib")
        if not os.path.isfile(path):
            failures.append("no Liberty %s" % path)
        files.append(path)
    return files


def strip_gate_conditions(path, library_dir, failures):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        lines = handle.read().split("\n")
    stripped = 0
    previous = ""
    for index, line in enumerate(lines):
        if line.strip() == GATE_CONDITION and "timing_type : combinational" in previous:
            lines[index] = line[: len(line) - len(line.lstrip())]
            stripped += 1
        previous = line
    if stripped != GATE_ARCS_PER_LIBRARY:
        failures.append("%s: %d gated clock arcs, expected %d" % (path, stripped, GATE_ARCS_PER_LIBRARY))
    target = os.path.join(library_dir, os.path.basename(path))
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    return target


# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The port budgets count from the register nearest the mean clock arrival at
# the top's own registers. Timed flat, the SDC's at_mean_arrival also takes
# the slices' flip-flops into that mean and names another register, so with
# --references the flat run takes every port delay from the hand-off SDC of
# the mode, which the hierarchical analysis wrote, and the rest from the
# source SDC.
DELAY = re.compile(r"^set_(input|output)_delay .*-clock \[get_clocks \{([^}]+)\}\]")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]+)\}\]")


def write_budgets(path, out_dir, failures):
    lines = []
    references = {}
    with open(path) as handle:
        for line in handle:
            match = DELAY.match(line)
            if not match:
                continue
            lines.append(line)
            reference = REFERENCE.search(line)
            references.setdefault(match.group(2), set()).add(reference.group(1) if reference else "")
    if not lines:
        failures.append("%s: no port delay" % path)
    for clock, pins in sorted(references.items()):
        if len(pins) != 1:
            failures.append("%s: %s has %d reference pins" % (path, clock, len(pins)))
        else:
            print("  budget reference of %s: %s" % (clock, sorted(pins)[0] or "clock pin"))
    budgets = os.path.join(out_dir, "budgets.sdc")
    with open(budgets, "w") as handle:
        handle.writelines(lines)
    return budgets, len(lines)


# ----------------------------------------------------------------------------
# Whole hand-off SDC
# ----------------------------------------------------------------------------
# write_sdc continues a command over lines ending in a backslash.
def sdc_commands(path):
    commands = []
    current = []
    with open(path) as handle:
        for line in handle:
            if not current and (not line.strip() or line.startswith("#")):
                continue
            current.append(line)
            if not line.rstrip().endswith("\\"):
                commands.append(current)
                current = []
    if current:
        commands.append(current)
    return commands


def flat_command(lines):
    return re.sub(r"\s+", " ", " ".join(line.rstrip().rstrip("\\") for line in lines)).strip()


def write_handoff(path, names, out_dir, failures):
    commands = sdc_commands(path)
    kept = []
    removed = {name: [] for name in names}
    for lines in commands:
        text = flat_command(lines)
        matches = [name for name in names if VIEW_ONLY[name].match(text)]
        if matches:
            removed[matches[0]].append(text)
        else:
            kept.extend(lines)
    for name in names:
        if len(removed[name]) != 1:
            failures.append("%s: %d commands match %s, expected 1" % (path, len(removed[name]), name))
        else:
            print("  removed %s: %s" % (name, removed[name][0][:120]))
    if not any(line.startswith("create_clock") for line in kept):
        failures.append("%s: no clock" % path)
    target = os.path.join(out_dir, "handoff.sdc")
    with open(target, "w") as handle:
        handle.writelines(kept)
    return target, len(commands)


# ----------------------------------------------------------------------------
# Net capacitance
# ----------------------------------------------------------------------------
# A sample of each SPEF's internal nets (no port among their connections),
# whose total capacitance the session must read back once per instance.
# A top net that reaches a pin of a hardened block is left out too: read
# flat, it is joined to the block's net behind that pin, so its wire
# capacitance rightly includes the block's side (the joined check holds
# one such net per block, the one behind its clock pin).
def sample_nets(path, failures, block=""):
    scale = None
    names = {}
    totals = []
    section = ""
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                unit = line.split()
                scale = float(unit[1]) * {"PF": 1e3, "FF": 1.0}.get(unit[2].upper(), float("nan"))
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                words = line.split()
                totals.append([words[1], float(words[2]), True])
                section = "net"
            elif section == "names" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif section == "net" and line.startswith("*P "):
                totals[-1][2] = False
            elif section == "net" and block and line.startswith("*I ") and line.split()[-2:] == ["*D", block]:
                totals[-1][2] = False
    if scale is None or scale != scale:
        failures.append("%s: no usable *C_UNIT" % path)
        return []
    internal = [(names.get(key, key), total * scale) for key, total, inside in totals
                if inside and re.match(r"^[A-Za-z0-9_/]+$", names.get(key, key))]
    if len(internal) < NET_SAMPLES:
        failures.append("%s: %d internal nets to sample" % (path, len(internal)))
        return []
    step = len(internal) // NET_SAMPLES
    return internal[::step][:NET_SAMPLES]


def write_net_samples(arguments, out_dir, failures):
    rows = [("", name, total) for name, total in sample_nets(arguments.spef, failures, arguments.block)]
    if arguments.block:
        block_nets = sample_nets(arguments.block_spef, failures)
        for instance in arguments.instances:
            rows += [(instance, name, total) for name, total in block_nets]
    path = os.path.join(out_dir, "net_samples.tsv")
    with open(path, "w") as handle:
        for instance, name, total in rows:
            handle.write("%s\t%s\t%.4f\n" % (instance, name, total))
    return path, len(rows)


# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
def run_session(arguments, out_dir, libraries, sdc_files, budgets_path, samples_path):
    environment = dict(os.environ)
    environment.update({
        "FLAT_PROJECT": PROJECT_DIR,
        "FLAT_OUT": out_dir,
        "FLAT_TOP": arguments.top,
        "FLAT_TOP_NETLIST": os.path.abspath(arguments.netlist),
        "FLAT_TOP_SPEF": os.path.abspath(arguments.spef),
        "FLAT_BLOCK": arguments.block,
        "FLAT_BLOCK_NETLIST": os.path.abspath(arguments.block_netlist) if arguments.block else "",
        "FLAT_BLOCK_SPEF": os.path.abspath(arguments.block_spef) if arguments.block else "",
        "FLAT_INSTANCES": " ".join(arguments.instances),
        "FLAT_BLOCK_CLOCK": arguments.block_clock,
        "FLAT_SDC": " ".join(os.path.abspath(path) for path in sdc_files),
        "FLAT_LIBERTY": " ".join(libraries),
        "FLAT_BUDGETS": budgets_path,
        "FLAT_NO_DRIVERS": "1" if arguments.no_drivers else "",
        "FLAT_NET_SAMPLES": samples_path,
    })
    command = ["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
               os.path.join(PROJECT_DIR, "scripts", "flat_timing.tcl")]
    log_path = os.path.join(out_dir, "sta.log")
    with open(os.path.join(out_dir, "sta.log.cmd"), "w") as handle:
        names = sorted(key for key in environment if key.startswith("FLAT_"))
        handle.write(" ".join("%s='%s'" % (key, environment[key]) for key in names) + " " + " ".join(command) + "\n")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                  timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    return code, time.time() - start, log_path


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
def read_results(path):
    rows = []
    if os.path.isfile(path):
        with open(path) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    return rows


# Every warning fails the run except two that the session itself accounts
# for: a block port left open at the top, and a black box, which is counted
# as unlinked or physical only.
def judge_log(log_path, open_ports, failures):
    fatal = 0
    for line in open(log_path, errors="replace"):
        line = line.rstrip()
        if re.match(r"^(Error|Segmentation|Abort)", line) or "Error:" in line:
            failures.append("tool: " + line)
            continue
        match = re.match(r"^Warning( \d+)?: (.*)$", line)
        if not match:
            continue
        text = match.group(2)
        opened = re.search(r"line \d+, (\S+) not connected to net (\S+)\.$", text)
        if opened and opened.group(2).rsplit("/", 1)[0] + "/" + opened.group(1) in open_ports:
            continue
        if "Creating black box for" in text:
            continue
        fatal += 1
        if fatal <= 20:
            failures.append("warning: " + line)
    if fatal > 20:
        failures.append("%d more warnings" % (fatal - 20))


def count(failures):
    return "%d problem%s" % (len(failures), "" if len(failures) == 1 else "s")


def main():
    arguments = parse_arguments()
    failures = []
    name = "flat_timing %s %s" % (arguments.mode, arguments.corner)

    sdc = arguments.sdc or os.path.join(PROJECT_DIR, "constraints", "%s.%s.sdc" % (arguments.top, arguments.mode))
    out_dir = os.path.abspath(arguments.out or os.path.join(
        PROJECT_DIR, "build", "flatsta", "%s_%s_%s" % (arguments.top, arguments.mode, arguments.corner)))
    os.makedirs(out_dir, exist_ok=True)
    for stale in ("results.tsv", "setup.rpt", "hold.rpt", "check_setup.rpt", "summary.txt"):
        if os.path.exists(os.path.join(out_dir, stale)):
            os.remove(os.path.join(out_dir, stale))

    # Crossings that lie inside the blocks, which only the flat run sees
    sdc_files = [arguments.handoff or sdc]
    flat_sdc = os.path.join(PROJECT_DIR, "constraints", "%s.flat.sdc" % arguments.top)
    if arguments.block and not arguments.sdc:
        sdc_files.append(flat_sdc)
    if arguments.handoff and (arguments.sdc or arguments.references):
        failures.append("--handoff is read whole, without --sdc or --references")
    if arguments.view_only and not arguments.handoff:
        failures.append("--view-only given without --handoff")

    inputs = [arguments.netlist, arguments.spef] + sdc_files
    if arguments.references:
        inputs.append(arguments.references)
    if arguments.block:
        inputs += [arguments.block_netlist, arguments.block_spef]
        if not arguments.instances:
            failures.append("--block given without --instances")
    elif arguments.instances:
        failures.append("--instances given without --block")
    for path in inputs:
        if not path or not os.path.isfile(path):
            failures.append("missing input %s" % (path or "(empty)"))
    libraries = prepare_liberty(arguments.corner, out_dir, failures)

    if failures:
        for failure in failures:
            print("  " + failure)
        print("FAIL %s: %s with the inputs" % (name, count(failures)))
        return 1

    budgets_path = ""
    if arguments.references:
        budgets_path, delays = write_budgets(arguments.references, out_dir, failures)
        if failures:
            for failure in failures:
                print("  " + failure)
            print("FAIL %s: %s with the port budgets" % (name, count(failures)))
            return 1
        print("  %d port delays from %s" % (delays, arguments.references))

    if arguments.handoff:
        sdc_files[0], commands = write_handoff(arguments.handoff, arguments.view_only, out_dir, failures)
        if failures:
            for failure in failures:
                print("  " + failure)
            print("FAIL %s: %s with the hand-off SDC" % (name, count(failures)))
            return 1
        print("  %d commands from %s, %d removed" % (commands, arguments.handoff, len(arguments.view_only)))

    samples_path, samples = write_net_samples(arguments, out_dir, failures)
    if failures:
        for failure in failures:
            print("  " + failure)
        print("FAIL %s: %s with the parasitics" % (name, count(failures)))
        return 1

    code, seconds, log_path = run_session(arguments, out_dir, libraries, sdc_files, budgets_path, samples_path)
    rows = read_results(os.path.join(out_dir, "results.tsv"))
    if code != 0:
        failures.append("sta ended with %s after %.0f s (see %s)" % (code, seconds, log_path))
    if not rows or rows[-1][0] != "end":
        failures.append("results.tsv is incomplete")

    values = {}
    paths = {"setup": [], "hold": []}
    block_instances = []
    open_ports = set()
    net_rows = 0
    net_misses = 0
    for row in rows:
        try:
            kind = row[0]
            if kind in ("wns", "tns", "failing"):
                values[(kind, row[1])] = row[2]
            elif kind in ("unlinked_count", "unannotated_count", "partial_count", "unconstrained_count",
                          "untimed_count", "leaf_instances", "physical_count"):
                values[kind] = int(row[1])
            elif kind == "path":
                paths[row[1]].append(row[2:])
            elif kind == "block_instance":
                block_instances.append(row[1])
            elif kind == "open_port":
                open_ports.add(row[1])
            elif kind in ("missing_instance", "parse_error", "missing_block_clock", "missing_net"):
                failures.append(" ".join(row))
            elif kind == "unlinked" and len([f for f in failures if f.startswith("unlinked")]) < 10:
                failures.append(" ".join(row))
            elif kind == "unannotated" and len([f for f in failures if f.startswith("unannotated")]) < 10:
                failures.append("unannotated driver " + row[1])
            elif kind == "untimed" and len([f for f in failures if f.startswith("untimed")]) < 10:
                failures.append("untimed endpoint " + row[1])
            elif kind == "net_cap":
                net_rows += 1
                expected, read = float(row[2]), float(row[3])
                if abs(read - expected) > 0.01 + 0.001 * expected and net_misses < 10:
                    failures.append("net %s reads %.3f fF, SPEF %.3f fF" % (row[1], read, expected))
                    net_misses += 1
            elif kind == "joined" and not float(row[3]) > float(row[2]) + 1e-3:
                failures.append("block side of %s not joined to the top (%s fF, %s fF)" % tuple(row[1:4]))
        except (IndexError, KeyError, ValueError):
            failures.append("unreadable result row: " + " ".join(row))
    judge_log(log_path, open_ports, failures)
    if net_rows != samples:
        failures.append("%d of %d sampled nets read back" % (net_rows, samples))

    if "unconstrained_count" not in values:
        failures.append("no unconstrained_count in results")
    for key in ("unlinked_count", "unannotated_count", "partial_count", "untimed_count"):
        if key not in values:
            failures.append("no %s in results" % key)
        elif values[key] > 0:
            failures.append("%s %d" % (key, values[key]))
    if sorted(block_instances) != sorted(arguments.instances):
        failures.append("linked block instances %s, expected %s" % (block_instances, arguments.instances))

    lines = ["Flat timing of %s, mode %s, corner %s (%.0f s)" % (arguments.top, arguments.mode,
                                                                 arguments.corner, seconds),
             "",
             "%-8s %12s %14s %10s" % ("Check", "WNS (ps)", "TNS (ps)", "Failing")]
    slacks = {}
    for check in ("setup", "hold"):
        try:
            slacks[check] = float(values[("wns", check)])
            lines.append("%-8s %12.2f %14.2f %10s" % (check, slacks[check], float(values[("tns", check)]),
                                                      values[("failing", check)]))
        except (KeyError, ValueError):
            failures.append("no %s slack in results" % check)
            continue
        if slacks[check] < 0:
            failures.append("%s WNS %.2f ps" % (check, slacks[check]))
    lines.append("")
    for key, label in (("leaf_instances", "Leaf instances"), ("physical_count", "Physical-only instances"),
                       ("unlinked_count", "Unlinked instances"),
                       ("unannotated_count", "Unannotated loaded drivers"),
                       ("unconstrained_count", "Unconstrained endpoints (check_setup)"),
                       ("untimed_count", "Endpoints without any path")):
        lines.append("%-38s %s" % (label, values.get(key, "-")))
    for check in ("setup", "hold"):
        lines.append("")
        lines.append("Worst %s endpoints (slack ps, endpoint, startpoint, check)" % check)
        for slack, endpoint, startpoint, role in paths[check][:10]:
            lines.append("  %9s  %s  <-  %s  (%s)" % (slack, endpoint, startpoint, role))
    lines.append("")
    for failure in failures:
        lines.append("  " + failure)
    figure = "setup %s ps, hold %s ps" % (values.get(("wns", "setup"), "-"), values.get(("wns", "hold"), "-"))
    verdict = ("FAIL %s: %s, %s" % (name, figure, count(failures)) if failures
               else "PASS %s: %s" % (name, figure))
    lines.append(verdict)
    with open(os.path.join(out_dir, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
