# =============================================================================
# layout_files.py : LEF, DEF and Liberty readers for layout checks
# =============================================================================

import re


class ParseError(Exception):
    pass


# Tokens
# ------

_TOKEN = re.compile(r'"[^"]*"|[^\s]+')


def tokens(path):
    try:
        handle = open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            for match in _TOKEN.finditer(line):
                word = match.group(0)
                if word.startswith("#"):
                    break
                if len(word) > 1 and word.endswith(";") and not word.startswith('"'):
                    yield word[:-1], number
                    yield ";", number
                else:
                    yield word, number


class Stream:
    def __init__(self, path):
        self.path = path
        self.source = tokens(path)
        self.pending = []
        self.line = 0

    def peek(self):
        if not self.pending:
            item = next(self.source, None)
            if item is None:
                return None
            self.pending.append(item)
        return self.pending[0][0]

    def next(self):
        if self.peek() is None:
            raise ParseError(f"{self.path}: unexpected end of file")
        word, self.line = self.pending.pop(0)
        return word

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_to(self, words):
        while True:
            word = self.next()
            if word in words:
                return word

    def fail(self, message):
        raise ParseError(f"{self.path}:{self.line}: {message}")


# Orientation
# -----------

ORIENT_ALIASES = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                  "MY": "FN", "MX": "FS", "MXR90": "FW", "MYR90": "FE"}
ORIENTS = set(ORIENT_ALIASES) | set(ORIENT_ALIASES.values())


def orient_name(text):
    return ORIENT_ALIASES.get(text, text)


def transform_point(x, y, width, height, orient):
    """Map a point of a master of the given size into its placed frame."""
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
    raise ParseError(f"unknown orientation {orient}")


def transform_rect(rect, width, height, orient, dx=0, dy=0):
    x1, y1 = transform_point(rect[0], rect[1], width, height, orient)
    x2, y2 = transform_point(rect[2], rect[3], width, height, orient)
    return (min(x1, x2) + dx, min(y1, y2) + dy, max(x1, x2) + dx, max(y1, y2) + dy)


def placed_size(width, height, orient):
    if orient in ("W", "E", "FW", "FE"):
        return height, width
    return width, height


# LEF
# ---

class Layer:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.direction = None
        self.pitch = None
        self.offset = None
        self.width = None
        self.spacing = None
        self.spacing_table = None
        self.index = 0

    def spacing_for(self, width, length):
        """Spacing to a wire of the given width and parallel run length (um)."""
        if self.spacing_table is None:
            return self.spacing
        lengths, rows = self.spacing_table
        row = [values for threshold, values in rows if width >= threshold][-1]
        column = max(i for i, threshold in enumerate(lengths) if length >= threshold)
        return row[column]


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.shapes = []

    @property
    def is_supply(self):
        return self.use in ("POWER", "GROUND")


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = "CORE"
        self.subclass = ""
        self.width = 0.0
        self.height = 0.0
        self.site = None
        self.pins = {}
        self.obstructions = []

    @property
    def is_block(self):
        return self.kind in ("BLOCK", "PAD", "RING", "COVER")

    @property
    def is_spacer(self):
        return self.kind == "CORE" and self.subclass == "SPACER"

    def signal_pins(self):
        return [pin for pin in self.pins.values() if not pin.is_supply]


class Library:
    """Technology and cell views read from one or more LEF files (microns)."""

    def __init__(self):
        self.layers = {}
        self.layer_order = []
        self.sites = {}
        self.macros = {}
        self.vias = {}
        self.via_rules = {}
        self.manufacturing_grid = 0.0

    def read(self, path):
        stream = Stream(path)
        while True:
            word = stream.peek()
            if word is None:
                return self
            word = stream.next()
            key = word.upper()
            if key == "LAYER":
                self._layer(stream)
            elif key == "MACRO":
                self._macro(stream)
            elif key == "SITE":
                self._site(stream)
            elif key == "VIA":
                self._via(stream)
            elif key == "VIARULE":
                self._via_rule(stream)
            elif key == "MANUFACTURINGGRID":
                self.manufacturing_grid = float(stream.statement()[0])
            elif key == "END":
                following = stream.peek()
                if following is not None and following.upper() == "LIBRARY":
                    stream.next()
                    return self
            elif key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "NONDEFAULTRULE"):
                name = key if key != "NONDEFAULTRULE" else stream.next()
                self._skip_block(stream, name)
            else:
                if word != ";":
                    stream.statement()

    def _skip_block(self, stream, name):
        while True:
            word = stream.next()
            if word.upper() == "END":
                following = stream.next()
                if following == name or following.upper() == name:
                    return

    def _layer(self, stream):
        name = stream.next()
        layer = Layer(name, "")
        while True:
            words = []
            word = stream.next()
            if word.upper() == "END":
                stream.next()
                break
            words = [word] + ([] if word == ";" else stream.statement())
            key = words[0].upper()
            if key == "TYPE":
                layer.kind = words[1].upper()
            elif key == "DIRECTION":
                layer.direction = words[1].upper()
            elif key == "PITCH":
                layer.pitch = float(words[1])
            elif key == "OFFSET":
                layer.offset = float(words[1])
            elif key == "WIDTH":
                layer.width = float(words[1])
            elif key == "SPACING" and layer.spacing is None and len(words) > 1:
                layer.spacing = float(words[1])
            elif key == "SPACINGTABLE" and len(words) > 2 and words[1].upper() == "PARALLELRUNLENGTH":
                at = 2
                lengths = []
                while at < len(words) and words[at].upper() != "WIDTH":
                    lengths.append(float(words[at]))
                    at += 1
                rows = []
                while at < len(words) and words[at].upper() == "WIDTH":
                    values = [float(w) for w in words[at + 1:at + 2 + len(lengths)]]
                    rows.append((values[0], values[1:]))
                    at += 2 + len(lengths)
                layer.spacing_table = (lengths, rows)
                if layer.spacing is None and rows:
                    layer.spacing = rows[0][1][0]
        if name not in self.layers:
            layer.index = len(self.layer_order)
            self.layer_order.append(name)
        self.layers[name] = layer

    def routing_layers(self):
        return [n for n in self.layer_order if self.layers[n].kind == "ROUTING"]

    def _site(self, stream):
        name = stream.next()
        size = None
        while True:
            word = stream.next()
            if word.upper() == "END":
                stream.next()
                break
            words = [word] + stream.statement()
            if words[0].upper() == "SIZE":
                size = (float(words[1]), float(words[3]))
        self.sites[name] = size

    def _shapes(self, stream, end_words):
        """Read LAYER/RECT/POLYGON groups until one of end_words; return [(layer, rect)]."""
        shapes = []
        layer = None
        while True:
            word = stream.next()
            if word.upper() in end_words:
                return shapes, word
            words = [word] + stream.statement()
            key = words[0].upper()
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                values = [float(w) for w in words[1:] if w not in ("MASK",)][-4:]
                shapes.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                       max(values[0], values[2]), max(values[1], values[3]))))
            elif key == "POLYGON":
                values = [float(w) for w in words[1:] if re.match(r"^-?[0-9.]+$", w)]
                xs, ys = values[0::2], values[1::2]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))

    def _macro(self, stream):
        name = stream.next()
        macro = Macro(name)
        while True:
            word = stream.next()
            key = word.upper()
            if key == "END":
                stream.next()
                break
            if key == "PIN":
                self._pin(stream, macro)
            elif key == "OBS":
                macro.obstructions, _ = self._shapes(stream, ("END",))
            else:
                words = [word] + stream.statement()
                if key == "CLASS":
                    macro.kind = words[1].upper()
                    macro.subclass = words[2].upper() if len(words) > 2 else ""
                elif key == "SIZE":
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif key == "SITE":
                    macro.site = words[1]
        self.macros[name] = macro

    def _pin(self, stream, macro):
        name = stream.next()
        pin = Pin(name)
        while True:
            word = stream.next()
            key = word.upper()
            if key == "END":
                stream.next()
                break
            if key == "PORT":
                shapes, _ = self._shapes(stream, ("END",))
                pin.shapes.extend(shapes)
                continue
            words = [word] + stream.statement()
            if key == "DIRECTION":
                pin.direction = words[1].upper()
            elif key == "USE":
                pin.use = words[1].upper()
        macro.pins[name] = pin

    def _via(self, stream):
        name = stream.next()
        shapes, _ = self._shapes(stream, ("END",))
        stream.next()
        self.vias[name] = shapes

    def _via_rule(self, stream):
        name = stream.next()
        rule = []
        layer = None
        while True:
            word = stream.next()
            if word.upper() == "END" and stream.peek() == name:
                stream.next()
                break
            words = [word] + stream.statement()
            key = words[0].upper()
            if key == "LAYER":
                layer = words[1]
                rule.append(layer)
        self.via_rules[name] = rule


def read_library(paths):
    library = Library()
    for path in paths:
        library.read(path)
    return library


# DEF
# ---

class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = 0
        self.y = 0
        self.orient = "N"
        self.halo = None


class Net:
    def __init__(self, name):
        self.name = name
        self.connections = []
        self.use = "SIGNAL"
        self.rule = None
        self.segments = []
        self.via_points = []
        self.rects = []


class Design:
    """A DEF file. Coordinates stay in database units; dbu is units per micron."""

    def __init__(self):
        self.name = ""
        self.dbu = 1000
        self.die = None
        self.rows = []
        self.tracks = []
        self.components = {}
        self.pins = {}
        self.placement_blockages = []
        self.routing_blockages = []
        self.vias = {}
        self.rules = {}
        self.nets = {}
        self.special_nets = {}
        self.scan_chains = []
        self.path = ""

    def um(self, value):
        return value / self.dbu


def read_def(path):
    design = Design()
    design.path = path
    stream = Stream(path)
    while True:
        word = stream.peek()
        if word is None:
            break
        word = stream.next()
        if word == "END":
            section = stream.next()
            if section == "DESIGN":
                return design
            continue
        if word == "DESIGN":
            design.name = stream.statement()[0]
        elif word == "UNITS":
            design.dbu = int(float(stream.statement()[-1]))
        elif word == "DIEAREA":
            values = [int(w) for w in stream.statement() if w not in ("(", ")")]
            xs, ys = values[0::2], values[1::2]
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif word == "ROW":
            words = stream.statement()
            row = {"name": words[0], "site": words[1], "x": int(words[2]), "y": int(words[3]),
                   "orient": orient_name(words[4]), "count_x": 1, "count_y": 1, "step_x": 0, "step_y": 0}
            if "DO" in words:
                at = words.index("DO")
                row["count_x"], row["count_y"] = int(words[at + 1]), int(words[at + 3])
            if "STEP" in words:
                at = words.index("STEP")
                row["step_x"], row["step_y"] = int(words[at + 1]), int(words[at + 2])
            design.rows.append(row)
        elif word == "TRACKS":
            words = stream.statement()
            design.tracks.append({"axis": words[0], "start": int(words[1]), "count": int(words[3]),
                                  "step": int(words[5]), "layers": words[7:] if len(words) > 7 else []})
        elif word == "COMPONENTS":
            _components(stream, design)
        elif word == "PINS":
            _pins(stream, design)
        elif word == "BLOCKAGES":
            _blockages(stream, design)
        elif word == "VIAS":
            _vias(stream, design)
        elif word == "NONDEFAULTRULES":
            _rules(stream, design)
        elif word == "NETS":
            _nets(stream, design, special=False)
        elif word == "SPECIALNETS":
            _nets(stream, design, special=True)
        elif word == "SCANCHAINS":
            _scan_chains(stream, design)
        elif word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "GCELLGRID", "HISTORY", "TECHNOLOGY"):
            stream.statement()
        elif word in ("PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "FILLS", "STYLES", "PINPROPERTIES"):
            stream.skip_to(("END",))
            stream.next()
        else:
            stream.fail(f"unrecognised DEF statement '{word}'")
    raise ParseError(f"{path}: no END DESIGN")


def _records(stream):
    """Yield the word lists of one section's '- name ... ;' records."""
    stream.statement()
    while True:
        word = stream.next()
        if word == "END":
            stream.next()
            return
        if word != "-":
            stream.fail(f"expected '-' or END, found '{word}'")
        yield stream.statement()


def _point(words, at, last):
    """Read '( x y [ext] )' at words[at]; return (x, y, ext, next index)."""
    if words[at] != "(":
        raise ParseError(f"expected '(' at '{words[at]}'")
    end = words.index(")", at)
    values = words[at + 1:end]
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    ext = int(values[2]) if len(values) > 2 else None
    return x, y, ext, end + 1


def _components(stream, design):
    for words in _records(stream):
        component = Component(words[0], words[1])
        at = 2
        while at < len(words):
            if words[at] == "+":
                key = words[at + 1]
                if key in ("PLACED", "FIXED", "COVER"):
                    component.status = key
                    component.x, component.y = int(words[at + 3]), int(words[at + 4])
                    component.orient = orient_name(words[at + 6])
                    at += 7
                    continue
                if key == "UNPLACED":
                    component.status = key
                elif key == "HALO":
                    values = words[at + 2:at + 7]
                    if values[0] == "SOFT":
                        values = values[1:]
                    component.halo = tuple(int(v) for v in values[:4])
                at += 2
            else:
                at += 1
        design.components[component.name] = component


def _pins(stream, design):
    for words in _records(stream):
        pin = {"name": words[0], "net": None, "direction": "INPUT", "use": "SIGNAL",
               "shapes": [], "x": 0, "y": 0, "orient": "N", "status": "UNPLACED"}
        ports = []
        layer_shapes = []
        at = 1
        while at < len(words):
            word = words[at]
            if word != "+":
                at += 1
                continue
            key = words[at + 1]
            if key == "NET":
                pin["net"] = words[at + 2]
                at += 3
            elif key == "DIRECTION":
                pin["direction"] = words[at + 2]
                at += 3
            elif key == "USE":
                pin["use"] = words[at + 2]
                at += 3
            elif key == "PORT":
                if layer_shapes or pin["status"] != "UNPLACED":
                    ports.append((layer_shapes, pin["x"], pin["y"], pin["orient"]))
                layer_shapes = []
                pin["status"] = "UNPLACED"
                at += 2
            elif key == "LAYER":
                layer = words[at + 2]
                at += 3
                if words[at] == "MASK" or words[at] == "SPACING" or words[at] == "DESIGNRULEWIDTH":
                    at += 2
                x1, y1, _, at = _point(words, at, (0, 0))
                x2, y2, _, at = _point(words, at, (0, 0))
                layer_shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif key in ("PLACED", "FIXED", "COVER"):
                pin["status"] = key
                pin["x"], pin["y"], _, at = _point(words, at + 2, (0, 0))
                pin["orient"] = orient_name(words[at])
                at += 1
            else:
                at += 2
        ports.append((layer_shapes, pin["x"], pin["y"], pin["orient"]))
        placed = False
        for shapes, x, y, orient in ports:
            for layer, rect in shapes:
                corners = [transform_point(rect[0], rect[1], 0, 0, orient),
                           transform_point(rect[2], rect[3], 0, 0, orient)]
                xs = [c[0] for c in corners]
                ys = [c[1] for c in corners]
                pin["shapes"].append((layer, (min(xs) + x, min(ys) + y, max(xs) + x, max(ys) + y)))
                placed = True
        pin["placed"] = placed
        design.pins[pin["name"]] = pin


def _blockages(stream, design):
    for words in _records(stream):
        words = ["-"] + words
        kind = words[1]
        rects = []
        at = 0
        while at < len(words):
            if words[at] == "RECT":
                x1, y1, _, at = _point(words, at + 1, (0, 0))
                x2, y2, _, at = _point(words, at, (0, 0))
                rects.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            else:
                at += 1
        if kind == "PLACEMENT":
            soft = "SOFT" in words or "PARTIAL" in words
            for rect in rects:
                design.placement_blockages.append((rect, soft))
        elif kind == "LAYER":
            for rect in rects:
                design.routing_blockages.append((words[2], rect))


def _vias(stream, design):
    for words in _records(stream):
        name = words[0]
        shapes = []
        generated = {}
        at = 1
        while at < len(words):
            if words[at] != "+":
                at += 1
                continue
            key = words[at + 1]
            if key == "RECT":
                layer = words[at + 2]
                at += 3
                if words[at] == "+" and words[at + 1] == "MASK":
                    at += 3
                x1, y1, _, at = _point(words, at, (0, 0))
                x2, y2, _, at = _point(words, at, (0, 0))
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif key == "POLYGON":
                layer = words[at + 2]
                at += 3
                xs, ys = [], []
                while at < len(words) and words[at] == "(":
                    x, y, _, at = _point(words, at, (xs[-1] if xs else 0, ys[-1] if ys else 0))
                    xs.append(x)
                    ys.append(y)
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif key in ("VIARULE", "PATTERN"):
                generated[key] = words[at + 2]
                at += 3
            elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                generated[key] = (int(words[at + 2]), int(words[at + 3]))
                at += 4
            elif key == "LAYERS":
                generated[key] = tuple(words[at + 2:at + 5])
                at += 5
            elif key in ("ENCLOSURE", "OFFSET"):
                generated[key] = tuple(int(w) for w in words[at + 2:at + 6])
                at += 6
            else:
                at += 2
        if "VIARULE" in generated:
            shapes = _generated_via(generated)
        design.vias[name] = shapes


def _generated_via(rule):
    cut_x, cut_y = rule["CUTSIZE"]
    space_x, space_y = rule["CUTSPACING"]
    rows, columns = rule.get("ROWCOL", (1, 1))
    bottom, cut, top = rule["LAYERS"]
    enclosure = rule["ENCLOSURE"]
    origin_x, origin_y = rule.get("ORIGIN", (0, 0))
    offset = rule.get("OFFSET", (0, 0, 0, 0))
    array_x = columns * cut_x + (columns - 1) * space_x
    array_y = rows * cut_y + (rows - 1) * space_y
    half_x, half_y = array_x / 2, array_y / 2

    def layer_rect(enclose_x, enclose_y, shift_x, shift_y):
        return (int(origin_x + shift_x - half_x - enclose_x), int(origin_y + shift_y - half_y - enclose_y),
                int(origin_x + shift_x + half_x + enclose_x), int(origin_y + shift_y + half_y + enclose_y))

    return [(bottom, layer_rect(enclosure[0], enclosure[1], offset[0], offset[1])),
            (cut, layer_rect(0, 0, 0, 0)),
            (top, layer_rect(enclosure[2], enclosure[3], offset[2], offset[3]))]


def _rules(stream, design):
    for words in _records(stream):
        widths = {}
        at = 1
        while at < len(words):
            if words[at] == "+" and words[at + 1] == "LAYER":
                layer = words[at + 2]
                if "WIDTH" in words[at + 3:at + 5]:
                    widths[layer] = int(words[words.index("WIDTH", at) + 1])
                at += 3
            else:
                at += 1
        design.rules[words[0]] = widths


_ROUTE_KEYS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")


def _nets(stream, design, special):
    for words in _records(stream):
        net = Net(words[0])
        at = 1
        while at < len(words) and words[at] == "(":
            end = words.index(")", at)
            if end - at >= 3:
                net.connections.append((words[at + 1], words[at + 2]))
            at = end + 1
        while at < len(words):
            if words[at] != "+":
                at += 1
                continue
            key = words[at + 1]
            if key == "USE":
                net.use = words[at + 2]
                at += 3
            elif key == "NONDEFAULTRULE":
                net.rule = words[at + 2]
                at += 3
            elif key in _ROUTE_KEYS:
                at += 2
                if key == "SHIELD":
                    at += 1
                at = _wiring(words, at, net, special)
            elif key == "RECT" and special:
                layer = words[at + 2]
                at += 3
                if words[at] == "+" and words[at + 1] == "MASK":
                    at += 3
                x1, y1, _, at = _point(words, at, (0, 0))
                x2, y2, _, at = _point(words, at, (0, 0))
                net.rects.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif key == "POLYGON" and special:
                layer = words[at + 2]
                at += 3
                xs, ys = [], []
                while at < len(words) and words[at] == "(":
                    x, y, _, at = _point(words, at, (xs[-1] if xs else 0, ys[-1] if ys else 0))
                    xs.append(x)
                    ys.append(y)
                net.rects.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif key == "VIA" and special:
                via = words[at + 2]
                at += 3
                if at < len(words) and words[at] not in ("(", "+"):
                    at += 1
                while at < len(words) and words[at] == "(":
                    x, y, _, at = _point(words, at, (0, 0))
                    net.via_points.append((via, x, y))
            else:
                at += 2
        target = design.special_nets if special else design.nets
        if net.name in target:
            target[net.name].connections.extend(net.connections)
            target[net.name].segments.extend(net.segments)
            target[net.name].via_points.extend(net.via_points)
            target[net.name].rects.extend(net.rects)
        else:
            target[net.name] = net


def _wiring(words, at, net, special):
    """Read one ROUTED/FIXED/COVER wiring statement with its NEW parts."""
    while True:
        layer = words[at]
        at += 1
        width = None
        if special:
            width = int(words[at])
            at += 1
            while at < len(words) and words[at] == "+" and words[at + 1] in ("SHAPE", "MASK", "STYLE"):
                at += 3
        while at < len(words) and words[at] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            at += 1 if words[at] == "TAPER" else 2
        last = None
        while at < len(words):
            word = words[at]
            if word == "(":
                x, y, ext, at = _point(words, at, last or (0, 0))
                if last is not None:
                    net.segments.append((layer, last[0], last[1], x, y, width, last[2], ext))
                last = (x, y, ext)
            elif word == "MASK":
                at += 2
            elif word == "RECT":
                # Regular wiring gives one group of four offsets from the last point
                end = words.index(")", at + 1)
                x1, y1, x2, y2 = (int(w) for w in words[at + 2:end])
                at = end + 1
                base = last or (0, 0)
                net.rects.append((layer, (base[0] + min(x1, x2), base[1] + min(y1, y2),
                                          base[0] + max(x1, x2), base[1] + max(y1, y2))))
            elif word == "VIRTUAL":
                x, y, _, at = _point(words, at + 1, last or (0, 0))
                last = (x, y, None)
            elif word in ("NEW", "+", ";"):
                break
            else:
                via = word
                at += 1
                if at < len(words) and words[at] in ORIENTS:
                    at += 1
                if at < len(words) and words[at] == "DO":
                    columns, rows = int(words[at + 1]), int(words[at + 3])
                    step_x, step_y = int(words[at + 5]), int(words[at + 6])
                    at += 7
                    for column in range(columns):
                        for row in range(rows):
                            net.via_points.append((via, last[0] + column * step_x, last[1] + row * step_y))
                    continue
                if last is None:
                    raise ParseError(f"net {net.name}: via {via} without a point")
                net.via_points.append((via, last[0], last[1]))
                layer = ("after", via, layer)
        if at >= len(words) or words[at] != "NEW":
            return at
        at += 1


def _scan_chains(stream, design):
    for words in _records(stream):
        chain = {"name": words[0], "start": None, "stop": None, "cells": []}
        at = 1
        while at < len(words):
            if words[at] == "+" and words[at + 1] in ("START", "STOP"):
                chain[words[at + 1].lower()] = (words[at + 2], words[at + 3] if at + 3 < len(words) else "")
                at += 4
            elif words[at] == "+" and words[at + 1] == "ORDERED":
                at += 2
                while at < len(words) and words[at] != "+":
                    if words[at] != "(":
                        chain["cells"].append(words[at])
                        at += 1
                        while at < len(words) and words[at] == "(":
                            at = words.index(")", at) + 1
                    else:
                        at = words.index(")", at) + 1
            elif words[at] == "+" and words[at + 1] == "FLOATING":
                at += 2
                while at < len(words) and words[at] != "+":
                    if words[at] != "(":
                        chain["cells"].append(words[at])
                        at += 1
                        while at < len(words) and words[at] == "(":
                            at = words.index(")", at) + 1
                    else:
                        at = words.index(")", at) + 1
            else:
                at += 1
        design.scan_chains.append(chain)


# Geometry of placed objects
# --------------------------

def master_frame(design, library, component):
    """Return (macro, width, height) in dbu for a component's master."""
    macro = library.macros.get(component.master)
    if macro is None:
        raise ParseError(f"{design.path}: master {component.master} of {component.name} is in no LEF")
    return macro, round(macro.width * design.dbu), round(macro.height * design.dbu)


def component_box(design, library, component):
    macro, width, height = master_frame(design, library, component)
    placed_w, placed_h = placed_size(width, height, component.orient)
    return (component.x, component.y, component.x + placed_w, component.y + placed_h)


def pin_shapes(design, library, component, pin_name):
    """Placed shapes of one pin of a component, in dbu."""
    macro, width, height = master_frame(design, library, component)
    pin = macro.pins.get(pin_name)
    if pin is None:
        return []
    result = []
    for layer, rect in pin.shapes:
        scaled = tuple(round(v * design.dbu) for v in rect)
        result.append((layer, transform_rect(scaled, width, height, component.orient,
                                             component.x, component.y)))
    return result


def via_shapes(design, library, name):
    """Layer shapes of a via in dbu, relative to its origin."""
    if name in design.vias:
        return design.vias[name]
    shapes = library.vias.get(name)
    if shapes is None:
        raise ParseError(f"{design.path}: via {name} is defined in neither DEF nor LEF")
    return [(layer, tuple(round(v * design.dbu) for v in rect)) for layer, rect in shapes]


def segment_layer(design, library, layer):
    """Name the layer of a segment that follows a via in its path."""
    if not isinstance(layer, tuple):
        return layer
    _, via, before = layer
    before = segment_layer(design, library, before)
    routing = [name for name, _ in via_shapes(design, library, via)
               if name in library.layers and library.layers[name].kind == "ROUTING"]
    others = [name for name in routing if name != before]
    if not others:
        raise ParseError(f"{design.path}: via {via} leaves no layer after {before}")
    return others[0]


def segment_rect(design, library, net, segment, special):
    """Rectangle covered by one wire segment, in dbu."""
    layer, x1, y1, x2, y2, width, ext1, ext2 = segment
    layer = segment_layer(design, library, layer)
    if width is None:
        width = design.rules.get(net.rule or "", {}).get(layer)
        if width is None:
            lef_layer = library.layers.get(layer)
            if lef_layer is None or lef_layer.width is None:
                raise ParseError(f"{design.path}: layer {layer} of net {net.name} has no width")
            width = round(lef_layer.width * design.dbu)
    half = width / 2
    default_ext = 0 if special else half
    ext1 = default_ext if ext1 is None else ext1
    ext2 = default_ext if ext2 is None else ext2
    if x1 == x2 and y1 == y2:
        return layer, (x1 - half, y1 - half, x1 + half, y1 + half)
    if y1 == y2:
        left, right = (x1, ext1), (x2, ext2)
        if x2 < x1:
            left, right = right, left
        return layer, (left[0] - left[1], y1 - half, right[0] + right[1], y1 + half)
    if x1 == x2:
        low, high = (y1, ext1), (y2, ext2)
        if y2 < y1:
            low, high = high, low
        return layer, (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1])
    raise ParseError(f"{design.path}: diagonal wire on net {net.name}")


def net_shapes(design, library, net, special):
    """Every (layer, rect) of a net's wiring, in dbu."""
    for segment in net.segments:
        yield segment_rect(design, library, net, segment, special)
    for layer, rect in net.rects:
        yield segment_layer(design, library, layer), rect
    for via, x, y in net.via_points:
        for layer, rect in via_shapes(design, library, via):
            yield layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)


# Liberty
# -------

def read_liberty_cells(path):
    """Classify Liberty cells: 'sequential', 'gate' (integrated clock gate) or 'logic'."""
    try:
        text = open(path, encoding="utf-8", errors="replace").read()
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    starts = [(m.start(), m.group(1).strip('"')) for m in re.finditer(r"\bcell\s*\(\s*([^)]+?)\s*\)", text)]
    if not starts:
        raise ParseError(f"{path}: no cell groups")
    cells = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        if re.search(r"clock_gating_integrated_cell\s*:", body):
            cells[name] = "gate"
        elif re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body):
            cells[name] = "sequential"
        else:
            cells[name] = "logic"
    return cells
