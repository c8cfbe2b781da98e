#!/usr/bin/env python3
"""Writes the pin positions of a routed DEF into the edge tables of doc/integration.rst.

Each row of the four edge tables names a port or bus; the figures that open its Position cell become the pin centre
along the edge, in um from the south end (west and east edges) or the west end (south and north edges), or the range
from bit 0 to the last bit, and the words after them stay. With --check it only reports the cells that differ and
exits 1 if any does.
"""
import argparse
import re
import sys

EDGE_TABLES = ("West edge", "East edge", "North edge", "South edge")


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nPINS"):text.index("END PINS")]
    pins = {}
    for match in re.finditer(r"- (\S+) \+ NET \S+(.*?);", section, re.S):
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(2))
        if place:
            pins[match.group(1)] = (int(place.group(1)) / units, int(place.group(2)) / units)
    return pins


def position(pins, port, along):
    bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", port)
    if bus:
        name, high, low = bus.group(1), int(bus.group(2)), int(bus.group(3))
        first = pins[f"{name}[{low}]"][along]
        last = pins[f"{name}[{high}]"][along]
        return f"{first:.2f} to {last:.2f}"
    return f"{pins[port][along]:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("doc")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    pins = read_pins(args.def_file)
    lines = open(args.doc).read().split("\n")

    along = None
    changed = 0
    rows = 0
    port = None
    cell = 0
    for index, line in enumerate(lines):
        table = re.match(r"\.\. list-table:: (\w+ edge)", line)
        if table:
            along = 1 if table.group(1) in ("West edge", "East edge") else 0
            continue
        if line.startswith(".. list-table::"):
            along = None
            continue
        if along is None:
            continue
        row = re.match(r"   \* - ``([^`]+)``$", line)
        if row:
            port, cell = row.group(1), 0
            continue
        if port and line.startswith("     - "):
            cell += 1
            if cell == 3:
                value = line[len("     - "):]
                try:
                    wanted = position(pins, port, along)
                except KeyError:
                    sys.exit(f"{port}: no such pin in {args.def_file}")
                figures = re.match(r"(-?\d+\.\d+(?: to -?\d+\.\d+)?)(.*)$", value)
                if not figures:
                    sys.exit(f"{port}: no position in '{value}'")
                wanted += figures.group(2)
                rows += 1
                if value != wanted:
                    changed += 1
                    print(f"{port}: {value} -> {wanted}")
                    lines[index] = "     - " + wanted
                port = None
    if rows == 0:
        sys.exit(f"no edge table rows found in {args.doc}")
    print(f"{rows} pin rows, {changed} changed")
    if args.check:
        sys.exit(1 if changed else 0)
    open(args.doc, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
