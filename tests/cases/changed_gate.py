#!/usr/bin/env python3
"""Write a copy of a flat gate-level netlist with one two-input NAND turned into a NOR.

The first sg13g2_nand2_1 of the file is changed unless an instance is named. The equivalence check
against the RTL must report a difference on this copy.
usage: changed_gate.py NETLIST.v CHANGED.v [INSTANCE]
"""
import re
import sys

if len(sys.argv) not in (3, 4):
    sys.exit(__doc__.strip().splitlines()[-1])
text = open(sys.argv[1]).read()
name = re.escape(sys.argv[3]) if len(sys.argv) == 4 else r"\S+"
pattern = re.compile(r"^(\s*)sg13g2_nand2_1(\s+(" + name + r")\s*\()", re.MULTILINE)
found = pattern.search(text)
if not found:
    sys.exit(f"error: no sg13g2_nand2_1 {' '.join(sys.argv[3:])} in {sys.argv[1]}")
changed = text[:found.start()] + found.group(1) + "sg13g2_nor2_1" + found.group(2) + text[found.end():]
open(sys.argv[2], "w").write(changed)
print(f"{found.group(3)}: sg13g2_nand2_1 changed to sg13g2_nor2_1")
