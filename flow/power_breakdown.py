#!/usr/bin/env python3
"""Where the power goes: sign-off's per-instance power and pin activity, joined to the routed netlist.

Reads instances.tsv and activity.tcl of a sign-off power run (its power/ and activity/ folders) and the final
Verilog netlist, and prints tables by kind, by unit and kind, for the flip-flops against their clock and load
rates, for each clock gate, for the clock tree by root, and for the data buffers by the repair that made them.
With --json it also writes the figures for a later comparison.
"""
import argparse
import json
import re
import sys
from collections import defaultdict

CLOCK_PERIOD_NS = 1000.0 / 122.88
EDGES_PER_S = 2 * 122.88e6
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|sdf)")
GATE_PART = re.compile(r"^(.*_gate|.*u_gate)\.u_(latch|and)$")
BUFFER = re.compile(r"^sg13g2_(buf_|dlygate|inv_)")
REPAIR_PREFIX = re.compile(r"^(load_slew|rebuffer|hold|fanout|input|output|split|wire|clkgate_enable|place|max_cap|"
                           r"max_length|gain|clone)\d+$")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload)")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "A_DOUT", "GCLK"}


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_netlist(path):
    text = open(path).read()
    cells = {}
    pins = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), clean(match.group(2)), match.group(3)
        cells[name] = cell
        pins[name] = {pin: clean(net) for pin, net in PIN.findall(body)}
    if not cells:
        sys.exit(f"no instance read from {path}")
    return cells, pins


def read_power(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"unexpected header in {path}: {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            rows[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]), float(fields[5]))
    return rows


def read_activity(path):
    found = {}
    line_pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        if not line.startswith("set "):
            continue  # the loop that applies the values
        match = line_pattern.match(line.strip())
        if not match:
            sys.exit(f"unparsed line in {path}: {line.strip()}")
        found[match.group(1).replace("\\", "")] = float(match.group(2))
    if not found:
        sys.exit(f"no activity in {path}")
    return found


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="instances.tsv of sign-off's power run")
    parser.add_argument("--activity", required=True, help="activity.tcl of the same run")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist of the layout")
    parser.add_argument("--json", help="figures for a comparison")
    args = parser.parse_args()

    power = read_power(args.power)
    activity = read_activity(args.activity)
    cells, pins = read_netlist(args.netlist)
    missing = [n for n in power if n not in cells and not power[n][0].startswith(("sg13g2_fill", "sg13g2_decap"))]
    if len(missing) > 0.01 * len(power):
        sys.exit(f"{len(missing)} of {len(power)} powered instances are not in the netlist, e.g. {missing[:3]}")

    driver = {}
    loads = defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin in OUTPUTS:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # clock gates: the latch and the AND of each clock_gate instance
    gate_of = {}
    for name in cells:
        match = GATE_PART.match(name)
        if match:
            gate_of[name] = match.group(1)
    # copies of a gate's AND that the tree builder made at the leaves: clone_N_ and the AND's name with
    # '.', '[' and ']' written as '_'
    flat_gate = {re.sub(r"[.\[\]]", "_", name): gate for name, gate in gate_of.items()}
    copies = 0
    for name in cells:
        match = re.match(r"^clone_\d+_(.*)$", name)
        if match and match.group(1) in flat_gate:
            gate_of[name] = flat_gate[match.group(1)]
            copies += 1

    # clock root of a net: through buffers and inverters back to a port, a clock gate or another driver
    root_cache = {}

    def clock_root(net):
        seen = []
        while net not in root_cache:
            seen.append(net)
            if net not in driver:
                root = ("port", net)
                break
            inst, _ = driver[net]
            if inst in gate_of:
                root = ("gate", gate_of[inst])
                break
            if BUFFER.match(cells[inst]) or CLOCK_TREE.match(inst):
                net = pins[inst].get("A", "")
                continue
            root = ("cell", inst)
            break
        else:
            root = root_cache[net]
        for item in seen:
            root_cache[item] = root
        return root

    # unit of a buffer or tree cell: that of the loads it serves, found by walking down
    unit_cache = {}

    def served_unit(inst, depth=0):
        if inst in unit_cache:
            return unit_cache[inst]
        unit = unit_of(inst)
        if not unit and depth < 40:
            votes = defaultdict(int)
            for pin, net in pins.get(inst, {}).items():
                if pin in OUTPUTS:
                    for load, _ in loads.get(net, []):
                        votes[served_unit(load, depth + 1)] += 1
            if votes:
                unit = max(votes, key=votes.get)
        unit = unit or "(top)"
        unit_cache[inst] = unit
        return unit

    def kind_of(name, cell):
        if name.startswith("spare_"):
            return "spare cells"
        if cell.startswith("RM_"):
            return "macro"
        if name in gate_of:
            return "clock gate"
        if SEQUENTIAL.match(cell):
            return "flip-flop"
        if CLOCK_TREE.match(name):
            return "clock tree"
        prefix = re.match(r"^([a-z_]+?)\d+$", name)
        if BUFFER.match(cell) and prefix and REPAIR_PREFIX.match(name):
            return f"buffer: {prefix.group(1)}"
        if BUFFER.match(cell):
            return "buffer: synthesis"
        if cell.startswith(("sg13g2_tie", "sg13g2_antenna", "sg13g2_fill", "sg13g2_decap")):
            return "tie, antenna, fill"
        if cell.startswith(("sg13g2_dll", "sg13g2_dlh")):
            return "latch"
        return "logic"

    by_kind = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_unit_kind = defaultdict(lambda: defaultdict(float))
    units_total = defaultdict(float)
    total = 0.0
    for name, (cell, internal, switching, leakage, whole) in power.items():
        kind = kind_of(name, cell)
        row = by_kind[kind]
        row[0] += 1
        row[1] += whole
        row[2] += internal
        row[3] += switching
        unit = served_unit(name) if name in cells else unit_of(name) or "(top)"
        by_unit_kind[unit][kind] += whole
        units_total[unit] += whole
        total += whole

    out = {"total_mw": total * 1e3}
    print(f"total {total * 1e3:.3f} mW over {len(power)} instances")
    print("\n## by kind (mW)\n")
    print(f"{'kind':28s} {'cells':>7s} {'total':>8s} {'internal':>9s} {'switching':>9s}")
    out["kind"] = {}
    for kind, (count, whole, internal, switching) in sorted(by_kind.items(), key=lambda x: -x[1][1]):
        print(f"{kind:28s} {count:7d} {whole * 1e3:8.3f} {internal * 1e3:9.3f} {switching * 1e3:9.3f}")
        out["kind"][kind] = {"cells": count, "mw": whole * 1e3}

    kinds = ["flip-flop", "clock tree", "clock gate", "macro", "logic"]
    print("\n## by unit (mW); buffers and tree cells go to the unit whose cells they drive\n")
    print(f"{'unit':16s} {'total':>8s} " + " ".join(f"{k:>10s}" for k in kinds) + f" {'buffers':>8s} {'other':>7s}")
    out["unit"] = {}
    for unit, whole in sorted(units_total.items(), key=lambda x: -x[1]):
        parts = by_unit_kind[unit]
        buffers = sum(v for k, v in parts.items() if k.startswith("buffer"))
        other = whole - buffers - sum(parts.get(k, 0.0) for k in kinds)
        print(f"{unit:16s} {whole * 1e3:8.3f} " + " ".join(f"{parts.get(k, 0.0) * 1e3:10.3f}" for k in kinds)
              + f" {buffers * 1e3:8.3f} {other * 1e3:7.3f}")
        out["unit"][unit] = {"mw": whole * 1e3, **{k: parts.get(k, 0.0) * 1e3 for k in kinds}, "buffers": buffers * 1e3}

    # flip-flops: clock events against loads
    print("\n## flip-flops by unit: clock edges a cycle, Q changes a cycle, and the gating efficiency\n")
    print(f"{'unit':16s} {'flops':>6s} {'mW':>7s} {'uW/flop':>8s} {'gated':>6s} {'clk/cyc':>8s} {'Q/cyc':>7s} "
          f"{'removed':>8s}")
    flop_rows = defaultdict(lambda: [0, 0.0, 0, 0.0, 0.0])
    gate_flops = defaultdict(list)
    unannotated = 0
    for name, cell in cells.items():
        if not SEQUENTIAL.match(cell) or name not in power or name.startswith("spare_"):
            continue
        clk_key, q_key = f"{name}.CLK", f"{name}.Q"
        if clk_key not in activity or q_key not in activity:
            unannotated += 1
            continue
        clock = activity[clk_key] / EDGES_PER_S
        changes = activity[q_key] / EDGES_PER_S * 2
        root = clock_root(pins[name].get("CLK", ""))
        row = flop_rows[unit_of(name) or "(top)"]
        row[0] += 1
        row[1] += power[name][4]
        row[2] += root[0] == "gate"
        row[3] += clock
        row[4] += changes
        if root[0] == "gate":
            gate_flops[root[1]].append(name)
    if unannotated:
        sys.exit(f"{unannotated} flip-flops have no activity on CLK or Q")
    out["flops"] = {}
    all_flops = [0, 0.0, 0, 0.0, 0.0]
    for unit, (count, whole, gated, clock, changes) in sorted(flop_rows.items(), key=lambda x: -x[1][1]):
        print(f"{unit:16s} {count:6d} {whole * 1e3:7.3f} {whole / count * 1e6:8.2f} {gated:6d} {clock / count:8.3f} "
              f"{changes / count:7.3f} {1 - clock / count:8.1%}")
        out["flops"][unit] = {"count": count, "mw": whole * 1e3, "gated": gated, "clock_per_cycle": clock / count,
                              "q_per_cycle": changes / count, "removed": 1 - clock / count}
        for i, v in enumerate((count, whole, gated, clock, changes)):
            all_flops[i] += v
    count, whole, gated, clock, changes = all_flops
    print(f"{'all':16s} {count:6d} {whole * 1e3:7.3f} {whole / count * 1e6:8.2f} {gated:6d} {clock / count:8.3f} "
          f"{changes / count:7.3f} {1 - clock / count:8.1%}")
    out["flops_all"] = {"count": count, "mw": whole * 1e3, "gated": gated, "removed": 1 - clock / count}

    # clock gates
    print("\n## clock gates: enable share of cycles, flops below, power of the gate\n")
    gates = sorted(set(gate_of.values()))
    out["gate_copies"] = copies
    out["gates"] = {}
    for gate in gates:
        gclk = activity.get(f"{gate}.u_and.X")
        if gclk is None:
            sys.exit(f"no activity on {gate}.u_and.X")
        mw = sum(power[n][4] for n, g in gate_of.items() if g == gate and n in power) * 1e3
        out["gates"][gate] = {"enable": gclk / EDGES_PER_S, "flops": len(gate_flops[gate]), "mw": mw}
    print(f"{len(gates)} gates ({copies} copies of their AND at the tree's leaves), "
          f"{sum(len(v) for v in gate_flops.values())} flops below them, "
          f"{sum(g['mw'] for g in out['gates'].values()):.3f} mW in the gates")
    for gate, row in sorted(out["gates"].items(), key=lambda x: -x[1]["flops"])[:25]:
        print(f"  {gate:48s} enable {row['enable']:6.3f}  flops {row['flops']:4d}  {row['mw']:.4f} mW")

    # clock tree by root
    print("\n## clock tree cells by root (mW)\n")
    tree = defaultdict(lambda: [0, 0.0])
    for name, (cell, _, _, _, whole) in power.items():
        if CLOCK_TREE.match(name) and name in pins:
            root = clock_root(pins[name].get("A", ""))
            label = root[1] if root[0] != "gate" else "behind clock gates"
            tree[label][0] += 1
            tree[label][1] += whole
    out["tree"] = {}
    for label, (count, whole) in sorted(tree.items(), key=lambda x: -x[1][1]):
        print(f"  {label:24s} {count:5d} cells {whole * 1e3:8.3f}")
        out["tree"][label] = {"cells": count, "mw": whole * 1e3}

    # data buffers by repair
    print("\n## data buffers by the step that made them\n")
    for kind, (count, whole, _, _) in sorted(by_kind.items(), key=lambda x: -x[1][1]):
        if kind.startswith("buffer"):
            print(f"  {kind:28s} {count:6d} {whole * 1e3:8.3f} mW")

    if args.json:
        with open(args.json, "w") as handle:
            json.dump(out, handle, indent=1, sort_keys=True)


if __name__ == "__main__":
    main()
