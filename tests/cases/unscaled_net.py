#!/usr/bin/env python3
"""Write a copy of a corner's SPEF with one net taken from the typical SPEF, so left unscaled.

The parasitics check must fail this copy on that net. Both files must come from one extraction, so that their
name maps agree.
usage: unscaled_net.py CORNER.spef TYPICAL.spef NET UNSCALED.spef
"""
import re
import sys

if len(sys.argv) != 5:
    sys.exit(__doc__.strip().splitlines()[-1])
corner = open(sys.argv[1]).read()
typical = open(sys.argv[2]).read()
name = re.search(rf"^(\*\d+) {re.escape(sys.argv[3])}$", corner, re.MULTILINE)
key = re.escape(name.group(1) if name else sys.argv[3])
blocks = [re.search(rf"^\*D_NET {key} .*?^\*END\n", text, re.MULTILINE | re.DOTALL) for text in (corner, typical)]
if not all(blocks):
    sys.exit(f"error: no net {sys.argv[3]} in both files")
open(sys.argv[4], "w").write(corner[:blocks[0].start()] + blocks[1].group(0) + corner[blocks[0].end():])
