#!/usr/bin/env python3
"""Write a copy of a routed DEF with the clock pin of one spare flip-flop moved onto a leaf of the clock tree.

The first sg13g2_dfrbpq_1 named spare_* is taken unless one is named, and it joins the clock net of the
first scan flip-flop. The layout check with its spare rules must fail this copy at 'spare flip-flops'.
usage: clocked_spare.py ROUTED.def CLOCKED.def [INSTANCE]
"""
import re
import sys

if len(sys.argv) not in (3, 4):
    sys.exit(__doc__.strip().splitlines()[-1])
text = open(sys.argv[1]).read()
nets = re.search(r"^NETS\s+\d+\s*;.*?^END NETS", text, re.MULTILINE | re.DOTALL)
components = re.search(r"^COMPONENTS\s+\d+\s*;.*?^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
if not nets or not components:
    sys.exit(f"error: no COMPONENTS or NETS section in {sys.argv[1]}")

name = re.escape(sys.argv[3]) if len(sys.argv) == 4 else r"spare_\S+"
spare = re.search(r"^\s*-\s+(" + name + r")\s+sg13g2_dfrbpq_1\s", components.group(0), re.MULTILINE)
flop = re.search(r"^\s*-\s+(\S+)\s+sg13g2_sdf\w+\s", components.group(0), re.MULTILINE)
if not spare or not flop:
    sys.exit(f"error: no spare sg13g2_dfrbpq_1 {' '.join(sys.argv[3:])} or no scan flip-flop in {sys.argv[1]}")
spare, flop = spare.group(1), flop.group(1)


def statement_of(section, term):
    """Start and end of the net statement holding a terminal, and the net's name."""
    found = re.search(r"\(\s*" + re.escape(term[0]) + r"\s+" + term[1] + r"\s*\)", section)
    if not found:
        sys.exit(f"error: {term[0]} {term[1]} is on no net of {sys.argv[1]}")
    start = section.rindex("\n", 0, section.rindex(" - ", 0, found.start()) + 1) + 1
    head = re.match(r"\s*-\s+(\S+)", section[start:])
    return start, found, head.group(1)


section = nets.group(0)
_, old, tied_net = statement_of(section, (spare, "CLK"))
section = section[:old.start()] + section[old.end():]
start, _, clock_net = statement_of(section, (flop, "CLK"))
head = re.match(r"\s*-\s+\S+\s+", section[start:])
insert = start + head.end()
section = section[:insert] + f"( {spare} CLK ) " + section[insert:]
open(sys.argv[2], "w").write(text[:nets.start()] + section + text[nets.end():])
print(f"{spare}: CLK moved from {tied_net} to {clock_net}, the clock net of {flop}")
