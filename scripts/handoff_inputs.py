#!/usr/bin/env python3

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def file_sum(path, problems, what):
    try:
        return sha256(path)
    except OSError as error:
        problems.append(f"cannot read {what} {path} ({error.strerror})")
        return None


def same_path(first, second):
    return Path(first).resolve() == Path(second).resolve()


# SIGN-OFF RUN
def check_signoff(report_path, built, handed, problems):
    try:
        report = json.loads(Path(report_path).read_text())
    except (OSError, ValueError) as error:
        problems.append(f"cannot read the sign-off report {report_path} ({error})")
        return
    if report.get("verdict") != "PASS":
        problems.append(f"the sign-off run {report_path} gave {report.get('verdict')}, not PASS")
    judged = report.get("inputs", {})
    for role in ("gds", "layout"):
        judged_sum = next((value for path, value in judged.items() if same_path(path, built[role]["path"])), None)
        if judged_sum is None:
            problems.append(f"the sign-off run did not judge {built[role]['path']}")
            continue
        if built[role]["sha256"] is not None and judged_sum != built[role]["sha256"]:
            problems.append(f"{built[role]['path']} is not the file that sign-off judged "
                            f"(sha256 {built[role]['sha256']}, judged {judged_sum})")
        if role in handed and handed[role]["sha256"] is not None and judged_sum != handed[role]["sha256"]:
            problems.append(f"the handed {handed[role]['path']} is not the file that sign-off judged "
                            f"(sha256 {handed[role]['sha256']}, judged {judged_sum})")


# OWN CHECKS
def check_own(results_path, built, handed, problems):
    try:
        results = json.loads(Path(results_path).read_text())
    except (OSError, ValueError) as error:
        problems.append(f"cannot read the own checks' results {results_path} ({error})")
        return 0
    if not results:
        problems.append(f"{results_path} lists no own check")
    for name, result in results.items():
        if result.get("verdict") != "PASS":
            problems.append(f"own check {name} gave {result.get('verdict')}: {result.get('figure')}")
        reads = result.get("reads", [])
        if not reads:
            problems.append(f"own check {name} names no file that it read")
        for read in reads:
            now = file_sum(read["path"], problems, f"the file that own check {name} read,")
            if now is not None and now != read["sha256"]:
                problems.append(f"{read['path']} changed after own check {name} read it "
                                f"(sha256 {now}, read {read['sha256']})")
            role = read["role"]
            if role in built and not same_path(read["path"], built[role]["path"]):
                problems.append(f"own check {name} read {read['path']}, not {built[role]['path']}")
            if role in handed and handed[role]["sha256"] is not None and read["sha256"] != handed[role]["sha256"]:
                problems.append(f"the handed {handed[role]['path']} is not the {role} that own check {name} read "
                                f"(sha256 {handed[role]['sha256']}, read {read['sha256']})")
    return len(results)


# SPARE REPORT
# The report reads the routed database, from which the views are written.
def check_spares(report_path, database, views_sums, problems):
    try:
        text = Path(report_path).read_text()
    except OSError as error:
        problems.append(f"cannot read the spare report {report_path} ({error.strerror})")
        return
    match = re.search(r"^read database (\S+) sha256 ([0-9a-f]{64})$", text, re.M)
    if not match:
        problems.append(f"the spare report {report_path} names no database that it read")
        return
    read_path, read_sum = match.groups()
    if not same_path(read_path, database):
        problems.append(f"the spare report read {read_path}, not {database}")
    now = file_sum(database, problems, "the routed database")
    if now is not None and now != read_sum:
        problems.append(f"{database} changed after the spare report read it (sha256 {now}, read {read_sum})")
    try:
        lines = Path(views_sums).read_text().splitlines()
    except OSError as error:
        problems.append(f"cannot read the views' input sums {views_sums} ({error.strerror})")
        return
    written = [line.split()[0] for line in lines if len(line.split()) == 2 and same_path(line.split()[1], database)]
    if not written:
        problems.append(f"{views_sums} does not name {database}")
    elif written[0] != read_sum:
        problems.append(f"the views were written from another {database} than the spare report read "
                        f"(sha256 {written[0]}, read {read_sum})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    parser.add_argument("--own-checks", required=True, help="results.json of the own checks")
    parser.add_argument("--spares", help="spare report of a base level")
    parser.add_argument("--database", help="routed database that the views were written from")
    parser.add_argument("--views-sums", help="input sums of the views")
    for role in ("gds", "layout", "netlist", "spef"):
        parser.add_argument(f"--{role}", required=True, help=f"built {role}")
        parser.add_argument(f"--handed-{role}", required=True, help=f"handed {role}")
    parser.add_argument("--signoff-spef", required=True, help="parasitics that sign-off extracted")
    arguments = parser.parse_args()

    problems = []
    built = {}
    handed = {}
    for role in ("gds", "layout", "netlist", "spef"):
        path = getattr(arguments, role)
        built[role] = {"path": path, "sha256": file_sum(path, problems, f"the built {role}")}
        copy = getattr(arguments, f"handed_{role}")
        if role == "spef":
            continue
        handed[role] = {"path": copy, "sha256": file_sum(copy, problems, f"the handed {role}")}
        if None not in (built[role]["sha256"], handed[role]["sha256"]) \
                and built[role]["sha256"] != handed[role]["sha256"]:
            problems.append(f"the handed {copy} differs from {path}")

    # The handed parasitics are sign-off's own, from which the models were
    # written; the own clock check times the layout flow's extraction.
    extracted = file_sum(arguments.signoff_spef, problems, "sign-off's parasitics")
    handed_spef = file_sum(arguments.handed_spef, problems, "the handed spef")
    if None not in (extracted, handed_spef) and extracted != handed_spef:
        problems.append(f"the handed {arguments.handed_spef} differs from {arguments.signoff_spef}")
    if Path(arguments.signoff_spef).resolve().parent.parent != Path(arguments.signoff).resolve().parent:
        problems.append(f"{arguments.signoff_spef} is not of the sign-off run {arguments.signoff}")

    check_signoff(arguments.signoff, built, handed, problems)
    checks = check_own(arguments.own_checks, built, handed, problems)
    if arguments.spares:
        if not (arguments.database and arguments.views_sums):
            problems.append("a spare report needs --database and --views-sums")
        else:
            check_spares(arguments.spares, arguments.database, arguments.views_sums, problems)

    for problem in problems:
        print(f"handoff: {arguments.level}: {problem}")
    if problems:
        print(f"handoff: {arguments.level} refused, {len(problems)} problems")
        return 1
    spares = ", the spare report" if arguments.spares else ""
    print(f"handoff: {arguments.level}: the handed GDS, DEF and netlist are the files that sign-off, "
          f"{checks} own checks{spares} read, and the handed SPEF is sign-off's extraction")
    return 0


if __name__ == "__main__":
    sys.exit(main())
