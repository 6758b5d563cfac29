#!/usr/bin/env python3
import argparse
import re

# PATH CLASSES
# Of the plan's budget table, in order: the first class whose end pattern (and start pattern, where given)
# matches takes the endpoint.
SRAM_512 = r"u_filter/g_bank\[\d\]\.u_sram|u_meter/u_(config|state)_sram|u_recovery/u_table_sram"
CLASSES = [
    ("512x64 reads", SRAM_512, r"(captured|config_held|state_held|table_held)\[\d+\]"),
    ("256x64 reads", r"u_stream_lookup/g_way\[\d\]\.u_sram", None),
    ("SRAM enables", None, r"u_macro/A_(MEN|WEN|REN)$|_gate/u_cell/GATE$|_read_done\b|mrd_valid\b"),
    ("SRAM address and data", None, r"u_macro/A_(ADDR|DIN|BM)"),
    ("meter update stages", None, r"^u_meter/(upd_|mid_|ver_|meter_pass|ref_)"),
    ("recovery loop", None, r"^u_recovery/(upd_|mid_|ver_|ref_)"),
    ("compare and way select", None, r"^u_stream_lookup/|^u_filter/"),
    ("parser and hash key", None, r"^u_parser/|^u_hash/"),
    ("local time", None, r"^u_ctrl/local_time"),
    ("table access read-back", None, r"^u_ctrl/(response_rdata|read_staging)"),
]


def classify(start, end):
    if "/" not in start or "/" not in end:
        return "ports"
    for name, start_pattern, end_pattern in CLASSES:
        if start_pattern and not re.search(start_pattern, start):
            continue
        if end_pattern and not re.search(end_pattern, end):
            continue
        return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description="Setup endpoints of the sign-off's timing by path class.")
    parser.add_argument("facts", help="the sign-off's sta.tsv of one mode and corner")
    parser.add_argument("--margin", type=float, default=0.0, help="also count endpoints under this slack")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    worst = {}
    for number, line in enumerate(open(arguments.facts), 1):
        words = line.rstrip("\n").split("\t")
        if words[0] != "slack" or words[1] != "max":
            continue
        if len(words) < 7:
            raise SystemExit(f"{arguments.facts}:{number}: unparsed slack line")
        slack, end, start = float(words[4]), words[5], words[6]
        name = classify(start, end)
        entry = worst.setdefault(name, {"worst": slack, "failing": 0, "near": 0, "endpoints": 0, "path": (start, end)})
        entry["endpoints"] += 1
        entry["failing"] += slack < 0
        entry["near"] += slack < arguments.margin
        if slack < entry["worst"]:
            entry["worst"], entry["path"] = slack, (start, end)
    if not worst:
        raise SystemExit(f"{arguments.facts}: no setup slacks")
    names = [name for name, _, _ in CLASSES[:2]] + [name for name, _, _ in CLASSES[2:]] + ["ports", "other"]
    print(f"# setup endpoints by path class{arguments.label}")
    print(f"class\tendpoints\tfailing\tunder_{arguments.margin:g}\tworst_ns\tworst_path")
    for name in names:
        if name not in worst:
            print(f"{name}\t0\t0\t0\t-\t-")
            continue
        entry = worst[name]
        print(f"{name}\t{entry['endpoints']}\t{entry['failing']}\t{entry['near']}\t{entry['worst']:.3f}\t"
              f"{entry['path'][0]} -> {entry['path'][1]}")


main()
