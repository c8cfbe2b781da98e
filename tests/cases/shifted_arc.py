#!/usr/bin/env python3
"""Write a copy of a timing view with one kind of arc of one pin made longer.

The timing model check must fail this copy on that pin.
usage: shifted_arc.py VIEW.lib PIN TIMING_TYPE NANOSECONDS SHIFTED.lib
"""
import re
import sys

if len(sys.argv) != 6:
    sys.exit(__doc__.strip().splitlines()[-1])
text = open(sys.argv[1]).read()
kind = sys.argv[3]
step = float(sys.argv[4])
start = text.find(f'pin("{sys.argv[2]}")')
if start < 0:
    sys.exit(f"error: no pin {sys.argv[2]} in {sys.argv[1]}")


def group_end(position):
    """Index just past the brace that closes the group opened at or after position."""
    depth = 0
    for index in range(text.index("{", position), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"error: group at {position} of {sys.argv[1]} is not closed")


def shifted_row(match):
    return '"' + ",".join(f"{float(value) + step:g}" for value in match.group(1).split(",")) + '"'


def shifted_values(match):
    return "values(" + re.sub(r'"([^"]*)"', shifted_row, match.group(1)) + ");"


end = group_end(start)
pin = text[start:end]
parts = []
cursor = 0
changed = 0
while (found := pin.find("timing()", cursor)) >= 0:
    close = group_end(start + found) - start
    group = pin[found:close]
    if re.search(rf"timing_type\s*:\s*{kind}\s*;", group):
        group = re.sub(r"values\((.*?)\);", shifted_values, group, flags=re.DOTALL)
        changed += 1
    parts.append(pin[cursor:found] + group)
    cursor = close
parts.append(pin[cursor:])
if changed == 0:
    sys.exit(f"error: pin {sys.argv[2]} of {sys.argv[1]} has no {kind} arc")
open(sys.argv[5], "w").write(text[:start] + "".join(parts) + text[end:])
