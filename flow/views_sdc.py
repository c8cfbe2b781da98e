#!/usr/bin/env python3
"""Write a mode's constraints as one SDC that stands alone, with plain port budgets for one corner.

The mode's SDC and the files that it sources from its own folder become one file, comments kept. The
budgets that count from the mean clock arrival (at_mean_arrival of /opt/signoff/sdc.tcl) become plain
set_input_delay and set_output_delay values against the clock, with the arrival of the reference register
that at_mean_arrival chose at this corner (REFERENCES, from handoff_sdc.tcl). With --views, set_driving_cell,
set_clock_uncertainty and set_timing_derate are left out, for the block's timing views.
Exits 1 on anything that it cannot rewrite.
usage: views_sdc.py MODE.sdc REFERENCES.txt CORNER OUT.sdc [--views]
"""
import argparse
import re
import sys
from pathlib import Path

LOCAL_SOURCE = re.compile(r"^source\s+\[file join \[file dirname \[info script\]\] ([\w.]+)\]$")
BUDGET_SOURCE = re.compile(r"^source\s+/opt/signoff/sdc\.tcl$")
MEAN_ARRIVAL = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]$")
VIEWS_DROPPED = ("set_driving_cell", "set_clock_uncertainty", "set_timing_derate")
FLAGS = {"-max", "-min", "-rise", "-fall", "-add_delay", "-source_latency_included", "-network_latency_included"}


class Unreadable(Exception):
    pass


def commands(text, path):
    """Whole Tcl commands and comment lines, in order, each with its line breaks."""
    found = []
    pending = []
    depth = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            found.append(line)
            continue
        pending.append(line)
        escaped = False
        for char in line:
            if escaped:
                escaped = False
            elif char == "\\":
                escaped = True
            elif char in "{[":
                depth += 1
            elif char in "}]":
                depth -= 1
        if depth < 0:
            raise Unreadable(f"{path}:{number}: unbalanced braces")
        if depth == 0 and not line.endswith("\\"):
            found.append("\n".join(pending))
            pending = []
    if pending:
        raise Unreadable(f"{path}: command not closed at the end")
    return found


def words(command):
    """Tcl words of one command, braces and brackets kept."""
    found = []
    current = ""
    depth = 0
    for char in command.replace("\\\n", " "):
        if char.isspace() and depth == 0:
            if current:
                found.append(current)
            current = ""
            continue
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
        current += char
    if current:
        found.append(current)
    return found


def flatten(path, seen):
    if path in seen:
        raise Unreadable(f"{path} sources itself")
    seen = seen | {path}
    lines = []
    for command in commands(path.read_text(), path):
        match = LOCAL_SOURCE.match(command.strip())
        if match:
            lines += [f"# from {match.group(1)}"] + flatten(path.parent / match.group(1), seen)
        else:
            lines.append(command)
    return lines


def read_references(path, corner):
    """{clock: (pin, early, late)}."""
    found = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5 or fields[0] != "reference":
            raise Unreadable(f"{path}:{number}: unexpected line: {line}")
        clock, pin, early, late = fields[1], fields[2], float(fields[3]), float(fields[4])
        if clock in found:
            raise Unreadable(f"{path}: clock {clock} has two reference pins at {corner}")
        found[clock] = (pin, early, late)
    return found


def plain_budget(command, variables, references):
    """The commands that replace one port budget against a mean arrival."""
    parts = words(command)
    name = parts[0]
    spliced = [word for word in parts if word.startswith("{*}$")]
    if len(spliced) != 1 or spliced[0][4:] not in variables:
        raise Unreadable(f"cannot rewrite: {command}")
    clock = variables[spliced[0][4:]]
    if clock not in references:
        raise Unreadable(f"no reference pin of {clock} was applied: {command}")
    pin, early, late = references[clock]

    rest = parts[1:]
    for word in rest:
        if word.startswith("-") and word not in FLAGS:
            raise Unreadable(f"cannot rewrite the option {word}: {command}")
    values = [index for index, word in enumerate(rest) if word not in FLAGS and word != spliced[0]][:1]
    if not values:
        raise Unreadable(f"no budget in: {command}")
    try:
        float(rest[values[0]])
    except ValueError:
        raise Unreadable(f"the budget is not a number: {command}") from None

    sides = [side for side in ("-max", "-min") if side in rest] or ["-max", "-min"]
    written = []
    for side in sides:
        budget = float(rest[values[0]])
        if name == "set_input_delay":
            budget += late if side == "-max" else early
        else:
            budget -= late if side == "-max" else early
        line = [name]
        for position, word in enumerate(rest):
            if word == spliced[0]:
                line += ["-clock", clock, side]
            elif position == values[0]:
                line.append(f"{budget:.4f}")
            elif word not in ("-max", "-min"):
                line.append(word)
        written.append(" ".join(line))
    return written


def rewrite(lines, references, corner, views):
    variables = {}
    written = []
    dropped = 0
    for command in lines:
        stripped = command.strip()
        first = stripped.split(maxsplit=1)[0] if stripped and not stripped.startswith("#") else ""
        if BUDGET_SOURCE.match(stripped):
            continue
        if first in ("source", "read_sdc", "include"):
            raise Unreadable(f"sources a file outside the constraints' folder: {stripped}")
        match = MEAN_ARRIVAL.match(stripped)
        if match:
            variable, clock = match.groups()
            variables[variable] = clock
            if clock not in references:
                raise Unreadable(f"no reference pin of {clock} was applied")
            pin, early, late = references[clock]
            if len(variables) == 1:
                written.append("# each budget holds the clock arrival at the reference register, late for -max and")
                written.append("# early for -min: inputs add it, outputs take it off")
            written.append(f"# {clock}: {pin} at {corner}, early {early:.4f} ns, late {late:.4f} ns")
            continue
        if "at_mean_arrival" in stripped or "mean_clock_arrival" in stripped:
            if first not in ("set_input_delay", "set_output_delay") or "{*}$" not in stripped:
                raise Unreadable(f"cannot rewrite: {stripped}")
        if first in ("set_input_delay", "set_output_delay") and "{*}$" in stripped:
            written += plain_budget(stripped, variables, references)
            continue
        if "{*}$" in stripped and any(f"{{*}}${variable}" in stripped for variable in variables):
            raise Unreadable(f"cannot rewrite: {stripped}")
        if views and first in VIEWS_DROPPED:
            dropped += 1
            continue
        written.append(command)
    return written, dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("mode")
    parser.add_argument("references")
    parser.add_argument("corner")
    parser.add_argument("out")
    parser.add_argument("--views", action="store_true")
    args = parser.parse_args()

    mode = Path(args.mode).resolve()
    try:
        references = read_references(args.references, args.corner)
        lines, dropped = rewrite(flatten(mode, set()), references, args.corner, args.views)
    except (OSError, ValueError, Unreadable) as error:
        print(f"error: {error}")
        return 1

    names = [line.split(maxsplit=1)[0] for line in lines if line.strip() and not line.lstrip().startswith("#")]
    if "create_clock" not in names or not {"set_input_delay", "set_output_delay"} & set(names):
        print(f"error: {mode} leaves no clock or no port delay")
        return 1

    left_out = f", without {', '.join(VIEWS_DROPPED)}" if args.views else ""
    header = [f"# written by flow/views_sdc.py from {mode.name} for the {args.corner} corner{left_out}"]
    Path(args.out).write_text("\n".join(header + lines) + "\n")
    print(f"{args.out}: {names.count('create_clock')} clocks, "
          f"{names.count('set_input_delay') + names.count('set_output_delay')} port delays, "
          f"{dropped} commands left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
