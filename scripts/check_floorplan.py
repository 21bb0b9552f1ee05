# ============================================================================
# check_floorplan.py
# Placed layout against the floorplan and scan targets
# ============================================================================
#
# Run inside OpenROAD: openroad -python -exit scripts/check_floorplan.py LEVEL ODB

import os
import re
import sys

import odb

MICRON = 1000
SITE_WIDTH = 54
M4_PITCH, M4_OFFSET = 48, 12
MACRO_PIN_Y = 60
HALO = 1080

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def note(message):
    print("     " + message)


# ----------------------------------------------------------------------------
# Settings of the level
# ----------------------------------------------------------------------------
def read_settings(level):
    path = os.path.join(os.environ.get("PROJECT_DIR", "."), "flow", level, "settings.tcl")
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def layer_number(name):
    return int(name.lstrip("M"))


# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
def check_outline(block, ratio):
    die = block.getDieArea()
    width, height = die.dx(), die.dy()
    note("outline %.3f x %.3f um" % (width / MICRON, height / MICRON))
    if abs(width / height - ratio) > 0.002:
        fail("outline is %.4f:1, not %.4f:1" % (width / height, ratio))


def check_utilization(block, low, high):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
            continue
        used += master.getWidth() * master.getHeight()
    utilization = used / core_area
    note("utilization %.1f%% (cells, taps and macros over the core)" % (100 * utilization))
    if not low <= utilization <= high:
        fail("utilization %.1f%% outside %.0f%% to %.0f%%" % (100 * utilization, 100 * low, 100 * high))


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def pin_edge(inst):
    """x of the edge that carries the macro's pins, and the side it faces."""
    box = inst.getBBox()
    if inst.getOrient() == "R0":
        return box.xMin(), "west"
    if inst.getOrient() == "MY":
        return box.xMax(), "east"
    return None, None


def check_keepouts(block):
    boxes = []
    for inst in macros(block):
        box = inst.getBBox()
        boxes.append((box.xMin() - HALO + 1, box.yMin() - HALO + 1,
                      box.xMax() + HALO - 1, box.yMax() + HALO - 1, inst.getName()))
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for x0, y0, x1, y1, name in boxes:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders += 1
                if intruders <= 5:
                    fail("%s inside the keep-out of %s" % (inst.getName(), name))
                break
    note("keep-outs of %.2f um around %d macros: %d cells inside" % (HALO / MICRON, len(boxes), intruders))


def check_macro_grid(block):
    core = block.getCoreArea()
    for inst in macros(block):
        box = inst.getBBox()
        if (box.xMin() - core.xMin()) % SITE_WIDTH:
            fail("%s x = %.3f is off the site grid" % (inst.getName(), box.xMin() / MICRON))
        if inst.getMaster().getName().startswith("fakeram") and \
                (box.yMin() + MACRO_PIN_Y - M4_OFFSET) % M4_PITCH:
            fail("%s pins are off the M4 tracks" % inst.getName())
        if inst.getOrient() not in ("R0", "MY"):
            fail("%s orientation %s turns its pins off the west or east edge" % (inst.getName(), inst.getOrient()))


def facing_partner(inst, candidates, max_channel):
    """The macro whose pin edge faces this one's across a channel."""
    edge, side = pin_edge(inst)
    box = inst.getBBox()
    for other in candidates:
        if other is inst:
            continue
        other_edge, other_side = pin_edge(other)
        other_box = other.getBBox()
        same_rows = other_box.yMin() == box.yMin() and other_box.yMax() == box.yMax()
        if not same_rows or other_side == side:
            continue
        channel = other_edge - edge if side == "east" else edge - other_edge
        if 0 < channel <= max_channel:
            return other, channel
    return None, None


def free_in_front(inst, all_macros, depth):
    edge, side = pin_edge(inst)
    box = inst.getBBox()
    x0, x1 = (edge - depth, edge) if side == "west" else (edge, edge + depth)
    for other in all_macros:
        other_box = other.getBBox()
        if other is not inst and other_box.xMin() < x1 and other_box.xMax() > x0 \
                and other_box.yMin() < box.yMax() and other_box.yMax() > box.yMin():
            return False
    return True


def check_slice_macros(block):
    all_macros = macros(block)
    banks = [m for m in all_macros if m.getMaster().getName() == "fakeram7_256x32"]
    accumulators = [m for m in all_macros if m.getMaster().getName() == "fakeram_256x128"]
    if len(banks) != 8 or len(accumulators) != 3:
        fail("expected 8 rotation and 3 accumulator banks, found %d and %d" % (len(banks), len(accumulators)))
        return
    middle = (block.getCoreArea().xMin() + block.getCoreArea().xMax()) / 2

    rows = sorted({bank.getBBox().yMin() for bank in banks})
    if len(rows) != 2 or any(bank.getBBox().xMax() > middle for bank in banks):
        fail("rotation banks are not two rows in the west half")
    for bank in banks:
        partner, channel = facing_partner(bank, banks, 20 * MICRON)
        if partner is None:
            fail("rotation bank %s faces no mirrored partner across a channel" % bank.getName())
        else:
            note("%-36s %-2s faces %s across %.2f um" % (bank.getName(), bank.getOrient(),
                                                       partner.getName(), channel / MICRON))

    if any(acc.getBBox().xMin() < middle for acc in accumulators):
        fail("accumulator banks are not in the east half")
    paired = 0
    for acc in accumulators:
        partner, channel = facing_partner(acc, accumulators, 30 * MICRON)
        if partner is not None:
            paired += 1
            note("%-36s %-2s faces %s across %.2f um" % (acc.getName(), acc.getOrient(),
                                                       partner.getName(), channel / MICRON))
        elif free_in_front(acc, all_macros, 20 * MICRON):
            note("%-36s %-2s faces the middle of the slice" % (acc.getName(), acc.getOrient()))
        else:
            fail("accumulator bank %s faces another macro's back" % acc.getName())
    if paired != 2:
        fail("accumulator banks hold %d macros in a mirrored pair, not 2" % paired)


# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------
def pin_places(block):
    die = block.getDieArea()
    places = {}
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.yMax() >= die.yMax():
                    side = "north"
                elif box.yMin() <= die.yMin():
                    side = "south"
                elif box.xMin() <= die.xMin():
                    side = "west"
                elif box.xMax() >= die.xMax():
                    side = "east"
                else:
                    side = "inside"
                places[bterm.getName()] = (side, (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2,
                                         box.getTechLayer().getName())
    return places


def check_slice_pins(block):
    places = pin_places(block)
    north = re.compile(r"^(rx_clk|rx_rst_n|rx_valid|rx_word\[\d+\]|scan_in\[4\]|scan_out\[4\])$")
    power = ("VDD", "VSS")
    wrong = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if name in power:
            continue
        if name not in places:
            fail("pin %s is not placed" % name)
            continue
        side = places[name][0]
        expected = "north" if north.match(name) else "south"
        if side != expected:
            wrong += 1
            if wrong <= 5:
                fail("pin %s on the %s edge, not %s" % (name, side, expected))
    note("%d signal pins, %d on the wrong edge" % (len(places) - 2, wrong))
    die = block.getDieArea()
    _, x, _, _ = places["core_clk"]
    offset = abs(x - (die.xMin() + die.xMax()) / 2)
    note("core_clk %.3f um from the middle of the south edge" % (offset / MICRON))
    if offset > MICRON:
        fail("core_clk is %.2f um off the middle of the south edge" % (offset / MICRON))


def check_layers(block, settings):
    top_signal = layer_number(settings["signal_layers"].split("-")[1])
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    continue
                if layer_number(layer) > top_signal:
                    fail("pin %s on %s, above %s" % (bterm.getName(), layer, "M%d" % top_signal))
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia():
                    supply_layers.add(wire.getTechLayer().getName())
        for bterm in net.getBTerms():
            pin_layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
            if pin_layers != {"M%d" % top_signal}:
                fail("supply pin %s on %s, not M%d" % (bterm.getName(), sorted(pin_layers), top_signal))
    highest = max(layer_number(layer) for layer in supply_layers) if supply_layers else 0
    note("signal routing %s, supply grid %s" % (settings["signal_layers"], "-".join(sorted(supply_layers))))
    if highest > top_signal:
        fail("supply grid reaches M%d, above M%d" % (highest, top_signal))


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(net, cache):
    seen = []
    while net is not None:
        if net.getName() in cache:
            port = cache[net.getName()]
            break
        seen.append(net.getName())
        bterms = list(net.getBTerms())
        if bterms:
            port = bterms[0].getName()
            break
        source = driver(net)
        if source is None:
            port = ""
            break
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"^(BUF|INV|CKINV|HB)", master):
            net = inst.findITerm("A").getNet()
        else:
            port = ""
            break
    else:
        port = ""
    for name in seen:
        cache[name] = port
    return port


def sequential(inst):
    return re.match(r"^(DFF|SDF|DHL|DLL)", inst.getMaster().getName()) is not None


def fanin_registers(inst, limit=4000):
    """Registers that reach the D input through combinational cells."""
    found, stack, visited = set(), [inst.findITerm("D").getNet()], set()
    while stack and len(visited) < limit:
        net = stack.pop()
        if net is None or net.getName() in visited:
            continue
        visited.add(net.getName())
        source = driver(net)
        if source is None:
            continue
        source_inst = source.getInst()
        if sequential(source_inst):
            found.add(source_inst)
            continue
        for iterm in source_inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                stack.append(iterm.getNet())
    return found


def buffered_port(net, cache):
    """The port that drives a net through buffers only."""
    seen = []
    port = ""
    while net is not None:
        if net.getName() in cache:
            port = cache[net.getName()]
            break
        seen.append(net.getName())
        bterms = list(net.getBTerms())
        if bterms:
            port = bterms[0].getName()
            break
        source = driver(net)
        if source is None or not source.getInst().getMaster().getName().startswith("BUF"):
            break
        net = source.getInst().findITerm("A").getNet()
    for name in seen:
        cache[name] = port
    return port


def behind_buffers(net, wanted):
    """The first load that wanted() accepts, on the net or behind buffers."""
    nets, seen = [net], set()
    while nets:
        net = nets.pop(0)
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if wanted(iterm):
                return iterm
            if iterm.getInst().getMaster().getName().startswith("BUF"):
                nets.append(iterm.getInst().findITerm("Y").getNet())
    return None


def reaches_port(net, port):
    nets, seen = [net], set()
    while nets:
        net = nets.pop(0)
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        for iterm in net.getITerms():
            if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("BUF"):
                nets.append(iterm.getInst().findITerm("Y").getNet())
    return False


def check_scan(block, settings):
    cache = {}
    enable_cache = {}
    flops = {}
    plain = []
    wrong_enable = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith("SDFH"):
            flops[inst.getName()] = inst
            if buffered_port(inst.findITerm("SE").getNet(), enable_cache) != "scan_en":
                wrong_enable += 1
                if wrong_enable <= 5:
                    fail("%s SE is not driven from scan_en" % inst.getName())
        elif name.startswith("DFF") and not name.startswith("DFFASRHQN"):
            plain.append(inst.getName())
    if plain:
        fail("%d plain flops left, such as %s" % (len(plain), plain[0]))
    domain = {name: clock_port(inst.findITerm("CLK").getNet(), cache) for name, inst in flops.items()}

    chains = settings["scan_chains"].split()
    chained = set()
    lengths = {}
    for chain, port in zip(chains[0::2], chains[1::2]):
        net = block.findBTerm("scan_in[%s]" % chain).getNet()
        order = []
        for _ in range(len(flops) + 1):
            following = behind_buffers(net, lambda iterm: iterm.getMTerm().getName() == "SI")
            if following is None:
                break
            inst = following.getInst()
            order.append(inst)
            net = inst.findITerm("QN").getNet()
        ends_at_port = net is not None and reaches_port(net, "scan_out[%s]" % chain)
        if not order or not ends_at_port:
            fail("chain %s does not run from scan_in[%s] to scan_out[%s]" % (chain, chain, chain))
            continue
        lengths.setdefault(port, []).append(len(order))
        others = [inst.getName() for inst in order if domain[inst.getName()] != port]
        if others:
            fail("chain %s (%s) holds %d flops of other clocks, such as %s" % (chain, port, len(others), others[0]))
        chained.update(inst.getName() for inst in order)
        last = order[-1]
        crossing = [reg for reg in fanin_registers(last)
                    if reg.getName() in domain and domain[reg.getName()] != port]
        if crossing:
            fail("chain %s ends on %s, the first stage of a synchronizer" % (chain, last.getName()))
        note("chain %-2s %-9s %5d flops, ends at %s" % (chain, port, len(order), last.getName()))
    missing = set(flops) - chained
    if missing:
        fail("%d scan flops are on no chain, such as %s" % (len(missing), sorted(missing)[0]))
    for port, counts in lengths.items():
        if max(counts) > 1.05 * min(counts) + 1:
            fail("chains on %s are unbalanced: %s" % (port, counts))


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
def check_top_outline(block):
    die = block.getDieArea()
    width, height = die.dx(), die.dy()
    points = sorted({(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()})
    notch = (width // 2, height // 2)
    expected = sorted([(0, 0), (width, 0), (width, notch[1]), notch, (notch[0], height), (0, height)])
    note("box %.3f x %.3f um, notch %.3f x %.3f um" % (width / MICRON, height / MICRON,
                                                      notch[0] / MICRON, notch[1] / MICRON))
    if [point for point in points if point not in expected] or len(points) != 6:
        fail("outline %s is not an L with the northeast quarter cut out" % points)
    slice_master = [inst.getMaster() for inst in block.getInsts() if inst.getMaster().getName() == "rockjumper_slice"][0]
    w, h = slice_master.getWidth(), slice_master.getHeight()
    if abs(notch[0] - (2 * w + 22 * MICRON)) > 500 or abs(notch[1] - (h + 50 * MICRON)) > 600:
        fail("W/2 = %.3f and H/2 = %.3f um, not 2w + 22 = %.3f and h + 50 = %.3f um" % (
            notch[0] / MICRON, notch[1] / MICRON, (2 * w) / MICRON + 22, h / MICRON + 50))
    return notch


def check_slots(block, notch):
    slices = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "rockjumper_slice"),
                    key=lambda inst: inst.getName())
    if len(slices) != 4:
        fail("expected 4 slices, found %d" % len(slices))
        return
    for inst in slices:
        if inst.getOrient() != "R0":
            fail("%s is placed %s, not R0" % (inst.getName(), inst.getOrient()))
    boxes = [inst.getBBox() for inst in slices]
    north = [box.yMin() >= notch[1] and box.xMax() <= notch[0] for box in boxes[:2]]
    south = [box.yMax() <= notch[1] and box.xMin() >= notch[0] for box in boxes[2:]]
    if not all(north) or not all(south):
        fail("S0 and S1 must lie in the northwest quarter and S2 and S3 in the southeast quarter")
    for first, second in ((0, 1), (2, 3)):
        gap = boxes[second].xMin() - boxes[first].xMax()
        note("S%d to S%d channel %.3f um" % (first, second, gap / MICRON))
        if not 0 <= gap <= 12 * MICRON:
            fail("channel between S%d and S%d is %.3f um, over 12 um" % (first, second, gap / MICRON))
    if notch[0] - boxes[1].xMax() > 12 * MICRON:
        fail("S1 does not stand next to the notch")
    for index in (2, 3):
        if notch[1] - boxes[index].yMax() > 12 * MICRON:
            fail("S%d does not stand right under the notch" % index)


def check_fifo_row(block, notch):
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_256x256"]
    if len(banks) != 4:
        fail("expected 4 FIFO banks, found %d" % len(banks))
        return
    if len({bank.getBBox().yMin() for bank in banks}) != 1:
        fail("FIFO banks are not in one row")
    if any(bank.getBBox().xMax() > notch[0] or bank.getBBox().yMax() > notch[1] for bank in banks):
        fail("FIFO banks are not all in the southwest quarter")
    if min(bank.getBBox().xMin() for bank in banks) > 25 * MICRON:
        fail("FIFO row does not start near the west edge")
    for stream in ("low", "high"):
        pair = sorted((bank for bank in banks if bank.getName().startswith("u_%s_fifo/" % stream)),
                      key=lambda bank: bank.getName())
        partner, channel = facing_partner(pair[0], pair, 25 * MICRON) if len(pair) == 2 else (None, None)
        if partner is None:
            fail("%s stream banks do not face a shared pin channel" % stream)
        else:
            note("%s stream: %s %s faces %s across %.2f um" % (stream, pair[0].getName(), pair[0].getOrient(),
                                                             partner.getName(), channel / MICRON))


def check_top_pins(block, notch):
    die = block.getDieArea()
    wrong = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            fail("pin %s is not placed" % name)
            continue
        box = boxes[0]
        link = re.match(r"^rx_(?:clk|rst_n|valid)\[(\d)\]$", name)
        word = re.match(r"^rx_word\[(\d+)\]$", name)
        if link or word:
            slice_index = int(link.group(1)) if link else int(word.group(1)) // 64
            if slice_index < 2:
                good = box.xMax() == notch[0] and box.yMin() >= notch[1]
            else:
                good = box.yMax() == notch[1] and box.xMin() >= notch[0]
            expected = "notch %s edge" % ("west" if slice_index < 2 else "south")
        elif name.startswith("axis_"):
            good = box.xMin() == die.xMin() and box.yMax() <= notch[1]
            expected = "west edge of the southwest quarter"
        else:
            good = box.yMin() == die.yMin()
            expected = "south edge"
        if not good:
            wrong += 1
            if wrong <= 5:
                fail("pin %s is not on the %s" % (name, expected))
    note("%d signal pins on the wrong edge" % wrong)
    clock = [box for bpin in block.findBTerm("core_clk").getBPins() for box in bpin.getBoxes()][0]
    offset = abs((clock.xMin() + clock.xMax()) / 2 - (die.xMin() + die.xMax()) / 2)
    note("core_clk %.3f um from the middle of the south edge" % (offset / MICRON))
    if offset > MICRON:
        fail("core_clk is %.2f um off the middle of the south edge" % (offset / MICRON))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    if len(sys.argv) != 3:
        print("usage: check_floorplan.py LEVEL ODB")
        sys.exit(2)
    level, path = sys.argv[1], sys.argv[2]
    if not os.path.exists(path):
        print("FAIL %s is missing" % path)
        sys.exit(1)
    settings = read_settings(level)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    print("Floorplan check of %s on %s" % (level, path))

    if level == "rockjumper_slice":
        check_outline(block, 1.5)
        check_utilization(block, 0.45, 0.53)
        check_keepouts(block)
        check_macro_grid(block)
        check_slice_macros(block)
        check_slice_pins(block)
    elif level == "rockjumper":
        notch = check_top_outline(block)
        check_slots(block, notch)
        check_fifo_row(block, notch)
        check_keepouts(block)
        check_macro_grid(block)
        check_top_pins(block, notch)
    else:
        fail("no floorplan targets for level %s" % level)
    check_layers(block, settings)
    check_scan(block, settings)

    if failures:
        print("FLOORPLAN CHECK FAILED: %d problems" % len(failures))
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


main()
