#!/usr/bin/env python3
"""Copy one file into the hand-off with a comment line naming the commit, and record where it came from."""

import argparse
import pathlib
import shutil
import sys

COMMENTS = {
    "none": None,
    "hash": ("# ", ""),
    "slash": ("// ", ""),
    "block": ("/* ", " */"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=pathlib.Path, help="file to copy")
    parser.add_argument("target", type=pathlib.Path, help="file to write inside the hand-off folder")
    parser.add_argument("--handoff", type=pathlib.Path, required=True, help="hand-off folder")
    parser.add_argument("--provenance", type=pathlib.Path, required=True, help="folder of the provenance records")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--run", required=True, help="sign-off run folder that the file comes from, or none")
    parser.add_argument("--origin", help="file or database to name as the origin, default the source")
    parser.add_argument("--comment", choices=COMMENTS, default="none", help="comment syntax of the format")
    arguments = parser.parse_args()

    if not arguments.source.is_file() or arguments.source.stat().st_size == 0:
        print(f"stamp: {arguments.source} is missing or empty")
        return 1
    relative = arguments.target.resolve().relative_to(arguments.handoff.resolve())
    origin = arguments.origin or str(arguments.source)

    # Write the comment line, then the file
    arguments.target.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.target, "wb") as target:
        style = COMMENTS[arguments.comment]
        if style:
            run = "" if arguments.run == "none" else f", sign-off run {arguments.run}"
            line = f"{style[0]}Gyumri-AQM hand-off, commit {arguments.commit}, from {origin}{run}{style[1]}\n"
            target.write(line.encode())
        with open(arguments.source, "rb") as source:
            shutil.copyfileobj(source, target, 1 << 20)

    # Record the origin for the manifest
    record = arguments.provenance / f"{relative}.tsv"
    record.parent.mkdir(parents=True, exist_ok=True)
    record.write_text(f"{origin}\t{arguments.run}\n")
    print(f"stamp: {relative} from {origin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
