#!/usr/bin/env python3
"""Picture of a routed DEF with marked cells and nets, labelled macros and timing paths."""

import argparse
import fnmatch
import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

MACROS = ["fakeram_256x64", "fakeram7_64x256", "fakeram7_64x28", "fakeram7_256x32", "fakeram_256x128"]
FLAVOURS = ["R", "L", "SL"]
PATH_COLOURS = [0xd0109a, 0xe07000, 0x0a8a3a, 0x7a2db4, 0x108a8a, 0x8c564b, 0x3a3a3a, 0xb8a000]
WIRE_COLOURS = {"M2": 0xeeeeee, "M3": 0xeeeeee, "M4": 0xe2e8f2, "M5": 0xf2e6dc, "M6": 0xe2f0e2, "M7": 0xf0e2ee}
MARKER_SIZE = 1.6
TEXT_HEIGHT = 3.6
NET_PROPERTY = 1


def fail(message):
    sys.exit(f"picture: {message}")


def colour(text):
    if not re.fullmatch(r"#[0-9a-fA-F]{6}", text):
        fail(f"colour {text} is not #rrggbb")
    return int(text[1:], 16)


def read_layout(def_file):
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, so the kit's LEFs cannot be found")
    lef_folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(lef_folder, "asap7_tech_1x_201209.lef")] + \
        [os.path.join(lef_folder, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in FLAVOURS] + \
        [os.path.join(lef_folder, f"{name}.lef") for name in MACROS]
    config.read_lef_with_def = False
    config.instance_property_name = "name"
    config.net_property_name = NET_PROPERTY
    # LEF geometry only, or the cells stay empty ghosts and their boxes are unknown
    config.macro_resolution_mode = 1
    config.produce_special_routing = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    layout = db.Layout()
    try:
        layout.read(def_file, options)
    except RuntimeError as error:
        fail(f"cannot read {def_file}: {error}")
    if layout.find_layer("OUTLINE") is None:
        fail(f"{def_file} has no die area")
    return layout


def read_instances(top):
    instances = {}
    for instance in top.each_inst():
        # Vias are instances too, without a name
        name = instance.property("name")
        if name is not None:
            instances[name.replace("\\", "")] = (instance.cell.name, instance.dbbox())
    return instances


def read_paths(path_file):
    paths = []
    for number, line in enumerate(open(path_file), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "path":
            if len(words) != 3 or not re.fullmatch(r"\d+", words[1]) or \
                    not re.fullmatch(r"-?\d+(\.\d*)?", words[2]):
                fail(f"{path_file}:{number}: expected 'path N slack_ps', read '{line.strip()}'")
            paths.append((int(words[1]), float(words[2]), []))
        elif len(words) == 1 and paths:
            paths[-1][2].append(words[0].replace("\\", ""))
        else:
            fail(f"{path_file}:{number}: cannot read '{line.strip()}'")
    if not paths:
        fail(f"{path_file}: no path")
    for path_number, _, names in paths:
        if len(names) < 2:
            fail(f"{path_file}: path {path_number} has fewer than two instances")
    return paths


def read_names(list_file):
    """Names one a line, as in the DEF; blank lines and # comments are skipped."""
    names = []
    for number, line in enumerate(open(list_file), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 1:
            fail(f"{list_file}:{number}: expected one name, read '{line.strip()}'")
        names.append(words[0].replace("\\", ""))
    if not names:
        fail(f"{list_file} lists no name")
    return names


def routing_layers(layout):
    """Index of each drawn metal layer, by name, lowest first."""
    layers = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if re.fullmatch(r"M\d", name):
            layers[name] = index
    return dict(sorted(layers.items(), key=lambda item: int(item[0][1:])))


def routed_net_names(layout, top):
    """Property id of every routed net's shapes, by net name."""
    ids = set()
    for index in routing_layers(layout).values():
        for shape in top.shapes(index).each():
            ids.add(shape.prop_id)
    ids.discard(0)
    names = {}
    for prop_id in ids:
        for key, value in layout.properties(prop_id):
            if key == NET_PROPERTY:
                names[str(value).replace("\\", "")] = prop_id
    return names


def net_wiring(layout, top, prop_ids):
    """Wires by layer and vias (point, cut layer, cut size) of the nets with these property ids."""
    metals = routing_layers(layout)
    wires = {prop_id: {} for prop_id in prop_ids}
    for name, index in metals.items():
        for shape in top.shapes(index).each():
            if shape.prop_id in wires:
                wires[shape.prop_id].setdefault(name, db.Region()).insert(shape.polygon)

    # Via instances carry no net name, so a via belongs to a net when its point lies on the net's metal
    # at either end. Stacked vias with no wire between them are found by repeating until none is added.
    via_kinds = {}
    vias = {}
    for prop_id, wire_layers in wires.items():
        vias[prop_id] = []
        if not wire_layers:
            continue
        layers = {layer: region.dup() for layer, region in wire_layers.items()}
        reach = db.Box()
        for region in layers.values():
            reach += region.bbox()
        pending = {}
        for instance in top.each_overlapping_inst(reach.enlarged(1, 1)):
            if instance.property("name") is not None or instance.is_regular_array():
                continue
            cell = instance.cell
            if cell.cell_index() not in via_kinds:
                via_kinds[cell.cell_index()] = via_levels(layout, cell)
            if via_kinds[cell.cell_index()]:
                pending[len(pending)] = (db.Point(instance.trans.disp), via_kinds[cell.cell_index()])
        while pending:
            hits = set()
            for layer in {name for _, levels in pending.values() for name in levels[:2]} & set(layers):
                dots = db.Region()
                dots.merged_semantics = False
                at = {}
                for number, (point, levels) in pending.items():
                    if layer in levels[:2]:
                        dots.insert(db.Box(point, point).enlarged(1, 1))
                        at.setdefault((point.x, point.y), []).append(number)
                for dot in dots.interacting(layers[layer]).each():
                    center = dot.bbox().center()
                    hits.update(at[(center.x, center.y)])
            if not hits:
                break
            for number in hits:
                point, levels = pending.pop(number)
                vias[prop_id].append((point.to_dtype(layout.dbu), levels[2], levels[3]))
                for layer in levels[:2]:
                    layers.setdefault(layer, db.Region()).insert(db.Box(point, point).enlarged(1, 1))
    return wires, vias


def via_levels(layout, cell):
    """Lower metal, upper metal, cut layer and cut size in micron of a via cell, or nothing for another cell."""
    cuts = [index for index in layout.layer_indexes()
            if re.fullmatch(r"V\d", layout.get_info(index).name) and not cell.shapes(index).is_empty()]
    if len(cuts) != 1:
        return ()
    name = layout.get_info(cuts[0]).name
    level = int(name[1:])
    box = cell.dbbox_per_layer(cuts[0])
    return (f"M{level}", f"M{level + 1}", name, min(box.width(), box.height()))


def text_region(layout, text, x, y, height, vertical=False):
    """Text centred on (x, y) in micron."""
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, layout.dbu, height / generator.dheight())
    box = region.bbox()
    region.move(-box.center().x, -box.center().y)
    if vertical:
        region.transform(db.Trans(db.Trans.R90))
    return region.moved(round(x / layout.dbu), round(y / layout.dbu))


def square(layout, center, size):
    half = size / 2
    return db.Region(db.DBox(center.x - half, center.y - half, center.x + half, center.y + half).to_itype(layout.dbu))


def tick_step(span):
    """A step of 1, 2 or 5 times a power of ten giving four to ten ticks."""
    power = 10 ** math.floor(math.log10(span / 5))
    for factor in [1, 2, 5, 10]:
        if span / (factor * power) <= 10:
            return factor * power
    return 10 * power


class Ordered(argparse.Action):
    """Keeps --mark and --mark-file, or --net-mark and --net-file, in the order given."""

    def __call__(self, parser, namespace, values, option_string=None):
        getattr(namespace, self.dest).append((option_string, values))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--mark", nargs="+", action=Ordered, dest="marks", default=[],
                        metavar="LABEL COLOUR PATTERN",
                        help="legend label, #rrggbb and one or more instance name patterns (glob)")
    parser.add_argument("--mark-file", nargs=3, action=Ordered, dest="marks", metavar=("LABEL", "COLOUR", "FILE"),
                        help="legend label, #rrggbb and a file of instance names, one a line")
    parser.add_argument("--net-mark", nargs="+", action=Ordered, dest="net_marks", default=[],
                        metavar="LABEL COLOUR PATTERN",
                        help="legend label, #rrggbb and one or more net name patterns (glob), drawn with their routing")
    parser.add_argument("--net-file", nargs=3, action=Ordered, dest="net_marks", metavar=("LABEL", "COLOUR", "FILE"),
                        help="legend label, #rrggbb and a file of net names, one a line, drawn with their routing")
    parser.add_argument("--base-cells", help="list of instances of the layout before an ECO, never marked")
    parser.add_argument("--macro", nargs=2, action="append", default=[], metavar=("PATTERN", "LABEL"),
                        help="label for the macros matching PATTERN, with the index from their names")
    parser.add_argument("--paths", help="timing paths: 'path N slack_ps' lines, each followed by instance names")
    parser.add_argument("--paths-timer", metavar="TEXT",
                        help="caption line naming the timer, mode, corner and parasitics of the path slacks")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="draw only this window, in micron, with micron axes")
    parser.add_argument("--zoom-to-marked", type=float, metavar="MARGIN",
                        help="draw the window around the marked nets and the instances marked from files, "
                             "with MARGIN micron around them")
    parser.add_argument("--names", action="store_true",
                        help="write the names of the instances marked from a file beside them (with a window only)")
    parser.add_argument("--width", type=int, default=1100)
    arguments = parser.parse_args()
    list_files = [mark[2] for option, mark in arguments.marks + arguments.net_marks if option.endswith("-file")]
    for path in [arguments.def_file, arguments.base_cells, arguments.paths] + list_files:
        if path and not os.path.isfile(path):
            fail(f"no file {path}")
    for option, mark in arguments.marks + arguments.net_marks:
        if len(mark) < 3:
            fail(f"{option} needs a label, a colour and a pattern, got {mark}")
        colour(mark[1])
    if arguments.window and arguments.zoom_to_marked is not None:
        fail("give --window or --zoom-to-marked, not both")
    if arguments.window:
        x0, y0, x1, y1 = arguments.window
        if not (x0 < x1 and y0 < y1):
            fail(f"--window {arguments.window} is not X0 Y0 X1 Y1 with X0 < X1 and Y0 < Y1")
    if arguments.zoom_to_marked is not None and arguments.zoom_to_marked < 0:
        fail("--zoom-to-marked needs a margin of zero or more")
    zoomed = bool(arguments.window) or arguments.zoom_to_marked is not None
    if arguments.names and not zoomed:
        fail("--names needs --window or --zoom-to-marked")
    if arguments.paths_timer and not arguments.paths:
        fail("--paths-timer needs --paths")
    listed = {path: read_names(path) for path in list_files}
    base = set()
    if arguments.base_cells:
        base = {line.strip().replace("\\", "") for line in open(arguments.base_cells) if line.strip()}
        if not base:
            fail(f"{arguments.base_cells} lists no cell")
    paths = read_paths(arguments.paths) if arguments.paths else []

    layout = read_layout(arguments.def_file)
    top = layout.top_cell()
    instances = read_instances(top)
    for number, _, names in paths:
        for name in names:
            if name not in instances:
                fail(f"{arguments.paths}: path {number} names {name}, which is not in the DEF")
    candidates = [name for name in instances if name not in base]
    die = top.dbbox_per_layer(layout.find_layer("OUTLINE"))

    # Marked instances, each taking the first mark that matches it
    instance_marks = []
    marked = set()
    for option, mark in arguments.marks:
        label, fill = mark[0], colour(mark[1])
        names = set()
        if option == "--mark-file":
            for name in listed[mark[2]]:
                if name not in instances:
                    fail(f"{mark[2]}: {name} is not an instance of the DEF")
                if name in base:
                    fail(f"{mark[2]}: {name} is listed in {arguments.base_cells}, so it cannot be marked")
                names.add(name)
        else:
            for pattern in mark[2:]:
                matched = set(fnmatch.filter(candidates, pattern))
                if not matched:
                    fail(f"pattern {pattern} of '{label}' matches no instance")
                names |= matched
        names -= marked
        marked |= names
        instance_marks.append((label, fill, names, option == "--mark-file"))

    # Marked nets, drawn from their routed shapes
    net_marks = []
    if arguments.net_marks:
        routed = routed_net_names(layout, top)
        net_marked = set()
        for option, mark in arguments.net_marks:
            label, fill = mark[0], colour(mark[1])
            names = set()
            if option == "--net-file":
                for name in listed[mark[2]]:
                    if name not in routed:
                        fail(f"{mark[2]}: net {name} is not in the DEF or has no routing in it")
                    names.add(name)
            else:
                for pattern in mark[2:]:
                    matched = set(fnmatch.filter(routed, pattern))
                    if not matched:
                        fail(f"net pattern {pattern} of '{label}' matches no routed net")
                    names |= matched
            names -= net_marked
            net_marked |= names
            net_marks.append((label, fill, names))
        wires, vias = net_wiring(layout, top, {routed[name] for name in net_marked})
        net_marks = [(label, fill, names, [routed[name] for name in names]) for label, fill, names in net_marks]

    # Window and the scale of markers and text in it
    frame = die
    if arguments.window:
        frame = db.DBox(*arguments.window)
        if not frame.overlaps(die):
            fail(f"--window {arguments.window} lies outside the die {die}")
    elif arguments.zoom_to_marked is not None:
        frame = db.DBox()
        for _, _, names, from_file in instance_marks:
            if from_file:
                for name in names:
                    frame += instances[name][1]
        for _, _, _, prop_ids in net_marks:
            for prop_id in prop_ids:
                for region in wires[prop_id].values():
                    frame += region.bbox().to_dtype(layout.dbu)
        if frame.empty():
            fail("--zoom-to-marked needs a net marked or an instance marked from a file")
        frame = frame.enlarged(arguments.zoom_to_marked, arguments.zoom_to_marked)
        aspect = die.width() / die.height()
        if frame.width() < aspect * frame.height():
            frame = frame.enlarged((aspect * frame.height() - frame.width()) / 2, 0)
        else:
            frame = frame.enlarged(0, (frame.width() / aspect - frame.height()) / 2)
    scale = frame.width() / die.width() if zoomed else 1.0
    pixel = frame.width() / arguments.width
    overlays = []

    def overlay(region, fill, frame_colour, pattern=0):
        index = layout.insert_layer(db.LayerInfo(1000 + len(overlays), 0))
        top.shapes(index).insert(region)
        overlays.append((index, fill, frame_colour, pattern))

    # Cells in a window, as light frames
    if zoomed:
        cells = db.Region()
        for instance in top.each_overlapping_inst(frame.to_itype(layout.dbu)):
            if instance.property("name") is not None:
                cells.insert(instance.bbox())
        overlay(cells, 0xffffff, 0xc8c8c8, 1)

    # Macros and their labels
    macros = {name: box for name, (master, box) in instances.items() if master in MACROS}
    overlay(db.Region([box.to_itype(layout.dbu) for box in macros.values()]), 0xd4d4d4, 0x606060)
    plates = db.Region()
    labels = db.Region()
    for pattern, label in arguments.macro:
        matched = [name for name in macros if fnmatch.fnmatchcase(name, pattern)]
        if not matched:
            fail(f"macro pattern {pattern} matches no macro")
        for name in matched:
            box = macros[name]
            text = " ".join([label] + re.findall(r"\[(\d+)\]", name))
            words = text_region(layout, text, box.center().x, box.center().y, TEXT_HEIGHT * scale)
            if words.bbox().width() * layout.dbu > box.width() and box.height() > box.width():
                words = text_region(layout, text, box.center().x, box.center().y, TEXT_HEIGHT * scale, vertical=True)
            labels += words
            plates += db.Region(words.bbox().enlarged(round(0.8 * scale / layout.dbu)))
    overlay(plates, 0xffffff, 0x606060)
    overlay(labels, 0x000000, 0x000000)

    # Marked nets, widened by two pixels on each side so that they show at any scale
    legend = []
    for label, fill, names, prop_ids in net_marks:
        region = db.Region()
        via_region = db.Region()
        used = set()
        for prop_id in prop_ids:
            for layer, wire in wires[prop_id].items():
                region += wire
                used.add(layer)
            for point, cut, size in vias[prop_id]:
                via_region += square(layout, point, max(size, 3 * pixel))
                used.add(cut)
        overlay(region.sized(round(2 * pixel / layout.dbu)).merged(), fill, fill)
        overlay(via_region.merged(), fill, 0x000000)
        levels = sorted(used, key=lambda layer: 2 * int(layer[1:]) + (layer[0] == "V"))
        legend.append((f"{label} ({len(names)}, on {' '.join(levels)})" if names else f"{label} (0)", fill))

    # Marked cells
    # Marks from files are short lists, so they are drawn over the marks by pattern to stay in sight.
    names_shown = []
    drawn = [mark for mark in instance_marks if not mark[3]] + [mark for mark in instance_marks if mark[3]]
    for label, fill, names, from_file in drawn:
        region = db.Region()
        for name in names:
            box = instances[name][1]
            if zoomed:
                region.insert(box.to_itype(layout.dbu))
                if arguments.names and from_file:
                    names_shown.append((name, box))
            else:
                region += square(layout, box.center(), MARKER_SIZE)
        # In a window every cell is drawn by its own outline, not merged with its neighbours
        overlay(region if zoomed else region.merged(), fill, 0x000000)
    legend += [(f"{label} ({len(names)})", fill) for label, fill, names, _ in instance_marks]

    # Names beside their cells, moved up past any name already placed
    if names_shown:
        height = 0.7 * TEXT_HEIGHT * scale
        taken = []
        name_plates = db.Region()
        name_words = db.Region()
        leaders = db.Region()
        for name, box in sorted(names_shown, key=lambda item: (item[1].bottom, item[1].left)):
            y = box.top + 1.2 * height
            while True:
                words = text_region(layout, name, box.center().x, y, height)
                plate = words.bbox().enlarged(round(0.2 * height / layout.dbu))
                if not any(plate.overlaps(other) for other in taken):
                    break
                y += 0.5 * height
            taken.append(plate)
            name_plates += db.Region(plate)
            name_words += words
            foot = db.DPoint(box.center().x, box.top)
            leader = db.DPath([foot, db.DPoint(foot.x, plate.bottom * layout.dbu)], 2 * pixel)
            leaders += db.Region(leader.to_itype(layout.dbu).polygon())
        overlay(leaders, 0x000000, 0x000000)
        overlay(name_plates, 0xffffff, 0x000000)
        overlay(name_words, 0x000000, 0x000000)

    # Timing paths
    for path_index, (number, slack, names) in enumerate(paths):
        fill = PATH_COLOURS[path_index % len(PATH_COLOURS)]
        centers = [instances[name][1].center() for name in names]
        line = db.DPath(centers, 0.5 * scale).to_itype(layout.dbu)
        region = db.Region(line.polygon())
        for center in centers[1:-1]:
            region += square(layout, center, 1.0 * scale)
        region += square(layout, centers[0], 2.4 * scale) + square(layout, centers[-1], 2.4 * scale)
        words = text_region(layout, str(number), centers[0].x, centers[0].y + 4.0 * scale, TEXT_HEIGHT * scale)
        overlay(db.Region(words.bbox().enlarged(round(0.6 * scale / layout.dbu))), 0xffffff, fill)
        overlay((region + words).merged(), fill, fill)
        legend.append((f"path {number}: {slack:g} ps, {len(names)} cells", fill))

    # Micron axes around a window
    left = frame.left - 4 * scale
    bottom = frame.bottom
    if zoomed:
        tick = 1.2 * scale
        outside = frame.enlarged(die.width() + die.height(), die.width() + die.height())
        overlay(db.Region(outside.to_itype(layout.dbu)) - db.Region(frame.to_itype(layout.dbu)), 0xffffff, 0xffffff)
        inner = frame.enlarged(-2 * pixel, -2 * pixel)
        axes = db.Region(frame.to_itype(layout.dbu)) - db.Region(inner.to_itype(layout.dbu))
        axis_words = db.Region()
        step = tick_step(max(frame.width(), frame.height()))
        for number in range(math.ceil(frame.left / step), math.floor(frame.right / step) + 1):
            x = number * step
            axes += db.Region(db.DBox(x - pixel, frame.bottom - tick, x + pixel, frame.bottom).to_itype(layout.dbu))
            axis_words += text_region(layout, f"{round(x, 6):g}", x, frame.bottom - tick - TEXT_HEIGHT * scale,
                                      TEXT_HEIGHT * scale)
        for number in range(math.ceil(frame.bottom / step), math.floor(frame.top / step) + 1):
            y = number * step
            axes += db.Region(db.DBox(frame.left - tick, y - pixel, frame.left, y + pixel).to_itype(layout.dbu))
            words = text_region(layout, f"{round(y, 6):g}", 0, y, TEXT_HEIGHT * scale)
            axis_words += words.moved(round((frame.left - 2 * tick) / layout.dbu) - words.bbox().right, 0)
        words = text_region(layout, "um", 0, frame.bottom - tick - TEXT_HEIGHT * scale, TEXT_HEIGHT * scale)
        unit_left = max(frame.right / layout.dbu, axis_words.bbox().right) + round(TEXT_HEIGHT * scale / layout.dbu)
        axis_words += words.moved(round(unit_left) - words.bbox().left, 0)
        overlay(axes, 0x000000, 0x000000)
        overlay(axis_words, 0x000000, 0x000000)
        left = min(left, axis_words.bbox().left * layout.dbu - 2 * scale)
        bottom = frame.bottom - tick - 1.5 * TEXT_HEIGHT * scale

    # Legend under the die or window
    row = bottom - 6 * scale
    column = frame.left
    legend_words = db.Region()
    for text, fill in legend:
        words = text_region(layout, text, 0, row, TEXT_HEIGHT * scale)
        width = 4.5 * scale + words.bbox().width() * layout.dbu
        if column > frame.left and column + width > frame.right:
            row -= 6 * scale
            column = frame.left
            words.move(0, round(-6 * scale / layout.dbu))
        overlay(square(layout, db.DPoint(column + 1.5 * scale, row), 3.0 * scale), fill, 0x000000)
        legend_words += words.moved(round((column + 4.5 * scale) / layout.dbu) - words.bbox().left, 0)
        column += width + 8 * scale

    # Caption naming where the path slacks come from, wrapped to the picture's width
    if arguments.paths_timer:
        words_in_line = []
        for word in arguments.paths_timer.split():
            trial = " ".join(words_in_line + [word])
            if words_in_line and text_region(layout, trial, 0, 0, TEXT_HEIGHT * scale).bbox().width() * layout.dbu > \
                    frame.width():
                row -= 6 * scale
                words = text_region(layout, " ".join(words_in_line), 0, row, TEXT_HEIGHT * scale)
                legend_words += words.moved(round(frame.left / layout.dbu) - words.bbox().left, 0)
                words_in_line = [word]
            else:
                words_in_line.append(word)
        row -= 6 * scale
        words = text_region(layout, " ".join(words_in_line), 0, row, TEXT_HEIGHT * scale)
        legend_words += words.moved(round(frame.left / layout.dbu) - words.bbox().left, 0)
    overlay(legend_words, 0x000000, 0x000000)
    picture_box = db.DBox(left, row - 4 * scale, frame.right + 4 * scale, frame.top + 4 * scale)
    if zoomed:
        picture_box += db.DPoint(axis_words.bbox().right * layout.dbu + 2 * scale, frame.top)

    # View
    view = lay.LayoutView()
    for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                       ("inst-visible", "false")]:
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.max_hier_levels = 1
    view.clear_layers()

    def show(index, fill, frame_colour, pattern, width=1):
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = index
        properties.fill_color = fill
        properties.frame_color = frame_colour
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    # Later layers are drawn on top
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if name in WIRE_COLOURS:
            show(index, WIRE_COLOURS[name], WIRE_COLOURS[name], 0, 0)
        elif name == "PLACEMENT_BLK":
            show(index, 0x909090, 0x000000, 9)
        elif name == "OUTLINE":
            show(index, 0x000000, 0x000000, 1, 2)
    for index, fill, frame_colour, pattern in overlays:
        show(index, fill, frame_colour, pattern)
    height = round(arguments.width * picture_box.height() / picture_box.width())
    view.save_image_with_options(arguments.png_file, arguments.width, height, 0, 2, 0, picture_box, False)
    nets_marked = sum(len(names) for _, _, names, _ in net_marks)
    report = f"picture: {arguments.png_file}, {len(marked)} cells marked"
    if net_marks:
        report += f", {nets_marked} nets"
    if zoomed:
        report += f", window {frame.left:.2f} {frame.bottom:.2f} {frame.right:.2f} {frame.top:.2f} um"
    print(report)


if __name__ == "__main__":
    main()
