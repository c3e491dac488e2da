#!/usr/bin/env python3
"""Setup margin of each flow stage against extracted timing, from per-endpoint slack files."""

import argparse
import math
import sys
from pathlib import Path

HEADER = ["endpoint", "slack_ps"]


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

    # A stage's loss at an endpoint is its slack there minus the final slack. The margin covers
    # the largest loss. The worst endpoint is the one with the least final slack.
    # The needed margin counts only the endpoints that depend on it: those whose own slack at
    # the stage does not cover their loss, and those that the stage's repair left within 1 ps
    # of the margin it was given, since their slack without it is unknown.
    rows = []
    for name, slack in stages:
        common = sorted(set(slack) & set(final))
        if not common:
            print(f"stage_margins: {name} shares no endpoint with the final timing", file=sys.stderr)
            return 1
        losses = {endpoint: slack[endpoint] - final[endpoint] for endpoint in common}
        largest = max(common, key=lambda endpoint: (losses[endpoint], endpoint))
        worst = min(common, key=lambda endpoint: (final[endpoint], endpoint))
        held = settings.get(name, -math.inf) + 1
        dependent = [e for e in common if slack[e] < losses[e] or slack[e] <= held]
        needed = max([losses[e] for e in dependent] + [0])
        rows.append(
            [
                name,
                str(len(common)),
                str(len(slack) - len(common)),
                f"{max(0, math.ceil(losses[largest]))}",
                f"{math.ceil(needed)}",
                str(len(dependent)),
                f"{losses[largest]:.1f}",
                largest,
                worst,
                f"{final[worst]:.1f}",
                f"{losses[worst]:.1f}",
                covered(settings.get(name), needed),
            ]
        )

    titles = [
        "stage",
        "endpoints",
        "unmatched",
        "margin_ps",
        "needed_ps",
        "dependent",
        "largest_loss_ps",
        "at",
        "worst_endpoint",
        "final_slack_ps",
        "its_loss_ps",
        "flow_margin",
    ]
    widths = [max(len(row[column]) for row in rows + [titles]) for column in range(len(titles))]
    for row in [titles] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(f"final endpoints: {len(final)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
