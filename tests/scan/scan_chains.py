#!/usr/bin/env python3
"""Scan chain report, netlist trace, stimulus and verdict for scripts/scan_flush.sh"""

import argparse
import json
import re
import sys
from pathlib import Path

CHAINS = 17
CLK_CHAINS = 16
REPORT_LINE = re.compile(
    r"chain (\d+) clock (clk|pclk) length (\d+) in scan_in\[(\d+)\] out scan_out\[(\d+)\]")
TOKEN = re.compile(
    r"(\s+|//[^\n]*|/\*.*?\*/)"
    r"|(\\\S+|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|.)",
    re.S)
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
ICG_TABLE = "L L L : - : L , L L H : - : H , L H L : - : H , L H H : - : H , H - - : - : N"


class Failure(Exception):
    pass


# Chain report

def read_report(path):
    if not path.is_file():
        raise Failure(f"chain report {path} is missing")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = REPORT_LINE.fullmatch(text)
        if not match:
            raise Failure(f"{path}:{number}: unparsed line '{text[:100]}'")
        chain, clock, length, scan_in, scan_out = match.groups()
        chain = int(chain)
        expected_clock = "clk" if chain < CLK_CHAINS else "pclk"
        if chain >= CHAINS or chain in chains:
            raise Failure(f"{path}:{number}: chain {chain} is out of range or listed twice")
        if clock != expected_clock or int(scan_in) != chain or int(scan_out) != chain:
            raise Failure(f"{path}:{number}: chain {chain} must run in {expected_clock} "
                          f"from scan_in[{chain}] to scan_out[{chain}]")
        if int(length) < 1:
            raise Failure(f"{path}:{number}: chain {chain} has length {length}")
        chains[chain] = int(length)
    missing = sorted(set(range(CHAINS)) - set(chains))
    if missing:
        raise Failure(f"{path}: no line for chain {', '.join(map(str, missing))}")
    return [chains[chain] for chain in range(CHAINS)]


# Netlist

# A net name keeps its backslash, so that a net named \scan_out[3] differs from the port bit
# scan_out[3], as in Verilog. Instance names are kept without it.
def display(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """Flat Verilog netlist as written by openroad: instances, assigns and pin spans."""

    def __init__(self, path):
        if not path.is_file():
            raise Failure(f"netlist {path} is missing")
        self.text = path.read_text()
        self.cells = {}
        self.pins = {}
        self.spans = {}
        self.assigns = []
        tokens = [(match.group(2), match.start(2), match.end(2))
                  for match in TOKEN.finditer(self.text) if match.group(2) is not None]
        self.parse(tokens)

    def parse(self, tokens):
        position = 0
        while position < len(tokens) and tokens[position][0] != "module":
            position += 1
        if position + 1 >= len(tokens) or display(tokens[position + 1][0]) != "isoe":
            raise Failure("the netlist has no module isoe")
        while tokens[position][0] != ";":
            position += 1
        position += 1
        while position < len(tokens):
            word = tokens[position][0]
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                while tokens[position][0] != ";":
                    position += 1
                position += 1
            elif word == "assign":
                left, position = self.expression(tokens, position + 1)
                if tokens[position][0] != "=":
                    raise Failure(f"unparsed assign near '{self.text[tokens[position][1]:][:60]}'")
                right, position = self.expression(tokens, position + 1)
                self.assigns.extend(zip(left, right))
                position += 1
            else:
                position = self.instance(tokens, position)
        raise Failure("the netlist ends without endmodule")

    def expression(self, tokens, position):
        """Bits of a port expression: a name, a bit select, a constant or a concatenation."""
        word = tokens[position][0]
        if word == "{":
            bits = []
            position += 1
            while tokens[position][0] != "}":
                part, position = self.expression(tokens, position)
                bits.extend(part)
                if tokens[position][0] == ",":
                    position += 1
            return bits, position + 1
        name = word
        position += 1
        if tokens[position][0] == "[":
            name += "[" + tokens[position + 1][0] + "]"
            position += 3
        return [name], position

    def instance(self, tokens, position):
        cell = display(tokens[position][0])
        name = display(tokens[position + 1][0])
        if tokens[position + 2][0] != "(":
            raise Failure(f"unparsed statement near '{self.text[tokens[position][1]:][:60]}'")
        position += 3
        pins = {}
        spans = {}
        while tokens[position][0] != ")":
            if tokens[position][0] == ",":
                position += 1
                continue
            if tokens[position][0] != ".":
                raise Failure(f"instance {name}: positional connection")
            pin = tokens[position + 1][0]
            position += 3
            start = tokens[position][1]
            if tokens[position][0] == ")":
                bits = []
            else:
                bits, position = self.expression(tokens, position)
            spans[pin] = (start, tokens[position][1])
            pins[pin] = bits
            position += 1
        if tokens[position + 1][0] != ";":
            raise Failure(f"instance {name}: no ';' after the connections")
        self.cells[name] = cell
        self.pins[name] = pins
        self.spans[name] = spans
        return position + 2

    def pin_net(self, name, pin):
        bits = self.pins[name].get(pin, [])
        return bits[0] if len(bits) == 1 else None


# Chain trace
# From scan_in[k] the trace follows buffers, inverters and assigns to the next SI pin and
# on from that flop's QN, until it reaches scan_out[k]. It counts flops and inverters.

def trace(netlist):
    loads = {}
    for name, cell in netlist.cells.items():
        if SCAN_FLOP.match(cell):
            pin = "SI"
        elif BUFFER.match(cell) or INVERTER.match(cell):
            pin = "A"
        else:
            continue
        net = netlist.pin_net(name, pin)
        if net is not None:
            loads.setdefault(net, []).append(name)
    aliases = {}
    drivers = {}
    for left, right in netlist.assigns:
        aliases.setdefault(right, []).append(left)
        drivers.setdefault(left, []).append(f"assign from {display(right)}")
    for name, pins in netlist.pins.items():
        for pin, bits in pins.items():
            if pin in OUTPUT_PINS or pin.endswith("_out"):
                for bit in bits:
                    drivers.setdefault(bit, []).append(f"{name} ({netlist.cells[name]} {pin})")

    # Every net on the way must have exactly one driver, and a scan_in port none.
    def next_stage(net):
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, parity = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            expected = 0 if re.fullmatch(r"scan_in\[\d+\]", net) else 1
            if len(drivers.get(net, [])) != expected:
                sources = ", ".join(drivers.get(net, [])[:3]) or "nothing"
                return [], f"net {display(net)} is driven by {sources}"
            if re.fullmatch(r"scan_out\[\d+\]", net):
                found.append((net, parity))
            for alias in aliases.get(net, []):
                frontier.append((alias, parity))
            for name in loads.get(net, []):
                cell = netlist.cells[name]
                if SCAN_FLOP.match(cell):
                    found.append((name, parity))
                else:
                    output = netlist.pin_net(name, "Y")
                    if output is not None:
                        frontier.append((output, parity ^ bool(INVERTER.match(cell))))
        return found, None

    chains = []
    for chain in range(CHAINS):
        flops = []
        inverters = 0
        net = f"scan_in[{chain}]"
        problem = None
        while True:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            found, problem = next_stage(net)
            if problem:
                problem = f"after {where} {problem}"
                break
            if len(found) != 1:
                names = ", ".join(item for item, _ in found[:4]) or "nothing"
                problem = f"after {where} the chain reaches {names}"
                break
            item, parity = found[0]
            inverters += parity
            if re.fullmatch(r"scan_out\[\d+\]", item):
                if item != f"scan_out[{chain}]":
                    problem = f"ends at {item}"
                break
            if item in flops or len(flops) > len(netlist.cells):
                problem = f"loops at {item}"
                break
            flops.append(item)
            net = netlist.pin_net(item, "QN")
            if net is None:
                problem = f"{item} has no QN net"
                break
        chains.append({"flops": flops, "inverters": inverters, "problem": problem})
    return chains


# Clock gates whose test enable is neither scan_en nor a buffered copy of it, so that the flops
# behind them may not shift

def stray_gates(netlist):
    buffers = {}
    for name, cell in netlist.cells.items():
        if BUFFER.match(cell):
            buffers.setdefault(netlist.pin_net(name, "A"), []).append(name)
    aliases = {}
    for left, right in netlist.assigns:
        aliases.setdefault(right, []).append(left)
    enables = set()
    frontier = ["scan_en"]
    while frontier:
        net = frontier.pop()
        if net is None or net in enables:
            continue
        enables.add(net)
        frontier.extend(aliases.get(net, []))
        frontier.extend(netlist.pin_net(name, "Y") for name in buffers.get(net, []))
    return sorted(name for name, cell in netlist.cells.items()
                  if cell.startswith("ICG") and netlist.pin_net(name, "SE") not in enables)


# Deliberate damage
# cut: chain 5 loses the SI connection of its middle flop.
# swap: the flops at positions 10 of chain 3 and 100 of chain 12 exchange their SI nets.

def damage(netlist, chains, kind):
    edits = []
    if kind == "cut":
        flops = chains[5]["flops"]
        victim = flops[len(flops) // 2]
        edits.append((netlist.spans[victim]["SI"], ""))
        note = f"chain 5 cut at {victim}"
    else:
        first = chains[3]["flops"][10]
        second = chains[12]["flops"][100]
        first_span = netlist.spans[first]["SI"]
        second_span = netlist.spans[second]["SI"]
        edits.append((first_span, netlist.text[second_span[0]:second_span[1]]))
        edits.append((second_span, netlist.text[first_span[0]:first_span[1]]))
        note = f"SI of {first} (chain 3) and {second} (chain 12) exchanged"
    text = netlist.text
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text, note


# Stimulus
# Chain k gets 0011, then zeros with a single one at position 6 + k, then ones. The pattern
# is 32 bits longer than the longest reported chain, and the position of the one tells the
# chains apart, so a pattern that leaves at the wrong port is recognized.

def pattern(chain, length):
    bits = ["0"] * length
    bits[2] = bits[3] = bits[6 + chain] = "1"
    return "".join(bits)


def prepare(arguments):
    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    lengths = read_report(Path(arguments.report))
    netlist = Netlist(Path(arguments.netlist))
    chains = trace(netlist)
    simulated = Path(arguments.netlist).resolve()
    note = None
    if arguments.damage:
        for chain in (3, 5, 12):
            if chains[chain]["problem"] or len(chains[chain]["flops"]) < 101:
                raise Failure(f"chain {chain} of the netlist is too short or broken to be damaged")
        text, note = damage(netlist, chains, arguments.damage)
        simulated = output / f"isoe_{arguments.damage}.v"
        simulated.write_text(text)
        netlist = Netlist(simulated)
        chains = trace(netlist)
    scan_flops = sum(1 for cell in netlist.cells.values() if SCAN_FLOP.match(cell))
    gates = sum(1 for cell in netlist.cells.values() if cell.startswith("ICG"))
    strays = stray_gates(netlist)

    size = max(lengths) + 32
    cycles = size + 2 * max(lengths) + 64
    for domain, members in (("clk", range(CLK_CHAINS)), ("pclk", range(CLK_CHAINS, CHAINS))):
        rows = []
        for cycle in range(cycles):
            row = ["0"] * CHAINS
            for chain in members:
                row[CHAINS - 1 - chain] = pattern(chain, size)[cycle] if cycle < size else "1"
            rows.append("".join(row))
        (output / f"stimulus_{domain}.txt").write_text("\n".join(rows) + "\n")

    cells = sorted(set(netlist.cells.values()))

    # Fillers, taps and decaps have no function in the Liberty files, so they get empty modules.
    physical = sorted(cell for cell in cells if PHYSICAL.match(cell))
    connected = {cell for name, cell in netlist.cells.items() if any(netlist.pins[name].values())}
    if set(physical) & connected:
        raise Failure(f"physical cells with connections: {', '.join(sorted(set(physical) & connected))}")
    (output / "physical.v").write_text(
        "// Physical cells without function\n" +
        "".join(f"module {cell} ();\nendmodule\n" for cell in physical))
    plan = {"netlist": str(simulated), "lengths": lengths, "size": size, "cycles": cycles,
            "chains": chains, "scan_flops": scan_flops, "damage": note, "cells": cells,
            "stray_gates": strays}
    (output / "plan.json").write_text(json.dumps(plan))
    (output / "netlist.txt").write_text(str(simulated) + "\n")
    (output / "cells.txt").write_text("\n".join(cells) + "\n")
    print(f"scan_flush: {len(netlist.cells)} instances, {scan_flops} scan flops, {gates} clock gates, "
          f"pattern {size} bits, {cycles} shift cycles in each clock")
    if note:
        print(f"scan_flush: damaged copy {simulated.name}: {note}")


# Verdict

def read_dump(path, cycles):
    if not path.is_file():
        raise Failure(f"simulation dump {path} is missing")
    rows = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    if len(rows) != cycles or any(len(row) != CHAINS for row in rows):
        raise Failure(f"{path} has {len(rows)} rows, {cycles} of {CHAINS} bits expected")
    return rows


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def judge(arguments):
    output = Path(arguments.output)
    plan = json.loads((output / "plan.json").read_text())
    size = plan["size"]
    dumps = {domain: read_dump(output / f"dump_{domain}.txt", plan["cycles"])
             for domain in ("clk", "pclk")}
    failures = 0
    total = 0
    for chain in range(CHAINS):
        domain = "clk" if chain < CLK_CHAINS else "pclk"
        column = CHAINS - 1 - chain
        seen = "".join(row[column] for row in dumps[domain])
        reported = plan["lengths"][chain]
        traced = plan["chains"][chain]
        expected_inverted = (reported + traced["inverters"]) % 2 == 1
        sent = pattern(chain, size)
        total += reported

        # Arrival: the first cycle from which the output repeats the pattern
        arrivals = [(seen.find(sent), False), (seen.find(invert(sent)), True)]
        arrivals = [(cycle, inverted) for cycle, inverted in arrivals if cycle >= 0]
        problems = []
        if traced["problem"]:
            problems.append(f"netlist trace: {traced['problem']}")
        elif len(traced["flops"]) != reported:
            problems.append(f"netlist trace finds {len(traced['flops'])} flops")
        if not arrivals:
            stray = []
            for other in range(CHAINS):
                other_domain = "clk" if other < CLK_CHAINS else "pclk"
                if other_domain != domain or other == chain:
                    continue
                other_seen = "".join(row[CHAINS - 1 - other] for row in dumps[domain])
                for bits in (sent, invert(sent)):
                    if other_seen.find(bits) >= 0:
                        stray.append(f"scan_out[{other}] after {other_seen.find(bits)} cycles")
            problems.append("pattern never arrives" +
                            (f", it leaves at {', '.join(stray)}" if stray else
                             f", scan_out[{chain}] shows {seen[reported:reported + 24]}..."))
            measured = None
        else:
            measured, inverted = min(arrivals)
            if measured != reported:
                problems.append(f"measured length {measured}")
            if inverted != expected_inverted:
                problems.append(f"arrives {'inverted' if inverted else 'true'}, "
                                f"{len(traced['flops'])} flops and {traced['inverters']} "
                                f"inverters expect the opposite")
        if problems:
            failures += 1
            print(f"FAIL chain {chain:2d} {domain:4s} reported {reported}: {'; '.join(problems)}")
        else:
            polarity = "inverted" if expected_inverted else "true"
            print(f"PASS chain {chain:2d} {domain:4s} length {measured} as reported, "
                  f"arrives {polarity}, {traced['inverters']} inverters on the path")
    others = 0
    if total != plan["scan_flops"]:
        others += 1
        print(f"FAIL the chains hold {total} flops, the netlist has {plan['scan_flops']} scan flops")
    for gate in plan["stray_gates"]:
        others += 1
        print(f"FAIL clock gate {gate} takes SE from another net than scan_en")
    print(f"{CHAINS - failures} chains passed, {failures} failed")
    return failures + others == 0


# ICG models
# Every integrated clock gate of the kit has the same state table, which is checked here
# before the model is written.

def icg_models(arguments):
    modules = []
    for library in arguments.liberty:
        text = Path(library).read_text()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?(\w+)"?\s*\)', chunk).group(1)
            if "clock_gating_integrated_cell" not in chunk:
                continue
            table = re.search(r'statetable\s*\(\s*"CLK ENA SE"\s*,\s*"IQ"\s*\)\s*\{\s*\\?\s*'
                              r'table\s*:\s*"((?:[^"\\]|\\.)*)"', chunk, re.S)
            function = re.search(r'state_function\s*:\s*"CLK & IQ"', chunk)
            normal = " ".join(table.group(1).replace("\\", " ").split()) if table else None
            if normal != ICG_TABLE or not function:
                raise Failure(f"{library}: clock gate {name} has a state table that is not modelled")
            modules.append(
                f"module {name} (GCLK, ENA, SE, CLK);\n"
                "  output GCLK;\n  input ENA;\n  input SE;\n  input CLK;\n"
                "  reg enable_latch;\n"
                "  // verilator lint_off LATCH\n"
                "  always @(CLK or ENA or SE)\n    if (!CLK)\n      enable_latch = ENA | SE;\n"
                "  // verilator lint_on LATCH\n"
                "  assign GCLK = CLK & enable_latch;\nendmodule\n")
    if not modules:
        raise Failure("no clock gate found in the Liberty files")
    Path(arguments.output).write_text(
        "// Clock gates of the kit, from the state table of their Liberty cells\n\n" +
        "\n".join(modules))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare")
    command.add_argument("--netlist", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("--damage", choices=("cut", "swap"))
    command = commands.add_parser("judge")
    command.add_argument("--output", required=True)
    command = commands.add_parser("icg")
    command.add_argument("--output", required=True)
    command.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            prepare(arguments)
        elif arguments.command == "icg":
            icg_models(arguments)
        elif not judge(arguments):
            sys.exit(1)
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
