#!/usr/bin/env python3
import argparse
import os
import re
import sys

# One gate in the cone of a register's D pin changed into its dual (a NAND into a NOR, an
# AND into an OR, an AOI into an OAI), in a copy of a synthesized netlist. The nearest
# such gate to the D pin is taken, so the register's next state is wrong for some inputs.
DUALS = {
    "sg13g2_nand2_1": "sg13g2_nor2_1", "sg13g2_nand2_2": "sg13g2_nor2_2",
    "sg13g2_and2_1": "sg13g2_or2_1", "sg13g2_and2_2": "sg13g2_or2_2",
    "sg13g2_nand3_1": "sg13g2_nor3_1", "sg13g2_nand4_1": "sg13g2_nor4_1",
    "sg13g2_and3_1": "sg13g2_or3_1", "sg13g2_and3_2": "sg13g2_or3_2",
    "sg13g2_and4_1": "sg13g2_or4_1", "sg13g2_a21oi_1": "sg13g2_o21ai_1",
}
DUALS.update({second: first for first, second in list(DUALS.items())})
OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO", "A_DOUT"}
SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|dl|slgcp|lgcp)|RM_IHPSG13")

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="synthesized netlist, left as it is")
parser.add_argument("register", help="register of the RTL, such as u_basecall.remainder[5]")
parser.add_argument("copy", help="the damaged copy")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
instances = []
for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
    instances.append((match, pins))

drivers = {}
register = None
for index, (match, pins) in enumerate(instances):
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            drivers[net] = index
    if match.group(2).startswith("\\" + arguments.register + "$"):
        register = index
if register is None:
    sys.exit(f"no register {arguments.register} in {arguments.netlist}")

# BREADTH-FIRST FROM THE D PIN
queue = [instances[register][1]["D"]]
seen = set()
depth = {queue[0]: 1}
chosen = None
while queue and chosen is None:
    net = queue.pop(0)
    index = drivers.get(net)
    if index is None or index in seen:
        continue
    seen.add(index)
    match, pins = instances[index]
    if match.group(1) in DUALS:
        chosen = index
        break
    if SEQUENTIAL.match(match.group(1)):
        continue
    for pin, source in pins.items():
        if pin not in OUTPUT_PINS and source not in depth:
            depth[source] = depth[net] + 1
            queue.append(source)
if chosen is None:
    sys.exit(f"no gate with a dual in the cone of {arguments.register}")

match, pins = instances[chosen]
cell = match.group(1)
damaged = text[:match.start(1)] + DUALS[cell] + text[match.end(1):]
os.makedirs(os.path.dirname(os.path.abspath(arguments.copy)), exist_ok=True)
with open(arguments.copy, "w") as handle:
    handle.write(damaged)
output = next(net for pin, net in pins.items() if pin in OUTPUT_PINS)
print(f"{match.group(2).strip()} ({cell}, output {output}) changed to {DUALS[cell]}, "
      f"at depth {depth[output]} in the cone of the D pin of {arguments.register}; copy in {arguments.copy}")
