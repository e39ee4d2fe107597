"""Write short excerpts of a sign-off run for the run records.

    python3 scripts/report_excerpts.py SIGNOFF_OUT LOG PREFIX

SIGNOFF_OUT is the folder of a `signoff run` (its timing/MODE/CORNER/
setup.rpt and hold.rpt), LOG the run's printed output (with -v), PREFIX the
path stem of the excerpts, for example runs/excerpts/r3. It writes

- PREFIX_paths_MODE.rpt: the worst setup and the worst hold path of each
  corner of the mode, as the sign-off command reported them;
- PREFIX_summary.txt: the verdict line of every check, with the items of the
  checks that the run records quote (slack, electrical, drc, lvs, ir, power,
  routing), and the verdict. The lock check's line keeps its verdict
  without the folder name that the command looked in.

A missing report, a report without a path or a log without a verdict stops
the script with an error.
"""
import pathlib
import re
import sys

QUOTED = ("slack", "electrical", "drc", "lvs", "ir", "power", "routing")


def first_path(report):
    text = report.read_text()
    if "Startpoint:" not in text:
        raise SystemExit(f"no path in {report}")
    start = text.index("Startpoint:")
    end = re.search(r"^\s*-?[0-9.]+\s+slack \((MET|VIOLATED)\)\s*$", text[start:], re.M)
    if not end:
        raise SystemExit(f"no slack line in {report}")
    return text[start:start + end.end()].rstrip() + "\n"


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    out, log, prefix = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), sys.argv[3]
    header = f"Excerpt of {out.name}, written by scripts/report_excerpts.py.\n"
    modes = sorted(p.name for p in (out / "timing").iterdir() if p.is_dir())
    if not modes:
        raise SystemExit(f"no timing modes under {out}")
    for mode in modes:
        parts = [header]
        for corner in ("SS", "TT", "FF"):
            for check in ("setup", "hold"):
                report = out / "timing" / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    raise SystemExit(f"missing {report}")
                parts.append(f"\n==== {check}, mode {mode}, corner {corner} ====\n")
                parts.append(first_path(report))
        pathlib.Path(f"{prefix}_paths_{mode}.rpt").write_text("".join(parts))

    lines = log.read_text().splitlines()
    verdicts = [l for l in lines if re.match(r"SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)", l)]
    if not verdicts:
        raise SystemExit(f"no verdict in {log}")
    keep, quoting = [header, "\n"], False
    for line in lines:
        head = re.match(r"(PASS|FAIL|N/A|OPEN)\s+(\S+)\s", line)
        if head:
            quoting = head.group(2) in QUOTED
            # The lock check names the folder where it looked for the lock;
            # the excerpt keeps the verdict and not that folder.
            keep.append(re.sub(r"there is no \S*lock,", "there is no lock folder,", line) + "\n")
        elif quoting and line.startswith("        "):
            keep.append(line + "\n")
    keep.append(verdicts[-1] + "\n")
    pathlib.Path(f"{prefix}_summary.txt").write_text("".join(keep))


if __name__ == "__main__":
    main()
