#!/usr/bin/env python3
"""Buffers of a routed layout by the repair that inserted them, from buffer_report.tcl's table."""

import argparse
import csv
import re
import statistics

CLASS_ORDER = ["load_slew", "fanout", "rebuffer", "split", "hold", "input", "output", "port", "wire",
               "synthesis", "clkgate", "clock", "other"]

NOTES = {
    "hold": "hold is not timed here, so their setup slack does not free them",
    "clock": "clock tree, not data",
    "input": "port buffers, which the port budgets assume",
    "output": "port buffers, which the port budgets assume",
    "port": "port buffers, which the port budgets assume",
}


def number(text):
    return float(text) if text else None


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))] if ordered else None


def percent(count, total):
    return f"{100.0 * count / total:.0f}%" if total else "-"


def text(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def liberty_limit(path):
    with open(path) as liberty:
        for line in liberty:
            match = re.search(r"default_max_transition\s*:\s*([0-9.]+)", line)
            if match:
                return float(match.group(1))
    raise SystemExit(f"no default_max_transition in {path}")


def removable(rows, slew_limit, fanout_limit, free_slack):
    """Buffers that can go together: each driver takes over the loads of the buffers removed behind it
    while its estimated transition and fanout stay within the limits. A buffer whose driver is itself
    removed is kept, since its own estimate no longer holds."""
    candidates = [row for row in rows
                  if number(row["slack_ns"]) is not None and number(row["slack_ns"]) > free_slack
                  and row["reset"] == "0" and row["clock_net"] == "0" and number(row["unbuffered_slew_ns"]) is not None]
    candidates.sort(key=lambda row: -number(row["slack_ns"]))
    drivers = {}
    removed = set()
    for row in candidates:
        if row["driver"] in removed:
            continue
        slew, fanout = drivers.get(row["input_net"], (number(row["driver_slew_ns"]), int(row["driver_fanout"])))
        slew += number(row["unbuffered_slew_ns"]) - number(row["driver_slew_ns"])
        fanout += int(row["fanout"]) - 1
        if slew <= slew_limit and fanout <= fanout_limit:
            drivers[row["input_net"]] = (slew, fanout)
            removed.add(row["name"])
    return removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--buffers", required=True, help="table from buffer_report.tcl")
    parser.add_argument("--power", required=True, help="per-instance power (instance, cell, internal_w, ...)")
    parser.add_argument("--liberty", required=True, help="slow Liberty of the cells, for its max_transition")
    parser.add_argument("--max-transition", type=float, default=0.5, help="the flow's limit (ns)")
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--free-slack", type=float, default=2.0, help="slack taken as far from critical (ns)")
    args = parser.parse_args()

    with open(args.power) as table:
        power = {row["instance"]: row for row in csv.DictReader(table, delimiter="\t")}
    with open(args.buffers) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        raise SystemExit(f"no buffer in {args.buffers}")
    library_limit = liberty_limit(args.liberty)

    # Switching power is booked to the driver of a net, so a removed buffer saves only its own internal
    # and leakage power: its output net's switching moves to the driver in front of it.
    def total_mw(members):
        return sum(float(power[row["name"]]["total_w"]) for row in members if row["name"] in power) * 1e3

    def own_mw(members):
        return sum(float(power[row["name"]]["internal_w"]) + float(power[row["name"]]["leakage_w"])
                   for row in members if row["name"] in power) * 1e3

    flow_free = removable(rows, args.max_transition, args.max_fanout, args.free_slack)
    library_free = removable(rows, library_limit, args.max_fanout, args.free_slack)

    classes = {}
    for row in rows:
        classes.setdefault(row["class"], []).append(row)
    order = sorted(classes, key=lambda name: CLASS_ORDER.index(name) if name in CLASS_ORDER else len(CLASS_ORDER))

    print("\t".join(["class", "count", "total_mW", "own_mW", "slack_med", "slack_p10", f">{args.free_slack:g}ns",
                     "in_slew_med", "out_slew_med", f"out<={args.max_transition:g}", f"unbuffered<={args.max_transition:g}", "free", "free_own_mW",
                     "free_lib", "free_lib_own_mW"]))
    diagnoses = []
    for name in order:
        members = classes[name]
        count = len(members)
        slacks = [number(row["slack_ns"]) for row in members if number(row["slack_ns"]) is not None]
        out_slews = [number(row["out_slew_ns"]) for row in members]
        free = [row for row in members if row["name"] in flow_free]
        free_library = [row for row in members if row["name"] in library_free]
        print("\t".join([
            name, str(count), text(total_mw(members)), text(own_mw(members)), text(statistics.median(slacks)),
            text(percentile(slacks, 0.1)), percent(sum(1 for slack in slacks if slack > args.free_slack), count),
            text(statistics.median(number(row["in_slew_ns"]) for row in members)), text(statistics.median(out_slews)),
            percent(sum(1 for slew in out_slews if slew <= args.max_transition), count),
            percent(sum(1 for row in members if number(row["unbuffered_slew_ns"]) is not None
                        and number(row["unbuffered_slew_ns"]) <= args.max_transition), count),
            str(len(free)), text(own_mw(free)), str(len(free_library)), text(own_mw(free_library))]))

        line = (f"{name}: {len(free)} of {count} buffers lie on paths with more than {args.free_slack:g} ns of slack, "
                f"and their drivers would keep within {args.max_transition:g} ns and fanout {args.max_fanout} "
                f"without them ({own_mw(free):.2f} mW of their own); {len(free_library)} within the Liberty "
                f"limit of {library_limit:g} ns ({own_mw(free_library):.2f} mW)")
        resets = sum(1 for row in members if row["reset"] == "1")
        if resets:
            line += f"; {resets} drive asynchronous set or reset pins"
        if name in NOTES:
            line += f"; {NOTES[name]}"
        diagnoses.append(line)

    print()
    for line in diagnoses:
        print(line)
    missing = sum(1 for row in rows if row["name"] not in power)
    print(f"\n{len(rows)} buffers, {total_mw(rows):.2f} mW in all, {own_mw(rows):.2f} mW of their own; "
          f"{missing} without a power row")


if __name__ == "__main__":
    main()
