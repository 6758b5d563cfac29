#!/usr/bin/env python3
"""Sequential equivalence of one RTL mutant against the unchanged RTL.

The mutant is a patch against rtl/. Both versions of one module (the scope) are
flattened, their SRAM macros are cut out, and a harness drives the two copies
from one set of inputs and asserts that every output is equal at every step.
Prints one CHECK line and exits non-zero unless the proof passed.
"""

import argparse
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACRO_STUBS = os.path.join(ROOT, "tests", "mutant_proof", "macros.v")
GATE_MODEL = os.path.join(ROOT, "tests", "sg13g2_slgcp_1.v")
ACCESS_PINS = ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_DOUT")


def verdict(name, ok, text):
    print(f"CHECK {name} {'PASS' if ok else 'FAIL'} {text}")
    sys.exit(0 if ok else 1)


def rtl_files():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return json.load(handle)["files"]


def read_script(source_root, scope, label):
    files = " ".join(os.path.join(source_root, f) for f in rtl_files())
    return f"""
design -reset
read_verilog {MACRO_STUBS}
read_slang {files} {GATE_MODEL} --top {scope} --ignore-assertions
proc
chformal -remove
flatten
opt_clean
expose -evert t:RM_*
rename {scope} {label}
write_rtlil {label}.il
write_json {label}.json
"""


def ports_of(json_file, label):
    with open(json_file) as handle:
        module = json.load(handle)["modules"][label]
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


def macro_of(port):
    # exposed macro pins are named INSTANCE.u_macro.PIN
    if ".u_macro." not in port:
        return None, None
    instance, pin = port.rsplit(".", 1)
    return instance, pin


def vector(width):
    return f"[{width - 1}:0] " if width > 1 else ""


def write_harness(path, ports, clock, reset, free_clocks, free_resets):
    lines = ["module harness ("]
    body = []
    gold = []
    gate = []
    checks = []
    macros = {}

    # CLOCKS
    # The main clock has one edge at each step, so every window of a few steps
    # holds whole cycles. Other clocks are free inputs.
    body += [f"  reg {clock} = 1'b1;", f"  always @($global_clock) {clock} <= !{clock};"]
    for other in free_clocks:
        lines.append(f"  input {other},")

    # RESET
    # Asserted at once and released by two flops on the clock, as the design
    # does before every unit. At the top the reset pins are free inputs.
    if reset:
        lines.append("  input reset_pin,")
        body += ["  reg release1 = 1'b0;", "  reg release2 = 1'b0;",
                 f"  always @(posedge {clock} or negedge reset_pin)",
                 "    if (!reset_pin) begin release1 <= 1'b0; release2 <= 1'b0; end",
                 "    else begin release1 <= 1'b1; release2 <= release1; end",
                 "  wire reset_sync = release2;"]
    for pin in free_resets:
        lines.append(f"  input {pin},")

    # SRAM ADDRESS UNDER WATCH
    # Chosen freely before the first clock edge and then held.
    body += ["  reg started = 1'b0;", "  always @($global_clock) started <= 1'b1;"]

    for name, (direction, width) in sorted(ports.items()):
        instance, pin = macro_of(name)
        safe = name.replace(".", "__")
        if instance is not None:
            macros.setdefault(instance, {})[pin] = (direction, width)
            continue
        if direction == "input":
            if name == clock or name in free_clocks or name in free_resets:
                signal = name
            elif name == reset:
                signal = "reset_sync"
            elif name in ("scan_en", "scan_mode"):
                signal = "1'b0"
            else:
                # Inputs change only at their clock's edges, as register outputs do,
                # and at the reset.
                edge = clock
                for other, prefix in free_clocks.items():
                    if name.startswith(prefix):
                        edge = other
                lines.append(f"  input {vector(width)}free_{safe},")
                body.append(f"  reg {vector(width)}in_{safe} = 0;")
                if reset:
                    body += [f"  always @(posedge {edge} or negedge reset_sync)",
                             f"    if (!reset_sync) in_{safe} <= free_{safe}; else in_{safe} <= free_{safe};"]
                else:
                    body.append(f"  always @(posedge {edge}) in_{safe} <= free_{safe};")
                signal = f"in_{safe}"
            gold.append(f".{name}({signal})")
            gate.append(f".{name}({signal})")
        else:
            body += [f"  wire {vector(width)}gold_{safe};", f"  wire {vector(width)}gate_{safe};"]
            gold.append(f".{name}(gold_{safe})")
            gate.append(f".{name}(gate_{safe})")
            checks.append(f"gold_{safe} == gate_{safe}")

    # SRAM MACROS
    # Each copy keeps its own read register, as the macro does, with
    # write-through when read and write are both enabled. One address per
    # macro is modelled in each copy exactly. A read of any other address
    # returns a free word, the same to both copies where they read that address
    # in the same cycle. The first read of one address that could differ
    # between the copies is a read of the watched address for some choice of
    # it, and there both copies must hold the same word.
    for number, (instance, pins) in enumerate(sorted(macros.items())):
        p = instance.replace(".", "__")
        for pin, (direction, width) in sorted(pins.items()):
            port = f"{instance}.{pin}"
            safe = port.replace(".", "__")
            body += [f"  wire {vector(width)}gold_{safe};", f"  wire {vector(width)}gate_{safe};"]
            gold.append(f".{port}(gold_{safe})")
            gate.append(f".{port}(gate_{safe})")
            if direction == "output" and pin not in ACCESS_PINS:
                checks.append(f"gold_{safe} == gate_{safe}")
        checks.append(f"gold_{p}__A_CLK == {clock}")
        data = pins["A_DOUT"][1]
        address = pins["A_ADDR"][1]
        lines += [f"  input [{data - 1}:0] free_word_{number}a,", f"  input [{data - 1}:0] free_word_{number}b,",
                  f"  input [{address - 1}:0] free_watch_{number},"]
        body += [f"  reg [{address - 1}:0] watched_{number} = 0;",
                 f"  always @($global_clock) if (!started) watched_{number} <= free_watch_{number};"]
        for side in ("gold", "gate"):
            body += [f"  reg [{data - 1}:0] {side}_word_{number} = 0;",
                     f"  reg [{data - 1}:0] {side}_cell_{number} = 0;",
                     f"  assign {side}_{p}__A_DOUT = {side}_word_{number};",
                     f"  wire {side}_read_{number} = {side}_{p}__A_MEN & {side}_{p}__A_REN;",
                     f"  wire {side}_write_{number} = {side}_{p}__A_MEN & {side}_{p}__A_WEN;",
                     f"  wire {side}_only_read_{number} = {side}_read_{number} & ~{side}_write_{number};",
                     f"  wire {side}_at_watch_{number} = {side}_{p}__A_ADDR == watched_{number};"]
        body += [f"  wire same_read_{number} = gold_only_read_{number} & gate_only_read_{number}"
                 f" & (gold_{p}__A_ADDR == gate_{p}__A_ADDR);",
                 f"  always @(posedge {clock}) begin",
                 f"    if (gold_write_{number} && gold_at_watch_{number}) gold_cell_{number} <= gold_{p}__A_DIN;",
                 f"    if (gate_write_{number} && gate_at_watch_{number}) gate_cell_{number} <= gate_{p}__A_DIN;",
                 f"    if (gold_read_{number}) gold_word_{number} <= gold_write_{number} ? gold_{p}__A_DIN :"
                 f" (gold_at_watch_{number} ? gold_cell_{number} : free_word_{number}a);",
                 f"    if (gate_read_{number}) gate_word_{number} <= gate_write_{number} ? gate_{p}__A_DIN :"
                 f" (gate_at_watch_{number} ? gate_cell_{number} :"
                 f" (same_read_{number} ? free_word_{number}a : free_word_{number}b));",
                 "  end"]
        checks.append(f"!(same_read_{number} && gold_at_watch_{number}) || gold_cell_{number} == gate_cell_{number}")

    lines[-1] = lines[-1].rstrip(",")
    lines.append(");")
    lines += body
    # Macro pin names hold dots, so they are given as escaped identifiers.
    lines.append("  gold u_gold (" + ", ".join(escape(c) for c in gold) + ");")
    lines.append("  gate u_gate (" + ", ".join(escape(c) for c in gate) + ");")
    lines.append("  always @* begin")
    for check in checks:
        lines.append(f"    assert ({check});")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(checks)


def escape(connection):
    port, signal = connection[1:].split("(", 1)
    if "." in port:
        port = "\\" + port + " "
    return f".{port}({signal}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", default="rst_n", help="reset input, released by two flops in the harness")
    parser.add_argument("--free-reset", action="append", default=[], help="reset input driven freely")
    parser.add_argument("--free-clock", action="append", default=[],
                        help="CLOCK:PREFIX, a free clock and the inputs that change on it")
    parser.add_argument("--seconds", type=int, default=900)
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)

    # MUTANT COPY
    mutant = os.path.join(out, "mutant")
    os.makedirs(os.path.join(mutant, "rtl"))
    for name in rtl_files():
        shutil.copy(os.path.join(ROOT, name), os.path.join(mutant, name))
    applied = subprocess.run(["patch", "-p1", "-d", mutant, "-i", os.path.abspath(args.patch)],
                             capture_output=True, text=True)
    if applied.returncode != 0:
        verdict(args.name, False, f"patch {args.patch} does not apply")

    # BOTH COPIES, FLATTENED
    with open(os.path.join(out, "read.ys"), "w") as handle:
        handle.write(read_script(ROOT, args.scope, "gold") + read_script(mutant, args.scope, "gate"))
    with open(os.path.join(out, "read.log"), "w") as log:
        read = subprocess.run(["yosys", "-q", "-s", "read.ys"], cwd=out, stdout=log, stderr=subprocess.STDOUT)
    if read.returncode != 0:
        verdict(args.name, False, "reading the design failed, see read.log")
    gold_ports = ports_of(os.path.join(out, "gold.json"), "gold")
    if gold_ports != ports_of(os.path.join(out, "gate.json"), "gate"):
        verdict(args.name, False, "the two copies have different ports")

    free_clocks = dict(entry.split(":", 1) for entry in args.free_clock)
    reset = "" if args.free_reset else args.reset
    checks = write_harness(os.path.join(out, "harness.v"), gold_ports, args.clock, reset, free_clocks,
                           args.free_reset)

    # PROOF
    # Each register loads on its own clock edge, so a gate clocked on the
    # wrong edge is modelled as it is. Registers start at 0 with the reset
    # asserted.
    with open(os.path.join(out, "miter.ys"), "w") as handle:
        handle.write("""read_rtlil gold.il
read_rtlil gate.il
read_verilog -formal harness.v
prep -top harness
flatten
setundef -undriven -anyseq
setundef -zero -init
clk2fflogic
opt_clean
setundef -undriven -anyseq
techmap
opt -fast
dffunmap
aigmap
opt_clean
write_aiger -zinit -map miter.aim miter.aig
""")
    with open(os.path.join(out, "miter.log"), "w") as log:
        built = subprocess.run(["yosys", "-q", "-s", "miter.ys"], cwd=out, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        verdict(args.name, False, "building the miter failed, see miter.log")

    # Register correspondence first, then induction and interpolation on what is left.
    try:
        proof = subprocess.run(["yosys-abc", "-c", "read_aiger miter.aig; print_stats; dprove -v -F 8"], cwd=out,
                               capture_output=True, text=True, timeout=args.seconds)
        text = proof.stdout + proof.stderr
    except subprocess.TimeoutExpired:
        text = f"time-out after {args.seconds} s\n"
    with open(os.path.join(out, "proof.log"), "w") as handle:
        handle.write(text)

    said = text.lower()
    if "networks are not equivalent" in said:
        verdict(args.name, False, f"scope={args.scope} outputs differ, see {out}/proof.log patch={args.patch}")
    if "networks are equivalent" in said:
        verdict(args.name, True, f"scope={args.scope} outputs={checks} patch={args.patch}")
    if "not equivalent" in said:
        verdict(args.name, False, f"scope={args.scope} outputs differ, see {out}/proof.log patch={args.patch}")
    verdict(args.name, False, f"scope={args.scope} undecided, see {out}/proof.log patch={args.patch}")

if __name__ == "__main__":
    main()
