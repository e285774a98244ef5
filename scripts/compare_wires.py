"""Wiring of two DEF layouts compared net by net, with every clock net held."""

import argparse
import collections
import sys

import def_nets

# Clock nets are found in both layouts from these seeds: nets that a DEF marks
# USE CLOCK, nets on ports marked so or named, nets on a cell pin that the LEF
# marks USE CLOCK (the clock pins of flops and clock gates), and listed nets.
# From there they are followed in both directions through repeaters, cells
# with one signal input and one output, which carries them up to the root and
# down to macro clock pins that the LEF leaves unmarked.


def read_names(path):
    names = []
    for line in def_nets.read_lines(path):
        line = line.split("#")[0].strip()
        if line:
            names.append(line)
    return names


class Layout:
    def __init__(self, path):
        self.path = path
        lines = def_nets.read_lines(path)
        self.nets = def_nets.net_entries(lines, "NETS")
        self.special = def_nets.net_entries(lines, "SPECIALNETS")
        self.vias = def_nets.via_definitions(lines)
        self.masters = def_nets.components(lines)
        self.ports = def_nets.pins(lines)


def via_metals(layouts, lef_vias, layer_types):
    metals = {}
    for name, layers in lef_vias.items():
        metals[name] = [layer for layer in layers if layer_types.get(layer) == "ROUTING"]
    for layout in layouts:
        for name, (text, layers) in layout.vias.items():
            if layer_types:
                metals[name] = [layer for layer in layers if layer_types.get(layer) == "ROUTING"]
            else:
                metals[name] = [layer for layer in layers if not layer.startswith("V")]
    order = list(layer_types)
    for name in metals:
        metals[name] = sorted(set(metals[name]), key=lambda layer: order.index(layer) if layer in order else 0)
    return metals


def clock_nets(layout, macros, listed, ports):
    """Clock nets of one layout and the count found by each rule."""
    found = set()
    counts = collections.Counter()
    pins_of = {}
    for name, entry in layout.nets.items():
        pins_of[name] = def_nets.connections(entry.tokens)
        if def_nets.properties(entry.tokens).get("USE") == "CLOCK":
            found.add(name)
            counts["marked USE CLOCK"] += 1

    for port, (net, use) in layout.ports.items():
        if net in layout.nets and (use == "CLOCK" or port in ports) and net not in found:
            found.add(net)
            counts["on a clock port"] += 1

    def pin_kind(instance, pin):
        master = layout.masters.get(instance)
        if master not in macros:
            raise def_nets.DefError(f"{layout.path}: cell {instance} is a {master}, which no LEF holds")
        for name in (pin, def_nets.plain_name(pin)):
            if name in macros[master]:
                return macros[master][name]
        raise def_nets.DefError(f"{layout.path}: {master} has no pin {pin}")

    driver = {}
    loads = collections.defaultdict(list)
    for name, pins in pins_of.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            direction, use = pin_kind(instance, pin)
            if use == "CLOCK" and name not in found:
                found.add(name)
                counts["on a clock pin"] += 1
            if direction == "OUTPUT":
                driver[name] = instance
            elif direction == "INPUT":
                loads[name].append(instance)

    signal_pins = {}

    def repeater_pins(instance):
        if instance not in signal_pins:
            inputs = []
            outputs = []
            for pin, (direction, use) in macros[layout.masters[instance]].items():
                if use in ("POWER", "GROUND"):
                    continue
                (outputs if direction == "OUTPUT" else inputs).append(pin)
            signal_pins[instance] = (inputs, outputs) if len(inputs) == 1 and len(outputs) == 1 else None
        return signal_pins[instance]

    net_of = {}
    for name, pins in pins_of.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = name

    for name in listed:
        if name in layout.nets and name not in found:
            found.add(name)
            counts["listed"] += 1

    queue = list(found)
    while queue:
        name = queue.pop()
        neighbours = []
        if name in driver and repeater_pins(driver[name]):
            neighbours.append((driver[name], repeater_pins(driver[name])[0][0]))
        for instance in loads[name]:
            if repeater_pins(instance):
                neighbours.append((instance, repeater_pins(instance)[1][0]))
        for instance, pin in neighbours:
            other = net_of.get((instance, pin))
            if other and other not in found:
                found.add(other)
                counts["through repeaters"] += 1
                queue.append(other)
    return found, counts


def shape_layer(shape, metals):
    if shape[1] == "via":
        layers = metals.get(shape[2])
        return f"via {'-'.join(layers)}" if layers and len(layers) == 2 else f"via {shape[2]}"
    return shape[2]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the start layout")
    parser.add_argument("new", help="DEF of the changed layout")
    parser.add_argument("--lef", action="append", default=[], help="technology or cell LEF, repeated")
    parser.add_argument("--allow", help="file of the nets that may change, one a line")
    parser.add_argument("--clock-nets", help="file of further clock nets, one a line")
    parser.add_argument("--clock-port", action="append", default=[], help="clock port, repeated")
    parser.add_argument("--list-clocks", help="file that gets the clock nets found")
    args = parser.parse_args()

    try:
        layer_types = def_nets.lef_layers(args.lef)
        lef_vias = def_nets.lef_vias(args.lef)
        macros = def_nets.lef_macros(args.lef)
        if not macros:
            raise def_nets.DefError("no LEF with cells was given, so clock nets cannot be traced")
        allowed = set(read_names(args.allow)) if args.allow else set()
        listed = read_names(args.clock_nets) if args.clock_nets else []
        base = Layout(args.base)
        new = Layout(args.new)
        if not base.nets or not new.nets:
            raise def_nets.DefError("a layout has no NETS section")
        metals = via_metals([base, new], lef_vias, layer_types)
        clocks_base, counts_base = clock_nets(base, macros, listed, set(args.clock_port))
        clocks_new, counts_new = clock_nets(new, macros, listed, set(args.clock_port))
    except (OSError, def_nets.DefError, ValueError, IndexError) as error:
        print(f"compare_wires: cannot compare: {error}")
        return 2
    clocks = clocks_base | clocks_new

    allowed_plain = {def_nets.plain_name(name) for name in allowed}
    print(f"base: {args.base}: {len(base.nets)} nets, {len(base.special)} special nets")
    print(f"new: {args.new}: {len(new.nets)} nets, {len(new.special)} special nets")
    print(f"clock nets: {len(clocks)} ({', '.join(f'{count} {rule}' for rule, count in counts_base.items())} in the base)")
    if args.list_clocks:
        with open(args.list_clocks, "w", encoding="utf-8") as handle:
            handle.write("".join(f"{name}\n" for name in sorted(clocks)))

    changed = []
    by_layer = collections.defaultdict(lambda: [0, 0])
    for section, special in (("nets", False), ("special nets", True)):
        old_entries = base.special if special else base.nets
        new_entries = new.special if special else new.nets
        for name in sorted(set(old_entries) | set(new_entries)):
            old_entry = old_entries.get(name)
            new_entry = new_entries.get(name)
            if old_entry and new_entry and old_entry.tokens == new_entry.tokens:
                continue
            notes = []
            if old_entry is None or new_entry is None:
                notes.append("only in the new layout" if old_entry is None else "only in the base")
            old_shapes = collections.Counter(def_nets.wiring(old_entry.tokens, special, metals) if old_entry else [])
            new_shapes = collections.Counter(def_nets.wiring(new_entry.tokens, special, metals) if new_entry else [])
            removed = old_shapes - new_shapes
            added = new_shapes - old_shapes
            if old_entry and new_entry and sorted(def_nets.connections(old_entry.tokens)) != sorted(def_nets.connections(new_entry.tokens)):
                notes.append("connections differ")
            if not removed and not added and not notes:
                continue
            for shape, count in removed.items():
                by_layer[(shape_layer(shape, metals), shape[1])][0] += count
            for shape, count in added.items():
                by_layer[(shape_layer(shape, metals), shape[1])][1] += count
            is_clock = name in clocks
            is_allowed = def_nets.plain_name(name) in allowed_plain and not special
            changed.append((name, section, sum(removed.values()), sum(added.values()), notes, is_clock, is_allowed))

    print(f"nets whose wiring or connections differ: {len(changed)}")
    for name, section, removed, added, notes, is_clock, is_allowed in changed:
        marks = list(notes)
        if is_clock:
            marks.append("CLOCK NET")
        if not is_allowed:
            marks.append("NOT ALLOWED")
        kind = "special net" if section == "special nets" else "net"
        print(f"  {kind} {name}: {removed} shapes removed, {added} added{'; ' if marks else ''}{'; '.join(marks)}")

    print("changed shapes by layer (removed, added):")
    if not by_layer:
        print("  none")
    for (layer, kind), (removed, added) in sorted(by_layer.items()):
        label = kind if kind != "via" else "vias"
        print(f"  {layer:12s} {label:8s} {removed:6d} {added:6d}")

    missing = sorted(name for name in allowed if def_nets.plain_name(name) not in
                     {def_nets.plain_name(entry[0]) for entry in changed})
    if missing:
        print(f"allowed nets that did not change: {len(missing)} ({' '.join(missing[:10])})")

    clock_changes = [entry[0] for entry in changed if entry[5]]
    outside = [entry[0] for entry in changed if not entry[6]]
    if clock_changes or outside:
        print(f"FAIL: {len(clock_changes)} clock nets and {len(outside)} nets outside the allowed list differ")
        return 1
    print(f"PASS: only allowed nets differ, and none of the {len(clocks)} clock nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
