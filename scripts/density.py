"""Layer density by the kit's density deck."""

import glob
import json
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# Usage: density.py GDS TOP_CELL OUT_DIR THREADS
# The kit's runner takes the deck in density mode twice. The first run keeps the kit's rule values and gives the
# markers that count. The second sets each minimum to 100% and each global maximum to 0%, so that the deck reports
# every window and every layer's global density with its ratio, and gives the figures. The window maximum keeps the
# kit's value there, since each reported window takes minutes. This script only reads the two reports.
if len(sys.argv) != 5:
    sys.exit("usage: density.py GDS TOP_CELL OUT_DIR THREADS")
gds, top_cell, out_dir, threads = sys.argv[1:]
deck_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
kit_rules = os.path.join(deck_dir, "rule_decks", "sg13g2_tech_default.json")
python = os.environ.get("PYTHON_EXE", "python3")

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GLOBAL_RULES = {name: ("M%d.j" % number, "M%d.k" % number) for number, name in enumerate(METALS, 1)}
GLOBAL_RULES["TopMetal1"] = ("TM1.c", "TM1.d")
WINDOW_RULES = {name: ("M%dFil.h" % number, "M%dFil.k" % number) for number, name in enumerate(METALS, 1)}
MEASURE_VALUES = {"M1_j": 1.0, "M1_k": 0.0, "Mn_j": 1.0, "Mn_k": 0.0, "MFil_h": 1.0, "TM1_c": 1.0, "TM1_d": 0.0}


def run_deck(name, rules):
    """Run the kit's deck in density mode and return its report database."""
    run_dir = os.path.join(out_dir, name)
    os.makedirs(run_dir, exist_ok=True)
    for old in glob.glob(os.path.join(run_dir, "*.lyrdb")):
        os.remove(old)
    command = [python, os.path.join(deck_dir, "run_drc.py"), "--path=" + os.path.abspath(gds),
               "--topcell=" + top_cell, "--run_dir=" + os.path.abspath(run_dir), "--density_only",
               "--density_thr=" + threads, "--drc_json=" + rules]
    print("DENSITY %s run: %s" % (name, " ".join(command)), flush=True)
    with open(os.path.join(run_dir, "run.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    # The runner ends with status 1 when the deck finds markers, so its closing line tells a finished run
    reports = glob.glob(os.path.join(run_dir, "*.lyrdb"))
    with open(os.path.join(run_dir, "run.log")) as log:
        finished = "Total DRC Run time" in log.read()
    if status not in (0, 1) or not finished or len(reports) != 1:
        sys.exit("DENSITY FAIL: the %s run ended with status %d and %d reports, see %s"
                 % (name, status, len(reports), os.path.join(run_dir, "run.log")))
    print("DENSITY %s report: %s" % (name, reports[0]), flush=True)
    return reports[0]


def read_markers(report):
    """Return the marker details of each rule of a report database."""
    root = ElementTree.parse(report).getroot()
    markers = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            markers.setdefault(name.strip("'"), [])
    for item in root.iter("item"):
        rule = item.findtext("category").strip("'")
        details = {}
        for value in item.iter("value"):
            match = re.match(r"text: '?(\w+)\s*: (.*?)'?$", value.text or "")
            if match:
                details[match.group(1)] = match.group(2)
        markers.setdefault(rule, []).append(details)
    return markers


def ratio(details):
    """Return a marker's ratio in percent."""
    if "ratio_percent" not in details:
        sys.exit("DENSITY FAIL: a marker has no ratio: %s" % details)
    return float(details["ratio_percent"])


# Run the deck with the kit's values
kit_markers = read_markers(run_deck("kit", kit_rules))

# Run it again with limits that report every window
with open(kit_rules) as source:
    measure_rules = json.load(source)
measure_rules["drc_rules"].update(MEASURE_VALUES)
measure_file = os.path.abspath(os.path.join(out_dir, "measure_rules.json"))
with open(measure_file, "w") as target:
    json.dump(measure_rules, target, indent=1)
measured = read_markers(run_deck("measure", measure_file))

# Tabulate the figures of each layer
limits = json.load(open(kit_rules))["drc_rules"]
rows = []
over_maximum = 0
for layer in METALS + ["TopMetal1"]:
    low_rule, high_rule = GLOBAL_RULES[layer]
    found = measured.get(low_rule, [])
    if len(found) != 1:
        sys.exit("DENSITY FAIL: %d global markers of %s in the measuring run" % (len(found), low_rule))
    row = {"layer": layer, "global": ratio(found[0]),
           "global_markers": len(kit_markers.get(low_rule, [])) + len(kit_markers.get(high_rule, []))}
    over_maximum += len(kit_markers.get(high_rule, []))
    if layer in WINDOW_RULES:
        low_rule, high_rule = WINDOW_RULES[layer]
        windows = measured.get(low_rule, [])
        if not windows:
            sys.exit("DENSITY FAIL: no window of %s in the measuring run" % low_rule)
        lowest = min(windows, key=ratio)
        highest = max(windows, key=ratio)
        row.update(windows=len(windows), lowest=ratio(lowest), lowest_at=lowest.get("window_bbox_um", "?"),
                   highest=ratio(highest), highest_at=highest.get("window_bbox_um", "?"),
                   under=len(kit_markers.get(low_rule, [])), over=len(kit_markers.get(high_rule, [])))
        over_maximum += row["over"]
    rows.append(row)

# Print the table and the kit run's markers
print("DENSITY limits (kit): global Metal1 to Metal5 %.0f%% to %.0f%%, TopMetal1 %.0f%% to %.0f%%, "
      "windows of %.0f um %.0f%% to %.0f%%"
      % (100 * limits["M1_j"], 100 * limits["M1_k"], 100 * limits["TM1_c"], 100 * limits["TM1_d"],
         limits["MFil_h_w"], 100 * limits["MFil_h"], 100 * limits["MFil_k"]))
print("%-10s %8s %7s %8s %-34s %8s %-34s %6s %5s %5s" % ("layer", "global%", "windows", "lowest%", "lowest window um",
      "highest%", "highest window um", "global", "under", "over"))
for row in rows:
    print("%-10s %8.2f %7s %8s %-34s %8s %-34s %6d %5s %5s" % (
        row["layer"], row["global"], row.get("windows", "-"),
        "%.2f" % row["lowest"] if "lowest" in row else "-", row.get("lowest_at", "-"),
        "%.2f" % row["highest"] if "highest" in row else "-", row.get("highest_at", "-"),
        row["global_markers"], row.get("under", "-"), row.get("over", "-")))
counts = ["%s %d" % (rule, len(items)) for rule, items in sorted(kit_markers.items()) if items]
print("DENSITY kit run markers: %s" % (", ".join(counts) if counts else "none"))
print("DENSITY windows or layers over the kit's maximum: %d" % over_maximum)
sys.exit(1 if over_maximum else 0)
