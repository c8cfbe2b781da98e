#!/usr/bin/env python3
"""Hold a netlist to the cells that the kit and the flow bar.

The barred cells are the platform's DONT_USE_CELLS (patterns allowed) and the flow's excluded list.
Prints a FAIL line for each instance of a barred cell and exits 1 on any, or on anything it cannot read.
usage: check_cells.py --netlist FINAL.v --platform-config CONFIG.mk --excluded EXCLUDED.txt
"""
import argparse
import re
import sys
from fnmatch import fnmatchcase
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


class Unreadable(Exception):
    pass


def platform_barred(config_mk):
    text = Path(config_mk).read_text().replace("\\\n", " ")
    names = []
    for match in re.finditer(r"^export\s+DONT_USE_CELLS\s*[+?:]?=(.*)$", text, re.MULTILINE):
        names += match.group(1).split()
    if not names:
        raise Unreadable(f"no DONT_USE_CELLS in {config_mk}")
    return names


def listed_barred(path):
    names = [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]
    if not names:
        raise Unreadable(f"{path} lists no cells")
    return names


def instances(netlist):
    """(cell, instance) for every instance in the netlist's modules."""
    found = []
    modules = 0
    for line in Path(netlist).read_text().splitlines():
        if re.match(r"^\s*module\s", line):
            modules += 1
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            found.append((match.group(1), match.group(2)))
    if modules == 0 or not found:
        raise Unreadable(f"no module or no instance in {netlist}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform-config", required=True)
    parser.add_argument("--excluded", required=True)
    args = parser.parse_args()

    try:
        rules = [(pattern, "platform DONT_USE_CELLS") for pattern in platform_barred(args.platform_config)]
        rules += [(name, "excluded list") for name in listed_barred(args.excluded)]
        cells = instances(args.netlist)
    except (OSError, Unreadable) as error:
        print(f"FAIL cell check cannot run: {error}")
        return 1

    barred = 0
    for cell, name in cells:
        reasons = sorted({source for pattern, source in rules if fnmatchcase(cell, pattern)})
        if reasons:
            barred += 1
            print(f"FAIL {name} is {cell}, barred by the {' and the '.join(reasons)}")
    kinds = len({cell for cell, name in cells})
    print(f"{'FAIL' if barred else 'PASS'} cell check: {len(cells)} instances of {kinds} cells, {barred} barred")
    return 1 if barred else 0


if __name__ == "__main__":
    sys.exit(main())
