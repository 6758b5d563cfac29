"""Power of the final layout at the sustained workload and at idle, by the sign-off's own power check.

The windows come from the block's testbench, run in Verilator as the sign-off runs it, with a probe that reports
the longest stretch of back-to-back headers and the longest stretch with every input still.
"""
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys


def write_if_changed(path, text):
    if os.path.exists(path) and open(path).read() == text:
        return
    with open(path, "w") as output:
        output.write(text)


def newer(path, inputs):
    return os.path.exists(path) and all(os.path.getmtime(path) > os.path.getmtime(item) for item in inputs)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# BENCH WINDOWS
def scan_runs(arguments, design):
    period = design["clocks"][0]["period_ns"]
    folder = os.path.join(arguments.folder, "windows")
    os.makedirs(folder, exist_ok=True)
    windows = {}
    for plusargs in design["bench"]["plusargs"]:
        name = run_name(plusargs)
        log = os.path.join(folder, re.sub(r"[^A-Za-z0-9_.=,+-]", "_", name) + ".log")
        with open(log, "w") as output:
            subprocess.run([arguments.probe, "+verilator+seed+1", *plusargs.split(), f"+period_ns={period}"],
                           stdout=output, stderr=subprocess.STDOUT, timeout=600)
        text = open(log).read()
        found = dict((kind, (float(start), float(end), int(cycles)))
                     for kind, start, end, cycles in re.findall(r"^WINDOW (quiet|busy) ([0-9.]+) ([0-9.]+) (\d+) cycles",
                                                                text, re.M))
        if "BENCH PASS" not in text or "BENCH FAIL" in text or set(found) != {"quiet", "busy"}:
            sys.exit(f"run {name}: no pass or no windows, see {log}")
        windows[name] = found
        print(f"run {name}: quiet {found['quiet'][2]} cycles from {found['quiet'][0]:.1f} ns, "
              f"busy {found['busy'][2]} cycles from {found['busy'][0]:.1f} ns")
    return windows, period


# POWER RUNS
def run_power(arguments, case):
    folder = os.path.join(arguments.folder, case["name"])
    os.makedirs(folder, exist_ok=True)
    config = arguments.config
    window = None
    if case.get("window"):
        start, end = case["window"]
        window = os.path.join(folder, "window.toml")
        write_if_changed(window, f'[power]\nworkload = "{case["run"]}"\nfrom_ns = {start:.3f}\nto_ns = {end:.3f}\n')
        text = open(arguments.config).read()
        include = re.search(r"^include = \[(.*)\]$", text, re.M)
        if not include:
            sys.exit(f"{arguments.config}: no include list")
        config = os.path.join(folder, os.path.basename(arguments.config))
        write_if_changed(config, text.replace(include.group(0), f'include = [{include.group(1)}, "{window}"]'))
    out = os.path.join(folder, "run")
    report = os.path.join(out, "report.json")
    if not newer(report, [config, arguments.config, *arguments.inputs] + ([window] if window else [])):
        with open(os.path.join(folder, "run.log"), "w") as log:
            subprocess.run(["signoff", "run", config, "-j", "1", "--only", "power", "--out", out,
                            "-D", f"layout={arguments.layout}"], stdout=log, stderr=subprocess.STDOUT)
    result = {"run": out, "status": "no result"}
    if os.path.exists(report):
        check = json.load(open(report)).get("checks", {}).get("power", {})
        total = next((item["text"] for item in check.get("items", []) if item["name"] == "total"), "")
        if check.get("status") == "pass" and f"on the run {case['run']}," in total:
            result["status"] = "pass"
            result["figures"] = {name: figure["value"] for name, figure in check["figures"].items()}
    return case["name"], result


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--probe", required=True, help="the testbench with the window probe, built in Verilator")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--config", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--inputs", nargs="+", required=True, help="layout files whose change redoes a run")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--settle", type=int, default=64, help="cycles left out at the start of a quiet stretch")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))
    windows, period = scan_runs(arguments, design)
    workload = next((name for name in windows if "workload" in name), next(iter(windows)))

    # The quiet stretch starts at the last change of an input, which may still be crossing from apb_clk or
    # draining through the pipeline, so its first cycles are left out.
    def quiet(name):
        start, end, cycles = windows[name]["quiet"]
        return start + arguments.settle * period, end

    ranked = sorted(windows, key=lambda name: -windows[name]["quiet"][2])
    busy = windows[workload]["busy"]
    cases = [
        {"name": "workload", "run": workload, "what": "whole run, as signed off"},
        {"name": "sustained", "run": workload, "window": busy[:2], "what": "back-to-back headers"},
        {"name": "idle", "run": ranked[0], "window": quiet(ranked[0]), "what": "every input still"},
        {"name": "idle_check", "run": ranked[1], "window": quiet(ranked[1]), "what": "every input still"},
    ]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for name, result in pool.map(lambda case: run_power(arguments, case), cases):
            results[name] = result
            print(f"{name}: {result['status']} {result.get('figures', {}).get('power_mw', '')}", flush=True)

    # TABLE
    rows = []
    for case in cases:
        result = results[case["name"]]
        figures = result.get("figures", {})
        span = f"{case['window'][0] / 1000:.2f} to {case['window'][1] / 1000:.2f}" if case.get("window") else \
            f"0 to {figures.get('workload_ns', 0) / 1000:.2f}"

        def mw(key):
            return f"{figures[key]:.2f}" if key in figures else ""
        rows.append([case["name"], f"``{case['run']}``, {case['what']}", span, mw("power_mw"), mw("clock_power_mw"),
                     mw("macro_power_mw"), mw("leakage_power_mw"),
                     f"``{os.path.relpath(result['run'], arguments.layout)}``"])
    text = ["Power at the typical corner", ""]
    text += list_table(["Case", "Bench run", "Window (us)", "Total (mW)", "Clock (mW)", "SRAM (mW)", "Leakage (mW)",
                        "Run"], rows)
    with open(arguments.table, "w") as output:
        output.write("\n".join(text) + "\n")

    broken = [name for name, result in results.items() if result["status"] != "pass"]
    if broken:
        print(f"no power result for {', '.join(broken)}: see run.log beside each run")
        sys.exit(1)


main()
