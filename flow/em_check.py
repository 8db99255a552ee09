#!/usr/bin/env python3
# DC electromigration of the supply nets, from the segment currents of a signoff IR run
import argparse
import fnmatch
import math
import pathlib
import re
import sys

TOLERANCE = 0.5
BUCKET = 5000
SNAP = 10.0
MAX_LISTED = 10
CSV_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
              "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class InputError(Exception):
    pass


def tokens(text):
    return re.findall(r'"[^"]*"|[()]|[^\s()"]+', text)


def transform(x, y, orient, width, height):
    # Placement orientations of LEF/DEF, with the placed box kept at the origin
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "FW":
        return y, x
    if orient == "FE":
        return height - y, width - x
    raise InputError("unknown orientation " + orient)


def place_rect(rect, orient, width, height, dx, dy):
    x0, y0 = transform(rect[0], rect[1], orient, width, height)
    x1, y1 = transform(rect[2], rect[3], orient, width, height)
    return (min(x0, x1) + dx, min(y0, y1) + dy, max(x0, x1) + dx, max(y0, y1) + dy)


def polygon_rects(points):
    # Rectilinear polygon cut into horizontal slabs
    edges = []
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if xa == xb and ya != yb:
            edges.append((xa, min(ya, yb), max(ya, yb)))
        elif ya != yb:
            raise InputError("polygon edge is not orthogonal")
    levels = sorted({y for x, y in points})
    rects = []
    for low, high in zip(levels, levels[1:]):
        crossings = sorted(x for x, ya, yb in edges if ya <= low and yb >= high)
        for left, right in zip(crossings[0::2], crossings[1::2]):
            rects.append((left, low, right, high))
    return rects


# Technology and cell LEF
def read_lef(path, dbu, layers, vias, macros):
    words = tokens(re.sub(r"#[^\n]*", "", pathlib.Path(path).read_text()))
    index = 0
    count = len(words)

    def statement(start):
        end = start
        while words[end] != ";":
            end += 1
        return words[start:end] or [";"], end + 1

    def is_end(position):
        return words[position].upper() == "END"

    while index < count:
        word = words[index].upper()
        if word == "LAYER":
            name = words[index + 1]
            layer = {"name": name, "type": None, "limit": None, "order": len(layers)}
            index += 2
            while not (is_end(index) and words[index + 1] == name):
                body, index = statement(index)
                if body[0].upper() == "TYPE":
                    layer["type"] = body[1].upper()
                elif body[0].upper() == "DCCURRENTDENSITY":
                    if len(body) != 3 or body[1].upper() != "AVERAGE":
                        raise InputError("%s: layer %s: DCCURRENTDENSITY %s is not a single average value"
                                         % (path, name, " ".join(body[1:])))
                    layer["limit"] = float(body[2])
            index += 2
            layers.setdefault(name, layer)
        elif word == "VIA":
            name = words[index + 1]
            shapes = []
            index += 2
            layer_name = None
            while not (is_end(index) and words[index + 1] == name):
                body, index = statement(index)
                if body[0].upper() == "LAYER":
                    layer_name = body[1]
                elif body[0].upper() == "RECT":
                    values = [round(float(v) * dbu) for v in body[1:] if v.upper() != "MASK"][-4:]
                    shapes.append((layer_name, tuple(values)))
                elif body[0].upper() in ("POLYGON", "VIARULE"):
                    raise InputError("%s: via %s: %s is not read" % (path, name, body[0]))
            index += 2
            vias[name] = {"shapes": shapes}
        elif word == "MACRO":
            name = words[index + 1]
            macro = {"size": None, "origin": (0, 0), "pins": {}}
            index += 2
            while not (is_end(index) and words[index + 1] == name):
                if words[index].upper() == "PIN":
                    pin_name = words[index + 1]
                    rects = []
                    index += 2
                    layer_name = None
                    while not (is_end(index) and words[index + 1] == pin_name):
                        if words[index].upper() == "PORT":
                            index += 1
                            while words[index].upper() != "END":
                                body, index = statement(index)
                                if body[0].upper() == "LAYER":
                                    layer_name = body[1]
                                elif body[0].upper() == "RECT":
                                    values = [round(float(v) * dbu) for v in body[1:] if v.upper() != "MASK"][-4:]
                                    rects.append((layer_name, tuple(values)))
                                elif body[0].upper() == "POLYGON":
                                    values = [round(float(v) * dbu) for v in body[1:] if v.upper() != "MASK"]
                                    points = list(zip(values[0::2], values[1::2]))
                                    for rect in polygon_rects(points):
                                        rects.append((layer_name, rect))
                            index += 1
                        else:
                            body, index = statement(index)
                    index += 2
                    macro["pins"][pin_name] = rects
                elif words[index].upper() == "OBS":
                    while words[index].upper() != "END":
                        index += 1
                    index += 1
                else:
                    body, index = statement(index)
                    if body[0].upper() == "SIZE":
                        macro["size"] = (round(float(body[1]) * dbu), round(float(body[3]) * dbu))
                    elif body[0].upper() == "ORIGIN":
                        macro["origin"] = (round(float(body[1]) * dbu), round(float(body[2]) * dbu))
            index += 2
            macros[name] = macro
        elif word == "UNITS":
            index += 1
            while not is_end(index):
                body, index = statement(index)
                # Limits are taken in mA, so any other current unit must stop the check
                if body[0].upper() == "CURRENT" and (body[1].upper() != "MILLIAMPS" or float(body[2]) != 1):
                    raise InputError("%s: UNITS CURRENT %s is not read" % (path, " ".join(body[1:])))
            index += 2
        elif word in ("PROPERTYDEFINITIONS", "SPACING", "VIARULE", "SITE", "NONDEFAULTRULE"):
            name = words[index + 1] if word in ("VIARULE", "SITE", "NONDEFAULTRULE") else word
            index += 1
            while not (is_end(index) and words[index + 1] == name):
                index += 1
            index += 2
        elif word == "END" and index + 1 < count and words[index + 1].upper() == "LIBRARY":
            break
        else:
            body, index = statement(index)


# DEF sections
def def_sections(path, wanted):
    sections = {}
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            head = line.split(None, 1)[0] if line.strip() else ""
            if current is None:
                if head in wanted:
                    current = head
                    lines = []
                elif head == "UNITS":
                    sections["UNITS"] = line
            elif head == "END" and line.split()[1] == current:
                sections[current] = "".join(lines)
                current = None
            else:
                lines.append(line)
    return sections


def statements(text):
    for part in text.split(";"):
        words = tokens(part)
        if words:
            yield words


def read_def_vias(text, layers, vias):
    for words in statements(text):
        if words[0] != "-":
            raise InputError("DEF VIAS: unread statement " + " ".join(words[:6]))
        name = words[1]
        fields = {}
        shapes = []
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise InputError("DEF via %s: unread word %s" % (name, words[index]))
            key = words[index + 1]
            end = index + 2
            while end < len(words) and words[end] != "+":
                end += 1
            values = [w for w in words[index + 2:end] if w not in "()"]
            if key == "RECT":
                if values[1] == "MASK":
                    values = [values[0]] + values[3:]
                shapes.append((values[0], tuple(int(v) for v in values[1:5])))
            elif key == "POLYGON":
                points = [int(v) for v in values[1:]]
                for rect in polygon_rects(list(zip(points[0::2], points[1::2]))):
                    shapes.append((values[0], rect))
            elif key == "PATTERN":
                raise InputError("DEF via %s: cut pattern is not read" % name)
            else:
                fields[key] = values
            index = end
        if "VIARULE" in fields:
            bottom, cut, top = fields["LAYERS"]
            cut_x, cut_y = (int(v) for v in fields["CUTSIZE"])
            space_x, space_y = (int(v) for v in fields["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(v) for v in fields["ENCLOSURE"])
            rows, columns = (int(v) for v in fields.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(v) for v in fields.get("ORIGIN", ["0", "0"]))
            offsets = [int(v) for v in fields.get("OFFSET", ["0", "0", "0", "0"])]
            span_x = columns * cut_x + (columns - 1) * space_x
            span_y = rows * cut_y + (rows - 1) * space_y
            left = origin_x - span_x / 2
            low = origin_y - span_y / 2
            for row in range(rows):
                for column in range(columns):
                    x = left + column * (cut_x + space_x)
                    y = low + row * (cut_y + space_y)
                    shapes.append((cut, (x, y, x + cut_x, y + cut_y)))
            shapes.append((bottom, (left - bottom_x + offsets[0], low - bottom_y + offsets[1],
                                    left + span_x + bottom_x + offsets[0], low + span_y + bottom_y + offsets[1])))
            shapes.append((top, (left - top_x + offsets[2], low - top_y + offsets[3],
                                 left + span_x + top_x + offsets[2], low + span_y + top_y + offsets[3])))
        vias[name] = {"shapes": shapes}


def read_components(text):
    components = {}
    for words in statements(text):
        if words[0] != "-":
            continue
        for index in range(3, len(words) - 5):
            if words[index] == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
                components[words[1]] = (words[2], int(words[index + 3]), int(words[index + 4]), words[index + 6])
                break
    return components


def read_pins(text, nets):
    # Shapes of the supply ports, each port with its own placement
    shapes = {net: [] for net in nets}
    for words in statements(text):
        if words[0] != "-" or "NET" not in words:
            continue
        net = words[words.index("NET") + 1]
        if net not in nets:
            continue
        ports = [[[], None]]
        index = 2
        while index < len(words):
            if words[index] != "+":
                index += 1
                continue
            key = words[index + 1]
            if key == "PORT":
                if ports[-1][0] or ports[-1][1]:
                    ports.append([[], None])
            elif key == "LAYER":
                values = [w for w in words[index + 2:index + 14] if w not in "()"]
                layer = values[0]
                numbers = [v for v in values[1:] if re.fullmatch(r"-?\d+", v)]
                if values[1] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    numbers = numbers[1:]
                ports[-1][0].append((layer, tuple(int(v) for v in numbers[:4])))
            elif key in ("POLYGON", "VIA"):
                raise InputError("pin %s of net %s: %s shapes are not read" % (words[1], net, key))
            elif key in ("PLACED", "FIXED", "COVER"):
                ports[-1][1] = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
            index += 2
        for rects, placement in ports:
            if placement is None:
                continue
            x, y, orient = placement
            for layer, rect in rects:
                # Pin shapes turn about the pin's own origin
                corners = [transform(rect[0], rect[1], orient, 0, 0), transform(rect[2], rect[3], orient, 0, 0)]
                placed = (min(c[0] for c in corners) + x, min(c[1] for c in corners) + y,
                          max(c[0] for c in corners) + x, max(c[1] for c in corners) + y)
                shapes[net].append((layer, placed, "pin " + words[1]))
    return shapes


def via_instance(name, orient, x, y, vias, layers):
    if name not in vias:
        raise InputError("via %s is defined neither in the DEF nor in the LEF" % name)
    cut_rects = []
    metal = []
    cut_layer = None
    for layer, rect in vias[name]["shapes"]:
        placed = place_rect(rect, orient, 0, 0, x, y)
        if layer not in layers:
            raise InputError("via %s: layer %s is not in the LEF" % (name, layer))
        if layers[layer]["type"] == "CUT":
            cut_layer = layer
            cut_rects.append(placed)
        else:
            metal.append((layer, placed))
    if cut_layer is None:
        raise InputError("via %s has no cut" % name)
    box = (min(r[0] for r in cut_rects), min(r[1] for r in cut_rects),
           max(r[2] for r in cut_rects), max(r[3] for r in cut_rects))
    # LEF gives a cut layer's current density per square micron of cut
    area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in cut_rects)
    return {"name": name, "layer": cut_layer, "cuts": len(cut_rects), "area": area, "box": box,
            "center": ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2), "metal": metal}


def read_special_net(words, vias, layers):
    # Connections, then wires, rectangles and vias of one special net
    connections = []
    wires = []
    placed_vias = []
    index = 2
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        connections.append((words[index + 1], words[index + 2]))
        index = end + 1
    attributes = ("USE", "VOLTAGE", "WEIGHT", "SOURCE", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "PROPERTY")

    def route(index):
        while True:
            layer = words[index]
            width = int(words[index + 1])
            index += 2
            kind = "wire"
            while words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                if words[index + 1] == "STYLE":
                    raise InputError("wire styles are not read")
                if words[index + 1] == "SHAPE":
                    kind = words[index + 2].lower()
                index += 3
            previous = None
            while index < len(words) and words[index] not in ("+", "NEW"):
                if words[index] == "MASK":
                    index += 2
                elif words[index] == "(":
                    end = words.index(")", index)
                    values = words[index + 1:end]
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) > 2 else 0
                    point = (x, y, extension)
                    if previous is not None and width > 0 and (x, y) != previous[:2]:
                        wires.append((layer, path_rect(previous, point, width), kind))
                    previous = point
                    index = end + 1
                else:
                    name = words[index]
                    index += 1
                    orient = "N"
                    if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        orient = words[index]
                        index += 1
                    repeat = (1, 1, 0, 0)
                    if index < len(words) and words[index] == "DO":
                        repeat = (int(words[index + 1]), int(words[index + 3]),
                                  int(words[index + 5]), int(words[index + 6]))
                        index += 7
                    if previous is None:
                        raise InputError("via %s without a point" % name)
                    for step_x in range(repeat[0]):
                        for step_y in range(repeat[1]):
                            placed_vias.append(via_instance(name, orient, previous[0] + step_x * repeat[2],
                                                            previous[1] + step_y * repeat[3], vias, layers))
            if index < len(words) and words[index] == "NEW":
                index += 1
                continue
            return index

    while index < len(words):
        if words[index] != "+":
            raise InputError("unread word %s" % words[index])
        key = words[index + 1]
        if key in ("ROUTED", "FIXED", "COVER"):
            index = route(index + 2)
        elif key == "SHIELD":
            index = route(index + 3)
        elif key == "RECT":
            values = [w for w in words[index + 2:index + 14] if w not in "()"]
            if values[1] == "+":
                values = [values[0]] + values[4:]
            wires.append((values[0], tuple(int(v) for v in values[1:5]), "rect"))
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1
        elif key == "POLYGON":
            end = index + 3
            while end < len(words) and words[end] != "+":
                end += 1
            numbers = [int(w) for w in words[index + 3:end] if re.fullmatch(r"-?\d+", w)]
            for rect in polygon_rects(list(zip(numbers[0::2], numbers[1::2]))):
                wires.append((words[index + 2], rect, "polygon"))
            index = end
        elif key == "VIA":
            name = words[index + 2]
            index += 3
            orient = "N"
            if words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                orient = words[index]
                index += 1
            while index < len(words) and words[index] == "(":
                placed_vias.append(via_instance(name, orient, int(words[index + 1]), int(words[index + 2]),
                                                vias, layers))
                index += 4
        elif key in attributes:
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1
        else:
            raise InputError("unread keyword + %s" % key)
    return connections, wires, placed_vias


def path_rect(start, end, width):
    half = width / 2
    if start[1] == end[1]:
        left, right = (start, end) if start[0] < end[0] else (end, start)
        return (left[0] - left[2], start[1] - half, right[0] + right[2], start[1] + half)
    if start[0] == end[0]:
        low, high = (start, end) if start[1] < end[1] else (end, start)
        return (start[0] - half, low[1] - low[2], start[0] + half, high[1] + high[2])
    raise InputError("diagonal wire from %s to %s" % (start[:2], end[:2]))


# Shape index per layer
class ShapeIndex:
    def __init__(self):
        self.buckets = {}

    def add(self, layer, rect, label):
        table = self.buckets.setdefault(layer, {})
        entry = (rect, label)
        for bx in range(int((rect[0] - TOLERANCE) // BUCKET), int((rect[2] + TOLERANCE) // BUCKET) + 1):
            for by in range(int((rect[1] - TOLERANCE) // BUCKET), int((rect[3] + TOLERANCE) // BUCKET) + 1):
                table.setdefault((bx, by), []).append(entry)

    def near(self, layer, point, reach):
        table = self.buckets.get(layer, {})
        found = set()
        for bx in range(int((point[0] - reach) // BUCKET), int((point[0] + reach) // BUCKET) + 1):
            for by in range(int((point[1] - reach) // BUCKET), int((point[1] + reach) // BUCKET) + 1):
                found.update(label for rect, label in table.get((bx, by), ()) if gap(rect, point) <= reach)
        return found

    def covering(self, layer, start, end):
        # Shapes along the segment and whether together they cover all of it
        table = self.buckets.get(layer, {})
        candidates = set()
        for bx in range(int(min(start[0], end[0]) // BUCKET), int(max(start[0], end[0]) // BUCKET) + 1):
            for by in range(int(min(start[1], end[1]) // BUCKET), int(max(start[1], end[1]) // BUCKET) + 1):
                candidates.update(table.get((bx, by), ()))
        length = math.hypot(end[0] - start[0], end[1] - start[1])
        slack = TOLERANCE / length if length > 0 else 0.0
        found = []
        for rect, label in candidates:
            span = clip(rect, start, end)
            if span and (span[1] - span[0] > slack or length == 0):
                found.append((span, rect, label))
        reach = 0.0
        for span, rect, label in sorted(found):
            if span[0] > reach + slack:
                break
            reach = max(reach, span[1])
        return found, reach >= 1.0 - slack


def gap(rect, point):
    return math.hypot(max(rect[0] - point[0], 0, point[0] - rect[2]), max(rect[1] - point[1], 0, point[1] - rect[3]))


def clip(rect, start, end):
    # Part of the segment inside the rectangle, as a fraction of its length
    low, high = 0.0, 1.0
    for axis in (0, 1):
        origin = start[axis]
        delta = end[axis] - start[axis]
        lower = rect[axis] - TOLERANCE
        upper = rect[axis + 2] + TOLERANCE
        if delta == 0:
            if not lower <= origin <= upper:
                return None
            continue
        first = (lower - origin) / delta
        second = (upper - origin) / delta
        low = max(low, min(first, second))
        high = min(high, max(first, second))
    return (low, high) if low <= high else None


def cross_width(rect, start, end):
    # Width across the current: the shape's extent normal to the segment's main direction
    dx = abs(end[0] - start[0])
    dy = abs(end[1] - start[1])
    if dx == 0 and dy == 0:
        return min(rect[2] - rect[0], rect[3] - rect[1])
    return rect[3] - rect[1] if dx >= dy else rect[2] - rect[0]


def read_currents(path, dbu):
    lines = path.read_text().splitlines()
    if not lines or [f.strip() for f in lines[0].split(",")] != CSV_HEADER:
        raise InputError("%s: header is not %s" % (path, ",".join(CSV_HEADER)))
    segments = []
    errors = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        try:
            if len(fields) != 7 or not fields[0] or not fields[3]:
                raise ValueError
            values = [float(fields[i]) for i in (1, 2, 4, 5, 6)]
            if not all(math.isfinite(v) for v in values):
                raise ValueError
        except ValueError:
            errors.append("%s line %d not read: %s" % (path.name, number, line.strip()[:100]))
            continue
        segments.append((number, fields[0], values[0] * dbu, values[1] * dbu,
                         fields[3], values[2] * dbu, values[3] * dbu, abs(values[4]) * 1000))
    return segments, errors


def main():
    parser = argparse.ArgumentParser(description="DC electromigration check of the supply nets")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--run", required=True, help="signoff run folder whose ir/ holds NET.current.csv")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    arguments = parser.parse_args()

    try:
        current_files = sorted(pathlib.Path(arguments.run, "ir").glob("*.current.csv"))
        if not current_files:
            raise InputError("no ir/*.current.csv in %s" % arguments.run)
        nets = [path.name[:-len(".current.csv")] for path in current_files]

        # Layers, limits and cells
        sections = def_sections(arguments.def_file, ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"))
        if "UNITS" not in sections or "SPECIALNETS" not in sections:
            raise InputError("%s has no UNITS or SPECIALNETS section" % arguments.def_file)
        dbu = int(sections["UNITS"].split()[3])
        layers = {}
        vias = {}
        macros = {}
        for path in arguments.lef:
            read_lef(path, dbu, layers, vias, macros)
        routing = {name: layer for name, layer in layers.items() if layer["type"] == "ROUTING"}
        cuts = {name: layer for name, layer in layers.items() if layer["type"] == "CUT"}
        if not routing:
            raise InputError("no routing layer in the LEF files")
        read_def_vias(sections.get("VIAS", ""), layers, vias)
        components = read_components(sections.get("COMPONENTS", ""))
        missing = sorted({master for master, x, y, orient in components.values() if master not in macros})
        if missing:
            raise InputError("masters not in the LEF files: " + " ".join(missing[:10]))

        # Supply shapes and vias per net
        pin_shapes = read_pins(sections.get("PINS", ""), nets)
        special = {}
        for words in statements(sections["SPECIALNETS"]):
            if words[0] == "-" and words[1] in nets:
                try:
                    special[words[1]] = read_special_net(words, vias, layers)
                except InputError as error:
                    raise InputError("special net %s: %s" % (words[1], error))
        for net in nets:
            if net not in special:
                raise InputError("net %s of %s is no special net in the DEF" % (net, arguments.run))
    except (InputError, OSError, ValueError, IndexError, KeyError) as error:
        print("em_check: FAIL, input not read: %s" % error)
        return 1

    print("DEF %s, run %s" % (arguments.def_file, arguments.run))
    print("Limits (DCCURRENTDENSITY AVERAGE) from %s" % arguments.lef[0])
    for name, layer in sorted(layers.items(), key=lambda item: item[1]["order"]):
        if layer["type"] in ("ROUTING", "CUT") and layer["limit"] is not None:
            unit = "mA/um" if layer["type"] == "ROUTING" else "mA/um2"
            print("  %-10s %6g %s" % (name, layer["limit"], unit))
    print()

    ordered = sorted(list(routing) + list(cuts), key=lambda name: layers[name]["order"])
    between = {}
    for name in cuts:
        below = [r for r in routing if layers[r]["order"] < layers[name]["order"]]
        above = [r for r in routing if layers[r]["order"] > layers[name]["order"]]
        if below and above:
            pair = (max(below, key=lambda r: layers[r]["order"]), min(above, key=lambda r: layers[r]["order"]))
            between[pair] = name
            between[pair[::-1]] = name

    rows = []
    unresolved = []
    total_segments = 0
    total_over = 0
    worst = None
    for path in current_files:
        net = path.name[:-len(".current.csv")]
        connections, wires, placed_vias = special[net]
        index = ShapeIndex()
        for layer, rect, kind in wires:
            index.add(layer, rect, kind)
        for layer, rect, label in pin_shapes[net]:
            index.add(layer, rect, label)
        via_index = ShapeIndex()
        for position, via in enumerate(placed_vias):
            via_index.add(via["layer"], via["box"], position)
            for layer, rect in via["metal"]:
                index.add(layer, rect, "via " + via["name"])
        wildcard = [pin for component, pin in connections if component == "*"]
        explicit = {(component, pin) for component, pin in connections if component not in ("*", "PIN")}
        matched = {}
        for instance, (master, x, y, orient) in components.items():
            macro = macros[master]
            if master not in matched:
                matched[master] = [pin for pin in macro["pins"]
                                   if any(fnmatch.fnmatchcase(pin, pattern) for pattern in wildcard)]
            pins = set(matched[master]) | {pin for pin in macro["pins"] if (instance, pin) in explicit}
            if pins and macro["size"] is None:
                unresolved.append("%s: master %s has no SIZE in the LEF" % (net, master))
                continue
            for pin in pins:
                for layer, rect in macro["pins"][pin]:
                    shifted = (rect[0] + macro["origin"][0], rect[1] + macro["origin"][1],
                               rect[2] + macro["origin"][0], rect[3] + macro["origin"][1])
                    index.add(layer, place_rect(shifted, orient, macro["size"][0], macro["size"][1], x, y),
                              "%s/%s" % (master, pin))

        try:
            segments, errors = read_currents(path, dbu)
        except (InputError, OSError) as error:
            unresolved.append("%s: %s" % (net, error))
            continue
        unresolved.extend("%s: %s" % (net, error) for error in errors)
        if not segments and not errors:
            unresolved.append("%s: %s holds no segment" % (net, path.name))

        figures = {}

        def record(layer, density, where, shape, counted):
            figure = figures.setdefault(layer, {"segments": 0, "legs": 0, "over": 0, "ratio": -1.0})
            figure["segments" if counted else "legs"] += 1
            ratio = density / layers[layer]["limit"]
            if ratio > 1.0:
                figure["over"] += 1
            if ratio > figure["ratio"]:
                figure.update(ratio=ratio, density=density, where=where, shape=shape)

        def wire(layer, start, end, current):
            # The narrowest shape along the segment sets the width, which errs low where a pin finger crosses a rail
            held, covered = index.covering(layer, start, end)
            if not covered:
                return None, "no %s shape of %s holds" % (layer, net)
            width, rect, label = min((cross_width(rect, start, end), rect, label) for span, rect, label in held)
            if width <= 0:
                return None, "%s shape %s has no width across" % (layer, label)
            return current / (width / dbu), "%s %.2f um" % (label, width / dbu)

        def inside(box, point):
            return (box[0] - TOLERANCE <= point[0] <= box[2] + TOLERANCE and
                    box[1] - TOLERANCE <= point[1] <= box[3] + TOLERANCE)

        def text(point):
            return "(%.3f, %.3f)" % (point[0] / dbu, point[1] / dbu)

        for number, layer0, x0, y0, layer1, x1, y1, current in segments:
            start, end = (x0, y0), (x1, y1)
            line = "%s line %d" % (path.name, number)
            span = "%s to %s" % (text(start), text(end))
            if layer0 == layer1 and layer0 in routing:
                if layers[layer0]["limit"] is None:
                    unresolved.append("%s: layer %s has no DCCURRENTDENSITY in the LEF" % (line, layer0))
                    continue
                density, shape = wire(layer0, start, end, current)
                if density is None:
                    unresolved.append("%s: %s %s" % (line, shape, span))
                    continue
                record(layer0, density, span, shape, True)
            elif (layer0, layer1) in between:
                cut = between[(layer0, layer1)]
                if layers[cut]["limit"] is None:
                    unresolved.append("%s: layer %s has no DCCURRENTDENSITY in the LEF" % (line, cut))
                    continue

                # The solver joins a via to the nearest node of each layer, which on a ring or wide strap can lie
                # microns off the cut array. So we take the nearest via within SNAP that metal joins to both nodes,
                # and judge that metal as legs.
                reach = SNAP * dbu
                candidates = via_index.near(cut, start, reach) & via_index.near(cut, end, reach)
                ranked = sorted(candidates, key=lambda n: (
                    gap(placed_vias[n]["box"], start) + gap(placed_vias[n]["box"], end),
                    min(math.hypot(placed_vias[n]["center"][0] - p[0], placed_vias[n]["center"][1] - p[1]) for p in (start, end)),
                    placed_vias[n]["cuts"], n))
                chosen = None
                reason = "no %s via of %s within %g um of both nodes" % (cut, net, SNAP)
                for rank, position in enumerate(ranked):
                    via = placed_vias[position]
                    legs = []
                    for layer, point in ((layer0, start), (layer1, end)):
                        if inside(via["box"], point):
                            continue
                        density, shape = wire(layer, point, via["center"], current)
                        if density is None:
                            if rank == 0:
                                reason = "%s the leg %s to %s of the nearest %s via" % (shape, text(point), text(via["center"]), cut)
                            break
                        legs.append((layer, point, density, shape))
                    else:
                        chosen = via
                        break
                if chosen is None:
                    unresolved.append("%s: %s, %s" % (line, reason, span))
                    continue
                record(cut, current / (chosen["area"] / dbu ** 2), text(chosen["center"]), "%s, %d cut%s" % (chosen["name"], chosen["cuts"], "" if chosen["cuts"] == 1 else "s"), True)
                for layer, point, density, shape in legs:
                    if layers[layer]["limit"] is None:
                        unresolved.append("%s: layer %s has no DCCURRENTDENSITY in the LEF" % (line, layer))
                        continue
                    record(layer, density, "%s to %s" % (text(point), text(chosen["center"])), "leg of %s, %s" % (chosen["name"], shape), False)
            else:
                unresolved.append("%s: %s to %s is neither a wire nor a via between adjacent layers" % (line, layer0, layer1))

        for layer in ordered:
            if layer in figures:
                figure = figures[layer]
                rows.append((net, layer, figure))
                total_segments += figure["segments"]
                total_over += figure["over"]
                if worst is None or figure["ratio"] > worst[0]:
                    worst = (figure["ratio"], net, layer)

    # Report
    print("%-5s %-10s %9s %6s %11s %-7s %7s %6s  %-42s %s" % ("Net", "Layer", "Segments", "Legs", "Worst", "Unit",
                                                              "Ratio", "Over", "Location (um)", "Shape"))
    for net, layer, figure in rows:
        unit = "mA/um" if layer in routing else "mA/um2"
        print("%-5s %-10s %9d %6d %11.4g %-7s %7.4f %6d  %-42s %s" % (net, layer, figure["segments"], figure["legs"],
                                                                     figure["density"], unit, figure["ratio"],
                                                                     figure["over"], figure["where"], figure["shape"]))
    if unresolved:
        print()
        print("Not resolved: %d" % len(unresolved))
        for line in unresolved[:MAX_LISTED]:
            print("  " + line)
        if len(unresolved) > MAX_LISTED:
            print("  ... and %d more" % (len(unresolved) - MAX_LISTED))
    print()

    worst_text = "worst ratio %.4f (%s %s)" % worst if worst else "no segment checked"
    verdict = "PASS" if not unresolved and total_over == 0 and worst else "FAIL"
    print("em_check: %s, %s, %d of %d segments over the limit, %d not resolved" %
          (verdict, worst_text, total_over, total_segments, len(unresolved)))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("em_check: FAIL, stopped: %s: %s" % (type(error).__name__, error))
        raise
