import math

import kit
import hold

CELLS = 32000
FLOPS = 8000
FLOP = "sg13g2_sdfrbpq_1"
UTILIZATION = 0.52
ASPECT = 2.4

# logic mix, percent of the non-flop cells
LOGIC_MIX = {
    "sg13g2_inv_1": 10,
    "sg13g2_buf_2": 10,
    "sg13g2_nand2_1": 14,
    "sg13g2_nor2_1": 10,
    "sg13g2_and2_1": 5,
    "sg13g2_or2_1": 3,
    "sg13g2_nand3_1": 2,
    "sg13g2_nor3_1": 2,
    "sg13g2_a21oi_1": 10,
    "sg13g2_o21ai_1": 10,
    "sg13g2_a22oi_1": 6,
    "sg13g2_mux2_1": 14,
    "sg13g2_xor2_1": 2,
    "sg13g2_xnor2_1": 2,
}

MACROS = {hold.WIDE: 6, hold.NARROW: 2}

# floorplan bands, north to south
NORTH_STRIP_UM = 120.0
SOUTH_STRIP_UM = 80.0
CHANNEL_UM = 100.0


def logic_cell_area():
    library = kit.stdcell_lib("slow")
    weight = sum(LOGIC_MIX.values())
    return sum(kit.area(library, name) * share for name, share in LOGIC_MIX.items()) / weight


def clock_tree():
    library = kit.stdcell_lib("slow")
    fanout = int(float(library.attrs["default_max_fanout"]))
    sinks = FLOPS + 2 * sum(MACROS.values())
    leaves = math.ceil(sinks / fanout)
    upper = 0
    level = leaves
    while level > 1:
        level = math.ceil(level / fanout)
        upper += level
    buffers = {"sg13g2_buf_4": leaves, "sg13g2_buf_8": upper}
    return buffers, sum(kit.area(library, name) * count for name, count in buffers.items())


def budget():
    library = kit.stdcell_lib("slow")
    macro_area = {name: math.prod(kit.macro_size(name)) for name in MACROS}
    flop_area = kit.area(library, FLOP)
    logic_area = logic_cell_area()
    clock_buffers, clock_area = clock_tree()
    delay_cells, delay_area = hold.delay_cells(hold.PLANNED_OFFSET_NS)[:2]
    rows = []
    for name, count in MACROS.items():
        width, height = kit.macro_size(name)
        rows.append((name, count, f"{width} x {height}", count * macro_area[name]))
    macros_total = sum(r[3] for r in rows)
    logic = CELLS - FLOPS
    cell_rows = [
        (f"{FLOP} (scan flops)", FLOPS, f"{flop_area}", FLOPS * flop_area),
        ("logic, mean of the mix", logic, f"{logic_area:.3f}", logic * logic_area),
        ("clock tree buffers", sum(clock_buffers.values()), "buf_4, buf_8", clock_area),
        (f"{hold.DELAY_CELL} (macro hold)", delay_cells, f"{kit.area(library, hold.DELAY_CELL)}", delay_area),
    ]
    cells_total = sum(r[3] for r in cell_rows)
    return {
        "macro_rows": rows,
        "macros": macros_total,
        "cell_rows": cell_rows,
        "cells": cells_total,
        "cell_count": sum(r[1] for r in cell_rows),
    }


def outline():
    figures = budget()
    site_width, row_height = kit.site()
    core_area = (figures["macros"] + figures["cells"]) / UTILIZATION
    width = kit.ceil_to(math.sqrt(core_area * ASPECT), site_width)
    height = kit.ceil_to(core_area / width, row_height)
    margin = float(kit.platform_setting("CORE_MARGIN"))
    figures.update(
        core_needed=core_area,
        width=width,
        height=height,
        rows=round(height / row_height),
        margin=margin,
        die_width=width + 2 * margin,
        die_height=height + 2 * margin,
    )
    figures["utilization"] = (figures["macros"] + figures["cells"]) / (width * height)
    return figures


def main():
    figures = outline()
    library = kit.stdcell_lib("slow")
    weight = sum(LOGIC_MIX.values())
    kit.table(
        "Logic cell mix",
        ["cell", "share %", "area um2"],
        [(name, f"{100 * share / weight:.0f}", kit.area(library, name)) for name, share in LOGIC_MIX.items()]
        + [("mean", "", logic_cell_area())],
    )
    kit.table(
        "Area",
        ["item", "count", "each (um or um2)", "area um2"],
        figures["macro_rows"]
        + [("macros", "", "", figures["macros"])]
        + figures["cell_rows"]
        + [("standard cells", figures["cell_count"], "", figures["cells"]),
           ("cells and macros", "", "", figures["macros"] + figures["cells"]),
           (f"core at {UTILIZATION:.0%}", "", "", figures["core_needed"])],
    )
    wide_width, macro_height = kit.macro_size(hold.WIDE)
    narrow_width, _ = kit.macro_size(hold.NARROW)
    row_length = 3 * wide_width + 2 * CHANNEL_UM
    band = figures["height"] - NORTH_STRIP_UM - SOUTH_STRIP_UM - 2 * macro_height
    free = figures["width"] * figures["height"] - figures["macros"]
    kit.table(
        "Outline",
        ["item", "value"],
        [
            ("core (width x height, um)", f"{figures['width']:.2f} x {figures['height']:.2f}"),
            ("core area (mm2)", f"{figures['width'] * figures['height'] / 1e6:.3f}"),
            ("rows of 3.78 um", figures["rows"]),
            ("utilization (cells and macros)", f"{figures['utilization']:.1%}"),
            ("core margin (um)", figures["margin"]),
            ("die (width x height, um)", f"{figures['die_width']:.2f} x {figures['die_height']:.2f}"),
            (f"macro row with {CHANNEL_UM:.0f} um channels (um)", f"{row_length:.2f}"),
            ("row ends left, both together (um)", f"{figures['width'] - row_length:.2f}"),
            ("central band height (um)", f"{band:.2f}"),
            ("band left beside the two maps (um)", f"{figures['width'] - 2 * narrow_width:.2f}"),
            ("standard-cell density outside macros", f"{figures['cells'] / free:.1%}"),
            ("core added per 1,000 cells moved from logic to flops (mm2)",
             f"{1000 * (kit.area(library, FLOP) - logic_cell_area()) / UTILIZATION / 1e6:.3f}"),
        ],
    )


if __name__ == "__main__":
    main()
