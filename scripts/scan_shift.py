#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan shift simulation through every chain
# ============================================================================

import argparse
import glob
import os
import random
import re
import signal
import subprocess
import sys
import time

NAME = "scan_shift"
PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")

# Chains of each level and the clock port that must drive every flop of one
LEVELS = {
    "rockjumper_slice": {
        "chains": {0: "core_clk", 1: "core_clk", 2: "core_clk", 3: "core_clk", 4: "rx_clk"},
        "clocks": ["core_clk", "rx_clk"],
    },
    "rockjumper": {
        "chains": dict(
            [(5 * k + j, "core_clk") for k in range(4) for j in range(4)]
            + [(5 * k + 4, "rx_clk[%d]" % k) for k in range(4)]
            + [(20, "core_clk"), (21, "apb_clk")]
        ),
        "clocks": ["core_clk", "rx_clk", "apb_clk"],
    },
}
ALIASES = {"slice": "rockjumper_slice", "top": "rockjumper"}


class CheckFailure(Exception):
    pass


def finish(passed, figure):
    print("%s %s %s" % ("PASS" if passed else "FAIL", NAME, figure))
    sys.exit(0 if passed else 1)


# ============================================================================
# Netlist reader
# ============================================================================
TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<escaped>\\\S+)|(?P<number>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)|(?P<symbol>[()\[\]{}:;,.=#])",
    re.S,
)


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}
        self.spans = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.aliases = []


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise CheckFailure("netlist: cannot read %r" % text[position:position + 40])
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value, match.start(), match.end()))
    if position != len(text):
        raise CheckFailure("netlist: cannot read the end of the file")
    return tokens


class Parser:
    def __init__(self, text, path):
        self.tokens = tokenize(text)
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise CheckFailure("%s: unexpected end of file" % self.path)
        token = self.tokens[self.index]
        if expected is not None and token[1] != expected:
            raise CheckFailure("%s: expected %r, found %r" % (self.path, expected, token[1]))
        self.index += 1
        return token

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    # Net expression as a list of bit names, most significant first
    def expression(self, module):
        kind, value, _, _ = self.take()
        if value == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            match = re.match(r"(\d+)'[sS]?([bBhHdDoO])(.*)", value)
            width = int(match.group(1))
            digits = match.group(3).replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()])
            return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(width))]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take()[1])
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take()[1])
            self.take("]")
            step = 1 if lsb >= msb else -1
            return ["%s[%d]" % (value, bit) for bit in range(msb, lsb + step, step)]
        if kind == "name" and value in module.vectors:
            msb, lsb = module.vectors[value]
            step = 1 if lsb >= msb else -1
            return ["%s[%d]" % (value, bit) for bit in range(msb, lsb + step, step)]
        return [value]

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        self.skip_to(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, self.take()[1])
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.aliases += list(zip(left, right))
            else:
                self.instance(module)

    def declaration(self, module, kind):
        width = None
        if self.peek() == "[":
            width = self.range()
        while True:
            name = self.take()[1]
            if width is not None:
                module.vectors[name] = width
            if kind != "wire":
                module.ports[name] = kind
            if self.take()[1] == ";":
                return

    def instance(self, module):
        cell = self.take()[1]
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                value = self.take()[1]
                depth += {"(": 1, ")": -1}.get(value, 0)
        instance = Instance(self.take()[1], cell)
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            start = self.tokens[self.index][2]
            bits = self.expression(module) if self.peek() != ")" else []
            end = self.tokens[self.index - 1][3] if bits else start
            self.take(")")
            instance.pins[pin] = bits
            instance.spans[pin] = (start, end)
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[instance.name] = instance


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    parser = Parser(text, path)
    modules = {}
    while parser.peek() is not None:
        if parser.peek() != "module":
            raise CheckFailure("%s: expected a module, found %r" % (path, parser.peek()))
        module = parser.module()
        module.path = path
        module.text = text
        modules[module.name] = module
    return modules


def port_bits(module, port):
    if port in module.vectors:
        msb, lsb = module.vectors[port]
        step = 1 if lsb >= msb else -1
        return ["%s[%d]" % (port, bit) for bit in range(msb, lsb + step, step)]
    return [port]


# ============================================================================
# Cell models
# ============================================================================
# Combinational and flip-flop cells come from the Liberty functions through
# yosys. Clock gates (a statetable there), macros and physical cells get the
# small models below.
CLOCK_GATE_MODEL = """
module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def liberty_files():
    files = []
    for family in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for vt in ("R", "L", "SL"):
            files += glob.glob(os.path.join(LIB_DIR, "asap7sc7p5t_%s_%sVT_TT_nldm_2*.lib*" % (family, vt)))
    return sorted(files)


def macro_stub(cell):
    path = os.path.join(LIB_DIR, cell + ".lib")
    if not os.path.exists(path):
        return None
    widths, ports = {}, []
    current, bus_type, type_name = None, None, None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*type\s*\((\w+)\)", line)
            if match:
                type_name = match.group(1)
            match = re.match(r"\s*bit_width\s*:\s*(\d+)", line)
            if match and type_name:
                widths[type_name] = int(match.group(1))
                type_name = None
            match = re.match(r"\s*(pin|bus)\s*\((\w+)\)", line)
            if match:
                current, bus_type = match.group(2), None
            match = re.match(r"\s*bus_type\s*:\s*(\w+)", line)
            if match and current:
                bus_type = match.group(1)
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match and current:
                width = widths.get(bus_type, 1) if bus_type else 1
                ports.append((match.group(1), width, current))
                current = None
    lines = ["module %s (" % cell + ", ".join(port for _, _, port in ports) + ");"]
    for direction, width, port in ports:
        lines.append("  %s %s%s;" % (direction, "[%d:0] " % (width - 1) if width > 1 else "", port))
        if direction == "output":
            lines.append("  assign %s = %d'd0;" % (port, width))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def build_models(work, modules, run):
    library = os.path.join(work, "cells.v")
    script = "".join("read_liberty -ignore_miss_func %s; " % path for path in liberty_files())
    run(["yosys", "-q", "-p", script + "write_verilog -noattr " + library], "yosys", 300)
    with open(library) as handle:
        text = handle.read()
    directions = cell_directions(text)

    used = {}
    for module in modules.values():
        for instance in module.instances.values():
            used.setdefault(instance.cell, []).append(instance)
    extra = []
    for cell, instances in sorted(used.items()):
        if cell in directions or cell in modules:
            continue
        stub = macro_stub(cell)
        if CLOCK_GATE.match(cell):
            extra.append(CLOCK_GATE_MODEL.format(name=cell))
        elif stub:
            extra.append(stub)
        elif all(not instance.pins for instance in instances):
            extra.append("module %s ();\nendmodule\n" % cell)
        else:
            raise CheckFailure("no simulation model for cell %s" % cell)
    extra_path = os.path.join(work, "cells_extra.v")
    with open(extra_path, "w") as handle:
        handle.write("".join(extra))
    directions.update(cell_directions("".join(extra)))
    for module in modules.values():
        directions[module.name] = {port: kind for port, kind in module.ports.items()}
    return [library, extra_path], directions


def cell_directions(text):
    directions = {}
    cell = None
    for match in re.finditer(r"^\s*module\s+(\w+)\s*\(([^;]*)\);|^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?(\w+)", text, re.M):
        if match.group(1):
            cell = match.group(1)
            directions[cell] = {}
            for item in re.finditer(r"(input|output|inout)\s+(\[[^\]]*\]\s*)?(\w+)", match.group(2)):
                directions[cell][item.group(3)] = item.group(1)
        elif cell:
            directions[cell][match.group(5)] = match.group(3)
    return directions


# ============================================================================
# Chain tracing
# ============================================================================
class Connectivity:
    def __init__(self, module, directions):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.drivers = {}
        for instance in module.instances.values():
            pins = directions.get(instance.cell, {})
            for pin, bits in instance.pins.items():
                kind = pins.get(pin)
                if kind is None:
                    raise CheckFailure("%s has no pin %s" % (instance.cell, pin))
                names = [pin] if len(bits) == 1 else ["%s[%d]" % (pin, len(bits) - 1 - k) for k in range(len(bits))]
                if kind != "output":
                    continue
                for name, bit in zip(names, bits):
                    self.drivers.setdefault(self.find(bit), []).append((instance, name))
        self.port_of = {}
        for port, kind in module.ports.items():
            for bit in port_bits(module, port):
                self.port_of[self.find(bit)] = (bit, kind)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def net(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits:
            return None
        return self.find(bits[0])

    def instance_net(self, instance, pin_bit):
        match = re.match(r"(\w+)\[(\d+)\]$", pin_bit)
        bits = instance.pins.get(match.group(1)) if match else None
        if not bits:
            return None
        return self.find(bits[len(bits) - 1 - int(match.group(2))])

    def driver(self, net, where):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            raise CheckFailure("%s: net %s has %d drivers" % (where, net, len(drivers)))
        return drivers[0]

    # Port reached from a clock pin through buffers and clock gates
    def clock_port(self, net):
        for _ in range(1000):
            if net in self.port_of:
                return self.port_of[net][0]
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            instance, pin = drivers[0]
            if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                net = self.net(instance, "A")
            elif CLOCK_GATE.match(instance.cell):
                net = self.net(instance, "CLK")
            else:
                return None
        return None


class Chain:
    def __init__(self):
        self.flops = []
        self.parity = 0
        self.domains = set()


def trace_chains(module, connectivity, chains, inner):
    traced = {}
    for index in sorted(chains):
        where = "%s chain %d" % (module.name, index)
        chain = Chain()
        net = connectivity.find("scan_out[%d]" % index)
        seen = set()
        while True:
            if net in connectivity.port_of:
                port, kind = connectivity.port_of[net]
                if port == "scan_in[%d]" % index:
                    break
                if kind == "input":
                    raise CheckFailure("%s starts at port %s" % (where, port))
            instance, pin = connectivity.driver(net, where)
            if instance.name in seen:
                raise CheckFailure("%s: loop at %s" % (where, instance.name))
            seen.add(instance.name)
            if BUFFER.match(instance.cell):
                net = connectivity.net(instance, "A")
            elif INVERTER.match(instance.cell):
                chain.parity ^= 1
                net = connectivity.net(instance, "A")
            elif SCAN_FLOP.match(instance.cell) and pin == "QN":
                chain.flops.append(instance.name)
                chain.parity ^= 1
                chain.domains.add(connectivity.clock_port(connectivity.net(instance, "CLK")))
                net = connectivity.net(instance, "SI")
            elif instance.cell in inner and re.match(r"scan_out\[\d+\]$", pin):
                below = inner[instance.cell][int(pin[9:-1])]
                chain.flops += ["%s/%s" % (instance.name, flop) for flop in below.flops]
                chain.parity ^= below.parity
                for domain in below.domains:
                    chain.domains.add(connectivity.clock_port(connectivity.net(instance, domain)) if domain else None)
                net = connectivity.instance_net(instance, "scan_in[%s]" % pin[9:-1])
            else:
                raise CheckFailure("%s passes %s (%s pin %s), not a scan element" % (where, instance.name, instance.cell, pin))
            if net is None:
                raise CheckFailure("%s: %s has an open input" % (where, instance.name))
        chain.flops.reverse()
        traced[index] = chain
    return traced


def check_coverage(module, traced, inner):
    own = {name for name, instance in module.instances.items() if SCAN_FLOP.match(instance.cell)}
    placed = set()
    for chain in traced.values():
        for flop in chain.flops:
            if flop in placed:
                raise CheckFailure("%s: flop %s is on two chains" % (module.name, flop))
            placed.add(flop)
    expected = set(own)
    for instance in module.instances.values():
        if instance.cell in inner:
            for chain in inner[instance.cell].values():
                expected |= {"%s/%s" % (instance.name, flop) for flop in chain.flops}
    missing = sorted(expected - placed)
    if missing:
        raise CheckFailure("%s: %d scan flops are on no chain, first %s" % (module.name, len(missing), missing[0]))
    return len(own)


# ============================================================================
# Broken netlists
# ============================================================================
# skip    bypasses one flop of the first own chain, so the chain is one short
# enable  ties the scan enable of one flop low, so it captures functional data
def break_netlist(mode, module, traced, work):
    index = min(i for i, chain in traced.items() if chain.flops[len(chain.flops) // 2 + 1] in module.instances)
    flops = traced[index].flops
    middle = len(flops) // 2
    target = module.instances[flops[middle]]
    if mode == "skip":
        edited = module.instances[flops[middle + 1]]
        start, end = target.spans["SI"]
        pin, replacement = "SI", module.text[start:end]
    else:
        edited, pin, replacement = target, "SE", "1'b0"
    start, end = edited.spans[pin]
    text = module.text[:start] + replacement + module.text[end:]
    path = os.path.join(work, "broken_%s_%s" % (mode, os.path.basename(module.path)))
    with open(path, "w") as handle:
        handle.write(text)
    print("Broken netlist %s: chain %d, %s pin %s of %s" % (path, index, mode, pin, edited.name))
    return path


# ============================================================================
# Simulation
# ============================================================================
def write_bench(work, module, clocks, width, cycles):
    connections = []
    for port, kind in module.ports.items():
        if kind != "input":
            if port == "scan_out":
                connections.append(".scan_out(scan_out_bits)")
            continue
        bits = len(port_bits(module, port))
        if port in clocks:
            value = "{%d{clock}}" % bits
        elif port == "scan_en":
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in_bits"
        elif port.endswith("rst_n"):
            value = "{%d{1'b1}}" % bits
        else:
            value = "%d'd0" % bits
        connections.append(".%s(%s)" % (port, value))
    text = """`timescale 1ns/1ps
module scan_shift_tb;
  reg clock = 1'b0;
  reg [{msb}:0] scan_in_bits = {width}'d0;
  wire [{msb}:0] scan_out_bits;
  reg [{msb}:0] pattern [0:{last}];
  integer cycle;
  integer out_file;

  {module} dut (
    {connections}
  );

  always #5 clock = ~clock;

  initial begin
    $readmemb("{work}/pattern.mem", pattern);
    out_file = $fopen("{work}/scan_out.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clock);
      $fdisplay(out_file, "%b", scan_out_bits);
      scan_in_bits = pattern[cycle];
    end
    $fclose(out_file);
    $finish;
  end
endmodule
""".format(msb=width - 1, width=width, last=cycles - 1, module=module.name,
           connections=",\n    ".join(connections), work=work, cycles=cycles)
    path = os.path.join(work, "scan_shift_tb.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def simulate(simulator, work, sources, run, timeout):
    if simulator == "icarus":
        image = os.path.join(work, "scan_shift.vvp")
        run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb"] + sources, "iverilog", timeout)
        run(["vvp", "-n", image], "vvp", timeout)
    else:
        objects = os.path.join(work, "verilator")
        run(["verilator", "--binary", "-j", "2", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", "scan_shift_tb", "-Mdir", objects] + sources, "verilator", timeout)
        run([os.path.join(objects, "Vscan_shift_tb")], "simulation", timeout)


def compare(traced, pattern, samples, width):
    results = {}
    for index, chain in sorted(traced.items()):
        column = width - 1 - index
        sent = [row[column] for row in pattern]
        seen = [row[column] for row in samples]
        length = len(chain.flops)
        expected = [str(int(bit) ^ chain.parity) for bit in sent]
        checked = range(length, len(seen))
        errors = sum(1 for n in checked if seen[n] != expected[n - length])
        measured = None
        for delay in range(1, len(seen) - 64):
            for parity in (0, 1):
                if all(seen[n] == str(int(sent[n - delay]) ^ parity) for n in range(delay, len(seen))):
                    measured = (delay, parity)
                    break
            if measured:
                break
        results[index] = (length, len(checked), errors, measured)
    return results


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(prog="scan_shift.py")
    parser.add_argument("level", help="rockjumper_slice (slice) or rockjumper (top)")
    parser.add_argument("netlists", nargs="+", help="level netlist first, then the netlists of its blocks")
    parser.add_argument("--break", dest="break_mode", choices=["skip", "enable"],
                        help="simulate a copy of the level netlist with one chain broken")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--pattern-bits", type=int, default=256)
    parser.add_argument("--work", default=None)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    level = ALIASES.get(arguments.level, arguments.level)
    if level not in LEVELS:
        finish(False, "unknown level %s" % arguments.level)
    work = os.path.abspath(arguments.work or os.path.join(PROJECT, "build", "simcheck", "scan_" + level))
    os.makedirs(work, exist_ok=True)
    began = time.time()

    def run(command, label, timeout):
        log = os.path.join(work, label + ".log")
        started = time.time()
        # The tool runs in its own process group, so that a time-out also stops its make and compilers
        try:
            with open(log, "w") as handle:
                process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT,
                                           env=dict(os.environ, TMPDIR="/tmp"), start_new_session=True)
                try:
                    returncode = process.wait(timeout=timeout)
                except subprocess.TimeoutExpired:
                    os.killpg(process.pid, signal.SIGKILL)
                    process.wait()
                    raise CheckFailure("%s timed out after %d s" % (label, timeout))
        except OSError as error:
            raise CheckFailure("%s cannot start: %s" % (label, error))
        if returncode != 0:
            raise CheckFailure("%s exit %d, see %s" % (label, returncode, log))
        print("%-10s %6.1f s" % (label, time.time() - started))

    try:
        # Netlists
        modules = {}
        for path in arguments.netlists:
            if not os.path.exists(path):
                raise CheckFailure("missing netlist %s" % path)
            for name, module in read_netlist(path).items():
                if name in modules:
                    raise CheckFailure("module %s is defined in %s and %s" % (name, modules[name].path, path))
                modules[name] = module
        if level not in modules:
            raise CheckFailure("no module %s in %s" % (level, " ".join(arguments.netlists)))
        sources, directions = build_models(work, modules, run)

        # Chains, blocks first
        inner = {}
        order = [name for name in LEVELS if name in modules and name != level] + [level]
        for name in order:
            module = modules[name]
            connectivity = Connectivity(module, directions)
            traced = trace_chains(module, connectivity, LEVELS[name]["chains"], inner)
            own = check_coverage(module, traced, inner)
            print("%s: %d own scan flops, %d chains" % (name, own, len(traced)))
            inner[name] = traced

        top = modules[level]
        traced = inner[level]
        netlists = [module.path for module in modules.values()]
        structure = None
        if arguments.break_mode:
            broken = break_netlist(arguments.break_mode, top, traced, work)
            netlists = [broken if path == top.path else path for path in netlists]
            broken_modules = read_netlist(broken)
            broken_connectivity = Connectivity(broken_modules[level], directions)
            # The simulation still runs on the broken copy against the good trace
            try:
                broken_traced = trace_chains(broken_modules[level], broken_connectivity,
                                             LEVELS[level]["chains"], inner)
                check_coverage(broken_modules[level], broken_traced, inner)
            except CheckFailure as error:
                structure = str(error)
                print("Trace of the broken netlist: %s" % structure)
        netlists = list(dict.fromkeys(netlists))

        # Chain table
        print("%-6s %-12s %7s %7s %s" % ("Chain", "Clock", "Length", "Parity", "Clock ports seen"))
        wrong = []
        for index, chain in sorted(traced.items()):
            expected = LEVELS[level]["chains"][index]
            print("%-6d %-12s %7d %7d %s" % (index, expected, len(chain.flops), chain.parity,
                                             " ".join(sorted(str(domain) for domain in chain.domains))))
            if chain.domains != {expected}:
                wrong.append(index)
        if wrong:
            raise CheckFailure("chains %s hold flops of another clock or of no clock port" % " ".join(map(str, wrong)))

        # Pattern and simulation
        width = len(port_bits(top, "scan_in"))
        cycles = max(len(chain.flops) for chain in traced.values()) + arguments.pattern_bits
        generator = random.Random(20)
        pattern = ["".join(generator.choice("01") for _ in range(width)) for _ in range(cycles)]
        with open(os.path.join(work, "pattern.mem"), "w") as handle:
            handle.write("\n".join(pattern) + "\n")
        bench = write_bench(work, top, LEVELS[level]["clocks"], width, cycles)
        output = os.path.join(work, "scan_out.txt")
        if os.path.exists(output):
            os.remove(output)
        simulate(arguments.simulator, work, [bench] + sources + netlists, run, arguments.timeout)
        if not os.path.exists(output):
            raise CheckFailure("simulation wrote no %s" % output)
        with open(output) as handle:
            samples = [line.strip() for line in handle if line.strip()]
        if len(samples) != cycles or any(len(row) != width for row in samples):
            raise CheckFailure("simulation output has %d of %d cycles" % (len(samples), cycles))

        # Results
        results = compare(traced, pattern, samples, width)
        print("%-6s %7s %9s %7s %s" % ("Chain", "Length", "Checked", "Errors", "Measured"))
        failed = []
        for index, (length, checked, errors, measured) in sorted(results.items()):
            text = "%d%s" % (measured[0], " inverted" if measured[1] else "") if measured else "no match"
            print("%-6d %7d %9d %7d %s" % (index, length, checked, errors, text))
            if errors or checked < arguments.pattern_bits:
                failed.append(index)
        seconds = time.time() - began
        total = sum(len(chain.flops) for chain in traced.values())
        if failed or structure:
            finish(False, "%s chains %s wrong in shift, trace: %s (%d chains, %d flops, %.0f s)" % (
                level, " ".join(map(str, failed)) or "none", structure or "clean", len(traced), total, seconds))
        finish(True, "%s %d chains, %d flops, longest %d, %d cycles, %s, %.0f s" % (
            level, len(traced), total, max(len(chain.flops) for chain in traced.values()), cycles,
            arguments.simulator, seconds))
    except CheckFailure as error:
        finish(False, "%s %s" % (level, error))
    except Exception as error:
        finish(False, "%s script error %s: %s" % (level, type(error).__name__, error))


if __name__ == "__main__":
    main()
