#!/usr/bin/env python3
"""Design description of the 1.0 GHz grade: the patched copy's description at the clk period of its constraints."""
import json
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: design_grade.py COPY_DESIGN.json FUNC_SDC OUT.json")
copy_path, func_sdc, out_path = sys.argv[1:]
periods = re.findall(r"^set clk_period (\d+)\s*$", open(func_sdc).read(), re.M)
if len(periods) != 1:
    sys.exit(f"design_grade: {func_sdc} sets clk_period {len(periods)} times, once expected")
period = int(periods[0]) / 1000
period_text = f"{period:.3f}"
design = json.load(open(copy_path))

clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    sys.exit(f"design_grade: {copy_path} has {len(clocks)} clk entries, one expected")
clocks[0]["period_ns"] = period
clocks[0]["target_ns"] = period

# Every bench run at the grade's period, so that the workload's activity is that of 1.0 GHz
plusargs = design["bench"]["plusargs"]
if any("period_ns" in run for run in plusargs):
    sys.exit(f"design_grade: {copy_path} already sets a bench period")
design["bench"]["plusargs"] = [f"{run} +period_ns={period_text}" for run in plusargs]

design["flow"]["config"] = "grade/settings.tcl"
design["flow"]["sdc"] = [func_sdc]
with open(out_path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
