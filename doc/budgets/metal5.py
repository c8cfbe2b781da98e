import math
import re

import kit
import area
import hold

# proposed Metal5 straps, over the macro rows only
STRAP_WIDTH_UM = 2.2
STRAP_PITCH_UM = 75.6

# share of the band's horizontal tracks taken by the band's own cells
LOCAL_SHARE = 0.5

# one write and one read per message, a message every 3.81 cycles
ACCESSES_PER_CYCLE = 2 / 3.81

BUSES = (
    ("loc_out data and valid, u_extract to the output register", 153, "north"),
    ("loc_in data and valid, skid register to both local queues", 153, "north"),
    ("downlink slice 0 write (header and tag)", 64, "band"),
    ("downlink slice 2 read", 64, "band"),
    ("uplink slice 0 write (header and tag)", 64, "band"),
    ("uplink slice 2 read", 64, "band"),
    ("configuration to the downlink map and scheduler", 75, "band"),
    ("incoming slot, frame boundary and comma lane", 23, "band"),
    ("BIST data, address and controls, per row", 2 * (64 + 9 + 3 * 3), "band"),
)


def tracks(height, pitch):
    return math.floor(height / pitch)


# tracks that one strap takes: its width, the wide-metal spacing on each side and a wire
def strap_tracks(pitch):
    layer = kit.layer("Metal5")
    spacing = kit.wide_spacing(layer, STRAP_WIDTH_UM, kit.macro_size(hold.WIDE)[0])
    return math.ceil((STRAP_WIDTH_UM + 2 * spacing + layer["width"]) / pitch - 1e-6)


# Metal3 and Metal5 in a placed region
def region_tracks(height):
    metal5 = kit.platform_tracks()["Metal5"][1]
    metal3 = kit.platform_tracks()["Metal3"][1]
    total = tracks(height, metal5) + tracks(height, metal3)
    return int(total * (1 - LOCAL_SHARE))


def straps_over(height):
    return 2 * math.ceil(height / STRAP_PITCH_UM)


# straps of one net that cross a supply pin's whole width, at the worst alignment
def straps_on_pins():
    pins = kit.macro_pins(hold.WIDE)
    rows = []
    for name in ("VDD!", "VDDARRAY!", "VSS!"):
        low = min(r[1] for r in pins[name]["rects"])
        high = max(r[3] for r in pins[name]["rects"])
        rows.append((name, low, high, math.floor((high - low - STRAP_WIDTH_UM) / STRAP_PITCH_UM)))
    return rows


# largest access energy at either corner, at the full message rate
def macro_current():
    rows = []
    for corner in kit.CORNERS:
        library = kit.sram_lib(hold.WIDE, corner)
        clock = kit.pin(kit.cell(library, hold.WIDE), "A_CLK")
        energy = max(float(group.complex["values"][0][0]) for power in clock.find("internal_power")
                     for group in power.groups if group.kind == "rise_power")
        voltage = float(library.attrs["nom_voltage"])
        rate = ACCESSES_PER_CYCLE / kit.limits()["period"] * 1e3
        rows.append((corner, energy, voltage, rate, energy * rate / voltage / 1e3))
    return rows


def strap_limit():
    with open(kit.tech_lef()) as handle:
        text = handle.read()
    body = re.search(r"\nLAYER Metal5\s*\n(.*?)\nEND Metal5", text, re.S).group(1)
    density = float(re.search(r"DCCURRENTDENSITY AVERAGE ([\d.]+)", body).group(1))
    return density * STRAP_WIDTH_UM


def supply():
    _, height = kit.macro_size(hold.WIDE)
    grids = {
        "technology LEF": kit.layer("Metal5")["pitch"],
        "platform track grid": kit.platform_tracks()["Metal5"][1],
    }
    rows = []
    for name, pitch in grids.items():
        total = tracks(height, pitch)
        lost = straps_over(height) * strap_tracks(pitch)
        rows.append((name, pitch, total, straps_over(height), lost, total - lost))
    return height, rows


def main():
    height, rows = supply()
    kit.table(
        f"Metal5 tracks over a macro row ({height} um)",
        ["grid", "pitch um", "tracks", "straps", "tracks under straps", "free tracks"],
        rows,
    )
    kit.table(
        "Straps of one net across a macro's Metal4 supply pins, worst alignment",
        ["pin", "from um", "to um", "straps"],
        straps_on_pins(),
    )
    currents = macro_current()
    vdd_straps = straps_on_pins()[0][3]
    kit.table(
        f"Supply current of one {hold.WIDE.split('_')[3]} macro (estimate)",
        ["corner", "access energy pJ", "supply V", "accesses per us", "current mA"],
        currents,
    )
    worst = max(row[-1] for row in currents)
    print(f"{worst / vdd_straps:.2f} mA per VDD strap at most, against {strap_limit():.2f} mA "
          f"for a {STRAP_WIDTH_UM} um Metal5 strap")
    print()
    free = rows[-1][-1]
    figures = area.outline()
    band = figures["height"] - area.NORTH_STRIP_UM - area.SOUTH_STRIP_UM - 2 * height
    band_free = region_tracks(band)
    strip_free = region_tracks(area.NORTH_STRIP_UM)
    north = sum(n for _, n, where in BUSES if where == "north")
    middle = sum(n for _, n, where in BUSES if where == "band")
    kit.table(
        "East-west buses across the full width",
        ["bus", "nets", "route"],
        [(name, nets, {"north": "uplink row, north strip", "band": "central band"}[where])
         for name, nets, where in BUSES],
    )
    kit.table(
        "Demand against free tracks on the platform's grid",
        ["region", "nets", "free tracks", "use"],
        [("uplink row, Metal5 only", north, free, f"{north / free:.0%}"),
         ("uplink row and north strip", north, free + strip_free, f"{north / (free + strip_free):.0%}"),
         ("central band, Metal3 and Metal5", middle, band_free, f"{middle / band_free:.0%}"),
         ("downlink row, Metal5 only", 0, free, "0%")],
    )


if __name__ == "__main__":
    main()
