#!/usr/bin/env python3
import os
import re
import sys

# The clock pin of one working flop moved onto an undriven net in the copy's routed top
# netlist, as a clock connection lost in an edit would leave it. The first scan flop that
# is not a spare is taken.
NETLIST = sys.argv[1] if len(sys.argv) > 1 else "build/top/final/nazca_ppc.v"
NET = "fault_open_clock"

text = open(NETLIST).read()
flop = re.search(r"\n\s*sg13g2_sdfrbpq_\w+\s+((?!spare)\S+)\s+\([^;]*?\.CLK\(([^()]*)\)", text)
if flop is None:
    sys.exit(f"no scan flop with a CLK connection in {NETLIST}")
text = text[:flop.start(2)] + NET + text[flop.end(2):]

header = re.search(r"\bmodule\s+nazca_ppc\s*\(.*?\);", text, flags=re.S)
if header is None:
    sys.exit(f"no module nazca_ppc in {NETLIST}")
text = text[:header.end()] + f"\n wire {NET};" + text[header.end():]

temporary = NETLIST + ".fault"
with open(temporary, "w") as handle:
    handle.write(text)
os.replace(temporary, NETLIST)
print(f"CLK of {flop.group(1)} moved from {flop.group(2).strip()} to the undriven net {NET}")
