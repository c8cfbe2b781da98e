#!/usr/bin/env python3
"""Write a copy of a routed DEF with one used spare cell's input put back on the tie net of its group.

The used spares come from the `spare NAME` lines of the change's cell list; the first of them, by name, with an
input and a sg13g2_tielo in its spare group is taken, and its first input moves to the net of that tie cell. The
layout check with the used spares must fail on this copy.
usage: retied_spare.py ROUTED.def CELLS RETIED.def
"""
import re
import sys


def net_statements(text):
    """Each net of the NETS section with the span of its connections, which end at the first '+' or ';'."""
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.MULTILINE | re.DOTALL)
    if not section:
        sys.exit("error: no NETS section")
    for match in re.finditer(r"^\s*-\s+(\S+)([^;+]*)", section.group(1), re.MULTILINE):
        offset = section.start(1)
        yield match.group(1), offset + match.start(2), offset + match.end(2), match.group(2)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip().splitlines()[-1])
    routed, cells, output = sys.argv[1:]
    used = sorted(line.split()[1] for line in open(cells) if line.split()[:1] == ["spare"])
    if not used:
        sys.exit(f"error: no spare line in {cells}")
    text = open(routed).read()

    pins = {}
    for name, start, end, connections in net_statements(text):
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            pins.setdefault(inst, []).append((pin, name, start, end))
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(sg13g2_\w+)", text, re.MULTILINE))

    for spare in used:
        group = spare.rsplit("_", 1)[0]
        ties = sorted(inst for inst in pins if inst.startswith(group + "_tie") and masters.get(inst) == "sg13g2_tielo")
        inputs = [entry for entry in pins.get(spare, []) if entry[0] not in ("Q", "X", "Y", "L_HI", "L_LO")]
        if ties and inputs:
            break
    else:
        sys.exit("error: no used spare with an input and a sg13g2_tielo in its group")
    pin, net, start, end = sorted(inputs)[0]
    tie_net, tie_start, tie_end = next((name, s, e) for p, name, s, e in pins[ties[0]])

    connection = re.compile(r"\(\s*" + re.escape(spare) + r"\s+" + re.escape(pin) + r"\s*\)\s*")
    removed = connection.sub("", text[start:end], count=1)
    added = text[tie_start:tie_end].rstrip() + f" ( {spare} {pin} ) "
    edits = sorted([(start, end, removed), (tie_start, tie_end, added)], reverse=True)
    for edit_start, edit_end, replacement in edits:
        text = text[:edit_start] + replacement + text[edit_end:]
    open(output, "w").write(text)
    print(f"{spare} {pin} moved from {net} to {tie_net} of {ties[0]}")


if __name__ == "__main__":
    main()
