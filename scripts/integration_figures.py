import argparse
import glob
import json
import os
import re
import sys
from decimal import Decimal, ROUND_HALF_UP, InvalidOperation

DESIGN = "royan_crf"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")

# RELEASE 1.1, RUN R18
RELEASE11_MEAN_ARRIVAL_SS_PS = Decimal("378.3")
RELEASE11_REGISTER_SKEW_SS_PS = Decimal("33.9")
RELEASE11_SCAN_LENGTHS = (1075, 1076)
RELEASE11_MODEL_WITHIN_PS = Decimal("7.4")

MODEL_ROWS = (
    ("clk to m_axis_tvalid, setup (ps)", "tvalid_setup"),
    ("clk to m_axis_tvalid, hold (ps)", "tvalid_hold"),
    ("clk to m_axis_tdata, setup (ps)", "tdata_setup"),
    ("s_axis_tdata, setup (ps)", "s_tdata_setup"),
    ("s_axis_tdata, hold (ps)", "s_tdata_hold"),
    ("m_axis_tready, setup (ps)", "tready_setup"),
    ("m_axis_tready, hold (ps)", "tready_hold"),
)


class Missing(Exception):
    pass


def fail(path, message):
    raise Missing(f"{path}: {message}")


# FORMATTING

def number(text, path, what):
    try:
        return Decimal(str(text))
    except (InvalidOperation, ValueError):
        fail(path, f"{what} does not parse as a number: {text!r}")


def fixed(value, places, grouping=False, sign=False):
    quantum = Decimal(1).scaleb(-places)
    rounded = Decimal(value).quantize(quantum, rounding=ROUND_HALF_UP)
    if rounded == 0:
        rounded = abs(rounded)
    text = f"{rounded:,.{places}f}" if grouping else f"{rounded:.{places}f}"
    if sign and rounded > 0:
        text = "+" + text
    return text


def plain(value):
    return format(Decimal(value).normalize(), "f")


def span(low, high, places):
    first = fixed(low, places)
    last = fixed(high, places)
    return first if first == last else f"{first} to {last}"


def whole_span(low, high):
    first = f"{low:,}"
    last = f"{high:,}"
    return first if first == last else f"{first} to {last}"


def chain_list(chains):
    runs = []
    for chain in sorted(chains):
        if runs and chain == runs[-1][1] + 1:
            runs[-1][1] = chain
        else:
            runs.append([chain, chain])
    parts = [f"{first}" if first == last else f"{first} to {last}" for first, last in runs]
    if len(parts) == 1:
        return parts[0]
    return ", ".join(parts[:-1]) + " and " + parts[-1]


def layer_list(layers, path):
    indices = []
    for layer in layers:
        match = re.fullmatch(r"M(\d+)", layer)
        if not match:
            fail(path, f"layer {layer!r} is not a metal layer")
        indices.append(int(match.group(1)))
    if indices != list(range(indices[0], indices[0] + len(indices))):
        return ", ".join(layers)
    return f"M{indices[0]} to M{indices[-1]}"


def read_text(path):
    if not os.path.isfile(path):
        fail(path, "file is missing")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


def one_file(build, pattern):
    paths = sorted(glob.glob(os.path.join(build, pattern)))
    if not paths:
        fail(os.path.join(build, pattern), "file is missing")
    if len(paths) > 1:
        fail(os.path.join(build, pattern), f"{len(paths)} files match, one expected")
    return paths[0]


# SIGN-OFF REPORT

class Report:
    def __init__(self, build):
        self.path = os.path.join(build, "signoff", DESIGN, "report.json")
        try:
            self.data = json.loads(read_text(self.path))
        except json.JSONDecodeError as error:
            fail(self.path, f"does not parse as JSON ({error})")
        for section in ("verdict", "figures", "checks"):
            if section not in self.data:
                fail(self.path, f"section {section!r} is missing")

    def figure(self, name):
        figures = self.data["figures"]
        if name not in figures or not isinstance(figures[name], (int, float)) or isinstance(figures[name], bool):
            fail(self.path, f"figure {name!r} is missing or not a number")
        return Decimal(repr(figures[name]))

    def check(self, name):
        checks = self.data["checks"]
        if name not in checks or "items" not in checks[name]:
            fail(self.path, f"check {name!r} is missing")
        return checks[name]

    def item(self, check, name, pattern):
        for item in self.check(check)["items"]:
            if item.get("name") == name:
                match = re.match(pattern, item.get("text", ""))
                if not match:
                    fail(self.path, f"item {check}/{name} does not parse: {item.get('text')!r}")
                return match
        fail(self.path, f"item {check}/{name} is missing")


# HAND-OFF CHECK REPORT

class CheckReport:
    def __init__(self, build):
        self.path = os.path.join(build, "handoff", "check.rpt")
        self.rows = []
        for line_number, line in enumerate(read_text(self.path).splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            detail = re.match(r"^\s+sign-off (\S+) ps, model less sign-off (\S+) ps$", line)
            no_path = re.match(r"^\s+sign-off: no endpoint's worst path starts at these ports at this corner$", line)
            if detail or no_path:
                if not self.rows or "model" not in self.rows[-1] or "signoff" in self.rows[-1]:
                    fail(self.path, f"line {line_number}: sign-off line without a model row")
                row = self.rows[-1]
                row["signoff"] = number(detail.group(1), self.path, f"line {line_number}") if detail else None
                row["gain"] = number(detail.group(2), self.path, f"line {line_number}") if detail else None
                continue
            files = re.match(r"^(PASS|FAIL)\s+(royan_crf\.\S+) equal to (.+)$", line)
            if files:
                self.rows.append({"status": files.group(1), "name": files.group(2), "kind": "file"})
                continue
            head = re.match(r"^(PASS|FAIL)\s+(.+?)\s{2,}(-|SS|TT|FF)\s+(.+)$", line)
            if not head:
                fail(self.path, f"line {line_number} does not parse: {line!r}")
            status, name, corner, rest = head.groups()
            row = {"status": status, "name": name, "corner": corner}
            paths = re.match(r"^(\d+) paths\s+sign-off\s+(\S+)\s+\+-(\S+)$", rest)
            fields = rest.split()
            if paths:
                row.update(kind="sdc", paths=int(paths.group(1)),
                           deviation=number(paths.group(2), self.path, f"line {line_number}"),
                           tolerance=number(paths.group(3), self.path, f"line {line_number}"))
            elif len(fields) == 4 and corner in CORNERS:
                row.update(kind="model", model=number(fields[0], self.path, f"line {line_number}"),
                           block=number(fields[1], self.path, f"line {line_number}"),
                           delta=number(fields[2], self.path, f"line {line_number}"),
                           tolerance=number(fields[3].lstrip("+-"), self.path, f"line {line_number}"))
            elif len(fields) == 4:
                row.update(kind="view", first=fields[0], second=fields[1], delta=fields[2], tolerance=fields[3])
            else:
                fail(self.path, f"line {line_number} does not parse: {line!r}")
            self.rows.append(row)
        if not self.rows:
            fail(self.path, "no rows")

    def row(self, name, corner="-"):
        found = [row for row in self.rows if row.get("name") == name and row.get("corner", "-") == corner]
        if len(found) != 1:
            fail(self.path, f"row {name!r} at {corner} found {len(found)} times, once expected")
        return found[0]

    def view_value(self, name):
        row = self.row(name)
        if row["kind"] != "view":
            fail(self.path, f"row {name!r} is not a view row")
        if row["first"] != row["second"]:
            fail(self.path, f"row {name!r} gives {row['first']} and {row['second']}")
        return row["first"]

    def model(self, name, corner):
        row = self.row(name, corner)
        if row["kind"] != "model" or "signoff" not in row:
            fail(self.path, f"row {name!r} at {corner} has no model, block and sign-off figures")
        return row


# OWN CLOCK-TREE REPORTS

def clock_tree(path, corner_word):
    lines = read_text(path).splitlines()
    if not lines or not re.match(rf"^clock clk at {corner_word}\b", lines[0]):
        fail(path, f"first line does not name clock clk at {corner_word}")
    sinks = {}
    gates = None
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[:1] in (["registers"], ["RAMs"]) and len(fields) == 9:
            values = [number(field, path, f"{fields[0]} row") for field in fields[2:]]
            sinks[fields[0]] = {
                "count": int(fields[1]),
                "early": values[0:3],
                "late": values[3:6],
                "skew": values[6],
            }
        if fields[:2] == ["gate", "sinks"]:
            gates = 0
            for row in lines[index + 1:]:
                if not row.strip():
                    break
                if row.split()[0].endswith("u_icg"):
                    gates += 1
    for kind in ("registers", "RAMs"):
        if kind not in sinks:
            fail(path, f"row {kind!r} of the arrival table is missing")
    if not gates:
        fail(path, "table of late arrival by clock gate is missing")
    return sinks, gates


# SCAN SIMULATION

def scan_chains(path):
    text = read_text(path)
    chains = {}
    for match in re.finditer(r"^chain (\d+)\s+length (\d+)\s+parity (even|odd)\s+\d+ bits\s+(\S+)", text, re.M):
        if match.group(4) != "PASS":
            fail(path, f"chain {match.group(1)} did not pass")
        chains[int(match.group(1))] = (int(match.group(2)), match.group(3))
    total = re.search(r"^(\d+) flops in (\d+) chains", text, re.M)
    if not chains or not total:
        fail(path, "chain lines or the flop count are missing")
    if not re.search(r"^SCAN SIM PASS$", text, re.M):
        fail(path, "line 'SCAN SIM PASS' is missing")
    if int(total.group(2)) != len(chains) or sum(length for length, _ in chains.values()) != int(total.group(1)):
        fail(path, "chain lengths do not add up to the flop count")
    return chains, int(total.group(1))


# TIMING MODELS, SDCS AND SLEWS

def clock_tree_paths(path):
    text = read_text(path)
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        fail(path, "time_unit is not 1ps")
    found = {}
    pattern = (r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*"
               r'cell_rise\(scalar\)\s*\{\s*values\("([^"]+)"\);\s*\}\s*'
               r'cell_fall\(scalar\)\s*\{\s*values\("([^"]+)"\);')
    for match in re.finditer(pattern, text):
        if match.group(1) in found:
            fail(path, f"{match.group(1)}_clock_tree_path is given twice")
        found[match.group(1)] = [number(match.group(2), path, "cell_rise"), number(match.group(3), path, "cell_fall")]
    if set(found) != {"min", "max"}:
        fail(path, "min_clock_tree_path or max_clock_tree_path is missing")
    return min(found["min"]), max(found["max"])


def handoff_sdc(path):
    text = read_text(path)
    header = re.search(r"^# Port budgets count from the clock arrival at (\S+):\n"
                       r"# (\S+) ps early, (\S+) ps late", text, re.M)
    period = re.search(r"^create_clock -name clk -period (\S+) \[get_ports \{clk\}\]", text, re.M)
    if not header or not period:
        fail(path, "reference register lines or create_clock are missing")
    delays = {}
    for match in re.finditer(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{clk\}\] -(min|max) "
                             r"-add_delay \[get_ports \{([^}]+)\}\]", text, re.M):
        direction, value, bound, port = match.groups()
        delays[(direction, bound, port)] = number(value, path, f"{direction} delay on {port}")
    reference = re.sub(r"\$_[A-Za-z0-9_]*$", "", re.sub(r"/CLK$", "", header.group(1)))
    return {
        "reference": reference,
        "early": number(header.group(2), path, "early arrival"),
        "late": number(header.group(3), path, "late arrival"),
        "period": number(period.group(1), path, "clock period"),
        "delays": delays,
    }


def delay_of(sdc, path, direction, bound, prefix):
    values = {value for (kind, limit, port), value in sdc["delays"].items()
              if kind == direction and limit == bound and port.startswith(prefix)}
    if len(values) != 1:
        fail(path, f"{len(values)} distinct {direction} delays -{bound} on {prefix}*, one expected")
    return values.pop()


def clk_slews(path):
    text = read_text(path)
    slews = {}
    for match in re.finditer(r"^set_input_transition -(rise|fall) (\S+) \[get_ports \{clk\}\]", text, re.M):
        slews[match.group(1)] = number(match.group(2), path, "clk transition")
    if set(slews) != {"rise", "fall"}:
        fail(path, "rising or falling transition on clk is missing")
    return slews


# LEF

def lef_macro(path):
    text = read_text(path)
    units = re.search(r"DATABASE MICRONS (\d+)", text)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size or not units:
        fail(path, "SIZE or DATABASE MICRONS is missing")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        use = re.search(r"USE (\w+)", match.group(2))
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            layer_match = re.match(r"^\s*LAYER (\S+) ;", line)
            rect_match = re.match(r"^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if layer_match:
                layer = layer_match.group(1)
            if rect_match:
                shapes.append((layer, [number(value, path, f"pin {match.group(1)}") for value in rect_match.groups()]))
        if not use or not shapes:
            fail(path, f"pin {match.group(1)} has no USE or no shape")
        pins[match.group(1)] = (use.group(1), shapes)
    obstructions = []
    block = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            layer_match = re.match(r"^\s*LAYER (\S+) ;", line)
            rect_match = re.match(r"^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if layer_match:
                layer = layer_match.group(1)
            if rect_match:
                obstructions.append((layer, [number(value, path, "obstruction") for value in rect_match.groups()]))
    return {
        "width": number(size.group(1), path, "SIZE"),
        "height": number(size.group(2), path, "SIZE"),
        "units": int(units.group(1)),
        "pins": pins,
        "obstructions": obstructions,
    }


def pin_edges(lef, path):
    width, height = lef["width"], lef["height"]
    edges = {"west": [], "east": [], "south": [], "north": []}
    sizes = set()
    for name, (use, shapes) in lef["pins"].items():
        if use != "SIGNAL":
            continue
        if len(shapes) != 1:
            fail(path, f"signal pin {name} has {len(shapes)} shapes, one expected")
        layer, (x1, y1, x2, y2) = shapes[0]
        if x1 == 0:
            edge, across, deep, centre = "west", y2 - y1, x2 - x1, (y1 + y2) / 2
        elif x2 == width:
            edge, across, deep, centre = "east", y2 - y1, x2 - x1, (y1 + y2) / 2
        elif y1 == 0:
            edge, across, deep, centre = "south", x2 - x1, y2 - y1, (x1 + x2) / 2
        elif y2 == height:
            edge, across, deep, centre = "north", x2 - x1, y2 - y1, (x1 + x2) / 2
        else:
            fail(path, f"signal pin {name} is flush with no edge")
        sizes.add((across, deep))
        edges[edge].append((centre, name, layer))
    if len(sizes) != 1:
        fail(path, f"signal pins come in {len(sizes)} shapes, one expected")
    return edges, sizes.pop()


def edge_figures(pins, path, edge):
    if not pins:
        return None
    layers = {layer for _, _, layer in pins}
    if len(layers) != 1:
        fail(path, f"pins on the {edge} edge use {len(layers)} layers")
    centres = sorted(centre for centre, _, _ in pins)
    pitches = [later - earlier for earlier, later in zip(centres, centres[1:])]
    return {
        "count": len(pins),
        "layer": layers.pop(),
        "low": centres[0],
        "high": centres[-1],
        "pitch_low": min(pitches),
        "pitch_high": max(pitches),
        "names": {name for _, name, _ in pins},
    }


def straps(lef, path, net):
    if net not in lef["pins"]:
        fail(path, f"pin {net} is missing")
    shapes = lef["pins"][net][1]
    widths = {x2 - x1 for _, (x1, _, x2, _) in shapes}
    extents = {(y1, y2) for _, (_, y1, _, y2) in shapes}
    layers = {layer for layer, _ in shapes}
    if len(widths) != 1 or len(extents) != 1 or len(layers) != 1:
        fail(path, f"{net} straps differ in width, extent or layer")
    return {
        "width": widths.pop(),
        "extent": extents.pop(),
        "layer": layers.pop(),
        "x": sorted(x1 for _, (x1, _, _, _) in shapes),
    }


def uniform(values, path, what):
    steps = {later - earlier for earlier, later in zip(values, values[1:])}
    if len(steps) != 1:
        fail(path, f"{what} are not evenly spaced")
    return steps.pop()


# IR FEED POINTS

def feed_points(path, units):
    text = read_text(path)
    line = re.search(r"^set ::so::sources (.*)$", text, re.M)
    volts = re.search(r'^set ::so::volts "([^"]+)"', text, re.M)
    if not line or not volts:
        fail(path, "line 'set ::so::sources' or 'set ::so::volts' is missing")
    points = re.findall(r'\[list "(\S+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line.group(1))
    if not points:
        fail(path, "no feed point parses")
    rows = sorted({((Decimal(y1) + Decimal(y2)) / 2 / units).quantize(Decimal("0.1"), rounding=ROUND_HALF_UP)
                   for _, _, y1, _, y2 in points})
    return {
        "count": len(points),
        "first": rows[0],
        "spacing": uniform(rows, path, "feed point rows") if len(rows) > 1 else None,
        "volts": number(volts.group(1), path, "supply voltage"),
    }


# SIGN-OFF TIMING TABLE

def tightest_port_path(path, ports):
    best = None
    for line in read_text(path).splitlines():
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) < 7:
            fail(path, f"slack line does not parse: {line!r}")
        kind, end, start = fields[2], fields[5], fields[6]
        if kind not in ("setup", "output setup"):
            continue
        port = start if start in ports else end if end in ports else None
        if port is None:
            continue
        value = number(fields[4], path, "slack")
        if best is None or value < best[0]:
            best = (value, port)
    if best is None:
        fail(path, "no setup slack line of a port path")
    return best[0] * 1000, re.sub(r"\[\d+\]$", "", best[1])


def derates(path):
    text = read_text(path)
    cells = re.search(r"^set_timing_derate -late (\S+)$", text, re.M)
    rams = set(re.findall(r"^set_timing_derate -cell_delay -late (\S+) \[get_lib_cells \{fakeram", text, re.M))
    if not cells or len(rams) != 1:
        fail(path, "global late derate or one late derate on the RAMs is missing")
    cell_factor = number(cells.group(1), path, "derate")
    ram_factor = number(rams.pop(), path, "derate")
    return (cell_factor - 1) * 100, (ram_factor - 1) * 100


# FIGURES IN THE ORDER OF THE INTEGRATION NOTES

def figures(build):
    out = []

    def emit(key, value):
        if value is None or str(value).strip() == "":
            raise Missing(f"{key}: no value")
        out.append((key, str(value)))

    report = Report(build)
    check = CheckReport(build)
    slow_path = os.path.join(build, "own-checks", "clock_tree_slow.rpt")
    fast_path = os.path.join(build, "own-checks", "clock_tree_fast.rpt")
    slow, gates = clock_tree(slow_path, "slow")
    fast, _ = clock_tree(fast_path, "fast")
    scan_path = one_file(build, "scan-sim/scan_sim*.log")
    chains, scan_flops = scan_chains(scan_path)
    lef_path = os.path.join(build, "handoff", f"{DESIGN}.lef")
    lef = lef_macro(lef_path)
    abstract_path = one_file(build, f"handoff/work/results/*/{DESIGN}/*/{DESIGN}.lef")
    abstract = lef_macro(abstract_path)
    sdc_paths = {(mode, corner): os.path.join(build, "handoff", f"{DESIGN}.{mode}.{corner}.sdc")
                 for mode in MODES for corner in CORNERS}
    sdcs = {key: handoff_sdc(path) for key, path in sdc_paths.items()}
    lib_paths = {corner: os.path.join(build, "handoff", f"{DESIGN}.{corner}.lib") for corner in CORNERS}
    trees = {corner: clock_tree_paths(path) for corner, path in lib_paths.items()}
    slews = {corner: clk_slews(one_file(build, f"handoff/work/func.{corner}*transitions.sdc")) for corner in CORNERS}
    timing = os.path.join(build, "signoff", DESIGN, "timing")
    ir = os.path.join(build, "signoff", DESIGN, "ir")

    # OPENING
    verdict = report.data["verdict"]
    if verdict not in ("PASS", "FAIL"):
        fail(report.path, f"verdict {verdict!r} is neither PASS nor FAIL")
    emit("signoff_verdict", f"SIGNOFF {verdict}")
    failed_checks = []
    failed_items = []
    for name, entry in report.data["checks"].items():
        if entry.get("status") == "fail":
            failed_checks.append(name)
            for item in entry["items"]:
                if item.get("status") == "fail":
                    match = re.match(r"^(\S+) \((at most|at least) (\S+)\)", item.get("text", ""))
                    if not match:
                        fail(report.path, f"item {name}/{item.get('name')} does not parse: {item.get('text')!r}")
                    failed_items.append((item["name"], match.group(1), f"{match.group(2)} {match.group(3)}"))
    if (verdict == "FAIL") != bool(failed_checks) or bool(failed_checks) != bool(failed_items):
        fail(report.path, "verdict and check statuses disagree")
    emit("signoff_failed_checks", ", ".join(failed_checks) if failed_checks else "none")
    emit("signoff_failed_items", ", ".join(name for name, _, _ in failed_items) if failed_items else "none")
    emit("signoff_failed_values", ", ".join(value for _, value, _ in failed_items) if failed_items else "none")
    emit("signoff_failed_limits", ", ".join(limit for _, _, limit in failed_items) if failed_items else "none")
    rows_failed = [row for row in check.rows if row["status"] != "PASS"]
    emit("handoff_check_passed", len(check.rows) - len(rows_failed))
    emit("handoff_check_rows", len(check.rows))
    emit("handoff_check_verdict", "HANDOFF CHECK FAIL" if rows_failed else "HANDOFF CHECK PASS")

    # AGAINST RELEASE 1.1
    mean_arrival = {corner: report.figure(f"clock_arrival_clk_func_{corner}_ns") * 1000 for corner in CORNERS}
    for corner in CORNERS:
        if report.figure(f"clock_arrival_clk_shift_{corner}_ns") * 1000 != mean_arrival[corner]:
            fail(report.path, f"mean register arrival at {corner} differs between the modes")
    change = mean_arrival["SS"] - RELEASE11_MEAN_ARRIVAL_SS_PS
    emit("insertion_change_ss_ps", fixed(abs(change), 1))
    emit("insertion_change_direction", "longer" if change > 0 else "shorter")
    emit("signoff_mean_arrival_ss_ps", fixed(mean_arrival["SS"], 1))
    emit("release11_mean_arrival_ss_ps", fixed(RELEASE11_MEAN_ARRIVAL_SS_PS, 1))
    skew = slow["registers"]["skew"]
    emit("register_skew_change_ps", fixed(abs(skew - RELEASE11_REGISTER_SKEW_SS_PS), 1))
    emit("register_skew_change_direction", "larger" if skew > RELEASE11_REGISTER_SKEW_SS_PS else "smaller")
    emit("ss_register_late_skew_ps", fixed(skew, 1))
    emit("release11_register_skew_ss_ps", fixed(RELEASE11_REGISTER_SKEW_SS_PS, 1))
    groups = {}
    for chain, (length, parity) in chains.items():
        groups.setdefault((length, parity), []).append(chain)
    if len(groups) != 2 or len({length for length, _ in groups}) != 2:
        fail(scan_path, f"chains come in {len(groups)} lengths, two expected")
    (short_length, short_parity), (long_length, long_parity) = sorted(groups)
    emit("scan_lengths", f"{short_length:,} and {long_length:,}")
    emit("release11_scan_lengths", f"{RELEASE11_SCAN_LENGTHS[0]:,} and {RELEASE11_SCAN_LENGTHS[1]:,}")
    model_rows = [check.model(name, corner) for name, _ in MODEL_ROWS for corner in CORNERS]
    within = max(abs(row["delta"]) for row in model_rows)
    emit("model_within_ps", fixed(within, 1))
    emit("release11_model_within_ps", fixed(RELEASE11_MODEL_WITHIN_PS, 1))

    # HAND-OFF VIEWS
    for corner in CORNERS:
        emit(f"clk_slew_{corner.lower()}_rise_ps", fixed(slews[corner]["rise"], 1))
        emit(f"clk_slew_{corner.lower()}_fall_ps", fixed(slews[corner]["fall"], 1))

    def gains(names, sentence):
        values = [check.model(name, corner)["gain"] for name in names for corner in CORNERS]
        values = [value for value in values if value is not None]
        if not values:
            fail(check.path, f"no sign-off figure for {sentence}")
        if min(values) <= 0:
            fail(check.path, f"the model is not better than the sign-off on {sentence}; the sentence no longer holds")
        return span(min(values), max(values), 1)

    emit("model_gain_setup_and_input_hold_ps", gains(
        ["clk to m_axis_tvalid, setup (ps)", "clk to m_axis_tdata, setup (ps)", "s_axis_tdata, setup (ps)",
         "m_axis_tready, setup (ps)", "s_axis_tdata, hold (ps)"], "the setup rows and s_axis_tdata hold"))
    emit("model_gain_tvalid_hold_ps", gains(["clk to m_axis_tvalid, hold (ps)"], "m_axis_tvalid hold"))
    emit("model_gain_tready_hold_ps", gains(["m_axis_tready, hold (ps)"], "m_axis_tready hold"))

    # OUTLINE AND PINS
    width = number(check.view_value("outline width (um)"), check.path, "outline width")
    height = number(check.view_value("outline height (um)"), check.path, "outline height")
    if (width, height) != (lef["width"], lef["height"]):
        fail(lef_path, "SIZE differs from the outline in check.rpt")
    emit("outline_width_um", plain(width))
    emit("outline_height_um", plain(height))
    edges, (across, deep) = pin_edges(lef, lef_path)
    emit("pin_width_um", plain(across))
    emit("pin_depth_um", plain(deep))
    edge = {name: edge_figures(pins, lef_path, name) for name, pins in edges.items()}
    for name in ("west", "east", "south"):
        if edge[name] is None:
            fail(lef_path, f"no signal pin on the {name} edge")
        row = check.row(f"pins on the {name} {edge[name]['layer']}")
        if int(row["first"]) != edge[name]["count"]:
            fail(check.path, f"pins on the {name} edge differ from the LEF")
        emit(f"pins_{name}", row["first"])
        emit(f"pin_layer_{name}", edge[name]["layer"])
        emit(f"pin_span_{name}_um", f"{fixed(edge[name]['low'], 3)} to {fixed(edge[name]['high'], 3)}")
        if name == "south":
            emit("pin_pitch_south_min_um", fixed(edge[name]["pitch_low"], 3))
        else:
            emit(f"pin_pitch_{name}_um", span(edge[name]["pitch_low"], edge[name]["pitch_high"], 3))
    emit("pins_north", "none" if edge["north"] is None else edge["north"]["count"])
    if "clk" not in edge["south"]["names"]:
        fail(lef_path, "clk is not on the south edge")
    emit("clk_x_um", fixed(next(centre for centre, name, _ in edges["south"] if name == "clk"), 3))
    obstructed = check.view_value("obstructed routing layers").split(",")
    emit("obstructed_layers", layer_list(obstructed, check.path))
    if check.view_value("obstructions short of the outline") != "0":
        fail(check.path, "obstructions stop short of the outline")
    if check.view_value("layers above M7 in the LEF") != "none":
        fail(check.path, "the LEF has layers above M7")
    routing = [box for layer, box in abstract["obstructions"] if layer in obstructed]
    if not routing:
        fail(abstract_path, "no obstruction on the routing layers")
    if any(box[0] != 0 or box[1] != 0 or box[2] != abstract["width"] for box in routing):
        fail(abstract_path, "obstructions do not reach the west, south and east edges")
    short = abstract["height"] - max(box[3] for box in routing)
    if short <= 0:
        fail(abstract_path, "obstructions reach the north edge; the sentence no longer holds")
    emit("abstract_obstruction_short_north_um", fixed(short, 1))

    # POWER
    corner = report.item("power", "total", r"^\S+ mW on the run \S+, mode \S+, corner (\S+)$").group(1)
    emit("power_mw", fixed(report.figure("power_mw"), 2))
    emit("power_corner", corner)
    emit("macro_power_mw", fixed(report.figure("macro_power_mw"), 2))
    emit("cell_power_mw", fixed(report.figure("cell_power_mw"), 2))
    emit("clock_power_mw", fixed(report.figure("clock_power_mw"), 2))
    emit("cell_leakage_mw", fixed(report.figure("cell_leakage_mw"), 3))
    emit("workload_ns", fixed(report.figure("workload_ns"), 1, grouping=True))
    emit("workload_energy_nj", fixed(report.figure("workload_energy_nj"), 1, grouping=True))
    vdd = straps(lef, lef_path, "VDD")
    vss = straps(lef, lef_path, "VSS")
    if vdd["width"] != vss["width"] or vdd["extent"] != vss["extent"] or vdd["layer"] != vss["layer"]:
        fail(lef_path, "VDD and VSS straps differ")
    emit("strap_width_um", plain(vdd["width"]))
    emit("strap_extent_um", f"{plain(vdd['extent'][0])} to {plain(vdd['extent'][1])}")
    both = sorted([(x, "VDD") for x in vdd["x"]] + [(x, "VSS") for x in vss["x"]])
    if any(first[1] == second[1] for first, second in zip(both, both[1:])):
        fail(lef_path, "VDD and VSS straps do not alternate")
    emit("strap_alternation_um", plain(uniform([x for x, _ in both], lef_path, "M7 straps")))
    pitch = uniform(vdd["x"], lef_path, "VDD straps")
    if pitch != uniform(vss["x"], lef_path, "VSS straps"):
        fail(lef_path, "VDD and VSS straps have different pitches")
    emit("strap_pitch_um", plain(pitch))
    vdd_straps = check.view_value("VDD pin shapes on M7")
    vss_straps = check.view_value("VSS pin shapes on M7")
    if (int(vdd_straps), int(vss_straps)) != (len(vdd["x"]), len(vss["x"])):
        fail(check.path, "strap counts differ from the LEF")
    emit("straps_vdd", vdd_straps)
    emit("straps_vss", vss_straps)
    feed = {net: feed_points(os.path.join(ir, f"{net}.tcl"), lef["units"]) for net in ("VDD", "VSS")}
    if feed["VDD"]["spacing"] is None or feed["VDD"]["spacing"] != feed["VSS"]["spacing"]:
        fail(os.path.join(ir, "VDD.tcl"), "feed point rows of VDD and VSS are not spaced alike")
    emit("ir_feed_spacing_um", plain(feed["VDD"]["spacing"]))
    emit("ir_feed_vdd_from_um", plain(feed["VDD"]["first"]))
    emit("ir_feed_vss_from_um", plain(feed["VSS"]["first"]))
    emit("ir_feed_points_vdd", feed["VDD"]["count"])
    emit("ir_feed_points_vss", feed["VSS"]["count"])
    drops = {}
    for net in ("VDD", "VSS"):
        match = report.item("ir", f"drop/{net}", r"^(\S+) % \(at most (\S+)\), (\S+) mV")
        drops[net] = [number(value, report.path, f"drop/{net}") for value in match.groups()]
    emit("ir_drop_vdd_pct", fixed(drops["VDD"][0], 3))
    emit("ir_drop_vdd_mv", fixed(drops["VDD"][2], 1))
    emit("ir_drop_vss_pct", fixed(drops["VSS"][0], 3))
    emit("ir_drop_vss_mv", fixed(drops["VSS"][2], 1))
    limit = drops["VDD"][1]
    if limit != drops["VSS"][1]:
        fail(report.path, "IR drop limits of VDD and VSS differ")
    emit("ir_limit_pct", plain(limit))
    emit("ir_drop_vdd_short_pct", fixed(drops["VDD"][0], 2))
    emit("chip_ir_budget_pct", fixed(limit - drops["VDD"][0], 2))
    millivolts = feed["VDD"]["volts"] * 1000
    emit("chip_ir_budget_mv", fixed((limit - drops["VDD"][0]) / 100 * millivolts, 1))

    # CLOCK
    emit("clock_gates", gates)
    if slow["registers"]["count"] != fast["registers"]["count"] or slow["RAMs"]["count"] != fast["RAMs"]["count"]:
        fail(fast_path, "sink counts differ from the slow corner's")
    emit("clock_registers", f"{slow['registers']['count']:,}")
    emit("clock_rams", slow["RAMs"]["count"])
    if slow["RAMs"]["early"][0] >= slow["registers"]["early"][0]:
        fail(slow_path, "the earliest arrival is not a RAM's; the sentence no longer holds")
    for corner, sinks in (("ss", slow), ("ff", fast)):
        for kind in ("registers", "RAMs"):
            stem = f"{corner}_{kind.lower().rstrip('s')}"
            emit(f"{stem}_early_ps", " / ".join(fixed(value, 1) for value in sinks[kind]["early"]))
            emit(f"{stem}_late_ps", " / ".join(fixed(value, 1) for value in sinks[kind]["late"]))
            if (corner, kind) != ("ss", "registers"):
                emit(f"{stem}_late_skew_ps", fixed(sinks[kind]["skew"], 1))
    for corner in CORNERS:
        emit(f"model_tree_path_{corner.lower()}_ps", span(trees[corner][0], trees[corner][1], 1))
    emit("signoff_mean_arrival_tt_ps", fixed(mean_arrival["TT"], 1))
    emit("signoff_mean_arrival_ff_ps", fixed(mean_arrival["FF"], 1))

    # PORT TIMING
    budgets = set()
    for (mode, corner), sdc in sdcs.items():
        path = sdc_paths[(mode, corner)]
        west = delay_of(sdc, path, "input", "max", "s_axis_") - sdc["late"]
        reset = delay_of(sdc, path, "input", "max", "rst_n") - sdc["late"]
        east_in = delay_of(sdc, path, "input", "max", "m_axis_tready") - sdc["late"]
        east_out = delay_of(sdc, path, "output", "max", "m_axis_") + sdc["late"]
        if west != reset or east_in != east_out:
            fail(path, "budgets of the west stream and rst_n, or of the east stream, differ")
        budgets.add((west, east_out))
        if mode == "shift":
            scan = {delay_of(sdc, path, "input", "max", "scan_") - sdc["late"],
                    delay_of(sdc, path, "output", "max", "scan_out") + sdc["late"]}
            if scan != {sdc["period"] / 2}:
                fail(path, "scan port budgets are not half the shift period")
    if len(budgets) != 1:
        fail(sdc_paths[("func", "SS")], "port budgets differ between the hand-off SDCs")
    west, east = budgets.pop()
    emit("budget_west_ps", plain(west))
    emit("budget_east_ps", plain(east))
    shift_period = sdcs[("shift", "SS")]["period"]
    if any(sdcs[("shift", corner)]["period"] != shift_period for corner in CORNERS):
        fail(sdc_paths[("shift", "SS")], "shift periods differ between corners")
    emit("shift_period_ns", plain(shift_period / 1000))
    for corner in CORNERS:
        sdc = sdcs[("func", corner)]
        path = sdc_paths[("func", corner)]
        stem = f"reference_{corner.lower()}"
        emit(f"{stem}_arrival_ps", f"{fixed(sdc['early'], 2)} / {fixed(sdc['late'], 2)}")
        emit(f"{stem}_west_input_ps", f"{fixed(delay_of(sdc, path, 'input', 'max', 's_axis_'), 2)} / "
                                      f"{fixed(delay_of(sdc, path, 'input', 'min', 's_axis_'), 2)}")
        emit(f"{stem}_east_output_ps", f"{fixed(delay_of(sdc, path, 'output', 'max', 'm_axis_'), 2)} / "
                                       f"{fixed(delay_of(sdc, path, 'output', 'min', 'm_axis_'), 2)}")
    for corner in CORNERS:
        name = sdcs[("func", corner)]["reference"]
        if sdcs[("shift", corner)]["reference"] != name:
            fail(sdc_paths[("shift", corner)], "mode shift counts from another register; the sentence no longer holds")
        emit(f"reference_register_{corner.lower()}", name)
    east_ss = delay_of(sdcs[("func", "SS")], sdc_paths[("func", "SS")], "output", "max", "m_axis_")
    if east_ss >= 0:
        fail(sdc_paths[("func", "SS")], "the east output's -max delay is not negative; the sentence no longer holds")
    emit("reference_ss_late_ps", fixed(sdcs[("func", "SS")]["late"], 2))
    handoff_rows = [row for row in check.rows if row.get("kind") == "sdc" and "hand-off SDC" in row["name"]]
    if len(handoff_rows) != len(MODES) * len(CORNERS):
        fail(check.path, f"{len(handoff_rows)} hand-off SDC rows, {len(MODES) * len(CORNERS)} expected")
    emit("handoff_sdc_deviation_ps", fixed(max(abs(row["deviation"]) for row in handoff_rows), 2))
    ports = {name for name, (use, _) in lef["pins"].items() if use == "SIGNAL"}
    tightest, tightest_port = tightest_port_path(os.path.join(timing, "func", "SS", "sta.tsv"), ports)
    tready_setup = check.model("m_axis_tready, setup (ps)", "SS")["signoff"]
    if tightest_port != "m_axis_tready" or tready_setup is None:
        fail(os.path.join(timing, "func", "SS", "sta.tsv"),
             f"the tightest port path at SS starts at {tightest_port}; the sentence no longer holds")
    emit("port_tightest_setup_ss_ps", fixed(tightest, 1, sign=True))
    for key, name, corner in (("port_tvalid_setup_ss_ps", "clk to m_axis_tvalid, setup (ps)", "SS"),
                              ("port_west_setup_ss_ps", "s_axis_tdata, setup (ps)", "SS"),
                              ("port_west_hold_ss_ps", "s_axis_tdata, hold (ps)", "SS"),
                              ("port_west_hold_ff_ps", "s_axis_tdata, hold (ps)", "FF")):
        value = check.model(name, corner)["signoff"]
        if value is None:
            fail(check.path, f"row {name!r} at {corner} has no sign-off figure")
        emit(key, fixed(value, 1, sign=True))
    skew_limits = set()
    for corner in CORNERS:
        match = report.item("clocks", f"port_skew/func/{corner}/clk", r"^(\S+) ns \(at most (\S+)\)")
        emit(f"port_skew_func_{corner.lower()}_ps", fixed(number(match.group(1), report.path, "port skew") * 1000, 1))
        skew_limits.add(number(match.group(2), report.path, "port skew limit"))
    if len(skew_limits) != 1:
        fail(report.path, "port skew limits of mode func differ between corners")
    emit("port_skew_func_limit_ps", fixed(skew_limits.pop() * 1000, 1))
    holds = {(mode, corner): report.figure(f"hold_slack_{mode}_{corner}_ns") for mode in MODES for corner in CORNERS}
    smallest = min(holds.values())
    corners = {corner for (mode, corner), value in holds.items() if value == smallest}
    if len(corners) != 1:
        fail(report.path, "the smallest hold slack lies at more than one corner")
    hold_corner = corners.pop()
    modes = [mode for mode in MODES if holds[(mode, hold_corner)] == smallest]
    for mode in modes:
        start, end = report.item("slack", f"hold/{mode}/{hold_corner}", r"^\S+ ns \(at least \S+\), (\S+) to (\S+)$").groups()
        if "$_" not in start or "$_" not in end:
            fail(report.path, f"the smallest hold path of mode {mode} is not a register path; the sentence no longer holds")
    emit("hold_min_ps", fixed(smallest * 1000, 1, sign=True))
    emit("hold_min_corner", hold_corner)
    emit("hold_min_modes", "both modes" if len(modes) == len(MODES) else f"mode {modes[0]}")

    # STREAMS AND LATENCY
    latency = {report.figure("bench_min_latency_cycles"), report.figure("bench_max_latency_cycles"),
               report.figure("bench_latency_cycles")}
    if len(latency) != 1:
        fail(report.path, "bench latency varies; 'exactly' no longer holds")
    emit("latency_cycles", plain(latency.pop()))

    # TEST
    emit("scan_chains", len(chains))
    emit("shift_clock_mhz", plain(Decimal(1000000) / shift_period))
    output = {"odd": "inverted", "even": "not inverted"}
    emit("scan_short_chains", chain_list(groups[(short_length, short_parity)]))
    emit("scan_short_flops", f"{short_length:,}")
    emit("scan_short_output", output[short_parity])
    emit("scan_long_chains", chain_list(groups[(long_length, long_parity)]))
    emit("scan_long_flops", f"{long_length:,}")
    emit("scan_long_output", output[long_parity])
    emit("scan_flops", f"{scan_flops:,}")
    start = report.item("slack", "setup/shift/SS", r"^\S+ ns \(at least \S+\), (\S+) to (\S+)$").group(1)
    emit("shift_worst_setup_start", start)
    emit("shift_worst_setup_ss_ps", fixed(report.figure("setup_slack_shift_SS_ns") * 1000, 1, grouping=True, sign=True))

    # RAMS
    found = {derates(os.path.join(timing, mode, corner, "effective.sdc")) for mode in MODES for corner in CORNERS}
    if len(found) != 1:
        fail(os.path.join(timing, "func", "SS", "effective.sdc"), "derates differ between modes or corners")
    cell_derate, ram_derate = found.pop()
    emit("ram_derate_pct", plain(ram_derate))
    emit("cell_derate_pct", plain(cell_derate))

    # CHECK OF THE VIEWS
    tolerances = {row["tolerance"] for row in model_rows}
    if len(tolerances) != 1:
        fail(check.path, "model rows have different tolerances")
    emit("model_tolerance_ps", plain(tolerances.pop()))
    for name, stem in MODEL_ROWS:
        for corner in CORNERS:
            row = check.model(name, corner)
            signoff = "none" if row["signoff"] is None else fixed(row["signoff"], 1)
            late = " (late)" if name.startswith("clk to ") and ", hold" in name else ""
            emit(f"model_{stem}_{corner.lower()}_ps",
                 f"{fixed(row['model'], 1)} / {fixed(row['block'], 1)}{late} / {signoff}")
    emit("model_rows_passed", sum(row["status"] == "PASS" for row in model_rows))
    others = [row for row in model_rows if row["name"] != "clk to m_axis_tvalid, hold (ps)"]
    emit("model_within_others_ps", fixed(max(abs(row["delta"]) for row in others), 1))
    tvalid = {corner: check.model("clk to m_axis_tvalid, hold (ps)", corner)["delta"] for corner in CORNERS}
    if max(tvalid.values()) >= 0:
        fail(check.path, "the model's hold at m_axis_tvalid is not pessimistic at every corner; the sentence no longer holds")
    emit("model_tvalid_hold_pessimism_ss_ps", fixed(-tvalid["SS"], 1))
    emit("model_tvalid_hold_pessimism_tt_ff_ps", span(min(-tvalid["TT"], -tvalid["FF"]), max(-tvalid["TT"], -tvalid["FF"]), 1))
    others_failed = len([row for row in rows_failed if row.get("kind") != "model"])
    emit("handoff_other_rows_status", f"{others_failed} failing" if others_failed else "all passing")
    for mode in MODES:
        counts = [row["paths"] for row in handoff_rows if row["name"].startswith(f"{mode} ")]
        emit(f"sdc_port_paths_{mode}", whole_span(min(counts), max(counts)))
    emit("sdc_tolerance_ps", plain(max(row["tolerance"] for row in handoff_rows)))
    emit("signal_pins", check.view_value("signal pins"))
    for row in check.rows:
        if row.get("kind") == "file" and row["status"] != "PASS":
            fail(check.path, f"{row['name']} is not the flow's file")
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()
    try:
        if not os.path.isdir(arguments.build):
            fail(arguments.build, "build folder is missing")
        lines = figures(os.path.abspath(arguments.build))
    except Missing as error:
        print(f"integration_figures: {error}", file=sys.stderr)
        return 1
    for key, value in lines:
        print(f"{key}\t{value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
