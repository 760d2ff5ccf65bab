#!/usr/bin/env python3
"""Netlist edit of a routed DEF onto spare cells, the router's scratch DEF, and the splice of its routes."""
import argparse
import collections
import os
import re
import sys
import tomllib

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
TECH_LEF = os.path.join(LEF_DIR, "asap7_tech_1x_201209.lef")
CELL_LEFS = [os.path.join(LEF_DIR, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
METALS = [f"M{index}" for index in range(1, 10)]


def fail(message):
    sys.exit(f"def_edit: {message}")


# Technology and cells

def read_tech():
    widths, vias = {}, {}
    layer = via = None
    for line in open(TECH_LEF):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            layer = words[1]
        elif words[0] == "WIDTH" and layer in METALS and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
            via_layer = None
        elif via and words[0] == "LAYER":
            via_layer = words[1]
        elif via and words[0] == "RECT":
            box = [round(float(value) * 1000) for value in words[1:5]]
            vias[via].append((via_layer, box))
        elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
            via = None
        elif words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
    for name in ("VIA12", "VIA23", "VIA34", "VIA45", "VIA56", "VIA67"):
        if name not in vias or len(vias[name]) != 3:
            fail(f"via {name} not read from {TECH_LEF}")
    return widths, vias


def read_cells(masters):
    cells = {}
    for path in CELL_LEFS:
        macro = pin = layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1] if words[1] in masters else None
                if macro:
                    cells[macro] = {"size": None, "pins": collections.defaultdict(list)}
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                cells[macro]["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin:
                box = [round(float(value) * 1000) for value in words[1:5]]
                cells[macro]["pins"][pin].append((layer, box))
            elif words[0] == "END" and words[1:2] == [macro]:
                macro = None
    missing = set(masters) - set(cells)
    if missing:
        fail(f"no LEF for {sorted(missing)}")
    return cells


def place(box, origin, orient, size):
    x0, y0, x1, y1 = box
    width, height = size
    if orient == "N":
        points = (x0, y0, x1, y1)
    elif orient == "FS":
        points = (x0, height - y1, x1, height - y0)
    elif orient == "FN":
        points = (width - x1, y0, width - x0, y1)
    elif orient == "S":
        points = (width - x1, height - y1, width - x0, height - y0)
    else:
        fail(f"orientation {orient} not handled")
    return (points[0] + origin[0], points[1] + origin[1], points[2] + origin[0], points[3] + origin[1])


# DEF

class Def:
    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.section = {}
        for index, line in enumerate(self.lines):
            match = re.match(r"^(COMPONENTS|NETS|SPECIALNETS|END COMPONENTS|END NETS|END SPECIALNETS)\b", line)
            if match:
                self.section[match.group(1)] = index
        for key in ("COMPONENTS", "END COMPONENTS", "NETS", "END NETS", "SPECIALNETS", "END SPECIALNETS"):
            if key not in self.section:
                fail(f"{path}: no {key}")
        self.components = {}
        for line in self.lines[self.section["COMPONENTS"] + 1:self.section["END COMPONENTS"]]:
            match = re.match(r"^\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;$", line)
            if not match:
                fail(f"{path}: component line not read: {line}")
            name, master, x, y, orient = match.groups()
            self.components[unescape(name)] = (master, (int(x), int(y)), orient)
        self.nets = collections.OrderedDict()
        block = []
        for line in self.lines[self.section["NETS"] + 1:self.section["END NETS"]]:
            block.append(line)
            if line.rstrip().endswith(";"):
                net = Net(block)
                self.nets[net.name] = net
                block = []
        if block:
            fail(f"{path}: last net not closed")
        count = int(self.lines[self.section["NETS"]].split()[1])
        if count != len(self.nets):
            fail(f"{path}: NETS says {count}, {len(self.nets)} read")


def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


class Net:
    def __init__(self, block):
        text = " ".join(line.strip() for line in block)
        match = re.match(r"^- (\S+)(.*)$", text)
        if not match:
            fail(f"net not read: {text[:120]}")
        self.raw = match.group(1)
        self.name = unescape(self.raw)
        rest = match.group(2).rstrip()
        if not rest.endswith(";"):
            fail(f"net {self.name} not closed")
        rest = rest[:-1]
        routed = rest.find("+ ROUTED")
        header = rest if routed < 0 else rest[:routed]
        self.pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", header)]
        self.raw_pins = dict(zip(self.pins, re.findall(r"\( (\S+ \S+) \)", header)))
        self.options = re.sub(r"\( \S+ \S+ \)", "", header).split()
        self.elements = []
        if routed >= 0:
            for part in re.split(r"\+ ROUTED | NEW ", rest[routed:])[1:]:
                self.elements.append(parse_element(part.strip(), self.name))
        self.text = block
        self.changed = False

    def write(self):
        if not self.changed:
            return self.text
        head = f"    - {self.raw}"
        lines = []
        pins = [f"( {raw_pin(self, pin)} )" for pin in self.pins]
        for start in range(0, len(pins), 7):
            lines.append(" ".join(pins[start:start + 7]))
        lines.append(" ".join(self.options))
        out = [head + " " + lines[0]] + ["      " + line for line in lines[1:] if line]
        for index, element in enumerate(self.elements):
            out.append("      " + ("+ ROUTED " if index == 0 else "NEW ") + element.text)
        out[-1] += " ;"
        return out


def raw_pin(net, pin):
    """A pin as the DEF names it: ports keep their bus brackets, instance names their escapes."""
    if pin in net.raw_pins:
        return net.raw_pins[pin]
    return f"{escape(pin[0])} {pin[1]}"


Element = collections.namedtuple("Element", "text kind layer shapes")


def parse_element(text, net):
    words = text.split()
    layer = words[0]
    body = " ".join(words[1:])
    taper = body.startswith("TAPER ")
    if taper:
        body = body[6:]
    match = re.match(r"^\( (-?\d+) (-?\d+) \) (VIA\d\d)$", body)
    if match:
        x, y = int(match.group(1)), int(match.group(2))
        return Element(text, "via", layer, via_shapes(match.group(3), x, y))
    match = re.match(r"^\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)$", body)
    if match:
        x0, y0 = int(match.group(1)), int(match.group(2))
        x1 = x0 if match.group(3) == "*" else int(match.group(3))
        y1 = y0 if match.group(4) == "*" else int(match.group(4))
        half = WIDTHS[layer] // 2
        box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
        return Element(text, "wire", layer, [(layer, box)])
    match = re.match(r"^\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$", body)
    if match:
        x, y, dx0, dy0, dx1, dy1 = (int(value) for value in match.groups())
        return Element(text, "rect", layer, [(layer, (x + dx0, y + dy0, x + dx1, y + dy1))])
    fail(f"net {net}: routing element not read: {text}")


def via_shapes(name, x, y):
    if name not in VIAS:
        fail(f"via {name} unknown")
    return [(layer, (x + box[0], y + box[1], x + box[2], y + box[3])) for layer, box in VIAS[name]]


def touch(shapes_a, shapes_b):
    for layer_a, (ax0, ay0, ax1, ay1) in shapes_a:
        for layer_b, (bx0, by0, bx1, by1) in shapes_b:
            if layer_a == layer_b and ax0 <= bx1 and bx0 <= ax1 and ay0 <= by1 and by0 <= ay1:
                return True
    return False


def element_layers(element):
    return {layer for layer, _ in element.shapes}


# Edits

def read_edits(path):
    edits = []
    for number, line in enumerate(open(path), 1):
        text, _, reason = line.partition("#")
        words = text.split()
        if not words:
            continue
        if not reason.strip():
            fail(f"{path}:{number}: an edit without its reason")
        if words[0] == "net" and len(words) == 2:
            edits.append(("net", words[1], None, None, number))
        elif words[0] == "move" and len(words) == 4:
            edits.append(("move", words[1], words[2], words[3], number))
        elif words[0] == "tap" and len(words) == 5:
            edits.append(("tap", words[1], words[2], (words[3], words[4]), number))
        else:
            fail(f"{path}:{number}: edit not read: {line.strip()}")
    return edits


def pin_shapes(design, cells, inst, pin):
    master, origin, orient = design.components[inst]
    cell = cells[master]
    if pin not in cell["pins"]:
        fail(f"{inst} ({master}) has no pin {pin}")
    return [(layer, place(box, origin, orient, cell["size"])) for layer, box in cell["pins"][pin]]


def pin_centre(design, cells, inst, pin):
    shapes = pin_shapes(design, cells, inst, pin)
    xs = [(box[0] + box[2]) / 2 for _, box in shapes]
    ys = [(box[1] + box[3]) / 2 for _, box in shapes]
    return sum(xs) / len(xs), sum(ys) / len(ys)


def connected(elements, pin_shape_lists):
    """Pieces and pins of a net form one component."""
    nodes = [element.shapes for element in elements] + pin_shape_lists
    if not nodes:
        return True
    seen = {0}
    todo = [0]
    while todo:
        node = todo.pop()
        for other in range(len(nodes)):
            if other not in seen and touch(nodes[node], nodes[other]):
                seen.add(other)
                todo.append(other)
    return len(seen) == len(nodes)


def open_via(element, alive, remaining):
    """A via that meets nothing on one of its metals joins nothing."""
    if element.kind != "via":
        return False
    for layer, box in element.shapes:
        if layer not in METALS:
            continue
        metal = [(layer, box)]
        if not any(other is not element and touch(metal, other.shapes) for other in alive) and \
                not any(touch(metal, shapes) for shapes in remaining):
            return True
    return False


def cut(net, moved, joined, design, cells, held, log):
    """Take off the wiring that only led to the pins that left the net."""
    remaining = [pin_shapes(design, cells, inst, pin) for inst, pin in net.pins if (inst, pin) not in joined]
    gone = [pin_shapes(design, cells, inst, pin) for inst, pin in moved]
    alive = list(net.elements)

    def removable(element):
        return not (element_layers(element) & held)

    def on_remaining(element):
        return any(touch(element.shapes, shapes) for shapes in remaining)

    removed = []
    for element in list(alive):
        if any(touch(element.shapes, shapes) for shapes in gone) and not on_remaining(element):
            if not removable(element):
                fail(f"net {net.name}: {element.text} at a pin that leaves it is on a held layer")
            alive.remove(element)
            removed.append(element)
    changed = True
    while changed:
        changed = False
        for element in list(alive):
            if not removable(element):
                continue
            neighbours = sum(1 for other in alive if other is not element and touch(element.shapes, other.shapes))
            neighbours += sum(1 for shapes in remaining if touch(element.shapes, shapes))
            if neighbours <= 1 or open_via(element, alive, remaining):
                alive.remove(element)
                removed.append(element)
                changed = True
    # A via kept on a held layer whose lower metal touches nothing else keeps the wire it landed on, since
    # its pad alone is under the metal's minimum area
    for element in [element for element in alive if element.kind == "via" and not removable(element)]:
        for layer, box in element.shapes:
            if layer not in METALS or layer in held:
                continue
            pad = [(layer, box)]
            if any(other is not element and touch(pad, other.shapes) for other in alive) or \
                    any(touch(pad, shapes) for shapes in remaining):
                continue
            landing = [other for other in removed if other.kind == "wire" and touch(pad, other.shapes)
                       and not any(touch(other.shapes, shapes) for shapes in gone)]
            if not landing:
                fail(f"net {net.name}: {element.text} is left with its {layer} pad alone")
            removed.remove(landing[0])
            alive.append(landing[0])
            log.append(f"keep {net.name}: {landing[0].text} under {element.text}")
    for element in alive:
        for shapes, (inst, pin) in zip(gone, moved):
            if touch(element.shapes, shapes):
                fail(f"net {net.name}: {element.text} still touches {inst}/{pin}")
    kept_held = [element for element in alive if not removable(element)]
    if (alive or len(remaining) > 1) and not connected(alive, remaining):
        log.append(f"note: net {net.name} is in parts after the cut until the new wiring joins them "
                   f"({len(kept_held)} pieces on held layers)")
    net.elements = alive
    net.changed = True
    log.append(f"cut {net.name}: {len(removed)} pieces off for {' '.join(i + '/' + p for i, p in moved)}, "
               f"{len(alive)} kept")


def patch(args):
    design = Def(args.start)
    held = set(held_layers(args.config))
    edits = read_edits(args.edits)
    log = [f"held layers: {' '.join(sorted(held))}"]

    pin_net = {}
    for net in design.nets.values():
        for inst, pin in net.pins:
            pin_net[(inst, pin)] = net.name

    new_nets = []
    moves = []
    taps = {}
    for kind, first, second, third, number in edits:
        if kind == "tap":
            taps[(first, second)] = [third, number, False]
        elif kind == "net":
            if first in design.nets:
                fail(f"edit {number}: net {first} exists")
            net = Net([f"    - {first} + USE SIGNAL ;"])
            net.raw_pins = {}
            net.changed = True
            design.nets[first] = net
            new_nets.append(first)
        else:
            if first not in design.components:
                fail(f"edit {number}: no instance {first}")
            if third not in design.nets:
                fail(f"edit {number}: no net {third}")
            moves.append((first, second, third))

    masters = set()
    touched_nets = {third for _, _, third in moves} | {pin_net[(inst, pin)] for inst, pin, _ in moves
                                                      if (inst, pin) in pin_net}
    for name in touched_nets:
        for inst, pin in design.nets[name].pins:
            if inst != "PIN":
                masters.add(design.components[inst][0])
    for inst, _, _ in moves:
        masters.add(design.components[inst][0])
    cells = read_cells(masters)

    left = collections.defaultdict(list)
    joined = collections.defaultdict(list)
    for inst, pin, target in moves:
        pin_shapes(design, cells, inst, pin)
        old = pin_net.get((inst, pin))
        if old == target:
            fail(f"{inst}/{pin} is on {target} already")
        if old:
            design.nets[target].raw_pins[(inst, pin)] = design.nets[old].raw_pins[(inst, pin)]
            design.nets[old].pins.remove((inst, pin))
            design.nets[old].changed = True
            left[old].append((inst, pin))
        design.nets[target].pins.append((inst, pin))
        design.nets[target].changed = True
        joined[target].append((inst, pin))
        pin_net[(inst, pin)] = target
        log.append(f"move {inst}/{pin}: {old or 'no net'} -> {target}")

    for name, moved in left.items():
        cut(design.nets[name], moved, joined[name], design, cells, held, log)

    # Scratch nets: each net that gained pins is routed from its nearest old pin, one group of spares at a time
    scratch = collections.OrderedDict()
    for name, pins in joined.items():
        net = design.nets[name]
        old_pins = [pin for pin in net.pins if pin not in pins]
        if not old_pins:
            scratch[name] = (name, list(net.pins))
            continue
        groups = collections.OrderedDict()
        for inst, pin in pins:
            key = inst.split("_")[0] + "_" + inst.split("_")[1] if inst.startswith("spare_g") else inst
            groups.setdefault(key, []).append((inst, pin))
        for index, (key, members) in enumerate(groups.items()):
            cx = sum(pin_centre(design, cells, *pin)[0] for pin in members) / len(members)
            cy = sum(pin_centre(design, cells, *pin)[1] for pin in members) / len(members)
            tap = min(old_pins, key=lambda pin: abs(pin_centre(design, cells, *pin)[0] - cx)
                      + abs(pin_centre(design, cells, *pin)[1] - cy))
            # A tap named in the edits stands in for the nearest old pin, whose access the old wiring can shut.
            if (key, name) in taps:
                tap = taps[(key, name)][0]
                if tap not in old_pins:
                    fail(f"edit {taps[(key, name)][1]}: {tap[0]}/{tap[1]} is not an old pin of {name}")
                taps[(key, name)][2] = True
            scratch[f"eco_route_{len(scratch)}"] = (name, [tap] + members)
            log.append(f"route {name}: from {tap[0]}/{tap[1]} to " + " ".join(f"{i}/{p}" for i, p in members))

    for (key, name), (_, number, used) in taps.items():
        if not used:
            fail(f"edit {number}: no route of {name} to {key}")

    write_def(design, args.patched, new_nets)
    write_scratch(design, args.scratch, scratch, held)
    with open(args.routes, "w") as out:
        for scratch_name, (name, pins) in scratch.items():
            out.write(f"{scratch_name} {name} " + " ".join(f"{escape(i)}/{p}" for i, p in pins) + "\n")
    with open(args.log, "w") as out:
        out.write("\n".join(log) + "\n")
    with open(os.path.join(os.path.dirname(args.routes), "nets.txt"), "w") as out:
        out.write("".join(f"{name}\n" for name in sorted(set(joined) | set(left))))
    with open(os.path.join(os.path.dirname(args.routes), "spares.txt"), "w") as out:
        out.write("".join(f"{inst}\n" for inst in sorted({inst for inst, _, _ in moves if inst.startswith("spare_")})))
    print("\n".join(log))


def held_layers(config):
    data = tomllib.load(open(config, "rb"))
    layers = data.get("frozen", {}).get("layers")
    if not layers:
        fail(f"{config}: no [frozen] layers")
    return layers


def write_def(design, path, new_nets):
    out = design.lines[:design.section["NETS"]]
    out.append(f"NETS {len(design.nets)} ;")
    for net in design.nets.values():
        out.extend(net.write())
    out.extend(design.lines[design.section["END NETS"]:])
    with open(path, "w") as handle:
        handle.write("\n".join(out))


def special_element(element):
    """A regular wiring element as special wiring: wires flush at their drawn ends."""
    layer = element.layer
    if element.kind == "via":
        match = re.search(r"\( (-?\d+) (-?\d+) \) (VIA\d\d)", element.text)
        return f"{layer} 0 ( {match.group(1)} {match.group(2)} ) {match.group(3)}"
    _, (x0, y0, x1, y1) = element.shapes[0]
    if (y1 - y0) % 2 == 0:
        return f"{layer} {y1 - y0} ( {x0} {(y0 + y1) // 2} ) ( {x1} * )"
    if (x1 - x0) % 2 == 0:
        return f"{layer} {x1 - x0} ( {(x0 + x1) // 2} {y0} ) ( * {y1} )"
    fail(f"{element.text}: no even side, so no special wire draws it")


def write_scratch(design, path, scratch, held):
    in_scratch = {(inst, pin) for _, pins in scratch.values() for inst, pin in pins}
    special = []
    for net in design.nets.values():
        pins = [pin for pin in net.pins if pin not in in_scratch]
        name = net.raw if net.name not in {name for name, _ in scratch.values()} else f"eco_held_{net.name}"
        if not net.elements and not pins:
            continue
        lines = [f"    - {name} " + " ".join(f"( {raw_pin(net, pin)} )" for pin in pins)
                 + " + USE " + ("CLOCK" if "CLOCK" in net.options else "SIGNAL")]
        for index, element in enumerate(net.elements):
            lines.append("      " + ("+ ROUTED " if index == 0 else "NEW ") + special_element(element))
        lines[-1] += " ;"
        special.append(lines)
    out = design.lines[:design.section["SPECIALNETS"]]
    count = int(design.lines[design.section["SPECIALNETS"]].split()[1])
    out.append(f"SPECIALNETS {count + len(special)} ;")
    out.extend(design.lines[design.section["SPECIALNETS"] + 1:design.section["END SPECIALNETS"]])
    for lines in special:
        out.extend(lines)
    out.append("END SPECIALNETS")
    out.append(f"NETS {len(scratch)} ;")
    for scratch_name, (name, pins) in scratch.items():
        net = design.nets[name]
        out.append(f"    - {scratch_name} " + " ".join(f"( {raw_pin(net, pin)} )" for pin in pins) + " + USE SIGNAL ;")
    out.append("END NETS")
    out.extend(design.lines[design.section["END NETS"] + 1:])
    with open(path, "w") as handle:
        handle.write("\n".join(out))


# Splice

def splice(args):
    design = Def(args.patched)
    routed = Def(args.routed)
    routes = {}
    for line in open(args.routes):
        words = line.split()
        routes[words[0]] = words[1]
    if set(routes) != set(routed.nets):
        fail(f"routed nets {sorted(routed.nets)} differ from {sorted(routes)}")
    added = collections.Counter()
    for scratch_name, name in routes.items():
        elements = routed.nets[scratch_name].elements
        if not elements:
            fail(f"{scratch_name} ({name}) has no routing")
        design.nets[name].elements.extend(elements)
        design.nets[name].changed = True
        for element in elements:
            added[element.layer if element.kind != "via" else element.text.split()[-1]] += 1
    masters = set()
    for name in set(routes.values()):
        for inst, _ in design.nets[name].pins:
            masters.add(design.components[inst][0])
    cells = read_cells(masters)
    for name in sorted(set(routes.values())):
        net = design.nets[name]
        pins = [pin_shapes(design, cells, inst, pin) for inst, pin in net.pins]
        if not connected(net.elements, pins):
            fail(f"net {name} is open after the splice")
    write_def(design, args.final, [])

    # For the pictures: the routed nets with their new wiring alone
    folder = os.path.dirname(args.final)
    with open(os.path.join(folder, "routed_nets.txt"), "w") as out:
        out.write("".join(f"{name}\n" for name in sorted(set(routes.values()))))
    for name in set(routes.values()):
        design.nets[name].elements = []
    for scratch_name, name in routes.items():
        design.nets[name].elements.extend(routed.nets[scratch_name].elements)
    write_def(design, os.path.join(folder, "new_wiring.def"), [])
    design = Def(args.final)
    touched = {line.strip() for line in open(args.nets) if line.strip()}
    missing = touched - set(design.nets)
    if missing:
        fail(f"nets of {args.nets} not in the DEF: {sorted(missing)}")
    write_apply(design, args.apply, args.edits, set(routes.values()) | touched)
    print("spliced:", " ".join(f"{key} {value}" for key, value in sorted(added.items())))


def tcl_name(name):
    return "{" + name + "}"


def write_apply(design, path, edits_path, changed):
    """The edit as commands on the grade's database: new nets, moved pins, and the whole wiring of each changed net."""
    lines = ["# Generated by grade/eco1/def_edit.py from grade/eco1/edits.txt and the route of the edit's nets",
             "set block [ord::get_db_block]",
             "set tech [[ord::get_db] getTech]",
             "proc eco_inst {name} {",
             "  set inst [$::block findInst $name]",
             "  if {$inst eq \"NULL\"} { error \"eco apply: no instance $name\" }",
             "  return $inst",
             "}",
             "proc eco_net {name} {",
             "  set net [$::block findNet $name]",
             "  if {$net eq \"NULL\"} { error \"eco apply: no net $name\" }",
             "  return $net",
             "}"]
    # The spare gates and their tie nets are dont_touch against the repair steps; the edit lifts that and
    # puts it back.
    lines += ["set guarded {}",
              "proc eco_open {object} {",
              "  if {[$object isDoNotTouch]} { $object setDoNotTouch 0; lappend ::guarded $object }",
              "}"]
    for kind, first, second, third, _ in read_edits(edits_path):
        if kind == "tap":
            continue
        if kind == "net":
            lines.append(f"odb::dbNet_create $block {tcl_name(first)}")
        else:
            inst = escape(first)
            lines.append(f"set inst [eco_inst {tcl_name(inst)}]")
            lines.append("eco_open $inst")
            lines.append(f"set iterm [$inst findITerm {second}]")
            lines.append("if {[$iterm getNet] ne \"NULL\"} { eco_open [$iterm getNet]; $iterm disconnect }")
            lines.append(f"$iterm connect [eco_net {tcl_name(design.nets[third].raw)}]")
    lines.append("foreach object $guarded { $object setDoNotTouch 1 }")
    for name in sorted(changed):
        net = design.nets[name]
        lines.append(f"set net [eco_net {tcl_name(net.raw)}]")
        lines.append("if {[$net getWire] ne \"NULL\"} { odb::dbWire_destroy [$net getWire] }")
        if not net.elements:
            continue
        lines.append("set encoder [odb::dbWireEncoder]")
        lines.append("$encoder begin [odb::dbWire_create $net]")
        for element in net.elements:
            words = element.text.replace("(", " ").replace(")", " ").split()
            layer = words[0]
            lines.append(f"$encoder newPath [$tech findLayer {layer}] ROUTED")
            if element.kind == "via":
                lines.append(f"$encoder addPoint {words[1]} {words[2]}")
                lines.append(f"$encoder addTechVia [$tech findVia {words[3]}]")
            elif element.kind == "rect":
                lines.append(f"$encoder addPoint {words[1]} {words[2]}")
                lines.append(f"$encoder addRect {' '.join(words[4:8])}")
            else:
                x0, y0, x1, y1 = words[1], words[2], words[3], words[4]
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                lines.append(f"$encoder addPoint {x0} {y0}")
                lines.append(f"$encoder addPoint {x1} {y1}")
        lines.append("$encoder end")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def apply_only(args):
    design = Def(args.final)
    touched = {line.strip() for line in open(args.nets) if line.strip()}
    write_apply(design, args.apply, args.edits, touched)


def same_nets(args):
    """The database's DEF holds every net of the spliced DEF with the same pins and wiring."""
    spliced = Def(args.spliced)
    written = Def(args.written)
    faults = []
    if set(spliced.nets) != set(written.nets):
        faults.append(f"nets differ: {sorted(set(spliced.nets) ^ set(written.nets))[:10]}")
    for name, net in spliced.nets.items():
        other = written.nets.get(name)
        if other is None:
            continue
        if sorted(net.pins) != sorted(other.pins):
            faults.append(f"net {name}: pins differ")
        shapes = sorted(str(element.shapes) for element in net.elements)
        if shapes != sorted(str(element.shapes) for element in other.elements):
            faults.append(f"net {name}: wiring differs")
    for fault in faults[:20]:
        print(f"same nets: {fault}")
    if faults:
        fail(f"{args.written} differs from {args.spliced} in {len(faults)} ways")
    print(f"same nets: {len(spliced.nets)} nets equal")


# Damaged copies for the self-tests

def damage(args):
    design = Def(args.final)
    if args.drop:
        net = design.nets[args.drop]
        net.elements = net.elements[:-1]
        net.changed = True
    if args.short:
        source, target = args.short
        design.nets[target].elements.append(design.nets[source].elements[0])
        design.nets[target].changed = True
    write_def(design, args.out, [])


def main():
    global WIDTHS, VIAS
    WIDTHS, VIAS = read_tech()
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("patch")
    one.add_argument("start")
    one.add_argument("edits")
    one.add_argument("config")
    one.add_argument("--patched", required=True)
    one.add_argument("--scratch", required=True)
    one.add_argument("--routes", required=True)
    one.add_argument("--log", required=True)
    two = sub.add_parser("splice")
    two.add_argument("patched")
    two.add_argument("routed")
    two.add_argument("routes")
    two.add_argument("--final", required=True)
    two.add_argument("--apply", required=True)
    two.add_argument("--edits", required=True)
    two.add_argument("--nets", required=True, help="every net that the edit touched, from the patch step")
    three = sub.add_parser("damage")
    three.add_argument("final")
    three.add_argument("--out", required=True)
    three.add_argument("--drop", help="net that loses its last wiring element")
    three.add_argument("--short", nargs=2, metavar=("FROM", "TO"), help="first wire of FROM copied into TO")
    five = sub.add_parser("apply")
    five.add_argument("final")
    five.add_argument("--apply", required=True)
    five.add_argument("--edits", required=True)
    five.add_argument("--nets", required=True)
    four = sub.add_parser("same")
    four.add_argument("spliced")
    four.add_argument("written")
    args = parser.parse_args()
    {"patch": patch, "splice": splice, "damage": damage, "same": same_nets, "apply": apply_only}[args.command](args)


if __name__ == "__main__":
    main()
