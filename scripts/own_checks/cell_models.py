#!/usr/bin/env python3

import argparse
import gzip
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from check_floorplan import read_settings  # noqa: E402

PHYSICAL_CELL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$")
MODULE_NAME = re.compile(r"^\s*module\s+(\w+)", re.M)
STATEMENT_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


class ModelError(Exception):
    pass


# LIBERTY FILES
def liberty_files(settings, fast=False):
    directory = Path(settings["platform_dir"]) / "lib" / "NLDM"
    slow_tag, fast_tag = settings["fast_library_map"].split()
    files = []
    for flavor in settings["liberty_flavors"].split():
        for group in settings["liberty_groups"].split():
            name = "asap7sc7p5t_" + group.replace("%s", flavor)
            files.append(directory / (name.replace(slow_tag, fast_tag) if fast else name))
    # The macros have one view for both corners.
    for key in ("above_store_master", "bank_master", "regfile_master"):
        files.append(directory / f"{settings[key]}.lib")
    return files


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# LIBERTY CELLS
TOKEN = re.compile(
    r"\bcell\s*\(\s*\"?(?P<cell>[\w]+)\"?\s*\)"
    r"|\bpin\s*\(\s*\"?(?P<pin>[\w]+)\"?\s*\)"
    r"|\b(?P<group>ff|latch)\s*\(\s*\"?(?P<state>\w+)\"?\s*,\s*\"?(?P<state_bar>\w+)\"?\s*\)"
    r"|\b(?P<statetable>statetable)\s*\("
    r"|\b(?P<key>direction|function|next_state|clocked_on|enable|data_in|clear|preset)\s*:\s*\"?(?P<value>[^;\"]*)\"?\s*;")


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        if not any(f"({name})" in text for name in wanted):
            continue
        cell = None
        pin = None
        for match in TOKEN.finditer(text):
            if match.group("cell"):
                name = match.group("cell")
                cell = {"name": name, "pins": {}, "sequential": None, "statetable": False} if name in wanted else None
                if cell:
                    cells[name] = cell
                pin = None
            elif cell is None:
                continue
            elif match.group("pin"):
                pin = cell["pins"].setdefault(match.group("pin"), {"direction": None, "function": None})
            elif match.group("group"):
                cell["sequential"] = {"kind": match.group("group"), "state": match.group("state"),
                                      "state_bar": match.group("state_bar")}
                pin = None
            elif match.group("statetable"):
                cell["statetable"] = True
                pin = None
            elif match.group("key"):
                key, value = match.group("key"), match.group("value").strip()
                if key in ("direction", "function") and pin is not None:
                    pin[key] = value
                elif key not in ("direction", "function") and cell["sequential"] is not None:
                    cell["sequential"][key] = value
    return cells


# BOOLEAN EXPRESSIONS
def verilog_expression(text):
    tokens = re.findall(r"\w+|[!()*&+|^']", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ModelError(f"cannot read the function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = peek()
        if token == "!":
            take()
            return f"~{primary()}"
        if token == "(":
            take()
            inner = disjunction()
            if take() != ")":
                raise ModelError(f"unbalanced parentheses in '{text}'")
            result = f"({inner})"
        elif token is not None and re.fullmatch(r"\w+", token):
            take()
            result = {"0": "1'b0", "1": "1'b1"}.get(token, token)
        else:
            raise ModelError(f"cannot read the function '{text}'")
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(") or re.fullmatch(r"\w+", peek()))):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return " ^ ".join(terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(terms)

    result = disjunction()
    if position != len(tokens):
        raise ModelError(f"cannot read the function '{text}'")
    return result


def edge_of(clock):
    clock = clock.strip()
    match = re.fullmatch(r"!\s*(\w+)|(\w+)'", clock)
    if match:
        return "negedge", match.group(1) or match.group(2)
    if re.fullmatch(r"\w+", clock):
        return "posedge", clock
    raise ModelError(f"cannot model the clock '{clock}'")


# MODELS
def cell_model(cell):
    name = cell["name"]
    if cell["statetable"]:
        raise ModelError(f"{name} is given by a state table and needs a hand-written model")
    inputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "input"]
    outputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "output"]
    if not outputs:
        raise ModelError(f"{name} has no output pin in Liberty")
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    sequential = cell["sequential"]
    if sequential:
        state, state_bar = sequential["state"], sequential["state_bar"]
        if "clear" in sequential or "preset" in sequential:
            raise ModelError(f"{name} has an asynchronous clear or preset, which is not modelled")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {state_bar} = ~{state};")
        if sequential["kind"] == "ff":
            edge, clock = edge_of(sequential["clocked_on"])
            lines.append(f"  always @({edge} {clock}) {state} <= {verilog_expression(sequential['next_state'])};")
        else:
            enable = verilog_expression(sequential["enable"])
            lines.append(f"  always @* if ({enable}) {state} = {verilog_expression(sequential['data_in'])};")
    for pin in outputs:
        function = cell["pins"][pin]["function"]
        if not function:
            raise ModelError(f"{name}/{pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def netlist_cells(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    text = re.sub(r"\bendmodule\b", ";", text)
    cells = set()
    for statement in text.split(";"):
        words = statement.split(None, 1)
        if words and words[0] not in STATEMENT_KEYWORDS and not words[0].startswith("`"):
            cells.add(words[0])
    return cells


def strip_physical_cells(source, target, header=""):
    removed = 0
    with open(source) as reader, open(target, "w") as writer:
        writer.write(header)
        for line in reader:
            if PHYSICAL_CELL.match(line):
                removed += 1
                continue
            writer.write(line)
    return removed


def write_models(netlists, liberty, target, hand_written=()):
    wanted = set()
    defined = set()
    for path in netlists:
        text = Path(path).read_text()
        defined |= set(MODULE_NAME.findall(text))
        wanted |= netlist_cells(path)
    for path in hand_written:
        defined |= set(MODULE_NAME.findall(Path(path).read_text()))
    wanted -= defined
    cells = read_cells(liberty, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        raise ModelError(f"no Liberty cell or model for {', '.join(missing[:8])}")
    models = [cell_model(cells[name]) for name in sorted(cells)]
    Path(target).write_text("`timescale 1ns/1ps\n\n" + "\n\n".join(models) + "\n")
    return len(models)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--model", action="append", default=[], help="hand-written cell or macro model")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()
    try:
        count = write_models(arguments.netlists, liberty_files(read_settings(arguments.settings)),
                             arguments.out, arguments.model)
    except (ModelError, OSError) as error:
        print(f"FAIL cell models: {error}")
        return 1
    print(f"PASS cell models: {count} cells written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
