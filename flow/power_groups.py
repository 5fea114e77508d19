#!/usr/bin/env python3
"""Power of a sign-off run by group, from its report and its per-instance power table.

usage: power_groups.py SIGNOFF_DIR [SIGNOFF_DIR ...]

Each folder is a sign-off output folder with report.json and power/instances.tsv. The
macro power of the report holds the Liberty part of every macro and the locked macro power
of the limits; the Liberty part is split here by master kind.
"""

import csv
import json
import sys
from pathlib import Path

GROUPS = [
    ("footprint macros", "footprint"),
    ("  of it leakage", "footprint_leakage"),
    ("filter and queue macros", "regfile"),
    ("locked macro power", "locked"),
    ("clock tree", "clock"),
    ("flops", "sequential"),
    ("other logic", "combinational"),
    ("total", "total"),
]


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if value is None:
        sys.exit(f"power groups: no figure {name} in the report")
    return float(value)


def groups_of(folder):
    folder = Path(folder)
    report = json.loads((folder / "report.json").read_text())
    table = folder / "power" / "instances.tsv"
    if not table.is_file():
        sys.exit(f"power groups: no {table}")
    parts = {"footprint": 0.0, "footprint_leakage": 0.0, "regfile": 0.0}
    counts = {"footprint": 0, "regfile": 0}
    with table.open() as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            cell = row["cell"]
            if cell.startswith("fakeram_"):
                parts["footprint"] += float(row["total_w"]) * 1e3
                parts["footprint_leakage"] += float(row["leakage_w"]) * 1e3
                counts["footprint"] += 1
            elif cell.startswith("fakeregfile_"):
                parts["regfile"] += float(row["total_w"]) * 1e3
                counts["regfile"] += 1
    if not counts["footprint"] or not counts["regfile"]:
        sys.exit(f"power groups: no macro rows in {table}")
    parts["locked"] = figure(report, "macro_power_mw") - parts["footprint"] - parts["regfile"]
    parts["clock"] = figure(report, "clock_power_mw")
    parts["sequential"] = figure(report, "sequential_power_mw")
    parts["combinational"] = figure(report, "combinational_power_mw")
    parts["total"] = figure(report, "power_mw")
    summed = sum(parts[key] for key in ("footprint", "regfile", "locked", "clock", "sequential", "combinational"))
    if abs(summed - parts["total"]) > 0.01:
        sys.exit(f"power groups: groups add up to {summed:.3f} mW, the report gives {parts['total']:.3f} mW")
    return parts, counts


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__.strip().splitlines()[2])
    columns = [groups_of(folder) for folder in sys.argv[1:]]
    print("power: group (mW) | " + " | ".join(sys.argv[1:]))
    for label, key in GROUPS:
        values = " | ".join(f"{parts[key]:.3f}" for parts, _ in columns)
        print(f"power: {label} | {values}")
    print("power: footprint macros (count) | " + " | ".join(str(counts["footprint"]) for _, counts in columns))


if __name__ == "__main__":
    main()
