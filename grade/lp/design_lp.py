#!/usr/bin/env python3
"""Design description of 1.4's copy: 1.3's, with the low-power grade's layout settings."""
import json
import sys

if len(sys.argv) != 4:
    sys.exit("usage: design_lp.py DESIGN.json SETTINGS OUT.json")
design_path, settings, out_path = sys.argv[1:]
design = json.load(open(design_path))

# Every bench run at 1.000 ns
# The sign-off appends +period_ns with clk's period to every run, and the locked power measurement names
# the workload's run test=workload, so the runs carry no period of their own, and clk's must be 1.000 ns.
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if design["clocks"][0]["port"] != "clk" or len(clocks) != 1 or clocks[0]["period_ns"] != 1.0:
    sys.exit(f"design_lp: clk must be the first clock, at 1.000 ns: {design['clocks']}")
runs = design["bench"]["plusargs"]
if any(run.split().count("+period_ns=1.000") != 1 for run in runs):
    sys.exit(f"design_lp: bench runs not at +period_ns=1.000: {runs}")
design["bench"]["plusargs"] = [" ".join(word for word in run.split() if word != "+period_ns=1.000") for run in runs]
if "+test=workload" not in design["bench"]["plusargs"]:
    sys.exit("design_lp: no run +test=workload")

if len(design["bench"]["plusargs"]) > 12:
    sys.exit(f"design_lp: more than twelve bench runs: {design['bench']['plusargs']}")

design["flow"]["config"] = settings
with open(out_path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
