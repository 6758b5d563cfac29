"""Tables of clock insertion and port budgets for the chip's integration notes."""
import argparse
import csv
import re
import sys


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines


def read_insertion(path):
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        sys.exit(f"{path}: no rows")
    return rows


# Port delays as the timer held them, one port and one bound a line.
DELAY = re.compile(
    r"set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay"
    r"(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]$")


def read_budgets(path):
    budgets = {}
    periods = {}
    with open(path) as sdc:
        for line in sdc:
            line = line.strip()
            clock = re.match(r"create_clock -name (\S+) -period ([0-9.]+)", line)
            if clock:
                periods[clock.group(1)] = float(clock.group(2))
            if not line.startswith(("set_input_delay", "set_output_delay")):
                continue
            match = DELAY.match(line)
            if not match:
                sys.exit(f"{path}: unparsed line: {line}")
            direction, value, clock, bound, reference, port = match.groups()
            entry = budgets.setdefault(port.replace("\\", ""), {"clock": clock})
            if entry["clock"] != clock:
                sys.exit(f"{path}: {port} is timed against {entry['clock']} and {clock}")
            entry[f"{direction}_{bound}"] = float(value)
    if not budgets:
        sys.exit(f"{path}: no port delays")
    return budgets, periods


def split_bus(port):
    match = re.match(r"(.+)\[(\d+)\]$", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def bus_label(bus, bits, whole):
    if whole or bits == [None]:
        return f"``{bus}``"
    if len(bits) == 1:
        return f"``{bus}[{bits[0]}]``"
    return f"``{bus}[{max(bits)}:{min(bits)}]``"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("insertion", help="table written by the clock check")
    parser.add_argument("sdc", help="constraints written in the same session")
    parser.add_argument("--run", required=True, help="name of the run for the captions")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    insertion = read_insertion(arguments.insertion)
    budgets, periods = read_budgets(arguments.sdc)

    # INSERTION
    rows = []
    mean = {}
    for row in insertion:
        late_min, late_max = float(row["late_min_ns"]), float(row["late_max_ns"])
        mean[(row["clock"], row["corner"])] = float(row["budget_mean_ns"])
        rows.append([f"``{row['clock']}``", row["corner"], row["sinks"], f"{float(row['early_min_ns']):.3f}",
                     f"{late_min:.3f}", f"{late_max:.3f}", f"{late_max - late_min:.3f}",
                     f"{float(row['budget_mean_ns']):.3f}"])
    text = [f"Clock insertion, run ``{arguments.run}``", ""]
    text += list_table(["Clock", "Corner", "Sinks", "Earliest, early (ns)", "Latest arrival, min (ns)",
                        "Latest arrival, max (ns)", "Skew (ns)", "Mean (ns)"], rows)

    # BUDGETS
    groups = {}
    bits = {}
    clocks_of = {}
    for port, entry in budgets.items():
        bus, bit = split_bus(port)
        key = (bus, entry["clock"])
        values = tuple(entry.get(name) for name in ("input_max", "input_min", "output_max", "output_min"))
        previous = groups.setdefault(key, values)
        if previous != values:
            sys.exit(f"{port}: its budget differs from the rest of {bus}")
        bits.setdefault(key, []).append(bit)
        clocks_of.setdefault(bus, set()).add(entry["clock"])
    merged = {}
    for (bus, clock), values in sorted(groups.items(), key=lambda item: (item[0][1], item[0][0])):
        label = bus_label(bus, sorted(bits[(bus, clock)], key=lambda bit: -1 if bit is None else bit),
                          len(clocks_of[bus]) == 1)
        merged.setdefault((clock, values), []).append(label)

    def shown(value):
        return "" if value is None else f"{value:.1f}"

    rows = []
    for (clock, values), labels in merged.items():
        input_max, input_min, output_max, output_min = values
        if (clock, "slow") not in mean or clock not in periods:
            sys.exit(f"no slow-corner mean or period for {clock}")
        slow = mean[(clock, "slow")]
        valid_by = slow + input_max if input_max is not None else slow + periods[clock] - output_max
        rows.append([", ".join(labels), f"``{clock}``", shown(input_max), shown(input_min),
                     shown(output_max), shown(output_min), f"{valid_by:.2f}"])
    text += ["", f"Port budgets in function mode, run ``{arguments.run}``", ""]
    text += list_table(["Ports", "Clock", "Input max (ns)", "Input min (ns)", "Output max (ns)", "Output min (ns)",
                        "Valid at the pin by, slow (ns)"], rows)

    references = {}
    for row in insertion:
        entry = references.setdefault(row["clock"], [row["reference"].replace("\\", ""), []])
        if entry[0] != row["reference"].replace("\\", ""):
            sys.exit(f"{row['clock']}: the reference pin differs between corners")
        entry[1].append(f"{float(row['reference_ns']):.3f} ns {row['corner']}")
    text += ["", "Reference pins: " + ", ".join(
        f"``{clock}`` at ``{pin}`` ({', '.join(times)})" for clock, (pin, times) in sorted(references.items())) + "."]
    with open(arguments.output, "w") as output:
        output.write("\n".join(text) + "\n")
    print(f"clock table: {len(insertion)} insertion rows, {len(rows)} budget rows")


main()
