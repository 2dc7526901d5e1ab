#!/usr/bin/env python3
"""Signed-off databases of both levels and the sign-off runs that read them."""

import argparse
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys
import tomllib

ROLES = {"slow": "slow", "typ": "typical", "fast": "fast"}


class Missing(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def resolve(text, names):
    """Replace $name by an entry of [vars] or the environment, as the sign-off configuration does."""
    def value(match):
        name = match.group(1)
        if name in names:
            return names[name]
        if name in os.environ:
            return os.environ[name]
        raise Missing(f"no value for ${name} in {text}")
    return re.sub(r"\$(\w+)", value, text)


def read_config(path, overrides):
    config = tomllib.loads(path.read_text())
    names = dict(config.get("vars", {}))
    for entry in overrides:
        name, _, value = entry.partition("=")
        if name not in names:
            raise Missing(f"{path} has no [vars] entry {name}")
        names[name] = value
    return config, names


def existing(path, what):
    if not pathlib.Path(path).is_file():
        raise Missing(f"{what} {path} is missing")
    return path


def read_level(name, config_path, overrides, run):
    """Files of one level, each checked against the inputs that its sign-off run recorded."""
    config, names = read_config(config_path, overrides)
    files = {key: resolve(value, names) for key, value in config.get("files", {}).items()}
    for key in ("odb", "gds"):
        if key not in files:
            raise Missing(f"{config_path} has no [files] {key}")
        existing(files[key], f"{name} {key}")
    report_path = pathlib.Path(run) / "report.json"
    existing(report_path, f"sign-off report of {name}")
    report = json.loads(report_path.read_text())
    if report.get("name") != config_path.stem or report.get("top", name) != name:
        raise Missing(f"{report_path} is a run of {report.get('name')} on {report.get('top')}, not {config_path.stem} on {name}")
    recorded = set(report.get("inputs", {}).values())

    # Every file handed off from the configuration must be the one that the run read
    level = {"run": run, "verdict": report.get("verdict", "unknown"), "report_sha256": digest(report_path)}
    checked = [files["odb"], files["gds"]]
    modes = {}
    for mode in config.get("mode", []):
        modes[mode["name"]] = [existing(resolve(sdc, names), f"{name} {mode['name']} SDC") for sdc in mode["sdc"]]
        checked.extend(modes[mode["name"]])
    macros = {}
    kit_macros = []
    for macro in config.get("macro", []):
        if "lef" not in macro:
            kit_macros.append(macro["name"])
        else:
            macros[macro["name"]] = {
                "lef": existing(resolve(macro["lef"], names), f"{macro['name']} LEF"),
                "gds": existing(resolve(macro["gds"], names), f"{macro['name']} GDS"),
                "lib": {role: existing(resolve(lib, names), f"{macro['name']} {role} Liberty")
                        for role, lib in macro["lib"].items()},
            }
            checked.extend([macros[macro["name"]]["lef"], macros[macro["name"]]["gds"], *macros[macro["name"]]["lib"].values()])
    for path in dict.fromkeys(checked):
        if digest(path) not in recorded:
            raise Missing(f"the sign-off run {run} did not read {path} as it is now")
        print(f"sources: {name}: {path} is the file that {run} read")
    if not modes:
        raise Missing(f"{config_path} has no [[mode]]")

    # Corners, supply rails and constraints as the run left them
    order = list(ROLES)
    corners = sorted((path.stem for path in pathlib.Path(run, "parasitics").glob("*.spef")),
                     key=lambda corner: (order.index(corner.split("_")[0]) if corner.split("_")[0] in order else len(order), corner))
    if not corners:
        raise Missing(f"{run}/parasitics holds no SPEF")
    for corner in corners:
        if corner.split("_")[0] not in ROLES:
            raise Missing(f"corner {corner} has no role")
        for mode in modes:
            existing(pathlib.Path(run, "timing", mode, corner, "effective.sdc"), f"{name} {mode} {corner} constraints")
    rails = sorted(path.stem for path in pathlib.Path(run, "ir").glob("*.log"))
    if not rails:
        raise Missing(f"{run}/ir holds no IR log")
    for rail in rails:
        existing(pathlib.Path(run, "ir", f"{rail}.voltage.csv"), f"{name} {rail} voltage map")
    level.update(odb=files["odb"], gds=files["gds"], modes=modes, macros=macros, kit_macros=kit_macros,
                 corners=corners, rails=rails)
    print(f"sources: {name}: run {run} ({level['verdict']}), corners {' '.join(corners)}, "
          f"modes {' '.join(modes)}, rails {' '.join(rails)}")
    return level


def commit():
    """HEAD, marked dirty when a tracked file differs or a hand-off script is not committed."""
    def git(*words):
        return subprocess.run(["git", "--no-optional-locks", *words], check=True, capture_output=True, text=True).stdout
    head = git("rev-parse", "HEAD").strip()
    changed = git("status", "--porcelain", "--untracked-files=no").strip()
    untracked = git("ls-files", "--others", "--exclude-standard", "--", "flow/handoff.mk", "flow/eco_checks.mk", "scripts/handoff").strip()
    return head + ("-dirty" if changed or untracked else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", type=pathlib.Path, required=True, help="sign-off configuration of aqm_slice")
    parser.add_argument("--top", type=pathlib.Path, required=True, help="sign-off configuration of aqm_top")
    parser.add_argument("--slice-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--slice-var", action="append", default=[], help="NAME=VALUE over [vars], as signoff run -D")
    parser.add_argument("--top-var", action="append", default=[], help="NAME=VALUE over [vars], as signoff run -D")
    parser.add_argument("--kit-macros", type=pathlib.Path, required=True, help="the kit's memory views, with lef/ and lib/")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="make include file to write")
    arguments = parser.parse_args()

    try:
        part = read_level("aqm_slice", arguments.slice, arguments.slice_var, arguments.slice_run)
        top = read_level("aqm_top", arguments.top, arguments.top_var, arguments.top_run)
        if "aqm_slice" not in top["macros"]:
            raise Missing(f"{arguments.top} has no [[macro]] aqm_slice with views")
        views = top["macros"]["aqm_slice"]
        if digest(views["gds"]) != digest(part["gds"]):
            raise Missing(f"the block was signed off on {views['gds']}, which differs from the slice's {part['gds']}")
        if top["corners"] != part["corners"]:
            raise Missing(f"the levels were signed off at different corners: {top['corners']} and {part['corners']}")
        head = commit()
    except (Missing, OSError, KeyError, subprocess.CalledProcessError) as error:
        print(f"sources: {error}")
        print("sources: FAIL")
        return 1

    # Write the sources for make
    lines = [f"HANDOFF_COMMIT := {head}", f"HANDOFF_CORNERS := {' '.join(top['corners'])}"]
    for prefix, level in (("HANDOFF_SLICE", part), ("HANDOFF_TOP", top)):
        lines += [
            f"{prefix}_ODB := {level['odb']}",
            f"{prefix}_GDS := {level['gds']}",
            f"{prefix}_RUN := {level['run']}",
            f"{prefix}_VERDICT := {level['verdict']}",
            f"{prefix}_REPORT_SHA256 := {level['report_sha256']}",
            f"{prefix}_MODES := {' '.join(level['modes'])}",
            f"{prefix}_RAILS := {' '.join(level['rails'])}",
        ]
        lines += [f"{prefix}_SDC_{mode} := {' '.join(files)}" for mode, files in level["modes"].items()]
    lines.append(f"HANDOFF_SLICE_LEF := {views['lef']}")
    for corner in top["corners"]:
        role = ROLES[corner.split("_")[0]]
        if role not in views["lib"]:
            raise SystemExit(f"sources: no {role} Liberty of aqm_slice for {corner}")
        lines.append(f"HANDOFF_SLICE_LIB_{corner} := {views['lib'][role]}")

    # Views of the kit's macros inside the slice, with the kit's Liberty of each corner's role
    lefs = [existing(arguments.kit_macros / "lef" / f"{macro}.lef", f"LEF of {macro}") for macro in part["kit_macros"]]
    lines.append(f"HANDOFF_SLICE_MACRO_LEFS := {' '.join(map(str, lefs))}")
    for corner in top["corners"]:
        libs = []
        for macro in part["kit_macros"]:
            found = sorted((arguments.kit_macros / "lib").glob(f"{macro}_{corner.split('_')[0]}_*.lib"))
            if len(found) != 1:
                raise SystemExit(f"sources: {len(found)} Liberty files of {macro} for {corner}")
            libs.append(str(found[0]))
        lines.append(f"HANDOFF_SLICE_MACRO_LIBS_{corner} := {' '.join(libs)}")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"sources: commit {head}")
    print(f"sources: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
