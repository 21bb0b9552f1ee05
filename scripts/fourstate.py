#!/usr/bin/env python3
# ============================================================================
# fourstate.py
# Four-state reset simulation of the control outputs
# ============================================================================

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time

NAME = "fourstate"
PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
MODEL_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog")

LEVELS = {
    "rockjumper": {"design": "design.json", "data": ["axis_low_tdata", "axis_high_tdata", "apb_prdata"]},
    "rockjumper_slice": {"design": "designs/rockjumper_slice.json", "data": ["readout_data"]},
}
ALIASES = {"top": "rockjumper", "slice": "rockjumper_slice"}

# Clock phases in ns, so that no reset release or sample meets an edge
PHASES = {"core_clk": 0.10, "rx_clk": 0.30, "apb_clk": 0.70}
SAMPLE_NS = 0.25

CLOCK_GATE_MODEL = """
module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


class CheckFailure(Exception):
    pass


def finish(passed, figure):
    print("%s %s %s" % ("PASS" if passed else "FAIL", NAME, figure))
    sys.exit(0 if passed else 1)


# ============================================================================
# Inputs of the run
# ============================================================================
def read_ports(path, top):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+%s\s*(#\s*\(.*?\))?\s*\((.*?)\);" % top, text, re.S)
    if not match:
        raise CheckFailure("no port list of %s in %s" % (top, path))
    ports = []
    for item in re.finditer(r"\b(input|output)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", match.group(2)):
        width = abs(int(item.group(2)) - int(item.group(3))) + 1 if item.group(2) else 1
        ports.append((item.group(1), width, item.group(4)))
    return ports


# Minimum reset lengths from the reset table of the specification
def reset_lengths(names):
    path = os.path.join(PROJECT, "doc", "specification.rst")
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(\w+)(\[[^\]]*\])?\s+(\d+(?:\.\d+)?)\s*ns\s", line)
            if match and match.group(1) in names:
                lengths[match.group(1)] = float(match.group(3))
    missing = [name for name in names if name not in lengths]
    if missing:
        raise CheckFailure("no minimum length for %s in the specification" % " ".join(missing))
    return lengths


def write_models(work, design):
    paths = []
    for macro in design.get("macros", []):
        source = os.path.join(MODEL_DIR, macro + ".v")
        if not os.path.exists(source):
            continue
        with open(source) as handle:
            text = handle.read()
        # Icarus cannot parse the edge path in the kit's specify block, and
        # the 256x32 model ORs a write into the old word.
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
        text = text.replace("(wd_in) | (mem[addr_in])", "(wd_in)")
        path = os.path.join(work, macro + ".v")
        with open(path, "w") as handle:
            handle.write(text)
        paths.append(path)

    gates = set()
    for name in design["files"]:
        with open(os.path.join(PROJECT, name)) as handle:
            gates |= set(re.findall(r"^\s*(ICG\w+)\s+\w+\s*\(", handle.read(), re.M))
    path = os.path.join(work, "clock_gates.v")
    with open(path, "w") as handle:
        handle.write("".join(CLOCK_GATE_MODEL.format(name=gate) for gate in sorted(gates)))
    return paths + [path]


# ============================================================================
# Testbench
# ============================================================================
def write_bench(work, top, ports, clocks, resets, skipped, data, run_ns):
    declarations, drives, processes, checks = [], [], [], []
    connections = []
    last_release = max(resets.values())

    for direction, width, name in ports:
        vector = "[%d:0] " % (width - 1) if width > 1 else ""
        kind = "logic" if direction == "input" else "wire"
        declarations.append("  %s %s%s;" % (kind, vector, name))
        connections.append(".%s(%s)" % (name, name))
        if direction == "output":
            label = "data" if name in data else "control"
            checks.append('      check("%s", %d, ^%s === 1\'bx);' % (name, label == "control", name))
            continue
        if name in clocks:
            continue
        if name in resets:
            for bit in range(width):
                bit_name = "%s[%d]" % (name, bit) if width > 1 else name
                if name in skipped or bit_name in skipped:
                    drives.append("    %s = 1'b1;" % bit_name)
                else:
                    drives.append("    %s = 1'b0;" % bit_name)
                    processes.append("  initial #%.3f %s = 1'b1;" % (resets[name], bit_name))
            continue
        value = "1'b1" if name.endswith("tready") else "'0"
        drives.append("    %s = %s;" % (name, value))

    for name, (width, period) in clocks.items():
        phase = PHASES.get(name, 0.0)
        for bit in range(width):
            bit_name = "%s[%d]" % (name, bit) if width > 1 else name
            drives.append("    %s = 1'b0;" % bit_name)
            processes.append("  initial #%.3f forever #%.3f %s = ~%s;" % (phase + 0.25 * bit, period / 2, bit_name, bit_name))

    # Register accesses, so that the APB outputs depend on state and not only on an idle bus
    transfers = ""
    if "apb_psel" in [name for _, _, name in ports]:
        transfers = """
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] value);
    integer waited;
    @(negedge apb_clk);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = value;
    apb_psel = 1'b1;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    @(posedge apb_clk);
    while (apb_pready !== 1'b1 && waited < 64) begin
      @(posedge apb_clk);
      waited = waited + 1;
    end
    $display("APB %s %h %s %b %h", write ? "write" : "read", address, apb_pready === 1'b1 ? "done" : "stuck",
             apb_pslverr, apb_prdata);
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    #START;
    apb_transfer(1'b1, 12'h004, 32'h0000000f);
    apb_transfer(1'b0, 12'h000, 32'h0);
    apb_transfer(1'b0, 12'h004, 32'h0);
    apb_transfer(1'b0, 12'h018, 32'h0);
  end
""".replace("START", "%.3f" % (last_release + 20 * clocks["apb_clk"][1]))

    text = """`timescale 1ns/1ps
module fourstate_tb;
{declarations}

  {top} dut (
    {connections}
  );

  initial begin
{drives}
  end

{processes}
{transfers}
  // Unknown outputs from the last reset release on
  task automatic check(input string name, input bit control, input bit unknown);
    if (unknown)
      $display("UNKNOWN %s %s %0t", name, control ? "control" : "data", $realtime);
  endtask

  initial begin
    #{start:.3f};
    forever begin
{checks}
      #{step:.3f};
    end
  end

  initial begin
    #{stop:.3f};
{finals}
    $display("DONE %0t", $realtime);
    $finish;
  end
endmodule
""".format(declarations="\n".join(declarations), top=top, connections=",\n    ".join(connections),
           drives="\n".join(drives), processes="\n".join(processes), transfers=transfers,
           checks="\n".join(checks),
           start=last_release, step=SAMPLE_NS, stop=last_release + run_ns,
           finals="\n".join('    $display("FINAL %s %%b", %s);' % (name, name)
                            for direction, _, name in ports if direction == "output"))
    path = os.path.join(work, "fourstate_tb.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(prog="fourstate.py")
    parser.add_argument("level", nargs="?", default="rockjumper", help="rockjumper (top) or rockjumper_slice (slice)")
    parser.add_argument("--skip-reset", action="append", default=[],
                        help="never assert this reset (a port, or one bit such as rx_rst_n[2])")
    parser.add_argument("--cycles", type=int, default=300, help="cycles of the slowest clock after the resets")
    parser.add_argument("--work", default=None)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    level = ALIASES.get(arguments.level, arguments.level)
    if level not in LEVELS:
        finish(False, "unknown level %s" % arguments.level)
    work = os.path.abspath(arguments.work or os.path.join(PROJECT, "build", "simcheck", "fourstate_" + level))
    os.makedirs(work, exist_ok=True)
    began = time.time()

    def run(command, label):
        log = os.path.join(work, label + ".log")
        started = time.time()
        try:
            with open(log, "w") as handle:
                process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=PROJECT,
                                           start_new_session=True)
                try:
                    returncode = process.wait(timeout=arguments.timeout)
                except subprocess.TimeoutExpired:
                    os.killpg(process.pid, signal.SIGKILL)
                    process.wait()
                    raise CheckFailure("%s timed out after %d s" % (label, arguments.timeout))
        except OSError as error:
            raise CheckFailure("%s cannot start: %s" % (label, error))
        print("%-9s %6.1f s" % (label, time.time() - started))
        with open(log) as handle:
            output = handle.read()
        if returncode != 0:
            errors = [line for line in output.splitlines() if "error" in line.lower()][:5]
            raise CheckFailure("%s exit %d: %s" % (label, returncode, " | ".join(errors) or log))
        return output

    try:
        # Design and ports
        with open(os.path.join(PROJECT, LEVELS[level]["design"])) as handle:
            design = json.load(handle)
        top = design["top"]
        sources = [os.path.join(PROJECT, name) for name in design["files"]]
        for path in sources:
            if not os.path.exists(path):
                raise CheckFailure("missing source %s" % path)
        ports = read_ports(os.path.join(PROJECT, "rtl", top + ".sv"), top)
        widths = {name: width for _, width, name in ports}

        clocks = {}
        for clock in design["clocks"]:
            name = clock["port"].split("[")[0]
            clocks[name] = (widths[name], clock["period_ns"])
        reset_names = [design["reset"]["port"]] + [item["port"] for item in design.get("more_resets", [])]
        resets = reset_lengths(reset_names)
        for name in arguments.skip_reset:
            if name.split("[")[0] not in resets:
                raise CheckFailure("no reset %s" % name)
        slowest = max(period for _, period in clocks.values())
        run_ns = arguments.cycles * slowest

        print("Resets (minimum from the specification, released at):")
        for name, length in resets.items():
            state = "never asserted" if name in arguments.skip_reset else "%.1f ns" % length
            print("  %-12s %s" % (name, state))
        for name in arguments.skip_reset:
            if "[" in name:
                print("  %-12s never asserted" % name)

        # Compile and run
        data = LEVELS[level]["data"]
        models = write_models(work, design)
        bench = write_bench(work, top, ports, clocks, resets, set(arguments.skip_reset), data, run_ns)
        image = os.path.join(work, "fourstate.vvp")
        output = run(["iverilog", "-g2012", "-o", image, "-s", "fourstate_tb", bench] + models + sources, "iverilog")
        limits = [line for line in output.splitlines() if "sorry" in line]
        if limits:
            print("iverilog: %d 'sorry' notes, first: %s" % (len(limits), limits[0]))
        output = run(["vvp", "-n", image], "vvp")
        if "DONE" not in output:
            raise CheckFailure("simulation ended early, see %s" % os.path.join(work, "vvp.log"))

        # Outputs
        unknown = {}
        for line in output.splitlines():
            match = re.match(r"UNKNOWN\s+(\S+)\s+(\w+)\s+(\d+)", line)
            if match:
                first = unknown.setdefault(match.group(1), [match.group(2), int(match.group(3)), 0])
                first[2] += 1
        finals = dict(re.findall(r"^FINAL (\S+) (\S+)", output, re.M))
        print("%-22s %-8s %-10s %-12s %s" % ("Output", "Class", "Samples X", "First X (ns)", "Final"))
        for direction, width, name in ports:
            if direction != "output":
                continue
            label = "data" if name in data else "control"
            count = unknown.get(name, [label, 0, 0])
            final = finals.get(name, "?")
            shown = final if len(final) <= 24 else "%s... (%d bits, %d unknown)" % (
                final[:12], len(final), sum(bit in "xz" for bit in final))
            first = "%.2f" % (count[1] / 1000.0) if count[2] else "-"
            print("%-22s %-8s %-10d %-12s %s" % (name, label, count[2], first, shown))

        accesses = re.findall(r"^APB\s+(\w+)\s+(\w+)\s+(\w+)\s+(\S+)\s+(\S+)", output, re.M)
        if accesses:
            print("%-6s %-8s %-7s %-8s %s" % ("Access", "Address", "Result", "pslverr", "prdata"))
            for access in accesses:
                print("%-6s %-8s %-7s %-8s %s" % access)

        bad = [name for name, (label, _, _) in unknown.items() if label == "control"]
        stuck = [address for _, address, result, _, _ in accesses if result != "done"]
        if stuck and not bad:
            bad = ["apb_pready (no response at %s)" % " ".join(stuck)]
        checked = sum(1 for direction, _, name in ports if direction == "output" and name not in data)
        seconds = time.time() - began
        reset_note = " without %s" % " ".join(arguments.skip_reset) if arguments.skip_reset else ""
        if bad:
            finish(False, "%s%s: control outputs unknown after reset: %s (%.0f s)" % (
                level, reset_note, " ".join(bad), seconds))
        finish(True, "%s%s: %d control outputs known for %.0f ns after reset (%.0f s)" % (
            level, reset_note, checked, run_ns, seconds))
    except CheckFailure as error:
        finish(False, "%s %s" % (level, error))
    except Exception as error:
        finish(False, "%s script error %s: %s" % (level, type(error).__name__, error))


if __name__ == "__main__":
    main()
