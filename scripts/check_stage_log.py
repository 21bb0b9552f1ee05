#!/usr/bin/env python3
# ============================================================================
# check_stage_log.py
# Fails a stage log with unmatched constraints or errors
# ============================================================================
"""Usage: check_stage_log.py LOG MARKER

Exits 1 when LOG is missing, lacks the line MARKER, holds an error, or holds
a warning that a constraint named an object that does not exist.
"""

import re
import sys

UNMATCHED = re.compile(r"\[WARNING STA-0(36[0-9]|47[0-9])\]")
ERROR = re.compile(r"^\[ERROR |^Error: ")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    path, marker = sys.argv[1], sys.argv[2]
    try:
        lines = open(path, encoding="utf-8", errors="replace").read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL {path}: {error}")

    faults = [line for line in lines if UNMATCHED.search(line) or ERROR.search(line)]
    if marker not in lines:
        faults.append(f"the line '{marker}' is missing")
    for fault in faults:
        print(f"FAIL {path}: {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS {path}")


if __name__ == "__main__":
    main()
