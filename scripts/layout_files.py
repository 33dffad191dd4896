"""Readers for DEF, LEF and netlists"""

import gzip
import re
from dataclasses import dataclass, field
from pathlib import Path


class ReadError(Exception):
    pass


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise ReadError(f"{path}: no such file")
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace").read()
    return path.read_text(errors="replace")


def statements(text):
    """Split LEF or DEF text into statements, each a list of words ending before ';'."""
    statement = []
    for line in text.splitlines():
        line = re.sub(r"#.*", "", line)
        words = re.findall(r'"[^"]*"|\(|\)|;|[^\s();]+', line)

        # END lines carry no semicolon
        if words and words[0] == "END" and not statement:
            yield words
            continue
        for word in words:
            if word == ";":
                yield statement
                statement = []
            else:
                statement.append(word)
    if statement:
        yield statement


# LEF

@dataclass
class Pin:
    name: str
    direction: str = ""
    use: str = "SIGNAL"
    rects: list = field(default_factory=list)  # (layer, x1, y1, x2, y2) in um


@dataclass
class Macro:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)


def read_lef(paths):
    """{name: Macro} from LEF files."""
    macros = {}
    for path in paths:
        text = open_text(path)
        macro = pin = None
        layer = None
        in_obs = False
        for line in text.splitlines():
            line = re.sub(r"#.*", "", line).strip()
            if not line:
                continue
            words = line.replace(";", " ; ").split()
            key = words[0]
            if key == "MACRO":
                macro = Macro(words[1])
                macros[macro.name] = macro
                pin = None
                in_obs = False
            elif macro is None:
                continue
            elif key == "END" and len(words) > 1 and words[1] == macro.name:
                macro = pin = None
            elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin.name:
                pin = None
            elif key == "CLASS" and pin is None and not in_obs:
                macro.kind = " ".join(word for word in words[1:] if word != ";")
            elif key == "SIZE":
                try:
                    macro.width, macro.height = float(words[1]), float(words[3])
                except (IndexError, ValueError):
                    raise ReadError(f"{path}: can't read '{line}' of {macro.name}")
            elif key == "PIN":
                pin = Pin(words[1])
                macro.pins[pin.name] = pin
                in_obs = False
            elif key == "OBS":
                pin = None
                in_obs = True
            elif key == "DIRECTION" and pin is not None:
                pin.direction = words[1]
            elif key == "USE" and pin is not None:
                pin.use = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT" and pin is not None:
                numbers = [word for word in words[1:] if word not in (";", "MASK") and not word.isalpha()]
                try:
                    x1, y1, x2, y2 = (float(number) for number in numbers[-4:])
                except ValueError:
                    raise ReadError(f"{path}: can't read '{line}' of {macro.name}/{pin.name}")
                pin.rects.append((layer, x1, y1, x2, y2))
    if not macros:
        raise ReadError(f"no MACRO in {', '.join(map(str, paths))}")
    return macros


# DEF

@dataclass
class Component:
    name: str
    master: str
    status: str = "UNPLACED"
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"
    halo: tuple = None  # left, bottom, right, top in um


@dataclass
class DefPin:
    name: str
    net: str = ""
    direction: str = ""
    use: str = "SIGNAL"
    layers: list = field(default_factory=list)
    x: float = None
    y: float = None


@dataclass
class Design:
    name: str = ""
    units: int = 0
    die: tuple = None
    rows: list = field(default_factory=list)  # (x1, y1, x2, y2) in um
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)  # name: [(instance or 'PIN', pin)]
    blockages: list = field(default_factory=list)  # (kind, x1, y1, x2, y2)

    def core(self, macros=()):
        """Bounding box of the rows and the given macro boxes, which rows are cut around."""
        if not self.rows:
            raise ReadError("the DEF has no ROW, so its core is unknown")
        boxes = list(self.rows) + list(macros)
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))


def _numbers(words, count, where):
    values = [word for word in words if word not in "()"]
    try:
        return [float(value) for value in values[:count]]
    except ValueError:
        raise ReadError(f"can't read the numbers of {where}: {' '.join(words)}")


def read_def(path, sites=None):
    """Read a DEF. sites maps a site name to its (width, height) in um, for ROW extents."""
    text = open_text(path)
    design = Design()
    section = None
    for words in statements(text):
        if not words:
            continue
        key = words[0]
        if key == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS", "VIAS",
                                                                "SCANCHAINS", "GROUPS", "REGIONS", "NONDEFAULTRULES",
                                                                "PROPERTYDEFINITIONS", "FILLS", "PINPROPERTIES"):
            section = None
            continue
        if section is None:
            if key in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS", "VIAS", "SCANCHAINS", "GROUPS", "REGIONS",
                       "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "PINPROPERTIES"):
                section = key
                words = words[2:] if len(words) > 1 and words[1].isdigit() else words[1:]
                if not words:
                    continue
                key = words[0]
            elif key == "DESIGN":
                design.name = words[1]
                continue
            elif key == "UNITS":
                design.units = int(words[-1])
                continue
            elif key == "DIEAREA":
                scale = _units(design)
                values = _numbers(words[1:], 4, "DIEAREA")
                if len(values) < 4:
                    raise ReadError(f"{path}: DIEAREA is not a rectangle")
                design.die = tuple(value / scale for value in values)
                continue
            elif key == "ROW":
                scale = _units(design)
                site = words[2]
                x, y = float(words[3]) / scale, float(words[4]) / scale
                try:
                    count_x, count_y = int(words[7]), int(words[9])
                    step_x = float(words[11]) / scale if len(words) > 11 else 0.0
                    step_y = float(words[12]) / scale if len(words) > 12 else 0.0
                except (IndexError, ValueError):
                    raise ReadError(f"{path}: can't read '{' '.join(words)}'")
                if sites is None or site not in sites:
                    raise ReadError(f"{path}: the site {site} of {words[1]} is in no LEF given")
                width, height = sites[site]
                x2 = x + (step_x * (count_x - 1) if count_x > 1 else 0) + width
                y2 = y + (step_y * (count_y - 1) if count_y > 1 else 0) + height
                design.rows.append((x, y, x2, y2))
                continue
            else:
                continue
        scale = _units(design)
        if section == "COMPONENTS" and key == "-":
            component = Component(words[1], words[2])
            index = 3
            while index < len(words):
                word = words[index]
                if word == "+" and index + 1 < len(words):
                    option = words[index + 1]
                    if option in ("PLACED", "FIXED", "COVER"):
                        component.status = option
                        x, y = _numbers(words[index + 2:index + 6], 2, component.name)
                        component.x, component.y = x / scale, y / scale
                        component.orient = words[index + 6]
                        index += 7
                        continue
                    if option == "HALO":
                        values = [word for word in words[index + 2:index + 7] if word != "SOFT"][:4]
                        component.halo = tuple(float(value) / scale for value in values)
                index += 1
            design.components[component.name] = component
        elif section == "PINS" and key == "-":
            pin = DefPin(words[1])
            index = 2
            while index < len(words):
                word = words[index]
                if word == "+" and index + 1 < len(words):
                    option = words[index + 1]
                    if option == "NET":
                        pin.net = words[index + 2]
                    elif option == "DIRECTION":
                        pin.direction = words[index + 2]
                    elif option == "USE":
                        pin.use = words[index + 2]
                    elif option == "LAYER":
                        pin.layers.append(words[index + 2])
                    elif option in ("PLACED", "FIXED", "COVER"):
                        x, y = _numbers(words[index + 2:index + 6], 2, pin.name)
                        pin.x, pin.y = x / scale, y / scale
                index += 1
            design.pins[pin.name] = pin
        elif section == "NETS" and key == "-":
            connections = []
            index = 2
            while index < len(words) and words[index] != "+":
                if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    connections.append((words[index + 1], words[index + 2]))
                    index += 4
                else:
                    index += 1
            design.nets[words[1]] = connections
        elif section == "BLOCKAGES" and key == "-":
            kind = words[1]
            values = [word for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            for start in range(0, len(values) - 3, 4):
                x1, y1, x2, y2 = (float(value) / scale for value in values[start:start + 4])
                design.blockages.append((kind, x1, y1, x2, y2))
    if design.die is None:
        raise ReadError(f"{path}: no DIEAREA")
    return design


def _units(design):
    if not design.units:
        raise ReadError("UNITS DISTANCE MICRONS must come before any shape")
    return design.units


def read_sites(paths):
    """{site: (width, height)} from LEF files."""
    sites = {}
    for path in paths:
        site = None
        for line in open_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2 and site is None and not line.startswith(" "):
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif site and words[0] == "END":
                site = None
    return sites


# Orientation

ROTATED = {"W", "E", "FW", "FE"}


def placed_box(component, macro):
    """(x1, y1, x2, y2) of a placed component, in um."""
    if component.orient in ROTATED:
        return (component.x, component.y, component.x + macro.height, component.y + macro.width)
    return (component.x, component.y, component.x + macro.width, component.y + macro.height)


def pin_side(macro):
    """The edge of the macro that holds its signal pins, unrotated: W, E, S or N."""
    distances = {"W": [], "E": [], "S": [], "N": []}
    for pin in macro.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        for _, x1, y1, x2, y2 in pin.rects:
            distances["W"].append(x1)
            distances["E"].append(macro.width - x2)
            distances["S"].append(y1)
            distances["N"].append(macro.height - y2)
    if not distances["W"]:
        raise ReadError(f"{macro.name} has no signal pin shapes")
    return min(distances, key=lambda side: max(distances[side]))


def turned_side(side, orient):
    """Where an edge of an unrotated macro ends up after a DEF orientation."""
    mirror_x = {"W": "E", "E": "W", "S": "S", "N": "N"}
    mirror_y = {"W": "W", "E": "E", "S": "N", "N": "S"}
    if orient == "N":
        return side
    if orient == "FN":
        return mirror_x[side]
    if orient == "FS":
        return mirror_y[side]
    if orient == "S":
        return mirror_y[mirror_x[side]]
    raise ReadError(f"orientation {orient} turns the macro by 90 degrees")


def edge_of(x, y, box):
    """The die edge nearest to a point."""
    x1, y1, x2, y2 = box
    gaps = {"W": abs(x - x1), "E": abs(x2 - x), "S": abs(y - y1), "N": abs(y2 - y)}
    return min(gaps, key=gaps.get)


# Netlists

def netlist_cells(path):
    """{module: {instance: cell}} of a structural Verilog netlist."""
    text = open_text(path)
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        name, body = match[1], match[2]
        instances = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or re.match(r"(input|output|inout|wire|reg|assign|supply[01]|tri|parameter|localparam)\b", statement):
                continue
            found = re.match(r"(\\\S+|[\w$]+)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$]+)\s*(?:\[[^\]]*\]\s*)?\(", statement, flags=re.S)
            if not found:
                if re.match(r"\(", statement) or re.fullmatch(r"[\w\s,\[\]:]*\)?", statement):
                    continue
                raise ReadError(f"{path}: can't read the statement '{statement[:80]}' in module {name}")
            instances[found[2]] = found[1]
        modules[name] = instances
    if not modules:
        raise ReadError(f"{path}: no module")
    return modules
