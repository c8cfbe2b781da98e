#!/usr/bin/env python3
"""Hold the block's abstract LEF and timing views to the ports of its final netlist.

lef: the pins that OpenROAD read from the abstract (handoff_lef_pins.tcl) are the netlist's ports with their
directions, each on a layer, and the supply pins lie on the supply layer alone, under obstructions.
lib: the ports that OpenSTA read from a timing view (handoff_lib_ports.tcl) are the netlist's ports with their
directions, the clocks are clock pins, and each port that the constraints as read (write_sdc) time against a
clock has a check arc (input) or a delay arc (output) from a clock pin.
Prints a FAIL line for each fault and exits 1 on any, or on anything it cannot read.
usage: check_handoff.py lef --netlist N.v --pins PINS.txt --supply-layer LAYER [--name VIEW]
       check_handoff.py lib --netlist N.v --ports PORTS.txt --sdc READ.sdc [--name VIEW]
"""
import argparse
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.MULTILINE)
SDC_PORT = re.compile(r"get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))")
CHECK_ROLES = {"setup", "hold", "recovery", "removal"}
TIMED_COMMANDS = ("create_clock", "set_input_delay", "set_output_delay", "set_case_analysis")


class Unreadable(Exception):
    pass


def netlist_ports(path, top):
    """{bit name: direction} of the top module's ports."""
    text = Path(path).read_text()
    match = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)^\s*endmodule", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise Unreadable(f"no module {top} in {path}")
    body = match.group(1)
    header = body.split(";", 1)[0].rsplit(")", 1)[0]
    listed = {name.strip() for name in header.split(",") if name.strip()}
    ports = {}
    declared = set()
    for direction, high, low, names in DECLARATION.findall(body):
        for name in (name.strip() for name in names.split(",")):
            declared.add(name)
            if high:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise Unreadable(f"module {top} in {path} declares no port")
    if listed != declared:
        raise Unreadable(f"module {top} lists ports that it does not declare: {' '.join(sorted(listed ^ declared))}")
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


def check_lef(args, expected):
    faults = []
    macros = []
    signals = {}
    supplies = {}
    obstructed = []
    pin_layers = set()
    for words in read_lines(args.pins, {"macro", "pin", "obstruction"}):
        if words[0] == "macro":
            macros.append(words[1:])
        elif words[0] == "obstruction":
            obstructed = words[1:]
        elif len(words) < 4:
            raise Unreadable(f"pin line without direction or use: {' '.join(words)}")
        else:
            name, direction, use, layers = words[1], words[2].lower(), words[3], words[4:]
            if not layers:
                faults.append(f"pin {name} has no shape")
            pin_layers.update(layers)
            if use in ("POWER", "GROUND"):
                supplies[name] = (use, layers)
            else:
                signals[name] = direction
    if len(macros) != 1 or macros[0][0] != args.top:
        raise Unreadable(f"not one macro {args.top}: {macros}")
    if macros[0][1:] != ["BLOCK"]:
        faults.append(f"macro {args.top} is of class {' '.join(macros[0][1:])}, not BLOCK")

    compare_ports("abstract", signals, expected, faults)
    for use in ("POWER", "GROUND"):
        if use not in {kind for kind, layers in supplies.values()}:
            faults.append(f"no {use.lower()} pin")
    for name, (use, layers) in sorted(supplies.items()):
        if layers != [args.supply_layer]:
            faults.append(f"supply pin {name} lies on {' '.join(layers) or 'no layer'}, not {args.supply_layer} alone")
    for layer in sorted(pin_layers - set(obstructed)):
        faults.append(f"no obstruction on {layer}, which holds pins")

    summary = (f"{len(signals)} signal pins, supply pins {' '.join(sorted(supplies)) or 'none'}, "
               f"obstructions on {' '.join(obstructed) or 'no layer'}")
    return faults, summary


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


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("view", choices=["lef", "lib"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="rp3mux")
    parser.add_argument("--pins")
    parser.add_argument("--supply-layer", default="TopMetal1")
    parser.add_argument("--ports")
    parser.add_argument("--sdc")
    parser.add_argument("--name", help="the view's file, for the messages")
    args = parser.parse_args()
    needed = {"lef": ["pins"], "lib": ["ports", "sdc"]}[args.view]
    if any(getattr(args, name) is None for name in needed):
        parser.error(f"{args.view} needs --{' --'.join(needed)}")

    source = args.name or (args.pins if args.view == "lef" else args.ports)
    try:
        expected = netlist_ports(args.netlist, args.top)
        faults, summary = (check_lef if args.view == "lef" else check_lib)(args, expected)
    except (OSError, Unreadable) as error:
        print(f"FAIL {args.view} check of {source} cannot run: {error}")
        return 1

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{'FAIL' if faults else 'PASS'} {args.view} check of {source}: {len(expected)} netlist ports; {summary}; "
          f"{len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
