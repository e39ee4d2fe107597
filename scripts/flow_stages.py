#!/usr/bin/env python3
"""Reuse of flow stages by the content of their inputs.

A fresh checkout dates every source anew, and ORFS would then redo every
stage, while a changed hook script, which ORFS does not list as an input,
would redo none. Each stage here has a digest of the files, tool versions
and settings that it reads, and of the stages before it.

  prepare   stages whose digest is recorded and unchanged get their outputs
            dated after every source, in stage order; the first changed
            stage and all after it lose their outputs
  record S  stage S has been built: its digest is recorded
"""

import argparse
import hashlib
import json
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Each stage with the repository files that it reads beyond the stages
# before it, and the globs of its outputs in the flow folder.
STAGES = [
    ("synth", ["flow/config.mk", "flow/constraints/func.sdc"],
     ["results/*/*/base/1_*", "results/*/*/base/clock_period.txt", "results/*/*/base/mem.json",
      "logs/*/*/base/1_*", "reports/*/*/base/synth_*", "objects/*/*/base/*"]),
    ("floorplan", ["flow/scripts/scan_swap.tcl", "flow/scripts/macros.tcl", "flow/scripts/pdn.tcl",
                   "flow/scripts/pins.tcl"],
     ["results/*/*/base/2_*", "logs/*/*/base/2_*", "reports/*/*/base/2_*"]),
    ("place", ["flow/scripts/scan_stitch.tcl"],
     ["results/*/*/base/3_*", "logs/*/*/base/3_*", "reports/*/*/base/3_*"]),
    ("cts", ["flow/scripts/cts_pre.tcl", "flow/scripts/cts_post.tcl", "flow/scripts/scan_reorder.tcl",
             "flow/scripts/ram_clock.tcl", "flow/scripts/sink_balance.tcl", "flow/scripts/vt_recover.tcl",
             "flow/scripts/domain_balance.tcl", "flow/scripts/leaf_split.tcl",
             "flow/scripts/group_balance.tcl", "flow/scripts/clock_port_buffer.tcl"],
     ["results/*/*/base/4_*", "logs/*/*/base/4_*", "reports/*/*/base/4_*"]),
    ("grt", ["flow/scripts/route_layers.tcl"],
     ["results/*/*/base/5_1_*", "results/*/*/base/route.guide", "logs/*/*/base/5_1_*",
      "reports/*/*/base/5_global_route*", "reports/*/*/base/congestion*"]),
    ("route", [],
     ["results/*/*/base/5_2_*", "results/*/*/base/5_3_*", "results/*/*/base/5_route.*",
      "logs/*/*/base/5_2_*", "logs/*/*/base/5_3_*", "reports/*/*/base/5_route*"]),
    ("eco", ["flow/scripts/eco_extract.tcl", "flow/scripts/eco.tcl"],
     ["results/*/*/eco/5_*", "logs/*/*/eco/5_*"]),
    ("final", [],
     ["results/*/*/eco/6_*", "logs/*/*/eco/6_*", "reports/*/*/eco/*"]),
]


def tool_versions():
    versions = []
    for command in (["openroad", "-version"], ["yosys", "-V"]):
        result = subprocess.run(command, capture_output=True, text=True, check=True)
        versions.append(result.stdout.strip())
    return versions


def digests(settings):
    design = json.loads((ROOT / "design.json").read_text())
    common = ["design.json"] + design["files"]
    # A setting of the ECO stage (ECO_*) keys that stage and those after
    # it, not the stages before it.
    eco = [line for line in settings if line.startswith("ECO_")]
    early = [line for line in settings if not line.startswith("ECO_")]
    digest = hashlib.sha256()
    for line in tool_versions() + [os.environ.get("FLOW_HOME", "")] + early:
        digest.update(line.encode() + b"\n")
    result = {}
    for index, (stage, files, _) in enumerate(STAGES):
        for name in (common if index == 0 else []) + files:
            digest.update(name.encode() + b"\n" + (ROOT / name).read_bytes())
        if stage == "eco":
            for line in eco:
                digest.update(line.encode() + b"\n")
        result[stage] = digest.hexdigest()
    return result


def outputs(work, globs):
    found = []
    for pattern in globs:
        found.extend(path for path in work.glob(pattern) if path.is_file() or path.is_symlink())
    return sorted(found)


def prepare(work, settings):
    stamps = work / "stamps"
    current = digests(settings)
    # Dated after every input, also in a checkout made seconds ago, whose
    # files may be newer than the clock less the stages' count.
    design = json.loads((ROOT / "design.json").read_text())
    inputs = ["design.json"] + design["files"] + [name for _, files, _ in STAGES for name in files]
    newest = max((ROOT / name).stat().st_mtime for name in inputs)
    now = max(time.time() - len(STAGES), newest + 1)
    reused = []
    changed = False
    for index, (stage, _, globs) in enumerate(STAGES):
        stamp = stamps / f"{stage}.sha256"
        files = outputs(work, globs)
        if not changed and stamp.is_file() and stamp.read_text().strip() == current[stage] and files:
            for path in files:
                os.utime(path, (now + index, now + index), follow_symlinks=False)
            reused.append(stage)
            continue
        changed = True
        for path in files:
            path.unlink()
        stamp.unlink(missing_ok=True)
    print(f"flow stages reused: {' '.join(reused) if reused else 'none'}")


def built(work, stage, settings):
    stamp = work / "stamps" / f"{stage}.sha256"
    globs = dict((name, patterns) for name, _, patterns in STAGES)[stage]
    current = stamp.is_file() and stamp.read_text().strip() == digests(settings)[stage]
    sys.exit(0 if current and outputs(work, globs) else 1)


def record(work, stage, settings):
    names = [name for name, _, _ in STAGES]
    if stage not in names:
        sys.exit(f"unknown stage {stage}")
    stamps = work / "stamps"
    stamps.mkdir(parents=True, exist_ok=True)
    (stamps / f"{stage}.sha256").write_text(digests(settings)[stage] + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["prepare", "built", "record"])
    parser.add_argument("stage", nargs="?")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--setting", action="append", default=[],
                        help="a make setting that the flow reads, such as the thread count")
    args = parser.parse_args()
    if args.action == "prepare":
        prepare(args.work, args.setting)
    elif args.action == "built":
        built(args.work, args.stage, args.setting)
    else:
        record(args.work, args.stage, args.setting)


if __name__ == "__main__":
    main()
