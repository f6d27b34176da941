#!/usr/bin/env python3
import argparse
import fnmatch
import math
import os
import re
import sys
import time
from array import array
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEF_FILES = (
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x64.lef",
    "lef/fakeram7_64x256.lef",
)
RULE_LAYERS = "M4-M7"
STUB_LAYERS = "M1-M3"
SPACING_FACTOR = 2.0
MISSES_SHOWN = 10
NETS_SHOWN = 10

# Coordinates are held at twice the database unit, so that every half width and every via centre
# stays a whole number and distances compare exactly.
SCALE = 2
BIN = 1000 * SCALE

WIRE, VIA, PATCH, SPECIAL, BLOCK_PIN, CELL_PIN, OBSTRUCTION, FILL = range(8)
KIND_NAMES = ("wire", "via", "patch", "special wire", "block pin", "instance pin", "obstruction", "fill")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
UNCONNECTED = -1


class Failure(Exception):
    pass


# GEOMETRY
def orient_point(orient, x, y):
    if orient == "N":
        return x, y
    if orient == "S":
        return -x, -y
    if orient == "W":
        return -y, x
    if orient == "E":
        return y, -x
    if orient == "FN":
        return -x, y
    if orient == "FS":
        return x, -y
    if orient == "FW":
        return -y, -x
    if orient == "FE":
        return y, x
    raise Failure(f"unknown orientation {orient}")


def orient_rect(orient, rect):
    ax, ay = orient_point(orient, rect[0], rect[1])
    bx, by = orient_point(orient, rect[2], rect[3])
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def gap(ax1, ay1, ax2, ay2, bx1, by1, bx2, by2):
    dx = max(0, bx1 - ax2, ax1 - bx2)
    dy = max(0, by1 - ay2, ay1 - by2)
    return dx * dx + dy * dy


def gap_centre(a, b):
    def middle(a1, a2, b1, b2):
        if b1 >= a2:
            return (a2 + b1) / 2
        if a1 >= b2:
            return (b2 + a1) / 2
        return (max(a1, b1) + min(a2, b2)) / 2

    return middle(a[0], a[2], b[0], b[2]), middle(a[1], a[3], b[1], b[3])


def layer_span(text, names):
    first, _, last = text.partition("-")
    if first not in names or (last and last not in names):
        raise Failure(f"layer range {text} names a layer the tech LEF does not have")
    start = names.index(first)
    stop = names.index(last) if last else start
    return names[start:stop + 1]


# LEF
LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|[^\s"]+')
LEF_SIMPLE = {
    "VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MANUFACTURINGGRID", "USEMINSPACING", "CLEARANCEMEASURE",
    "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN", "FIXEDMASK", "MAXVIASTACK",
}


class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        for match in LEF_TOKEN.finditer(Path(path).read_text(errors="replace")):
            token = match.group(0)
            if token[0] == "#":
                continue
            if token[0] != '"' and len(token) > 1 and token.endswith(";"):
                self.items.extend((token[:-1], ";"))
            else:
                self.items.append(token)
        self.position = 0

    def done(self):
        return self.position >= len(self.items)

    def next(self):
        if self.done():
            raise Failure(f"{self.path}: file ends inside a statement")
        self.position += 1
        return self.items[self.position - 1]

    def peek(self):
        return None if self.done() else self.items[self.position]

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_block(self, name):
        while True:
            if self.next() == "END" and self.peek() == name:
                self.next()
                return


class Layer:
    def __init__(self, name, index):
        self.name = name
        self.index = index
        self.type = None
        self.width = None
        self.spacing = None
        self.table_spacing = None


class Macro:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = 0
        self.height = 0
        self.origin = (0, 0)
        self.pins = {}
        self.obstructions = []


class Tech:
    def __init__(self):
        self.layers = {}
        self.order = []
        self.vias = {}
        self.macros = {}
        self.dbu = 1000

    def routing(self):
        return [name for name in self.order if self.layers[name].type == "ROUTING"]

    def distance(self, value):
        return round(float(value) * self.dbu) * SCALE


def read_lef(path, tech):
    tokens = Tokens(path)
    while not tokens.done():
        word = tokens.next()
        if word == "LAYER":
            read_lef_layer(tokens, tech)
        elif word == "VIA":
            name = tokens.next()
            tech.vias[name] = read_lef_via(tokens, tech, name)
        elif word == "MACRO":
            read_lef_macro(tokens, tech)
        elif word in ("VIARULE", "SITE", "NONDEFAULTRULE"):
            tokens.skip_block(tokens.next())
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            tokens.skip_block(word)
        elif word == "BEGINEXT":
            while tokens.next() != "ENDEXT":
                pass
        elif word == "END":
            if tokens.next() != "LIBRARY":
                raise Failure(f"{path}: END without a block")
            return
        elif word in LEF_SIMPLE:
            tokens.statement()
        else:
            raise Failure(f"{path}: unparsed LEF statement {word}")


def read_lef_layer(tokens, tech):
    name = tokens.next()
    layer = tech.layers.get(name)
    if layer is None:
        layer = tech.layers[name] = Layer(name, len(tech.order))
        tech.order.append(name)
    while True:
        if tokens.peek() == "END":
            tokens.next()
            if tokens.next() != name:
                raise Failure(f"{tokens.path}: layer {name} is not closed")
            return
        words = tokens.statement()
        if not words:
            continue
        if words[0] == "TYPE":
            layer.type = words[1]
        elif words[0] == "WIDTH" and len(words) == 2 and layer.width is None:
            layer.width = tech.distance(words[1])
        elif words[0] == "SPACING" and len(words) == 2 and layer.spacing is None:
            layer.spacing = tech.distance(words[1])
        elif words[0] == "SPACINGTABLE" and "WIDTH" in words and layer.table_spacing is None:
            layer.table_spacing = tech.distance(words[words.index("WIDTH") + 2])


def read_lef_via(tokens, tech, name):
    via = {}
    layer = None
    if tokens.peek() is not None and tokens.peek().upper() in ("DEFAULT", "GENERATED"):
        tokens.next()
    while True:
        if tokens.peek() == "END":
            tokens.next()
            if tokens.next() != name:
                raise Failure(f"{tokens.path}: via {name} is not closed")
            return via
        words = tokens.statement()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            via.setdefault(layer, [])
        elif words[0] == "RECT":
            values = words[3:] if words[1] == "MASK" else words[1:]
            if layer is None or len(values) != 4:
                raise Failure(f"{tokens.path}: via {name} has a RECT without a layer")
            x1, y1, x2, y2 = (tech.distance(value) for value in values)
            via[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif words[0] in ("RESISTANCE", "PROPERTY", "FOREIGN"):
            continue
        else:
            raise Failure(f"{tokens.path}: unparsed statement {words[0]} in via {name}")


def read_lef_shapes(tokens, tech, where):
    shapes = []
    layer = None
    while True:
        word = tokens.peek()
        if word == "END":
            tokens.next()
            return shapes
        words = tokens.statement()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = words[3:] if words[1] == "MASK" else words[1:]
            if layer is None or len(values) != 4:
                raise Failure(f"{tokens.path}: {where} has a RECT that is not read")
            x1, y1, x2, y2 = (tech.distance(value) for value in values)
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif words[0] == "VIA":
            values = words[3:] if words[1] == "MASK" else words[1:]
            x, y = tech.distance(values[0]), tech.distance(values[1])
            if values[2] not in tech.vias:
                raise Failure(f"{tokens.path}: {where} places via {values[2]}, which is not defined")
            for via_layer, rects in tech.vias[values[2]].items():
                shapes.extend((via_layer, (r[0] + x, r[1] + y, r[2] + x, r[3] + y)) for r in rects)
        elif words[0] in ("WIDTH", "CLASS", "DESIGNRULEWIDTH", "SPACING"):
            continue
        else:
            raise Failure(f"{tokens.path}: unparsed statement {words[0]} in {where}")


def read_lef_macro(tokens, tech):
    name = tokens.next()
    macro = tech.macros[name] = Macro(name)
    while True:
        word = tokens.peek()
        if word == "END":
            tokens.next()
            if tokens.next() != name:
                raise Failure(f"{tokens.path}: macro {name} is not closed")
            return
        if word == "PIN":
            tokens.next()
            pin = tokens.next()
            shapes = macro.pins.setdefault(pin, [])
            while True:
                if tokens.peek() == "END":
                    tokens.next()
                    if tokens.next() != pin:
                        raise Failure(f"{tokens.path}: pin {pin} of {name} is not closed")
                    break
                if tokens.peek() == "PORT":
                    tokens.next()
                    shapes.extend(read_lef_shapes(tokens, tech, f"pin {pin} of {name}"))
                else:
                    tokens.statement()
        elif word == "OBS":
            tokens.next()
            macro.obstructions.extend(read_lef_shapes(tokens, tech, f"obstruction of {name}"))
        elif word == "DENSITY":
            while tokens.next() != "END":
                pass
        else:
            words = tokens.statement()
            if not words:
                continue
            if words[0] == "CLASS":
                macro.cls = words[1]
            elif words[0] == "SIZE":
                macro.width, macro.height = tech.distance(words[1]), tech.distance(words[3])
            elif words[0] == "ORIGIN":
                macro.origin = (tech.distance(words[1]), tech.distance(words[2]))


# SHAPE STORE
class Shapes:
    def __init__(self):
        self.x1 = array("i")
        self.y1 = array("i")
        self.x2 = array("i")
        self.y2 = array("i")
        self.owner = array("i")
        self.kind = array("b")
        self.tag = array("i")

    def add(self, rect, owner, kind, tag=-1):
        self.x1.append(int(rect[0]))
        self.y1.append(int(rect[1]))
        self.x2.append(int(rect[2]))
        self.y2.append(int(rect[3]))
        self.owner.append(owner)
        self.kind.append(kind)
        self.tag.append(tag)
        return len(self.kind) - 1

    def rect(self, index):
        return self.x1[index], self.y1[index], self.x2[index], self.y2[index]

    def __len__(self):
        return len(self.kind)


class Rule:
    def __init__(self, name):
        self.name = name
        self.layers = {}


class Net:
    __slots__ = ("name", "use", "rule", "shapes")

    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.rule = None
        self.shapes = []


# DEF
DEF_SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "FILLS"}
DEF_SKIPPED_SECTIONS = {"GROUPS", "REGIONS", "SCANCHAINS", "PINPROPERTIES", "STYLES", "SLOTS", "PROPERTYDEFINITIONS"}
DEF_SIMPLE = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
              "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}


def def_words(line):
    words = line.split()
    if '"' in line:
        merged = []
        for word in words:
            if merged and merged[-1].count('"') % 2 == 1:
                merged[-1] += " " + word
            else:
                merged.append(word)
        words = merged
    if ";" in line:
        split = []
        for word in words:
            if len(word) > 1 and word.endswith(";") and word[0] != '"':
                split.extend((word[:-1], ";"))
            else:
                split.append(word)
        words = split
    return words


class Design:
    def __init__(self, tech, layers, path):
        self.tech = tech
        self.path = path
        self.layers = layers
        self.layer_index = {name: number for number, name in enumerate(layers)}
        self.shapes = [Shapes() for _ in layers]
        self.rules = {}
        self.vias = {}
        self.nets = []
        self.net_index = {}
        self.clock_nets = []
        self.components = []
        self.pin_nets = {}
        self.global_pins = {}
        self.tags = []
        self.sections = set()
        self.counts = {}
        self.ended = False

    # names
    def owner(self, name):
        number = self.net_index.get(name)
        if number is None:
            number = self.net_index[name] = len(self.nets)
            self.nets.append(Net(name))
        return number

    def known_layer(self, name):
        if name not in self.tech.layers:
            raise Failure(f"DEF names layer {name}, which the tech LEF does not have")
        return self.layer_index.get(name)

    def via(self, name):
        via = self.vias.get(name) or self.tech.vias.get(name)
        if via is None:
            raise Failure(f"DEF places via {name}, which is defined neither in the DEF nor in the LEF")
        return via

    def via_layers(self, name, via):
        routing = [layer for layer in via if self.tech.layers.get(layer) and self.tech.layers[layer].type == "ROUTING"]
        if len(routing) != 2:
            raise Failure(f"via {name} does not join two routing layers")
        routing.sort(key=lambda layer: self.tech.layers[layer].index)
        return routing

    def add_via(self, name, x, y, owner, kind, orient="N", records=None, tapered=False):
        via = self.via(name)
        for layer, rects in via.items():
            if layer not in self.tech.layers:
                raise Failure(f"via {name} names layer {layer}, which the tech LEF does not have")
            number = self.layer_index.get(layer)
            if number is None or self.tech.layers[layer].type != "ROUTING":
                continue
            for rect in rects:
                if orient != "N":
                    rect = orient_rect(orient, rect)
                placed = (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)
                index = self.shapes[number].add(placed, owner, kind)
                if records is not None:
                    records.append((number, index, min(placed[2] - placed[0], placed[3] - placed[1]), tapered, name))
        return self.via_layers(name, via)

    # reading
    def read(self):
        section = None
        statement = []
        expected = 0
        seen = 0
        with open(self.path, errors="replace") as stream:
            for number, line in enumerate(stream, 1):
                words = def_words(line)
                if not words:
                    continue
                if section is None:
                    statement.extend(words)
                    if statement[0] == "END" and len(statement) >= 2:
                        if statement[1] != "DESIGN":
                            raise Failure(f"line {number}: END {statement[1]} outside its section")
                        self.ended = True
                        break
                    if statement[0] in DEF_SECTIONS or statement[0] in DEF_SKIPPED_SECTIONS:
                        section = statement[0]
                        if section == "PROPERTYDEFINITIONS":
                            expected = None
                        else:
                            if len(statement) < 3 or statement[2] != ";":
                                raise Failure(f"line {number}: section {section} has no count")
                            expected = int(statement[1])
                        self.sections.add(section)
                        seen = 0
                        statement = []
                        continue
                    if ";" in statement:
                        if statement[-1] != ";" or statement.count(";") > 1:
                            raise Failure(f"line {number}: more than one statement on a line")
                        if statement[0] not in DEF_SIMPLE:
                            raise Failure(f"line {number}: unparsed DEF statement {statement[0]}")
                        if statement[0] == "UNITS":
                            self.tech.dbu = int(statement[3])
                        statement = []
                    continue
                if not statement and words[0] == "END":
                    if len(words) < 2 or words[1] != section:
                        raise Failure(f"line {number}: section {section} closed by {' '.join(words)}")
                    if expected is not None and seen != expected:
                        raise Failure(f"section {section} announces {expected} items and holds {seen}")
                    self.counts[section] = seen
                    section = None
                    continue
                statement.extend(words)
                if words[-1] != ";" and ";" not in words:
                    continue
                pieces = [statement]
                if statement.count(";") > 1 or statement[-1] != ";":
                    pieces = []
                    start = 0
                    for position, word in enumerate(statement):
                        if word == ";":
                            pieces.append(statement[start:position + 1])
                            start = position + 1
                    statement = statement[start:]
                else:
                    statement = []
                for piece in pieces:
                    if section in DEF_SKIPPED_SECTIONS:
                        seen += piece[0] == "-"
                        continue
                    if piece[0] != "-":
                        raise Failure(f"line {number}: statement in {section} does not begin with '-'")
                    try:
                        READERS[section](self, piece)
                    except (IndexError, ValueError, KeyError) as error:
                        raise Failure(f"line {number}: unparsed {section} statement {piece[1]} ({error})")
                    seen += 1
        if section is not None:
            raise Failure(f"DEF ends inside section {section}")
        if not self.ended:
            raise Failure("DEF has no END DESIGN line")

    def read_rule(self, words):
        rule = self.rules[words[1]] = Rule(words[1])
        position = 2
        while words[position] != ";":
            if words[position] != "+":
                raise ValueError(f"unexpected {words[position]}")
            key = words[position + 1]
            position += 2
            if key == "LAYER":
                layer = words[position]
                position += 1
                entry = {}
                while words[position] in ("WIDTH", "DIAGWIDTH", "SPACING", "WIREEXT"):
                    entry[words[position]] = int(words[position + 1]) * SCALE
                    position += 2
                if "WIDTH" not in entry:
                    raise ValueError(f"rule {rule.name} gives layer {layer} no width")
                rule.layers[layer] = entry
            elif key in ("VIA", "VIARULE"):
                position += 1
            elif key == "MINCUTS":
                position += 2
            elif key == "HARDSPACING":
                continue
            elif key == "PROPERTY":
                while words[position] not in ("+", ";"):
                    position += 1
            else:
                raise ValueError(f"rule keyword {key}")

    def read_def_via(self, words):
        name = words[1]
        via = {}
        params = {}
        position = 2
        while words[position] != ";":
            if words[position] != "+":
                raise ValueError(f"unexpected {words[position]}")
            key = words[position + 1]
            position += 2
            if key == "RECT":
                layer = words[position]
                position += 1
                if words[position] == "+" and words[position + 1] == "MASK":
                    position += 3
                via.setdefault(layer, []).append(box(words, position))
                position += 8
            elif key == "VIARULE":
                params[key] = words[position]
                position += 1
            elif key == "LAYERS":
                params[key] = words[position:position + 3]
                position += 3
            elif key in ("CUTSIZE", "CUTSPACING", "ORIGIN", "ROWCOL"):
                params[key] = [int(value) for value in words[position:position + 2]]
                position += 2
            elif key in ("ENCLOSURE", "OFFSET"):
                params[key] = [int(value) for value in words[position:position + 4]]
                position += 4
            elif key == "PATTERN":
                position += 1
            else:
                raise ValueError(f"via keyword {key}")
        if "VIARULE" in params:
            bottom, cut, top = params["LAYERS"]
            cut_width, cut_height = params["CUTSIZE"]
            space_x, space_y = params["CUTSPACING"]
            rows, columns = params.get("ROWCOL", (1, 1))
            x_bottom, y_bottom, x_top, y_top = params["ENCLOSURE"]
            offset = params.get("OFFSET", (0, 0, 0, 0))
            origin = params.get("ORIGIN", (0, 0))
            width = columns * cut_width + (columns - 1) * space_x
            height = rows * cut_height + (rows - 1) * space_y
            for layer, enclose_x, enclose_y, shift_x, shift_y in (
                    (bottom, x_bottom, y_bottom, offset[0], offset[1]), (top, x_top, y_top, offset[2], offset[3])):
                centre_x = (shift_x + origin[0]) * SCALE
                centre_y = (shift_y + origin[1]) * SCALE
                half_x = width * SCALE // 2 + enclose_x * SCALE
                half_y = height * SCALE // 2 + enclose_y * SCALE
                via.setdefault(layer, []).append(
                    (centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y))
            via.setdefault(cut, [])
        if not via:
            raise ValueError(f"via {name} has no shapes")
        self.vias[name] = via

    def read_component(self, words):
        name, master = words[1], words[2]
        macro = self.tech.macros.get(master)
        if macro is None:
            raise Failure(f"component {name} is a {master}, which no LEF defines")
        position = 3
        placed = None
        while words[position] != ";":
            if words[position] != "+":
                raise ValueError(f"unexpected {words[position]}")
            key = words[position + 1]
            position += 2
            if key in ("PLACED", "FIXED", "COVER"):
                placed = (int(words[position + 1]), int(words[position + 2]), words[position + 4])
                position += 5
            elif key == "UNPLACED":
                continue
            elif key in ("SOURCE", "WEIGHT", "EEQMASTER", "MASKSHIFT"):
                position += 1
            elif key == "HALO":
                if words[position] == "SOFT":
                    position += 1
                position += 4
            elif key == "ROUTEHALO":
                position += 3
            elif key in ("REGION", "PROPERTY"):
                while words[position] not in ("+", ";"):
                    position += 1
            else:
                raise ValueError(f"component keyword {key}")
        if placed is not None and (macro.pins or macro.obstructions):
            self.components.append((name, macro, placed[0] * SCALE, placed[1] * SCALE, placed[2]))

    def read_pin(self, words):
        name = words[1]
        owner = None
        ports = [[[], None]]
        position = 2
        while words[position] != ";":
            if words[position] != "+":
                raise ValueError(f"unexpected {words[position]}")
            key = words[position + 1]
            position += 2
            if key == "NET":
                owner = self.owner(words[position])
                position += 1
            elif key == "PORT":
                if ports[-1][0] or ports[-1][1]:
                    ports.append([[], None])
            elif key == "LAYER":
                layer = words[position]
                position += 1
                while words[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    position += 2
                ports[-1][0].append((layer, box(words, position)))
                position += 8
            elif key == "VIA":
                via = words[position]
                position += 1
                if words[position] == "MASK":
                    position += 2
                x, y = int(words[position + 1]) * SCALE, int(words[position + 2]) * SCALE
                for layer, rects in self.via(via).items():
                    ports[-1][0].extend((layer, (r[0] + x, r[1] + y, r[2] + x, r[3] + y)) for r in rects)
                position += 4
            elif key in ("PLACED", "FIXED", "COVER"):
                ports[-1][1] = (int(words[position + 1]) * SCALE, int(words[position + 2]) * SCALE,
                                words[position + 4])
                position += 5
            elif key == "POLYGON":
                raise Failure(f"pin {name} has a polygon, which this check does not read")
            elif key in ("SPECIAL",):
                continue
            elif key in ("DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") \
                    or key.startswith("ANTENNA") or key == "PROPERTY":
                while words[position] not in ("+", ";"):
                    position += 1
            else:
                raise ValueError(f"pin keyword {key}")
        if owner is None:
            owner = self.owner(name)
        tag = len(self.tags)
        self.tags.append(("PIN", name))
        for shapes, placement in ports:
            if placement is None:
                continue
            x, y, orient = placement
            for layer, rect in shapes:
                number = self.known_layer(layer)
                if number is None:
                    continue
                rect = orient_rect(orient, rect)
                self.shapes[number].add((rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y), owner, BLOCK_PIN, tag)

    def read_special_net(self, words):
        owner = self.owner(words[1])
        position = 2
        while words[position] == "(":
            instance, pin = words[position + 1], words[position + 2]
            if instance == "*":
                self.global_pins[pin] = owner
            elif instance != "PIN":
                self.pin_nets[(instance, pin)] = owner
            position += 4 if words[position + 3] == ")" else 6
        while words[position] != ";":
            if words[position] != "+":
                raise ValueError(f"unexpected {words[position]}")
            key = words[position + 1]
            position += 2
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if key == "SHIELD":
                    position += 1
                position = self.special_wiring(words, position, owner)
            elif key == "RECT":
                layer = words[position]
                position += 1
                if words[position] == "+" and words[position + 1] == "MASK":
                    position += 3
                rect = box(words, position)
                position += 8
                number = self.known_layer(layer)
                if number is not None:
                    self.shapes[number].add(rect, owner, SPECIAL)
            elif key in ("POLYGON", "VIA"):
                raise Failure(f"special net {words[1]} has a {key} statement, which this check does not read")
            elif key in ("USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP", "PROPERTY"):
                while words[position] not in ("+", ";"):
                    position += 1
            elif key == "FIXEDBUMP":
                continue
            else:
                raise ValueError(f"special net keyword {key}")

    def special_wiring(self, words, position, owner):
        while True:
            layer = words[position]
            width = int(words[position + 1]) * SCALE
            position += 2
            self.known_layer(layer)
            previous = None
            while True:
                word = words[position]
                if word == "(":
                    x = previous[0] if words[position + 1] == "*" else int(words[position + 1]) * SCALE
                    y = previous[1] if words[position + 2] == "*" else int(words[position + 2]) * SCALE
                    if words[position + 3] == ")":
                        extension = 0
                        position += 4
                    else:
                        extension = int(words[position + 3]) * SCALE
                        position += 5
                    if previous is not None:
                        self.segment(layer, previous, (x, y, extension), width, owner, SPECIAL, None, False)
                    previous = (x, y, extension)
                elif word == "NEW":
                    position += 1
                    break
                elif word == "+":
                    if words[position + 1] in ("SHAPE", "MASK"):
                        position += 3
                    elif words[position + 1] == "STYLE":
                        raise Failure("special wiring with STYLE is not read by this check")
                    else:
                        return position
                elif word == ";":
                    return position
                elif word == "MASK":
                    position += 2
                else:
                    if previous is None:
                        raise ValueError(f"via {word} before any point")
                    columns = rows = 1
                    step_x = step_y = 0
                    if words[position + 1] == "DO":
                        columns, rows = int(words[position + 2]), int(words[position + 4])
                        step_x, step_y = int(words[position + 6]) * SCALE, int(words[position + 7]) * SCALE
                        position += 7
                    for column in range(columns):
                        for row in range(rows):
                            joined = self.add_via(word, previous[0] + column * step_x, previous[1] + row * step_y,
                                                  owner, SPECIAL)
                    position += 1
                    layer = joined[1] if layer == joined[0] else joined[0]

    def segment(self, layer, start, end, width, owner, kind, records, tapered, default_extension=None):
        number = self.layer_index.get(layer)
        if number is None:
            return
        half = width // 2
        if default_extension is None:
            default_extension = half
        x1, y1, e1 = start
        x2, y2, e2 = end
        e1 = default_extension if e1 is None else e1
        e2 = default_extension if e2 is None else e2
        if x1 == x2 and y1 == y2:
            return
        if y1 == y2:
            if x1 > x2:
                x1, x2, e1, e2 = x2, x1, e2, e1
            rect = (x1 - e1, y1 - half, x2 + e2, y1 + half)
        elif x1 == x2:
            if y1 > y2:
                y1, y2, e1, e2 = y2, y1, e2, e1
            rect = (x1 - half, y1 - e1, x1 + half, y2 + e2)
        else:
            raise Failure(f"net {self.nets[owner].name} has a diagonal segment on {layer}")
        index = self.shapes[number].add(rect, owner, kind)
        if records is not None:
            records.append((number, index, width, tapered, ""))

    def read_net(self, words):
        owner = self.owner(words[1])
        net = self.nets[owner]
        records = [] if "CLOCK" in words else None
        position = 2
        while words[position] == "(":
            instance, pin = words[position + 1], words[position + 2]
            if instance != "PIN":
                self.pin_nets[(instance, pin)] = owner
            if words[position + 3] == ")":
                position += 4
            elif words[position + 3] == "+" and words[position + 4] == "SYNTHESIZED":
                position += 6
            else:
                raise ValueError(f"connection ( {instance} {pin} ... is not closed")
        wiring = []
        while words[position] != ";":
            if words[position] != "+":
                raise ValueError(f"unexpected {words[position]}")
            key = words[position + 1]
            position += 2
            if key == "USE":
                net.use = words[position]
                position += 1
            elif key == "NONDEFAULTRULE":
                net.rule = words[position]
                position += 1
            elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                start = position
                position = self.skip_wiring(words, position)
                wiring.append(start)
            elif key in ("SOURCE", "WEIGHT", "XTALK", "FREQUENCY", "ORIGINAL", "PATTERN", "ESTCAP"):
                position += 1
            elif key == "FIXEDBUMP":
                continue
            elif key == "PROPERTY":
                while words[position] not in ("+", ";"):
                    position += 1
            else:
                raise Failure(f"net {net.name} has + {key}, which this check does not read")
        if net.rule is not None and net.rule not in self.rules:
            raise Failure(f"net {net.name} names rule {net.rule}, which the DEF does not define")
        rule = self.rules.get(net.rule)
        for start in wiring:
            self.regular_wiring(words, start, owner, rule, records)
        if net.use == "CLOCK":
            net.shapes = records
            self.clock_nets.append(owner)

    @staticmethod
    def skip_wiring(words, position):
        while words[position] not in (";", "+"):
            position += 1
        return position

    def wire_width(self, layer, rule):
        entry = rule.layers.get(layer) if rule else None
        if entry:
            return entry["WIDTH"], entry.get("WIREEXT")
        default = self.tech.layers[layer].width
        if default is None:
            raise Failure(f"layer {layer} has no default width in the tech LEF")
        return default, None

    def regular_wiring(self, words, position, owner, rule, records):
        while True:
            layer = words[position]
            position += 1
            self.known_layer(layer)
            tapered = False
            path_rule = rule
            if words[position] == "TAPER":
                tapered, path_rule = True, None
                position += 1
            elif words[position] == "TAPERRULE":
                tapered, path_rule = True, self.rules.get(words[position + 1])
                if path_rule is None:
                    raise Failure(f"net {self.nets[owner].name} tapers to rule {words[position + 1]}, not defined")
                position += 2
            if words[position] == "STYLE":
                raise Failure(f"net {self.nets[owner].name} uses a wire STYLE, which this check does not read")
            width, extension = self.wire_width(layer, path_rule)
            previous = None
            while True:
                word = words[position]
                if word == "(":
                    x = previous[0] if words[position + 1] == "*" else int(words[position + 1]) * SCALE
                    y = previous[1] if words[position + 2] == "*" else int(words[position + 2]) * SCALE
                    if words[position + 3] == ")":
                        point = (x, y, None)
                        position += 4
                    else:
                        point = (x, y, int(words[position + 3]) * SCALE)
                        position += 5
                    if previous is not None:
                        self.segment(layer, previous, point, width, owner, WIRE, records, tapered, extension)
                    previous = point
                elif word == "NEW":
                    position += 1
                    break
                elif word in ("+", ";"):
                    return
                elif word == "MASK":
                    position += 2
                elif word == "RECT":
                    if previous is None:
                        raise ValueError("RECT before any point")
                    x1, y1, x2, y2 = (int(words[position + offset]) * SCALE for offset in (2, 3, 4, 5))
                    if words[position + 1] != "(" or words[position + 6] != ")":
                        raise ValueError("RECT is not closed")
                    position += 7
                    number = self.layer_index.get(layer)
                    if number is not None:
                        rect = (previous[0] + min(x1, x2), previous[1] + min(y1, y2),
                                previous[0] + max(x1, x2), previous[1] + max(y1, y2))
                        index = self.shapes[number].add(rect, owner, PATCH)
                        if records is not None:
                            records.append((number, index, min(rect[2] - rect[0], rect[3] - rect[1]), tapered, ""))
                elif word == "VIRTUAL":
                    x = previous[0] if words[position + 2] == "*" else int(words[position + 2]) * SCALE
                    y = previous[1] if words[position + 3] == "*" else int(words[position + 3]) * SCALE
                    previous = (x, y, None)
                    position += 5
                else:
                    if previous is None:
                        raise ValueError(f"via {word} before any point")
                    orient = "N"
                    if words[position + 1] in ORIENTS:
                        orient = words[position + 1]
                        position += 1
                    position += 1
                    bottom, top = self.add_via(word, previous[0], previous[1], owner, VIA, orient, records, tapered)
                    if layer == bottom:
                        layer = top
                    elif layer == top:
                        layer = bottom
                    else:
                        raise Failure(f"net {self.nets[owner].name}: via {word} does not touch layer {layer}")
                    width, extension = self.wire_width(layer, path_rule)
                    previous = (previous[0], previous[1], None)

    def read_blockage(self, words):
        if words[1] != "LAYER":
            return
        layer = words[2]
        number = self.known_layer(layer)
        tag = len(self.tags)
        self.tags.append(("blockage", None, "BLOCKAGE"))
        position = 3
        while words[position] != ";":
            if words[position] == "RECT":
                rect = box(words, position + 1)
                position += 9
                if number is not None:
                    self.shapes[number].add(rect, UNCONNECTED, OBSTRUCTION, tag)
            elif words[position] == "POLYGON":
                raise Failure(f"a {layer} blockage is a polygon, which this check does not read")
            else:
                position += 1

    def read_fill(self, words):
        if words[1] != "LAYER":
            return
        number = self.known_layer(words[2])
        position = 3
        while words[position] != ";":
            if words[position] == "RECT":
                rect = box(words, position + 1)
                position += 9
                if number is not None:
                    self.shapes[number].add(rect, UNCONNECTED, FILL)
            elif words[position] == "POLYGON":
                raise Failure(f"a {words[2]} fill is a polygon, which this check does not read")
            else:
                position += 1

    # cells near the clock nets
    def place_components(self, marked):
        placed = 0
        near = set().union(*marked)
        for name, macro, x, y, orient in self.components:
            corners = orient_rect(orient, (0, 0, macro.width, macro.height))
            shift_x, shift_y = x - corners[0], y - corners[1]
            outline = (x, y, corners[2] + shift_x, corners[3] + shift_y)
            if not touches_bins(near, outline):
                continue
            placed += 1
            owner_of = {}
            for pin in macro.pins:
                owner_of[pin] = self.pin_nets.get((name, pin), self.global_pins.get(pin, UNCONNECTED))
            for pin, shapes in list(macro.pins.items()) + [(None, macro.obstructions)]:
                tag = len(self.tags)
                self.tags.append((name, pin, macro.cls))
                kind = OBSTRUCTION if pin is None else CELL_PIN
                owner = UNCONNECTED if pin is None else owner_of[pin]
                for layer, rect in shapes:
                    number = self.layer_index.get(layer)
                    if number is None:
                        continue
                    rect = (rect[0] + macro.origin[0], rect[1] + macro.origin[1],
                            rect[2] + macro.origin[0], rect[3] + macro.origin[1])
                    rect = orient_rect(orient, rect)
                    self.shapes[number].add((rect[0] + shift_x, rect[1] + shift_y, rect[2] + shift_x,
                                             rect[3] + shift_y), owner, kind, tag)
        return placed


def box(words, position):
    if words[position] != "(" or words[position + 3] != ")" or words[position + 4] != "(" \
            or words[position + 7] != ")":
        raise ValueError("rectangle is not two points")
    x1, y1, x2, y2 = (int(words[position + offset]) * SCALE for offset in (1, 2, 5, 6))
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


READERS = {
    "VIAS": Design.read_def_via,
    "NONDEFAULTRULES": Design.read_rule,
    "COMPONENTS": Design.read_component,
    "PINS": Design.read_pin,
    "SPECIALNETS": Design.read_special_net,
    "NETS": Design.read_net,
    "BLOCKAGES": Design.read_blockage,
    "FILLS": Design.read_fill,
}


# SPATIAL INDEX
def bins_of(rect, margin=0):
    return (int((rect[0] - margin) // BIN), int((rect[1] - margin) // BIN),
            int((rect[2] + margin) // BIN), int((rect[3] + margin) // BIN))


def touches_bins(marked, rect):
    bx1, by1, bx2, by2 = bins_of(rect)
    return any((bx, by) in marked for bx in range(bx1, bx2 + 1) for by in range(by1, by2 + 1))


def build_grid(shapes, marked):
    grid = {}
    x1, y1, x2, y2 = shapes.x1, shapes.y1, shapes.x2, shapes.y2
    for index in range(len(shapes)):
        bx1, by1 = x1[index] // BIN, y1[index] // BIN
        bx2, by2 = x2[index] // BIN, y2[index] // BIN
        if bx1 == bx2 and by1 == by2:
            key = (bx1, by1)
            if key in marked:
                grid.setdefault(key, []).append(index)
            continue
        for bx in range(bx1, bx2 + 1):
            for by in range(by1, by2 + 1):
                key = (bx, by)
                if key in marked:
                    grid.setdefault(key, []).append(index)
    return grid


# CHECK
class LayerTally:
    def __init__(self):
        self.nets = set()
        self.wires = 0
        self.vias = 0
        self.patches = 0
        self.tapered = 0
        self.width_misses = 0
        self.spacing_misses = 0
        self.worst = None
        self.required = set()
        self.access = 0
        self.access_worst = None


def required_values(design, rule, layer):
    entry = rule.layers.get(layer, {})
    default = design.tech.layers[layer]
    width = entry.get("WIDTH", default.width)
    spacing = entry.get("SPACING", default.spacing if default.spacing is not None else default.table_spacing)
    if width is None or spacing is None:
        raise Failure(f"layer {layer} has no default width or spacing in the tech LEF")
    return width, spacing


def micron(design, value):
    return value / SCALE / design.tech.dbu


def describe_neighbour(design, shapes, index):
    kind = shapes.kind[index]
    owner = shapes.owner[index]
    tag = shapes.tag[index]
    name = design.nets[owner].name if owner >= 0 else ""
    if kind in (CELL_PIN, OBSTRUCTION) and tag >= 0:
        instance, pin, cls = design.tags[tag]
        if cls == "BLOCKAGE":
            return "routing blockage"
        what = f"{instance}/{pin}" if pin else f"{instance} ({cls.lower() or 'cell'})"
        return f"{KIND_NAMES[kind]} {what}" + (f" net {name}" if name and pin else "")
    return f"{KIND_NAMES[kind]} {name}".rstrip()


def measure(design, judged, stubs):
    layers = design.layers
    tallies = {layer: LayerTally() for layer in judged + stubs}
    measured = [owner for owner in design.clock_nets if design.nets[owner].rule is not None]

    # search margins
    radius = [0] * len(layers)
    for owner in measured:
        net = design.nets[owner]
        for number, _, _, _, _ in net.shapes:
            layer = layers[number]
            if layer in tallies:
                radius[number] = max(radius[number], 2 * required_values(design, design.rules[net.rule], layer)[1])

    marked = [set() for _ in layers]
    for owner in measured:
        for number, index, _, _, _ in design.nets[owner].shapes:
            if layers[number] not in tallies:
                continue
            bx1, by1, bx2, by2 = bins_of(design.shapes[number].rect(index), radius[number])
            marked[number].update((bx, by) for bx in range(bx1, bx2 + 1) for by in range(by1, by2 + 1))
    placed = design.place_components(marked)
    grids = [build_grid(design.shapes[number], marked[number]) if marked[number] else {}
             for number in range(len(layers))]

    misses = []
    per_net = {}
    for owner in measured:
        net = design.nets[owner]
        counts = per_net[owner] = {"shapes": 0, "width": 0, "spacing": 0, "worst": None}
        for number, index, width, tapered, via in net.shapes:
            label = f"via {via}" if via else KIND_NAMES[design.shapes[number].kind[index]]
            layer = layers[number]
            tally = tallies.get(layer)
            if tally is None:
                continue
            shapes = design.shapes[number]
            grid = grids[number]
            rule_width, rule_spacing = required_values(design, design.rules[net.rule], layer)
            tally.nets.add(owner)
            tally.required.add(rule_spacing)
            kind = shapes.kind[index]
            if kind == VIA:
                tally.vias += 1
            elif kind == PATCH:
                tally.patches += 1
            else:
                tally.wires += 1
            if tapered:
                tally.tapered += 1
            if layer in judged:
                counts["shapes"] += 1
            # A patch fills a notch beside wider metal of its own net, so its own size is no width.
            if kind != PATCH and width < rule_width:
                tally.width_misses += 1
                if layer in judged:
                    counts["width"] += 1
                misses.append(("width", layer, net.name, shapes.rect(index), width, rule_width, None, label))
            rect = shapes.rect(index)
            bx1, by1, bx2, by2 = bins_of(rect, radius[number])
            candidates = set()
            for bx in range(bx1, bx2 + 1):
                for by in range(by1, by2 + 1):
                    candidates.update(grid.get((bx, by), ()))
            macros = set()
            for other in candidates:
                if shapes.owner[other] == owner and shapes.kind[other] == CELL_PIN \
                        and gap(*rect, *shapes.rect(other)) == 0:
                    instance, _, cls = design.tags[shapes.tag[other]]
                    if cls == "BLOCK":
                        macros.add(instance)

            # A wire on a macro pin enters the macro's obstruction and lies at the macro's own pin pitch
            # from the next pins, so those are held to the default spacing and counted apart.
            nearest = None
            access = None
            worst_miss = None
            for other in candidates:
                if shapes.owner[other] == owner:
                    continue
                required = rule_spacing
                at_macro = False
                if macros and shapes.kind[other] in (CELL_PIN, OBSTRUCTION) and shapes.tag[other] >= 0 \
                        and design.tags[shapes.tag[other]][0] in macros:
                    if shapes.kind[other] == OBSTRUCTION:
                        continue
                    required = design.tech.layers[layer].spacing
                    at_macro = True
                distance = gap(*rect, shapes.x1[other], shapes.y1[other], shapes.x2[other], shapes.y2[other])
                if at_macro:
                    if access is None or distance < access:
                        access = distance
                elif nearest is None or distance < nearest:
                    nearest = distance
                if distance < required * required:
                    miss = (distance, shapes.kind[other], shapes.x1[other], shapes.y1[other], other, required)
                    if worst_miss is None or miss < worst_miss:
                        worst_miss = miss
            if access is not None:
                tally.access += 1
                access = math.sqrt(access)
                if tally.access_worst is None or access < tally.access_worst:
                    tally.access_worst = access
            if nearest is not None:
                nearest = math.sqrt(nearest)
                if tally.worst is None or nearest < tally.worst:
                    tally.worst = nearest
                if layer in judged and (counts["worst"] is None or nearest < counts["worst"]):
                    counts["worst"] = nearest
            if worst_miss is not None:
                tally.spacing_misses += 1
                if layer in judged:
                    counts["spacing"] += 1
                misses.append(("spacing", layer, net.name, rect, math.sqrt(worst_miss[0]), worst_miss[5],
                               worst_miss[4], label))
    return tallies, misses, per_net, placed


def check_rules(design, judged, factor):
    problems = []
    used = {}
    for owner in design.clock_nets:
        net = design.nets[owner]
        if net.rule is not None:
            used.setdefault(net.rule, []).append(net.name)
    for name in sorted(used, key=bit_order):
        rule = design.rules[name]
        for layer in judged:
            default = design.tech.layers[layer]
            width, spacing = required_values(design, rule, layer)
            if width < default.width:
                problems.append(f"rule {name} gives {layer} width {micron(design, width):.3f} um, "
                                f"below the default {micron(design, default.width):.3f} um")
            if spacing < factor * default.spacing:
                source = "its entry" if layer in rule.layers and "SPACING" in rule.layers[layer] else "no entry"
                problems.append(f"rule {name} ({len(used[name])} nets) gives {layer} spacing "
                                f"{micron(design, spacing):.3f} um ({source}), below {factor:g} x default "
                                f"{micron(design, default.spacing):.3f} um")
    return used, problems


def bit_order(name):
    match = re.fullmatch(r"(.*?)(\d+)", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# REPORT
def format_spacing(design, value):
    return "-" if value is None else f"{micron(design, value):.3f}"


def table(design, tallies, layers, title):
    print(title)
    print(f"  {'layer':<6}{'nets':>6}{'wires':>8}{'vias':>8}{'patches':>9}{'tapered':>9}{'width miss':>12}"
          f"{'spacing miss':>14}{'worst um':>10}{'required um':>13}")
    for layer in layers:
        tally = tallies[layer]
        required = "/".join(f"{micron(design, value):.3f}" for value in sorted(tally.required)) or "-"
        print(f"  {layer:<6}{len(tally.nets):>6}{tally.wires:>8}{tally.vias:>8}{tally.patches:>9}{tally.tapered:>9}"
              f"{tally.width_misses:>12}{tally.spacing_misses:>14}{format_spacing(design, tally.worst):>10}"
              f"{required:>13}")
    for layer in layers:
        tally = tallies[layer]
        if tally.access:
            print(f"  {layer}: {tally.access} clock shapes lie on their own macro pin, held to the default "
                  f"{format_spacing(design, design.tech.layers[layer].spacing)} um from that macro's other pins "
                  f"(nearest {format_spacing(design, tally.access_worst)} um)")


def show_misses(design, misses, title):
    print(title)
    if not misses:
        print("  none")
        return
    ordered = sorted(misses, key=lambda miss: (miss[4] / miss[5], design.layer_index[miss[1]], miss[2]))

    # A via, its patch and the wire at one spot usually miss against the same neighbour, so it is
    # listed once.
    distinct = []
    seen = set()
    for miss in ordered:
        key = (miss[0], miss[1], miss[2], miss[6] if miss[6] is not None else miss[3])
        if key not in seen:
            seen.add(key)
            distinct.append(miss)
    for kind, layer, net, rect, value, required, other, shape in distinct[:MISSES_SHOWN]:
        if kind == "width":
            x, y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
            print(f"  {net} {layer} {shape} at ({micron(design, x):.3f}, {micron(design, y):.3f}): "
                  f"width {micron(design, value):.3f} < {micron(design, required):.3f} um")
            continue
        shapes = design.shapes[design.layer_index[layer]]
        x, y = gap_centre(rect, shapes.rect(other))
        print(f"  {net} {layer} {shape} at ({micron(design, x):.3f}, {micron(design, y):.3f}): "
              f"spacing {micron(design, value):.3f} < {micron(design, required):.3f} um to "
              f"{describe_neighbour(design, shapes, other)}")
    if len(distinct) > MISSES_SHOWN:
        print(f"  and {len(distinct) - MISSES_SHOWN} more places ({len(ordered)} clock shapes in all)")


def neighbour_summary(design, misses):
    kinds = {}
    nets = set()
    for kind, layer, net, _, _, _, other, _ in misses:
        if kind != "spacing":
            continue
        shapes = design.shapes[design.layer_index[layer]]
        key = (layer, KIND_NAMES[shapes.kind[other]])
        kinds[key] = kinds.get(key, 0) + 1
        nets.add(net)
    for (layer, kind), count in sorted(kinds.items(), key=lambda item: (design.layer_index[item[0][0]], -item[1])):
        print(f"  {layer} next to {kind}: {count}")
    if nets:
        print(f"  on {len(nets)} clock nets")


def write_nets_report(design, path, per_net):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as stream:
        stream.write(f"# Written by scripts/clock_rule.py from {design.path}\n")
        stream.write(f"# {'net':<48} {'rule':<20} {'shapes':>7} {'width':>6} {'spacing':>8} {'worst um':>9}\n")
        for owner in sorted(design.clock_nets, key=lambda owner: design.nets[owner].name):
            net = design.nets[owner]
            counts = per_net.get(owner)
            if counts is None:
                stream.write(f"{net.name:<50} {'none':<20} {'-':>7} {'-':>6} {'-':>8} {'-':>9}\n")
                continue
            stream.write(f"{net.name:<50} {net.rule:<20} {counts['shapes']:>7} {counts['width']:>6} "
                         f"{counts['spacing']:>8} {format_spacing(design, counts['worst']):>9}\n")


def def_units(path):
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream):
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return int(words[3])
            if words[:1] in (["COMPONENTS"], ["NETS"]) or number > 10000:
                break
    raise Failure(f"{path} has no UNITS DISTANCE MICRONS line ahead of its sections")


def main():
    parser = argparse.ArgumentParser(description="Non-default rule of every clock net and the width and "
                                                 "spacing that its wires keep, from a routed DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", help="LEF files, the tech LEF first (default: the ASAP7 kit's)")
    parser.add_argument("--rule-layers", default=RULE_LAYERS)
    parser.add_argument("--stub-layers", default=STUB_LAYERS)
    parser.add_argument("--rule-name", help="the rule every clock net must carry (default: any rule)")
    parser.add_argument("--default-rule-nets", action="append", default=[], metavar="PATTERN",
                        help="clock nets (glob) that the flow leaves on the default rule; each pattern must "
                             "match a clock net")
    parser.add_argument("--spacing-factor", type=float, default=SPACING_FACTOR,
                        help="least ratio of the rule's spacing to the default on the rule layers")
    parser.add_argument("--nets-report", help="file for the per-net table")
    options = parser.parse_args()
    started = time.time()

    lefs = options.lef or [str(PLATFORM / name) for name in LEF_FILES]
    for path in [options.def_path] + lefs:
        if not Path(path).is_file():
            raise Failure(f"no file {path}")
    tech = Tech()
    tech.dbu = def_units(options.def_path)
    for path in lefs:
        read_lef(path, tech)
    routing = tech.routing()
    if not routing:
        raise Failure(f"{lefs[0]} defines no routing layer")
    judged = layer_span(options.rule_layers, routing)
    stubs = layer_span(options.stub_layers, routing)
    for layer in judged + stubs:
        if tech.layers[layer].width is None or tech.layers[layer].spacing is None:
            raise Failure(f"layer {layer} has no default width or spacing in {lefs[0]}")
    design = Design(tech, routing[:max(routing.index(layer) for layer in judged + stubs) + 1], options.def_path)
    design.read()
    print(f"Clock rule check of {options.def_path}")
    print(f"Read {sum(design.counts.get(section, 0) for section in ('NETS', 'SPECIALNETS'))} nets, "
          f"{design.counts.get('COMPONENTS', 0)} components in {time.time() - started:.0f} s")

    failures = []
    for section in ("NETS", "COMPONENTS"):
        if section not in design.sections:
            failures.append(f"the DEF has no {section} section")
    if "NONDEFAULTRULES" not in design.sections:
        failures.append("the DEF has no NONDEFAULTRULES section")
    clock_nets = [design.nets[owner] for owner in design.clock_nets]
    if not clock_nets:
        failures.append("no net has USE CLOCK")
    with_rule = [net for net in clock_nets if net.rule is not None]
    default_nets = set()
    for pattern in options.default_rule_nets:
        matched = {net.name for net in clock_nets if fnmatch.fnmatchcase(net.name, pattern)}
        if not matched:
            failures.append(f"--default-rule-nets {pattern} matches no clock net")
        default_nets |= matched
    without_rule = sorted((net.name for net in clock_nets if net.rule is None and net.name not in default_nets),
                          key=bit_order)

    # RULES
    used, problems = check_rules(design, judged, options.spacing_factor)
    print(f"Clock nets: {len(clock_nets)}, with a rule {len(with_rule)}, without {len(without_rule)}, "
          f"on the default rule by the flow's choice {len(default_nets)}")
    if default_nets:
        ruled_defaults = sorted((net.name for net in with_rule if net.name in default_nets), key=bit_order)
        print(f"  default rule by choice ({', '.join(options.default_rule_nets)}): "
              f"{', '.join(sorted(default_nets, key=bit_order)[:NETS_SHOWN])}"
              + (f" and {len(default_nets) - NETS_SHOWN} more" if len(default_nets) > NETS_SHOWN else ""))
        if ruled_defaults:
            failures.append(f"{len(ruled_defaults)} clock nets named for the default rule carry a rule "
                            f"({', '.join(ruled_defaults[:NETS_SHOWN])})")
    for name in sorted(used, key=bit_order)[:NETS_SHOWN]:
        rule = design.rules[name]
        values = ", ".join(f"{layer} {format_spacing(design, rule.layers[layer]['WIDTH'])}/"
                           f"{format_spacing(design, rule.layers[layer].get('SPACING'))}"
                           for layer in rule.layers if layer in design.layer_index)
        print(f"  rule {name}: {len(used[name])} nets, width/spacing um {values or 'no entry on the measured layers'}")
    if len(used) > NETS_SHOWN:
        print(f"  and {len(used) - NETS_SHOWN} more rules")
    if without_rule:
        shown = ", ".join(without_rule[:NETS_SHOWN])
        more = f" and {len(without_rule) - NETS_SHOWN} more" if len(without_rule) > NETS_SHOWN else ""
        print(f"  without a rule: {shown}{more}")
        failures.append(f"{len(without_rule)} clock nets carry no non-default rule")
    if options.rule_name:
        others = [net.name for net in with_rule if net.rule != options.rule_name]
        if others:
            print(f"  not {options.rule_name}: {', '.join(sorted(others, key=bit_order)[:NETS_SHOWN])}"
                  + (f" and {len(others) - NETS_SHOWN} more" if len(others) > NETS_SHOWN else ""))
            failures.append(f"{len(others)} clock nets carry a rule other than {options.rule_name}")
    for problem in problems[:NETS_SHOWN]:
        print(f"  {problem}")
    if len(problems) > NETS_SHOWN:
        print(f"  and {len(problems) - NETS_SHOWN} more rule entries below the factor")
    if problems:
        failures.append(f"{len(problems)} rule entries on {options.rule_layers} are below {options.spacing_factor:g} "
                        f"x the default spacing or below the default width")

    # WIRES
    unrouted = sorted((net.name for net in clock_nets if not net.shapes), key=bit_order)
    if unrouted:
        print(f"  without wiring on {design.layers[0]}-{design.layers[-1]}: {len(unrouted)} "
              f"({', '.join(unrouted[:NETS_SHOWN])})")
    tallies, misses, per_net, placed = measure(design, judged, stubs)
    print(f"Measured the clock nets that carry a rule, with cell and macro geometry from {placed} components "
          f"near them. Spacing is the Euclidean distance between rectangles (edge to edge where they run side by "
          f"side, corner to corner otherwise) to the nearest shape of any other net, pin, obstruction or "
          f"supply wire, looked for out to twice the rule spacing.")
    table(design, tallies, judged, f"Rule layers {options.rule_layers} (judged)")
    table(design, tallies, stubs, f"Pin-access layers {options.stub_layers} (information, measured against "
                                  f"the net's rule entry or the default)")
    judged_misses = [miss for miss in misses if miss[1] in judged]
    stub_misses = [miss for miss in misses if miss[1] in stubs]
    print("A miss is one clock wire, via or patch that is narrower than its rule or nearer to another net "
          "than its rule.")
    show_misses(design, judged_misses, f"Misses on {options.rule_layers}, worst first")
    neighbour_summary(design, judged_misses)
    show_misses(design, stub_misses, f"Misses on {options.stub_layers} (information), worst first")
    neighbour_summary(design, stub_misses)
    width_count = sum(1 for miss in judged_misses if miss[0] == "width")
    spacing_count = len(judged_misses) - width_count
    if width_count:
        failures.append(f"{width_count} clock shapes on {options.rule_layers} are narrower than their rule")
    if spacing_count:
        failures.append(f"{spacing_count} clock shapes on {options.rule_layers} are closer to another net than "
                        f"their rule")
    if options.nets_report:
        write_nets_report(design, options.nets_report, per_net)
        print(f"Per-net table in {options.nets_report}")

    print(f"Done in {time.time() - started:.0f} s")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("CLOCK RULE PASS" if not failures else "CLOCK RULE FAIL")
    return 0 if not failures else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as failure:
        print(f"FAIL: {type(failure).__name__}: {failure}")
        print("CLOCK RULE FAIL")
        sys.exit(1)
