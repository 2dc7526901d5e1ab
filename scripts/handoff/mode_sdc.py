#!/usr/bin/env python3
"""One SDC file of a mode, with the project's sourced constraint files written in place."""

import argparse
import pathlib
import re
import sys

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")


def inline(path, root, lines, seen, outside):
    """Copy the file, replacing each source of a file inside the repository by its text."""
    if path in seen:
        raise SystemExit(f"mode_sdc: {path} sources itself")
    seen = seen | {path}
    lines.append(f"# begin {path.relative_to(root)}")
    for line in path.read_text().splitlines():
        match = SOURCE.match(line)
        if match:
            target = (root / match.group(1)).resolve()
            if target.is_relative_to(root):
                if not target.is_file():
                    raise SystemExit(f"mode_sdc: {path} sources {match.group(1)}, which is missing")
                inline(target, root, lines, seen, outside)
                continue
            outside.append(match.group(1))
        lines.append(line)
    lines.append(f"# end {path.relative_to(root)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("sdc", nargs="+", type=pathlib.Path, help="the mode's SDC files, in the order sign-off reads them")
    arguments = parser.parse_args()

    root = pathlib.Path.cwd().resolve()
    lines = []
    outside = []
    for path in arguments.sdc:
        if not path.is_file():
            print(f"mode_sdc: {path} is missing")
            return 1
        inline(path.resolve(), root, lines, frozenset(), outside)

    # Name the files from outside the repository that the constraints still source
    if outside:
        lines = [f"# This file sources {', '.join(sorted(set(outside)))} from outside the repository.",
                 "# The files named by mode and corner hold the constraints as sign-off resolved them."] + lines
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"mode_sdc: wrote {arguments.out} from {' '.join(map(str, arguments.sdc))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
