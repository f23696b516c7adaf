#!/usr/bin/env python3

import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*?);", re.M | re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.\s*(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
BIT = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(\[(\d+)\])?$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def fail(message):
    sys.exit(f"merged_lvs_netlist: {message}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name, ports, body):
        self.name = name
        self.widths = {}
        for kind, vector, msb, lsb, names in DECLARATION.findall(body):
            for net in names.split(","):
                net = plain(net.strip())
                if net:
                    self.widths[net] = (int(msb), int(lsb)) if vector else None
                    if kind != "wire" and net not in ports:
                        fail(f"{name}: {net} is declared as a port but not listed")
        if re.search(r"^\s*assign\b", body, re.M):
            fail(f"{name}: assign statements are not handled")
        self.pins = []
        for port in ports:
            if port not in self.widths:
                fail(f"{name}: port {port} has no declaration")
            self.pins += self.bits(port)
        self.instances = []
        for master, instance, text in INSTANCE.findall(body):
            if master in KEYWORDS:
                continue
            connections = {plain(pin): self.expression(expression, f"{instance}")
                           for pin, expression in CONNECTION.findall(text)}
            self.instances.append((plain(instance), master, connections))

    def bits(self, net):
        width = self.widths.get(net)
        if width is None:
            return [net]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{net}[{index}]" for index in range(msb, lsb + step, step)]

    # Bits of a connection, most significant first
    def expression(self, text, where):
        text = text.strip()
        if not text:
            return []
        items = [item.strip() for item in text[1:-1].split(",")] if text.startswith("{") else [text]
        bits = []
        for item in items:
            match = BIT.match(item)
            if not match:
                fail(f"{self.name}/{where}: cannot read the connection {item!r}")
            net = plain(match.group(1))
            if match.group(2):
                bits.append(f"{net}[{match.group(3)}]")
            else:
                bits += self.bits(net)
        return bits


def read_modules(path):
    with open(path) as netlist:
        text = netlist.read()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
        ports = [plain(port.strip()) for port in match.group(2).split(",") if port.strip()]
        modules[match.group(1)] = Module(match.group(1), ports, match.group(3))
    if not modules:
        fail(f"{path} holds no module")
    return modules


# {cell: (pins, text)} for every subcircuit of a CDL file
def read_cdl(path):
    with open(path) as cdl:
        text = re.sub(r"\n\+", " ", cdl.read())
    cells = {}
    for match in re.finditer(r"^\.SUBCKT\s+(\S+)\s+([^\n]*)\n(.*?)^\.ENDS[^\n]*\n", text, re.M | re.S | re.I):
        cells[match.group(1)] = (match.group(2).split(), match.group(0))
    return cells


def supply(pin):
    for net in ("VDD", "VSS"):
        if pin.startswith(net):
            return net
    return None


def line(words, width=100):
    lines = [""]
    for word in words:
        if lines[-1] and len(lines[-1]) + len(word) + 1 > width:
            lines.append("+")
        lines[-1] += (" " if lines[-1] else "") + word
    return "\n".join(lines)


# Verilog pin bits to CDL pin names: A_DIN with 64 bits gives A_DIN<63> .. A_DIN<0>
def cdl_pins(master, connections, pins, instance):
    nets = {}
    for pin, bits in connections.items():
        if len(bits) == 1 and pin in pins:
            nets[pin] = bits[0]
            continue
        indexed = sorted((int(name[len(pin) + 1:-1]) for name in pins if re.fullmatch(re.escape(pin) + r"<\d+>", name)),
                         reverse=True)
        if len(indexed) != len(bits):
            fail(f"{instance}: {master}/{pin} has {len(indexed)} bits, connected to {len(bits)}")
        nets.update((f"{pin}<{index}>", bit) for index, bit in zip(indexed, bits))
    extra = set(nets) - set(pins)
    if extra:
        fail(f"{instance}: {master} has no pins {sorted(extra)[:3]}")
    return [nets.get(pin) or supply(pin) or f"{instance}/{pin}" for pin in pins]


def module_pins(module, connections, instance):
    nets = {}
    for pin, bits in connections.items():
        names = module.bits(pin)
        if len(names) != len(bits):
            fail(f"{instance}: {module.name}/{pin} has {len(names)} bits, connected to {len(bits)}")
        nets.update(zip(names, bits))
    return [nets.get(pin, f"{instance}/{pin}") for pin in module.pins] + ["VDD", "VSS"]


def write_subcircuit(module, library, modules, output, counts, left_out):
    output.write(line([".SUBCKT", module.name] + module.pins + ["VDD", "VSS"]) + "\n")
    names = {}
    for instance, master, connections in module.instances:
        if left_out and re.fullmatch(left_out, master):
            counts["left out"] = counts.get("left out", 0) + 1
            continue
        if master in modules:
            nets = module_pins(modules[master], connections, instance)
        elif master in library:
            nets = cdl_pins(master, connections, library[master][0], instance)
        else:
            fail(f"{module.name}: no subcircuit for {master}")
        for net in nets:
            previous = names.setdefault(net.upper(), net)
            if previous != net:
                fail(f"{module.name}: nets {previous} and {net} differ only in case, which SPICE does not keep")
        counts[master] = counts.get(master, 0) + 1
        output.write(line([f"X{instance}"] + nets + [master]) + "\n")
    output.write(f".ENDS {module.name}\n\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlists", nargs="+", required=True, help="the top's netlist first")
    parser.add_argument("--cell-cdl", required=True)
    parser.add_argument("--black-box-cdl", nargs="*", default=[], help="subcircuits written with their pins alone")
    parser.add_argument("--leave-out", help="masters without devices that the netlist leaves out (a regular expression)")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    modules = {}
    for path in args.netlists:
        for name, module in read_modules(path).items():
            if name in modules:
                fail(f"module {name} is defined twice")
            modules[name] = module
    if args.top not in modules:
        fail(f"no module {args.top}")

    library = read_cdl(args.cell_cdl)
    boxes = {}
    for path in args.black_box_cdl:
        boxes.update(read_cdl(path))
    library.update(boxes)

    # Children before parents
    order = []

    def visit(name):
        if name in order:
            return
        for _, master, _ in modules[name].instances:
            if master in modules:
                visit(master)
        order.append(name)

    visit(args.top)
    used = {master for name in order for _, master, _ in modules[name].instances
            if master not in modules and not (args.leave_out and re.fullmatch(args.leave_out, master))}

    counts = {}
    with open(args.output, "w") as output:
        output.write(f"* {args.top}: layout-versus-schematic netlist from {' and '.join(args.netlists)}\n\n")
        for cell in sorted(used):
            if cell in boxes:
                output.write(line([".SUBCKT", cell] + boxes[cell][0]) + "\n.ENDS\n\n")
            elif cell in library:
                output.write(library[cell][1] + "\n")
        for name in order:
            write_subcircuit(modules[name], library, modules, output, counts, args.leave_out)

    for name in order:
        module = modules[name]
        print(f"merged_lvs_netlist: {name}: {len(module.pins)} ports and VDD, VSS, {len(module.instances)} instances")
    boxed = sorted(cell for cell in used if cell in boxes)
    print(f"merged_lvs_netlist: {len(used)} library cells, black boxes: {' '.join(boxed) or 'none'}, "
          f"{counts.get('left out', 0)} instances left out")


if __name__ == "__main__":
    main()
