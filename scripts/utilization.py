# ============================================================================
# utilization.py
# Routed slice utilization, slice channels and die outline
# ============================================================================
#
# Run inside OpenROAD:
#   openroad -python -no_init -no_splash -exit scripts/utilization.py \
#       --slice SLICE.odb --top TOP.odb [--target PCT] [--max-channel UM]
#
# --target and --max-channel move the targets, for example to see the check
# fail on the current design.

import argparse
import os
import sys

import odb

TARGET_PCT = 53.0
MAX_CHANNEL_UM = 12.0
SLICE_MASTER = "rockjumper_slice"

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def give_up(message):
    print("FAIL utilization %s" % message)
    sys.exit(1)


def read_block(path, name):
    if not os.path.isfile(path):
        give_up("%s is missing" % path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        give_up("%s holds no design" % path)
    block = chip.getBlock()
    if block.getName() != name:
        give_up("%s holds block %s, not %s" % (path, block.getName(), name))
    return block


def um(value, block):
    return value / block.getDbUnitsPerMicron()


# ----------------------------------------------------------------------------
# Slice utilization
# ----------------------------------------------------------------------------
# Fill and decap cells (LEF class CORE SPACER) are left out; standard cells,
# tie cells, taps and macros count.
def slice_utilization(block):
    area = {"standard cells": 0, "taps": 0, "macros": 0, "fill and decap": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        size = master.getWidth() * master.getHeight()
        if kind == "CORE_SPACER":
            area["fill and decap"] += size
        elif kind == "CORE_WELLTAP":
            area["taps"] += size
        elif master.isBlock():
            area["macros"] += size
        else:
            area["standard cells"] += size
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    if core_area == 0:
        give_up("the slice has no core area")
    scale = block.getDbUnitsPerMicron() ** 2

    print("Slice area by kind, over a core of %.3f x %.3f um" % (um(core.dx(), block), um(core.dy(), block)))
    print("%-18s %12s %8s" % ("Kind", "um2", "core"))
    for kind, size in area.items():
        print("%-18s %12.1f %7.2f%%" % (kind, size / scale, 100.0 * size / core_area))
    used = area["standard cells"] + area["taps"] + area["macros"]
    if area["standard cells"] == 0 or area["macros"] == 0:
        give_up("the slice holds no standard cells or no macros")
    return 100.0 * used / core_area


# ----------------------------------------------------------------------------
# Die outline
# ----------------------------------------------------------------------------
def polygon_area(points):
    total = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2


def outline(block):
    points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points = points[:-1]
    die = block.getDieArea()
    inner = [(x, y) for x, y in points if die.xMin() < x < die.xMax() and die.yMin() < y < die.yMax()]
    if len(points) != 6 or len(inner) != 1:
        give_up("the die outline %s is not an L" % points)
    notch_x, notch_y = inner[0]
    if not ((notch_x, die.yMax()) in points and (die.xMax(), notch_y) in points):
        give_up("the notch of the die outline is not at the northeast corner")
    scale = block.getDbUnitsPerMicron() ** 2
    notch_width, notch_height = die.xMax() - notch_x, die.yMax() - notch_y

    print("")
    print("Die outline")
    print("%-18s %12.3f x %.3f um" % ("bounding box", um(die.dx(), block), um(die.dy(), block)))
    print("%-18s %12.3f x %.3f um (northeast, corner at %.3f, %.3f)" % (
        "notch", um(notch_width, block), um(notch_height, block), um(notch_x, block), um(notch_y, block)))
    print("%-18s %12.1f um2" % ("L area", polygon_area(points) / scale))
    return notch_x, notch_y


# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
def channels(block, notch, max_channel):
    slices = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == SLICE_MASTER),
                    key=lambda inst: inst.getName())
    if len(slices) != 4:
        give_up("the top holds %d instances of %s, not 4" % (len(slices), SLICE_MASTER))
    boxes = [inst.getBBox() for inst in slices]
    die = block.getDieArea()
    notch_x, notch_y = notch

    print("")
    print("Slice places")
    print("%-10s %-12s %22s %22s" % ("Instance", "orientation", "lower left (um)", "upper right (um)"))
    for inst, box in zip(slices, boxes):
        print("%-10s %-12s %10.3f %10.3f  %10.3f %10.3f" % (
            inst.getName(), inst.getOrient(), um(box.xMin(), block), um(box.yMin(), block),
            um(box.xMax(), block), um(box.yMax(), block)))

    pair_gaps = [("S0 to S1", boxes[1].xMin() - boxes[0].xMax()),
                 ("S2 to S3", boxes[3].xMin() - boxes[2].xMax())]
    rx_channels = [("S1 east edge to notch west edge", notch_x - boxes[1].xMax()),
                   ("S0 north edge to die north edge", die.yMax() - boxes[0].yMax()),
                   ("S1 north edge to die north edge", die.yMax() - boxes[1].yMax()),
                   ("S2 north edge to notch south edge", notch_y - boxes[2].yMax()),
                   ("S3 north edge to notch south edge", notch_y - boxes[3].yMax())]
    print("")
    print("Channels")
    print("%-36s %10s %10s" % ("Channel", "width um", "limit um"))
    for name, gap in pair_gaps:
        print("%-36s %10.3f %10.3f" % (name, um(gap, block), max_channel))
    for name, gap in rx_channels:
        print("%-36s %10.3f %10s" % (name, um(gap, block), "-"))
    for name, gap in pair_gaps:
        if not 0 <= um(gap, block) <= max_channel:
            fail("channel %s is %.3f um, outside 0 to %.3f um" % (name, um(gap, block), max_channel))
    for name, gap in rx_channels:
        if gap < 0:
            fail("rx channel %s is negative (%.3f um)" % (name, um(gap, block)))
    return max(um(gap, block) for _, gap in pair_gaps)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--target", type=float, default=TARGET_PCT)
    parser.add_argument("--max-channel", type=float, default=MAX_CHANNEL_UM)
    args = parser.parse_args(sys.argv[1:])

    slice_block = read_block(args.slice, SLICE_MASTER)
    top_block = read_block(args.top, "rockjumper")
    print("Slice %s" % args.slice)
    print("Top   %s" % args.top)
    print("")

    # The target is a whole percent, so the routed slice must read it after
    # rounding.
    utilization = slice_utilization(slice_block)
    if not args.target - 0.5 <= utilization < args.target + 0.5:
        fail("slice utilization %.2f%% does not read %.0f%%" % (utilization, args.target))
    notch = outline(top_block)
    widest = channels(top_block, notch, args.max_channel)

    summary = "slice %.2f%% (target %.0f%%), widest pair channel %.3f um (limit %.3f um)" % (
        utilization, args.target, widest, args.max_channel)
    if failures:
        print("FAIL utilization %s, %d problems" % (summary, len(failures)))
        sys.exit(1)
    print("PASS utilization %s" % summary)


main()
