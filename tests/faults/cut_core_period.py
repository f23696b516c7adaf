#!/usr/bin/env python3
import os
import re
import sys

# The core_clk period of the copy's functional constraints cut to 70%, as a period typed
# for the wrong clock would be.
SDC = "constraints/nazca_ppc_func.sdc"
SHARE = 0.7

text = open(SDC).read()
clock = re.search(r"(create_clock\s+-name\s+core_clk\s+-period\s+)([0-9.]+)", text)
if clock is None:
    sys.exit(f"no core_clk period in {SDC}")
period = float(clock.group(2))
text = text[:clock.start(2)] + f"{period * SHARE:.3f}" + text[clock.end(2):]

temporary = SDC + ".fault"
with open(temporary, "w") as handle:
    handle.write(text)
os.replace(temporary, SDC)
print(f"core_clk period {period} ns cut to {period * SHARE:.3f} ns in {SDC}")
