#!/usr/bin/env python3
import argparse
import re
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as file:
        for line in file:
            name, value = line.split()
            slacks[name] = None if value == "missing" else float(value)
    return slacks


def read_margins(path):
    margins = {}
    with open(path) as file:
        for line in file:
            found = re.match(r"\s*set margin\((\w+)\)\s+([-0-9.]+)", line)
            if found:
                margins[found.group(1)] = float(found.group(2))
            found = re.match(r"\s*final_shift\s+([-0-9.]+)", line)
            if found:
                margins["final_shift"] = float(found.group(1))
    return margins


def main():
    parser = argparse.ArgumentParser(description="Hold the worst routed endpoints to the margins of earlier stages.")
    parser.add_argument("final", help="slacks of the worst endpoints after extraction")
    parser.add_argument("stages", nargs="+", help="MARGIN=FILE: a stage's margin name and its slacks at those endpoints")
    parser.add_argument("--margins", default="flow/lib/margins.tcl")
    parser.add_argument("--case", help="a bad input: margin overrides ('set margin(NAME) VALUE') or a shift of every\n"
                        "final slack ('final_shift VALUE')")
    arguments = parser.parse_args()

    margins = read_margins(arguments.margins)
    if arguments.case:
        margins.update(read_margins(arguments.case))
    final = read_slacks(arguments.final)
    shift = margins.pop("final_shift", 0.0)
    final = {name: slack + shift for name, slack in final.items()}
    failures, losses, missing = [], {}, 0

    # An endpoint escapes when a stage passed it with that stage's margin in hand and it fails after extraction.
    for entry in arguments.stages:
        name, path = entry.split("=", 1)
        margin = margins[name]
        stage = read_slacks(path)
        worst_loss = None
        for endpoint, slack in final.items():
            earlier = stage.get(endpoint)
            if earlier is None:
                missing += 1
                continue
            loss = earlier - slack
            if worst_loss is None or loss > worst_loss[0]:
                worst_loss = (loss, endpoint)
            if earlier >= margin and slack < 0:
                failures.append(f"{name}: {endpoint} had {earlier:.3f} ns against a margin of {margin:.2f}, "
                                f"and {slack:.3f} ns after extraction")
        losses[name] = worst_loss
        # Each margin is the largest loss measured from its stage to extraction, so a larger loss fails too.
        if worst_loss and worst_loss[0] > margin:
            failures.append(f"{name}: loss {worst_loss[0]:.3f} ns at {worst_loss[1]} exceeds the margin of {margin:.2f}")
        if worst_loss:
            print(f"{name}: margin {margin:.2f} ns, largest loss to extraction {worst_loss[0]:.3f} ns at {worst_loss[1]}")

    for line in failures[:10]:
        print(line)
    worst = min(final.values()) if final else float("nan")
    figures = " ".join(f"loss_{name}={loss[0]:.3f}" for name, loss in losses.items() if loss)
    # An endpoint that a stage does not list can't be judged, so it fails the check too.
    if missing:
        failures.append(f"{missing} endpoints have no slack at some earlier stage")
    verdict = "FAIL" if failures or not final else "PASS"
    print(f"CHECK stage_margins {verdict} endpoints={len(final)} worst={worst:.3f} escaped={len(failures)} "
          f"unmatched={missing} {figures}")
    sys.exit(1 if verdict == "FAIL" else 0)


main()
