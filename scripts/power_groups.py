#!/usr/bin/env python3
"""Sign-off power by instance class"""

import argparse
import json
import sys
import tomllib
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

GROUPS = {
    "register": "registers",
    "clock_tree": "clock tree",
    "hold_buffer": "hold buffers",
    "logic": "other logic",
    "physical": "other logic",
    "sram": "SRAM macros",
}
ORDER = ["registers", "clock tree", "hold buffers", "other logic", "SRAM macros"]

# Largest gap allowed between the sum of the groups and sign-off's power_mw
TOLERANCE_MW = 0.01


class Failure(Exception):
    pass


def read_table(path, header):
    if not path.is_file():
        raise Failure(f"{path} not found")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != header:
        raise Failure(f"{path} does not begin with the header {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Failure(f"{path}:{number}: expected {len(header)} fields, found {len(fields)}")
        rows.append(fields)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Group sign-off's power of each instance by the census's instance classes.")
    parser.add_argument("signoff_dir", type=Path, help="sign-off's output folder, which holds report.json and power/instances.tsv")
    parser.add_argument("classes", type=Path, help="instance_classes.tsv from scripts/hold_census.tcl")
    parser.add_argument("--limits", type=Path, default=Path("signoff/mst.limits.toml"), help="limits file with power.macro_mw")
    parser.add_argument("--out", type=Path, default=Path("build/hold_census"), help="folder for power_groups.tsv")
    args = parser.parse_args()

    try:
        # Read sign-off's figures
        report_path = args.signoff_dir / "report.json"
        if not report_path.is_file():
            raise Failure(f"{report_path} not found")
        report = json.loads(report_path.read_text())
        figures = report.get("figures", {})
        if "power_mw" not in figures:
            raise Failure(f"{report_path} has no power_mw figure")
        power_check = report.get("checks", {}).get("power", {})
        print(f"power_groups: {report_path}: verdict {report.get('verdict')}, power check {power_check.get('status', 'absent')}, "
              f"power_mw {figures['power_mw']:.4f}", flush=True)

        # Read the SRAM estimates that sign-off adds to each macro
        if not args.limits.is_file():
            raise Failure(f"{args.limits} not found")
        macro_mw = tomllib.loads(args.limits.read_text()).get("power", {}).get("macro_mw", {})
        if not macro_mw:
            raise Failure(f"{args.limits} has no power.macro_mw")

        rows = read_table(args.signoff_dir / "power" / "instances.tsv", COLUMNS)
        classes = {name: (cell, kind) for name, cell, kind in read_table(args.classes, ["instance", "cell", "class"])}
        print(f"power_groups: {len(rows)} instances in power/instances.tsv, {len(classes)} in {args.classes}", flush=True)

        # Match every instance to its class
        unknown = [kind for _, kind in classes.values() if kind not in GROUPS]
        if unknown:
            raise Failure(f"{args.classes} has the unknown class {unknown[0]}")
        missing = [row[0] for row in rows if row[0] not in classes]
        if missing:
            raise Failure(f"{len(missing)} instances of power/instances.tsv have no class, for example {missing[0]}")
        extra = set(classes) - {row[0] for row in rows}
        if extra:
            raise Failure(f"{len(extra)} classed instances are not in power/instances.tsv, for example {sorted(extra)[0]}")
        mismatched = [row[0] for row in rows if classes[row[0]][0] != row[1]]
        if mismatched:
            raise Failure(f"{len(mismatched)} instances have another cell in the classes, for example {mismatched[0]}")
        if not any(kind == "hold_buffer" for _, kind in classes.values()):
            raise Failure(f"{args.classes} classes no instance as a hold buffer")

        # Sum each group in mW
        sums = {group: {"instances": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "estimate": 0.0} for group in ORDER}
        physical = {"instances": 0, "total": 0.0}
        macro_own = 0.0
        for name, cell, internal, switching, leakage, total in rows:
            try:
                values = [float(value) * 1e3 for value in (internal, switching, leakage, total)]
            except ValueError:
                raise Failure(f"power/instances.tsv: a figure of {name} is not a number") from None
            kind = classes[name][1]
            group = sums[GROUPS[kind]]
            group["instances"] += 1
            group["internal"] += values[0]
            group["switching"] += values[1]
            group["leakage"] += values[2]
            if abs(sum(values[:3]) - values[3]) > 1e-6:
                raise Failure(f"power/instances.tsv: the total of {name} is not the sum of its parts")
            if kind == "sram":
                if cell not in macro_mw:
                    raise Failure(f"{args.limits} gives no power.macro_mw for {cell}")
                group["estimate"] += macro_mw[cell]
                macro_own += values[3]
            if kind == "physical":
                physical["instances"] += 1
                physical["total"] += values[3]

        # Print the table
        lines = [f"{'group':14s} {'instances':>9s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'SRAM est.':>9s} {'total':>9s}"]
        total_mw = 0.0
        table = ["group\tinstances\tinternal_mw\tswitching_mw\tleakage_mw\tsram_estimate_mw\ttotal_mw"]
        for group in ORDER:
            part = sums[group]
            group_total = part["internal"] + part["switching"] + part["leakage"] + part["estimate"]
            total_mw += group_total
            lines.append(f"{group:14s} {part['instances']:9d} {part['internal']:9.3f} {part['switching']:9.3f} "
                         f"{part['leakage']:9.4f} {part['estimate']:9.3f} {group_total:9.3f}")
            table.append(f"{group}\t{part['instances']}\t{part['internal']:.4f}\t{part['switching']:.4f}\t"
                         f"{part['leakage']:.5f}\t{part['estimate']:.4f}\t{group_total:.4f}")
        columns = {key: sum(sums[group][key] for group in ORDER) for key in ("instances", "internal", "switching", "leakage", "estimate")}
        lines.append(f"{'total':14s} {columns['instances']:9d} {columns['internal']:9.3f} {columns['switching']:9.3f} "
                     f"{columns['leakage']:9.4f} {columns['estimate']:9.3f} {total_mw:9.3f}")
        table.append(f"total\t{columns['instances']}\t{columns['internal']:.4f}\t{columns['switching']:.4f}\t"
                     f"{columns['leakage']:.5f}\t{columns['estimate']:.4f}\t{total_mw:.4f}")
        print("\n".join(f"power_groups: {line}" for line in lines))
        estimates = ", ".join(f"{mw:g} mW per {cell}" for cell, mw in sorted(macro_mw.items()))
        print(f"power_groups: sign-off adds {estimates} (power.macro_mw) to each macro's own {macro_own:.3f} mW from instances.tsv")
        print(f"power_groups: other logic holds {physical['instances']} tap, fill and decap cells with {physical['total']:.4f} mW")
        args.out.mkdir(parents=True, exist_ok=True)
        (args.out / "power_groups.tsv").write_text("\n".join(table) + "\n")
        print(f"power_groups: wrote {args.out / 'power_groups.tsv'}")

        # Hold the sum to sign-off's figure
        if "macro_power_mw" in figures:
            sram = sums["SRAM macros"]
            sram_mw = sram["internal"] + sram["switching"] + sram["leakage"] + sram["estimate"]
            print(f"power_groups: SRAM macros {sram_mw:.4f} mW, sign-off's macro_power_mw {figures['macro_power_mw']:.4f} mW")
        difference = total_mw - figures["power_mw"]
        print(f"power_groups: sum {total_mw:.4f} mW against sign-off's power_mw {figures['power_mw']:.4f} mW, {difference:+.4f} mW")
        if abs(difference) > TOLERANCE_MW:
            raise Failure(f"the groups add up to {total_mw:.4f} mW, more than {TOLERANCE_MW} mW from sign-off's {figures['power_mw']:.4f} mW")
    except Failure as error:
        print(f"power_groups: FAIL: {error}", file=sys.stderr)
        return 1
    print("power_groups: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
