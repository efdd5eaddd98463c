import re
from pathlib import Path


class Unreadable(Exception):
    """A file that a check needs is missing or holds a line it cannot read."""


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    if path.suffix == ".gz":
        import gzip
        return gzip.open(path, "rt", errors="replace").read()
    return path.read_text(errors="replace")


def plain_name(name):
    """DEF and Verilog escape the same name differently."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def metal_index(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}          # name: (direction, use)

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK") or self.kind.startswith("RING")

    @property
    def is_filler(self):
        return self.kind.startswith("CORE SPACER") or self.kind.startswith("CORE WELLTAP") \
            or self.kind.startswith("ENDCAP") or self.kind.startswith("CORE ANTENNACELL") \
            or re.match(r"(FILLER|DECAP|TAPCELL)", self.name) is not None

    def signal_pins(self, direction=None):
        return [pin for pin, (pin_direction, use) in self.pins.items()
                if use not in ("POWER", "GROUND") and (direction is None or pin_direction == direction)]


class Library:
    def __init__(self):
        self.macros = {}
        self.via_layers = {}    # via name: metal layers it touches
        self.sites = {}         # name: (width, height)

    def read(self, path):
        macro = pin = via = site = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) > 1 and macro is None:
                site = words[1]
            elif words[0] == "SIZE" and macro is None and len(words) > 3:
                self.sites[site] = (float(words[1]), float(words[3]))
            elif words[0] == "MACRO" and len(words) > 1:
                macro = self.macros.setdefault(words[1], Macro(words[1]))
            elif words[0] == "VIA" and len(words) > 1 and macro is None and pin is None:
                via = self.via_layers.setdefault(words[1], set())
            elif via is not None and words[0] == "LAYER" and len(words) > 1:
                via.add(words[1])
            elif via is not None and words[0] == "END" and len(words) > 1:
                via = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro.kind = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and pin is None:
                try:
                    macro.width, macro.height = float(words[1]), float(words[3])
                except (IndexError, ValueError):
                    raise Unreadable(f"{path}:{number}: unread SIZE line")
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                macro.pins[pin] = ("INPUT", "SIGNAL")
            elif pin is not None and words[0] == "DIRECTION":
                macro.pins[pin] = (words[1], macro.pins[pin][1])
            elif pin is not None and words[0] == "USE":
                macro.pins[pin] = (macro.pins[pin][0], words[1])
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == macro.name:
                    macro = None
        return self


# DEF

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name, self.master, self.status = name, master, status
        self.x, self.y, self.orient = x, y, orient

    def box(self, library):
        """Placed outline in um, or None for an unknown master."""
        macro = library.macros.get(self.master)
        if macro is None:
            return None
        width, height = macro.width, macro.height
        if self.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (self.x, self.y, self.x + width, self.y + height)


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []        # (layer, x0, y0, x1, y1) in um, placed
        self.status = ""


class Design:
    """The parts of a DEF that the checks use."""

    def __init__(self, path):
        self.path = Path(path)
        self.name = ""
        self.units = 1000.0
        self.die = None
        self.rows = []          # (x0, y0, x1, y1)
        self.components = {}
        self.pins = {}
        self.nets = {}          # name: [(instance or "PIN", pin)]
        self.wire_layers = {}   # net: set of layers of its routed wires and vias
        self.special_layers = set()
        self.vias = {}          # name: set of layers, from the VIAS section
        self.scan_chains = None
        self.sites = {}
        self._read()

    def _statements(self, text):
        for statement in text.split(";"):
            words = statement.split()
            if words:
                yield words

    def _read(self):
        text = read_text(self.path)
        sections = {}
        for match in re.finditer(r"^\s*(COMPONENTS|PINS|NETS|SPECIALNETS|VIAS|SCANCHAINS)\s+\d+\s*;(.*?)^\s*END\s+\1\b",
                                 text, re.S | re.M):
            sections[match.group(1)] = match.group(2)
        head = text[:min((text.find(f"\n{name} ") for name in ("COMPONENTS", "PINS", "NETS") if f"\n{name} " in text),
                         default=len(text))]
        for words in self._statements(head):
            if words[0] == "DESIGN":
                self.name = words[1]
            elif words[0] == "UNITS":
                self.units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / self.units for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) < 4:
                    raise Unreadable(f"{self.path}: DIEAREA unread")
                self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                try:
                    site, x, y = words[2], float(words[3]), float(words[4])
                    count_x, count_y = int(words[7]), int(words[9])
                    step_x = float(words[11]) if len(words) > 11 else 0.0
                except (IndexError, ValueError):
                    raise Unreadable(f"{self.path}: unread ROW {' '.join(words)}")
                self.rows.append((site, x / self.units, y / self.units, count_x, count_y, step_x / self.units))
        if self.die is None:
            raise Unreadable(f"{self.path}: no DIEAREA")
        if "COMPONENTS" not in sections:
            raise Unreadable(f"{self.path}: no COMPONENTS section")
        self._read_components(sections["COMPONENTS"])
        self._read_pins(sections.get("PINS", ""))
        self._read_vias(sections.get("VIAS", ""))
        self._read_nets(sections.get("NETS", ""))
        for words in self._statements(sections.get("SPECIALNETS", "")):
            self.special_layers |= self._layers(words)
        if "SCANCHAINS" in sections:
            self._read_scan_chains(sections["SCANCHAINS"])

    def _read_components(self, body):
        for words in self._statements(body):
            if words[0] != "-" or len(words) < 3:
                raise Unreadable(f"{self.path}: unread component {' '.join(words[:6])}")
            name, master = plain_name(words[1]), words[2]
            status, x, y, orient = "UNPLACED", 0.0, 0.0, "N"
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    status = word
                    x = float(words[index + 2]) / self.units
                    y = float(words[index + 3]) / self.units
                    orient = words[index + 5]
                    if orient not in ORIENTATIONS:
                        raise Unreadable(f"{self.path}: unread placement of {name}")
            self.components[name] = Component(name, master, status, x, y, orient)

    def _read_pins(self, body):
        for words in self._statements(body):
            if words[0] != "-":
                raise Unreadable(f"{self.path}: unread pin {' '.join(words[:6])}")
            pin = Pin(plain_name(words[1]))
            boxes, origin, orient = [], None, "N"
            index = 2
            while index < len(words):
                word = words[index]
                if word == "NET":
                    pin.net = plain_name(words[index + 1])
                elif word == "DIRECTION":
                    pin.direction = words[index + 1]
                elif word == "USE":
                    pin.use = words[index + 1]
                elif word == "LAYER":
                    numbers = [float(words[index + offset]) / self.units for offset in (3, 4, 7, 8)]
                    boxes.append((words[index + 1], *numbers))
                elif word in ("PLACED", "FIXED", "COVER"):
                    pin.status = word
                    origin = (float(words[index + 2]) / self.units, float(words[index + 3]) / self.units)
                    orient = words[index + 5]
                    # Each PORT of a pin with several has its own origin.
                    for layer, x0, y0, x1, y1 in boxes:
                        pin.shapes.append((layer, *self._place(origin, orient, x0, y0, x1, y1)))
                    boxes = []
                index += 1
            if boxes and origin is None:
                pin.status = "UNPLACED"
            self.pins[pin.name] = pin

    @staticmethod
    def _place(origin, orient, x0, y0, x1, y1):
        turn = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}[orient]
        points = [(origin[0] + turn[0] * x + turn[1] * y, origin[1] + turn[2] * x + turn[3] * y)
                  for x, y in ((x0, y0), (x1, y1))]
        return (min(p[0] for p in points), min(p[1] for p in points),
                max(p[0] for p in points), max(p[1] for p in points))

    def _read_vias(self, body):
        for words in self._statements(body):
            if words[0] == "-":
                layers = set()
                for index, word in enumerate(words):
                    if word in ("+ LAYERS", "LAYERS"):
                        layers |= set(words[index + 1:index + 4])
                    elif word == "RECT" and index + 1 < len(words):
                        layers.add(words[index + 1])
                self.vias[words[1]] = {layer for layer in layers if metal_index(layer) is not None}

    def _layers(self, words):
        layers = set()
        for index, word in enumerate(words[:-1]):
            if word in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD", "SHIELD") and metal_index(words[index + 1]) is not None:
                layers.add(words[index + 1])
        for word in words:
            if word in self.vias:
                layers |= self.vias[word]
        return layers

    def _read_nets(self, body):
        for words in self._statements(body):
            if words[0] != "-":
                raise Unreadable(f"{self.path}: unread net {' '.join(words[:6])}")
            name = plain_name(words[1])
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                if index + 3 >= len(words) or words[index + 3] != ")":
                    raise Unreadable(f"{self.path}: unread connection of net {name}")
                connections.append((plain_name(words[index + 1]), words[index + 2]))
                index += 4
            self.nets[name] = connections
            self.wire_layers[name] = self._layers(words[index:])

    def _read_scan_chains(self, body):
        self.scan_chains = {}
        for words in self._statements(body):
            if words[0] != "-":
                raise Unreadable(f"{self.path}: unread scan chain {' '.join(words[:6])}")
            chain = {"start": None, "stop": None, "flops": []}
            part = None
            index = 2
            while index < len(words):
                word = words[index]
                if word in ("START", "STOP"):
                    chain[word.lower()] = (plain_name(words[index + 1]), words[index + 2] if index + 2 < len(words) and words[index + 2] != "+" else "")
                elif word in ("FLOATING", "ORDERED"):
                    part = word
                elif word == "+":
                    part = None if words[index + 1] not in ("FLOATING", "ORDERED") else part
                elif part and word not in ("(", ")", "IN", "OUT", "BITS") and words[index - 1] not in ("IN", "OUT", "BITS"):
                    chain["flops"].append(plain_name(word))
                index += 1
            self.scan_chains[plain_name(words[1])] = chain

    def core_box(self, library):
        """The outline of all rows, taken as the core."""
        if not self.rows:
            raise Unreadable(f"{self.path}: no ROW")
        boxes = []
        for site, x, y, count_x, count_y, step_x in self.rows:
            if site not in library.sites:
                raise Unreadable(f"{self.path}: site {site} is in no LEF")
            width, height = library.sites[site]
            boxes.append((x, y, x + max(count_x, 1) * max(step_x, width), y + count_y * height))
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


# VERILOG

class Netlist:
    """A structural netlist: modules, their ports, and each instance's pin nets."""

    def __init__(self, paths):
        self.modules = {}       # name: {"ports": {name: direction}, "instances": {name: (master, {pin: [nets]})}, "assigns": [(a, b)]}
        for path in paths:
            self._read(path)

    @staticmethod
    def _tokens(text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        return re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", text)

    def _read(self, path):
        tokens = self._tokens(read_text(path))
        index = 0
        module = None

        def expression(start):
            """Nets of one connection, as names with their bit where given."""
            nets, depth, position = [], 0, start
            while True:
                token = tokens[position]
                if token == "(" or token == "{":
                    depth += 1
                elif token == ")" or token == "}":
                    if depth == 0:
                        return nets, position
                    depth -= 1
                elif token == "[" and nets:
                    close = tokens.index("]", position)
                    nets[-1] += "[" + "".join(tokens[position + 1:close]) + "]"
                    position = close
                elif token == ",":
                    if depth == 0:
                        return nets, position
                elif re.match(r"\\|[A-Za-z_]", token) or "'" in token:
                    nets.append(plain_name(token) if token[0] == "\\" else token)
                position += 1

        def expression_from(words):
            nets = []
            position = 0
            while position < len(words):
                word = words[position]
                if word == "[" and nets:
                    close = words.index("]", position)
                    nets[-1] += "[" + "".join(words[position + 1:close]) + "]"
                    position = close
                elif re.match(r"\\|[A-Za-z_]", word) or "'" in word:
                    nets.append(plain_name(word) if word[0] == "\\" else word)
                position += 1
            return nets, position

        while index < len(tokens):
            token = tokens[index]
            if token == "module":
                name = plain_name(tokens[index + 1])
                module = self.modules.setdefault(name, {"ports": {}, "instances": {}, "assigns": [], "order": []})
                index += 2
                if tokens[index] == "(":
                    close = tokens.index(")", index)
                    module["order"] = [plain_name(t) for t in tokens[index + 1:close] if t != ","]
                    index = close
                index = tokens.index(";", index) + 1
                continue
            if module is None:
                index += 1
                continue
            if token == "endmodule":
                module = None
                index += 1
            elif token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                end = tokens.index(";", index)
                words = tokens[index + 1:end]
                width = None
                if words and words[0] == "[":
                    close = words.index("]")
                    bounds = "".join(words[1:close]).split(":")
                    width = (int(bounds[0]), int(bounds[1]))
                    words = words[close + 1:]
                if token in ("input", "output", "inout"):
                    for word in words:
                        if word != ",":
                            name = plain_name(word)
                            if width is None:
                                module["ports"][name] = token
                            else:
                                for bit in range(min(width), max(width) + 1):
                                    module["ports"][f"{name}[{bit}]"] = token
                index = end + 1
            elif token == "assign":
                end = tokens.index(";", index)
                words = tokens[index + 1:end]
                equal = words.index("=")
                left, _ = expression_from(words[:equal])
                right, _ = expression_from(words[equal + 1:])
                if len(left) == len(right):
                    module["assigns"].extend(zip(left, right))
                else:
                    raise Unreadable(f"{path}: unread assign {' '.join(words)}")
                index = end + 1
            elif re.match(r"\\|[A-Za-z_]", token) and index + 2 < len(tokens) and \
                    (re.match(r"\\|[A-Za-z_]", tokens[index + 1]) or tokens[index + 1] == "#"):
                master = plain_name(token)
                position = index + 1
                if tokens[position] == "#":
                    depth, position = 0, position + 1
                    while True:
                        depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                        position += 1
                        if depth == 0:
                            break
                name = plain_name(tokens[position])
                position += 1
                if tokens[position] != "(":
                    raise Unreadable(f"{path}: unread instance {name}")
                position += 1
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ".":
                        pin = tokens[position + 1]
                        if tokens[position + 2] != "(":
                            raise Unreadable(f"{path}: unread pin {pin} of {name}")
                        nets, position = expression(position + 3)
                        pins[pin] = nets
                        position += 1
                    elif tokens[position] == ",":
                        position += 1
                    else:
                        raise Unreadable(f"{path}: {name} connects by order, which is not read")
                module["instances"][name] = (master, pins)
                index = tokens.index(";", position) + 1
            else:
                index += 1


def masters_of(path):
    """Every master that a DEF or netlist instantiates, with its count."""
    path = Path(path)
    counts = {}
    if path.suffix == ".def" or path.name.endswith(".def.gz"):
        for component in Design(path).components.values():
            counts[component.master] = counts.get(component.master, 0) + 1
    else:
        netlist = Netlist([path])
        for module in netlist.modules.values():
            for master, _ in module["instances"].values():
                counts[master] = counts.get(master, 0) + 1
    return counts
