#!/usr/bin/env python3
"""Spare cell check"""

import argparse
import math
import os
import re
import sys

import odb

from rst_table import simple_table

# Spare kinds and masters
GATES = {"inv": "INVx1", "nand2": "NAND2x1", "nor2": "NOR2x1", "aoi21": "AOI21x1", "oai21": "OAI21x1",
         "aoi22": "AOI22x1", "xor2": "XOR2x1", "buf": "BUFx2", "delay": "HB1xp67"}
TIES = {"tiehi": "TIEHIx1", "tielo": "TIELOx1"}
FLOP = "flop"
MASTERS = {kind: f"{cell}_ASAP7_75t_L" for kind, cell in {**GATES, **TIES, FLOP: "SDFHx1"}.items()}
KINDS = list(MASTERS)
SPARE = re.compile(r"^spare_i(\d{2,})_([a-z0-9]+)_(\d+)$")

# Specification limits
DISTANCE_UM = 15.0
AREA_UM2 = (75.0, 100.0)
CELLS = 1000

# Flops and latches; clock gates are not registers
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
CLOCK_PORT = "core_clk"
SCAN_ENABLE = "scan_en"
TRACE_DEPTH = 64


class Spare:
    def __init__(self, inst, kind):
        self.inst = inst
        self.name = inst.getName()
        self.kind = kind
        self.use = ""


class Island:
    def __init__(self, number):
        self.number = number
        self.cells = []
        self.tie_nets = {}

    def label(self):
        return f"i{self.number}"

    def kinds(self):
        return {spare.kind for spare in self.cells}

    def complete(self):
        return all(kind in self.kinds() for kind in GATES)

    def box(self):
        boxes = [spare.inst.getBBox() for spare in self.cells]
        return (min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
                max(box.xMax() for box in boxes), max(box.yMax() for box in boxes))

    def centre(self):
        x0, y0, x1, y1 = self.box()
        return (x0 + x1) / 2, (y0 + y1) / 2


class Result:
    def __init__(self):
        self.failures = []
        self.far = []
        self.figures = {}

    def fail(self, category, subject, text):
        self.failures.append((category, subject, text))

    def reason(self, category, subject):
        """Text of the failure on subject, or None; a far register is a distance failure of its own"""
        if category == "distance" and subject:
            return next((f"{name} lies {distance:.2f} um from island {island}, the nearest complete one"
                         for name, distance, island in self.far if name == subject), None)
        return next((text for kind, name, text in self.failures if (kind, name) == (category, subject)), None)


def load(path):
    if not os.path.isfile(path):
        return None, f"{path} not found"
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        return None, f"{path} holds no block"
    return chip.getBlock(), None


def plain(name):
    return name.replace("\\", "")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def output_of(inst):
    return next((iterm for iterm in inst.getITerms() if iterm.isOutputSignal()), None)


def driver_of(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def area_of(spares):
    return sum(spare.inst.getMaster().getWidth() * spare.inst.getMaster().getHeight() for spare in spares)


def loads(net):
    if net is None:
        return 0
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal()) + len(net.getBTerms())


def find_spares(block, result):
    """Spares by island, with every spare name and master checked"""
    islands = {}
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if match is None or match.group(2) not in MASTERS:
            result.fail("name", name, f"{name} is not named spare_i<NN>_<kind>_<index> with a known kind")
            continue
        number, kind = match.group(1), match.group(2)
        master = inst.getMaster().getName()
        if master != MASTERS[kind]:
            result.fail("master", name, f"{name} is a {master}, not the {kind} master {MASTERS[kind]}")
            continue
        islands.setdefault(number, Island(number)).cells.append(Spare(inst, kind))
    return dict(sorted(islands.items(), key=lambda item: int(item[0])))


def port_of(net):
    """Port behind a net, through buffers and clock gates as the scan stitcher traces clocks"""
    seen = set()
    while net is not None and not net.getBTerms():
        if net.getId() in seen or len(seen) > TRACE_DEPTH:
            return ""
        seen.add(net.getId())
        driver = driver_of(net)
        if driver is None:
            return ""
        inputs = [iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        if not inputs:
            return ""
        chosen = next((iterm for iterm in inputs if iterm.getMTerm().getName() == "CLK"), inputs[0])
        net = chosen.getNet()
    return net.getBTerms()[0].getName() if net is not None else ""


def mark_use(islands, result):
    """Find each island's tie nets and mark the spares that logic now uses"""
    for island in islands.values():

        # Collect the tie nets
        for spare in island.cells:
            if spare.kind in TIES:
                output = output_of(spare.inst)
                if output is not None and output.getNet() is not None:
                    island.tie_nets[output.getNet().getId()] = spare.kind

        # Record why a spare counts as used, empty while it is not
        for spare in island.cells:
            if spare.kind in GATES:
                reasons = []
                for iterm in spare.inst.getITerms():
                    if not iterm.isInputSignal():
                        continue
                    pin = iterm.getMTerm().getName()
                    net = iterm.getNet()
                    if net is None:
                        result.fail("floating", spare.name, f"{spare.name} input {pin} has no net")
                        reasons.append(f"input {pin} has no net")
                    elif net.getId() not in island.tie_nets:
                        reasons.append(f"input {pin} is on {net.getName()}, not a tie net of its island")
                output = output_of(spare.inst)
                count = loads(output.getNet() if output else None)
                if count:
                    reasons.append(f"output drives {count} pin{'s' if count > 1 else ''} on {output.getNet().getName()}")
                spare.use = ", ".join(reasons)
            elif spare.kind == FLOP:
                data = spare.inst.findITerm("D").getNet()
                if data is None or island.tie_nets.get(data.getId()) != "tielo":
                    spare.use = f"D is on {data.getName() if data else 'no net'}, not its island's tielo net"


def check_islands(islands, result):
    for island in islands.values():
        ties = [sum(1 for spare in island.cells if spare.kind == kind) for kind in TIES]
        if ties != [1, 1]:
            result.fail("ties", island.label(), f"island {island.label()} has {ties[0]} tiehi and {ties[1]} tielo, "
                        f"needs one of each")
        for spare in island.cells:
            touch = spare.inst.isDoNotTouch()
            if spare.kind != FLOP and not touch:
                result.fail("dont_touch", spare.name, f"{spare.name} is not dont_touch")
            if spare.kind == FLOP and touch:
                result.fail("dont_touch", spare.name, f"{spare.name} is a spare flop held dont_touch, "
                            f"so the clock tree cannot pass it")


def check_flops(islands, result):
    rows = []
    for island in islands.values():
        for spare in island.cells:
            if spare.kind != FLOP:
                continue
            clock = port_of(spare.inst.findITerm("CLK").getNet())
            enable = port_of(spare.inst.findITerm("SE").getNet())
            rows.append((spare, clock, enable))
            if clock != CLOCK_PORT:
                result.fail("clock", spare.name, f"{spare.name} is clocked from '{clock}', not {CLOCK_PORT}")
            if enable != SCAN_ENABLE:
                result.fail("scan", spare.name, f"{spare.name} has SE from '{enable}', not {SCAN_ENABLE}")
    return rows


def measure_distance(block, islands, micron, result):
    """Largest distance from a register to its nearest complete island"""
    registers = [inst for inst in block.getInsts()
                 if REGISTER.match(inst.getMaster().getName()) and not inst.getName().startswith("spare_")]
    complete = [island for island in islands.values() if island.complete()]
    print(f"spare_check: {len(registers)} registers, {len(complete)} of {len(islands)} islands hold every gate kind")
    if not registers:
        result.fail("distance", "", "no register found")
        return None
    if not complete:
        result.fail("distance", "", "no island holds one of each gate kind")
        return None
    centres = [(island, island.centre()) for island in complete]
    worst = (-1.0, None, None)
    for inst in registers:
        x, y = centre(inst)
        distance, island = min(((math.hypot(x - cx, y - cy), island) for island, (cx, cy) in centres), key=lambda pair: pair[0])
        distance /= micron
        if distance > DISTANCE_UM:
            result.far.append((plain(inst.getName()), distance, island.label()))
        if distance > worst[0]:
            worst = (distance, plain(inst.getName()), island.label())
    if result.far:
        names = ", ".join(f"{name} ({distance:.2f} um)" for name, distance, _ in sorted(result.far, key=lambda far: -far[1])[:5])
        result.fail("distance", "", f"{len(result.far)} registers lie over {DISTANCE_UM} um from a complete island: {names}")
    return worst, len(registers), len(complete)


def measure(block, unused):
    result = Result()
    micron = block.getDbUnitsPerMicron()
    square = micron * micron

    # Find the spares and their use
    islands = find_spares(block, result)
    spares = [spare for island in islands.values() for spare in island.cells]
    print(f"spare_check: {len(spares)} spare cells in {len(islands)} islands")
    if not spares:
        result.fail("none", "", "no spare cell in the database")
        return result, islands, []
    mark_use(islands, result)

    # Check ties, dont_touch and the spare flops' clock and scan enable
    print("spare_check: checking ties, dont_touch, and the clock and scan enable of the spare flops")
    check_islands(islands, result)
    flops = check_flops(islands, result)

    # Judge area and count
    area = area_of(spares) / square
    if not AREA_UM2[0] <= area <= AREA_UM2[1]:
        result.fail("area", "", f"spare area {area:.2f} um2 lies outside {AREA_UM2[0]} to {AREA_UM2[1]} um2")
    if len(spares) > CELLS:
        result.fail("cells", "", f"{len(spares)} spare cells, more than {CELLS}")
    if unused:
        for spare in spares:
            if spare.use:
                result.fail("used", spare.name, f"{spare.name} is used: {spare.use}")

    # Measure distance
    print("spare_check: measuring the distance from every register to the nearest complete island")
    distance = measure_distance(block, islands, micron, result)
    result.figures = {"area": area, "cells": len(spares), "islands": len(islands), "distance": distance,
                      "flops": len(flops), "used": sum(bool(spare.use) for spare in spares)}
    return result, islands, flops


def tables(islands, flops, micron):
    """Rows of the kind, island, flop and use tables"""
    spares = [spare for island in islands.values() for spare in island.cells]
    square = micron * micron
    by_kind = []
    for kind in KINDS:
        group = [spare for spare in spares if spare.kind == kind]
        area = area_of(group) / square
        used = sum(bool(spare.use) for spare in group)
        by_kind.append([kind, MASTERS[kind], str(len(group)), f"{area:.3f}", str(used), str(len(group) - used)])

    by_island = []
    for island in islands.values():
        x, y = island.centre()
        area = area_of(island.cells) / square
        counts = [str(sum(1 for spare in island.cells if spare.kind == kind)) for kind in KINDS]
        by_island.append([island.label(), f"{x / micron:.2f}", f"{y / micron:.2f}", str(len(island.cells)), f"{area:.3f}", *counts])

    flop_rows = [[spare.name, clock or "none", enable or "none", "used" if spare.use else "tied low"]
                 for spare, clock, enable in flops]

    use_rows = []
    for island in islands.values():
        for kind in KINDS:
            group = [spare for spare in island.cells if spare.kind == kind]
            used = [spare for spare in group if spare.use]
            if used:
                use_rows.append([island.label(), kind, str(len(used)), str(len(group) - len(used)),
                                 " ".join(spare.name for spare in used)])
    return by_kind, by_island, flop_rows, use_rows


KIND_HEADER = ["Kind", "Master", "Cells", "Area um2", "Used", "Left"]
ISLAND_HEADER = ["Island", "x um", "y um", "Cells", "Area um2", *KINDS]
FLOP_HEADER = ["Spare flop", "Clock", "SE", "D"]
USE_HEADER = ["Island", "Kind", "Used", "Left", "Used cells"]


def report(database_path, islands, flops, result, micron, out):
    by_kind, by_island, flop_rows, use_rows = tables(islands, flops, micron)
    figures = result.figures
    worst, registers, complete = figures["distance"] or (None, 0, 0)
    summary = [
        ["spare cells", str(figures["cells"]), f"at most {CELLS}"],
        ["spare area, um2", f"{figures['area']:.2f}", f"{AREA_UM2[0]:.0f} to {AREA_UM2[1]:.0f}"],
        ["islands (complete)", f"{figures['islands']} ({complete})", "one tiehi and one tielo each"],
        ["spare flops", str(figures["flops"]), f"on {CLOCK_PORT}"],
        ["spares used", str(figures["used"]), ""],
        ["registers", str(registers), ""],
        ["largest register to island distance, um",
         f"{worst[0]:.2f} ({worst[1]} to island {worst[2]})" if worst else "not measured", f"at most {DISTANCE_UM}"],
    ]

    # Print the summary, the kinds and the used spares
    for line in simple_table(["Figure", "Value", "Limit"], summary):
        print(f"spare_check: {line}")
    for line in simple_table(KIND_HEADER, by_kind):
        print(f"spare_check: {line}")
    if use_rows:
        for line in simple_table(USE_HEADER, use_rows):
            print(f"spare_check: {line}")

    # Write every table for the run record
    if out is None:
        return
    text = [
        ".. Generated by make spare-check (scripts/spare_check.py) from",
        f"   {database_path}; not edited by hand.",
        "",
        "Spare cells against the specification's limits:",
        "",
        *simple_table(["Figure", "Value", "Limit"], summary), "",
        "Spares by kind:",
        "",
        *simple_table(KIND_HEADER, by_kind), "",
        "Spares by island, with the centre of each island's bounding box:",
        "",
        *simple_table(ISLAND_HEADER, by_island), "",
    ]
    if flop_rows:
        text += ["Spare flops, with the ports that their clock and scan enable trace back to:", "",
                 *simple_table(FLOP_HEADER, flop_rows), ""]
    if use_rows:
        text += ["Used spares by island and kind:", "", *simple_table(USE_HEADER, use_rows), ""]
    with open(out, "w") as handle:
        handle.write("\n".join(text))
    print(f"spare_check: wrote {out}")


# Self-test alterations

def release(inst):
    """Clear dont_touch on a cell and its nets, which odb would otherwise refuse to edit"""
    inst.setDoNotTouch(False)
    for iterm in inst.getITerms():
        if iterm.getNet() is not None:
            iterm.getNet().setDoNotTouch(False)


def nearest_islands(block, islands, micron):
    """Register with the fewest complete islands in reach, and those islands"""
    complete = [(island, island.centre()) for island in islands.values() if island.complete()]
    best = None
    for inst in block.getInsts():
        if not REGISTER.match(inst.getMaster().getName()) or inst.getName().startswith("spare_"):
            continue
        x, y = centre(inst)
        near = [island for island, (cx, cy) in complete if math.hypot(x - cx, y - cy) / micron <= DISTANCE_UM]
        if near and (best is None or len(near) < len(best[1])):
            best = (plain(inst.getName()), near)
    return best


def break_distance(block, islands, micron):
    found = nearest_islands(block, islands, micron)
    if found is None:
        return None, "no register lies within reach of a complete island"
    register, near = found
    for island in near:
        for spare in [spare for spare in island.cells if spare.kind == "xor2"]:
            release(spare.inst)
            odb.dbInst_destroy(spare.inst)
    labels = ", ".join(island.label() for island in near)
    return ("distance", register), (f"destroyed every xor2 of {'island' if len(near) == 1 else 'islands'} {labels}, "
                                    f"the complete ones within {DISTANCE_UM} um of {register}")


def break_ties(block, islands, micron):
    island = next(iter(islands.values()))
    tie = next((spare for spare in island.cells if spare.kind == "tielo"), None)
    if tie is None:
        return None, f"island {island.label()} has no tielo to destroy"
    release(tie.inst)
    odb.dbInst_destroy(tie.inst)
    return ("ties", island.label()), f"destroyed {tie.name}"


def break_dont_touch(block, islands, micron):
    gate = next((spare for island in islands.values() for spare in island.cells if spare.kind == "nand2"), None)
    if gate is None:
        return None, "no nand2 spare to release"
    gate.inst.setDoNotTouch(False)
    return ("dont_touch", gate.name), f"cleared dont_touch on {gate.name}"


def break_unused(block, islands, micron):
    island = next((island for island in islands.values() if {"inv", "buf"} <= island.kinds()), None)
    if island is None:
        return None, "no island holds an inv and a buf"
    inverter = next(spare for spare in island.cells if spare.kind == "inv")
    buffer = next(spare for spare in island.cells if spare.kind == "buf")

    # Release both for the edit, then hold the cells again
    release(inverter.inst)
    release(buffer.inst)
    output = output_of(inverter.inst)
    net = output.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{inverter.name}_selftest")
        output.connect(net)
    load = buffer.inst.findITerm("A")
    load.disconnect()
    load.connect(net)
    inverter.inst.setDoNotTouch(True)
    buffer.inst.setDoNotTouch(True)
    return ("used", inverter.name), f"connected {inverter.name} to the input of {buffer.name}"


def selftest(path, unused):
    """Each altered copy must fail on the target that it breaks, and the database itself must not"""
    block, error = load(path)
    if block is None:
        print(f"spare_check: FAIL: {error}")
        return 1
    micron = block.getDbUnitsPerMicron()
    print("spare_check: selftest: checking the database as read")
    base, _, _ = measure(block, unused)
    print(f"spare_check: selftest: the database as read "
          + (f"misses {len(base.failures)} targets" if base.failures else "meets every target"))
    cases = [("distance", break_distance), ("ties", break_ties), ("dont_touch", break_dont_touch)]
    if unused:
        cases.append(("used", break_unused))

    status = 0
    for label, alter in cases:
        block, error = load(path)
        islands = find_spares(block, Result())
        print(f"spare_check: selftest {label}: altering a fresh copy")
        expected, action = alter(block, islands, micron) if islands else (None, "no spare cell in the database")
        if expected is None:
            print(f"spare_check: selftest {label}: FAIL: cannot alter the copy, {action}")
            status = 1
            continue
        print(f"spare_check: selftest {label}: {action}")
        if base.reason(*expected) is not None:
            print(f"spare_check: selftest {label}: FAIL: the database as read already misses this target")
            status = 1
            continue
        result, _, _ = measure(block, unused)
        reason = result.reason(*expected)
        if reason is not None:
            print(f"spare_check: selftest {label}: check failed as it must: {reason}")
        else:
            print(f"spare_check: selftest {label}: FAIL: the check did not fail on the altered copy")
            status = 1
    print(f"spare_check: selftest {'PASS' if status == 0 else 'FAIL'}")
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--unused", action="store_true", help="every spare must be unused, as on the base")
    parser.add_argument("--out", help="reStructuredText file for the figures")
    parser.add_argument("--selftest", action="store_true", help="alter copies of the database, each of which must fail")
    arguments = parser.parse_args()

    print(f"spare_check: reading {arguments.odb}")
    if arguments.selftest:
        return selftest(arguments.odb, arguments.unused)
    block, error = load(arguments.odb)
    if block is None:
        print(f"spare_check: FAIL: {error}")
        return 1

    result, islands, flops = measure(block, arguments.unused)
    if islands:
        report(arguments.odb, islands, flops, result, block.getDbUnitsPerMicron(), arguments.out)
    for _, _, text in result.failures:
        print(f"spare_check: FAIL: {text}")
    if result.failures:
        return 1
    print("spare_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
