#!/usr/bin/env python3
"""Write a copy of a PNG with a Comment text chunk after its header.

usage: png_comment.py IN.png OUT.png TEXT
"""
import struct
import sys
import zlib

SIGNATURE = b"\x89PNG\r\n\x1a\n"

if len(sys.argv) != 4:
    sys.exit(__doc__.strip().splitlines()[-1])
data = open(sys.argv[1], "rb").read()
if not data.startswith(SIGNATURE) or data[12:16] != b"IHDR":
    sys.exit(f"error: {sys.argv[1]} is no PNG")
header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
body = b"Comment\0" + sys.argv[3].encode("latin-1")
chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
open(sys.argv[2], "wb").write(data[:header_end] + chunk + data[header_end:])
