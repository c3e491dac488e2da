#!/usr/bin/env python3
"""Fit of the insertion delay below each clock gate against its register count.

Reads the table that scripts/gate_latency.tcl writes and writes flow/gate_latency_fit.tcl, the
figures of placement's clock-gate latency model: insertion = a + b * log2(registers), in ps at the
slow corner. It also writes the port model's two figures from the port and clock tables. Any line
that does not parse, a table of fewer than 10 gates or one without an input that feeds logic fails.
"""

import argparse
import math
import statistics
import sys
from pathlib import Path

HEADER = ["gate", "registers", "hpwl_um", "clock_pin_ps", "register_mean_ps", "insertion_ps"]
MIN_GATES = 10
PORT_HEADER = ["port", "logic_cells", "hold_ps", "slack_ps"]
CLOCK_HEADER = [
    "reference",
    "reference_early_ps",
    "reference_late_ps",
    "registers",
    "register_early_ps",
    "register_late_ps",
]


class TableError(Exception):
    pass


def read_table(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise TableError(f"{path}: the first line must be the header {' '.join(HEADER)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise TableError(f"{path}:{number}: expected {len(HEADER)} fields")
        try:
            registers = int(fields[1])
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise TableError(f"{path}:{number}: a field is not a number")
        if registers < 1 or not all(math.isfinite(value) for value in values):
            raise TableError(f"{path}:{number}: register count below 1 or a figure not finite")
        rows.append((fields[0], registers, *values))
    if len(rows) < MIN_GATES:
        raise TableError(f"{path}: {len(rows)} gates, at least {MIN_GATES} are needed for a fit")
    return rows


def read_rows(path, header):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != header:
        raise TableError(f"{path}: the first line must be the header {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise TableError(f"{path}:{number}: expected {len(header)} fields")
        try:
            values = [float(field) for field in fields[1:]]
        except ValueError:
            raise TableError(f"{path}:{number}: a field is not a number")
        if not all(math.isfinite(value) for value in values):
            raise TableError(f"{path}:{number}: a figure is not finite")
        rows.append((fields[0], *values))
    return rows


def port_model(port_path, clock_path):
    clocks = read_rows(clock_path, CLOCK_HEADER)
    if len(clocks) != 1:
        raise TableError(f"{clock_path}: expected one reference register, found {len(clocks)}")
    _, reference_early, reference_late, registers, register_early, register_late = clocks[0]
    if registers < 1:
        raise TableError(f"{clock_path}: no register measured")
    holds = [row[2] for row in read_rows(port_path, PORT_HEADER) if row[1] >= 1]
    if not holds:
        raise TableError(f"{port_path}: no input port whose worst path passes through logic")
    # An input path starts at the reference register's late arrival and ends at a register's
    # early one, and carries the hold padding of its port. The padding depends on the input's
    # shortest paths, which placement does not know, so the median over the inputs that feed
    # logic is taken, and the placement margin covers the rest.
    input_delay = reference_late - register_early + statistics.median(holds)
    output_delay = register_late - reference_early
    summary = (
        f"reference arrival {reference_early:.1f} to {reference_late:.1f} ps, register mean "
        f"{register_early:.1f} to {register_late:.1f} ps; hold padding on {len(holds)} inputs that "
        f"feed logic, median {statistics.median(holds):.1f} ps, largest {max(holds):.1f} ps"
    )
    return input_delay, output_delay, summary


def fit(rows):
    xs = [math.log2(row[1]) for row in rows]
    ys = [row[5] for row in rows]
    mean_x = statistics.fmean(xs)
    mean_y = statistics.fmean(ys)
    spread = sum((x - mean_x) ** 2 for x in xs)
    if spread == 0:
        return mean_y, 0.0
    slope = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys)) / spread
    return mean_y - slope * mean_x, slope


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="table written by scripts/gate_latency.tcl")
    parser.add_argument("--ports", required=True, help="port table written by scripts/gate_latency.tcl")
    parser.add_argument("--clocks", required=True, help="clock table written by scripts/gate_latency.tcl")
    parser.add_argument("--source", required=True, help="the run and stage that the table comes from")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    args = parser.parse_args()
    try:
        rows = read_table(args.table)
        input_delay, output_delay, port_summary = port_model(args.ports, args.clocks)
    except (OSError, TableError) as error:
        print(f"gate_latency_fit: FAIL {error}", file=sys.stderr)
        return 1
    offset, slope = fit(rows)
    errors = [abs(row[5] - (offset + slope * math.log2(row[1]))) for row in rows]
    insertions = [row[5] for row in rows]
    summary = (
        f"{len(rows)} gates, insertion {min(insertions):.1f} to {max(insertions):.1f} ps; "
        f"fit error median {statistics.median(errors):.1f} ps, 90th percentile "
        f"{quantile(errors, 0.9):.1f} ps, largest {max(errors):.1f} ps"
    )
    text = f"""# Clock-gate latency model of placement, written by scripts/gate_latency_fit.py (make gate-latency)
# from {args.source}. Do not edit; run the generator again.
# Insertion delay below a clock gate at the slow corner, in ps: a + b * log2(registers below it).
# {summary}
set gate_latency_fit {{{offset:.1f} {slope:.2f}}}

# Extra input and output delay of the core ports at placement, in ps: the tree's clock arrival
# around the reference register, and the median hold padding on an input that feeds logic.
# {port_summary}
set port_latency_fit {{{input_delay:.1f} {output_delay:.1f}}}
"""
    Path(args.out).write_text(text)
    print(f"gate_latency_fit: a {offset:.1f} ps, b {slope:.2f} ps per doubling; {summary}")
    print(f"gate_latency_fit: ports {input_delay:.1f} ps in, {output_delay:.1f} ps out; {port_summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
