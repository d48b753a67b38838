#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys
from pathlib import Path

UTILIZATION_TOLERANCE = 0.005
EDGE_TOLERANCE = 0.01
SEQUENTIAL_PREFIXES = ("DFF", "SDF", "ICG", "DHL", "DLL")
DEF_ORIENTATION = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class CheckFailed(Exception):
    pass


# SETTINGS
# A comma-separated list reads each file in turn, later files overriding.
def read_settings(path):
    settings = {}
    for part in str(path).split(","):
        settings.update(read_settings_file(part))
    return settings


def read_settings_file(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*(;#.*)?$", line)
        if not match:
            continue
        value = re.sub(r"\$::env\((\w+)\)", lambda m: os.environ.get(m.group(1), ""), match.group(2))
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        settings[match.group(1)] = value
    return settings


def setting_list(settings, name):
    return settings[name].split()


# LEF
Master = collections.namedtuple("Master", "width height kind pins")


def read_lef(path, masters):
    name = None
    pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = Master(0.0, 0.0, "", {})
        elif name and words[0] == "SIZE":
            masters[name] = masters[name]._replace(width=float(words[1]), height=float(words[3]))
        elif name and words[0] == "CLASS" and pin is None:
            masters[name] = masters[name]._replace(kind=" ".join(words[1:]).rstrip(" ;"))
        elif name and words[0] == "PIN":
            pin = words[1]
            masters[name].pins[pin] = {"direction": "INPUT", "use": "SIGNAL"}
        elif pin and words[0] == "DIRECTION":
            masters[name].pins[pin]["direction"] = words[1]
        elif pin and words[0] == "USE":
            masters[name].pins[pin]["use"] = words[1]
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None


def read_masters(settings):
    platform = Path(settings["platform_dir"])
    masters = {}
    for flavor in setting_list(settings, "cell_lef_flavors"):
        read_lef(platform / "lef" / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef", masters)
    for key in ("above_store_master", "bank_master", "regfile_master"):
        read_lef(platform / "lef" / f"{settings[key]}.lef", masters)
    return masters


# DEF
Component = collections.namedtuple("Component", "name master x y orient")
Pin = collections.namedtuple("Pin", "name net direction use shapes")


def unescape(name):
    return name.replace("\\", "")


def sections(text):
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) \d+ ;(.*?)^END \1", text, re.S | re.M):
        yield match.group(1), match.group(2)


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [tuple(int(value) for value in row) for row in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
    design = {"units": units, "die": die, "rows": rows, "components": {}, "pins": {}, "nets": {},
              "routed_layers": collections.defaultdict(set)}
    for section, body in sections(text):
        for entry in re.findall(r"^\s*- (.*?);\s*$", body, re.S | re.M):
            words = entry.split()
            if section == "COMPONENTS":
                placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
                if placed:
                    x, y, orient = float(placed.group(1)) / units, float(placed.group(2)) / units, placed.group(3)
                else:
                    x, y, orient = None, None, None
                name = unescape(words[0])
                design["components"][name] = Component(name, words[1], x, y, orient)
            elif section == "PINS":
                name = unescape(words[0])
                net = re.search(r"\+ NET (\S+)", entry)
                direction = re.search(r"\+ DIRECTION (\w+)", entry)
                use = re.search(r"\+ USE (\w+)", entry)
                shapes = []
                for port in re.split(r"\+ PORT", entry):
                    layers = re.findall(r"\+ LAYER (\w+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
                    placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
                    if not placed:
                        continue
                    px, py = int(placed.group(1)), int(placed.group(2))
                    for layer, x1, y1, x2, y2 in layers:
                        box = (px + int(x1), py + int(y1), px + int(x2), py + int(y2))
                        if placed.group(3) in ("E", "W", "FE", "FW"):
                            box = (px + int(y1), py + int(x1), px + int(y2), py + int(x2))
                        shapes.append((layer, tuple(value / units for value in box)))
                design["pins"][name] = Pin(name, unescape(net.group(1)) if net else name,
                                           direction.group(1) if direction else "INPUT",
                                           use.group(1) if use else "SIGNAL", shapes)
            elif section == "NETS":
                name = unescape(words[0])
                connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])]
                design["nets"][name] = connections
                for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", entry):
                    design["routed_layers"][layer].add(name)
    return design


def natural_key(name):
    return [int(part) if part.isdigit() else part.lower() for part in re.split(r"(\d+)", name)]


def component_box(component, masters):
    master = masters[component.master]
    width, height = master.width, master.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def core_box(design, settings):
    margin = float(settings["core_margin"])
    x1, y1, x2, y2 = design["die"]
    return (x1 + margin, y1 + margin, x2 - margin, y2 - margin)


def row_core(design):
    units = design["units"]
    if any(count_y != 1 for _, _, _, count_y, _, _ in design["rows"]):
        raise CheckFailed("the DEF has vertical rows")
    heights = sorted({y for _, y, _, _, _, _ in design["rows"]})
    if len(heights) < 2:
        raise CheckFailed("the DEF has fewer than two rows, so the core is unknown")
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    left = min(x for x, _, _, _, _, _ in design["rows"])
    right = max(x + count * step for x, _, count, _, step, _ in design["rows"])
    return (left / units, heights[0] / units, right / units, (heights[-1] + row_height) / units)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def macros_of(design, masters):
    return [component for component in design["components"].values()
            if masters[component.master].kind.startswith("BLOCK")]


# CHECKS
def check_outline(start, settings, masters, expected_die):
    units = start["units"]
    die = start["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    core = row_core(start)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    area = 0.0
    for component in start["components"].values():
        master = masters[component.master]
        if master.kind == "CORE WELLTAP":
            continue
        area += master.width * master.height
    utilization = area / (core_width * core_height)
    target = float(settings["core_utilization"])
    detail = (f"die {width:.2f} x {height:.2f} um, core {core_width:.2f} x {core_height:.2f} um, "
              f"utilization {100 * utilization:.2f}% (target {100 * target:.0f}%)")

    faults = []
    expected_width, expected_height = expected_die
    if (abs(round(width * units) - round(expected_width * units)) > 1
            or abs(round(height * units) - round(expected_height * units)) > 1):
        faults.append(f"die is not the expected {expected_width:.2f} x {expected_height:.2f} um")
    if abs(round(height * units) - 2 * round(width * units)) > 1:
        faults.append(f"die height is {height / width:.4f} times its width, not 2")
    margin = float(settings["core_margin"])
    margins = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    if any(abs(value - margin) > EDGE_TOLERANCE + 1e-9 for value in margins):
        faults.append(f"margins are {' '.join(f'{value:.2f}' for value in margins)} um (west, south, east, north), "
                      f"not {margin:g} um")
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization is more than {100 * UTILIZATION_TOLERANCE:g} point off the target")
    if faults:
        raise CheckFailed(f"{detail}; " + "; ".join(faults))
    return detail


def check_keepouts(design, settings, masters):
    core = core_box(design, settings)
    halo = float(settings["macro_halo"])
    macros = macros_of(design, masters)
    faults = []
    boxes = {}
    for macro in macros:
        if macro.x is None:
            faults.append(f"{macro.name} is not placed")
            continue
        box = component_box(macro, masters)
        boxes[macro.name] = box
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            faults.append(f"{macro.name} lies outside the core")
    names = sorted(boxes)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            if overlaps(boxes[name], boxes[other]):
                faults.append(f"{name} overlaps {other}")
    keepouts = [(name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)) for name, box in boxes.items()]
    inside = 0
    for component in design["components"].values():
        master = masters[component.master]
        if master.kind.startswith("BLOCK"):
            continue
        if component.x is None:
            faults.append(f"{component.name} is not placed")
            continue
        box = component_box(component, masters)
        for name, keepout in keepouts:
            if overlaps(box, keepout):
                inside += 1
                if inside <= 5:
                    faults.append(f"{component.name} lies within the halo of {name}")
    if inside > 5:
        faults.append(f"{inside} cells in all lie within macro halos")
    if faults:
        raise CheckFailed("; ".join(faults))
    return f"{len(boxes)} macros, halo {halo} um, no cell inside"


def pin_edges(pin, die):
    edges = set()
    for _, (x1, y1, x2, y2) in pin.shapes:
        if abs(x1 - die[0]) < EDGE_TOLERANCE:
            edges.add("west")
        if abs(x2 - die[2]) < EDGE_TOLERANCE:
            edges.add("east")
        if abs(y1 - die[1]) < EDGE_TOLERANCE:
            edges.add("south")
        if abs(y2 - die[3]) < EDGE_TOLERANCE:
            edges.add("north")
    return edges


def check_pin_sides(design, settings):
    die = design["die"]
    sides = [("west", setting_list(settings, "pins_west")),
             ("east", setting_list(settings, "pins_east")),
             ("south", setting_list(settings, "pins_south"))]
    corner_pin = settings["pin_corner_clock"]
    corner_limit = float(settings["pin_corner_limit"])
    faults = []
    counted = 0
    for pin in design["pins"].values():
        if pin.use in ("POWER", "GROUND"):
            continue
        counted += 1
        edges = pin_edges(pin, die)
        if pin.name == corner_pin:
            x1, y1, x2, y2 = pin.shapes[0][1] if pin.shapes else (1e9, 1e9, 1e9, 1e9)
            if not ({"south", "west"} & edges) or x1 - die[0] > corner_limit or y1 - die[1] > corner_limit:
                faults.append(f"{pin.name} is not at the south-west corner")
            continue
        wanted = [side for side, patterns in sides if any(re.fullmatch(p.replace("*", ".*"), pin.name) for p in patterns)]
        if not wanted:
            faults.append(f"{pin.name} has no side")
        elif wanted[0] not in edges:
            faults.append(f"{pin.name} is on {'/'.join(sorted(edges)) or 'no edge'}, not {wanted[0]}")
    if faults:
        raise CheckFailed("; ".join(faults[:5]) + (f" and {len(faults) - 5} more" if len(faults) > 5 else ""))
    return f"{counted} pins on their edges"


def macro_roles(design, settings, masters):
    macros = macros_of(design, masters)
    above = [m for m in macros if m.master == settings["above_store_master"]]
    banks = sorted((m for m in macros if m.master == settings["bank_master"]), key=lambda m: natural_key(m.name))
    plane_pattern = settings["label_plane_pattern"].replace("*", ".*")
    regfiles = [m for m in macros if m.master == settings["regfile_master"]]
    planes = [m for m in regfiles if re.fullmatch(plane_pattern, m.name)]
    stores = [m for m in regfiles if m not in planes]
    if len(above) != 1 or len(banks) != 8 or len(planes) != 1 or len(stores) != 1:
        raise CheckFailed(f"found {len(above)} above-row stores, {len(banks)} banks, "
                          f"{len(planes)} label planes and {len(stores)} previous-row stores")
    roles = [(above[0], settings["orientation_above_store"], ("R0", "MY"))]
    roles += [(bank, settings["orientation_bank_west" if index < 4 else "orientation_bank_east"], None)
              for index, bank in enumerate(banks)]
    roles += [(planes[0], settings["orientation_label_plane"], None),
              (stores[0], settings["orientation_previous_store"], None)]
    return roles


def check_orientation(design, settings, masters):
    faults = []
    roles = macro_roles(design, settings, masters)
    for macro, wanted, allowed in roles:
        if allowed and wanted not in allowed:
            faults.append(f"settings give {macro.master} {wanted}, which its pins and stripes do not allow")
        if macro.orient != DEF_ORIENTATION[wanted]:
            faults.append(f"{macro.name} is {macro.orient}, not {DEF_ORIENTATION[wanted]} ({wanted})")
    if faults:
        raise CheckFailed("; ".join(faults))
    return f"{len(roles)} macros as planned"


def check_bank_rows(design, settings, masters):
    lanes = int(settings["lane_count"])
    order = [int(value) for value in setting_list(settings, "bank_row_order")]
    banks = sorted((m for m in macros_of(design, masters) if m.master == settings["bank_master"]),
                   key=lambda m: natural_key(m.name))
    if len(banks) != 8 or sorted(order) != [0, 1, 2, 3] or lanes not in (2, 4):
        raise CheckFailed(f"{len(banks)} banks, bank-row order {order}, {lanes} lanes")
    heights = sorted({bank.y for bank in banks}, reverse=True)
    if len(heights) != 4:
        raise CheckFailed(f"banks stand in {len(heights)} rows, not 4")
    faults = []
    rows = collections.defaultdict(list)
    for index, bank in enumerate(banks):
        row = heights.index(bank.y)
        if row != order.index(index % 4):
            faults.append(f"bank {index} is in row {row}, not row {order.index(index % 4)}")
        rows[index % 4 % lanes].append(row)
    for lane, lane_rows in sorted(rows.items()):
        unique = sorted(set(lane_rows))
        if unique[-1] - unique[0] != len(unique) - 1:
            faults.append(f"lane {lane}'s banks are in rows {' '.join(map(str, unique))}, which are not adjacent")
    detail = ", ".join(f"lane {lane} rows {' '.join(map(str, sorted(set(lane_rows))))}"
                       for lane, lane_rows in sorted(rows.items()))
    if faults:
        raise CheckFailed(f"{detail}; " + "; ".join(faults))
    return f"{detail} (row 0 at the top)"


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.loads = collections.defaultdict(list)
        self.driver = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    port = design["pins"].get(pin)
                    if port and port.direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                direction = self.direction(inst, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.masters[self.design["components"][inst].master]

    def master_name(self, inst):
        return self.design["components"][inst].master

    def direction(self, inst, pin):
        return self.master(inst).pins.get(pin, {}).get("direction", "INPUT")

    def is_sequential(self, inst):
        return self.master_name(inst).startswith(SEQUENTIAL_PREFIXES)

    def signal_pins(self, inst, direction):
        return [pin for pin, info in self.master(inst).pins.items()
                if info["direction"] == direction and info["use"] not in ("POWER", "GROUND")]

    def is_repeater(self, inst):
        return (not self.is_sequential(inst) and self.master(inst).kind == "CORE"
                and len(self.signal_pins(inst, "INPUT")) == 1 and len(self.signal_pins(inst, "OUTPUT")) == 1)

    def reached(self, net, pins):
        found = []
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads[current]:
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        found.append((inst, pin))
                elif pin in pins and self.master_name(inst).startswith("SDF"):
                    found.append((inst, pin))
                elif self.is_repeater(inst):
                    output = self.pin_net.get((inst, self.signal_pins(inst, "OUTPUT")[0]))
                    if output:
                        frontier.append(output)
        return found

    def source_port(self, inst, pin):
        for _ in range(64):
            net = self.pin_net.get((inst, pin))
            if net is None or net not in self.driver:
                return None
            inst, pin = self.driver[net]
            if inst == "PIN":
                return pin
            if self.master_name(inst).startswith("ICG"):
                pin = "CLK"
            elif self.is_repeater(inst):
                pin = self.signal_pins(inst, "INPUT")[0]
            else:
                return None
        return None


def check_scan(design, settings, masters):
    netlist = Netlist(design, masters)
    count = int(settings["scan_chain_count"])
    register_chain = int(settings["scan_register_chain"])
    core_clock = settings["scan_core_clock"]
    register_clock = settings["scan_register_clock"]
    asynchronous = set(setting_list(settings, "scan_asynchronous_inputs"))
    flops = [name for name, component in design["components"].items() if component.master.startswith("SDF")]
    plain = [name for name, component in design["components"].items()
             if component.master.startswith(("DFF", "DHL", "DLL"))]
    faults = []
    if plain:
        faults.append(f"{len(plain)} flops have no scan twin (first {plain[0]})")
    domain = {flop: netlist.source_port(flop, "CLK") for flop in flops}

    crossing = set()
    for flop in flops:
        frontier = [(flop, "D")]
        seen = set()
        for _ in range(4):
            next_frontier = []
            for inst, pin in frontier:
                net = netlist.pin_net.get((inst, pin))
                source = netlist.driver.get(net)
                if source is None:
                    continue
                if source[0] == "PIN":
                    if source[1] in asynchronous:
                        crossing.add(flop)
                    continue
                if source[0] in seen:
                    continue
                seen.add(source[0])
                if source[0] in domain:
                    if domain[source[0]] != domain[flop]:
                        crossing.add(flop)
                    continue
                if not netlist.is_sequential(source[0]):
                    next_frontier += [(source[0], p) for p in netlist.signal_pins(source[0], "INPUT")]
            frontier = next_frontier

    on_chain = collections.Counter()
    lengths = {}
    for chain in range(count):
        port = f"scan_in[{chain}]"
        net = netlist.pin_net.get(("PIN", port))
        members = []
        if net is None:
            faults.append(f"{port} is not connected")
            continue
        while True:
            reached = netlist.reached(net, ("SI",))
            if len(reached) != 1:
                faults.append(f"chain {chain} forks or breaks after {len(members)} flops")
                break
            inst, pin = reached[0]
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends at {pin}")
                break
            if inst in members:
                faults.append(f"chain {chain} loops at {inst}")
                break
            members.append(inst)
            on_chain[inst] += 1
            net = netlist.pin_net.get((inst, "QN"))
            if net is None:
                faults.append(f"chain {chain} stops at {inst}, whose QN is open")
                break
        lengths[chain] = len(members)
        clocks = {domain[m] for m in members}
        wanted = register_clock if chain == register_chain else core_clock
        if clocks - {wanted}:
            faults.append(f"chain {chain} holds flops clocked by {', '.join(sorted(str(c) for c in clocks - {wanted}))}")
        if members and members[-1] in crossing:
            faults.append(f"chain {chain} ends on {members[-1]}, which captures a crossing")

    missing = [flop for flop in flops if on_chain[flop] == 0]
    doubled = [flop for flop in flops if on_chain[flop] > 1]
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain (first {missing[0]})")
    if doubled:
        faults.append(f"{len(doubled)} scan flops are on several chains")
    register_flops = [flop for flop in flops if domain[flop] == register_clock]
    if lengths.get(register_chain) != len(register_flops):
        faults.append(f"chain {register_chain} holds {lengths.get(register_chain)} of {len(register_flops)} {register_clock} flops")
    core_lengths = [length for chain, length in lengths.items() if chain != register_chain]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        faults.append(f"core chains are unbalanced ({min(core_lengths)} to {max(core_lengths)} flops)")
    enable = settings["scan_enable_port"]
    unenabled = [flop for flop in flops if netlist.source_port(flop, "SE") != enable]
    if unenabled:
        faults.append(f"{len(unenabled)} scan flops have SE off {enable} (first {unenabled[0]})")
    if faults:
        raise CheckFailed("; ".join(faults))
    return f"{count} chains of {', '.join(str(lengths[c]) for c in sorted(lengths))} flops"


def layer_range(text):
    low, high = text.split("-")
    return LAYERS[LAYERS.index(low):LAYERS.index(high) + 1]


def check_layers(design, settings):
    signal = layer_range(settings["signal_layers"])
    supply = setting_list(settings, "supply_pin_layers")
    faults = []
    if signal[0] != "M2" or signal[-1] != "M7":
        faults.append(f"signal layers are {settings['signal_layers']}, not M2-M7")
    if set(supply) - {"M8", "M9"}:
        faults.append(f"supply pins use {' '.join(supply)}")
    for pin in design["pins"].values():
        layers = {layer for layer, _ in pin.shapes}
        allowed = supply if pin.use in ("POWER", "GROUND") else signal
        if layers - set(allowed):
            faults.append(f"{pin.name} is on {' '.join(sorted(layers - set(allowed)))}")
    for layer, nets in design["routed_layers"].items():
        if layer not in signal:
            faults.append(f"{len(nets)} signal nets are routed on {layer}")
    if faults:
        raise CheckFailed("; ".join(faults[:5]))
    return f"signals on {signal[0]}-{signal[-1]}, supply pins on {' '.join(supply)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True, action="append",
                        help="the flow's settings file, and any read after it")
    parser.add_argument("--start", required=True, help="DEF of the floorplan with the scan netlist")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="expected die in um, by default die_width and die_height of the settings")
    parser.add_argument("placed", help="DEF of the placed design")
    arguments = parser.parse_args()

    results = []
    try:
        settings = {}
        for path in arguments.settings:
            settings.update(read_settings(path))
        masters = read_masters(settings)
        start = read_def(arguments.start)
        placed = read_def(arguments.placed)
        expected_die = arguments.die or (float(settings["die_width"]), float(settings["die_height"]))
    except Exception as error:
        print(f"FAIL inputs: {error}")
        return 1

    checks = [("outline", lambda: check_outline(start, settings, masters, expected_die)),
              ("keep-outs", lambda: check_keepouts(placed, settings, masters)),
              ("pin sides", lambda: check_pin_sides(placed, settings)),
              ("macro orientation", lambda: check_orientation(placed, settings, masters)),
              ("bank rows", lambda: check_bank_rows(placed, settings, masters)),
              ("scan chains", lambda: check_scan(placed, settings, masters)),
              ("routing layers", lambda: check_layers(placed, settings))]
    for name, check in checks:
        try:
            print(f"PASS {name}: {check()}")
            results.append(True)
        except CheckFailed as failure:
            print(f"FAIL {name}: {failure}")
            results.append(False)
        except Exception as error:
            print(f"FAIL {name}: could not run ({type(error).__name__}: {error})")
            results.append(False)
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
