#!/usr/bin/env python3
"""Write the excluded, clock-tree and hold-fix cell lists of the installed kit.

The lists only bar or narrow: every cell that the platform bars stays barred.
"""
import re
import sys
from pathlib import Path


def platform_excluded(config_mk):
    text = Path(config_mk).read_text().replace("\\\n", " ")
    names = []
    for match in re.finditer(r"^export\s+DONT_USE_CELLS\s*\+?=(.*)$", text, re.MULTILINE):
        names += match.group(1).split()
    if not names:
        sys.exit(f"error: no DONT_USE_CELLS in {config_mk}")
    return names


def liberty_cells(liberty):
    text = Path(liberty).read_text()
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)]
    if not starts:
        sys.exit(f"error: no cells in {liberty}")
    cells = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        functions = re.findall(r'function\s*:\s*"([^"]*)"', body)
        cells[name] = {
            "dont_use": re.search(r"dont_use\s*:\s*true", body) is not None,
            "functions": functions,
            "three_state": "three_state" in body,
            "sequential": re.search(r"\b(ff|latch|statetable)\s*\(", body) is not None,
            "inputs": len(re.findall(r'direction\s*:\s*"?input"?', body)),
        }
    return cells


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: cell_lists.py PLATFORM_CONFIG_MK SLOW_LIBERTY OUTPUT_DIR")
    config_mk, liberty, output = sys.argv[1:]
    cells = liberty_cells(liberty)
    kit = platform_excluded(config_mk)
    missing = [name for name in kit if name not in cells]
    if missing:
        sys.exit(f"error: barred cells not in {liberty}: {' '.join(missing)}")

    # logic cells that the library itself bars, and three-state drivers, which no net here may have
    logic_barred = [n for n, c in cells.items() if c["dont_use"] and c["functions"]]
    three_state = [n for n, c in cells.items() if c["three_state"]]
    excluded = sorted(set(kit) | set(logic_barred) | set(three_state))

    single_input = [n for n, c in cells.items()
                    if not c["sequential"] and c["inputs"] == 1 and len(c["functions"]) == 1
                    and re.fullmatch(r"\(?[A-Z]\w*\)?", c["functions"][0]) and n not in excluded]
    delay = sorted(n for n in single_input if "dly" in n)
    buffers = [n for n in single_input if n not in delay]

    # the tree takes buffers of drive 2 and up; the weakest gives slow edges on long wires
    clock_tree = sorted((n for n in buffers if not n.endswith("_1")),
                        key=lambda n: int(n.rsplit("_", 1)[1]))
    if not delay or not clock_tree:
        sys.exit("error: no delay cells or no clock buffers found")

    out = Path(output)
    out.mkdir(parents=True, exist_ok=True)
    for name, items in (("excluded", excluded), ("clock_tree", clock_tree), ("hold_fix", delay)):
        (out / f"{name}.txt").write_text("".join(f"{item}\n" for item in items))
        print(f"{name}: {' '.join(items)}")


if __name__ == "__main__":
    main()
