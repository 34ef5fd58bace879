"""Pin tables for the integration notes, read from a placed database"""

import re
import sys
from collections import defaultdict

import odb

# Interfaces, clocks first, then the order of the FDB interface's port table
GROUPS = [
    ("Clocks and resets", ["clk_core", "rst_core_n", "clk_ring", "rst_ring_n"]),
    ("Ingress parser", ["req_valid", "req_ready", "req_src_port", "req_fid", "req_da", "req_sa", "req_tag"]),
    ("Queue manager", ["res_valid", "res_tag", "res_hit", "res_port", "res_credit"]),
    ("Host ring", ["ring_in_valid", "ring_in_data", "ring_out_valid", "ring_out_data"]),
    ("Test", ["scan_en", "scan_mode", "scan_in", "scan_out"]),
]
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def number(value):
    return f"{value:,.2f}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def edge_of(box, die):
    """The die edge that a pin shape touches, and its centre along that edge."""
    if box.xMin() == die.xMin():
        return "west", (box.yMin() + box.yMax()) / 2
    if box.xMax() == die.xMax():
        return "east", (box.yMin() + box.yMax()) / 2
    if box.yMin() == die.yMin():
        return "south", (box.xMin() + box.xMax()) / 2
    if box.yMax() == die.yMax():
        return "north", (box.xMin() + box.xMax()) / 2
    return None, None


def main():
    odb_file, out_file = sys.argv[1:3]
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_file)
    block = db.getChip().getBlock()
    to_um = 1.0 / block.getDbUnitsPerMicron()
    die = block.getDieArea()
    print(f"reading {odb_file}")

    # Collect every signal pin by port
    ports = defaultdict(list)
    shapes = defaultdict(int)
    supplies = {}
    for bterm in block.getBTerms():
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            sys.exit(f"{bterm.getName()} has no pin shape")
        if bterm.getSigType() in ("POWER", "GROUND"):
            supplies[bterm.getName()] = boxes
            continue
        if len(boxes) != 1:
            sys.exit(f"{bterm.getName()} has {len(boxes)} pin shapes, expected 1")
        box = boxes[0]
        side, along = edge_of(box, die)
        if side is None:
            sys.exit(f"{bterm.getName()} is not on an edge of the die")
        match = BIT.match(bterm.getName())
        base, bit = (match.group(1), int(match.group(2))) if match else (bterm.getName(), None)
        layer = box.getTechLayer().getName()
        ports[base].append((bit, side, layer, along * to_um, DIRECTIONS[bterm.getIoType()]))
        size = f"{box.getDX() * to_um:.2f} x {box.getDY() * to_um:.2f}"
        shapes[(side, layer, size)] += 1

    grouped = [name for _, names in GROUPS for name in names]
    stray = sorted(set(ports) - set(grouped))
    missing = sorted(set(grouped) - set(ports))
    if stray or missing:
        sys.exit(f"ports outside the groups: {stray}; ports not in the database: {missing}")

    lines = []

    # One table per interface, side and layer
    for title, names in GROUPS:
        tables = defaultdict(list)
        for name in names:
            bits = sorted(ports[name], key=lambda entry: -1 if entry[0] is None else entry[0], reverse=True)
            placements = {(side, layer) for _, side, layer, _, _ in bits}
            if len({direction for *_, direction in bits}) != 1:
                sys.exit(f"{name} mixes directions")
            for side, layer in sorted(placements):
                own = [entry for entry in bits if entry[1:3] == (side, layer)]
                if own[0][0] is None:
                    label, width = f"``{name}``", 1
                else:
                    label, width = f"``{name}[{own[0][0]}:{own[-1][0]}]``", len(own)
                first, last = own[0][3], own[-1][3]
                where = number(first) if len(own) == 1 else f"{number(first)} to {number(last)}"
                tables[(side, layer)].append([label, own[0][4], str(width), where])
        for (side, layer), rows in tables.items():
            axis = "x" if side in ("south", "north") else "y"
            lines += list_table(f"{title}, {side} edge, {layer}", ["Port", "Dir", "Bits",
                                f"Centre {axis} (um), first to last bit"], rows)
        print(f"{title}: {sum(len(rows) for rows in tables.values())} rows")

    # Pin shapes by side and layer
    rows = [[side, layer, size, f"{count}"] for (side, layer, size), count in sorted(shapes.items())]
    lines += list_table("Signal pin shapes", ["Edge", "Layer", "Size x by y (um)", "Pins"], rows)

    # Supply straps
    rows = []
    for net in ("VDD", "VSS"):
        if net not in supplies:
            sys.exit(f"no supply pin {net}")
        layers = {box.getTechLayer().getName() for box in supplies[net]}
        centres = sorted((box.xMin() + box.xMax()) / 2 * to_um for box in supplies[net])
        widths = {round(box.getDX() * to_um, 3) for box in supplies[net]}
        steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        if len(layers) != 1 or len(widths) != 1 or len(steps) != 1:
            sys.exit(f"{net} straps are not one evenly spaced set on one layer")
        bottom = min(box.yMin() for box in supplies[net]) * to_um
        top = max(box.yMax() for box in supplies[net]) * to_um
        rows.append([f"``{net}``", layers.pop(), str(len(centres)), f"{widths.pop():.2f}",
                     f"{number(centres[0])} to {number(centres[-1])}", f"{steps.pop():.2f}",
                     f"{number(bottom)} to {number(top)}"])
        print(f"{net}: {len(centres)} straps")
    lines += list_table("Supply pins", ["Net", "Layer", "Straps", "Width (um)", "Centre x (um)", "Pitch (um)",
                                        "y (um)"], rows)

    with open(out_file, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"wrote {out_file}")


if __name__ == "__main__":
    main()
