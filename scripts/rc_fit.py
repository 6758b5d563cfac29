#!/usr/bin/env python3
import argparse
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]


def plain(name):
    return name.replace("\\", "")


# SPEF
# Each net's wire capacitance (pF) and the sum of its resistors (kOhm).
def read_spef(path):
    names, nets = {}, {}
    cap_scale, res_scale = 1.0, 1.0
    net, section = None, None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                cap_scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif head == "*R_UNIT":
                res_scale = float(words[1]) * {"OHM": 1e-3, "KOHM": 1.0}[words[2].upper()]
            elif head.startswith("*") and head[1:].isdigit() and len(words) == 2 and net is None and section != "d":
                names[head] = plain(words[1])
            elif head == "*D_NET":
                net = plain(names.get(words[1], words[1]))
                nets[net] = [float(words[2]) * cap_scale, 0.0]
                section = "d"
            elif head in ("*CONN", "*CAP"):
                section = head
            elif head == "*RES":
                section = "res"
            elif head == "*END":
                net, section = None, None
            elif section == "res" and len(words) >= 4:
                nets[net][1] += float(words[3]) * res_scale
    return nets


# ROUTED DEF
# Wire length (um) by layer and via count by cut layer, for each signal net.
def read_def(path, via_cuts):
    nets, scale = {}, 1000.0
    with open(path) as file:
        text = file.read()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if found:
        scale = float(found.group(1))
    body = text[text.index("\nNETS "):text.index("END NETS")]
    for entry in body.split(";")[1:]:
        words = entry.split()
        if not words or words[0] != "-":
            continue
        name = plain(words[1])
        if "+ USE SIGNAL" not in entry and "+ USE" in entry:
            continue
        lengths = dict.fromkeys(LAYERS, 0.0)
        vias = dict.fromkeys(CUTS, 0)
        for segment in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            tokens = segment.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens or tokens[0] not in lengths:
                continue
            layer, points, index = tokens[0], [], 1
            while index < len(tokens):
                if tokens[index] == "(":
                    x, y = tokens[index + 1], tokens[index + 2]
                    last = points[-1] if points else (0.0, 0.0)
                    points.append((last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)))
                    index = tokens.index(")", index) + 1
                elif tokens[index] == "RECT":
                    break
                else:
                    cut = via_cuts.get(tokens[index])
                    if cut in vias:
                        vias[cut] += 1
                    index += 1
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                lengths[layer] += (abs(x1 - x0) + abs(y1 - y0)) / scale
        nets[name] = (lengths, vias)
    return nets


# VIAS BY CUT LAYER
def read_via_cuts(paths):
    cuts = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for found in re.finditer(r"^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1", text, re.S | re.M):
            for cut in CUTS:
                if re.search(rf"\bLAYER\s+{cut}\b", found.group(2)):
                    cuts[found.group(1)] = cut
        for found in re.finditer(r"^\s*-\s+(\S+)(.*?);", text[text.find("\nVIAS "):text.find("END VIAS")] if "\nVIAS " in text else "", re.S | re.M):
            for cut in CUTS:
                if re.search(rf"\b{cut}\b", found.group(2)):
                    cuts[found.group(1)] = cut
    return cuts


def nonnegative_fit(matrix, target):
    active = list(range(matrix.shape[1]))
    while True:
        values, *_ = numpy.linalg.lstsq(matrix[:, active], target, rcond=None)
        if (values >= 0).all():
            result = numpy.zeros(matrix.shape[1])
            result[active] = values
            return result
        active.pop(int(numpy.argmin(values)))


def main():
    parser = argparse.ArgumentParser(description="Fit per-layer wire R and C to extraction and check the placement estimate.")
    parser.add_argument("--def", dest="routed", required=True)
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--extracted", required=True, help="SPEF of the routed design's extraction")
    parser.add_argument("--estimated", required=True, help="SPEF of the placement estimate with the table in use")
    parser.add_argument("--table", required=True, help="the RC table in use, whose signal values made the estimate")
    parser.add_argument("--output", help="write the fitted table here")
    parser.add_argument("--count", type=int, default=500)
    parser.add_argument("--limit", type=float, default=0.10, help="largest error of the estimate, as a share")
    parser.add_argument("--check-only", action="store_true", help="judge the estimate as it stands, fit nothing")
    parser.add_argument("--faults", help="log of the extraction, whose nets with faults are left out")
    arguments = parser.parse_args()

    with open(arguments.table) as file:
        table = file.read()
    signal = re.search(r"set_wire_rc -signal -resistance (\S+) -capacitance (\S+)", table)
    old_resistance, old_capacitance = float(signal.group(1)), float(signal.group(2))

    routed = read_def(arguments.routed, read_via_cuts(arguments.lef + [arguments.routed]))
    extracted = read_spef(arguments.extracted)
    estimated = read_spef(arguments.estimated)
    excluded = set()
    if arguments.faults:
        with open(arguments.faults, errors="replace") as file:
            excluded = {plain(found.group(1)) for found in re.finditer(r"RCX-\d+\] Net (\S+) ", file.read())}
    common = [name for name in routed if name in extracted and name in estimated and name not in excluded
              and sum(routed[name][0].values()) > 0]
    longest = sorted(common, key=lambda name: -sum(routed[name][0].values()))[:arguments.count]
    if len(longest) < arguments.count:
        sys.exit(f"CHECK rc_fit FAIL only {len(longest)} nets found in the DEF and both SPEF files")

    lengths = numpy.array([[routed[name][0][layer] for layer in LAYERS] for name in longest])
    vias = numpy.array([[routed[name][1][cut] for cut in CUTS] for name in longest], dtype=float)
    cap_extracted = numpy.array([extracted[name][0] for name in longest])
    res_extracted = numpy.array([extracted[name][1] for name in longest])
    cap_estimated = numpy.array([estimated[name][0] for name in longest])
    res_estimated = numpy.array([estimated[name][1] for name in longest])

    # The estimate's length of each net follows from its capacitance and the table's signal value.
    estimated_length = cap_estimated / old_capacitance

    # Bias of the estimate, over the nets' sum and at the median net
    def errors(cap, res):
        median_cap = numpy.median(cap / cap_extracted - 1)
        median_res = numpy.median(res / res_extracted - 1)
        total_cap = cap.sum() / cap_extracted.sum() - 1
        total_res = res.sum() / res_extracted.sum() - 1
        return median_cap, median_res, total_cap, total_res

    def spread(cap, res):
        return numpy.median(numpy.abs(cap / cap_extracted - 1)), numpy.median(numpy.abs(res / res_extracted - 1))

    before = errors(cap_estimated, res_estimated)
    print("estimate against extraction, %d longest nets: median net C %+.1f%% R %+.1f%%, sum C %+.1f%% R %+.1f%%"
          % (len(longest), *[100 * value for value in before]))
    print("single nets: median deviation C %.1f%% R %.1f%%" % tuple(100 * value for value in spread(cap_estimated, res_estimated)))

    if not arguments.check_only:
        layer_cap = nonnegative_fit(lengths, cap_extracted)
        # Vias take the table's values, which the fit can't tell apart from the wires they join.
        via_table = numpy.array([float(re.search(rf"-via {cut} -resistance (\S+)", table).group(1)) for cut in CUTS])
        layer_res = numpy.concatenate([nonnegative_fit(lengths, res_extracted - vias @ via_table), via_table])
        mix = lengths.sum(axis=0) / lengths.sum()
        via_rate = vias.sum(axis=0) / lengths.sum()
        detour = lengths.sum() / estimated_length.sum()
        signal_cap = float(numpy.dot(layer_cap, mix) * detour)
        signal_res = float((numpy.dot(layer_res[:5], mix) + numpy.dot(layer_res[5:], via_rate)) * detour)
        for name, cap, res, share in zip(LAYERS, layer_cap, layer_res, mix):
            print(f"{name}: {res:.4e} kOhm/um {cap:.4e} pF/um, {100 * share:.1f}% of the length")
        for name, res in zip(CUTS, layer_res[5:]):
            print(f"{name}: {res:.4e} kOhm")
        print(f"routed over estimated length {detour:.3f}; signal {signal_res:.4e} kOhm/um {signal_cap:.4e} pF/um")
        after = errors(estimated_length * signal_cap, res_estimated / old_resistance * signal_res)
        print("with the fitted values: median net C %+.1f%% R %+.1f%%, sum C %+.1f%% R %+.1f%%"
              % tuple(100 * value for value in after))
        if arguments.output:
            clock = re.search(r"set_wire_rc -clock .*", table).group(0)
            with open(arguments.output, "w") as file:
                file.write("# Generated by scripts/rc_fit.py (make rc-fit) from the extraction of the routed block; do not edit.\n")
                file.write(f"# Fitted on the {len(longest)} longest signal nets; the signal values fold in the routes' detour.\n")
                for name, cap, res in zip(LAYERS, layer_cap, layer_res):
                    file.write(f"set_layer_rc -layer {name} -resistance {res:.5E} -capacitance {max(cap, 1e-10):.5E}\n")
                file.write("\n")
                for name, res in zip(CUTS, layer_res[5:]):
                    file.write(f"set_layer_rc -via {name} -resistance {res:.5E}\n")
                file.write("set_layer_rc -via TopVia1 -resistance 0.4E-3\n\n")
                file.write(f"set_wire_rc -signal -resistance {signal_res:.5E} -capacitance {signal_cap:.5E}\n")
                file.write(clock + "\n")
        return

    # VERDICT BY NET
    # Every one of the nets must have its estimate within the limit, in C and in R. The worst nets are printed
    # with what sets them apart: the route's detour against the estimate's tree, its vias and its layers.
    cap_error = cap_estimated / cap_extracted - 1
    res_error = res_estimated / res_extracted - 1
    within_cap = numpy.abs(cap_error) <= arguments.limit
    within_res = numpy.abs(res_error) <= arguments.limit
    print("nets within %.0f%%: C %d of %d (%.1f%%), R %d of %d (%.1f%%)"
          % (100 * arguments.limit, within_cap.sum(), len(longest), 100 * within_cap.mean(),
             within_res.sum(), len(longest), 100 * within_res.mean()))
    worst_nets = {}
    for kind, error in (("C", cap_error), ("R", res_error)):
        order = numpy.argsort(-numpy.abs(error))
        worst_nets[kind] = (longest[order[0]], error[order[0]])
        for index in order[:5]:
            total = lengths[index].sum()
            print("worst %s %+.1f%% %s: routed %.0f um over estimate %.2f, %d vias, %s"
                  % (kind, 100 * error[index], longest[index], total, total / estimated_length[index],
                     vias[index].sum(), " ".join(f"{layer}={100 * length / total:.0f}%"
                                                 for layer, length in zip(LAYERS, lengths[index]) if length)))
    verdict = "PASS" if within_cap.all() and within_res.all() else "FAIL"
    print(f"CHECK rc_fit {verdict} nets={len(longest)} limit={100 * arguments.limit:.1f}% "
          f"within_c={100 * within_cap.mean():.1f}% within_r={100 * within_res.mean():.1f}% "
          f"median_c={100 * before[0]:+.1f}% median_r={100 * before[1]:+.1f}% sum_c={100 * before[2]:+.1f}% "
          f"sum_r={100 * before[3]:+.1f}% worst_c={100 * worst_nets['C'][1]:+.1f}% worst_r={100 * worst_nets['R'][1]:+.1f}% "
          f"excluded={len(excluded)}")
    sys.exit(0 if verdict == "PASS" else 1)

main()
