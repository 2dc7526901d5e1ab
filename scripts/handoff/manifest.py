#!/usr/bin/env python3
"""Manifest of the hand-off folder: size, digest, commit and origin of every file."""

import argparse
import csv
import hashlib
import pathlib
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", type=pathlib.Path)
    parser.add_argument("--provenance", type=pathlib.Path, required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--run", action="append", default=[], metavar="RUN=SHA256:VERDICT",
                        help="sign-off run, the digest of its report when the sources were read, and its verdict")
    arguments = parser.parse_args()

    # The runs must still hold the reports that the hand-off was built from
    verdicts = {}
    problems = []
    for entry in arguments.run:
        run, _, rest = entry.partition("=")
        expected, _, verdict = rest.partition(":")
        report = pathlib.Path(run) / "report.json"
        if not report.is_file() or digest(report) != expected:
            problems.append(f"{report} changed while the hand-off was built")
        verdicts[run] = verdict

    # One row per file, with the origin that stamp.py recorded
    out = arguments.handoff / "MANIFEST.csv"
    rows = []
    for path in sorted(arguments.handoff.rglob("*")):
        if not path.is_file() or path == out:
            continue
        relative = path.relative_to(arguments.handoff)
        record = arguments.provenance / f"{relative}.tsv"
        if not record.is_file():
            problems.append(f"{relative} has no provenance record")
            continue
        origin, run = record.read_text().rstrip("\n").split("\t")
        rows.append([str(relative), path.stat().st_size, digest(path), arguments.commit, run, verdicts.get(run, "-"), origin])
        print(f"manifest: {relative} {path.stat().st_size} bytes")
    if problems:
        for problem in problems:
            print(f"manifest: {problem}")
        print("manifest: FAIL")
        return 1
    with open(out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["file", "bytes", "sha256", "commit", "run", "run_verdict", "origin"])
        writer.writerows(rows)
    print(f"manifest: {len(rows)} files, {sum(row[1] for row in rows)} bytes, wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
