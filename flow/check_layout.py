#!/usr/bin/env python3
"""Hold a placed or routed DEF and the flow's settings to the floorplan and scan targets.

Prints one PASS or FAIL line per item and exits 1 on any failure or on anything it cannot read. On the layout of a
change that wires in spare cells, --used-spares names them: these are held to their new connections, and the other
spares to the release's spare rules.
"""
import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

ASPECT_TOLERANCE = 0.01          # relative, on width over height
UTILIZATION_TOLERANCE = 3.0      # percentage points, placed design against the floorplan's target
PREFIX_SIDES = [
    (r"^(up_|clk$)", "west"),
    (r"^dn_", "east"),
    (r"^loc_", "north"),
    (r"^(dft_|bist_|frm_|cfg_|rst_n$)", "south"),
]
ORIENTATIONS = {"ul_buf": "N", "dl_buf": "FS", "ul_map": "N", "dl_map": "FS"}
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl])")
PASS_THROUGH = re.compile(r"^sg13g2_((buf|inv)_|dlygate)")
TIE = re.compile(r"^sg13g2_tie")
TIE_LOW = "sg13g2_tielo"
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")
BUFFER = re.compile(r"^sg13g2_(buf_|dlygate)")
SCAN_MUX = re.compile(r"^sg13g2_mux2_")
CORE_CLOCK = "clk"
# rst_core_n leaves the core reset synchronizer through the test-mode multiplexer on this register's output
CORE_RESET_STAGE = "u_rst_core.stage2"


class Unreadable(Exception):
    pass


def read_settings(config_mk, block):
    """Literal `export NAME = value` settings of the flow, following its includes and the block's settings."""
    settings = {}
    path = Path(config_mk)
    for line in path.read_text().splitlines():
        line = line.strip()
        include = re.match(r"^include\s+\$\(FLOW_DIR\)/(\S+)$", line)
        if include:
            settings.update(read_settings(path.parent / include.group(1).replace("$(BLOCK)", block), block))
            continue
        match = re.match(r"^export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match and "$(" not in match.group(2):
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"width": 0.0, "height": 0.0, "class": "", "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = "INOUT"
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1].rstrip(";")
            elif words[0] == "CLASS" and pin is None:
                master["class"] = words[1].rstrip(";")
            elif words[0] == "SIZE" and pin is None:
                master["width"], master["height"] = float(words[1]), float(words[3])
    if not masters:
        raise Unreadable("no MACRO in the LEF files")
    return masters


def def_section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise Unreadable(f"no {name} section in the DEF")
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path, masters):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]

    rows = []
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)", text, re.MULTILINE):
        x, y = float(row.group(2)) / units, float(row.group(3)) / units
        count, step = int(row.group(4)), float(row.group(6)) / units
        rows.append((x, y, x + count * step))
    if not rows:
        raise Unreadable("no ROW in the DEF")

    components = {}
    for item in def_section(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", item)
        components[words[1]] = {"master": words[2],
                                "status": place.group(1) if place else "UNPLACED",
                                "x": float(place.group(2)) / units if place else None,
                                "y": float(place.group(3)) / units if place else None,
                                "orient": place.group(4) if place else None}
        if words[2] not in masters:
            raise Unreadable(f"master {words[2]} of {words[1]} is in no LEF file")

    pins = {}
    for item in def_section(text, "PINS"):
        words = item.split()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)", item)
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", item)
        pins[words[1]] = {"layer": layer.group(1) if layer else None,
                          "direction": direction.group(1) if direction else "INOUT",
                          "x": float(place.group(2)) / units if place else None,
                          "y": float(place.group(3)) / units if place else None,
                          "use": use.group(1) if use else "SIGNAL"}

    blockages = []
    block_text = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES", text, re.MULTILINE | re.DOTALL)
    if block_text:
        for item in block_text.group(1).split(";"):
            if "PLACEMENT" in item:
                box = re.search(r"RECT\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", item)
                if box:
                    # soft and partial blockages let cells in
                    blockages.append(([float(v) / units for v in box.groups()], "SOFT" in item or "PARTIAL" in item))

    nets = {}
    for item in def_section(text, "NETS"):
        name = item.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "blockages": blockages, "nets": nets}


def placed_box(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(first, second):
    # boxes that only abut do not overlap, also where the sum of an origin and a size lands a rounding step over
    tolerance = 1e-6
    return (first[0] < second[2] - tolerance and second[0] < first[2] - tolerance
            and first[1] < second[3] - tolerance and second[1] < first[3] - tolerance)


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def core_box(design, masters):
    row_height = masters[next(c["master"] for c in design["components"].values()
                              if masters[c["master"]]["class"] == "CORE")]["height"]
    return (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + row_height)


def utilization(design, masters, core):
    cells = macros = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if PHYSICAL.match(component["master"]):
            continue
        area = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            macros += area
        else:
            cells += area
    percent = 100 * (cells + macros) / ((core[2] - core[0]) * (core[3] - core[1]))
    return percent, f"{percent:.1f}% (cells {cells / 1e6:.3f} mm2, macros {macros / 1e6:.3f} mm2)"


def check_outline(report, design, masters, settings, placed=None):
    core = core_box(design, masters)
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = float(settings["OUTLINE_ASPECT"])
    report.item(abs(width / height / aspect - 1) <= ASPECT_TOLERANCE, "aspect",
                f"core {width:.2f} x {height:.2f} um, {width / height:.3f}:1 against {aspect}:1 within {ASPECT_TOLERANCE:.0%}")

    # the target is one of placement: a routed design is judged on the placed design it grew from, which
    # must have the same outline, and its own figure is only reported
    target = 100 * float(settings["OUTLINE_UTILIZATION"])
    judged = placed or design
    judged_core = core_box(judged, masters)
    percent, figures = utilization(judged, masters, judged_core)
    same_outline = judged["die"] == design["die"] and judged_core == core
    detail = f"{figures} against {target:.0f}% within {UTILIZATION_TOLERANCE} points"
    if placed:
        detail = (f"placed design {detail}, outline {'the same' if same_outline else 'not the same'}; "
                  f"routed design {utilization(design, masters, core)[1]}, not judged")
    report.item(abs(percent - target) <= UTILIZATION_TOLERANCE and same_outline, "utilization", detail)
    return core


def check_macros(report, design, masters, settings, core):
    halo = float(settings["MACRO_HALO"])
    macros = {name: c for name, c in design["components"].items() if masters[c["master"]]["class"] == "BLOCK"}
    report.item(len(macros) == 8, "macro count", f"{len(macros)} macros, 8 expected")
    boxes = {name: placed_box(c, masters) for name, c in macros.items()}

    wrong = []
    rows = defaultdict(list)
    for name, component in macros.items():
        match = re.match(r"^u_(ul|dl)_(buf|map)[./][^0-9]*([0-9]*).*[./]u_mem$", name)
        if not match:
            wrong.append(f"{name} has no place in the plan")
            continue
        key = f"{match.group(1)}_{match.group(2)}"
        if component["orient"] != ORIENTATIONS[key]:
            wrong.append(f"{name} is {component['orient']}, not {ORIENTATIONS[key]}")
        if component["status"] not in ("FIXED", "FIRM"):
            wrong.append(f"{name} is {component['status']}")
        if match.group(2) == "buf":
            rows[match.group(1)].append((boxes[name][0], int(match.group(3)), name))
    report.item(not wrong, "macro orientation", "; ".join(wrong) or "uplink row and map R0 (N), downlink row and map MX (FS)")

    order = []
    if [s for _, s, _ in sorted(rows["ul"])] != [0, 1, 2]:
        order.append("uplink row is not ul_buf0..2 west to east")
    if [s for _, s, _ in sorted(rows["dl"])] != [2, 1, 0]:
        order.append("downlink row does not end with dl_buf0 at the east")
    channel = float(settings["MACRO_CHANNEL"])
    for direction, members in rows.items():
        members = sorted(members)
        for (_, _, west), (_, _, east) in zip(members, members[1:]):
            gap = boxes[east][0] - boxes[west][2]
            if abs(gap - channel) > 0.5:
                order.append(f"channel {west} to {east} is {gap:.2f} um")
    report.item(not order, "macro rows", "; ".join(order) or f"slice order as planned, channels {channel} um")

    outside = [n for n, b in boxes.items() if b[0] < core[0] or b[1] < core[1] or b[2] > core[2] or b[3] > core[3]]
    crossing = [f"{a}/{b}" for a in boxes for b in boxes if a < b and overlap(boxes[a], boxes[b])]
    report.item(not outside and not crossing, "macro legality",
                f"outside the core: {outside or 'none'}; overlapping: {crossing or 'none'}")

    # keep-outs: halos and hard blockages (channels, pin edges) are free of cells
    keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
    intruders = []
    in_channels = []
    hard = [box for box, is_soft in design["blockages"] if not is_soft]
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK" or component["x"] is None or PHYSICAL.match(component["master"]):
            continue
        box = placed_box(component, masters)
        if any(overlap(box, keepout) for keepout in keepouts):
            intruders.append(name)
        elif any(overlap(box, blocked) for blocked in hard):
            in_channels.append(name)
    report.item(not intruders, "macro halos", f"{len(intruders)} cells within {halo} um of a macro"
                + (f", such as {intruders[0]}" if intruders else ""))
    report.item(len(hard) >= 4 and not in_channels, "hard blockages",
                f"{len(hard)} hard blockages over the channels and pin edges, {len(in_channels)} cells in them"
                + (f", such as {in_channels[0]}" if in_channels else ""))


def check_pins(report, design):
    die = design["die"]
    wrong = []
    unplaced = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            unplaced.append(name)
            continue
        sides = {"west": pin["x"] <= die[0] + 1, "east": pin["x"] >= die[2] - 1,
                 "south": pin["y"] <= die[1] + 1, "north": pin["y"] >= die[3] - 1}
        bare = re.sub(r"\\?\[.*$", "", name)
        expected = next((side for pattern, side in PREFIX_SIDES if re.match(pattern, bare)), None)
        if expected is None or not sides[expected]:
            wrong.append(f"{name} not {expected}")
    clock = design["pins"].get("clk")
    middle = (die[1] + die[3]) / 2
    centred = clock is not None and clock["y"] is not None and abs(clock["y"] - middle) <= 0.05 * (die[3] - die[1])
    report.item(not wrong and not unplaced, "pin sides",
                f"{len(design['pins'])} pins; wrong side: {wrong[:3] or 'none'}; unplaced: {unplaced[:3] or 'none'}")
    report.item(centred, "clock pin", f"clk at y {clock['y'] if clock else None} against mid-height {middle:.1f}")


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, terms in design["nets"].items():
            for inst, pin in terms:
                if inst == "PIN":
                    self.net_of[("PIN", pin)] = net
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.net_of[(inst, pin)] = net
                direction = masters[design["components"][inst]["master"]]["pins"].get(pin, "INOUT")
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.clock_memo = {}

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def inputs_of(self, inst):
        pins = self.masters[self.master(inst)]["pins"]
        return [self.net_of[(inst, pin)] for pin, d in pins.items() if d == "INPUT" and (inst, pin) in self.net_of]

    def clocks(self, net, clocks):
        if net in self.clock_memo:
            return self.clock_memo[net]
        self.clock_memo[net] = set()
        found = set()
        driver = self.driver.get(net)
        if driver and driver[0] == "PIN":
            if driver[1] in clocks:
                found.add(driver[1])
        elif driver and not SEQUENTIAL.match(self.master(driver[0])) and self.masters[self.master(driver[0])]["class"] != "BLOCK":
            for source in self.inputs_of(driver[0]):
                found |= self.clocks(source, clocks)
        self.clock_memo[net] = found
        return found

    def output_net(self, inst):
        for pin, direction in self.masters[self.master(inst)]["pins"].items():
            if direction == "OUTPUT" and (inst, pin) in self.net_of:
                return self.net_of[(inst, pin)]
        return None

    def reach(self, net, passed=None):
        """Loads of a net, seen through any tree of buffers, inverters and delay cells behind it."""
        ends = []
        pending = [net]
        while pending:
            net = pending.pop()
            if passed is not None:
                passed.add(net)
            for load in self.loads.get(net, []):
                if load[0] != "PIN" and PASS_THROUGH.match(self.master(load[0])):
                    following = self.output_net(load[0])
                    if following:
                        pending.append(following)
                else:
                    ends.append(load)
        return ends

    def tree_source(self, net):
        """The driver of a net, seen back through buffers and delay cells alone, as along a clock or reset tree."""
        while True:
            driver = self.driver.get(net)
            if driver and driver[0] != "PIN" and BUFFER.match(self.master(driver[0])):
                net = self.inputs_of(driver[0])[0]
                continue
            return driver

    def true_source(self, net):
        """The driver of a net through buffers, inverters and delay cells, and whether an odd count inverts it."""
        inverted = False
        while True:
            driver = self.driver.get(net)
            if driver and driver[0] != "PIN" and PASS_THROUGH.match(self.master(driver[0])):
                inverted ^= self.master(driver[0]).startswith("sg13g2_inv_")
                net = self.inputs_of(driver[0])[0]
                continue
            return driver, inverted

    def source(self, net):
        """The driver of a net, seen back through buffers, inverters and delay cells."""
        while True:
            driver = self.driver.get(net)
            if driver and driver[0] != "PIN" and PASS_THROUGH.match(self.master(driver[0])):
                net = self.inputs_of(driver[0])[0]
                continue
            return driver


def check_scan(report, design, masters, settings, netlist, spares, used=None):
    used = used or set()
    chains = int(settings["SCAN_CHAINS"])
    clocks = settings["SCAN_CLOCKS"].split()
    scan_in, scan_out = settings["SCAN_IN_PORT"], settings["SCAN_OUT_PORT"]

    flops = {n for n, c in design["components"].items() if re.match(r"^sg13g2_sdf", c["master"])}
    used_flops = {n for n in used if n in design["components"] and SEQUENTIAL.match(design["components"][n]["master"])}
    plain = [n for n, c in design["components"].items()
             if re.match(r"^sg13g2_df", c["master"]) and n not in spares and n not in used]
    spare_flops = [n for n in spares if re.match(r"^sg13g2_df", design["components"][n]["master"]) and n not in used]
    report.item(not plain, "scan flip-flops", f"{len(flops)} scan flip-flops, {len(plain)} without scan"
                + (f", such as {plain[0]}" if plain else "")
                + (f", {len(spare_flops)} spare flip-flops left to the spare check" if spares else "")
                + (f", {len(used_flops)} used spare flip-flops held to their new connections" if used else ""))

    # a used spare flip-flop takes its scan data through a used spare multiplexer selected by scan enable
    enable = ("PIN", settings["SCAN_ENABLE_PORT"]) if used else None

    def through_scan_mux(loads):
        found = []
        for inst, pin in loads:
            if inst not in used or pin != "A1" or not SCAN_MUX.match(netlist.master(inst)):
                continue
            select = netlist.net_of.get((inst, "S"))
            if select is None or netlist.true_source(select) != (enable, False):
                continue
            output = netlist.output_net(inst)
            if output is None:
                continue
            chain_nets.add(output)
            found += [(i, p) for i, p in netlist.reach(output, chain_nets) if i in used_flops and p == "D"]
        return found

    def clock_of(inst):
        net = netlist.net_of.get((inst, "CLK"))
        return netlist.clocks(net, clocks) if net else set()

    def first_stage(inst):
        net = netlist.net_of.get((inst, "D"))
        if net is None:
            return True
        driver = netlist.source(net)
        if driver is None:
            return True
        if driver[0] == "PIN":
            return False
        master = netlist.master(driver[0])
        if TIE.match(master):
            return True
        if SEQUENTIAL.match(master):
            return clock_of(driver[0]) != clock_of(inst)
        return False

    seen = set()
    chain_nets = set()
    problems = []
    lengths = []
    for chain in range(chains):
        port = f"{scan_in}[{chain}]"
        net = netlist.net_of.get(("PIN", port))
        members = []
        end = None
        while net is not None:
            loads = netlist.reach(net, chain_nets)
            scan_loads = [(i, p) for i, p in loads if i != "PIN" and p == "SCD" and i in flops]
            if used_flops:
                scan_loads += through_scan_mux(loads)
            ports = [p for i, p in loads if i == "PIN"]
            if f"{scan_out}[{chain}]" in ports:
                end = members[-1] if members else None
                break
            if len(scan_loads) != 1:
                problems.append(f"chain {chain} breaks after {len(members)} flip-flops")
                break
            inst = scan_loads[0][0]
            if inst in seen:
                problems.append(f"chain {chain} meets {inst} twice")
                break
            seen.add(inst)
            members.append(inst)
            net = netlist.net_of.get((inst, "Q"))
        lengths.append(len(members))
        domains = set()
        for inst in members:
            domains |= clock_of(inst)
        if end is None:
            problems.append(f"chain {chain} does not reach {scan_out}[{chain}]")
        if len(domains) != 1:
            problems.append(f"chain {chain} spans clocks {sorted(domains)}")
        if end is not None and first_stage(end):
            problems.append(f"chain {chain} ends on the first stage {end}")
        report.item(end is not None and len(domains) == 1 and not first_stage(end), f"chain {chain}",
                    f"{len(members)} flip-flops on {'/'.join(sorted(domains)) or 'no clock'}, last {end}")
    missing = len((flops | used_flops) - seen)
    report.item(not problems and missing == 0, "scan chains",
                f"{chains} chains, lengths {lengths}, {missing} scan flip-flops in no chain"
                + (f"; {'; '.join(problems[:4])}" if problems else ""))
    return chain_nets, seen


def check_spares(report, design, masters, settings, netlist, spares, pattern, chain_nets):
    """Spare cells wait for a metal fix: inputs on tie-low cells, outputs open, flip-flops off chains and clocks."""
    if not spares:
        report.item(False, "spare cells", f"no cell matches {pattern}")
        return
    mix = defaultdict(int)
    for name in spares:
        mix[netlist.master(name)] += 1
    unplaced = [n for n in spares if design["components"][n]["x"] is None]
    report.item(not unplaced, "spare cells",
                f"{len(spares)} cells match {pattern}"
                + (f", {len(unplaced)} unplaced such as {unplaced[0]}" if unplaced else "")
                + ": " + ", ".join(f"{count} {master}" for master, count in sorted(mix.items())))

    def pins_of(name, direction):
        return [pin for pin, d in masters[netlist.master(name)]["pins"].items() if d == direction]

    untied = []
    driving = []
    for name in sorted(spares):
        tie = TIE.match(netlist.master(name))
        if not tie:
            for pin in pins_of(name, "INPUT"):
                net = netlist.net_of.get((name, pin))
                driver = netlist.driver.get(net) if net else None
                if driver is None or driver[0] == "PIN" or netlist.master(driver[0]) != TIE_LOW:
                    untied.append(f"{name} {pin} " + (f"on {net}" if net else "open"))
        # a spare tie cell may hold spare inputs, every other spare output is open
        for pin in pins_of(name, "OUTPUT"):
            net = netlist.net_of.get((name, pin))
            loads = [load for load in netlist.loads.get(net, [])
                     if not (tie and load[0] in spares and not TIE.match(netlist.master(load[0])))]
            if loads:
                driving.append(f"{name} {pin} drives {' '.join(loads[0])}")
    inputs = sum(len(pins_of(n, "INPUT")) for n in spares if not TIE.match(netlist.master(n)))
    report.item(not untied, "spare inputs", f"{inputs} inputs, {len(untied)} not on a {TIE_LOW}"
                + (f", such as {'; '.join(untied[:3])}" if untied else ""))
    outputs = sum(len(pins_of(n, "OUTPUT")) for n in spares)
    report.item(not driving, "spare outputs",
                f"{outputs} outputs, {len(driving)} loaded (spare inputs on spare tie cells aside)"
                + (f", such as {'; '.join(driving[:3])}" if driving else ""))

    clocks = settings["SCAN_CLOCKS"].split()
    flops = sorted(n for n in spares if SEQUENTIAL.match(netlist.master(n)))
    wrong = []
    for name in flops:
        nets = {netlist.net_of.get((name, pin)) for pin in masters[netlist.master(name)]["pins"]} - {None}
        if nets & chain_nets:
            wrong.append(f"{name} on the scan net {sorted(nets & chain_nets)[0]}")
        clock_net = netlist.net_of.get((name, "CLK"))
        driver = netlist.driver.get(clock_net) if clock_net else None
        reached = netlist.clocks(clock_net, clocks) if clock_net else set()
        if reached:
            wrong.append(f"{name} CLK on {clock_net} clocked by {'/'.join(sorted(reached))}")
        elif driver is None or driver[0] == "PIN" or not TIE.match(netlist.master(driver[0])):
            wrong.append(f"{name} CLK " + (f"on {clock_net}, not tied" if clock_net else "open"))
    report.item(bool(flops) and not wrong, "spare flip-flops", f"{len(flops)} flip-flops"
                + (f", {len(wrong)} wrong: {'; '.join(wrong[:3])}" if wrong
                   else ", in no scan chain, clock pins on tie cells and reached by no clock port"))


def read_used_spares(path):
    """The `spare NAME` lines of the change's cell list, each a spare that it used under its name in the layout."""
    used = set()
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "spare":
            if len(words) != 2:
                raise Unreadable(f"spare line without one name in {path}: {line.strip()}")
            used.add(words[1])
    if not used:
        raise Unreadable(f"no spare line in {path}")
    return used


def core_reset_root(netlist):
    """The cell that drives the rst_core_n tree: the logic load of the synchronizer's last stage."""
    roots = [inst for inst, pin in netlist.loads.get(CORE_RESET_STAGE, [])
             if inst != "PIN" and not SEQUENTIAL.match(netlist.master(inst))]
    if len(roots) != 1:
        raise Unreadable(f"{len(roots)} logic loads on {CORE_RESET_STAGE}, one expected")
    return (roots[0], next(pin for pin, d in netlist.masters[netlist.master(roots[0])]["pins"].items()
                           if d == "OUTPUT"))


def check_used_spares(report, design, masters, netlist, used, chained):
    """Spare cells wired in by a change: inputs off the tie cells, outputs loaded, flip-flops on the ungated clk
    tree, the rst_core_n tree and a scan chain."""
    # a used spare flip-flop may carry the name of the register that it now holds
    missing = sorted(n for n in used if n not in design["components"] or PHYSICAL.match(netlist.master(n)))
    present = sorted(set(used) - set(missing))
    report.item(not missing, "used spares listed",
                f"{len(used)} used spares: " + ", ".join(f"{n} {netlist.master(n)}" for n in present)
                + (f"; not in the layout: {', '.join(missing)}" if missing else ""))

    def pins_of(name, direction):
        return [pin for pin, d in masters[netlist.master(name)]["pins"].items() if d == direction]

    tied = []
    for name in present:
        for pin in pins_of(name, "INPUT"):
            net = netlist.net_of.get((name, pin))
            driver = netlist.driver.get(net) if net else None
            if driver is None:
                tied.append(f"{name} {pin} " + (f"on {net} without a driver" if net else "open"))
            elif driver[0] != "PIN" and TIE.match(netlist.master(driver[0])):
                tied.append(f"{name} {pin} on the tie net {net} of {driver[0]}")
    inputs = sum(len(pins_of(n, "INPUT")) for n in present)
    report.item(not tied, "used spare inputs", f"{inputs} inputs, {len(tied)} open or on a tie cell"
                + (f", such as {'; '.join(tied[:3])}" if tied else ""))

    unloaded = []
    for name in present:
        for pin in pins_of(name, "OUTPUT"):
            net = netlist.net_of.get((name, pin))
            if net is None or not netlist.loads.get(net):
                unloaded.append(f"{name} {pin} " + (f"on {net} without a load" if net else "open"))
    outputs = sum(len(pins_of(n, "OUTPUT")) for n in present)
    report.item(not unloaded, "used spare outputs", f"{outputs} outputs, {len(unloaded)} without a load"
                + (f", such as {'; '.join(unloaded[:3])}" if unloaded else ""))

    flops = [n for n in present if SEQUENTIAL.match(netlist.master(n))]
    if not flops:
        return
    reset_root = core_reset_root(netlist)
    wrong = []
    for name in flops:
        clock_net = netlist.net_of.get((name, "CLK"))
        clock = netlist.tree_source(clock_net) if clock_net else None
        if clock != ("PIN", CORE_CLOCK):
            origin = " ".join(clock) if clock else "nothing"
            wrong.append(f"{name} CLK " + (f"on {clock_net} from {origin}, not the ungated {CORE_CLOCK} tree"
                                           if clock_net else "open"))
        reset_net = netlist.net_of.get((name, "RESET_B"))
        reset = netlist.tree_source(reset_net) if reset_net else None
        if reset != reset_root:
            origin = " ".join(reset) if reset else "nothing"
            wrong.append(f"{name} RESET_B " + (f"on {reset_net} from {origin}, not the rst_core_n tree"
                                               if reset_net else "open"))
        if name not in chained:
            wrong.append(f"{name} in no scan chain")
    report.item(not wrong, "used spare flip-flops", f"{len(flops)} flip-flops"
                + (f", {len(wrong)} faults: {'; '.join(wrong[:4])}" if wrong
                   else f", on the ungated {CORE_CLOCK} tree, the rst_core_n tree from {reset_root[0]} and a scan chain"))


def check_layers(report, design, settings):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    allowed = [f"Metal{n}" for n in range(1, 6)]
    report.item(low in allowed and high == "Metal5" and allowed.index(low) <= allowed.index(high), "routing layers",
                f"signals on {low} to {high}, within Metal1 to Metal5")
    above = [n for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND") and p["layer"] not in allowed]
    report.item(not above, "pin layers", f"{len(above)} signal pins above Metal5" + (f", such as {above[0]}" if above else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--block", default="rp3mux", help="the block whose settings the flow includes")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spares", metavar="PATTERN",
                        help="cells named so are spare cells, held to the spare rules instead of the scan rules")
    parser.add_argument("--placed", metavar="DEF",
                        help="placed DEF of the same floorplan, on which the utilization target is judged")
    parser.add_argument("--used-spares", metavar="FIGURES",
                        help="cell list of a change in metal, whose `spare NAME` lines name the spares it used")
    args = parser.parse_args()
    report = Report()
    try:
        settings = read_settings(args.config, args.block)
        masters = read_lef(args.lef)
        design = read_def(args.def_file, masters)
        placed = read_def(args.placed, masters) if args.placed else None
        core = check_outline(report, design, masters, settings, placed)
        check_macros(report, design, masters, settings, core)
        check_pins(report, design)
        netlist = Netlist(design, masters)
        spares = set()
        if args.spares:
            spares = {n for n, c in design["components"].items()
                      if fnmatch.fnmatchcase(n, args.spares) and not PHYSICAL.match(c["master"])}
        used = set()
        if args.used_spares:
            if not args.spares:
                raise Unreadable("--used-spares needs --spares")
            used = read_used_spares(args.used_spares)
        chain_nets, chained = check_scan(report, design, masters, settings, netlist, spares, used)
        if used:
            check_used_spares(report, design, masters, netlist, used, chained)
        if args.spares:
            check_spares(report, design, masters, settings, netlist, spares - used,
                         f"{args.spares} less the used ones" if used else args.spares, chain_nets)
        check_layers(report, design, settings)
    except (OSError, KeyError, AttributeError, ValueError, IndexError, Unreadable) as error:
        print(f"FAIL check could not run: {type(error).__name__}: {error}")
        return 1
    print(f"{'FAIL' if report.failed else 'PASS'} layout check: {report.failed} items failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
