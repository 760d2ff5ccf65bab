"""Obstructions of the block's abstract LEF, with openings for the pins and the monitor."""

import argparse
import re
import sys


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw", help="abstract as the layout tool wrote it")
    parser.add_argument("monitor", help="monitor box and layers from flow/handoff_lef.tcl")
    parser.add_argument("tech", help="technology LEF, for each layer's spacing")
    parser.add_argument("output")
    return parser.parse_args()


def to_units(value):
    return round(float(value) * 1000)


def layer_spacing(tech):
    spacing = {}
    layer = None
    for line in open(tech):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and len(words) == 3 and words[0] == "SPACING" and words[2] == ";":
            spacing.setdefault(layer, to_units(words[1]))
    return spacing


def read_monitor(path):
    box = None
    layers = None
    corridor = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["box"]:
            box = tuple(to_units(word) for word in words[1:5])
        elif words[:1] == ["layers"]:
            layers = words[1:]
        elif words[:1] == ["corridor"] and len(words) == 6:
            corridor = (words[1], tuple(to_units(word) for word in words[2:6]))
    if box is None or not layers or corridor is None:
        sys.exit(f"{path}: no monitor box, layers or corridor")
    return box, layers, corridor


class Abstract:
    """The raw abstract in three parts: up to the obstructions, the obstructions, and the end."""

    def __init__(self, path):
        self.body = []
        self.tail = []
        self.obstructed = []
        self.size = None
        self.block = False
        self.pin_shapes = {}
        part = self.body
        pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if line.startswith("#"):
                continue
            if words == ["OBS"]:
                part = None
                continue
            if part is None:
                if words == ["END"]:
                    part = self.tail
                elif words[:1] == ["LAYER"]:
                    self.obstructed.append(words[1])
                continue
            part.append(line)
            if words[:2] == ["CLASS", "BLOCK"]:
                self.block = True
            elif words[:1] == ["SIZE"]:
                self.size = (to_units(words[1]), to_units(words[3]))
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words == ["END", pin]:
                pin = None
            elif pin and words[:1] == ["LAYER"]:
                layer = words[1]
            elif pin and words[:1] == ["RECT"]:
                self.pin_shapes.setdefault(pin, []).append((layer, tuple(to_units(word) for word in words[1:5])))


def subtract(width, height, holes):
    """Rectangles that cover the die outside the holes, merged upward where they line up."""
    edges = sorted({0, height} | {y for hole in holes for y in (hole[1], hole[3])})
    finished = []
    running = {}
    for bottom, top in zip(edges, edges[1:]):
        cuts = sorted((hole[0], hole[2]) for hole in holes if hole[1] < top and hole[3] > bottom)
        free = []
        start = 0
        for left, right in cuts:
            if left > start:
                free.append((start, left))
            start = max(start, right)
        if start < width:
            free.append((start, width))
        following = {}
        for span in free:
            following[span] = running.pop(span, bottom)
        for span, low in running.items():
            finished.append((span[0], low, span[1], bottom))
        running = following
    for span, low in running.items():
        finished.append((span[0], low, span[1], height))
    return sorted(finished, key=lambda box: (box[1], box[0]))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def microns(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def main():
    args = parse_args()
    abstract = Abstract(args.raw)
    monitor, monitor_layers, corridor = read_monitor(args.monitor)
    spacing = layer_spacing(args.tech)
    if not abstract.block or abstract.size is None:
        sys.exit(f"{args.raw}: not a CLASS BLOCK macro with a SIZE")
    width, height = abstract.size

    # Supply pins and the layers under them
    supply_layers = {layer for name in ("VDD", "VSS") for layer, _ in abstract.pin_shapes.get(name, [])}
    if not supply_layers:
        sys.exit(f"{args.raw}: no VDD or VSS pin shapes")
    routing = [layer for layer in abstract.obstructed if re.fullmatch(r"M\d+", layer)]
    layers = [layer for layer in routing if layer not in supply_layers]
    missing = [layer for layer in monitor_layers if layer not in layers]
    if missing:
        sys.exit(f"monitor layers {missing} are not obstructed in {args.raw}")

    # Openings
    # The raw abstract blocks every layer in use over the whole die, its signal pins included. A pin's opening reaches the layer's spacing past its shape on every side, so that a wire landing on
    # the pin keeps its distance from the obstruction. The block's own metal that the opening uncovers
    # can only be the pin's own net, since other metal that close would break the same spacing.
    holes = {layer: [] for layer in layers}
    signal_pins = {name: shapes for name, shapes in abstract.pin_shapes.items() if name not in ("VDD", "VSS")}
    for name, shapes in signal_pins.items():
        for layer, box in shapes:
            if layer not in holes:
                sys.exit(f"pin {name} on {layer}, which gets no obstruction")
            if layer not in spacing:
                sys.exit(f"{args.tech} gives no spacing for {layer}")
            if box[0] > 0 and box[1] > 0 and box[2] < width and box[3] < height:
                sys.exit(f"pin {name} does not reach the die's edge")
            grow = spacing[layer]
            holes[layer].append((max(0, box[0] - grow), max(0, box[1] - grow),
                                 min(width, box[2] + grow), min(height, box[3] + grow)))
    for layer in monitor_layers:
        holes[layer].append(monitor)
    corridor_layer, corridor_box = corridor
    if corridor_layer not in holes:
        sys.exit(f"the monitor's corridor is on {corridor_layer}, which gets no obstruction")
    holes[corridor_layer].append(corridor_box)

    obstructions = {layer: subtract(width, height, holes[layer]) for layer in layers}

    # Every opening is clear and the rest of the die is covered
    die_area = width * height
    for layer in layers:
        covered = sum((box[2] - box[0]) * (box[3] - box[1]) for box in obstructions[layer])
        for hole in holes[layer]:
            if any(overlaps(hole, box) for box in obstructions[layer]):
                sys.exit(f"{layer}: an obstruction covers the opening {hole}")
        if covered > die_area or covered < 0.9 * die_area:
            sys.exit(f"{layer}: obstructions cover {covered / die_area:.1%} of the die")
        for index, box in enumerate(obstructions[layer]):
            if box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height:
                sys.exit(f"{layer}: obstruction {box} leaves the die")
            if any(overlaps(box, other) for other in obstructions[layer][index + 1:]):
                sys.exit(f"{layer}: obstruction {box} overlaps another")

    with open(args.output, "w") as output:
        output.write("# invalidation_agent abstract, generated by make handoff (flow/handoff_lef.tcl,\n")
        output.write("# flow/handoff_lef.py) from the routed layout. Each routing layer under the M9 supply\n")
        output.write("# straps is obstructed but for an opening around every pin, the monitor's keep-out on\n")
        output.write("# the monitor layers, and the corridor for the monitor's wires to the south edge.\n")
        output.writelines(abstract.body)
        output.write("  OBS\n")
        for layer in layers:
            output.write(f"    LAYER {layer} ;\n")
            for box in obstructions[layer]:
                output.write("      RECT " + " ".join(microns(value) for value in box) + " ;\n")
        output.write("  END\n")
        output.writelines(abstract.tail)

    counts = ", ".join(f"{layer} {len(obstructions[layer])}" for layer in layers)
    print(f"handoff_lef: {args.output}, {len(signal_pins)} signal pins, obstruction rectangles {counts}")


if __name__ == "__main__":
    main()
