#!/usr/bin/env python3
import argparse
import collections
import re
import sys

DECLARATIONS = ("module", "input", "output", "inout", "wire", "reg", "assign", "endmodule")
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")


def read_list(path):
    with open(path) as file:
        return [line.strip() for line in file if line.strip() and not line.startswith("#")]


def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if statement:
            yield statement


# DAMAGE
# The bad input: the first instance of one cell becomes another of the same pins, written to a copy.
def damage(netlist, case, output):
    swap = dict(line.split(None, 1) for line in read_list(case))
    pattern = re.compile(r"^(\s*)" + re.escape(swap["from"]) + r"(\s)", re.M)
    text, count = pattern.subn(r"\g<1>" + swap["to"].strip() + r"\g<2>", open(netlist).read(), count=1)
    if count != 1:
        sys.exit(f"no instance of {swap['from']} in {netlist}")
    with open(output, "w") as file:
        file.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--dont-use", help="the set-up's list of cells outside the subset")
    parser.add_argument("--name", default="cell_subset")
    parser.add_argument("--case", help="damage the netlist as the case says and write it to --output")
    parser.add_argument("--output")
    args = parser.parse_args()

    if args.case:
        damage(args.netlist, args.case, args.output)
        return

    outside = set(read_list(args.dont_use)) if args.dont_use else set()
    if not outside:
        print(f"CHECK {args.name} FAIL empty list {args.dont_use}")
        sys.exit(1)

    # COUNT BY CELL
    cells = collections.Counter()
    unread = []
    try:
        with open(args.netlist) as file:
            text = file.read()
    except OSError as error:
        print(f"CHECK {args.name} FAIL no netlist: {error}")
        sys.exit(1)
    for statement in statements(text):
        if statement.split(None, 1)[0] in DECLARATIONS:
            continue
        instance = INSTANCE.match(statement)
        if instance:
            cells[instance.group(1)] += 1
        else:
            unread.append(statement[:80])

    found = {cell: count for cell, count in sorted(cells.items()) if cell in outside}
    for cell, count in found.items():
        print(f"outside {cell} {count}")
    total = sum(cells.values())
    summary = f"netlist={args.netlist} instances={total} masters={len(cells)} outside={sum(found.values())}"
    if unread:
        print(f"unread statement: {unread[0]}")
        print(f"CHECK {args.name} FAIL {len(unread)} statements not read, {summary}")
        sys.exit(1)
    if total == 0:
        print(f"CHECK {args.name} FAIL no instance read, {summary}")
        sys.exit(1)
    if found:
        by_cell = ",".join(f"{cell}:{count}" for cell, count in found.items())
        print(f"CHECK {args.name} FAIL {summary} cells={by_cell}")
        sys.exit(1)
    print(f"CHECK {args.name} PASS {summary}")


if __name__ == "__main__":
    main()
