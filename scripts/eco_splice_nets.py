"""Changed nets' wiring from the ECO route, put into the patched layout."""

import argparse
import sys

import def_nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="DEF with the new connections, the changed nets unrouted")
    parser.add_argument("routed", help="DEF written by the ECO route")
    parser.add_argument("nets", help="file of the changed nets, one a line")
    parser.add_argument("output", help="DEF to write")
    args = parser.parse_args()

    try:
        patched = def_nets.read_lines(args.patched)
        routed = def_nets.read_lines(args.routed)
        names = [line.split("#")[0].strip() for line in def_nets.read_lines(args.nets)]
        names = [name for name in names if name]
        patched_nets = def_nets.net_entries(patched)
        routed_nets = def_nets.net_entries(routed)
        patched_vias = def_nets.via_definitions(patched)
        routed_vias = def_nets.via_definitions(routed)
    except (OSError, def_nets.DefError) as error:
        print(f"eco_splice_nets: {error}")
        return 1
    if not names:
        print(f"eco_splice_nets: no net listed in {args.nets}")
        return 1

    # new statements, checked against the patched layout's pins
    replacements = {}
    new_vias = {}
    for name in names:
        if name not in patched_nets or name not in routed_nets:
            print(f"eco_splice_nets: net {name} is missing from the {'patched' if name not in patched_nets else 'routed'} layout")
            return 1
        old = patched_nets[name]
        new = routed_nets[name]
        if sorted(def_nets.connections(old.tokens)) != sorted(def_nets.connections(new.tokens)):
            print(f"eco_splice_nets: net {name} has other pins in the routed layout")
            return 1
        if def_nets.properties(old.tokens) != def_nets.properties(new.tokens):
            print(f"eco_splice_nets: net {name} has other properties in the routed layout")
            return 1
        shapes = def_nets.wiring(new.tokens, False, {})
        if not shapes:
            print(f"eco_splice_nets: net {name} has no wiring in the routed layout")
            return 1
        for shape in shapes:
            via = shape[2] if shape[1] == "via" else None
            if via and via not in patched_vias and via in routed_vias:
                new_vias[via] = routed_vias[via][0]
        replacements[old.first] = (old.last, routed[new.first:new.last + 1])

    # nets section with the new statements, all other lines as they were
    output = []
    index = 0
    while index < len(patched):
        if index in replacements:
            last, lines = replacements[index]
            output.extend(lines)
            index = last + 1
        else:
            output.append(patched[index])
            index += 1

    # vias that the new wiring brings, at the end of the VIAS section
    if new_vias:
        found = def_nets.section_range(output, "VIAS")
        if found is None:
            print("eco_splice_nets: the patched layout has no VIAS section for the new vias")
            return 1
        start, end = found
        count = len(patched_vias) + len(new_vias)
        output[start] = f"VIAS {count} ;"
        output[end:end] = list(new_vias.values())

    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write("\n".join(output))
    print(f"Spliced nets: {len(replacements)}, lines {sum(len(lines) for last, lines in replacements.values())}, "
          f"vias defined anew: {len(new_vias)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
