#!/usr/bin/env python3
"""Spare cell groups of a placed or routed level against the floorplan's targets."""

import argparse
import math
import re
import sys


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "CORE", "width": 0.0, "height": 0.0}
                elif name and len(words) >= 2 and words[0] == "CLASS":
                    masters[name]["class"] = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    masters[name]["width"] = float(words[1])
                    masters[name]["height"] = float(words[3])
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


def read_components(path):
    units = 1000.0
    cells = []
    inside = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    name, master, x, y = match.groups()
                    cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
                elif line.strip().startswith("-"):
                    sys.exit(f"check_spares: unread component line: {line.strip()}")
    if not cells:
        sys.exit(f"check_spares: no placed component in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--min-percent", type=float, default=1.5)
    parser.add_argument("--max-percent", type=float, default=3.0)
    parser.add_argument("--max-distance", type=float, required=True)
    parser.add_argument("--region", choices=["all", "north"], default="all",
                        help="north: only logic north of every macro needs a group near it")
    args = parser.parse_args()

    lefs = read_lefs(args.lef)
    cells = read_components(args.def_file)

    groups = {}
    logic = []
    macro_top = None
    physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
    for name, master, x, y in cells:
        if master not in lefs:
            sys.exit(f"check_spares: {master} of {name} is in no LEF given")
        kind, width, height = lefs[master]["class"], lefs[master]["width"], lefs[master]["height"]
        if kind == "BLOCK":
            top = y + height
            macro_top = top if macro_top is None else max(macro_top, top)
            continue
        if physical.match(master):
            continue
        spare = re.match(r"^spare_(\d+)_(\w+)$", name)
        if spare:
            groups.setdefault(int(spare.group(1)), []).append((spare.group(2), master, x + width / 2, y + height / 2))
        else:
            logic.append((name, x + width / 2, y + height / 2))

    failed = []
    spare_cells = sum(len(members) for members in groups.values())
    placed = len(logic) + spare_cells
    percent = 100.0 * spare_cells / placed
    print(f"spares {spare_cells} cells in {len(groups)} groups, {percent:.2f}% of {placed} placed cells "
          f"({len(logic)} without them)")
    if not args.min_percent <= percent <= args.max_percent:
        failed.append(f"spare cells are {percent:.2f}% of the placed cells, outside {args.min_percent} to {args.max_percent}%")

    # every group holds the same cells, a tie and a flop
    contents = {}
    for index, members in sorted(groups.items()):
        content = tuple(sorted((role, master) for role, master, _, _ in members if role != "reg_flop"))
        contents.setdefault(content, []).append(index)
        roles = {role for role, _, _, _ in members}
        if "tie" not in roles or "flop" not in roles:
            failed.append(f"group {index} lacks its tie or its flop")
    for content, indexes in contents.items():
        print(f"group content ({len(indexes)} groups): " + " ".join(f"{role}={master}" for role, master in content))
    if len(contents) > 1:
        failed.append(f"the groups hold {len(contents)} different sets of cells")
    reg_flops = sum(1 for members in groups.values() for role, _, _, _ in members if role == "reg_flop")
    print(f"register clock flops {reg_flops}")

    # distance from each logic cell to the nearest group
    centres = []
    for index, members in groups.items():
        centres.append((index, sum(m[2] for m in members) / len(members), sum(m[3] for m in members) / len(members)))
    if not centres:
        failed.append("no spare group")
    else:
        judged = [cell for cell in logic if args.region == "all" or macro_top is None or cell[2] > macro_top]
        worst = (0.0, None)
        over = 0
        for name, x, y in judged:
            distance = min(math.hypot(x - cx, y - cy) for _, cx, cy in centres)
            if distance > worst[0]:
                worst = (distance, name)
            if distance > args.max_distance:
                over += 1
        print(f"distance to the nearest group: worst {worst[0]:.1f} um ({worst[1]}), "
              f"{over} of {len(judged)} logic cells beyond {args.max_distance} um")
        if over:
            failed.append(f"{over} logic cells lie beyond {args.max_distance} um of every group")

    for message in failed:
        print(f"SPARES FAIL: {message}")
    if failed:
        sys.exit(1)
    print("SPARES PASS")


if __name__ == "__main__":
    main()
