"""Core utilization of the final database"""

import argparse
import os
import sys

import odb

NAME = "utilization"

parser = argparse.ArgumentParser(description="Cells and macros over the core area")
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True, help="folder for the report")
parser.add_argument("--target", type=float, default=56.0, help="planned utilization, percent (default 56)")
parser.add_argument("--tolerance", type=float, default=3.0, help="allowed distance from the target, points (default 3)")
options = parser.parse_args()
os.makedirs(options.out, exist_ok=True)
report_path = os.path.join(options.out, NAME + ".rpt")
if os.path.exists(report_path):
    os.remove(report_path)


def fail(message):
    with open(os.path.join(options.out, NAME + ".rpt"), "w") as report:
        report.write(f"{NAME}: no figures\n\nFAIL {message}\n")
    print(f"FAIL {message}")
    print(f"{NAME}: FAIL, {message}")
    sys.exit(1)


print(f"Utilization of {options.odb}")
if not os.path.exists(options.odb):
    fail(f"no database {options.odb}")
db = odb.dbDatabase.create()
db = odb.read_db(db, options.odb)
if db is None or db.getChip() is None:
    fail(f"{options.odb} holds no design")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
width = core.dx() / dbu
height = core.dy() / dbu
# Drop the box at once: SWIG reports it as a leak when it is freed, which would follow the summary line
del core
core_area = width * height
if core_area <= 0:
    fail("the core area is empty")

# Sum the areas as the placement check does
# Cells, taps and macros count; fill, decap and antenna cells do not, so the figure is the one the
# floorplan was sized for and stays comparable from placement to the final database.
areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
counts = dict.fromkeys(areas, 0)
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        group = "macros"
    elif master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(("FILLER", "DECAP")):
        group = "fill"
    elif master.getType() == "CORE_WELLTAP":
        group = "taps"
    else:
        group = "cells"
    areas[group] += area
    counts[group] += 1
used = areas["cells"] + areas["taps"] + areas["macros"]
utilization = 100.0 * used / core_area
low = options.target - options.tolerance
high = options.target + options.tolerance
inside = low <= utilization <= high
print(f"  core {width:.3f} x {height:.3f} um, utilization {utilization:.1f}%")

lines = [
    "Utilization, Helsingor-WRP",
    "",
    f"Database    {options.odb}",
    f"Core        {width:.3f} x {height:.3f} um, {core_area:.0f} um2",
    "",
    "Standard cells, taps and macros count against the core area, as in the placement check. Fill,",
    "decap and antenna cells are listed but not counted.",
    "",
    f"{'group':<10} {'instances':>10} {'um2':>10} {'counted':>8}",
]
for group in ("cells", "taps", "macros", "fill"):
    lines.append(f"{group:<10} {counts[group]:10d} {areas[group]:10.0f} {'no' if group == 'fill' else 'yes':>8}")
lines += [
    "",
    f"Utilization {utilization:.1f}% against {options.target:.0f}% +- {options.tolerance:.0f}   {'pass' if inside else 'FAIL'}",
]
with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
print(f"  report written to {report_path}")

if not inside:
    print(f"FAIL utilization {utilization:.1f}% is outside {low:.0f} to {high:.0f}%")
print(f"{NAME}: {'PASS' if inside else 'FAIL'}, {utilization:.1f}% of {core_area:.0f} um2 "
      f"(target {options.target:.0f}% +- {options.tolerance:.0f})")
sys.exit(0 if inside else 1)
