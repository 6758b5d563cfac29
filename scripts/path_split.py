#!/usr/bin/env python3
import argparse
import re

LINE = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[v^]\s+(\S+)(?:\s+\((\S+)\))?")


def split_paths(path):
    paths = {}
    endpoint = None
    for line in open(path):
        if line.startswith("ENDPOINT "):
            endpoint = line.split(None, 1)[1].strip()
            paths[endpoint] = {"lines": []}
        elif endpoint is not None:
            paths[endpoint]["lines"].append(line.rstrip("\n"))
    results = {}
    for endpoint, entry in paths.items():
        lines = entry["lines"]
        slack = next((float(l.split()[0]) for l in lines if "slack (" in l), None)
        arrival_at = next(i for i, l in enumerate(lines) if "data arrival time" in l)
        required_at = next(i for i, l in enumerate(lines) if "data required time" in l)
        launch = capture = cell = wire = 0.0
        start_seen = False
        start_clock_pin = None
        for line in lines[:arrival_at]:
            match = LINE.match(line)
            if not match:
                continue
            delay, _, pin, cell_name = float(match.group(1)), float(match.group(2)), match.group(3), match.group(4)
            if not start_seen:
                launch += delay
                # The launch clock ends at the startpoint's clock pin: a flop's CLK, an SRAM's A_CLK or a port.
                if re.search(r"/(CLK|A_CLK|B_CLK)$", pin) and cell_name and not cell_name.startswith("sg13g2_buf") \
                        and not cell_name.startswith("sg13g2_slgcp"):
                    start_seen = True
                elif "input external delay" in line:
                    start_seen = True
                continue
            if cell_name is None or "(in)" in line:
                wire += delay
            elif re.search(r"/[A-Z_0-9\[\]]+$", pin) and _is_input(pin):
                wire += delay
            else:
                cell += delay
        capture_lines = lines[arrival_at + 1:required_at]
        for line in capture_lines:
            match = LINE.match(line)
            if match and "clock" not in line.split()[-1] and "uncertainty" not in line and "pessimism" not in line \
                    and "library" not in line:
                capture += float(match.group(1))
        pessimism = sum(float(l.split()[0]) for l in capture_lines if "reconvergence pessimism" in l)
        results[endpoint] = dict(launch=launch, capture=capture, cell=cell, wire=wire, crpr=pessimism, slack=slack)
    return results


def _is_input(pin):
    name = pin.rsplit("/", 1)[-1]
    return not re.match(r"^(X|Y|Q|Q_N|GCLK|A_DOUT\[\d+\]|B_DOUT\[\d+\])$", name)


def main():
    parser = argparse.ArgumentParser(description="Launch clock, capture clock, cell and wire delay of paths, two timings side by side.")
    parser.add_argument("ours")
    parser.add_argument("theirs")
    parser.add_argument("--labels", default="flow,signoff")
    arguments = parser.parse_args()
    ours, theirs = split_paths(arguments.ours), split_paths(arguments.theirs)
    first, second = arguments.labels.split(",")
    keys = ("launch", "capture", "cell", "wire", "crpr", "slack")
    print("endpoint " + " ".join(f"d_{key}" for key in keys) + f"   ({first} minus {second}, ns)")
    totals = dict.fromkeys(keys, 0.0)
    for endpoint in ours:
        if endpoint not in theirs:
            raise SystemExit(f"{endpoint} is missing from {arguments.theirs}")
        differences = {key: ours[endpoint][key] - theirs[endpoint][key] for key in keys}
        for key in keys:
            totals[key] += differences[key] / len(ours)
        print(endpoint + " " + " ".join(f"{differences[key]:+.4f}" for key in keys))
    print("mean " + " ".join(f"{totals[key]:+.4f}" for key in keys))


raise SystemExit(main())
