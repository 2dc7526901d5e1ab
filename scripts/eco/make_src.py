#!/usr/bin/env python3
"""Patched copy of the sources for the release 1.2 ECO."""

import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TREES = ["rtl", "tb", "model", "tests", "designs", "doc"]

# build/eco/src takes both patches; build/eco/base takes the tests alone, to run them on the release 1.1 RTL
if sys.argv[1:] == ["--tests-only"]:
    COPY = Path("build/eco/base")
    PATCHES = ["eco/tests.patch"]
elif sys.argv[1:] == []:
    COPY = Path("build/eco/src")
    PATCHES = ["eco/rtl.patch", "eco/tests.patch"]
else:
    print("usage: make_src.py [--tests-only]")
    sys.exit(2)
CASE_GENERATORS = ["model/gen_slice_cases.py", "model/gen_fourstate_case.py"]


def fail(message):
    print(f"eco-src: {message}")
    sys.exit(1)


def prefixed(path):
    return str(COPY / path)


# copy the trees that the patches and the function checks read
def copy_trees(target):
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for tree in TREES:
        shutil.copytree(ROOT / tree, target / tree, ignore=shutil.ignore_patterns("__pycache__"))


# apply each patch, refusing one that does not apply exactly
def apply_patches(target):
    for patch in PATCHES:
        source = ROOT / patch
        if not source.is_file():
            fail(f"{patch} is missing")
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", str(target), "-i", str(source)],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout or list(target.rglob("*.rej")):
            fail(f"{patch} does not apply cleanly: {result.stderr.strip()}")
        print(f"eco-src: applied {patch}")


# regenerate the model's cases inside the copy
def generate_cases(target):
    for generator in CASE_GENERATORS:
        result = subprocess.run([sys.executable, generator], cwd=target, capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{generator} failed in the copy:\n{result.stdout}{result.stderr}")
        print(f"eco-src: ran {generator}")


# point each level's design file at the copy
def write_designs(target):
    for level in ["aqm_slice", "aqm_top"]:
        design = json.loads((target / "designs" / f"{level}.json").read_text())
        design["files"] = [prefixed(name) for name in design["files"]]
        design["spec"] = prefixed(design["spec"])
        design["model"] = prefixed(design["model"])
        bench = design["bench"]
        bench["files"] = [prefixed(name) for name in bench["files"]]
        bench["data"] = [prefixed(name) for name in bench["data"]]
        bench["plusargs"] = [f"{args} +cases={COPY}/tests/cases/" for args in bench["plusargs"]]
        for name in design["files"] + bench["files"]:
            if not (ROOT / name).is_file():
                fail(f"{level}: {name} is missing from the copy")
        out = target / "designs" / f"{level}_eco.json"
        out.write_text(json.dumps(design, indent=2) + "\n")
        print(f"eco-src: wrote {out}")


def main():
    target = ROOT / COPY
    staging = target.with_name(target.name + ".new")
    copy_trees(staging)
    apply_patches(staging)
    if staging.exists() and target.exists():
        shutil.rmtree(target)
    staging.rename(target)
    generate_cases(target)
    write_designs(target)


if __name__ == "__main__":
    main()
