#!/usr/bin/env python3
"""Trace the scan chains of routed netlists and write their lengths for the shift testbench."""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")
SYNC_FIRST_STAGES = ["*sync.stage1*", "*reset.stage1*"]
SPARE_FLOPS = "spare*"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}         # name -> (direction, msb, lsb)
        self.instances = []     # (master, name, {pin: [bit nets]})
        self.wires = {}         # name -> (msb, lsb)


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, word, number, other = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", other)


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ("sym", ";"):
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def bit_range(statement, index):
    """A [msb:lsb] at index, or None; returns (range, next index)."""
    if index < len(statement) and statement[index] == ("sym", "["):
        msb = int(statement[index + 1][1])
        lsb = int(statement[index + 3][1])
        return (msb, lsb), index + 5
    return None, index


def expand(name, declared):
    if declared is None:
        return [name]
    msb, lsb = declared
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def parse_expression(items, module):
    """Bit nets of a connection, most significant first."""
    nets = []
    index = 0
    while index < len(items):
        kind, value = items[index]
        if kind == "id":
            if index + 1 < len(items) and items[index + 1] == ("sym", "["):
                nets.append(f"{value}[{items[index + 2][1]}]")
                index += 4
                continue
            declared = module.wires.get(value)
            if value in module.ports and module.ports[value][1] is not None:
                declared = module.ports[value][1:]
            nets.extend(expand(value, declared))
        elif kind == "num":
            nets.append("constant:" + value)
        index += 1
    return nets


def parse_netlist(path):
    modules = {}
    module = None
    for statement in statements(Path(path).read_text()):
        while statement and statement[0] == ("id", "endmodule"):
            module = None
            statement = statement[1:]
        if not statement:
            continue
        head = statement[0][1]
        if head == "module":
            module = Module(statement[1][1])
            modules[module.name] = module
            continue
        if module is None:
            continue
        if head in ("input", "output", "inout"):
            declared, index = bit_range(statement, 1)
            for kind, value in statement[index:]:
                if kind == "id":
                    module.ports[value] = (head, *(declared or (None, None)))
            continue
        if head in ("wire", "reg", "supply0", "supply1", "tri"):
            declared, index = bit_range(statement, 1)
            for kind, value in statement[index:]:
                if kind == "id":
                    module.wires[value] = declared
            continue
        if head == "assign":
            raise SystemExit(f"SCAN CHAINS FAIL: {path} has assign statements, which the trace does not follow")
        if len(statement) > 2 and statement[0][0] == "id" and statement[1][0] == "id" \
                and statement[2] == ("sym", "("):
            master, name = statement[0][1], statement[1][1]
            pins = {}
            index = 3
            while index < len(statement):
                if statement[index] == ("sym", ".") and statement[index + 1][0] == "id":
                    pin = statement[index + 1][1]
                    depth = 0
                    start = index + 3
                    index = start
                    while True:
                        token = statement[index]
                        if token == ("sym", "("):
                            depth += 1
                        elif token == ("sym", ")"):
                            if depth == 0:
                                break
                            depth -= 1
                        index += 1
                    pins[pin] = parse_expression(statement[start:index], module)
                index += 1
            module.instances.append((master, name, pins))
    return modules


def parse_cell_models(paths):
    """Pin directions of every cell model, and which cells pass one input straight through."""
    cells = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)endmodule", text, flags=re.S | re.M):
            name, body = match.group(1), match.group(2)
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                           body, flags=re.M):
                for pin in declaration.group(3).split(","):
                    directions[pin.strip()] = declaration.group(1)
            function = re.sub(r"specify.*?endspecify", "", body, flags=re.S)
            primitives = re.findall(r"^\s*(\w+)\s*\(", function, flags=re.M)
            inputs = [pin for pin, direction in directions.items() if direction == "input"]
            outputs = [pin for pin, direction in directions.items() if direction == "output"]
            through = None
            if len(inputs) == 1 and len(outputs) == 1 and primitives in (["buf"], ["not"]):
                through = (inputs[0], primitives[0] == "not")
            cells[name] = {"directions": directions, "through": through}
    return cells


class Level:
    """One module's drivers, with the cell and block views it instantiates."""

    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.drivers = {}
        self.instances = {}
        self.shorts = []
        for port, (direction, msb, lsb) in module.ports.items():
            if direction == "input":
                for net in expand(port, None if msb is None else (msb, lsb)):
                    self.drivers[net] = ("port", net, None)
        for master, name, pins in module.instances:
            self.instances[name] = (master, pins)
            for pin, nets in pins.items():
                direction = self.direction(master, pin)
                if direction != "output":
                    continue
                width = len(nets)
                for offset, net in enumerate(nets):
                    if net in self.drivers:
                        self.shorts.append(net)
                    bit = f"{pin}[{width - 1 - offset}]" if master in self.blocks and width > 1 else pin
                    self.drivers[net] = ("inst", name, bit)

    def direction(self, master, pin):
        if master in self.blocks:
            return self.blocks[master].module.ports[pin][0]
        if master in self.cells:
            return self.cells[master]["directions"].get(pin)
        raise SystemExit(f"SCAN CHAINS FAIL: no model for cell {master}")

    def pin_net(self, instance, pin):
        master, pins = self.instances[instance]
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if bit and master in self.blocks:
            nets = pins.get(bit.group(1), [])
            width = len(nets)
            position = width - 1 - int(bit.group(2))
            return nets[position] if 0 <= position < width else None
        nets = pins.get(pin)
        return nets[0] if nets else None

    def source(self, net, through_gates):
        """Port that drives net through buffers and inverters (and clock gates), with parity."""
        inverted = False
        for _ in range(256):
            driver = self.drivers.get(net)
            if driver is None:
                return (net.replace("constant:", "constant ") if net else "an open pin"), inverted
            kind, name, pin = driver
            if kind == "port":
                return name, inverted
            master, _ = self.instances[name]
            through = self.cells.get(master, {}).get("through")
            if through:
                net = self.pin_net(name, through[0])
                inverted ^= through[1]
            elif through_gates and "GCLK" in self.cells.get(master, {}).get("directions", {}):
                net = self.pin_net(name, "CLK")
            elif master in self.blocks:
                return f"{name}/{pin}", inverted
            else:
                return f"{name} ({master})", inverted
        return "a path of more than 256 cells", inverted

    def scan_flops(self):
        return [name for name, (master, _) in self.instances.items()
                if master in self.cells and "SCD" in self.cells[master]["directions"]]


def trace_chain(level, chain, chains_of):
    """Walk back from scan_out[chain] to a scan_in pin; raises ValueError where the chain breaks.

    The walk passes buffers, inverters and delay cells, goes from a scan flop's Q to its
    SCD, and crosses a hardened block through that block's own chain. Positions run from
    scan_out back to scan_in, each the reset value of its flop as seen at scan_out (None
    where the flop has no reset).
    """
    net = f"scan_out[{chain}]"
    if level.drivers.get(net) is None:
        raise ValueError(f"scan_out[{chain}] has no driver")
    flops = []
    segments = []
    positions = []
    inverted = False
    seen = set()
    while True:
        driver = level.drivers.get(net)
        if driver is None:
            raise ValueError(f"net {net} has no driver after {len(positions)} flops")
        kind, name, pin = driver
        if kind == "port":
            start = name
            break
        if name in seen:
            raise ValueError(f"chain loops at {name}")
        seen.add(name)
        master, _ = level.instances[name]
        model = level.cells.get(master, {})
        if model.get("through"):
            net = level.pin_net(name, model["through"][0])
            inverted ^= model["through"][1]
        elif "SCD" in model.get("directions", {}) and pin == "Q":
            flops.append(name)
            reset, _ = level.source(level.pin_net(name, "RESET_B"), False)
            held = "tiehi" in reset or reset == "constant 1'b1"
            positions.append(None if held else int(inverted))
            net = level.pin_net(name, "SCD")
        elif master in level.blocks and re.fullmatch(r"scan_out\[\d+\]", pin):
            inner = int(pin[9:-1])
            if inner not in chains_of.get(master, {}):
                raise ValueError(f"chain {inner} of {master} could not be traced, so {name} breaks the chain")
            block_chain = chains_of[master][inner]
            segments.append((name, inner, block_chain["length"]))
            positions.extend(None if value is None else value ^ int(inverted)
                             for value in block_chain["positions"])
            inverted ^= block_chain["inverted"]
            net = level.pin_net(name, f"scan_in[{inner}]")
        else:
            raise ValueError(f"chain breaks at {name} ({master}) pin {pin} after {len(positions)} flops")
        if net is None:
            raise ValueError(f"the scan input of {name} is open, {len(positions)} flops from scan_out")
    flops.reverse()
    segments.reverse()
    return {"start": start, "flops": flops, "segments": segments, "length": len(positions),
            "inverted": inverted, "positions": positions}


def read_stitch_log(path):
    entries = {}
    pattern = re.compile(r"scan stitch: chain (\d+) holds (\d+) flops, (\S+) to (\S+)")
    for line in Path(path).read_text(errors="replace").splitlines():
        match = pattern.search(line)
        if match:
            entries[int(match.group(1))] = (int(match.group(2)), match.group(3).replace("\\", ""),
                                            match.group(4).replace("\\", ""))
    return entries


def check_level(level, chains_of, stitch_log, faults, report):
    name = level.module.name
    scan_in = level.module.ports.get("scan_in")
    if scan_in is None or scan_in[1] is None:
        faults.append(f"{name}: no scan_in bus")
        return {}
    count = scan_in[1] - scan_in[2] + 1
    for net in level.shorts:
        faults.append(f"{name}: net {net} has more than one driver")
    chains = {}
    for chain in range(count):
        try:
            chains[chain] = trace_chain(level, chain, chains_of)
        except ValueError as error:
            faults.append(f"{name} chain {chain}: {error}")
            continue
        if chains[chain]["start"] != f"scan_in[{chain}]":
            faults.append(f"{name} chain {chain}: scan_out[{chain}] is reached from {chains[chain]['start']}")

    # every scan flop on exactly one chain
    owner = {}
    for chain, entry in chains.items():
        for flop in entry["flops"]:
            if flop in owner:
                faults.append(f"{name}: {flop} lies on chains {owner[flop]} and {chain}")
            owner[flop] = chain
    missing = [flop for flop in level.scan_flops() if flop not in owner]
    if missing:
        faults.append(f"{name}: {len(missing)} scan flops on no chain, first {missing[0]}")

    # only the spare flops stay outside scan
    plain = [instance for instance, (master, _) in level.instances.items()
             if {"CLK", "Q"} <= set(level.cells.get(master, {}).get("directions", {}))
             and "SCD" not in level.cells[master]["directions"]]
    unscanned = [instance for instance in plain if not fnmatch.fnmatch(instance, SPARE_FLOPS)]
    if unscanned:
        faults.append(f"{name}: {len(unscanned)} flops without scan, first {unscanned[0]}")
    report.append(f"{name}: {len(owner)} scan flops on {len(chains)} chains, {len(plain) - len(unscanned)} spare flops outside scan")

    # scan enable, clock domain and last flop of each chain
    for chain, entry in chains.items():
        domains = set()
        for flop in entry["flops"]:
            enable, inverted = level.source(level.pin_net(flop, "SCE"), False)
            if enable != "scan_en" or inverted:
                faults.append(f"{name} chain {chain}: SCE of {flop} comes from {enable}")
            clock, _ = level.source(level.pin_net(flop, "CLK"), True)
            domains.add(clock)
        for instance, _, _ in entry["segments"]:
            clock, _ = level.source(level.pin_net(instance, "core_clk"), True)
            domains.add(clock)
            for control in ("scan_en", "test_mode"):
                source, inverted = level.source(level.pin_net(instance, control), False)
                if source != control or inverted:
                    faults.append(f"{name} chain {chain}: {control} of {instance} comes from {source}")
        entry["domains"] = sorted(str(domain) for domain in domains)
        if len(domains) != 1:
            faults.append(f"{name} chain {chain}: flops of several clocks {entry['domains']}")
        if entry["flops"] and not entry["segments"]:
            last = entry["flops"][-1]
            if any(fnmatch.fnmatch(last, pattern) for pattern in SYNC_FIRST_STAGES):
                faults.append(f"{name} chain {chain}: ends on synchronizer first stage {last}")

    # clock gates open in shift
    for instance, (master, _) in level.instances.items():
        directions = level.cells.get(master, {}).get("directions", {})
        if "GCLK" in directions and "SCE" in directions:
            enable, inverted = level.source(level.pin_net(instance, "SCE"), False)
            if enable != "scan_en" or inverted:
                faults.append(f"{name}: clock gate {instance} takes its test enable from {enable}")

    # against the stitch log
    if stitch_log is None:
        faults.append(f"{name}: no stitch log given")
        stitch_log = {}
    for chain, entry in chains.items():
        if not entry["segments"] and chain not in stitch_log:
            faults.append(f"{name} chain {chain}: missing from the stitch log")
    for chain, (logged, first, last) in sorted(stitch_log.items()):
        entry = chains.get(chain)
        if entry is None:
            faults.append(f"{name}: chain {chain} of the stitch log could not be traced")
            continue
        if entry["segments"]:
            faults.append(f"{name} chain {chain}: logged as stitched here but passes through a block")
            continue
        if logged != entry["length"]:
            faults.append(f"{name} chain {chain}: {entry['length']} flops traced, {logged} in the stitch log")
        elif (entry["flops"][0], entry["flops"][-1]) != (first, last):
            faults.append(f"{name} chain {chain}: runs {entry['flops'][0]} to {entry['flops'][-1]}, "
                          f"the stitch log says {first} to {last}")

    for chain, entry in sorted(chains.items()):
        if entry["segments"]:
            path = " + ".join(f"{instance}/{inner}" for instance, inner, _ in entry["segments"])
            local = len(entry["flops"])
            detail = f"through {path}" + (f" and {local} flops here" if local else "")
        else:
            detail = f"{entry['flops'][0]} to {entry['flops'][-1]}" if entry["flops"] else "no flops"
        report.append(f"{name} chain {chain:2d}: {entry['length']:5d} flops, "
                      f"{sum(value is not None for value in entry['positions'])} with reset, "
                      f"{'inverting' if entry['inverted'] else 'in phase'}, clock {','.join(entry['domains'])}, {detail}")
    return chains


def vector(bits):
    """Hex literal of a bit list, bit 0 first in the list."""
    value = sum(1 << index for index, bit in enumerate(bits) if bit)
    return f"{len(bits)}'h{value:x}"


def write_package(path, design, source, chains, count):
    longest = max(chains[chain]["length"] for chain in range(count))
    lengths = ", ".join(str(chains[chain]["length"]) for chain in range(count))
    inverted = ", ".join("1'b1" if chains[chain]["inverted"] else "1'b0" for chain in range(count))
    known = []
    value = []
    for chain in range(count):
        positions = chains[chain]["positions"] + [None] * (longest - chains[chain]["length"])
        known.append(vector([position is not None for position in positions]))
        value.append(vector([position == 1 for position in positions]))
    separator = ",\n        "
    text = f"""// Generated by tests/scan/scan_chains.py from {source}; do not edit.
`timescale 1ns/1ps
package scan_chains_pkg;
    localparam string DESIGN = "{design}";
    localparam bit PARTITION = 1'b{int(design == "ppc_partition")};
    localparam int CHAINS = {count};
    localparam int LONGEST = {longest};
    localparam int LENGTH [CHAINS] = '{{{lengths}}};
    localparam bit INVERTED [CHAINS] = '{{{inverted}}};
    // value at scan_out in the first shift cycles after reset, bit t for cycle t
    localparam bit [LONGEST-1:0] FLUSH_KNOWN [CHAINS] = '{{
        {separator.join(known)}}};
    localparam bit [LONGEST-1:0] FLUSH_VALUE [CHAINS] = '{{
        {separator.join(value)}}};
endpackage
"""
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="module whose chains are written")
    parser.add_argument("--netlist", action="append", required=True, help="netlist, the top's and each block's")
    parser.add_argument("--stitch-log", action="append", default=[], metavar="MODULE=LOG",
                        help="layout log with the 'scan stitch' lines of a module")
    parser.add_argument("--cells", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--package", required=True, help="SystemVerilog package to write")
    arguments = parser.parse_args()

    modules = {}
    for netlist in arguments.netlist:
        if not Path(netlist).is_file():
            raise SystemExit(f"SCAN CHAINS FAIL: missing netlist {netlist}")
        modules.update(parse_netlist(netlist))
    if arguments.top not in modules:
        raise SystemExit(f"SCAN CHAINS FAIL: no module {arguments.top}")
    cells = parse_cell_models(arguments.cells)
    logs = {}
    for item in arguments.stitch_log:
        module, _, log = item.partition("=")
        if not Path(log).is_file():
            raise SystemExit(f"SCAN CHAINS FAIL: missing stitch log {log}")
        logs[module] = read_stitch_log(log)
        if not logs[module]:
            raise SystemExit(f"SCAN CHAINS FAIL: no scan stitch lines in {log}")

    # blocks first, so that the top can pass through their chains
    faults = []
    report = []
    levels = {}
    chains_of = {}
    order = [name for name in modules if name != arguments.top] + [arguments.top]
    for name in order:
        blocks = {block: levels[block] for block in levels}
        levels[name] = Level(modules[name], cells, blocks)
        chains_of[name] = check_level(levels[name], chains_of, logs.get(name), faults, report)

    for line in report:
        print(line)
    top = chains_of[arguments.top]
    count = modules[arguments.top].ports["scan_in"][1] - modules[arguments.top].ports["scan_in"][2] + 1
    if faults or len(top) != count:
        for fault in faults:
            print(f"fault: {fault}")
        print(f"SCAN CHAINS FAIL: {len(faults)} faults")
        return 1
    write_package(arguments.package, arguments.top, " ".join(arguments.netlist), top, count)
    print(f"SCAN CHAINS PASS: {count} chains of {arguments.top}, "
          f"{sum(entry['length'] for entry in top.values())} flops, longest {max(e['length'] for e in top.values())}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
