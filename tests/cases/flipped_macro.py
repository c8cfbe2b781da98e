#!/usr/bin/env python3
"""Write a copy of a placed DEF with the middle uplink buffer mirrored to MX (DEF orientation FS).

The layout check must fail this copy at 'macro orientation'.
usage: flipped_macro.py PLACED.def FLIPPED.def
"""
import re
import sys

if len(sys.argv) != 3:
    sys.exit(__doc__.strip().splitlines()[-1])
text = open(sys.argv[1]).read()
pattern = re.compile(r"^(\s*-\s+u_ul_buf[./]u_buf1[./]u_mem\s+\S+\s+\+\s+\w+\s+\(\s*\S+\s+\S+\s*\)\s+)N(\s*;)", re.MULTILINE)
flipped, count = pattern.subn(r"\1FS\2", text)
if count != 1:
    sys.exit(f"error: found {count} placements of u_ul_buf.u_buf1.u_mem at N, expected 1")
open(sys.argv[2], "w").write(flipped)
