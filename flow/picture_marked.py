#!/usr/bin/env python3
"""Picture of a routed DEF with marked cells, labelled macros and timing paths."""

import argparse
import fnmatch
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--mark", nargs="+", action="append", default=[], metavar="LABEL COLOUR PATTERN",
                        help="legend label, #rrggbb and one or more instance name patterns (glob)")
    parser.add_argument("--base-cells", help="list of instances of the layout before an ECO, never marked")
    parser.add_argument("--macro", nargs=2, action="append", default=[], metavar=("PATTERN", "LABEL"),
                        help="label for the macros matching PATTERN, with the index from their names")
    parser.add_argument("--paths", help="timing paths: 'path N slack_ps' lines, each followed by instance names")
    parser.add_argument("--width", type=int, default=1100)
    arguments = parser.parse_args()
    for path in [arguments.def_file, arguments.base_cells, arguments.paths]:
        if path and not os.path.isfile(path):
            fail(f"no file {path}")
    for mark in arguments.mark:
        if len(mark) < 3:
            fail(f"--mark needs a label, a colour and a pattern, got {mark}")
        colour(mark[1])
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
    overlays = []

    def overlay(region, fill, frame):
        index = layout.insert_layer(db.LayerInfo(1000 + len(overlays), 0))
        top.shapes(index).insert(region)
        overlays.append((index, fill, frame))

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
            words = text_region(layout, text, box.center().x, box.center().y, TEXT_HEIGHT)
            if words.bbox().width() * layout.dbu > box.width() and box.height() > box.width():
                words = text_region(layout, text, box.center().x, box.center().y, TEXT_HEIGHT, vertical=True)
            labels += words
            plates += db.Region(words.bbox().enlarged(round(0.8 / layout.dbu)))
    overlay(plates, 0xffffff, 0x606060)
    overlay(labels, 0x000000, 0x000000)

    # Marked cells
    legend = []
    marked = set()
    for mark in arguments.mark:
        label, fill = mark[0], colour(mark[1])
        names = set()
        for pattern in mark[2:]:
            matched = set(fnmatch.filter(candidates, pattern))
            if not matched:
                fail(f"pattern {pattern} of '{label}' matches no instance")
            names |= matched
        # An instance takes the first mark that matches it
        names -= marked
        marked |= names
        region = db.Region()
        for name in names:
            region += square(layout, instances[name][1].center(), MARKER_SIZE)
        overlay(region.merged(), fill, 0x000000)
        legend.append((f"{label} ({len(names)})", fill))

    # Timing paths
    for path_index, (number, slack, names) in enumerate(paths):
        fill = PATH_COLOURS[path_index % len(PATH_COLOURS)]
        centers = [instances[name][1].center() for name in names]
        line = db.DPath(centers, 0.5).to_itype(layout.dbu)
        region = db.Region(line.polygon())
        for center in centers[1:-1]:
            region += square(layout, center, 1.0)
        region += square(layout, centers[0], 2.4) + square(layout, centers[-1], 2.4)
        words = text_region(layout, str(number), centers[0].x, centers[0].y + 4.0, TEXT_HEIGHT)
        overlay(db.Region(words.bbox().enlarged(round(0.6 / layout.dbu))), 0xffffff, fill)
        overlay((region + words).merged(), fill, fill)
        legend.append((f"path {number}: {slack:g} ps, {len(names)} cells", fill))

    # Legend under the die
    row = die.bottom - 6
    column = die.left
    legend_words = db.Region()
    for text, fill in legend:
        words = text_region(layout, text, 0, row, TEXT_HEIGHT)
        width = 4.5 + words.bbox().width() * layout.dbu
        if column > die.left and column + width > die.right:
            row -= 6
            column = die.left
            words.move(0, round(-6 / layout.dbu))
        overlay(square(layout, db.DPoint(column + 1.5, row), 3.0), fill, 0x000000)
        legend_words += words.moved(round((column + 4.5) / layout.dbu) - words.bbox().left, 0)
        column += width + 8
    overlay(legend_words, 0x000000, 0x000000)
    picture_box = db.DBox(die.left - 4, row - 4, die.right + 4, die.top + 4)

    # View
    view = lay.LayoutView()
    for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                       ("inst-visible", "false")]:
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.max_hier_levels = 1
    view.clear_layers()

    def show(index, fill, frame, pattern, width=1):
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = index
        properties.fill_color = fill
        properties.frame_color = frame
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
    for index, fill, frame in overlays:
        show(index, fill, frame, 0)
    height = round(arguments.width * picture_box.height() / picture_box.width())
    view.save_image_with_options(arguments.png_file, arguments.width, height, 0, 2, 0, picture_box, False)
    print(f"picture: {arguments.png_file}, {len(marked)} cells marked")


if __name__ == "__main__":
    main()
