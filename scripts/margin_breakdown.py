#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import sys

# ENDPOINT CLASSES
# First match wins; the SRAM read classes hold the capture registers at each table's read data.
CLASSES = [
    ("SRAM read, lookup ways", r"^u_stream_lookup/g_way\[\d+\]\.captured"),
    ("SRAM read, filter banks", r"^u_filter/g_bank\[\d+\]\.captured"),
    ("SRAM read, meter config", r"^u_meter/config_held"),
    ("SRAM read, meter state", r"^u_meter/state_held"),
    ("SRAM read, recovery table", r"^u_recovery/table_held"),
    ("SRAM inputs", r"/u_macro/A_"),
    ("clock gate enables", r"/u_cell/GATE$"),
    ("meter update", r"^u_meter/"),
    ("recovery", r"^u_recovery/"),
    ("parser", r"^u_parser/"),
    ("APB and control", r"^u_(ctrl|apb)"),
    ("ports", r"^[^/]+$"),
]

# Instance names that later stages give the cells they add.
ADDED_NAMES = ["hold", "dlygate", "dly", "rebuffer", "load_slew", "remap", "split", "clock_balance", "gate_drive",
               "sram_input", "tie", "fanout", "clkbuf", "input", "output"]

COMPONENTS = ["added", "wire", "load", "resized", "clock", "setup", "start"]


def fail(message):
    sys.exit(f"margin_breakdown: {message}")


def endpoint_class(name):
    for label, pattern in CLASSES:
        if re.search(pattern, name):
            return label
    return "other"


def read_slacks(path):
    if not os.path.exists(path):
        fail(f"stage file {path} is missing")
    slacks = {}
    with open(path) as file:
        for line in file:
            if line.strip():
                name, value = line.split()
                slacks[name] = None if value == "missing" else float(value)
    return slacks


def stage_argument(entry):
    if "=" not in entry:
        fail(f"{entry}: give a stage as NAME=FILE")
    return entry.split("=", 1)


# LOSSES BY ENDPOINT AND CLASS
def losses(arguments):
    final = read_slacks(arguments.final)
    if not final:
        fail(f"{arguments.final} lists no endpoint")
    stages = [(name, read_slacks(path)) for name, path in map(stage_argument, arguments.stages)]
    for name, slacks in stages:
        gaps = [endpoint for endpoint in final if slacks.get(endpoint) is None]
        if gaps:
            fail(f"{len(gaps)} endpoints have no slack at {name}, the first {gaps[0]}")
    if any(value is None for value in final.values()):
        fail(f"{arguments.final} has endpoints without a slack")

    rows = []
    for endpoint, slack in final.items():
        earlier = [slacks[endpoint] for _, slacks in stages]
        rows.append((endpoint, endpoint_class(endpoint), earlier, slack, [value - slack for value in earlier]))

    names = [name for name, _ in stages]
    if arguments.table:
        with open(arguments.table, "w") as file:
            file.write("endpoint class " + " ".join(names) + " final " + " ".join(f"loss_{name}" for name in names) + "\n")
            for endpoint, label, earlier, slack, lost in sorted(rows, key=lambda row: -max(row[4])):
                values = " ".join(f"{value:.4f}" for value in earlier + [slack] + lost)
                file.write(f"{endpoint} {label.replace(' ', '_')} {values}\n")

    print("Loss of each stage to extraction (ns), mean / worst, by class of endpoint")
    header = f"{'class':28} {'count':>5} {'final worst':>11}" + "".join(f" {name:>15}" for name in names)
    print(header)
    print("-" * len(header))
    labels = [label for label, _ in CLASSES] + ["other"]
    for label in labels + ["all"]:
        members = [row for row in rows if label in ("all", row[1])]
        if not members:
            continue
        figures = ""
        for index in range(len(names)):
            lost = [row[4][index] for row in members]
            figures += f" {statistics.mean(lost):7.3f} /{max(lost):6.3f}"
        print(f"{label:28} {len(members):5} {min(row[3] for row in members):11.3f}{figures}")

    if arguments.endpoints:
        with open(arguments.endpoints, "w") as file:
            file.write("".join(f"{row[0]}\n" for row in rows))
    if arguments.chosen:
        chosen = []
        for index in range(len(names)):
            for row in sorted(rows, key=lambda row: -row[4][index])[:arguments.count]:
                if row[0] not in chosen:
                    chosen.append(row[0])
        with open(arguments.chosen, "w") as file:
            file.write("".join(f"{endpoint}\n" for endpoint in chosen))


# PATH RECORDS
def read_paths(path):
    if not os.path.exists(path):
        fail(f"path file {path} is missing")
    paths = {}
    record = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "path":
                _, stage, kind, endpoint, startpoint = words[:5]
                record = dict(zip(words[5::2], map(float, words[6::2])))
                record.update(stage=stage, kind=kind, endpoint=endpoint, startpoint=startpoint, rows=[])
                found = paths.setdefault(endpoint, {"starts": {}})
                if kind == "worst":
                    found["worst"] = record
                found["starts"].setdefault(startpoint, record)
            else:
                _, pin, cell, kind, delay = words
                record["rows"].append((pin, cell, kind, float(delay)))
    return paths


def read_instances(path):
    if not os.path.exists(path):
        fail(f"netlist {path} is missing")
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as file:
        for line in file:
            found = pattern.match(line)
            if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                instances[found.group(2).lstrip("\\")] = found.group(1)
    return instances


def instance_of(pin, cell):
    return pin if cell in ("port", "in", "out") else pin.rsplit("/", 1)[0]


def added_name(instance):
    leaf = instance.rsplit("/", 1)[-1]
    for prefix in ADDED_NAMES:
        if leaf.startswith(prefix):
            return prefix
    return ""


def path_for(paths, endpoint, startpoint, stage):
    if endpoint not in paths:
        fail(f"stage {stage} has no path to {endpoint}")
    if startpoint in paths[endpoint]["starts"]:
        return paths[endpoint]["starts"][startpoint]
    fail(f"stage {stage} has no path from {startpoint} to {endpoint}")


def arcs(record):
    return [(instance_of(pin, cell), cell, delay) for pin, cell, kind, delay in record["rows"] if kind == "cell"]


def compare(earlier, later, earlier_cells, later_cells):
    """Each component's share of the slack lost from the earlier path to the later one, in ns."""
    parts = dict.fromkeys(COMPONENTS, 0.0)
    for record, other_cells, sign in ((later, earlier_cells, 1), (earlier, later_cells, -1)):
        for instance, cell, delay in arcs(record):
            if cell == "port":
                parts["load"] += sign * delay
            elif instance not in other_cells:
                parts["added"] += sign * delay
            elif other_cells[instance] != cell:
                parts["resized"] += sign * delay
            else:
                parts["load"] += sign * delay
        parts["wire"] += sign * sum(delay for _, _, kind, delay in record["rows"] if kind == "net")
        parts["clock"] += sign * (record["launch"] - record["capture"] - record["crpr"])
        parts["setup"] -= sign * (record["setup"] + record["uncertainty"])
    return parts


def shown(value):
    return f"{0.0 if abs(value) < 0.0005 else value:.3f}"


def listing(file, title, record, cells, removed=False):
    file.write(f"{title}: {record['startpoint']} -> {record['endpoint']}, slack {shown(record['slack'])}, "
               f"launch {shown(record['launch'])}, capture {shown(record['capture'])}, "
               f"setup {shown(-record['setup'])}\n")
    for pin, cell, kind, delay in record["rows"]:
        instance = instance_of(pin, cell)
        marks = []
        if kind.endswith("cell") and cell not in ("port", "in", "out"):
            if cells is not None and instance not in cells:
                marks.append("removed" if removed else "added")
            elif cells is not None and cells[instance] != cell:
                marks.append(f"{'now' if removed else 'was'} {cells[instance]}")
            if added_name(instance):
                marks.append(added_name(instance))
        file.write(f"  {kind:12} {delay:7.3f}  {pin} ({cell}) {' '.join(marks)}\n")
    file.write("\n")


def split_loss(paths, cells, endpoint, earlier, later):
    """The loss from one stage to a later one at an endpoint, on the later stage's worst path."""
    for stage in (earlier, later):
        if endpoint not in paths[stage]:
            fail(f"stage {stage} has no path to {endpoint}")
    after = paths[later][endpoint]["worst"]
    before = path_for(paths[earlier], endpoint, after["startpoint"], earlier)
    worst_before = paths[earlier][endpoint]["worst"]
    parts = compare(before, after, cells[earlier], cells[later])
    parts["start"] = worst_before["slack"] - before["slack"]
    loss = worst_before["slack"] - after["slack"]
    # The components must add up to the loss, or the records were read wrong.
    if abs(sum(parts.values()) - loss) > 0.001 + 0.0001 * (len(before["rows"]) + len(after["rows"])):
        fail(f"{endpoint} {earlier} to {later}: components add up to {sum(parts.values()):.4f}, "
             f"not the loss of {loss:.4f}")
    return loss, parts, worst_before, before, after


def read_names(path):
    if not os.path.exists(path):
        fail(f"endpoint list {path} is missing")
    with open(path) as file:
        return [line.split()[0] for line in file if line.strip()]


def breakdown(arguments):
    stages = arguments.stages
    paths = {stage: read_paths(os.path.join(arguments.path_dir, f"{stage}.txt")) for stage in stages}
    cells = {stage: read_instances(os.path.join(arguments.stage_dir, f"{stage}.v")) for stage in stages}
    endpoints = read_names(arguments.endpoints)
    chosen = read_names(arguments.chosen)
    final = stages[-1]
    early = stages[:2]
    columns = "".join(f" {name:>7}" for name in COMPONENTS)

    # Each loss is split on the later stage's worst path, timed from the same startpoint at the earlier stage.
    # The column start is what the earlier stage's own worst path, when it starts elsewhere, adds to the loss.
    print()
    print("Loss by component (ns): added or removed cells, wire (net delay), load and slew of kept cells, resized or")
    print("swapped cells, clock (launch less capture and pessimism removal), setup time, another worst startpoint")
    print()
    print("Mean over each class, on the final worst paths")
    header = f"{'class':28} {'step':17} {'loss':>6}" + columns
    print(header)
    print("-" * len(header))
    classes = {}
    for endpoint in endpoints:
        classes.setdefault(endpoint_class(endpoint), []).append(endpoint)
    for label in [label for label, _ in CLASSES] + ["other"]:
        members = classes.get(label)
        if not members:
            continue
        for earlier in early:
            rows = [split_loss(paths, cells, endpoint, earlier, final) for endpoint in members]
            print(f"{label[:28]:28} {earlier + '>' + final:17} {statistics.mean(row[0] for row in rows):6.3f}"
                  + "".join(f" {statistics.mean(row[1][name] for row in rows):7.3f}" for name in COMPONENTS))

    # Added cells by name, on the data path and on the launch and capture clocks of every final worst path.
    for earlier in early:
        found = {}
        for endpoint in endpoints:
            for pin, cell, kind, delay in paths[final][endpoint]["worst"]["rows"]:
                instance = instance_of(pin, cell)
                if kind.endswith("cell") and cell not in ("port", "in", "out") and instance not in cells[earlier]:
                    part = "data" if kind == "cell" else kind.split("_")[0]
                    found.setdefault((part, added_name(instance) or "other"), {})[(endpoint, instance)] = delay
        print()
        print(f"Cells on the {len(endpoints)} final worst paths that {earlier} did not have: paths, cells, mean delay (ns)")
        for (part, name), delays in sorted(found.items()):
            print(f"  {part:7} {name:14} {len({endpoint for endpoint, _ in delays}):4} paths "
                  f"{len({instance for _, instance in delays}):5} cells {statistics.mean(delays.values()):6.3f}")

    print()
    print("Endpoints with the largest losses, stage by stage")
    header = f"{'endpoint':44} {'step':17} {'loss':>6}" + columns
    print(header)
    print("-" * len(header))
    steps = [(stage, final) for stage in early] + list(zip(stages, stages[1:]))
    with open(arguments.listing, "w") as report:
        for endpoint in chosen:
            for earlier, later in steps:
                loss, parts, worst_before, before, after = split_loss(paths, cells, endpoint, earlier, later)
                print(f"{endpoint[:44]:44} {earlier + '>' + later:17} {loss:6.3f}"
                      + "".join(f" {parts[name]:7.3f}" for name in COMPONENTS))
                if later == final and earlier in early:
                    report.write(f"=== {endpoint}, {earlier} to {final}: loss {loss:.3f} ns\n")
                    listing(report, f"worst at {earlier}", worst_before, cells[final], removed=True)
                    if worst_before is not before:
                        listing(report, f"same startpoint at {earlier}", before, cells[final], removed=True)
                    listing(report, f"worst at {final}", after, cells[earlier])


def startpoints(arguments):
    starts = {}
    for path in arguments.paths:
        for endpoint, records in read_paths(path).items():
            found = starts.setdefault(endpoint, [])
            if records["worst"]["startpoint"] not in found:
                found.append(records["worst"]["startpoint"])
    with open(arguments.output, "w") as file:
        file.write("".join(f"{endpoint} {' '.join(found)}\n" for endpoint, found in starts.items()))


def main():
    parser = argparse.ArgumentParser(description="Break the stage margin losses down by endpoint and by path.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("losses", help="each endpoint's slack and loss at every stage, by class")
    command.add_argument("final", help="slacks of the worst endpoints after extraction")
    command.add_argument("stages", nargs="+", help="NAME=FILE: an earlier stage's slacks at those endpoints")
    command.add_argument("--table", help="file for the table of every endpoint")
    command.add_argument("--endpoints", help="file for the list of endpoints")
    command.add_argument("--chosen", help="file for the endpoints with the largest losses of each stage")
    command.add_argument("--count", type=int, default=3, help="endpoints chosen for each stage")

    command = commands.add_parser("starts", help="each endpoint with the startpoints of its worst paths")
    command.add_argument("output")
    command.add_argument("paths", nargs="+", help="path records of the later stages")

    command = commands.add_parser("paths", help="the losses of the chosen endpoints split by component")
    command.add_argument("stage_dir", help="folder of the stage netlists")
    command.add_argument("path_dir", help="folder of the path records, one STAGE.txt a stage")
    command.add_argument("endpoints", help="every endpoint of the check")
    command.add_argument("chosen", help="the endpoints whose paths are listed")
    command.add_argument("--stages", nargs="+", default=["1_synth", "3_place", "4_cts", "5_1_grt", "6_final"])
    command.add_argument("--listing", required=True, help="file for the paths, cell by cell")

    arguments = parser.parse_args()
    {"losses": losses, "starts": startpoints, "paths": breakdown}[arguments.command](arguments)


main()
