#!/usr/bin/env python3
import argparse
import re


def main():
    parser = argparse.ArgumentParser(description="Scale every capacitance of a SPEF file by one factor.")
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--capacitance", type=float, required=True)
    parser.add_argument("--corner", required=True)
    arguments = parser.parse_args()

    factor = arguments.capacitance
    section = None
    nets = 0
    with open(arguments.source) as source, open(arguments.output, "w") as output:
        for line in source:
            if line.startswith("*D_NET"):
                name, total = line.split()[1:3]
                line = f"*D_NET {name} {float(total) * factor:.6g}\n"
                nets += 1
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*"):
                section = None
                if line.startswith("*DATE"):
                    line = f'*DATE "{arguments.corner}: capacitance x{factor:g} of the nominal extraction"\n'
            elif section == "cap" and line.strip():
                words = line.split()
                if len(words) not in (3, 4):
                    raise SystemExit(f"{arguments.source}: unparsed capacitance: {line.rstrip()}")
                words[-1] = f"{float(words[-1]) * factor:.6g}"
                line = " ".join(words) + "\n"
            output.write(line)
    if not nets:
        raise SystemExit(f"{arguments.source}: no nets")
    print(f"spef {arguments.corner}: {nets} nets, capacitance x{factor:g}")


main()
