#!/usr/bin/env python3
"""Compare a lane-bus trace with the recorded workload trace."""

import argparse
import collections
import os
import subprocess
import sys

from record_trace import ROOT, TRACE, build_bench, read_trace, run_trace

RESUME_AVAIL = 16


def first_difference(reference, lines):
    for index, (expected, got) in enumerate(zip(reference, lines)):
        if expected != got:
            return index
    return None


def run_case(binary, case):
    """Run one case without a trace and return the bench's verdict."""
    result = subprocess.run([binary, f"+case={case}", "+period_ns=1"], cwd=ROOT,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith("BENCH ")]
    return verdicts[-1] if verdicts else "BENCH no verdict"


def run_cases(binary, cases, expect_fail):
    status = 0
    for case in cases:
        verdict = run_case(binary, case)
        passed = verdict == "BENCH PASS"
        print(f"{case}: {verdict}", flush=True)
        if passed == expect_fail:
            status = 1
    wanted = "fails" if expect_fail else "passes"
    if status:
        print(f"FAIL: not every one of {len(cases)} runs {wanted}")
    else:
        print(f"PASS: every one of {len(cases)} runs {wanted}")
    return status


def reference_from_rtl(rtl_dir, build_dir, case):
    """Trace of a case on an RTL copy, which must pass the bench."""
    binary = build_bench(os.path.join(build_dir, "reference"), rtl_dir=rtl_dir)
    lines, verdict = run_trace(binary, case)
    print(f"reference {rtl_dir}: {verdict}")
    if verdict != "BENCH PASS":
        return None
    return lines


def decided_slots(name, eco):
    """Model run of a case: the lane transfers and the slot state behind each."""
    sys.path.insert(0, os.path.join(ROOT, "model"))
    import generate_cases

    generate_cases.Case.eco = eco
    try:
        case = generate_cases.SCENARIOS[name](8)
    finally:
        generate_cases.Case.eco = False
    return case.result["lane"], case.model.slots_decided


def lane_bytes(data):
    """Bytes of a data slot, or None for a slot that carries a K symbol."""
    symbols = [(data >> (9 * lane)) & 0x1FF for lane in range(4)]
    if any(symbol & 0x100 for symbol in symbols):
        return None
    return bytes(symbol & 0xFF for symbol in symbols)


def transfers(lines):
    """Index of the transfer on the bus in each trace line, and the transfers."""
    index = []
    taken = []
    for line in lines:
        cycle, valid, ready, data = line.split()
        index.append(len(taken))
        if valid == "1" and ready == "1":
            taken.append((int(cycle), int(data, 16)))
    return index, taken


def revision_difference(base, eco, name, listing):
    """Every cycle in which the ECO revision's trace leaves the base one, by stream.

    The base and the ECO revision decide the same slot in the same cycle,
    so transfer n of both traces is decision n of both models.
    """
    base_lane, base_slots = decided_slots(name, False)
    eco_lane, eco_slots = decided_slots(name, True)
    base_index, base_taken = transfers(base)
    eco_index, eco_taken = transfers(eco)
    failures = []

    # check both models against both traces
    if base_taken != base_lane[:len(base_taken)]:
        failures.append("the recorded base trace differs from the base model")
    if eco_taken != eco_lane[:len(eco_taken)]:
        failures.append("the ECO trace differs from the model with the hysteresis")
    if base_index != eco_index:
        failures.append("the two traces transfer in different cycles")

    # list every differing cycle with the slot behind it
    rows = []
    for position, (old, new) in enumerate(zip(base, eco)):
        if old == new:
            continue
        transfer = eco_index[position]
        cycle, slot, stream, due, avail, held = eco_slots[transfer]
        base_avail = base_slots[transfer][4]
        rows.append((int(new.split()[0]), transfer, slot, stream, due, avail, held, base_avail, old.split()[3], new.split()[3]))
    with open(listing, "w") as handle:
        handle.write("# cycle transfer slot stream due eco_fill eco_flag base_fill base_data eco_data\n")
        for row in rows:
            handle.write(" ".join(str(int(item)) if isinstance(item, bool) else str(item) for item in row) + "\n")

    # a difference starts where the ECO revision holds a stream with data waiting
    first = {}
    for row in rows:
        first.setdefault(row[3], row)
    held_waiting = collections.defaultdict(int)
    for cycle, slot, stream, due, avail, held in eco_slots[:len(eco_taken)]:
        if stream is not None and due and held and 0 < avail < RESUME_AVAIL:
            held_waiting[stream] += 1
    for stream in sorted(first, key=lambda key: -1 if key is None else key):
        row = first[stream]
        if stream is None:
            failures.append(f"cycle {row[0]}: slot {row[2]} has no owner and differs")
            continue
        if not (row[4] and row[6] and 0 < row[5] < RESUME_AVAIL and row[9] != row[8]):
            failures.append(f"stream {stream}: first difference in cycle {row[0]} is not a held slot with data waiting")
    for stream in range(4):
        if stream in first and not held_waiting[stream]:
            failures.append(f"stream {stream} differs but is never held with data waiting")

    # each stream sends the same video bytes in the same order
    for stream in range(4):
        sequences = []
        for taken, slots in ((base_taken, base_slots), (eco_taken, eco_slots)):
            sequences.append([lane_bytes(data) for (cycle, data), decided in zip(taken, slots)
                              if decided[2] == stream and decided[3] and lane_bytes(data) is not None])
        common = min(len(sequence) for sequence in sequences)
        if sequences[0][:common] != sequences[1][:common]:
            failures.append(f"stream {stream}: video bytes differ between the revisions")

    # report
    per_stream = collections.Counter(row[3] for row in rows)
    print(f"{len(rows)} of {len(eco)} cycles differ, listed in {os.path.relpath(listing, ROOT)}")
    for stream in range(4):
        if stream in first:
            row = first[stream]
            print(f"stream {stream}: {per_stream[stream]} cycles differ from cycle {row[0]} (slot {row[2]}, ECO fill {row[5]}, "
                  f"flag {int(row[6])}, base fill {row[7]}); {held_waiting[stream]} due slots held with data waiting")
        else:
            print(f"stream {stream}: equal; {held_waiting[stream]} due slots held with data waiting")
    for row in rows[:12]:
        print("  cycle {} transfer {} slot {} stream {} due {} ECO fill {} flag {} base fill {} base {} ECO {}".format(
            row[0], row[1], row[2], row[3], int(row[4]), row[5], int(row[6]), row[7], row[8], row[9]))
    for failure in failures:
        print(f"FAIL: {failure}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Run the workload on RTL or a netlist and compare its lane bus cycle by cycle.")
    parser.add_argument("--rtl-dir", help="directory holding a changed copy of rtl/")
    parser.add_argument("--netlist", help="gate-level netlist of mst_top")
    parser.add_argument("--binary", help="bench binary already built")
    parser.add_argument("--build-dir", default=os.path.join(ROOT, "build", "trace", "compare"))
    parser.add_argument("--reference", default=TRACE)
    parser.add_argument("--case", default="workload", help="bench case to trace")
    parser.add_argument("--reference-rtl", help="take the reference trace from this RTL copy instead of the recorded file")
    parser.add_argument("--revision-difference", metavar="LIST",
                        help="compare the ECO revision's trace with the recorded base trace and list every differing cycle here")
    parser.add_argument("--cases", nargs="+", help="only run these cases and report each verdict")
    parser.add_argument("--expect-fail", action="store_true", help="with --cases, every run must fail")
    args = parser.parse_args()

    binary = args.binary or build_bench(args.build_dir, rtl_dir=args.rtl_dir, netlist=args.netlist)
    if args.cases:
        return run_cases(binary, args.cases, args.expect_fail)

    # reference trace
    if args.reference_rtl:
        reference = reference_from_rtl(args.reference_rtl, args.build_dir, args.case)
        if reference is None:
            print("FAIL: the reference RTL does not pass the bench")
            return 1
        source = f"the trace of {args.reference_rtl}"
    else:
        if not os.path.exists(args.reference):
            print(f"FAIL: no reference trace {args.reference}")
            return 1
        reference = read_trace(args.reference)
        source = os.path.relpath(args.reference, ROOT)

    lines, verdict = run_trace(binary, args.case)
    print(verdict)

    # list the differences between the revisions, on a run that passes its own bench
    if args.revision_difference:
        if verdict != "BENCH PASS" or len(lines) != len(reference):
            print(f"FAIL: the ECO run ends '{verdict}' after {len(lines)} of {len(reference)} cycles")
            return 1
        return revision_difference(reference, lines, args.case.removeprefix("eco_"), args.revision_difference)

    # compare cycle by cycle
    index = first_difference(reference, lines)
    if index is not None:
        print(f"FAIL: trace line {index} differs: expected '{reference[index]}', got '{lines[index]}'")
        return 1
    if len(lines) != len(reference):
        print(f"FAIL: {len(lines)} trace cycles, reference has {len(reference)}")
        return 1
    if verdict != "BENCH PASS":
        print("FAIL: the trace matches but the bench does not pass")
        return 1
    print(f"PASS: {len(lines)} cycles equal to {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
