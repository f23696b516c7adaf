"""Top signal wires inside a partition: only the pins' ends may lie there."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--partition-lef", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--depth", type=float, required=True, help="um a top wire's edge may reach inside, at a pin")
arguments = parser.parse_args()


def fail(message):
    print(f"TOP WIRES FAIL: {message}")
    sys.exit(1)


lef = open(arguments.partition_lef).read()
size = re.search(r"MACRO ppc_partition.*?SIZE ([0-9.]+) BY ([0-9.]+) ;", lef, re.S)
if not size:
    fail("no size of ppc_partition in the abstract")
width, height = (float(value) for value in size.groups())

# Wires are drawn at their layer's default width about the segment's centre line.
half_width = {}
for layer, body in re.findall(r"^LAYER (\w+)\s*\n(.*?)^END \1", open(arguments.tech_lef).read(), re.S | re.M):
    routing = re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M)
    default = re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", body, re.M)
    if routing and default:
        half_width[layer] = float(default.group(1)) / 2
if not half_width:
    fail("no routing layer widths in the technology LEF")

text = open(arguments.def_file).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not units:
    fail("no units in the DEF")
dbu = int(units.group(1))
boxes = []
for match in re.finditer(r"- (\S+) ppc_partition \+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+) ;", text):
    name, x, y, orientation = match.groups()
    x, y = int(x) / dbu, int(y) / dbu
    across, up = (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)
    boxes.append((name, x, y, x + across, y + up))
if len(boxes) != 4:
    fail(f"{len(boxes)} partitions placed, 4 expected")

start = text.find("\nNETS ")
end = text.find("\nEND NETS", start)
if start < 0 or end < 0:
    fail("no NETS section")
segment = re.compile(r"(?:ROUTED|NEW) (\w+) (?:\d+ )?\( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\*|-?\d+) (\*|-?\d+)")
segments = 0
deepest = (0.0, "", "")
net = ""
for line in text[start:end].splitlines():
    head = re.match(r"\s*- (\S+)", line)
    if head:
        net = head.group(1)
    for layer, x1, y1, x2, y2 in segment.findall(line):
        x1, y1 = int(x1) / dbu, int(y1) / dbu
        x2 = x1 if x2 == "*" else int(x2) / dbu
        y2 = y1 if y2 == "*" else int(y2) / dbu
        segments += 1
        for name, left, bottom, right, top in boxes:
            low_x, high_x = max(min(x1, x2), left), min(max(x1, x2), right)
            low_y, high_y = max(min(y1, y2), bottom), min(max(y1, y2), top)
            if low_x > high_x or low_y > high_y:
                continue
            if layer not in half_width:
                fail(f"no width of layer {layer}")
            depth = max(min(x - left, right - x, y - bottom, top - y)
                        for x in (low_x, high_x) for y in (low_y, high_y)) + half_width[layer]
            if depth > deepest[0]:
                deepest = (depth, f"{net} on {layer}", name)
if not segments:
    fail("no routed segments in the DEF")
verdict = "PASS" if deepest[0] <= arguments.depth else "FAIL"
print(f"TOP WIRES {verdict}: {segments} segments, deepest {deepest[0]:.2f} um inside a partition "
      f"(at most {arguments.depth}) {deepest[1]} {deepest[2]}".rstrip())
sys.exit(0 if verdict == "PASS" else 1)
