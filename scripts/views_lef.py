#!/usr/bin/env python3

import argparse
import re
import sys

SUPPLY_USES = ("POWER", "GROUND")
EDGE_SIDES = ("west", "east", "south", "north")


def fail(message):
    sys.exit(f"views_lef: {message}")


# DEF
def def_sections(text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and pins):
        fail("the DEF lacks its units, die area or pins")
    return int(units.group(1)), tuple(int(value) for value in die.groups()), pins.group(1)


def place(rect, origin, orientation):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
    }[orientation]
    moved = [turn(x, y) for x, y in corners]
    xs = [x + origin[0] for x, _ in moved]
    ys = [y + origin[1] for _, y in moved]
    return (min(xs), min(ys), max(xs), max(ys))


# {name: {"use", "direction", "shapes": [(layer, rect)]}}, in database units
def def_pins(section):
    pins = {}
    for entry in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shapes = []
        ports = re.split(r"\+ PORT", entry)
        for port in ports if len(ports) > 1 else [entry]:
            layers = re.findall(r"\+ LAYER (\w+)(?: \+ \w+ \S+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            where = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if layers and not where:
                fail(f"pin {name} has a shape but no placement")
            for layer, *rect in layers:
                shapes.append((layer, place(tuple(int(value) for value in rect),
                                            (int(where.group(1)), int(where.group(2))), where.group(3))))
        pins[name] = {"use": use.group(1) if use else "SIGNAL",
                      "direction": direction.group(1) if direction else "INPUT", "shapes": shapes}
    return pins


def routed_layers(text):
    layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD) (\w+) \d", text))
    layers |= set(re.findall(r"\+ (?:RECT|POLYGON) (\w+) ", text))
    return layers


# LEF
# Routing layers of a technology LEF, bottom up
def lef_layers(path):
    with open(path) as lef:
        text = lef.read()
    return [name for name, kind in re.findall(r"^LAYER (\S+)\s*\n\s*TYPE\s+(\w+)\s*;", text, re.M) if kind == "ROUTING"]


def macro_layers(path):
    with open(path) as lef:
        return set(re.findall(r"^\s*LAYER (\S+) ;", lef.read(), re.M))


def lef_block(text, macro):
    match = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}\n", text, re.M | re.S)
    if not match:
        fail(f"the abstract has no macro {macro}")
    return match


def lef_pins(block, scale):
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", block, re.M | re.S):
        name, body = match.groups()
        use = re.search(r"USE (\w+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                shapes.append((layer, tuple(round(float(value) * scale) for value in found.groups())))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes, "text": match.group(0)}
    return pins


def obstruction_layers(block):
    match = re.search(r"^  OBS\n(.*?)^  END\n", block, re.M | re.S)
    return set(re.findall(r"LAYER (\S+) ;", match.group(1))) if match else set()


def side(rect, die):
    x1, y1, x2, y2 = rect
    touching = [name for name, hit in zip(EDGE_SIDES, (x1 == die[0], x2 == die[2], y1 == die[1], y2 == die[3])) if hit]
    return touching[0] if len(touching) == 1 else None


def microns(value, scale):
    return f"{value / scale:.3f}".rstrip("0").rstrip(".")


def supply_pin_text(name, pin, scale):
    lines = [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {pin['use']} ;"]
    for layer, rect in pin["shapes"]:
        lines += ["    PORT", f"      LAYER {layer} ;",
                  "        RECT  " + " ".join(microns(value, scale) for value in rect) + " ;", "    END"]
    lines.append(f"  END {name}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True, help="LEF of write_abstract_lef")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--taps", required=True, help="supply taps: net layer x y, in um")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lefs", nargs="*", default=[], help="LEFs of the cells and blocks the top places")
    parser.add_argument("--macro", default="nazca_ppc")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.def_file) as def_file:
        def_text = def_file.read()
    scale, die, pin_section = def_sections(def_text)
    expected = def_pins(pin_section)
    with open(args.abstract) as abstract:
        text = abstract.read()
    if not re.search(rf"^\s*DATABASE MICRONS {scale} ;", text, re.M):
        fail(f"the abstract's database units are not the DEF's {scale}")
    match = lef_block(text, args.macro)
    block = match.group(1)
    faults = []
    notes = []

    # OUTLINE
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", block, re.M)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", block, re.M)
    if not size:
        fail("the abstract has no SIZE")
    width, height = (round(float(value) * scale) for value in size.groups())
    offset = tuple(round(-float(value) * scale) for value in origin.groups()) if origin else (0, 0)
    if (width, height) != (die[2] - die[0], die[3] - die[1]) or offset != die[:2]:
        faults.append(f"outline {size.group(1)} x {size.group(2)} at {offset} is not the die {die}")

    # SIGNAL PINS
    found = lef_pins(block, scale)
    counts = {}
    for name, pin in sorted(expected.items()):
        if pin["use"] in SUPPLY_USES:
            continue
        if name not in found:
            faults.append(f"pin {name} is missing")
            continue
        if sorted(found[name]["shapes"]) != sorted(pin["shapes"]):
            faults.append(f"pin {name}: {found[name]['shapes']} in the abstract, {pin['shapes']} in the DEF")
            continue
        for layer, rect in pin["shapes"]:
            edge = side(rect, die)
            if edge is None:
                faults.append(f"pin {name} on {layer} touches no single edge of the die")
            counts[(edge, layer)] = counts.get((edge, layer), 0) + 1
    extra = sorted(set(found) - set(expected))
    if extra:
        faults.append(f"pins not in the DEF: {' '.join(extra[:5])}")

    # SUPPLY PINS
    added = []
    for name, pin in sorted(expected.items()):
        if pin["use"] not in SUPPLY_USES:
            continue
        have = found.get(name)
        if have and have["use"] == pin["use"] and sorted(have["shapes"]) == sorted(pin["shapes"]):
            continue
        if have:
            block = block.replace(have["text"], "")
        added.append(supply_pin_text(name, pin, scale))
        notes.append(f"supply pin {name}: {len(pin['shapes'])} ports from the DEF")
    with open(args.taps) as taps:
        for line in taps:
            fields = line.split()
            if not fields:
                continue
            net, layer, x, y = fields[0], fields[1], round(float(fields[2]) * scale), round(float(fields[3]) * scale)
            shapes = expected.get(net, {"shapes": []})["shapes"]
            if not any(shape_layer == layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                       for shape_layer, rect in shapes):
                faults.append(f"tap {line.strip()} lies on no {net} pin of the DEF")
    if added:
        at = block.find("  OBS\n")
        at = len(block) if at < 0 else at
        block = block[:at] + "".join(added) + block[at:]

    # OBSTRUCTIONS
    routing = lef_layers(args.tech_lef)
    used = routed_layers(def_text)
    for path in args.macro_lefs:
        used |= macro_layers(path)
    used &= set(routing)
    missing = [layer for layer in routing if layer in used and layer not in obstruction_layers(block)]
    if missing:
        # A used layer without an obstruction would look free to the chip's router, so it
        # is blocked over the whole outline.
        whole = "     RECT  " + " ".join(microns(value, scale) for value in (0, 0, width, height)) + " ;\n"
        lines = "".join(f"    LAYER {layer} ;\n{whole}" for layer in missing)
        if "  OBS\n" in block:
            block = block.replace("  OBS\n", "  OBS\n" + lines, 1)
        else:
            block += "  OBS\n" + lines + "  END\n"
        notes.append(f"obstructions added over the outline on {' '.join(missing)}")

    if faults:
        for fault in faults[:20]:
            print(f"views_lef: {fault}", file=sys.stderr)
        fail(f"{len(faults)} faults in {args.abstract}")
    with open(args.output, "w") as output:
        output.write(text[:match.start(1)] + block + text[match.end(1):])
    for note in notes:
        print(f"views_lef: {note}")
    supplies = sorted(name for name, pin in expected.items() if pin["use"] in SUPPLY_USES)
    blocked = [layer for layer in routing if layer in obstruction_layers(block)]
    print(f"views_lef: outline {microns(width, scale)} x {microns(height, scale)} um, "
          f"{sum(counts.values())} signal pin shapes, supply pins {' '.join(supplies)}, "
          f"obstructions on {' '.join(blocked)}")
    for (edge, layer), count in sorted(counts.items()):
        print(f"views_lef: {edge:5} {layer:9} {count} pins")


if __name__ == "__main__":
    main()
