import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = {"slow": "SS", "typ": "TT", "fast": "FF"}

TITLE = re.compile(r"worst lane loop paths, setup at (\S+), (.+), parasitics: (.+)")
DATABASE = re.compile(r"database: (\S+)")
NOTE = "cells exclude both registers, cell delay includes clock to output, times in ps"
HEADER = re.compile(r"lane\s+slack\s+cells\s+cell delay\s+wire delay\s+ends at\s+start -> end")
ROW = re.compile(r"(\d+)\s+(-?[\d.]+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\w+)\s+(\S+) -> (\S+)")
CELLS = "cells of each path between the registers, in path order, cell delay in ps"
CELL = re.compile(r"(\d+)\s+(\S+)\s+(\S+)\s+(-?[\d.]+)")
LANE = re.compile(r"LANE (\d+)")
START = re.compile(r"Startpoint: (\S+)")
END = re.compile(r"Endpoint: (\S+)")
SLACK = re.compile(r"\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def fail(message):
    sys.exit(f"lane_report: {message}")


def shown(path):
    path = os.path.abspath(path)
    if path.startswith(ROOT + os.sep):
        return os.path.relpath(path, ROOT)
    return path


def expect(lines, number, pattern, path):
    if number >= len(lines):
        fail(f"{path}: ends at line {number}, expected '{getattr(pattern, 'pattern', pattern)}'")
    line = lines[number]
    match = pattern.fullmatch(line) if hasattr(pattern, "fullmatch") else line == pattern
    if not match:
        fail(f"{path}:{number + 1}: line not understood: {line}")
    return match


def read_report(path):
    try:
        with open(path) as report:
            lines = [line.rstrip("\n") for line in report]
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    # HEADER
    title = expect(lines, 0, TITLE, path)
    corner, clocking, parasitics = title.groups()
    database = expect(lines, 1, DATABASE, path).group(1)
    expect(lines, 2, NOTE, path)
    expect(lines, 3, "", path)
    expect(lines, 4, HEADER, path)

    # TABLE
    number = 5
    lanes = {}
    while number < len(lines) and lines[number]:
        row = expect(lines, number, ROW, path)
        lane = int(row.group(1))
        lanes[lane] = {
            "slack": float(row.group(2)),
            "cells": int(row.group(3)),
            "cell_delay": float(row.group(4)),
            "wire_delay": float(row.group(5)),
            "register": row.group(6),
            "start": row.group(7),
            "end": row.group(8),
            "path": [],
        }
        number += 1
    if sorted(lanes) != list(range(len(lanes))) or not lanes:
        fail(f"{path}: lanes {sorted(lanes)} in the table, expected 0 upwards")
    expect(lines, number, "", path)
    expect(lines, number + 1, CELLS, path)

    # CELLS
    number += 2
    while number < len(lines) and lines[number]:
        cell = expect(lines, number, CELL, path)
        lane = int(cell.group(1))
        if lane not in lanes:
            fail(f"{path}:{number + 1}: cell of lane {lane}, which is not in the table")
        lanes[lane]["path"].append((cell.group(2), cell.group(3), float(cell.group(4))))
        number += 1

    # PATHS
    # Each lane's full path must follow, with the table's ends and slack.
    current = None
    found = {}
    for number in range(number, len(lines)):
        line = lines[number]
        lane = LANE.fullmatch(line)
        if lane:
            current = int(lane.group(1))
            found[current] = {}
            continue
        if current is None:
            if line:
                fail(f"{path}:{number + 1}: line not understood: {line}")
            continue
        for key, pattern in (("start", START), ("end", END), ("slack", SLACK)):
            match = pattern.fullmatch(line)
            if match and key not in found[current]:
                found[current][key] = match.group(1)
    if sorted(found) != sorted(lanes):
        fail(f"{path}: full paths of lanes {sorted(found)}, table lanes {sorted(lanes)}")
    for lane, row in lanes.items():
        path_ends = found[lane]
        if path_ends.get("start") != row["start"] or path_ends.get("end") != row["end"]:
            fail(f"{path}: lane {lane} path runs {path_ends.get('start')} -> {path_ends.get('end')}, table {row['start']} -> {row['end']}")
        # The table rounds to 0.1 ps, so a difference of exactly 0.05 ps passes.
        if "slack" not in path_ends or abs(float(path_ends["slack"]) - row["slack"]) > 0.05 + 1e-9:
            fail(f"{path}: lane {lane} path slack {path_ends.get('slack')}, table {row['slack']}")
        if len({cell[0] for cell in row["path"]}) != row["cells"]:
            fail(f"{path}: lane {lane} lists {len(row['path'])} cells, table {row['cells']}")
        if row["register"] not in ("payload", "offset") or f"u_lane/{row['register']}" not in row["end"]:
            fail(f"{path}: lane {lane} ends at {row['end']}, not at the payload or offset register")

    # The hand-off report is the routed timing at the slow corner.
    if corner != "slow" or clocking != "propagated clock":
        fail(f"{path}: timed at {corner} with {clocking}, expected slow with the propagated clock")
    if not (parasitics.startswith("SPEF ") or parasitics.startswith("extracted with ")):
        fail(f"{path}: parasitics '{parasitics}' are not extracted")
    return corner, parasitics, database, lanes


def write_report(arguments, corner, parasitics, database, lanes):
    command = f"python3 scripts/lane_report.py --run {arguments.run} {shown(arguments.report)} {shown(arguments.output)}"
    lines = [
        "Lane loop paths",
        "===============",
        "",
        f"Generated by ``scripts/lane_report.py`` with ``{command}``. Do not edit.",
        "",
        f"Run {arguments.run}, database ``{shown(database)}``. The loop paths were timed by",
        f"``make report-lane-loops`` at the slow corner ({CORNERS[corner]}) with the propagated clock",
        f"and the parasitics of {parasitics.replace('SPEF ', '')}, written to ``{shown(arguments.report)}``.",
        "",
        "A lane's loop runs from its ``payload`` and ``offset`` registers through the",
        "length decode back into both. The window is bits 17 to 0 of ``payload``.",
        "Times are in ps. Cells are those between the two registers, and cell delay",
        "includes the launch register's clock to output.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - lane",
        "     - slack",
        "     - cells",
        "     - cell delay",
        "     - wire delay",
        "     - ends at",
        "     - start",
        "     - end",
    ]
    for lane, row in sorted(lanes.items()):
        lines += [
            f"   * - {lane}",
            f"     - {row['slack']:.1f}",
            f"     - {row['cells']}",
            f"     - {row['cell_delay']:.1f}",
            f"     - {row['wire_delay']:.1f}",
            f"     - ``{row['register']}``",
            f"     - ``{row['start']}``",
            f"     - ``{row['end']}``",
        ]
    for lane, row in sorted(lanes.items()):
        heading = f"Lane {lane}"
        lines += [
            "",
            heading,
            "-" * len(heading),
            "",
            f"Worst loop path, slack {row['slack']:.1f} ps, from ``{row['start']}`` to ``{row['end']}``.",
            "",
            ".. list-table::",
            "   :header-rows: 1",
            "",
            "   * - cell",
            "     - type",
            "     - delay",
        ]
        for instance, master, delay in row["path"]:
            lines += [f"   * - ``{instance}``", f"     - {master}", f"     - {delay:.1f}"]
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the lane loop report for hand-off from lane_loops.rpt.")
    parser.add_argument("--run", required=True, help="run name, as in runs/runs.rst")
    parser.add_argument("report", help="lane_loops.rpt of make report-lane-loops")
    parser.add_argument("output", help="reStructuredText file to write")
    arguments = parser.parse_args()
    corner, parasitics, database, lanes = read_report(arguments.report)
    write_report(arguments, corner, parasitics, database, lanes)
    print(f"lane_report: {len(lanes)} lanes, worst slack {min(row['slack'] for row in lanes.values()):.1f} ps, wrote {arguments.output}")


if __name__ == "__main__":
    main()
