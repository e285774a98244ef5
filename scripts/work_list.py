#!/usr/bin/env python3
"""Work list of the 1 GHz grade from endpoint slacks under both grades' constraints."""
# Each CSV comes from endpoint_slack.tcl on one layout, run once with the
# 900 MHz constraints and once with the 1 GHz ones. The 1 GHz slack of a
# release 1.2 layout is the path's projected slack: its delays stay and each
# path takes its own change of period and budget.
import argparse
import csv
import re
import sys
from collections import defaultdict

CLASSES = ["SRAM loop", "queue to SRAM", "top inputs and outputs", "top to bank across the edge",
           "bank inputs and outputs", "register to register, bank", "register to register, top"]
SRAM = re.compile(r"u_way\d\.u_macro/")
BANK = re.compile(r"^u_bank(\d)/")


def read(paths):
    slacks = {}
    for path in paths:
        with open(path) as handle:
            rows = list(csv.DictReader(handle))
        if not rows:
            sys.exit(f"{path}: no endpoint")
        for row in rows:
            slacks[(row["level"], row["endpoint"])] = row
    return slacks


def slack_text(measured, level, end):
    # An endpoint that the new netlist no longer has, or whose slack lies
    # above the bound of the measuring run, is said so, not given a number.
    row = measured.get((level, end))
    return f"{float(row['slack_ps']):.1f}" if row else "absent or above bound"


def partition(pin):
    match = BANK.match(pin)
    if match:
        return "bank" + match.group(1)
    return "port" if "/" not in pin else "top"


def classify(level, start, end):
    if SRAM.search(start):
        return "SRAM loop"
    if SRAM.search(end):
        return "queue to SRAM"
    sides = {partition(start), partition(end)}
    if level == "flat":
        if any(side.startswith("bank") for side in sides) and len(sides) > 1:
            return "top to bank across the edge"
        return None
    if "port" in sides:
        return "bank inputs and outputs" if level.startswith("sf_bank") else "top inputs and outputs"
    if level.startswith("sf_top") and any(re.match(r"u_bank\d/", pin) for pin in (start, end)):
        return "top to bank across the edge"
    return "register to register, bank" if level.startswith("sf_bank") else "register to register, top"


def pattern(pin):
    pin = re.sub(r"\[\d+\]", "[*]", pin)
    return re.sub(r"(u_bank|u_way|_reg_|way)\d", r"\1*", pin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", nargs="+", required=True, help="endpoint slacks under the 900 MHz constraints")
    parser.add_argument("--new", nargs="+", required=True, help="endpoint slacks under the 1 GHz constraints")
    parser.add_argument("--projected-below", type=float, default=60.0)
    parser.add_argument("--loop-below", type=float, default=171.0)
    parser.add_argument("--measured", nargs="*", default=[],
                        help="endpoint slacks of the 1 GHz layouts under the 1 GHz constraints")
    parser.add_argument("--csv", required=True, help="every listed endpoint")
    args = parser.parse_args()

    old, new = read(args.old), read(args.new)
    measured = read(args.measured) if args.measured else {}
    listed = []
    for key, row in new.items():
        level, end = key
        start = row["startpoint"]
        kind = classify(level, start, end)
        if kind is None:
            continue
        projected = float(row["slack_ps"])
        if key not in old:
            sys.exit(f"{level} {end}: no slack under the 900 MHz constraints")
        before = float(old[key]["slack_ps"])
        if projected < args.projected_below or (kind == "SRAM loop" and before < args.loop_below):
            listed.append((projected, before, kind, level, start, end))
    for key, row in old.items():
        if classify(key[0], row["startpoint"], key[1]) == "SRAM loop" and float(row["slack_ps"]) < args.loop_below \
                and key not in new:
            sys.exit(f"{key[0]} {key[1]}: SRAM loop end without a 1 GHz slack")
    listed.sort()

    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        header = ["class", "level", "startpoint", "endpoint", "slack_900_ps", "projected_1000_ps"]
        writer.writerow(header + (["measured_1000_ps"] if measured else []))
        for projected, before, kind, level, start, end in listed:
            row = [kind, level, start, end, f"{before:.1f}", f"{projected:.1f}"]
            if measured:
                row.append(slack_text(measured, level, end))
            writer.writerow(row)

    # groups of bits and instances, worst first
    groups = defaultdict(list)
    for item in listed:
        projected, before, kind, level, start, end = item
        groups[(kind, level, pattern(start), pattern(end))].append(item)
    rows = sorted(groups.items(), key=lambda entry: min(entry[1])[0])
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    def measured_cell(items):
        values = [measured[(item[3], item[5])] for item in items if (item[3], item[5]) in measured]
        if not values:
            return "absent or above bound"
        worst = min(float(row["slack_ps"]) for row in values)
        return f"{worst:+.1f}" + ("" if len(values) == len(items) else f" ({len(values)} of {len(items)})")

    head = ["Projected, ps", "At 900 MHz, ps"] + (["Measured, ps"] if measured else []) + \
        ["Class", "Level", "From", "To", "Ends"]
    for cells in (head,) + tuple(
            [f"{min(items)[0]:+.1f}", f"{min(items)[1]:+.1f}"] + ([measured_cell(items)] if measured else []) +
            [kind, level, f"``{start}``", f"``{end}``", str(len(items))]
            for (kind, level, start, end), items in rows):
        print(f"   * - {cells[0]}")
        for cell in cells[1:]:
            print(f"     - {cell}")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Class\n     - Ends\n     - Worst projected, ps")
    for kind in CLASSES:
        items = [item for item in listed if item[2] == kind]
        if items:
            print(f"   * - {kind}\n     - {len(items)}\n     - {items[0][0]:+.1f}")
        else:
            print(f"   * - {kind}\n     - 0\n     -")


if __name__ == "__main__":
    main()
