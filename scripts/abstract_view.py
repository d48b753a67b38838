#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class ViewError(Exception):
    pass


# LEF
def lef_tokens(text):
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        yield from line.replace(";", " ; ").split()


def to_dbu(value, units):
    return round(float(value) * units)


def read_lef(path, units=1000):
    text = Path(path).read_text()
    macros = {}
    tokens = list(lef_tokens(text))
    index = 0

    def statement():
        nonlocal index
        words = []
        while tokens[index] != ";":
            words.append(tokens[index])
            index += 1
        index += 1
        return words

    macro = None
    while index < len(tokens):
        word = tokens[index]
        if word == "MACRO":
            macro = {"name": tokens[index + 1], "size": None, "pins": {}, "obstructions": {}}
            macros[macro["name"]] = macro
            index += 2
        elif macro is not None and word == "SIZE":
            words = statement()
            macro["size"] = (to_dbu(words[1], units), to_dbu(words[3], units))
        elif macro is not None and word == "PIN":
            name = tokens[index + 1]
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            index += 2
            layer = None
            while not (tokens[index] == "END" and tokens[index + 1] == name):
                word = tokens[index]
                if word == "DIRECTION":
                    pin["direction"] = statement()[1]
                elif word == "USE":
                    pin["use"] = statement()[1]
                elif word == "LAYER":
                    layer = statement()[1]
                elif word == "RECT":
                    values = statement()[1:]
                    pin["shapes"].append((layer, tuple(to_dbu(value, units) for value in values[:4])))
                elif word in ("PORT", "END"):
                    index += 1
                else:
                    statement()
            index += 2
            macro["pins"][name] = pin
        elif macro is not None and word == "OBS":
            index += 1
            layer = None
            while tokens[index] != "END":
                word = tokens[index]
                if word == "LAYER":
                    layer = statement()[1]
                    macro["obstructions"].setdefault(layer, [])
                elif word == "RECT":
                    values = statement()[1:]
                    macro["obstructions"][layer].append(tuple(to_dbu(value, units) for value in values[:4]))
                else:
                    statement()
            index += 1
        elif macro is not None and word == "END" and index + 1 < len(tokens) and tokens[index + 1] == macro["name"]:
            macro = None
            index += 2
        else:
            index += 1
    return text, macros


# DEF
def transform(rect, origin, orientation):
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    placed = []
    for x, y in corners:
        if orientation == "N":
            point = (x, y)
        elif orientation == "S":
            point = (-x, -y)
        elif orientation == "E":
            point = (-y, x)
        elif orientation == "W":
            point = (y, -x)
        elif orientation == "FN":
            point = (-x, y)
        elif orientation == "FS":
            point = (x, -y)
        elif orientation == "FE":
            point = (y, x)
        else:
            point = (-y, -x)
        placed.append((point[0] + origin[0], point[1] + origin[1]))
    (ax, ay), (bx, by) = placed
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        raise ViewError(f"the DEF has no {name} section")
    return match.group(1)


def read_def(path):
    text = Path(path).read_text()
    units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die_match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units_match or not die_match:
        raise ViewError(f"{path} has no units or no rectangular die area")
    units = int(units_match.group(1))
    die = tuple(int(value) for value in die_match.groups())

    pins = {}
    for entry in section(text, "PINS").split(";"):
        entry = " ".join(entry.split())
        match = re.match(r"- (\S+) \+ NET \S+", entry)
        if not match:
            if entry:
                raise ViewError(f"unparsed pin entry in {path}: {entry[:80]}")
            continue
        name = match.group(1)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        placement = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not direction or not placement or placement.group(3) not in ORIENTATIONS:
            raise ViewError(f"pin {name} of {path} has no direction or placement")
        origin = (int(placement.group(1)), int(placement.group(2)))
        shapes = []
        for layer, *values in re.findall(r"\+ LAYER (\S+) (?:MASK \d+ )?(?:SPACING \d+ |DESIGNRULEWIDTH \d+ )?"
                                         r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            shapes.append((layer, transform(tuple(int(value) for value in values), origin, placement.group(3))))
        if not shapes:
            raise ViewError(f"pin {name} of {path} has no shapes")
        pins[name] = {"direction": direction.group(1), "use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    layers = set()
    for name in ("SPECIALNETS", "NETS"):
        body = section(text, name)
        layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+)\s+(\w+)", body))
        layers.update(re.findall(r"\+ (?:RECT|POLYGON) (\w+)", body))
    return units, die, pins, layers


# RECTANGLES
def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def subtract(base, cuts):
    """The rectangles that cover base less every cut, in bands of y."""
    cuts = [(max(base[0], c[0]), max(base[1], c[1]), min(base[2], c[2]), min(base[3], c[3]))
            for c in cuts if overlap(base, c)]
    edges = sorted({base[1], base[3]} | {c[1] for c in cuts} | {c[3] for c in cuts})
    bands = []
    for low, high in zip(edges, edges[1:]):
        spans = sorted((c[0], c[2]) for c in cuts if c[1] <= low and c[3] >= high)
        free = []
        start = base[0]
        for left, right in spans:
            if left > start:
                free.append((start, left))
            start = max(start, right)
        if start < base[2]:
            free.append((start, base[2]))
        bands.append((low, high, free))
    rects = []
    open_rects = {}
    for low, high, free in bands:
        following = {}
        for span in free:
            if span in open_rects and open_rects[span][3] == low:
                rect = open_rects.pop(span)
                following[span] = (rect[0], rect[1], rect[2], high)
            else:
                following[span] = (span[0], low, span[1], high)
        rects.extend(open_rects.values())
        open_rects = following
    rects.extend(open_rects.values())
    return sorted(rects, key=lambda rect: (rect[1], rect[0]))


def escape(shape, die):
    """The pin shape stretched to the die edge nearest to it."""
    x0, y0, x1, y1 = shape
    gaps = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    side = min(gaps, key=gaps.get)
    if side == "west":
        return (die[0], y0, x1, y1)
    if side == "east":
        return (x0, y0, die[2], y1)
    if side == "south":
        return (x0, die[1], x1, y1)
    return (x0, y0, x1, die[3])


# CUT
def format_um(value, units):
    return f"{value / units:.4f}".rstrip("0").rstrip(".")


def cut(arguments):
    text, macros = read_lef(arguments.lef, arguments.units)
    if len(macros) != 1:
        raise ViewError(f"{arguments.lef} holds {len(macros)} macros, not one")
    macro = next(iter(macros.values()))
    width, height = macro["size"]
    die = (0, 0, width, height)
    cuts = {}
    for pin in macro["pins"].values():
        for layer, shape in pin["shapes"]:
            region = shape if pin["use"] in ("POWER", "GROUND") else escape(shape, die)
            cuts.setdefault(layer, []).append(region)
    lines = ["  OBS"]
    removed = 0
    for layer, rects in macro["obstructions"].items():
        lines.append(f"    LAYER {layer} ;")
        for rect in rects:
            pieces = subtract(rect, cuts.get(layer, [])) if layer in cuts else [rect]
            if pieces != [rect]:
                removed += 1
            for piece in pieces:
                lines.append("     RECT  " + " ".join(format_um(value, arguments.units) for value in piece) + " ;")
    lines.append("  END")
    match = re.search(r"^  OBS\n.*?^  END\n", text, re.M | re.S)
    if not match:
        raise ViewError(f"{arguments.lef} has no obstruction section")
    Path(arguments.out).write_text(text[:match.start()] + "\n".join(lines) + "\n" + text[match.end():])
    print(f"abstract: cut the pins out of {removed} obstructions on {len(cuts)} layers")
    return 0


# CHECK
def check(arguments):
    problems = []
    report = []
    _, macros = read_lef(arguments.lef)
    units, die, def_pins, used_layers = read_def(arguments.layout)
    if units != 1000:
        _, macros = read_lef(arguments.lef, units)
    if len(macros) != 1:
        raise ViewError(f"{arguments.lef} holds {len(macros)} macros, not one")
    macro = next(iter(macros.values()))

    size = (die[2] - die[0], die[3] - die[1])
    if die[:2] != (0, 0) or macro["size"] != size:
        problems.append(f"LEF size {macro['size']} differs from the die {die}")
    report.append(f"size {format_um(size[0], units)} x {format_um(size[1], units)} um, the die's")

    lef_names = set(macro["pins"])
    def_names = set(def_pins)
    for name in sorted(lef_names - def_names):
        problems.append(f"LEF pin {name} is not in the DEF")
    for name in sorted(def_names - lef_names):
        problems.append(f"DEF pin {name} is not in the LEF")
    shifted = 0
    for name in sorted(lef_names & def_names):
        lef_pin, def_pin = macro["pins"][name], def_pins[name]
        for key in ("direction", "use"):
            if lef_pin[key] != def_pin[key]:
                problems.append(f"pin {name}: {key} {lef_pin[key]} in the LEF, {def_pin[key]} in the DEF")
        if sorted(lef_pin["shapes"]) != sorted(def_pin["shapes"]):
            shifted += 1
            problems.append(f"pin {name}: LEF shapes {sorted(lef_pin['shapes'])[:2]} differ from the DEF's "
                            f"{sorted(def_pin['shapes'])[:2]}")
    report.append(f"pins {len(lef_names)} in the LEF, {len(def_names)} in the DEF, {shifted} with other shapes")

    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(name)
        if pin is None or pin["use"] != use:
            problems.append(f"supply pin {name} is missing or not of use {use}")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        for layer in arguments.supply_layers:
            if layer not in layers:
                problems.append(f"supply pin {name} has no shape on {layer}")
        report.append(f"supply {name} ({use}) on {', '.join(sorted(layers))}")

    routing = sorted(layer for layer in used_layers if re.fullmatch(arguments.routing_layers, layer))
    for pin in def_pins.values():
        routing = sorted(set(routing) | {layer for layer, _ in pin["shapes"]})
    missing = [layer for layer in routing if not macro["obstructions"].get(layer)]
    for layer in missing:
        problems.append(f"no obstruction on {layer}, which the layout uses")
    report.append(f"obstructions on {', '.join(sorted(macro['obstructions']))}; layout uses {', '.join(routing)}")

    covered = 0
    blocked = 0
    for name, pin in sorted(macro["pins"].items()):
        for layer, shape in pin["shapes"]:
            rects = macro["obstructions"].get(layer, [])
            if any(overlap(shape, rect) for rect in rects):
                covered += 1
                problems.append(f"pin {name}: an obstruction on {layer} overlaps its shape {shape}")
            elif pin["use"] not in ("POWER", "GROUND") and any(overlap(escape(shape, die), rect) for rect in rects):
                blocked += 1
                problems.append(f"pin {name}: an obstruction on {layer} lies between it and the die edge")
    report.append(f"pin shapes under an obstruction {covered}, signal pins without a clear path to the edge {blocked}")

    for line in report:
        print(f"abstract: {line}")
    for problem in problems:
        print(f"abstract: FAIL {problem}")
    print(f"abstract: {'FAIL' if problems else 'PASS'}, {len(problems)} problems")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cut_parser = commands.add_parser("cut", help="cut the pins and their way to the edge out of the obstructions")
    cut_parser.add_argument("--lef", required=True)
    cut_parser.add_argument("--out", required=True)
    cut_parser.add_argument("--units", type=int, default=1000)
    check_parser = commands.add_parser("check", help="hold the abstract to the routed DEF")
    check_parser.add_argument("--lef", required=True)
    check_parser.add_argument("--layout", required=True, help="routed DEF")
    check_parser.add_argument("--supply-layers", nargs="+", default=["M8", "M9"])
    check_parser.add_argument("--routing-layers", default=r"M\d+", help="pattern of the routing layers")
    arguments = parser.parse_args()
    try:
        return cut(arguments) if arguments.command == "cut" else check(arguments)
    except (OSError, ViewError, IndexError, ValueError) as error:
        print(f"abstract: FAIL cannot run ({error})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
