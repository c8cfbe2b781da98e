import kit
import area

EDGES = {
    "west": [
        ("up_rx_data, up_rx_k, up_rx_valid", 64 + 8 + 1),
        ("up_tx_data, up_tx_k, up_tx_valid", 64 + 8 + 1),
        ("clk", 1),
    ],
    "east": [
        ("dn_rx_data, dn_rx_k, dn_rx_valid", 64 + 8 + 1),
        ("dn_rx_clk, dn_rx_rst_n", 2),
        ("dn_tx_data, dn_tx_k, dn_tx_valid", 64 + 8 + 1),
    ],
    "north": [
        ("loc_out_data, loc_out_valid, loc_out_ready", 152 + 1 + 1),
        ("loc_in_data, loc_in_valid, loc_in_ready", 152 + 1 + 1),
    ],
    "south": [
        ("dft_scan_en, dft_test_mode, dft_scan_in, dft_scan_out", 1 + 1 + 8 + 8),
        ("bist_start, bist_done, bist_fail", 1 + 1 + 8),
        ("frm_sync, frm_rx", 2),
        ("cfg_node_addr", 13),
        ("rst_n", 1),
    ],
}


def main():
    figures = area.outline()
    vertical = kit.platform_setting("IO_PLACER_V")
    horizontal = kit.platform_setting("IO_PLACER_H")
    tracks = kit.platform_tracks()
    kit.table(
        "Signal pins by edge",
        ["edge", "ports", "pins"],
        [(edge, name, count) for edge, ports in EDGES.items() for name, count in ports]
        + [("all", "", sum(c for ports in EDGES.values() for _, c in ports))],
    )
    rows = []
    for edge, ports in EDGES.items():
        pins = sum(count for _, count in ports)
        if edge in ("north", "south"):
            length, layer_name, grid = figures["die_width"], vertical, tracks[vertical][0]
        else:
            length, layer_name, grid = figures["die_height"], horizontal, tracks[horizontal][1]
        pitch = kit.layer(layer_name)["pitch"]
        rows.append((edge, pins, length, layer_name, pitch, int(length / pitch), f"{pins * pitch / length:.1%}",
                     grid, f"{pins * grid / length:.1%}", length / pins))
    kit.table(
        "Pins against edge length",
        ["edge", "pins", "edge um", "layer", "LEF pitch", "slots", "share", "platform grid", "share",
         "mean spacing um"],
        rows,
    )


if __name__ == "__main__":
    main()
