#!/usr/bin/env python3
"""Write a copy of a timing view whose pin has lost its timing groups.

The timing view check must fail this copy on that pin.
usage: untimed_port.py VIEW.lib PIN UNTIMED.lib
"""
import sys

if len(sys.argv) != 4:
    sys.exit(__doc__.strip().splitlines()[-1])
text = open(sys.argv[1]).read()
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


end = group_end(start)
pin = text[start:end]
kept = []
cursor = 0
removed = 0
while (found := pin.find("timing()", cursor)) >= 0:
    kept.append(pin[cursor:found])
    cursor = group_end(start + found) - start
    removed += 1
kept.append(pin[cursor:])
if removed == 0:
    sys.exit(f"error: pin {sys.argv[2]} of {sys.argv[1]} has no timing group")
open(sys.argv[3], "w").write(text[:start] + "".join(kept) + text[end:])
