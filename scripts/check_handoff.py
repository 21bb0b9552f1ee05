# ============================================================================
# check_handoff.py
# Hand-off views read back against the final layout
# ============================================================================
#
# Run inside OpenROAD with the stage environment (PROJECT_DIR, LEVEL,
# BUILD_DIR, ORFS_VARS): openroad -python -exit scripts/check_handoff.py [DIR]

import filecmp
import os
import re
import subprocess
import sys
import tempfile

import odb

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def note(message):
    print("     " + message)


def orfs_vars(path):
    values = {}
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    with open(path) as handle:
        for line in handle:
            match = re.match(r'set env\((\w+)\) "(.*)"$', line.strip())
            if match:
                values[match.group(1)] = match.group(2).replace("$::env(FLOW_HOME)", flow_home)
    return values


def run_sta(script):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", handle.name],
                            capture_output=True, text=True)
    os.unlink(handle.name)
    return result.returncode, result.stdout + result.stderr


# ----------------------------------------------------------------------------
# Copies of the final files
# ----------------------------------------------------------------------------
def check_copies(level, build_dir, views):
    for suffix in ("gds", "v", "spef"):
        copy = os.path.join(views, "%s.%s" % (level, suffix))
        final = os.path.join(build_dir, "6_final." + suffix)
        if not os.path.isfile(copy):
            fail("%s is missing" % copy)
        elif not filecmp.cmp(copy, final, shallow=False):
            fail("%s differs from %s" % (copy, final))
    spef = os.path.join(views, level + ".spef")
    if os.path.isfile(spef):
        with open(spef) as handle:
            header = handle.read(200)
        if '*DESIGN "%s"' % level not in header:
            fail("%s names another design" % spef)


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
def inside(polygon, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def coverage_faults(polygon, rows, rects):
    """Grid cells obstructed outside the outline, and cells of rows left free."""
    xs = sorted({x for x, _ in polygon} | {r[0] for r in rects + rows} | {r[2] for r in rects + rows})
    ys = sorted({y for _, y in polygon} | {r[1] for r in rects + rows} | {r[3] for r in rects + rows})
    outside, uncovered = 0, 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            covered = any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects)
            if covered and not inside(polygon, x, y):
                outside += 1
            if not covered and any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rows):
                uncovered += 1
    return outside, uncovered


def pin_shapes(pins):
    return sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for pin in pins for box in pin)


def check_lef(level, build_dir, views, settings, top_layer):
    final = odb.dbDatabase.create()
    odb.read_db(final, os.path.join(build_dir, "6_final.odb"))
    block = final.getChip().getBlock()
    die = block.getDieArea()
    polygon = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    rows = []
    for row in block.getRows():
        box = row.getBBox()
        rows.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    block_pins = {bterm.getName(): (bterm.getSigType(),
                                    pin_shapes([bpin.getBoxes() for bpin in bterm.getBPins()]))
                  for bterm in block.getBTerms()}
    odb.dbDatabase.destroy(final)

    abstract = odb.dbDatabase.create()
    odb.read_lef(abstract, settings["TECH_LEF"])
    lef = os.path.join(views, level + ".lef")
    if not os.path.isfile(lef):
        fail("%s is missing" % lef)
        return
    odb.read_lef(abstract, lef)
    master = abstract.findMaster(level)
    if master is None:
        fail("%s holds no macro %s" % (lef, level))
        return

    note("LEF %s: %.3f x %.3f um, %d pins" % (level, master.getWidth() / 1000,
                                              master.getHeight() / 1000, len(master.getMTerms())))
    if (master.getWidth(), master.getHeight()) != (die.dx(), die.dy()):
        fail("LEF size %d x %d differs from the die box %d x %d" % (
            master.getWidth(), master.getHeight(), die.dx(), die.dy()))

    tech = abstract.getTech()
    top_number = tech.findLayer(top_layer).getNumber()
    obstructions = {}
    for box in master.getObstructions():
        layer = box.getTechLayer()
        obstructions.setdefault(layer.getName(), []).append(
            (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if layer.getNumber() > top_number:
            fail("obstruction on %s, above the top layer %s" % (layer.getName(), top_layer))
    routing = [layer.getName() for layer in tech.getLayers()
               if layer.getType() == "ROUTING" and layer.getNumber() <= top_number]
    for name in routing:
        if name not in obstructions:
            fail("no obstruction on %s" % name)
        else:
            outside, uncovered = coverage_faults(polygon, rows, obstructions[name])
            if outside or uncovered:
                fail("obstruction on %s: %d grid cells outside the outline, %d cells of rows left free"
                     % (name, outside, uncovered))
    note("outline %s, obstructions on %s" % (polygon, " ".join(sorted(obstructions))))

    lef_pins = {mterm.getName(): (mterm.getSigType(),
                                  pin_shapes([mpin.getGeometry() for mpin in mterm.getMPins()]))
                for mterm in master.getMTerms()}
    for name in sorted(set(block_pins) ^ set(lef_pins)):
        fail("pin %s is in only one of the layout and the LEF" % name)
    for name in sorted(set(block_pins) & set(lef_pins)):
        if block_pins[name] != lef_pins[name]:
            fail("pin %s differs between the layout and the LEF" % name)
    for name, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name in lef_pins:
            layers = sorted({shape[0] for shape in lef_pins[name][1]})
            note("%s: %s, %d shapes on %s" % (name, lef_pins[name][0], len(lef_pins[name][1]),
                                             " ".join(layers)))
            if lef_pins[name][0] != kind:
                fail("%s is %s, not %s" % (name, lef_pins[name][0], kind))
    odb.dbDatabase.destroy(abstract)
    return set(block_pins)


# ----------------------------------------------------------------------------
# Liberty views
# ----------------------------------------------------------------------------
def clock_arcs(path):
    """Worst clock-to-output of each output, and the clock tree path arcs."""
    text = open(path).read()
    outputs, tree = {}, {}
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        name, body = match.groups()
        if "clock : true;" in body:
            tree[name] = {}
        for timing in re.finditer(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            arc = timing.group(1)
            kind = re.search(r"timing_type : (\w+);", arc).group(1)
            values = [float(value) for group in re.findall(r'values\(([^)]*)\)', arc)
                      for value in re.findall(r"[-\d.]+", group)]
            if kind == "rising_edge":
                outputs[name] = max(outputs.get(name, float("-inf")), max(values))
            elif kind.endswith("_clock_tree_path"):
                side = kind.split("_")[0]
                tree[name][side] = min(values) if side == "min" else max(values)
    return outputs, tree


def check_liberty(level, views, layout_pins):
    paths = {corner: os.path.join(views, "%s_%s.lib" % (level, corner)) for corner in CORNERS}
    missing = [path for path in paths.values() if not os.path.isfile(path)]
    for path in missing:
        fail("%s is missing" % path)
    if missing:
        return

    script = ""
    for corner, path in paths.items():
        script += "read_liberty %s\n" % path
        script += 'puts "CELLS %s [llength [get_lib_cells %s_%s/%s]]"\n' % (corner, level, corner, level)
    status, log = run_sta(script)
    faults = [line for line in log.splitlines() if re.search(r"warning|error", line, re.I)]
    if status or faults or len(re.findall(r"^CELLS \w+ 1$", log, re.M)) != len(CORNERS):
        fail("the Liberty views do not read into OpenSTA:\n%s" % ("\n".join(faults[:10]) or log[-2000:]))
        return
    for corner in CORNERS:
        names = set(re.findall(r'\n    pin\("([^"]+)"\)', open(paths[corner]).read()))
        for name in sorted(names ^ layout_pins)[:10]:
            fail("pin %s is in only one of %s and the layout" % (name, paths[corner]))

    arcs = {corner: clock_arcs(path) for corner, path in paths.items()}
    for corner in CORNERS:
        outputs, tree = arcs[corner]
        note("Liberty %-7s worst clock-to-output %7.1f ps (%d outputs)" % (
            corner, max(outputs.values()), len(outputs)))
        for pin, latency in sorted(tree.items()):
            if sorted(latency) != ["max", "min"]:
                fail("clock pin %s has no min and max clock tree path at %s" % (pin, corner))
            else:
                note("        %-10s clock tree path %6.1f to %6.1f ps" % (pin, latency["min"], latency["max"]))

    # Clock-to-output is ordered between corners here, and the clock tree
    # paths are held to flat timing at each corner below.
    for slower, faster in (("slow", "typical"), ("typical", "fast")):
        for name, value in sorted(arcs[faster][0].items()):
            if value >= arcs[slower][0].get(name, float("inf")):
                fail("clock-to-output of %s is %.1f ps at %s, not below %.1f ps at %s" % (
                    name, value, faster, arcs[slower][0].get(name, float("nan")), slower))


# ----------------------------------------------------------------------------
# Clock tree paths against flat timing
# ----------------------------------------------------------------------------
# Each view's min and max clock tree path at the rising edge of a clock pin
# must lie within TREE_TOLERANCE of the earliest and latest register clock
# pin (flip-flops and SRAM macros) of flat timing at that corner, run with
# undriven inputs as the views are written. The views are nominal, so the
# flat early and late arrivals are divided by the SDC's derates first. The
# tolerance is derived in Rockjumper-FPP Integration Notes, section 5.3.
TREE_TOLERANCE = 25.0
FLAT_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
DERATE = re.compile(r"^set_timing_derate -(early|late)\s+([\d.]+)\s+-(cell|net)_delay\s*$")


def tree_paths(path):
    """Rise and fall values of each clock pin's clock tree path arcs."""
    text = open(path).read()
    tree = {}
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        name, body = match.groups()
        for timing in re.finditer(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            arc = timing.group(1)
            kind = re.search(r"timing_type : (\w+);", arc).group(1)
            if kind.endswith("_clock_tree_path"):
                for edge in ("rise", "fall"):
                    value = re.search(r'cell_%s\(scalar\) \{\s*values\("([-\d.]+)"\)' % edge, arc)
                    if value:
                        tree.setdefault(name, {})[(kind.split("_")[0], edge)] = float(value.group(1))
    return tree


def derates(level):
    sdc = os.path.join(os.environ["PROJECT_DIR"], "constraints", level + ".interface.sdc")
    found = {}
    for line in open(sdc):
        match = DERATE.match(line.strip())
        if match:
            found.setdefault(match.group(1), set()).add(float(match.group(2)))
    if sorted(found) != ["early", "late"] or any(len(values) != 1 for values in found.values()):
        fail("%s: no single early and late derate for cells and nets (%s)" % (sdc, found))
        return None
    return found["early"].pop(), found["late"].pop()


def flat_arrivals(path):
    """Clock of each clock pin, and the earliest and latest arrival of each clock."""
    rows = []
    if os.path.isfile(path):
        rows = [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]
    if not rows or rows[-1][0] != "end":
        fail("%s is missing or incomplete" % path)
        return None, None
    ports, arrivals = {}, {}
    for row in rows:
        if row[0] == "clock_port":
            ports[row[1]] = row[2]
        elif row[0] in ("register", "macro_clock") and row[2] and row[3] != "-":
            for clock in row[2].split(","):
                early, late = arrivals.get(clock, (float("inf"), float("-inf")))
                arrivals[clock] = (min(early, float(row[3])), max(late, float(row[4])))
    return ports, arrivals


def check_clock_trees(level, views, build_dir):
    factors = derates(level)
    if factors is None:
        return
    early_derate, late_derate = factors
    flat_dir = os.path.join(os.path.dirname(build_dir), "flatsta", "views", level)
    note("clock tree paths against flat timing in %s (tolerance %.0f ps, derates %.2f and %.2f removed)"
         % (flat_dir, TREE_TOLERANCE, early_derate, late_derate))
    for corner in CORNERS:
        view = os.path.join(views, "%s_%s.lib" % (level, corner))
        flat = os.path.join(flat_dir, FLAT_CORNERS[corner], "results.tsv")
        ports, arrivals = flat_arrivals(flat)
        if ports is None:
            continue
        tree = tree_paths(view)
        if sorted(tree) != sorted(ports):
            fail("%s: clock pins %s in the view, %s in flat timing" % (corner, sorted(tree), sorted(ports)))
        for pin in sorted(set(tree) & set(ports)):
            clock = ports[pin]
            if clock not in arrivals:
                fail("%s: flat timing has no register of %s" % (corner, clock))
                continue
            earliest = arrivals[clock][0] / early_derate
            latest = arrivals[clock][1] / late_derate
            low = tree[pin].get(("min", "rise"))
            high = tree[pin].get(("max", "rise"))
            if low is None or high is None:
                fail("%s: %s has no min and max clock tree path at the rising edge" % (corner, pin))
                continue
            note("%-7s %-10s view %6.1f to %6.1f ps, flat %6.1f to %6.1f ps" % (
                corner, pin, low, high, earliest, latest))
            for side, model, measured in (("min", low, earliest), ("max", high, latest)):
                if abs(model - measured) > TREE_TOLERANCE:
                    fail("%s clock tree path of %s at %s is %.1f ps, flat timing %.1f ps (%+.1f ps)" % (
                        side, pin, corner, model, measured, model - measured))


# ----------------------------------------------------------------------------
# SDC of each mode on the netlist
# ----------------------------------------------------------------------------
def check_sdc(level, views, settings, block_views):
    project = os.environ["PROJECT_DIR"]
    libraries = settings["WC_NLDM_LIB_FILES"].split()
    libraries += [lib for lib in settings["ADDITIONAL_LIBS"].split() if "/views/" not in lib]
    for block in block_views:
        libraries.append(os.path.join(project, "build", block, "views", block + "_slow.lib"))
    for mode in MODES:
        sdc = os.path.join(views, "%s.%s.sdc" % (level, mode))
        if not os.path.isfile(sdc):
            fail("%s is missing" % sdc)
            continue
        script = "".join("read_liberty %s\n" % lib for lib in libraries)
        script += "read_verilog %s\nlink_design %s\n" % (os.path.join(views, level + ".v"), level)
        script += 'puts "SDC START"\nread_sdc %s\nputs "SDC READ"\n' % sdc
        status, log = run_sta(script)
        after = log.split("SDC START", 1)[-1]
        faults = [line for line in after.splitlines() if re.search(r"warning|error", line, re.I)]
        if status or "SDC READ" not in after or faults:
            fail("%s does not read back onto the netlist:\n%s" % (sdc, "\n".join(faults[:10]) or after[-2000:]))
        else:
            note("SDC %s reads back onto %s.v" % (mode, level))


def main():
    level = os.environ["LEVEL"]
    build_dir = os.environ["BUILD_DIR"]
    views = sys.argv[1] if len(sys.argv) > 1 else os.path.join(
        os.path.dirname(build_dir), "handoff", level)
    settings = orfs_vars(os.environ["ORFS_VARS"])
    level_settings = open(os.path.join(os.environ["PROJECT_DIR"], "flow", level, "settings.tcl")).read()
    top_layer = re.search(r"set signal_layers\s+M\d+-(M\d+)", level_settings).group(1)
    block_views = re.search(r"set block_views\s+\{(.*)\}", level_settings).group(1).split()

    print("Hand-off views of %s in %s" % (level, views))
    check_copies(level, build_dir, views)
    layout_pins = check_lef(level, build_dir, views, settings, top_layer) or set()
    check_liberty(level, views, layout_pins)
    check_clock_trees(level, views, build_dir)
    check_sdc(level, views, settings, block_views)

    if failures:
        print("HANDOFF FAIL %s: %d problems" % (level, len(failures)))
        sys.exit(1)
    print("HANDOFF PASS %s" % level)


main()
