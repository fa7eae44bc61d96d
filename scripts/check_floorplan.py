#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import os
import re
import sys
from pathlib import Path

import odb

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.015
MIN_CHANNEL = 10.0
HALO = 1.0
CHAINS = 16
RING_CHAIN = 15
ROUTING_LAYERS = ("M2", "M7")
MAX_SLVT_SHARE = 0.32

# Hold repair strings up to eight buffers on a scan input
BUFFER_DEPTH = 32
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LEGAL_ORIENTATIONS = {"R0", "MX", "MY", "R180"}
FACING = {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}

PIN_SIDES = [
    (re.compile(r"^(ingress_|timestamp_|core_clk$|core_rst_n$)"), "west"),
    (re.compile(r"^lane_"), "east"),
    (re.compile(r"^ring_"), "north"),
    (re.compile(r"^scan_"), "south"),
]


class Check:
    def __init__(self):
        self.failures = 0
        self.failed_groups = set()

    def expect(self, condition, message, group=None):
        if condition:
            print(f"  ok    {message}")
        else:
            print(f"  FAIL  {message}")
            self.failures += 1
            self.failed_groups.add(group)
        return condition


def microns(value, units):
    return value / units


def side_of(box, die):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    return "inside"


def check_utilization(check, block, synth_path, units):
    print("Utilization at floorplan")
    if not synth_path.exists():
        check.expect(False, f"{synth_path} exists")
        return
    database = odb.dbDatabase.create()
    odb.read_db(database, str(synth_path))
    area = 0
    for inst in database.getChip().getBlock().getInsts():
        master = inst.getMaster()
        area += master.getWidth() * master.getHeight()
    core = block.getCoreArea()
    utilization = area / (core.dx() * core.dy())
    check.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"synthesized cells and macros fill {100 * utilization:.1f}% of the core (target {100 * UTILIZATION:.0f}%)")
    aspect = core.dx() / core.dy()
    check.expect(abs(aspect - 1.6) < 0.02, f"core aspect {aspect:.3f}, east-west over north-south (target 1.6)")


def pin_edge(inst):
    """Box of the macro's signal pins, in the placed orientation."""
    box = None
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        if box is None:
            box = [pin.xMin(), pin.yMin(), pin.xMax(), pin.yMax()]
        else:
            box = [min(box[0], pin.xMin()), min(box[1], pin.yMin()), max(box[2], pin.xMax()), max(box[3], pin.yMax())]
    return box


def check_macros(check, block, units):
    print("Macros")
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check.expect(len(macros) == 12, f"{len(macros)} SRAMs (expected 12)")
    for inst in macros:
        name = inst.getName()
        orient = inst.getOrient()
        box = inst.getBBox()
        check.expect(orient in LEGAL_ORIENTATIONS, f"{name} orientation {orient} keeps its pin edge vertical")
        check.expect((box.xMin() - core.xMin()) % block.getRows()[0].getSite().getWidth() == 0
                     and (box.yMin() - core.yMin()) % block.getRows()[0].getSite().getHeight() == 0,
                     f"{name} on the site and row grid")

        # Find the side the pins sit on, then the free width in front of it
        pins = pin_edge(inst)
        if pins is None:
            check.expect(False, f"{name} has signal pins")
            continue
        facing = "west" if pins[0] - box.xMin() < box.xMax() - pins[2] else "east"
        check.expect(FACING.get(orient) == facing, f"{name} pins face {facing}, as {orient} requires")
        if facing == "west":
            limit = core.xMin()
            for other in macros:
                other_box = other.getBBox()
                if other is not inst and other_box.xMax() <= box.xMin() and other_box.yMin() < box.yMax() and box.yMin() < other_box.yMax():
                    limit = max(limit, other_box.xMax())
            channel = box.xMin() - limit
        else:
            limit = core.xMax()
            for other in macros:
                other_box = other.getBBox()
                if other is not inst and other_box.xMin() >= box.xMax() and other_box.yMin() < box.yMax() and box.yMin() < other_box.yMax():
                    limit = min(limit, other_box.xMin())
            channel = limit - box.xMax()
        check.expect(microns(channel, units) >= MIN_CHANNEL,
                     f"{name} faces a channel of {microns(channel, units):.1f} um (at least {MIN_CHANNEL:.0f})")


def check_keepouts(check, block, units):
    print("Keep-outs")
    soft = [blockage for blockage in block.getBlockages() if blockage.isSoft()]
    hard = [blockage for blockage in block.getBlockages() if not blockage.isSoft()]
    check.expect(len(soft) >= 8, f"{len(soft)} soft blockages over channel mouths and slivers (at least the 8 mouths)")
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    halo = int(HALO * units)

    def in_halo(box):
        return any(box.xMin() < macro.xMax() + halo and macro.xMin() - halo < box.xMax()
                   and box.yMin() < macro.yMax() + halo and macro.yMin() - halo < box.yMax()
                   for macro in macros)

    # No row reaches into a halo, so legalized cells stay out of it
    rows = list(block.getRows())
    check.expect(not any(in_halo(row.getBBox()) for row in rows),
                 f"no row of {len(rows)} enters the {HALO} um SRAM halo")

    # Cells are held to the halo once they are legal. Global placement
    # leaves them off the rows, and legalization moves them out.
    row_starts = {row.getBBox().yMin() for row in rows}
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    off_rows = sum(1 for inst in cells if inst.getBBox().yMin() not in row_starts)
    intruders = sum(1 for inst in cells if in_halo(inst.getBBox()))
    if off_rows:
        print(f"  note  {off_rows} cells are not legalized yet, {intruders} of all cells within the halo")
    else:
        check.expect(intruders == 0, f"{intruders} cells within the {HALO} um SRAM halo")
    print(f"  note  {len(hard)} hard placement blockages")


def check_pins(check, block):
    print("Pin sides")
    die = block.getDieArea()
    misplaced = []
    unplaced = []
    count = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        expected = next((side for pattern, side in PIN_SIDES if pattern.search(name)), None)
        if expected is None:
            misplaced.append(f"{name} belongs to no group")
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            unplaced.append(name)
            continue
        count += 1
        side = side_of(boxes[0], die)
        if side != expected:
            misplaced.append(f"{name} on the {side} edge, not {expected}")
    check.expect(not unplaced, f"every signal pin placed ({len(unplaced)} unplaced)")
    check.expect(not misplaced, f"{count} pins on their group's edge" + (f": {misplaced[:3]}" if misplaced else ""))


def clock_port(net):
    """Trace a clock net back through buffers and clock gates to its port."""
    seen = 0
    while net is not None and not net.getBTerms():
        driver = next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None or seen > 64:
            return None
        inputs = [iterm for iterm in driver.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        clock = [iterm for iterm in inputs if iterm.getMTerm().getName() == "CLK"]
        chosen = clock or inputs
        net = chosen[0].getNet() if chosen else None
        seen += 1
    return net.getBTerms()[0].getName() if net is not None else None


def synchronizer_instances(files):
    names = set()
    pattern = re.compile(r"\b(mst_sync|mst_reset_sync)\b\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(")
    for path in files:
        for match in pattern.finditer(Path(path).read_text()):
            names.add(match.group(2))
    return names


def first_stage(inst, synchronizers):
    """A synchronizer flop whose D is not fed by a flop of its own synchronizer."""
    parts = inst.getName().split(".")
    group = [index for index, part in enumerate(parts) if part in synchronizers]
    if not group:
        return False
    prefix = ".".join(parts[: group[-1] + 1]) + "."
    net = inst.findITerm("D").getNet()
    for _ in range(4):
        if net is None:
            return True
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return True
        source = driver.getInst()
        if source.getName().startswith(prefix) and source.getMaster().isSequential():
            return False
        inputs = [iterm for iterm in source.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            return True
        net = inputs[0].getNet()
    return True


def check_scan(check, block, rtl_files):
    print("Scan")
    flops = [inst for inst in block.getInsts()
             if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
             and not inst.getMaster().getName().startswith("ICG")]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
    check.expect(not plain, f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops" + (f", first plain {plain[0]}" if plain else ""))

    stitched = [inst for inst in flops if inst.findITerm("SI") and inst.findITerm("SI").getNet() is not None]
    if not stitched:
        print("  note  chains not stitched yet")
        return
    synchronizers = synchronizer_instances(rtl_files)
    check.expect(bool(synchronizers), f"{len(synchronizers)} synchronizer instances found in the RTL")

    # Walk each chain from scan_in to scan_out
    on_chain = 0
    for chain in range(CHAINS):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        net = scan_in.getNet() if scan_in else None
        clocks = set()
        last = None
        length = 0
        while net is not None:
            loads = scan_loads(net)
            if len(loads) != 1:
                break
            last = loads[0].getInst()
            clocks.add(clock_port(last.findITerm("CLK").getNet()))
            length += 1
            net = last.findITerm("QN").getNet()
            if length > len(flops):
                break
        ends = scan_out is not None and net is not None and scan_out.getNet() is not None and reaches(net, scan_out)
        expected = "ring_clk" if chain == RING_CHAIN else "core_clk"
        on_chain += length
        check.expect(ends and clocks == {expected},
                     f"chain {chain}: {length} flops from scan_in[{chain}] to scan_out[{chain}] on {', '.join(sorted(str(c) for c in clocks))}")
        if last is not None:
            check.expect(not first_stage(last, synchronizers), f"chain {chain} ends on {last.getName()}, no synchronizer's first stage")
    check.expect(on_chain == len(flops), f"{on_chain} of {len(flops)} flops on the {CHAINS} chains")


def scan_loads(net):
    """Scan inputs that a net reaches directly or through repair buffers."""
    found = []
    pending = [net]
    for _ in range(BUFFER_DEPTH):
        if not pending:
            break
        following = []
        for current in pending:
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                    found.append(iterm)
                elif master.startswith("BUF"):
                    output = next((term.getNet() for term in inst.getITerms() if term.isOutputSignal()), None)
                    if output is not None:
                        following.append(output)
        pending = following
    return found


def reaches(net, bterm):
    """The chain's last net reaches the port, directly or through port buffers."""
    for _ in range(BUFFER_DEPTH):
        if bterm.getNet() == net:
            return True
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        buffers = [iterm.getInst() for iterm in loads if iterm.getInst().getMaster().getName().startswith("BUF")]
        if not buffers:
            return False
        outputs = [iterm for inst in buffers for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() == bterm.getNet()]
        if outputs:
            return True
        net = next((iterm.getNet() for inst in buffers for iterm in inst.getITerms() if iterm.isOutputSignal()), None)
        if net is None:
            return False
    return False


def check_routing(check, block, units):
    print("Routing layers and the M7 reservation")
    low = os.environ.get("MIN_ROUTING_LAYER")
    high = os.environ.get("MAX_ROUTING_LAYER")
    check.expect((low, high) == ROUTING_LAYERS, f"signal routing on {low} to {high} (expected M2 to M7)")

    tech = block.getDataBase().getTech()
    m7 = tech.findLayer("M7")
    grid = block.findTrackGrid(m7)
    tracks = grid.getGridX() if grid else []
    die = block.getDieArea()
    reserved = {}
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() == m7:
            reserved[(box.xMin() + box.xMax()) // 2] = box
    expected = [x for index, x in enumerate(tracks) if index % 3 == 2]
    full = [x for x in expected if x in reserved and reserved[x].yMin() <= die.yMin() and reserved[x].yMax() >= die.yMax()]
    check.expect(tracks and len(full) == len(expected) and len(reserved) == len(expected),
                 f"{len(full)} of {len(tracks)} M7 tracks blocked over the whole die, every third one")

    # No supply strap may sit on a reserved track
    clashes = 0
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.getTechLayer() != m7 or wire.isVia():
                    continue
                for x in expected:
                    if wire.xMin() < x + m7.getWidth() and x - m7.getWidth() < wire.xMax():
                        clashes += 1
    check.expect(clashes == 0, f"{clashes} M7 supply shapes on reserved tracks")

    # Each supply needs a strap every 28 triples of tracks over the core
    core = block.getCoreArea()
    track_pitch = tracks[1] - tracks[0] if len(tracks) > 1 else 1
    expected_straps = core.dx() // (28 * 3 * track_pitch)
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        straps = 0
        if net is not None:
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if not wire.isVia() and wire.getTechLayer() == m7 and wire.getDY() >= core.dy() // 2:
                        straps += 1
        check.expect(straps >= expected_straps,
                     f"{straps} M7 straps on {name} (at least {expected_straps}, one every 28 track triples)")


def reserved_tracks(block):
    m7 = block.getDataBase().getTech().findLayer("M7")
    grid = block.findTrackGrid(m7)
    tracks = grid.getGridX() if grid else []
    return m7, [x for index, x in enumerate(tracks) if index % 3 == 2]


def check_vt(check, block):
    print("Threshold voltage mix")
    counts = {"L": 0, "R": 0, "SL": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL_ONLY.match(master.getName()):
            continue
        flavor = master.getName().rsplit("_", 1)[-1]
        if flavor in counts:
            counts[flavor] += 1
    total = sum(counts.values())
    share = counts["SL"] / total if total else 1.0
    print(f"  note  {counts['L']} LVT, {counts['R']} RVT, {counts['SL']} SLVT cells")
    check.expect(total > 0 and share <= MAX_SLVT_SHARE,
                 f"SLVT share {100 * share:.1f}% of {total} cells (at most {100 * MAX_SLVT_SHARE:.0f}%)", "vt")


def check_routed_m7(check, block):
    print("Signal wires on the reserved M7 tracks")
    m7, reserved = reserved_tracks(block)
    half = m7.getWidth() // 2
    routed = 0
    clashes = []
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        routed += 1
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia()
                    if via is None or via.getTopLayer() != m7:
                        continue
                elif box.getTechLayer() != m7:
                    continue
                if any(box.xMin() < x + half and x - half < box.xMax() for x in reserved):
                    clashes.append(net.getName())
    check.expect(routed > 0, f"{routed} signal nets have detailed wires", "m7")
    check.expect(not clashes, f"{len(clashes)} M7 shapes on reserved tracks"
                 + (f", first on {clashes[0]}" if clashes else ""), "m7")


def run_checks(database, odb_path, rtl_files, routed=False):
    check = Check()
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    check_utilization(check, block, Path(odb_path).parent / "1_synth.odb", units)
    check_macros(check, block, units)
    check_keepouts(check, block, units)
    check_pins(check, block)
    check_scan(check, block, rtl_files)
    check_routing(check, block, units)
    if routed:
        check_vt(check, block)
        check_routed_m7(check, block)
    return check


def break_routed(block):
    """Swap half the cells to SLVT and lay one signal wire on a reserved M7 track."""
    database = block.getDataBase()
    swapped = 0
    for index, inst in enumerate(block.getInsts()):
        name = inst.getMaster().getName()
        if index % 2 or inst.getMaster().isBlock() or PHYSICAL_ONLY.match(name) or inst.isDoNotTouch():
            continue
        for suffix in ("_L", "_R"):
            if name.endswith(suffix):
                twin = database.findMaster(name[: -len(suffix)] + "_SL")
                if twin is not None and inst.swapMaster(twin):
                    swapped += 1
    m7, reserved = reserved_tracks(block)
    net = block.findNet("lane_valid")
    die = block.getDieArea()
    encoder = odb.dbWireEncoder()
    if net.getWire() is None:
        encoder.begin(odb.dbWire_create(net))
    else:
        encoder.append(net.getWire())
    encoder.newPath(m7, "ROUTED")
    encoder.addPoint(reserved[len(reserved) // 2], die.yMin() + die.dy() // 4)
    encoder.addPoint(reserved[len(reserved) // 2], die.yMin() + die.dy() // 2)
    encoder.end()
    print(f"Self-test: {swapped} cells swapped to SLVT, one M7 wire added to {net.getName()} on a reserved track")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", nargs="?", default=os.environ.get("MST_CHECK_ODB"), help="placed database")
    parser.add_argument("--selftest", action="store_true", default=os.environ.get("MST_SELFTEST") == "1",
                        help="turn one SRAM round and expect a failure")
    parser.add_argument("--routed", action="store_true", default=os.environ.get("MST_ROUTED") == "1",
                        help="also check the Vt mix and the wires on the reserved M7 tracks")
    arguments = parser.parse_args()
    if not arguments.odb:
        sys.exit("check_floorplan: name a placed database")
    rtl_files = os.environ.get("MST_RTL_FILES", "").split()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    print(f"Checking {arguments.odb}")

    if arguments.selftest:
        # Turn a west-facing SRAM to face east, into the back of its neighbour
        block = database.getChip().getBlock()
        victim = next(inst for inst in block.getInsts()
                      if inst.getMaster().isBlock() and inst.getOrient() == "R0")
        print(f"Self-test: turning {victim.getName()} from R0 to MY")
        victim.setPlacementStatus("PLACED")
        victim.setOrient("MY")
        bad = Path(os.environ.get("MST_SELFTEST_DIR", "/tmp")) / "check_floorplan_bad.odb"
        odb.write_db(database, str(bad))
        if arguments.routed:
            break_routed(block)
        check = run_checks(database, arguments.odb, rtl_files, arguments.routed)
        expected = {"vt", "m7"} if arguments.routed else set()
        if check.failures == 0 or not expected <= check.failed_groups:
            print("SELF-TEST FAILED: the check passed a database with a turned SRAM"
                  + (", half its cells in SLVT and a wire on a reserved track" if arguments.routed else ""))
            sys.exit(1)
        print(f"Self-test passed: the check found {check.failures} faults in {bad}")
        return

    failures = run_checks(database, arguments.odb, rtl_files, arguments.routed).failures
    if failures:
        print(f"FLOORPLAN CHECK FAILED: {failures} faults")
        sys.exit(1)
    print("Floorplan check passed")


if __name__ == "__main__":
    main()
