"""Static IR drop per rail against the pitch of the chip's TopMetal2 straps, by the sign-off's own IR check."""
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys


def feed_point_count(path):
    counts = {}
    net = None
    with open(path) as points:
        for line in points:
            start = re.match(r"sources\.(\S+) = \[", line)
            if start:
                net = start.group(1)
                counts[net] = 0
            elif net and line.strip().startswith('["'):
                counts[net] += 1
    return counts


def write_if_changed(path, text):
    if os.path.exists(path) and open(path).read() == text:
        return
    with open(path, "w") as output:
        output.write(text)


def newer(path, inputs):
    return os.path.exists(path) and all(os.path.getmtime(path) > os.path.getmtime(item) for item in inputs)


# One pitch: feed points, a configuration copy that includes them, and the IR check alone in a folder of its own.
def run_pitch(arguments, pitch, window=None):
    folder = os.path.join(arguments.folder, f"p{pitch}" + ("_sustained" if window else ""))
    os.makedirs(folder, exist_ok=True)
    points = os.path.join(folder, "power.toml")
    fresh = os.path.join(folder, "power.new")
    subprocess.run([sys.executable, "scripts/feed_points.py", arguments.def_path, "--pitch", str(pitch),
                    "--offset", str(pitch / 2), "--output", fresh], check=True, stdout=subprocess.DEVNULL)
    write_if_changed(points, open(fresh).read())
    os.remove(fresh)

    text = open(arguments.config).read()
    if f'"{arguments.power}"' not in text:
        sys.exit(f"{arguments.config} does not include {arguments.power}")
    config = os.path.join(folder, os.path.basename(arguments.config))
    includes = f'"{points}"' + (f', "{window}"' if window else "")
    write_if_changed(config, text.replace(f'"{arguments.power}"', includes))

    out = os.path.join(folder, "run")
    report = os.path.join(out, "report.json")
    if not newer(report, [arguments.def_path, points, config, arguments.config] + ([window] if window else [])):
        with open(os.path.join(folder, "run.log"), "w") as log:
            subprocess.run(["signoff", "run", config, "-j", "1", "--only", "ir", "--out", out,
                            "-D", f"layout={arguments.layout}"], stdout=log, stderr=subprocess.STDOUT)
    return pitch, read_result(report, points, out)


def read_result(report, points, out):
    result = {"points": feed_point_count(points), "run": out, "rails": {}, "status": "no result"}
    if not os.path.exists(report):
        return result
    check = json.load(open(report)).get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        return result
    for item in check["items"]:
        match = re.match(r"drop/(\S+)", item["name"])
        figures = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at \S+ \(([-0-9.]+), ([-0-9.]+)\)",
                           item["text"])
        if not match or not figures:
            return result
        percent, limit, millivolts, x, y = (float(value) for value in figures.groups())
        result["rails"][match.group(1)] = {"percent": percent, "limit": limit, "mv": millivolts, "x": x, "y": y,
                                           "status": item["status"]}
    if set(result["rails"]) != {"VDD", "VSS"}:
        return result
    result["status"] = check["status"]
    return result


def strap_top(def_path):
    tops = []
    with open(def_path) as lines:
        for line in lines:
            stripe = re.search(r"TopMetal1 \d+ \+ SHAPE STRIPE \( \d+ (\d+) \) \( \d+ (\d+) \)", line)
            if stripe:
                tops.append(max(int(value) for value in stripe.groups()) / 1000.0)
            if line.startswith("END SPECIALNETS"):
                break
    if not tops:
        sys.exit(f"{def_path}: no TopMetal1 straps")
    return min(tops)


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--config", required=True)
    parser.add_argument("--power", required=True, help="feed point file that the configuration includes")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--pitches", type=int, nargs="+", required=True)
    parser.add_argument("--step", type=int, default=50, help="resolution of the search, um")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--window", help="power window of the sustained workload, run again at the end pitches")
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    # The VSS straps of the chip start a full pitch above the block's edge, so a pitch past the top of the
    # block's straps leaves VSS unfed.
    ceiling = int(strap_top(arguments.def_path) // arguments.step * arguments.step)
    results = {}

    def run(pitches):
        pitches = sorted({pitch for pitch in pitches if pitch not in results})
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            for pitch, result in pool.map(lambda pitch: run_pitch(arguments, pitch), pitches):
                results[pitch] = result
                rails = " ".join(f"{net} {rail['percent']:.4f}%" for net, rail in sorted(result["rails"].items()))
                print(f"pitch {pitch} um: {result['status']} {rails}", flush=True)

    def bounds():
        passed, failed = None, None
        for pitch in sorted(results):
            if results[pitch]["status"] != "pass":
                failed = pitch
                break
            passed = pitch
        return passed, failed

    # SWEEP AND SEARCH
    # Coarser pitches double until one fails, then the gap is split on the step grid. The coarsest pitch is the
    # last one below which every pitch that was run passes.
    run(arguments.pitches)
    passed, failed = bounds()
    while passed is not None and failed is None and passed < ceiling:
        run([min(passed * 2 ** power, ceiling) for power in range(1, arguments.jobs + 1)])
        passed, failed = bounds()
    while passed is not None and failed is not None and failed - passed > arguments.step:
        span = (failed - passed) / (arguments.jobs + 1)
        grid = {round((passed + span * index) / arguments.step) * arguments.step for index in range(1, arguments.jobs + 1)}
        grid = {pitch for pitch in grid if passed < pitch < failed}
        if not grid:
            break
        run(grid)
        passed, failed = bounds()

    # SUSTAINED WORKLOAD
    # The sign-off judges the drop at the power of its whole workload run. The finest and the coarsest pitch are
    # judged again at the power of the back-to-back stretch, the highest that the bench gives.
    sustained = {}
    if arguments.window and passed is not None:
        ends = sorted({min(results), passed})
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            for pitch, result in pool.map(lambda pitch: run_pitch(arguments, pitch, arguments.window), ends):
                sustained[pitch] = result
                print(f"pitch {pitch} um, sustained workload: {result['status']}", flush=True)

    # TABLE
    rows = []
    for pitch, result, workload in [(pitch, results[pitch], "whole run") for pitch in sorted(results)] + \
            [(pitch, sustained[pitch], "back to back") for pitch in sorted(sustained)]:
        cells = [str(pitch), workload, " / ".join(str(result["points"].get(net, 0)) for net in ("VDD", "VSS"))]
        for net in ("VDD", "VSS"):
            rail = result["rails"].get(net)
            cells.append(f"{rail['percent']:.3f} ({rail['mv']:.2f} mV) at y {rail['y']:.0f}" if rail else "")
        cells += [result["status"].upper(), f"``{os.path.relpath(result['run'], arguments.layout)}``"]
        rows.append(cells)
    text = [f"IR drop against the chip's strap pitch, on {arguments.def_path}", ""]
    text += list_table(["Pitch (um)", "Workload", "Feed points VDD / VSS", "VDD drop (%)", "VSS drop (%)", "Verdict", "Run"], rows)
    if passed is None:
        summary = "No pitch that was run keeps the limit."
    elif failed is None:
        summary = (f"Every pitch that was run keeps the limit, up to {passed} um, the last step below the height of "
                   "the block's straps, past which a net can miss the block.")
    else:
        summary = f"The coarsest pitch that keeps the limit is {passed} um; {failed} um fails."
    text += ["", summary]
    with open(arguments.table, "w") as output:
        output.write("\n".join(text) + "\n")
    print(summary)

    broken = [pitch for pitch, result in list(results.items()) + list(sustained.items())
              if result["status"] == "no result"]
    if broken:
        print(f"no IR result at {', '.join(map(str, broken))} um: see run.log beside each run")
        sys.exit(1)


main()
