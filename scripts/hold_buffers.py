#!/usr/bin/env python3

import argparse
import collections
import re
import sys
from pathlib import Path

HOLD_NAME = re.compile(r"hold\d+$")
SEQUENTIAL_PREFIXES = ("SDF", "DFF", "ICG", "DLL", "DHL", "ASYNC")
PHYSICAL_PREFIXES = ("FILLER", "TAPCELL", "DECAP")
ENDPOINT_SEARCH = 64
UNTIMED_PORTS = ("clk_", "scan_en", "scan_mode")
MACRO_PREFIXES = ("fakeram", "fakeregfile")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "L", "H"}
PORT_CAUSES = [("scan_in", "scan input port"), ("reg_", "register port input"), ("s_axis_", "ingest port input"),
               ("rst_", "reset port input")]


class NetlistError(Exception):
    pass


# NETLIST
def identifier(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    text = re.sub(r"//.*", "", Path(path).read_text())
    module = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise NetlistError(f"{path}: no module")
    inputs, outputs = set(), set()
    cells = {}
    for statement in module.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output"):
            names = re.sub(r"\[\d+:\d+\]", "", statement[len(keyword):])
            ports = {identifier(name) for name in names.split(",")}
            (inputs if keyword == "input" else outputs).update(ports)
            continue
        if keyword in ("wire", "assign", "supply0", "supply1"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise NetlistError(f"{path}: cannot read the statement '{statement[:80]}'")
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}\s]*)\s*\)", match.group(3)):
            pins[pin] = [identifier(net) for net in value.strip("{} ").split(",") if net.strip()]
        cells[identifier(match.group(2))] = (match.group(1), pins)
    if not cells:
        raise NetlistError(f"{path}: no cells")
    return inputs, outputs, cells


def port_name(net, ports):
    base = re.sub(r"\[\d+\]$", "", net)
    return net if net in ports or base in ports else None


# HOLD BUFFERS
def classify(path):
    inputs, outputs, cells = read_netlist(path)
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS and not master.startswith(MACRO_PREFIXES):
                    driver[net] = name
                else:
                    loads[net].append((name, pin))
    holds = sorted(name for name in cells if HOLD_NAME.match(name))

    def source_net(name):
        while True:
            net = cells[name][1].get("A", [None])[0]
            if net is None:
                raise NetlistError(f"{path}: hold cell {name} has no input A")
            upstream = driver.get(net)
            if upstream is None or not HOLD_NAME.match(upstream):
                return net
            name = upstream

    def sinks(name, seen):
        net = cells[name][1].get("Y", [None])[0]
        if net is None:
            raise NetlistError(f"{path}: hold cell {name} has no output Y")
        found = []
        if port_name(net, outputs):
            found.append(("port", net))
        for load, pin in loads.get(net, []):
            if HOLD_NAME.match(load) and load not in seen:
                seen.add(load)
                found += sinks(load, seen)
            elif not HOLD_NAME.match(load):
                found.append((load, pin))
        return found

    # A hold cell that feeds logic is counted at the first register, SRAM or
    # output port that the logic reaches.
    def endpoint(sink, pin):
        queue = collections.deque([(sink, pin)])
        seen = set()
        while queue and len(seen) < ENDPOINT_SEARCH:
            name, pin = queue.popleft()
            if name == "port" or cells[name][0].startswith(SEQUENTIAL_PREFIXES + MACRO_PREFIXES):
                return name, pin
            seen.add(name)
            for out_pin, nets in cells[name][1].items():
                if out_pin not in OUTPUT_PINS:
                    continue
                for net in nets:
                    if port_name(net, outputs):
                        queue.append(("port", net))
                    queue.extend(load for load in loads.get(net, []) if load[0] not in seen)
        raise NetlistError(f"{path}: no register, SRAM or port behind {sink}")

    # A hold cell behind logic whose inputs reach a data port within a few
    # gates is counted as that port's, since the port's path is the short one.
    def start_port(net):
        queue = collections.deque([net])
        seen = set()
        while queue and len(seen) < ENDPOINT_SEARCH:
            net = queue.popleft()
            port = port_name(net, inputs)
            if port and not port.startswith(UNTIMED_PORTS):
                return port
            name = driver.get(net)
            if name is None or name in seen or cells[name][0].startswith(SEQUENTIAL_PREFIXES + MACRO_PREFIXES):
                continue
            seen.add(name)
            for pin, nets in cells[name][1].items():
                if pin not in OUTPUT_PINS:
                    queue.extend(nets)
        return None

    counts = collections.Counter()
    for name in holds:
        found = sinks(name, {name})
        if not found:
            raise NetlistError(f"{path}: hold cell {name} drives nothing")
        sink, pin = endpoint(*found[0])
        start = start_port(source_net(name))
        if sink == "port":
            unit, cause = "ports", "output port"
        else:
            unit = re.split(r"[.]", sink)[0]
            unit = "spares" if unit.startswith("spare_") else unit
            master = cells[sink][0]
            if start:
                cause = next((text for prefix, text in PORT_CAUSES if start.startswith(prefix)), "other port input")
            elif master.startswith(MACRO_PREFIXES):
                cause = "SRAM input"
            elif pin == "SI":
                cause = "scan shift"
            else:
                cause = "register to register"
        counts[(unit, cause)] += 1
    logic = sum(1 for master, _ in cells.values() if not master.startswith(PHYSICAL_PREFIXES))
    return logic, counts


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", metavar="LEVEL=NETLIST")
    arguments = parser.parse_args()

    results = {}
    try:
        for item in arguments.netlists:
            level, _, path = item.partition("=")
            if not path:
                raise NetlistError(f"'{item}' is not LEVEL=NETLIST")
            results[level] = classify(path)
    except (NetlistError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    levels = list(results)
    rows = sorted({key for _, counts in results.values() for key in counts})
    print(f"{'unit':<16} {'cause':<24} " + " ".join(f"{level:>10}" for level in levels))
    for unit, cause in rows:
        print(f"{unit:<16} {cause:<24} " + " ".join(f"{results[level][1][(unit, cause)]:>10}" for level in levels))
    for title, key in (("by cause", 1), ("by unit", 0)):
        print()
        print(title)
        for value in sorted({row[key] for row in rows}):
            print(f"  {value:<38} " + " ".join(
                f"{sum(n for k, n in results[level][1].items() if k[key] == value):>10}" for level in levels))
    print()
    print(f"{'hold cells':<41} " + " ".join(f"{sum(results[level][1].values()):>10}" for level in levels))
    print(f"{'cells without fill and taps':<41} " + " ".join(f"{results[level][0]:>10}" for level in levels))
    return 0


if __name__ == "__main__":
    sys.exit(main())
