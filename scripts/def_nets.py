"""Nets, vias and connections of a DEF layout, as read by the ECO wire scripts."""

import re

TOKEN = re.compile(r"\(|\)|;|[^\s();]+")


class DefError(Exception):
    pass


class NetEntry:
    """One statement of the NETS or SPECIALNETS section, with its line range."""

    def __init__(self, name, first, last, tokens):
        self.name = name
        self.first = first
        self.last = last
        self.tokens = tokens


def plain_name(name):
    return name.replace("\\", "")


def read_lines(path):
    with open(path, encoding="utf-8") as handle:
        return handle.read().split("\n")


def section_range(lines, keyword):
    """Line indexes of 'KEYWORD n ;' and 'END KEYWORD', or None."""
    start = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if start is None and words[0] == keyword:
            start = index
        elif start is not None and words[:2] == ["END", keyword]:
            return start, index
    if start is not None:
        raise DefError(f"section {keyword} has no end")
    return None


def statements(lines, keyword):
    """Statements of a section that each begin with '-' and end with ';'."""
    found = section_range(lines, keyword)
    if found is None:
        return []
    start, end = found
    entries = []
    index = start + 1
    while index < end:
        stripped = lines[index].strip()
        if not stripped:
            index += 1
            continue
        if not stripped.startswith("- "):
            raise DefError(f"line {index + 1}: statement expected in {keyword}")
        first = index
        tokens = []
        while True:
            tokens.extend(TOKEN.findall(lines[index]))
            if tokens and tokens[-1] == ";":
                break
            index += 1
            if index >= end:
                raise DefError(f"line {first + 1}: statement of {keyword} has no end")
        entries.append((first, index, tokens))
        index += 1
    return entries


def net_entries(lines, keyword="NETS"):
    entries = {}
    for first, last, tokens in statements(lines, keyword):
        name = tokens[1]
        if name in entries:
            raise DefError(f"net {name} stands twice in {keyword}")
        entries[name] = NetEntry(name, first, last, tokens)
    return entries


def connections(tokens):
    """Pins of a net statement, as (instance, pin) pairs; ports as ('PIN', name)."""
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        words = tokens[index + 1:close]
        pins.append((words[0], words[1]))
        index = close + 1
    return pins


def properties(tokens):
    """Keywords after '+' outside the wiring: USE, NONDEFAULTRULE and the like."""
    result = {}
    index = 0
    while index < len(tokens):
        if tokens[index] == "+" and index + 1 < len(tokens):
            key = tokens[index + 1]
            if key in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN"):
                result[key] = tokens[index + 2]
        index += 1
    return result


def via_definitions(lines):
    """Named vias of the VIAS section: name -> (statement text, layers)."""
    vias = {}
    for first, last, tokens in statements(lines, "VIAS"):
        name = tokens[1]
        layers = []
        for position, token in enumerate(tokens):
            if token == "LAYERS":
                layers.extend(tokens[position + 1:position + 4])
            elif token in ("RECT", "POLYGON") and position + 1 < len(tokens):
                layers.append(tokens[position + 1])
        vias[name] = ("\n".join(lines[first:last + 1]), sorted(set(layers)))
    return vias


def lef_vias(paths):
    """Vias of LEF files: name -> layers."""
    vias = {}
    for path in paths:
        name = None
        for line in read_lines(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                name = words[1]
                vias[name] = []
            elif name and words[0] == "LAYER":
                vias[name].append(words[1].rstrip(";"))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return vias


def lef_macros(paths):
    """Pins of LEF macros: macro -> pin -> (direction, use)."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for line in read_lines(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {}
            elif macro and words[0] == "PIN":
                pin = words[1]
                macros[macro][pin] = ["INPUT", "SIGNAL"]
            elif macro and pin and words[0] == "DIRECTION":
                macros[macro][pin][0] = words[1]
            elif macro and pin and words[0] == "USE":
                macros[macro][pin][1] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return macros


def components(lines):
    """Instance -> master of the COMPONENTS section."""
    result = {}
    for first, last, tokens in statements(lines, "COMPONENTS"):
        result[tokens[1]] = tokens[2]
    return result


def pins(lines):
    """Port -> (net, use) of the PINS section."""
    result = {}
    for first, last, tokens in statements(lines, "PINS"):
        net = None
        use = "SIGNAL"
        for position, token in enumerate(tokens[:-1]):
            if token == "+" and tokens[position + 1] == "NET":
                net = tokens[position + 2]
            elif token == "+" and tokens[position + 1] == "USE":
                use = tokens[position + 2]
        result[tokens[1]] = (net, use)
    return result


WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}


def _point(tokens, index, last):
    """Point '( x y [ext] )' at tokens[index]; '*' takes the last value."""
    close = tokens.index(")", index)
    words = tokens[index + 1:close]
    x = last[0] if words[0] == "*" else int(words[0])
    y = last[1] if words[1] == "*" else int(words[1])
    extension = words[2] if len(words) > 2 else ""
    return (x, y, extension), close + 1


def wiring(tokens, special, via_layers):
    """Shapes of a net's wiring, each a tuple that begins with the wiring's
    status (ROUTED, FIXED, ...) and its kind:
    (status, 'segment', layer, style, end, end), (status, 'via', name, x, y, options),
    (status, 'rect', layer, box, mask), (status, 'virtual', layer, point) and
    ('RECT' or 'POLYGON', 'box', layer, points) for a special net's loose shapes.
    via_layers gives the two metal layers of each via, so that a path that goes
    on after a via is put on the via's other layer."""
    shapes = []
    index = 0
    count = len(tokens)
    while index < count:
        if tokens[index] == "+" and index + 1 < count and tokens[index + 1] in WIRING:
            status = tokens[index + 1]
            index += 2
            if status == "SHIELD":
                status = f"SHIELD {tokens[index]}"
                index += 1
            index = _paths(tokens, index, status, special, via_layers, shapes)
        elif special and tokens[index] == "+" and index + 2 < count and tokens[index + 1] in ("RECT", "POLYGON"):
            kind = tokens[index + 1]
            layer = tokens[index + 2]
            index += 3
            points = []
            while index < count and tokens[index] == "(":
                point, index = _point(tokens, index, points[-1] if points else (0, 0))
                points.append(point[:2])
            shapes.append((kind, "box", layer, tuple(sorted(points)) if kind == "RECT" else tuple(points)))
        else:
            index += 1
    return shapes


def _next_layer(layer, via, via_layers):
    others = [name for name in via_layers.get(via, ()) if name != layer]
    if len(others) == 1:
        return others[0]
    return f"{layer}+{via}"


def _paths(tokens, index, status, special, via_layers, shapes):
    count = len(tokens)
    while index < count:
        layer = tokens[index]
        index += 1
        style = []
        if special:
            style.append(tokens[index])
            index += 1
        while index < count and tokens[index] != "(":
            if tokens[index] == "+":
                style.extend(tokens[index + 1:index + 3])
                index += 3
            elif tokens[index] == "TAPER":
                style.append(tokens[index])
                index += 1
            elif tokens[index] in ("TAPERRULE", "STYLE", "MASK"):
                style.extend(tokens[index:index + 2])
                index += 2
            else:
                raise DefError(f"wiring of {tokens[1]}: unexpected {tokens[index]}")
        style = " ".join(style)
        last = None
        mask = ""
        while index < count:
            token = tokens[index]
            if token == "(":
                point, index = _point(tokens, index, last or (0, 0))
                if last is not None:
                    ends = sorted([last, point])
                    shapes.append((status, "segment", layer, f"{style} {mask}".strip(), ends[0], ends[1]))
                last = point
                mask = ""
            elif token == "MASK":
                mask = f"MASK {tokens[index + 1]}"
                index += 2
            elif token == "RECT":
                close = tokens.index(")", index + 1)
                dx1, dy1, dx2, dy2 = (int(word) for word in tokens[index + 2:close])
                shapes.append((status, "rect", layer,
                               (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2), mask))
                index = close + 1
                mask = ""
            elif token == "VIRTUAL":
                point, index = _point(tokens, index + 1, last)
                shapes.append((status, "virtual", layer, point))
                last = point
            elif token in ("NEW", ";", "+"):
                break
            else:
                name = token
                index += 1
                options = [mask] if mask else []
                while index < count and tokens[index] not in ("(", "NEW", ";", "+", "RECT", "MASK", "VIRTUAL"):
                    options.append(tokens[index])
                    index += 1
                    if options[-1] == "DO":
                        options.extend(tokens[index:index + 6])
                        index += 6
                shapes.append((status, "via", name, last[0], last[1], " ".join(options)))
                layer = _next_layer(layer, name, via_layers)
                mask = ""
        if index >= count or tokens[index] != "NEW":
            return index
        index += 1
    return index


def lef_layers(paths):
    """Layers of LEF files in their order: name -> type (ROUTING, CUT, ...)."""
    layers = {}
    for path in paths:
        block = None
        name = None
        for line in read_lines(path):
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if block:
                if words[0] == "END" and len(words) > 1 and words[1] == block:
                    block = None
            elif name:
                if words[0] == "TYPE":
                    layers[name] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
            elif words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                layers.setdefault(name, "")
            elif words[0] in ("PROPERTYDEFINITIONS", "UNITS", "SPACING", "NONDEFAULTRULE"):
                block = words[1] if words[0] == "NONDEFAULTRULE" else words[0]
            elif words[0] in ("VIA", "VIARULE", "MACRO", "SITE") and len(words) >= 2:
                block = words[1]
    return layers
