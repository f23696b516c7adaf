#!/usr/bin/env python3

import argparse
import bisect
import collections
import csv
import json
import os
import re
import sys

CORNERS = ("slow", "typ", "fast")
JUDGED = ("slow", "fast")
MODES = ("func", "shift")
SIDES = (("max", "setup"), ("min", "hold"))

# Port groups in the order of the integration notes; the first pattern that matches wins.
GROUPS = (
    ("intensity in", r"in_(valid|ready|data\[\d+\])"),
    ("history load", r"load_(valid|ready|data\[\d+\])"),
    ("history drain", r"drain_(valid|ready|data\[\d+\])"),
    ("call out", r"call_(valid|ready|data\[\d+\])"),
    ("register port", r"csr_\w+(\[\d+\])?"),
    ("scan", r"scan_(in|out)\[\d+\]"),
    ("test controls", r"scan_en|test_mode"),
    ("resets", r"core_rst_n|reg_rst_n"),
    ("clocks", r"core_clk|reg_clk"),
)


class Fault(Exception):
    pass


def group_of(port):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    raise Fault(f"port {port} belongs to no port group")


def port_key(port):
    match = re.fullmatch(r"(.*)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


# LIBERTY
class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def number(self, name):
        return float(self.attributes[name][0]) if name in self.attributes else None


LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def read_liberty(path):
    with open(path) as source:
        text = source.read()
    root = Group("root", [])
    stack = [root]
    pending = []

    def close_statement():
        if not pending:
            return
        name = pending[0]
        if len(pending) > 2 and pending[1] == ":":
            stack[-1].attributes[name] = [" ".join(pending[2:])]
        elif len(pending) > 1 and pending[1] == "(":
            stack[-1].attributes[name] = [word for word in pending[2:] if word not in (",", ")")]
        else:
            raise Fault(f"{path}: unreadable statement {' '.join(pending[:6])}")
        pending.clear()

    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token == "\\\n":
            continue
        if token.startswith('"'):
            token = token[1:-1]
        if token == "{":
            if len(pending) < 2 or pending[1] != "(":
                raise Fault(f"{path}: group without a name near {' '.join(pending[:4])}")
            group = Group(pending[0], [word for word in pending[2:] if word not in (",", ")")])
            stack[-1].groups.append(group)
            stack.append(group)
            pending.clear()
        elif token == "}":
            close_statement()
            stack.pop()
            if not stack:
                raise Fault(f"{path}: unbalanced braces")
        elif token == ";":
            close_statement()
        else:
            pending.append(token)
    if len(stack) != 1:
        raise Fault(f"{path}: unbalanced braces")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Fault(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def cell_pins(cell):
    pins = {}
    for holder in [cell] + cell.children("bus"):
        for pin in holder.children("pin"):
            for name in pin.names:
                pins[name] = pin
        if holder.kind == "bus":
            for name in holder.names:
                pins[name] = holder
    return pins


def liberty_cells(library):
    return {cell.names[0]: cell for cell in library.children("cell")}


def values(group):
    return [[float(word) for word in row.split(",")] for row in group.attributes["values"]]


def table_axes(library, table):
    templates = {template.names[0]: template for template in library.children("lu_table_template")}
    template = templates.get(table.names[0]) if table.names else None
    axes = {}
    for index in ("index_1", "index_2"):
        source = table if index in table.attributes else template
        if source is not None and index in source.attributes:
            axes[index] = [float(word) for word in source.attributes[index][0].split(",")]
    variables = {}
    if template is not None:
        for number, index in (("variable_1", "index_1"), ("variable_2", "index_2")):
            if number in template.attributes:
                variables[template.attributes[number][0]] = index
    return axes, variables


def interpolate(points, results, at):
    if len(points) == 1:
        return results[0]
    place = min(max(bisect.bisect_left(points, at), 1), len(points) - 1)
    low, high = points[place - 1], points[place]
    share = (at - low) / (high - low)
    return results[place - 1] + share * (results[place] - results[place - 1])


# Value of a table at one load, over every input transition of its other axis; the worst
# (largest) of those is taken.
def at_load(library, table, load):
    axes, variables = table_axes(library, table)
    rows = values(table)
    load_axis = variables.get("total_output_net_capacitance")
    if load_axis is None:
        raise Fault(f"table {table.kind} has no load axis")
    if load_axis == "index_1" and "index_2" not in axes:
        return interpolate(axes["index_1"], rows[0] if len(rows) == 1 else [row[0] for row in rows], load)
    if load_axis == "index_2":
        return max(interpolate(axes["index_2"], row, load) for row in rows)
    return max(interpolate(axes["index_1"], [row[column] for row in rows], load) for column in range(len(rows[0])))


# Slope of a delay table around one load, in ns/pF (kohm), at the first input transition.
def drive_resistance(library, table, load):
    axes, variables = table_axes(library, table)
    rows = values(table)
    load_axis = variables.get("total_output_net_capacitance")
    if load_axis == "index_2":
        points, results = axes["index_2"], rows[0]
    elif load_axis == "index_1":
        points, results = axes["index_1"], [row[0] for row in rows]
    else:
        raise Fault(f"table {table.kind} has no load axis")
    place = min(max(bisect.bisect_left(points, load), 1), len(points) - 1)
    return (results[place] - results[place - 1]) / (points[place] - points[place - 1])


def pin_capacitance(pin):
    figures = [pin.number(name) for name in ("capacitance", "rise_capacitance", "fall_capacitance")]
    for name in ("rise_capacitance_range", "fall_capacitance_range"):
        if name in pin.attributes:
            figures += [float(word) for word in pin.attributes[name]]
    figures = [figure for figure in figures if figure is not None]
    if not figures:
        raise Fault(f"pin {pin.names[0]} has no capacitance")
    return max(figures)


# NETLIST
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[.(){},\[\]:;=#]|\S")


class Netlist:
    def __init__(self, path, top):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        match = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.M | re.S)
        if not match:
            raise Fault(f"{path} has no module {top}")
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.connections = collections.defaultdict(list)
        self.aliases = {}
        statements = []
        current = []
        for token in VERILOG_TOKEN.findall(match.group(1)):
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token[1:] if token.startswith("\\") else token)
        if statements and statements[0] and statements[0][0] == "(":
            statements[0] = []
        for words in statements:
            if not words:
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                self.declare(words)
            elif words[0] == "assign":
                self.assign(words)
        for words in statements:
            if words and words[0] not in ("input", "output", "inout", "wire", "assign"):
                self.instance(words)
        if not self.ports:
            raise Fault(f"{path}: module {top} declares no port")

    def declare(self, words):
        kind = words[0]
        rest = words[1:]
        bits = None
        if rest and rest[0] == "[":
            msb, lsb = int(rest[1]), int(rest[3])
            bits = list(range(msb, lsb - 1, -1)) if msb >= lsb else list(range(msb, lsb + 1))
            rest = rest[5:]
        for name in [word for word in rest if word != ","]:
            if bits is not None:
                self.ranges[name] = bits
            if kind != "wire":
                for bit in (bits if bits is not None else [None]):
                    self.ports[name if bit is None else f"{name}[{bit}]"] = kind

    def expand(self, words):
        bits = []
        position = 0
        while position < len(words):
            word = words[position]
            if word in ("{", "}", ","):
                position += 1
                continue
            if re.match(r"\d+'", word) or word.isdigit():
                bits.append(None)
                position += 1
                continue
            if position + 1 < len(words) and words[position + 1] == "[":
                if words[position + 3] == ":":
                    msb, lsb = int(words[position + 2]), int(words[position + 4])
                    step = -1 if msb >= lsb else 1
                    bits += [f"{word}[{bit}]" for bit in range(msb, lsb + step, step)]
                    position += 6
                else:
                    bits.append(f"{word}[{words[position + 2]}]")
                    position += 4
                continue
            bits += [f"{word}[{bit}]" for bit in self.ranges[word]] if word in self.ranges else [word]
            position += 1
        return bits

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name

    def assign(self, words):
        equal = words.index("=")
        left, right = self.expand(words[1:equal]), self.expand(words[equal + 1:])
        if len(left) != len(right):
            raise Fault(f"assign of unequal widths: {' '.join(words[:8])}")
        for target, source in zip(left, right):
            target, source = self.net(target), self.net(source) if source else None
            if source is None:
                self.connections[target].append(("constant", "assign", "", "source"))
            elif target != source:
                self.aliases[target] = source

    def instance(self, words):
        if len(words) < 3 or words[2] != "(":
            raise Fault(f"unreadable statement {' '.join(words[:8])}")
        cell, name = words[0], words[1]
        self.instances[name] = cell
        depth = 0
        pin = None
        expression = []
        for word in words[3:]:
            if word == "." and depth == 0:
                continue
            if word == "(":
                depth += 1
                if depth == 1:
                    expression = []
                    continue
            if word == ")":
                depth -= 1
                if depth == 0 and pin is not None:
                    for bit in self.expand(expression):
                        if bit is not None:
                            self.connections[self.net(bit)].append((name, cell, pin, "pin"))
                    pin = None
                    continue
            if depth == 0:
                if word not in (",", ")"):
                    pin = word
            else:
                expression.append(word)

    # (instance, cell, pin) on the net of a port, other ports on that net
    def port_net(self, port):
        net = self.net(port)
        others = sorted(other for other in self.ports if other != port and self.net(other) == net)
        return [entry[:3] for entry in self.connections.get(net, [])], others


# LEF
def lef_macros(path):
    with open(path) as source:
        text = source.read()
    macros = {}
    for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S):
        pins = {}
        for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
            pins[pin] = lef_pin(pin_body)
        macros[name] = pins
    if not macros:
        raise Fault(f"{path} holds no macro")
    return macros


def lef_pin(body):
    pin = {"direction": None, "use": "SIGNAL", "antenna": collections.defaultdict(list), "shapes": [],
           "unread": []}
    layer = None
    in_port = False
    for line in body.splitlines():
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "PORT":
            in_port = True
        elif words[0] == "END" and in_port:
            in_port = False
        elif words[0] == "LAYER" and in_port:
            layer = words[1]
        elif words[0] == "RECT" and in_port:
            x1, y1, x2, y2 = (float(word) for word in words[1:5])
            pin["shapes"].append((layer, (x1, y1, x2, y2)))
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0].startswith("ANTENNA") and words[0] != "ANTENNAMODEL":
            try:
                value = float(words[1])
            except (IndexError, ValueError):
                pin["unread"].append(line.strip())
                continue
            pin["antenna"][words[0]].append((words[3] if len(words) > 3 and words[2] == "LAYER" else None, value))
        elif words[0] not in ("ANTENNAMODEL", "SHAPE", "MUSTJOIN", "END", "CLASS", "POLYGON", "VIA", "PORT"):
            pin["unread"].append(line.strip())
    return pin


def antenna_total(pin, key):
    return sum(value for _, value in pin["antenna"].get(key, []))


# SIGN-OFF
def signoff_corners(report, mode):
    corners = {}
    for key in report.get("figures", {}):
        found = re.fullmatch(rf"setup_slack_{mode}_(((slow|typ|fast)_\w+))_ns", key)
        if found:
            corners[found.group(3)] = found.group(1)
    return corners


def read_table(path):
    if not os.path.isfile(path):
        raise Fault(f"no {path}")
    with open(path) as table:
        return [line.rstrip("\n").split("\t") for line in table if line.strip()]


# Worst slack of every port at one mode and corner. An output is an endpoint of its own;
# an input takes the worst of the endpoints whose worst path starts at it.
def port_slacks(rows, path):
    ports = {}
    slacks = {}
    worst = {}
    for row in rows:
        if row[0] == "port":
            if len(row) < 6:
                raise Fault(f"{path}: short port row {row}")
            ports[row[1]] = {"direction": row[2], "constant": row[4] == "1", "clock": row[5] == "1"}
        elif row[0] == "worst":
            worst[row[1]] = float(row[2])
    for row in rows:
        if row[0] != "slack":
            continue
        if len(row) < 7:
            raise Fault(f"{path}: short slack row {row}")
        side, slack, end, start = row[1], float(row[4]), row[5], row[6]
        for port in (end, start):
            if port in ports:
                key = (port, side)
                if key not in slacks or slack < slacks[key][0]:
                    slacks[key] = (slack, row[2], end if port == start else start)
    if not ports:
        raise Fault(f"{path} lists no port")
    if set(worst) != {"max", "min"}:
        raise Fault(f"{path} gives no worst slack of each side")
    return ports, slacks, worst


# Ports with paths, from the sign-off's constraint audit of the mode
def timed_ports(rows, path):
    timed = collections.defaultdict(set)
    for row in rows:
        if row[0] in ("after-port", "after-hold"):
            timed[row[1]].add(("max" if row[0] == "after-port" else "min", row[3]))
    if not timed:
        raise Fault(f"{path} lists no port path")
    return timed


def hold_false_ports(rows):
    found = set()
    for row in rows:
        if row[0] == "sdc" and len(row) > 2 and row[1] == "set_false_path" and "-hold" in row and "-from" in row:
            for word in row[row.index("-from") + 1:]:
                if word.startswith("-"):
                    break
                found.update(name[len("ports:"):] for name in word.split() if name.startswith("ports:"))
    return found


def audit_path(signoff, mode):
    folder = os.path.join(signoff, "timing", mode)
    found = [os.path.join(folder, name, "audit.tsv") for name in sorted(os.listdir(folder))
             if os.path.isfile(os.path.join(folder, name, "audit.tsv"))] if os.path.isdir(folder) else []
    if len(found) != 1:
        raise Fault(f"{folder}: {len(found)} constraint audits, one expected")
    return found[0]


# REPORT
def collect(args):
    faults = []
    with open(os.path.join(args.signoff, "report.json")) as source:
        report = json.load(source)
    lef = lef_macros(os.path.join(args.views, f"{args.top}.lef"))
    if args.top not in lef:
        raise Fault(f"the LEF view has no macro {args.top}")
    lef_pins = {name: pin for name, pin in lef[args.top].items() if pin["use"] not in ("POWER", "GROUND")}
    netlist = Netlist(os.path.join(args.views, f"{args.top}.v"), args.top)
    models = {corner: read_liberty(os.path.join(args.views, f"{args.top}_{corner}.lib")) for corner in CORNERS}
    kit = {}
    kit_default = {}
    for entry in args.kit:
        corner, _, path = entry.partition("=")
        library = read_liberty(path)
        kit.setdefault(corner, {}).update(liberty_cells(library))
        if library.number("default_max_capacitance") is not None:
            kit_default[corner] = library.number("default_max_capacitance")
    if set(kit) != set(CORNERS):
        raise Fault(f"kit Liberty given for {' '.join(sorted(kit))}, needed for {' '.join(CORNERS)}")

    ports = sorted(netlist.ports, key=port_key)
    if set(ports) != set(lef_pins):
        faults.append(f"netlist and LEF differ: netlist alone {sorted(set(ports) - set(lef_pins))[:5]}, "
                      f"LEF alone {sorted(set(lef_pins) - set(ports))[:5]}")
    groups = collections.OrderedDict((name, []) for name, _ in GROUPS)
    for port in ports:
        groups[group_of(port)].append(port)

    # PINS IN THE TIMING MODELS
    capacitance = {}
    transition = {}
    resistance = {}
    model_max_cap = {}
    for corner, library in models.items():
        cells = liberty_cells(library)
        if args.top not in cells:
            raise Fault(f"the {corner} model has no cell {args.top}")
        pins = cell_pins(cells[args.top])
        for port in ports:
            pin = pins.get(port)
            if pin is None or pin.kind != "pin":
                faults.append(f"{corner} model: no pin {port}")
                continue
            direction = pin.attributes.get("direction", [None])[0]
            if direction != netlist.ports[port]:
                faults.append(f"{corner} model: {port} is {direction}, the netlist has {netlist.ports[port]}")
                continue
            if direction == "input":
                capacitance[(port, corner)] = pin_capacitance(pin)
                continue
            slews = []
            slopes = []
            for timing in pin.children("timing"):
                for table in timing.groups:
                    if table.kind in ("rise_transition", "fall_transition"):
                        slews.append(at_load(library, table, args.load_ff / 1000))
                    elif table.kind in ("cell_rise", "cell_fall"):
                        slopes.append(drive_resistance(library, table, args.load_ff / 1000))
            if not slews or not slopes:
                faults.append(f"{corner} model: output {port} has no delay or transition table")
                continue
            transition[(port, corner)] = max(slews)
            resistance[(port, corner)] = max(slopes)
            if pin.number("max_capacitance") is None:
                faults.append(f"{corner} model: output {port} has no max_capacitance")
            else:
                model_max_cap[(port, corner)] = pin.number("max_capacitance")

    # PORT CELLS IN THE NETLIST
    drivers = {}
    loads = {}
    for port in ports:
        if netlist.ports[port] != "output":
            loads[port] = sorted(cell for _, cell, _ in netlist.port_net(port)[0])
            continue
        connections, others = netlist.port_net(port)
        sources = []
        for instance, cell, pin in connections:
            library_cell = kit["slow"].get(cell)
            if library_cell is None:
                faults.append(f"{port}: {instance} is a {cell}, which the kit's Liberty lacks")
                continue
            library_pin = cell_pins(library_cell).get(pin)
            if library_pin is None:
                faults.append(f"{port}: {cell} has no pin {pin}")
                continue
            if library_pin.attributes.get("direction", [None])[0] == "output":
                sources.append((instance, cell, pin))
        if len(sources) != 1 or others:
            faults.append(f"{port}: {len(sources)} drivers in the netlist" + (f", shares its net with {others}" if others else ""))
            continue
        instance, cell, pin = sources[0]
        limits = {}
        for corner in CORNERS:
            limit = cell_pins(kit[corner][cell])[pin].number("max_capacitance")
            if limit is None:
                limit = kit_default.get(corner)
            if limit is None:
                faults.append(f"{port}: {cell} {pin} has no max_capacitance at {corner}")
            limits[corner] = limit
        drivers[port] = {"instance": instance, "cell": cell, "pin": pin, "max_cap": limits}

    # ANTENNA FIGURES OF THE LEF VIEW
    antenna = {}
    for port in ports:
        pin = lef_pins.get(port)
        if pin is None:
            continue
        if pin["unread"]:
            faults.append(f"LEF pin {port}: unread lines {pin['unread'][:2]}")
        # The abstract leaves out the partial metal area of a pin whose net leaves the pin
        # shape through a via at once, so a missing one counts as zero.
        area_key = "ANTENNAGATEAREA" if netlist.ports[port] == "input" else "ANTENNADIFFAREA"
        if not pin["antenna"].get(area_key):
            faults.append(f"LEF pin {port}: no {area_key}")
            continue
        cars = [value for _, value in pin["antenna"].get("ANTENNAMAXAREACAR", [])]
        if netlist.ports[port] == "input" and not cars:
            faults.append(f"LEF pin {port}: no ANTENNAMAXAREACAR")
            continue
        antenna[port] = {"area": antenna_total(pin, area_key),
                         "metal": antenna_total(pin, "ANTENNAPARTIALMETALAREA"),
                         "cut": antenna_total(pin, "ANTENNAPARTIALCUTAREA"),
                         "car": max(cars) if cars else None}

    # PORT SLACKS OF THE SIGN-OFF
    timing = {}
    explained = {}
    for mode in MODES:
        corners = signoff_corners(report, mode)
        missing = [corner for corner in JUDGED if corner not in corners]
        if missing:
            raise Fault(f"report.json has no {mode} figures at {' '.join(missing)}")
        audit = audit_path(args.signoff, mode)
        audit_rows = read_table(audit)
        timed = timed_ports(audit_rows, audit)
        for corner in JUDGED:
            path = os.path.join(args.signoff, "timing", mode, corners[corner], "sta.tsv")
            rows = read_table(path)
            signoff_ports, slacks, worst = port_slacks(rows, path)
            falses = hold_false_ports(rows)
            for side, _ in SIDES:
                figure = report["figures"].get(f"{'setup' if side == 'max' else 'hold'}_slack_{mode}_{corners[corner]}_ns")
                if figure is None or abs(figure - worst[side]) > 1e-6:
                    faults.append(f"{path}: worst {side} {worst[side]} is not the report's {figure}")
            for port in ports:
                facts = signoff_ports.get(port)
                if facts is None:
                    faults.append(f"{mode} {corner}: the sign-off lists no port {port}")
                    continue
                for side, _ in SIDES:
                    key = (port, side)
                    if key in slacks:
                        timing[(port, mode, corner, side)] = slacks[key]
                        continue
                    if any(entry[0] == side for entry in timed.get(port, ())):
                        reason = "shadowed"
                    elif facts["clock"]:
                        reason = "clock"
                    elif facts["constant"]:
                        reason = "constant"
                    elif side == "min" and port in falses:
                        reason = "no hold check"
                    else:
                        faults.append(f"{mode} {corner} {side}: port {port} has no path and no reason for none")
                        continue
                    explained[(port, mode, corner, side)] = reason
    return {"report": report, "groups": groups, "netlist": netlist, "capacitance": capacitance,
            "transition": transition, "resistance": resistance, "model_max_cap": model_max_cap,
            "drivers": drivers, "loads": loads, "antenna": antenna, "timing": timing, "explained": explained, "faults": faults}


def worst_of(entries):
    entries = [entry for entry in entries if entry[0] is not None]
    return min(entries) if entries else (None, None)


def largest_of(entries):
    entries = [entry for entry in entries if entry[0] is not None]
    return max(entries) if entries else (None, None)


def summarize(data, args):
    rows = []

    def add(group, quantity, mode, corner, value, unit, port, note=""):
        rows.append({"group": group, "quantity": quantity, "mode": mode, "corner": corner,
                     "value": "" if value is None else f"{value:.4f}", "unit": unit, "port": port or "", "note": note})

    for group, ports in data["groups"].items():
        inputs = [port for port in ports if data["netlist"].ports[port] == "input"]
        outputs = [port for port in ports if data["netlist"].ports[port] == "output"]
        rows.append({"group": group, "quantity": "ports", "mode": "", "corner": "", "value": str(len(ports)),
                     "unit": "count", "port": "", "note": f"{len(inputs)} in, {len(outputs)} out"})
        for corner in CORNERS:
            value, port = largest_of([(data["capacitance"].get((port, corner)), port) for port in inputs])
            add(group, "input_capacitance_max", "", corner, None if value is None else value * 1000, "fF", port)
        cells = collections.Counter(" + ".join(data["loads"][port]) or "none" for port in inputs)
        if inputs:
            add(group, "input_load", "", "", None, "cell", "",
                " ".join(f"{cell} x{count}" for cell, count in sorted(cells.items())))
        if outputs:
            cells = collections.Counter(data["drivers"][port]["cell"] for port in outputs if port in data["drivers"])
            add(group, "output_driver", "", "", None, "cell", "",
                " ".join(f"{cell} x{count}" for cell, count in sorted(cells.items())))
            for corner in CORNERS:
                value, port = worst_of([(data["drivers"][port]["max_cap"][corner], port)
                                        for port in outputs if port in data["drivers"]])
                add(group, "driver_max_capacitance_min", "", corner, None if value is None else value * 1000, "fF", port)
                value, port = largest_of([(data["transition"].get((port, corner)), port) for port in outputs])
                add(group, f"model_transition_at_{args.load_ff:g}fF_max", "", corner, value, "ns", port)
                value, port = largest_of([(data["resistance"].get((port, corner)), port) for port in outputs])
                add(group, "model_drive_resistance_max", "", corner, value, "kohm", port)
        value, port = worst_of([(data["antenna"][port]["area"], port) for port in inputs if port in data["antenna"]])
        if inputs:
            add(group, "antenna_gate_area_min", "", "", value, "um2", port)
            value, port = largest_of([(data["antenna"][port]["car"], port) for port in inputs if port in data["antenna"]])
            add(group, "antenna_max_area_car_max", "", "", value, "ratio", port)
        if outputs:
            value, port = worst_of([(data["antenna"][port]["area"], port) for port in outputs if port in data["antenna"]])
            add(group, "antenna_diff_area_min", "", "", value, "um2", port)
        value, port = largest_of([(data["antenna"][port]["metal"], port) for port in ports if port in data["antenna"]])
        add(group, "antenna_partial_metal_area_max", "", "", value, "um2", port)
        for mode in MODES:
            for corner in JUDGED:
                for side, word in SIDES:
                    found = [(data["timing"][(port, mode, corner, side)][0], port) for port in ports
                             if (port, mode, corner, side) in data["timing"]]
                    reasons = collections.Counter(data["explained"][(port, mode, corner, side)] for port in ports
                                                  if (port, mode, corner, side) in data["explained"])
                    value, port = worst_of(found)
                    note = f"{len(found)} of {len(ports)} ports with a figure"
                    if reasons:
                        note += "; " + ", ".join(f"{count} {reason}" for reason, count in sorted(reasons.items()))
                    add(group, f"{word}_slack_min", mode, corner, value, "ns", port, note)
    return rows


def figure(rows, group, quantity, mode="", corner=""):
    for row in rows:
        if (row["group"], row["quantity"], row["mode"], row["corner"]) == (group, quantity, mode, corner):
            return row
    raise Fault(f"no {quantity} for {group}")


def rst_table(header, body):
    widths = [max(len(str(line[column])) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(word).ljust(width) for word, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(word).ljust(width) for word, width in zip(line, widths)).rstrip() for line in body]
    lines.append(rule)
    return "\n".join(lines)


def show(row, digits=1):
    return "--" if not row["value"] else f"{float(row['value']):.{digits}f}"


def write_rst(rows, data, args, output):
    groups = list(data["groups"])
    report = data["report"]
    commit = views_commit(args)
    output.write(f"Views of {commit} in {args.views}, sign-off {report.get('name')} {report.get('verdict')} "
                 f"in {args.signoff}.\n\n")

    body = []
    for group in groups:
        count = figure(rows, group, "ports")
        cells = [group, count["value"]]
        for corner in CORNERS:
            row = figure(rows, group, "input_capacitance_max", corner=corner)
            cells.append(f"{show(row)} ({row['port']})" if row["value"] else "--")
        body.append(cells)
    output.write("Largest input pin capacitance of each group in the timing models, fF:\n\n")
    output.write(rst_table(["group", "ports", "slow", "typical", "fast"], body) + "\n\n")

    body = []
    for group in groups:
        try:
            driver = figure(rows, group, "output_driver")
        except Fault:
            continue
        body.append([group, driver["note"],
                     " / ".join(show(figure(rows, group, "driver_max_capacitance_min", corner=corner), 0) for corner in CORNERS),
                     " / ".join(show(figure(rows, group, f"model_transition_at_{args.load_ff:g}fF_max", corner=corner), 3)
                                for corner in CORNERS),
                     " / ".join(show(figure(rows, group, "model_drive_resistance_max", corner=corner), 2) for corner in CORNERS)])
    output.write(f"Output drive: the cell that drives each output pin in the netlist, its max_capacitance "
                 f"in the kit's Liberty, and the timing model's worst output transition at {args.load_ff:g} fF "
                 f"and its drive resistance (delay slope against load), at slow / typical / fast:\n\n")
    output.write(rst_table(["group", "driver", "max cap, fF", f"transition at {args.load_ff:g} fF, ns",
                            "drive, kohm"], body) + "\n\n")

    body = []
    for group in groups:
        cells = [group]
        for quantity, digits in (("antenna_gate_area_min", 4), ("antenna_diff_area_min", 4),
                                 ("antenna_partial_metal_area_max", 3), ("antenna_max_area_car_max", 2)):
            try:
                row = figure(rows, group, quantity)
            except Fault:
                cells.append("--")
                continue
            cells.append(f"{show(row, digits)} ({row['port']})")
        body.append(cells)
    output.write("Antenna figures of the LEF view that a chip wire to a pin meets (um2; ratio):\n\n")
    output.write(rst_table(["group", "least gate area", "least diff area", "most partial metal area",
                            "largest ANTENNAMAXAREACAR"], body) + "\n\n")

    body = []
    notes = []
    for mode in MODES:
        for group in groups:
            cells = [group, mode]
            for side, word in SIDES:
                for corner in JUDGED:
                    row = figure(rows, group, f"{word}_slack_min", mode, corner)
                    cells.append(f"{float(row['value']):+.3f}" if row["value"] else "--")
                    if "; " in row["note"]:
                        notes.append((f"{group}, {mode}, {word}", corner, row["note"]))
            row = figure(rows, group, "setup_slack_min", mode, "slow")
            cells.append(row["port"] or "--")
            body.append(cells)
    output.write("Worst port slack of each group in the sign-off, ns. The sign-off lists the worst path of "
                 "every endpoint, so an output's figure is its own and an input's is the worst of the endpoints "
                 "whose worst path starts at it:\n\n")
    output.write(rst_table(["group", "mode", "setup slow", "setup fast", "hold slow", "hold fast",
                            "worst setup port, slow"], body) + "\n\n")
    if notes:
        output.write("Ports with no figure of their own:\n\n")
        merged = collections.OrderedDict()
        for label, corner, note in notes:
            merged.setdefault((label, note), []).append(corner)
        output.write("".join(f"- {label}, {' and '.join(corners)}: {note}\n"
                             for (label, note), corners in merged.items()) + "\n")


# A section of the integration notes, from the same figures
def write_section(rows, data, args, output):
    groups = list(data["groups"])
    commit = views_commit(args)
    loads = collections.Counter()
    drivers = collections.Counter()
    for port, cells in data["loads"].items():
        loads[" + ".join(cells)] += 1
    for port, driver in data["drivers"].items():
        drivers[driver["cell"]] += 1
    text = ["Pin data", "--------", ""]
    text += wrap(f"The figures below are read from the hand-off views of ``{commit}`` by scripts/port_report.py. "
                 f"Every input pin of the block drives "
                 f"{describe(loads)}, and every output is driven by {describe(drivers)}. Pin capacitance is "
                 f"the largest of each group in the Liberty model of each corner, which lumps the wire from the pin "
                 f"to its first cell into the pin.")
    body = []
    for group in groups:
        cells = [group]
        for corner in CORNERS:
            row = figure(rows, group, "input_capacitance_max", corner=corner)
            cells.append(show(row) if row["value"] else "--")
        cells.append(figure(rows, group, "input_capacitance_max", corner="slow")["port"] or "--")
        body.append(cells)
    text += ["", rst_table(["port group", "slow (fF)", "typical (fF)", "fast (fF)", "largest at"], body), ""]

    text += wrap(f"The chip may load each output up to the max_capacitance of its driver in the kit's Liberty. "
                 f"The model's output transition is given at {args.load_ff:g} fF, the load of the block's own "
                 f"constraints, and its drive as the slope of delay against load there.")
    body = []
    for group in groups:
        try:
            driver = figure(rows, group, "output_driver")
        except Fault:
            continue
        body.append([group, driver["note"].replace(" x", " x "),
                     " / ".join(show(figure(rows, group, "driver_max_capacitance_min", corner=corner), 0) for corner in CORNERS),
                     " / ".join(show(figure(rows, group, f"model_transition_at_{args.load_ff:g}fF_max", corner=corner), 3)
                                for corner in CORNERS),
                     " / ".join(show(figure(rows, group, "model_drive_resistance_max", corner=corner), 2)
                                for corner in CORNERS)])
    text += ["", rst_table(["port group", "driver", "max load (fF)", "transition (ns)", "drive (kohm)"], body), ""]
    text += wrap("Load, transition and drive are given at the slow, typical and fast corners in that order.")

    text += [""] + wrap("A chip wire that reaches a pin is judged with the pin's antenna figures in the LEF. For each "
                        "layer from the pin's own upward, the partial metal area is the block's metal on that layer "
                        "that joins the pin through that layer or lower ones, without the pin shape. The chip's "
                        "ratio on a layer is its own wire's area plus that figure, over the gate area. The table "
                        "gives the worst pin of each group: the least gate and diffusion area, the largest partial "
                        "metal area of a pin summed over its layers, and the largest cumulative area ratio inside "
                        "the block.")
    body = []
    for group in groups:
        cells = [group]
        for quantity, digits in (("antenna_gate_area_min", 4), ("antenna_diff_area_min", 4),
                                 ("antenna_partial_metal_area_max", 3), ("antenna_max_area_car_max", 1)):
            try:
                row = figure(rows, group, quantity)
            except Fault:
                cells.append("--")
                continue
            cells.append(show(row, digits))
        body.append(cells)
    text += ["", rst_table(["port group", "gate (um2)", "diffusion (um2)", "partial metal (um2)",
                            "ANTENNAMAXAREACAR"], body), ""]
    output.write("\n".join(text) + "\n")


def describe(counter):
    return ", ".join(f"{cell} ({count})" for cell, count in counter.most_common())


def wrap(paragraph, width=90):
    lines = []
    line = ""
    for word in paragraph.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line] if line else lines


def views_commit(args):
    manifest = os.path.join(args.views, "manifest.txt")
    if not os.path.isfile(manifest):
        return "no manifest"
    with open(manifest) as lines:
        return next((line.split()[1][:7] for line in lines if line.startswith("commit ")), "no commit")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder with the LEF, Liberty and netlist views")
    parser.add_argument("--signoff", required=True, help="the top's sign-off folder: report.json and timing/")
    parser.add_argument("--kit", nargs="+", required=True, metavar="CORNER=LIBERTY",
                        help="the kit's cell Liberty of each corner, for the output drivers")
    parser.add_argument("--top", default="nazca_ppc")
    parser.add_argument("--load-ff", type=float, default=20.0, help="output load for the model's transition")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--section", help="also write a section of the integration notes")
    args = parser.parse_args()
    try:
        data = collect(args)
        rows = summarize(data, args)
    except (Fault, OSError, KeyError, ValueError, IndexError) as error:
        sys.exit(f"port_report: FAIL: {error}")
    # A table with a port left out would read as complete, so none is written then.
    if data["faults"]:
        for path in (args.rst, args.csv, args.section):
            if path and os.path.exists(path):
                os.remove(path)
        for fault in data["faults"][:30]:
            print(f"port_report: {fault}", file=sys.stderr)
        sys.exit(f"port_report: FAIL: {len(data['faults'])} ports or figures not found")
    with open(args.csv, "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    with open(args.rst, "w") as output:
        write_rst(rows, data, args, output)
    if args.section:
        with open(args.section, "w") as output:
            write_section(rows, data, args, output)
    print(f"port_report: {sum(len(ports) for ports in data['groups'].values())} ports in {len(data['groups'])} groups, "
          f"written to {args.rst} and {args.csv}")


if __name__ == "__main__":
    main()
