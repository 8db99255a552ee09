# Markers of a KLayout report database (.lyrdb), placed in the top cell
import math
import re
import xml.etree.ElementTree as ElementTree

POINT = re.compile(r"(-?[0-9.]+(?:e[-+]?[0-9]+)?),(-?[0-9.]+(?:e[-+]?[0-9]+)?)")
TRANS = re.compile(r"^([rm])(-?[0-9.]+) \*([0-9.]+) (-?[0-9.e+-]+),(-?[0-9.e+-]+)$")
TAGGED = re.compile(r"^\[#?([^\]]+)\]\s*(\w+):\s*(.*)$")


class ReportError(Exception):
    pass


class Marker:
    def __init__(self, category, cell, x, y, values, placed):
        self.category = category
        self.cell = cell
        self.x = x
        self.y = y
        self.values = values
        self.placed = placed

    def location(self):
        text = "(%.3f, %.3f)" % (self.x, self.y)
        if not self.placed:
            text += " in the frame of cell " + self.cell
        return text


def transform(text, x, y):
    # KLayout's complex transformation: mirror at x, rotate, scale, displace
    match = TRANS.match(text.strip())
    if not match:
        raise ReportError("transformation '%s' cannot be read" % text)
    kind, angle, magnification, dx, dy = match.groups()
    angle = float(angle)
    if kind == "m":
        y = -y
        angle = 2 * angle
    cosine = math.cos(math.radians(angle))
    sine = math.sin(math.radians(angle))
    scale = float(magnification)
    return (scale * (x * cosine - y * sine) + float(dx), scale * (x * sine + y * cosine) + float(dy))


def category_name(text):
    # Names are quoted because they hold dots, for example 'Ant.b_Metal1'
    text = (text or "").strip()
    if len(text) > 1 and text[0] == "'" and text[-1] == "'" and "'" not in text[1:-1]:
        return text[1:-1]
    return text


def read(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError("%s cannot be read: %s" % (path, error))
    if root.tag != "report-database" or root.find("items") is None or root.find("categories") is None:
        raise ReportError("%s is not a KLayout report database" % path)

    # Categories, nested ones as parent.child
    categories = []
    pending = [("", element) for element in root.find("categories").findall("category")]
    while pending:
        prefix, element = pending.pop(0)
        name = prefix + (element.findtext("name") or "").strip()
        categories.append(name)
        children = element.find("categories")
        if children is not None:
            pending.extend((name + ".", child) for child in children.findall("category"))

    # Each cell's first placement in its parent
    parents = {}
    top = (root.findtext("top-cell") or "").strip()
    cells = root.find("cells")
    for cell in cells.findall("cell") if cells is not None else []:
        name = (cell.findtext("name") or "").strip()
        variant = (cell.findtext("variant") or "").strip()
        if variant:
            name += ":" + variant
        reference = cell.find("references/ref")
        if reference is not None:
            parents[name] = ((reference.findtext("parent") or "").strip(), reference.findtext("trans") or "")

    markers = []
    for item in root.find("items").findall("item"):
        category = category_name(item.findtext("category"))
        cell = (item.findtext("cell") or "").strip()
        values = {}
        points = []
        for value in item.findall("values/value"):
            text = (value.text or "").strip()
            tagged = TAGGED.match(text)
            if tagged:
                values[tagged.group(1)] = tagged.group(3)
            elif not points:
                points = [(float(x), float(y)) for x, y in POINT.findall(text)]
        if not points:
            raise ReportError("%s: a marker of %s has no shape" % (path, category))
        x = (min(p[0] for p in points) + max(p[0] for p in points)) / 2
        y = (min(p[1] for p in points) + max(p[1] for p in points)) / 2
        current = cell
        for _ in range(100):
            if current == top or current not in parents:
                break
            current, trans = parents[current]
            x, y = transform(trans, x, y)
        markers.append(Marker(category, cell, x, y, values, current == top))
    return categories, markers
