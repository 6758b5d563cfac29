#!/usr/bin/env python3
import argparse
import statistics


def flow_slacks(path):
    slacks = {}
    for number, line in enumerate(open(path), 1):
        words = line.rstrip("\n").split("\t")
        if len(words) != 4:
            raise SystemExit(f"{path}:{number}: unparsed line")
        corner, side, slack, pin = words
        key = (corner, side, pin)
        slacks[key] = min(float(slack), slacks.get(key, float("inf")))
    return slacks


def signoff_slacks(path, corner):
    slacks = {}
    for number, line in enumerate(open(path), 1):
        words = line.rstrip("\n").split("\t")
        if words[0] != "slack":
            continue
        if len(words) < 6:
            raise SystemExit(f"{path}:{number}: unparsed slack line")
        side, slack, pin = words[1], float(words[4]), words[5]
        key = (corner, side, pin)
        slacks[key] = min(slack, slacks.get(key, float("inf")))
    return slacks


def main():
    parser = argparse.ArgumentParser(description="The flow's endpoint slacks against the sign-off's, by corner.")
    parser.add_argument("flow", help="corner_slacks.tcl output")
    parser.add_argument("--signoff", required=True, help="the sign-off's timing folder of the func mode")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--tolerance", type=float, default=0.05)
    parser.add_argument("--share", type=float, default=0.95, help="least share of the endpoints within the tolerance")
    parser.add_argument("--label", default="")
    parser.add_argument("--table", required=True)
    parser.add_argument("--endpoints", help="writes the slow setup endpoints beyond the tolerance, or the ten worst")
    arguments = parser.parse_args()

    flow = flow_slacks(arguments.flow)
    signoff = {}
    folders = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
    for corner, folder in folders.items():
        signoff.update(signoff_slacks(f"{arguments.signoff}/{folder}/sta.tsv", corner))

    # Setup at the slow corner and hold at the fast one decide closure and are judged; the other two are listed.
    judged = {("slow", "max"), ("fast", "min")}
    lines = [f"# flow against sign-off{arguments.label}",
             "corner side flow_worst signoff_worst endpoints mean_diff max_abs_diff beyond judged"]
    status = 0
    for corner in folders:
        for side in ("max", "min"):
            ours = {key[2]: value for key, value in flow.items() if key[:2] == (corner, side)}
            theirs = {key[2]: value for key, value in signoff.items() if key[:2] == (corner, side)}
            if not ours or not theirs:
                raise SystemExit(f"no {side} slacks at {corner} in {'the flow' if not ours else 'the sign-off'}")
            worst = sorted(theirs, key=theirs.get)[:arguments.count]
            matched = [pin for pin in worst if pin in ours]
            if len(matched) < len(worst):
                raise SystemExit(f"{len(worst) - len(matched)} of the sign-off's worst {side} endpoints at {corner} are not in the flow's list, e.g. {[p for p in worst if p not in ours][0]}")
            differences = [ours[pin] - theirs[pin] for pin in matched]
            beyond = sum(abs(value) > arguments.tolerance for value in differences)
            if arguments.endpoints and (corner, side) == ("slow", "max"):
                listed = [pin for pin, value in zip(matched, differences) if abs(value) > arguments.tolerance] or matched[:10]
                open(arguments.endpoints, "w").write("\n".join(listed) + "\n")
            worst_difference = min(ours.values()) - min(theirs.values())
            met = abs(worst_difference) <= arguments.tolerance and beyond <= (1 - arguments.share) * len(worst)
            if (corner, side) in judged and not met:
                status = 1
            lines.append(f"{corner} {side} {min(ours.values()):.3f} {min(theirs.values()):.3f} {len(worst)} "
                         f"{statistics.mean(differences):+.3f} {max(abs(value) for value in differences):.3f} {beyond} "
                         f"{('met' if met else 'missed') if (corner, side) in judged else 'listed'}")
    verdict = "PASS" if status == 0 else "FAIL"
    lines.append(f"CHECK flow_signoff {verdict} tolerance={arguments.tolerance} share={arguments.share} count={arguments.count}{arguments.label}")
    open(arguments.table, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


raise SystemExit(main())
