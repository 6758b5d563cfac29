#!/usr/bin/env python3
import argparse


def main():
    parser = argparse.ArgumentParser(description="Scale the capacitance of every table of an extraction rules file by one factor.")
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--capacitance", type=float, required=True)
    arguments = parser.parse_args()

    # Resistance tables (RESOVER) keep their values; in every other table the second and third columns are
    # capacitance and the fourth resistance.
    table = None
    scaled = 0
    lines = []
    for line in open(arguments.source):
        words = line.split()
        if line.startswith("Metal "):
            table = words[2]
        elif table and table != "RESOVER" and len(words) == 4 and words[0][0].isdigit():
            try:
                values = [float(word) for word in words]
            except ValueError:
                raise SystemExit(f"{arguments.source}: unparsed table line: {line.rstrip()}")
            words[1:3] = [f"{value * arguments.capacitance:.6g}" for value in values[1:3]]
            line = " ".join(words) + "\n"
            scaled += 1
        lines.append(line)
    if not scaled:
        raise SystemExit(f"{arguments.source}: no capacitance table")
    open(arguments.output, "w").writelines(lines)
    print(f"rules: {scaled} lines, capacitance x{arguments.capacitance:g}")


main()
