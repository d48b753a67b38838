#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import simulation  # noqa: E402
from check_floorplan import read_settings  # noqa: E402

BENCH = Path(__file__).resolve().parent / "scan_shift_tb.sv"
CHAINS = 8


class CheckFailed(Exception):
    pass


def read_chain_report(path):
    lengths = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] == "chain":
            continue
        if len(words) < 3 or not words[0].isdigit() or not words[2].isdigit():
            raise CheckFailed(f"{path} line {number} is not a chain row: {line.strip()}")
        lengths[int(words[0])] = int(words[2])
    if sorted(lengths) != list(range(CHAINS)):
        raise CheckFailed(f"{path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


def read_samples(text, cycles):
    samples = []
    for match in re.finditer(r"^shift (\d+) ([01xzXZ]{8}) ([01xzXZ]{8})$", text, re.M):
        if int(match.group(1)) != len(samples):
            raise CheckFailed(f"sample {match.group(1)} is out of order")
        # Printed MSB first, so chain k is character 7 - k.
        samples.append((match.group(2)[::-1].lower(), match.group(3)[::-1].lower()))
    if len(samples) != 2 * cycles or "BENCH DONE" not in text:
        raise CheckFailed(f"the bench printed {len(samples)} of {2 * cycles} samples")
    return samples


def find_delay(inputs, outputs, window, margin):
    # Returns the delay and inversion under which the whole first window matches.
    for delay in range(0, window - margin + 1):
        first = outputs[delay]
        if first not in "01":
            continue
        inverted = first != inputs[0]
        if all(outputs[t] in "01" and (outputs[t] != inputs[t - delay]) == inverted for t in range(delay, window)):
            return delay, inverted
    return None


def check_chain(chain, samples, cycles, margin):
    inputs = [sample[0][chain] for sample in samples]
    outputs = [sample[1][chain] for sample in samples]
    found = find_delay(inputs, outputs, cycles, margin)
    if found is None:
        unknown = sum(1 for value in outputs[:cycles] if value not in "01")
        raise CheckFailed(f"the LFSR sequence never came out ({cycles} samples, {unknown} unknown)")
    delay, inverted = found
    for t in range(cycles, 2 * cycles):
        expected = inputs[t - delay] if not inverted else {"0": "1", "1": "0"}[inputs[t - delay]]
        if outputs[t] != expected:
            raise CheckFailed(f"delay {delay}, but the random phase differs at cycle {t} ({outputs[t]} for {expected})")
    return delay, inverted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report with one row per chain")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--model", action="append", default=[], help="hand-written cell or macro model")
    parser.add_argument("--work", required=True)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    try:
        expected = read_chain_report(arguments.chains)
        cycles = max(expected.values()) + arguments.margin
        files, removed, count = simulation.prepare_netlist(
            arguments.netlist, read_settings(arguments.settings), work, [Path(m) for m in arguments.model])
        print(f"netlist: {removed} physical cells left out, {count} cell models from Liberty")
        # Shifting drives the cost banks from scrambled state and the bench never resets, so their
        # access order follows no rule here.
        code, text, log = simulation.run(files + [BENCH], "scan_shift_tb",
                                         [f"+cycles={cycles}", f"+seed={arguments.seed}", "+no_cost_bank_check"],
                                         work, "scan_shift", arguments.timeout)
        if code != 0:
            raise CheckFailed(f"the simulator exited with {code} (log {log})")
        samples = read_samples(text, cycles)
    except (CheckFailed, simulation.SimulationError, OSError) as error:
        print(f"FAIL scan shift: could not run ({error})")
        return 1

    lengths = []
    failed = 0
    for chain in range(CHAINS):
        try:
            delay, inverted = check_chain(chain, samples, cycles, arguments.margin)
            if delay != expected[chain]:
                raise CheckFailed(f"{delay} flops in simulation, {expected[chain]} in the report")
            lengths.append(delay)
            print(f"PASS chain {chain}: {delay} flops, {'inverting' if inverted else 'not inverting'}")
        except CheckFailed as failure:
            failed += 1
            print(f"FAIL chain {chain}: {failure}")
    if failed:
        print(f"FAIL scan shift: {failed} of {CHAINS} chains")
        return 1
    print(f"PASS scan shift: {CHAINS} chains of {', '.join(map(str, lengths))} flops, {2 * cycles} shift cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
