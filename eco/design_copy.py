#!/usr/bin/env python3
"""Design description of the patched copy: the sources and the bench under the copy's folder."""
import json
import os
import sys

if len(sys.argv) != 4:
    sys.exit("usage: design_copy.py DESIGN.json COPY_DIR OUT.json")
design_path, copy_dir, out_path = sys.argv[1:]
design = json.load(open(design_path))


def moved(path):
    copied = os.path.join(copy_dir, path)
    if path.startswith(("rtl/", "tb/")) or path in ("rtl", "tb"):
        if not os.path.exists(copied):
            sys.exit(f"design_copy: {copied} missing")
        return copied
    return path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
with open(out_path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
