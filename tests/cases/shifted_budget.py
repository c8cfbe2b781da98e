#!/usr/bin/env python3
"""Write a copy of a hand-off SDC with the first budget of one kind made larger.

The hand-off SDC check must fail this copy on the ports of that budget.
usage: shifted_budget.py HANDOFF.sdc COMMAND SIDE NANOSECONDS SHIFTED.sdc
"""
import re
import sys

if len(sys.argv) != 6:
    sys.exit(__doc__.strip().splitlines()[-1])
text = open(sys.argv[1]).read()
command, side, step = sys.argv[2], sys.argv[3], float(sys.argv[4])
pattern = rf"^({re.escape(command)} .*?{re.escape(side)} )(-?[\d.]+)( )"
match = re.search(pattern, text, re.MULTILINE)
if not match:
    sys.exit(f"error: no {command} {side} with a number in {sys.argv[1]}")
shifted = f"{match.group(1)}{float(match.group(2)) + step:.4f}{match.group(3)}"
open(sys.argv[5], "w").write(text[:match.start()] + shifted + text[match.end():])
