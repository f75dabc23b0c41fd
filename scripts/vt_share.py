"""Threshold-voltage mix of the standard cells"""

import argparse
import collections
import os
import re
import sys

import odb

NAME = "vt_share"
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")

parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True, help="folder for the report")
parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share of the cells, percent (default 32)")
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


print(f"Vt mix of {options.odb}")
if not os.path.exists(options.odb):
    fail(f"no database {options.odb}")
db = odb.dbDatabase.create()
db = odb.read_db(db, options.odb)
if db is None or db.getChip() is None:
    fail(f"{options.odb} holds no design")
block = db.getChip().getBlock()


def group_of(master):
    """Physical-only cells (taps, fill, decap, antenna) carry no logic; tie cells drive nets and stay in"""
    if master.getType().startswith(PHYSICAL_TYPES) or master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
        return "physical"
    if master.getType() in ("CORE_TIEHIGH", "CORE_TIELOW"):
        return "tie"
    return "logic"


# Count instances by group and flavor
counts = collections.Counter()
unknown = collections.Counter()
macros = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros += 1
        continue
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", master.getName())
    if not match:
        unknown[master.getName()] += 1
        continue
    counts[group_of(master), FLAVORS[match.group(1)]] += 1
if unknown:
    fail(f"{sum(unknown.values())} cells of no known flavor: {', '.join(sorted(unknown)[:6])}")

# Share of the cells that carry logic, ties included
judged = {flavor: counts["logic", flavor] + counts["tie", flavor] for flavor in FLAVORS.values()}
total = sum(judged.values())
if total == 0:
    fail("no standard cells found")
share = {flavor: 100.0 * count / total for flavor, count in judged.items()}
everything = {flavor: sum(counts[group, flavor] for group in ("logic", "tie", "physical")) for flavor in FLAVORS.values()}
all_cells = sum(everything.values())
slvt = share["SLVT"]
print(f"  {total} cells judged, {share['SLVT']:.1f}% SLVT")

lines = [
    "Threshold-voltage mix, Helsingor-WRP",
    "",
    f"Database    {options.odb}",
    "",
    "Cells are counted by the flavor suffix of their master (_L, _R, _SL). The judged share counts every",
    "standard cell that carries logic, tie cells included. Taps, fill, decap and antenna cells carry no",
    f"logic and are left out of it; the {macros} SRAM macros are not standard cells.",
    "",
    f"{'group':<12} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'total':>8}",
]
for group in ("logic", "tie", "physical"):
    row = [counts[group, flavor] for flavor in FLAVORS.values()]
    lines.append(f"{group:<12} {row[0]:8d} {row[1]:8d} {row[2]:8d} {sum(row):8d}")
lines += [
    "",
    f"{'share':<28} {'LVT':>7} {'RVT':>7} {'SLVT':>7} {'limit':>7}",
    f"{'logic and tie cells':<28} {share['LVT']:6.1f}% {share['RVT']:6.1f}% {share['SLVT']:6.1f}% {options.limit:6.1f}%"
    f"   {'pass' if slvt <= options.limit else 'FAIL'}",
    f"{'every standard cell':<28} " + " ".join(f"{100.0 * everything[f] / all_cells:6.1f}%" for f in FLAVORS.values())
    + "         (not judged)",
]
with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
print(f"  report written to {report_path}")

figure = f"SLVT {judged['SLVT']} of {total} cells, {slvt:.1f}% (limit {options.limit:.0f}%)"
if slvt > options.limit:
    print(f"FAIL SLVT share {slvt:.1f}% is over {options.limit:.0f}%")
print(f"{NAME}: {'FAIL' if slvt > options.limit else 'PASS'}, {figure}")
sys.exit(1 if slvt > options.limit else 0)
