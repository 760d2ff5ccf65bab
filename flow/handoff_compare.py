#!/usr/bin/env python3
"""Tables of the Liberty model against the routed block, from the four sessions of flow/handoff_compare.tcl."""
import sys
from pathlib import Path

compare_dir = Path(sys.argv[1])
corners = ("slow", "fast")


def read(kind, corner):
    path = compare_dir / f"{kind}_{corner}.txt"
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 4 or fields[0] not in ("input", "output", "through"):
            sys.exit(f"{path}, line {number}: cannot read '{line}'")
        rows[(fields[0], fields[1])] = (float(fields[2]), float(fields[3]))
    if not rows:
        sys.exit(f"{path}: no figures")
    return rows


figures = {(kind, corner): read(kind, corner) for kind in ("flat", "model") for corner in corners}
keys = list(figures[("flat", "slow")])
for (kind, corner), rows in figures.items():
    if list(rows) != keys:
        sys.exit(f"{kind}_{corner}.txt names other ports than flat_slow.txt")

headings = {
    "input": ("input", "setup, slow", "hold, slow", "setup, fast", "hold, fast"),
    "output": ("output", "max, slow", "min, slow", "max, fast", "min, fast"),
    "through": ("arc", "max, slow", "min, slow", "max, fast", "min, fast"),
}
widths = (44, 15, 15, 15, 15)
rule = " ".join("=" * width for width in widths)
largest = {corner: 0.0 for corner in corners}
print("All in ps, flat / model.\n")
for kind, heading in headings.items():
    if not any(key[0] == kind for key in keys):
        continue
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(heading, widths)).rstrip())
    print(rule)
    for key in keys:
        if key[0] != kind:
            continue
        cells = [f"``{key[1]}``"]
        for corner in corners:
            for index in (0, 1):
                flat = figures[("flat", corner)][key][index]
                model = figures[("model", corner)][key][index]
                largest[corner] = max(largest[corner], abs(flat - model))
                cells.append(f"{flat:.1f} / {model:.1f}")
        print(" ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())
    print(rule)
    print()
for corner in corners:
    print(f"largest difference, {corner} corner: {largest[corner]:.1f} ps over {len(keys)} ports and arcs")
