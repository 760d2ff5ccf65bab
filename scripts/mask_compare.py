#!/usr/bin/env python3
"""Two GDS files of one block compared mask by mask: the changed-mask list of a revision in metal and vias."""

import argparse
import collections
import glob
import hashlib
import os
import re
import sys
import tempfile
import time
import tomllib
import xml.etree.ElementTree as ElementTree

import klayout.db as db

FREE_LEVELS = [f'M{n}' for n in range(2, 10)] + [f'V{n}' for n in range(1, 9)]
FIXED_KINDS = ('base', 'M1', 'V0', 'fill', 'held')
TILE_UM = 50.0
SITE_UM = 0.054


class CompareError(Exception):
    pass


# Layer names
# The merge step reads the routed DEF with the LEF/DEF layer map of the kit's technology file
# ($FLOW_HOME/platforms/asap7/KLayout/asap7.lyt), and the cell layouts bring the layers of the kit's layer
# properties (asap7.lyp beside it). The map's names come first, since they are those of the merge.
def lefdef_names(technology_path):
    tree = ElementTree.parse(technology_path)
    text = tree.findtext('reader-options/lefdef/layer-map') or ''
    names = {}
    for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        raise CompareError(f'no LEF/DEF layer map in {technology_path}')
    return names


def properties_names(properties_path):
    tree = ElementTree.parse(properties_path)
    names = {}
    for entry in tree.iter('properties'):
        source = re.match(r'\s*(\d+)/(\d+)', entry.findtext('source') or '')
        name = re.sub(r'^\s*\d+\s*/\s*\d+\s*', '', entry.findtext('name') or '').strip()
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name
    if not names:
        raise CompareError(f'no named layers in {properties_path}')
    return names


def technology_options(platform):
    technology = db.Technology()
    technology.load(os.path.join(platform, 'KLayout', 'asap7.lyt'))
    options = technology.load_layout_options
    tech_lefs = glob.glob(os.path.join(platform, 'lef', '*tech*.lef'))
    if len(tech_lefs) != 1:
        raise CompareError(f'{len(tech_lefs)} technology LEFs in {platform}/lef, one expected')
    options.lefdef_config.lef_files = tech_lefs
    options.lefdef_config.read_lef_with_def = False
    return options, tech_lefs[0]


# The DEF reader puts placement blockages on a layer that the map names but gives no number, and takes a
# free number for it, which the GDS keeps. Metal fill would go to a datatype of its own. A small DEF read
# the same way shows both numbers.
def reader_names(platform):
    options, tech_lef = technology_options(platform)
    metals = re.findall(r'^LAYER (M\d+)\s*$\s*TYPE ROUTING', open(tech_lef).read(), re.M)
    fills = ''.join(f'    - LAYER {metal} RECT ( 3000 3000 ) ( 3100 3100 ) ;\n' for metal in metals)
    units = round(1 / options.lefdef_config.dbu)
    probe = ('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN probe ;\n'
             f'UNITS DISTANCE MICRONS {units} ;\nDIEAREA ( 0 0 ) ( 10000 10000 ) ;\n'
             'BLOCKAGES 1 ;\n    - PLACEMENT RECT ( 1000 1000 ) ( 2000 2000 ) ;\nEND BLOCKAGES\n'
             f'FILLS {len(metals)} ;\n{fills}END FILLS\nEND DESIGN\n')
    with tempfile.TemporaryDirectory() as scratch:
        def_path = os.path.join(scratch, 'probe.def')
        open(def_path, 'w').write(probe)
        layout = db.Layout()
        layout.read(def_path, options)
    names = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name and info.layer >= 0:
            names[(info.layer, info.datatype)] = info.name
    return names


def layer_names(platform):
    names = reader_names(platform)
    names.update(properties_names(os.path.join(platform, 'KLayout', 'asap7.lyp')))
    names.update(lefdef_names(os.path.join(platform, 'KLayout', 'asap7.lyt')))
    return names


def level_of(name):
    match = re.match(r'(M\d|V\d)(?![\w])', name)
    return match.group(1) if match else None


def kind_of(name, held):
    level = level_of(name)
    if re.search(r'\.FILL$|\bfill\b', name, re.I):
        return 'fill'
    if level == 'M1':
        return 'M1'
    # V0 joins M1 to the devices inside the cells and is never routed, so it is held like M1.
    if level == 'V0':
        return 'V0'
    if level in held:
        return 'held'
    if level in FREE_LEVELS:
        return 'free'
    return 'base'


# Held layers
# Included files are found from the project's root, the folder above the configuration's own.
def held_from_config(path, seen=None):
    seen = seen or set()
    if os.path.abspath(path) in seen:
        raise CompareError(f'{path} includes itself')
    seen.add(os.path.abspath(path))
    if not os.path.isfile(path):
        raise CompareError(f'no configuration {path}')
    with open(path, 'rb') as stream:
        try:
            config = tomllib.load(stream)
        except tomllib.TOMLDecodeError as fault:
            raise CompareError(f'{path}: {fault}') from None
    layers = list(config.get('frozen', {}).get('layers', []))
    root = os.path.dirname(os.path.dirname(os.path.abspath(path)))
    includes = config.get('include', [])
    for include in [includes] if isinstance(includes, str) else includes:
        layers += held_from_config(os.path.join(root, include), seen)
    return layers


def held_levels(names, held, held_config):
    listed = list(held or [])
    if held_config:
        from_config = held_from_config(held_config)
        if not from_config:
            raise CompareError(f'{held_config} holds no layer in [frozen] layers')
        listed += from_config
    known = {level_of(name) for name in names.values()} - {None}
    unknown = [name for name in listed if name not in known]
    if unknown:
        raise CompareError('held layers not in the kit\'s layer map: ' + ' '.join(unknown))
    return sorted(set(listed), key=level_order)


def level_order(level):
    return (int(level[1:]), level[0] == 'V')


# Reading
def read_gds(path):
    if not os.path.isfile(path):
        raise CompareError(f'no file {path}')
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as fault:
        raise CompareError(f'cannot read {path}: {str(fault).splitlines()[0]}') from None
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f'{path} has {len(tops)} top cells, one expected')
    return layout


# Sources of a layer
# A layer is the same in two files when every cell that carries it has the same shapes on it and places
# the same children that carry it, cell by cell from the top. The XOR is then left out for that layer.
def digest(keys):
    return len(keys), hashlib.sha256('\n'.join(sorted(keys)).encode()).hexdigest()


def instance_groups(layout):
    """Placements of each child in each cell under the top, as a count and a digest."""
    top = layout.top_cell()
    groups = {}
    for index in list(top.called_cells()) + [top.cell_index()]:
        children = collections.defaultdict(list)
        for instance in layout.cell(index).each_inst():
            key = str(instance.cplx_trans)
            if instance.is_regular_array():
                key += f' {instance.a} {instance.b} {instance.na} {instance.nb}'
            children[instance.cell_index].append(key)
        groups[index] = {child: digest(keys) for child, keys in children.items()}
    return groups


def carriers(layout, layer_index):
    carrying = set()
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        if not cell.shapes(layer_index).is_empty() or any(child in carrying for child in cell.each_child_cell()):
            carrying.add(index)
    return carrying


def shape_key(shape):
    if shape.is_box():
        return f'box {shape.box}'
    if shape.is_path():
        return f'path {shape.path}'
    if shape.is_polygon() or shape.is_simple_polygon():
        return f'polygon {shape.polygon}'
    return str(shape)


def layer_sources(layout, layer, groups):
    """Shapes and placements that make up one layer, as (geometry, labels) keyed by cell name."""
    layer_index = layout.find_layer(*layer)
    if layer_index is None:
        return {}, {}
    carrying = carriers(layout, layer_index)
    geometry = {}
    labels = {}
    for index in groups:
        if index not in carrying:
            continue
        cell = layout.cell(index)
        shapes = []
        texts = []
        for shape in cell.shapes(layer_index).each():
            if shape.is_text():
                texts.append(f'{shape.text_string} {shape.text_trans}')
            else:
                shapes.append(shape_key(shape))
        children = tuple(sorted((layout.cell(child).name, placements) for child, placements in groups[index].items()
                                if child in carrying))
        geometry[cell.name] = (digest(shapes), children)
        labels[cell.name] = (digest(texts), children)
    return geometry, labels


# XOR of the merged layers, tile by tile
def xor_areas(start, final, layers, threads):
    if not layers:
        return {}
    processor = db.TilingProcessor()
    processor.dbu = start.dbu
    processor.threads = threads
    processor.tile_size(TILE_UM, TILE_UM)
    results = {}
    script = []
    for number, layer in enumerate(layers):
        info = db.LayerInfo(*layer)
        processor.input(f'start{number}', start.top_cell().begin_shapes_rec(start.layer(info)))
        processor.input(f'final{number}', final.top_cell().begin_shapes_rec(final.layer(info)))
        results[layer] = db.Region()
        processor.output(f'xor{number}', results[layer])
        script.append(f'_output(xor{number}, _tile & (start{number} ^ final{number}))')
    processor.queue(';\n'.join(script))
    processor.execute('mask compare')
    return {layer: region.area() * start.dbu ** 2 for layer, region in results.items()}


def flat_labels(layout, layer):
    found = collections.Counter()
    layer_index = layout.find_layer(*layer)
    if layer_index is None:
        return found
    iterator = db.RecursiveShapeIterator(layout, layout.top_cell(), layer_index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


def layers_in(layout):
    top = layout.top_cell()
    found = set()
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


def fillers(layout, groups):
    top = layout.top_cell().cell_index()
    return sum(count for child, (count, _) in groups[top].items() if layout.cell(child).name.startswith('FILLER'))


# Comparison
def compare(start_path, final_path, names, held, threads=3, every_layer=False, log=print):
    started = time.time()
    start = read_gds(start_path)
    final = read_gds(final_path)
    if start.dbu != final.dbu:
        raise CompareError(f'database units differ: {start.dbu} um in {start_path}, {final.dbu} um in {final_path}')
    start_top = start.top_cell().name
    final_top = final.top_cell().name
    if start_top != final_top:
        raise CompareError(f'top cell {final_top} in {final_path}, {start_top} in {start_path}')
    layers = sorted(layers_in(start) | layers_in(final))
    unnamed = [f'{layer}/{datatype}' for layer, datatype in layers if (layer, datatype) not in names]
    if unnamed:
        raise CompareError('layers that the kit\'s layer map does not name: ' + ' '.join(unnamed))
    log(f'mask compare: read both files in {time.time() - started:.0f} s, {len(layers)} layers with shapes')

    rows = {layer: {'name': names[layer], 'kind': kind_of(names[layer], held), 'xor': 0.0, 'labels': 0,
                    'by': 'same cells'} for layer in layers}
    start_groups = instance_groups(start)
    final_groups = instance_groups(final)
    to_xor = []
    for layer in layers:
        start_geometry, start_labels = layer_sources(start, layer, start_groups)
        final_geometry, final_labels = layer_sources(final, layer, final_groups)
        if every_layer or start_geometry != final_geometry:
            to_xor.append(layer)
            rows[layer]['by'] = 'XOR'
        if every_layer or start_labels != final_labels:
            difference = flat_labels(start, layer)
            difference.subtract(flat_labels(final, layer))
            rows[layer]['labels'] = sum(abs(count) for count in difference.values())
            rows[layer]['by'] += ', labels'
    log(f'mask compare: {len(layers) - len(to_xor)} layers same cell by cell, {len(to_xor)} to XOR '
        f'({time.time() - started:.0f} s)')

    for layer, area in xor_areas(start, final, to_xor, threads).items():
        rows[layer]['xor'] = area
    log(f'mask compare: done in {time.time() - started:.0f} s')

    fill_layers = [layer for layer in layers if rows[layer]['kind'] == 'fill']
    fill = (f'metal fill on {" ".join(names[layer] for layer in fill_layers)}' if fill_layers
            else 'no metal fill in either file')
    fill += (f', filler cells {fillers(start, start_groups)} in the start and {fillers(final, final_groups)} '
             'in the final, held with the base layers and M1')
    return {'top': start_top, 'start': start_path, 'final': final_path, 'held': held, 'rows': rows, 'fill': fill}


def changed_layers(result):
    return [layer for layer, row in result['rows'].items() if row['xor'] > 0 or row['labels']]


def faults_of(result):
    return [f'{layer[0]}/{layer[1]} {result["rows"][layer]["name"]} ({result["rows"][layer]["kind"]})'
            for layer in changed_layers(result) if result['rows'][layer]['kind'] in FIXED_KINDS]


def report(result):
    changed = changed_layers(result)
    faults = faults_of(result)
    lines = [f'Changed masks of {result["top"]}',
             f'start {result["start"]}',
             f'final {result["final"]}',
             'held ' + (' '.join(result['held']) or 'none'),
             '']
    lines += [f'{layer[0]}/{layer[1]} {result["rows"][layer]["name"]}' for layer in changed] or ['no layer changed']
    lines += ['', f'{"layer":9} {"name":16} {"kind":5} {"XOR um2":>12} {"labels":>7}  settled by']
    for layer, row in result['rows'].items():
        lines.append(f'{f"{layer[0]}/{layer[1]}":9} {row["name"]:16} {row["kind"]:5} {row["xor"]:12.6f} '
                     f'{row["labels"]:7}  {row["by"]}')
    lines += ['', f'fill: {result["fill"]}']
    if faults:
        lines.append(f'mask compare: FAIL, {len(faults)} layers changed that must stay: ' + ', '.join(faults))
    else:
        lines.append(f'mask compare: PASS, {len(changed)} layers changed, none of them base, fill, M1, V0 or held')
    return '\n'.join(lines) + '\n'


# Self-test
# Damaged copies of the start file, each compared with it: (case, change, pass wanted, check of the result)
def find_layer(names, wanted):
    for layer, name in names.items():
        if name == wanted:
            return layer
    raise CompareError(f'no layer named {wanted} in the kit\'s layer map')


def free_spot(layout, layer, width, height):
    """A box of the given size in dbu, inside the die, that no shape of the layer overlaps."""
    top = layout.top_cell()
    index = layout.layer(db.LayerInfo(*layer))
    die = top.bbox()
    step = int(2.0 / layout.dbu)
    for y in range(die.bottom + step, die.top - step, step):
        for x in range(die.left + step, die.right - step, step):
            box = db.Box(x, y, x + width, y + height)
            if top.begin_shapes_rec_overlapping(index, box).at_end():
                return box
    raise CompareError(f'no free place for a shape on {layer[0]}/{layer[1]}')


def add_box(names, level, width_um=0.072, height_um=0.4):
    def change(layout):
        layer = find_layer(names, level)
        box = free_spot(layout, layer, int(round(width_um / layout.dbu)), int(round(height_um / layout.dbu)))
        layout.top_cell().shapes(layout.layer(db.LayerInfo(*layer))).insert(box)
        return f'{level} box {box.to_dtype(layout.dbu)}'
    return change


def move_cell(names):
    def change(layout):
        top = layout.top_cell()
        gate = layout.find_layer(*find_layer(names, 'GATE'))
        for instance in top.each_inst():
            cell = layout.cell(instance.cell_index)
            if 'FILL' in cell.name or 'TAP' in cell.name or cell.bbox_per_layer(gate).empty():
                continue
            before = instance.dcplx_trans
            instance.transform(db.DTrans(SITE_UM, 0))
            return f'{cell.name} from {before} by one site'
        raise CompareError('no standard cell in the top cell')
    return change


def split_wire(names):
    def change(layout):
        top = layout.top_cell()
        index = layout.layer(db.LayerInfo(*find_layer(names, 'M2')))
        for shape in top.shapes(index).each():
            outline = shape.polygon
            box = outline.bbox() if outline and outline.is_box() else None
            if box and box.width() >= 400 and box.width() > box.height():
                middle = box.left + box.width() // 2
                top.shapes(index).erase(shape)
                top.shapes(index).insert(db.Box(box.left, box.bottom, middle, box.top))
                top.shapes(index).insert(db.Box(middle, box.bottom, box.right, box.top))
                return f'M2 wire {box.to_dtype(layout.dbu)} split at x {middle * layout.dbu:g}'
        raise CompareError('no horizontal M2 box in the top cell')
    return change


def via_on_pin(names):
    """A V1 via with its M1 enclosure inside an M1 shape of a placed cell, and an M2 pad over it."""
    def change(layout):
        top = layout.top_cell()
        m1, v1, m2 = (layout.layer(db.LayerInfo(*find_layer(names, level))) for level in ('M1', 'V1', 'M2'))
        for instance in top.each_inst():
            cell = layout.cell(instance.cell_index)
            if 'FILL' in cell.name or 'TAP' in cell.name or cell.name.startswith('VIA'):
                continue
            for shape in cell.shapes(m1).each():
                if not shape.is_box():
                    continue
                pin = shape.box.transformed(instance.cplx_trans)
                if pin.height() < 4 * pin.width():
                    continue
                centre = pin.center()
                half = pin.width() // 2
                cut = db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
                if not top.begin_shapes_rec_overlapping(v1, cut).at_end():
                    continue
                top.shapes(m1).insert(cut)
                top.shapes(v1).insert(cut)
                top.shapes(m2).insert(cut.enlarged(3 * half, 0))
                return f'V1 on {cell.name} at {centre.to_dtype(layout.dbu)}, inside its M1 {pin.to_dtype(layout.dbu)}'
        raise CompareError('no vertical M1 box in a placed cell')
    return change


def add_label(names, level):
    def change(layout):
        layer = find_layer(names, level)
        spot = free_spot(layout, find_layer(names, 'M1'), 72, 72).center()
        layout.top_cell().shapes(layout.layer(db.LayerInfo(*layer))).insert(db.Text('selftest', spot.x, spot.y))
        return f'label on {level} at {spot.to_dtype(layout.dbu)}'
    return change


def unnamed_layer(names):
    def change(layout):
        number = next(number for number in range(200, 256) if all(layer[0] != number for layer in names))
        layout.top_cell().shapes(layout.layer(number, 0)).insert(db.Box(0, 0, 400, 400))
        return f'box on {number}/0'
    return change


def rename_top(layout):
    layout.top_cell().name += '_copy'
    return f'top cell {layout.top_cell().name}'


def selftest(start_path, folder, names, held, threads):
    for level, state in (('M2', False), ('V1', False), ('M5', True)):
        if (level in held) != state:
            print(f'mask compare: self-test FAIL, it needs {level} {"held" if state else "free"}')
            return 1
    os.makedirs(folder, exist_ok=True)

    def layer_text(level):
        layer = find_layer(names, level)
        return f'{layer[0]}/{layer[1]} {level}'

    def changes_only(*levels):
        wanted = {find_layer(names, level) for level in levels}
        return lambda result: set(changed_layers(result)) == wanted

    def names_kind(kind):
        return lambda result: any(result['rows'][layer]['kind'] == kind for layer in changed_layers(result))

    def via_landed(result):
        changed = set(changed_layers(result))
        return find_layer(names, 'V1') in changed and not any(result['rows'][layer]['kind'] == 'M1'
                                                             for layer in changed)

    def fault_on(level):
        return lambda result: layer_text(level) in ' '.join(faults_of(result))

    cases = [
        ('the start against itself', None, True, changes_only()),
        ('one M1 shape added', add_box(names, 'M1'), False, fault_on('M1')),
        ('one standard cell moved by one site', move_cell(names), False, names_kind('base')),
        ('one M2 shape added, M2 free', add_box(names, 'M2'), True, changes_only('M2')),
        ('one M5 shape added, M5 held', add_box(names, 'M5'), False, fault_on('M5')),
        ('one M2 wire split in two', split_wire(names), True, changes_only()),
        ('a V1 via inside an M1 pin', via_on_pin(names), True, via_landed),
        ('a label added on M1.PIN', add_label(names, 'M1.PIN'), False, fault_on('M1.PIN')),
        ('a shape on a layer with no name', unnamed_layer(names), False, 'does not name'),
        ('another top cell name', rename_top, False, 'top cell'),
        ('a missing file', 'missing', False, 'no file'),
        ('a file cut short', 'cut', False, 'cannot read'),
    ]
    failures = 0
    for number, (case, change, passes, expected) in enumerate(cases, 1):
        copy = os.path.join(folder, f'case{number}.gds')
        if os.path.exists(copy):
            os.remove(copy)
        detail = ''
        started = time.time()
        try:
            if change is None:
                copy = start_path
            elif change == 'cut':
                data = open(start_path, 'rb').read()
                open(copy, 'wb').write(data[:len(data) // 2])
            elif change != 'missing':
                layout = read_gds(start_path)
                detail = change(layout)
                layout.write(copy)
            result = compare(start_path, copy, names, held, threads, log=lambda line: None)
            outcome = 'passes' if not faults_of(result) else 'fails'
            changed = ', '.join(f'{layer[0]}/{layer[1]} {names[layer]}' for layer in changed_layers(result)) or 'none'
            good = (outcome == 'passes') == passes and not isinstance(expected, str) and expected(result)
            said = f'{outcome}, changed {changed}'
        except CompareError as fault:
            good = not passes and isinstance(expected, str) and expected in str(fault)
            said = f'stops: {fault}'
        print(f'{"ok  " if good else "FAIL"}  {case}{f" ({detail})" if detail else ""}: {said} '
              f'[{time.time() - started:.0f} s]', flush=True)
        failures += not good
        if good and copy != start_path and os.path.exists(copy):
            os.remove(copy)
    print('mask compare: self-test ' + ('FAIL' if failures else 'PASS'))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('start', help='GDS of the released layout')
    parser.add_argument('final', nargs='?', help='GDS of the revision')
    parser.add_argument('--held', nargs='+', default=[], metavar='LAYER', help='routing and via layers that must stay')
    parser.add_argument('--held-from', metavar='TOML', help='configuration whose [frozen] layers are held too')
    parser.add_argument('--out', help='changed-mask list and summary')
    parser.add_argument('--platform', default=os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms', 'asap7'))
    parser.add_argument('--threads', type=int, default=3)
    parser.add_argument('--every-layer', action='store_true',
                        help='XOR and compare the labels of every layer, also where the cells and placements match')
    parser.add_argument('--selftest', metavar='FOLDER', help='compare damaged copies of the start file, made in FOLDER')
    args = parser.parse_args()
    if not args.held and not args.held_from:
        parser.error('give the held layers with --held or --held-from')
    if not args.selftest and not args.final:
        parser.error('give the final GDS, or --selftest')
    if args.out and os.path.exists(args.out):
        os.remove(args.out)

    try:
        if not os.path.isdir(args.platform):
            raise CompareError(f'no platform folder {args.platform}')
        names = layer_names(args.platform)
        held = held_levels(names, args.held, args.held_from)
        if args.selftest:
            return selftest(args.start, args.selftest, names, held, args.threads)
        result = compare(args.start, args.final, names, held, args.threads, args.every_layer)
    except CompareError as fault:
        print(f'mask compare: FAIL, {fault}')
        return 1
    except (OSError, ElementTree.ParseError, RuntimeError) as fault:
        print(f'mask compare: FAIL, {str(fault).splitlines()[0]}')
        return 1

    text = report(result)
    print(text, end='')
    if args.out:
        os.makedirs(os.path.dirname(args.out) or '.', exist_ok=True)
        open(args.out, 'w').write(text)
    return 1 if faults_of(result) else 0


if __name__ == '__main__':
    sys.exit(main())
