#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from abstract_view import ViewError, read_def, read_lef  # noqa: E402


class CheckError(Exception):
    pass


# NETLIST
def netlist_ports(path, top):
    text = Path(path).read_text()
    match = re.search(rf"^module {re.escape(top)}\b.*?;(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path} has no module {top}")
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;",
                                             match.group(1), re.M):
        ports.append((direction, width, name))
    if not ports:
        raise CheckError(f"module {top} of {path} declares no ports")
    return ports


def bits(ports):
    result = {}
    for direction, width, name in ports:
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            for index in range(min(high, low), max(high, low) + 1):
                result[f"{name}[{index}]"] = direction
        else:
            result[name] = direction
    return result


def wrapper(arguments):
    ports = netlist_ports(arguments.netlist, arguments.cell)
    names = [name for _, _, name in ports]
    lines = [f"module {arguments.top} ({', '.join(names)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines.append(f"  {arguments.cell} block ({connections});")
    lines.append("endmodule")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    return 0


# LIBERTY
def liberty_pins(path):
    """Direction and capacitance of every pin, with bus members named by bit."""
    text = Path(path).read_text()
    pins = {}
    supplies = set(re.findall(r'pg_pin\s*\(\s*"?(\w+)"?\s*\)', text))
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        body = text[match.end():match.end() + 2000]
        direction = re.search(r"\bdirection\s*:\s*(\w+)\s*;", body)
        capacitance = re.search(r"(?<![_\w])capacitance\s*:\s*([-0-9.eE]+)\s*;", body)
        if not direction or not capacitance:
            raise CheckError(f"pin {match.group(1)} of {path} has no direction or capacitance")
        pins[match.group(1)] = (direction.group(1), float(capacitance.group(1)))
    if not pins:
        raise CheckError(f"{path} has no pins")
    return pins, supplies


# TIMING RESULTS
def read_timing(path, kind, corner):
    results = {"ports": {}, "loads": {}, "resets": {}, "crossings": [], "worst": None}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise CheckError(f"{path} is cut short")
    header = lines[0].split("\t")
    if header != ["kind", kind, "corner", corner]:
        raise CheckError(f"{path} holds {' '.join(header)}, not {kind} timing at {corner}")
    for line in lines[1:-1]:
        fields = line.split("\t")
        if fields[0] == "port" and len(fields) == 6:
            _, condition, name, direction, setup, hold = fields
            results["ports"][(condition, name)] = (direction, slack(setup), slack(hold))
        elif fields[0] == "load" and len(fields) == 3:
            results["loads"][fields[1]] = float(fields[2])
        elif fields[0] == "worst" and len(fields) == 5:
            results["worst"] = (float(fields[2]), float(fields[4]))
        elif fields[0] == "reset" and len(fields) == 5:
            results["resets"][fields[1]] = (float(fields[2]), fields[3], float(fields[4]))
        elif fields[0] == "crossing" and len(fields) == 6:
            results["crossings"].append((fields[1], fields[2], float(fields[3]), fields[4], float(fields[5])))
        else:
            raise CheckError(f"unparsed line in {path}: {line}")
    return results


def slack(text):
    return None if text == "none" else float(text)


def show(value):
    return "-" if value is None else f"{value:.1f}"


# COMPARE
def compare(arguments):
    problems = []
    lines = []
    tolerance = arguments.tolerance

    flat = {corner: read_timing(getattr(arguments, f"flat_{corner.lower()}"), "flat", corner)
            for corner in ("SS", "FF")}
    model = {corner: read_timing(getattr(arguments, f"model_{corner.lower()}"), "model", corner)
             for corner in ("SS", "FF")}
    signoff = {}
    for item in arguments.signoff:
        mode, corner, path = item.split(":", 2)
        signoff[(mode, corner)] = read_timing(path, "signoff", corner)

    # TIE TO SIGN-OFF
    lines.append("Flat timing with the sign-off constraints against the sign-off report (ps)")
    figures = json.loads(Path(arguments.report).read_text()).get("figures", {})
    for (mode, corner), results in sorted(signoff.items()):
        for index, check in enumerate(("setup", "hold")):
            key = f"{check}_slack_{mode}_{corner}_ns"
            if key not in figures:
                problems.append(f"the sign-off report has no figure {key}")
                continue
            reported = 1000 * figures[key]
            own = results["worst"][index]
            verdict = "ok" if abs(own - reported) <= arguments.tie else "FAIL"
            if verdict == "FAIL":
                problems.append(f"flat {check} {mode} {corner} {own:.1f} ps against sign-off's {reported:.1f} ps")
            lines.append(f"  {mode:5s} {corner} {check:5s}  flat {own:8.1f}  sign-off {reported:8.1f}  "
                         f"difference {own - reported:5.1f}  {verdict}")
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            if (mode, corner) not in signoff:
                problems.append(f"no flat timing with the sign-off constraints for {mode} at {corner}")

    # PIN SETS
    ports = bits(netlist_ports(arguments.netlist, arguments.cell))
    liberty = {corner: liberty_pins(getattr(arguments, f"liberty_{corner.lower()}")) for corner in ("SS", "FF")}
    _, macros = read_lef(arguments.lef)
    lef_pins = next(iter(macros.values()))["pins"] if len(macros) == 1 else {}
    _, _, def_pins, _ = read_def(arguments.layout)
    lef_direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    for corner, (pins, supplies) in liberty.items():
        signal = {name: value[0] for name, value in pins.items()}
        if signal != ports:
            missing = sorted(set(ports) - set(signal))
            extra = sorted(set(signal) - set(ports))
            problems.append(f"{corner} model pins differ from the netlist's ports (missing {missing[:5]}, "
                            f"extra {extra[:5]}, or another direction)")
        if supplies != set(arguments.supplies):
            problems.append(f"{corner} model supply pins {sorted(supplies)}, not {arguments.supplies}")
    for source, pins in (("LEF", lef_pins), ("DEF", def_pins)):
        signal = {name: lef_direction.get(pin["direction"], pin["direction"]) for name, pin in pins.items()
                  if pin["use"] not in ("POWER", "GROUND")}
        supplies = {name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
        if signal != ports or supplies != set(arguments.supplies):
            problems.append(f"the {source} pins differ from the netlist's ports and supplies")
    lines.append("")
    lines.append(f"Pins: {len(ports)} netlist ports, {len(liberty['SS'][0])} and {len(liberty['FF'][0])} model pins "
                 f"at SS and FF, {len(lef_pins)} LEF pins and {len(def_pins)} DEF pins with the supplies")

    # INPUT LOADS
    worst_load = (0.0, "")
    for corner in ("SS", "FF"):
        pins = liberty[corner][0]
        for name, load in flat[corner]["loads"].items():
            capacitance = pins.get(name, (None, None))[1]
            if capacitance is None:
                problems.append(f"input {name} has no capacitance in the {corner} model")
                continue
            if load == 0 and capacitance == 0:
                continue
            share = abs(capacitance - load) / max(load, capacitance)
            if share > arguments.load_tolerance:
                problems.append(f"input {name} at {corner}: model {capacitance:.4f} fF against {load:.4f} fF extracted")
            if share >= worst_load[0]:
                worst_load = (share, f"{name} at {corner}")
        for name, direction in ports.items():
            if direction == "input" and name not in flat[corner]["loads"]:
                problems.append(f"no extracted load of input {name} at {corner}")
    lines.append(f"Input capacitance against the extracted load: worst {100 * worst_load[0]:.2f}% "
                 f"({worst_load[1]}), limit {100 * arguments.load_tolerance:.0f}%")

    # PORTS
    listed = set(arguments.clocks) | set(arguments.constant) | set(arguments.resets)
    table = []
    worst = {"SS": (0.0, ""), "FF": (0.0, "")}
    untimed = []
    for name in ports:
        if name in listed:
            continue
        direction = ports[name]
        row = {"port": name, "direction": direction}
        timed = False
        for corner, index, check in (("SS", 1, "setup"), ("FF", 2, "hold")):
            for condition in ("nominal", "large") if direction == "output" else ("nominal",):
                flat_result = flat[corner]["ports"].get((condition, name))
                model_result = model[corner]["ports"].get((condition, name))
                if flat_result is None or model_result is None:
                    problems.append(f"{name} has no {condition} {check} timing at {corner} on "
                                    f"{'the flat side' if flat_result is None else 'the model'}")
                    continue
                flat_slack, model_slack = flat_result[index], model_result[index]
                if (flat_slack is None) != (model_slack is None):
                    problems.append(f"{name} {check} at {corner} ({condition} load): timed on one side only "
                                    f"(flat {show(flat_slack)}, model {show(model_slack)})")
                    continue
                if flat_slack is None:
                    continue
                timed = True
                difference = model_slack - flat_slack
                if abs(difference) > tolerance:
                    problems.append(f"{name} {check} at {corner} ({condition} load): model {model_slack:.1f} ps, "
                                    f"flat {flat_slack:.1f} ps, {difference:+.1f} ps apart")
                if abs(difference) >= abs(worst[corner][0]):
                    worst[corner] = (difference, f"{name} {check} {condition}")
                row[f"{check}_{condition}"] = (flat_slack, model_slack)
            derated = flat[corner]["ports"].get(("derated", name))
            nominal = flat[corner]["ports"].get(("nominal", name))
            if derated and nominal and derated[index] is not None and nominal[index] is not None:
                row[f"margin_{check}"] = nominal[index] - derated[index]
        if timed:
            table.append(row)
        else:
            untimed.append(name)

    lines.append("")
    lines.append(f"Chip constraints: clocks at the ports with no latency, every input at {arguments.transition:g} ps, "
                 f"the stated output loads and {arguments.large_load:g} fF on every output, functional mode")
    lines.append(f"Model against flat, {len(table)} data ports, tolerance {tolerance:.0f} ps: worst setup difference "
                 f"at SS {worst['SS'][0]:+.2f} ps ({worst['SS'][1]}), worst hold difference at FF "
                 f"{worst['FF'][0]:+.2f} ps ({worst['FF'][1]})")
    if arguments.shown:
        lines.append("")
        lines.append("Outputs with several driving registers, hold at FF (ps)")
        for name in arguments.shown:
            row = next((row for row in table if row["port"] == name), None)
            if row is None:
                problems.append(f"{name} is not compared")
                continue
            for condition in ("nominal", "large"):
                flat_slack, model_slack = row.get(f"hold_{condition}", (None, None))
                lines.append(f"  {name:16s} {condition:7s} load  flat {show(flat_slack):>8s}  "
                             f"model {show(model_slack):>8s}")

    lines.append("")
    lines.append("Not compared")
    for name in arguments.clocks:
        lines.append(f"  {name}: clock, whose latency the model's arcs carry")
    for name in arguments.constant:
        lines.append(f"  {name}: held at 0 by case analysis in functional mode")
    for name in arguments.resets:
        lines.append(f"  {name}: asynchronous, held by sign-off to a bound without clock latency, which no model "
                     f"arc carries; the chip times it as an asynchronous input")
        for corner in ("SS", "FF"):
            reset = signoff.get(("func", corner), {}).get("resets", {}).get(name)
            if reset is None:
                problems.append(f"no delay of {name} at {corner}")
                continue
            arrival, endpoint, bound_slack = reset
            lines.append(f"    {corner}: {arrival:.1f} ps to {endpoint}, slack {bound_slack:.1f} ps against the bound")
    crossings = signoff.get(("func", "SS"), {}).get("crossings", [])
    if not crossings:
        problems.append("no crossing of the register port listed")
    lines.append("  Register port crossings: inside the block between clk_reg and clk_core, held by sign-off to the "
                 "same bound without clock latency; no port arc carries them")
    for corner in ("SS", "FF"):
        for source, clock, arrival, endpoint, bound_slack in signoff.get(("func", corner), {}).get("crossings", []):
            lines.append(f"    {corner}: {source} to {clock}, {arrival:.1f} ps to {endpoint}, "
                         f"slack {bound_slack:.1f} ps against the bound")
    if untimed:
        lines.append(f"  {len(untimed)} ports with no timed path on either side (unconnected or held constant): "
                     + " ".join(untimed))

    lines.append("")
    lines.append("Ports (ps): setup at SS and hold at FF, flat and model and their difference (model less flat), at the "
                 "stated load and for outputs at the larger load, and the variation margin that the chip adds (flat "
                 "without derates less flat with the sign-off derates)")
    lines.append(f"  {'port':20s} {'dir':6s} {'setup flat':>10s} {'model':>8s} {'diff':>5s} {'large':>5s} "
                 f"{'margin':>6s}  {'hold flat':>9s} {'model':>8s} {'diff':>5s} {'large':>5s} {'margin':>6s}")

    def difference(pair):
        return None if None in pair else pair[1] - pair[0]

    for row in table:
        setup = row.get("setup_nominal", (None, None))
        hold = row.get("hold_nominal", (None, None))
        setup_large = difference(row.get("setup_large", (None, None)))
        hold_large = difference(row.get("hold_large", (None, None)))
        lines.append(f"  {row['port']:20s} {row['direction']:6s} {show(setup[0]):>10s} {show(setup[1]):>8s} "
                     f"{show(difference(setup)):>5s} {show(setup_large):>5s} {show(row.get('margin_setup')):>6s}  "
                     f"{show(hold[0]):>9s} {show(hold[1]):>8s} {show(difference(hold)):>5s} {show(hold_large):>5s} "
                     f"{show(row.get('margin_hold')):>6s}")

    if arguments.margins:
        margins = {row["port"]: {"setup_ss": row.get("margin_setup"), "hold_ff": row.get("margin_hold"),
                                 "direction": row["direction"]} for row in table}
        Path(arguments.margins).write_text(json.dumps(margins, indent=1, sort_keys=True) + "\n")

    verdict = "FAIL" if problems else "PASS"
    header = [f"models {arguments.level}: {verdict}, {len(problems)} problems"]
    header += [f"  {problem}" for problem in problems]
    Path(arguments.out).write_text("\n".join(header + [""] + lines) + "\n")
    print(header[0])
    for problem in problems[:20]:
        print(f"models {arguments.level}: FAIL {problem}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper_parser = commands.add_parser("wrapper", help="a netlist with one instance of the model")
    wrapper_parser.add_argument("--netlist", required=True)
    wrapper_parser.add_argument("--cell", default="occ")
    wrapper_parser.add_argument("--top", default="occ_chip")
    wrapper_parser.add_argument("--out", required=True)
    compare_parser = commands.add_parser("compare", help="the models against the flat timing")
    compare_parser.add_argument("--level", required=True)
    compare_parser.add_argument("--cell", default="occ")
    for side in ("flat", "model"):
        for corner in ("ss", "ff"):
            compare_parser.add_argument(f"--{side}-{corner}", required=True, help=f"{side} timing at {corner}")
    compare_parser.add_argument("--signoff", action="append", default=[],
                                help="MODE:CORNER:FILE of flat timing with the sign-off constraints")
    compare_parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    compare_parser.add_argument("--liberty-ss", required=True)
    compare_parser.add_argument("--liberty-ff", required=True)
    compare_parser.add_argument("--netlist", required=True)
    compare_parser.add_argument("--lef", required=True)
    compare_parser.add_argument("--layout", required=True, help="routed DEF")
    compare_parser.add_argument("--tolerance", type=float, default=5.0, help="ps between model and flat")
    compare_parser.add_argument("--tie", type=float, default=2.0, help="ps between flat and sign-off")
    compare_parser.add_argument("--load-tolerance", type=float, default=0.10)
    compare_parser.add_argument("--clocks", nargs="*", default=["clk_core", "clk_reg"])
    compare_parser.add_argument("--constant", nargs="*", default=["scan_mode", "scan_en"])
    compare_parser.add_argument("--resets", nargs="*", default=["rst_core_n", "rst_reg_n"])
    compare_parser.add_argument("--shown", nargs="*", default=["s_axis_tready", "m_axis_tvalid", "reg_ack"])
    compare_parser.add_argument("--supplies", nargs="*", default=["VDD", "VSS"])
    compare_parser.add_argument("--margins", help="JSON file for each port's variation margin")
    compare_parser.add_argument("--transition", type=float, required=True, help="ps at every input")
    compare_parser.add_argument("--large-load", type=float, required=True, help="fF on every output")
    compare_parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return wrapper(arguments) if arguments.command == "wrapper" else compare(arguments)
    except (OSError, ValueError, KeyError, IndexError, CheckError, ViewError) as error:
        print(f"models: FAIL cannot run ({error})")
        if arguments.command == "compare":
            Path(arguments.out).write_text(f"models {arguments.level}: FAIL, cannot run ({error})\n")
        return 1


if __name__ == "__main__":
    sys.exit(main())
