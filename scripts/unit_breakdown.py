#!/usr/bin/env python3
import argparse
import re
import sys

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
    "parameter", "localparam", "defparam", "integer", "genvar", "specparam",
}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^(" + IDENTIFIER + r")\s*(?:#\s*\(.*?\)\s*)?"
                      r"(" + IDENTIFIER + r")\s*(?:\[[^\]]*\]\s*)?\(", re.S)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_netlist(path):
    """Module name -> list of (cell type, instance name)."""
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        header_end = body.find(";")
        cells = []
        for statement in body[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in DECLARATIONS:
                continue
            instance = INSTANCE.match(statement)
            if instance is None:
                sys.exit(f"unit_breakdown: cannot read statement in module {name}: {statement[:80]}")
            cells.append((instance.group(1), instance.group(2)))
        modules[name] = cells
    return modules


def read_liberty(paths):
    """Cell name -> area."""
    areas = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r"\bcell\s*\(\s*\"?([^\"\s)]+)\"?\s*\)\s*\{", text)]
        for number, (start, name) in enumerate(starts):
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            area = re.search(r"\barea\s*:\s*([-+0-9.eE]+)", text[start:end])
            if area:
                areas[name] = float(area.group(1))
    if not areas:
        sys.exit("unit_breakdown: no cell with an area in the Liberty files")
    return areas


def is_flop(cell):
    # Every flip-flop of the kit, plain or scan, has "df" in its name, and no other cell has.
    return "df" in cell


def unit_name(module):
    """Module name of the source, without the variant marks of a kept hierarchy."""
    return re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", module)


class Counter:
    def __init__(self, modules, areas):
        self.modules = modules
        self.areas = areas
        self.unknown = []

    def count(self, module, path):
        """(cells, flops, area) of a module with everything below it."""
        cells = flops = 0
        area = 0.0
        for cell, instance in self.modules[module]:
            if cell in self.modules:
                below = self.count(cell, f"{path}/{instance}")
                cells += below[0]
                flops += below[1]
                area += below[2]
            elif cell in self.areas:
                cells += 1
                flops += is_flop(cell)
                area += self.areas[cell]
            else:
                self.unknown.append((f"{path}/{instance}".lstrip("/"), cell))
        return cells, flops, area


def breakdown(netlist, areas, top):
    """Rows of (instance, module, cells, flops, area) per top-level instance, glue last."""
    modules = read_netlist(netlist)
    if top not in modules:
        sys.exit(f"unit_breakdown: no module {top} in {netlist}")
    counter = Counter(modules, areas)
    units = []
    glue = [0, 0, 0.0]
    for cell, instance in modules[top]:
        if cell in modules:
            units.append((instance, unit_name(cell)) + counter.count(cell, instance))
        elif cell in areas:
            glue[0] += 1
            glue[1] += is_flop(cell)
            glue[2] += areas[cell]
        else:
            counter.unknown.append((instance, cell))
    units.sort(key=lambda unit: (-unit[2], unit[0]))
    units.append(("top glue", top, glue[0], glue[1], glue[2]))
    return units, counter.unknown


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate(rows):
        cells = [value.ljust(width) if column < 2 else value.rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def figures(unit):
    return [f"{unit[2]:,}", f"{unit[3]:,}", f"{unit[4]:,.0f}"]


def main():
    parser = argparse.ArgumentParser(description="Cells, flops and area per top-level instance of a netlist.")
    parser.add_argument("--netlist", required=True, help="structural Verilog with its modules kept")
    parser.add_argument("--liberty", required=True, action="append", help="Liberty file with cell areas")
    parser.add_argument("--top", required=True)
    parser.add_argument("--source", default="", help="what was synthesized, for the table's comment line")
    parser.add_argument("--before", help="netlist of an earlier design, shown beside each figure")
    parser.add_argument("--before-source", default="", help="what the earlier netlist was synthesized from")
    options = parser.parse_args()

    areas = read_liberty(options.liberty)
    units, unknown = breakdown(options.netlist, areas, options.top)
    total = (sum(unit[2] for unit in units), sum(unit[3] for unit in units), sum(unit[4] for unit in units))
    source = f" of {options.source}" if options.source else ""

    if options.before:
        earlier, earlier_unknown = breakdown(options.before, areas, options.top)
        earlier_by_name = {unit[0]: unit for unit in earlier}
        names = [unit[0] for unit in units]
        units[-1:-1] = [unit for unit in earlier[:-1] if unit[0] not in names]
        empty = ("", "", 0, 0, 0.0)
        earlier_total = (sum(unit[2] for unit in earlier), sum(unit[3] for unit in earlier),
                         sum(unit[4] for unit in earlier))
        rows = [("instance", "module", "cells before", "cells after", "flops before", "flops after",
                 "area before (um2)", "area after (um2)")]
        for unit in units:
            before = figures(earlier_by_name.get(unit[0], empty))
            after = figures(unit)
            rows.append((unit[0], unit[1], before[0], after[0], before[1], after[1], before[2], after[2]))
        before, after = figures(("", "") + earlier_total), figures(("", "") + total)
        rows.append(("total", "", before[0], after[0], before[1], after[1], before[2], after[2]))
        before_source = f" of {options.before_source}" if options.before_source else ""
        print(f".. Generated by scripts/unit_breakdown.py (make top-breakdown): before from the netlist"
              f"{before_source}, after from the netlist{source}.")
    else:
        earlier_unknown = []
        rows = [("instance", "module", "cells", "flops", "area (um2)")]
        for unit in units:
            rows.append((unit[0], unit[1], *figures(unit)))
        rows.append(("total", "", *figures(("", "") + total)))
        print(f".. Generated by scripts/unit_breakdown.py (make top-breakdown) from the netlist{source}.")

    print()
    print(table(rows))
    for label, left_out in (("", unknown), (" before", earlier_unknown)):
        if left_out:
            names = sorted({cell for _, cell in left_out})
            print()
            print(f"Not counted{label}, without a module or a Liberty area: {len(left_out)} "
                  f"instances of {', '.join(names)}.")


if __name__ == "__main__":
    main()
