import kit
import area
import hold

FLOP = "sg13g2_sdfrbpq_1"
CAPTURE_WIRE_UM = 20.0
OFFSETS_NS = (0.0, 0.5, 0.75, 1.0)
CLOCK_REPEATERS = ("sg13g2_buf_8", "sg13g2_buf_16")


def read_path(macro, offset=0.0):
    limits = kit.limits()
    cells = kit.stdcell_lib("slow")
    library = kit.sram_lib(macro, "slow")
    level, clock_slew, _ = kit.clock_level(cells)
    resistance, capacitance = kit.platform_rc()["signal"]
    load = kit.capacitance(cells, FLOP, "D") + capacitance * CAPTURE_WIRE_UM / 1000
    access, out_slew = kit.delay(library, macro, "A_CLK", "A_DOUT", clock_slew, load)
    wire = resistance * CAPTURE_WIRE_UM / 1000 * (0.38 * capacitance * CAPTURE_WIRE_UM / 1000
                                                 + kit.capacitance(cells, FLOP, "D"))
    setup = kit.constraint(cells, FLOP, "D", "CLK", "setup_rising", out_slew, clock_slew)
    derate = (access + wire) * kit.OCV
    clock_derate = kit.OCV * (2 * level + offset)
    slack = limits["period"] - limits["setup_uncertainty"] - access - wire - derate - setup - clock_derate + offset
    return {
        "access": access, "wire": wire, "derate": derate, "setup": setup,
        "clock_derate": clock_derate, "slack": slack, "load": load, "clock_slew": clock_slew,
    }


def input_budget(macro, pin_name, offset):
    limits = kit.limits()
    cells = kit.stdcell_lib("slow")
    library = kit.sram_lib(macro, "slow")
    level, clock_slew, _ = kit.clock_level(cells)
    _, capacitance = kit.platform_rc()["signal"]
    load = kit.capacitance(library, macro, pin_name) + capacitance * CAPTURE_WIRE_UM / 1000
    launch, slew = kit.delay(cells, FLOP, "CLK", "Q", clock_slew, load)
    setup = kit.constraint(library, macro, pin_name, "A_CLK", "setup_rising", slew, clock_slew)
    clock_derate = kit.OCV * (2 * level + offset)
    return ((limits["period"] - limits["setup_uncertainty"] - offset - setup - clock_derate) / (1 + kit.OCV)
            - launch)


# clock enters the west edge at mid-height
def farthest_clock_pin():
    figures = area.outline()
    wide_width, macro_height = kit.macro_size(hold.WIDE)
    pins = kit.macro_pins(hold.WIDE)
    clock_x = sum(r[0] + r[2] for r in pins["A_CLK"]["rects"]) / (2 * len(pins["A_CLK"]["rects"]))
    row_start = (figures["width"] - (3 * wide_width + 2 * area.CHANNEL_UM)) / 2
    x = row_start + 2 * (wide_width + area.CHANNEL_UM) + clock_x
    south_row_pins = area.SOUTH_STRIP_UM + macro_height
    y = abs(figures["height"] / 2 - south_row_pins)
    return figures["margin"] + x + y


def spine(wire_rc="clock"):
    cells = kit.stdcell_lib("slow")
    resistance, capacitance = kit.platform_rc()[wire_rc]
    length = farthest_clock_pin()
    wire = kit.repeated_wire(cells, length, resistance, capacitance, CLOCK_REPEATERS)
    level = kit.clock_level(cells)[0]
    return length, wire[0] + level


def main():
    rows = []
    for macro in (hold.WIDE, hold.NARROW):
        path = read_path(macro)
        rows.append((macro.split("_")[3], path["load"] * 1000, path["access"], path["wire"], path["derate"],
                     path["setup"], path["clock_derate"], kit.limits()["setup_uncertainty"], path["slack"]))
    kit.table(
        "Macro read path at slow, zero offset (ns, estimate)",
        ["macro", "load fF", "clock to A_DOUT", "wire", "derate 5%", "setup", "clock derate", "uncertainty",
         "slack"],
        rows,
    )

    length, floor = spine()
    trunk = spine("Metal5")[1]
    rows = []
    for offset in OFFSETS_NS:
        read = min(read_path(m, offset)["slack"] for m in (hold.WIDE, hold.NARROW))
        data = input_budget(hold.WIDE, "A_DIN", offset)
        address = input_budget(hold.WIDE, "A_ADDR", offset)
        control = input_budget(hold.WIDE, "A_MEN", offset)
        credit = hold.effective_offset(offset, hold.shortfalls()[1], "slow")
        rows.append((offset, read, data, address, control, credit, floor + offset, trunk + offset))
    kit.table(
        "Early macro clock at slow (ns, estimate)",
        ["offset", "read slack", "left before A_DIN", "left before A_ADDR", "left before A_MEN",
         "hold credit", "insertion, clock wire", "insertion, Metal5 trunk"],
        rows,
    )
    print(f"farthest macro clock pin {length:.0f} um from the clock port; its insertion is at least "
          f"{floor:.2f} ns at slow on the platform's clock wire, {trunk:.2f} ns on a Metal5 trunk")


if __name__ == "__main__":
    main()
