#!/usr/bin/env python3
# DEF comparison by mask layer

import argparse
import collections
import hashlib
import re
import sys
import time

NAME = "compare_def_layers"
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW", "R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90"}
ROUTE_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_STATUS = {"ROUTED", "FIXED", "COVER"}
TOP_STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
                  "HISTORY", "PROPERTY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS",
                    "SCANCHAINS", "GROUPS"}
QUOTED = re.compile(r'"[^"]*"|\S+')
LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|[^\s"#]+')


class DefError(Exception):
    pass


def say(text):
    print(f"{NAME}: {text}", flush=True)


def count(number):
    return f"{number:,}"


class Via:
    def __init__(self, shapes, bottom=None, top=None, pattern=""):
        self.shapes = shapes
        self.bottom = bottom
        self.top = top
        self.pattern = pattern

    def signature(self, layer):
        found = tuple(sorted(self.shapes[layer]))
        return (found, self.pattern) if self.pattern and layer not in (self.bottom, self.top) else found


def generated_shapes(cut_size, spacing, rows_cols, enclosure, offset, origin, layers):
    """Rectangles of a via made by a via rule, in half database units."""
    cut_x, cut_y = cut_size
    space_x, space_y = spacing
    rows, cols = rows_cols
    half_w = (cols * cut_x + (cols - 1) * space_x) // 2
    half_h = (rows * cut_y + (rows - 1) * space_y) // 2
    origin_x, origin_y = origin
    bottom, cut, top = layers
    shapes = {bottom: [], cut: [], top: []}
    for layer, (enc_x, enc_y), (off_x, off_y) in ((bottom, enclosure[:2], offset[:2]), (top, enclosure[2:], offset[2:])):
        shapes[layer].append(("R", "", -half_w - enc_x + off_x + origin_x, -half_h - enc_y + off_y + origin_y,
                              half_w + enc_x + off_x + origin_x, half_h + enc_y + off_y + origin_y))
    for row in range(rows):
        for col in range(cols):
            x = -half_w + col * (cut_x + space_x) + origin_x
            y = -half_h + row * (cut_y + space_y) + origin_y
            shapes[cut].append(("R", "", x, y, x + cut_x, y + cut_y))
    return shapes


def rect_shape(mask, x1, y1, x2, y2):
    return ("R", mask, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# Technology LEF
class Technology:
    def __init__(self, paths, units):
        self.order = {}
        self.kind = {}
        self.vias = {}
        self.units = units
        for path in paths:
            self.read(path)
        self.masks = [name for name in sorted(self.order, key=self.order.get) if self.kind[name] in ("ROUTING", "CUT")]

    # Keep shapes in half database units, so that a centred via of odd size stays whole.
    def scale(self, text):
        return round(float(text) * self.units * 2)

    def read(self, path):
        try:
            with open(path, encoding="latin-1") as stream:
                tokens = [token for token in LEF_TOKEN.findall(stream.read()) if token[0] != "#"]
        except OSError as error:
            raise DefError(f"cannot read LEF {path}: {error}")
        # Take layers and fixed vias, and step over every other block or statement
        at = 0
        while at < len(tokens):
            word = tokens[at]
            if word == "LAYER":
                at = self.read_layer(tokens, at + 1, path)
            elif word == "VIA":
                at = self.read_via(tokens, at + 1, path)
            elif word in ("VIARULE", "MACRO", "SITE", "NONDEFAULTRULE", "ARRAY"):
                at = block_end(tokens, at + 2, tokens[at + 1], path)
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "IRDROP", "NOISETABLE", "CORRECTIONTABLE"):
                at = block_end(tokens, at + 1, word, path)
            elif word == "BEGINEXT":
                at = tokens.index("ENDEXT", at) + 1
            elif word == "END":
                if tokens[at + 1:at + 2] != ["LIBRARY"]:
                    raise DefError(f"{path}: END {tokens[at + 1]} closes nothing that was read")
                break
            elif ";" in tokens[at:]:
                at = tokens.index(";", at) + 1
            else:
                raise DefError(f"{path}: statement {word} has no ';'")

    def read_layer(self, tokens, at, path):
        name = tokens[at]
        end = block_end(tokens, at + 1, name, path)
        body = tokens[at + 1:end - 2]
        if "TYPE" not in body:
            raise DefError(f"{path}: layer {name} has no TYPE")
        self.order.setdefault(name, len(self.order))
        self.kind[name] = body[body.index("TYPE") + 1]
        return end

    def read_via(self, tokens, at, path):
        name = tokens[at]
        end = block_end(tokens, at + 1, name, path)
        body = tokens[at + 1:end - 2]
        if body and body[0].upper() in ("DEFAULT", "GENERATED"):
            body = body[1:]
        shapes, layer, rule = collections.defaultdict(list), None, {}
        for statement in split_statements(body):
            word, values = statement[0], statement[1:]
            mask = ""
            if word in ("RECT", "POLYGON") and values[:1] == ["MASK"]:
                mask, values = values[1], values[2:]
            if word == "LAYER":
                layer = values[0]
            elif word == "RECT":
                shapes[layer].append(rect_shape(mask, *map(self.scale, values)))
            elif word == "POLYGON":
                shapes[layer].append(("P", mask, *map(self.scale, values)))
            elif word in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET", "LAYERS", "PATTERN", "VIARULE"):
                rule[word] = values
            elif word not in ("RESISTANCE", "PROPERTY", "FOREIGN", "TOPOFSTACKONLY"):
                raise DefError(f"{path}: via {name} has the unknown statement {word}")
        if rule:
            shapes = self.from_rule(name, rule, self.scale, lambda text: int(text))
        self.vias[name] = self.finish(name, shapes)
        return end

    def from_rule(self, name, rule, scale, integer):
        for word in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
            if word not in rule:
                raise DefError(f"via {name} has a via rule without {word}")
        return Via(generated_shapes(
            tuple(map(scale, rule["CUTSIZE"])), tuple(map(scale, rule["CUTSPACING"])),
            tuple(map(integer, rule.get("ROWCOL", ["1", "1"]))), tuple(map(scale, rule["ENCLOSURE"])),
            tuple(map(scale, rule.get("OFFSET", ["0"] * 4))), tuple(map(scale, rule.get("ORIGIN", ["0", "0"]))),
            rule["LAYERS"]), rule["LAYERS"][0], rule["LAYERS"][2], " ".join(rule.get("PATTERN", [])))

    # Find the metal layers of a via drawn as shapes
    def finish(self, name, shapes):
        if isinstance(shapes, Via):
            return shapes
        metals = sorted((layer for layer in shapes if self.kind.get(layer) in ("ROUTING", "MASTERSLICE")), key=self.order.get)
        for layer in shapes:
            if layer not in self.kind:
                raise DefError(f"via {name} uses layer {layer}, which the LEF does not define")
        return Via(dict(shapes), metals[0] if metals else None, metals[-1] if metals else None)


def block_end(tokens, at, name, path):
    """Index just past 'END name'."""
    while at < len(tokens) - 1:
        if tokens[at] == "END" and tokens[at + 1] == name:
            return at + 2
        at += 1
    raise DefError(f"{path}: no END {name}")


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise DefError(f"statement without ';': {' '.join(statement[:8])}")


# DEF
class Layout:
    def __init__(self, path, label, technology):
        self.path = path
        self.label = label
        self.technology = technology
        self.units = None
        self.vias = {}
        self.rules = {}
        self.styles = {}
        self.wires = collections.defaultdict(collections.Counter)
        self.placed = collections.defaultdict(collections.Counter)
        self.fill = collections.defaultdict(collections.Counter)
        self.fill_placed = collections.defaultdict(collections.Counter)
        self.nets = {}
        self.line = 0
        self.ended = False

    def read(self):
        started = time.time()
        say(f"{self.label}: reading {self.path}")
        try:
            stream = open(self.path, encoding="latin-1", buffering=1 << 22)
        except OSError as error:
            raise DefError(f"cannot read {self.path}: {error}")
        # Read the sections with wiring, skip the others and check the top-level statements
        with stream:
            self.stream = stream
            pending = []
            for text in stream:
                self.line += 1
                words = text.split()
                if words and words[0].startswith("#"):
                    continue
                if not pending and words:
                    keyword = words[0]
                    if keyword == "END" and words[1:2] == ["DESIGN"]:
                        self.ended = True
                        break
                    if keyword in SKIPPED_SECTIONS:
                        self.skip_until("END", keyword)
                        continue
                    if keyword == "BEGINEXT":
                        self.skip_until("ENDEXT")
                        continue
                    if keyword in ("VIAS", "NONDEFAULTRULES", "STYLES", "SPECIALNETS", "NETS", "FILLS"):
                        self.section(keyword, self.declared(words))
                        continue
                    if keyword not in TOP_STATEMENTS:
                        raise DefError(f"{self.path}:{self.line}: unknown statement {keyword}")
                pending.extend(words)
                if pending and pending[-1] == ";":
                    if pending[0] == "UNITS":
                        self.units = int(pending[3])
                    pending = []
        if not self.ended:
            raise DefError(f"{self.path}: no END DESIGN, so the file is cut short")
        if self.units is None:
            raise DefError(f"{self.path}: no UNITS DISTANCE MICRONS")
        say(f"{self.label}: read in {time.time() - started:.1f} s")

    def declared(self, words):
        if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
            raise DefError(f"{self.path}:{self.line}: cannot read the section header '{' '.join(words)}'")
        return int(words[1])

    def skip_until(self, *words):
        for text in self.stream:
            self.line += 1
            if text.split()[:len(words)] == list(words):
                return
        raise DefError(f"{self.path}: no {' '.join(words)}")

    def statements(self, keyword):
        """(first line, tokens) of each statement up to END keyword."""
        tokens, first = [], None
        for text in self.stream:
            self.line += 1
            # Split quoted strings and drop comments only where a line holds them
            if '"' in text or "#" in text:
                words = QUOTED.findall(text)
                for at, word in enumerate(words):
                    if word.startswith("#"):
                        words = words[:at]
                        break
                if any(word.count('"') % 2 for word in words):
                    raise DefError(f"{self.path}:{self.line}: a quoted string runs past the end of the line")
            else:
                words = text.split()
            if not words:
                continue
            if not tokens and words[0] == "END":
                if words[1:] != [keyword]:
                    raise DefError(f"{self.path}:{self.line}: expected END {keyword}, found '{' '.join(words)}'")
                return
            if first is None:
                first = self.line
            while ";" in words:
                split = words.index(";")
                tokens.extend(words[:split])
                yield first, tokens
                tokens, first, words = [], self.line, words[split + 1:]
            if words:
                tokens.extend(words)
            else:
                first = None
        raise DefError(f"{self.path}: no END {keyword}, so the file is cut short")

    def section(self, keyword, expected):
        started = time.time()
        reader = getattr(self, "read_" + keyword.lower())
        found = 0
        for first, tokens in self.statements(keyword):
            if tokens[0] != "-":
                raise DefError(f"{self.path}:{first}: {keyword} statement does not start with '-'")
            try:
                reader(tokens)
            except DefError as error:
                raise DefError(f"{self.path}:{first}: {error}")
            except (IndexError, ValueError) as error:
                raise DefError(f"{self.path}:{first}: cannot read this {keyword} statement ({error}): "
                               f"{' '.join(tokens[:12])}")
            found += 1
            if keyword == "NETS" and found % 20000 == 0:
                say(f"{self.label}: NETS {count(found)} of {count(expected)}")
        # Check the count against the header, which also catches a section cut short
        if found != expected:
            raise DefError(f"{self.path}: {keyword} declares {expected} statements and holds {found}")
        say(f"{self.label}: {keyword} {count(found)} read in {time.time() - started:.1f} s")

    # VIAS
    def read_vias(self, tokens):
        name, at, rule, shapes = tokens[1], 2, {}, collections.defaultdict(list)
        while at < len(tokens):
            if tokens[at] != "+":
                raise DefError(f"via {name}: expected '+', found '{tokens[at]}'")
            word = tokens[at + 1]
            if word in ("RECT", "POLYGON"):
                layer, at, mask = tokens[at + 2], at + 3, ""
                if tokens[at:at + 2] == ["+", "MASK"]:
                    mask, at = tokens[at + 2], at + 3
                points, at = read_points(tokens, at)
                doubled = [(2 * x, 2 * y) for x, y in points]
                if word == "RECT":
                    if len(points) != 2:
                        raise DefError(f"via {name}: a RECT needs two points")
                    shapes[layer].append(rect_shape(mask, *doubled[0], *doubled[1]))
                else:
                    shapes[layer].append(("P", mask, *(value for point in doubled for value in point)))
            elif word in ("VIARULE", "PATTERN"):
                rule[word], at = [tokens[at + 2]], at + 3
            elif word in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                rule[word], at = tokens[at + 2:at + 4], at + 4
            elif word == "LAYERS":
                rule[word], at = tokens[at + 2:at + 5], at + 5
            elif word in ("ENCLOSURE", "OFFSET"):
                rule[word], at = tokens[at + 2:at + 6], at + 6
            else:
                raise DefError(f"via {name}: unknown attribute + {word}")
        if rule:
            via = self.technology.from_rule(name, rule, lambda text: 2 * int(text), int)
        else:
            via = self.technology.finish(name, shapes)
        self.vias[name] = via

    # NONDEFAULTRULES
    def read_nondefaultrules(self, tokens):
        name, at, layers = tokens[1], 2, {}
        while at < len(tokens):
            if tokens[at] != "+":
                raise DefError(f"rule {name}: expected '+', found '{tokens[at]}'")
            word = tokens[at + 1]
            if word == "HARDSPACING":
                at += 2
            elif word == "LAYER":
                layer, at, values = tokens[at + 2], at + 3, {}
                while at < len(tokens) and tokens[at] in ("WIDTH", "DIAGWIDTH", "SPACING", "WIREEXT"):
                    values[tokens[at]], at = int(tokens[at + 1]), at + 2
                if "WIDTH" not in values:
                    raise DefError(f"rule {name}: layer {layer} has no WIDTH")
                layers[layer] = f"{name}:w{values['WIDTH']}:e{values.get('WIREEXT', '')}:d{values.get('DIAGWIDTH', '')}"
            elif word in ("VIA", "VIARULE"):
                at += 3
            elif word == "MINCUTS":
                at += 4
            elif word == "PROPERTY":
                at = next_plus(tokens, at + 2)
            else:
                raise DefError(f"rule {name}: unknown attribute + {word}")
        self.rules[name] = layers

    # STYLES
    def read_styles(self, tokens):
        if tokens[1] != "STYLE":
            raise DefError("expected '- STYLE number'")
        points, at = read_points(tokens, 3)
        if at != len(tokens):
            raise DefError(f"style {tokens[2]}: unexpected '{tokens[at]}'")
        self.styles[tokens[2]] = ";".join(f"{x},{y}" for x, y in points)

    # Name a wire's width by its rule's values, so that a changed rule counts as changed wires
    def width_key(self, rule, layer):
        if rule is None:
            return "default"
        if rule not in self.rules:
            raise DefError(f"nondefault rule {rule} is not in the NONDEFAULTRULES section")
        return self.rules[rule].get(layer, "default")

    def style_key(self, style):
        if style is None:
            return "-"
        if style not in self.styles:
            raise DefError(f"style {style} is not in the STYLES section")
        return "s" + self.styles[style]

    def via(self, name):
        found = self.vias.get(name) or self.technology.vias.get(name)
        if found is None:
            raise DefError(f"via {name} is neither in the VIAS section nor in the LEF")
        return found

    # Routing points
    def route(self, tokens, at, layer, width, style, special, shapes):
        """Record the shapes of one path of routing points; return the index after it."""
        previous, mask, virtual = None, "", False
        end = len(tokens)
        while at < end:
            word = tokens[at]
            if word == "(":
                x, y = tokens[at + 1], tokens[at + 2]
                if tokens[at + 3] == ")":
                    extension, at = -1, at + 4
                elif tokens[at + 4] == ")":
                    extension, at = int(tokens[at + 3]), at + 5
                else:
                    raise DefError(f"cannot read the point at '{' '.join(tokens[at:at + 5])}'")
                if previous is None and "*" in (x, y):
                    raise DefError("a path starts with '*'")
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                point = (x, y, extension)
                # Record the segment from the previous point, with its ends in a fixed order
                if previous is not None and not virtual:
                    if layer is None:
                        raise DefError("a wire follows a via that does not end on the path's layer")
                    first, second = sorted((previous, point))
                    key = f"{width} {style} {mask} {first[0]} {first[1]} {first[2]} {second[0]} {second[1]} {second[2]}"
                    wires = self.wires[layer]
                    wires[key] = wires.get(key, 0) + 1
                    shapes.append((layer, key))
                previous, mask, virtual = point, "", False
            elif word == "MASK":
                mask, at = tokens[at + 1], at + 2
            elif word == "VIRTUAL" and not special:
                virtual, at = True, at + 1
            # Place a patch relative to the last point
            elif word == "RECT" and not special:
                if previous is None or tokens[at + 1] != "(" or tokens[at + 6] != ")":
                    raise DefError("cannot read a RECT of a path")
                x, y = previous[0], previous[1]
                dx1, dy1, dx2, dy2 = map(int, tokens[at + 2:at + 6])
                key = "R {} {} {} {} {}".format(mask, *rect_shape("", x + dx1, y + dy1, x + dx2, y + dy2)[2:])
                if layer is None:
                    raise DefError("a RECT follows a via that does not end on the path's layer")
                self.wires[layer][key] += 1
                shapes.append((layer, key))
                mask, at = "", at + 7
            elif word in ("NEW", "+"):
                break
            elif word in ("VIRTUAL", "RECT"):
                raise DefError(f"{word} is not allowed in a special wire")
            # Take any other word as a via, which ends the wire on its other metal layer
            else:
                if previous is None:
                    raise DefError(f"via {word} comes before any point of its path")
                via, at = self.via(word), at + 1
                orient = "N"
                if at < end and tokens[at] in ORIENTS:
                    orient, at = tokens[at], at + 1
                array = ""
                if special and at < end and tokens[at] == "DO":
                    if tokens[at + 2] != "BY" or tokens[at + 4] != "STEP":
                        raise DefError(f"cannot read the via array after {word}")
                    array, at = " ".join(tokens[at:at + 7]), at + 7
                key = f"{previous[0]} {previous[1]} {orient} {mask} {array}"
                placed = self.placed[word]
                placed[key] = placed.get(key, 0) + 1
                shapes.append((word, key))
                layer = via.top if layer == via.bottom else via.bottom if layer == via.top else None
                mask = ""
        return at

    # NETS
    def read_nets(self, tokens):
        name = tokens[1]
        at = skip_connections(tokens, 2)
        # Find the net's rule first, since the writer may put it after the wiring
        shapes, rule = [], None
        if "NONDEFAULTRULE" in tokens:
            rule = tokens[tokens.index("NONDEFAULTRULE", at) + 1]
        while at < len(tokens):
            if tokens[at] != "+":
                raise DefError(f"net {name}: expected '+', found '{tokens[at]}'")
            word = tokens[at + 1]
            if word in ROUTE_STATUS:
                at += 2
                while True:
                    layer, at, path_rule, style = tokens[at], at + 1, rule, None
                    if tokens[at] == "TAPER":
                        path_rule, at = None, at + 1
                    elif tokens[at] == "TAPERRULE":
                        path_rule, at = tokens[at + 1], at + 2
                    if tokens[at] == "STYLE":
                        style, at = tokens[at + 1], at + 2
                    self.check_layer(layer)
                    at = self.route(tokens, at, layer, self.width_key(path_rule, layer), self.style_key(style), False, shapes)
                    if at < len(tokens) and tokens[at] == "NEW":
                        at += 1
                        continue
                    break
            elif word in ("USE", "SOURCE", "PATTERN", "ORIGINAL", "NONDEFAULTRULE", "SHIELDNET", "XTALK", "ESTCAP",
                          "WEIGHT", "FREQUENCY"):
                at += 3
            elif word == "FIXEDBUMP":
                at += 2
            elif word == "PROPERTY":
                at = next_plus(tokens, at + 2)
            else:
                raise DefError(f"net {name}: unknown or unsupported attribute + {word}")
        self.nets["NETS", name] = digest(shapes)

    # SPECIALNETS
    def read_specialnets(self, tokens):
        name = tokens[1]
        at = skip_connections(tokens, 2)
        shapes = []
        while at < len(tokens):
            if tokens[at] != "+":
                raise DefError(f"special net {name}: expected '+', found '{tokens[at]}'")
            word = tokens[at + 1]
            if word in SPECIAL_STATUS or word == "SHIELD":
                at += 3 if word == "SHIELD" else 2
                while True:
                    layer, width, at, style = tokens[at], int(tokens[at + 1]), at + 2, None
                    while tokens[at:at + 1] == ["+"] and tokens[at + 1] in ("SHAPE", "STYLE"):
                        if tokens[at + 1] == "STYLE":
                            style = tokens[at + 2]
                        at += 3
                    self.check_layer(layer)
                    at = self.route(tokens, at, layer, f"w{width}", self.style_key(style), True, shapes)
                    if at < len(tokens) and tokens[at] == "NEW":
                        at += 1
                        continue
                    break
            elif word in ("RECT", "POLYGON"):
                layer, at, mask = tokens[at + 2], at + 3, ""
                if tokens[at:at + 2] == ["+", "MASK"]:
                    mask, at = tokens[at + 2], at + 3
                self.check_layer(layer)
                points, at = read_points(tokens, at)
                key = self.figure(word, mask, points)
                self.wires[layer][key] += 1
                shapes.append((layer, key))
            elif word == "VIA":
                via_name, at, mask, orient = tokens[at + 2], at + 3, "", "N"
                self.via(via_name)
                if tokens[at:at + 2] == ["+", "MASK"]:
                    mask, at = tokens[at + 2], at + 3
                if tokens[at] in ORIENTS:
                    orient, at = tokens[at], at + 1
                points, at = read_points(tokens, at)
                for x, y in points:
                    key = f"{x} {y} {orient} {mask} "
                    self.placed[via_name][key] += 1
                    shapes.append((via_name, key))
            elif word in ("USE", "SOURCE", "PATTERN", "ORIGINAL", "VOLTAGE", "ESTCAP", "WEIGHT"):
                at += 3
            elif word == "FIXEDBUMP":
                at += 2
            elif word == "WIDTH":
                at += 4
            elif word == "SPACING":
                at += 7 if tokens[at + 4:at + 5] == ["RANGE"] else 4
            elif word == "PROPERTY":
                at = next_plus(tokens, at + 2)
            else:
                raise DefError(f"special net {name}: unknown attribute + {word}")
        self.nets["SPECIALNETS", name] = digest(shapes)

    # FILLS
    def read_fills(self, tokens):
        if tokens[1] == "LAYER":
            layer, at, mask = tokens[2], 3, ""
            self.check_layer(layer)
            while tokens[at:at + 1] == ["+"]:
                if tokens[at + 1] == "MASK":
                    mask, at = tokens[at + 2], at + 3
                elif tokens[at + 1] == "OPC":
                    at += 2
                else:
                    raise DefError(f"fill: unknown attribute + {tokens[at + 1]}")
            while at < len(tokens):
                word = tokens[at]
                if word not in ("RECT", "POLYGON"):
                    raise DefError(f"fill: expected RECT or POLYGON, found '{word}'")
                points, at = read_points(tokens, at + 1)
                self.fill[layer][self.figure(word, mask, points)] += 1
        elif tokens[1] == "VIA":
            via_name, at, mask = tokens[2], 3, ""
            self.via(via_name)
            while tokens[at:at + 1] == ["+"]:
                if tokens[at + 1] == "MASK":
                    mask, at = tokens[at + 2], at + 3
                elif tokens[at + 1] == "OPC":
                    at += 2
                else:
                    raise DefError(f"fill: unknown attribute + {tokens[at + 1]}")
            points, at = read_points(tokens, at)
            if at != len(tokens) or not points:
                raise DefError(f"fill via {via_name}: cannot read its points")
            for x, y in points:
                self.fill_placed[via_name][f"{x} {y} N {mask} "] += 1
        else:
            raise DefError(f"fill: expected LAYER or VIA, found '{tokens[1]}'")

    def figure(self, word, mask, points):
        if word == "RECT":
            if len(points) != 2:
                raise DefError("a RECT needs two points")
            return "R {} {} {} {} {}".format(mask, *rect_shape("", *points[0], *points[1])[2:])
        if len(points) < 3:
            raise DefError("a POLYGON needs three points or more")
        return f"P {mask} " + " ".join(f"{x} {y}" for x, y in points)

    def check_layer(self, layer):
        if layer not in self.technology.kind:
            raise DefError(f"layer {layer} is not in the LEF")


def units_of(path):
    try:
        with open(path, encoding="latin-1") as stream:
            for text in stream:
                words = text.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    return int(words[3])
                if words and words[0] in ("VIAS", "COMPONENTS", "NETS", "SPECIALNETS"):
                    break
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    raise DefError(f"{path}: no UNITS DISTANCE MICRONS before the first section")


def read_points(tokens, at):
    """Points ( x y ) from at, with '*' for the previous value; the index after them."""
    points = []
    while at < len(tokens) and tokens[at] == "(":
        if tokens[at + 3] != ")":
            raise DefError(f"cannot read the point at '{' '.join(tokens[at:at + 4])}'")
        x, y = tokens[at + 1], tokens[at + 2]
        if points:
            x = points[-1][0] if x == "*" else int(x)
            y = points[-1][1] if y == "*" else int(y)
        else:
            x, y = int(x), int(y)
        points.append((x, y))
        at += 4
    return points, at


def skip_connections(tokens, at):
    while at < len(tokens) and tokens[at] in ("(", "MUSTJOIN"):
        if tokens[at] == "MUSTJOIN":
            at += 1
        at = tokens.index(")", at) + 1
    return at


def next_plus(tokens, at):
    while at < len(tokens) and tokens[at] != "+":
        at += 1
    return at


def digest(shapes):
    shapes.sort()
    return hashlib.blake2b("\n".join(f"{a} {b}" for a, b in shapes).encode(), digest_size=16).digest()


# Comparison
def via_counters(layout, placements, layer, signatures, names, signature_of):
    """{signature number: Counter of placements} of every via with a shape on layer."""
    found = collections.defaultdict(collections.Counter)
    for name, placed in placements.items():
        via = layout.via(name)
        if layer not in via.shapes:
            continue
        signature = signatures.setdefault((layer, via.signature(layer)), len(signatures))
        names.setdefault(signature, name)
        signature_of[name] = signature
        found[signature].update(placed)
    return found


def describe_wire(layer, key):
    words = key.split()
    if words[0] in ("R", "P"):
        masked = len(words) % 2 == 0
        mask = f" mask {words[1]}" if masked else ""
        points = words[2:] if masked else words[1:]
        kind = "rect" if words[0] == "R" else "polygon"
        return f"{layer} {kind}{mask} " + " ".join(f"( {points[k]} {points[k + 1]} )" for k in range(0, len(points) - 1, 2))
    width, style, rest = words[0], words[1], words[2:]
    mask = ""
    if len(rest) == 7:
        mask, rest = f" mask {rest[0]}", rest[1:]
    ends = [f"( {rest[k]} {rest[k + 1]}" + (f" {rest[k + 2]} )" if rest[k + 2] != "-1" else " )") for k in (0, 3)]
    shown_style = "" if style == "-" else f" style {style[1:]}"
    return f"{layer} wire {width}{shown_style}{mask} {ends[0]} {ends[1]}"


def describe_via(name, key):
    words = key.split()
    extra = " ".join(words[2:])
    return f"via {name} at ( {words[0]} {words[1]} ) {extra}".rstrip()


def compare(start, final, technology, held, examples):
    signatures, names = {}, {}
    rows, changed, details = [], [], {}
    for layer in technology.masks:
        # Count and compare each kind of shape on the mask
        figures, shown, redefined = {}, [], set()
        total_removed = total_added = 0
        for kind in ("wires", "vias", "fill", "fill vias"):
            sides = []
            for layout in (start, final):
                signature_of = {}
                if kind == "wires":
                    sides.append(({0: layout.wires.get(layer, collections.Counter())}, signature_of))
                elif kind == "fill":
                    sides.append(({0: layout.fill.get(layer, collections.Counter())}, signature_of))
                else:
                    placements = layout.placed if kind == "vias" else layout.fill_placed
                    sides.append((via_counters(layout, placements, layer, signatures, names, signature_of), signature_of))
            (before, old_signatures), (after, new_signatures) = sides
            # Note vias whose own shape on this mask differs between the layouts
            redefined |= {name for name in old_signatures.keys() & new_signatures.keys()
                          if old_signatures[name] != new_signatures[name]}
            figures[kind] = [sum(sum(c.values()) for c in before.values()), sum(sum(c.values()) for c in after.values())]
            for group in before.keys() | after.keys():
                old, new = before.get(group, collections.Counter()), after.get(group, collections.Counter())
                removed, added = old - new, new - old
                total_removed += sum(removed.values())
                total_added += sum(added.values())
                if layer in held:
                    for sign, shapes in (("removed", removed), ("added", added)):
                        for key in list(shapes)[:examples]:
                            text = describe_wire(layer, key) if kind in ("wires", "fill") else describe_via(names[group], key)
                            shown.append(f"{sign} {text}" + (" (fill)" if kind.startswith("fill") else ""))
        verdict = "changed" if total_removed or total_added else "unchanged"
        if verdict == "changed":
            changed.append(layer)
            details[layer] = [f"via {name} has another shape on {layer} in the final" for name in sorted(redefined)]
            details[layer] += shown[:2 * examples]
        rows.append((layer, *figures["wires"], *figures["vias"], figures["fill"][0] + figures["fill vias"][0],
                     figures["fill"][1] + figures["fill vias"][1], total_removed, total_added, verdict))
    return rows, changed, details


def compare_nets(start, final):
    both = start.nets.keys() & final.nets.keys()
    differ = sorted(name for name in both if start.nets[name] != final.nets[name])
    only_start = sorted(start.nets.keys() - final.nets.keys())
    only_final = sorted(final.nets.keys() - start.nets.keys())
    return len(both), differ, only_start, only_final


def net_names(names, most=5):
    shown = ", ".join(f"{name}" if section == "NETS" else f"{name} (special)" for section, name in names[:most])
    return shown + (f" and {len(names) - most} more" if len(names) > most else "")


def main():
    parser = argparse.ArgumentParser(description="Compare two DEF layouts mask by mask.")
    parser.add_argument("start", help="DEF of the layout as built")
    parser.add_argument("final", help="DEF of the changed layout")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF that names the layers and the fixed vias (repeatable)")
    parser.add_argument("--hold", default="", help="masks that must not change, such as M6,M7,V5")
    parser.add_argument("--examples", type=int, default=3, help="shapes shown for each held mask that changed")
    args = parser.parse_args()

    # Read both layouts
    started = time.time()
    try:
        technology = Technology(args.lef, units_of(args.start))
        held = [name for name in args.hold.split(",") if name]
        for name in held:
            if name not in technology.masks:
                raise DefError(f"--hold names {name}, which is no routing or cut layer of the LEF "
                               f"({' '.join(technology.masks)})")
        layouts = []
        for label, path in (("start", args.start), ("final", args.final)):
            layout = Layout(path, label, technology)
            layout.read()
            layouts.append(layout)
        start, final = layouts
        if start.units != final.units:
            raise DefError(f"the DEFs have different units ({start.units} and {final.units} per micron)")
        rows, changed, details = compare(start, final, technology, set(held), args.examples)
        nets_compared, nets_differ, only_start, only_final = compare_nets(start, final)
    except DefError as error:
        say(f"ERROR {error}")
        say("FAIL the layouts could not be compared")
        return 2

    # Report by mask, then by net
    header = ("mask", "wires start", "final", "vias start", "final", "fill start", "final", "removed", "added", "verdict")
    widths = (6, 12, 10, 11, 10, 11, 8, 9, 9, 10)
    say("  ".join(title.rjust(width) if at else title.ljust(width) for at, (title, width) in enumerate(zip(header, widths))))
    for row in rows:
        cells = [row[0].ljust(widths[0])] + [count(value).rjust(width) for value, width in zip(row[1:-1], widths[1:-1])]
        say("  ".join(cells + [row[-1].rjust(widths[-1])]))
    say(f"nets: {count(nets_compared)} in both, {count(len(nets_differ))} with other shapes, "
        f"{count(len(only_start))} only in the start, {count(len(only_final))} only in the final")
    for title, names in (("nets with other shapes", nets_differ), ("only in the start", only_start),
                         ("only in the final", only_final)):
        if names:
            say(f"{title}: {net_names(names)}")
    say("masks changed: " + (" ".join(changed) if changed else "none"))

    # Judge the held masks
    broken = [layer for layer in held if layer in changed]
    if held:
        kept = [layer for layer in held if layer not in changed]
        if kept:
            say("held masks unchanged: " + " ".join(kept))
        for layer in broken:
            row = next(row for row in rows if row[0] == layer)
            say(f"held mask {layer} changed: {count(row[-3])} shapes removed, {count(row[-2])} added")
            for line in details[layer]:
                say(f"  {line}")
    say(f"compared in {time.time() - started:.1f} s")
    if broken:
        say("FAIL held masks changed: " + " ".join(broken))
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (MemoryError, RecursionError, KeyError, IndexError, TypeError, ValueError, AttributeError) as error:
        say(f"ERROR {type(error).__name__}: {error}")
        say("FAIL the comparison stopped")
        sys.exit(2)
