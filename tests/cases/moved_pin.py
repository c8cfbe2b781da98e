#!/usr/bin/env python3
"""Write a copy of an abstract LEF with one pin moved along its edge.

The abstract check must fail this copy on that pin.
usage: moved_pin.py ABSTRACT.lef PIN MICRONS MOVED.lef
"""
import re
import sys

if len(sys.argv) != 5:
    sys.exit(__doc__.strip().splitlines()[-1])
text = open(sys.argv[1]).read()
name = re.escape(sys.argv[2])
step = float(sys.argv[3])
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.MULTILINE)
match = re.search(rf"^\s*PIN {name}\n.*?^\s*END {name}\n", text, re.MULTILINE | re.DOTALL)
if not size or not match:
    sys.exit(f"error: no size or no pin {sys.argv[2]} in {sys.argv[1]}")
height = float(size.group(2))


def moved(rect):
    x1, y1, x2, y2 = (float(value) for value in rect.groups())
    if y1 <= 0 or y2 >= height:
        x1, x2 = x1 + step, x2 + step
    else:
        y1, y2 = y1 + step, y2 + step
    return f"RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;"


pin, count = re.subn(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", moved, match.group(0))
if count == 0:
    sys.exit(f"error: pin {sys.argv[2]} of {sys.argv[1]} has no rectangle")
open(sys.argv[4], "w").write(text[:match.start()] + pin + text[match.end():])
