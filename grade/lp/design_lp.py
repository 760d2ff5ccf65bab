#!/usr/bin/env python3
"""Design description of 1.4's copy: 1.3's, with the low-power grade's layout settings."""
import json
import sys

if len(sys.argv) != 4:
    sys.exit("usage: design_lp.py DESIGN.json SETTINGS OUT.json")
design_path, settings, out_path = sys.argv[1:]
design = json.load(open(design_path))

# Every bench run at 1.000 ns, so that the workload's activity is that of 1.0 GHz
runs = design["bench"]["plusargs"]
missing = [run for run in runs if "+period_ns=1.000" not in run.split()]
if missing:
    sys.exit(f"design_lp: bench runs without +period_ns=1.000: {missing}")

design["flow"]["config"] = settings
with open(out_path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
