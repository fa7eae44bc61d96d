#!/usr/bin/env python3
"""Ring responses of the counter-clear revision's runs against the base RTL."""

import argparse
import os
import sys

from compare_trace import run_case
from record_trace import ROOT, build_bench

sys.path.insert(0, os.path.join(ROOT, "model"))
import generate_cases  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def expected(folder):
    """Expected ring words, lane transfers and acceptance cycles of a case folder."""
    params = read_hex(os.path.join(folder, "params.hex"))
    ring = [(word >> 32, word & 0xFFFFFFFF) for word in read_hex(os.path.join(folder, "expect_ring.hex"))[:params[8]]]
    lane = read_hex(os.path.join(folder, "expect_lane.hex"))[:params[7]]
    accept = read_hex(os.path.join(folder, "expect_accept.hex"))[:params[5]]
    return ring, lane, accept


def write_base_version(name, folder):
    """The run's stimulus with the words that the base revision's model expects."""
    scenario = name.removeprefix("metal_")
    generate_cases.Case.metal = scenario in generate_cases.METAL_VERSIONS
    try:
        case = generate_cases.SCENARIOS[scenario](8)
    finally:
        generate_cases.Case.metal = False
    case.clear_keeps_event = False
    case.run(8)
    case.write(8, folder)


def describe(word):
    kind, hop, status, address, data = generate_cases.word_fields(word)
    return f"{word:08x} (address {address:#04x}, status {status}, data {data})"


def compare(binary, name, build_dir, listing):
    failures = []

    # the revision's run must fail on the base RTL
    verdict = run_case(binary, name)
    print(f"{name} on the base RTL: {verdict}", flush=True)
    if verdict == "BENCH PASS":
        failures.append(f"{name} passes on the base RTL")

    # the same stimulus with the base revision's expected words must pass
    folder = os.path.join(build_dir, "cases", name)
    write_base_version(name, folder)
    base_name = os.path.relpath(folder, CASES)
    base_verdict = run_case(binary, base_name)
    print(f"{name} with the base model's words on the base RTL: {base_verdict}", flush=True)
    if base_verdict != "BENCH PASS":
        failures.append(f"{name}: the base RTL does not pass the base model's words")

    # only ring responses may differ, and the ring words come at the same cycles
    metal_ring, metal_lane, metal_accept = expected(os.path.join(CASES, name))
    base_ring, base_lane, base_accept = expected(folder)
    if metal_lane != base_lane or metal_accept != base_accept:
        failures.append(f"{name}: lane transfers or acceptance cycles differ between the revisions")
    if [cycle for cycle, word in metal_ring] != [cycle for cycle, word in base_ring]:
        failures.append(f"{name}: the revisions' ring words come in different cycles")
    rows = [(index, cycle, base_word, metal_word)
            for index, ((cycle, base_word), (_, metal_word)) in enumerate(zip(base_ring, metal_ring)) if base_word != metal_word]
    for index, cycle, base_word, metal_word in rows:
        listing.write(f"{name} {index} {cycle} {base_word:08x} {metal_word:08x}\n")
        print(f"  ring word {index} in ring cycle {cycle}: base {describe(base_word)}, revision {describe(metal_word)}")
    print(f"{name}: {len(rows)} of {len(metal_ring)} ring responses differ", flush=True)
    if not rows:
        failures.append(f"{name}: no ring response differs from the base revision's")

    # the base RTL's failure is the first listed difference
    elif verdict != "BENCH PASS":
        index, cycle, base_word, metal_word = rows[0]
        wanted = f"ring word {index} got {base_word:08x}, expected {metal_word:08x} in ring cycle {cycle}"
        if wanted not in verdict:
            failures.append(f"{name}: the base RTL fails elsewhere than at the first difference ({wanted})")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Run the counter-clear revision's runs on the base RTL and list every "
                                                 "ring response that differs from the base revision's.")
    parser.add_argument("cases", nargs="+", help="runs of the revision that the base revision does not share")
    parser.add_argument("--build-dir", default=os.path.join(ROOT, "build", "metal", "base_rtl"))
    parser.add_argument("--listing", default=os.path.join(ROOT, "build", "metal", "ring_differences.txt"))
    args = parser.parse_args()

    binary = build_bench(os.path.join(args.build_dir, "bench"))
    failures = []
    with open(args.listing, "w") as listing:
        listing.write("# run ring_word ring_cycle base_word revision_word\n")
        for name in args.cases:
            failures += compare(binary, name, args.build_dir, listing)
    print(f"listed in {os.path.relpath(args.listing, ROOT)}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if not failures:
        print(f"PASS: each of {len(args.cases)} runs fails on the base RTL only where its ring responses differ")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
