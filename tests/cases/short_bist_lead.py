#!/usr/bin/env python3
"""Write a copy of the memory self-test with a lead of seven cycles instead of eight, and print the change.

bist_done then rises one cycle early. The bench's check that bist_done rises exactly 5135 cycles after the edge at
bist_start must fail on a design built with this copy.
usage: short_bist_lead.py SOURCE.sv COPY.sv
"""
import difflib
import sys

LEAD = "if (lead_count == 3'd7) begin"
SHORT = "if (lead_count == 3'd6) begin"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[-1])
    source, copy = sys.argv[1:]
    lines = open(source).read().splitlines(keepends=True)
    found = [number for number, line in enumerate(lines) if line.strip() == LEAD]
    if len(found) != 1:
        sys.exit(f"error: no single end of the lead in {source}")

    changed = list(lines)
    changed[found[0]] = lines[found[0]].replace(LEAD, SHORT)
    open(copy, "w").write("".join(changed))
    sys.stdout.writelines(difflib.unified_diff(lines, changed, source, copy))


if __name__ == "__main__":
    main()
