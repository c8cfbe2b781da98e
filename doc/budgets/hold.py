import math

import kit

WIDE = "RM_IHPSG13_1P_512x64_c2_bm_bist"
NARROW = "RM_IHPSG13_1P_512x32_c2_bm_bist"
FLOP = "sg13g2_sdfrbpq_1"
DELAY_CELL = "sg13g2_dlygate4sd3_1"

# staging flops sit under the macro pins
PIN_WIRE_UM = 20.0
ABUTTED_WIRE_UM = 5.0

# early macro clock at slow
OFFSETS_NS = (0.5, 0.75, 1.0)
PLANNED_OFFSET_NS = 0.5

GROUPS = (
    ("A_DIN", "data"),
    ("A_ADDR", "address"),
    ("A_MEN", "control"),
    ("A_WEN", "control"),
    ("A_REN", "control"),
)

# macro count and functional pins per group; BIST data and address are one net per bit for all macros
MACROS = {WIDE: 6, NARROW: 2}
BITS = {WIDE: 64, NARROW: 32}


def corner_data(corner):
    cells = kit.stdcell_lib(corner)
    level, clock_slew, _ = kit.clock_level(cells)
    _, capacitance = kit.platform_rc()["signal"]
    load = kit.capacitance(kit.sram_lib(WIDE, corner), WIDE, "A_DIN") + capacitance * PIN_WIRE_UM / 1000
    clock_to_q, data_slew = kit.delay(cells, FLOP, "CLK", "Q", clock_slew, load, min)
    delay_cell, _ = kit.delay(cells, DELAY_CELL, "A", "X", data_slew, load, min)
    return {
        "level": level,
        "clock_slew": clock_slew,
        "data_slew": data_slew,
        "clock_to_q": clock_to_q,
        "delay_cell": delay_cell,
    }


def shortfalls():
    limits = kit.limits()
    data = {corner: corner_data(corner) for corner in kit.CORNERS}
    rows = []
    for macro in MACROS:
        for pin_name, kind in GROUPS:
            entry = {"macro": macro, "pin": pin_name, "kind": kind}
            for corner, info in data.items():
                library = kit.sram_lib(macro, corner)
                functional = kit.constraint(library, macro, pin_name, "A_CLK", "hold_rising",
                                            info["data_slew"], info["clock_slew"])
                bist = kit.constraint(library, macro, pin_name.replace("A_", "A_BIST_"), "A_BIST_CLK",
                                      "hold_rising", info["data_slew"], info["clock_slew"])
                arrival = info["clock_to_q"] * (1 - kit.OCV)
                entry[corner] = {
                    "hold": max(functional, bist),
                    "shortfall": max(functional, bist) + limits["hold_uncertainty"] - arrival,
                }
            rows.append(entry)
    return rows, data


# offset at a corner: the slow offset scaled by clock level delay, less the derate on the branches
def effective_offset(offset_slow, data, corner):
    level = data[corner]["level"]
    offset = offset_slow * level / data["slow"]["level"]
    return offset * (1 - kit.OCV) - kit.OCV * 2 * level


def pins_per_group(macro, kind):
    return {"data": BITS[macro], "address": 9, "control": 1}[kind]


def delay_cells(offset_slow):
    rows, data = shortfalls()
    total = 0
    detail = []
    for row in rows:
        per_pin = 0
        for corner in kit.CORNERS:
            left = row[corner]["shortfall"] - effective_offset(offset_slow, data, corner)
            if left > 0:
                per_pin = max(per_pin, math.ceil(left / (data[corner]["delay_cell"] * (1 - kit.OCV))))
        functional = MACROS[row["macro"]] * pins_per_group(row["macro"], row["kind"])
        if row["kind"] == "control":
            bist = MACROS[row["macro"]]
        elif row["macro"] == WIDE:
            bist = pins_per_group(row["macro"], row["kind"])
        else:
            bist = 0
        detail.append((row, per_pin, functional, bist))
        total += per_pin * (functional + bist)
    area = total * kit.area(kit.stdcell_lib("slow"), DELAY_CELL)
    return total, area, detail


# skew that abutted flops take at fast
def flop_to_flop():
    limits = kit.limits()
    library = kit.stdcell_lib("fast")
    info = corner_data("fast")
    rows = []
    for pin_name, label in (("D", "functional"), ("SCD", "scan shift")):
        load = kit.capacitance(library, FLOP, pin_name) + kit.platform_rc()["signal"][1] * ABUTTED_WIRE_UM / 1000
        clock_to_q, slew = kit.delay(library, FLOP, "CLK", "Q", info["clock_slew"], load, min)
        hold_time = kit.constraint(library, FLOP, pin_name, "CLK", "hold_rising", slew, info["clock_slew"])
        rows.append((label, pin_name, clock_to_q, hold_time,
                     clock_to_q * (1 - kit.OCV) - hold_time - limits["hold_uncertainty"]))
    return rows


def main():
    rows, data = shortfalls()
    kit.table(
        "Flop and delay cell at the macro pins (ns, estimate)",
        ["corner", "clock slew", "data slew", "flop clock-to-Q (min)", "delay cell (min)", "clock level"],
        [(corner, info["clock_slew"], info["data_slew"], info["clock_to_q"], info["delay_cell"], info["level"])
         for corner, info in data.items()],
    )
    kit.table(
        "Macro input hold at zero skew (ns, estimate)",
        ["macro", "pin", "hold slow", "hold fast", "shortfall slow", "shortfall fast"],
        [(row["macro"].split("_")[3], row["pin"], row["slow"]["hold"], row["fast"]["hold"],
          row["slow"]["shortfall"], row["fast"]["shortfall"]) for row in rows],
    )
    sweep = []
    for offset in OFFSETS_NS:
        cells, area, _ = delay_cells(offset)
        sweep.append((offset, effective_offset(offset, data, "slow"), effective_offset(offset, data, "fast"),
                      cells, area))
    kit.table(
        "Early macro clock against delay cells (estimate)",
        ["offset at slow", "credit slow", "credit fast", "delay cells", "area um2"],
        sweep,
    )
    cells, area, detail = delay_cells(PLANNED_OFFSET_NS)
    kit.table(
        f"Delay cells at an offset of {PLANNED_OFFSET_NS} ns (estimate)",
        ["macro", "pin", "left slow", "left fast", "cells per net", "functional nets", "BIST nets", "cells"],
        [(row["macro"].split("_")[3], row["pin"],
          row["slow"]["shortfall"] - effective_offset(PLANNED_OFFSET_NS, data, "slow"),
          row["fast"]["shortfall"] - effective_offset(PLANNED_OFFSET_NS, data, "fast"),
          per_pin, functional, bist, per_pin * (functional + bist))
         for row, per_pin, functional, bist in detail] + [("total", "", "", "", "", "", "", cells)],
    )
    kit.table(
        "Flop to flop hold at fast, abutted (ns, estimate)",
        ["path", "pin", "clock-to-Q (min)", "hold", "skew taken"],
        flop_to_flop(),
    )


if __name__ == "__main__":
    main()
