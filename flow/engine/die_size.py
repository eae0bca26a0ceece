#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# die_size.py : engine die, bands and macro slots from the views
# ----------------------------------------------------------------------------
import argparse
import math
import re
import sys

ROW = 0.270
SITE = 0.054
TILES = 8
COLUMNS = 4

# Grids that keep pins on their tracks. A tile's south and north pins (M3,
# M5) need x on 0.144, and sites 0.054. Its west pins are on M6, which an R0
# tile keeps on track with y on 0.192. A mirrored tile keeps them on track
# with its top edge half an M6 track off that grid. The SRAMs' M4 pins need
# y on 0.048.
TILE_X_STEP = 0.432
TILE_Y_STEP = 0.192
MIRROR_STEP = 0.064
MACRO_Y_STEP = 0.048

# ----------------------------------------------------------------------------
# Regions of the top's cells
# ----------------------------------------------------------------------------
# Registers keep their RTL names, so each is given to the place that its
# module's data flow asks for. Unnamed logic is shared out in proportion.
WEST_MODULES = ("u_apb_regs", "u_phase_ctrl", "u_residual_sum", "u_bist_ctrl",
                "u_command_cdc", "u_status_cdc", "u_core_reset_sync", "u_apb_reset_sync",
                "u_apb_reset_to_core", "u_core_reset_to_apb", "u_apb_reset_return",
                "u_core_reset_return", "u_core_busy_to_apb")
CHANNEL_REGISTERS = ("band_start_q", "band_op_q", "band_init_rank_q", "band_teleport_q",
                     "band_damping_q", "band_done_q", "band_residual_q")


def region_of(name):
    name = name.replace("\\", "")
    if name.startswith(WEST_MODULES):
        return "west"
    if name.startswith(CHANNEL_REGISTERS):
        return "channel"
    rules = [
        (r"^u_xbar\.g_(?:source|destination)\[(\d)\]", lambda m: int(m[1]) // COLUMNS),
        (r"^u_mem(\d)\.", lambda m: int(m[1]) // COLUMNS),
        (r"^u_(?:edge|result)_port\d", lambda m: 0),
        (r"^u_(?:edge|result)_north\d", lambda m: 1),
        (r"^u_xbar\.g_band\[(\d)\]", lambda m: int(m[1])),
        (r"^band_\w+_q\[(\d)\]\[", lambda m: int(m[1])),
        (r"^(?:tile_rst_n_q|band_\w+_q)\[(\d+)\]", lambda m: int(m[1]) // COLUMNS if int(m[1]) < TILES else 0),
        (r"^edge_open_q", lambda m: 0),
    ]
    for pattern, band in rules:
        match = re.match(pattern, name)
        if match:
            return ("south", "north")[band(match)]
    return None


# An SRAM's signal pins are M4 squares on its pin edge, one on every M4
# track, and the router leaves each on M4 to a via on the first M3 track
# outside the edge. With that track within a fifth of a pitch of the edge,
# all 688 faults of one detailed route lay at such pin edges, and none at
# edges with the track a quarter to three quarters of a pitch away. A slot's
# origin is on the M3 grid, so each macro moves by a site, away from its
# neighbour, where its edge's phase falls outside that range.
M3_OFFSET = 0.009
M3_PITCH = 0.036


def on_track(x, width, mirrored):
    edge = x + width if mirrored else x
    phase = ((edge - M3_OFFSET) / M3_PITCH) % 1.0
    if 0.25 - 1e-6 <= phase <= 0.75 + 1e-6:
        return x
    return x + SITE if mirrored else x - SITE


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*set\s+(engine_\w+)\s+(\S+)", line)
        if match:
            value = match.group(2)
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    return settings


def up(value, step):
    return step * math.ceil(value / step - 1e-9)


def down(value, step):
    return step * math.floor(value / step + 1e-9)


def near(value, step):
    return step * round(value / step)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--cells", required=True, help="lines of 'instance area area_after_scan'")
    parser.add_argument("--tile", required=True, nargs=2, type=float, metavar=("W", "H"))
    parser.add_argument("--rank", required=True, nargs=2, type=float, metavar=("W", "H"))
    parser.add_argument("--sum", required=True, nargs=2, type=float, metavar=("W", "H"))
    parser.add_argument("--tile-pins", required=True, nargs="+", help="GROUP:XMIN:XMAX in the tile")
    parser.add_argument("--macro-inputs", required=True, nargs=2, type=int, metavar=("RANK", "SUM"))
    parser.add_argument("--buffer-area", required=True, type=float)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    s = read_settings(args.settings)
    channel = s["engine_channel"]
    margin_x = near(s["engine_core_margin"], SITE)
    margin_y = near(s["engine_core_margin"], ROW)
    tile_w, tile_h = args.tile
    rank_w, rank_h = args.rank
    sum_w, sum_h = args.sum
    pins = {}
    for item in args.tile_pins:
        group, low, high = item.split(":")
        pins[group] = (float(low), float(high))
    for group in ("rank", "sum0", "sum1"):
        if group not in pins:
            sys.exit(f"die_size.py: no pins of group {group} on the tile")

    # ------------------------------------------------------------------------
    # Cell area by region
    # ------------------------------------------------------------------------
    area = {"west": 0.0, "south": 0.0, "north": 0.0, "channel": 0.0, None: 0.0}
    scanned = {"west": 0.0, "south": 0.0, "north": 0.0, "channel": 0.0, None: 0.0}
    for line in open(args.cells):
        name, cell_area, scan_area = line.split()
        region = region_of(name)
        area[region] += float(cell_area)
        scanned[region] += float(scan_area)
    named = sum(area[r] for r in ("west", "south", "north", "channel"))
    spread = (scanned[None]) / named
    growth = 1 + s["engine_repair_growth"]
    need = {r: scanned[r] * (1 + spread) * growth for r in ("west", "south", "north")}

    # Hold buffers at the macro inputs, about five an input, in each slot
    hold = args.buffer_area * s["engine_hold_buffers"]
    hold_rank = hold * args.macro_inputs[0]
    hold_sum = hold * args.macro_inputs[1]
    for band in ("south", "north"):
        need[band] += COLUMNS * (hold_rank + 2 * hold_sum)

    # ------------------------------------------------------------------------
    # Slot: macros and corridors under the tile's bank pins
    # ------------------------------------------------------------------------
    # The rank bank (MY) and sum bank 0 (R0) face one corridor, centred below
    # the gap between their pin groups on the tile. Sum bank 1 (MY) stands
    # back to back with sum bank 0 and faces a second corridor to its east,
    # below its own pins and beside the update port.
    use = s["engine_corridor_use"]
    corridor_a = max(s["engine_corridor_min"], (hold_rank + hold_sum) / use / rank_h)
    corridor_b = max(s["engine_corridor_min"], hold_sum / use / sum_h)
    corridor_a = up(corridor_a + 2 * s["engine_macro_halo_x"], SITE)
    corridor_b = up(corridor_b + 2 * s["engine_macro_halo_x"], SITE)
    centre_a = (pins["rank"][1] + pins["sum0"][0]) / 2
    rank_x = on_track(near(centre_a - corridor_a / 2 - rank_w, SITE), rank_w, True)
    sum0_x = on_track(near(centre_a + corridor_a / 2, SITE), sum_w, False)
    sum1_x = on_track(sum0_x + sum_w, sum_w, True)
    corridor_b_x = sum1_x + sum_w
    pitch = down(tile_w + channel, TILE_X_STEP)
    queue_width = pitch - (corridor_b_x + corridor_b)
    if rank_x < 0 or queue_width <= 0:
        sys.exit(f"die_size.py: the macros do not fit the slot ({rank_x:.2f} to {corridor_b_x + corridor_b:.2f} of {pitch:.2f})")

    # ------------------------------------------------------------------------
    # Bands
    # ------------------------------------------------------------------------
    # A band is as tall as the rank macro and the gap to the tile, or taller
    # where its cells need more than the room left beside the macros.
    # The channels between the row's tiles open onto the band and take its
    # cells too.
    band_width = COLUMNS * pitch
    macro_area = COLUMNS * (rank_w * rank_h + 2 * sum_w * sum_h)
    channel_area = (COLUMNS - 1) * (pitch - tile_w) * tile_h
    band_macro = up(rank_h + s["engine_macro_gap"], TILE_Y_STEP)
    band = {}
    for name in ("south", "north"):
        by_area = (need[name] / s["engine_top_use"] + macro_area - channel_area) / band_width
        band[name] = max(band_macro, up(by_area, TILE_Y_STEP))

    # ------------------------------------------------------------------------
    # Die
    # ------------------------------------------------------------------------
    # The channel between the rows is the largest that keeps the mirrored
    # row's pins on track.
    south_y = up(margin_y + band["south"], TILE_Y_STEP)
    band["south"] = south_y - margin_y
    north_y = down(south_y + tile_h + channel - MIRROR_STEP / 2 + tile_h, MIRROR_STEP) + MIRROR_STEP / 2 - tile_h
    row_channel = north_y - south_y - tile_h
    core_top = up(north_y + tile_h + band["north"] - margin_y, 8 * ROW) + margin_y
    core_h = core_top - margin_y
    band["north"] = core_top - north_y - tile_h

    by_area = need["west"] / s["engine_top_use"] / core_h
    west = max(channel, up(by_area, SITE))
    left = up(margin_x + west, TILE_X_STEP)
    west = left - margin_x
    core_w = up(west + band_width, SITE)
    die_w = core_w + 2 * margin_x
    die_h = core_h + 2 * margin_y
    free = (core_w * core_h - TILES * tile_w * tile_h - 2 * macro_area)
    total_need = sum(need.values())

    # ------------------------------------------------------------------------
    # Derivation
    # ------------------------------------------------------------------------
    print("die_size: derivation (um, um2)")
    rows = [
        ("tile", f"{tile_w:.3f} x {tile_h:.3f}", "tile abstract"),
        ("channel", f"{channel:.3f}", "largest allowed between tiles"),
        ("slot pitch", f"{pitch:.3f}", f"tile width + channel, on the {TILE_X_STEP} grid"),
        ("row channel", f"{row_channel:.3f}", "channel between the rows, mirrored pins on track"),
        ("corridor A", f"{corridor_a:.3f}", f"hold buffers of {args.macro_inputs[0]}+{args.macro_inputs[1]} inputs at {100 * use:.0f}%, halos"),
        ("corridor B", f"{corridor_b:.3f}", f"hold buffers of {args.macro_inputs[1]} inputs at {100 * use:.0f}%, halos"),
        ("rank, sum0, sum1 x", f"{rank_x:.3f} {sum0_x:.3f} {sum1_x:.3f}", "in the slot, from the tile's bank pins"),
        ("queue room", f"{queue_width:.3f}", "east of corridor B in the slot"),
        ("band by macros", f"{band_macro:.3f}", f"rank macro {rank_h:.3f} + gap {s['engine_macro_gap']:.3f}"),
        ("south cells", f"{need['south']:.0f}", "after scan, repair and hold buffers"),
        ("north cells", f"{need['north']:.0f}", "after scan, repair and hold buffers"),
        ("west cells", f"{need['west']:.0f}", "after scan and repair"),
        ("south band", f"{band['south']:.3f}", "larger of macros and area"),
        ("north band", f"{band['north']:.3f}", "larger of macros and area"),
        ("west end", f"{west:.3f}", "larger of a channel and area"),
        ("core", f"{core_w:.3f} x {core_h:.3f}", "west + 4 slots; bands + 2 tiles + channel"),
        ("die", f"{die_w:.3f} x {die_h:.3f}", f"core + margin {margin_x:.3f}"),
        ("top cell use", f"{100 * total_need / free:.1f}%", f"{total_need:.0f} of {free:.0f} free"),
    ]
    for label, value, reason in rows:
        print(f"die_size: {label:20s} {value:>24s}   {reason}")

    # ------------------------------------------------------------------------
    # Geometry for the floorplan script
    # ------------------------------------------------------------------------
    with open(args.output, "w") as out:
        out.write("# Geometry written by flow/engine/die_size.py\n")
        out.write(f"set die_box      {{0 0 {die_w:.3f} {die_h:.3f}}}\n")
        out.write(f"set core_box     {{{margin_x:.3f} {margin_y:.3f} {margin_x + core_w:.3f} {margin_y + core_h:.3f}}}\n")
        out.write(f"set west_box     {{{margin_x:.3f} {margin_y:.3f} {left:.3f} {margin_y + core_h:.3f}}}\n")
        out.write(f"set south_band   {{{left:.3f} {margin_y:.3f} {margin_x + core_w:.3f} {south_y:.3f}}}\n")
        out.write(f"set north_band   {{{left:.3f} {north_y + tile_h:.3f} {margin_x + core_w:.3f} {margin_y + core_h:.3f}}}\n")
        out.write(f"set row_channel  {{{left:.3f} {south_y + tile_h:.3f} {margin_x + core_w:.3f} {north_y:.3f}}}\n")
        out.write(f"set clock_y      {south_y + tile_h + row_channel / 2:.3f}\n")
        out.write(f"set tile_width   {tile_w:.3f}\n")
        out.write(f"set tile_height  {tile_h:.3f}\n")
        for tile in range(TILES):
            column = tile % COLUMNS
            x = left + column * pitch
            # The rank macro stands on the core's edge. The sum macros align
            # with its tile side, which shortens the accumulate loop.
            if tile < COLUMNS:
                y, orient = south_y, "R0"
                rank_y = up(margin_y, MACRO_Y_STEP)
                macro_y = {"rank": rank_y, "sum": rank_y + rank_h - sum_h}
            else:
                y, orient = north_y, "MX"
                rank_y = down(core_top - rank_h, MACRO_Y_STEP)
                macro_y = {"rank": rank_y, "sum": rank_y}
            out.write(f"set tile_place({tile})   {{{x:.3f} {y:.3f} {orient}}}\n")
            out.write(f"set slot_box({tile})     {{{x:.3f} {x + pitch:.3f}}}\n")
            out.write(f"set macro_place({tile},u_rank) {{{x + rank_x:.3f} {macro_y['rank']:.3f} MY}}\n")
            out.write(f"set macro_place({tile},u_sum0) {{{x + sum0_x:.3f} {macro_y['sum']:.3f} R0}}\n")
            out.write(f"set macro_place({tile},u_sum1) {{{x + sum1_x:.3f} {macro_y['sum']:.3f} MY}}\n")


if __name__ == "__main__":
    main()
