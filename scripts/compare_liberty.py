#!/usr/bin/env python3
"""Liberty views against sign-off port timing"""

import argparse
import os
import re
import sys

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
# and a port's slack in the views' session must match sign-off's own row
REFERENCE_TOLERANCE_PS = 0.5
SLACK_TOLERANCE_PS = 0.05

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


def liberty_arc(pin, kind, load, pick):
    """The arc's rise and fall values at the load, reduced by pick, and whether a table was extended"""
    timings = [group for group in pin.groups if group.kind == "timing" and group.attrs.get("timing_type") == kind]
    if len(timings) != 1:
        raise ValueError(f"pin {pin.args[0]} has {len(timings)} {kind} arcs")
    tables = ("cell_rise", "cell_fall") if kind == "rising_edge" else ("rise_constraint", "fall_constraint")
    values = [at_load(table, load) for table in timings[0].groups if table.kind in tables]
    if len(values) != 2:
        raise ValueError(f"pin {pin.args[0]}: {kind} arc lacks a rise or fall table")
    return pick(value for value, _ in values), any(outside for _, outside in values), timings[0].attrs.get("related_pin")


def read_views_sdc(path):
    """Clock periods and uncertainties, resolved port delays and loads of the views' own SDC"""
    facts = {"period": {}, "setup": {}, "hold": {}, "delay": {}, "load": {}}
    port = r"\[get_ports \{([^}]+)\}\]$"
    with open(path) as handle:
        for line in handle:
            if match := re.match(r"create_clock -name (\S+) -period (\S+) ", line):
                facts["period"][match[1]] = float(match[2])
            elif match := re.match(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)$", line):
                facts[match[1]][match[3]] = float(match[2])
            elif match := re.match(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*" + port, line):
                facts["delay"][(match[5], match[4])] = (float(match[2]), match[3])
            elif match := re.match(r"set_load -pin_load (\S+) " + port, line):
                facts["load"][match[2]] = float(match[1])
    return facts


def read_views_ports(path):
    slacks, references = {}, {}
    with open(path) as handle:
        for line in handle:
            field = line.rstrip("\n").split("\t")
            if field[0] == "port":
                slacks[field[1]] = {"max": field[3], "min": field[4]}
            elif field[0] == "reference":
                references[field[1]] = (field[2], float(field[3]), float(field[4]))
    if not slacks or not references:
        raise ValueError(f"{path} holds no port slacks or no reference register")
    return slacks, references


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


def compare_corner(views, timing, corner, tag):
    liberty = os.path.join(views, f"mst_{corner}.lib")
    sdc = os.path.join(views, f"mst_func_{corner}.sdc")
    ports = os.path.join(views, f"ports_func_{corner}.tsv")
    tsv = os.path.join(timing, tag, "sta.tsv")
    for path in (liberty, sdc, ports, tsv):
        if not os.path.isfile(path):
            raise ValueError(f"{path} is missing")
    print(f"compare: {corner} view {liberty} against {tsv}", flush=True)
    library = parse_liberty(liberty)
    units = library.groups[0]
    if units.attrs.get("time_unit") != "1ps" or units.attrs.get("capacitive_load_unit") != ["1", "fF"]:
        raise ValueError(f"{liberty}: units are not ps and fF")
    pins = find_pins(library, {})
    constraints = read_views_sdc(sdc)
    session, references = read_views_ports(ports)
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

    rows = []
    for group, port in PORTS:
        if port not in pins:
            raise ValueError(f"{liberty}: no pin {port}")
        direction = pins[port].attrs.get("direction")
        load = constraints["load"].get(port, 0.0) if direction == "output" else 0.0
        for side in ("max", "min"):
            if direction == "input":
                kind = "setup_rising" if side == "max" else "hold_rising"
                arc = "setup" if side == "max" else "hold"
                view_ps, extended, related = liberty_arc(pins[port], kind, load, max)
            else:
                kind = "rising_edge"
                arc = "clock to output, max" if side == "max" else "clock to output, min"
                view_ps, extended, related = liberty_arc(pins[port], kind, load, max if side == "max" else min)
            if (port, side) not in constraints["delay"]:
                raise ValueError(f"{sdc}: no -{side} delay on {port}")
            delay, clock = constraints["delay"][(port, side)]
            if clock != related:
                raise ValueError(f"{port}: Liberty arc is related to {related}, the SDC's delay to {clock}")
            figure = {"period": constraints["period"][clock], "setup": constraints["setup"][clock],
                      "hold": constraints["hold"][clock]}
            if port not in session or session[port][side] in ("INF", "-INF"):
                raise ValueError(f"{ports}: no {side} slack for {port}")

            # Take the port's worst path from the views' session, which reads
            # sign-off's parasitics and SDC. Sign-off lists a path only where
            # it is the worst at its endpoint, so its row for an input can be
            # a better path, and for an output it must be the same one.
            slack = float(session[port][side])
            listed = signoff[side].get(port)
            if listed is not None and direction == "output" and abs(listed - slack) > SLACK_TOLERANCE_PS:
                raise ValueError(f"{port}: {side} slack {slack:.2f} ps in the views' session, {listed:.2f} ps in sign-off")
            if listed is not None and direction == "input" and listed < slack - SLACK_TOLERANCE_PS:
                raise ValueError(f"{port}: sign-off has a {side} path of {listed:.2f} ps, worse than the port's worst "
                                 f"{slack:.2f} ps in the views' session")
            block_ps = block_figure(direction, side, slack, delay, **figure)
            if extended:
                arc += f" (table extended to {load:g} fF)"
            rows.append((group, port, arc, tag, view_ps, block_ps, view_ps - block_ps, slack, listed))
            print(f"compare: {tag} {port} {arc}: view {view_ps:.1f} ps, block {block_ps:.1f} ps", flush=True)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compare port arcs of the Liberty views with sign-off's port paths.")
    parser.add_argument("views", help="folder with each corner's mst_CORNER.lib, mst_func_CORNER.sdc and ports_func_CORNER.tsv")
    parser.add_argument("timing", help="sign-off's timing folder of the func mode, with SS, TT and FF")
    parser.add_argument("--table", help="write the table here as reStructuredText")
    args = parser.parse_args()

    rows = []
    try:
        for corner, tag in CORNERS:
            rows += compare_corner(args.views, args.timing, corner, tag)
    except (ValueError, KeyError, IndexError, OSError) as error:
        print(f"compare: FAIL: {error}", file=sys.stderr)
        return 1

    header = ("Group", "Port", "Arc", "Corner", "View (ps)", "Block (ps)", "Difference (ps)", "Port slack (ps)",
              "Sign-off's row (ps)")
    cells = [header] + [(group, f"``{port}``", arc, tag, f"{view:.1f}", f"{block:.1f}", f"{difference:+.1f}", f"{slack:.1f}",
                         "none" if listed is None else f"{listed:.1f}")
                        for group, port, arc, tag, view, block, difference, slack, listed in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    table = "\n".join(lines)
    print(table)
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(table + "\n")
    worst = max(rows, key=lambda row: abs(row[6]))
    unlisted = sum(row[8] is None for row in rows)
    print(f"compare: {len(rows)} arcs, {unlisted} without a path in sign-off's own rows, "
          f"largest difference {worst[6]:+.1f} ps on {worst[1]} {worst[2]} at {worst[3]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
