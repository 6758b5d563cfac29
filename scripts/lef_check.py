#!/usr/bin/env python3
import argparse
import copy
import re
import sys

import numpy

EDGE_SIDES = ("west", "east", "south", "north")


# LEF
def read_lef(path):
    macro = {"name": None, "class": None, "origin": None, "size": None, "pins": {}, "obstructions": []}
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro["name"] = words[1]
            elif keyword == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif keyword == "FOREIGN":
                macro["origin"] = (float(words[2]), float(words[3])) if len(words) >= 4 else None
            elif keyword == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "OBS":
                in_obstruction = True
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                rect = tuple(round(float(value) * 1000) for value in words[1:5])
                if in_obstruction:
                    macro["obstructions"].append((layer, rect))
                elif pin is not None:
                    pin["shapes"].append((layer, rect))
                else:
                    raise SystemExit(f"{path}: RECT outside a pin or blockage: {line.strip()}")
            elif keyword == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
                pin = None
            elif keyword == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
    return macro


def read_layers(path):
    layers = []
    name = None
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "LAYER":
                name = words[1]
            elif len(words) >= 2 and words[0] == "TYPE" and words[1] == "ROUTING" and name:
                layers.append(name)
            elif words[:1] == ["END"]:
                name = None
    return layers


def spacing_of(path, layer):
    inside = False
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "LAYER":
                inside = words[1] == layer
            elif inside and len(words) == 2 and words[0] == "SPACING":
                return round(float(words[1]) * 1000)
    raise SystemExit(f"{path}: no spacing for {layer}")


# DEF
def transform(rect, origin, orient):
    x0, y0, x1, y1 = rect
    if orient in ("N", "FN"):
        corners = [(x0, y0), (x1, y1)]
    elif orient in ("S", "FS"):
        corners = [(-x0, -y0), (-x1, -y1)]
    else:
        raise SystemExit(f"pin orientation {orient} not handled")
    if orient == "FN":
        corners = [(-x, y) for x, y in corners]
    if orient == "FS":
        corners = [(-x, y) for x, y in corners]
    xs = [x + origin[0] for x, _ in corners]
    ys = [y + origin[1] for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    design = {"name": None, "die": None, "pins": {}, "layers": set(), "straps": {}}
    section = None
    statement = ""
    wiring = re.compile(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+)\s+(\w+)")
    stripe = re.compile(r"(?:ROUTED|NEW|FIXED)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
    special = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = tuple(numbers[:4])
            elif words[0] in ("PINS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS":
                statement += line
                if line.rstrip().endswith(";"):
                    read_pin(statement, design)
                    statement = ""
            elif section in ("NETS", "SPECIALNETS"):
                if words[0] == "-":
                    special = words[1] if section == "SPECIALNETS" else None
                for layer in wiring.findall(line):
                    design["layers"].add(layer)
                found = stripe.search(line) if special else None
                if found:
                    layer, width, x0, y0, x1, y1 = found.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    half = int(width) // 2
                    x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
                    if x0 == x1:
                        rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                    else:
                        rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    design["straps"].setdefault(special, set()).add((layer, rect))
    if design["die"] is None or not design["pins"]:
        raise SystemExit(f"{path}: no die area or no pins")
    return design


def read_pin(text, design):
    name = re.match(r"\s*-\s+(\S+)", text).group(1)
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
    use = re.search(r"\+\s+USE\s+(\w+)", text)
    pin = {"name": name, "direction": direction.group(1) if direction else None,
           "use": use.group(1) if use else "SIGNAL", "shapes": []}
    for port in re.split(r"\+\s+PORT", text)[1:] or [text]:
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
        if not place:
            raise SystemExit(f"pin {name}: not placed")
        origin = (int(place.group(1)), int(place.group(2)))
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
            pin["shapes"].append((layer, transform((int(x0), int(y0), int(x1), int(y1)), origin, place.group(3))))
    design["pins"][name] = pin


# COVERAGE
def uncovered(rects, die):
    """Area of the die that the rectangles leave open, in square DB units."""
    xs = sorted({die[0], die[2]} | {min(max(r[i], die[0]), die[2]) for r in rects for i in (0, 2)})
    ys = sorted({die[1], die[3]} | {min(max(r[i], die[1]), die[3]) for r in rects for i in (1, 3)})
    x_index = {x: i for i, x in enumerate(xs)}
    y_index = {y: i for i, y in enumerate(ys)}
    covered = numpy.zeros((len(xs) - 1, len(ys) - 1), dtype=bool)
    for x0, y0, x1, y1 in rects:
        x0, x1 = min(max(x0, die[0]), die[2]), min(max(x1, die[0]), die[2])
        y0, y1 = min(max(y0, die[1]), die[3]), min(max(y1, die[1]), die[3])
        covered[x_index[x0]:x_index[x1], y_index[y0]:y_index[y1]] = True
    widths = numpy.diff(numpy.array(xs, dtype=float))
    heights = numpy.diff(numpy.array(ys, dtype=float))
    return float((numpy.outer(widths, heights) * ~covered).sum())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def edge_of(rect, die):
    sides = []
    if rect[0] == die[0]:
        sides.append("west")
    if rect[2] == die[2]:
        sides.append("east")
    if rect[1] == die[1]:
        sides.append("south")
    if rect[3] == die[3]:
        sides.append("north")
    return sides


# CHECK
def check(lef, design, layers, supply_layer, supply_spacing):
    failures = []
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]

    # Outline
    if lef["name"] != design["name"]:
        failures.append(f"outline: macro {lef['name']} for design {design['name']}")
    if lef["class"] != "BLOCK":
        failures.append(f"outline: class {lef['class']}")
    if lef["size"] is None or tuple(round(value * 1000) for value in lef["size"]) != (width, height):
        failures.append(f"outline: size {lef['size']} against the die's {width / 1000} by {height / 1000}")
    if lef["origin"] not in (None, (0.0, 0.0)):
        failures.append(f"outline: origin {lef['origin']}")

    # Pins
    missing = sorted(set(design["pins"]) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(design["pins"]))
    for name in missing[:5]:
        failures.append(f"pin {name}: not in the abstract")
    for name in extra[:5]:
        failures.append(f"pin {name}: not in the layout")
    sides = dict.fromkeys(EDGE_SIDES, 0)
    signal_count = 0
    for name in sorted(set(design["pins"]) & set(lef["pins"])):
        built, abstract = design["pins"][name], lef["pins"][name]
        if built["direction"] != abstract["direction"]:
            failures.append(f"pin {name}: direction {abstract['direction']}, layout {built['direction']}")
        if built["use"] != (abstract["use"] or "SIGNAL"):
            failures.append(f"pin {name}: use {abstract['use']}, layout {built['use']}")
        if built["use"] in ("POWER", "GROUND"):
            continue
        signal_count += 1
        built_shapes, abstract_shapes = set(built["shapes"]), set(abstract["shapes"])
        if {layer for layer, _ in built_shapes} != {layer for layer, _ in abstract_shapes}:
            failures.append(f"pin {name}: on {sorted({l for l, _ in abstract_shapes})}, "
                            f"layout {sorted({l for l, _ in built_shapes})}")
        elif built_shapes != abstract_shapes:
            failures.append(f"pin {name}: shapes {sorted(abstract_shapes)} against {sorted(built_shapes)}")
        on_edge = [edge_of(rect, die) for _, rect in abstract_shapes]
        if not abstract_shapes or not all(on_edge):
            failures.append(f"pin {name}: not on the die's edge")
        else:
            sides[on_edge[0][0]] += 1

    # Supply straps
    strap_count = 0
    strap_rects = []
    for net, straps in sorted(design["straps"].items()):
        top = {rect for layer, rect in straps if layer == supply_layer}
        pin = lef["pins"].get(net)
        if pin is None:
            failures.append(f"straps {net}: no pin")
            continue
        if pin["use"] not in ("POWER", "GROUND"):
            failures.append(f"straps {net}: pin use {pin['use']}")
        shapes = {rect for layer, rect in pin["shapes"] if layer == supply_layer}
        others = sorted({layer for layer, _ in pin["shapes"] if layer != supply_layer})
        if others:
            failures.append(f"straps {net}: pin shapes on {others}")
        lost = sorted(top - shapes)
        if lost:
            failures.append(f"straps {net}: {len(lost)} of {len(top)} {supply_layer} straps are no pin shape, "
                            f"first at x={lost[0][0] / 1000:.2f}")
        if not top:
            failures.append(f"straps {net}: none on {supply_layer} in the layout")
        strap_count += len(top)
        strap_rects += list(shapes)

    # Layers
    if supply_layer not in layers:
        raise SystemExit(f"{supply_layer} is no routing layer of the technology")
    allowed = layers[:layers.index(supply_layer) + 1]
    above = layers[layers.index(supply_layer) + 1:]
    used = [layer for layer in allowed if layer in design["layers"]]
    blocked = {layer for layer, _ in lef["obstructions"]}
    shapes_above = sorted({layer for layer, _ in lef["obstructions"] if layer in above} |
                          {layer for pin in lef["pins"].values() for layer, _ in pin["shapes"] if layer in above})
    if shapes_above:
        failures.append(f"layers: shapes on {shapes_above}, above {supply_layer}")
    for layer in sorted(blocked - set(layers)):
        failures.append(f"layers: blockage on {layer}, which is no routing layer")
    for layer in used:
        if layer not in blocked:
            failures.append(f"layers: {layer} carries the block's wiring and has no blockage")
            continue
        rects = [rect for name, rect in lef["obstructions"] if name == layer]
        if layer == supply_layer:
            rects += [(x0 - supply_spacing, y0, x1 + supply_spacing, y1) for x0, y0, x1, y1 in strap_rects]
        open_area = uncovered(rects, die)
        if open_area > 0:
            failures.append(f"layers: {open_area / 1e6:.1f} um2 of {layer} left open to the chip")
    for layer, rect in lef["obstructions"]:
        if rect[0] < die[0] or rect[1] < die[1] or rect[2] > die[2] or rect[3] > die[3]:
            failures.append(f"layers: {layer} blockage {rect} outside the outline")
            break
    for layer, rect in lef["obstructions"]:
        if layer == supply_layer and any(overlaps(rect, strap) for strap in strap_rects):
            failures.append(f"layers: a {layer} blockage covers a supply strap")
            break

    figures = {"pins": signal_count, "straps": strap_count, "layers": "/".join(used),
               "edges": ",".join(f"{side}:{count}" for side, count in sides.items())}
    return failures, figures


# DAMAGE
# A case file holds one damage a line, each applied to its own copy of the abstract:
#   move PIN DX DY, layer PIN LAYER, direction PIN DIRECTION, rename PIN NAME, drop_strap NET INDEX,
#   obstruct LAYER, unblock LAYER, size WIDTH HEIGHT
def damage(lef, words):
    lef = copy.deepcopy(lef)
    kind, arguments = words[0], words[1:]
    if kind in ("move", "layer", "direction", "rename", "drop_strap") and arguments[0] not in lef["pins"]:
        raise SystemExit(f"damage {' '.join(words)}: no pin {arguments[0]}")
    if kind == "move":
        dx, dy = (round(float(value) * 1000) for value in arguments[1:3])
        pin = lef["pins"][arguments[0]]
        pin["shapes"] = [(layer, (r[0] + dx, r[1] + dy, r[2] + dx, r[3] + dy)) for layer, r in pin["shapes"]]
    elif kind == "layer":
        pin = lef["pins"][arguments[0]]
        pin["shapes"] = [(arguments[1], rect) for _, rect in pin["shapes"]]
    elif kind == "direction":
        lef["pins"][arguments[0]]["direction"] = arguments[1]
    elif kind == "rename":
        pin = lef["pins"].pop(arguments[0])
        pin["name"] = arguments[1]
        lef["pins"][arguments[1]] = pin
    elif kind == "drop_strap":
        pin = lef["pins"][arguments[0]]
        full = sorted({rect for _, rect in pin["shapes"]}, key=lambda r: (r[0], r[1]))
        columns = sorted({rect[0] for rect in full})
        column = columns[int(arguments[1])]
        pin["shapes"] = [(layer, rect) for layer, rect in pin["shapes"] if rect[0] != column]
    elif kind == "obstruct":
        size = tuple(round(value * 1000) for value in lef["size"])
        lef["obstructions"].append((arguments[0], (0, 0) + size))
    elif kind == "unblock":
        lef["obstructions"] = [(layer, rect) for layer, rect in lef["obstructions"] if layer != arguments[0]]
    elif kind == "size":
        lef["size"] = (float(arguments[0]), float(arguments[1]))
    else:
        raise SystemExit(f"unknown damage {kind}")
    return lef


def main():
    parser = argparse.ArgumentParser(description="Check a block's LEF abstract against its routed DEF.")
    parser.add_argument("lef")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--supply-layer", default="TopMetal1")
    parser.add_argument("--case", help="damages, each checked on its own copy of the abstract")
    arguments = parser.parse_args()

    layers = read_layers(arguments.tech_lef)
    spacing = spacing_of(arguments.tech_lef, arguments.supply_layer)
    lef = read_lef(arguments.lef)
    design = read_def(arguments.layout)

    runs = [("", lef)]
    if arguments.case:
        runs = []
        for line in open(arguments.case):
            line = line.split("#", 1)[0].strip()
            if line:
                runs.append((f" case={arguments.case} damage='{line}'", damage(lef, line.split())))
        if not runs:
            raise SystemExit(f"{arguments.case}: no damage")

    status = 0
    for label, abstract in runs:
        failures, figures = check(abstract, design, layers, arguments.supply_layer, spacing)
        for failure in failures[:10]:
            print(failure)
        verdict = "FAIL" if failures else "PASS"
        status |= bool(failures)
        print(f"CHECK lef {verdict} pins={figures['pins']} straps={figures['straps']} layers={figures['layers']} "
              f"edges={figures['edges']} failed={len(failures)}{label}")
    sys.exit(status)


main()
