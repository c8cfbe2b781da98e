#!/usr/bin/env python3
"""Write a copy of an RTL file with one expression replaced, which must occur in it exactly once.

usage: mutant_copy.py SOURCE COPY OLD NEW
"""
import sys

if len(sys.argv) != 5:
    sys.exit(__doc__.strip().splitlines()[-1])
source, copy, old, new = sys.argv[1:]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"error: '{old}' occurs {text.count(old)} times in {source}, not once")
open(copy, "w").write(text.replace(old, new))
print(f"{copy}: '{old}' replaced by '{new}'")
