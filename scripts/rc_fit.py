#!/usr/bin/env python3
"""Layer RC fit against extracted parasitics, and the wire delay correlation of placement estimates."""

import argparse
import math
import re
import sys
from pathlib import Path

THRESHOLD_PS = 20.0
TOLERANCE = 0.10
BAR = 0.90
# A layer or cut keeps the kit figure unless it carries this share of the routed length or vias,
# on at least this many nets.
SMALLEST_SHARE = 0.01
SMALLEST_NETS = 30
DAMAGE_FACTOR = 2.0


class InputError(Exception):
    pass


def read_table(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if len(lines) < 2:
        raise InputError(f"{path}: no rows")
    titles = lines[0].split("\t")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(titles):
            raise InputError(f"{path}:{number}: expected {len(titles)} fields, found {len(fields)}")
        rows.append(dict(zip(titles, fields)))
    return titles, rows


def plain(name):
    return name.replace("\\", "")


# Extraction

UNITS = {"F": 1e15, "PF": 1e3, "FF": 1.0, "NF": 1e6, "UF": 1e9, "OHM": 1e-3, "KOHM": 1.0, "MOHM": 1e3}


def read_spef(path):
    """Total resistance (kohm) and capacitance (fF) of each net, keyed by its plain name."""
    names = {}
    nets = {}
    date = ""
    cap_scale = res_scale = None
    net = None
    section = None
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with stream:
        for line in stream:
            if not line.startswith("*"):
                if section == "map":
                    continue
                if section == "res" and net is not None:
                    fields = line.split()
                    if len(fields) >= 4:
                        nets[net][0] += float(fields[3]) * res_scale
                continue
            fields = line.split()
            keyword = fields[0]
            if keyword == "*RES":
                section = "res"
            elif keyword in ("*CONN", "*CAP"):
                section = keyword
            elif keyword == "*END":
                net = section = None
            elif keyword == "*D_NET":
                if cap_scale is None or res_scale is None:
                    raise InputError(f"{path}: *D_NET before the units")
                name = fields[1]
                net = plain(names.get(name, name))
                nets[net] = [0.0, float(fields[2]) * cap_scale]
            elif keyword == "*NAME_MAP":
                section = "map"
            elif section == "map" and keyword[1:].isdigit() and len(fields) == 2:
                names[keyword] = fields[1]
            elif keyword == "*C_UNIT":
                cap_scale = float(fields[1]) * UNITS[fields[2].upper()]
            elif keyword == "*R_UNIT":
                res_scale = float(fields[1]) * UNITS[fields[2].upper()]
            elif keyword == "*DATE":
                date = line[len("*DATE"):].strip().strip('"')
    if not nets:
        raise InputError(f"{path}: no *D_NET")
    return nets, date


def read_stock(path):
    """Layer, via and wire figures of the kit set-up, as set_layer_rc and set_wire_rc give them."""
    layers, vias, wires = {}, {}, {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
            continue
        options = {}
        flags = []
        index = 1
        while index < len(words):
            if index + 1 < len(words) and not words[index + 1].startswith("-"):
                options[words[index]] = words[index + 1]
                index += 2
            else:
                flags.append(words[index])
                index += 1
        if words[0] == "set_layer_rc" and "-layer" in options:
            layers[options["-layer"]] = (float(options.get("-resistance", "nan")), float(options.get("-capacitance", "nan")))
        elif words[0] == "set_layer_rc" and "-via" in options:
            vias[options["-via"]] = float(options["-resistance"])
        elif words[0] == "set_wire_rc":
            kind = "clock" if "-clock" in flags else "signal"
            wires[kind] = (float(options["-resistance"]), float(options["-capacitance"]))
    return layers, vias, wires


# Least squares

def nnls(rows, targets, columns):
    """Non-negative least squares by cyclic coordinate descent on the normal equations."""
    gram = [[0.0] * columns for _ in range(columns)]
    moment = [0.0] * columns
    for row, target in zip(rows, targets):
        for i in range(columns):
            if row[i]:
                moment[i] += row[i] * target
                for j in range(columns):
                    gram[i][j] += row[i] * row[j]
    solution = [0.0] * columns
    for _ in range(20000):
        largest = 0.0
        for i in range(columns):
            if gram[i][i] <= 0:
                continue
            residual = moment[i] - sum(gram[i][j] * solution[j] for j in range(columns))
            value = max(0.0, solution[i] + residual / gram[i][i])
            largest = max(largest, abs(value - solution[i]) * math.sqrt(gram[i][i]))
            solution[i] = value
        if largest < 1e-12 * (1 + math.sqrt(sum(m * m for m in moment))):
            break
    return solution


def percentile(values, share):
    ordered = sorted(values)
    if not ordered:
        return float("nan")
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def within(model, actual):
    """Share of nets whose modelled value is within the tolerance of the extracted one."""
    pairs = [(m, a) for m, a in zip(model, actual) if a > 0]
    if not pairs:
        return float("nan")
    return sum(abs(m - a) <= TOLERANCE * a for m, a in pairs) / len(pairs)


def best_scale(pairs):
    """Number of (estimate, target) pairs within the tolerance at the best common scale, and that scale."""
    events = []
    for estimate, target in pairs:
        if estimate > 0:
            events.append((target * (1 - TOLERANCE) / estimate, 0))
            events.append((target * (1 + TOLERANCE) / estimate, 1))
    events.sort()
    count = best = 0
    low = high = 0.0
    for index, (value, end) in enumerate(events):
        if end:
            count -= 1
            continue
        count += 1
        if count > best:
            best = count
            low = value
            high = events[index + 1][0]
    return best, (low + high) / 2


# Fit

def fit(arguments):
    titles, nets = read_table(arguments.nets)
    metals = [title for title in titles if re.fullmatch(r"M\d+", title)]
    cuts = [title for title in titles if re.fullmatch(r"V\d+", title)]
    extracted, date = read_spef(arguments.spef)
    stock_layers, stock_vias, stock_wires = read_stock(arguments.stock)
    delays = read_table(arguments.extracted)[1]

    samples = []
    missing = 0
    for net in nets:
        values = extracted.get(plain(net["net"]))
        lengths = [float(net[metal]) for metal in metals]
        counts = [float(net[cut]) for cut in cuts]
        if values is None:
            missing += 1
            continue
        if sum(lengths) <= 0:
            continue
        samples.append(
            {
                "net": net["net"],
                "kind": net["kind"],
                "lengths": lengths,
                "vias": counts,
                "pins": float(net["pins"]),
                "steiner": (float(net["steiner_h"]), float(net["steiner_v"])),
                "resistance": values[0],
                "capacitance": values[1],
            }
        )
    if not samples:
        raise InputError("no routed net has extracted parasitics")

    # Layers and cuts that carry enough routing to be fitted
    total_length = [sum(sample["lengths"][i] for sample in samples) for i in range(len(metals))]
    total_vias = [sum(sample["vias"][i] for sample in samples) for i in range(len(cuts))]
    metal_nets = [sum(sample["lengths"][i] > 0 for sample in samples) for i in range(len(metals))]
    cut_nets = [sum(sample["vias"][i] > 0 for sample in samples) for i in range(len(cuts))]
    fitted_metals = [
        i
        for i, length in enumerate(total_length)
        if length >= SMALLEST_SHARE * sum(total_length) and metal_nets[i] >= SMALLEST_NETS
    ]
    fitted_cuts = [
        i
        for i, count in enumerate(total_vias)
        if count >= SMALLEST_SHARE * sum(total_vias) and cut_nets[i] >= SMALLEST_NETS
    ]

    # Per-layer capacitance with a capacitance per pin, then resistance with a resistance per via
    # The pin term takes up the access stack and pin shapes, which would otherwise inflate the
    # lower layers. Layers outside the fit enter at the kit figure, so that their share is not
    # loaded onto the others.
    def stock_layer(i, index):
        value = stock_layers.get(metals[i], (0.0, 0.0))[index]
        return 0.0 if math.isnan(value) else value

    rows, targets = [], []
    for sample in samples:
        fixed = sum(sample["lengths"][i] * stock_layer(i, 1) for i in range(len(metals)) if i not in fitted_metals)
        rows.append([sample["lengths"][i] for i in fitted_metals] + [sample["pins"]])
        targets.append(sample["capacitance"] - fixed)
    solution = nnls(rows, targets, len(fitted_metals) + 1)
    capacitance = dict(zip(fitted_metals, solution[:-1]))
    pin_capacitance = solution[-1]

    rows, targets = [], []
    for sample in samples:
        fixed = sum(sample["lengths"][i] * stock_layer(i, 0) for i in range(len(metals)) if i not in fitted_metals)
        fixed += sum(sample["vias"][i] * stock_vias.get(cuts[i], 0.0) for i in range(len(cuts)) if i not in fitted_cuts)
        rows.append([sample["lengths"][i] for i in fitted_metals] + [sample["vias"][i] for i in fitted_cuts])
        targets.append(sample["resistance"] - fixed)
    solution = nnls(rows, targets, len(fitted_metals) + len(fitted_cuts))
    resistance = dict(zip(fitted_metals, solution[: len(fitted_metals)]))
    via_resistance = dict(zip(fitted_cuts, solution[len(fitted_metals):]))

    layer_rc = []
    for i, metal in enumerate(metals):
        if i in fitted_metals:
            layer_rc.append((resistance[i], capacitance[i]))
        else:
            layer_rc.append((stock_layer(i, 0), stock_layer(i, 1)))
    via_rc = [via_resistance.get(i, stock_vias.get(cut, 0.0)) for i, cut in enumerate(cuts)]

    for sample in samples:
        sample["model_r"] = sum(l * rc[0] for l, rc in zip(sample["lengths"], layer_rc))
        sample["model_r"] += sum(n * r for n, r in zip(sample["vias"], via_rc))
        sample["model_c"] = sum(l * rc[1] for l, rc in zip(sample["lengths"], layer_rc))
        sample["model_c"] += sample["pins"] * pin_capacitance

    # Wire capacitance for estimation
    # Placement sees only a Steiner tree, so its figures per um take in the layer mix and the
    # detour of routed nets. Capacitance is fitted, horizontal and vertical apart, to the layer
    # model of the nets that carry a wire delay near or above the threshold, so that drivers see
    # their extracted load.
    slow_nets = {plain(row["net"]) for row in delays if float(row["delay_ps"]) >= arguments.threshold / 2}
    wire_rc = {}
    wire_basis = {}
    for kind in ("signal", "clock"):
        chosen = [s for s in samples if s["kind"] == kind and plain(s["net"]) in slow_nets]
        basis = "nets with a wire delay above half the threshold"
        if len(chosen) < 20:
            ranked = sorted((s for s in samples if s["kind"] == kind), key=lambda s: -sum(s["steiner"]))
            chosen = ranked[: max(20, len(ranked) // 10)]
            basis = "longest tenth of the nets"
        chosen = [s for s in chosen if sum(s["steiner"]) > 0]
        if not chosen:
            wire_rc[kind] = None
            wire_basis[kind] = "no routed net, kit figures kept"
            continue
        rows = [list(s["steiner"]) for s in chosen]
        h_r, v_r = nnls(rows, [s["model_r"] for s in chosen], 2)
        h_c, v_c = nnls(rows, [s["model_c"] for s in chosen], 2)
        wire_rc[kind] = (h_r, v_r, h_c, v_c)
        wire_basis[kind] = f"fitted to the {basis}, {len(chosen)} nets"

    # Signal wire resistance from the arc delays
    # Most arcs above the threshold are on nets of 16 loads or more, routed on M2 and M3 as a
    # staircase with a via at every turn, so the path to a load has about twice the resistance
    # of its wire alone and runs longer than the Steiner path. Net totals do not show that, so
    # the resistance is fitted to the wire delays themselves. The estimator's delay is close to
    # linear in each direction's resistance at a given capacitance, and six estimates with one
    # figure at a time set give each arc's delay for any figures.
    model_share = None
    if arguments.basis and wire_rc["signal"] is not None:
        _, _, h_c, v_c = wire_rc["signal"]
        reference = {}
        for row in delays:
            if row["kind"] == "signal" and float(row["delay_ps"]) > arguments.threshold:
                reference[(row["driver"], row["load"])] = float(row["delay_ps"])
        runs = {}
        for name in ("h", "hh", "hv", "v", "vh", "vv"):
            runs[name] = read_delays(Path(arguments.basis) / f"basis_{name}.tsv")
        resistance = arguments.basis_resistance
        capacitance = arguments.basis_capacitance
        terms = []
        for item, delay in reference.items():
            if any(item not in runs[name] for name in runs):
                continue
            bare_h, bare_v = runs["h"][item][1], runs["v"][item][1]
            per_h = bare_h + (h_c * (runs["hh"][item][1] - bare_h) + v_c * (runs["hv"][item][1] - bare_h)) / capacitance
            per_v = bare_v + (h_c * (runs["vh"][item][1] - bare_v) + v_c * (runs["vv"][item][1] - bare_v)) / capacitance
            terms.append((per_h / resistance, per_v / resistance, delay))
        if not terms:
            raise InputError(f"{arguments.basis}: no signal arc above the threshold in the basis estimates")
        best = (-1, 0.0, 0.0)
        for step in range(81):
            ratio = 4.0 ** (step / 40 - 1)
            hits, scale = best_scale([(h + ratio * v, delay) for h, v, delay in terms])
            if hits > best[0]:
                best = (hits, scale, ratio)
        hits, scale, ratio = best
        wire_rc["signal"] = (scale, scale * ratio, h_c, v_c)
        model_share = hits / len(terms)
        wire_basis["signal"] = (
            f"capacitance {wire_basis['signal']}, resistance fitted to {len(terms)} signal arcs"
            f" above {arguments.threshold:g} ps ({model_share:.1%} within {TOLERANCE:.0%} in the linear model)"
        )

    factor = DAMAGE_FACTOR if arguments.damage else 1.0

    # Table
    lines = [
        "# Estimation RC for isoe, written by scripts/rc_fit.tcl (make rc-fit) from the OpenRCX extraction"
        f" of {date or arguments.spef}",
        "# Source it after the kit set-up's rc.tcl. Units follow the Liberty (kohm/um, fF/um).",
    ]
    if arguments.damage:
        lines.append(f"# DAMAGED copy: every capacitance is multiplied by {DAMAGE_FACTOR:g}.")
    lines += ["", "# signal layers"]
    for i, (metal, (r, c)) in enumerate(zip(metals, layer_rc)):
        if total_length[i] == 0:
            continue
        note = "" if i in fitted_metals else "  ;# too little routing to fit, kit figure"
        lines.append(f"set_layer_rc -layer {metal} -resistance {r:.5e} -capacitance {c * factor:.5e}{note}")
    lines += ["", "# vias"]
    for i, (cut, r) in enumerate(zip(cuts, via_rc)):
        if total_vias[i] == 0:
            continue
        note = "" if i in fitted_cuts else "  ;# too few vias to fit, kit figure"
        lines.append(f"set_layer_rc -via {cut} -resistance {r:.5e}{note}")
    lines += [
        "",
        "# Steiner trees",
        "# The figures below hold for minimum-length trees, which the router builds too. The default",
        "# mix with shortest paths gives dense nets driver-to-load paths far shorter than routed.",
        "set_routing_alpha 0",
    ]
    lines += ["", "# wires"]
    for kind in ("signal", "clock"):
        if wire_rc[kind] is None:
            r, c = stock_wires[kind]
            lines.append(f"set_wire_rc -{kind} -resistance {r:.5e} -capacitance {c * factor:.5e}")
        else:
            h_r, v_r, h_c, v_c = wire_rc[kind]
            lines.append(
                f"set_wire_rc -{kind} -h_resistance {h_r:.5e} -v_resistance {v_r:.5e}"
                f" -h_capacitance {h_c * factor:.5e} -v_capacitance {v_c * factor:.5e}"
            )
    Path(arguments.table).write_text("\n".join(lines) + "\n")

    # Summary
    summary = [f"Fit over {len(samples)} routed nets ({missing} without extracted parasitics)", ""]
    summary.append(f"{'layer':<6} {'length_um':>10} {'share':>6} {'kit_r':>10} {'fit_r':>10} {'kit_c':>10} {'fit_c':>10}")
    for i, metal in enumerate(metals):
        if total_length[i] == 0:
            continue
        kit_r = stock_layer(i, 0)
        kit_c = stock_layer(i, 1)
        share = total_length[i] / sum(total_length)
        mark = "" if i in fitted_metals else "  kit"
        summary.append(
            f"{metal:<6} {total_length[i]:>10.0f} {share:>6.1%} {kit_r:>10.3e} {layer_rc[i][0]:>10.3e}"
            f" {kit_c:>10.3e} {layer_rc[i][1]:>10.3e}{mark}"
        )
    summary.append("")
    summary.append(f"{'via':<6} {'count':>10} {'kit_r':>10} {'fit_r':>10}")
    for i, cut in enumerate(cuts):
        if total_vias[i] == 0:
            continue
        mark = "" if i in fitted_cuts else "  kit"
        summary.append(f"{cut:<6} {total_vias[i]:>10.0f} {stock_vias.get(cut, 0.0):>10.3e} {via_rc[i]:>10.3e}{mark}")
    summary.append(f"Capacitance per pin {pin_capacitance:.3e} fF, in the layer model only")
    summary.append("")
    summary.append(
        "Layer model against extraction, share of nets within 10%: "
        f"resistance {within([s['model_r'] for s in samples], [s['resistance'] for s in samples]):.1%}, "
        f"capacitance {within([s['model_c'] for s in samples], [s['capacitance'] for s in samples]):.1%}"
    )
    summary.append("")
    for kind in ("signal", "clock"):
        if wire_rc[kind] is None:
            summary.append(f"{kind} wires: {wire_basis[kind]}")
        else:
            h_r, v_r, h_c, v_c = wire_rc[kind]
            summary.append(
                f"{kind} wires: h {h_r:.3e} kohm/um {h_c:.3e} fF/um, v {v_r:.3e} kohm/um {v_c:.3e} fF/um,"
                f" kit {stock_wires[kind][0]:.3e} kohm/um {stock_wires[kind][1]:.3e} fF/um"
            )
            summary.append(f"  {wire_basis[kind]}")
    if arguments.damage:
        summary.append(f"DAMAGED: capacitance multiplied by {DAMAGE_FACTOR:g} in the table")
    Path(arguments.summary).write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 0


# Correlation

def read_delays(path):
    return {(row["driver"], row["load"]): (row["kind"], float(row["delay_ps"])) for row in read_table(path)[1]}


def by_net(delays):
    """Delay of each net, the largest over its loads."""
    nets = {}
    for (driver, _), (kind, delay) in delays.items():
        if driver not in nets or delay > nets[driver][1]:
            nets[driver] = (kind, delay)
    return nets


def compare(extracted, estimated, kind, threshold):
    ratios = []
    for item, (item_kind, delay) in extracted.items():
        if item_kind != kind or delay <= threshold or item not in estimated:
            continue
        ratios.append(estimated[item][1] / delay)
    hits = sum(abs(ratio - 1) <= TOLERANCE for ratio in ratios)
    return {
        "arcs": len(ratios),
        "within": hits,
        "share": hits / len(ratios) if ratios else float("nan"),
        "median": percentile(ratios, 0.5),
        "low": percentile(ratios, 0.05),
        "high": percentile(ratios, 0.95),
        "error": percentile([abs(ratio - 1) for ratio in ratios], 0.5),
        "error_high": percentile([abs(ratio - 1) for ratio in ratios], 0.9),
    }


def report(arguments):
    extracted = read_delays(arguments.extracted)
    estimates = {"kit": read_delays(arguments.stock), "fitted": read_delays(arguments.fitted)}
    threshold = arguments.threshold

    lines = [
        "Wire delay correlation at the slow corner",
        "",
        "The wire delay of an arc runs from a net's driver pin to one of its load pins, the worse of",
        "rise and fall, as the delay calculator gives it with the extracted SPEF and with",
        "estimate_parasitics -placement on the same placement. Cell delays are not part of it.",
        f"An arc counts when its extracted wire delay is above {threshold:g} ps, and it is within when",
        f"the estimate is within {TOLERANCE:.0%} of the extracted delay. The bar is {BAR:.0%} of signal arcs.",
        "The rows by net take each net's largest wire delay over its loads instead.",
        "",
        f"{'nets':<7} {'by':<4} {'figures':<7} {'count':>6} {'within':>7} {'share':>7} {'median':>7} {'p5':>6} {'p95':>6} {'err50':>6} {'err90':>6}",
    ]
    results = {}
    for kind in ("signal", "clock"):
        for unit in ("arc", "net"):
            reference = extracted if unit == "arc" else by_net(extracted)
            for name, estimated in estimates.items():
                result = compare(reference, estimated if unit == "arc" else by_net(estimated), kind, threshold)
                results[(kind, unit, name)] = result
                share = "-" if result["arcs"] == 0 else f"{result['share']:.1%}"
                if result["arcs"]:
                    ratios = (
                        f"{result['median']:>7.3f} {result['low']:>6.3f} {result['high']:>6.3f}"
                        f" {result['error']:>6.1%} {result['error_high']:>6.1%}"
                    )
                else:
                    ratios = f"{'-':>7} {'-':>6} {'-':>6} {'-':>6} {'-':>6}"
                lines.append(
                    f"{kind:<7} {unit:<4} {name:<7} {result['arcs']:>6} {result['within']:>7} {share:>7} {ratios}"
                )
    lines.append("")
    lines.append("Ratios are estimated over extracted wire delay, and err50 and err90 are the median and the 90th")
    lines.append("percentile of the error |ratio - 1|. Clock nets are shown but not held to the bar.")
    lines.append("")
    if arguments.fit:
        lines += Path(arguments.fit).read_text().splitlines()
        lines.append("")

    fitted = results[("signal", "arc", "fitted")]
    kit = results[("signal", "arc", "kit")]
    if fitted["arcs"] == 0:
        verdict = f"rc_fit: FAIL no signal arc has an extracted wire delay above {threshold:g} ps, nothing was measured"
    else:
        passed = fitted["share"] >= BAR
        verdict = (
            f"rc_fit: {'PASS' if passed else 'FAIL'} {fitted['share']:.1%} of {fitted['arcs']} signal arcs above"
            f" {threshold:g} ps within {TOLERANCE:.0%} with the fitted figures (bar {BAR:.0%}, kit figures {kit['share']:.1%})"
        )
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    if arguments.out:
        Path(arguments.out).write_text(text)
    if arguments.table and fitted["arcs"]:
        with open(arguments.table, "a") as stream:
            stream.write(
                f"\n# wire delay at the slow corner, signal arcs above {threshold:g} ps within {TOLERANCE:.0%}:"
                f" {fitted['share']:.1%} of {fitted['arcs']} fitted, {kit['share']:.1%} with the kit figures\n"
            )
    print(text, end="")
    return 0 if verdict.startswith("rc_fit: PASS") else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    fit_parser = commands.add_parser("fit", help="fit layer and wire RC, write the table")
    fit_parser.add_argument("--nets", required=True, help="routed length and vias per net, from rc_fit.tcl")
    fit_parser.add_argument("--spef", required=True, help="extracted SPEF of the routed block")
    fit_parser.add_argument("--extracted", required=True, help="extracted wire delays, from rc_fit.tcl")
    fit_parser.add_argument("--stock", required=True, help="estimation RC of the kit set-up")
    fit_parser.add_argument("--table", required=True, help="fitted table to write")
    fit_parser.add_argument("--summary", required=True, help="fit summary to write")
    fit_parser.add_argument("--threshold", type=float, default=THRESHOLD_PS, help="wire delay threshold in ps")
    fit_parser.add_argument("--basis", help="folder of the six basis estimates, from rc_fit.tcl")
    fit_parser.add_argument("--basis-resistance", type=float, default=0.05, help="resistance set in a basis estimate, kohm/um")
    fit_parser.add_argument("--basis-capacitance", type=float, default=0.18, help="capacitance set in a basis estimate, fF/um")
    fit_parser.add_argument("--damage", action="store_true", help="double every capacitance in the table")

    report_parser = commands.add_parser("report", help="compare estimated and extracted wire delays")
    report_parser.add_argument("--extracted", required=True)
    report_parser.add_argument("--stock", required=True)
    report_parser.add_argument("--fitted", required=True)
    report_parser.add_argument("--fit", help="fit summary to include")
    report_parser.add_argument("--table", help="fitted table, which gets the result as a comment")
    report_parser.add_argument("--out", help="report to write")
    report_parser.add_argument("--threshold", type=float, default=THRESHOLD_PS, help="wire delay threshold in ps")

    arguments = parser.parse_args()
    try:
        return fit(arguments) if arguments.command == "fit" else report(arguments)
    except InputError as error:
        print(f"rc_fit: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
