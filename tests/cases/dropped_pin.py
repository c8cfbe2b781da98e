#!/usr/bin/env python3
"""Write a copy of an abstract LEF without one pin.

The abstract check must fail this copy on that pin.
usage: dropped_pin.py ABSTRACT.lef PIN DROPPED.lef
"""
import re
import sys

if len(sys.argv) != 4:
    sys.exit(__doc__.strip().splitlines()[-1])
text = open(sys.argv[1]).read()
name = re.escape(sys.argv[2])
dropped, count = re.subn(rf"^\s*PIN {name}\n.*?^\s*END {name}\n", "", text, count=1, flags=re.MULTILINE | re.DOTALL)
if count != 1:
    sys.exit(f"error: no pin {sys.argv[2]} in {sys.argv[1]}")
open(sys.argv[3], "w").write(dropped)
