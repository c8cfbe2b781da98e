import math

import kit
import area

FLOP = "sg13g2_sdfrbpq_1"
PORT_BUFFER = "sg13g2_buf_4"
REPEATERS = ("sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16")

# pin to port register, and port register to pin
PORT_WIRE_UM = 50.0

EDGES = (
    ("west and east", "up_*"),
    ("north", "loc_*"),
    ("south", "dft_*"),
)

READY_FLOPS = 152 + 1


# the outside driver's delay beyond its unloaded delay, which the input delay already holds
def driver_delay(library, driver, load, slew=0.1):
    loaded, out_slew = kit.delay(library, driver, "A", "X", slew, load)
    unloaded, _ = kit.delay(library, driver, "A", "X", slew, 0.001)
    return loaded - unloaded, out_slew


def input_path(library, budget, clock_slew):
    _, capacitance = kit.platform_rc()["signal"]
    external, slew = driver_delay(library, budget["driver"], kit.capacitance(library, PORT_BUFFER, "A")
                                  + capacitance * 0.02)
    _, total, slew = kit.chain(library, [
        ("port buffer", PORT_BUFFER, "A", "X", kit.capacitance(library, FLOP, "D"), PORT_WIRE_UM)], slew)
    setup = kit.constraint(library, FLOP, "D", "CLK", "setup_rising", slew, clock_slew)
    return external + total, setup


def output_path(library, budget, clock_slew):
    rows, _, _ = kit.chain(library, [
        ("port register", FLOP, "CLK", "Q", kit.capacitance(library, PORT_BUFFER, "A"), 10.0),
        ("port buffer", PORT_BUFFER, "A", "X", budget["load_ff"] / 1000, PORT_WIRE_UM),
    ], clock_slew)
    return rows[0][3], rows[1][3]


def ready_paths(library, clock_slew, level):
    limits = kit.limits()
    budget = limits["ports"]["*"]
    resistance, capacitance = kit.platform_rc()["signal"]
    fanout = int(float(library.attrs["default_max_fanout"]))
    half_width = area.outline()["die_width"] / 2
    external, slew = driver_delay(library, budget["driver"], kit.capacitance(library, PORT_BUFFER, "A"))
    port, slew = kit.delay(library, PORT_BUFFER, "A", "X", slew, kit.capacitance(library, "sg13g2_buf_8", "A"))
    trunk, _, _, _, slew = kit.repeated_wire(library, half_width, resistance, capacitance, REPEATERS, slew=slew,
                                             end_cap=kit.capacitance(library, "sg13g2_buf_4", "A"))
    leaves = math.ceil(READY_FLOPS / fanout)
    leaf_span = 2 * half_width / leaves

    _, gate_total, gate_slew = kit.chain(library, [
        ("leaf", "sg13g2_buf_4", "A", "X", kit.capacitance(library, "sg13g2_or2_1", "A"), leaf_span / 2),
        ("load condition", "sg13g2_or2_1", "A", "X", kit.capacitance(library, "sg13g2_or2_1", "A"), 5.0),
        ("scan enable", "sg13g2_or2_1", "A", "X", kit.capacitance(library, "sg13g2_dllrq_1", "D"), 5.0),
    ], slew)
    latch_setup = kit.constraint(library, "sg13g2_dllrq_1", "D", "GATE_N", "setup_rising", gate_slew, clock_slew)

    _, mux_total, mux_slew = kit.chain(library, [
        ("leaf", "sg13g2_buf_4", "A", "X", fanout * kit.capacitance(library, "sg13g2_mux2_1", "S"), leaf_span),
        ("enable multiplexer", "sg13g2_mux2_1", "S", "X", kit.capacitance(library, FLOP, "D"), 5.0),
    ], slew)
    flop_setup = kit.constraint(library, FLOP, "D", "CLK", "setup_rising", mux_slew, clock_slew)

    available = limits["period"] - limits["ports"]["loc_*"]["input_ns"][1] - limits["setup_uncertainty"]
    common = external + port + trunk
    derate = kit.OCV * max(kit.INSERTION_NS)
    return available, [
        (f"{leaves} clock gates, one per {fanout} flops", common, gate_total, latch_setup, level, derate,
         available - (common + gate_total) * (1 + kit.OCV) - latch_setup - level - derate),
        (f"{READY_FLOPS} enable multiplexers, {leaves} leaf buffers", common, mux_total, flop_setup, 0.0, derate,
         available - (common + mux_total) * (1 + kit.OCV) - flop_setup - derate),
    ], half_width


def main():
    limits = kit.limits()
    library = kit.stdcell_lib("slow")
    level, clock_slew, _ = kit.clock_level(library)
    budget = limits["ports"]["*"]
    rows = []
    for label, key in EDGES:
        delays = limits["ports"][key]
        inside_in, setup = input_path(library, budget, clock_slew)
        clock_to_q, out_buffer = output_path(library, budget, clock_slew)
        for insertion in kit.INSERTION_NS:
            derate = kit.OCV * insertion
            in_slack = (limits["period"] - delays["input_ns"][1] - limits["setup_uncertainty"]
                        - inside_in * (1 + kit.OCV) - setup - derate)
            out_slack = (limits["period"] - delays["output_ns"][1] - limits["setup_uncertainty"]
                         - (clock_to_q + out_buffer) * (1 + kit.OCV) - derate)
            rows.append((label, delays["input_ns"][1], insertion, inside_in, setup, in_slack, clock_to_q,
                         out_buffer, out_slack))
    kit.table(
        "Port paths at slow from the mean clock arrival (ns, estimate)",
        ["edge", "budget", "insertion", "input path", "setup", "input slack", "clock-to-Q", "output buffer",
         "output slack"],
        rows,
    )
    available, ready, half_width = ready_paths(library, clock_slew, level)
    kit.table(
        "loc_out_ready to the output register's load enable (ns, estimate)",
        ["structure", "port and trunk", "leaf and logic", "setup", "gate clock early", "clock derate", "slack"],
        ready,
    )
    print(f"{available:.3f} ns after the input delay and uncertainty, trunk {half_width:.0f} um each way")


if __name__ == "__main__":
    main()
