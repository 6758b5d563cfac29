#!/usr/bin/env python3
import argparse
import json
import re
import sys

EXITS = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "netlist refused", 4: "job refused",
         5: "could not run"}


def read_run(folder):
    try:
        with open(f"{folder}/status") as file:
            status = int(file.read())
    except (OSError, ValueError):
        return None, {}
    try:
        with open(f"{folder}/report.json") as file:
            report = json.load(file)
    except (OSError, ValueError):
        report = {}
    return status, report


def figures(report):
    counted = report.get("counted", {})
    words = [f"seconds={report.get('resources', {}).get('wall_s', 0):.0f}"]
    if "outputs_compared" in counted:
        words.append(f"outputs={counted['outputs_compared']}")
        words.append(f"macro_pins={counted.get('box_pins_compared', 0)}")
        words.append("registers=" + "/".join(str(count) for count in counted.get("stores", [])))
    for assumption in report.get("assumes", []):
        held = re.match(r"inputs held at constants: (.*)", assumption)
        if held:
            words.append("constants=" + held.group(1).replace(" ", ""))
        reset = re.match(r"the run starts from a reset.*: (.*)", assumption)
        if reset:
            words.append("from_reset=" + reset.group(1).replace(" ", "").replace(",allatonce", ""))
    if report.get("mode", {}).get("control_rule") is False:
        words.append("control_rule=off")
    if counted.get("sinks_let_off"):
        words.append(f"sinks_let_off={counted['sinks_let_off']}")
    return " ".join(words)


def differences(report):
    if report.get("why"):
        return [report["why"]]
    return [f"differs at {difference.get('golden')}" for difference in report.get("comparison", {}).get("differences", [])[:3]]


def main():
    parser = argparse.ArgumentParser(description="Print one EQUIV line for the equivalence run in a folder.")
    parser.add_argument("name")
    parser.add_argument("folder")
    parser.add_argument("--expect-fail", metavar="CASE", help="the netlist is damaged by this case and must differ")
    arguments = parser.parse_args()

    status, report = read_run(arguments.folder)
    if status is None:
        print(f"EQUIV {arguments.name} FAIL the check did not run, see {arguments.folder}")
        sys.exit(1)
    outcome = f"exit={status} ({EXITS.get(status, 'unknown')}) {figures(report)}"

    # A damaged netlist counts as caught only where the checker refuted it, not where it gave no answer.
    if arguments.expect_fail:
        caught = status == 1
        for line in differences(report):
            print(f"equiv {arguments.name}: {line}")
        word = "PASS caught" if caught else "FAIL missed"
        print(f"EQUIV {arguments.name} {word} case={arguments.expect_fail} {outcome}")
        sys.exit(0 if caught else 1)

    if status != 0:
        for line in differences(report):
            print(f"equiv {arguments.name}: {line}")
        print(f"equiv {arguments.name}: see {arguments.folder}/run.log")
    print(f"EQUIV {arguments.name} {'PASS' if status == 0 else 'FAIL'} {outcome}")
    sys.exit(0 if status == 0 else 1)


if __name__ == "__main__":
    main()
