#!/usr/bin/env python3
"""Hold a final layout to the release targets that the sign-off does not compute."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--cells", required=True, help="CELLS lines of scripts/cell_classes.tcl")
parser.add_argument("--stage", default="6_final")
parser.add_argument("--room", required=True, help="overflow line of a global route with every adjustment raised")
parser.add_argument("--max-placed", type=int, help="standard cells placed, fill left out; without it the count is only reported")
parser.add_argument("--max-ties", type=int, required=True)
parser.add_argument("--case", help="a file of limits that replace the ones given, for the check's bad input")
args = parser.parse_args()

limits = {"placed": args.max_placed, "ties": args.max_ties, "overflow": 0}
if args.case:
    with open(args.case) as file:
        for line in file:
            words = line.split("#")[0].split()
            if len(words) == 2:
                limits[words[0]] = int(words[1])

# CELL TABLE
counts = {}
with open(args.cells) as file:
    for line in file:
        words = line.split()
        if len(words) == 5 and words[0] == "CELLS" and words[1] == args.stage:
            counts[words[2]] = int(words[3])
        elif words and words[0] == "CELLS" and len(words) != 5:
            sys.exit(f"TARGET cells FAIL unread line in {args.cells}: {line.strip()}")
needed = {"logic", "register", "tie", "fill", "macro"}
if not needed <= set(counts):
    print(f"TARGET cells FAIL {args.cells} has no full table for {args.stage}")
    sys.exit(1)
placed = sum(count for name, count in counts.items() if name not in ("fill", "macro"))

# ROUTING ROOM
overflow = None
with open(args.room) as file:
    for line in file:
        words = line.split()
        if len(words) == 6 and words[0] == "extra" and words[2] == "overflow":
            overflow = int(words[3])
            extra = words[1]
if overflow is None:
    print(f"TARGET routing_room FAIL no overflow line in {args.room}")
    sys.exit(1)

failed = 0
if limits["placed"] is None:
    print(f"TARGET placed_cells REPORT value={placed} no limit")
for name, value, limit, label in (("placed_cells", placed, limits["placed"], "max"),
                                  ("tie_cells", counts["tie"], limits["ties"], "max"),
                                  ("routing_room", overflow, limits["overflow"], f"extra={extra} max_overflow")):
    if limit is None:
        continue
    verdict = "PASS" if value <= limit else "FAIL"
    failed += verdict == "FAIL"
    print(f"TARGET {name} {verdict} value={value} {label}={limit}")
sys.exit(1 if failed else 0)
