#!/usr/bin/env python3
"""Placement map by unit"""

import argparse
import fnmatch
import os
import re
import struct
import sys
import tomllib
import zlib

import odb

from spare_check import FLOP as SPARE_FLOP_KIND, Result, find_spares, mark_use

# Colours by unit, first match wins. Flat synthesis keeps unit names on
# registers and clock gates only, so most logic falls in the last group.
UNITS = [
    ("SRAM macros", lambda name, master: master.isBlock(), (70, 70, 70)),
    ("ingress parser", lambda name, master: name.startswith("u_ingress."), (230, 120, 40)),
    ("stream contexts", lambda name, master: re.match(r"gen_stream\\?\[\d\\?\]\.u_stream\.", name), (60, 150, 230)),
    ("clock recovery", lambda name, master: re.match(r"gen_stream\\?\[\d\\?\]\.u_clock_recovery\.", name), (150, 90, 210)),
    ("prefetch FIFOs", lambda name, master: re.match(r"gen_stream\\?\[\d\\?\]\.u_prefetch\.", name), (70, 190, 90)),
    ("slot allocator", lambda name, master: name.startswith("u_slot_allocator."), (230, 40, 40)),
    ("MTP framer", lambda name, master: name.startswith("u_framer."), (240, 220, 40)),
    ("ring node", lambda name, master: name.startswith("u_ring_node."), (40, 210, 210)),
    ("clock tree", lambda name, master: name.startswith(("clkbuf", "clkload", "sram_clock_buffer")), (255, 255, 255)),
]
OTHER = (150, 150, 150)
EMPTY = (20, 20, 20)
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# ECO overlay
# Every unit colour but the SRAMs' dark grey is dimmed under the overlay,
# so that the markers stand out. The slot loop's registers must stay those
# that scripts/slot_margin.tcl times as the loop's endpoints.
DIMMING = 0.4
ADDED = (255, 0, 255)
RESIZED = (255, 255, 0)
LOOP = (255, 255, 255)
NEW_LOOP = (0, 255, 0)
FRAME = (255, 255, 255)
LOOP_REGISTERS = ["acc", "avail", "read_entry", "read_slot", "words", "secondary_head_word", "packet_open", "bytes_left",
                  "half", "underflow_count", "decision_*", "video_slot_sent", "slot", "owner", "owner_stream"]
LOOP_NAME = re.compile(r"^u_slot_allocator\.(\w+)[\[$]")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
INSET_MARGIN_UM = 3.0
GAP = 8

# Spare overlay
ISLAND = (255, 255, 255)
SPARE_FLOP = (255, 0, 255)
USED = (255, 255, 0)
REROUTED = (0, 255, 0)
ISLAND_PIXELS = 7


def fail(text):
    sys.exit(f"unit_map: FAIL: {text}")


def plain(name):
    return name.replace("\\", "")


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(channel for pixel in pixels[row * width:(row + 1) * width] for channel in pixel)
                    for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


class Canvas:
    """Pixels of one view of the die, north up"""

    def __init__(self, window, scale, width, height):
        self.window = window
        self.scale = scale
        self.width = width
        self.height = height
        self.pixels = [EMPTY] * (width * height)

    def shows(self, box):
        window = self.window
        return (box.xMax() > window.xMin() and box.xMin() < window.xMax()
                and box.yMax() > window.yMin() and box.yMin() < window.yMax())

    def span(self, box):
        left = int((box.xMin() - self.window.xMin()) * self.scale)
        right = max(left + 1, int((box.xMax() - self.window.xMin()) * self.scale))
        top = self.height - max(1, int((box.yMax() - self.window.yMin()) * self.scale))
        bottom = self.height - int((box.yMin() - self.window.yMin()) * self.scale)
        return left, right, top, bottom

    def fill(self, left, right, top, bottom, colour):
        for row in range(max(0, top), min(self.height, bottom)):
            for column in range(max(0, left), min(self.width, right)):
                self.pixels[row * self.width + column] = colour

    def frame(self, left, right, top, bottom, colour, thickness):
        self.fill(left, right, top, top + thickness, colour)
        self.fill(left, right, bottom - thickness, bottom, colour)
        self.fill(left, left + thickness, top, bottom, colour)
        self.fill(right - thickness, right, top, bottom, colour)

    def ring(self, box, radius, colour):
        left, right, top, bottom = self.span(box)
        centre_x = (left + right) / 2
        centre_y = (top + bottom) / 2
        for row in range(int(centre_y - radius - 1), int(centre_y + radius + 2)):
            for column in range(int(centre_x - radius - 1), int(centre_x + radius + 2)):
                distance = ((column + 0.5 - centre_x) ** 2 + (row + 0.5 - centre_y) ** 2) ** 0.5
                if radius - 1.5 <= distance <= radius + 0.5 and 0 <= row < self.height and 0 <= column < self.width:
                    self.pixels[row * self.width + column] = colour

    def line(self, start, end, colour):
        """Straight line between two points of the die"""
        (left, top), (right, bottom) = [(int((x - self.window.xMin()) * self.scale),
                                         self.height - 1 - int((y - self.window.yMin()) * self.scale)) for x, y in (start, end)]
        steps = max(abs(right - left), abs(bottom - top), 1)
        for step in range(steps + 1):
            column = left + (right - left) * step // steps
            row = top + (bottom - top) * step // steps
            if 0 <= row < self.height and 0 <= column < self.width:
                self.pixels[row * self.width + column] = colour

    def marker(self, box, size, colour, filled):
        """Square of at least size pixels around a cell, with a dark rim"""
        left, right, top, bottom = self.span(box)
        grow_x = max(0, size - (right - left)) // 2
        grow_y = max(0, size - (bottom - top)) // 2
        left, right, top, bottom = left - grow_x, right + grow_x, top - grow_y, bottom + grow_y
        if filled:
            self.frame(left - 1, right + 1, top - 1, bottom + 1, EMPTY, 1)
            self.fill(left, right, top, bottom, colour)
        else:
            self.frame(left - 3, right + 3, top - 3, bottom + 3, EMPTY, 1)
            self.frame(left - 2, right + 2, top - 2, bottom + 2, colour, 2)


def unit_of(inst):
    name = inst.getName()
    master = inst.getMaster()
    for unit, test, colour in UNITS:
        if test(name, master):
            return unit, colour
    return "cells without a unit name", OTHER


def paint_units(canvas, cells, dimming):
    """Paint each cell's box in its unit's colour and count the cells by unit"""
    counts = {}
    for inst, box in cells:
        if not canvas.shows(box):
            continue
        label, colour = unit_of(inst)
        counts[label] = counts.get(label, 0) + 1
        if dimming != 1 and label != "SRAM macros":
            colour = tuple(int(channel * dimming) for channel in colour)
        canvas.fill(*canvas.span(box), colour)
    return counts


# ECO lists

def read_summary(path):
    added = {}
    removed = {}
    totals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 2 and fields[0] in ("cells_added", "cells_removed", "pins_rewired") and fields[1].isdigit():
                totals[fields[0]] = int(fields[1])
            elif len(fields) == 3 and fields[0] == "added":
                added[plain(fields[1])] = fields[2]
            elif len(fields) == 3 and fields[0] == "removed":
                removed[plain(fields[1])] = fields[2]
            elif not (len(fields) == 4 and fields[0] == "rewired"):
                fail(f"{path} line {number} is not understood: {line.rstrip()}")
    if totals.get("cells_added") != len(added) or totals.get("cells_removed") != len(removed):
        fail(f"{path} lists {len(added)} added and {len(removed)} removed cells, "
             f"but its totals say {totals.get('cells_added')} and {totals.get('cells_removed')}")
    if not added:
        fail(f"{path} lists no added cell")
    return added, removed


def read_base(path):
    masters = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "I":
                masters[plain(fields[1])] = fields[2]
    if not masters:
        fail(f"{path} holds no instance")
    return masters


def read_frozen(path):
    with open(path, "rb") as handle:
        try:
            names = tomllib.load(handle)["frozen"]["except"]
        except (tomllib.TOMLDecodeError, KeyError, TypeError) as error:
            fail(f"{path} has no [frozen] except list ({error})")
    if not names:
        fail(f"{path} lists no exception")
    return names


def eco_cells(patch, frozen, cells):
    """Added and resized cells of the ECO, by plain name"""
    added_by_patch, removed = read_summary(os.path.join(patch, "summary.txt"))
    base = read_base(os.path.join(patch, "base.txt"))
    exceptions = read_frozen(frozen)
    print(f"unit_map: read {len(added_by_patch)} added and {len(removed)} removed cells from the patch, "
          f"{len(base)} base instances, {len(exceptions)} frozen-base exceptions")

    # Every listed cell must be in the database, except the removed ones
    added = {}
    for name in added_by_patch:
        if name not in cells:
            fail(f"the patch adds {name}, which the database lacks")
        added[name] = cells[name]
    resized = {}
    unchanged = 0
    for entry in exceptions:
        if "*" in entry:
            pattern = re.compile(".*".join(re.escape(part) for part in entry.split("*")))
            matches = [name for name in cells if pattern.fullmatch(name)]
            if not matches:
                fail(f"frozen-base exception {entry} matches no cell of the database")
            names = [name for name in matches if name not in base]
        else:
            names = [entry]
        for name in names:
            if name not in cells:
                if name in removed:
                    continue
                fail(f"frozen-base exception {name} names a cell that the database lacks")
            if name in removed:
                fail(f"{name} is removed by the patch, but the database still holds it")
            inst, _ = cells[name]
            if name not in base:
                added[name] = cells[name]
            elif base[name] != inst.getMaster().getName():
                resized[name] = cells[name]
            else:
                unchanged += 1
    print(f"unit_map: {len(added)} added cells ({len(added) - len(added_by_patch)} of them from the timing repair), "
          f"{len(resized)} resized, {unchanged} exceptions moved or rewired at their base size, {len(removed)} removed")
    return added, resized


def loop_registers(cells, extra):
    registers = {}
    found = set()
    patterns = LOOP_REGISTERS + extra
    for name, (inst, box) in cells.items():
        match = LOOP_NAME.match(name)
        if match is None or not FLOP.match(inst.getMaster().getName()):
            continue
        for pattern in patterns:
            if fnmatch.fnmatchcase(match.group(1), pattern):
                registers[name] = (inst, box)
                found.add(pattern)
                break
    missing = [pattern for pattern in patterns if pattern not in found]
    if missing:
        fail(f"no slot-loop register u_slot_allocator.{missing[0]} in the database")
    return registers


def overlay(canvas, loop, new_loop, resized, added, inset):
    """Mark the loop's registers and the ECO's cells, on the inset around their own boxes"""
    loop, new_loop, resized, added = ({name: cell for name, cell in group.items() if canvas.shows(cell[1])}
                                      for group in (loop, new_loop, resized, added))
    for _, box in loop.values():
        if inset:
            canvas.frame(*canvas.span(box), LOOP, 1)
        else:
            canvas.marker(box, 3, LOOP, True)
    for _, box in resized.values():
        canvas.marker(box, 5 if inset else 4, RESIZED, False)
    for _, box in added.values():
        canvas.marker(box, 5, ADDED, True)
    for _, box in new_loop.values():
        canvas.ring(box, 14 if inset else 9, NEW_LOOP)


# Spare lists

def spare_islands(block):
    result = Result()
    islands = find_spares(block, result)
    if result.failures:
        fail(result.failures[0][2])
    if not islands:
        fail("the database holds no spare cell")
    mark_use(islands, result)
    return islands


def read_nets(path, block):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        fail(f"{path} lists no net")
    nets = {plain(net.getName()): net for net in block.getNets()}
    missing = [name for name in names if plain(name) not in nets]
    if missing:
        fail(f"the database lacks {len(missing)} of the {len(names)} nets in {path}, the first {missing[0]}")
    return [nets[plain(name)] for name in names]


def wire_boxes(net):
    """Boxes of a net's routed wire, empty when it is not routed"""
    boxes = []
    wire = net.getWire()
    if wire is None:
        return boxes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            boxes.append(shape.shape.getBox())
    return boxes


def draw_net(canvas, net):
    """Draw a net's wire, or lines from its driver to its loads while it is unrouted"""
    boxes = wire_boxes(net)
    for box in boxes:
        canvas.fill(*canvas.span(box), REROUTED)
    if boxes:
        return "routed"
    points = [iterm.getAvgXY() for iterm in net.getITerms()]
    points = [(x, y) for found, x, y in points if found]
    points += [((term.getBBox().xMin() + term.getBBox().xMax()) // 2, (term.getBBox().yMin() + term.getBBox().yMax()) // 2)
               for term in net.getBTerms()]
    driver = net.getFirstOutput()
    if driver is not None and driver.getAvgXY()[0]:
        origin = tuple(driver.getAvgXY()[1:])
    elif points:
        origin = points[0]
    else:
        return "without pins"
    for point in points:
        canvas.line(origin, point, REROUTED)
    return "unrouted"


def spare_overlay(canvas, islands, used_only, nets):
    """Frame each island and mark its flops, or its used spares, and the given nets"""
    spares = [spare for island in islands.values() for spare in island.cells]
    for island in islands.values():
        canvas.marker(odb.Rect(*island.box()), ISLAND_PIXELS, ISLAND, False)
    states = {}
    for net in nets:
        state = draw_net(canvas, net)
        states[state] = states.get(state, 0) + 1
    marked = [spare for spare in spares if spare.use] if used_only else [spare for spare in spares if spare.kind == SPARE_FLOP_KIND]
    for spare in marked:
        canvas.marker(spare.inst.getBBox(), 6 if used_only else 4, USED if used_only else SPARE_FLOP, True)
    return marked, states


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--patch", help="ECO patch folder with summary.txt and base.txt")
    parser.add_argument("--frozen", help="the ECO's frozen.toml")
    parser.add_argument("--loop-extra", nargs="*", default=[], help="slot-loop registers that the ECO adds")
    parser.add_argument("--spares", action="store_true", help="frame the spare islands and mark the spare flops")
    parser.add_argument("--rerouted", help="file of rerouted net names, one a line; marks them and the used spares")
    arguments = parser.parse_args()
    if (arguments.patch is None) != (arguments.frozen is None):
        fail("--patch and --frozen go together")
    spare_map = arguments.spares or arguments.rerouted is not None
    if spare_map and arguments.patch is not None:
        fail("the spare overlay and the ECO overlay go on separate pictures")
    if arguments.patch is not None:
        for path in (os.path.join(arguments.patch, "summary.txt"), os.path.join(arguments.patch, "base.txt"), arguments.frozen):
            if not os.path.isfile(path):
                fail(f"{path} not found; the ECO overlay needs the patch's summary.txt and base.txt and the ECO's frozen.toml")

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = arguments.width / die.dx()
    width = arguments.width
    height = int(die.dy() * scale)

    # Paint each cell's box in its unit's colour
    cells = [(inst, inst.getBBox()) for inst in block.getInsts() if not SKIPPED.match(inst.getMaster().getName())]
    canvas = Canvas(die, scale, width, height)
    counts = paint_units(canvas, cells, DIMMING if arguments.patch is not None or spare_map else 1)
    for unit, _, colour in UNITS + [("cells without a unit name", None, OTHER)]:
        print(f"unit_map: {unit:40s} rgb{colour} {counts.get(unit, 0)} instances")

    # Mark the spares, and on a revised database the used ones and the rerouted nets
    if spare_map:
        islands = spare_islands(block)
        nets = read_nets(arguments.rerouted, block) if arguments.rerouted is not None else []
        print(f"unit_map: {sum(len(island.cells) for island in islands.values())} spare cells in {len(islands)} islands"
              + (f", {len(nets)} rerouted nets from {arguments.rerouted}" if nets else ""))
        marked, states = spare_overlay(canvas, islands, arguments.rerouted is not None, nets)
        write_png(arguments.png, width, height, canvas.pixels)
        print(f"unit_map: legend: unit colours as listed above, dimmed to {DIMMING:.0%} but the SRAMs")
        print(f"unit_map: legend: white outlines, {len(islands)} spare islands around their cells' boxes")
        if arguments.rerouted is None:
            print(f"unit_map: legend: magenta squares, {len(marked)} spare flops")
        else:
            print(f"unit_map: legend: yellow squares, {len(marked)} used spares ({', '.join(spare.name for spare in marked)})")
            print(f"unit_map: legend: green, {len(nets)} rerouted nets ("
                  + ", ".join(f"{count} {state}" for state, count in sorted(states.items()))
                  + "; an unrouted net is drawn from its driver to each pin)")
        print(f"unit_map: wrote {arguments.png}, {width} x {height} pixels")
        return
    if arguments.patch is None:
        write_png(arguments.png, width, height, canvas.pixels)
        print(f"unit_map: wrote {arguments.png}, {width} x {height} pixels")
        return

    # Find the ECO's cells and the slot loop's registers
    by_name = {plain(inst.getName()): (inst, box) for inst, box in cells}
    added, resized = eco_cells(arguments.patch, arguments.frozen, by_name)
    loop = loop_registers(by_name, arguments.loop_extra)
    new_loop = {name: cell for name, cell in loop.items() if name in added}
    base_loop = {name: cell for name, cell in loop.items() if name not in added}
    print(f"unit_map: {len(base_loop)} slot-loop registers of the base, {len(new_loop)} added by the ECO")

    # Magnify the ECO's cells beside the map
    micron = block.getDbUnitsPerMicron()
    margin = int(INSET_MARGIN_UM * micron)
    boxes = [box for _, box in list(added.values()) + list(resized.values())]
    window = odb.Rect(max(die.xMin(), min(box.xMin() for box in boxes) - margin),
                      max(die.yMin(), min(box.yMin() for box in boxes) - margin),
                      min(die.xMax(), max(box.xMax() for box in boxes) + margin),
                      min(die.yMax(), max(box.yMax() for box in boxes) + margin))
    inset_scale = min(height / window.dy(), 0.8 * width / window.dx())
    inset = Canvas(window, inset_scale, int(window.dx() * inset_scale), int(window.dy() * inset_scale))
    paint_units(inset, cells, DIMMING)
    overlay(inset, base_loop, new_loop, resized, added, True)
    overlay(canvas, base_loop, new_loop, resized, added, False)
    canvas.frame(*canvas.span(window), FRAME, 1)

    # Join the map and the inset
    total = width + GAP + inset.width
    pixels = []
    for row in range(height):
        pixels += canvas.pixels[row * width:(row + 1) * width] + [EMPTY] * GAP
        pixels += inset.pixels[row * inset.width:(row + 1) * inset.width] if row < inset.height else [EMPTY] * inset.width
    write_png(arguments.png, total, height, pixels)

    # Print the legend
    print(f"unit_map: legend: unit colours as listed above, dimmed to {DIMMING:.0%} but the SRAMs")
    print(f"unit_map: legend: magenta squares, {len(added)} added cells")
    print(f"unit_map: legend: yellow outlines, {len(resized)} resized cells")
    print(f"unit_map: legend: white, {len(base_loop)} slot-loop registers of the base")
    print(f"unit_map: legend: green rings, {len(new_loop)} slot-loop registers added by the ECO ({', '.join(sorted(new_loop))})")
    print(f"unit_map: legend: white frame, the region magnified on the right (x {window.xMin() / micron:.1f} to "
          f"{window.xMax() / micron:.1f} um, y {window.yMin() / micron:.1f} to {window.yMax() / micron:.1f} um, "
          f"{inset_scale * micron:.1f} pixels per um against {scale * micron:.2f})")
    print(f"unit_map: wrote {arguments.png}, {total} x {height} pixels")


if __name__ == "__main__":
    main()
