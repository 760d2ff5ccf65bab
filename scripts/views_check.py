#!/usr/bin/env python3
"""Checks between the hand-off views of two releases.

  views_check.py lef-pins OLD.lef NEW.lef          same outline, pins, pin order, directions and pin shapes
  views_check.py lib-arc LIB FROM TO               no timing arc from pin FROM to pin TO
  views_check.py selftest OLD.lef NEW.lef LIB_WITH_ARC FROM TO
  views_check.py strap-selftest OLD.lef NEW.lef    lef-pins fails on a copy of NEW with one M9 strap moved
"""
import os
import re
import sys
import tempfile


class Unreadable(Exception):
    pass


def lef_pins(path):
    """Outline and pins of the one macro of an abstract: {pin: (direction, use, shapes)}."""
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)$(.*?)^END \1$", text, re.M | re.S)
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros, one expected")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise Unreadable(f"{path}: no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^  PIN (\S+)$(.*?)^  END \1$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", pin_body)
        use = re.search(r"USE (\w+) ;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        if not direction or not shapes:
            raise Unreadable(f"{path}: pin {pin} has no direction or no shape")
        pins[pin] = (direction.group(1), use.group(1) if use else "", sorted(shapes))
    if not pins:
        raise Unreadable(f"{path}: no pins")
    return name, (float(size.group(1)), float(size.group(2))), pins


def compare_lef(old_path, new_path):
    old_name, old_size, old_pins = lef_pins(old_path)
    new_name, new_size, new_pins = lef_pins(new_path)
    faults = []
    if old_name != new_name:
        faults.append(f"macro {old_name} against {new_name}")
    if old_size != new_size:
        faults.append(f"size {old_size} against {new_size}")
    for pin in sorted(set(old_pins) | set(new_pins)):
        if pin not in new_pins:
            faults.append(f"pin {pin} missing in {new_path}")
        elif pin not in old_pins:
            faults.append(f"pin {pin} added in {new_path}")
        elif old_pins[pin] != new_pins[pin]:
            faults.append(f"pin {pin} differs")
    shared = set(old_pins) & set(new_pins)
    old_order = [pin for pin in old_pins if pin in shared]
    new_order = [pin for pin in new_pins if pin in shared]
    if old_order != new_order:
        position = next(i for i, (old, new) in enumerate(zip(old_order, new_order)) if old != new)
        faults.append(f"pin order differs from position {position} "
                      f"({old_order[position]} against {new_order[position]})")
    return faults, len(old_pins), old_size


def lib_arcs(path):
    """Timing arcs of a Liberty model as (related pin, pin) pairs, and its pins."""
    text = open(path).read()
    arcs = set()
    pins = set()
    for match in re.finditer(r'^\s*pin\("?([^")]+)"?\)\s*\{', text, re.M):
        pin = match.group(1)
        pins.add(pin)
        depth = 0
        position = match.end() - 1
        while True:
            brace = re.compile(r"[{}]").search(text, position)
            if not brace:
                raise Unreadable(f"{path}: pin {pin} not closed")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
            if depth == 0:
                break
        for related in re.findall(r'related_pin\s*:\s*"([^"]+)"', text[match.end():position]):
            for name in related.split():
                arcs.add((name, pin))
    if not pins:
        raise Unreadable(f"{path}: no pins")
    return arcs, pins


def check_arc(path, source, sink):
    arcs, pins = lib_arcs(path)
    for name in (source, sink):
        if name not in pins:
            raise Unreadable(f"{path}: no pin {name}")
    return (source, sink) in arcs, len(arcs)


def main(argv):
    if len(argv) == 3 and argv[0] == "lef-pins":
        faults, count, size = compare_lef(argv[1], argv[2])
        for fault in faults:
            print(f"lef pins: {fault}")
        if faults:
            print(f"lef pins: FAIL, {len(faults)} differences")
            return 1
        print(f"lef pins: PASS, {count} pins and the outline {size[0]} x {size[1]} um equal")
        return 0
    if len(argv) == 4 and argv[0] == "lib-arc":
        found, count = check_arc(argv[1], argv[2], argv[3])
        if found:
            print(f"lib arc: FAIL, {argv[1]} has an arc from {argv[2]} to {argv[3]}")
            return 1
        print(f"lib arc: PASS, no arc from {argv[2]} to {argv[3]} among {count} in {argv[1]}")
        return 0
    if len(argv) == 6 and argv[0] == "selftest":
        return selftest(*argv[1:])
    if len(argv) == 3 and argv[0] == "strap-selftest":
        return strap_selftest(*argv[1:])
    print(__doc__.strip())
    return 2


def selftest(old_lef, new_lef, lib_with_arc, source, sink):
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        text = open(new_lef).read()
        moved = re.sub(r"(^  PIN \S+$.*?RECT\s+)([\d.]+)", lambda m: m.group(1) + str(float(m.group(2)) + 0.036),
                       text, count=1, flags=re.M | re.S)
        damaged = os.path.join(scratch, "moved_pin.lef")
        open(damaged, "w").write(moved)
        faults, _, _ = compare_lef(old_lef, damaged)
        print(f"selftest: a pin shape moved by 36 nm gives {len(faults)} differences")
        failures += not faults
        dropped = re.sub(r"^  PIN (\S+)$.*?^  END \1$\n", "", text, count=1, flags=re.M | re.S)
        damaged = os.path.join(scratch, "dropped_pin.lef")
        open(damaged, "w").write(dropped)
        faults, _, _ = compare_lef(old_lef, damaged)
        print(f"selftest: a pin taken out gives {len(faults)} differences")
        failures += not faults
        blocks = list(re.finditer(r"^  PIN (\S+)$.*?^  END \1$\n", text, re.M | re.S))
        if len(blocks) < 2:
            raise Unreadable(f"{new_lef}: fewer than two pins to exchange")
        first, second = blocks[0], blocks[1]
        exchanged = text[:first.start()] + second.group(0) + first.group(0) + text[second.end():]
        damaged = os.path.join(scratch, "exchanged_pins.lef")
        open(damaged, "w").write(exchanged)
        faults, _, _ = compare_lef(old_lef, damaged)
        print(f"selftest: the first two pins exchanged give {len(faults)} differences")
        failures += not faults
        empty = os.path.join(scratch, "empty.lef")
        open(empty, "w").write("VERSION 5.8 ;\nEND LIBRARY\n")
        try:
            compare_lef(old_lef, empty)
            print("selftest: an abstract without a macro was read")
            failures += 1
        except Unreadable as error:
            print(f"selftest: an abstract without a macro stops the check ({error})")
    found, _ = check_arc(lib_with_arc, source, sink)
    print(f"selftest: arc {source} -> {sink} {'found' if found else 'NOT found'} in {lib_with_arc}")
    failures += not found
    print("views check: self-test " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


# The supply straps are pins of the abstract, so one strap moved by its own width must fail the comparison.
def strap_selftest(old_lef, new_lef):
    faults, _, _ = compare_lef(old_lef, new_lef)
    if faults:
        print(f"strap selftest: FAIL, the two abstracts differ already ({len(faults)} differences)")
        return 1
    text = open(new_lef).read()
    power = re.search(r"^  PIN VDD$.*?^  END VDD$", text, re.M | re.S)
    strap = re.search(r"LAYER M9 ;\s*RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", power.group(0)) if power else None
    if not strap:
        raise Unreadable(f"{new_lef}: no M9 shape of VDD")
    left, bottom, right, top = (float(value) for value in strap.groups())
    width = right - left
    moved = f"RECT  {left + width:g} {bottom:g} {right + width:g} {top:g} ;"
    line_start = text.rfind("RECT", 0, power.start() + strap.end())
    line_end = text.index(";", line_start) + 1
    damaged_text = text[:line_start] + moved + text[line_end:]
    with tempfile.TemporaryDirectory() as scratch:
        damaged = os.path.join(scratch, "moved_strap.lef")
        open(damaged, "w").write(damaged_text)
        faults, _, _ = compare_lef(old_lef, damaged)
    print(f"strap selftest: the VDD strap at x = {left:g} um moved by {width:g} um gives {len(faults)} differences")
    print("strap selftest: " + ("PASS" if faults else "FAIL"))
    return 0 if faults else 1


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (Unreadable, OSError, ValueError) as error:
        print(f"views check: FAIL, {error}")
        sys.exit(1)
