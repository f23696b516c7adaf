#!/usr/bin/env python3
import argparse
import os
import re
import sys

# A resistive connection at one clock pin, in a copy of a level's routed parasitics: every
# resistor that touches the pin's node is set to the given value. The netlist and the
# timing views are left as they were.
parser = argparse.ArgumentParser()
parser.add_argument("spef", help="parasitics in the copy's build folder, relative path")
parser.add_argument("node", help="a port (core_clk) or an instance pin (u_part3:core_clk)")
parser.add_argument("--ohms", type=float, default=20000.0)
arguments = parser.parse_args()

lines = open(arguments.spef).read().split("\n")
names = {}
for line in lines:
    if line.startswith("*PORTS") or line.startswith("*D_NET"):
        break
    match = re.fullmatch(r"(\*\d+) (\S+)", line)
    if match:
        names[match.group(2)] = match.group(1)
instance, _, pin = arguments.node.rpartition(":")
node = f"{names.get(instance, instance)}:{pin}" if instance else arguments.node

section = None
changed = 0
for index, line in enumerate(lines):
    words = line.split()
    if not words:
        continue
    if words[0] in ("*D_NET", "*CONN", "*CAP", "*RES", "*END"):
        section = words[0]
        continue
    if section == "*RES" and len(words) == 4 and node in words[1:3]:
        lines[index] = f"{words[0]} {words[1]} {words[2]} {arguments.ohms:g}"
        changed += 1
if not changed:
    sys.exit(f"no resistor at {arguments.node} ({node}) in {arguments.spef}")

temporary = arguments.spef + ".fault"
with open(temporary, "w") as handle:
    handle.write("\n".join(lines))
os.replace(temporary, arguments.spef)
print(f"{changed} resistors at {arguments.node} in {arguments.spef} set to {arguments.ohms:g} ohm")
