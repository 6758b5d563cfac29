#!/usr/bin/env python3
import argparse
import re

from scan_chains import OUTPUT_PINS, Netlist

# Cells of the kit with the same pins and the dual function, drive for drive
DUALS = {
    "sg13g2_and2_1": "sg13g2_or2_1",
    "sg13g2_and2_2": "sg13g2_or2_2",
    "sg13g2_and3_1": "sg13g2_or3_1",
    "sg13g2_and3_2": "sg13g2_or3_2",
    "sg13g2_and4_1": "sg13g2_or4_1",
    "sg13g2_and4_2": "sg13g2_or4_2",
    "sg13g2_nand2_1": "sg13g2_nor2_1",
    "sg13g2_nand2_2": "sg13g2_nor2_2",
    "sg13g2_nand3_1": "sg13g2_nor3_1",
    "sg13g2_nand4_1": "sg13g2_nor4_1",
    "sg13g2_a21oi_1": "sg13g2_o21ai_1",
}
DUALS.update({dual: cell for cell, dual in list(DUALS.items())})
PASSING = re.compile(r"sg13g2_(buf|inv|dlygate)")


def find_instance(netlist, name):
    # Registers carry the kind of flop after a dollar sign, which the case leaves out.
    for instance in netlist.instances:
        if instance == name or instance.startswith(name + "$"):
            return instance
    raise SystemExit(f"no instance {name}")


def find_driver(netlist, net):
    for instance, (cell, pins) in netlist.instances.items():
        if any(pin in OUTPUT_PINS and connected == net for pin, connected in pins.items()):
            return instance
    raise SystemExit(f"nothing drives {net}")


# DAMAGE
# A case file holds lines 'dual REGISTER PIN': the first gate before that pin of the register, past buffers and
# inverters, becomes the cell of the dual function (OR for AND, NOR for NAND, OAI for AOI).
def damage(netlist, case):
    text = netlist.text
    edits = []
    for line in open(case):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] != "dual" or len(words) != 3:
            raise SystemExit(f"{case}: can't read '{line.strip()}'")
        register = find_instance(netlist, words[1])
        net = netlist.instances[register][1].get(words[2])
        if net is None:
            raise SystemExit(f"{case}: {register} has no pin {words[2]}")
        gate = find_driver(netlist, net)
        while PASSING.match(netlist.instances[gate][0]):
            gate = find_driver(netlist, netlist.instances[gate][1]["A"])
        cell = netlist.instances[gate][0]
        if cell not in DUALS:
            raise SystemExit(f"{case}: {gate} before {register}/{words[2]} is a {cell}, which has no dual here")
        start, end = netlist.spans[gate]
        statement = re.sub(r"\b" + cell + r"\b", DUALS[cell], text[start:end], count=1)
        edits.append((start, end, statement))
        print(f"dual {register}/{words[2]}: {gate} from {cell} to {DUALS[cell]}")
    if not edits:
        raise SystemExit(f"{case}: no damage")
    for start, end, statement in sorted(edits, reverse=True):
        text = text[:start] + statement + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a flat netlist with the damage of a case.")
    parser.add_argument("netlist")
    parser.add_argument("--case", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    text = damage(Netlist(arguments.netlist), arguments.case)
    with open(arguments.output, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
