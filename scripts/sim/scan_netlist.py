import argparse
import re
import sys
from pathlib import Path

CHAINS = 8
KIT_FILES = ["AO", "OA", "INVBUF", "SIMPLE"]
SUFFIXES = ["L", "R", "SL"]

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", re.M)

FLOP = """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);

endmodule

"""

CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

"""


def fail(message):
    print(f"SCAN SIM FAIL: {message}")
    sys.exit(1)


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read netlist {path}: {error.strerror}")
    if not re.search(r"^module royan_crf\b", text, re.M):
        fail(f"{path} holds no module royan_crf")
    return text


def instances(text):
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        yield cell, name, dict(PIN.findall(body))


# CELL MODELS
# The kit's Verilog holds only the RVT cells, so each combinational file is
# copied once per Vt suffix. Its sequential cells are UDP tables with
# specify-driven delayed inputs, which Verilator cannot run; flops and clock
# gates get plain models instead.
def write_cells(netlist, kit, output):
    used = {cell for cell, _, _ in instances(read_netlist(netlist))}
    text = []
    defined = set()
    for group in KIT_FILES:
        files = sorted(Path(kit).glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if not files:
            fail(f"no {group} cell models in {kit}")
        source = files[-1].read_text()
        for suffix in SUFFIXES:
            text.append(source.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{suffix} "))
            defined.update(name.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}")
                           for name in re.findall(r"^module (\w+)", source, re.M))
    text.append("`timescale 1ns/10ps\n")
    for cell in sorted(used - defined):
        if re.fullmatch(r"SDFHx\d+_ASAP7_75t_(L|R|SL)", cell):
            text.append(FLOP.format(name=cell))
        elif re.fullmatch(r"ICGx\w+_ASAP7_75t_(L|R|SL)", cell):
            text.append(CLOCK_GATE.format(name=cell))
        elif re.fullmatch(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)", cell):
            text.append(f"module {cell};\nendmodule\n\n")
        elif not cell.startswith("fakeram"):
            fail(f"no model for cell {cell}")
    Path(output).write_text("".join(text))


# CHAIN TRACE
# A link may pass through buffers and inverters. Every other load of a net
# is functional logic and is not followed.
def connectivity(text):
    loads = {}
    flops = {}
    for cell, name, pins in instances(text):
        if cell.startswith("SDFH"):
            flops[name] = pins
            if "SI" in pins:
                loads.setdefault(pins["SI"], []).append(("flop", name))
        elif re.match(r"(BUF|HB|INV)", cell) and "A" in pins and "Y" in pins:
            inverting = cell.startswith("INV")
            loads.setdefault(pins["A"], []).append(("gate", (pins["Y"], inverting)))
    for target, source in ASSIGN.findall(text):
        loads.setdefault(source, []).append(("gate", (target, False)))
    return loads, flops


def next_link(net, loads):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        port = re.fullmatch(r"scan_out\[(\d+)\]", current)
        if port:
            found.append(("port", int(port.group(1)), parity))
        for kind, item in loads.get(current, []):
            if kind == "flop":
                found.append(("flop", item, parity))
            else:
                output, inverting = item
                pending.append((output, parity ^ inverting))
    return found


def trace(text):
    loads, flops = connectivity(text)
    chains = []
    visited = set()
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        members = []
        parity = 0
        while True:
            found = next_link(net, loads)
            if len(found) != 1:
                where = f"after {members[-1]}" if members else f"at scan_in[{chain}]"
                reached = ", ".join(str(item[1]) for item in found) or "nothing"
                fail(f"chain {chain} {where} reaches {reached}")
            kind, item, inverting = found[0]
            parity ^= inverting
            if kind == "port":
                if item != chain:
                    fail(f"chain {chain} from scan_in[{chain}] ends at scan_out[{item}]")
                break
            if item in visited:
                fail(f"chain {chain} enters {item} a second time")
            visited.add(item)
            members.append(item)
            parity ^= 1
            net = flops[item].get("QN")
            if net is None:
                fail(f"chain {chain} stops at {item}, whose QN is open")
        chains.append((members, parity))
    outside = len(flops) - len(visited)
    if outside:
        fail(f"{outside} scan flops are in no chain, for example {sorted(set(flops) - visited)[0]}")
    return chains, flops


def write_chains(netlist, output):
    chains, _ = trace(read_netlist(netlist))
    lines = []
    for chain, (members, parity) in enumerate(chains):
        lines.append(f"+length{chain}={len(members)} +parity{chain}={parity}")
    Path(output).write_text(" ".join(lines) + "\n")


# BROKEN COPIES
# Either the scan enable of the middle flop of chain 3 is tied low, which the
# trace cannot see and only the shift shows, or scan_in[2] and scan_in[5]
# change places.
def write_broken(netlist, fault, output):
    text = read_netlist(netlist)
    if fault == "swap":
        text = text.replace("(scan_in[2])", "(scan_in[@])")
        text = text.replace("(scan_in[5])", "(scan_in[2])")
        text = text.replace("(scan_in[@])", "(scan_in[5])")
    else:
        chains, _ = trace(text)
        members, _ = chains[3]
        flop = members[len(members) // 2]
        instance = re.search(re.escape(flop) + r"\s*\((.*?)\);", text, re.S)
        start, end = instance.span(1)
        body = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", text[start:end])
        text = text[:start] + body + text[end:]
        print(f"scan enable of {flop} tied low, flop {len(members) // 2} of chain 3")
    Path(output).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cells = commands.add_parser("cells")
    cells.add_argument("netlist")
    cells.add_argument("kit")
    cells.add_argument("output")
    chains = commands.add_parser("chains")
    chains.add_argument("netlist")
    chains.add_argument("output")
    broken = commands.add_parser("break")
    broken.add_argument("netlist")
    broken.add_argument("fault", choices=["enable", "swap"])
    broken.add_argument("output")
    arguments = parser.parse_args()

    if arguments.command == "cells":
        write_cells(arguments.netlist, arguments.kit, arguments.output)
    elif arguments.command == "chains":
        write_chains(arguments.netlist, arguments.output)
    else:
        write_broken(arguments.netlist, arguments.fault, arguments.output)


if __name__ == "__main__":
    main()
