#!/usr/bin/env python3
"""Max and min views from a timing model"""

import argparse
import math
import os
import re
import sys

from compare_liberty import ARCS, hold_to_block, read_blocks, read_view, read_views_sdc

# An arc that is better than the block moves past it to the next multiple of
# this, so that the rounding only makes it worse
STEP_PS = 0.1

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")

TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


def find_moves(views, corner):
    """The move of each arc and edge in ps, for the max and the min view, and the largest moves"""
    pins = read_view(os.path.join(views, f"model_{corner}.lib"))
    constraints = read_views_sdc(os.path.join(views, f"mst_func_{corner}.sdc"))
    arcs, _, unheld, left_out = hold_to_block({"max": pins, "min": pins}, constraints, read_blocks(views, corner))
    if unheld:
        raise ValueError(f"cannot hold the model to the block: {unheld[0]}")
    moves = {"max": {}, "min": {}}
    for (port, side), edges in arcs.items():
        direction = pins[port].attrs["direction"]
        view, kind, _ = ARCS[(direction, side)]
        earliest = (direction, side) == ("output", "min")
        for edge, (value, bound, _, _) in edges.items():
            apart = value - bound if earliest else bound - value
            steps = math.ceil(round(apart / STEP_PS, 6)) if apart > 0 else 0
            move = -steps * STEP_PS if earliest else steps * STEP_PS
            for target in (("max", "min") if direction == "input" else (view,)):
                moves[target][(port, kind, edge)] = move
    return moves, left_out


def write_view(source, target, suffix, moves):
    """Copy the model with each table moved, and check that every move was made"""
    with open(source) as handle:
        lines = handle.read().split("\n")
    written, pin, kind, edge, made = [], None, None, None, set()
    for line in lines:
        stripped = line.strip()
        if match := re.match(r"library \((\S+)\) \{$", stripped):
            line = line.replace(match[1], match[1] + suffix)
        elif stripped.startswith("comment ") and pin is None:
            line = line[:line.index(":") + 1] + f' "written by scripts/bound_liberty.py from {os.path.basename(source)}";'
        elif match := re.match(r'pin\("?([^")]+)"?\) \{$', stripped):
            pin = match[1]
        elif stripped == "timing() {":
            kind = None
        elif match := re.match(r"timing_type : (\w+);$", stripped):
            kind = match[1]
        elif match := re.match(r"(\w+)\(", stripped):
            if match[1] in TABLES:
                edge = TABLES[match[1]]
            elif match[1] not in ("values", "index_1"):
                edge = None
        if stripped.startswith("values(") and edge and (pin, kind, edge) in moves:
            move = moves[(pin, kind, edge)]
            line = NUMBER.sub(lambda number: f"{float(number[0]) + move:.5f}", line)
            made.add((pin, kind, edge))
            edge = None
        written.append(line)
    if set(moves) - made:
        raise ValueError(f"{source}: no table for {sorted(set(moves) - made)[0]}")
    with open(target, "w") as handle:
        handle.write("\n".join(written))


def main():
    parser = argparse.ArgumentParser(description="Write mst_CORNER.lib and mst_CORNER_min.lib from model_CORNER.lib, "
                                                 "with no arc better than the block.")
    parser.add_argument("views", help="folder with model_CORNER.lib, mst_func_CORNER.sdc and the ports_*_CORNER.tsv")
    parser.add_argument("corner", choices=("slow", "typical", "fast"))
    args = parser.parse_args()
    source = os.path.join(args.views, f"model_{args.corner}.lib")
    try:
        moves, left_out = find_moves(args.views, args.corner)
        for view, suffix in (("max", ""), ("min", "_min")):
            write_view(source, os.path.join(args.views, f"mst_{args.corner}{suffix}.lib"), suffix, moves[view])
    except (ValueError, KeyError, OSError) as error:
        print(f"views: FAIL: {error}", file=sys.stderr)
        return 1
    for view in ("max", "min"):
        moved = {key: move for key, move in moves[view].items() if move}
        largest = max(moved, key=lambda key: abs(moved[key]), default=None)
        text = f", the most {moved[largest]:+.1f} ps on {' '.join(largest)}" if largest else ""
        print(f"views: wrote mst_{args.corner}{'_min' if view == 'min' else ''}.lib, "
              f"{len(moved)} of {len(moves[view])} tables moved{text}")
    print(f"views: not held to the block: {', '.join(left_out)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
