#!/usr/bin/env python3
"""Clock insertion, skew and slew over every sink"""

import csv
import sys
from collections import defaultdict

INSERTION_LIMIT_NS = 3.0
SKEW_LIMIT_NS = 0.6


def measure(paths):
    """Insertion, skew and slew for each mode, corner and clock."""
    groups = defaultdict(list)
    for path in paths:
        with open(path) as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
        if not rows:
            raise SystemExit(f"{path}: no clock sinks")
        for row in rows:
            groups[(row["mode"], row["corner"], row["clock"])].append(row)
    figures = []
    for (mode, corner, clock), rows in sorted(groups.items()):
        late = [float(row["late_ns"]) for row in rows]
        macro = [float(row["late_ns"]) for row in rows if row["kind"] == "macro"]
        registers = [float(row["late_ns"]) for row in rows if row["kind"] == "register"]
        figures.append({
            "mode": mode, "corner": corner, "clock": clock, "sinks": len(rows), "macros": len(macro),
            "insertion": max(late), "skew": max(late) - min(late),
            "register_skew": max(registers) - min(registers) if registers else 0.0,
            "macro_lead": (sum(registers) / len(registers) - sum(macro) / len(macro)) if macro and registers else 0.0,
            "slew": max(float(row["slew_ns"]) for row in rows),
            "slew_pin": max(rows, key=lambda row: float(row["slew_ns"]))["pin"],
        })
    return figures


def main():
    figures = measure(sys.argv[1:])
    print("mode   corner  clock       sinks  macros  insertion_ns  skew_ns  register_skew_ns  macro_lead_ns  slew_ns  "
          "worst_slew_pin")
    misses = []
    for item in figures:
        print(f"{item['mode']:6} {item['corner']:7} {item['clock']:10} {item['sinks']:6} {item['macros']:7} "
              f"{item['insertion']:13.3f} {item['skew']:8.3f} {item['register_skew']:17.3f} "
              f"{item['macro_lead']:14.3f} {item['slew']:8.3f}  {item['slew_pin']}")
        if item["insertion"] > INSERTION_LIMIT_NS:
            misses.append(f"{item['mode']}/{item['corner']}/{item['clock']} insertion {item['insertion']:.3f} ns")
        if item["skew"] > SKEW_LIMIT_NS:
            misses.append(f"{item['mode']}/{item['corner']}/{item['clock']} skew {item['skew']:.3f} ns")
    worst_insertion = max(item["insertion"] for item in figures)
    worst_skew = max(item["skew"] for item in figures)
    print(f"FIGURE clock_insertion_ns {worst_insertion:.3f}")
    print(f"FIGURE clock_skew_ns {worst_skew:.3f}")
    print(f"FIGURE clock_slew_ns {max(item['slew'] for item in figures):.3f}")
    for miss in misses:
        print("MISS", miss)
    print(f"CHECK clock_tree {'FAIL' if misses else 'PASS'} (limits {INSERTION_LIMIT_NS} ns insertion, "
          f"{SKEW_LIMIT_NS} ns skew)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
