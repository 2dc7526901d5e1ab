#!/usr/bin/env python3
"""Sign-off run that extracted a given database."""

import argparse
import hashlib
import json
import pathlib
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def problem(run, wanted, corner):
    """Why a run cannot stand for the database, or None."""
    report = run / "report.json"
    for path in (report, run / "layout" / "final.v", run / "parasitics" / f"{corner}.spef"):
        if not path.is_file():
            return f"{run} has no {path.relative_to(run)}"
    try:
        inputs = json.loads(report.read_text()).get("inputs", {})
    except (OSError, ValueError) as error:
        return f"{report} is unreadable: {error}"
    if wanted not in inputs.values():
        return f"{run} did not read the database as it is now (sha256 {wanted[:12]} is not among its inputs)"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="the .odb that the run must have read")
    parser.add_argument("corner", help="corner name of the SPEF, such as slow_1p08V_125C")
    parser.add_argument("--runs", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--run", help="the sign-off run to take, which must have read the database")
    arguments = parser.parse_args()

    # Match the database by content, since a run folder can be reused for another database
    if not pathlib.Path(arguments.database).is_file():
        print(f"signoff_parasitics: {arguments.database} is missing", file=sys.stderr)
        return 1
    wanted = digest(arguments.database)

    # Check the named run alone
    if arguments.run:
        reason = problem(pathlib.Path(arguments.run), wanted, arguments.corner)
        if reason:
            print(f"signoff_parasitics: {reason}", file=sys.stderr)
            return 1
        print(arguments.run)
        return 0

    # Else search every run and print the newest one
    found = []
    for report in pathlib.Path(arguments.runs).glob("*/report.json"):
        run = report.parent
        if problem(run, wanted, arguments.corner) is None:
            found.append(((run / "parasitics" / f"{arguments.corner}.spef").stat().st_mtime, run))
    if not found:
        return 1
    print(max(found)[1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
