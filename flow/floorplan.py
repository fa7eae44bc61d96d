#!/usr/bin/env python3
"""Monoceros-MST floorplan"""

import argparse
import math
import re
import sys
from pathlib import Path

import odb

UTILIZATION = 0.52
ASPECT = 1.6

# Core outline fixed at RTL freeze, sized at 1.6:1 for 52% of the frozen
# RTL's synthesized cells and macros. The die adds the margin on each side.
FROZEN_CORE = (174.690, 109.350)
# The margin is a whole number of rows and of M4 tracks
CORE_MARGIN = 2.16
CORE_BOTTOM = CORE_MARGIN
VIDEO_CHANNEL = 14.0
SECONDARY_CHANNEL = 12.0
MOUTH_DEPTH = 4.0

# Stream k sits in band (north, south) and column (west, east)
STREAM_BAND = {0: "north", 1: "north", 2: "south", 3: "south"}
STREAM_COLUMN = {0: 0, 1: 1, 2: 0, 3: 1}

# Orientations by pin side: R0 and MX face west, MY and R180 face east
FACING = {"west": ("R0", "MX"), "east": ("MY", "R180")}

# Flat names keep the generate index escaped, as gen_stream\[0\]
ROLE_PATTERN = re.compile(r"gen_stream\\?\[(\d+)\\?\]\.u_stream\.(u_video_low|u_video_high|u_secondary)\.u_macro$")


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def measure(block):
    """Standard-cell and macro area of the synthesized netlist, in um2."""
    units = block.getDbUnitsPerMicron()
    cell_area = 0.0
    macro_area = 0.0
    macros = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / units / units
        if master.isBlock():
            macro_area += area
            match = ROLE_PATTERN.search(inst.getName())
            if not match:
                sys.exit(f"floorplan: macro {inst.getName()} is outside the stream hierarchy")
            macros[(int(match.group(1)), match.group(2))] = inst
        else:
            cell_area += area
    return cell_area, macro_area, macros


def track_grid(path, layer):
    """Offset and pitch of a layer's horizontal tracks, from the platform's make_tracks.tcl."""
    pattern = re.compile(rf"make_tracks {layer} .*-y_offset ([0-9.]+) -y_pitch ([0-9.]+)")
    for line in Path(path).read_text().splitlines():
        match = pattern.search(line)
        if match:
            return float(match.group(1)), float(match.group(2))
    sys.exit(f"floorplan: no {layer} tracks in {path}")


def pin_offset(master, units):
    """Height of the lowest signal pin's centre above the macro's lower edge."""
    centres = []
    for mterm in master.getMTerms():
        if mterm.getSigType() != "SIGNAL":
            continue
        for pin in mterm.getMPins():
            for box in pin.getGeometry():
                centres.append((box.yMin() + box.yMax()) / 2 / units)
    return min(centres)


def aligned_row(band, master, orient, core_height, row_height, tracks, units):
    """Row index nearest the band's core edge at which the pins sit on M4 tracks."""
    track_offset, track_pitch = tracks
    height = master.getHeight() / units
    centre = pin_offset(master, units)
    flipped = orient in ("MX", "R180")
    last_row = int(math.floor(round((core_height - height) / row_height, 6)))
    candidates = range(0, last_row + 1) if band == "south" else range(last_row, -1, -1)
    for distance, row in enumerate(candidates):
        bottom = CORE_BOTTOM + row * row_height
        pin = bottom + (height - centre if flipped else centre)
        phase = (pin - track_offset) / track_pitch
        if abs(phase - round(phase)) < 1e-6:
            return distance, row
    return None, None


def find_site(database):
    for library in database.getLibs():
        for site in library.getSites():
            if site.getName() == "asap7sc7p5t":
                return site
    sys.exit("floorplan: site asap7sc7p5t not found")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="1_synth.odb")
    parser.add_argument("--out", required=True, help="folder for floorplan.mk and macro_placement.tcl")
    parser.add_argument("--tracks", default="/opt/orfs/flow/platforms/asap7/openRoad/make_tracks.tcl")
    arguments = parser.parse_args()
    output = Path(arguments.out)
    output.mkdir(parents=True, exist_ok=True)

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.synth)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    site = find_site(database)
    site_width = site.getWidth() / units
    row_height = site.getHeight() / units

    # Compare the synthesized area with the frozen outline
    cell_area, macro_area, macros = measure(block)
    if len(macros) != 12:
        sys.exit(f"floorplan: found {len(macros)} stream macros, expected 12")
    core_area = (cell_area + macro_area) / UTILIZATION
    sized_width = snap_up(math.sqrt(core_area * ASPECT), site_width)
    sized_height = snap_up(sized_width / ASPECT, row_height)
    print(f"floorplan: cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, core at 52% {sized_width:.3f} x {sized_height:.3f} um")
    core_width, core_height = FROZEN_CORE
    print(f"floorplan: frozen core {core_width:.3f} x {core_height:.3f} um")

    core_left = CORE_MARGIN
    core_bottom = CORE_BOTTOM
    tracks = track_grid(arguments.tracks, "M4")
    core_right = core_left + core_width
    core_top = core_bottom + core_height
    die_right = snap_up(core_right + CORE_MARGIN, site_width)
    die_top = snap_up(core_top + CORE_MARGIN, row_height)
    utilization = (cell_area + macro_area) / (core_width * core_height)
    print(f"floorplan: die 0 0 {die_right:.3f} {die_top:.3f}, utilization {100 * utilization:.1f}%")

    # Lay out the bands from the west core edge
    placements = []
    channels = []
    band_right = {}
    for stream in range(4):
        band = STREAM_BAND[stream]
        low = macros[(stream, "u_video_low")].getMaster()
        secondary = macros[(stream, "u_secondary")].getMaster()
        video_width = low.getWidth() / units
        video_height = low.getHeight() / units
        secondary_width = secondary.getWidth() / units
        secondary_height = secondary.getHeight() / units
        stream_width = (snap_up(video_width, site_width) * 2 + snap_up(secondary_width, site_width)
                        + snap_up(VIDEO_CHANNEL, site_width) + snap_up(SECONDARY_CHANNEL, site_width))
        x = core_left + STREAM_COLUMN[stream] * stream_width

        # Flush with the core edge, on a row boundary, with the pins on M4
        # tracks. Take the orientation that comes nearest the edge.
        def place(master, side):
            choices = []
            for orient in FACING[side]:
                distance, row = aligned_row(band, master, orient, core_height, row_height, tracks, units)
                if row is not None:
                    choices.append((distance, orient, row))
            if not choices:
                sys.exit(f"floorplan: no row puts the pins of {master.getName()} on M4 tracks")
            distance, orient, row = min(choices)
            return core_bottom + row * row_height, orient

        # Video macros face each other across the stream's channel
        placements.append((stream, "u_video_low", x, *place(low, "east")))
        channel_left = snap_up(x + video_width, site_width)
        x = channel_left + snap_up(VIDEO_CHANNEL, site_width)
        channels.append((stream, "video", channel_left, x, band, ("u_video_low", "u_video_high")))
        placements.append((stream, "u_video_high", x, *place(low, "west")))

        # The secondary-data macro faces its own channel
        channel_left = snap_up(x + video_width, site_width)
        x = channel_left + snap_up(SECONDARY_CHANNEL, site_width)
        channels.append((stream, "secondary", channel_left, x, band, ("u_video_high", "u_secondary")))
        placements.append((stream, "u_secondary", x, *place(secondary, "west")))
        band_right[band] = max(band_right.get(band, 0.0), x + secondary_width)

    if max(band_right.values()) > core_right - 20.0:
        sys.exit(f"floorplan: the macro bands end at {max(band_right.values()):.1f} um, too close to the east core edge")

    # Write the sizes for the flow
    (output / "floorplan.mk").write_text(
        "# Generated by flow/floorplan.py from 1_synth.odb\n"
        f"export DIE_AREA = 0 0 {die_right:.3f} {die_top:.3f}\n"
        f"export CORE_AREA = {core_left:.3f} {core_bottom:.3f} {core_right:.3f} {core_top:.3f}\n"
        f"export MST_SYNTH_AREA = {cell_area + macro_area:.1f}\n"
    )

    # Write the macro placement, channel mouths and keep-outs
    lines = [
        "# Generated by flow/floorplan.py from 1_synth.odb",
        "set block [ord::get_db_block]",
        "",
        "# Place the SRAMs",
    ]
    for stream, role, x, y, orient in placements:
        name = macros[(stream, role)].getName()
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient}")
        lines.append(f"[$block findInst {{{name}}}] setPlacementStatus FIRM")
    # Make the slivers soft. A sliver taller than the halo keeps a row, and
    # the end caps that the tap step puts in it fail a hard one (DPL-0004).
    lines += ["", "# Keep cells out of the slivers between the SRAMs and the core edge"]
    for stream, role, x, y, orient in placements:
        master = macros[(stream, role)].getMaster()
        width = master.getWidth() / units
        height = master.getHeight() / units
        if STREAM_BAND[stream] == "north":
            sliver = (x, y + height, x + width, core_top)
        else:
            sliver = (x, core_bottom, x + width, y)
        if sliver[3] - sliver[1] > 0.001:
            lines.append(
                "set sliver [odb::dbBlockage_create $block "
                + " ".join(f"[expr {{int(round({value:.3f} * {units}))}}]" for value in sliver)
                + "]"
            )
            lines.append("$sliver setSoft")
    lines += ["", "# Keep logic out of the channel mouths"]
    boxes = {}
    for stream, role, x, y, orient in placements:
        master = macros[(stream, role)].getMaster()
        boxes[(stream, role)] = (y, y + master.getHeight() / units)
    for stream, kind, left, right, band, roles in channels:
        if band == "north":
            edges = [boxes[(stream, role)][0] for role in roles]
        else:
            edges = [boxes[(stream, role)][1] for role in roles]
        mouth = (left, min(edges) - MOUTH_DEPTH, right, max(edges) + MOUTH_DEPTH)
        lines.append(
            "set mouth [odb::dbBlockage_create $block "
            + " ".join(f"[expr {{int(round({value:.3f} * {units}))}}]" for value in mouth)
            + "]"
        )
        lines.append("$mouth setSoft")
    (output / "macro_placement.tcl").write_text("\n".join(lines) + "\n")

    # Write the channels for the floorplan check
    channel_lines = ["# Generated by flow/floorplan.py: stream kind left right band"]
    for stream, kind, left, right, band, roles in channels:
        channel_lines.append(f"{stream} {kind} {left:.3f} {right:.3f} {band}")
    (output / "channels.txt").write_text("\n".join(channel_lines) + "\n")
    print(f"floorplan: wrote {output / 'floorplan.mk'} and {output / 'macro_placement.tcl'}")


if __name__ == "__main__":
    main()
