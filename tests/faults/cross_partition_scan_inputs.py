#!/usr/bin/env python3
import os
import re
import sys

# Two scan inputs of one partition swapped in the copy's routed top netlist, so that the
# top's links into that partition cross between two of its chains.
NETLIST = sys.argv[1] if len(sys.argv) > 1 else "build/top/final/nazca_ppc.v"
PARTITION = "u_part1"

text = open(NETLIST).read()
instance = re.search(rf"\n\s*ppc_partition\s+{PARTITION}\s*\((.*?)\);", text, flags=re.S)
if instance is None:
    sys.exit(f"no instance {PARTITION} in {NETLIST}")
bus = re.search(r"\.scan_in\(\{([^}]*)\}\)", instance.group(1))
if bus is None:
    sys.exit(f"{PARTITION} has no concatenated scan_in connection in {NETLIST}")
nets = [net.strip() for net in bus.group(1).split(",")]
if len(nets) < 2:
    sys.exit(f"{PARTITION} has {len(nets)} scan inputs, two wanted")

nets[-1], nets[-2] = nets[-2], nets[-1]
start = instance.start(1) + bus.start(1)
end = instance.start(1) + bus.end(1)
text = text[:start] + ",\n    ".join(nets) + text[end:]

temporary = NETLIST + ".fault"
with open(temporary, "w") as handle:
    handle.write(text)
os.replace(temporary, NETLIST)
print(f"{PARTITION} scan_in[0] and scan_in[1] swapped: now {nets[-1]} and {nets[-2]}")
