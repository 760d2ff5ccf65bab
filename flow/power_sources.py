"""Supply feed points for the drop analysis: python3 flow/power_sources.py DEF, which prints the [power] table.

The die's bumps stand on a 50 um grid per supply, power and ground columns alternating every 25 um,
centred on the block. Each bump has a 16 um pad, which touches every M9 strap of its net beneath it,
and is modelled as three points on each such strap, at the pad's centre line and 6 um above and below.
"""
import re
import sys

BUMP_PITCH = 50.0
PAD = 16.0
POINTS_Y = (-6.0, 0.0, 6.0)


def straps(pins, units, net):
    """Centres in x of the net's M9 pin shapes, in um. A PORT's shapes are relative to its placed point."""
    block = re.search(rf"^\s*- {net} \+ NET {net}\b(.*?)(?=^\s*- |^END PINS)", pins, re.S | re.M)
    if not block:
        return []
    found, pending = [], []
    for token in re.finditer(r"LAYER (\w+) \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)|(?:PLACED|FIXED) \( (-?\d+) -?\d+ \)", block[1]):
        if token[1]:
            pending.append((token[1], int(token[2]), int(token[3])))
        else:
            found += [(int(token[4]) + (left + right) / 2) / units for layer, left, right in pending if layer == "M9"]
            pending = []
    return sorted(found)


def main(path):
    text = open(path).read()
    pins = text[text.index("\nPINS "):text.index("END PINS") + 8]
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    x1, y1, x2, y2 = (int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups())
    centre_x, centre_y = (x1 + x2) / 2, (y1 + y2) / 2
    columns = [centre_x + k * BUMP_PITCH / 2 for k in range(-20, 21) if x1 <= centre_x + k * BUMP_PITCH / 2 <= x2]
    rows = [centre_y + j * BUMP_PITCH for j in range(-10, 11) if y1 + PAD / 2 <= centre_y + j * BUMP_PITCH <= y2 - PAD / 2]
    print("[power]")
    for net, parity in (("VDD", 0), ("VSS", 1)):
        centres = straps(pins, units, net)
        if not centres:
            sys.exit(f"power_sources: {net} has no M9 pins in {path}")
        points = []
        for column in columns:
            if round((column - centre_x) / (BUMP_PITCH / 2)) % 2 != parity:
                continue
            under = [x for x in centres if abs(x - column) <= PAD / 2]
            for row in rows:
                points += [(x, row + dy) for x in under for dy in POINTS_Y]
        print(f"sources.{net} = [")
        print(",\n".join(f'  ["M9", {x:.3f}, {y:.3f}]' for x, y in points))
        print("]")


if __name__ == "__main__":
    main(sys.argv[1])
