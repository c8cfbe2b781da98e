#!/usr/bin/env python3
"""Setup slack of each stage against the routed block's extracted timing.

An end passes a stage with its margin when its stage slack is at least the margin. The margin stands for
the slack that the end may still lose up to sign-off, so an end misses when its sign-off slack is lower
than its stage slack less the margin by more than the limit. The sign-off slack of an end is the lower of
the routed block's own timing (final.ends) and the sign-off command's figure, where that is given.
"""

import argparse
import math
import sys

STAGES = {"place": "placement", "cts": "clock tree", "grt": "global route"}
SIGNOFF_ROLES = {"setup", "output setup", "recovery"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_ends(path):
    slacks = {}
    try:
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                fields = line.rsplit(None, 1)
                try:
                    slack = float(fields[1])
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: cannot read '{line.strip()}'")
                if not math.isfinite(slack):
                    fail(f"{path}:{number}: slack {fields[1]}")
                slacks[fields[0]] = slack
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not slacks:
        fail(f"{path} holds no ends")
    return slacks


# sign-off's own figures: tab-separated lines "slack max ROLE PORT SLACK END START"
def read_signoff(path):
    slacks = {}
    try:
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[:2] != ["slack", "max"]:
                    continue
                if len(fields) < 6:
                    fail(f"{path}:{number}: cannot read '{line.strip()}'")
                if fields[2] not in SIGNOFF_ROLES:
                    continue
                slack = float(fields[4])
                slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not slacks:
        fail(f"{path} holds no setup slack")
    return slacks


def misses(stage, reference, margin, limit):
    return [(reference[name] - slack, name) for name, slack in stage.items()
            if slack >= margin and reference[name] - slack < -margin - limit]


# the least margin, in steps of 10 ps, with which no end of the stage misses
def least_margin(stage, reference, limit):
    margin = -1.0
    while misses(stage, reference, margin, limit):
        margin = round(margin + 0.01, 2)
    return margin


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ends", required=True, help="folder of the stages' .ends files")
    parser.add_argument("--signoff", help="the sign-off command's timing facts of the slow corner, func mode")
    parser.add_argument("--margin", action="append", default=[], metavar="STAGE=NS", required=True)
    parser.add_argument("--limit", type=float, default=0.1, help="ns an end may miss by")
    parser.add_argument("--table", help="file for the table")
    options = parser.parse_args()

    margins = {}
    for entry in options.margin:
        stage, _, value = entry.partition("=")
        if stage not in STAGES:
            fail(f"unknown stage '{stage}' in --margin {entry}")
        try:
            margins[stage] = float(value)
        except ValueError:
            fail(f"cannot read the margin in --margin {entry}")

    # sign-off reference
    routed = read_ends(f"{options.ends}/final.ends")
    reference = dict(routed)
    lines = [f"routed block: {len(routed)} setup ends, worst {min(routed.values()):.3f} ns"]
    if options.signoff:
        signoff = read_signoff(options.signoff)
        missing = sorted(set(routed) - set(signoff))
        if missing:
            fail(f"{len(missing)} ends have no figure from sign-off, first {missing[0]}")
        differences = [signoff[name] - routed[name] for name in routed]
        lower = sum(1 for difference in differences if difference < 0)
        for name in routed:
            reference[name] = min(routed[name], signoff[name])
        lines.append(f"sign-off's figures minus the routed block's: {min(differences):+.3f} to "
                     f"{max(differences):+.3f} ns, lower at {lower} ends")
        lines.append(f"reference: the lower of the two, worst {min(reference.values()):.3f} ns")

    # stages
    lines.append("")
    lines.append(f"{'stage':<14}{'margin':>8}{'ends':>8}{'passing':>9}{'worst':>9}{'misses':>8}{'least':>8}  worst end")
    failed = []
    for stage, title in STAGES.items():
        if stage not in margins:
            fail(f"no margin for {title}")
        slacks = read_ends(f"{options.ends}/{stage}.ends")
        if set(slacks) != set(routed):
            fail(f"{title} and the routed block time different ends "
                 f"({len(set(slacks) - set(routed))} and {len(set(routed) - set(slacks))} of their own)")
        margin = margins[stage]
        passing = [name for name, slack in slacks.items() if slack >= margin]
        if passing:
            worst, worst_name = min((reference[name] - slacks[name], name) for name in passing)
            worst_text = f"{worst:+9.3f}"
        else:
            worst_name, worst_text = "-", f"{'-':>9}"
        missed = misses(slacks, reference, margin, options.limit)
        lines.append(f"{title:<14}{margin:>8.2f}{len(slacks):>8}{len(passing):>9}{worst_text}{len(missed):>8}"
                     f"{least_margin(slacks, reference, options.limit):>8.2f}  {worst_name}")
        if missed:
            failed.append(f"{title}: {len(missed)} ends that pass with {margin:.2f} ns lose more than "
                          f"{margin + options.limit:.2f} ns by sign-off")
    lines.append("")
    lines.append(f"worst: the least sign-off slack minus stage slack of the passing ends; misses: passing ends "
                 f"whose difference is below -(margin + {options.limit} ns); least: the least margin without misses")
    lines.extend(f"FAIL {message}" for message in failed)
    if not failed:
        lines.append("PASS every stage holds its margin")

    text = "\n".join(lines)
    print(text)
    if options.table:
        with open(options.table, "w") as table:
            table.write(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
