import bisect
import math
import os
import re
import sys
import tomllib


def _root(name):
    value = os.environ.get(name)
    if not value:
        sys.exit(f"{name} is not set")
    return value


PDK = os.path.join(_root("PDK_ROOT"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(_root("FLOW_HOME"), "platforms", "ihp-sg13g2")

CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# the sign-off derate, early and late, on cells and nets
OCV = 0.05

# clock insertion at slow, assumed until the tree is built
INSERTION_NS = (1.0, 1.5)


def limits():
    path = os.path.join(REPOSITORY, "signoff", "rp3mux.limits.toml")
    if not os.path.isfile(path):
        sys.exit(f"missing {path}")
    with open(path, "rb") as handle:
        spec = tomllib.load(handle)
    clock = next(c for c in spec["timing"]["clock"] if "func" in c["modes"])
    ports = {}
    for entry in spec["timing"]["port"]:
        for name in entry["name"]:
            ports.setdefault(name, {}).update(entry)
    return {
        "period": clock["period_ns"],
        "hold_uncertainty": clock["uncertainty_ns"][0],
        "setup_uncertainty": clock["uncertainty_ns"][1],
        "ports": ports,
    }


def kit_file(*parts):
    path = os.path.join(*parts)
    if not os.path.isfile(path):
        sys.exit(f"missing kit file {path}")
    return path


# liberty reader

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def find(self, kind, name=None):
        return [g for g in self.groups
                if g.kind == kind and (name is None or (g.args and g.args[0] == name))]

    def one(self, kind, name=None):
        found = self.find(kind, name)
        if len(found) != 1:
            sys.exit(f"expected one {kind} {name or ''} in {self.kind} {self.args}, found {len(found)}")
        return found[0]


_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|\n|[^\s(){}:;,"]+')


def _tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    return _TOKEN.findall(text)


def _unquote(token):
    return token[1:-1] if token.startswith('"') else token


def _parse_body(tokens, pos, group):
    while pos < len(tokens):
        token = tokens[pos]
        if token in ("\n", ";"):
            pos += 1
            continue
        if token == "}":
            return pos + 1
        name = token
        pos += 1
        while tokens[pos] == "\n":
            pos += 1
        if tokens[pos] == ":":
            pos += 1
            value = []
            while tokens[pos] not in (";", "\n", "}"):
                value.append(_unquote(tokens[pos]))
                pos += 1
            group.attrs[name] = " ".join(value)
            continue
        if tokens[pos] != "(":
            raise ValueError(f"liberty: unexpected {tokens[pos]!r} after {name!r}")
        pos += 1
        args = []
        while tokens[pos] != ")":
            if tokens[pos] not in (",", "\n"):
                args.append(_unquote(tokens[pos]))
            pos += 1
        pos += 1
        look = pos
        while look < len(tokens) and tokens[look] == "\n":
            look += 1
        if look < len(tokens) and tokens[look] == "{":
            child = Group(name, args)
            group.groups.append(child)
            pos = _parse_body(tokens, look + 1, child)
        else:
            group.complex.setdefault(name, []).append(args)
    return pos


_LIBRARIES = {}


def liberty(path):
    if path not in _LIBRARIES:
        with open(kit_file(path)) as handle:
            tokens = _tokens(handle.read())
        top = Group("file", [])
        _parse_body(tokens, 0, top)
        _LIBRARIES[path] = top.one("library")
    return _LIBRARIES[path]


def stdcell_lib(corner):
    name = f"sg13g2_stdcell_{CORNERS[corner][0]}.lib"
    return liberty(os.path.join(PDK, "sg13g2_stdcell", "lib", name))


def sram_lib(macro, corner):
    name = f"{macro}_{CORNERS[corner][1]}.lib"
    return liberty(os.path.join(PDK, "sg13g2_sram", "lib", name))


def cell(lib, name):
    return lib.one("cell", name)


def pin(cell_group, name):
    for kind in ("pin", "bus"):
        for group in cell_group.groups:
            if group.kind == kind and group.args[0] == name:
                return group
    sys.exit(f"no pin {name} on {cell_group.args[0]}")


def arcs(pin_group, related, timing_type=None):
    found = []
    for timing in pin_group.find("timing"):
        if timing.attrs.get("related_pin", "").strip() != related:
            continue
        if timing_type and timing.attrs.get("timing_type", "").strip('" ') != timing_type:
            continue
        found.append(timing)
    if not found:
        sys.exit(f"no {timing_type or 'timing'} arc {related} -> {pin_group.args[0]}")
    return found


# lookup tables

def _numbers(args):
    return [float(x) for arg in args for x in arg.replace(",", " ").split()]


class Table:
    def __init__(self, group, library):
        template = group.args[0] if group.args else "scalar"
        axes = []
        names = []
        if template != "scalar":
            spec = library.one("lu_table_template", template)
            for index in ("index_1", "index_2"):
                if index in group.complex:
                    axes.append(_numbers(group.complex[index][0]))
                elif index in spec.complex:
                    axes.append(_numbers(spec.complex[index][0]))
                else:
                    continue
                names.append(spec.attrs["variable_" + index[-1]].strip())
        self.axes = axes
        self.names = names
        flat = _numbers(group.complex["values"][0] if len(group.complex["values"]) == 1
                        else [a for v in group.complex["values"] for a in v])
        if len(axes) == 2:
            width = len(axes[1])
            self.values = [flat[i:i + width] for i in range(0, len(flat), width)]
        else:
            self.values = flat

    def __call__(self, **point):
        if not self.axes:
            return self.values[0]
        coords = []
        for name in self.names:
            key = {
                "input_net_transition": "slew",
                "related_pin_transition": "clock_slew",
                "constrained_pin_transition": "slew",
                "total_output_net_capacitance": "load",
            }[name]
            coords.append(point[key])
        if len(self.axes) == 1:
            return _interpolate(self.axes[0], self.values, coords[0])
        rows = [_interpolate(self.axes[1], row, coords[1]) for row in self.values]
        return _interpolate(self.axes[0], rows, coords[0])


def _interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    i = min(max(bisect.bisect_left(axis, x) - 1, 0), len(axis) - 2)
    x0, x1 = axis[i], axis[i + 1]
    return values[i] + (values[i + 1] - values[i]) * (x - x0) / (x1 - x0)


def tables(library, timing, kinds):
    return [Table(g, library) for g in timing.groups if g.kind in kinds]


# worst (or best) of rise and fall
def delay(library, cell_name, in_pin, out_pin, slew, load, worst=max):
    group = cell(library, cell_name)
    timing = arcs(pin(group, out_pin), in_pin)
    delays = [t(slew=slew, load=load) for a in timing for t in tables(library, a, ("cell_rise", "cell_fall"))]
    slews = [t(slew=slew, load=load) for a in timing
             for t in tables(library, a, ("rise_transition", "fall_transition"))]
    return worst(delays), worst(slews)


def constraint(library, cell_name, data_pin, clock_pin, kind, slew, clock_slew):
    group = cell(library, cell_name)
    timing = arcs(pin(group, data_pin), clock_pin, kind)
    values = [t(slew=slew, clock_slew=clock_slew) for a in timing
              for t in tables(library, a, ("rise_constraint", "fall_constraint"))]
    return max(values)


def capacitance(library, cell_name, pin_name):
    return float(pin(cell(library, cell_name), pin_name).attrs["capacitance"])


def area(library, cell_name):
    return float(cell(library, cell_name).attrs["area"])


# lef readers

def tech_lef():
    return kit_file(PDK, "sg13g2_stdcell", "lef", "sg13g2_tech.lef")


def layer(name):
    with open(tech_lef()) as handle:
        text = handle.read()
    match = re.search(rf"\nLAYER {name}\s*\n(.*?)\nEND {name}", text, re.S)
    if not match:
        sys.exit(f"no layer {name} in the technology LEF")
    body = match.group(1)

    def number(key):
        found = re.search(rf"^\s*{key}\s+([-\d.Ee+]+)", body, re.M)
        if not found:
            sys.exit(f"no {key} on layer {name}")
        return float(found.group(1))

    return {
        "direction": re.search(r"DIRECTION\s+(\w+)", body).group(1),
        "pitch": number("PITCH"),
        "width": number("WIDTH"),
        "rpersq": number("RESISTANCE RPERSQ"),
        "cpersq": number("CAPACITANCE\\s+CPERSQDIST"),
        "edge": number("EDGECAPACITANCE"),
        "spacing_table": _spacing_table(body),
    }


def _spacing_table(body):
    match = re.search(r"PARALLELRUNLENGTH([^;]*);", body)
    if not match:
        return None
    lines = match.group(1).split("WIDTH")
    lengths = [float(x) for x in lines[0].split()]
    rows = []
    for line in lines[1:]:
        numbers = [float(x) for x in line.split()]
        rows.append((numbers[0], numbers[1:]))
    return lengths, rows


def wide_spacing(layer_info, width, run_length):
    lengths, rows = layer_info["spacing_table"]
    column = max(i for i, length in enumerate(lengths) if run_length > length or i == 0)
    row = max(i for i, (w, _) in enumerate(rows) if width > w or i == 0)
    return rows[row][1][column]


def macro_size(macro):
    path = kit_file(PDK, "sg13g2_sram", "lef", macro + ".lef")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    return float(match.group(1)), float(match.group(2))


def macro_pins(macro):
    path = kit_file(PDK, "sg13g2_sram", "lef", macro + ".lef")
    with open(path) as handle:
        text = handle.read()
    pins = {}
    for match in re.finditer(r"\n\s*PIN (\S+)(.*?)\n\s*END \1", text, re.S):
        body = match.group(2)
        pins[match.group(1)] = {
            "use": re.search(r"USE (\w+)", body).group(1),
            "layers": sorted(set(re.findall(r"LAYER (\w+)", body))),
            "rects": [tuple(map(float, r)) for r in
                      re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)],
        }
    return pins


def site():
    path = kit_file(PDK, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"SITE\s+CoreSite.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    return float(match.group(1)), float(match.group(2))


# flow platform

# ohm/um and fF/um
def platform_rc():
    path = kit_file(PLATFORM, "setRC.tcl")
    layers = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["set_wire_rc"]:
                name, options = words[1].lstrip("-"), words[2:]
            elif words[:2] == ["set_layer_rc", "-layer"]:
                name, options = words[2], words[3:]
            else:
                continue
            values = dict(zip(options[::2], options[1::2]))
            layers[name] = (float(values["-resistance"]) * 1e3, float(values["-capacitance"]) * 1e3)
    if "Metal5" not in layers:
        sys.exit(f"no Metal5 RC in {path}")
    return layers


def platform_tracks():
    path = kit_file(PLATFORM, "make_tracks.tcl")
    tracks = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["make_tracks"]:
                options = dict(zip(words[2::2], words[3::2]))
                tracks[words[1]] = (float(options["-x_pitch"]), float(options["-y_pitch"]))
    return tracks


def platform_setting(name):
    path = kit_file(PLATFORM, "config.mk")
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"\s*export\s+{name}\s*\??=\s*(\S.*)", line)
            if match:
                return match.group(1).strip()
    sys.exit(f"no {name} in {path}")


def lef_wire_rc(name, width=None):
    info = layer(name)
    width = width or info["width"]
    resistance = info["rpersq"] / width
    capacitance = (info["cpersq"] * width + 2 * info["edge"]) * 1e3
    return resistance, capacitance


# wires and repeaters

# driver from Liberty at the whole load, wire by Elmore
def wire_stage(library, cell_name, length, r_per_um, c_per_um, slew, next_cap, in_pin="A", out_pin="X"):
    wire_r = r_per_um * length / 1000.0
    wire_c = c_per_um * length / 1000.0
    driver, driver_slew = delay(library, cell_name, in_pin, out_pin, slew, wire_c + next_cap)
    elmore = wire_r * (0.5 * wire_c + next_cap)
    wire = wire_r * (0.38 * wire_c + 0.69 * next_cap)
    return driver + wire, math.hypot(driver_slew, 2.2 * elmore)


def repeated_wire(library, length, r_per_um, c_per_um, cells, slew=0.1, end_cap=0.003,
                  max_segment=None, max_slew=None):
    """Fastest chain of equal repeaters over a wire; returns delay, cell, count, spacing, end slew."""
    best = None
    for cell_name in cells:
        cin = capacitance(library, cell_name, "A")
        max_load = float(pin(cell(library, cell_name), "X").attrs["max_capacitance"])
        for count in range(1, 41):
            spacing = length / count
            if max_segment and spacing > max_segment:
                continue
            if c_per_um * spacing / 1000.0 + cin > max_load:
                continue
            stage_slew = slew
            total = 0.0
            worst_slew = 0.0
            for index in range(count):
                load = cin if index < count - 1 else end_cap
                stage, stage_slew = wire_stage(library, cell_name, spacing, r_per_um, c_per_um,
                                               stage_slew, load)
                total += stage
                worst_slew = max(worst_slew, stage_slew)
            if max_slew and worst_slew > max_slew:
                continue
            if best is None or total < best[0]:
                best = (total, cell_name, count, spacing, stage_slew)
    if best is None:
        sys.exit(f"no repeater chain meets the limits over {length} um")
    return best


# stages: label, cell, input pin, output pin, pin load (pF), wire (um)
def chain(library, stages, slew, wire_rc="signal"):
    resistance, per_um = platform_rc()[wire_rc]
    rows = []
    for label, cell_name, in_pin, out_pin, pin_load, length in stages:
        stage, slew = wire_stage(library, cell_name, length, resistance, per_um, slew, pin_load, in_pin, out_pin)
        rows.append((label, cell_name, length, stage))
    return rows, sum(r[3] for r in rows), slew


# one clock tree level: a buf_8 driving the Liberty fanout limit of buf_8 inputs and a short clock net
def clock_level(library, length=100.0):
    fanout = int(float(library.attrs["default_max_fanout"]))
    resistance, per_um = platform_rc()["clock"]
    load = fanout * capacitance(library, "sg13g2_buf_8", "A")
    slew = 0.1
    for _ in range(4):
        level, slew = wire_stage(library, "sg13g2_buf_8", length, resistance, per_um, slew, load)
    return level, slew, fanout


# output

def table(title, header, rows):
    cells = [[str(x) for x in header]] + [[_fmt(x) for x in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "   " + "  ".join("=" * w for w in widths)
    print(f".. table:: {title}")
    print()
    print(rule)
    print("   " + "  ".join(c.ljust(w) for c, w in zip(cells[0], widths)).rstrip())
    print(rule)
    for row in cells[1:]:
        print("   " + "  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    print(rule)
    print()


def _fmt(value):
    if isinstance(value, float):
        if abs(value) >= 1000:
            return f"{value:,.0f}"
        if abs(value) >= 10:
            return f"{value:.2f}"
        return f"{value:.3f}"
    if isinstance(value, int):
        return f"{value:,}"
    return str(value)


def ceil_to(value, step):
    return math.ceil(value / step - 1e-9) * step
