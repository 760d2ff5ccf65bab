#!/usr/bin/env python3
"""Fan-in cones of the changed points, from the netlist of the patched RTL, as a Tcl edit list.

usage: eco_cone.py NETLIST TOP OUT.tcl --lef LEF... --points FILE [--prefix P]

FILE holds a point a line, 'register INSTANCE/PIN' or 'output PORT', and comments after '#'.

The cone of a point runs back from it through combinational cells and stops at registers, clock gates,
macros and input ports. Its cells are copied under new names; its leaves are named by the register or
macro pin, or the port, that drives them, and the layout script finds those in the database.
"""
import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TOKEN = re.compile(r"\\\S+|\d+'[bhd][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\[\d+(?::\d+)?\]|[().,;{}]")


def fail(message):
    sys.exit(f"eco_cone: {message}")


def read_lef_pins(paths):
    """Direction of every pin of every cell, from the LEF files."""
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not directions:
        fail("no cells in the LEF files")
    return directions


def bus_pin_name(base, index):
    return f"{base}[{index}]"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Modules of a flat gate-level netlist: ports with directions, and instances with pin to net maps."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    count = len(tokens)
    while position < count:
        if tokens[position] != "module":
            fail(f"unexpected '{tokens[position]}' outside a module")
        module = Module(clean(tokens[position + 1]))
        modules[module.name] = module
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire"):
                width = 1
                names = statement[1:]
                if names and names[0].startswith("["):
                    high, low = (int(value) for value in names[0][1:-1].split(":"))
                    width = high - low + 1
                    names = names[1:]
                for name in names:
                    if name == ",":
                        continue
                    name = clean(name)
                    if keyword != "wire":
                        module.directions[name] = keyword
                        module.widths[name] = width
                continue
            if keyword == "assign":
                fail(f"assign statements are not read ({' '.join(statement)})")
            master, name = statement[0], clean(statement[1])
            if statement[2] != "(" or statement[-1] != ")":
                fail(f"instance {name} of {master} not read")
            pins = {}
            body = statement[3:-1]
            index = 0
            while index < len(body):
                if body[index] == ",":
                    index += 1
                    continue
                if body[index] != ".":
                    fail(f"instance {name}: pin list not read near '{body[index]}'")
                pin = body[index + 1]
                if body[index + 2] != "(":
                    fail(f"instance {name}: pin {pin} not read")
                close = body.index(")", index + 2)
                value = body[index + 3:close]
                index = close + 1
                if not value:
                    continue
                if value[0] == "{":
                    nets = [clean(item) for item in value[1:-1] if item != ","]
                    for bit, net in enumerate(reversed(nets)):
                        pins[bus_pin_name(pin, bit)] = net
                elif len(value) == 1:
                    pins[pin] = clean(value[0])
                else:
                    fail(f"instance {name}: connection of {pin} not read: {' '.join(value)}")
            module.instances.append((master, name, pins))
        position += 1
    return modules


def flatten(modules, top, directions):
    """Flat list of leaf instances named as in the layout database (hierarchy joined by '/')."""
    flat = []

    def walk(module, prefix, netmap):
        for master, name, pins in module.instances:
            if master in modules:
                child = modules[master]
                child_map = {}
                for pin, net in pins.items():
                    child_map[pin] = netmap(net)
                local = {}

                def child_net(net, child_map=child_map, prefix=prefix + name + "/", local=local):
                    if net in child_map:
                        return child_map[net]
                    return local.setdefault(net, prefix + net)
                walk(child, prefix + name + "/", child_net)
            else:
                if master not in directions:
                    fail(f"{master} of {prefix + name} is in no LEF")
                flat.append((master, prefix + name, {pin: netmap(net) for pin, net in pins.items()}))

    walk(modules[top], "", lambda net: net)
    return flat


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--points", required=True)
    parser.add_argument("--prefix", default="eco_")
    options = parser.parse_args()

    directions = read_lef_pins(options.lef)
    modules = read_netlist(options.netlist)
    if options.top not in modules:
        fail(f"no module {options.top}")
    top = modules[options.top]
    cells = flatten(modules, options.top, directions)

    drivers = {}
    by_name = {}
    for master, name, pins in cells:
        by_name[name] = (master, pins)
        for pin, net in pins.items():
            base = pin.split("[")[0]
            direction = directions[master].get(pin, directions[master].get(base))
            if direction is None:
                fail(f"{name}: pin {pin} not in the LEF of {master}")
            if direction == "OUTPUT":
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (name, pin)
    inputs = {name for name, direction in top.directions.items() if direction == "input"}

    def port_bits(name):
        width = top.widths[name]
        return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]

    input_nets = {bit for name in inputs for bit in port_bits(name)}

    # Cones
    cone = {}
    leaves = {}
    points = []
    for line in open(options.points):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 2:
            fail(f"{options.points}: line not read: {line.strip()}")
        points.append(words)
    if not points:
        fail(f"{options.points} names no point")
    roots = []
    for kind, where in points:
        point = f"{kind} {where}"
        if kind == "register":
            instance, _, pin = where.rpartition("/")
            if instance not in by_name or pin not in by_name[instance][1]:
                fail(f"no register pin {where}")
            root = by_name[instance][1][pin]
        elif kind == "output":
            if top.directions.get(where.split("[")[0]) != "output":
                fail(f"no output port {where}")
            root = where
        else:
            fail(f"point {point}: 'register INSTANCE/PIN' or 'output PORT' expected")
        roots.append((kind, where, root))
        pending = [root]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in input_nets:
                leaves[net] = ("port", net)
                continue
            if re.fullmatch(r"\d+'[bh][01]", net):
                leaves[net] = ("const", net[-1])
                continue
            if net not in drivers:
                fail(f"net {net} in the cone of {point} has no driver")
            name, pin = drivers[net]
            master, pins = by_name[name]
            if SEQUENTIAL.match(master) or master.startswith("fakeram"):
                leaves[net] = ("instance", name, pin)
                continue
            cone[name] = (master, pins)
            for input_pin, input_net in pins.items():
                if directions[master].get(input_pin) == "INPUT":
                    pending.append(input_net)

    # Net keys: a leaf's identity, or a new net for each cone output
    def key(net):
        if net in leaves:
            return leaves[net]
        return ("new", net)

    with open(options.out, "w") as out:
        out.write(f"# generated by eco/eco_cone.py from {options.netlist}: {len(cone)} cells, {len(leaves)} leaves\n")
        out.write("set eco_points {\n")
        for kind, where, root in roots:
            out.write(f"  {{{kind} {{{where}}} {{{' '.join(key(root))}}}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name in sorted(cone):
            master, pins = cone[name]
            connections = " ".join(f"{{{pin}}} {{{' '.join(key(net))}}}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{{{options.prefix}{name}}} {master} {{{connections}}}}}\n")
        out.write("}\n")
    print(f"eco_cone: {len(cone)} cells, {len(leaves)} leaves, {len(roots)} points")


if __name__ == "__main__":
    main()
