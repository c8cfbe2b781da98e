#!/usr/bin/env python3
"""Write a copy of the local input port in which the downlink local queue shows as empty in every cycle in which
a message enters it, and print the change.

A local slot of dn_tx that takes the queue in such a cycle goes out empty although the queue holds a message
accepted long before. The bench's check of empty local slots must fail on a design built with this copy.
usage: hidden_local_message.py SOURCE.sv COPY.sv
"""
import difflib
import sys

PUSH = "assign dl_valid = ~dl_empty;"
HELD = "assign dl_valid = ~dl_empty & ~dl_push;"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[-1])
    source, copy = sys.argv[1:]
    lines = open(source).read().splitlines(keepends=True)
    found = [number for number, line in enumerate(lines) if line.strip() == PUSH]
    if len(found) != 1:
        sys.exit(f"error: no single downlink valid in {source}")

    changed = list(lines)
    changed[found[0]] = lines[found[0]].replace(PUSH, HELD)
    open(copy, "w").write("".join(changed))
    sys.stdout.writelines(difflib.unified_diff(lines, changed, source, copy))


if __name__ == "__main__":
    main()
