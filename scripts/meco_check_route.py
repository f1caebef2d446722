#!/usr/bin/env python3
# Checks of a metal-only reroute

import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from meco_hold_nets import (WIRING_KINDS, DefError, DefFile, Net, Technology, read_names,  # noqa: E402
                            shape_layers, wiring_shapes)

failures = []


def note(text):
    print(f"meco_check: {text}", flush=True)


def fail(text):
    failures.append(text)
    print(f"meco_check: FAIL {text}", flush=True)


# Special wiring, read as the database reads it

def special_path(tokens, index, net_name, shapes):
    layer = tokens[index]
    width = int(tokens[index + 1])
    index += 2
    while tokens[index] == "+" and tokens[index + 1] == "SHAPE":
        index += 3
    if tokens[index] == "+" and tokens[index + 1] in ("STYLE", "MASK"):
        raise DefError(f"special net {net_name}: + {tokens[index + 1]} is not handled")
    last = None
    while tokens[index] not in ("NEW", "+", ";"):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            point = (x, y, int(values[2]) if len(values) == 3 else None)
            if last is not None and (x, y) != last[:2]:
                shapes.append(("M", layer) + flush_rect(last, point, width))
            last = point
            index = close + 1
        elif token in ("MASK", "DO"):
            raise DefError(f"special net {net_name}: {token} is not handled")
        else:
            shapes.append(("V", token, last[0], last[1]))
            index += 1
    return index


def flush_rect(start, end, width):
    half = width // 2
    (x0, y0, ext0), (x1, y1, ext1) = start, end
    ext0 = ext0 or 0
    ext1 = ext1 or 0
    if y0 == y1:
        if x0 < x1:
            return (x0 - ext0, y0 - half, x1 + ext1, y0 + half)
        return (x1 - ext1, y0 - half, x0 + ext0, y0 + half)
    if y0 < y1:
        return (x0 - half, y0 - ext0, x0 + half, y1 + ext1)
    return (x0 - half, y1 - ext1, x0 + half, y0 + ext0)


def special_shapes(tokens):
    name = tokens[1]
    shapes = []
    index = 2
    while tokens[index] == "(":
        index = tokens.index(")", index) + 1
    while tokens[index] != ";":
        if tokens[index] == "NEW":
            index = special_path(tokens, index + 1, name, shapes)
        elif tokens[index] == "+":
            key = tokens[index + 1]
            if key in WIRING_KINDS:
                index = special_path(tokens, index + 2, name, shapes)
            elif key == "RECT":
                layer = tokens[index + 2]
                if tokens[index + 3] != "(":
                    raise DefError(f"special net {name}: + RECT {layer} {tokens[index + 3]} is not handled")
                x0, y0 = int(tokens[index + 4]), int(tokens[index + 5])
                x1, y1 = int(tokens[index + 8]), int(tokens[index + 9])
                shapes.append(("M", layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                index += 11
            elif key in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE"):
                index += 3
            else:
                raise DefError(f"special net {name}: + {key} is not handled")
        else:
            raise DefError(f"special net {name}: unexpected '{tokens[index]}'")
    return shapes


def regular_keys(net, technology, rules):
    keys = []
    for _, family, layer, data, extra in wiring_shapes(net, technology, rules):
        if family == "via":
            keys.append(("V", extra, data[0], data[1]))
        else:
            keys.append(("M", layer) + tuple(data))
    return keys


def design_geometry(design, technology):
    """Shapes of every net, regular or special, by net name."""
    rules = design.rules()
    technology.add_def_vias([tokens for _, _, tokens in design.statements("VIAS")])
    geometry = {}
    for _, _, tokens in design.statements("SPECIALNETS"):
        geometry[tokens[1]] = Counter(special_shapes(tokens))
    for _, _, tokens in design.statements("NETS"):
        net = Net(tokens)
        if net.name in geometry:
            raise DefError(f"{design.path}: net {net.name} is both special and regular")
        geometry[net.name] = Counter(regular_keys(net, technology, rules))
    return geometry


def layer_counts(shapes, technology):
    counts = Counter()
    for key, number in shapes.items():
        counts[technology.via_cut(key[1]) if key[0] == "V" else key[1]] += number
    return counts


def print_table(title, before, after, technology):
    layers = sorted(set(before) | set(after), key=technology.level)
    print(f"{title:<8} {'before':>10} {'after':>10}")
    for layer in layers:
        print(f"{layer:<8} {before[layer]:>10} {after[layer]:>10}")


def held(arguments):
    technology = None
    geometry = []
    for path in (arguments.before, arguments.after):
        design = DefFile(path)
        if technology is None:
            technology = Technology(arguments.tech_lef, design.units)
        geometry.append(design_geometry(design, technology))
        note(f"read {len(geometry[-1])} nets from {path}")
    before, after = geometry
    listed = set(read_names(arguments.nets))

    # Compare every net that is not listed, shape for shape
    names = sorted(set(before) - listed)
    missing = [name for name in names if name not in after]
    if missing:
        fail(f"{len(missing)} held nets are missing after routing, e.g. {missing[0]}")
    changed = [name for name in names if name in after and before[name] != after[name]]
    for name in changed[:10]:
        lost = before[name] - after[name]
        gained = after[name] - before[name]
        note(f"{name}: {sum(lost.values())} shapes lost, e.g. {next(iter(lost), None)}, "
             f"{sum(gained.values())} gained, e.g. {next(iter(gained), None)}")
    if changed:
        fail(f"{len(changed)} held nets changed")
    totals = [Counter(), Counter()]
    for name in names:
        totals[0].update(layer_counts(before[name], technology))
        totals[1].update(layer_counts(after.get(name, Counter()), technology))
    print_table("held", totals[0], totals[1], technology)
    note(f"{len(names) - len(changed) - len(missing)} of {len(names)} held nets are unchanged")


# Pins of the cells and of the block

class Library:
    def __init__(self, paths, units):
        self.macros = {}
        for path in paths:
            self.read(Path(path), units)

    def read(self, path, units):
        macro = pin = layer = None
        for raw in path.read_text().splitlines():
            words = raw.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": (0, 0), "pins": {}}
                self.macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "PIN":
                pin = macro["pins"].setdefault(words[1], [])
            elif words[0] == "OBS" or (words[0] == "END" and len(words) == 2):
                pin = None
            elif pin is None:
                continue
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                pin.append((layer, [round(float(value) * units) for value in words[1:5]]))
            elif words[0] in ("POLYGON", "VIA"):
                raise DefError(f"{path}: pin {words[0]} shapes are not handled")


def orient_point(x, y, orient, width, height):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def place_rect(rect, origin, orient, width, height):
    x0, y0 = orient_point(rect[0], rect[1], orient, width, height)
    x1, y1 = orient_point(rect[2], rect[3], orient, width, height)
    return (origin[0] + min(x0, x1), origin[1] + min(y0, y1), origin[0] + max(x0, x1), origin[1] + max(y0, y1))


def placements(design):
    found = {}
    for _, _, tokens in design.statements("COMPONENTS"):
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                found[tokens[1]] = (tokens[2], (int(tokens[index + 2]), int(tokens[index + 3])), tokens[index + 5])
    return found


def block_pins(design):
    found = {}
    for _, _, tokens in design.statements("PINS"):
        shapes = []
        origin = orient = None
        if tokens.count("PLACED") + tokens.count("FIXED") + tokens.count("COVER") > 1:
            raise DefError(f"block pin {tokens[1]}: pins of several ports are not handled")
        for index, token in enumerate(tokens):
            if token == "LAYER" and tokens[index - 1] == "+":
                values = [int(tokens[index + offset]) for offset in (3, 4, 7, 8)]
                shapes.append((tokens[index + 1], values))
            elif token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                origin = (int(tokens[index + 2]), int(tokens[index + 3]))
                orient = tokens[index + 5]
        if origin is not None:
            # A block pin turns about its own origin, so the offset of the box is nil
            found[tokens[1]] = [(layer, place_rect(rect, origin, orient, 0, 0)) for layer, rect in shapes]
    return found


def lef_via_shapes(path, units):
    vias = {}
    name = layer = None
    for raw in Path(path).read_text().splitlines():
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) >= 2:
            name, layer = words[1], None
            vias[name] = []
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            values = [round(float(value) * units) for value in words[1:5]]
            vias[name].append((layer, values))
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    return vias


def def_via_shapes(design):
    vias = {}
    for _, _, tokens in design.statements("VIAS"):
        shapes = []
        if "VIARULE" in tokens:
            keys = {}
            for key, count in (("CUTSIZE", 2), ("LAYERS", 3), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2)):
                if key in tokens:
                    start = tokens.index(key) + 1
                    keys[key] = tokens[start:start + count]
            if "ORIGIN" in tokens or "OFFSET" in tokens or "PATTERN" in tokens:
                raise DefError(f"via {tokens[1]}: ORIGIN, OFFSET and PATTERN are not handled")
            cut_x, cut_y = (int(value) for value in keys["CUTSIZE"])
            space_x, space_y = (int(value) for value in keys["CUTSPACING"])
            rows, columns = (int(value) for value in keys.get("ROWCOL", ["1", "1"]))
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in keys["ENCLOSURE"])
            half_x = (columns * cut_x + (columns - 1) * space_x) // 2
            half_y = (rows * cut_y + (rows - 1) * space_y) // 2
            bottom, _, top = keys["LAYERS"]
            shapes.append((bottom, [-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y]))
            shapes.append((top, [-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y]))
        else:
            for index, token in enumerate(tokens):
                if token == "RECT" and tokens[index - 1] == "+":
                    values = [int(tokens[index + offset]) for offset in (3, 4, 7, 8)]
                    shapes.append((tokens[index + 1], values))
        vias[tokens[1]] = shapes
    return vias


class Groups:
    def __init__(self, count):
        self.parent = list(range(count))

    def find(self, item):
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def metal_shapes(net, technology, rules, tech_vias, def_vias):
    """Metal rectangles of a net's wiring, one item for each wire, patch or via."""
    items = []
    for _, family, layer, data, extra in wiring_shapes(net, technology, rules):
        if family == "via":
            shapes = [(via_layer, (data[0] + rect[0], data[1] + rect[1], data[0] + rect[2], data[1] + rect[3]))
                      for via_layer, rect in def_vias.get(extra, tech_vias.get(extra, []))
                      if technology.kind.get(via_layer) == "ROUTING"]
            items.append((f"{extra} at {data}", shapes))
        else:
            items.append((f"{layer} {data}", [(layer, data)]))
    return items


def rule_spacing(design, listed, technology, rules, tech_vias, def_vias):
    """Places where a listed net comes closer to a net of a non-default rule than the rule's spacing."""
    spacing = {}
    for _, _, tokens in design.statements("NONDEFAULTRULES"):
        for index, token in enumerate(tokens):
            if token == "SPACING" and tokens[index - 4] == "LAYER":
                spacing[(tokens[1], tokens[index - 3])] = int(tokens[index + 1])
    ours = []
    theirs = []
    for _, _, tokens in design.statements("NETS"):
        if tokens[1] in listed:
            net = Net(tokens)
            ours.extend((net.name, layer, rect) for _, shapes in metal_shapes(net, technology, rules, tech_vias, def_vias)
                        for layer, rect in shapes)
        elif "NONDEFAULTRULE" in tokens:
            net = Net(tokens)
            theirs.extend((net.name, layer, rect, spacing.get((net.rule, layer), 0))
                          for _, shapes in metal_shapes(net, technology, rules, tech_vias, def_vias)
                          for layer, rect in shapes)
    close = []
    for name, layer, rect in ours:
        for other, other_layer, other_rect, gap in theirs:
            if layer != other_layer or not gap:
                continue
            dx = max(other_rect[0] - rect[2], rect[0] - other_rect[2], 0)
            dy = max(other_rect[1] - rect[3], rect[1] - other_rect[3], 0)
            distance = (dx * dx + dy * dy) ** 0.5
            if distance < gap:
                close.append((distance, gap, layer, name, other))
    return sorted(set(close))


def connected(net, technology, rules, library, cells, pins, tech_vias, def_vias):
    """Pieces of a net that its wiring does not join to its first pin."""
    items = []
    terminals = []
    for instance, pin, *_ in net.connections:
        if instance == "PIN":
            shapes = pins.get(pin)
        else:
            master, origin, orient = cells[instance]
            width, height = library.macros[master]["size"]
            shapes = [(layer, place_rect(rect, origin, orient, width, height))
                      for layer, rect in library.macros[master]["pins"].get(pin, [])]
        if not shapes:
            raise DefError(f"net {net.name}: no shapes for pin {instance} {pin}")
        terminals.append(len(items))
        items.append((f"{instance}/{pin}", shapes))
    items.extend(metal_shapes(net, technology, rules, tech_vias, def_vias))
    groups = Groups(len(items))
    for first in range(len(items)):
        for second in range(first + 1, len(items)):
            if any(layer_a == layer_b and touches(rect_a, rect_b)
                   for layer_a, rect_a in items[first][1] for layer_b, rect_b in items[second][1]):
                groups.join(first, second)
    root = groups.find(terminals[0])
    return [items[index][0] for index in range(len(items)) if groups.find(index) != root]


def final(arguments):
    before = DefFile(arguments.before)
    after = DefFile(arguments.after)
    names = read_names(arguments.nets)
    listed = set(names)
    technology = Technology(arguments.tech_lef, after.units)
    technology.add_def_vias([tokens for _, _, tokens in after.statements("VIAS")])
    top = technology.level(arguments.top_layer)
    lowest = technology.level(arguments.bottom_layer)

    # Compare the two files line for line outside the listed nets and the vias
    def kept_lines(design):
        skip = set()
        for first, stop, tokens in design.statements("NETS"):
            if tokens[1] in listed:
                skip.update(range(first, stop))
        if "VIAS" in design.sections:
            start, end = design.sections["VIAS"]
            skip.update(range(start, end + 1))
        return [line for index, line in enumerate(design.lines) if index not in skip]

    kept_before, kept_after = kept_lines(before), kept_lines(after)
    if kept_before != kept_after:
        for index, (line_before, line_after) in enumerate(zip(kept_before, kept_after)):
            if line_before != line_after:
                note(f"first difference at kept line {index + 1}: {line_before.strip()[:80]!r} "
                     f"against {line_after.strip()[:80]!r}")
                break
        fail(f"{arguments.after} differs from {arguments.before} outside the listed nets")
    else:
        note(f"{len(kept_after)} lines outside the listed nets are the same in both files")
    vias_before = {tokens[1]: tokens for _, _, tokens in before.statements("VIAS")}
    vias_after = {tokens[1]: tokens for _, _, tokens in after.statements("VIAS")}
    if any(vias_after.get(name) != tokens for name, tokens in vias_before.items()):
        fail("a via of the DEF changed")

    # Check the layers and the connections of each listed net
    rules = after.rules()
    library = Library(arguments.lef, after.units)
    cells = placements(after)
    pins = block_pins(after)
    tech_vias = lef_via_shapes(arguments.tech_lef, after.units)
    def_vias = def_via_shapes(after)
    nets = {tokens[1]: Net(tokens) for _, _, tokens in after.statements("NETS") if tokens[1] in listed}
    original = {}
    original_rules = {}
    if arguments.original:
        source = DefFile(arguments.original)
        original_rules = source.rules()
        technology.add_def_vias([tokens for _, _, tokens in source.statements("VIAS")])
        original = {tokens[1]: Net(tokens) for _, _, tokens in source.statements("NETS") if tokens[1] in listed}
    totals = [Counter(), Counter()]
    for name in names:
        if name not in nets:
            fail(f"net {name} is not in {arguments.after}")
            continue
        net = nets[name]
        shapes = wiring_shapes(net, technology, rules)
        if len(net.connections) > 1 and not shapes:
            fail(f"net {name} has no wiring")
            continue
        for _, family, layer, _, via in shapes:
            metals = technology.via_metals(via) if family == "via" else [layer]
            if any(technology.level(metal) > top for metal in metals):
                fail(f"net {name} has a shape on {metals[-1]}, above {arguments.top_layer}")
            if family != "via" and technology.level(layer) < lowest:
                fail(f"net {name} has a wire on {layer}, below {arguments.bottom_layer}")
        apart = connected(net, technology, rules, library, cells, pins, tech_vias, def_vias)
        if apart:
            fail(f"net {name}: {len(apart)} pieces apart from its first pin, e.g. {apart[0]}")
        totals[1].update(shape_layers(shapes, technology))
        if name in original:
            totals[0].update(shape_layers(wiring_shapes(original[name], technology, original_rules), technology))
    print_table("listed", totals[0], totals[1], technology)
    note(f"{len(names)} listed nets checked for layers and connections")

    # Report the listed nets that come closer to a clock net than its rule
    # asks, because the router saw the clock nets as plain special wiring
    close = rule_spacing(after, listed, technology, rules, tech_vias, def_vias)
    for distance, gap, layer, name, other in close[:10]:
        note(f"WARNING {name} is {distance:.0f} from {other} on {layer}, where its rule asks {gap}")
    note(f"{len(close)} places where a listed net is closer to a net than the spacing of its non-default rule")


def main():
    parser = argparse.ArgumentParser(description="Check that a reroute kept every other net and routed the listed ones")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("held", help="compare the shapes of every net but the listed ones")
    command.add_argument("--before", required=True)
    command.add_argument("--after", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--tech-lef", required=True)
    command.set_defaults(run=held)

    command = commands.add_parser("final", help="compare the spliced DEF with the patched one and check the listed nets")
    command.add_argument("--before", required=True, help="patched DEF")
    command.add_argument("--after", required=True, help="spliced DEF")
    command.add_argument("--original", help="DEF with the old wiring of the listed nets, for the layer table")
    command.add_argument("--nets", required=True)
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    command.add_argument("--bottom-layer", default="M2")
    command.add_argument("--top-layer", default="M5")
    command.set_defaults(run=final)

    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except (DefError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"meco_check: ERROR {error!r}", file=sys.stderr)
        sys.exit(1)
    if failures:
        note(f"{len(failures)} checks failed")
        sys.exit(1)
    note("PASS")


if __name__ == "__main__":
    main()
