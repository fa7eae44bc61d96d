#!/usr/bin/env python3
"""Liberty views against the block's port timing"""

import argparse
import os
import re
import sys

from rst_table import simple_table

CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))

# One port of each direction per group, and the first bit of each input bus
PORTS = (
    ("ingress", "ingress_valid"),
    ("ingress", "ingress_data[0]"),
    ("ingress", "ingress_ready"),
    ("timestamp", "timestamp_valid"),
    ("timestamp", "timestamp_value[0]"),
    ("lane", "lane_ready"),
    ("lane", "lane_valid"),
    ("lane", "lane_data[0]"),
    ("ring", "ring_in_valid"),
    ("ring", "ring_in_data[0]"),
    ("ring", "ring_out_valid"),
    ("ring", "ring_out_data[0]"),
    ("scan", "scan_in[0]"),
    ("scan", "scan_out[0]"),
)

# The views' resolved reference arrival must match sign-off's within this,
# and a port's slack in the views' session must match sign-off's own row.
# An arc of a view may be better than the block by the slack tolerance at
# most.
REFERENCE_TOLERANCE_PS = 0.5
SLACK_TOLERANCE_PS = 0.05

EDGES = ("rise", "fall")

# The block without drivers and derates, with ideal edges at its inputs,
# with the budget driver's transitions at its clock pins, and at its data
# inputs
CONDITIONS = ("ideal", "clock_driven", "data_driven")

# The view that the top reads for each check, the arc and its tables
ARCS = {
    ("input", "max"): ("max", "setup_rising", ("rise_constraint", "fall_constraint")),
    ("input", "min"): ("min", "hold_rising", ("rise_constraint", "fall_constraint")),
    ("output", "max"): ("max", "rising_edge", ("cell_rise", "cell_fall")),
    ("output", "min"): ("min", "rising_edge", ("cell_rise", "cell_fall")),
}

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []


def parse_liberty(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("file", [])
    stack = [root]
    at = 0
    while at < len(tokens):
        word = tokens[at]
        if word == "}":
            stack.pop()
            at += 1
            continue
        if word == ";":
            at += 1
            continue
        if tokens[at + 1] == ":":
            stack[-1].attrs[word] = tokens[at + 2].strip('"')
            at += 3
            continue
        if tokens[at + 1] != "(":
            raise ValueError(f"{path}: cannot parse near '{' '.join(tokens[at:at + 6])}'")
        close = tokens.index(")", at)
        args = [item.strip('"') for item in tokens[at + 2:close] if item != ","]
        if close + 1 < len(tokens) and tokens[close + 1] == "{":
            group = Group(word, args)
            stack[-1].groups.append(group)
            stack.append(group)
            at = close + 2
        else:
            stack[-1].attrs[word] = args
            at = close + 1
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


def find_pins(group, found):
    for child in group.groups:
        if child.kind == "pin":
            found[child.args[0]] = child
        find_pins(child, found)
    return found


def numbers(values):
    return [float(item) for item in ",".join(values).replace(" ", "").split(",") if item]


def at_load(table, load):
    values = numbers(table.attrs["values"])
    if len(values) == 1:
        return values[0], False
    index = numbers(table.attrs["index_1"])
    # Extend the first or last segment past the table's ends, as the timer does
    left = 0
    while left < len(index) - 2 and load > index[left + 1]:
        left += 1
    share = (load - index[left]) / (index[left + 1] - index[left])
    outside = not index[0] <= load <= index[-1]
    return values[left] + share * (values[left + 1] - values[left]), outside


def liberty_edges(pin, kind, tables):
    """The arc's related pin and its table for each edge at the pin, None where it has none"""
    timings = [group for group in pin.groups if group.kind == "timing" and group.attrs.get("timing_type") == kind]
    if len(timings) != 1:
        raise ValueError(f"pin {pin.args[0]} has {len(timings)} {kind} arcs")
    found = {table.kind: table for table in timings[0].groups if table.kind in tables}
    if not found:
        raise ValueError(f"pin {pin.args[0]}: {kind} arc has no table")
    return timings[0].attrs.get("related_pin"), {edge: found.get(name) for edge, name in zip(EDGES, tables)}


def has_arc(pin, kind):
    return any(group.kind == "timing" and group.attrs.get("timing_type") == kind for group in pin.groups)


def read_view(path):
    """The pins of a timing model, after checking its units"""
    library = parse_liberty(path)
    units = library.groups[0]
    if units.attrs.get("time_unit") != "1ps" or units.attrs.get("capacitive_load_unit") != ["1", "fF"]:
        raise ValueError(f"{path}: units are not ps and fF")
    return find_pins(library, {})


def read_views_sdc(path):
    """Clock periods and uncertainties, resolved port delays, loads, and the ports under set_max_delay or
    set_case_analysis, of the views' own SDC"""
    facts = {"period": {}, "setup": {}, "hold": {}, "delay": {}, "load": {}, "bounded": set(), "constant": set()}
    port = r"\[get_ports \{([^}]+)\}\]$"
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.split("\n"):
        if match := re.match(r"create_clock -name (\S+) -period (\S+) ", line):
            facts["period"][match[1]] = float(match[2])
        elif match := re.match(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)$", line):
            facts[match[1]][match[3]] = float(match[2])
        elif match := re.match(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*" + port, line):
            facts["delay"][(match[5], match[4])] = (float(match[2]), match[3])
        elif match := re.match(r"set_load -pin_load (\S+) " + port, line):
            facts["load"][match[2]] = float(match[1])
        elif line.startswith("set_max_delay "):
            facts["bounded"].update(re.findall(r"get_ports \{([^}]+)\}", line))
        elif line.startswith("set_case_analysis "):
            facts["constant"].update(re.findall(r"get_ports \{([^}]+)\}", line))
    return facts


def read_views_ports(path, referenced=True):
    """Port slacks by check and edge, as text, and the reference registers"""
    slacks, references = {}, {}
    columns = (("max", "min") + tuple(f"{side}_{edge}" for side in ("max", "min") for edge in EDGES)
               + tuple(f"slew_{edge}" for edge in EDGES))
    with open(path) as handle:
        for line in handle:
            field = line.rstrip("\n").split("\t")
            if field[0] == "port":
                if len(field) != 3 + len(columns):
                    raise ValueError(f"{path}: cannot read '{line.strip()}'")
                slacks[field[1]] = dict(zip(columns, field[3:]))
                slacks[field[1]]["direction"] = field[2]
            elif field[0] == "reference":
                references[field[1]] = (field[2], float(field[3]), float(field[4]))
    if not slacks or (referenced and not references):
        raise ValueError(f"{path} holds no port slacks or no reference register")
    return slacks, references


def finite(text):
    return text not in ("INF", "-INF")


def read_signoff(path):
    """Sign-off's slacks in ps of the paths that start or end at a port, by side and port, and its reference registers"""
    facts = {"max": {}, "min": {}, "reference": {}}
    ended = False
    with open(path) as handle:
        for line in handle:
            field = line.rstrip("\n").split("\t")
            ended = field[0] == "end"
            if field[0] == "reference":
                facts["reference"][field[1]] = (field[2], 1000 * float(field[3]))
            elif field[0] == "slack" and field[2] in ("setup", "output setup", "hold", "output hold"):
                port = field[5] if field[3] == "1" else field[6]
                slack = 1000 * float(field[4])
                side = facts[field[1]]
                side[port] = min(slack, side.get(port, slack))
    if not ended:
        raise ValueError(f"{path} is cut off")
    return facts


def block_figure(direction, side, slack, delay, period, setup, hold):
    """The setup, hold or clock to output that a port slack leaves at the resolved delay"""
    if direction == "input" and side == "max":
        return period - setup - delay - slack
    if direction == "input":
        return delay - slack - hold
    if side == "max":
        return period - setup - delay - slack
    return slack + hold - delay


def read_blocks(views, corner):
    """The block's port slacks under each condition"""
    blocks = {}
    for condition in CONDITIONS:
        path = os.path.join(views, f"ports_{condition}_{corner}.tsv")
        if not os.path.isfile(path):
            raise ValueError(f"{path} is missing")
        blocks[condition], _ = read_views_ports(path, referenced=False)
    return blocks


def hold_to_block(pins, constraints, blocks):
    """Each arc of the max and min views by edge, with the block's worst figure over the conditions; the arcs that
    are better than the block; those that cannot be held to it; and the ports left out, with the reason"""
    arcs, better_arcs, unheld, left_out = {}, [], [], []
    for port in sorted(pins["max"]):
        direction = pins["max"][port].attrs.get("direction")
        timed = any(group.kind == "timing" for view in ("max", "min") for group in pins[view][port].groups)
        rows = [block.get(port) for block in blocks.values()]
        if None in rows and not timed:
            left_out.append(f"{port} (no timed port)")
            continue
        if None in rows or any(row["direction"] != direction for row in rows):
            raise ValueError(f"the block has no {direction} row for {port} under every condition")

        # Leave out the clock pins, the constants and the ports under a bound,
        # which a clocked arc cannot stand for
        exception = ("clock" if pins["max"][port].attrs.get("clock") == "true" else
                     "set_case_analysis" if port in constraints["constant"] else
                     "set_max_delay" if port in constraints["bounded"] else None)
        if exception:
            left_out.append(f"{port} ({exception})")
            continue

        for side in ("max", "min"):
            view, kind, tables = ARCS[(direction, side)]
            pin = pins[view][port]
            paths = {edge: [row[f"{side}_{edge}"] for row in rows] for edge in EDGES}
            if not has_arc(pin, kind):
                if any(finite(slack) for slacks in paths.values() for slack in slacks):
                    unheld.append(f"{port} {kind}: the block has a path, the {view} view no arc")
                continue
            related, edge_tables = liberty_edges(pin, kind, tables)
            if (port, side) not in constraints["delay"]:
                raise ValueError(f"no -{side} delay on {port} in the SDC")
            delay, clock = constraints["delay"][(port, side)]
            if clock != related:
                raise ValueError(f"{port}: Liberty arc is related to {related}, the SDC's delay to {clock}")
            figure = {"period": constraints["period"][clock], "setup": constraints["setup"][clock],
                      "hold": constraints["hold"][clock]}
            load = constraints["load"].get(port, 0.0) if direction == "output" else 0.0
            earliest = (direction, side) == ("output", "min")
            arcs[(port, side)] = {}
            for edge in EDGES:
                found = [finite(slack) for slack in paths[edge]]
                if edge_tables[edge] is None and not any(found):
                    continue
                if edge_tables[edge] is None:
                    unheld.append(f"{port} {kind} {edge}: the block has a path, the {view} view no table")
                    continue
                if not all(found):
                    unheld.append(f"{port} {kind} {edge}: the {view} view has a table, the block not a path "
                                  f"under every condition")
                    continue
                value, extended = at_load(edge_tables[edge], load)
                figures = [block_figure(direction, side, float(slack), delay, **figure) for slack in paths[edge]]
                bound = min(figures) if earliest else max(figures)
                arcs[(port, side)][edge] = (value, bound, extended, dict(zip(CONDITIONS, figures)))
                better = value - bound if earliest else bound - value
                if better > SLACK_TOLERANCE_PS:
                    better_arcs.append(f"{port} {kind} {edge} in the {view} view: {value:.2f} ps, "
                                       f"the block {bound:.2f} ps, {better:.2f} ps better")
    return arcs, better_arcs, unheld, left_out


def compare_corner(views, timing, corner, tag):
    views_max = os.path.join(views, f"mst_{corner}.lib")
    views_min = os.path.join(views, f"mst_{corner}_min.lib")
    sdc = os.path.join(views, f"mst_func_{corner}.sdc")
    ports = os.path.join(views, f"ports_func_{corner}.tsv")
    tsv = os.path.join(timing, tag, "sta.tsv")
    for path in (views_max, views_min, sdc, ports, tsv):
        if not os.path.isfile(path):
            raise ValueError(f"{path} is missing")
    print(f"compare: {corner} views {views_max} and {views_min} against {tsv}", flush=True)
    pins = {"max": read_view(views_max), "min": read_view(views_min)}
    if set(pins["max"]) != set(pins["min"]):
        raise ValueError(f"{views_max} and {views_min} have different pins")
    constraints = read_views_sdc(sdc)
    session, references = read_views_ports(ports)
    blocks = read_blocks(views, corner)
    signoff = read_signoff(tsv)

    # Check that sign-off counted from the same registers at the same arrival
    for clock, (pin, early, late) in references.items():
        if clock not in signoff["reference"]:
            raise ValueError(f"{tsv}: no reference register for {clock}")
        signoff_pin, signoff_mean = signoff["reference"][clock]
        if signoff_pin != pin:
            raise ValueError(f"{clock}: the views count from {pin}, sign-off from {signoff_pin}")
        if abs((early + late) / 2 - signoff_mean) > REFERENCE_TOLERANCE_PS:
            raise ValueError(f"{clock}: mean arrival at {pin} is {(early + late) / 2:.1f} ps in the views, "
                             f"{signoff_mean:.1f} ps in sign-off")

    arcs, better, unheld, left_out = hold_to_block(pins, constraints, blocks)
    checked = sum(len(edges) for edges in arcs.values())
    print(f"compare: {tag} {checked} arcs by edge held to the block, {len(better)} better than it, "
          f"{len(unheld)} that cannot be held; ports left out: {', '.join(left_out) or 'none'}", flush=True)
    misses = better + unheld

    rows = []
    for group, port in PORTS:
        if port not in pins["max"]:
            raise ValueError(f"{views_max}: no pin {port}")
        direction = pins["max"][port].attrs.get("direction")
        for side in ("max", "min"):
            if (port, side) not in arcs or not arcs[(port, side)]:
                raise ValueError(f"{port}: no {side} arc to compare")
            if direction == "input":
                arc = "setup" if side == "max" else "hold"
            else:
                arc = "clock to output, max" if side == "max" else "clock to output, min"
            pick = min if (direction, side) == ("output", "min") else max
            edges = arcs[(port, side)].values()
            view_ps = pick(value for value, _, _, _ in edges)
            bound_ps = pick(bound for _, bound, _, _ in edges)
            ideal_ps = pick(figures["ideal"] for _, _, _, figures in edges)
            extended = any(outside for _, _, outside, _ in edges)
            if port not in session or not finite(session[port][side]):
                raise ValueError(f"{ports}: no {side} slack for {port}")

            # Take the port's worst path from the views' session, which reads
            # sign-off's parasitics and SDC. Sign-off lists a path only where
            # it is the worst at its endpoint, so its row for an input can be
            # a better path, and for an output it must be the same one.
            delay, clock = constraints["delay"][(port, side)]
            figure = {"period": constraints["period"][clock], "setup": constraints["setup"][clock],
                      "hold": constraints["hold"][clock]}
            slack = float(session[port][side])
            listed = signoff[side].get(port)
            if listed is not None and direction == "output" and abs(listed - slack) > SLACK_TOLERANCE_PS:
                raise ValueError(f"{port}: {side} slack {slack:.2f} ps in the views' session, {listed:.2f} ps in sign-off")
            if listed is not None and direction == "input" and listed < slack - SLACK_TOLERANCE_PS:
                raise ValueError(f"{port}: sign-off has a {side} path of {listed:.2f} ps, worse than the port's worst "
                                 f"{slack:.2f} ps in the views' session")
            block_ps = block_figure(direction, side, slack, delay, **figure)
            if extended:
                arc += f" (table extended to {constraints['load'].get(port, 0.0):g} fF)"
            rows.append((group, port, arc, tag, view_ps, bound_ps, view_ps - bound_ps, ideal_ps, block_ps, slack, listed))
            print(f"compare: {tag} {port} {arc}: view {view_ps:.1f} ps, block {bound_ps:.1f} ps "
                  f"({ideal_ps:.1f} ps with ideal edges, {block_ps:.1f} ps with sign-off's SDC)", flush=True)
    return rows, [f"{tag} {miss}" for miss in misses]


def main():
    parser = argparse.ArgumentParser(description="Compare port arcs of the Liberty views with the block's timing.")
    parser.add_argument("views", help="folder with each corner's mst_CORNER.lib, mst_CORNER_min.lib, mst_func_CORNER.sdc "
                                      "and the ports_*_CORNER.tsv of the views' sessions")
    parser.add_argument("timing", help="sign-off's timing folder of the func mode, with SS, TT and FF")
    parser.add_argument("--table", help="write the table here as reStructuredText")
    args = parser.parse_args()

    rows, misses = [], []
    try:
        for corner, tag in CORNERS:
            corner_rows, corner_misses = compare_corner(args.views, args.timing, corner, tag)
            rows += corner_rows
            misses += corner_misses
    except (ValueError, KeyError, IndexError, OSError) as error:
        print(f"compare: FAIL: {error}", file=sys.stderr)
        return 1

    header = ("Group", "Port", "Arc", "Corner", "View (ps)", "Block (ps)", "Difference (ps)", "Ideal edges (ps)",
              "Sign-off's SDC (ps)", "Port slack (ps)", "Sign-off's row (ps)")
    cells = [header] + [(group, f"``{port}``", arc, tag, f"{view:.1f}", f"{bound:.1f}", f"{difference:+.1f}",
                         f"{ideal:.1f}", f"{block:.1f}", f"{slack:.1f}", "none" if listed is None else f"{listed:.1f}")
                        for group, port, arc, tag, view, bound, difference, ideal, block, slack, listed in rows]
    table = "\n".join(simple_table(header, cells[1:]))
    print(table)
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(table + "\n")
    worst = max(rows, key=lambda row: abs(row[4] - row[8]))
    unlisted = sum(row[10] is None for row in rows)
    print(f"compare: {len(rows)} arcs in the table, {unlisted} without a path in sign-off's own rows, "
          f"largest difference from the block with sign-off's SDC {worst[4] - worst[8]:+.1f} ps "
          f"on {worst[1]} {worst[2]} at {worst[3]}")
    for miss in misses:
        print(f"compare: MISS {miss}", file=sys.stderr)
    if misses:
        print(f"compare: FAIL: {len(misses)} arcs of the views are better than the block or not held to it",
              file=sys.stderr)
        return 1
    print("compare: no arc of the views is better than the block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
