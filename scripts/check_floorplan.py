#!/usr/bin/env python3
"""Floorplan and scan targets"""

import argparse
import copy
import json
import re
import sys
from pathlib import Path

CONFIG = Path(__file__).resolve().parent.parent / "flow" / "config.mk"
GRID = 0.005
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
VDD_BAND = 38.8
CLOCK_CELLS = ("sg13g2_slgcp", "sg13g2_lgcp", "sg13g2_buf", "sg13g2_inv")


# Dump, run under openroad -python

def dump(odb_path, json_path):
    import odb

    db = odb.dbDatabase.create()
    db = odb.read_db(db, str(odb_path))
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / unit, rect.yMin() / unit, rect.xMax() / unit, rect.yMax() / unit]

    def clock_source(iterm):
        """Follow a clock pin back through gates and buffers to a port."""
        for _ in range(64):
            net = iterm.getNet()
            if net is None:
                return None
            ports = [bterm.getName() for bterm in net.getBTerms()]
            if ports:
                return ports[0]
            drivers = [term for term in net.getITerms() if term.isOutputSignal()]
            if not drivers:
                return None
            inst = drivers[0].getInst()
            master = inst.getMaster().getName()
            if not master.startswith(CLOCK_CELLS):
                return None
            iterm = inst.findITerm("CLK" if "gcp" in master else "A")
        return None

    design = {"unit": unit, "die": box(block.getDieArea()), "core": box(block.getCoreArea()),
              "macros": [], "blockages": [], "pins": [], "flops": [], "cells": 0, "cell_area": 0.0,
              "macro_area": 0.0, "shapes": {}, "vdd_metal5": [], "signal_layers": []}

    flop_pins = {"CLK", "SCD", "SCE", "Q", "D"}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / unit / unit
        if master.isBlock():
            halo = inst.getHalo()
            design["macros"].append({
                "name": inst.getName().replace("\\", ""), "master": master.getName(),
                "orient": inst.getOrient(), "box": box(inst.getBBox()),
                "halo": [halo.xMin() / unit, halo.yMin() / unit, halo.xMax() / unit, halo.yMax() / unit] if halo else None,
                "status": inst.getPlacementStatus()})
            design["macro_area"] += area
            continue
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        design["cells"] += 1
        design["cell_area"] += area
        terms = {term.getMTerm().getName(): term for term in inst.getITerms()}
        if "CLK" in terms and ("Q" in terms or "Q_N" in terms) and "GATE" not in terms:
            nets = {name: (terms[name].getNet().getName() if name in terms and terms[name].getNet() else None)
                    for name in flop_pins}
            design["flops"].append({"name": inst.getName().replace("\\", ""), "master": master.getName(),
                                    "scan": "SCD" in terms, "clock": clock_source(terms["CLK"]), "nets": nets})

    for blockage in block.getBlockages():
        design["blockages"].append({"box": box(blockage.getBBox()), "soft": blockage.isSoft(),
                                    "max_density": blockage.getMaxDensity()})

    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                design["pins"].append({"name": bterm.getName(), "use": bterm.getSigType(), "direction": bterm.getIoType(),
                                       "layer": shape.getTechLayer().getName(), "box": box(shape),
                                       "net": bterm.getNet().getName() if bterm.getNet() else None})

    layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if shape.isVia():
                        continue
                    name = shape.getTechLayer().getName()
                    key = f"{net.getName()}:{name}"
                    design["shapes"][key] = design["shapes"].get(key, 0) + 1
                    if net.getName() == "VDD" and name == "Metal5" and shape.getDX() > 100 * unit:
                        design["vdd_metal5"].append(box(shape))
        elif net.getWire() is not None:
            decoder = odb.dbWireShapeItr()
            decoder.begin(net.getWire())
            while True:
                shape = odb.dbShape()
                if not decoder.next(shape):
                    break
                if not shape.isVia():
                    layers.add(shape.getTechLayer().getName())
    design["signal_layers"] = sorted(layers)

    Path(json_path).write_text(json.dumps(design))
    print(f"dumped {len(design['macros'])} macros, {design['cells']} cells, {len(design['flops'])} flops to {json_path}")


# Checks, run under plain Python

def read_settings(path=CONFIG):
    settings = {}
    for line in path.read_text().replace("\\\n", " ").splitlines():
        match = re.match(r"^([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def on_grid(value, pitch):
    return abs(value / pitch - round(value / pitch)) < 1e-6


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def macro_gap(a, b):
    """Distance between two boxes that do not overlap, 0 where they touch or overlap."""
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return (dx * dx + dy * dy) ** 0.5


def check(design, settings):
    """Return a list of (check, message) for every target that is missed."""
    failures = []

    def fail(name, message):
        failures.append((name, message))

    core = design["core"]
    die = design["die"]
    cx, cy = core[0], core[1]
    width, height = core[2] - core[0], core[3] - core[1]
    west = float(settings["WEST_COLUMN"])
    gap = float(settings["WAY_GAP"])
    channel = float(settings["CHANNEL_HEIGHT"])
    halo = float(settings["MACRO_HALO"])
    well_clearance = float(settings["MACRO_WELL_CLEARANCE"])

    # Outline
    if abs(width - float(settings["CORE_WIDTH"])) > SITE_WIDTH:
        fail("outline", f"core width {width:.2f} um differs from CORE_WIDTH {settings['CORE_WIDTH']}")
    if not 1.5 <= width / height <= 1.7:
        fail("outline", f"core aspect {width / height:.2f} is not near 1.6")
    if not all(die[i] <= core[i] for i in (0, 1)) or not all(die[i] >= core[i] for i in (2, 3)):
        fail("outline", "core is not inside the die")

    # Utilization
    core_area = width * height
    utilization = 100.0 * (design["cell_area"] + design["macro_area"]) / core_area
    target = float(settings["TARGET_UTIL_PCT"])
    print(f"  utilization {utilization:.1f}% (cells {design['cell_area']:.0f} um2, macros {design['macro_area']:.0f} um2, "
          f"core {core_area:.0f} um2)")
    if abs(utilization - target) > 8.0:
        fail("utilization", f"{utilization:.1f}% is not within 8 points of the {target:.0f}% target")

    # Macros
    ways = [m for m in design["macros"] if m["master"] == settings["WAY_MACRO"]]
    ages = [m for m in design["macros"] if m["master"] == settings["AGE_MACRO"]]
    if len(ways) != 12 or len(ages) != 2 or len(design["macros"]) != 14:
        fail("macros", f"found {len(ways)} ways, {len(ages)} age macros, {len(design['macros'])} macros in all")
    for macro in design["macros"]:
        x1, y1, x2, y2 = macro["box"]
        if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
            fail("macros", f"{macro['name']} is {macro['status']}, not fixed")
        if x1 < core[0] or y1 < core[1] or x2 > core[2] or y2 > core[3]:
            fail("macros", f"{macro['name']} lies outside the core")
        if not (on_grid(x1, GRID) and on_grid(y1, GRID)):
            fail("macros", f"{macro['name']} is off the manufacturing grid")
        if not (on_grid(x1 - cx, SITE_WIDTH) and on_grid(y1 - cy, ROW_HEIGHT)):
            fail("macros", f"{macro['name']} is off the placement grid")
        for other in design["macros"]:
            if other["name"] > macro["name"] and overlaps(macro["box"], other["box"]):
                fail("macros", f"{macro['name']} overlaps {other['name']}")
            elif other["name"] > macro["name"] and macro_gap(macro["box"], other["box"]) < well_clearance - 1e-6:
                fail("macros", f"{macro['name']} stands {macro_gap(macro['box'], other['box']):.2f} um from "
                     f"{other['name']}, under the {well_clearance} um well clearance (NW.b1)")
        if macro["halo"] is None or min(macro["halo"]) < halo:
            fail("keep-outs", f"{macro['name']} has no halo of {halo} um")

    # Rows of ways facing their channels
    rows = {}
    for macro in ways:
        match = re.search(r"u_table_([ab])\.u_way\[(\d)\]", macro["name"])
        if not match:
            fail("macros", f"{macro['name']} is not a way of table A or B")
            continue
        table, way = match.group(1), int(match.group(2))
        rows.setdefault(table, {}).setdefault("upper" if way < 3 else "lower", []).append(macro)
    strip = {"a": (core[1] + height * 1257 / 1760 - 10, core[3]), "b": (core[1], core[1] + height * 503 / 1760 + 10)}
    for table, row_pair in rows.items():
        for row, members in row_pair.items():
            want = "R0" if row == "upper" else "MX"
            for macro in members:
                if macro["orient"] != want:
                    fail("orientation", f"{macro['name']} is {macro['orient']}; the {row} row of strip {table.upper()} "
                                        f"must be {want} to face its channel")
                low, high = strip[table]
                if macro["box"][1] < low or macro["box"][3] > high:
                    fail("rows", f"{macro['name']} is outside strip {table.upper()}")
            if len({round(m["box"][1], 3) for m in members}) > 1:
                fail("rows", f"the {row} row of strip {table.upper()} is not aligned")
            members = sorted(members, key=lambda m: m["box"][0])
            if members and members[0]["box"][0] - cx < west - SITE_WIDTH:
                fail("rows", f"{members[0]['name']} starts inside the west column")
            for left, right in zip(members, members[1:]):
                if right["box"][0] - left["box"][2] < gap - SITE_WIDTH:
                    fail("rows", f"{left['name']} and {right['name']} are closer than {gap} um")
        if "upper" in row_pair and "lower" in row_pair:
            space = min(m["box"][1] for m in row_pair["upper"]) - max(m["box"][3] for m in row_pair["lower"])
            if space < channel:
                fail("rows", f"channel of strip {table.upper()} is {space:.1f} um, less than {channel} um")
    band = (core[1] + height * 503 / 1760, core[1] + height * 1257 / 1760)
    for macro in ages:
        match = re.search(r"u_age_([ab])\.", macro["name"])
        middle = (macro["box"][1] + macro["box"][3]) / 2
        if not match or not band[0] <= middle <= band[1]:
            fail("rows", f"{macro['name']} is not in the middle band")
            continue
        facing = "R0" if middle > (band[0] + band[1]) / 2 else "MX"
        if macro["orient"] != facing:
            fail("orientation", f"{macro['name']} is {macro['orient']}, its pins do not face the middle band")

    # Soft blockages over the two channel mouths
    mouths = 0
    for table, row_pair in rows.items():
        if "upper" not in row_pair or "lower" not in row_pair:
            continue
        mouth = [cx + west - 1.0, max(m["box"][3] for m in row_pair["lower"]) + 1.0,
                 cx + west + 1.0, min(m["box"][1] for m in row_pair["upper"]) - 1.0]
        if any(b["soft"] and overlaps(b["box"], mouth) for b in design["blockages"]):
            mouths += 1
        else:
            fail("keep-outs", f"no soft blockage over the mouth of channel {table.upper()}")

    # Pins by side
    signal_pins = [p for p in design["pins"] if p["use"] not in ("POWER", "GROUND")]
    for pin in signal_pins:
        x1, y1, x2, y2 = pin["box"]
        name = pin["name"]
        side = ("west" if x1 <= die[0] + 1e-3 else "east" if x2 >= die[2] - 1e-3 else
                "south" if y1 <= die[1] + 1e-3 else "north" if y2 >= die[3] - 1e-3 else "inside")
        middle_y = (y1 + y2) / 2
        middle_x = (x1 + x2) / 2
        if name.startswith("req_"):
            if side != "west" or not band[0] <= middle_y <= band[1]:
                fail("pins", f"{name} is not on the west edge at the middle band ({side}, y {middle_y:.1f})")
        elif name.startswith("res_"):
            if side != "east" or not band[0] <= middle_y <= band[1]:
                fail("pins", f"{name} is not on the east edge at the middle band ({side}, y {middle_y:.1f})")
        elif name == "clk_core":
            if side not in ("south", "west") or middle_x - cx > 20.0 or middle_y - cy > 20.0:
                fail("pins", f"clk_core is not at the southwest corner ({middle_x:.1f}, {middle_y:.1f})")
        elif name.startswith(("ring_", "scan_", "rst_", "clk_ring")):
            if side != "south" or middle_x - cx > west:
                fail("pins", f"{name} is not on the south edge within the west column ({side}, x {middle_x:.1f})")
        else:
            fail("pins", f"{name} has no side in the floorplan")
        if pin["layer"] not in ("Metal2", "Metal3", "Metal4", "Metal5"):
            fail("layers", f"signal pin {name} is on {pin['layer']}")

    # Routing and supply layers
    top_signal = int(re.search(r"Metal(\d)$", settings["SIGNAL_LAYERS"]).group(1))
    if top_signal > 5:
        fail("layers", f"signal routing reaches {settings['SIGNAL_LAYERS']}")
    for layer in design["signal_layers"]:
        match = re.match(r"Metal(\d)$", layer)
        if not match or int(match.group(1)) > 5:
            fail("layers", f"a signal wire runs on {layer}")
    supply_pins = [p for p in design["pins"] if p["use"] in ("POWER", "GROUND")]
    for net in ("VDD", "VSS"):
        layers = {p["layer"] for p in supply_pins if p["name"] == net}
        if layers != {settings["SUPPLY_PIN_LAYER"]}:
            fail("layers", f"{net} pins are on {sorted(layers) or 'no layer'}, not {settings['SUPPLY_PIN_LAYER']}")
    for key, count in design["shapes"].items():
        if key.endswith(":TopMetal2"):
            fail("layers", f"{count} supply shape(s) of {key.split(':')[0]} on TopMetal2")
    if any(p["layer"] == "TopMetal2" for p in design["pins"]):
        fail("layers", "a pin lies on TopMetal2")

    # A VDD strap on Metal5 in each SRAM's VDD! band
    for macro in design["macros"]:
        x1, y1, x2, y2 = macro["box"]
        low, high = (y1, y1 + VDD_BAND) if macro["orient"] in ("R0", "MY") else (y2 - VDD_BAND, y2)
        if not any(s[0] <= x1 and s[2] >= x2 and s[1] >= low and s[3] <= high for s in design["vdd_metal5"]):
            fail("grid", f"no Metal5 VDD strap crosses the VDD! band of {macro['name']}")

    # Scan flops and chains
    flops = design["flops"]
    plain = [f["name"] for f in flops if not f["scan"]]
    if not flops:
        fail("scan", "no flops found")
    if plain:
        fail("scan", f"{len(plain)} flops are not scan flops, first {plain[0]}")
    stitched = [f for f in flops if f["scan"] and f["nets"]["SCD"]]
    print(f"  flops {len(flops)}, scan flops {len(flops) - len(plain)}, stitched {len(stitched)}")
    if stitched:
        failures.extend(check_chains(design, flops))
    return failures


def check_chains(design, flops):
    """Trace each chain from scan_in to scan_out; 0 to 6 on clk_core, 7 on clk_ring."""
    failures = []
    by_scan_input = {}
    for flop in flops:
        if flop["nets"]["SCD"]:
            by_scan_input.setdefault(flop["nets"]["SCD"], []).append(flop)
    port_net = {p["name"]: p["net"] for p in design["pins"]}
    seen = set()
    for chain in range(8):
        net = port_net.get(f"scan_in[{chain}]")
        clock = "clk_ring" if chain == 7 else "clk_core"
        length, last = 0, None
        while net in by_scan_input and length <= len(flops):
            flop = by_scan_input[net][0]
            if flop["clock"] != clock:
                failures.append(("chains", f"chain {chain} holds {flop['name']} on {flop['clock']}, not {clock}"))
            seen.add(flop["name"])
            last = flop
            length += 1
            net = flop["nets"]["Q"]
        if port_net.get(f"scan_out[{chain}]") != net or length == 0:
            failures.append(("chains", f"chain {chain} does not reach scan_out[{chain}] ({length} flops)"))
        elif re.search(r"(^|\.)meta(\W|$)", last["name"]):
            failures.append(("chains", f"chain {chain} ends on synchronizer first stage {last['name']}"))
        print(f"  chain {chain}: {length} flops on {clock}")
    missing = [f["name"] for f in flops if f["name"] not in seen]
    if missing:
        failures.append(("chains", f"{len(missing)} flops are on no chain, first {missing[0]}"))
    return failures


# Revision B constraints

REVB_SDC = {mode: CONFIG.parent.parent / "constraints" / f"fdb_revb_{mode}.sdc" for mode in ("func", "shift")}
REVB_HOLD_UNCERTAINTY_NS = 0.06
REVB_MAX_TRANSITION_NS = 0.8
REVB_BAD_SDC = [
    ("hold uncertainty back at 40 ps", "func", CONFIG.parent.parent / "tests" / "cases" / "fdb_revb_loose_hold.sdc"),
    ("max transition back at 1.2 ns", "shift", CONFIG.parent.parent / "tests" / "cases" / "fdb_revb_loose_slew.sdc"),
]


def check_revision_b_sdc(paths=None):
    """Hold each revision B SDC, with the files that it sources, to its hold uncertainty and max transition.

    The last setting in reading order is the one that OpenSTA keeps, so each figure is taken from the last line
    that sets it for every clock or for the design. A file that is missing or a source line that cannot be
    followed is a failure.
    """
    source_line = re.compile(r"^\s*source\s+(?:\[file join \[file dirname \[info script\]\]\s+(\S+)\]|(\S+))\s*$")
    failures = []

    def lines(path, depth=0):
        if depth > 4 or not path.is_file():
            raise FileNotFoundError(path)
        for line in path.read_text().splitlines():
            match = source_line.match(line)
            if match and match.group(1):
                yield from lines(path.parent / match.group(1), depth + 1)
            elif match and "/opt/signoff/" in match.group(2):
                continue
            elif match:
                raise ValueError(f"{path}: cannot follow '{line.strip()}'")
            else:
                yield line

    for mode, path in (paths or REVB_SDC).items():
        found = len(failures)
        try:
            text = list(lines(Path(path)))
        except (FileNotFoundError, ValueError) as error:
            failures.append(("revb-sdc", f"{mode}: {error}"))
            continue
        hold = [float(m.group(1)) for m in (re.match(r"^\s*set_clock_uncertainty\s+-hold\s+([\d.]+)\s+\[all_clocks\]", line)
                                           for line in text) if m]
        loose_hold = [line for line in text if re.match(r"^\s*set_clock_uncertainty\s+-hold", line)
                      and "[all_clocks]" not in line]
        transition = [float(m.group(1)) for m in (re.match(r"^\s*set_max_transition\s+([\d.]+)\s+\[current_design\]", line)
                                                 for line in text) if m]
        loose_transition = [line for line in text if re.match(r"^\s*set_max_transition", line)
                            and "[current_design]" not in line]
        if not hold or hold[-1] < REVB_HOLD_UNCERTAINTY_NS:
            failures.append(("revb-sdc", f"{mode}: hold uncertainty {hold[-1] if hold else 'not set'} ns, "
                                         f"at least {REVB_HOLD_UNCERTAINTY_NS} ns needed"))
        if not transition or transition[-1] > REVB_MAX_TRANSITION_NS:
            failures.append(("revb-sdc", f"{mode}: max transition {transition[-1] if transition else 'not set'} ns, "
                                         f"at most {REVB_MAX_TRANSITION_NS} ns allowed"))
        for line in loose_hold + loose_transition:
            failures.append(("revb-sdc", f"{mode}: a setting for some objects only: {line.strip()}"))
        if len(failures) == found:
            print(f"revision B {mode}: hold uncertainty {hold[-1]} ns, max transition {transition[-1]} ns ({path})")
    return failures


def test_revision_b_sdc():
    """Each bad copy of a revision B SDC must fail; returns how many did not."""
    missed = 0
    for name, mode, path in REVB_BAD_SDC:
        failures = check_revision_b_sdc({mode: path})
        caught = any(kind == "revb-sdc" for kind, _ in failures)
        print(f"{'PASS' if caught else 'FAIL'} {name}: expected 'revb-sdc' to fail, "
              f"got {[message for _, message in failures] or 'no failure'}")
        missed += not caught
    return missed


# Damage cases for the test mode

def damage(design, edit):
    broken = copy.deepcopy(design)
    kind = edit["kind"]
    if kind == "orient":
        macro = next(m for m in broken["macros"] if re.search(edit["macro"], m["name"]))
        macro["orient"] = edit["value"]
    elif kind == "move_macro":
        macro = next(m for m in broken["macros"] if re.search(edit["macro"], m["name"]))
        macro["box"] = [value + delta for value, delta in zip(macro["box"], edit["delta"] * 2)]
    elif kind == "drop_halos":
        for macro in broken["macros"]:
            macro["halo"] = None
    elif kind == "drop_blockages":
        broken["blockages"] = []
    elif kind == "move_pin":
        for pin in broken["pins"]:
            if pin["name"] == edit["pin"]:
                pin["box"] = edit["box"]
    elif kind == "add_shape":
        broken["shapes"][edit["key"]] = 1
    elif kind == "supply_pin_layer":
        for pin in broken["pins"]:
            if pin["name"] == edit["net"]:
                pin["layer"] = edit["layer"]
    elif kind == "signal_layer":
        broken["signal_layers"].append(edit["layer"])
    elif kind == "plain_flop":
        broken["flops"][0]["scan"] = False
        broken["flops"][0]["master"] = edit["master"]
    elif kind == "cell_area":
        broken["cell_area"] *= edit["factor"]
    elif kind == "drop_vdd_straps":
        broken["vdd_metal5"] = []
    else:
        raise ValueError(f"unknown damage {kind}")
    return broken


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="mode", required=True)
    one = sub.add_parser("dump", help="write the placed design as JSON (under openroad -python)")
    one.add_argument("odb", type=Path)
    one.add_argument("json", type=Path)
    two = sub.add_parser("check", help="hold the dump and the flow's settings to the targets")
    two.add_argument("json", type=Path)
    three = sub.add_parser("test", help="check damaged copies of the dump, each of which must fail")
    three.add_argument("json", type=Path)
    three.add_argument("cases", type=Path)
    args = parser.parse_args()

    if args.mode == "dump":
        dump(args.odb, args.json)
        return

    design = json.loads(args.json.read_text())
    settings = read_settings()
    if args.mode == "check":
        print(f"checking {args.json} against flow/config.mk")
        failures = check(design, settings) + check_revision_b_sdc()
        for name, message in failures:
            print(f"FAIL {name}: {message}")
        if failures:
            sys.exit(f"floorplan check failed: {len(failures)} finding(s)")
        print("floorplan check passed")
        return

    print(f"clean dump {args.json}")
    clean = check(design, settings) + check_revision_b_sdc()
    missed = test_revision_b_sdc()
    if clean:
        print(f"FAIL the clean dump already fails: {clean[0]}")
        missed += 1
    for case in json.loads(args.cases.read_text()):
        failures = check(damage(design, case["edit"]), settings)
        caught = any(name == case["fails"] for name, _ in failures)
        print(f"{'PASS' if caught else 'FAIL'} {case['name']}: expected '{case['fails']}' to fail, "
              f"got {sorted({name for name, _ in failures}) or 'no failure'}")
        missed += not caught
    if missed:
        sys.exit(f"floorplan check test: {missed} case(s) not caught")
    print("floorplan check test passed")


if __name__ == "__main__":
    main()
