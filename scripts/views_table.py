#!/usr/bin/env python3
# ============================================================================
# views_table.py
# Table of the hand-off views' clock tree paths against flat arrivals
# ============================================================================
# Reads the check logs that `make handoff` writes for both levels
# (build/LEVEL/logs/handoff_check.log) and prints, as an RST table, each
# Liberty model's rising-edge clock tree paths beside the flat arrivals
# that the check holds them to, at SS, TT and FF. Section 5.3 of the
# integration notes carries this table. A pin that lacks a corner, or a
# level without any such line, stops the script.

import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"\s+(slow|typical|fast)\s+(\S+)\s+view\s+([\d.]+) to\s+([\d.]+) ps, "
                  r"flat\s+([\d.]+) to\s+([\d.]+) ps")
LEVELS = ("rockjumper", "rockjumper_slice")
CORNERS = ("slow", "typical", "fast")
WIDTHS = (20, 15, 11, 11, 11, 11, 11, 11)
HEAD = ("Level", "Pin", "SS model", "SS flat", "TT model", "TT flat", "FF model", "FF flat")


def rows_of(build, level):
    path = Path(build) / level / "logs" / "handoff_check.log"
    if not path.is_file():
        sys.exit("views_table: no %s" % path)
    data, pins = {}, []
    for line in path.read_text(errors="replace").splitlines():
        match = LINE.match(line)
        if match:
            corner, pin = match.group(1), match.group(2)
            if pin not in pins:
                pins.append(pin)
            data[(pin, corner)] = ("%s-%s" % match.group(3, 4), "%s-%s" % match.group(5, 6))
    if not pins:
        sys.exit("views_table: no clock tree path lines in %s" % path)
    rows = []
    for pin in pins:
        cells = ["``%s``" % level, "``%s``" % pin]
        for corner in CORNERS:
            if (pin, corner) not in data:
                sys.exit("views_table: %s %s has no %s line in %s" % (level, pin, corner, path))
            cells += data[(pin, corner)]
        rows.append(cells)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="build folder after make handoff")
    arguments = parser.parse_args()
    rows = [row for level in LEVELS for row in rows_of(arguments.build, level)]
    rule = "  ".join("=" * width for width in WIDTHS)
    line = lambda cells: "  ".join(c.ljust(w) for c, w in zip(cells, WIDTHS)).rstrip()
    print(rule)
    print(line(HEAD))
    print(rule)
    for row in rows:
        print(line(row))
    print(rule)


if __name__ == "__main__":
    main()
