#!/usr/bin/env python3
"""Prove that a surviving mutant's change never reaches the agent's state or outputs."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "mutant_proofs"
TOP = "mutant_proof_harness"
TIMEOUT_S = 3600
# The harness holds the reset for four cycles, so the base case must reach well past it.
DEPTH = 8


def rtl_files(sources):
    # The register port is replaced by a free access source (tests/cases/mutant_proofs).
    # sources is the root of the RTL: the project's own, or a release's patched copy.
    files = json.load(open(ROOT / "design.json"))["files"]
    paths = [sources / name for name in files if Path(name).name != "register_port.sv"]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        sys.exit(f"no such source: {missing[0]}")
    return paths


def cut_points(case):
    """Nets that a case cuts into free inputs, from its lines '// cut: NAME ...'."""
    names = []
    for line in case.read_text().split("\n"):
        match = re.match(r"\s*// cut: (.+)$", line)
        if match:
            names += match.group(1).split()
    return names


def read_design(case, folder, sources):
    # A cut net is driven by a free value in every cycle. That only adds behaviour, so a proof
    # with cuts holds without them, and a case cuts what its property does not depend on.
    cuts = "".join(f"select -assert-any w:{name}\ncutpoint w:{name}\n" for name in cut_points(case))
    files = [CASES / "cells.sv", CASES / "macros.sv", CASES / "register_port.sv"]
    files += rtl_files(sources)
    files += [CASES / "harness.sv", case]
    script = folder / "read.ys"
    script.write_text(
        f"read_slang --top {TOP} --compat vcs --ignore-timing --ignore-assertions --single-unit "
        f"-I{sources / 'rtl'} " + " ".join(str(name) for name in files) + "\n"
        f"read_verilog -formal -sv -overwrite {case}\n"
        f"hierarchy -top {TOP}\n"
        "proc\n"
        "flatten\n"
        # Arrays become flops, so that one written on a gated clock is moved onto clk like the rest.
        "memory\n"
        "opt_clean\n"
        + cuts +
        "opt_clean\n"
        "write_rtlil flat.il\n"
    )
    result = subprocess.run(["yosys", "-q", "-l", "read.log", "read.ys"], cwd=folder,
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"reading the design failed, see {folder / 'read.log'}")


def cell_blocks(lines):
    """Yield (first line, last line, type, name) of every cell in an RTLIL text."""
    index = 0
    while index < len(lines):
        match = re.match(r"\s*cell (\S+) (\S+)$", lines[index])
        if match:
            start = index
            while lines[index].strip() != "end":
                index += 1
            yield start, index, match.group(1), match.group(2)
        index += 1


def port_of(lines, start, end, port):
    for line in lines[start:end]:
        match = re.match(r"\s*connect \\" + port + r" (.+)$", line)
        if match:
            return match.group(1)
    return None


def ungate(source, target):
    """Move flops behind the kit's clock gates onto clk with ENA | SE as their enable.

    The gate's latch is open while the clock is low, so a rising edge of the gated clock is
    a rising edge of clk at which ENA | SE is 1.
    """
    lines = source.read_text().split("\n")
    gates = {}
    drop = set()
    for start, end, kind, _ in cell_blocks(lines):
        if kind == "\\ICGx1_ASAP7_75t_R":
            gated = port_of(lines, start, end, "GCLK")
            gates[gated] = tuple(port_of(lines, start, end, port) for port in ("CLK", "ENA", "SE"))
            drop.update(range(start, end + 1))

    replaced = {}
    moved = 0
    used = set()
    for start, end, kind, name in cell_blocks(lines):
        if kind != "$dff":
            continue
        clock = port_of(lines, start, end, "CLK")
        if clock not in gates:
            continue
        used.add(clock)
        gate_clock, enable, test_enable = gates[clock]
        wire = f"\\ungated_enable${moved}"
        block = [
            f"  wire {wire}",
            f"  cell $or $ungated_or${moved}",
            "    parameter \\A_SIGNED 0",
            "    parameter \\A_WIDTH 1",
            "    parameter \\B_SIGNED 0",
            "    parameter \\B_WIDTH 1",
            "    parameter \\Y_WIDTH 1",
            f"    connect \\A {enable}",
            f"    connect \\B {test_enable}",
            f"    connect \\Y {wire}",
            "  end",
            f"  cell $dffe {name}",
            "    parameter \\EN_POLARITY 1'1",
        ]
        for line in lines[start + 1:end]:
            if re.match(r"\s*connect \\CLK ", line):
                block.append(f"    connect \\CLK {gate_clock}")
                block.append(f"    connect \\EN {wire}")
            else:
                block.append(line)
        block.append("  end")
        replaced[start] = (end, block)
        moved += 1

    if set(gates) - used:
        sys.exit(f"a clock gate drives no flop: {sorted(set(gates) - used)[0]}")

    output = []
    index = 0
    while index < len(lines):
        if index in replaced:
            end, block = replaced[index]
            output.extend(block)
            index = end + 1
        elif index in drop:
            index += 1
        else:
            output.append(lines[index])
            index += 1

    # Every flop and memory write must now run on clk, so one proof step is one clk cycle.
    clocked = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$dffsr", "$dffsre",
               "$aldff", "$aldffe", "$memwr_v2", "$mem_v2"}
    for start, end, kind, name in cell_blocks(output):
        if kind in ("$dlatch", "$adlatch", "$dlatchsr"):
            sys.exit(f"a latch is left in the proof model: {name}")
        if kind in clocked and port_of(output, start, end, "CLK") != "\\clk":
            sys.exit(f"{name} runs on {port_of(output, start, end, 'CLK')}, not clk")
    target.write_text("\n".join(output))
    return len(gates), moved


def run_proof(folder):
    (folder / "proof.sby").write_text(
        "[options]\n"
        "mode prove\n"
        f"depth {DEPTH}\n"
        f"timeout {TIMEOUT_S}\n"
        "\n"
        "[engines]\n"
        "smtbmc yices\n"
        "\n"
        "[script]\n"
        "read_rtlil ungated.il\n"
        "chformal -lower\n"
        "setundef -undriven -anyseq\n"
        f"prep -top {TOP}\n"
        "\n"
        "[files]\n"
        "ungated.il\n"
    )
    with open(folder / "proof.log", "w") as log:
        subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    status = folder / "proof" / "status"
    return status.read_text().split()[0] if status.exists() else "ERROR"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="check in tests/cases/mutant_proofs, without .sv, or a path to one")
    parser.add_argument("--out", required=True, help="build folder of this proof")
    parser.add_argument("--sources", default=str(ROOT),
                        help="root of the RTL to prove on (default: the project's; a release's patched copy)")
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass",
                        help="fail: the case is a planted bad input and must give a counterexample")
    options = parser.parse_args()

    case = Path(options.case) if options.case.endswith(".sv") else CASES / f"{options.case}.sv"
    if not case.exists():
        sys.exit(f"no case {case}")
    case = case.resolve()
    folder = Path(options.out).resolve()
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    sources = Path(options.sources).resolve()
    print(f"{case.stem}: RTL from {sources}")
    read_design(case, folder, sources)
    gates, moved = ungate(folder / "flat.il", folder / "ungated.il")
    print(f"{case.stem}: {gates} clock gates, {moved} flops moved onto clk")

    verdict = run_proof(folder)
    print(f"{case.stem}: {verdict} (expected {options.expect.upper()}), log {folder / 'proof.log'}")
    if options.expect == "pass":
        return 0 if verdict == "PASS" else 1
    return 0 if verdict == "FAIL" else 1


if __name__ == "__main__":
    sys.exit(main())
