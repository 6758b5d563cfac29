#!/usr/bin/env python3
import argparse
import re
import sys

# Port groups that every corner must cover, with the figures of each.
GROUPS = {
    "header_in": ("setup", "hold"),
    "ready_out": ("late", "early"),
    "result_in": ("setup", "hold"),
    "result_out": ("late", "early"),
    "gate_in": ("setup", "hold"),
    "apb_in": ("setup", "hold"),
    "apb_out": ("late", "early"),
}
LEAST_PATHS = 10


def read_figures(path):
    figures = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if len(words) != 5 or words[0] not in GROUPS or words[3] not in GROUPS[words[0]]:
                raise SystemExit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            group, clock, port, figure, value = words
            figures[(group, port, figure)] = (clock, None if value == "-" else float(value))
    if not figures:
        raise SystemExit(f"{path}: no figures")
    return figures


# COMPARE
def compare(runs, tolerance, table_path):
    rows, failures, summary = [], [], []
    ports = set()
    for corner, block_path, model_path in runs:
        block, model = read_figures(block_path), read_figures(model_path)
        if set(block) != set(model):
            failures.append(f"{corner}: the two views list different ports")
        worst = {}
        counted = {}
        for key in sorted(set(block) & set(model)):
            group, port, figure = key
            clock, block_value = block[key]
            model_value = model[key][1]
            if block_value is None and model_value is None:
                rows.append((corner, group, clock, port, figure, "-", "-", "-", "untimed in both"))
                continue
            if block_value is None or model_value is None:
                failures.append(f"{corner} {port} {figure}: timed in only one view")
                rows.append((corner, group, clock, port, figure, fmt(block_value), fmt(model_value), "-", "MISSING"))
                continue
            difference = (model_value - block_value) * 1000
            miss = abs(difference) > tolerance
            if miss:
                failures.append(f"{corner} {port} {figure}: model {model_value:.4f} ns, block {block_value:.4f} ns")
            rows.append((corner, group, clock, port, figure, f"{block_value:.4f}", f"{model_value:.4f}",
                         f"{difference:+.1f}", "MISS" if miss else ""))
            ports.add(port)
            counted[group] = counted.get(group, 0) + 1
            if abs(difference) > abs(worst.get(group, (0.0, ""))[0]):
                worst[group] = (difference, f"{port} {figure}")
            worst.setdefault(group, (difference, f"{port} {figure}"))
        for group in GROUPS:
            if not counted.get(group):
                failures.append(f"{corner}: no timed path in group {group}")
                continue
            difference, where = worst[group]
            summary.append((corner, group, counted[group], difference, where))
    if len(ports) < LEAST_PATHS:
        failures.append(f"{len(ports)} ports compared, fewer than {LEAST_PATHS}")

    with open(table_path, "w") as file:
        file.write(f"# Timing models against the routed block, figures in ns, difference (model - block) in ps, "
                   f"tolerance {tolerance:g} ps\n")
        file.write("# corner     group     figures  worst_ps  at\n")
        for corner, group, count, difference, where in summary:
            file.write(f"# {corner:<10} {group:<11} {count:>5} {difference:>+9.1f}  {where}\n")
        file.write(f"{'corner':<8} {'group':<11} {'clock':<8} {'port':<22} {'figure':<6} "
                   f"{'block':>8} {'model':>8} {'diff_ps':>8}  note\n")
        for row in rows:
            file.write(f"{row[0]:<8} {row[1]:<11} {row[2]:<8} {row[3]:<22} {row[4]:<6} "
                       f"{row[5]:>8} {row[6]:>8} {row[7]:>8}  {row[8]}\n".rstrip() + "\n")
    return failures, summary, len(ports)


def fmt(value):
    return "-" if value is None else f"{value:.4f}"


# DAMAGE
# A case file holds one damage a line, each written to its own copy of a model:
#   shift PIN TIMING_TYPE NS   adds NS to the delays or constraints of the pin's arcs of that type
#   drop PIN TIMING_TYPE       removes the pin's arcs of that type
def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit("unbalanced braces in the model")


def damage(text, words):
    kind, pin, timing_type = words[0], words[1], words[2]
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise SystemExit(f"damage {' '.join(words)}: no pin {pin} in the model")
    end = group_end(text, start)
    body = text[start:end]
    pieces, position, count = [], 0, 0
    for found in re.finditer(r"timing\(\)\s*\{", body):
        if found.start() < position:
            continue
        finish = group_end(body, found.start())
        group = body[found.start():finish]
        if not re.search(rf"timing_type\s*:\s*{timing_type}\s*;", group):
            continue
        count += 1
        pieces.append(body[position:found.start()])
        if kind == "drop":
            replacement = ""
        elif kind == "shift":
            delta = float(words[3])
            replacement = re.sub(
                r"((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\)\s*\{\s*values\()([^)]*)(\))",
                lambda match: match.group(1) + re.sub(r"-?\d+\.?\d*(?:e-?\d+)?",
                                                      lambda number: f"{float(number.group(0)) + delta:.5f}",
                                                      match.group(2)) + match.group(3),
                group)
        else:
            raise SystemExit(f"unknown damage {kind}")
        pieces.append(replacement)
        position = finish
    if not count:
        raise SystemExit(f"damage {' '.join(words)}: pin {pin} has no {timing_type} arc")
    pieces.append(body[position:])
    return text[:start] + "".join(pieces) + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Compare timing models with the routed block on boundary paths.")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare")
    check.add_argument("runs", nargs="+", help="CORNER=BLOCK_FIGURES,MODEL_FIGURES")
    check.add_argument("--tolerance-ps", type=float, required=True)
    check.add_argument("--table", required=True)
    check.add_argument("--label", default="")
    bad = commands.add_parser("damage")
    bad.add_argument("model")
    bad.add_argument("--case", required=True)
    bad.add_argument("--output", required=True, help="pattern with {index} for each damaged copy")
    arguments = parser.parse_args()

    if arguments.command == "damage":
        text = open(arguments.model).read()
        lines = [line.split("#", 1)[0].split() for line in open(arguments.case)]
        lines = [words for words in lines if words]
        if not lines:
            raise SystemExit(f"{arguments.case}: no damage")
        for index, words in enumerate(lines):
            with open(arguments.output.format(index=index), "w") as file:
                file.write(damage(text, words))
            print(f"damage {index}: {' '.join(words)}")
        return

    runs = []
    for entry in arguments.runs:
        corner, paths = entry.split("=", 1)
        block_path, model_path = paths.split(",")
        runs.append((corner, block_path, model_path))
    failures, summary, ports = compare(runs, arguments.tolerance_ps, arguments.table)
    for failure in failures[:10]:
        print(failure)
    worst = max((abs(item[3]) for item in summary), default=float("nan"))
    corners = " ".join(f"{corner}={max(abs(s[3]) for s in summary if s[0] == corner):.1f}"
                       for corner, _, _ in runs if any(s[0] == corner for s in summary))
    verdict = "FAIL" if failures else "PASS"
    print(f"CHECK timing_models {verdict} tolerance_ps={arguments.tolerance_ps:g} ports={ports} "
          f"worst_ps={worst:.1f} {corners} missed={len(failures)} table={arguments.table}{arguments.label}")
    sys.exit(1 if failures else 0)


main()
