#!/usr/bin/env python3
import argparse
import os
import re
import sys

# One pin buffer of a copy of a final DEF moved into the spine, as if the placer had been
# left to place it: its pin then drives a long wire to it. The cell keeps its size and
# orientation, and its wires are left as they were.
parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="final DEF in the copy's build folder, relative path")
parser.add_argument("--buffer", default="port_buffer_scan_in_9")
parser.add_argument("--shift", type=float, default=300.0, help="um north")
arguments = parser.parse_args()

text = open(arguments.def_file).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if units is None:
    sys.exit(f"no units in {arguments.def_file}")
component = re.compile(r"^(\s*- " + re.escape(arguments.buffer) + r" \S+ (?:\+ SOURCE \S+ )?\+ )(?:PLACED|FIXED) "
                       r"\( (-?\d+) (-?\d+) \) (\S+) ;$", re.M)
match = component.search(text)
if match is None:
    sys.exit(f"no placed component {arguments.buffer} in {arguments.def_file}")
head, x, y, orientation = match.groups()
y_new = int(y) + round(arguments.shift * int(units.group(1)))
text = text[:match.start()] + f"{head}FIXED ( {x} {y_new} ) {orientation} ;" + text[match.end():]

temporary = arguments.def_file + ".fault"
with open(temporary, "w") as handle:
    handle.write(text)
os.replace(temporary, arguments.def_file)
print(f"{arguments.buffer} moved {arguments.shift} um north, to {int(x) / int(units.group(1)):.2f} "
      f"{y_new / int(units.group(1)):.2f} um")
