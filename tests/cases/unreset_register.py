#!/usr/bin/env python3
"""Write a copy of an RTL file with the reset of one register removed, and print the change as a patch.

The register's assignment is taken out of the first asynchronous reset branch (`if (!rst_n) begin`) that
holds it; by default `done` of the memory self-test, which drives bist_done. The X simulation must fail on a
design built with this copy.
usage: unreset_register.py SOURCE.sv COPY.sv [REGISTER]
"""
import difflib
import re
import sys


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__.strip().splitlines()[-1])
    source, copy = sys.argv[1:3]
    register = sys.argv[3] if len(sys.argv) == 4 else "done"
    lines = open(source).read().splitlines(keepends=True)

    reset_branch = re.compile(r"^(\s*)if \(!\w*rst\w*\) begin\s*$")
    assignment = re.compile(r"^\s*" + re.escape(register) + r"\s*<=\s*[^;]+;\s*$")
    removed = None
    branch_indent = None
    for number, line in enumerate(lines):
        opened = reset_branch.match(line)
        if opened:
            branch_indent = opened.group(1)
            continue
        if branch_indent is None:
            continue
        if re.match(re.escape(branch_indent) + r"end\b", line):
            branch_indent = None
        elif assignment.match(line):
            removed = number
            break
    if removed is None:
        sys.exit(f"error: no reset of {register} in {source}")

    changed = lines[:removed] + lines[removed + 1:]
    open(copy, "w").write("".join(changed))
    sys.stdout.writelines(difflib.unified_diff(lines, changed, source, copy))


if __name__ == "__main__":
    main()
