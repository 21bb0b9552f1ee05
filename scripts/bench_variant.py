#!/usr/bin/env python3
# ============================================================================
# bench_variant.py
# The top-level bench on a parameter variant of the RTL
# ============================================================================
"""Run the runs of design.json's bench on the RTL with one module parameter's
default changed.

The bench instantiates the design as built and may not override its
parameters, so the variant is a copy of the module's source under the output
folder, in which the line that declares the parameter's default is the only
one that differs. The copy takes the source's place in design.json's file
list. The kit's RAM models are used with each write storing the written word
(as delivered they OR it into the old word), and the clock gate cell that
the RTL instantiates gets a model of its function (a latch open while CLK is
low on ENA or SE, and GCLK = CLK and the latch); the models are made in the
output folder and not kept in the repository.

Verilator builds the bench (--binary --timing, warnings stop nothing), and
each run starts from the project's root with the run's plusargs and
+period_ns set to the first clock's period. A run passes when its last line
before Verilator's report of $finish (FIGURE lines aside) is BENCH PASS and
no line holds BENCH FAIL or %Error. A build that fails, a
substitution that does not take, or a run that crashes, times out or prints
no verdict fails the whole check. The exit status is 0 only when every run
passes.
"""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RAM_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog"
RUN_SECONDS = 300

CLOCK_GATE = """
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg open_enable;
  always @(CLK or ENA or SE)
    if (!CLK) open_enable = ENA | SE;
  assign GCLK = CLK & open_enable;
endmodule
"""


def fail(message):
    print(f"bench_variant: FAIL: {message}")
    sys.exit(1)


def variant_source(source, parameter, value, out):
    """Copy source with the parameter's default set to value; exactly one line may change."""
    text = (ROOT / source).read_text()
    pattern = re.compile(rf"^(\s*parameter\s+(?:int\s+)?{re.escape(parameter)}\s*=\s*)(\d+)\b", re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        fail(f"{source}: {len(found)} declarations of {parameter} with a default, expected 1")
    if found[0][1] == str(value):
        fail(f"{source}: {parameter} is {value} already, so the variant would be the design as built")
    changed = pattern.sub(lambda match: f"{match.group(1)}{value}", text)
    old_lines, new_lines = text.splitlines(), changed.splitlines()
    differing = [i for i, (a, b) in enumerate(zip(old_lines, new_lines)) if a != b]
    if len(old_lines) != len(new_lines) or len(differing) != 1:
        fail(f"{source}: the variant differs in {len(differing)} lines, expected 1")
    target = out / Path(source).name
    target.write_text(changed)
    print(f"variant: {source} line {differing[0] + 1}: {new_lines[differing[0]].strip()}")
    return target


def cell_models(macros, out):
    """The kit's RAM models, each write storing the written word, and the clock gate."""
    text = []
    for name in macros:
        path = RAM_MODELS / f"{name}.v"
        if not path.is_file():
            fail(f"no model {path} for macro {name}")
        model, count = re.subn(r"(<=\s*\(?wd_in\)?)\s*\|\s*\(?mem\[addr_in\]\)?\s*;", r"\1;", path.read_text())
        if count != 1:
            fail(f"{path}: {count} OR-writes replaced, expected 1")
        text.append(model)
    text.append(CLOCK_GATE)
    target = out / "models.v"
    target.write_text("`timescale 1ns/1ps\n" + "\n".join(text))
    return target


def verdict(output, status):
    """Why a run is no pass, or None."""
    # Verilator's own report after $finish and the bench's FIGURE lines are
    # not the bench's verdict.
    body = re.split(r"^- (?:.*: Verilog \$finish|S i m u l a t i o n)", output, maxsplit=1, flags=re.M)[0]
    lines = [line.strip() for line in body.splitlines() if line.strip() and not line.startswith("FIGURE ")]
    for line in output.splitlines():
        if "BENCH FAIL" in line or "%Error" in line:
            cause = next((earlier for earlier in output.splitlines()
                          if re.match(r"\s*(ERROR|%Error)", earlier)), "")
            return (line.strip() + (f", first: {cause.strip()}" if cause and cause != line else ""))[:240]
    if status != 0:
        return f"exit {status}" + (f", last line {lines[-1][:160]!r}" if lines else "")
    if not lines:
        return "no verdict printed"
    if lines[-1] != "BENCH PASS":
        return f"last line {lines[-1][:160]!r}, not BENCH PASS"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", required=True, help="RTL file of the module, as design.json names it")
    parser.add_argument("--parameter", required=True)
    parser.add_argument("--value", required=True, type=int)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    if args.source not in design["files"]:
        fail(f"{args.source} is not in design.json's files")
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    variant = variant_source(args.source, args.parameter, args.value, out)
    rams = [name for name in design["macros"] if name.startswith("fakeram")]
    models = cell_models(rams, out)
    files = [str(variant) if name == args.source else name for name in design["files"]]
    files += bench["files"]

    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench["top"], "--Mdir", str(out / "obj"), "-o", "bench",
               "-j", "4", str(models), *files]
    build = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (out / "build.log").write_text(build.stdout)
    program = out / "obj" / "bench"
    if build.returncode != 0 or not program.is_file():
        error = re.search(r"^%Error.*", build.stdout, re.M)
        fail(f"the bench does not build: {error[0] if error else 'exit ' + str(build.returncode)}"
             f" (see {out / 'build.log'})")

    period = design["clocks"][0]["period_ns"]
    failed = 0
    for plusargs in bench["plusargs"]:
        name = plusargs.lstrip("+").replace(" +", ",")
        log = out / f"{name.replace('=', '_').replace(',', '_')}.log"
        argv = [str(program), "+verilator+seed+1", *plusargs.split(), f"+period_ns={period}"]
        try:
            run = subprocess.run(argv, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                 text=True, errors="replace", timeout=RUN_SECONDS)
            output, status = run.stdout, run.returncode
        except subprocess.TimeoutExpired as expired:
            partial = expired.stdout or ""
            partial = partial.decode(errors="replace") if isinstance(partial, bytes) else partial
            output, status = partial + f"\n(no verdict after {RUN_SECONDS} s)", "time-out"
        log.write_text(output)
        trouble = verdict(output, status)
        if trouble:
            failed += 1
        print(f"{name:<24} {'FAIL: ' + trouble if trouble else 'PASS'}")

    total = len(bench["plusargs"])
    print(f"bench_variant {args.parameter}={args.value}: {total - failed} of {total} runs passed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
