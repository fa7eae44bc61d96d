#!/usr/bin/env python3
"""Compare a lane-bus trace with the recorded workload trace."""

import argparse
import os
import sys

from record_trace import ROOT, TRACE, build_bench, read_trace, run_trace


def main():
    parser = argparse.ArgumentParser(description="Run the workload on RTL or a netlist and compare its lane bus cycle by cycle.")
    parser.add_argument("--rtl-dir", help="directory holding a changed copy of rtl/")
    parser.add_argument("--netlist", help="gate-level netlist of mst_top")
    parser.add_argument("--binary", help="bench binary already built")
    parser.add_argument("--build-dir", default=os.path.join(ROOT, "build", "trace", "compare"))
    parser.add_argument("--reference", default=TRACE)
    args = parser.parse_args()

    if not os.path.exists(args.reference):
        print(f"FAIL: no reference trace {args.reference}")
        return 1
    reference = read_trace(args.reference)
    binary = args.binary or build_bench(args.build_dir, rtl_dir=args.rtl_dir, netlist=args.netlist)
    lines, verdict = run_trace(binary)
    print(verdict)

    # compare cycle by cycle
    for index, (expected, got) in enumerate(zip(reference, lines)):
        if expected != got:
            print(f"FAIL: trace line {index} differs: expected '{expected}', got '{got}'")
            return 1
    if len(lines) != len(reference):
        print(f"FAIL: {len(lines)} trace cycles, reference has {len(reference)}")
        return 1
    if verdict != "BENCH PASS":
        print("FAIL: the trace matches but the bench does not pass")
        return 1
    print(f"PASS: {len(lines)} cycles equal to {os.path.relpath(args.reference, ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
