import re

import kit
import area

LENGTH_UM = 2700.0
REPEATERS = ("sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16")
FLOP = "sg13g2_sdfrbpq_1"
LAUNCH_WIRE_UM = 20.0


# both neighbours at minimum spacing, from the platform's extraction rules
def dense_bus_capacitance():
    path = kit.kit_file(kit.PLATFORM, "rcx_patterns.rules")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\nMetal 5 OVER 4\s*\nDIST count \d+ width [\d.]+\s*\n([^\n]+)", text)
    if not match:
        raise SystemExit(f"no Metal 5 OVER 4 table in {path}")
    _, coupling, fringe, _ = (float(x) for x in match.group(1).split())
    return (2 * coupling + fringe) * 1e3


# the macros' input slew limit, the tightest in the design, held on every long net
def max_slew():
    macro = "RM_IHPSG13_1P_512x64_c2_bm_bist"
    library = kit.sram_lib(macro, "slow")
    return float(kit.pin(kit.cell(library, macro), "A_DIN").attrs["max_transition"].strip('"'))


def rc_sets():
    platform = kit.platform_rc()
    lef_r, lef_c = kit.lef_wire_rc("Metal5")
    nominal_r, nominal_c = platform["Metal5"]
    return [
        ("Metal5, platform RC", nominal_r, nominal_c),
        ("Metal5, technology LEF", lef_r, lef_c),
        ("Metal5, dense bus", max(nominal_r, lef_r), dense_bus_capacitance()),
    ]


def crossing(resistance, capacitance, max_segment=None, length=LENGTH_UM):
    library = kit.stdcell_lib("slow")
    limits = kit.limits()
    first_cap = min(kit.capacitance(library, name, "A") for name in REPEATERS)
    first_cap += kit.platform_rc()["signal"][1] * LAUNCH_WIRE_UM / 1000
    clock_slew = kit.clock_level(library)[1]
    launch, launch_slew = kit.delay(library, FLOP, "CLK", "Q", clock_slew, first_cap)
    wire, cell_name, count, spacing, end_slew = kit.repeated_wire(
        library, length, resistance, capacitance, REPEATERS, slew=launch_slew,
        end_cap=kit.capacitance(library, FLOP, "D"), max_segment=max_segment, max_slew=max_slew())
    setup = kit.constraint(library, FLOP, "D", "CLK", "setup_rising", end_slew, clock_slew)
    # launch and capture this far apart share little of the clock tree, so all of the insertion is derated
    clock_derate = 2 * kit.OCV * max(kit.INSERTION_NS)
    slack = (limits["period"] - limits["setup_uncertainty"] - (launch + wire) * (1 + kit.OCV)
             - setup - clock_derate)
    return {
        "launch": launch, "wire": wire, "cell": cell_name, "count": count, "spacing": spacing,
        "setup": setup, "clock_derate": clock_derate, "slack": slack,
    }


def main():
    channel_pitch = kit.macro_size("RM_IHPSG13_1P_512x64_c2_bm_bist")[0] + area.CHANNEL_UM
    rows = []
    for name, resistance, capacitance in rc_sets():
        for label, limit in (("", None), (f", spacing at most {channel_pitch:.0f} um", channel_pitch)):
            result = crossing(resistance, capacitance, limit)
            rows.append((name + label, resistance, capacitance, result["cell"], result["count"],
                         result["spacing"], result["wire"], result["wire"] / LENGTH_UM * 1000,
                         result["slack"]))
    kit.table(
        f"A {LENGTH_UM / 1000:.1f} mm east-west net at slow, flop to flop (estimate)",
        ["wire", "r ohm/um", "c fF/um", "buffer", "buffers", "spacing um", "wire ns", "ns/mm", "slack ns"],
        rows,
    )
    worst = crossing(*rc_sets()[2][1:], channel_pitch)
    kit.table(
        f"Dense bus with spacing at most {channel_pitch:.0f} um (ns, estimate)",
        ["item", "ns"],
        [("launch clock-to-Q", worst["launch"]),
         ("repeated wire", worst["wire"]),
         (f"{kit.OCV:.0%} derate on the data path", (worst["launch"] + worst["wire"]) * kit.OCV),
         ("setup", worst["setup"]),
         ("uncertainty", kit.limits()["setup_uncertainty"]),
         (f"clock derate, {max(kit.INSERTION_NS)} ns insertion not shared", worst["clock_derate"]),
         ("period", kit.limits()["period"]),
         ("slack", worst["slack"])],
    )


if __name__ == "__main__":
    main()
