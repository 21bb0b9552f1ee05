# ============================================================================
# idle_power.py
# Idle against workload standard-cell power
# ============================================================================
#
# Usage:
#   python3 scripts/idle_power.py --slice-netlist V [--slice-spef S]
#       [--top-netlist V] [--top-spef S] [--build DIR]
#       [--workload-run NAME] [--idle-run NAME] [--limit RATIO]
#
# Without --top-netlist the top runs as RTL and only the four slices are
# analysed. The runs are the testbench's +test names. Exchanging them, or
# lowering the 0.15 limit with --limit, shows the check fail.

import argparse
import gzip
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIMIT = 0.15
THREADS = 3
SETTLE_NS = 5000.0
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
MACROS = ["fakeram7_256x32", "fakeram_256x128", "fakeram7_256x256"]
LIBERTY = ["asap7sc7p5t_AO_%s_TT_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_%s_TT_nldm_220122.lib.gz",
           "asap7sc7p5t_OA_%s_TT_nldm_211120.lib.gz", "asap7sc7p5t_SEQ_%s_TT_nldm_220123.lib",
           "asap7sc7p5t_SIMPLE_%s_TT_nldm_211120.lib.gz"]


def fail(message):
    print("FAIL idle_power %s" % message)
    sys.exit(1)


def write_file(path, text):
    """Writes only a change, so that an unchanged model keeps its build."""
    if os.path.isfile(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    with open(path, "w") as handle:
        handle.write(text)


def run(command, log, timeout, cwd=ROOT):
    with open(log, "w") as handle:
        handle.write("# " + " ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail("%s timed out after %d s (log %s)" % (command[0], timeout, log))
    if result.returncode != 0:
        fail("%s exited with %d (log %s)" % (command[0], result.returncode, log))
    with open(log) as handle:
        return handle.read()


# ----------------------------------------------------------------------------
# Simulation models
# ----------------------------------------------------------------------------
# Cell models come from the typical Liberty files through Yosys. The kit's
# behavioural models are not used, because Verilator evaluates their UDP
# flip-flops as soon as the clock rises and a flop can then take its
# neighbour's new value.
ICG_MODEL = """\
module %s (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""


def cell_models(build):
    libraries = [os.path.join(KIT, "lib", "NLDM", name % flavour)
                 for flavour in ("RVT", "LVT", "SLVT") for name in LIBERTY]
    path = os.path.join(build, "models", "cells.v")
    script = "".join("read_liberty -ignore_miss_func %s; " % library for library in libraries)
    script += "opt_clean -purge; write_verilog -noattr %s.new" % path
    run(["yosys", "-q", "-p", script], os.path.join(build, "models", "cells.log"), 1800)
    with open(path + ".new") as handle:
        text = handle.read()
    os.remove(path + ".new")
    defined = set(re.findall(r"^module (\S+)\(", text, flags=re.M))

    # Clock gates are described by a state table, which Yosys does not
    # read, and physical cells have no function.
    extra = []
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as handle:
            names = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", handle.read(), flags=re.M)
        for name in names:
            if name.startswith("ICG") and name not in defined:
                extra.append(ICG_MODEL % name)
    for flavour in ("R", "L", "SL"):
        for name in ("TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2",
                     "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10"):
            cell = "%s_ASAP7_75t_%s" % (name, flavour)
            if cell not in defined:
                extra.append("module %s;\nendmodule\n" % cell)
    if not any(name.startswith("SDFH") for name in defined) or not extra:
        fail("the cell models in %s are incomplete" % path)
    write_file(path, text + "\n" + "".join(extra))
    return [path]


# The kit's fakeram models OR a write into the old word, so each is corrected
# to a plain write.
def macro_models(build):
    models = []
    for name in MACROS:
        with open(os.path.join(KIT, "verilog", name + ".v")) as handle:
            text = handle.read()
        fixed = text.replace("(wd_in) | (mem[addr_in])", "(wd_in)")
        if fixed == text:
            fail("the write of the kit model %s.v was not found" % name)
        path = os.path.join(build, "models", name + ".v")
        write_file(path, fixed)
        models.append(path)
    return models


# ----------------------------------------------------------------------------
# Netlist names
# ----------------------------------------------------------------------------
# OpenSTA's SAIF reader takes no "/" in a name, escaped or not, and the
# flattened netlists hold thousands of such names. Simulation and analysis
# therefore use copies in which "/" inside a name reads "__".
def safe_netlist(path, target):
    with open(path) as handle:
        text = handle.read()
    names = set(re.findall(r"\\(\S+)|([A-Za-z_][\w$]*)", text))
    names = {escaped or plain for escaped, plain in names}
    renamed = {name: name.replace("/", "__") for name in names if "/" in name}
    clashes = names & set(renamed.values())
    if clashes:
        fail("renaming %s would merge names such as %s" % (path, sorted(clashes)[0]))
    write_file(target, re.sub(r"\\(\S+)", lambda match: "\\" + match.group(1).replace("/", "__"), text))
    return target


def safe_spef(path, target):
    if not path:
        return ""
    lines = []
    with open(path) as handle:
        for line in handle:
            lines.append(line if line.startswith("*DIVIDER") else line.replace("\\/", "__").replace("/", "__"))
    write_file(target, "".join(lines))
    return target


# ----------------------------------------------------------------------------
# Window wrapper
# ----------------------------------------------------------------------------
# The wrapper starts the activity record at +power_from_ns and ends the run at
# +power_to_ns. Verilator counts toggles and high time from $dumpvars but
# gives the whole run as the duration, so the duration is rewritten later.
WRAPPER = """\
`timescale 1ns/1ps

module power_bench;

  rockjumper_tb bench ();

  real    from_ns = 0.0;
  real    to_ns = 0.0;
  real    first_valid_ns = -1.0;
  real    last_valid_ns = -1.0;
  bit     counting = 1'b0;
  longint beats = 0;
  longint words = 0;
  string  saif;

  always @(posedge bench.core_clk)
    if (counting)
      beats += (bench.axis_low_tvalid && bench.axis_low_tready) + (bench.axis_high_tvalid && bench.axis_high_tready);

  for (genvar i = 0; i < 4; i++) begin : link
    always @(posedge bench.rx_clk[i])
      if (bench.rx_valid[i]) begin
        if (first_valid_ns < 0.0)
          first_valid_ns = $realtime;
        last_valid_ns = $realtime;
        if (counting)
          words++;
      end
  end

  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns)) begin
      #(from_ns);
      if ($value$plusargs("saif=%s", saif)) begin
        $dumpfile(saif);
        $dumpvars(0, bench.dut);
      end
      counting = 1'b1;
      #(to_ns - from_ns);
      $display("POWER window %0.3f %0.3f beats %0d words %0d", from_ns, $realtime, beats, words);
      $finish;
    end
  end

  final
    $display("POWER valid words from %0.3f to %0.3f ns", first_valid_ns, last_valid_ns);

endmodule
"""


def sources(models, netlists):
    """RTL files of the design, with the hardened levels taken from netlists."""
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    rtl = [os.path.join(ROOT, path) for path in design["files"]
           if os.path.splitext(os.path.basename(path))[0] not in netlists]
    bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    return models + rtl + list(netlists.values()) + bench


def verilate(build, name, files, trace):
    directory = os.path.join(build, name)
    os.makedirs(directory, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(THREADS),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "power_bench",
               "--Mdir", directory, "-o", "bench", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"]
    # Yosys names most cells with a leading underscore, and Verilator leaves
    # such names out of a trace unless told otherwise.
    if trace:
        command += ["--trace-saif", "--trace-underscore", "--trace-max-array", "1"]
    binary = os.path.join(directory, "bench")
    recorded = os.path.join(directory, "command.txt")
    line = " ".join(command + files)
    if os.path.isfile(binary) and os.path.isfile(recorded) and open(recorded).read() == line and \
            all(os.path.getmtime(path) < os.path.getmtime(binary) for path in files):
        print("built %-10s before, unchanged" % name)
        return binary
    start = time.time()
    run(command + files, os.path.join(build, name + ".build.log"), 7200)
    write_file(recorded, line)
    print("built %-10s in %5.0f s" % (name, time.time() - start))
    return binary


def simulate(binary, plusargs, log):
    return run([binary] + plusargs, log, 7200)


def start(binary, plusargs, log):
    handle = open(log, "w")
    return subprocess.Popen([binary] + plusargs, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT), log


def finish(process, timeout=7200):
    child, log = process
    try:
        code = child.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        child.kill()
        fail("simulation timed out (log %s)" % log)
    if code != 0:
        fail("simulation exited with %d (log %s)" % (code, log))
    with open(log) as handle:
        return handle.read()


def bench_passed(text, log):
    lines = [line for line in text.splitlines() if line.startswith("BENCH ")]
    if not lines or lines[-1] != "BENCH PASS":
        fail("the run in %s did not pass" % log)


def window_counts(text, log):
    match = re.search(r"^POWER window (\S+) (\S+) beats (\d+) words (\d+)$", text, flags=re.M)
    if not match:
        fail("no window line in %s" % log)
    return float(match.group(1)), float(match.group(2)), int(match.group(3)), int(match.group(4))


# Verilator writes the run's whole length as the duration; toggles and high
# time count from the start of the window.
def fix_duration(path, window_ps):
    fixed = path + ".window"
    found = False
    with open(path) as source, open(fixed, "w") as target:
        for line in source:
            if not found and line.startswith("(DURATION "):
                line = "(DURATION %d)\n" % window_ps
                found = True
            else:
                match = re.match(r"^(\s*\S+ \(T0 )(\d+)(\) \(T1 )(\d+)(\) \(TZ )(\d+)(\) \(TX )(\d+)(\).*)$", line)
                if match:
                    low = window_ps - int(match.group(4)) - int(match.group(6)) - int(match.group(8))
                    line = "%s%d%s%s%s%s%s%s%s\n" % (match.group(1), max(low, 0), match.group(3), match.group(4),
                                                     match.group(5), match.group(6), match.group(7),
                                                     match.group(8), match.group(9))
            target.write(line)
    if not found:
        fail("%s has no DURATION" % path)
    return fixed


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
def liberty_files(extra):
    files = []
    for flavour in ("RVT", "LVT", "SLVT"):
        files += [os.path.join(KIT, "lib", "NLDM", name % flavour) for name in LIBERTY]
    files += [os.path.join(KIT, "lib", "NLDM", name + ".lib") for name in MACROS]
    return files + extra


def analyse(build, name, design, netlist, sdc, spef, libraries, runs):
    """Standard-cell power of each (label, saif, scope) run of one design."""
    environment = dict(os.environ)
    environment.update({
        "POWER_LIBS": " ".join(libraries),
        "POWER_NETLIST": netlist,
        "POWER_DESIGN": design,
        "POWER_SDC": sdc,
        "POWER_SPEF": spef or "",
        "POWER_MACROS": " ".join(MACROS + ["rockjumper_slice"]),
        "POWER_RUNS": " ".join("%s %s %s" % run_entry for run_entry in runs),
    })
    log = os.path.join(build, "power_%s.log" % name)
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.join(ROOT, "scripts", "idle_power.tcl")]
    start_time = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                    env=environment, timeout=3600)
        except subprocess.TimeoutExpired:
            fail("sta timed out (log %s)" % log)
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or re.search(r"^Error", text, flags=re.M):
        fail("sta failed on %s (log %s)" % (design, log))
    print("analysed %-8s in %5.0f s" % (name, time.time() - start_time))
    results = {}
    for label, _, _ in runs:
        match = re.search(r"^ANNOTATION %s$(.*?)^RESULT %s total (\S+) macros (\S+)$" % (
            re.escape(label), re.escape(label)), text, flags=re.M | re.S)
        if not match:
            fail("no result for %s in %s" % (label, log))
        origins = {origin: int(count) for origin, count in
                   re.findall(r"^(\w+)\s+(\d+)$", match.group(1), flags=re.M)}
        if "saif" not in origins:
            fail("no pin of %s has activity from the run (log %s)" % (label, log))
        results[label] = (float(match.group(2)) - float(match.group(3)), sum(origins.values()), origins["saif"])
    return results


def run_window(text, log):
    """The idle run's own window, else the link traffic after it has settled."""
    quiet = re.search(r"links idle from (\S+) ns to (\S+) ns", text)
    if quiet:
        return float(quiet.group(1)), float(quiet.group(2))
    valid = re.search(r"^POWER valid words from (\S+) to (\S+) ns$", text, flags=re.M)
    if not valid or float(valid.group(1)) < 0.0:
        fail("no window found in %s" % log)
    return float(valid.group(1)) + SETTLE_NS, float(valid.group(2))


def main():
    os.environ["TMPDIR"] = "/tmp"
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-spef", default="")
    parser.add_argument("--top-netlist", default="")
    parser.add_argument("--top-spef", default="")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "ownchecks", "idle_power"))
    parser.add_argument("--workload-run", default="workload")
    parser.add_argument("--idle-run", default="idle")
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args()

    for path in (args.slice_netlist, args.slice_spef, args.top_netlist, args.top_spef):
        if path and not os.path.isfile(path):
            fail("%s is missing" % path)
    build = os.path.abspath(args.build)
    for folder in ("models", "runs", "netlists"):
        os.makedirs(os.path.join(build, folder), exist_ok=True)
    netlists = {"rockjumper_slice": safe_netlist(args.slice_netlist,
                                                 os.path.join(build, "netlists", "rockjumper_slice.v"))}
    spefs = {"rockjumper_slice": safe_spef(args.slice_spef, os.path.join(build, "netlists", "rockjumper_slice.spef"))}
    if args.top_netlist:
        netlists["rockjumper"] = safe_netlist(args.top_netlist, os.path.join(build, "netlists", "rockjumper.v"))
        spefs["rockjumper"] = safe_spef(args.top_spef, os.path.join(build, "netlists", "rockjumper.spef"))
    roles = {"workload": args.workload_run, "idle": args.idle_run}

    models = cell_models(build) + macro_models(build)
    wrapper = os.path.join(build, "models", "power_bench.sv")
    write_file(wrapper, WRAPPER)

    # RTL runs: both pass, and they place the windows
    rtl = verilate(build, "rtl", sources(models, {}) + [wrapper], trace=False)
    windows, reference = {}, {}
    for role, test in roles.items():
        log = os.path.join(build, "runs", "rtl_%s.log" % role)
        text = simulate(rtl, ["+test=" + test], log)
        bench_passed(text, log)
        begin, end = windows[role] = run_window(text, log)
        if end - begin < 5000.0:
            fail("the %s window %.1f to %.1f ns is shorter than 5 us" % (role, begin, end))
        log = os.path.join(build, "runs", "rtl_%s_window.log" % role)
        reference[role] = window_counts(simulate(rtl, ["+test=" + test, "+power_from_ns=%.3f" % begin,
                                                       "+power_to_ns=%.3f" % end], log), log)

    # Netlist runs with activity over the windows
    gate = verilate(build, "gate", sources(models, netlists) + [wrapper], trace=True)
    saifs, processes = {}, {}
    for role, test in roles.items():
        begin, end = windows[role]
        saifs[role] = os.path.join(build, "runs", "%s.saif" % role)
        processes[role] = start(gate, ["+test=" + test, "+power_from_ns=%.3f" % begin, "+power_to_ns=%.3f" % end,
                                       "+saif=" + saifs[role]], os.path.join(build, "runs", "gate_%s.log" % role))
    start_time = time.time()
    for role in roles:
        log = processes[role][1]
        counts = window_counts(finish(processes[role]), log)
        if counts[2:] != reference[role][2:]:
            fail("the netlist run %s moved %d beats and %d link words, the RTL %d and %d" % (
                roles[role], counts[2], counts[3], reference[role][2], reference[role][3]))
        begin, end = windows[role]
        saifs[role] = fix_duration(saifs[role], int(round((end - begin) * 1000)))
    print("simulated both runs in %5.0f s" % (time.time() - start_time))

    # Standard-cell power of the slices and the top
    prefix = "power_bench/bench/dut"
    runs = [("%s:%s" % (role, inst), saifs[role], "%s/%s" % (prefix, inst)) for role in roles for inst in SLICES]
    results = analyse(build, "slice", "rockjumper_slice", netlists["rockjumper_slice"],
                      os.path.join(ROOT, "constraints", "rockjumper_slice.func.sdc"), spefs["rockjumper_slice"],
                      liberty_files([]), runs)
    if args.top_netlist:
        view = os.path.join(ROOT, "build", "rockjumper_slice", "views", "rockjumper_slice_typical.lib")
        runs = [("%s:top" % role, saifs[role], prefix) for role in roles]
        results.update(analyse(build, "top", "rockjumper", netlists["rockjumper"],
                               os.path.join(ROOT, "constraints", "rockjumper.func.sdc"), spefs["rockjumper"],
                               liberty_files([view]), runs))

    parts = SLICES + (["top"] if args.top_netlist else [])
    print("")
    print("Standard-cell power at the typical corner, mW")
    print("%-10s %12s %12s %10s %12s" % ("Part", "workload", "idle", "ratio", "annotated"))
    power = {role: 0.0 for role in roles}
    pins = annotated = 0
    for part in parts:
        row = [results["%s:%s" % (role, part)] for role in roles]
        for role, entry in zip(roles, row):
            power[role] += entry[0]
            pins += entry[1]
            annotated += entry[2]
        share = 100.0 * sum(entry[2] for entry in row) / max(1, sum(entry[1] for entry in row))
        print("%-10s %12.3f %12.3f %10.3f %11.1f%%" % (part, 1e3 * row[0][0], 1e3 * row[1][0],
                                                       row[1][0] / row[0][0], share))
    ratio = power["idle"] / power["workload"]
    print("%-10s %12.3f %12.3f %10.3f %11.1f%%" % ("sum", 1e3 * power["workload"], 1e3 * power["idle"], ratio,
                                                   100.0 * annotated / pins))
    print("")
    for role, test in roles.items():
        print("%-8s +test=%-9s window %.1f to %.1f ns, %d beats, %d link words" % ((role, test) + reference[role]))
    print("slice %s, parasitics %s" % (args.slice_netlist, args.slice_spef or "none"))
    if args.top_netlist:
        print("top   %s, parasitics %s" % (args.top_netlist, args.top_spef or "none"))

    problems = 0
    if annotated < 0.95 * pins:
        print("FAIL only %.1f%% of the pins have activity from the runs" % (100.0 * annotated / pins))
        problems += 1
    if reference["idle"][2] or reference["idle"][3]:
        print("FAIL the idle run +test=%s moved data in its window" % roles["idle"])
        problems += 1
    summary = "idle/workload %.3f (%.3f of %.3f mW, limit %.2f)" % (ratio, 1e3 * power["idle"],
                                                                    1e3 * power["workload"], args.limit)
    if ratio > args.limit or problems:
        fail(summary)
    print("PASS idle_power " + summary)


main()
