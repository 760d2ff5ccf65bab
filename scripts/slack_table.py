#!/usr/bin/env python3
"""Worst slack by mode, corner and kind from two sign-off reports, as an RST table for a run record.

usage: slack_table.py BEFORE/report.json AFTER/report.json
"""
import json
import re
import sys

KINDS = ["setup", "hold", "output_setup", "output_hold"]


def slacks(path):
    report = json.load(open(path))
    check = report["checks"].get("slack")
    if not check or not check.get("items"):
        sys.exit(f"slack_table: {path} has no slack items")
    found = {}
    for item in check["items"]:
        parts = item["name"].split("/")
        if len(parts) != 3 or parts[0] not in KINDS:
            continue
        match = re.match(r"(-?[\d.]+) ns", item["text"])
        if not match:
            sys.exit(f"slack_table: {path}: item {item['name']} not read: {item['text']}")
        found[tuple(parts)] = (float(match.group(1)) * 1000, item["text"].split("), ", 1)[-1])
    if not found:
        sys.exit(f"slack_table: {path}: no setup or hold items")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    before, after = slacks(sys.argv[1]), slacks(sys.argv[2])
    keys = sorted(set(before) | set(after), key=lambda key: (key[1], key[2], KINDS.index(key[0])))
    rows = [("mode", "corner", "check", "before (ps)", "after (ps)")]
    for kind, mode, corner in keys:
        old = f"{before[(kind, mode, corner)][0]:.1f}" if (kind, mode, corner) in before else "none"
        new = f"{after[(kind, mode, corner)][0]:.1f}" if (kind, mode, corner) in after else "none"
        rows.append((mode, corner, kind.replace("_", " "), old, new))
    widths = [max(len(row[index]) for row in rows) for index in range(5)]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    for number, row in enumerate(rows):
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            print(rule)
    print(rule)


if __name__ == "__main__":
    main()
