#!/usr/bin/env python3
"""Setup margin of each flow stage against extracted timing, from per-endpoint slack files."""

import argparse
import math
import sys
from pathlib import Path

HEADER = ["endpoint", "slack_ps"]
NEAR_PS = 50.0


class SlackFileError(Exception):
    pass


def read_slack(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise SlackFileError(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != HEADER:
        raise SlackFileError(f"{path}: the first line must be 'endpoint<TAB>slack_ps'")
    slack = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0]:
            raise SlackFileError(f"{path}:{number}: expected an endpoint and a slack")
        try:
            value = float(fields[1])
        except ValueError:
            raise SlackFileError(f"{path}:{number}: slack '{fields[1]}' is not a number")
        if not math.isfinite(value):
            raise SlackFileError(f"{path}:{number}: slack '{fields[1]}' is not finite")
        if fields[0] in slack:
            raise SlackFileError(f"{path}:{number}: {fields[0]} is listed twice")
        slack[fields[0]] = value
    if not slack:
        raise SlackFileError(f"{path}: no endpoints")
    return slack


def covered(setting, needed):
    if setting is None:
        return "none"
    return f"{setting:g} {'covers' if setting >= needed else 'short'}"


def stage_name(path):
    name = Path(path).name
    return name[: -len("_slack.tsv")] if name.endswith("_slack.tsv") else Path(path).stem


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--final", required=True, help="slack file of the extracted final timing")
    parser.add_argument("stages", nargs="+", help="slack files of earlier stages, in flow order")
    parser.add_argument(
        "--set", action="append", default=[], metavar="STAGE=PS", help="margin that the flow sets for a stage"
    )
    arguments = parser.parse_args()

    settings = {}
    for item in arguments.set:
        name, _, value = item.partition("=")
        try:
            settings[name] = float(value)
        except ValueError:
            print(f"stage_margins: --set {item} is not STAGE=PS", file=sys.stderr)
            return 1

    try:
        final = read_slack(arguments.final)
        stages = [(stage_name(path), read_slack(path)) for path in arguments.stages]
    except SlackFileError as error:
        print(f"stage_margins: {error}", file=sys.stderr)
        return 1

    # A stage's loss at an endpoint is its slack there minus the final slack. The margin that a
    # stage needs is the loss of the endpoint with the least final slack, or the largest loss
    # among the endpoints within 50 ps of that slack, whichever is larger, rounded up.
    rows = []
    short = []
    for name, slack in stages:
        common = sorted(set(slack) & set(final))
        if not common:
            print(f"stage_margins: {name} shares no endpoint with the final timing", file=sys.stderr)
            return 1
        losses = {endpoint: slack[endpoint] - final[endpoint] for endpoint in common}
        worst = min(common, key=lambda endpoint: (final[endpoint], endpoint))
        near = [e for e in common if final[e] <= final[worst] + NEAR_PS]
        near_largest = max(near, key=lambda endpoint: (losses[endpoint], endpoint))
        needed = max(0, math.ceil(max(losses[worst], losses[near_largest])))
        setting = settings.get(name)
        if setting is None or setting < needed:
            short.append(name)
        rows.append(
            [
                name,
                str(len(common)),
                worst,
                f"{final[worst]:.1f}",
                f"{losses[worst]:.1f}",
                str(len(near)),
                f"{losses[near_largest]:.1f}",
                near_largest,
                str(needed),
                covered(setting, needed),
            ]
        )

    titles = [
        "stage",
        "endpoints",
        "worst_endpoint",
        "final_slack_ps",
        "its_loss_ps",
        "near_endpoints",
        "near_largest_loss_ps",
        "at",
        "margin_needed_ps",
        "flow_margin",
    ]
    widths = [max(len(row[column]) for row in rows + [titles]) for column in range(len(titles))]
    for row in [titles] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(f"final endpoints: {len(final)}, near endpoints: final slack within {NEAR_PS:g} ps of the worst")
    if short:
        print(f"stage_margins: FAIL the flow's margin does not cover the loss at {', '.join(short)}")
        return 1
    print("stage_margins: every stage's margin covers its loss")
    return 0


if __name__ == "__main__":
    sys.exit(main())
