#!/usr/bin/env python3
"""Liberty views against sign-off port timing"""

import argparse
import os
import re
import sys

CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))

# One port of each direction per group where sign-off shows the port's own path
PORTS = (
    ("ingress", "ingress_valid"),
    ("ingress", "ingress_ready"),
    ("timestamp", "timestamp_valid"),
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


def liberty_arc(pin, kind, load):
    timings = [group for group in pin.groups if group.kind == "timing" and group.attrs.get("timing_type") == kind]
    if len(timings) != 1:
        raise ValueError(f"pin {pin.args[0]} has {len(timings)} {kind} arcs")
    tables = ("rise_constraint", "fall_constraint") if kind == "setup_rising" else ("cell_rise", "cell_fall")
    values = [at_load(table, load) for table in timings[0].groups if table.kind in tables]
    if len(values) != 2:
        raise ValueError(f"pin {pin.args[0]}: {kind} arc lacks a rise or fall table")
    return max(value for value, _ in values), any(outside for _, outside in values), timings[0].attrs.get("related_pin")


def read_signoff(path):
    facts = {"period": {}, "uncertainty": {}, "reference": {}, "delay": {}, "load": {}, "setup": {}}
    with open(path) as handle:
        for line in handle:
            field = line.rstrip("\n").split("\t")
            if field[0] == "clock":
                facts["period"][field[1]] = float(field[2])
            elif field[0] == "reference":
                facts["reference"][field[1]] = float(field[3])
            elif field[0] == "sdc" and field[1] == "set_clock_uncertainty" and field[2] == "-setup":
                facts["uncertainty"][field[4]] = float(field[3])
            elif field[0] == "sdc" and field[1] in ("set_input_delay", "set_output_delay") and "-max" in field:
                clock = field[field.index("-clock") + 1].removeprefix("clocks:")
                port = field[-1].removeprefix("ports:")
                facts["delay"][port] = (float(field[2]), clock, "-reference_pin" in field)
            elif field[0] == "sdc" and field[1] == "set_load":
                facts["load"][field[-1].removeprefix("ports:")] = float(field[3])
            elif field[0] == "slack" and field[1] == "max" and field[2] in ("setup", "output setup"):
                port = field[5] if field[3] == "1" else field[6]
                slack = float(field[4])
                facts["setup"][port] = min(slack, facts["setup"].get(port, slack))
    return facts


def compare_corner(views, timing, corner, tag):
    liberty = os.path.join(views, f"mst_{corner}.lib")
    tsv = os.path.join(timing, tag, "sta.tsv")
    for path in (liberty, tsv):
        if not os.path.isfile(path):
            raise ValueError(f"{path} is missing")
    print(f"compare: {corner} view {liberty} against {tsv}", flush=True)
    library = parse_liberty(liberty)
    units = library.groups[0]
    if units.attrs.get("time_unit") != "1ps" or units.attrs.get("capacitive_load_unit") != ["1", "fF"]:
        raise ValueError(f"{liberty}: units are not ps and fF")
    pins = find_pins(library, {})
    facts = read_signoff(tsv)
    rows = []
    for group, port in PORTS:
        if port not in pins:
            raise ValueError(f"{liberty}: no pin {port}")
        direction = pins[port].attrs.get("direction")
        load = facts["load"].get(port, 0.0) if direction == "output" else 0.0
        kind = "setup_rising" if direction == "input" else "rising_edge"
        view_ps, extrapolated, related = liberty_arc(pins[port], kind, load)
        if port not in facts["delay"] or port not in facts["setup"]:
            raise ValueError(f"{tsv}: no budget or no setup slack for {port}")
        budget, clock, referenced = facts["delay"][port]
        if clock != related:
            raise ValueError(f"{port}: Liberty arc is related to {related}, sign-off's budget to {clock}")
        if not referenced or clock not in facts["reference"]:
            raise ValueError(f"{tsv}: the budget of {port} has no reference register")
        # Turn sign-off's slack into the setup or clock to output that it leaves
        # at the budget. The budget counts from the reference register's mean
        # arrival, which delays an input and gives an output more time.
        period = facts["period"][clock]
        reference = facts["reference"][clock] if direction == "input" else -facts["reference"][clock]
        signoff_ps = 1000 * (period - facts["uncertainty"][clock] - budget - reference - facts["setup"][port])
        arc = "setup" if direction == "input" else "clock to output"
        if extrapolated:
            arc += f" (table extended to {load:g} fF)"
        rows.append((group, port, arc, tag, view_ps, signoff_ps, view_ps - signoff_ps, 1000 * facts["setup"][port]))
        print(f"compare: {tag} {port}: view {view_ps:.1f} ps, sign-off {signoff_ps:.1f} ps", flush=True)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compare port arcs of the Liberty views with sign-off's port paths.")
    parser.add_argument("views", help="folder with mst_slow.lib, mst_typical.lib and mst_fast.lib")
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

    header = ("Group", "Port", "Arc", "Corner", "View (ps)", "Sign-off (ps)", "Difference (ps)", "Sign-off slack (ps)")
    cells = [header] + [(group, f"``{port}``", arc, tag, f"{view:.1f}", f"{signoff:.1f}", f"{difference:+.1f}", f"{slack:.1f}")
                        for group, port, arc, tag, view, signoff, difference, slack in rows]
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
    print(f"compare: {len(rows)} arcs, largest difference {worst[6]:+.1f} ps on {worst[1]} at {worst[3]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
