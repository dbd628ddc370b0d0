import re
from collections import defaultdict

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")


# LEF

class Lef:
    """Layers, vias and cell pins of LEF files, in database units."""

    def __init__(self, paths, dbu=1000):
        self.dbu = dbu
        self.layers = {}        # name: (type, width)
        self.order = []         # layer names from the bottom up
        self.areas = {}         # routing layer name: minimum area in square database units
        self.vias = {}          # name: [(layer, (x1, y1, x2, y2))]
        self.macros = {}        # name: {"size": (w, h), "pins": {pin: [(layer, rect)]}}
        for path in paths:
            self.read(path)

    def units(self, text):
        return int(round(float(text) * self.dbu))

    def read(self, path):
        lines = [line.split("#")[0].split() for line in open(path)]
        index = 0
        while index < len(lines):
            words = lines[index]
            index += 1
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name, kind, width, area = words[1], None, 0, 0
                while index < len(lines):
                    inner = lines[index]
                    index += 1
                    if inner[:2] == ["END", name]:
                        break
                    if inner[:1] == ["TYPE"]:
                        kind = inner[1]
                    elif inner[:1] == ["WIDTH"]:
                        width = self.units(inner[1])
                    elif inner[:1] == ["AREA"]:
                        area = int(round(float(inner[1]) * self.dbu * self.dbu))
                if name not in self.layers:
                    self.order.append(name)
                self.layers[name] = (kind, width)
                self.areas[name] = area
            elif words[0] == "VIA" and len(words) >= 2:
                name, shapes, layer = words[1], [], None
                while index < len(lines):
                    inner = lines[index]
                    index += 1
                    if inner[:2] == ["END", name]:
                        break
                    if inner[:1] == ["LAYER"]:
                        layer = inner[1]
                    elif inner[:1] == ["RECT"]:
                        shapes.append((layer, tuple(self.units(v) for v in inner[1:5])))
                self.vias[name] = shapes
            elif words[0] == "MACRO":
                name = words[1]
                macro = {"size": (0, 0), "pins": {}}
                pin = None
                layer = None
                while index < len(lines):
                    inner = lines[index]
                    index += 1
                    if inner[:2] == ["END", name]:
                        break
                    if inner[:1] == ["SIZE"]:
                        macro["size"] = (self.units(inner[1]), self.units(inner[3]))
                    elif inner[:1] == ["PIN"]:
                        pin = inner[1]
                        macro["pins"][pin] = []
                    elif pin and inner[:2] == ["END", pin]:
                        pin = None
                    elif inner[:1] == ["OBS"]:
                        pin = None
                    elif pin and inner[:1] == ["LAYER"]:
                        layer = inner[1]
                    elif pin and inner[:1] == ["RECT"]:
                        macro["pins"][pin].append((layer, tuple(self.units(v) for v in inner[1:5])))
                self.macros[name] = macro

    def width(self, layer):
        return self.layers[layer][1]

    def level(self, layer):
        return self.order.index(layer)


def place(rect, origin, orientation, size):
    """A cell's rectangle in the design, for a placement at origin with an orientation."""
    x1, y1, x2, y2 = rect
    width, height = size
    if orientation == "N":
        box = (x1, y1, x2, y2)
    elif orientation == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orientation == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orientation == "FS":
        box = (x1, height - y2, x2, height - y1)
    else:
        raise SystemExit(f"orientation {orientation} is not handled")
    return (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def covered(shape, shapes):
    """Whether a (layer, rect) lies wholly inside the union of others on its layer."""
    layer, (x1, y1, x2, y2) = shape
    boxes = [r for l, r in shapes if l == layer and r[0] < x2 and x1 < r[2] and r[1] < y2 and y1 < r[3]]
    if any(r[0] <= x1 and r[1] <= y1 and x2 <= r[2] and y2 <= r[3] for r in boxes):
        return True
    xs = sorted({x1, x2} | {min(max(v, x1), x2) for r in boxes for v in (r[0], r[2])})
    ys = sorted({y1, y2} | {min(max(v, y1), y2) for r in boxes for v in (r[1], r[3])})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if left == right or bottom == top:
                continue
            if not any(r[0] <= left and right <= r[2] and r[1] <= bottom and top <= r[3] for r in boxes):
                return False
    return True


# DEF

class Element:
    """One piece of a net's routing: a wire, a via or a patch, as its DEF text."""

    def __init__(self, text):
        self.text = text
        words = text.split()
        self.layer = words[0]
        points = []
        for match in POINT.finditer(text):
            x, y = match.groups()
            x = points[-1][0] if x == "*" else int(x)
            y = points[-1][1] if y == "*" else int(y)
            points.append((x, y))
        self.points = points
        tail = POINT.sub(" ", text).split()[1:]
        self.via = tail[0] if tail and tail[0] != "RECT" else None
        self.patch = None
        if tail[:1] == ["RECT"]:
            numbers = [int(v) for v in re.findall(r"-?\d+", text.split("RECT", 1)[1])]
            self.patch = tuple(numbers[:4])

    def shapes(self, lef, vias):
        """(layer, rect) of the element, a wire with its half-width extension as DEF gives it."""
        if self.via:
            x, y = self.points[-1]
            return [(layer, (x + r[0], y + r[1], x + r[2], y + r[3])) for layer, r in vias[self.via]]
        if self.patch:
            x, y = self.points[0]
            a, b, c, d = self.patch
            return [(self.layer, (x + a, y + b, x + c, y + d))]
        half = lef.width(self.layer) // 2
        (x1, y1), (x2, y2) = self.points[0], self.points[-1]
        return [(self.layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))]

    def layers(self, vias):
        """Layers whose shapes the element draws; a via counts its cut layer."""
        if self.via:
            return sorted({layer for layer, _ in vias[self.via]})
        return [self.layer]


class Net:
    def __init__(self, lines):
        self.lines = lines
        text = " ".join(line.strip() for line in lines)
        words = text.split()
        self.name = words[1]
        head = text.split(" + ", 1)[0]
        self.pins = [tuple(pair.split()) for pair in re.findall(r"\(\s*([^()]+?)\s*\)", head[len("- ") + len(self.name) + 1:])]
        attributes = (" + " + text.split(" + ", 1)[1]) if " + " in text else ""
        attributes = attributes.rstrip(" ;")
        routed = re.split(r"\+ (?:ROUTED|FIXED|COVER) ", attributes, maxsplit=1)
        self.attributes = routed[0].strip()
        self.elements = []
        if len(routed) > 1:
            self.elements = [Element(piece.strip()) for piece in re.split(r"\bNEW\b", routed[1]) if piece.strip()]

    def text(self, pins=None, elements=None):
        """The net's DEF statement, with other pins or elements where given."""
        pins = self.pins if pins is None else pins
        elements = self.elements if elements is None else elements
        return net_text(self.name, pins, self.attributes, elements)


def net_text(name, pins, attributes, elements):
    head = f"    - {name}"
    lines = []
    line = head
    for pin in pins:
        word = f" ( {' '.join(pin)} )"
        if len(line) + len(word) > 200:
            lines.append(line)
            line = "     "
        line += word
    if attributes:
        line += " " + attributes
    lines.append(line)
    for index, element in enumerate(elements):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + element.text)
    lines[-1] += " ;"
    return lines


class Def:
    """A DEF file as its lines, with its components, vias and nets read."""

    def __init__(self, path):
        self.path = path
        self.lines = open(path).read().split("\n")
        self.sections = {}
        for index, line in enumerate(self.lines):
            words = line.split()
            if len(words) >= 2 and words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS") \
                    and words[-1] == ";" and words[0] not in self.sections:
                self.sections[words[0]] = [index, None]
            elif len(words) == 2 and words[0] == "END" and words[1] in self.sections:
                self.sections[words[1]][1] = index
        self.components = {}
        for words in self.statements("COMPONENTS"):
            name = words[1]
            at = next((i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "FIRM", "COVER")), None)
            place_ = (int(words[at + 2]), int(words[at + 3]), words[at + 5]) if at is not None else None
            self.components[name] = (words[2], place_)
        self.vias = {}
        for words in self.statements("VIAS"):
            shapes = []
            text = " ".join(words)
            for layer, a, b, c, d in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                shapes.append((layer, (int(a), int(b), int(c), int(d))))
            self.vias[words[1]] = shapes
        self.nets = []
        self.net_lines = {}
        start, end = self.sections["NETS"]
        current = None
        for index in range(start + 1, end):
            line = self.lines[index]
            if line.startswith("    - "):
                current = [index, index]
            current[1] = index
            if line.rstrip().endswith(";"):
                net = Net(self.lines[current[0]:current[1] + 1])
                self.nets.append(net)
                self.net_lines[net.name] = (current[0], current[1] + 1)
        self.by_name = {net.name: net for net in self.nets}

    def statements(self, section):
        if section not in self.sections:
            return
        start, end = self.sections[section]
        words = []
        for line in self.lines[start + 1:end]:
            words.extend(line.split())
            if words and words[-1] == ";":
                if words[0] == "-":
                    yield words
                words = []

    def pin_shapes(self, lef, instance, pin):
        master, where = self.components[instance]
        macro = lef.macros[master]
        return [(layer, place(rect, where[:2], where[2], macro["size"])) for layer, rect in macro["pins"][pin]]

    def cell_box(self, lef, instance):
        master, where = self.components[instance]
        width, height = lef.macros[master]["size"]
        return place((0, 0, width, height), where[:2], where[2], (width, height))


def via_table(lef, design):
    """Every via by name: the technology's and the design's own."""
    table = dict(lef.vias)
    table.update(design.vias)
    return table


def escape(name):
    """A name as DEF writes it, with bus brackets escaped."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def unescape(name):
    return name.replace("\\", "")
