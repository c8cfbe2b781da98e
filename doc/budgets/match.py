import math

import kit

ENTRIES = (16, 32, 48)
ADDRESS_BITS = 13
FLOP = "sg13g2_sdfrbpq_1"
ROOT = "sg13g2_buf_8"
LEAF = "sg13g2_buf_4"

# the table's flops and compare logic are placed together at this density
TABLE_DENSITY = 0.6

# per entry: address and mask flops, then one xor and one and per bit, nor4 per nibble, and4 per entry
ENTRY_CELLS = {
    FLOP: 2 * ADDRESS_BITS,
    "sg13g2_xor2_1": ADDRESS_BITS,
    "sg13g2_and2_1": ADDRESS_BITS,
    "sg13g2_nor4_1": math.ceil(ADDRESS_BITS / 4),
    "sg13g2_and4_1": 1,
}
OR_GATES = {4: "sg13g2_or4_1", 3: "sg13g2_or3_1", 2: "sg13g2_or2_1"}


def entry_area(library):
    return sum(kit.area(library, name) * count for name, count in ENTRY_CELLS.items()) / TABLE_DENSITY


# fan-in of each level of the reduction to one hit
def or_tree(entries):
    levels = []
    left = entries
    while left > 1:
        groups = math.ceil(left / 4)
        levels.append(math.ceil(left / groups))
        left = groups
    return levels


def match_path(entries):
    library = kit.stdcell_lib("slow")
    limits = kit.limits()
    level, clock_slew, fanout = kit.clock_level(library)
    cap = lambda name, pin_name="A": kit.capacitance(library, name, pin_name)
    region = entries * entry_area(library)
    leaves = math.ceil(entries / fanout)
    per_leaf = math.ceil(entries / leaves)
    trunk = math.sqrt(leaves * region)
    branch = math.sqrt(per_leaf * region / leaves)
    entry_span = math.sqrt(entry_area(library))

    stages = [
        ("header register", FLOP, "CLK", "Q", cap(ROOT), 20.0),
        (f"fanout root, {leaves} leaves", ROOT, "A", "X", leaves * cap(LEAF), trunk),
        (f"fanout leaf, {per_leaf} entries", LEAF, "A", "X", per_leaf * cap("sg13g2_xor2_1"), branch),
        ("bit compare", "sg13g2_xor2_1", "A", "X", cap("sg13g2_and2_1"), 5.0),
        ("mask", "sg13g2_and2_1", "A", "X", cap("sg13g2_nor4_1"), 5.0),
        ("nibble match", "sg13g2_nor4_1", "A", "Y", cap("sg13g2_and4_1"), entry_span / 2),
    ]
    levels = or_tree(entries)
    covered = 1
    driver = ("entry match", "sg13g2_and4_1", "A", "X")
    for fanin in levels:
        gate = OR_GATES[fanin]
        stages.append(driver + (cap(gate), 0.5 * math.sqrt(covered * fanin * entry_area(library))))
        covered *= fanin
        driver = (f"hit, {covered} entries", gate, "A", "X")
    stages.append(driver + (cap("sg13g2_a21oi_1", "A1"), 10.0))
    stages.append(("decision", "sg13g2_a21oi_1", "A1", "Y", cap(FLOP, "D"), 10.0))

    rows, total, slew = kit.chain(library, stages, clock_slew)
    setup = kit.constraint(library, FLOP, "D", "CLK", "setup_rising", slew, clock_slew)
    clock_derate = kit.OCV * 2 * level
    slack = limits["period"] - limits["setup_uncertainty"] - total * (1 + kit.OCV) - setup - clock_derate
    return {
        "rows": rows, "total": total, "setup": setup, "slack": slack, "depth": len(stages) - 1,
        "region": region, "levels": levels, "clock_derate": clock_derate,
    }


def main():
    summary = []
    for entries in ENTRIES:
        path = match_path(entries)
        summary.append((entries, path["region"], "x".join(str(f) for f in path["levels"]), path["depth"],
                        path["total"], path["total"] * kit.OCV, path["setup"], path["slack"]))
    kit.table(
        "Address match at slow, header register to decision register (estimate)",
        ["entries", "table area um2", "OR tree fan-in", "depth", "path ns", "derate ns", "setup ns",
         "slack ns"],
        summary,
    )
    path = match_path(ENTRIES[-1])
    kit.table(
        f"Stages of the {ENTRIES[-1]}-entry match (estimate)",
        ["stage", "cell", "wire um", "ns"],
        path["rows"],
    )


if __name__ == "__main__":
    main()
