"""Scan description for the die's test integration, from the chains traced on the routed layout."""

import argparse
import json
import sys


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace", help="chains traced by flow/handoff_scan.tcl")
    parser.add_argument("stitched", help="scan_chains.json of the stitching stage")
    parser.add_argument("output")
    return parser.parse_args()


def read_trace(path):
    chains = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words[0] == "chain" and len(words) == 3:
            chains.append({"scan_in": words[1], "scan_in_inverts": words[2] == "1", "flops": [], "scan_out": None})
        elif words[0] == "flop" and len(words) == 3 and chains:
            chains[-1]["flops"].append((words[1], words[2] == "1"))
        elif words[0] == "end" and len(words) == 2 and chains:
            chains[-1]["scan_out"] = words[1]
        else:
            sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
    return chains


def main():
    args = parse_args()
    traced = {chain["scan_in"]: chain for chain in read_trace(args.trace)}
    stitched = json.load(open(args.stitched))
    if len(traced) != len(stitched["chains"]):
        sys.exit(f"{len(traced)} chains traced, {len(stitched['chains'])} stitched")

    # The trace must agree flop by flop with the stitching's description, which gives each flop's
    # functional clock and the shift settings.
    chains = []
    for planned in stitched["chains"]:
        chain = traced.get(planned["scan_in"])
        if chain is None:
            sys.exit(f"{planned['scan_in']} was not traced")
        if chain["scan_out"] != planned["scan_out"]:
            sys.exit(f"{planned['scan_in']} reaches {chain['scan_out']}, not {planned['scan_out']}")
        names = [name for name, _ in chain["flops"]]
        expected = [cell["name"] for cell in planned["cells"]]
        if names != expected:
            position = next((index for index, pair in enumerate(zip(names, expected)) if pair[0] != pair[1]),
                            min(len(names), len(expected)))
            sys.exit(f"chain {planned['index']} differs from the stitching at position {position}")

        # A flop holds the bit that entered at scan_in inverted once for each inverting stage before it.
        holds = chain["scan_in_inverts"]
        flops = []
        for (name, inverts), cell in zip(chain["flops"], planned["cells"]):
            flops.append({"name": name, "clock": cell["clock"], "inverts": inverts, "holds_inverted": holds})
            holds ^= inverts
        chains.append({
            "chain": planned["index"],
            "scan_in": planned["scan_in"],
            "scan_out": planned["scan_out"],
            "length": len(flops),
            "scan_in_inverts": chain["scan_in_inverts"],
            "scan_out_inverted": holds,
            "flops": flops,
        })

    lengths = [chain["length"] for chain in chains]
    description = {
        "generated_by": "make handoff (flow/handoff_scan.tcl, flow/handoff_scan.py) from the routed layout",
        "design": stitched["design"],
        "chain_count": len(chains),
        "scan_flops": sum(lengths),
        "shortest": min(lengths),
        "longest": max(lengths),
        "shift": stitched["shift"],
        "chains": chains,
    }
    # One line a flop
    text = json.dumps({**description, "chains": []}, indent=2)
    chain_texts = []
    for chain in chains:
        head = json.dumps({**chain, "flops": []}, indent=2).replace("\n", "\n    ")
        flops = ",\n".join("        " + json.dumps(flop) for flop in chain["flops"])
        chain_texts.append("    " + head.replace('"flops": []', '"flops": [\n' + flops + "\n      ]"))
    text = text.replace('"chains": []', '"chains": [\n' + ",\n".join(chain_texts) + "\n  ]")
    json.loads(text)
    with open(args.output, "w") as output:
        output.write(text + "\n")
    print(f"handoff_scan: {args.output}, {len(chains)} chains of {min(lengths)} to {max(lengths)} flops")


if __name__ == "__main__":
    main()
