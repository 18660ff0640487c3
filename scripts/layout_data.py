"""Readers for the DEF, LEF, Liberty and make settings that the project's checks measure."""

import os
import re
import subprocess


class CheckError(Exception):
    pass


def tokens_of(text):
    return re.findall(r'"[^"]*"|\(|\)|;|[^\s();]+', text)


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


class Lef:
    def __init__(self):
        self.macros = {}
        self.vias = {}
        self.layers = []

    def read(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"LEF file missing: {path}")
        macro = None
        pin = None
        layer = None
        via = None
        skipped = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0].upper()
                if skipped is not None:
                    if key == "END" and len(words) >= 2 and words[1] == skipped:
                        skipped = None
                    continue
                if macro is None and layer is None and via is None and key in ("VIARULE", "SITE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS", "SPACING", "UNITS"):
                    skipped = words[1] if key in ("VIARULE", "SITE", "NONDEFAULTRULE") else key
                    continue
                if key == "LAYER" and macro is None and via is None and len(words) >= 2 and layer is None:
                    layer = words[1]
                    self.layers.append(layer)
                elif key == "VIA" and macro is None and len(words) >= 2 and layer is None:
                    via = words[1]
                    self.vias[via] = []
                elif key == "MACRO":
                    macro = {"name": words[1], "size": None, "class": "", "pins": {}}
                    self.macros[words[1]] = macro
                elif key == "END" and len(words) >= 2:
                    if layer is not None and words[1] == layer:
                        layer = None
                    elif via is not None and words[1] == via:
                        via = None
                    elif macro is not None and pin is not None and words[1] == pin["name"]:
                        pin = None
                    elif macro is not None and words[1] == macro["name"]:
                        macro = None
                elif via is not None and key == "LAYER":
                    self.vias[via].append(words[1])
                elif macro is not None:
                    if key == "SIZE":
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif key == "CLASS" and pin is None:
                        macro["class"] = " ".join(words[1:-1])
                    elif key == "PIN":
                        pin = {"name": words[1], "direction": "", "use": "SIGNAL", "rects": []}
                        macro["pins"][words[1]] = pin
                    elif pin is not None and key == "DIRECTION":
                        pin["direction"] = words[1]
                    elif pin is not None and key == "USE":
                        pin["use"] = words[1]
                    elif pin is not None and key == "LAYER":
                        pin["layer"] = words[1]
                    elif pin is not None and key == "RECT":
                        pin["rects"].append(tuple(float(value) for value in words[1:5]))

    def master(self, name):
        if name not in self.macros:
            raise CheckError(f"no LEF for master {name}")
        return self.macros[name]


class Def:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"DEF file missing: {path}")
        self.path = path
        self.units = None
        self.die = None
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.vias = {}
        self.routed_layers = {}
        self.rows = []
        with open(path) as source:
            text = source.read()
        self._parse(text)
        for name, value in (("UNITS", self.units), ("DIEAREA", self.die)):
            if value is None:
                raise CheckError(f"{path}: no {name} statement")
        if not self.components:
            raise CheckError(f"{path}: no COMPONENTS section")

    def um(self, value):
        return int(value) / self.units

    def _points(self, words):
        points = []
        index = 0
        while index < len(words):
            if words[index] == "(":
                points.append((words[index + 1], words[index + 2]))
                index += 4
            else:
                index += 1
        return points

    def _parse(self, text):
        section_pattern = re.compile(r"^(COMPONENTS|PINS|BLOCKAGES|NETS|SPECIALNETS|VIAS)\s+\d+\s*;(.*?)^END\s+\1", re.S | re.M)
        for statement in statements(tokens_of(section_pattern.sub("", text))):
            if not statement:
                continue
            if statement[0] == "UNITS":
                self.units = int(statement[3])
            elif statement[0] == "DIEAREA":
                points = [(self.um(x), self.um(y)) for x, y in self._points(statement)]
                xs = [x for x, y in points]
                ys = [y for x, y in points]
                self.die = (min(xs), min(ys), max(xs), max(ys))
            elif statement[0] == "ROW":
                self.rows.append(statement)
        for match in section_pattern.finditer(text):
            kind = match.group(1)
            body = match.group(2)
            for statement in statements(tokens_of(body)):
                if not statement or statement[0] != "-":
                    continue
                getattr(self, "_" + kind.lower())(statement)

    def _components(self, words):
        name, master = words[1], words[2]
        component = {"name": name, "master": master, "status": "UNPLACED", "origin": None, "orient": "N", "halo": None}
        index = 3
        while index < len(words):
            if words[index] == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
                component["status"] = words[index + 1]
                component["origin"] = (self.um(words[index + 3]), self.um(words[index + 4]))
                component["orient"] = words[index + 6]
                index += 7
            elif words[index] == "+" and words[index + 1] == "HALO":
                values = [word for word in words[index + 2:index + 7] if word != "SOFT"][:4]
                component["halo"] = tuple(self.um(value) for value in values)
                index += 2
            else:
                index += 1
        self.components[name] = component

    def _pins(self, words):
        pin = {"name": words[1], "net": None, "direction": "", "use": "SIGNAL", "special": False,
               "layers": [], "rects": [], "origin": None, "orient": None}
        index = 2
        while index < len(words):
            word = words[index]
            following = words[index + 1] if index + 1 < len(words) else ""
            if word == "+" and following == "NET":
                pin["net"] = words[index + 2]
            elif word == "+" and following == "SPECIAL":
                pin["special"] = True
            elif word == "+" and following == "DIRECTION":
                pin["direction"] = words[index + 2]
            elif word == "+" and following == "USE":
                pin["use"] = words[index + 2]
            elif word == "+" and following == "LAYER":
                pin["layers"].append(words[index + 2])
                corners = self._points(words[index + 3:index + 11])
                pin["rects"].append(tuple(self.um(value) for corner in corners for value in corner))
            elif word == "+" and following in ("PLACED", "FIXED"):
                pin["origin"] = (self.um(words[index + 3]), self.um(words[index + 4]))
                pin["orient"] = words[index + 6]
            index += 1
        self.pins[pin["name"]] = pin

    def _blockages(self, words):
        if words[1] != "PLACEMENT":
            return
        blockage = {"soft": "SOFT" in words, "partial": "PARTIAL" in words, "component": None, "rect": None}
        if "COMPONENT" in words:
            blockage["component"] = words[words.index("COMPONENT") + 1]
        corners = self._points(words[words.index("RECT"):])
        x1, y1 = corners[0]
        x2, y2 = corners[1]
        blockage["rect"] = (self.um(x1), self.um(y1), self.um(x2), self.um(y2))
        self.blockages.append(blockage)

    def _nets(self, words):
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            else:
                index += 1
        self.nets[name] = connections
        layers = set()
        vias = set()
        routing = False
        expect_layer = False
        depth = 0
        while index < len(words):
            word = words[index]
            if word == "+":
                routing = index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
                expect_layer = routing
                index += 2
                continue
            if routing:
                if word == "(":
                    depth += 1
                elif word == ")":
                    depth -= 1
                elif word == "NEW":
                    expect_layer = True
                elif expect_layer:
                    layers.add(word)
                    expect_layer = False
                elif depth == 0 and not re.match(r"^-?\d+$", word) and word not in ("*", "MASK", "RECT", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
                    vias.add(word)
            index += 1
        if layers or vias:
            self.routed_layers[name] = (layers, vias)

    def _specialnets(self, words):
        pass

    def _vias(self, words):
        name = words[1]
        layers = []
        if "LAYERS" in words:
            at = words.index("LAYERS")
            layers = words[at + 1:at + 4]
        else:
            index = 2
            while index < len(words):
                if words[index] in ("RECT", "POLYGON") and index + 1 < len(words):
                    layers.append(words[index + 1])
                index += 1
        self.vias[name] = layers


def place_box(component, size):
    x, y = component["origin"]
    width, height = size
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def place_point(component, size, point):
    x, y = component["origin"]
    width, height = size
    px, py = point
    orient = component["orient"]
    if orient == "N":
        return (x + px, y + py)
    if orient == "FS":
        return (x + px, y + height - py)
    if orient == "S":
        return (x + width - px, y + height - py)
    if orient == "FN":
        return (x + width - px, y + py)
    raise CheckError(f"{component['name']}: orientation {orient} is not handled")


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def liberty_cells(path):
    """{cell: {"area", "sequential", "clock_gate", "pins": {pin: direction}, "functions": {pin: text}}}"""
    if not os.path.isfile(path):
        raise CheckError(f"Liberty file missing: {path}")
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = None
    pin_depth = None
    skip_depth = None
    with open(path) as liberty:
        for line in liberty:
            stripped = line.strip()
            # The test_cell group repeats the flop without its scan multiplexer, so it is passed over.
            if skip_depth is None and cell is not None and re.match(r"test_cell\s*\(", stripped):
                skip_depth = depth
            if skip_depth is not None:
                depth += line.count("{") - line.count("}")
                if depth <= skip_depth:
                    skip_depth = None
                continue
            found = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', stripped)
            if found:
                cell = {"area": None, "sequential": False, "clock_gate": False, "pins": {}, "functions": {},
                        "ff": None, "statetable": False}
                cells[found.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                found = re.match(r'pin\s*\(\s*"?([\w$\[\]]+)"?\s*\)', stripped)
                if found:
                    pin = found.group(1)
                    cell["pins"][pin] = ""
                    pin_depth = depth
                elif re.match(r"(ff|latch|ff_bank|latch_bank)\s*\(", stripped):
                    if cell["ff"] is not None:
                        raise CheckError(f"{path}: a cell has two ff or latch groups")
                    cell["sequential"] = True
                    cell["ff"] = {"line": stripped, "kind": stripped.split("(")[0].strip()}
                elif re.match(r"statetable\s*\(", stripped):
                    cell["sequential"] = True
                    cell["statetable"] = True
                elif re.match(r"clock_gating_integrated_cell\s*:", stripped):
                    cell["clock_gate"] = True
                elif pin is not None and re.match(r"direction\s*:", stripped):
                    cell["pins"][pin] = stripped.split(":")[1].strip(' ;"')
                elif pin is not None and re.match(r"function\s*:", stripped):
                    cell["functions"][pin] = stripped.split(":", 1)[1].strip(' ;"')
                elif cell["area"] is None and re.match(r"area\s*:", stripped):
                    cell["area"] = float(stripped.split(":")[1].strip(" ;"))
                elif cell["ff"] is not None and re.match(r"(next_state|clocked_on|clear|preset|data_in|enable)\s*:", stripped):
                    key, value = stripped.split(":", 1)
                    cell["ff"][key.strip()] = value.strip(' ;"')
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
                pin = None
    if not cells:
        raise CheckError(f"{path}: no cells read")
    return cells


def make_variables(makefile, names, environment):
    """Values of make variables as the flow's make sees them, read by make itself."""
    if not os.path.isfile(makefile):
        raise CheckError(f"settings file missing: {makefile}")
    printer = "".join(f"\t@echo '{name}=$({name})'\n" for name in names)
    program = f"print_checked_variables:\n{printer}"
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", makefile, "-f", "-", "print_checked_variables"],
                            input=program, capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        raise CheckError(f"make could not read {makefile}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        values[name] = value.strip()
    missing = [name for name in names if name not in values]
    if missing:
        raise CheckError(f"{makefile}: variables not printed: {missing}")
    return values
