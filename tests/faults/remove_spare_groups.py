#!/usr/bin/env python3
import argparse
import os
import re
import sys

# Spare groups taken out of a copy of a final DEF, with fill in their sites, as if spare
# insertion had skipped a stretch of the level. One flop is chosen, the one at the middle
# of all flops from west to east, and every group whose spare flop lies within the radius
# of it is removed, so that this flop is left farther than the radius from any spare.
FILLS = [("sg13g2_fill_8", 8), ("sg13g2_fill_4", 4), ("sg13g2_fill_2", 2), ("sg13g2_fill_1", 1)]
SITE_UM = 0.48
GROUP = re.compile(r"(spare_?\d+)_")
COMPONENT = re.compile(r"\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;\s*$")

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="final DEF in the copy's build folder, relative path")
parser.add_argument("--radius", type=float, default=200.0, help="um, Manhattan")
parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                  "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"))
arguments = parser.parse_args()

# CELL SIZES AND FLOPS
sizes = {}
flop_masters = set()
master = None
pins = set()
for line in open(arguments.lef):
    words = line.split()
    if words[:1] == ["MACRO"]:
        master, pins = words[1], set()
    elif master and words[:1] == ["SIZE"]:
        sizes[master] = (float(words[1]), float(words[3]))
    elif master and words[:1] == ["PIN"]:
        pins.add(words[1])
    elif master and words[:2] == ["END", master]:
        if "CLK" in pins and pins & {"Q", "Q_N"} and "GCLK" not in pins:
            flop_masters.add(master)
        master = None

# COMPONENTS
lines = open(arguments.def_file).read().split("\n")
units = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
first = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
last = next(index for index, line in enumerate(lines) if line.startswith("END COMPONENTS"))
components = {}
for index in range(first + 1, last):
    match = COMPONENT.match(lines[index])
    if match is None:
        sys.exit(f"component line not understood: {lines[index]}")
    name, cell, x, y, orientation = match.groups()
    components[name] = (index, cell, int(x), int(y), orientation)


def centre(name):
    _, cell, x, y, _ = components[name]
    width, height = sizes[cell]
    return x / units + width / 2, y / units + height / 2


spare_flops = {}
flops = []
for name, (_, cell, _, _, _) in components.items():
    if cell not in flop_masters:
        continue
    group = GROUP.match(name)
    if group:
        spare_flops[name] = group.group(1)
    elif not name.startswith("spare"):
        flops.append(name)
if not flops or not spare_flops:
    sys.exit(f"{len(flops)} flops and {len(spare_flops)} spare flops in {arguments.def_file}")

# GROUPS TO REMOVE
chosen = sorted(flops, key=lambda name: centre(name))[len(flops) // 2]
chosen_x, chosen_y = centre(chosen)
removed_groups = set()
for name, group in spare_flops.items():
    x, y = centre(name)
    if abs(x - chosen_x) + abs(y - chosen_y) <= arguments.radius:
        removed_groups.add(group)
if not removed_groups or removed_groups == set(spare_flops.values()):
    sys.exit(f"{len(removed_groups)} of {len(set(spare_flops.values()))} groups lie within "
             f"{arguments.radius} um of {chosen}")
removed = {name for name in components if GROUP.match(name) and GROUP.match(name).group(1) in removed_groups}

# FILL IN THEIR SITES
replacement = {}
fill_count = 0
for name in removed:
    index, cell, x, y, orientation = components[name]
    sites = round(sizes[cell][0] / SITE_UM)
    step = round(SITE_UM * units)
    fills = []
    for fill, width in FILLS:
        while sites >= width:
            fills.append(f"    - FAULT_FILL_{fill_count} {fill} + SOURCE DIST + PLACED ( {x} {y} ) {orientation} ;")
            fill_count += 1
            x += width * step
            sites -= width
    replacement[index] = fills
count = int(lines[first].split()[1]) - len(removed) + fill_count
lines[first] = f"COMPONENTS {count} ;"
body = []
for index in range(first + 1, last):
    body.extend(replacement.get(index, [lines[index]]))
lines[first + 1:last] = body

# NETS LOSE THE REMOVED PINS
text = "\n".join(lines)
nets_start = text.index("\nNETS ")
nets_end = text.index("\nEND NETS", nets_start)
pin = re.compile(r"\( (?:" + "|".join(re.escape(name) for name in sorted(removed)) + r") \S+ \) ?")
nets, dropped = pin.subn("", text[nets_start:nets_end])
text = text[:nets_start] + nets + text[nets_end:]

temporary = arguments.def_file + ".fault"
with open(temporary, "w") as handle:
    handle.write(text)
os.replace(temporary, arguments.def_file)
print(f"{len(removed_groups)} spare groups ({len(removed)} cells, {dropped} net pins) removed within "
      f"{arguments.radius} um of {chosen}: {' '.join(sorted(removed_groups))}")
