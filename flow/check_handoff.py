#!/usr/bin/env python3
"""Read the block's hand-off views back and hold them to the routed block.

lef: the abstract, parsed here, against the routed DEF's pins (name, direction, layer, shape and side), the
supplies on the supply layer alone, obstructions over the whole block on the signal layers and nothing on the
free layer; with --pins, the pins that OpenROAD read (handoff_lef_pins.tcl) against the netlist's ports.
lib: the ports that OpenSTA read from a timing view (handoff_lib_ports.tcl) against the netlist's ports, and an
arc from a clock at each port that the constraints time.
spef: each corner's parasitics against the typical ones, net by net: capacitance scaled by the corner's factor,
resistance kept.
sdc: a hand-off SDC against the mode's constraints as sign-off reads them: nothing sourced, every exception
with its comment, no warning in OpenSTA, the same constraints applied, and the same port delays.
model: a timing model read as a black box against flat timing of the block at the same corner, port by port.
wrapper: writes a netlist that holds the block as one instance, for the black-box session.
Prints a FAIL line for each fault and exits 1 on any, or on anything it cannot read.
"""
import argparse
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.MULTILINE)
SDC_PORT = re.compile(r"get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))")
CHECK_ROLES = {"setup", "hold", "recovery", "removal"}
TIMED_COMMANDS = ("create_clock", "set_input_delay", "set_output_delay", "set_case_analysis")
EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_case_analysis",
              "set_disable_timing", "set_clock_groups", "set_clock_sense", "set_sense", "set_logic_zero",
              "set_logic_one", "set_logic_dc")
LOCAL_SOURCE = re.compile(r"^source\s+\[file join \[file dirname \[info script\]\] ([\w.]+)\]$")
OUTSIDE = re.compile(r"^\s*(source|read_sdc|include)\b|at_mean_arrival|mean_clock_arrival|-reference_pin|/opt/signoff",
                     re.MULTILINE)


class Unreadable(Exception):
    pass


def module_declarations(path, top):
    """[(direction, high, low, name)] of the top module's ports, in order."""
    text = Path(path).read_text()
    match = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)^\s*endmodule", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise Unreadable(f"no module {top} in {path}")
    body = match.group(1)
    header = body.split(";", 1)[0].rsplit(")", 1)[0]
    listed = {name.strip() for name in header.split(",") if name.strip()}
    found = []
    for direction, high, low, names in DECLARATION.findall(body):
        found += [(direction, high, low, name.strip()) for name in names.split(",")]
    if not found:
        raise Unreadable(f"module {top} in {path} declares no port")
    declared = {name for direction, high, low, name in found}
    if listed != declared:
        raise Unreadable(f"module {top} lists ports that it does not declare: {' '.join(sorted(listed ^ declared))}")
    return found


def netlist_ports(path, top):
    """{bit name: direction} of the top module's ports."""
    ports = {}
    for direction, high, low, name in module_declarations(path, top):
        if high:
            step = 1 if int(high) >= int(low) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def read_lines(path, kinds):
    found = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] not in kinds:
            raise Unreadable(f"{path}:{number}: unexpected line: {line}")
        found.append(words)
    if not found:
        raise Unreadable(f"{path} is empty")
    return found


def compare_ports(kind, ports, expected, faults):
    for name in sorted(set(expected) - set(ports)):
        faults.append(f"port {name} of the netlist is not a pin of the {kind}")
    for name in sorted(set(ports) - set(expected)):
        faults.append(f"pin {name} of the {kind} is not a port of the netlist")
    for name in sorted(set(ports) & set(expected)):
        if ports[name] != expected[name]:
            faults.append(f"pin {name} is {ports[name]} in the {kind} and {expected[name]} in the netlist")


# abstract

def lef_macro(path, top):
    """Size, pins {name: (direction, use, {(layer, rect)})} and obstructions {(layer, rect)} of one macro, in
    database units of 1/1000 um."""
    tokens = re.sub(r"#[^\n]*", "", Path(path).read_text()).replace(";", " ; ").split()
    units = 1000

    def number(text):
        return round(float(text) * units)

    index = 0
    macro = None
    while index < len(tokens):
        if tokens[index] == "DATABASE" and tokens[index + 1] == "MICRONS":
            units = int(float(tokens[index + 2]))
        if tokens[index] == "MACRO" and tokens[index + 1] == top:
            macro = index + 2
            break
        index += 1
    if macro is None:
        raise Unreadable(f"no macro {top} in {path}")

    size = None
    kind = None
    pins = {}
    obstructions = set()
    index = macro
    current = None
    layer = None
    section = None
    while index < len(tokens):
        word = tokens[index]
        if word == "END" and index + 1 < len(tokens) and tokens[index + 1] == top:
            break
        if section is None and word == "CLASS":
            kind = tokens[index + 1]
        elif section is None and word == "SIZE":
            size = (number(tokens[index + 1]), number(tokens[index + 3]))
        elif section is None and word == "PIN":
            current = tokens[index + 1]
            pins[current] = ["", "SIGNAL", set()]
            section = "pin"
            index += 2
            continue
        elif section == "pin" and word == "END" and tokens[index + 1] == current:
            section = None
            index += 2
            continue
        elif section == "pin" and word == "DIRECTION":
            pins[current][0] = tokens[index + 1]
        elif section == "pin" and word == "USE":
            pins[current][1] = tokens[index + 1]
        elif section is None and word == "OBS":
            section = "obs"
        elif section == "obs" and word == "END":
            section = None
        elif word == "LAYER" and section in ("pin", "obs"):
            layer = tokens[index + 1]
        elif word in ("POLYGON", "PATH") and section in ("pin", "obs"):
            raise Unreadable(f"{path}: {word} shapes are not read here")
        elif word == "RECT" and section in ("pin", "obs"):
            values = tokens[index + 1:index + 5]
            if values[0] == "MASK":
                values = tokens[index + 3:index + 7]
            x1, y1, x2, y2 = (number(value) for value in values)
            shape = (layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            (pins[current][2] if section == "pin" else obstructions).add(shape)
        index += 1
    if size is None:
        raise Unreadable(f"macro {top} in {path} has no SIZE")
    return kind, size, {name: tuple(value) for name, value in pins.items()}, obstructions


ORIENTS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
           "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
           "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


def def_pins(path):
    """Die area and pins {name: (direction, use, {(layer, rect)})} of a DEF, in its database units."""
    die = None
    units = None
    section = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise Unreadable(f"{path}: the die area is not a rectangle")
                die = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                       max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
            elif line.startswith("PINS "):
                section.append(line)
            elif section:
                if line.startswith("END PINS"):
                    break
                section.append(line)
    if die is None or units is None or not section:
        raise Unreadable(f"{path} has no die area, units or pins")

    pins = {}
    for entry in " ".join(section[1:]).split(";"):
        tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise Unreadable(f"{path}: unexpected pin entry: {entry[:80]}")
        name = tokens[1]
        direction = "INOUT"
        use = "SIGNAL"
        ports = []
        index = 2
        while index < len(tokens):
            word = tokens[index]
            if word == "DIRECTION":
                direction = tokens[index + 1]
            elif word == "USE":
                use = tokens[index + 1]
            elif word == "PORT" or (word == "LAYER" and not ports):
                ports.append([[], (0, 0), "N"])
                if word == "LAYER":
                    continue
            elif word == "LAYER":
                layer = tokens[index + 1]
                numbers = []
                index += 2
                while len(numbers) < 4:
                    if re.fullmatch(r"-?\d+", tokens[index]):
                        numbers.append(int(tokens[index]))
                    index += 1
                ports[-1][0].append((layer, numbers))
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                ports[-1][1] = (int(tokens[index + 2]), int(tokens[index + 3]))
                ports[-1][2] = tokens[index + 5]
            index += 1
        shapes = set()
        for rects, (x, y), orient in ports:
            turn = ORIENTS[orient]
            for layer, (x1, y1, x2, y2) in rects:
                (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
                shapes.add((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
        pins[name] = (direction, use, shapes)
    return die, units, pins


def sides(shapes, die):
    found = set()
    for layer, (x1, y1, x2, y2) in shapes:
        if x1 <= die[0]:
            found.add("west")
        if x2 >= die[2]:
            found.add("east")
        if y1 <= die[1]:
            found.add("south")
        if y2 >= die[3]:
            found.add("north")
    return found


def check_lef(args, expected):
    faults = []
    if args.pins:
        signals = {}
        for words in read_lines(args.pins, {"macro", "pin", "obstruction"}):
            if words[0] == "pin" and len(words) >= 4 and words[3] not in ("POWER", "GROUND"):
                signals[words[1]] = words[2].lower()
        compare_ports("abstract as OpenROAD reads it", signals, expected, faults)

    kind, size, pins, obstructions = lef_macro(args.lef, args.top)
    die, units, routed = def_pins(args.def_file)
    if units != 1000:
        raise Unreadable(f"{args.def_file} has {units} units to the micron, not 1000")
    if kind != "BLOCK":
        faults.append(f"macro {args.top} is of class {kind}, not BLOCK")
    if size != (die[2] - die[0], die[3] - die[1]):
        faults.append(f"size {size} differs from the die {die}")

    signals = {name: pin for name, pin in pins.items() if pin[1] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in pins.items() if pin[1] in ("POWER", "GROUND")}
    compare_ports("abstract", {name: pin[0].lower() for name, pin in signals.items()}, expected, faults)
    offset = lambda shapes: {(layer, (x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1]))
                             for layer, (x1, y1, x2, y2) in shapes}
    block = (0, 0, die[2] - die[0], die[3] - die[1])
    for name in sorted(set(routed) | set(pins)):
        if name not in pins:
            faults.append(f"pin {name} of the routed block is not in the abstract")
            continue
        if name not in routed:
            faults.append(f"pin {name} of the abstract is not in the routed block")
            continue
        direction, use, shapes = pins[name]
        routed_direction, routed_use, routed_shapes = routed[name]
        routed_shapes = offset(routed_shapes)
        if direction != routed_direction or use != routed_use:
            faults.append(f"pin {name} is {direction} {use} in the abstract and {routed_direction} {routed_use} "
                          f"in the routed block")
        layers = {layer for layer, rect in shapes}
        routed_layers = {layer for layer, rect in routed_shapes}
        if layers != routed_layers:
            faults.append(f"pin {name} lies on {' '.join(sorted(layers)) or 'no layer'} in the abstract and on "
                          f"{' '.join(sorted(routed_layers))} in the routed block")
        elif shapes != routed_shapes:
            faults.append(f"pin {name} has shapes that differ from the routed block: "
                          f"{sorted(shapes - routed_shapes)[:2]} in the abstract, "
                          f"{sorted(routed_shapes - shapes)[:2]} in the routed block (nm)")
        if use not in ("POWER", "GROUND"):
            side = sides(shapes, block)
            if len(side) != 1 or side != sides(routed_shapes, block):
                faults.append(f"pin {name} is on the {' and '.join(sorted(side)) or 'no'} edge in the abstract and "
                              f"on the {' and '.join(sorted(sides(routed_shapes, block))) or 'no'} edge in the "
                              f"routed block")

    for use in ("POWER", "GROUND"):
        if use not in {pin[1] for pin in supplies.values()}:
            faults.append(f"no {use.lower()} pin")
    for name, (direction, use, shapes) in sorted(supplies.items()):
        layers = sorted({layer for layer, rect in shapes})
        if layers != [args.supply_layer]:
            faults.append(f"supply pin {name} lies on {' '.join(layers) or 'no layer'}, not {args.supply_layer} alone")
    obstructed = sorted({layer for layer, rect in obstructions})
    for layer in args.obstructed:
        if (layer, block) not in obstructions:
            faults.append(f"{layer} is not obstructed over the whole block")
    for layer in args.free:
        used = [name for name, pin in pins.items() if layer in {shape[0] for shape in pin[2]}]
        if layer in obstructed or used:
            faults.append(f"{layer} is not free: {'obstructed' if layer in obstructed else ''} {' '.join(used[:5])}")

    by_side = {}
    for name, pin in signals.items():
        for side in sides(pin[2], block):
            by_side[side] = by_side.get(side, 0) + 1
    layers = sorted({layer for pin in signals.values() for layer, rect in pin[2]})
    summary = (f"{len(signals)} signal pins on {' '.join(layers)} ("
               f"{', '.join(f'{side} {count}' for side, count in sorted(by_side.items()))}) as in the routed block, "
               f"supply pins {' '.join(sorted(supplies)) or 'none'} on {args.supply_layer}, obstructions on "
               f"{' '.join(obstructed) or 'no layer'}, {' '.join(args.free)} free")
    return faults, summary


# timing view ports and arcs

def sdc_commands(path):
    text = Path(path).read_text().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def timed_ports(path):
    """Clock ports, ports with an input or output delay, and ports held constant, from a written SDC."""
    clocks, inputs, outputs, constants = set(), set(), set(), set()
    for command in sdc_commands(path):
        name = command.split()[0]
        if name not in TIMED_COMMANDS:
            continue
        ports = {port for braced, bare in SDC_PORT.findall(command) for port in (braced.split() if braced else [bare])}
        if not ports:
            # a virtual clock, or a constant on an inner pin
            if (name == "create_clock" and "get_pins" not in command) or name == "set_case_analysis":
                continue
            raise Unreadable(f"{path}: no port in: {command[:120]}")
        {"create_clock": clocks, "set_input_delay": inputs, "set_output_delay": outputs,
         "set_case_analysis": constants}[name].update(ports)
    if not clocks or not (inputs or outputs):
        raise Unreadable(f"{path} has no clock port or no port delay")
    return clocks, inputs, outputs, constants


def check_lib(args, expected):
    faults = []
    cells = []
    ports = {}
    clock_pins = set()
    arcs = {}
    for words in read_lines(args.ports, {"cell", "port", "arc", "unbound"}):
        if words[0] == "cell":
            cells.append(words[1])
        elif words[0] == "port":
            if len(words) != 4:
                raise Unreadable(f"port line: {' '.join(words)}")
            ports[words[1]] = words[2]
            if words[3] == "1":
                clock_pins.add(words[1])
        elif words[0] == "arc":
            if len(words) < 4:
                raise Unreadable(f"arc line: {' '.join(words)}")
            arcs.setdefault(words[2], []).append((words[1], " ".join(words[3:])))
    if len(cells) != 1 or not cells[0].endswith(f"/{args.top}"):
        raise Unreadable(f"not one cell {args.top}: {cells}")

    compare_ports("timing view", ports, expected, faults)
    clocks, inputs, outputs, constants = timed_ports(args.sdc)
    for name in sorted(clocks - clock_pins):
        faults.append(f"clock {name} is not a clock pin of the timing view")

    clocked = sorted((inputs | outputs) - clocks - constants)
    checked = 0
    for name in clocked:
        found = [(start, role) for start, role in arcs.get(name, []) if start in clock_pins]
        if name in inputs and not any(role in CHECK_ROLES for start, role in found):
            faults.append(f"input {name} has no setup, hold, recovery or removal arc from a clock")
        elif name in outputs and not any(role not in CHECK_ROLES for start, role in found):
            faults.append(f"output {name} has no delay arc from a clock")
        else:
            checked += 1
    untimed = sorted(set(expected) - inputs - outputs - clocks)
    summary = (f"{len(ports)} ports, clocks {' '.join(sorted(clocks))}, arcs at {checked} of {len(clocked)} clocked ports; "
               f"held constant: {' '.join(sorted(constants)) or 'none'}; without a port delay: {' '.join(untimed) or 'none'}")
    return faults, summary


# parasitics

def spef_nets(path):
    """{net: (total capacitance in pF, summed resistance in ohm)} and the units line of a SPEF."""
    names = {}
    nets = {}
    units = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*"):
                head = line.split(maxsplit=1)[0]
                if head in ("*C_UNIT", "*R_UNIT"):
                    value, unit = line.split()[1:3]
                    units[head] = f"{value} {unit}"
                    continue
                if head == "*NAME_MAP":
                    section = "map"
                    continue
                if head == "*D_NET":
                    fields = line.split()
                    current = names.get(fields[1], fields[1])
                    nets[current] = [float(fields[2]), 0.0]
                    section = None
                    continue
                if head == "*RES":
                    section = "res"
                    continue
                if head in ("*CAP", "*CONN", "*END", "*PORTS"):
                    section = None
                    continue
                if section == "map":
                    fields = line.split()
                    if len(fields) == 2:
                        names[fields[0]] = fields[1]
                        continue
                    section = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    nets[current][1] += float(fields[3])
    if not nets:
        raise Unreadable(f"{path} has no nets")
    return nets, units


def check_spef(args, expected):
    faults = []
    typical, typical_units = spef_nets(args.typical)
    parts = []
    for entry in args.corner:
        name, path, scale = entry.split(":")
        scale = float(scale)
        nets, units = spef_nets(path)
        if units != typical_units or units.get("*C_UNIT") != "1 PF":
            faults.append(f"{name}: units {units} differ from the typical {typical_units} or are not 1 PF")
        if set(nets) != set(typical):
            faults.append(f"{name}: {len(set(nets) ^ set(typical))} nets differ from the typical parasitics")
        worst_cap = (0.0, "")
        worst_res = (0.0, "")
        for net in sorted(set(nets) & set(typical)):
            cap, res = nets[net]
            nominal_cap, nominal_res = typical[net]
            cap_error = abs(cap - nominal_cap * scale) / max(nominal_cap * scale, 1e-6)
            res_error = abs(res - nominal_res) / max(nominal_res, 1e-3)
            worst_cap = max(worst_cap, (cap_error, net))
            worst_res = max(worst_res, (res_error, net))
        for what, (error, net) in (("capacitance", worst_cap), ("resistance", worst_res)):
            if error > args.tolerance:
                faults.append(f"{name}: the {what} of net {net} is {100 * error:.3f}% off "
                              f"{'the typical one times ' + str(scale) if what == 'capacitance' else 'the typical one'}")
        total = sum(cap for cap, res in nets.values())
        nominal = sum(cap for cap, res in typical.values())
        parts.append(f"{name} {total:.3f} pF ({total / nominal:.4f} of typical, worst net off by "
                     f"{100 * worst_cap[0]:.4f}%), resistance worst net off by {100 * worst_res[0]:.4f}%")
    summary = f"{len(typical)} nets, typical {sum(cap for cap, res in typical.values()):.3f} pF; " + "; ".join(parts)
    return faults, summary


# constraints

def comment_blocks(lines):
    """{command: comment lines right above it} for the exceptions among lines of an SDC."""
    found = {}
    comments = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("#"):
            comments.append(stripped)
            continue
        if stripped.split(maxsplit=1)[:1] and stripped.split(maxsplit=1)[0] in EXCEPTIONS:
            found[" ".join(stripped.split())] = tuple(comments)
        comments = []
    return found


def mode_lines(path, seen=()):
    """Lines of a mode's SDC with the files that it sources from its own folder."""
    path = Path(path).resolve()
    if path in seen:
        raise Unreadable(f"{path} sources itself")
    lines = []
    for line in path.read_text().splitlines():
        match = LOCAL_SOURCE.match(line.strip())
        lines += mode_lines(path.parent / match.group(1), seen + (path,)) if match else [line]
    return lines


def applied(path):
    """Commands of a written SDC, and the port delays without their values and reference pins."""
    others = []
    delays = []
    for command in sdc_commands(path):
        if command.startswith(("set_input_delay", "set_output_delay")):
            words = command.split()
            key = [words[0]] + words[2:]
            key = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", " ".join(key))
            delays.append(key)
        else:
            others.append(command)
    return sorted(others), sorted(delays)


def port_delays(path):
    """{key: [values]}: input arrivals by clock, edge, transition and side; slacks at inputs and outputs."""
    found = {}
    for words in read_lines(path, {"input", "input_slack", "output"}):
        if words[0] == "input" and len(words) == 7:
            found[tuple(words[:6])] = [float(words[6])]
        elif words[0] == "input_slack" and len(words) == 5:
            found[tuple(words[:2])] = [float(value) if value != "INF" else None for value in words[2:4]]
            found[("kind", words[1])] = words[4]
        elif words[0] == "output" and len(words) == 4:
            found[tuple(words[:2])] = [float(value) if value != "INF" else None for value in words[2:]]
        else:
            raise Unreadable(f"{path}: unexpected line: {' '.join(words)}")
    return found


def differences(reference, other, kinds):
    """Worst absolute difference for each kind of key, with the key, and the keys that only one side has."""
    worst = {}
    for key in sorted(set(reference) & set(other)):
        if key[0] not in kinds:
            continue
        for first, second in zip(reference[key], other[key]):
            if first is None or second is None:
                if first != second:
                    worst[key[0]] = (float("inf"), key)
                continue
            difference = second - first
            if abs(difference) >= abs(worst.get(key[0], (0.0, None))[0]):
                worst[key[0]] = (difference, key)
    missing = sorted(key for key in set(reference) ^ set(other) if key[0] in kinds)
    return worst, missing


def check_sdc(args, expected):
    faults = []
    text = Path(args.sdc).read_text()
    for match in OUTSIDE.finditer(text):
        line = text[text.rfind("\n", 0, match.start()) + 1:text.find("\n", match.start())]
        if not line.lstrip().startswith("#"):
            faults.append(f"needs what lies outside it: {line.strip()}")

    original = comment_blocks(mode_lines(args.mode))
    written = comment_blocks(text.splitlines())
    for command, comments in original.items():
        if command not in written:
            faults.append(f"exception left out: {command}")
        elif written[command] != comments or not comments:
            faults.append(f"exception without its reason: {command}")
    for command in sorted(set(written) - set(original)):
        faults.append(f"exception not in the mode's constraints: {command}")

    log = Path(args.log).read_text().splitlines()
    start = f"reading {args.sdc}"
    if start not in log or f"read {args.sdc}" not in log:
        raise Unreadable(f"{args.log} does not show the constraints read")
    for line in log[log.index(start) + 1:log.index(f"read {args.sdc}")]:
        faults.append(f"OpenSTA says: {line}")

    mode_commands, mode_delays = applied(args.mode_applied)
    handoff_commands, handoff_delays = applied(args.handoff_applied)
    for command in sorted(set(mode_commands) ^ set(handoff_commands)):
        side = "only with the mode's constraints" if command in mode_commands else "only in the hand-off SDC"
        faults.append(f"applied {side}: {command[:160]}")
    for delay in sorted(set(mode_delays) ^ set(handoff_delays)):
        side = "only with the mode's constraints" if delay in mode_delays else "only in the hand-off SDC"
        faults.append(f"port delay applied {side}: {delay[:160]}")

    mode = port_delays(args.mode_ports)
    handoff = port_delays(args.handoff_ports)
    worst, missing = differences(mode, handoff, {"input", "output"})
    for key in missing[:10]:
        faults.append(f"timed on one side only: {' '.join(key)}")
    for key in sorted(set(mode) & set(handoff)):
        if key[0] not in ("input", "output"):
            continue
        for side, first, second in zip(("max", "min"), mode[key], handoff[key]):
            if first is None or second is None or abs(second - first) > args.tolerance:
                what = f"arrival ({' '.join(key[2:])})" if key[0] == "input" else f"{side} slack"
                faults.append(f"port {key[1]}: {what} {second} with the hand-off SDC, {first} with the mode's constraints")
    inputs = worst.get("input", (0.0, ("", "")))
    outputs = worst.get("output", (0.0, ("", "")))
    summary = (f"nothing sourced, {len(original)} exceptions with their reasons, no warning, "
               f"{len(mode_commands)} other constraints and {len(mode_delays)} port delays applied alike; "
               f"worst port difference {1000 * inputs[0]:+.3f} ps at input {inputs[1][1]} and {1000 * outputs[0]:+.3f} ps "
               f"at output {outputs[1][1]} (tolerance {1000 * args.tolerance:.1f} ps)")
    return faults, summary


# timing model

def bounded_ports(path):
    """Ports that a set_max_delay or set_min_delay starts from, in a written or hand-off SDC."""
    found = set()
    for command in sdc_commands(path):
        if command.split()[0] in ("set_max_delay", "set_min_delay") and "-from" in command:
            source = command.split("-from", 1)[1].split(" -to", 1)[0]
            found |= {port for braced, bare in SDC_PORT.findall(source) for port in (braced.split() if braced else [bare])}
    return found


def constant_ports(path):
    """Ports that set_case_analysis holds, in a written or hand-off SDC."""
    return {port for command in sdc_commands(path) if command.split()[0] == "set_case_analysis"
            for braced, bare in SDC_PORT.findall(command) for port in (braced.split() if braced else [bare])}


def check_model(args, expected):
    """Setup slacks of inputs into latches that borrow time, and of inputs that a max delay bounds without
    the clock latency, are shown but not held to the tolerance: the model has a plain setup arc to the clock
    pin for both. Ports held constant are left out."""
    faults = []
    flat = port_delays(args.flat_ports)
    model = port_delays(args.model_ports)
    bounded = bounded_ports(args.sdc)
    constants = constant_ports(args.sdc)
    worst = {}
    shown = []
    compared = 0
    for key in sorted(set(flat) | set(model)):
        if key[0] not in ("input_slack", "output") or key[1] in constants:
            continue
        if key not in flat or key not in model:
            faults.append(f"port {key[1]} is timed {'flat only' if key in flat else 'in the model only'}")
            continue
        kind = "input" if key[0] == "input_slack" else "output"
        for side, first, second in zip(("setup", "hold"), flat[key], model[key]):
            if first is None and second is None:
                continue
            if first is None or second is None:
                faults.append(f"{kind} {key[1]}: {side} is timed {'flat' if second is None else 'in the model'} only")
                continue
            difference = second - first
            reason = ""
            if kind == "input" and side == "setup" and flat.get(("kind", key[1])) == "latch":
                reason = "latch"
            elif kind == "input" and side == "setup" and key[1] in bounded:
                reason = "max delay"
            if reason:
                shown.append(f"{key[1]} ({reason}) {1000 * difference:+.0f} ps")
                continue
            compared += 1
            label = f"{kind} {side}"
            if abs(difference) >= abs(worst.get(label, (0.0, ""))[0]):
                worst[label] = (difference, key[1])
            if abs(difference) > args.tolerance:
                faults.append(f"{kind} {key[1]}: {side} slack {second:.4f} ns with the model, {first:.4f} ns flat")
    summary = (f"{compared} port slacks compared (tolerance {1000 * args.tolerance:.0f} ps); worst model minus flat: " +
               ", ".join(f"{label} {1000 * difference:+.1f} ps at {name}"
                         for label, (difference, name) in sorted(worst.items())))
    if shown:
        summary += f"; setup not held: {', '.join(shown)}"
    if constants:
        summary += f"; held constant: {' '.join(sorted(constants))}"
    return faults, summary


def write_wrapper(args):
    declarations = module_declarations(args.netlist, args.top)
    lines = [f"module {args.wrapper_top} ({', '.join(name for direction, high, low, name in declarations)});"]
    for direction, high, low, name in declarations:
        lines.append(f"  {direction} {f'[{high}:{low}] ' if high else ''}{name};")
    lines.append(f"  {args.top} block ({', '.join(f'.{name}({name})' for direction, high, low, name in declarations)});")
    lines.append("endmodule")
    Path(args.out).write_text("\n".join(lines) + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("view", choices=["lef", "lib", "spef", "sdc", "model", "wrapper"])
    parser.add_argument("--netlist")
    parser.add_argument("--top", default="rp3mux")
    parser.add_argument("--name", help="the view's file, for the messages")
    parser.add_argument("--lef")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--pins")
    parser.add_argument("--supply-layer", default="TopMetal1")
    parser.add_argument("--obstructed", nargs="*", default=["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"])
    parser.add_argument("--free", nargs="*", default=["TopMetal2"])
    parser.add_argument("--ports")
    parser.add_argument("--sdc")
    parser.add_argument("--typical")
    parser.add_argument("--corner", action="append", default=[], help="NAME:SPEF:SCALE")
    parser.add_argument("--mode")
    parser.add_argument("--log")
    parser.add_argument("--mode-applied")
    parser.add_argument("--handoff-applied")
    parser.add_argument("--mode-ports")
    parser.add_argument("--handoff-ports")
    parser.add_argument("--flat-ports")
    parser.add_argument("--model-ports")
    parser.add_argument("--tolerance", type=float)
    parser.add_argument("--wrapper-top", default="rp3mux_chip")
    parser.add_argument("--out")
    args = parser.parse_args()
    needed = {"lef": ["netlist", "lef", "def_file"], "lib": ["netlist", "ports", "sdc"],
              "spef": ["typical", "corner", "tolerance"],
              "sdc": ["sdc", "mode", "log", "mode_applied", "handoff_applied", "mode_ports", "handoff_ports", "tolerance"],
              "model": ["flat_ports", "model_ports", "sdc", "tolerance"], "wrapper": ["netlist", "out"]}[args.view]
    if any(not getattr(args, name) for name in needed):
        parser.error(f"{args.view} needs --{' --'.join(name.replace('_', '-') for name in needed)}")

    source = args.name or args.view
    try:
        if args.view == "wrapper":
            return write_wrapper(args)
        expected = netlist_ports(args.netlist, args.top) if args.netlist else {}
        check = {"lef": check_lef, "lib": check_lib, "spef": check_spef, "sdc": check_sdc, "model": check_model}
        faults, summary = check[args.view](args, expected)
    except (OSError, ValueError, IndexError, KeyError, Unreadable) as error:
        print(f"FAIL {args.view} check of {source} cannot run: {error}")
        return 1

    for fault in faults:
        print(f"FAIL {fault}")
    ports = f"{len(expected)} netlist ports; " if expected else ""
    print(f"{'FAIL' if faults else 'PASS'} {args.view} check of {source}: {ports}{summary}; {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
