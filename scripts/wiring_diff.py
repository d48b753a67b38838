#!/usr/bin/env python3

import argparse
import bisect
import hashlib
import re
import sys
import time

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
SHAPE_STATUS = {"ROUTED", "FIXED", "COVER", "SHIELD"}
VALUE_OPTIONS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP",
                 "FREQUENCY", "XTALK", "FIXEDBUMP", "SHIELDNET", "PROPERTY", "VOLTAGE", "VPIN"}
PATH_ENDS = {"NEW", "+", ";"}
VIA_FOLLOWERS = PATH_ENDS | {"(", "MASK", "RECT", "VIRTUAL"}
QUOTED_TOKENS = re.compile(r'"[^"]*"|\S+')


class DefError(Exception):
    pass


# STATEMENT PARSER

class NetStatement:
    """One '- name ... ;' statement of NETS or SPECIALNETS, parsed into order-free sets."""

    def __init__(self, tokens, marks, special, path):
        self.tokens = tokens
        self.marks = marks
        self.special = special
        self.source = path
        self.position = 0
        self.connections = []
        self.properties = []
        self.elements = []
        self.layers = set()
        try:
            self.parse()
        except IndexError:
            self.position = len(tokens) - 1
            self.fail("statement ends early")

    def line(self, index=None):
        index = self.position if index is None else index
        starts = [start for start, _ in self.marks]
        slot = max(bisect.bisect_right(starts, index) - 1, 0)
        return self.marks[slot][1]

    def fail(self, message):
        near = " ".join(self.tokens[max(self.position - 3, 0):self.position + 4])
        raise DefError(f"{self.source}:{self.line()}: {message} (near '{near}')")

    def peek(self, offset=0):
        return self.tokens[self.position + offset]

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def expect(self, word):
        if self.take() != word:
            self.position -= 1
            self.fail(f"expected '{word}'")

    def integer(self):
        token = self.take()
        try:
            return int(token)
        except ValueError:
            self.position -= 1
            self.fail(f"expected an integer, found '{token}'")

    def point(self, previous):
        tokens = self.tokens
        index = self.position
        if tokens[index] != "(":
            self.fail("expected '('")
        if tokens[index + 3] == ")":
            words = (tokens[index + 1], tokens[index + 2], "-1")
            self.position = index + 4
        elif tokens[index + 4] == ")":
            words = (tokens[index + 1], tokens[index + 2], tokens[index + 3])
            self.position = index + 5
        else:
            self.fail("a point takes x, y and an optional extension")
        values = []
        for slot, word in enumerate(words):
            if word == "*":
                if previous is None:
                    self.fail("'*' with no earlier point to repeat")
                values.append(previous[slot])
                continue
            try:
                values.append(int(word))
            except ValueError:
                self.fail(f"bad coordinate '{word}'")
        return tuple(values)

    def parse(self):
        self.expect("-")
        self.name = self.take()

        # Connections
        if self.peek() == "MUSTJOIN":
            self.position += 1
            self.expect("(")
            self.connections.append(("MUSTJOIN", self.take(), self.take()))
            self.expect(")")
        while self.peek() == "(":
            self.position += 1
            component = self.take()
            pin = self.take()
            flag = ""
            if self.peek() == "+":
                self.position += 1
                flag = self.take()
                if flag != "SYNTHESIZED":
                    self.position -= 1
                    self.fail(f"unknown connection option '{flag}'")
            self.expect(")")
            self.connections.append((component, pin, flag))

        # Options and wiring
        while self.peek() == "+":
            self.position += 1
            keyword = self.take()
            if keyword in WIRING_STATUS:
                status = keyword
                if keyword == "SHIELD":
                    if not self.special:
                        self.position -= 1
                        self.fail("SHIELD wiring outside SPECIALNETS")
                    status = f"SHIELD {self.take()}"
                if self.special and keyword in SHAPE_STATUS and self.peek() == "+":
                    self.shape_group(status)
                else:
                    self.wiring(status)
            elif self.special and keyword in ("RECT", "POLYGON", "VIA"):
                self.position -= 1
                self.shape_group("")
            elif keyword in VALUE_OPTIONS or (self.special and keyword == "SHAPE"):
                values = []
                while self.peek() not in ("+", ";"):
                    values.append(self.take())
                self.properties.append((keyword, tuple(values)))
            else:
                self.position -= 1
                self.fail(f"net option '{keyword}' is not understood")

        if self.peek() != ";" or self.position != len(self.tokens) - 1:
            self.fail("expected the end of the net statement")

    # Routed paths, regular or special
    def wiring(self, status):
        while True:
            layer = self.take()
            if layer in PATH_ENDS or layer == "(":
                self.position -= 1
                self.fail("routing starts without a layer")
            width = -1
            attributes = []
            if self.special:
                width = self.integer()
                while self.peek() == "+" and self.peek(1) in ("SHAPE", "STYLE"):
                    attributes.append((self.peek(1), self.peek(2)))
                    self.position += 3
            else:
                while self.peek() in ("TAPER", "TAPERRULE", "STYLE"):
                    word = self.take()
                    attributes.append((word, "" if word == "TAPER" else self.take()))
            self.path(status, layer, width, tuple(attributes))
            if self.peek() != "NEW":
                return
            self.position += 1

    def path(self, status, layer, width, attributes):
        previous = self.point(None)
        self.layers.add(layer)
        produced = False
        while True:
            mask = ""
            if self.peek() == "MASK":
                self.position += 1
                mask = self.take()
            token = self.peek()
            if token == "(":
                current = self.point(previous)
                ends = sorted((previous, current))
                self.elements.append(("W", status, layer, width, attributes, mask, ends[0], ends[1]))
                previous = current
            elif token == "RECT":
                self.position += 1
                self.expect("(")
                box = [self.integer() for _ in range(4)]
                self.expect(")")
                x, y = previous[0], previous[1]
                self.elements.append(("R", status, layer, width, attributes, mask,
                                      x + min(box[0], box[2]), y + min(box[1], box[3]),
                                      x + max(box[0], box[2]), y + max(box[1], box[3])))
            elif token == "VIRTUAL":
                if mask:
                    self.fail("MASK before VIRTUAL")
                self.position += 1
                current = self.point(previous)
                ends = sorted((previous, current))
                self.elements.append(("L", status, layer, width, attributes, "", ends[0], ends[1]))
                previous = current
            elif token in PATH_ENDS or token in ORIENTATIONS or token in ("DO", "MASK", ")"):
                if mask:
                    self.fail("MASK with nothing after it")
                break
            else:
                if token.lstrip("-").isdigit() or token in ("TAPER", "TAPERRULE", "STYLE"):
                    self.fail(f"'{token}' is not understood in a path")
                self.position += 1
                orientation = self.take() if self.peek() in ORIENTATIONS else ""
                array = ()
                if self.peek() == "DO":
                    self.position += 1
                    columns = self.integer()
                    self.expect("BY")
                    rows = self.integer()
                    self.expect("STEP")
                    array = (columns, rows, self.integer(), self.integer())
                if self.peek() not in VIA_FOLLOWERS:
                    self.fail(f"'{self.peek()}' is not understood after via '{token}'")
                # A special via keeps the shape of its wiring. TAPER and STYLE set wire widths only, so a
                # regular via drops them and matches however the writer groups it.
                self.elements.append(("V", status, "", -1, attributes if self.special else (), mask,
                                      token, orientation, previous[0], previous[1], array))
                # The far layer of a via is known only from the LEF, so a path that goes on past a via
                # is keyed by the via name instead.
                layer = f"{layer}>{token}"
            produced = True
        if not produced:
            self.elements.append(("P", status, layer, width, attributes, "", previous, previous))

    # Special rectangles, polygons and vias
    def shape_group(self, status):
        attributes = []
        mask = ""
        while self.peek() == "+" and self.peek(1) in ("SHAPE", "MASK"):
            if self.peek(1) == "MASK":
                mask = self.peek(2)
            else:
                attributes.append(("SHAPE", self.peek(2)))
            self.position += 3
        if self.peek() == "+":
            self.position += 1
        kind = self.take()
        attributes = tuple(attributes)
        if kind == "RECT" or kind == "POLYGON":
            layer = self.take()
            self.layers.add(layer)
            if self.peek() == "+" and self.peek(1) == "MASK":
                mask = self.peek(2)
                self.position += 3
            points = [self.point(None)]
            while self.peek() == "(":
                points.append(self.point(points[-1]))
            if kind == "RECT":
                if len(points) != 2:
                    self.fail("RECT takes two points")
                (x1, y1, _), (x2, y2, _) = points
                self.elements.append(("R", status, layer, -1, attributes, mask,
                                      min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            else:
                if len(points) < 3:
                    self.fail("POLYGON takes three points or more")
                self.elements.append(("G", status, layer, -1, attributes, mask, canonical_ring(points)))
        elif kind == "VIA":
            via = self.take()
            orientation = self.take() if self.peek() in ORIENTATIONS else ""
            if self.peek() != "(":
                self.fail("VIA takes at least one point")
            while self.peek() == "(":
                x, y, _ = self.point(None)
                self.elements.append(("V", status, "", -1, attributes, mask, via, orientation, x, y, ()))
        else:
            self.position -= 1
            self.fail(f"special shape '{kind}' is not understood")


def canonical_ring(points):
    ring = [(x, y) for x, y, _ in points]
    if len(ring) > 1 and ring[0] == ring[-1]:
        ring.pop()
    candidates = []
    for order in (ring, ring[::-1]):
        start = order.index(min(order))
        candidates.append(tuple(order[start:] + order[:start]))
    return min(candidates)


# SECTION READER

def tokenize(line):
    if '"' in line:
        tokens = QUOTED_TOKENS.findall(line)
    else:
        tokens = line.split()
    if "#" in line:
        for index, token in enumerate(tokens):
            if token.startswith("#"):
                return tokens[:index]
    return tokens


def digest(items):
    return hashlib.blake2b(repr(sorted(items)).encode(), digest_size=16).digest()


def summarize(statement):
    counts = {"W": 0, "V": 0, "R": 0}
    for element in statement.elements:
        kind = "R" if element[0] == "G" else element[0]
        if kind in counts:
            counts[kind] += 1
    return {
        "wiring": digest(statement.elements),
        "connections": digest(statement.connections),
        "properties": digest(statement.properties),
        "counts": (counts["W"], counts["V"], counts["R"]),
        "layers": statement.layers,
    }


def read_nets(path, keep_layers):
    nets = {}
    declared = {}
    section = None
    tokens = []
    marks = []
    try:
        handle = open(path, encoding="ascii")
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    with handle:
        try:
            for number, line in enumerate(handle, 1):
                if section is None:
                    if line.startswith(("NETS", "SPECIALNETS")):
                        words = tokenize(line)
                        if words[0] in ("NETS", "SPECIALNETS"):
                            if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                                raise DefError(f"{path}:{number}: bad section header")
                            section = words[0]
                            if section in declared:
                                raise DefError(f"{path}:{number}: second {section} section")
                            declared[section] = int(words[1])
                    continue

                words = tokenize(line)
                if not words:
                    continue
                if not tokens:
                    if words[0] == "END":
                        if words[1:] != [section]:
                            raise DefError(f"{path}:{number}: expected 'END {section}'")
                        section = None
                        continue
                    if words[0] != "-":
                        raise DefError(f"{path}:{number}: expected '-' to start a net, found '{words[0]}'")
                marks.append((len(tokens), number))
                tokens.extend(words)
                if words[-1] != ";" and ";" not in words:
                    continue

                # Close every statement that ends on this line
                while ";" in tokens:
                    end = tokens.index(";") + 1
                    statement = NetStatement(tokens[:end], marks, section == "SPECIALNETS", path)
                    key = (section, statement.name)
                    if key in nets:
                        raise DefError(f"{path}:{number}: {section} '{statement.name}' is given twice")
                    summary = summarize(statement)
                    if not keep_layers:
                        del summary["layers"]
                    nets[key] = summary
                    tokens = tokens[end:]
                    marks = [(0, number)]
                if not tokens:
                    marks = []
                elif tokens[0] != "-":
                    raise DefError(f"{path}:{number}: expected '-' to start a net, found '{tokens[0]}'")
        except UnicodeDecodeError:
            raise DefError(f"{path}: is not an ASCII DEF file")

    if section is not None or tokens:
        raise DefError(f"{path}: ends inside the {section or 'NETS'} section")
    if "NETS" not in declared:
        raise DefError(f"{path}: has no NETS section")
    for name, count in declared.items():
        found = sum(1 for key in nets if key[0] == name)
        if found != count:
            raise DefError(f"{path}: {name} declares {count} nets but holds {found}")
    return nets, declared


# COMPARISON

def compare(base, revision):
    rows = []
    for key in sorted(set(base) | set(revision)):
        before = base.get(key)
        after = revision.get(key)
        if before is None:
            rows.append((key, "added", [], None, after))
        elif after is None:
            rows.append((key, "removed", [], before, None))
        else:
            aspects = [aspect for aspect in ("wiring", "connections", "properties")
                       if before[aspect] != after[aspect]]
            if aspects:
                rows.append((key, "changed", aspects, before, after))
    return rows


def read_expected(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text and not text.startswith("#"):
                names.add(text)
    return names


def count_text(summary):
    if summary is None:
        return "-"
    return "{}/{}/{}".format(*summary["counts"])


def write_report(path, arguments, declared, rows, expected, unexpected, missing, seconds):
    lines = ["Wiring comparison", ""]
    width = max(len("revision"), 8)
    for label, file_name in (("base", arguments.base), ("revision", arguments.revision)):
        counts = declared[label]
        lines.append(f"{label:<{width}}  {file_name} ({counts.get('NETS', 0)} nets, "
                     f"{counts.get('SPECIALNETS', 0)} special nets)")
    lines.append(f"{'expected':<{width}}  {arguments.expect} ({len(expected)} nets)")
    lines.append("")

    kinds = {kind: sum(1 for row in rows if row[1] == kind) for kind in ("changed", "added", "removed")}
    special = sum(1 for row in rows if row[0][0] == "SPECIALNETS")
    lines.append(f"Differing nets: {len(rows)} (changed {kinds['changed']}, added {kinds['added']}, "
                 f"removed {kinds['removed']}), of which special nets: {special}")
    if not unexpected and not missing:
        lines.append("Result: PASS, the differing nets are exactly the expected ones")
    else:
        lines.append(f"Result: FAIL, {len(unexpected)} unexpected and {len(missing)} missing")
    lines.append(f"Run time: {seconds:.1f} s")
    lines.append("")

    if unexpected:
        lines.append("Unexpected (differ but not expected):")
        lines.extend(f"  {name}" for name in sorted(unexpected))
        lines.append("")
    if missing:
        lines.append("Missing (expected but identical):")
        lines.extend(f"  {name}" for name in sorted(missing))
        lines.append("")

    if rows:
        lines.append("Segments are counted as wires/vias/rects.")
        lines.append("")
        table = [("net", "section", "change", "differs in", "base", "revision", "revision layers")]
        for (section, name), change, aspects, before, after in rows:
            layers = " ".join(sorted(after["layers"])) if after else "-"
            table.append((name, section, change, ", ".join(aspects) or "-",
                          count_text(before), count_text(after), layers))
        widths = [max(len(row[column]) for row in table) for column in range(len(table[0]) - 1)]
        for row in table:
            cells = [row[column].ljust(widths[column]) for column in range(len(widths))]
            lines.append("  ".join(cells + [row[-1]]).rstrip())
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Compare the net wiring of two DEF files net by net.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--expect", required=True, help="file with one net name a line, as written in the DEF")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    start = time.time()
    try:
        expected = read_expected(arguments.expect)
        base, base_declared = read_nets(arguments.base, keep_layers=False)
        revision, revision_declared = read_nets(arguments.revision, keep_layers=True)
    except (DefError, OSError) as error:
        message = f"ERROR {error}"
        print(message, file=sys.stderr)
        with open(arguments.report, "w") as handle:
            handle.write(message + "\n")
        return 2

    rows = compare(base, revision)
    differing = {row[0][1] for row in rows}
    unexpected = differing - expected
    missing = expected - differing
    seconds = time.time() - start
    write_report(arguments.report, arguments, {"base": base_declared, "revision": revision_declared},
                 rows, expected, unexpected, missing, seconds)

    print(f"{len(rows)} differing nets, {len(expected)} expected, {len(unexpected)} unexpected, "
          f"{len(missing)} missing, {seconds:.1f} s (report {arguments.report})")
    for label, names in (("unexpected", unexpected), ("missing", missing)):
        ordered = sorted(names)
        for name in ordered[:20]:
            print(f"  {label}: {name}")
        if len(ordered) > 20:
            print(f"  and {len(ordered) - 20} more {label} in the report")
    if unexpected or missing:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
