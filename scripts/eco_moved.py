"""Cells that an ECO moved, added, removed or resized"""

import sys

import odb

MOVED_LIMIT_PCT = 3.0
FILL_PREFIX = "sg13g2_fill_"


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db


def cells(block):
    """Every instance but fill, by name, with its master, place and orientation."""
    state = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith(FILL_PREFIX):
            continue
        state[inst.getName()] = (master, tuple(inst.getLocation()), inst.getOrient())
    return state


def compare(before, after):
    """Counts of moved, added, removed and resized cells, and the moved share of the cells before."""
    common = before.keys() & after.keys()
    counts = {
        "cells_before": len(before),
        "cells_after": len(after),
        "added": len(after.keys() - before.keys()),
        "removed": len(before.keys() - after.keys()),
        "resized": sum(before[name][0] != after[name][0] for name in common),
        "moved": sum(before[name][1:] != after[name][1:] for name in common),
    }
    counts["moved_pct"] = 100.0 * counts["moved"] / counts["cells_before"] if before else 100.0
    return counts


def report(counts):
    """Print the counts and the verdict, and return whether the moved share is within the limit."""
    total = counts["cells_before"]
    for key in ("added", "removed", "resized", "moved"):
        print(f"{key:8s} {counts[key]:6d}  {100.0 * counts[key] / total:6.3f}% of {total} cells before the ECO")
    print(f"FIGURE eco_moved_pct {counts['moved_pct']:.3f}")
    passed = total > 0 and counts["moved_pct"] <= MOVED_LIMIT_PCT
    print(f"CHECK eco_moved {'PASS' if passed else 'FAIL'} (limit {MOVED_LIMIT_PCT}% moved, fill left out)")
    return passed


def self_test(path):
    """A database against itself must pass with nothing moved, and against a copy with 4% moved must fail."""
    before = read(path).getChip().getBlock()
    damaged_db = read(path)
    damaged = damaged_db.getChip().getBlock()
    print(f"self-test on {path}: the database against itself")
    same = compare(cells(before), cells(damaged))
    if not report(same) or same["moved"] or same["added"] or same["removed"] or same["resized"]:
        sys.exit("self-test: a database compared with itself did not pass clean")

    print("self-test: every 25th placed standard cell moved by one site")
    site = damaged.getRows()[0].getSite().getWidth()
    shifted = 0
    movable = [inst for inst in sorted(damaged.getInsts(), key=lambda inst: inst.getName())
               if inst.getMaster().getType() == "CORE" and inst.getPlacementStatus() == "PLACED"
               and not inst.getMaster().getName().startswith(FILL_PREFIX)]
    for inst in movable[::25]:
        x, y = inst.getLocation()
        inst.setLocation(x + site, y)
        shifted += 1
    print(f"self-test: {shifted} cells shifted")
    if report(compare(cells(before), cells(damaged))):
        sys.exit("self-test: the damaged copy passed, and must not")
    print("self-test: the damaged copy fails, as it must")


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--test":
        self_test(sys.argv[2])
        return 0
    if len(sys.argv) != 3:
        sys.exit("usage: eco_moved.py BEFORE.odb AFTER.odb | --test DATABASE.odb")
    before_path, after_path = sys.argv[1:]
    print(f"comparing {after_path} with {before_path}")
    before = cells(read(before_path).getChip().getBlock())
    after = cells(read(after_path).getChip().getBlock())
    return 0 if report(compare(before, after)) else 1


if __name__ == "__main__":
    sys.exit(main())
