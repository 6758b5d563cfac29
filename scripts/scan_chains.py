#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict

SCAN_CELLS = "flow/lib/cells_scan.txt"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
CHAINS = 9

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*$", re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def read_scan_cells(path):
    cells = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            plain, scan, scan_input, scan_enable, scan_output, clock = line.split()
            cells[scan] = (scan_input, scan_output, scan_enable, clock)
    return cells


# NETLIST
class Netlist:
    def __init__(self, path):
        with open(path) as file:
            self.text = file.read()
        self.instances = {}            # name -> (cell, {pin: net})
        self.spans = {}                # name -> (start, end) of its statement in the text
        self.sinks = defaultdict(list) # net -> [(instance, pin)]
        self.drivers = {}              # net -> (instance, pin)
        self.assigned = defaultdict(list)  # net -> nets assigned from it
        self.sources = {}              # net -> the net assigned to it
        self.parse()

    def parse(self):
        body = re.sub(r"//[^\n]*", lambda m: " " * len(m.group(0)), self.text)
        body = re.sub(r"/\*.*?\*/", lambda m: " " * len(m.group(0)), body, flags=re.S)
        start = 0
        for match in re.finditer(r";", body):
            statement = body[start:match.start()]
            span = (start, match.start())
            start = match.end()
            head = statement.split(None, 1)
            if not head or head[0] in ("module", "input", "output", "inout", "wire", "reg", "endmodule"):
                continue
            if head[0] == "assign":
                assign = ASSIGN.match(statement)
                if assign:
                    self.assigned[net_name(assign.group(2))].append(net_name(assign.group(1)))
                    self.sources[net_name(assign.group(1))] = net_name(assign.group(2))
                continue
            instance = INSTANCE.match(statement.replace("endmodule", ""))
            if not instance:
                continue
            cell, name, connections = instance.groups()
            name = net_name(name)
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(connections) if net.strip()}
            self.instances[name] = (cell, pins)
            self.spans[name] = span
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))
        for source, targets in self.assigned.items():
            for target in targets:
                self.drivers.setdefault(target, (None, source))


def inversion(cell):
    """False for a buffer, True for an inverter, None for any other cell."""
    if re.match(r"sg13g2_(buf|dlygate)", cell):
        return False
    if re.match(r"sg13g2_inv_", cell):
        return True
    return None


def follow(netlist, net):
    """Nets reached from net through assignments, buffers and inverters, with their inversion."""
    reached = [(net, False)]
    queue = [(net, False)]
    seen = {net}
    while queue:
        current, inverted = queue.pop()
        outputs = [(target, inverted) for target in netlist.assigned.get(current, [])]
        for instance, pin in netlist.sinks.get(current, []):
            cell, pins = netlist.instances[instance]
            flips = inversion(cell)
            if flips is not None and pin == "A":
                outputs.append((pins.get("X", pins.get("Y")), inverted ^ flips))
        for output, polarity in outputs:
            if output and output not in seen:
                seen.add(output)
                reached.append((output, polarity))
                queue.append((output, polarity))
    return reached


# CHAINS
def trace(netlist, scan_cells):
    chains = []
    for chain in range(CHAINS):
        port_in = f"{SCAN_IN}[{chain}]"
        port_out = f"{SCAN_OUT}[{chain}]"
        members = []
        seen = set()
        inverted = False
        net = port_in
        while True:
            reached = follow(netlist, net)
            steps = []
            for current, flip in reached:
                for instance, pin in netlist.sinks.get(current, []):
                    cell, pins = netlist.instances[instance]
                    if cell in scan_cells and pin == scan_cells[cell][0]:
                        steps.append((instance, flip))
            if len(steps) > 1:
                raise SystemExit(f"chain {chain}: {net} feeds {len(steps)} scan inputs")
            if not steps:
                break
            instance, flip = steps[0]
            if instance in seen:
                raise SystemExit(f"chain {chain}: loops back at {instance}")
            members.append(instance)
            seen.add(instance)
            inverted ^= flip
            cell, pins = netlist.instances[instance]
            net = pins.get(scan_cells[cell][1])
            if net is None:
                raise SystemExit(f"chain {chain}: {instance} has no scan output")

        # The chain end reaches its port through a gate that scan_en opens.
        ends = set()
        for current, flip in follow(netlist, net):
            for instance, pin in netlist.sinks.get(current, []):
                cell, pins = netlist.instances[instance]
                output = pins.get("X", pins.get("Y"))
                if output and any(reached == port_out for reached, _ in follow(netlist, output)):
                    ends.add(instance)
        if not members or not ends:
            raise SystemExit(f"chain {chain}: {len(members)} flops and no path from {net} to {port_out}")
        chains.append({"members": members, "inverted": inverted})
    return chains


def flops(netlist):
    return {name for name, (cell, pins) in netlist.instances.items() if re.match(r"sg13g2_s?df", cell)}


# DAMAGE
# A case file holds lines of one of these forms, with positions counted from 0 at scan_in:
#   bypass CHAIN POSITION               the flop is taken out of its chain: the next flop gets its scan input
#   break CHAIN POSITION                the flop's scan input is cut from the chain and tied low
#   stuck_enable CHAIN POSITION VALUE   the buffer that drives the flop's scan enable has its output stuck
def reconnect(netlist, instance, pin, net, case):
    start, end = netlist.spans[instance]
    statement = netlist.text[start:end]
    pattern = re.compile(r"(\." + pin + r"\s*\()\s*(?:\\\S+\s|[^()]*?)\s*(\))")
    replacement = "\\" + net + " " if not re.fullmatch(r"[\w\[\]']+", net) else net
    statement, count = pattern.subn(lambda m: m.group(1) + replacement + m.group(2), statement)
    if count != 1:
        raise SystemExit(f"{case}: no {pin} pin on {instance}")
    return start, end, statement


def damage(netlist, chains, scan_cells, case):
    words = [line.split() for line in open(case) if line.strip() and not line.startswith("#")]
    edits = []
    for word in words:
        if word[0] not in ("bypass", "break", "stuck_enable"):
            raise SystemExit(f"{case}: unknown damage {word[0]}")
        chain, position = int(word[1]), int(word[2])
        members = chains[chain]["members"]
        if not 0 < position < len(members) - 1:
            raise SystemExit(f"{case}: chain {chain} has {len(members)} flops")
        target = members[position]
        cell, pins = netlist.instances[target]
        scan_input = scan_cells[cell][0]

        if word[0] == "bypass":
            following = members[position + 1]
            following_input = scan_cells[netlist.instances[following][0]][0]
            edits.append(reconnect(netlist, following, following_input, pins[scan_input], case))
            print(f"bypass chain {chain} position {position}: {target}")

        elif word[0] == "break":
            edits.append(reconnect(netlist, target, scan_input, "1'b0", case))
            print(f"break chain {chain} position {position}: {target} scan input tied low")

        else:
            value = int(word[3])
            enable_net = pins[scan_cells[cell][2]]
            driver, _ = netlist.drivers.get(enable_net, (None, None))
            flips = inversion(netlist.instances[driver][0]) if driver else None
            if flips is None:
                raise SystemExit(f"{case}: the scan enable of {target} has no buffer or inverter as its driver")
            edits.append(reconnect(netlist, driver, "A", f"1'b{value ^ flips:d}", case))
            loads = len(netlist.sinks.get(enable_net, []))
            print(f"stuck_enable chain {chain} position {position}: {driver} drives {enable_net} at {value}, "
                  f"{loads} pins")

    text = netlist.text
    for start, end, statement in sorted(edits, reverse=True):
        text = text[:start] + statement + text[end:]
    return text


# DESCRIPTION
# Each chain's clock is the port that its flops' clock pins trace back to, through the tree's buffers and
# inverters and the clock gates.
RESETS = ["rst_n", "apb_rst_n"]


def clock_port(netlist, net):
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            return net
        instance, pin = driver
        if instance is None:
            net = pin
            continue
        cell, pins = netlist.instances[instance]
        if pin == "GCLK":
            net = pins["CLK"]
        elif inversion(cell) is not None:
            net = pins["A"]
        else:
            raise SystemExit(f"clock net {net} is driven by {instance} ({cell}), which is no clock buffer or gate")
    raise SystemExit(f"clock net {net} loops")


def shift_protocol(sdc):
    text = open(sdc).read()
    period = re.search(r"set clk_period\s+([0-9.]+)", text)
    apb_period = re.search(r"set apb_clk_period\s+([0-9.]+)", text)
    held = dict((port, int(value)) for value, port in
                re.findall(r"^set_case_analysis\s+([01])\s+\[get_ports\s+(\w+)\]", text, re.M))
    if not period or not apb_period or not held:
        raise SystemExit(f"{sdc}: no shift periods or case analysis")
    return float(period.group(1)), float(apb_period.group(1)), held


def describe(netlist, chains, scan_cells, sdc, path, source):
    period, apb_period, held = shift_protocol(sdc)
    lines = [
        f"# Generated by scripts/scan_chains.py (make views) from {source}; do not edit.",
        "design: meuse_psfp",
        "shift:",
        f"  clocks: {{clk: {period:g}, apb_clk: {apb_period:g}}}   # period in ns, both rising together",
        "  held: {" + ", ".join(f"{port}: {value}" for port, value in sorted(held.items())) + "}",
        "  resets_held: {" + ", ".join(f"{port}: 1" for port in RESETS) + "}   # active low, released",
        "  scan_in: driven ahead of each rising edge",
        "  scan_out: valid after each rising edge; 0 while scan_en is 0",
        "  order: the first flop listed follows scan_in, the last drives scan_out",
        "chains:",
    ]
    for index, chain in enumerate(chains):
        clocks = set()
        for member in chain["members"]:
            cell, pins = netlist.instances[member]
            clocks.add(clock_port(netlist, pins[scan_cells[cell][3]]))
        if len(clocks) != 1:
            raise SystemExit(f"chain {index}: flops on clocks {sorted(clocks)}")
        lines += [
            f"  - name: chain{index}",
            f"    clock: {clocks.pop()}",
            f"    scan_in: {SCAN_IN}[{index}]",
            f"    scan_out: {SCAN_OUT}[{index}]",
            f"    length: {len(chain['members'])}",
            f"    inverted: {str(chain['inverted']).lower()}",
            "    flops:",
        ]
        lines += [f"      - '{member}'" for member in chain["members"]]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist, or damage a copy of it.")
    parser.add_argument("netlist")
    parser.add_argument("--scan-cells", default=SCAN_CELLS)
    parser.add_argument("--plusargs", help="write chain lengths and polarities as plusargs here")
    parser.add_argument("--case", help="damage to apply")
    parser.add_argument("--output", help="damaged netlist")
    parser.add_argument("--describe", help="write the chains and the shift protocol here")
    parser.add_argument("--sdc", help="shift constraints, for the protocol")
    arguments = parser.parse_args()

    scan_cells = read_scan_cells(arguments.scan_cells)
    netlist = Netlist(arguments.netlist)
    chains = trace(netlist, scan_cells)

    if arguments.case:
        with open(arguments.output, "w") as file:
            file.write(damage(netlist, chains, scan_cells, arguments.case))
        return

    chained = {member for chain in chains for member in chain["members"]}
    unchained = sorted(flops(netlist) - chained)
    for index, chain in enumerate(chains):
        members = chain["members"]
        print(f"chain {index}: {len(members)} flops, {members[0]} to {members[-1]}"
              f"{', inverting' if chain['inverted'] else ''}")
    print(f"{len(chained)} flops on {len(chains)} chains, {len(unchained)} flops on none")
    for name in unchained[:10]:
        print(f"not on a chain: {name}")

    if arguments.describe:
        if not arguments.sdc:
            raise SystemExit("--describe needs --sdc")
        describe(netlist, chains, scan_cells, arguments.sdc, arguments.describe, "the routed netlist")
        print(f"described {len(chains)} chains in {arguments.describe}")

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as file:
            for index, chain in enumerate(chains):
                file.write(f"+length{index}={len(chain['members'])}\n")
                file.write(f"+invert{index}={int(chain['inverted'])}\n")
            file.write(f"+unchained={len(unchained)}\n")


if __name__ == "__main__":
    main()
