#!/usr/bin/env python3
import os
import re
import sys

# The scan input of one chain flop left open in the copy's routed partition netlist, as a
# link lost in an edit would leave it. The first scan flop that is not a spare is taken.
NETLIST = sys.argv[1] if len(sys.argv) > 1 else "build/partition/final/ppc_partition.v"

text = open(NETLIST).read()
flop = re.search(r"\n\s*sg13g2_sdfrbpq_\w+\s+((?!spare)\S+)\s+\([^;]*?(\.SCD\(([^()]*)\))", text)
if flop is None:
    sys.exit(f"no scan flop with an SCD connection in {NETLIST}")
text = text[:flop.start(2)] + ".SCD()" + text[flop.end(2):]

temporary = NETLIST + ".fault"
with open(temporary, "w") as handle:
    handle.write(text)
os.replace(temporary, NETLIST)
print(f"SCD of {flop.group(1)} opened, was {flop.group(3).strip()}")
