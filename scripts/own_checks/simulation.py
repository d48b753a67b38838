import os
import subprocess
from pathlib import Path

import cell_models

ROOT = Path(__file__).resolve().parent.parent.parent


class SimulationError(Exception):
    pass


def prepare_netlist(netlist, settings, work, models):
    work.mkdir(parents=True, exist_ok=True)
    logic = work / "netlist.v"
    removed = cell_models.strip_physical_cells(netlist, logic, "`timescale 1ns/1ps\n")
    cells = work / "cells.v"
    try:
        count = cell_models.write_models([logic], cell_models.liberty_files(settings), cells, models)
    except cell_models.ModelError as error:
        raise SimulationError(str(error))
    return [cells, *models, logic], removed, count


def run(files, top, arguments, work, name, timeout):
    simulate = Path(os.environ.get("SIMULATE", ROOT / "tools" / "simulate"))
    if not simulate.exists():
        raise SimulationError(f"simulator hook {simulate} not found")
    file_list = work / f"{name}.f"
    file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    log = work / f"{name}.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run([str(simulate), str(file_list), top, *arguments], cwd=ROOT,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise SimulationError(f"no result after {timeout} s (log {log})")
    return result.returncode, log.read_text(errors="replace"), log
