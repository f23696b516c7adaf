#!/usr/bin/env python3
import os
import re
import sys

# The NAND2 spare of every group with an even number joined to a signal net in the copy's
# routed partition DEF, as a later ECO would join it. Those spares are in use, so the
# reach to an unused NAND2 must grow past the target.
DEF = sys.argv[1] if len(sys.argv) > 1 else "build/eco/partition/final/ppc_partition.def"
SIGNAL = "eco_quality_any"

text = open(DEF).read()
moved = []
for match in re.finditer(r"- spare(\d+)_low [^;]*?\( spare\1_nand2_2 A \)", text):
    if int(match.group(1)) % 2 == 0:
        moved.append(match.group(1))
if not moved:
    sys.exit(f"no tied NAND2 spare in {DEF}")
for index in moved:
    text = re.sub(rf"(- spare{index}_low [^;]*?)\( spare{index}_nand2_2 A \) ", r"\1", text, count=1)
signal = re.search(rf"- {SIGNAL} ", text)
if signal is None:
    sys.exit(f"no net {SIGNAL} in {DEF}")
joined = "".join(f"( spare{index}_nand2_2 A ) " for index in moved)
text = text[:signal.end()] + joined + text[signal.end():]

temporary = DEF + ".fault"
with open(temporary, "w") as handle:
    handle.write(text)
os.replace(temporary, DEF)
print(f"{len(moved)} NAND2 spares joined to {SIGNAL}")
