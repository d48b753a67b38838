#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import string
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CELL_LIBRARIES = [
    f"asap7sc7p5t_{group}_{vt}_SS_nldm_{date}.lib{suffix}"
    for vt in ("RVT", "LVT", "SLVT")
    for group, date, suffix in (("SIMPLE", "211120", ".gz"), ("AO", "211120", ".gz"), ("OA", "211120", ".gz"),
                                ("INVBUF", "220122", ".gz"), ("SEQ", "220123", ""))
]
MACRO_LIBRARIES = ["fakeram_256x64.lib", "fakeram7_2048x39.lib", "fakeregfile_64x64.lib"]
SCAN_OUTPUTS = "scan_out"


def libraries():
    return [str(PLATFORM / "lib" / "NLDM" / name) for name in CELL_LIBRARIES + MACRO_LIBRARIES]


def without_port(text, port):
    """The netlist with an output port of the top turned into a plain wire."""
    header = re.compile(r"(module\s+occ\s*\()(.*?)(\);)", re.S)
    match = header.search(text)
    if not match:
        sys.exit("prove.py: no module occ in the netlist")
    names = [name.strip() for name in match.group(2).split(",")]
    if port not in names:
        sys.exit(f"prove.py: module occ has no port {port}")
    names.remove(port)
    text = text[:match.start(2)] + ", ".join(names) + text[match.end(2):]
    declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){port}\s*;", re.M)
    text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
    if count != 1:
        sys.exit(f"prove.py: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist of occ equal to the RTL.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="folder of the run; the inputs go one folder below it")
    parser.add_argument("--lanes", default="4")
    parser.add_argument("--stages", help="stages of the synthesis run, as hints")
    parser.add_argument("--threads", default="8")
    parser.add_argument("--budget", default="3600", help="wall-clock seconds")
    parser.add_argument("sources", nargs="+")
    options = parser.parse_args()

    # The checker refuses paths through links, so everything is given by its real path.
    work = Path(options.work).resolve()
    inputs = work / "in"
    if work.exists():
        shutil.rmtree(work)
    inputs.mkdir(parents=True)

    # REFERENCE
    reference = ["gatesyn", "ref", "--top", "occ", "-G", f"LANES={options.lanes}", "--remove-port", SCAN_OUTPUTS,
                 "--findings", str(inputs / "ref.found"), "-o", str(inputs / "ref.v")]
    for library in libraries():
        reference += ["--lib", library]
    reference += [str(Path(source).resolve()) for source in options.sources]
    with open(work / "ref.log", "w") as log:
        if subprocess.run(reference, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"prove.py: the reference was not written, see {work / 'ref.log'}")

    # CANDIDATE
    # The scan outputs are tied low in the RTL and driven by the chains in layout, so neither side keeps them.
    netlist = Path(options.netlist).resolve().read_text()
    (inputs / "net.v").write_text(without_port(netlist, SCAN_OUTPUTS))

    hints = []
    if options.stages:
        shutil.copytree(Path(options.stages).resolve(), inputs / "stages")
        hints.append("'in/stages'")

    # JOB
    template = string.Template((HERE / "job.yaml.in").read_text())
    job = template.substitute(libraries=", ".join(f"'{name}'" for name in libraries()), hints=", ".join(hints),
                              threads=options.threads, budget=options.budget)
    (work / "job.yaml").write_text(job)

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(result.returncode, "refused or failed")
    print(f"prove.py: {options.netlist} against the RTL: {verdict} (exit {result.returncode}), log in {work / 'eqcheck.log'}")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
