#!/usr/bin/env python3
"""Write a copy of the transmitter in which a frame start event, once due, is never cleared, and print the change.

The transmitter then starts a frame in every cycle, so the word that carries byte 0 of a slot leaves in consecutive
cycles again and again. The bench's slice spacing check must fail on a design built with this copy.
usage: repeated_frame_start.py SOURCE.sv COPY.sv
"""
import difflib
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[-1])
    source, copy = sys.argv[1:]
    lines = open(source).read().splitlines(keepends=True)

    branch = re.compile(r"^\s*end else if \(start_now\) begin\s*$")
    clear = re.compile(r"^\s*start_pending <= 1'b0;\s*$")
    removed = None
    for number, line in enumerate(lines[:-1]):
        if branch.match(line) and clear.match(lines[number + 1]):
            removed = number + 1
            break
    if removed is None:
        sys.exit(f"error: no clear of start_pending after a frame start event in {source}")

    changed = lines[:removed] + lines[removed + 1:]
    open(copy, "w").write("".join(changed))
    sys.stdout.writelines(difflib.unified_diff(lines, changed, source, copy))


if __name__ == "__main__":
    main()
