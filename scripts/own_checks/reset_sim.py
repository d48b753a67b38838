#!/usr/bin/env python3

import argparse
import json
import random
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent))
sys.path.insert(0, str(HERE.parent.parent / "model"))
import simulation  # noqa: E402
from check_floorplan import read_settings  # noqa: E402
from occ_model import TILE_COLUMNS, TILE_ROWS, Beat, encode_beat, simulate  # noqa: E402

BENCH = HERE / "reset_tb.sv"
CONTROL_OUTPUTS = ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "reg_ack"]
ITEMS = [f"known_{name}" for name in CONTROL_OUTPUTS] + ["register", "tile"]


class CheckFailed(Exception):
    pass


# STIMULUS
def write_tile(work, seed):
    rng = random.Random(seed)
    beats = []
    for row in range(TILE_ROWS):
        for column in range(TILE_COLUMNS):
            data_terms = [rng.randrange(1024) for _ in range(4)]
            vectors = [rng.randint(-24, 24) for _ in range(4)]
            last = row == TILE_ROWS - 1 and column == TILE_COLUMNS - 1
            beats.append(Beat(encode_beat(data_terms, vectors), last, not beats))
    outputs, _ = simulate(beats)
    if len(outputs) != 2 * TILE_ROWS:
        raise CheckFailed(f"the model gave {len(outputs)} output beats for one tile")
    stimulus = work / "tile.in.hex"
    expected = work / "tile.out.hex"
    stimulus.write_text("".join(f"{(beat.user << 129) | (beat.last << 128) | beat.data:033x}\n" for beat in beats))
    expected.write_text("".join(f"{(beat.user << 65) | (beat.last << 64) | beat.data:017x}\n" for beat in outputs))
    return stimulus, expected


def rtl_files(sources):
    if len(sources) == 1 and sources[0].endswith(".json"):
        description = json.loads(Path(sources[0]).read_text())
        root = Path(sources[0]).resolve().parent
        return [root / name for name in description["files"]]
    return [Path(source) for source in sources]


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="gate-level netlist of occ")
    source.add_argument("--rtl", nargs="+", help="RTL files, or the design description that lists them")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--model", action="append", default=[], help="hand-written cell or macro model")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--handshake-cycles", type=int, default=200, help="clk_reg cycles allowed for an acknowledge")
    parser.add_argument("--tile-cycles", type=int, default=6000, help="clk_core cycles allowed for each tile phase")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    models = [Path(model) for model in arguments.model]
    try:
        if arguments.netlist:
            files, removed, count = simulation.prepare_netlist(arguments.netlist, read_settings(arguments.settings),
                                                               work, models)
            print(f"netlist: {arguments.netlist}, {removed} physical cells left out, {count} cell models from Liberty")
        else:
            files = models + rtl_files(arguments.rtl)
            print(f"RTL: {' '.join(arguments.rtl)}")
        stimulus, expected = write_tile(work, arguments.seed)
        code, text, log = simulation.run(files + [BENCH], "reset_tb",
                                         [f"+stimulus={stimulus}", f"+expected={expected}",
                                          f"+timeout={arguments.handshake_cycles}", f"+tile_cycles={arguments.tile_cycles}"],
                                         work, "reset", arguments.timeout)
        if code != 0 or "BENCH DONE" not in text:
            raise CheckFailed(f"the simulator exited with {code} before the bench ended (log {log})")
    except (CheckFailed, simulation.SimulationError, OSError) as error:
        print(f"FAIL reset simulation: could not run ({error})")
        return 1

    results = {}
    for match in re.finditer(r"^RESULT (\w+) (PASS|FAIL) (.*)$", text, re.M):
        results[match.group(1)] = (match.group(2), match.group(3))
    failed = []
    for item in ITEMS:
        verdict, detail = results.get(item, ("FAIL", "not reported by the bench"))
        label = item.replace("_", " ", 1) if item.startswith("known_") else item
        print(f"{verdict} {label}: {detail}")
        if verdict != "PASS":
            failed.append(label)
    if failed:
        print(f"FAIL reset simulation: {', '.join(failed)}")
        return 1
    print("PASS reset simulation: control outputs known after the minimum resets, FRAME read back, "
          "one tile out as the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
