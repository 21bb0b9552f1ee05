# ============================================================================
# slvt_share.py
# SLVT cell share of the slice, the top and the block
# ============================================================================
#
# Usage: python3 scripts/slvt_share.py --slice NETLIST --top NETLIST [--limit PCT]
#
# A netlist is a Verilog file or an OpenROAD database (.odb); a database is
# read through openroad -python. --limit lowers the 25% limit, for example to
# see the check fail on the current design.

import argparse
import os
import re
import subprocess
import sys
from collections import Counter

LIMIT_PCT = 25.0
SLICE_MASTER = "rockjumper_slice"
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "defparam"}


def fail(message):
    print("FAIL slvt_share %s" % message)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------
def read_modules(path):
    """Instance masters per module of a structural netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        name = match.group(1).lstrip("\\")
        masters = Counter()
        for statement in match.group(2).split(";"):
            head = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(",
                            statement, flags=re.S)
            if head and head.group(1) not in KEYWORDS:
                masters[head.group(1).lstrip("\\")] += 1
        modules[name] = masters
    return modules


def flatten(modules, name, cache):
    """Leaf masters below one module, hierarchy expanded."""
    if name in cache:
        return cache[name]
    total = Counter()
    for master, count in modules[name].items():
        if master in modules:
            for leaf, leaf_count in flatten(modules, master, cache).items():
                total[leaf] += count * leaf_count
        else:
            total[master] += count
    cache[name] = total
    return total


def netlist_masters(path, top):
    modules = read_modules(path)
    if top not in modules:
        fail("%s holds no module %s" % (path, top))
    return flatten(modules, top, {})


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
def database_masters(path, top):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    if block.getName() != top:
        fail("%s holds block %s, not %s" % (path, block.getName(), top))
    return Counter(inst.getMaster().getName() for inst in block.getInsts())


def masters(path, top):
    if not os.path.isfile(path):
        fail("%s is missing" % path)
    if path.endswith(".odb"):
        return database_masters(path, top)
    return netlist_masters(path, top)


# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------
def share(found):
    cells = slvt = 0
    for master, count in found.items():
        if CELL.search(master) and not PHYSICAL.match(master):
            cells += count
            if master.endswith("_SL"):
                slvt += count
    return cells, slvt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    # Databases need the odb module, so the script runs again inside OpenROAD.
    if (args.slice.endswith(".odb") or args.top.endswith(".odb")) and "odb" not in sys.modules:
        try:
            import odb  # noqa: F401
        except ImportError:
            command = ["openroad", "-python", "-no_init", "-no_splash", "-exit"] + sys.argv
            sys.exit(subprocess.call(command))

    slice_masters = masters(args.slice, SLICE_MASTER)
    top_masters = masters(args.top, "rockjumper")
    slices = top_masters.get(SLICE_MASTER, 0)
    if slices == 0:
        fail("%s instances no %s" % (args.top, SLICE_MASTER))

    slice_cells, slice_slvt = share(slice_masters)
    top_cells, top_slvt = share(top_masters)
    if slice_cells == 0 or top_cells == 0:
        fail("no standard cells found (slice %d, top %d)" % (slice_cells, top_cells))
    block_cells = top_cells + slices * slice_cells
    block_slvt = top_slvt + slices * slice_slvt

    print("SLVT share: standard cells without fill, tap and decap cells")
    print("%-24s %10s %10s %8s" % ("Level", "cells", "SLVT", "share"))
    rows = [("slice", slice_cells, slice_slvt),
            ("top", top_cells, top_slvt),
            ("block (top + %d slices)" % slices, block_cells, block_slvt)]
    for name, cells, slvt in rows:
        print("%-24s %10d %10d %7.2f%%" % (name, cells, slvt, 100.0 * slvt / cells))
    print("slice %s" % args.slice)
    print("top   %s" % args.top)

    figure = 100.0 * block_slvt / block_cells
    verdict = "PASS" if figure <= args.limit else "FAIL"
    print("%s slvt_share %.2f%% of %d cells (limit %.1f%%)" % (verdict, figure, block_cells, args.limit))
    sys.exit(0 if verdict == "PASS" else 1)


main()
