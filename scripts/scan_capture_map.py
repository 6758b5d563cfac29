#!/usr/bin/env python3
import argparse
import re

from scan_chains import SCAN_CELLS, Netlist, inversion, read_scan_cells, trace

CLOCKS = ("clk", "apb_clk")    # in the order the capture pulses them
CLOCK_GATE = re.compile(r"sg13g2_slgcp_")


# CLOCK PATHS
# Each flop's clock pin is followed back through buffers and clock gates to its port. A flop on an inverted
# clock or behind any other cell has no place in a capture on rising edges, so it stops the map.
def clock_path(netlist, net, seen):
    gates = []
    while net not in CLOCKS:
        if net in seen:
            root, known = seen[net]
            return root, gates + known
        source = netlist.sources.get(net)
        if source:
            net = source
            continue
        driver = netlist.drivers.get(net)
        if driver is None:
            raise SystemExit(f"clock net {net} has no driver")
        instance, _ = driver
        cell, pins = netlist.instances[instance]
        if CLOCK_GATE.match(cell):
            gates.append(instance)
            net = pins["CLK"]
        elif inversion(cell) is False:
            net = pins["A"]
        else:
            raise SystemExit(f"clock net {net} is driven by {instance} ({cell})")
    return net, gates


def clocks(netlist, chains, scan_cells):
    seen = {}
    mapped = []
    for index, chain in enumerate(chains):
        roots = set()
        members = []
        for member in chain["members"]:
            cell, pins = netlist.instances[member]
            net = pins[scan_cells[cell][3]]
            root, gates = clock_path(netlist, net, seen)
            seen[net] = (root, gates)
            roots.add(root)
            members.append((member, gates))
        if len(roots) != 1:
            raise SystemExit(f"chain {index} is clocked by {', '.join(sorted(roots))}")
        mapped.append((roots.pop(), members))
    return mapped


# MAP
def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def write_map(path, mapped, scan_cells, netlist):
    gates = sorted({gate for _, members in mapped for _, path in members for gate in path})
    gate_index = {gate: index for index, gate in enumerate(gates)}
    gate_domain = {gate: CLOCKS.index(root) for root, members in mapped for _, path in members for gate in path}
    total = sum(len(members) for _, members in mapped)
    offsets = [sum(len(members) for _, members in mapped[:index]) for index in range(len(mapped))]

    lines = [
        f"localparam int FLOPS = {total};",
        f"localparam int GATES = {len(gates)};",
        "localparam int OFFSET [CHAINS] = '{" + ", ".join(map(str, offsets)) + "};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(m)) for _, m in mapped) + "};",
        "localparam int DOMAIN [CHAINS] = '{" + ", ".join(str(CLOCKS.index(root)) for root, _ in mapped) + "};",
        "localparam int GATE_DOMAIN [GATES] = '{" + ", ".join(str(gate_domain[gate]) for gate in gates) + "};",
        "",
        "wire [FLOPS-1:0] flop_d;",
        "wire [FLOPS-1:0] flop_q;",
        "wire [FLOPS-1:0] flop_reset_n;",
        "wire [FLOPS-1:0] flop_enable;",
        "wire [GATES-1:0] gate_enable;",
        "string flop_name [FLOPS];",
        "string gate_name [GATES];",
        "",
        "// CLOCK GATES",
        "// The functional enable alone, because scan_en is low at capture.",
    ]
    for gate in gates:
        lines.append(f"assign gate_enable[{gate_index[gate]}] = dut.{escaped(gate)}.GATE;")

    lines += ["", "// FLOPS BY CHAIN AND POSITION"]
    names = [f'  gate_name[{gate_index[gate]}] = "{gate}";' for gate in gates]
    for (_, members), offset in zip(mapped, offsets):
        for position, (member, clock_gates) in enumerate(members):
            index = offset + position
            cell, pins = netlist.instances[member]
            scope = f"dut.{escaped(member)}"
            enable = " & ".join(f"gate_enable[{gate_index[gate]}]" for gate in clock_gates) or "1'b1"
            lines.append(f"assign flop_d[{index}] = {scope}.D;")
            lines.append(f"assign flop_q[{index}] = {scope}.{scan_cells[cell][1]};")
            lines.append(f"assign flop_reset_n[{index}] = {scope}.RESET_B;")
            lines.append(f"assign flop_enable[{index}] = {enable};")
            names.append(f'  flop_name[{index}] = "{member}";')

    lines += ["", "initial begin"] + names + ["end"]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    return gates


def main():
    parser = argparse.ArgumentParser(description="Write the chain order, clocks and pins of every scan flop "
                                                 "for the capture bench.")
    parser.add_argument("netlist")
    parser.add_argument("--scan-cells", default=SCAN_CELLS)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    scan_cells = read_scan_cells(arguments.scan_cells)
    netlist = Netlist(arguments.netlist)
    chains = trace(netlist, scan_cells)
    for index, chain in enumerate(chains):
        if chain["inverted"]:
            raise SystemExit(f"chain {index} inverts, which the capture map does not follow")

    mapped = clocks(netlist, chains, scan_cells)
    gates = write_map(arguments.output, mapped, scan_cells, netlist)
    for index, (root, members) in enumerate(mapped):
        gated = sum(1 for _, path in members if path)
        print(f"chain {index}: {len(members)} flops on {root}, {gated} behind clock gates")
    print(f"{len(gates)} clock gates")


if __name__ == "__main__":
    main()
