#!/usr/bin/env python3
"""Design description of 1.3's copy: the reference model taken from the copy as well."""
import json
import os
import sys

if len(sys.argv) != 4:
    sys.exit("usage: design_model.py DESIGN.json COPY_DIR OUT.json")
design_path, copy_dir, out_path = sys.argv[1:]
design = json.load(open(design_path))


def moved(path):
    if not path.startswith("model/"):
        return path
    copied = os.path.join(copy_dir, path)
    if not os.path.exists(copied):
        sys.exit(f"design_model: {copied} missing")
    return copied


bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
design["model"] = moved(design["model"])

# A bench that still compares against the unpatched model stops here.
if not design["model"].startswith(copy_dir) or design["model"] not in bench["files"]:
    sys.exit(f"design_model: the bench does not take the copy's model ({design['model']})")
with open(out_path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
