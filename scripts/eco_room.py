#!/usr/bin/env python3
"""ECO room beside the slot loop"""

import argparse
import math
import re
import sys

import odb

# Per-stream slot state (accumulator, FIFO fill, read pointer), packed by stream
STATE = re.compile(r"^u_slot_allocator\.(acc|avail|read_entry|read_slot)\[(\d+)\]")
STREAMS = 4
UNIT = "u_slot_allocator."

FREE, LOGIC, TAP, FILL, SPARE = 0, 1, 2, 3, 4
SPARE_NAME = re.compile(r"^spare_i\d{2,}_")


def grown_box(insts, margin, core):
    cells = [inst.getBBox() for inst in insts]
    return odb.Rect(max(core.xMin(), min(cell.xMin() for cell in cells) - margin),
                    max(core.yMin(), min(cell.yMin() for cell in cells) - margin),
                    min(core.xMax(), max(cell.xMax() for cell in cells) + margin),
                    min(core.yMax(), max(cell.yMax() for cell in cells) + margin))


def inside(cell, box):
    return box.xMin() <= cell.xMin() and cell.xMax() <= box.xMax() and box.yMin() <= cell.yMin() and cell.yMax() <= box.yMax()


def kind_of(inst):
    if SPARE_NAME.match(inst.getName()):
        return SPARE
    master = inst.getMaster()
    kind = str(master.getType())
    if kind == "CORE_SPACER":
        return FILL
    if kind == "CORE_WELLTAP":
        return TAP
    return LOGIC


def room(block, box, cell_sites):
    """Site use of the rows that lie wholly inside box, the cells of cell_sites that fit, and the spares"""
    rows = []
    for row in block.getRows():
        bounds = row.getBBox()
        if bounds.yMin() < box.yMin() or bounds.yMax() > box.yMax():
            continue
        site = row.getSite()
        step = row.getSpacing()
        first = max(0, math.ceil((box.xMin() - bounds.xMin()) / step))
        last = min(row.getSiteCount(), (box.xMax() - bounds.xMin() - site.getWidth()) // step + 1)
        if last > first:
            rows.append((bounds, step, first, [FREE] * (last - first)))
    logic_areas = []
    spare_areas = []

    # Mark the sites under every cell
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        cell = inst.getBBox()
        if cell.xMax() <= box.xMin() or cell.xMin() >= box.xMax() or cell.yMax() <= box.yMin() or cell.yMin() >= box.yMax():
            continue
        kind = kind_of(inst)
        if kind == LOGIC and inside(cell, box):
            logic_areas.append(master.getWidth() * master.getHeight())
        if kind == SPARE and inside(cell, box):
            spare_areas.append(master.getWidth() * master.getHeight())
        for bounds, step, first, sites in rows:
            if cell.yMax() <= bounds.yMin() or cell.yMin() >= bounds.yMax():
                continue
            start = max(0, (cell.xMin() - bounds.xMin()) // step - first)
            end = min(len(sites), math.ceil((cell.xMax() - bounds.xMin()) / step) - first)
            for index in range(start, end):
                sites[index] = kind

    # Count sites by use, and cells that fit in each free run. Spare sites
    # end a run as logic sites do, because a placed ECO must leave the
    # spares where they are for a metal-only revision.
    counts = {FREE: 0, LOGIC: 0, TAP: 0, FILL: 0, SPARE: 0}
    fitting = 0
    for _, _, _, sites in rows:
        run = 0
        for kind in sites:
            counts[kind] += 1
            if kind in (FREE, FILL):
                run += 1
            else:
                fitting += run // cell_sites
                run = 0
        fitting += run // cell_sites
    return counts, fitting, logic_areas, spare_areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--margin", type=float, default=5.0, help="growth of the register box, um")
    parser.add_argument("--cells", type=int, default=150, help="cells that the ECO may add")
    arguments = parser.parse_args()

    print(f"eco_room: reading {arguments.odb}")
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    chip = database.getChip()
    if chip is None:
        print("eco_room: FAIL: no block in the database")
        return 1
    block = chip.getBlock()
    micron = block.getDbUnitsPerMicron()
    square = micron * micron

    # Find the slot state registers and the unit's named cells
    state = {}
    unit_cells = []
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        if name.startswith(UNIT):
            unit_cells.append(inst)
        match = STATE.match(name)
        if match:
            state.setdefault(match.group(1), []).append((int(match.group(2)), inst))
    for register in ("acc", "avail", "read_entry", "read_slot"):
        bits = len(state.get(register, []))
        print(f"eco_room: {register:10s} {bits} flops")
        if bits == 0 or bits % STREAMS:
            print(f"eco_room: FAIL: {bits} {register} flops under u_slot_allocator, expected a non-zero multiple of {STREAMS}")
            return 1

    # Derive the mean ECO cell from the unit's named cells. Flat synthesis
    # names only registers and clock gates by unit, so this mean is a
    # flop's, larger than that of the gates an ECO mostly adds.
    mean_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in unit_cells) / len(unit_cells)
    site = block.getRows()[0].getSite()
    site_area = site.getWidth() * site.getHeight()
    cell_sites = math.ceil(mean_area / site_area)
    print(f"eco_room: mean area of the {len(unit_cells)} named u_slot_allocator cells {mean_area / square:.4f} um2, "
          f"taken as {cell_sites} sites ({cell_sites * site_area / square:.4f} um2)")

    # Measure the box around all four streams, then each stream alone
    margin = round(arguments.margin * micron)
    core = block.getCoreArea()
    boxes = [("all streams", grown_box([inst for bits in state.values() for _, inst in bits], margin, core))]
    for stream in range(STREAMS):
        insts = [inst for bits in state.values() for index, inst in bits if index // (len(bits) // STREAMS) == stream]
        boxes.append((f"stream {stream}", grown_box(insts, margin, core)))

    print(f"eco_room: box = state registers grown by {arguments.margin} um, rows wholly inside; "
          f"cell mean = mean area of the logic cells wholly inside, um2")
    print(f"eco_room: {'box':12s} {'x0':>8s} {'y0':>8s} {'x1':>8s} {'y1':>8s} {'sites':>7s} {'logic um2':>10s} "
          f"{'fill um2':>9s} {'tap um2':>8s} {'empty um2':>10s} {'free um2':>9s} {'fit':>5s} {'cell mean':>9s}")
    results = []
    spares = []
    for label, box in boxes:
        counts, fitting, logic_areas, spare_areas = room(block, box, cell_sites)
        total = sum(counts.values())
        free = counts[FREE] + counts[FILL]
        logic_mean = sum(logic_areas) / len(logic_areas) / square if logic_areas else 0.0
        results.append((label, total, free, fitting))
        spares.append((label, free, counts[SPARE], len(spare_areas), sum(spare_areas) / square))
        print(f"eco_room: {label:12s} {box.xMin() / micron:8.3f} {box.yMin() / micron:8.3f} {box.xMax() / micron:8.3f} "
              f"{box.yMax() / micron:8.3f} {total:7d} {counts[LOGIC] * site_area / square:10.2f} "
              f"{counts[FILL] * site_area / square:9.2f} {counts[TAP] * site_area / square:8.2f} "
              f"{counts[FREE] * site_area / square:10.2f} {free * site_area / square:9.2f} {fitting:5d} {logic_mean:9.4f}")

    # List the spare cells apart from the logic
    print("eco_room: spare cells are counted apart from the logic; spares = spare cells wholly inside the box")
    print(f"eco_room: {'box':12s} {'free sites':>10s} {'spare sites':>11s} {'spares':>6s} {'spare um2':>9s}")
    for label, free, spare_sites, spare_count, spare_area in spares:
        print(f"eco_room: {label:12s} {free:10d} {spare_sites:11d} {spare_count:6d} {spare_area:9.2f}")

    # Judge the box around all four streams
    label, total, free, fitting = results[0]
    print(f"eco_room: free area {free * site_area / square:.2f} um2 of {total * site_area / square:.2f} um2 "
          f"holds {fitting} cells of {cell_sites} sites without moving a logic cell (ECO adds up to {arguments.cells})")
    print(f"eco_room: spare cells beside it {spares[0][3]}, {spares[0][4]:.2f} um2 on {spares[0][2]} sites")
    if total == 0:
        print("eco_room: FAIL: no row lies inside the box")
        return 1
    if fitting < arguments.cells:
        print(f"eco_room: FAIL: room for {fitting} cells, fewer than {arguments.cells}")
        return 1
    print("eco_room: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
